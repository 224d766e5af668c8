#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mpp_model import (CONTROL_FIELDS, COST_FIELDS, COST_MAX, HOLD,
                       OUTPUT_FIELDS, RGB_MIDPOINT, RESIDUAL_FIELDS,
                       SAMPLE_FIELDS, BlockResult, MppModel, forward,
                       pack_pixels, row_mean, timing)

ROW_BOUND = 80
MAX_CYCLES = 16384
STIMULUS_BITS = 200

# stimulus word, least significant bit first
STIMULUS_LAYOUT = (("rst_n", 1), ("src_valid", 1), ("src_sop", 1),
                   ("src_cfg", 1), ("src_slice_start", 1), ("src_data", 120),
                   ("row_valid", 1), ("row_sop", 1), ("row_slice_start", 1),
                   ("row_data", 60), ("rc_valid", 1), ("rc_step", 4),
                   ("rc_force", 1), ("mark_sop", 1), ("mark_cost", 1),
                   ("window", 1), ("last", 1))

IDLE = {"rst_n": 1, "src_valid": 0, "src_sop": 0, "src_cfg": 0,
        "src_slice_start": 0, "src_data": 0, "row_valid": 0, "row_sop": 0,
        "row_slice_start": 0, "row_data": 0, "rc_valid": 0, "rc_step": 0,
        "rc_force": 0}

INTERFACES = {
    "rst": ("rst_n",),
    "src": ("src_valid", "src_sop", "src_cfg", "src_slice_start", "src_data"),
    "row": ("row_valid", "row_sop", "row_slice_start", "row_data"),
    "rc": ("rc_valid", "rc_step", "rc_force"),
}


def field_widths(lanes):
    widths = {name: 1 for name in CONTROL_FIELDS}
    widths["md_error"] = 4
    for name in COST_FIELDS:
        widths[name] = 20
    for name in SAMPLE_FIELDS:
        widths[name] = 10 * lanes
    for name in RESIDUAL_FIELDS:
        widths[name] = 12 * lanes
    return widths


def expected_bits(lanes):
    widths = field_widths(lanes)
    total = sum(widths[name] for name in OUTPUT_FIELDS)
    total += 2 * len(OUTPUT_FIELDS) + 4
    return (total + 3) // 4 * 4


def pack_stimulus(values):
    word, position = 0, 0
    for name, width in STIMULUS_LAYOUT:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << position
        position += width
    return word


def pack_expected(shown, lanes):
    widths = field_widths(lanes)
    word, position, modes = 0, 0, 0
    for index, name in enumerate(OUTPUT_FIELDS):
        value = shown[name]
        if value is None:
            mode = 0
        elif value is HOLD:
            mode = 2
        else:
            mode = 1
            word |= value << position
        modes |= mode << (2 * index)
        position += widths[name]
    word |= modes << position
    position += 2 * len(OUTPUT_FIELDS)
    word |= lanes << position
    return word


def write_hex(path, words, bits, generator_note):
    digits = bits // 4
    with open(path, "w") as handle:
        handle.write("// %s\n" % generator_note)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


# content

def clip(value):
    return max(0, min(1023, int(value)))


def flat_block(pixel):
    return [tuple(pixel)] * 16


def random_block(rng):
    return [(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
            for _ in range(16)]


def extreme_block(rng):
    choices = (0, 1, 1022, 1023)
    return [(rng.choice(choices), rng.choice(choices), rng.choice(choices))
            for _ in range(16)]


def textured_block(rng, base, spread):
    return [tuple(clip(base[c] + rng.randint(-spread, spread))
                  for c in range(3)) for _ in range(16)]


def image_block(rng, column, line, width_blocks):
    # gradients, a vertical edge and some texture, like a rendered scene
    pixels = []
    for row in range(2):
        for x in range(8):
            px = column * 8 + x
            py = line * 2 + row
            red = 200 + (px * 600) // (width_blocks * 8) + rng.randint(-6, 6)
            green = 300 + 200 * ((px // 40 + py // 3) % 2) + rng.randint(-3, 3)
            blue = 900 - py * 37 % 500 + rng.randint(-20, 20)
            if column % 9 == 4:
                red, green, blue = 1023 - red, green // 2, rng.randrange(1024)
            pixels.append((clip(red), clip(green), clip(blue)))
    return pixels


def residual_block(predictor, residuals):
    """Pixels that sit at the given residuals from an rgb predictor."""
    pixels = []
    for p in range(16):
        pixels.append(tuple(clip(predictor[c] + residuals[3 * p + c])
                            for c in range(3)))
    return pixels


def lambdas_from(rng, low=1, high=4095):
    return [rng.randint(low, high) for _ in range(16)]


class Config:
    def __init__(self, width, lambdas, fallback_step=4, bit_limit=1023):
        self.width = width
        self.lambdas = list(lambdas)
        self.fallback_step = fallback_step
        self.bit_limit = bit_limit

    def beats(self, junk=0):
        beat0 = sum(lam << (12 * j) for j, lam in enumerate(self.lambdas[:10]))
        beat1 = sum(lam << (12 * j) for j, lam in enumerate(self.lambdas[10:]))
        beat1 |= (self.width << 72) | (self.fallback_step << 88)
        beat1 |= self.bit_limit << 96
        # bits outside the fields carry junk where asked, to be ignored
        ignored = (0x7 << 85) | (0xF << 92) | (((1 << 14) - 1) << 106)
        beat1 |= junk & ignored
        return beat0, beat1


class PlannedBlock:
    def __init__(self, c0, pixels, slice_start, step, force, output):
        self.c0 = c0
        self.pixels = pixels
        self.slice_start = slice_start
        self.step = step
        self.force = force
        self.output = output
        self.row = None
        self.groups = {}
        self.costs = None
        self.expect = {}


class Case:
    def __init__(self, name, lanes=6, seed=1, junk=False):
        self.name = name
        self.lanes = lanes
        self.group_latency, self.cost_latency, self.spacing = timing(lanes)
        self.rng = random.Random(seed)
        self.junk = junk
        self.inputs = []
        self.owner = []
        self.blocks = []
        self.rows = []
        self.window = None
        self.t = 0

    def _slot(self, t):
        while len(self.inputs) <= t:
            self.inputs.append(dict(IDLE))
            self.owner.append(set())
        return self.inputs[t]

    def drive(self, t, interface, **values):
        slot = self._slot(t)
        if interface in self.owner[t]:
            raise ValueError("%s: %s driven twice in cycle %d"
                             % (self.name, interface, t))
        self.owner[t].add(interface)
        for port in INTERFACES[interface]:
            slot[port] = values.get(port, 0)

    # stimulus primitives

    def reset(self, t, length=4):
        for k in range(length):
            self.drive(t + k, "rst", rst_n=0)
        return t + length

    def packet(self, t, config, junk=0):
        beat0, beat1 = config.beats(junk)
        self.drive(t, "src", src_valid=1, src_sop=1, src_cfg=1, src_data=beat0)
        self.drive(t + 1, "src", src_valid=1, src_cfg=1, src_data=beat1)
        return t + 2

    def beat(self, t, sop=0, cfg=0, slice_start=0, data=0):
        self.drive(t, "src", src_valid=1, src_sop=sop, src_cfg=cfg,
                   src_slice_start=slice_start, src_data=data)

    def rate(self, t, step, force=0):
        self.drive(t, "rc", rc_valid=1, rc_step=step, rc_force=force)

    def block(self, t, pixels, slice_start=False, step=0, force=0, rc=True,
              output=True, row_offset=20, row="source", beats=4,
              offsets=(0, 1, 2, 3)):
        for b in range(beats):
            data = pack_pixels(pixels[4 * b:4 * b + 4])
            self.beat(t + offsets[b], sop=int(b == 0),
                      slice_start=int(slice_start and b == 0), data=data)
        if rc:
            self.rate(t + 1, step, force)
        planned = PlannedBlock(t, pixels, slice_start, step, force, output)
        self.blocks.append(planned)
        if output and row is not None:
            self._plan_row(planned, row_offset, row)
        return planned

    def row_beat(self, t, sop=0, slice_start=0, pixels=((0, 0, 0), (0, 0, 0))):
        self.drive(t, "row", row_valid=1, row_sop=sop,
                   row_slice_start=slice_start, row_data=pack_pixels(pixels))

    def _plan_row(self, planned, offset, content):
        earliest = planned.c0 + max(1, offset)
        if self.rows:
            earliest = max(earliest, self.rows[-1][1] + 4)
        if earliest + 3 > planned.c0 + ROW_BOUND:
            raise ValueError("%s: row return of block at %d misses its bound"
                             % (self.name, planned.c0))
        for k in range(4):
            self._slot(earliest + k)
            if "row" in self.owner[earliest + k]:
                raise ValueError("%s: row beat clash at %d"
                                 % (self.name, earliest + k))
            self.owner[earliest + k].add("row")
        planned.row = (earliest, content)
        self.rows.append((planned, earliest))

    # row content at the time the row return starts

    def _row_pixels(self, planned):
        content = planned.row[1]
        if isinstance(content, list):
            return content
        bottom = planned.pixels[8:16]
        if content == "source":
            return bottom
        if content == "decision" and planned.costs is not None:
            costs, yields = planned.costs
            choices = [("fallback", costs[2])]
            if not yields[0]:
                choices.append(("rgb", costs[0]))
            if not yields[1]:
                choices.append(("ycocg", costs[1]))
            path = min(choices, key=lambda item: item[1])[0]
            samples = []
            for g in sorted(planned.groups):
                word = planned.groups[g].get("md_%s_sample" % path)
                if not isinstance(word, int):
                    return bottom
                samples += [(word >> (10 * i)) & 0x3FF
                            for i in range(self.lanes)]
            if len(samples) != 48:
                return bottom
            return [tuple(samples[3 * p:3 * p + 3]) for p in range(8, 16)]
        return bottom

    def _start_row(self, planned, t):
        pixels = self._row_pixels(planned)
        for k in range(4):
            slot = self.inputs[t + k]
            slot["row_valid"] = 1
            slot["row_sop"] = int(k == 0)
            slot["row_slice_start"] = int(k == 0 and planned.slice_start)
            slot["row_data"] = pack_pixels(pixels[2 * k:2 * k + 2])

    def _junk(self, slot, owners):
        rng = self.rng
        if "src" not in owners:
            slot.update(src_sop=rng.randrange(2), src_cfg=rng.randrange(2),
                        src_slice_start=rng.randrange(2),
                        src_data=rng.getrandbits(120))
        if "row" not in owners:
            slot.update(row_sop=rng.randrange(2),
                        row_slice_start=rng.randrange(2),
                        row_data=rng.getrandbits(60))
        if "rc" not in owners:
            slot.update(rc_step=rng.randrange(16), rc_force=rng.randrange(2))

    # model run and files

    def run(self, tail=40):
        end = max(len(self.inputs), self.t) + tail
        self._slot(end - 1)
        if end > MAX_CYCLES:
            raise ValueError("%s: %d cycles is too long" % (self.name, end))
        if self.junk:
            for t in range(end):
                self._junk(self.inputs[t], self.owner[t])
        starts = {start: planned for planned, start in self.rows}
        by_sop = {b.c0 + self.group_latency: b for b in self.blocks}
        by_cost = {b.c0 + self.cost_latency: b for b in self.blocks}
        model = MppModel(self.lanes)
        self.shown = []
        current, group = None, 0
        for t in range(end):
            if t in starts:
                self._start_row(starts[t], t)
            out = model.step(self.inputs[t])
            self.shown.append(out)
            if out["md_sop"] == 1:
                current, group = by_sop.get(t), 0
            if out["md_valid"] == 1 and current is not None:
                current.groups[group] = dict(out)
                group += 1
            if out["md_cost_valid"] == 1 and t in by_cost:
                by_cost[t].costs = (
                    [out[name] for name in COST_FIELDS],
                    [out["md_rgb_yield"], out["md_ycocg_yield"]])
        self._check_plan()

    def _check_plan(self):
        for planned in self.blocks:
            sop = self.shown[planned.c0 + self.group_latency]["md_sop"]
            if bool(sop == 1) != planned.output:
                raise ValueError("%s: block at %d output %s, planned %s"
                                 % (self.name, planned.c0, sop,
                                    planned.output))
            shown = self.shown[planned.c0 + self.cost_latency]
            for name, value in planned.expect.items():
                if shown[name] != value:
                    raise ValueError("%s: block at %d %s is %r, planned %r"
                                     % (self.name, planned.c0, name,
                                        shown[name], value))

    def write(self, folder):
        note = ("generated by model/gen_cases.py from the reference model; "
                "do not edit")
        words = []
        sop_marks = {b.c0 for b in self.blocks
                     if self.shown[b.c0 + self.group_latency]["md_sop"] == 1}
        cost_marks = {b.c0 for b in self.blocks
                      if self.shown[b.c0 + self.cost_latency]["md_cost_valid"]
                      == 1}
        for t, slot in enumerate(self.inputs):
            values = dict(slot)
            values["mark_sop"] = int(t in sop_marks)
            values["mark_cost"] = int(t in cost_marks)
            if self.window is not None:
                values["window"] = int(self.window[0] <= t <= self.window[1])
            values["last"] = int(t == len(self.inputs) - 1)
            words.append(pack_stimulus(values))
        write_hex(os.path.join(folder, self.name + ".stim"), words,
                  STIMULUS_BITS, note)
        bits = expected_bits(self.lanes)
        words = [pack_expected(out, self.lanes) for out in self.shown]
        write_hex(os.path.join(folder, self.name + ".exp"), words, bits, note)


# slice traffic with the predictors that the generator itself expects

class Slice:
    """Block positions of one slice, and the rows committed above them."""

    def __init__(self, width):
        self.columns = width // 8
        self.above = {}

    def predictor(self, column, line):
        if line == 0 or column not in self.above:
            return RGB_MIDPOINT
        return row_mean(self.above[column])


def run_slice(case, t, width, lines, content, step=None, force=None,
              row_offset=20, row="source", slice_start=True):
    """Blocks of a whole slice from cycle t; returns the next free cycle."""
    rng = case.rng
    shape = Slice(width)
    index = 0
    for line in range(lines):
        for column in range(shape.columns):
            pixels = content(column, line, shape)
            block_step = step(index) if step else rng.randrange(16)
            block_force = force(index) if force else 0
            offset = row_offset(index) if callable(row_offset) else row_offset
            row_content = row(column, line, pixels) if callable(row) else row
            case.block(t, pixels,
                       slice_start=(slice_start and index == 0),
                       step=block_step, force=block_force,
                       row_offset=offset, row=row_content)
            if isinstance(row_content, list):
                shape.above[column] = row_content
            else:
                shape.above[column] = pixels[8:16]
            t += case.spacing
            index += 1
    return t


# cases

def case_arith(case):
    rng = case.rng
    width = 128
    spacing = case.spacing
    lambdas = [37 * j + 11 for j in range(16)]
    t = case.reset(0) + 3
    corners = [(1023, 0, 0), (0, 0, 1023), (0, 1023, 0), (1023, 0, 1023),
               (0, 0, 0), (1023, 1023, 1023), (1023, 1023, 0), (0, 1023, 1023)]
    rounding = ([0] * 7 + [3], [0] * 4 + [1] * 4, [2] * 6 + [0, 4])
    shape = Slice(width)

    # line 0 from the midpoint: rounding on both signs, ends of the range
    signed = []
    for magnitude in range(1, 25):
        signed += [magnitude, -magnitude]
    blocks = []
    for step in (1, 2, 3, 4):
        blocks.append((residual_block(RGB_MIDPOINT, signed[:48]), step))
    blocks.append((flat_block((0, 0, 0)), 0))
    blocks.append((flat_block((1023, 1023, 1023)), 0))
    blocks.append((flat_block((1023, 1023, 1023)), 15))
    blocks.append((flat_block((0, 0, 0)), 15))
    blocks.append(([corners[p % 4] for p in range(16)], 0))
    blocks.append(([corners[p % 8] for p in range(16)], 10))
    blocks.append(([corners[(p + 3) % 8] for p in range(16)], 11))
    blocks.append((extreme_block(rng), 9))
    blocks.append((extreme_block(rng), 14))
    blocks.append((extreme_block(rng), 5))
    blocks.append((random_block(rng), 1))
    blocks.append((random_block(rng), 0))

    # each block has its own packet in the gap before it, so every
    # fallback step comes up and the rows set up extreme predictors
    for column, (pixels, step) in enumerate(blocks):
        row = [corners[column % 8]] * 8
        if column >= 8:
            row = [(v * 1023 // 4, (4 - v) * 255, v * 100)
                   for v in rounding[column % 3]]
        case.packet(t - 2, Config(width, lambdas, fallback_step=column),
                    junk=rng.getrandbits(120))
        case.block(t, pixels, slice_start=(column == 0), step=step, row=row)
        shape.above[column] = row
        t += spacing

    # line 1: opposite extremes of each predictor, residuals near 2046
    for column in range(16):
        predictor = shape.predictor(column, 1)
        opposite = tuple(1023 - v for v in predictor)
        if column % 4 == 0:
            pixels = flat_block(opposite)
        elif column % 4 == 1:
            pixels = [opposite if p % 2 else predictor for p in range(16)]
        elif column % 4 == 2:
            pixels = [(opposite[0], predictor[1], opposite[2])] * 16
        else:
            pixels = extreme_block(rng)
        step = (0, 15, 0, 1, 7, 0, 12, 3)[column % 8]
        row = [tuple(rng.choice((0, 1023)) for _ in range(3))] * 8
        case.packet(t - 2, Config(width, lambdas,
                                  fallback_step=(column * 5) % 16))
        case.block(t, pixels, step=step, row=row)
        shape.above[column] = row
        t += spacing

    # line 2: cost saturation and the bit limit at their edges
    return arith_limits(case, t, width, shape)


def find_exact_cost(target, predictor):
    """A step-1 block whose rgb SAD plus lambda x rate equals target."""
    for total in range(16, 28):
        rate = 12 + 16 * total
        lam, odd = divmod(target, rate)
        if lam > 4095 or odd > 45:
            continue
        widths = [max(0, min(9, total - 9 * c)) for c in range(3)]
        if sum(widths) != total or min(widths) < 2:
            continue
        residuals = [0] * 48
        for c in range(3):
            # one sample per component sets the width, odd ones add SAD
            if predictor[c] + 2 * ((1 << (widths[c] - 1)) - 1) <= 1023:
                residuals[c] = 2 * ((1 << (widths[c] - 1)) - 1)
            else:
                residuals[c] = -(1 << widths[c])
        for k in range(odd):
            s = 3 + k
            residuals[s] = 1 if predictor[s % 3] < 1023 else -1
        pixels = residual_block(predictor, residuals)
        probe = BlockResult(pixels, predictor, 1, False, 0, [lam] * 16, 1023)
        if probe.rgb_sad + lam * probe.rgb_rate == target:
            return pixels, lam
    raise ValueError("no block reaches cost %d" % target)


def arith_limits(case, t, width, shape):
    rng = case.rng
    lambdas = [4095] * 16
    for column in range(16):
        predictor = shape.predictor(column, 2)
        step, limit, force = 0, 1023, 0
        kind = column % 8
        if kind == 0:
            pixels = flat_block(tuple(1023 - v for v in predictor))
        elif kind == 1:
            pixels = random_block(rng)
            step = 3
        elif kind in (2, 3):
            target = (1 << 20) - 2 if kind == 2 else 1 << 20
            pixels, lam = find_exact_cost(target, predictor)
            lambdas = [lam] * 16
            step = 1
        elif kind in (4, 5):
            pixels = textured_block(rng, predictor, 90)
            step = 2
            probe = BlockResult(pixels, predictor, step, False, 0,
                                [1] * 16, 1023)
            limit = probe.rgb_rate - (kind - 4)
            lambdas = [rng.randint(1, 40) for _ in range(16)]
        elif kind == 6:
            pixels = textured_block(rng, predictor, 600)
            limit = 587
            lambdas = [4095] * 16
        else:
            pixels = extreme_block(rng)
            step = 4
            force = 1
        config = Config(width, lambdas, fallback_step=rng.randrange(16),
                        bit_limit=limit)
        case.packet(t - 2, config)
        case.block(t, pixels, step=step, force=force)
        t += case.spacing
    return t


def case_random(case):
    rng = case.rng
    spacing = case.spacing
    t = case.reset(0, 3)
    for width, lambda_top in ((128, 120), (256, 4095), (136, 400)):
        config = Config(width, lambdas_from(rng, 1, lambda_top),
                        rng.randrange(16), rng.randrange(200, 1024))
        t = case.packet(t + rng.randrange(1, 4), config,
                        junk=rng.getrandbits(120))
        t += rng.randrange(0, 3)
        columns = width // 8
        for index in range(3 * columns):
            kind = rng.randrange(4)
            if kind == 0:
                pixels = random_block(rng)
            elif kind == 1:
                pixels = extreme_block(rng)
            else:
                base = tuple(rng.randrange(1024) for _ in range(3))
                pixels = textured_block(rng, base, rng.choice((3, 30, 200)))
            gap = spacing + rng.choice((0, 0, 0, 1, 2, 4, 7))
            case.block(t, pixels, slice_start=(index == 0),
                       step=rng.randrange(16),
                       force=int(rng.random() < 0.2),
                       row_offset=rng.randrange(1, ROW_BOUND - 2))
            # words on the rate-control port outside c1 are ignored
            for k in (3, 5):
                if rng.random() < 0.3:
                    case.rate(t + k, rng.randrange(16), rng.randrange(2))
            if gap >= spacing + 2 and rng.random() < 0.5:
                config = Config(width, lambdas_from(rng, 1, lambda_top),
                                rng.randrange(16), rng.randrange(100, 1024))
                case.packet(t + 4 + rng.randrange(gap - 5), config,
                            junk=rng.getrandbits(120))
            t += gap
        t += rng.randrange(0, 20)
    return t


def case_workload(case):
    rng = case.rng
    width = 512
    columns = width // 8
    lines = 2048 // (columns * case.spacing) + 1
    config = Config(width, [3 + 2 * j for j in range(16)], fallback_step=6,
                    bit_limit=420)
    t = case.reset(0, 3)
    t = case.packet(t, config)
    first = t

    def content(column, line, shape):
        return image_block(rng, column, line, columns)

    t = run_slice(case, t, width, lines, content,
                  step=lambda i: (i // 7) % 5,
                  force=lambda i: int(i % 37 == 36),
                  row_offset=24, row="decision")
    case.window = (first + case.group_latency + 2 * case.spacing,
                   t - case.spacing + case.cost_latency)
    return t


def case_errors(case):
    rng = case.rng
    spacing = case.spacing
    width = 128
    base = Config(width, lambdas_from(rng, 1, 60), 5, 600)
    other = Config(width, lambdas_from(rng, 100, 200), 9, 300)

    def normal(t, count, slice_start=True, step=2):
        for k in range(count):
            case.block(t, random_block(rng),
                       slice_start=(slice_start and k == 0), step=step,
                       force=int(k % 3 == 2))
            t += spacing
        return t

    # block before any packet since reset
    t = case.reset(0, 3)
    case.block(t, random_block(rng), slice_start=True, step=1, output=False)
    t = case.packet(t + spacing, base)
    t = normal(t, 3)
    t += 30

    # an illegal slice width clears the configuration, so the block after it
    # is dropped until a legal packet comes
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 2)
    for illegal in (120, 4104, 1001, 0):
        t = case.packet(t, Config(illegal, other.lambdas, 9, 300))
        case.block(t, random_block(rng), step=2, output=False)
        t = case.packet(t + spacing, base)
        t = normal(t, 1, slice_start=(illegal == 120))
    t += 30

    # rate-control word missing in c1, one in c2 instead
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 2)
    case.block(t, random_block(rng), step=3, rc=False)
    case.rate(t + 2, 3)
    t = normal(t + spacing, 2, slice_start=False)
    t += 30

    # early block, with no rate-control word in its own c1
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 2)
    case.block(t - 2, random_block(rng), rc=False, output=False)
    t = normal(t + 2 + spacing, 2)
    t += 30

    # stray source beat
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    case.beat(t, data=rng.getrandbits(120))
    t = normal(t + 1, 2)
    t += 30

    # block with a missing beat, then one broken by a new sop that is early
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    case.block(t, random_block(rng), step=1, output=False, beats=2)
    t = normal(t + spacing, 1)
    case.block(t, random_block(rng), step=1, output=False, beats=3)
    case.block(t + 3, random_block(rng), step=1, output=False)
    t = normal(t + 3 + spacing, 1)
    t += 30

    # a packet beat inside a block: the packet is taken
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    case.block(t, random_block(rng), step=4, output=False, beats=2)
    case.packet(t + 2, other)
    t = normal(t + spacing, 2)
    t += 30

    # a configuration beat without sop inside a block is stray
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    case.block(t, random_block(rng), step=4, output=False, beats=2)
    case.beat(t + 2, cfg=1, data=rng.getrandbits(120))
    t = normal(t + spacing, 2)
    t += 30

    # packet framing: missing second beat, then a block beat as second beat;
    # a broken packet clears the configuration like an illegal one
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    beat0, _ = other.beats()
    case.beat(t, sop=1, cfg=1, data=beat0)
    case.block(t + 4, random_block(rng), step=2, output=False)
    t = case.packet(t + 4 + spacing, base)
    t = normal(t, 1, slice_start=False)
    case.beat(t, sop=1, cfg=1, data=beat0)
    case.beat(t + 1, data=rng.getrandbits(120))
    case.block(t + 4, random_block(rng), step=2, output=False)
    t = case.packet(t + 4 + spacing, base)
    t = normal(t, 2, slice_start=False)
    t += 30

    # row return with a missing beat, then a new slice
    t = case.reset(t, 2)
    t = case.packet(t, base)
    t = normal(t, 1)
    t += 40
    case.row_beat(t, sop=1)
    case.row_beat(t + 1)
    t = normal(t + 10, 3)
    t += 30

    # row sop inside a row block, and a stray row beat
    for shape in ("sop", "stray"):
        t = case.reset(t, 2)
        t = case.packet(t, base)
        t = normal(t, 1)
        t += 40
        if shape == "sop":
            case.row_beat(t, sop=1)
            case.row_beat(t + 1)
            for k in range(4):
                case.row_beat(t + 2 + k, sop=int(k == 0))
        else:
            case.row_beat(t)
        t = normal(t + 10, 3)
        t += 30
    return t


def case_reset(case):
    rng = case.rng
    spacing = case.spacing
    width = 128
    config = Config(width, lambdas_from(rng, 1, 300), 7, 500)
    t = case.reset(0, 3)

    # a block makes md_ output only if its md_sop comes before the reset
    def traffic(t, count, slice_start=True, reset_at=None):
        for k in range(count):
            output = reset_at is None or t + case.group_latency <= reset_at
            case.block(t, random_block(rng),
                       slice_start=(slice_start and k == 0),
                       step=rng.randrange(8), force=int(k % 4 == 3),
                       output=output)
            t += spacing
        return t

    # reset while a block streams in, with a packet right after it
    t = case.packet(t, config)
    t = traffic(t, 20, reset_at=t + 20 * spacing + 2)
    case.block(t, random_block(rng), step=2, output=False, beats=2)
    case.reset(t + 2, 1)
    t = case.packet(t + 3, config)
    t = traffic(t + 3, 4)

    # reset in a packet, then a block in the first cycle after it, which
    # must be dropped
    case.block(t, random_block(rng), step=1)
    t += spacing + 2
    beat0, _ = config.beats()
    case.beat(t, sop=1, cfg=1, data=beat0)
    case.reset(t + 1, 1)
    case.block(t + 2, random_block(rng), slice_start=True, step=3,
               output=False)
    t = case.packet(t + 10, config)
    t = traffic(t, 3)

    # reset in a row return, with a row beat in the first cycle after, which
    # also clears the error bit set before it
    case.beat(t, data=7)
    t = traffic(t + 1, 2, slice_start=False)
    t += ROW_BOUND
    case.row_beat(t, sop=1)
    case.row_beat(t + 1)
    case.reset(t + 2, 1)
    for k in range(4):
        case.row_beat(t + 3 + k, sop=int(k == 0))
    t = case.packet(t + 8, config)
    t = traffic(t, 20, reset_at=t + 20 * spacing + 1)

    # reset at c1 of a block, in the md_ output of the ones before, with a
    # rate-control word in the first cycle after
    case.block(t, random_block(rng), step=5, output=False, rc=False)
    case.rate(t + 1, 5)
    case.reset(t + 1, 1)
    case.rate(t + 2, 6, 1)
    t = case.packet(t + 10, config)
    t = traffic(t, 20)

    # long reset once the rows are back, then a slice without a slice
    # start, because a block ahead of the packet leaves the counters where
    # reset put them
    t = case.reset(t + ROW_BOUND, 12)
    case.block(t, random_block(rng), step=1, output=False)
    t = case.packet(t + spacing, config)

    def content(column, line, shape):
        return textured_block(rng, (300 + column * 30, 700, 200), 50)

    return run_slice(case, t, width, 3, content, slice_start=False,
                     step=lambda i: i % 6, force=lambda i: int(i % 9 == 8))


def case_slice128(case):
    rng = case.rng
    config = Config(128, lambdas_from(rng, 1, 500), 3, 700)
    t = case.reset(0, 3)
    t = case.packet(t, config)

    def content(column, line, shape):
        base = (column * 60 % 1024, 512 + line * 40, 900 - column * 20)
        return textured_block(rng, base, 25)

    # the last row beat comes in c80 of its block
    return run_slice(case, t, 128, 5, content,
                     step=lambda i: rng.randrange(6),
                     force=lambda i: int(rng.random() < 0.15),
                     row_offset=ROW_BOUND - 3)


def case_slice4096(case):
    rng = case.rng
    config = Config(4096, lambdas_from(rng, 1, 100), 5, 900)
    t = case.reset(0, 3)
    t = case.packet(t, config)

    def content(column, line, shape):
        base = ((column * 2) % 1024, 1023 - column % 1024, 300 + line * 200)
        return textured_block(rng, base, 12)

    t = run_slice(case, t, 4096, 2, content,
                  step=lambda i: (i * 7) % 16,
                  force=lambda i: int(i % 11 == 5),
                  row_offset=lambda i: 1 + (i * 13) % (ROW_BOUND - 5))

    # first blocks of the third line read the second
    for column in range(4):
        case.block(t, textured_block(rng, (100, 200, 300), 40), step=column)
        t += case.spacing
    return t


def case_overlap(case):
    rng = case.rng
    width = 128
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng), 2, 800))
    forces = "0100110101110010"

    def content(column, line, shape):
        predictor = shape.predictor(column, line)
        return textured_block(rng, tuple(1023 - v for v in predictor), 150)

    def row(column, line, pixels):
        value = (column * 389 + line * 211) % 1024
        return [(value, 1023 - value, (value * 3) % 1024)] * 8

    def step(index):
        return (index * 5 + 3) % 16 if index % 2 else index % 4

    # a packet in every gap changes lambdas, fallback step and bit limit
    start = t
    t = run_slice(case, t, width, 3, content, step=step,
                  force=lambda i: int(forces[i % 16]), row=row)
    for k in range(1, (t - start) // case.spacing):
        case.packet(start + case.spacing * k - 2,
                    Config(width, lambdas_from(rng), k % 16,
                           rng.randrange(300, 1024)))
    return t


def case_rows(case):
    rng = case.rng
    width = 128
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng, 1, 50), 1, 1023))

    # consecutive lines return rows that differ in every bit
    def row(column, line, pixels):
        flip = 0x3FF if line % 2 else 0
        result = []
        for x in range(8):
            seed = 0x155 ^ ((column * 8 + x) * 37 & 0x3FF)
            result.append((seed ^ flip, (seed ^ 0x2AA) ^ flip,
                           (~seed & 0x3FF) ^ flip))
        return result

    def content(column, line, shape):
        return random_block(rng)

    return run_slice(case, t, width, 4, content,
                     step=lambda i: (0, 0, 1, 2)[i % 4],
                     force=lambda i: int(i % 13 == 12), row=row,
                     row_offset=lambda i: 5 + i % 60)


def case_source(case):
    rng = case.rng
    width = 256
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng, 1, 30), 3, 1023))

    def content(column, line, shape):
        if column % 2:
            return extreme_block(rng)
        return random_block(rng)

    return run_slice(case, t, width, 2, content,
                     step=lambda i: i % 4, force=lambda i: 0)


def bank_meetings(case):
    """Row writes that meet a prefetch read of the same bank pair, by the
    number of cycles from a word's last beat to its write."""
    columns = 16
    reads = {}
    position = 0
    for planned in case.blocks:
        if planned.slice_start:
            position = 0
        position += 1
        reads[planned.c0 + 1] = (position % columns) % 2
    counts = {}
    for delay in (1, 2, 3):
        count = 0
        column = 0
        for planned, start in case.rows:
            if planned.slice_start:
                column = 0
            for beat in (1, 3):
                if reads.get(start + beat + delay) == column % 2:
                    count += 1
            column = (column + 1) % columns
        counts[delay] = count
    return counts


def case_bank(case):
    rng = case.rng
    width = 128
    spacing = case.spacing
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng, 1, 100), 4, 1023))

    def content(column, line, shape):
        return textured_block(rng, (column * 64, 1023 - column * 50, 512), 60)

    def row(column, line, pixels):
        return [((column * 97 + line * 301 + x * 7) % 1024,
                 (x * 113 + line * 29) % 1024,
                 (column * 11 + x * 5) % 1024) for x in range(8)]

    # the row start walks through every phase of the reads, one a block
    return run_slice(case, t, width, 4, content,
                     step=lambda i: i % 3, force=lambda i: int(i % 10 == 9),
                     row=row,
                     row_offset=lambda i: 14 + ((spacing - 1) * i) % spacing)


def case_dropped(case):
    rng = case.rng
    width = 128
    spacing = case.spacing
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng, 1, 80), 2, 1023))

    def content(column, line, shape):
        return textured_block(rng, (column * 50, 600, 1023 - column * 40), 40)

    # an early block after the sixth block of the first line, then the rest
    # of that slice, whose lines below are not checked
    first = True
    for line in range(3):
        for column in range(16):
            case.block(t, content(column, line, None), slice_start=first,
                       step=rng.randrange(5), force=int(column == 9))
            first = False
            if line == 0 and column == 5:
                case.block(t + 4, random_block(rng), step=2, output=False)
                t += 2
            t += spacing

    # a new slice is exact again
    return run_slice(case, t, width, 3, content,
                     step=lambda i: rng.randrange(5),
                     force=lambda i: int(i % 7 == 6))


def case_directed(case):
    rng = case.rng
    width = 128
    t = case.reset(0, 3)
    t = case.packet(t, Config(width, lambdas_from(rng), 3, 500))
    forces = "0010110011"

    def content(column, line, shape):
        if column % 5 == 4:
            return extreme_block(rng)
        predictor = shape.predictor(column, line)
        return textured_block(rng, tuple(1023 - v for v in predictor), 80)

    def row(column, line, pixels):
        value = (column * 173 + line * 541) % 1024
        return [((value + x) % 1024, 1023 - value, (value * 7) % 1024)
                for x in range(8)]

    start = t
    t = run_slice(case, t, width, 3, content,
                  step=lambda i: (i * 11) % 16,
                  force=lambda i: int(forces[i % 10]), row=row,
                  row_offset=lambda i: 10 + (i * 7) % 30)
    for k in range(3, (t - start) // case.spacing, 5):
        case.packet(start + case.spacing * k - 2,
                    Config(width, lambdas_from(rng), k % 16,
                           rng.randrange(200, 1024)))
    return t


def fallback_range(case, t):
    width = 128
    low, high = (0, 0, 0), (1023, 1023, 1023)

    # lambda x rate lies far above the SAD at every step that has a rate, and
    # the steps with a rate all give different costs
    lambdas = [1861, 1789, 2011, 2297, 2555, 2911, 3407, 4001, 4093, 3583,
               4095, 4095, 3001, 2049, 1025, 4094]

    def extreme(column):
        return high if column % 2 else low

    # line 0 runs every fallback step from the midpoint, and its rows give
    # line 1 predictors of 0 in even columns and 1023 in odd ones; lines 1
    # and 2 then take the opposite extreme at fallback steps 0 to 7 and 8 to 15
    t = case.reset(t, 3) + 2
    costs = {}
    for line in range(3):
        for column in range(16):
            if line == 0:
                fallback = column
                predictor = RGB_MIDPOINT
            else:
                fallback = 8 * (line - 1) + column // 2
                predictor = extreme(column)
            pixels = flat_block(extreme(column + 1))
            step = (5 * fallback + 3) % 16
            case.packet(t - 2, Config(width, lambdas, fallback, 1023))
            planned = case.block(t, pixels,
                                 slice_start=(line == 0 and column == 0),
                                 step=step, row=[extreme(column)] * 8)
            result = BlockResult(pixels, predictor, step, False, fallback,
                                 lambdas, 1023)
            planned.expect["md_fallback_cost"] = result.fallback_cost
            if line > 0:
                costs[(predictor, fallback)] = result
            t += case.spacing

    # the rate term must decide every cost, so a wrong width shows
    for predictor in (low, high):
        seen = set()
        for fallback in range(16):
            result = costs[(predictor, fallback)]
            term = lambdas[fallback] * result.fallback_rate
            if fallback <= 10 and (term <= result.fallback_sad
                                   or result.fallback_cost in seen
                                   or result.fallback_cost == COST_MAX):
                raise ValueError("fallback_range: step %d cost %d is not "
                                 "set by its rate" % (fallback,
                                                      result.fallback_cost))
            if fallback > 10 and term != 0:
                raise ValueError("fallback_range: step %d has a rate"
                                 % fallback)
            seen.add(result.fallback_cost)
    return t


def two_complement_width(value):
    if value == 0:
        return 0
    return (value if value > 0 else ~value).bit_length() + 1


def width_rate(components):
    return sum(4 + 16 * max(two_complement_width(q) for q in residuals)
               for residuals in components)


def single(value, position):
    residuals = [0] * 16
    residuals[position] = value
    return residuals


def pixels_from(predictor, components):
    pixels = []
    for p in range(16):
        pixel = tuple(predictor[c] + components[c][p] for c in range(3))
        if min(pixel) < 0 or max(pixel) > 1023:
            raise ValueError("residual_widths: pixel %s out of range"
                             % (pixel,))
        pixels.append(pixel)
    return pixels


def ycocg_components(predictor, pixels):
    base = forward(predictor)
    return [[forward(pixel)[c] - base[c] for pixel in pixels]
            for c in range(3)]


def residual_widths(case, t):
    width = 128
    zero = [0] * 16
    span = [q for q in range(-4, 4)] * 2
    values = set()
    for k in range(11):
        values |= {-(1 << k), 1 << k, (1 << k) - 1, -(1 << k) - 1}
    values.discard(0)

    # each probe is a predictor, its pixels and the path whose rate sets the
    # bit limit; every rate is taken from the width rule at step 0, q = r
    probes = []
    index = 0
    for value in sorted(values, key=lambda v: (abs(v), v)):
        if abs(value) > 1023:
            continue
        component = index % 3
        predictor = [512, 512, 512]
        if value > 511:
            predictor[component] = 1023 - value
        elif value < -512:
            predictor[component] = -value
        components = [zero, zero, zero]
        components[component] = single(value, (5 * index) % 16)
        probes.append((tuple(predictor), components, "rgb"))
        index += 1

    # grey pixels move Y alone
    for k in range(10):
        for value in (1 << k, -(1 << k)):
            grey = 512 if -512 <= value <= 511 else 1023 - value
            position = (3 * k + 7) % 16
            residuals = single(value, position)
            probes.append(((grey,) * 3, [residuals] * 3, "ycocg"))

    # Co and Cg beyond the RGB range, each alone in its block: the predictor
    # row, the one pixel that differs and the YCoCg residuals it gives
    extremes = (((0, 0, 512), (512, 0, 0), (0, 1024, 0)),
                ((512, 0, 0), (0, 0, 512), (0, -1024, 0)),
                ((512, 0, 0), (0, 0, 513), (0, -1025, 0)),
                ((0, 0, 512), (512, 0, 1), (0, 1023, 0)),
                ((511, 0, 1), (0, 0, 513), (0, -1023, 0)),
                ((512, 0, 512), (0, 512, 0), (0, 0, 1024)),
                ((0, 512, 0), (512, 0, 512), (0, 0, -1024)),
                ((0, 512, 0), (513, 0, 513), (0, 0, -1025)),
                ((511, 0, 513), (0, 512, 2), (0, 0, 1023)),
                ((0, 511, 511), (512, 0, 1023), (0, 0, -1023)))
    for number, (predictor, pixel, residuals) in enumerate(extremes):
        pixels = [predictor] * 16
        pixels[(7 * number + 2) % 16] = pixel
        found = ycocg_components(predictor, pixels)
        if [max(r, key=abs) for r in found] != list(residuals):
            raise ValueError("residual_widths: %s gives %s"
                             % (pixel, found))
        components = [[pixels[p][c] - predictor[c] for p in range(16)]
                      for c in range(3)]
        probes.append((predictor, components, "ycocg"))

    # a component from -4 to +3 costs 52 bits, and the widest residual of a
    # component need not be the largest in magnitude
    mixed = [0] * 16
    mixed[3], mixed[11] = -32, 31
    wider = list(mixed)
    wider[12] = 32
    for components in ([span, zero, zero], [zero, span, zero],
                       [zero, zero, span], [span, span, span],
                       [mixed, zero, wider], [wider, mixed, span]):
        probes.append((RGB_MIDPOINT, components, "rgb"))

    # blocks equal to their predictor cost 12 bits in both paths
    for predictor in (RGB_MIDPOINT, (37, 900, 401), (1023, 0, 1023)):
        probes.append((predictor, [zero, zero, zero], "rgb"))

    # line 0 predicts from the midpoint, so those probes come first
    probes.sort(key=lambda probe: probe[0] != RGB_MIDPOINT)
    if any(probe[0] != RGB_MIDPOINT for probe in probes[:16]):
        raise ValueError("residual_widths: too few probes for line 0")

    # every probe runs with its bit limit at its rate and one below, and at
    # the other path's rate where that is higher, so both costs show
    lambdas = [1021, 77, 1500, 9, 300, 2047, 5, 4095, 1, 640, 12, 3000, 100,
               700, 2, 1234]
    blocks = []
    for predictor, components, path in probes:
        pixels = pixels_from(predictor, components)
        rates = {"rgb": width_rate(components),
                 "ycocg": width_rate(ycocg_components(predictor, pixels))}
        rate = rates[path]
        for limit in (rate, rate - 1):
            blocks.append((predictor, pixels, path, limit))
        if max(rates.values()) > rate:
            blocks.append((predictor, pixels, "both", max(rates.values())))

    # the first 16 blocks are line 0, and each block returns the row that
    # gives the block below it its predictor
    t = case.reset(t, 3) + 2
    columns = width // 8
    for index, (predictor, pixels, path, limit) in enumerate(blocks):
        if index < columns and predictor != RGB_MIDPOINT:
            raise ValueError("residual_widths: line 0 needs the midpoint")
        below = index + columns
        row = ([blocks[below][0]] * 8 if below < len(blocks) else "source")
        fallback = index % 16
        case.packet(t - 2, Config(width, lambdas, fallback, limit))
        planned = case.block(t, pixels, slice_start=(index == 0), step=0,
                             row=row)
        result = BlockResult(pixels, predictor, 0, False, fallback, lambdas,
                             limit)
        rate = {"rgb": result.rgb_rate, "ycocg": result.ycocg_rate,
                "both": max(result.rgb_rate, result.ycocg_rate)}[path]
        if rate - limit not in (0, 1):
            raise ValueError("residual_widths: the model's %s rate %d "
                             "differs from the width rule at limit %d"
                             % (path, rate, limit))
        planned.expect.update(md_rgb_cost=result.rgb_cost,
                              md_ycocg_cost=result.ycocg_cost,
                              md_rgb_yield=result.rgb_yield,
                              md_ycocg_yield=result.ycocg_yield)
        t += case.spacing
    return t


def beat_gaps(case, t):
    rng = case.rng
    spacing = case.spacing
    config = Config(128, lambdas_from(rng, 1, 200), 6, 700)

    def normal(t, count, slice_start=False):
        for k in range(count):
            case.block(t, random_block(rng),
                       slice_start=(slice_start and k == 0),
                       step=rng.randrange(16), force=int(k == 1))
            t += spacing
        return t

    # cycles of the four beats from c0 of the broken block: a gap after
    # beat 0, 1 or 2 of one cycle and of more, beat 3 five cycles late, and
    # beats in every other cycle; the next block follows the last stray beat
    patterns = ((0, 2, 3, 4), (0, 4, 5, 6), (0, 1, 3, 4), (0, 1, 5, 6),
                (0, 1, 2, 4), (0, 1, 2, 6), (0, 1, 2, 7), (0, 2, 4, 6))
    for offsets in patterns:
        t = case.reset(t, 2)
        t = case.packet(t, config)
        t = normal(t, 3, slice_start=True)
        case.block(t, random_block(rng), step=rng.randrange(16),
                   output=False, offsets=offsets)
        t = normal(t + max(spacing, offsets[3] + 1), 3)
        t += 30
    return t


def lost_packet(case, t):
    rng = case.rng
    spacing = case.spacing
    width = 128
    first = Config(width, lambdas_from(rng, 1, 150), 3, 400)
    second = Config(width, lambdas_from(rng, 200, 400), 7, 250)

    def content(column, line, shape):
        base = (150 + column * 45, 650 - line * 90, 900 - column * 35)
        return textured_block(rng, base, 60)

    def normal(t, count, slice_start=False):
        for k in range(count):
            case.block(t, content(k, 0, None),
                       slice_start=(slice_start and k == 0),
                       step=rng.randrange(16), force=int(k == 2))
            t += spacing
        return t

    def dropped(t, count, slice_start=False):
        for k in range(count):
            case.block(t, random_block(rng),
                       slice_start=(slice_start and k == 0),
                       step=rng.randrange(16), output=False)
            t += spacing
        return t

    # values of packets that are not taken, which no block may use
    def lost(slice_width):
        return Config(slice_width, lambdas_from(rng, 1000, 1500), 11, 100)

    # a frame over two block lines, an illegal packet with other values, the
    # blocks of the next frame dropped, then a legal packet and a new slice
    t = case.reset(t, 3)
    t = case.packet(t, first)
    t = run_slice(case, t, width, 2, content, step=lambda i: i % 8,
                  force=lambda i: int(i % 11 == 10))
    t = case.packet(t, lost(100))
    t = dropped(t, 5, slice_start=True)
    t = case.packet(t, second)
    t = run_slice(case, t, width, 2, content, step=lambda i: (3 * i) % 16,
                  force=lambda i: int(i % 13 == 12))
    t += 30

    # other illegal widths, each after a legal packet and followed by one
    t = case.reset(t, 2)
    t = case.packet(t, first)
    t = normal(t, 2, slice_start=True)
    for index, bad in enumerate((120, 4104, 1001, 0, 8191, 4092, 132, 127)):
        t = case.packet(t, lost(bad))
        t = dropped(t, 2)
        config = Config(width, lambdas_from(rng, 1, 400), index + 2,
                        rng.randrange(200, 600))
        t = case.packet(t, config)
        t = normal(t, 2, slice_start=(index % 2 == 1))
    t += 30

    # blocks dropped between two frames leave the read counters, so the
    # second line of the slice still predicts from the first
    t = case.reset(t, 2)
    t = case.packet(t, first)
    t = run_slice(case, t, width, 1, content, step=lambda i: i % 4,
                  force=lambda i: 0)
    t = case.packet(t, lost(100))
    t = dropped(t, 3)
    t = case.packet(t, second)
    t = run_slice(case, t, width, 1, content, step=lambda i: (i + 2) % 6,
                  force=lambda i: 0, slice_start=False)
    t += 30

    # broken packets: second beat missing, a block's first beat in its place,
    # a plain block beat in its place
    beat0, _ = lost(width).beats()
    for shape in ("missing", "block", "beat"):
        t = case.reset(t, 2)
        t = case.packet(t, first)
        t = normal(t, 3, slice_start=True)
        case.beat(t, sop=1, cfg=1, data=beat0)
        if shape == "missing":
            t = dropped(t + 2, 2)
        elif shape == "block":
            t = dropped(t + 1, 2)
        else:
            case.beat(t + 1, data=rng.getrandbits(120))
            t = dropped(t + 2, 2)
        t = case.packet(t, second)
        t = normal(t, 3, slice_start=(shape == "beat"))
        t += 30

    # a new packet in the second beat's slot is taken
    t = case.reset(t, 2)
    t = case.packet(t, first)
    t = normal(t, 3, slice_start=True)
    case.beat(t, sop=1, cfg=1, data=beat0)
    t = case.packet(t + 1, second)
    return normal(t, 3)


# The sign-off runs at most twelve runs, so the later directed sections join
# the run of their kind. Each section starts with a reset, after the row
# returns of the one before have ended.
SECTION_GAP = ROW_BOUND + 20


def case_arith_sections(case):
    t = case_arith(case)
    t = fallback_range(case, t + SECTION_GAP)
    return residual_widths(case, t + SECTION_GAP)


def case_errors_sections(case):
    t = case_errors(case)
    t = beat_gaps(case, t + SECTION_GAP)
    return lost_packet(case, t + SECTION_GAP)


# the bench runs are made for the lane count that is built, and each
# directed case serves a build at its own lane count
BUILT_LANES = 8

CASES = {
    "arith": (case_arith_sections, BUILT_LANES, 11, False),
    "random": (case_random, BUILT_LANES, 12, True),
    "workload": (case_workload, BUILT_LANES, 13, False),
    "errors": (case_errors_sections, BUILT_LANES, 14, False),
    "reset": (case_reset, BUILT_LANES, 15, False),
    "slice128": (case_slice128, BUILT_LANES, 16, False),
    "slice4096": (case_slice4096, BUILT_LANES, 17, False),
    "overlap": (case_overlap, BUILT_LANES, 18, False),
    "rows": (case_rows, BUILT_LANES, 19, False),
    "source": (case_source, BUILT_LANES, 20, False),
    "bank": (case_bank, BUILT_LANES, 21, False),
    "dropped": (case_dropped, BUILT_LANES, 22, False),
    "l8_directed": (case_directed, 8, 23, False),
    "l6_directed": (case_directed, 6, 24, False),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.names or list(CASES):
        build, lanes, seed, junk = CASES[name]
        case = Case(name, lanes=lanes, seed=seed, junk=junk)
        case.t = build(case)
        case.run()
        case.write(options.out)
        outputs = sum(1 for out in case.shown if out["md_sop"] == 1)
        line = "%-16s %6d cycles %4d blocks out" % (name, len(case.inputs),
                                                      outputs)
        if name == "bank":
            line += "  bank meetings by write delay %s" % bank_meetings(case)
        print(line)


if __name__ == "__main__":
    main()
