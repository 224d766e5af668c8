#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.h"

// patterns in words of 64; state bits are the data the flops hold, as in the pattern file
struct PatternSet {
  int count = 0;
  std::vector<std::vector<uint64_t>> inputs;  // [word][input]
  std::vector<std::vector<uint64_t>> states;  // [word][flop]
  std::vector<uint64_t> masks;

  void add(const std::vector<int8_t> &input_bits, const std::vector<int8_t> &state_bits);
  bool bit(const std::vector<std::vector<uint64_t>> &words, int pattern, int index) const;
};

class Simulator {
 public:
  explicit Simulator(const Design &design);

  void good(const PatternSet &set, int word, std::vector<uint64_t> &values) const;

  struct Worker {
    std::vector<uint64_t> value;
    std::vector<uint32_t> net_stamp;
    std::vector<uint32_t> gate_stamp;
    std::vector<std::vector<int>> bucket;
    std::vector<uint64_t> in;
    std::vector<uint64_t> scratch;
    uint32_t stamp = 0;
  };
  Worker worker() const;

  // bits of the patterns in mask that see the fault at a kept point, zero when none does
  uint64_t detect(Worker &worker, const Fault &fault, const std::vector<uint64_t> &good, uint64_t mask) const;

  // the same answer from a whole faulty machine, gate by gate, to check the event-driven one
  uint64_t detect_whole(const Fault &fault, const std::vector<uint64_t> &good, uint64_t mask) const;

  // every listed fault against every word of the set; detected ones take the class and a pattern number
  void run(const PatternSet &set, int first_pattern, std::vector<Fault> &faults, const std::vector<int> &listed,
           FaultClass cls, int threads) const;

 private:
  const Design &design_;
  std::vector<int> in_begin_, in_list_, out_begin_, out_list_, program_of_, load_begin_, load_gate_, load_slot_;
  std::vector<int> level_;
};
