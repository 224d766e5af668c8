#include "simulate.h"

#include <atomic>
#include <climits>
#include <thread>

void PatternSet::add(const std::vector<int8_t> &input_bits, const std::vector<int8_t> &state_bits) {
  int word = count / 64, bit = count % 64;
  if (bit == 0) {
    inputs.emplace_back(input_bits.size(), 0);
    states.emplace_back(state_bits.size(), 0);
    masks.push_back(0);
  }
  for (size_t index = 0; index < input_bits.size(); ++index)
    if (input_bits[index]) inputs[word][index] |= uint64_t(1) << bit;
  for (size_t index = 0; index < state_bits.size(); ++index)
    if (state_bits[index]) states[word][index] |= uint64_t(1) << bit;
  masks[word] |= uint64_t(1) << bit;
  ++count;
}

bool PatternSet::bit(const std::vector<std::vector<uint64_t>> &words, int pattern, int index) const {
  return (words[pattern / 64][index] >> (pattern % 64)) & 1;
}

Simulator::Simulator(const Design &design) : design_(design) {
  const auto &gates = design.gates;
  for (const Gate &gate : gates) {
    in_begin_.push_back(static_cast<int>(in_list_.size()));
    in_list_.insert(in_list_.end(), gate.inputs.begin(), gate.inputs.end());
    out_begin_.push_back(static_cast<int>(out_list_.size()));
    out_list_.insert(out_list_.end(), gate.outputs.begin(), gate.outputs.end());
    level_.push_back(gate.level);
  }
  in_begin_.push_back(static_cast<int>(in_list_.size()));
  out_begin_.push_back(static_cast<int>(out_list_.size()));
  for (int net = 0; net < design.nets; ++net) {
    load_begin_.push_back(static_cast<int>(load_gate_.size()));
    for (auto [gate, slot] : design.loads[net]) {
      load_gate_.push_back(gate);
      load_slot_.push_back(slot);
    }
  }
  load_begin_.push_back(static_cast<int>(load_gate_.size()));
}

void Simulator::good(const PatternSet &set, int word, std::vector<uint64_t> &values) const {
  const Design &d = design_;
  values.assign(d.nets, 0);
  for (int net = 0; net < d.nets; ++net)
    if ((d.source[net] == Source::Constant || d.source[net] == Source::Fixed) && d.fixed_value[net]) values[net] = ~uint64_t(0);
  for (size_t index = 0; index < d.inputs.size(); ++index) values[d.inputs[index]] = set.inputs[word][index];
  for (size_t index = 0; index < d.flops.size(); ++index)
    values[d.flops[index].state] = set.states[word][index] ^ (d.flops[index].inverted ? ~uint64_t(0) : 0);
  std::vector<uint64_t> in(d.max_inputs + 1), scratch(d.max_steps + 1);
  for (int index : d.order) {
    const Gate &gate = d.gates[index];
    for (size_t slot = 0; slot < gate.inputs.size(); ++slot) in[slot] = values[gate.inputs[slot]];
    for (size_t out = 0; out < gate.outputs.size(); ++out) values[gate.outputs[out]] = gate.programs[out].run(in.data(), scratch.data());
  }
}

Simulator::Worker Simulator::worker() const {
  Worker w;
  w.value.assign(design_.nets, 0);
  w.net_stamp.assign(design_.nets, 0);
  w.gate_stamp.assign(design_.gates.size(), 0);
  w.bucket.assign(design_.max_level + 1, {});
  w.in.assign(design_.max_inputs + 1, 0);
  w.scratch.assign(design_.max_steps + 1, 0);
  return w;
}

uint64_t Simulator::detect(Worker &w, const Fault &fault, const std::vector<uint64_t> &good, uint64_t mask) const {
  const Design &d = design_;
  const Site &site = d.sites[fault.site];
  if (++w.stamp == 0) {
    std::fill(w.net_stamp.begin(), w.net_stamp.end(), 0);
    std::fill(w.gate_stamp.begin(), w.gate_stamp.end(), 0);
    w.stamp = 1;
  }
  const uint32_t stamp = w.stamp;
  const uint64_t stuck = fault.value ? ~uint64_t(0) : 0;
  int low = INT_MAX, high = -1;
  auto schedule = [&](int gate) {
    if (w.gate_stamp[gate] == stamp) return;
    w.gate_stamp[gate] = stamp;
    int level = level_[gate];
    w.bucket[level].push_back(gate);
    if (level < low) low = level;
    if (level > high) high = level;
  };
  auto fan_out = [&](int net) {
    for (int load = load_begin_[net]; load < load_begin_[net + 1]; ++load) schedule(load_gate_[load]);
  };

  if (site.stem >= 0) {
    uint64_t difference = (good[site.stem] ^ stuck) & mask;
    if (!difference) return 0;
    if (d.seen_at(fault, site.stem)) return difference;
    w.value[site.stem] = stuck;
    w.net_stamp[site.stem] = stamp;
    fan_out(site.stem);
  } else if (site.gate >= 0) {
    uint64_t difference = (good[d.gates[site.gate].inputs[site.slot]] ^ stuck) & mask;
    if (!difference) return 0;
    schedule(site.gate);
  } else {
    return 0;
  }

  uint64_t result = 0;
  int level = low;
  for (; level <= high && !result; ++level) {
    std::vector<int> &list = w.bucket[level];
    for (size_t at = 0; at < list.size() && !result; ++at) {
      int gate = list[at];
      const Gate &model = d.gates[gate];
      int begin = in_begin_[gate], end = in_begin_[gate + 1];
      for (int slot = 0; slot < end - begin; ++slot) {
        int net = in_list_[begin + slot];
        w.in[slot] = w.net_stamp[net] == stamp ? w.value[net] : good[net];
      }
      if (gate == site.gate) w.in[site.slot] = stuck;
      for (int out = 0; out < out_begin_[gate + 1] - out_begin_[gate]; ++out) {
        int net = out_list_[out_begin_[gate] + out];
        uint64_t value = model.programs[out].run(w.in.data(), w.scratch.data());
        uint64_t difference = (value ^ good[net]) & mask;
        if (!difference) continue;
        if (d.seen_at(fault, net)) {
          result = difference;
          break;
        }
        w.value[net] = value;
        w.net_stamp[net] = stamp;
        fan_out(net);
      }
    }
    list.clear();
  }
  for (; level <= high; ++level) w.bucket[level].clear();
  return result;
}

uint64_t Simulator::detect_whole(const Fault &fault, const std::vector<uint64_t> &good, uint64_t mask) const {
  const Design &d = design_;
  const Site &site = d.sites[fault.site];
  const uint64_t stuck = fault.value ? ~uint64_t(0) : 0;
  std::vector<uint64_t> values = good;
  std::vector<uint64_t> in(d.max_inputs + 1), scratch(d.max_steps + 1);
  if (site.stem >= 0) values[site.stem] = stuck;
  for (int index : d.order) {
    const Gate &gate = d.gates[index];
    for (size_t slot = 0; slot < gate.inputs.size(); ++slot) in[slot] = values[gate.inputs[slot]];
    if (index == site.gate) in[site.slot] = stuck;
    for (size_t out = 0; out < gate.outputs.size(); ++out) {
      int net = gate.outputs[out];
      values[net] = net == site.stem ? stuck : gate.programs[out].run(in.data(), scratch.data());
    }
  }
  uint64_t seen = 0;
  for (int net = 0; net < d.nets; ++net)
    if (d.seen_at(fault, net)) seen |= (values[net] ^ good[net]) & mask;
  return seen;
}

void Simulator::run(const PatternSet &set, int first_pattern, std::vector<Fault> &faults, const std::vector<int> &listed,
                    FaultClass cls, int threads) const {
  std::vector<int> alive;
  for (int index : listed)
    if (faults[index].cls == FaultClass::Graded) alive.push_back(index);
  std::vector<uint64_t> values;
  for (size_t word = 0; word < set.masks.size() && !alive.empty(); ++word) {
    good(set, static_cast<int>(word), values);
    std::atomic<size_t> next{0};
    auto work = [&]() {
      Worker w = worker();
      for (;;) {
        size_t begin = next.fetch_add(64);
        if (begin >= alive.size()) return;
        size_t end = std::min(alive.size(), begin + 64);
        for (size_t at = begin; at < end; ++at) {
          Fault &fault = faults[alive[at]];
          uint64_t bits = detect(w, fault, values, set.masks[word]);
          if (bits) {
            fault.cls = cls;
            fault.pattern = first_pattern + static_cast<int>(word) * 64 + __builtin_ctzll(bits);
          }
        }
      }
    };
    std::vector<std::thread> pool;
    for (int thread = 1; thread < threads; ++thread) pool.emplace_back(work);
    work();
    for (std::thread &thread : pool) thread.join();
    std::vector<int> still;
    for (int index : alive)
      if (faults[index].cls == FaultClass::Graded) still.push_back(index);
    alive.swap(still);
  }
}
