#pragma once

#include <algorithm>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "json.h"
#include "liberty.h"
#include "logic.h"
#include "netlist.h"

enum class Role { Logic, ClockTree, Flop, ClockGate, Tie, Memory, Spare, Physical };

// what the one-capture model gives a net before any gate drives it
enum class Source { None, Input, Fixed, State, Constant, Memory, Clock, Gate };

// a gate of the capture model: a cell's logic, a clock gate's enable or a flop's capture
struct Gate {
  enum Kind { Comb, Enable, Capture } kind = Comb;
  int cell = -1;
  std::vector<int> inputs;
  std::vector<int> outputs;
  std::vector<Function> functions;
  std::vector<Program> programs;
  int level = 0;
};

struct Flop {
  int cell;
  std::string name;
  int state;       // virtual net holding the stored state, in the cell's own polarity
  int capture;     // virtual net holding the state after the capture edge
  int gate;        // capture gate
  bool inverted;   // stored state is the complement of the data given on D or SI
  int chain;
  int parent = -1; // clock gate on the clock path, -1 for the clock port
  bool kept = true;
};

struct ClockGate {
  int cell;
  int enable;      // virtual net: the gate passes the capture edge
  int gate;
  int parent = -1;
};

struct Output {
  std::string name;
  int net;
  bool kept = true;
};

// a model gate under held inputs: per output the value they give (-1 where none), and the slots that can change it
struct Behaviour {
  std::vector<int8_t> value;
  std::vector<uint64_t> sensitive;
};

enum class FaultClass { Graded, Detected, Shift, MemoryOnly, Redundant, Found, Open };

struct Site {
  int cell;
  std::string pin;
  int net;
  bool output;
  int gate = -1;   // input pin: model gate and slot
  int slot = -1;
  int stem = -1;   // output pin: the net it drives
};

struct Fault {
  int site;
  int value;
  FaultClass cls = FaultClass::Graded;
  std::string reason;
  int pattern = -1;
  std::vector<int> opened;  // kept points that the SRAM read data reaches once the fault flips a held net
};

struct Options {
  std::vector<std::string> libraries;
  std::string netlist;
  std::string clock = "clk";
  std::string scan_enable = "scan_en";
  std::string spare_prefix = "spare_";
  int scan_in_value = 0;
  std::map<std::string, int> constants;  // inputs held through shift and capture
};

class Design {
 public:
  Design(const Options &options, const Json &patterns);

  // netlist and library
  Netlist netlist;
  std::map<std::string, LibraryCell> library;
  std::vector<const LibraryCell *> cell_of;
  std::vector<Role> roles;

  // capture model
  int nets = 0;
  std::vector<Source> source;
  std::vector<int> driver;
  std::vector<Gate> gates;
  std::vector<int> order;
  std::vector<std::vector<std::pair<int, int>>> loads;
  int max_level = 0;
  size_t max_steps = 0;
  size_t max_inputs = 0;
  int zero = -1;
  int one = -1;

  std::vector<Flop> flops;
  std::map<std::string, int> flop_index;
  std::vector<ClockGate> clock_gates;
  std::vector<int> inputs;
  std::vector<std::string> input_names;
  std::vector<Output> outputs;
  std::vector<int> fixed_value;

  // values that the held inputs give, -1 where a pattern decides
  std::vector<int8_t> held;

  // observation points: kept flops' captures and kept outputs
  // The reach through the held inputs' values classifies the faults, the reach by wire bounds the solver's cone.
  std::vector<int8_t> observed;
  std::vector<std::string> point_name;
  std::vector<int8_t> tainted;
  std::vector<int8_t> reaches_kept;
  std::vector<int8_t> reaches_any;
  std::vector<int8_t> reaches_kept_wired;
  std::vector<int8_t> reaches_any_wired;

  std::vector<Site> sites;
  std::vector<Fault> faults;
  std::map<std::string, int> left_out;
  std::map<std::string, int> structure;

  std::string cell_name(int cell) const { return netlist.instances[cell].name; }
  std::string fault_name(const Fault &fault) const;
  bool site_reaches(const Site &site, const std::vector<int8_t> &reach, bool wired = false) const;
  bool seen_at(const Fault &fault, int net) const {
    return observed[net] &&
           (fault.opened.empty() || !std::binary_search(fault.opened.begin(), fault.opened.end(), net));
  }
  std::string nearest_point(const Site &site) const;
  std::vector<int> collapse() const;

 private:
  const Options &options_;
  std::vector<std::vector<std::pair<int, int>>> cell_pins_;  // per cell: (library pin, net), -1 net when open
  std::vector<std::vector<std::pair<int, int>>> net_loads_;  // per netlist net: (cell, connection)
  std::vector<std::pair<int, int>> net_driver_;               // per netlist net: (cell, connection)
  std::vector<int8_t> clock_net_;
  std::vector<int8_t> scan_path_cell_;
  std::vector<int8_t> credited_qn_;
  std::vector<int8_t> enable_below_;  // per net: bit 0, an SE pin below at even polarity; bit 1, at odd
  std::vector<int> memory_clocks_;    // clock gate above each SRAM clock pin
  std::vector<int> position_;         // per gate: its place in order
  std::map<int, std::vector<uint64_t>> sensitive_;  // gates with a held input: per output, the slots that change it
  mutable std::map<std::string, Behaviour> behaviours_;

  void read_cells();
  void connect();
  void classify();
  void trace_clocks();
  void read_chains(const Json &patterns);
  void trace_chains(const Json &patterns);
  void trace_scan_enable();
  void build_model(const Json &patterns);
  void levelize();
  void hold_constants();
  void observe(const Json &patterns);
  void list_faults();
  std::vector<int> opened_points(const Site &site, int value) const;
  const Behaviour &behaviour(int gate, const std::vector<int8_t> &inputs) const;

  int add_net(Source kind);
  int add_gate(Gate gate);
  bool is_buffer(int cell, bool &inverting) const;
  int pin_net(int cell, const std::string &pin) const;
  int library_pin(int cell, const std::string &pin) const;
};
