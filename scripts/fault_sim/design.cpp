#include "design.h"

#include <algorithm>
#include <deque>
#include <functional>
#include <set>
#include <stdexcept>

namespace {

bool is_input(const LibraryPin &pin) { return pin.direction == LibraryPin::In; }
bool is_output(const LibraryPin &pin) { return pin.direction == LibraryPin::Out; }

std::runtime_error error(const std::string &what) { return std::runtime_error(what); }

// a cell's output functions over its input pins, in library pin order
struct CellLogic {
  std::vector<int> inputs;
  std::vector<int> outputs;
  std::vector<Function> functions;
};

const CellLogic &cell_logic(const LibraryCell &cell) {
  static std::map<const LibraryCell *, CellLogic> cache;
  auto found = cache.find(&cell);
  if (found != cache.end()) return found->second;
  CellLogic logic;
  for (size_t index = 0; index < cell.pins.size(); ++index) {
    if (is_input(cell.pins[index])) logic.inputs.push_back(static_cast<int>(index));
    if (is_output(cell.pins[index])) logic.outputs.push_back(static_cast<int>(index));
  }
  for (int output : logic.outputs) {
    auto resolve = [&](const std::string &name) {
      for (size_t slot = 0; slot < logic.inputs.size(); ++slot)
        if (cell.pins[logic.inputs[slot]].name == name) return static_cast<int>(slot);
      return -1;
    };
    logic.functions.push_back(parse_function(cell.pins[output].function, resolve));
  }
  return cache.emplace(&cell, std::move(logic)).first->second;
}

bool has_function(const LibraryCell &cell) {
  bool outputs = false;
  for (const LibraryPin &pin : cell.pins) {
    if (!is_output(pin)) continue;
    outputs = true;
    if (pin.function.empty()) return false;
  }
  return outputs;
}

}  // namespace

Design::Design(const Options &options, const Json &patterns) : options_(options) {
  netlist = read_netlist(options.netlist);
  library = read_liberty(options.libraries);
  read_cells();
  connect();
  classify();
  read_chains(patterns);
  trace_clocks();
  trace_chains(patterns);
  trace_scan_enable();
  build_model(patterns);
  levelize();
  hold_constants();
  observe(patterns);
  list_faults();
}

void Design::read_cells() {
  std::set<std::string> missing;
  for (const Instance &cell : netlist.instances) {
    auto found = library.find(cell.type);
    if (found == library.end()) {
      missing.insert(cell.type);
      cell_of.push_back(nullptr);
    } else {
      cell_of.push_back(&found->second);
    }
  }
  if (!missing.empty()) {
    std::string list;
    for (const std::string &name : missing) list += " " + name;
    throw error("cells without a Liberty model:" + list);
  }
}

void Design::connect() {
  net_driver_.assign(netlist.nets.size(), {-1, -1});
  net_loads_.assign(netlist.nets.size(), {});
  for (size_t index = 0; index < netlist.ports.size(); ++index) {
    const Port &port = netlist.ports[index];
    if (port.direction == Port::Inout) throw error("inout port " + port.name + " is not supported");
    if (port.direction == Port::In) net_driver_[port.net] = {-2, static_cast<int>(index)};
  }
  cell_pins_.resize(netlist.instances.size());
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    const Instance &instance = netlist.instances[cell];
    const LibraryCell &type = *cell_of[cell];
    std::vector<bool> seen(type.pins.size(), false);
    for (size_t index = 0; index < instance.pins.size(); ++index) {
      const Connection &connection = instance.pins[index];
      int pin = type.find(connection.pin);
      if (pin < 0) throw error(instance.name + ": " + type.name + " has no pin " + connection.pin);
      seen[pin] = true;
      cell_pins_[cell].push_back({pin, connection.net});
      if (connection.net < 0) continue;
      const LibraryPin &library_pin = type.pins[pin];
      if (is_output(library_pin)) {
        if (net_driver_[connection.net].first != -1)
          throw error("net " + netlist.nets[connection.net] + " has more than one driver");
        net_driver_[connection.net] = {static_cast<int>(cell), static_cast<int>(index)};
      } else if (is_input(library_pin)) {
        net_loads_[connection.net].push_back({static_cast<int>(cell), static_cast<int>(index)});
      } else {
        throw error(instance.name + ": pin " + connection.pin + " has no usable direction");
      }
    }
    for (size_t pin = 0; pin < type.pins.size(); ++pin)
      if (!seen[pin] && (is_input(type.pins[pin]) || is_output(type.pins[pin])))
        cell_pins_[cell].push_back({static_cast<int>(pin), -1});
  }
}

int Design::library_pin(int cell, const std::string &pin) const { return cell_of[cell]->find(pin); }

int Design::pin_net(int cell, const std::string &pin) const {
  int index = library_pin(cell, pin);
  for (auto [library_index, net] : cell_pins_[cell])
    if (library_index == index) return net;
  return -1;
}

bool Design::is_buffer(int cell, bool &inverting) const {
  if (roles[cell] != Role::Logic && roles[cell] != Role::ClockTree) return false;
  const CellLogic &logic = cell_logic(*cell_of[cell]);
  if (logic.inputs.size() != 1 || logic.outputs.size() != 1) return false;
  bool low = logic.functions[0].evaluate({false});
  bool high = logic.functions[0].evaluate({true});
  if (low == high) return false;
  inverting = low;
  return true;
}

void Design::classify() {
  roles.assign(netlist.instances.size(), Role::Logic);
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    const LibraryCell &type = *cell_of[cell];
    bool pins = false, inputs = false, outputs = false, constant = true;
    for (const LibraryPin &pin : type.pins) {
      if (is_input(pin)) pins = inputs = true;
      if (is_output(pin)) {
        pins = outputs = true;
        if (pin.function != "0" && pin.function != "1") constant = false;
      }
    }
    if (!pins) roles[cell] = Role::Physical;
    else if (type.has_ff) roles[cell] = Role::Flop;
    else if (!type.gating.empty()) roles[cell] = Role::ClockGate;
    else if (has_function(type) && !type.has_latch && !type.has_statetable)
      roles[cell] = (!inputs && outputs && constant) ? Role::Tie : Role::Logic;
    else if (!type.has_latch && !type.has_statetable && !type.has_ff) roles[cell] = Role::Memory;
    else throw error(netlist.instances[cell].name + ": cell " + type.name + " has no model here");
  }

  // spare cells: named so, every input tied or open and every output open
  auto tied = [&](int net) {
    if (net < 0 || netlist.constant[net] >= 0) return true;
    int cell = net_driver_[net].first;
    return cell >= 0 && roles[cell] == Role::Tie;
  };
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (netlist.instances[cell].name.rfind(options_.spare_prefix, 0) != 0) continue;
    if (roles[cell] != Role::Logic && roles[cell] != Role::Flop) continue;
    bool spare = true;
    for (auto [pin, net] : cell_pins_[cell]) {
      const LibraryPin &library_pin = cell_of[cell]->pins[pin];
      if (is_input(library_pin) && !tied(net)) spare = false;
      if (is_output(library_pin) && net >= 0 && !net_loads_[net].empty()) spare = false;
    }
    if (spare) roles[cell] = Role::Spare;
  }
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (roles[cell] != Role::Tie || netlist.instances[cell].name.rfind(options_.spare_prefix, 0) != 0) continue;
    bool spare = true;
    for (auto [pin, net] : cell_pins_[cell])
      if (net >= 0)
        for (auto [load, connection] : net_loads_[net])
          if (roles[load] != Role::Spare) spare = false;
    if (spare) roles[cell] = Role::Spare;
  }
}

void Design::read_chains(const Json &patterns) {
  std::map<std::string, int> cells;
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) cells[netlist.instances[cell].name] = cell;
  const std::vector<Json> &names = patterns.at("flops").array();
  const std::vector<Json> &chains = patterns.at("chains").array();
  std::vector<int> chain_of(names.size(), -1);
  for (size_t chain = 0; chain < chains.size(); ++chain) {
    int first = static_cast<int>(chains[chain].at("first").number);
    int length = static_cast<int>(chains[chain].at("length").number);
    if (first < 0 || length < 1 || first + length > static_cast<int>(names.size()))
      throw error("chain " + chains[chain].at("name").string() + " lies outside the flop list");
    for (int index = first; index < first + length; ++index) {
      if (chain_of[index] >= 0) throw error("flop " + names[index].string() + " is in two chains");
      chain_of[index] = static_cast<int>(chain);
    }
  }
  for (size_t index = 0; index < names.size(); ++index) {
    const std::string &name = names[index].string();
    auto found = cells.find(name);
    if (found == cells.end()) throw error("flop " + name + " of the pattern file is not in the netlist");
    if (roles[found->second] != Role::Flop) throw error(name + " is not a flop in use");
    if (chain_of[index] < 0) throw error("flop " + name + " is in no chain of the pattern file");
    if (flop_index.count(name)) throw error("flop " + name + " is listed twice");
    Flop flop{};
    flop.cell = found->second;
    flop.name = name;
    flop.chain = chain_of[index];
    flop_index[name] = static_cast<int>(flops.size());
    flops.push_back(flop);
  }
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell)
    if (roles[cell] == Role::Flop && !flop_index.count(netlist.instances[cell].name))
      throw error("flop " + netlist.instances[cell].name + " is in no chain and is not a spare");
}

// clock network from the clock port: buffers and inverters, clock gates, and the clock pins they end on
void Design::trace_clocks() {
  int clock = netlist.find(options_.clock);
  if (clock < 0) throw error("no clock port " + options_.clock);
  clock_net_.assign(netlist.nets.size(), 0);
  std::vector<int8_t> parity(netlist.nets.size(), 0);
  std::map<int, int> gate_of;
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell)
    if (roles[cell] == Role::ClockGate) {
      gate_of[cell] = static_cast<int>(clock_gates.size());
      clock_gates.push_back({static_cast<int>(cell), -1, -1, -1});
    }

  std::deque<int> queue{clock};
  clock_net_[clock] = 1;
  while (!queue.empty()) {
    int net = queue.front();
    queue.pop_front();
    for (auto [cell, connection] : net_loads_[net]) {
      const std::string &pin = netlist.instances[cell].pins[connection].pin;
      const LibraryCell &type = *cell_of[cell];
      int next = -1;
      bool inverting = false;
      if (roles[cell] == Role::Flop && pin == type.clocked_on) {
        if (parity[net]) throw error(netlist.instances[cell].name + " is clocked on the falling edge");
        continue;
      }
      if (roles[cell] == Role::Memory) {
        memory_clocks_.push_back(net);
        continue;
      }
      if (roles[cell] == Role::ClockGate && type.pins[library_pin(cell, pin)].gate_clock) {
        if (parity[net]) throw error(netlist.instances[cell].name + " is clocked on the falling edge");
        for (const LibraryPin &out : type.pins)
          if (out.gate_out) next = pin_net(cell, out.name);
      } else if (is_buffer(cell, inverting)) {
        roles[cell] = Role::ClockTree;
        next = pin_net(cell, type.pins[cell_logic(type).outputs[0]].name);
      } else {
        throw error("clock net " + netlist.nets[net] + " reaches pin " + pin + " of " + netlist.instances[cell].name +
                    ", which is not a clock pin");
      }
      if (next < 0 || clock_net_[next]) continue;
      clock_net_[next] = 1;
      parity[next] = parity[net] ^ (inverting ? 1 : 0);
      queue.push_back(next);
    }
  }

  // the clock gate above each flop and each gate, -1 for the port itself
  auto above = [&](int net, const std::string &who) {
    for (;;) {
      if (net < 0 || !clock_net_[net]) throw error(who + " is not clocked from " + options_.clock);
      auto [cell, connection] = net_driver_[net];
      if (cell == -2) return -1;
      if (roles[cell] == Role::ClockGate) return gate_of.at(cell);
      const LibraryCell &type = *cell_of[cell];
      net = pin_net(cell, type.pins[cell_logic(type).inputs[0]].name);
    }
  };
  for (ClockGate &gate : clock_gates) {
    const LibraryCell &type = *cell_of[gate.cell];
    for (const LibraryPin &pin : type.pins)
      if (pin.gate_clock) gate.parent = above(pin_net(gate.cell, pin.name), cell_name(gate.cell));
  }
  for (Flop &flop : flops) flop.parent = above(pin_net(flop.cell, cell_of[flop.cell]->clocked_on), flop.name);
  for (int &net : memory_clocks_) net = above(net, "an SRAM clock");
  int depth_most = 0;
  for (const ClockGate &gate : clock_gates) {
    int depth = 1;
    for (int parent = gate.parent; parent >= 0; parent = clock_gates[parent].parent) ++depth;
    depth_most = std::max(depth_most, depth);
  }
  structure["clock gates"] = static_cast<int>(clock_gates.size());
  structure["clock gates in series, most"] = depth_most;
}

// every scan input back to the previous flop's QN or the scan-in port, and every scan-out port to its last flop
void Design::trace_chains(const Json &patterns) {
  scan_path_cell_.assign(netlist.instances.size(), 0);
  credited_qn_.assign(netlist.instances.size(), 0);
  int hops = 0, port_cells = 0;
  const std::vector<Json> &chains = patterns.at("chains").array();
  auto walk = [&](int net, int expected, const std::string &port, const std::string &where) {
    int cells = 0;
    for (;;) {
      if (net < 0) throw error(where + ": open scan path");
      auto [cell, connection] = net_driver_[net];
      if (cell == -2) {
        if (expected >= 0 || netlist.ports[connection].name != port)
          throw error(where + ": scan path ends at port " + netlist.ports[connection].name);
        break;
      }
      if (cell < 0) throw error(where + ": scan path ends at an undriven net " + netlist.nets[net]);
      bool inverting = false;
      if (roles[cell] == Role::Flop) {
        if (expected < 0 || cell != flops[expected].cell)
          throw error(where + ": scan path comes from " + cell_name(cell) + ", not from the chain's previous flop");
        credited_qn_[cell] = 1;
        break;
      }
      if (!is_buffer(cell, inverting) || roles[cell] != Role::Logic)
        throw error(where + ": scan path passes " + cell_name(cell) + ", which is not a buffer or inverter");
      scan_path_cell_[cell] = 1;
      ++cells;
      const LibraryCell &type = *cell_of[cell];
      net = pin_net(cell, type.pins[cell_logic(type).inputs[0]].name);
    }
    return cells;
  };
  for (size_t chain = 0; chain < chains.size(); ++chain) {
    int first = static_cast<int>(chains[chain].at("first").number);
    int length = static_cast<int>(chains[chain].at("length").number);
    const std::string &scan_in = chains[chain].at("scan_in").string();
    const std::string &scan_out = chains[chain].at("scan_out").string();
    for (int index = first; index < first + length; ++index) {
      int net = pin_net(flops[index].cell, "SI");
      int cells = walk(net, index == first ? -1 : index - 1, scan_in, "scan input of " + flops[index].name);
      (index == first ? port_cells : hops) += cells;
    }
    int out = netlist.find(scan_out);
    if (out < 0) throw error("no port " + scan_out);
    port_cells += walk(out, first + length - 1, "", "port " + scan_out);
  }
  structure["scan path buffers between flops"] = hops;
  structure["scan port buffers"] = port_cells;
}

// scan-enable tree: per net, whether an SE pin lies below it at even (bit 0) or odd (bit 1) polarity
void Design::trace_scan_enable() {
  enable_below_.assign(netlist.nets.size(), 0);
  int start = netlist.find(options_.scan_enable);
  if (start < 0) throw error("no scan-enable port " + options_.scan_enable);
  std::vector<int8_t> done(netlist.nets.size(), 0);
  int cells = 0, pins = 0;
  std::function<int(int)> below = [&](int net) -> int {
    if (done[net]) return enable_below_[net];
    done[net] = 1;
    int bits = 0;
    for (auto [cell, connection] : net_loads_[net]) {
      const std::string &pin = netlist.instances[cell].pins[connection].pin;
      const LibraryCell &type = *cell_of[cell];
      bool inverting = false;
      if (roles[cell] == Role::Flop && pin == "SE") {
        bits |= 1;
        ++pins;
      } else if (roles[cell] == Role::ClockGate && type.pins[library_pin(cell, pin)].gate_test) {
        bits |= 1;
        ++pins;
      } else if (roles[cell] == Role::Logic && is_buffer(cell, inverting) && !scan_path_cell_[cell]) {
        int out = pin_net(cell, type.pins[cell_logic(type).outputs[0]].name);
        if (out < 0) continue;
        int child = below(out);
        if (child) ++cells;
        bits |= inverting ? ((child & 1) << 1) | ((child >> 1) & 1) : child;
      }
    }
    enable_below_[net] = static_cast<int8_t>(bits);
    return bits;
  };
  below(start);
  structure["scan-enable tree buffers and inverters"] = cells;
  structure["scan-enable pins"] = pins;
}

int Design::add_net(Source kind) {
  source.push_back(kind);
  driver.push_back(-1);
  fixed_value.push_back(0);
  return nets++;
}

int Design::add_gate(Gate gate) {
  for (const Function &function : gate.functions) {
    gate.programs.push_back(Program::compile(function));
    max_steps = std::max(max_steps, gate.programs.back().steps.size());
  }
  max_inputs = std::max(max_inputs, gate.inputs.size());
  int index = static_cast<int>(gates.size());
  for (int out : gate.outputs) {
    if (source[out] != Source::None && source[out] != Source::Gate)
      throw error("net " + (out < static_cast<int>(netlist.nets.size()) ? netlist.nets[out] : std::to_string(out)) +
                  " is driven twice in the model");
    source[out] = Source::Gate;
    driver[out] = index;
  }
  gates.push_back(std::move(gate));
  return index;
}

void Design::build_model(const Json &patterns) {
  for (size_t net = 0; net < netlist.nets.size(); ++net) add_net(Source::None);
  zero = add_net(Source::Constant);
  one = add_net(Source::Constant);
  fixed_value[one] = 1;

  // sources: constants, ports, ties, memories and the clock network
  std::set<std::string> scan_ins;
  for (const Json &chain : patterns.at("chains").array()) scan_ins.insert(chain.at("scan_in").string());
  std::map<std::string, int> port_net;
  for (const Port &port : netlist.ports)
    if (port.direction == Port::In) port_net[port.name] = port.net;

  // held inputs: ports of the netlist outside the scan protocol, held as the pattern file was made
  auto listing = [](const std::map<std::string, int> &constants) {
    std::string text;
    for (const auto &[name, value] : constants) text += (text.empty() ? "" : " ") + name + "=" + std::to_string(value);
    return text.empty() ? std::string("none") : text;
  };
  for (const auto &[name, value] : options_.constants) {
    if (!port_net.count(name)) throw error("constant " + name + ": the netlist has no input port " + name);
    if (name == options_.clock || name == options_.scan_enable || scan_ins.count(name))
      throw error("constant " + name + ": a clock or scan port cannot be held");
  }
  std::map<std::string, int> listed;
  if (patterns.has("constants"))
    for (const auto &[name, value] : patterns.at("constants").members) listed[name] = static_cast<int>(value.number);
  if (listed != options_.constants)
    throw error("the pattern file was made with the constants " + listing(listed) + ", the grading holds " +
                listing(options_.constants));
  for (size_t net = 0; net < netlist.nets.size(); ++net)
    if (netlist.constant[net] >= 0) {
      source[net] = Source::Constant;
      fixed_value[net] = netlist.constant[net];
    }
  for (const Json &name : patterns.at("inputs").array()) {
    auto found = port_net.find(name.string());
    if (found == port_net.end()) throw error("input " + name.string() + " of the pattern file is not a port");
    if (source[found->second] != Source::None) throw error("input " + name.string() + " is listed twice");
    if (options_.constants.count(name.string())) throw error("input " + name.string() + " of the pattern file is held");
    source[found->second] = Source::Input;
    inputs.push_back(found->second);
    input_names.push_back(name.string());
  }
  for (auto [name, net] : port_net) {
    if (source[net] != Source::None) continue;
    if (options_.constants.count(name)) {
      source[net] = Source::Fixed;
      fixed_value[net] = options_.constants.at(name);
    } else if (name == options_.clock) {
      source[net] = Source::Clock;
    } else if (name == options_.scan_enable) {
      source[net] = Source::Fixed;
    } else if (scan_ins.count(name)) {
      source[net] = Source::Fixed;
      fixed_value[net] = options_.scan_in_value;
    } else {
      throw error("input port " + name + " is neither in the pattern file nor a clock or scan port");
    }
  }
  for (size_t net = 0; net < netlist.nets.size(); ++net)
    if (clock_net_[net] && source[net] == Source::None) source[net] = Source::Clock;
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (roles[cell] != Role::Tie && roles[cell] != Role::Memory) continue;
    for (auto [pin, net] : cell_pins_[cell]) {
      const LibraryPin &library_pin = cell_of[cell]->pins[pin];
      if (net < 0 || !is_output(library_pin)) continue;
      source[net] = roles[cell] == Role::Tie ? Source::Constant : Source::Memory;
      fixed_value[net] = library_pin.function == "1";
    }
  }

  // clock gates: enable of each gate is its own ENA | SE and the enable of the gate above it
  for (ClockGate &gate : clock_gates) gate.enable = add_net(Source::None);
  for (ClockGate &gate : clock_gates) {
    const LibraryCell &type = *cell_of[gate.cell];
    Gate model;
    model.kind = Gate::Enable;
    model.cell = gate.cell;
    int enable = -1, test = -1;
    for (const LibraryPin &pin : type.pins) {
      if (pin.gate_enable) enable = pin_net(gate.cell, pin.name);
      if (pin.gate_test) test = pin_net(gate.cell, pin.name);
    }
    if (enable < 0 || test < 0) throw error(cell_name(gate.cell) + ": clock gate with an open enable or test pin");
    if (type.gating != "latch_posedge_precontrol" && type.gating != "latch_posedge")
      throw error(cell_name(gate.cell) + ": clock gate kind " + type.gating + " has no model here");
    model.inputs = {enable, test, gate.parent >= 0 ? clock_gates[gate.parent].enable : one};
    model.outputs = {gate.enable};
    Function function;
    int open = function.binary(Term::Or, function.input(0), function.input(1));
    function.root = function.binary(Term::And, open, function.input(2));
    model.functions.push_back(function);
    gate.gate = add_gate(std::move(model));
  }

  // flops: the output from the stored state, and the capture as a gate of its own
  for (Flop &flop : flops) {
    const LibraryCell &type = *cell_of[flop.cell];
    flop.state = add_net(Source::State);
    flop.capture = add_net(Source::None);
    std::vector<int> data_pins;
    for (size_t pin = 0; pin < type.pins.size(); ++pin)
      if (is_input(type.pins[pin]) && type.pins[pin].name != type.clocked_on) data_pins.push_back(static_cast<int>(pin));
    int slots = static_cast<int>(data_pins.size());
    auto resolve = [&](const std::string &name) {
      if (name == type.ff_state) return slots + 1;
      for (int slot = 0; slot < slots; ++slot)
        if (type.pins[data_pins[slot]].name == name) return slot;
      return -1;
    };
    Function next = parse_function(type.next_state, resolve);

    // the model needs a scan mux: SE selects SI, else D, possibly inverted into the state
    int d = -1, se = -1, si = -1;
    for (int slot = 0; slot < slots; ++slot) {
      const std::string &name = type.pins[data_pins[slot]].name;
      if (name == "D") d = slot;
      if (name == "SE") se = slot;
      if (name == "SI") si = slot;
    }
    if (d < 0 || se < 0 || si < 0 || slots != 3) throw error(type.name + ": only D, SE, SI scan flops are modelled");
    bool inverted = !next.evaluate({true, false, false, false, false});
    for (int bits = 0; bits < 16; ++bits) {
      std::vector<bool> values(5);
      values[d] = bits & 1;
      values[se] = bits & 2;
      values[si] = bits & 4;
      values[slots + 1] = bits & 8;
      bool expected = (values[se] ? values[si] : values[d]) != inverted;
      if (next.evaluate(values) != expected) throw error(type.name + ": next state is not a scan mux");
    }
    flop.inverted = inverted;

    Gate capture;
    capture.kind = Gate::Capture;
    capture.cell = flop.cell;
    for (int pin : data_pins) {
      int net = pin_net(flop.cell, type.pins[pin].name);
      if (net < 0) throw error(flop.name + ": open pin " + type.pins[pin].name);
      capture.inputs.push_back(net);
    }
    capture.inputs.push_back(flop.parent >= 0 ? clock_gates[flop.parent].enable : one);
    capture.inputs.push_back(flop.state);
    capture.outputs = {flop.capture};
    Function function;
    std::vector<int> slots_in;
    for (int slot = 0; slot < slots + 2; ++slot) slots_in.push_back(function.input(slot));
    int next_root = function.graft(next, slots_in);
    int enable = slots_in[slots];
    int state = slots_in[slots + 1];
    int take = function.binary(Term::And, enable, next_root);
    int hold = function.binary(Term::And, function.unary(Term::Not, enable), state);
    function.root = function.binary(Term::Or, take, hold);
    capture.functions.push_back(function);
    flop.gate = add_gate(std::move(capture));

    Gate out;
    out.kind = Gate::Comb;
    out.cell = flop.cell;
    out.inputs = {flop.state};
    for (const LibraryPin &pin : type.pins) {
      if (!is_output(pin)) continue;
      int net = pin_net(flop.cell, pin.name);
      if (net < 0) net = add_net(Source::None);
      auto resolve_state = [&](const std::string &name) {
        if (name == type.ff_state) return 0;
        if (name == type.ff_state_inverse) return 1;
        return -1;
      };
      Function output = parse_function(pin.function, resolve_state);
      Function bound;
      int stored = bound.input(0);
      bound.root = bound.graft(output, {stored, bound.unary(Term::Not, stored)});
      out.outputs.push_back(net);
      out.functions.push_back(bound);
    }
    add_gate(std::move(out));
  }

  // every other logic cell as it is; clock-tree cells stay out of the capture model
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (roles[cell] != Role::Logic) continue;
    const LibraryCell &type = *cell_of[cell];
    const CellLogic &logic = cell_logic(type);
    Gate gate;
    gate.cell = static_cast<int>(cell);
    for (int pin : logic.inputs) {
      int net = pin_net(cell, type.pins[pin].name);
      if (net < 0) throw error(cell_name(cell) + ": open input pin " + type.pins[pin].name);
      gate.inputs.push_back(net);
    }
    for (size_t index = 0; index < logic.outputs.size(); ++index) {
      int net = pin_net(cell, type.pins[logic.outputs[index]].name);
      if (net < 0) net = add_net(Source::None);
      gate.outputs.push_back(net);
      gate.functions.push_back(logic.functions[index]);
    }
    add_gate(std::move(gate));
  }

  loads.assign(nets, {});
  for (size_t index = 0; index < gates.size(); ++index)
    for (size_t slot = 0; slot < gates[index].inputs.size(); ++slot)
      loads[gates[index].inputs[slot]].push_back({static_cast<int>(index), static_cast<int>(slot)});
  std::vector<std::string> undriven;
  for (int net = 0; net < nets; ++net)
    if (source[net] == Source::None && !loads[net].empty()) undriven.push_back(net < (int)netlist.nets.size() ? netlist.nets[net] : "virtual");
  if (!undriven.empty()) throw error(std::to_string(undriven.size()) + " undriven nets feed logic, such as " + undriven[0]);
  for (int net = 0; net < nets; ++net)
    if (source[net] == Source::Clock && !loads[net].empty())
      throw error("clock net " + netlist.nets[net] + " feeds logic");
}

void Design::levelize() {
  std::vector<int> waiting(gates.size(), 0);
  std::deque<int> ready;
  for (size_t index = 0; index < gates.size(); ++index) {
    for (int net : gates[index].inputs)
      if (source[net] == Source::Gate) ++waiting[index];
    if (waiting[index] == 0) ready.push_back(static_cast<int>(index));
  }
  while (!ready.empty()) {
    int index = ready.front();
    ready.pop_front();
    order.push_back(index);
    Gate &gate = gates[index];
    gate.level = 0;
    for (int net : gate.inputs)
      if (source[net] == Source::Gate) gate.level = std::max(gate.level, gates[driver[net]].level + 1);
    max_level = std::max(max_level, gate.level);
    for (int out : gate.outputs)
      for (auto [load, slot] : loads[out])
        if (--waiting[load] == 0) ready.push_back(load);
  }
  if (order.size() != gates.size()) {
    for (size_t index = 0; index < gates.size(); ++index)
      if (waiting[index] > 0 && gates[index].cell >= 0)
        throw error("combinational loop through " + cell_name(gates[index].cell));
    throw error("combinational loop");
  }
}

const Behaviour &Design::behaviour(int gate, const std::vector<int8_t> &inputs) const {
  const Gate &model = gates[gate];
  std::string key = std::to_string(model.kind) + " " + netlist.instances[model.cell].type + " ";
  for (int8_t value : inputs) key += value < 0 ? 'x' : static_cast<char>('0' + value);
  auto found = behaviours_.find(key);
  if (found != behaviours_.end()) return found->second;

  std::vector<int> free;
  for (size_t slot = 0; slot < inputs.size(); ++slot)
    if (inputs[slot] < 0) free.push_back(static_cast<int>(slot));
  if (free.size() > 16 || inputs.size() > 64)
    throw error(cell_name(model.cell) + ": too many inputs to enumerate under the held inputs");
  Behaviour result;
  std::vector<bool> values(inputs.size());
  std::vector<int8_t> table(size_t(1) << free.size());
  for (const Function &function : model.functions) {
    for (size_t number = 0; number < table.size(); ++number) {
      for (size_t slot = 0; slot < inputs.size(); ++slot) values[slot] = inputs[slot] > 0;
      for (size_t index = 0; index < free.size(); ++index) values[free[index]] = (number >> index) & 1;
      table[number] = function.evaluate(values);
    }
    uint64_t mask = 0;
    for (size_t index = 0; index < free.size(); ++index)
      for (size_t number = 0; number < table.size(); ++number)
        if (table[number] != table[number ^ (size_t(1) << index)]) {
          mask |= uint64_t(1) << free[index];
          break;
        }
    bool same = std::all_of(table.begin(), table.end(), [&](int8_t value) { return value == table[0]; });
    result.value.push_back(same ? table[0] : -1);
    result.sensitive.push_back(mask);
  }
  return behaviours_.emplace(key, std::move(result)).first->second;
}

// values of the held inputs carried through the gates, and which inputs still reach each output
void Design::hold_constants() {
  position_.assign(gates.size(), 0);
  for (size_t index = 0; index < order.size(); ++index) position_[order[index]] = static_cast<int>(index);
  held.assign(nets, -1);
  if (options_.constants.empty()) return;
  for (const Port &port : netlist.ports)
    if (options_.constants.count(port.name)) held[port.net] = static_cast<int8_t>(options_.constants.at(port.name));
  std::vector<int8_t> inputs;
  for (int index : order) {
    const Gate &gate = gates[index];
    inputs.clear();
    bool any = false;
    for (int net : gate.inputs) {
      inputs.push_back(held[net]);
      any = any || held[net] >= 0;
    }
    if (!any) continue;
    const Behaviour &result = behaviour(index, inputs);
    for (size_t out = 0; out < gate.outputs.size(); ++out) held[gate.outputs[out]] = result.value[out];
    sensitive_[index] = result.sensitive;
  }
  structure["nets held by the constants"] =
      static_cast<int>(std::count_if(held.begin(), held.end(), [](int8_t value) { return value >= 0; }));
}

void Design::observe(const Json &patterns) {
  std::set<std::string> scan_outs;
  for (const Json &chain : patterns.at("chains").array()) scan_outs.insert(chain.at("scan_out").string());
  for (const Port &port : netlist.ports)
    if (port.direction == Port::Out && !scan_outs.count(port.name)) outputs.push_back({port.name, port.net, true});
  for (const Output &output : outputs)
    if (source[output.net] == Source::None || source[output.net] == Source::Clock)
      throw error("output " + output.name + " is not driven by logic");
  if (patterns.has("outputs")) {
    std::set<std::string> listed;
    for (const Json &name : patterns.at("outputs").array()) listed.insert(name.string());
    std::set<std::string> mine;
    for (const Output &output : outputs) mine.insert(output.name);
    if (listed != mine) throw error("the outputs of the pattern file differ from the netlist's");
  }

  // dependence on memory read data, through D, SI, SE and the clock gates' enables, and by wire alone
  auto taint = [&](std::vector<int8_t> &result, bool wired) {
    result.assign(nets, 0);
    for (int net = 0; net < nets; ++net)
      if (source[net] == Source::Memory) result[net] = 1;
    for (int index : order) {
      const Gate &gate = gates[index];
      auto found = wired ? sensitive_.end() : sensitive_.find(index);
      for (size_t out = 0; out < gate.outputs.size(); ++out)
        for (size_t slot = 0; slot < gate.inputs.size(); ++slot)
          if (result[gate.inputs[slot]] && (found == sensitive_.end() || ((found->second[out] >> slot) & 1)))
            result[gate.outputs[out]] = 1;
    }
  };
  taint(tainted, false);

  observed.assign(nets, 0);
  point_name.assign(nets, "");
  std::vector<int8_t> any_point(nets, 0);
  for (Flop &flop : flops) {
    flop.kept = !tainted[flop.capture];
    observed[flop.capture] = flop.kept;
    any_point[flop.capture] = 1;
    point_name[flop.capture] = flop.name;
  }
  for (Output &output : outputs) {
    output.kept = !tainted[output.net];
    observed[output.net] = output.net >= 0 && output.kept;
    any_point[output.net] = 1;
    point_name[output.net] = output.name;
  }
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (roles[cell] != Role::Memory) continue;
    for (auto [pin, net] : cell_pins_[cell])
      if (net >= 0 && is_input(cell_of[cell]->pins[pin]) && !clock_net_[net]) {
        any_point[net] = 1;
        if (point_name[net].empty()) point_name[net] = netlist.instances[cell].name;
      }
  }

  // a clock gate above an SRAM is seen only at the SRAM's clock pin
  for (int gate : memory_clocks_)
    for (; gate >= 0; gate = clock_gates[gate].parent) {
      any_point[clock_gates[gate].enable] = 1;
      point_name[clock_gates[gate].enable] = "SRAM clock";
    }

  // nets whose change can reach a kept point, or any point or memory pin at all
  auto reach = [&](const std::vector<int8_t> &target, std::vector<int8_t> &result, bool wired) {
    result.assign(nets, 0);
    auto passes = [&](int gate, int slot) {
      auto found = wired ? sensitive_.end() : sensitive_.find(gate);
      const Gate &model = gates[gate];
      for (size_t out = 0; out < model.outputs.size(); ++out)
        if (result[model.outputs[out]] && (found == sensitive_.end() || ((found->second[out] >> slot) & 1)))
          return true;
      return false;
    };
    for (auto step = order.rbegin(); step != order.rend(); ++step) {
      for (int out : gates[*step].outputs) {
        bool value = target[out];
        for (auto [load, slot] : loads[out]) value = value || passes(load, slot);
        result[out] = value;
      }
    }
    for (int net = 0; net < nets; ++net) {
      if (source[net] == Source::Gate) continue;
      bool value = target[net];
      for (auto [load, slot] : loads[net]) value = value || passes(load, slot);
      result[net] = value;
    }
  };
  reach(observed, reaches_kept, false);
  reach(any_point, reaches_any, false);
  reach(observed, reaches_kept_wired, true);
  reach(any_point, reaches_any_wired, true);

  if (!options_.constants.empty()) {
    std::vector<int8_t> wired;
    taint(wired, true);
    int flops_left = 0, outputs_left = 0;
    for (const Flop &flop : flops) flops_left += wired[flop.capture];
    for (const Output &output : outputs) outputs_left += wired[output.net];
    structure["flops left out with no constant held"] = flops_left;
    structure["outputs left out with no constant held"] = outputs_left;
  }
}

// Kept points that the memory read data reaches in the machine with a stuck pin that overrides a held value.
// The held values and the taint are carried forward from the site through the gates that they change.
std::vector<int> Design::opened_points(const Site &site, int value) const {
  std::map<int, std::pair<int8_t, int8_t>> changed;  // net: held value and taint in the faulty machine
  auto held_of = [&](int net) {
    auto found = changed.find(net);
    return found == changed.end() ? held[net] : found->second.first;
  };
  auto tainted_of = [&](int net) {
    auto found = changed.find(net);
    return found == changed.end() ? tainted[net] : found->second.second;
  };
  std::set<std::pair<int, int>> queue;
  auto fan_out = [&](int net) {
    for (auto [load, slot] : loads[net]) queue.insert({position_[load], load});
  };
  if (site.stem >= 0) {
    changed[site.stem] = {static_cast<int8_t>(value), 0};
    fan_out(site.stem);
  } else if (site.gate >= 0) {
    queue.insert({position_[site.gate], site.gate});
  }
  std::vector<int8_t> inputs;
  while (!queue.empty()) {
    int gate = queue.begin()->second;
    queue.erase(queue.begin());
    const Gate &model = gates[gate];
    inputs.clear();
    bool any = false;
    for (size_t slot = 0; slot < model.inputs.size(); ++slot) {
      bool stuck = gate == site.gate && static_cast<int>(slot) == site.slot;
      inputs.push_back(stuck ? static_cast<int8_t>(value) : held_of(model.inputs[slot]));
      any = any || inputs.back() >= 0;
    }
    const Behaviour *result = any ? &behaviour(gate, inputs) : nullptr;
    for (size_t out = 0; out < model.outputs.size(); ++out) {
      int net = model.outputs[out];
      int8_t out_held = result ? result->value[out] : -1;
      int8_t out_tainted = 0;
      for (size_t slot = 0; slot < model.inputs.size(); ++slot) {
        bool stuck = gate == site.gate && static_cast<int>(slot) == site.slot;
        if (!stuck && tainted_of(model.inputs[slot]) && (!result || ((result->sensitive[out] >> slot) & 1)))
          out_tainted = 1;
      }
      if (out_held != held_of(net) || out_tainted != tainted_of(net)) {
        changed[net] = {out_held, out_tainted};
        fan_out(net);
      }
    }
  }
  std::vector<int> opened;
  for (const auto &[net, state] : changed)
    if (state.second && observed[net]) opened.push_back(net);
  return opened;
}

// An input pin passes on through the outputs that it can change under the held inputs, unless the reach is by wire.
bool Design::site_reaches(const Site &site, const std::vector<int8_t> &reach, bool wired) const {
  if (site.stem >= 0) return reach[site.stem];
  if (site.gate < 0) return false;
  auto found = wired ? sensitive_.end() : sensitive_.find(site.gate);
  const Gate &gate = gates[site.gate];
  for (size_t out = 0; out < gate.outputs.size(); ++out)
    if (reach[gate.outputs[out]] && (found == sensitive_.end() || ((found->second[out] >> site.slot) & 1))) return true;
  return false;
}

void Design::list_faults() {
  std::map<int, int> gate_of;
  for (size_t index = 0; index < gates.size(); ++index)
    if (gates[index].kind == Gate::Comb && roles[gates[index].cell] == Role::Logic) gate_of[gates[index].cell] = index;
  std::map<int, int> capture_of;
  for (const Flop &flop : flops) capture_of[flop.cell] = flop.gate;
  std::map<int, int> enable_of;
  for (const ClockGate &gate : clock_gates) enable_of[gate.cell] = gate.gate;

  int open_pins = 0, flipping = 0, opening = 0;
  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    Role role = roles[cell];
    if (role == Role::Spare) ++left_out["spare cells (tied inputs, open outputs)"];
    if (role == Role::Tie) ++left_out["tie cells"];
    if (role == Role::Memory) ++left_out["SRAM macros (their own pins are not faults)"];
    if (role == Role::Physical) ++left_out["cells without pins (fill, tap, decap)"];
    if (role != Role::Logic && role != Role::ClockTree && role != Role::Flop && role != Role::ClockGate) continue;
    const LibraryCell &type = *cell_of[cell];
    bool inverting = false;
    bool buffer = is_buffer(cell, inverting);
    for (auto [pin, net] : cell_pins_[cell]) {
      const LibraryPin &library_pin = type.pins[pin];
      if (net < 0) {
        ++open_pins;
        continue;
      }
      Site site{static_cast<int>(cell), library_pin.name, net, is_output(library_pin)};
      if (role == Role::Logic) {
        const CellLogic &logic = cell_logic(type);
        if (site.output) {
          site.stem = net;
        } else {
          site.gate = gate_of.at(cell);
          site.slot = static_cast<int>(std::find(logic.inputs.begin(), logic.inputs.end(), pin) - logic.inputs.begin());
        }
      } else if (role == Role::Flop) {
        if (site.output) {
          site.stem = net;
        } else if (library_pin.name != type.clocked_on) {
          site.gate = capture_of.at(cell);
          const Gate &capture = gates[site.gate];
          int slot = 0;
          for (size_t index = 0; index < type.pins.size(); ++index) {
            if (!is_input(type.pins[index]) || type.pins[index].name == type.clocked_on) continue;
            if (static_cast<int>(index) == pin) site.slot = slot;
            ++slot;
          }
          if (site.slot < 0 || capture.inputs[site.slot] != net) throw error("pin map of " + cell_name(cell));
        }
      } else if (role == Role::ClockGate) {
        if (library_pin.gate_enable) site = {site.cell, site.pin, net, false, enable_of.at(cell), 0};
        if (library_pin.gate_test) site = {site.cell, site.pin, net, false, enable_of.at(cell), 1};
      }
      int index = static_cast<int>(sites.size());
      sites.push_back(site);

      for (int value = 0; value < 2; ++value) {
        Fault fault;
        fault.site = index;
        fault.value = value;
        const std::string &name = library_pin.name;
        if (role == Role::ClockTree) {
          fault.cls = FaultClass::Shift;
          fault.reason = "clock tree";
        } else if (role == Role::Flop && name == type.clocked_on) {
          fault.cls = FaultClass::Shift;
          fault.reason = "clock pin";
        } else if (role == Role::Flop && name == "SI") {
          fault.cls = FaultClass::Shift;
          fault.reason = "scan input";
        } else if (role == Role::Flop && site.output && credited_qn_[cell]) {
          fault.cls = FaultClass::Shift;
          fault.reason = "scan output (QN)";
        } else if (role == Role::Flop && name == "SE" && value == 0) {
          fault.cls = FaultClass::Shift;
          fault.reason = "scan enable";
        } else if (role == Role::ClockGate && (library_pin.gate_clock || library_pin.gate_out)) {
          fault.cls = FaultClass::Shift;
          fault.reason = "clock pin";
        } else if (role == Role::ClockGate && library_pin.gate_test && value == 0) {
          fault.cls = FaultClass::Shift;
          fault.reason = "scan enable";
        } else if (role == Role::Logic && scan_path_cell_[cell]) {
          fault.cls = FaultClass::Shift;
          fault.reason = "scan path buffer";
        } else if (role == Role::Logic && buffer) {
          int out = pin_net(cell, type.pins[cell_logic(type).outputs[0]].name);
          int at_output = site.output ? value : value ^ (inverting ? 1 : 0);
          int bits = out >= 0 ? enable_below_[out] : 0;
          if ((at_output == 0 && (bits & 1)) || (at_output == 1 && (bits & 2))) {
            fault.cls = FaultClass::Shift;
            fault.reason = "scan-enable tree";
          }
        }
        // A stuck pin that overrides a held value stays graded: the simulation and the solver leave out the kept
        // points that the memory read data then reaches.
        bool flips = held[site.net] >= 0 && held[site.net] != value;
        if (fault.cls == FaultClass::Graded && flips) {
          fault.opened = opened_points(site, value);
          ++flipping;
          opening += !fault.opened.empty();
        }
        // a site with no path to any point stays graded, so that the solver decides it, as does one at its held value
        if (fault.cls == FaultClass::Graded && held[site.net] < 0 && !site_reaches(site, reaches_kept) &&
            site_reaches(site, reaches_any))
          fault.cls = FaultClass::MemoryOnly;
        faults.push_back(fault);
      }
    }
  }
  structure["open pins of logic cells"] = open_pins;
  int kept_flops = 0, kept_outputs = 0;
  for (const Flop &flop : flops) kept_flops += flop.kept;
  for (const Output &output : outputs) kept_outputs += output.kept;
  structure["flops observed"] = kept_flops;
  structure["flops left out (SRAM read data in their cone)"] = static_cast<int>(flops.size()) - kept_flops;
  structure["outputs observed"] = kept_outputs;
  structure["outputs left out (SRAM read data in their cone)"] = static_cast<int>(outputs.size()) - kept_outputs;
  structure["model gates"] = static_cast<int>(gates.size());
  if (!options_.constants.empty()) {
    structure["faults that override a held value"] = flipping;
    structure["of them opening a kept point to SRAM read data"] = opening;
  }
  structure["model levels"] = max_level + 1;
}

std::string Design::fault_name(const Fault &fault) const {
  const Site &site = sites[fault.site];
  return cell_name(site.cell) + "/" + site.pin + " sa" + std::to_string(fault.value);
}

// the observation point closest to a site, counted in gates, kept points first
std::string Design::nearest_point(const Site &site) const {
  std::vector<int> frontier;
  if (site.stem >= 0) frontier.push_back(site.stem);
  else if (site.gate >= 0) frontier = gates[site.gate].outputs;
  std::set<int> seen(frontier.begin(), frontier.end());
  std::string fallback;
  size_t visited = 0;
  while (!frontier.empty() && visited < 200000) {
    std::vector<std::string> found;
    std::vector<int> next;
    for (int net : frontier) {
      ++visited;
      if (observed[net]) found.push_back(point_name[net]);
      else if (fallback.empty() && !point_name[net].empty()) fallback = point_name[net];
      for (auto [load, slot] : loads[net])
        for (int out : gates[load].outputs)
          if (seen.insert(out).second) next.push_back(out);
    }
    if (!found.empty()) return *std::min_element(found.begin(), found.end());
    frontier.swap(next);
  }
  return fallback.empty() ? "-" : fallback;
}

// equivalence classes: a controlling input value with the output it forces, and a net with a single load
std::vector<int> Design::collapse() const {
  std::vector<int> parent(faults.size());
  for (size_t index = 0; index < faults.size(); ++index) parent[index] = static_cast<int>(index);
  std::function<int(int)> root = [&](int index) {
    while (parent[index] != index) index = parent[index] = parent[parent[index]];
    return index;
  };
  auto join = [&](int a, int b) { parent[root(a)] = root(b); };

  std::map<std::pair<int, std::string>, int> site_of;
  for (size_t index = 0; index < sites.size(); ++index) site_of[{sites[index].cell, sites[index].pin}] = index;
  auto fault_at = [&](int cell, const std::string &pin, int value) {
    auto found = site_of.find({cell, pin});
    return found == site_of.end() ? -1 : 2 * found->second + value;
  };

  for (size_t cell = 0; cell < netlist.instances.size(); ++cell) {
    if (roles[cell] != Role::Logic && roles[cell] != Role::ClockTree) continue;
    const LibraryCell &type = *cell_of[cell];
    const CellLogic &logic = cell_logic(type);
    if (logic.outputs.size() != 1) continue;
    const Function &function = logic.functions[0];
    int inputs = static_cast<int>(logic.inputs.size());
    for (int slot = 0; slot < inputs; ++slot) {
      for (int value = 0; value < 2; ++value) {
        bool seen[2] = {false, false};
        for (int bits = 0; bits < (1 << inputs); ++bits) {
          if (((bits >> slot) & 1) != value) continue;
          std::vector<bool> values(inputs);
          for (int other = 0; other < inputs; ++other) values[other] = (bits >> other) & 1;
          seen[function.evaluate(values)] = true;
        }
        if (seen[0] == seen[1]) continue;
        int in = fault_at(cell, type.pins[logic.inputs[slot]].name, value);
        int out = fault_at(cell, type.pins[logic.outputs[0]].name, seen[1] ? 1 : 0);
        if (in >= 0 && out >= 0) join(in, out);
      }
    }
  }

  std::vector<int8_t> port_net(netlist.nets.size(), 0);
  for (const Port &port : netlist.ports) port_net[port.net] = 1;
  for (size_t net = 0; net < netlist.nets.size(); ++net) {
    if (net_loads_[net].size() != 1 || port_net[net]) continue;
    auto [cell, connection] = net_driver_[net];
    if (cell < 0) continue;
    auto [load, load_connection] = net_loads_[net][0];
    for (int value = 0; value < 2; ++value) {
      int from = fault_at(cell, netlist.instances[cell].pins[connection].pin, value);
      int to = fault_at(load, netlist.instances[load].pins[load_connection].pin, value);
      if (from >= 0 && to >= 0) join(from, to);
    }
  }

  std::vector<int> result(faults.size());
  for (size_t index = 0; index < faults.size(); ++index) result[index] = root(static_cast<int>(index));
  return result;
}
