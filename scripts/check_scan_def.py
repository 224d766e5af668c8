#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_spares import read_patch
from scan_def import SCAN_FLOP, ScanError, read_netlist, read_scan_def

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE_FLOP = re.compile(r"^spare_g\d+_sdfh_\d+$")
SHOWN = 20


class Trace:
    """Loads of every net that a scan path can take: scan inputs of flops, buffers and inverters."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.problems = []
        for name, instance in netlist.instances.items():
            if SCAN_FLOP.match(instance.cell):
                for net in instance.pins.get("SI", []):
                    self.loads.setdefault(net, []).append(("flop", name, None))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                if set(instance.pins) - {"A", "Y"}:
                    self.problems.append(f"{netlist.path}:{instance.line}: {name} ({instance.cell}) has pins "
                                         f"{', '.join(sorted(instance.pins))}, where A and Y are expected")
                    continue
                driven = instance.pins.get("Y", [])
                for net in instance.pins.get("A", []):
                    kind = "inverter" if INVERTER.match(instance.cell) else "buffer"
                    self.loads.setdefault(net, []).append((kind, name, driven[0] if driven else None))
        for line, target, source in netlist.assigns:
            self.loads.setdefault(source, []).append(("buffer", f"assign at line {line}", target))
        # functional outputs are loads like any other, so only the scan outputs end a path
        self.outputs = {port for port in netlist.port_bits("output") if port.startswith("scan_out[")}

    def reach(self, net):
        """Ends reached from a net: [(kind, name, inverters, buffers)], and the nets met twice."""
        ends = []
        loops = []
        seen = set()
        stack = [(net, 0, 0)]
        while stack:
            current, inverters, buffers = stack.pop()
            if current in seen:
                loops.append(current)
                continue
            seen.add(current)
            if current in self.outputs:
                ends.append(("port", current, inverters, buffers))
            for kind, name, driven in self.loads.get(current, []):
                if kind == "flop":
                    ends.append(("flop", name, inverters, buffers))
                elif driven is not None and not driven.startswith("'"):
                    inverting = kind == "inverter"
                    stack.append((driven, inverters + inverting, buffers + (not inverting)))
        return ends, loops


def trace_chain(trace, chain, listed):
    """One chain of the scan DEF followed through the netlist, with its findings."""
    netlist = trace.netlist
    name = chain["name"]
    findings = []
    start, stop = chain["start"], chain["stop"]
    if netlist.directions.get(start) != "input":
        return None, [f"{name}: START PIN {start} is not an input port of the netlist"]
    if netlist.directions.get(stop) != "output":
        return None, [f"{name}: STOP PIN {stop} is not an output port of the netlist"]

    expected = chain["cells"]
    for index, (flop, pin_in, pin_out) in enumerate(expected):
        instance = netlist.instances.get(flop)
        if instance is None:
            findings.append(f"{name}: index {index}: {flop} of the scan DEF is not in the netlist")
        elif not SCAN_FLOP.match(instance.cell):
            findings.append(f"{name}: index {index}: {flop} is a {instance.cell}, not a scan flop")
        if (pin_in, pin_out) != ("SI", "QN"):
            findings.append(f"{name}: index {index}: {flop} has pins ( IN {pin_in} ) ( OUT {pin_out} ) in the "
                            "scan DEF, the chain runs from SI to QN")

    found = []
    hops = []
    buffers = 0
    visited = {}
    net = start
    ordered = True
    while True:
        ends, loops = trace.reach(net)
        where = f"from {found[-1]}/QN" if found else f"from {start}"
        if loops:
            findings.append(f"{name}: loop: the path {where} meets net {loops[0]} twice")
        if len(ends) > 1:
            reached = ", ".join(f"{end[1]}/SI" if end[0] == "flop" else end[1] for end in ends[:4])
            findings.append(f"{name}: branch: the path {where} reaches {len(ends)} ends ({reached})")
            break
        if not ends:
            findings.append(f"{name}: the path {where} ends at net {net}, which reaches no scan input and no port")
            break
        kind, reached, inverters, hop_buffers = ends[0]
        hops.append(inverters)
        buffers += hop_buffers
        if kind == "port":
            if reached != stop:
                findings.append(f"{name}: the path {where} ends at port {reached}, not at {stop}")
            break
        index = len(found)
        if reached in visited:
            findings.append(f"{name}: loop: the path {where} returns to {reached} (index {visited[reached]})")
            break
        if ordered and index < len(expected) and expected[index][0] != reached:
            other = listed.get(reached)
            place = f"index {other[1]} of {other[0]}" if other else "not in the scan DEF"
            findings.append(f"{name}: order differs at index {index}: the scan DEF has {expected[index][0]}, the "
                            f"netlist reaches {reached} ({place})")
            ordered = False
        if reached not in listed:
            findings.append(f"{name}: flop not listed: the netlist reaches {reached} at index {index}, the scan DEF "
                            "has it in no chain")
        visited[reached] = index
        found.append(reached)
        instance = netlist.instances[reached]
        outputs = instance.pins.get("QN", [])
        if len(outputs) != 1 or outputs[0].startswith("'"):
            findings.append(f"{name}: {reached} has no QN net to follow")
            break
        net = outputs[0]
    if len(found) != len(expected) or len(hops) != len(found) + 1:
        findings.append(f"{name}: length differs: the scan DEF lists {len(expected)} flops, the netlist path from "
                        f"{start} passes {len(found)}" + ("" if len(hops) == len(found) + 1 else " before it stops"))
    return {"name": name, "start": start, "stop": stop, "flops": found, "hops": hops, "buffers": buffers}, findings


def trace_chains(netlist, scan_def):
    """Trace every chain of a scan DEF. Each result gives the flops in order and the inversions on each hop:
    hop 0 runs from the scan input to the first flop, hop k from flop k-1 to flop k (its QN counted), the last
    hop from the last flop to the scan output."""
    trace = Trace(netlist)
    findings = list(trace.problems)
    listed = {}
    for chain in scan_def["chains"]:
        for index, (flop, _pin_in, _pin_out) in enumerate(chain["cells"]):
            if flop in listed:
                findings.append(f"{chain['name']}: {flop} at index {index} is listed already at index "
                                f"{listed[flop][1]} of {listed[flop][0]}")
            else:
                listed[flop] = (chain["name"], index)
    results = []
    for chain in scan_def["chains"]:
        result, chain_findings = trace_chain(trace, chain, listed)
        findings += chain_findings
        if result is not None:
            result["inversions"] = [hop + (1 if index else 0) for index, hop in enumerate(result["hops"])]
            results.append(result)

    # every scan port pair carries one chain
    starts = {chain["start"] for chain in scan_def["chains"]}
    for port in netlist.port_bits("input"):
        if port.startswith("scan_in[") and port not in starts:
            findings.append(f"port {port} starts no chain of the scan DEF")
    stops = [chain["stop"] for chain in scan_def["chains"]]
    for port in set(stops):
        if stops.count(port) > 1:
            findings.append(f"port {port} ends {stops.count(port)} chains of the scan DEF")
    return results, findings


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist against its scan DEF")
    parser.add_argument("--netlist", required=True, help="final netlist (6_final.v)")
    parser.add_argument("--scan-def", required=True, help="scan DEF (dunoon_mpp.scandef)")
    parser.add_argument("--patch", help="metal-only patch of the layout, whose new registers must be in a chain")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        scan_def = read_scan_def(args.scan_def)
    except ScanError as error:
        sys.exit(f"check_scan_def: {error}")
    patch = read_patch(args.patch) if args.patch else None

    print(f"scan DEF check of {os.path.relpath(args.scan_def)} against {os.path.relpath(args.netlist)}")
    findings = []
    if scan_def["header"].get("DESIGN") != netlist.module:
        findings.append(f"the scan DEF names design {scan_def['header'].get('DESIGN')}, the netlist {netlist.module}")
    results, trace_findings = trace_chains(netlist, scan_def)
    findings += trace_findings

    print()
    print(f"{'chain':8} {'scan in':11} {'scan out':12} {'flops':>6} {'buffers':>8} {'inverters':>10} {'inversions':>11}"
          "  inverts")
    for result in results:
        inversions = sum(result["inversions"])
        hop_inverters = inversions - len(result["flops"])
        print(f"{result['name']:8} {result['start']:11} {result['stop']:12} {len(result['flops']):>6} "
              f"{result['buffers']:>8} {hop_inverters:>10} {inversions:>11}  {'yes' if inversions % 2 else 'no'}")
    print("buffers and inverters: on the hops and at the scan ports; inversions: the inverters and every flop's QN")

    # scan flops outside the chains
    chained = {flop: (result["name"], index) for result in results for index, flop in enumerate(result["flops"])}
    scan_flops = [name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.cell)]
    spares = sorted(name for name in scan_flops if SPARE_FLOP.match(name))
    for spare in spares:
        if spare in chained:
            findings.append(f"spare flop {spare} is in {chained[spare][0]} at index {chained[spare][1]}")
    strays = sorted(name for name in scan_flops if name not in chained and not SPARE_FLOP.match(name))
    for stray in strays[:SHOWN]:
        findings.append(f"scan flop {stray} is in no chain")
    if len(strays) > SHOWN:
        findings.append(f"{len(strays) - SHOWN} more scan flops are in no chain")
    print()
    print(f"scan flops: {len(scan_flops)}, of which {len(chained)} in chains and {len(spares)} spare flops")
    print(f"spare flops in a chain: {sum(spare in chained for spare in spares)}")
    for start in range(0, len(spares), 4):
        print("  " + "  ".join(spares[start:start + 4]))

    # registers that the patch put on spare flops
    if patch is not None:
        print()
        print(f"new registers of {args.patch}")
        for register in sorted(patch["new"]):
            spare = patch["new"][register][1]
            place = chained.get(register)
            if place is None:
                findings.append(f"new register {register} of {args.patch} is in no chain")
                print(f"  {register}  (spare {spare})  in no chain")
            else:
                print(f"  {register}  (spare {spare})  {place[0]} index {place[1]}")
        if not patch["new"]:
            print("  none")

    print()
    for finding in findings:
        print(f"FAIL: {finding}")
    if findings:
        print(f"scan DEF check: FAIL, {len(findings)} findings")
        sys.exit(1)
    print(f"scan DEF check: pass, {len(results)} chains of {sum(len(result['flops']) for result in results)} flops "
          "traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
