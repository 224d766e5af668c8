#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <set>
#include <sstream>
#include <thread>

#include "design.h"
#include "json.h"
#include "satisfy.h"
#include "simulate.h"

namespace {

struct Settings {
  Options design;
  std::string patterns;
  std::string faults_out;
  std::string result_out;
  std::string found_out;
  std::string useful_out;
  std::string level;
  std::vector<std::string> rare_low;
  std::string solver;
  std::string work = ".";
  int random = 0;
  uint64_t seed = 1;
  int threads = 1;
  double sat_budget = 600;
  bool check_expected = false;
  int verify = 0;
};

const char *usage =
    "usage: fault_sim --netlist FILE --liberty FILE... --patterns FILE [--random N] [--seed N]\n"
    "                 [--rare-low INPUT] [--threads N] [--solver COMMAND] [--sat-budget SECONDS] [--work DIR]\n"
    "                 [--check-expected] [--verify N] [--faults FILE] [--result FILE] [--found FILE] [--useful FILE] [--level LABEL]\n"
    "                 [--clock PORT] [--scan-enable PORT] [--spare-prefix TEXT] [--scan-in-value 0|1]\n"
    "                 [--constant PORT=0|1]...\n";

Settings parse(int argc, char **argv) {
  Settings settings;
  auto value = [&](int &index) -> std::string {
    if (index + 1 >= argc) throw std::runtime_error(std::string(argv[index]) + " needs a value");
    return argv[++index];
  };
  for (int index = 1; index < argc; ++index) {
    std::string option = argv[index];
    if (option == "--netlist") settings.design.netlist = value(index);
    else if (option == "--liberty") {
      std::istringstream words(value(index));
      std::string word;
      while (words >> word) settings.design.libraries.push_back(word);
    } else if (option == "--patterns") settings.patterns = value(index);
    else if (option == "--random") settings.random = std::stoi(value(index));
    else if (option == "--seed") settings.seed = std::stoull(value(index));
    else if (option == "--rare-low") settings.rare_low.push_back(value(index));
    else if (option == "--threads") settings.threads = std::max(1, std::min(4, std::stoi(value(index))));
    else if (option == "--solver") settings.solver = value(index);
    else if (option == "--sat-budget") settings.sat_budget = std::stod(value(index));
    else if (option == "--work") settings.work = value(index);
    else if (option == "--check-expected") settings.check_expected = true;
    else if (option == "--verify") settings.verify = std::stoi(value(index));
    else if (option == "--faults") settings.faults_out = value(index);
    else if (option == "--result") settings.result_out = value(index);
    else if (option == "--found") settings.found_out = value(index);
    else if (option == "--useful") settings.useful_out = value(index);
    else if (option == "--level") settings.level = value(index);
    else if (option == "--clock") settings.design.clock = value(index);
    else if (option == "--scan-enable") settings.design.scan_enable = value(index);
    else if (option == "--spare-prefix") settings.design.spare_prefix = value(index);
    else if (option == "--scan-in-value") settings.design.scan_in_value = std::stoi(value(index));
    else if (option == "--constant") {
      std::string text = value(index);
      size_t equals = text.find('=');
      std::string port = text.substr(0, equals);
      std::string held = equals == std::string::npos ? "" : text.substr(equals + 1);
      if (port.empty() || (held != "0" && held != "1"))
        throw std::runtime_error("--constant " + text + ": give PORT=0 or PORT=1");
      if (settings.design.constants.count(port))
        throw std::runtime_error("--constant " + text + ": " + port + " given twice");
      settings.design.constants[port] = held == "1";
    }
    else throw std::runtime_error("unknown option " + option + "\n" + usage);
  }
  if (settings.design.netlist.empty() || settings.design.libraries.empty() || settings.patterns.empty())
    throw std::runtime_error(usage);
  return settings;
}

uint64_t next_random(uint64_t &state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ull);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

std::vector<int8_t> bits_of(const std::string &text, size_t size, const std::string &what) {
  if (text.size() != size) throw std::runtime_error(what + " has " + std::to_string(text.size()) + " bits, not " + std::to_string(size));
  std::vector<int8_t> bits(size);
  for (size_t index = 0; index < size; ++index) {
    if (text[index] != '0' && text[index] != '1') throw std::runtime_error(what + " holds " + text[index]);
    bits[index] = text[index] == '1';
  }
  return bits;
}

const char *class_name(FaultClass cls) {
  switch (cls) {
    case FaultClass::Graded: return "undetected";
    case FaultClass::Detected: return "detected";
    case FaultClass::Shift: return "shift";
    case FaultClass::MemoryOnly: return "sram_only";
    case FaultClass::Redundant: return "redundant";
    case FaultClass::Found: return "pattern_found";
    case FaultClass::Open: return "not_classified";
  }
  return "?";
}

double since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::string number(double value) {
  char buffer[32];
  std::snprintf(buffer, sizeof buffer, "%.1f", value);
  return buffer;
}

}  // namespace

int main(int argc, char **argv) {
  try {
    auto start = std::chrono::steady_clock::now();
    Settings settings = parse(argc, argv);
    Json patterns = parse_json(read_text(settings.patterns), settings.patterns);
    Design design(settings.design, patterns);
    double read_seconds = since(start);
    std::cerr << "fault_sim: " << design.faults.size() << " faults on " << design.sites.size() << " pins, "
              << design.gates.size() << " model gates, " << read_seconds << " s to read\n";

    // the scan test's patterns
    PatternSet given;
    const std::vector<Json> &listed = patterns.at("patterns").array();
    for (size_t index = 0; index < listed.size(); ++index) {
      std::string where = "pattern " + std::to_string(index);
      given.add(bits_of(listed[index].at("inputs").string(), design.inputs.size(), where + " inputs"),
                bits_of(listed[index].at("state").string(), design.flops.size(), where + " state"));
    }

    // good machine against the expected captures and outputs
    std::ostringstream agreement;
    int mismatches = 0;
    if (settings.check_expected) {
      std::map<std::string, int> output_at;
      for (size_t index = 0; index < design.outputs.size(); ++index) output_at[design.outputs[index].name] = index;
      const std::vector<Json> &names = patterns.at("outputs").array();
      std::vector<uint64_t> values;
      long compared = 0;
      std::vector<std::string> first;
      std::vector<int8_t> compared_flop(design.flops.size(), 0), compared_output(design.outputs.size(), 0);
      for (size_t index = 0; index < listed.size(); ++index) {
        if (index % 64 == 0) Simulator(design).good(given, index / 64, values);
        int bit = index % 64;
        const std::string &captured = listed[index].at("captured").string();
        const std::string &outputs = listed[index].at("outputs").string();
        if (captured.size() != design.flops.size() || outputs.size() != names.size())
          throw std::runtime_error("pattern " + std::to_string(index) + ": expected values of the wrong length");
        for (size_t flop = 0; flop < design.flops.size(); ++flop) {
          if (captured[flop] == 'X') continue;
          compared_flop[flop] = 1;
          ++compared;
          int seen = ((values[design.flops[flop].capture] >> bit) & 1) ^ (design.flops[flop].inverted ? 1 : 0);
          if (seen != captured[flop] - '0') {
            if (++mismatches <= 10)
              first.push_back("pattern " + std::to_string(index) + " flop " + design.flops[flop].name + " expected " +
                              captured[flop] + " simulated " + std::to_string(seen));
          }
        }
        for (size_t out = 0; out < names.size(); ++out) {
          if (outputs[out] == 'X') continue;
          int at = output_at.at(names[out].string());
          compared_output[at] = 1;
          ++compared;
          int seen = (values[design.outputs[at].net] >> bit) & 1;
          if (seen != outputs[out] - '0') {
            if (++mismatches <= 10)
              first.push_back("pattern " + std::to_string(index) + " output " + names[out].string() + " expected " +
                              outputs[out] + " simulated " + std::to_string(seen));
          }
        }
      }
      int differ_flops = 0, differ_outputs = 0;
      std::string differ_example;
      for (size_t flop = 0; flop < design.flops.size(); ++flop)
        if (compared_flop[flop] != design.flops[flop].kept) {
          ++differ_flops;
          if (differ_example.empty()) differ_example = design.flops[flop].name;
        }
      for (size_t out = 0; out < design.outputs.size(); ++out)
        if (compared_output[out] != design.outputs[out].kept) {
          ++differ_outputs;
          if (differ_example.empty()) differ_example = design.outputs[out].name;
        }
      agreement << "{\"patterns\": " << listed.size() << ", \"bits compared\": " << compared
                << ", \"mismatches\": " << mismatches << ", \"flops observed differently\": " << differ_flops
                << ", \"outputs observed differently\": " << differ_outputs << ", \"example\": " << quote(differ_example)
                << ", \"first\": [";
      for (size_t index = 0; index < first.size(); ++index) agreement << (index ? ", " : "") << quote(first[index]);
      agreement << "]}";
      std::cerr << "fault_sim: expected values " << compared << " bits, " << mismatches << " mismatches, "
                << differ_flops << " flops and " << differ_outputs << " outputs observed differently\n";
      for (const std::string &line : first) std::cerr << "  " << line << "\n";
      if (mismatches || differ_flops || differ_outputs) mismatches = std::max(mismatches, 1);
    }

    // grading: the scan test's patterns, then random ones
    Simulator simulator(design);

    // a sample of faults through a whole faulty machine, against the event-driven simulation
    int verified = 0, verify_differ = 0;
    if (settings.verify > 0 && given.count > 0) {
      std::vector<uint64_t> values;
      simulator.good(given, 0, values);
      Simulator::Worker w = simulator.worker();
      size_t step = std::max<size_t>(1, design.faults.size() / settings.verify);
      for (size_t index = 0; index < design.faults.size(); index += step) {
        const Fault &fault = design.faults[index];
        if (fault.cls != FaultClass::Graded) continue;
        ++verified;
        bool fast = simulator.detect(w, fault, values, given.masks[0]) != 0;
        bool whole = simulator.detect_whole(fault, values, given.masks[0]) != 0;
        if (fast != whole && ++verify_differ <= 5)
          std::cerr << "fault_sim: " << design.fault_name(fault) << " event-driven " << fast << ", whole machine " << whole << "\n";
      }
      std::cerr << "fault_sim: " << verified << " faults through the whole faulty machine, " << verify_differ << " differ\n";
    }
    std::vector<int> all(design.faults.size());
    for (size_t index = 0; index < all.size(); ++index) all[index] = index;
    auto count = [&](std::initializer_list<FaultClass> classes) {
      long total = 0;
      for (const Fault &fault : design.faults)
        if (std::find(classes.begin(), classes.end(), fault.cls) != classes.end()) ++total;
      return total;
    };
    auto phase = std::chrono::steady_clock::now();
    simulator.run(given, 0, design.faults, all, FaultClass::Detected, settings.threads);
    double given_seconds = since(phase);
    long after_given = count({FaultClass::Detected});
    std::cerr << "fault_sim: " << given.count << " patterns of the scan test detect " << after_given << " in "
              << given_seconds << " s\n";

    phase = std::chrono::steady_clock::now();
    PatternSet random;
    uint64_t state = settings.seed;
    std::set<int> rare;
    for (const std::string &name : settings.rare_low) {
      auto found = std::find(design.input_names.begin(), design.input_names.end(), name);
      if (found == design.input_names.end()) throw std::runtime_error("--rare-low " + name + " is not an input");
      rare.insert(found - design.input_names.begin());
    }
    for (int word = 0; word * 64 < settings.random; ++word) {
      random.inputs.emplace_back(design.inputs.size());
      random.states.emplace_back(design.flops.size());
      for (size_t index = 0; index < design.inputs.size(); ++index) {
        uint64_t bits = next_random(state);
        if (rare.count(index)) bits |= next_random(state) | next_random(state);
        random.inputs.back()[index] = bits;
      }
      for (size_t index = 0; index < design.flops.size(); ++index) random.states.back()[index] = next_random(state);
      int in_word = std::min(64, settings.random - word * 64);
      random.masks.push_back(in_word == 64 ? ~uint64_t(0) : (uint64_t(1) << in_word) - 1);
      random.count += in_word;
    }
    simulator.run(random, given.count, design.faults, all, FaultClass::Detected, settings.threads);
    double random_seconds = since(phase);
    long after_random = count({FaultClass::Detected});
    std::cerr << "fault_sim: " << random.count << " random patterns detect " << after_random - after_given
              << " more in " << random_seconds << " s\n";

    // satisfiability on what is left
    phase = std::chrono::steady_clock::now();
    int queries = 0, proved = 0, satisfied = 0, unknown = 0, not_tried = 0, inconsistent = 0;
    long largest = 0;
    PatternSet found;
    std::vector<int> proved_list;
    if (!settings.solver.empty()) {
      std::vector<int> left;
      for (size_t index = 0; index < design.faults.size(); ++index)
        if (design.faults[index].cls == FaultClass::Graded) left.push_back(index);
      size_t at = 0;
      const size_t batch = 4 * settings.threads;
      while (at < left.size()) {
        if (since(phase) > settings.sat_budget) break;
        std::vector<int> chosen;
        while (at < left.size() && chosen.size() < batch) {
          if (design.faults[left[at]].cls == FaultClass::Graded) chosen.push_back(left[at]);
          ++at;
        }
        std::vector<Query> answers(chosen.size());
        std::atomic<size_t> next{0};
        auto work = [&](int thread) {
          for (;;) {
            size_t item = next.fetch_add(1);
            if (item >= chosen.size()) return;
            std::string file = settings.work + "/query_" + std::to_string(thread) + ".cnf";
            answers[item] = solve(design, design.faults[chosen[item]], settings.solver, file);
            std::remove(file.c_str());
          }
        };
        std::vector<std::thread> pool;
        for (int thread = 1; thread < settings.threads; ++thread) pool.emplace_back(work, thread);
        work(0);
        for (std::thread &thread : pool) thread.join();

        int first_new = found.count;
        std::vector<int> targets;
        for (size_t item = 0; item < chosen.size(); ++item) {
          Fault &fault = design.faults[chosen[item]];
          const Query &answer = answers[item];
          ++queries;
          largest = std::max<long>(largest, answer.clauses);
          if (answer.status == Query::Unsatisfiable && !fault.opened.empty()) {
            // The query left out the points that SRAM read data reaches once the fault overrides a held value, so
            // the fault is not proved redundant.
            ++proved;
            fault.cls = FaultClass::Open;
            fault.reason = "overrides a held value, seen only where SRAM read data reaches";
          } else if (answer.status == Query::Unsatisfiable) {
            ++proved;
            fault.cls = FaultClass::Redundant;
            const Site &site = design.sites[fault.site];
            bool tied = design.source[site.net] == Source::Constant && design.fixed_value[site.net] == fault.value;
            bool no_path = !design.site_reaches(site, design.reaches_any_wired, true);
            bool held = design.held[site.net] == fault.value;
            bool cut = design.held[site.net] < 0 && !design.site_reaches(site, design.reaches_kept);
            fault.reason = no_path ? "no path to an observation point" : tied ? "tie-driven constant"
                         : held ? "held at the stuck value by a constant" : cut ? "cut off by a held input" : "proved";
            proved_list.push_back(chosen[item]);
          } else if (answer.status == Query::Satisfiable) {
            ++satisfied;
            uint64_t fill = settings.seed ^ (0x5851f42d4c957f2dull * (chosen[item] + 1));
            std::vector<int8_t> inputs(answer.inputs.size()), states(answer.states.size());
            for (size_t index = 0; index < inputs.size(); ++index)
              inputs[index] = answer.inputs[index] >= 0 ? answer.inputs[index] : next_random(fill) & 1;
            for (size_t index = 0; index < states.size(); ++index)
              states[index] = answer.states[index] >= 0 ? answer.states[index] : next_random(fill) & 1;
            found.add(inputs, states);
            targets.push_back(chosen[item]);
          } else {
            ++unknown;
            fault.cls = FaultClass::Open;
            fault.reason = "solver: " + answer.message;
          }
        }
        if (found.count > first_new) {
          // only the new words are run, on every fault still open
          PatternSet fresh;
          for (int pattern = first_new; pattern < found.count; ++pattern) {
            std::vector<int8_t> inputs(design.inputs.size()), states(design.flops.size());
            for (size_t index = 0; index < inputs.size(); ++index) inputs[index] = found.bit(found.inputs, pattern, index);
            for (size_t index = 0; index < states.size(); ++index) states[index] = found.bit(found.states, pattern, index);
            fresh.add(inputs, states);
          }
          int base = given.count + random.count + first_new;
          simulator.run(fresh, base, design.faults, left, FaultClass::Found, settings.threads);
          for (int target : targets)
            if (design.faults[target].cls != FaultClass::Found) {
              ++inconsistent;
              design.faults[target].cls = FaultClass::Open;
              design.faults[target].reason = "solver pattern not confirmed by simulation";
            }
        }
        if (static_cast<size_t>(queries % 256) < batch)
          std::cerr << "fault_sim: " << queries << " queries, " << proved << " proved redundant, " << satisfied
                    << " with a pattern, " << unknown << " open, " << since(phase) << " s\n";
      }
      for (size_t index = 0; index < design.faults.size(); ++index)
        if (design.faults[index].cls == FaultClass::Graded) {
          ++not_tried;
          design.faults[index].cls = FaultClass::Open;
          design.faults[index].reason = "not tried within the solver budget";
        }

      // no found pattern may detect a fault proved redundant
      if (found.count && !proved_list.empty()) {
        std::vector<Fault> copies;
        std::vector<int> indices;
        for (int index : proved_list) {
          Fault copy = design.faults[index];
          copy.cls = FaultClass::Graded;
          copies.push_back(copy);
          indices.push_back(copies.size() - 1);
        }
        simulator.run(found, 0, copies, indices, FaultClass::Detected, settings.threads);
        for (const Fault &copy : copies)
          if (copy.cls == FaultClass::Detected) ++inconsistent;
      }
    } else {
      for (Fault &fault : design.faults)
        if (fault.cls == FaultClass::Graded) {
          fault.cls = FaultClass::Open;
          fault.reason = "no solver run";
        }
    }
    double sat_seconds = since(phase);

    // results
    std::vector<int> representative = design.collapse();
    std::map<int, bool> covered;
    for (size_t index = 0; index < design.faults.size(); ++index) {
      FaultClass cls = design.faults[index].cls;
      bool hit = cls == FaultClass::Detected || cls == FaultClass::Shift;
      covered[representative[index]] = covered[representative[index]] || hit;
    }
    long covered_classes = 0;
    for (auto [root, hit] : covered) covered_classes += hit;

    if (!settings.faults_out.empty()) {
      std::ofstream out(settings.faults_out);
      out << "cell\tinstance\tpin\tstuck\tclass\treason\tpattern\tpoint\n";
      for (const Fault &fault : design.faults) {
        const Site &site = design.sites[fault.site];
        bool hole = fault.cls != FaultClass::Detected && fault.cls != FaultClass::Shift;
        out << design.netlist.instances[site.cell].type << "\t" << design.cell_name(site.cell) << "\t" << site.pin << "\t"
            << fault.value << "\t" << class_name(fault.cls) << "\t" << (fault.reason.empty() ? "-" : fault.reason) << "\t"
            << fault.pattern << "\t" << (hole ? design.nearest_point(site) : "-") << "\n";
      }
    }

    auto write_patterns = [&](const std::string &path, const PatternSet &set, const std::vector<int> &chosen) {
      std::ofstream out(path);
      out << "{\n \"design\": " << quote(design.netlist.module) << ", \"level\": " << quote(settings.level)
          << ", \"netlist\": " << quote(settings.design.netlist) << ", \"seed\": " << settings.seed
          << ", \"generator\": \"scripts/fault_sim\",\n";
      if (!settings.design.constants.empty()) {
        out << " \"constants\": {";
        bool first = true;
        for (const auto &[name, value] : settings.design.constants) {
          out << (first ? "" : ", ") << quote(name) << ": " << value;
          first = false;
        }
        out << "},\n";
      }
      out << " \"inputs\": [";
      for (size_t index = 0; index < design.input_names.size(); ++index)
        out << (index ? ", " : "") << quote(design.input_names[index]);
      out << "],\n \"flops\": [";
      for (size_t index = 0; index < design.flops.size(); ++index) out << (index ? ", " : "") << quote(design.flops[index].name);
      out << "],\n \"patterns\": [";
      for (size_t number = 0; number < chosen.size(); ++number) {
        int pattern = chosen[number];
        std::string inputs, states;
        for (size_t index = 0; index < design.inputs.size(); ++index) inputs += set.bit(set.inputs, pattern, index) ? '1' : '0';
        for (size_t index = 0; index < design.flops.size(); ++index) states += set.bit(set.states, pattern, index) ? '1' : '0';
        out << (number ? ",\n  " : "\n  ") << "{\"inputs\": \"" << inputs << "\", \"state\": \"" << states << "\"}";
      }
      out << "\n ]\n}\n";
    };

    if (!settings.found_out.empty()) {
      std::vector<int> chosen(found.count);
      for (int pattern = 0; pattern < found.count; ++pattern) chosen[pattern] = pattern;
      write_patterns(settings.found_out, found, chosen);
    }

    // the random patterns that were first to detect some fault, so that the scan test can run them too
    std::set<int> first;
    for (const Fault &fault : design.faults)
      if (fault.cls == FaultClass::Detected && fault.pattern >= given.count && fault.pattern < given.count + random.count)
        first.insert(fault.pattern - given.count);
    if (!settings.useful_out.empty()) {
      write_patterns(settings.useful_out, random, std::vector<int>(first.begin(), first.end()));
      std::cerr << "fault_sim: " << first.size() << " random patterns detect a fault first, written to "
                << settings.useful_out << "\n";
    }

    std::map<std::string, long> classes, reasons;
    for (const Fault &fault : design.faults) {
      ++classes[class_name(fault.cls)];
      if (!fault.reason.empty()) ++reasons[std::string(class_name(fault.cls)) + ": " + fault.reason];
    }
    std::map<std::string, long> roles;
    const char *role_names[] = {"logic", "clock tree", "flop", "clock gate", "tie", "SRAM macro", "spare", "no pins"};
    for (Role role : design.roles) ++roles[role_names[static_cast<int>(role)]];

    std::ostringstream result;
    auto map_out = [&](const auto &map) {
      std::ostringstream text;
      text << "{";
      bool first = true;
      for (const auto &[key, value] : map) {
        text << (first ? "" : ", ") << quote(key) << ": " << value;
        first = false;
      }
      text << "}";
      return text.str();
    };
    result << "{\n \"netlist\": " << quote(settings.design.netlist) << ",\n \"patterns\": " << quote(settings.patterns)
           << ",\n \"cells\": " << map_out(roles) << ",\n \"left_out\": " << map_out(design.left_out)
           << ",\n \"structure\": " << map_out(design.structure) << ",\n \"faults\": " << design.faults.size()
           << ",\n \"classes\": " << map_out(classes) << ",\n \"reasons\": " << map_out(reasons)
           << ",\n \"scan_test_patterns\": " << given.count << ",\n \"detected_after_scan_test\": " << after_given
           << ",\n \"random_patterns\": " << random.count << ",\n \"seed\": " << settings.seed
           << ",\n \"detected_after_random\": " << after_random << ",\n \"useful_patterns\": " << first.size()
           << ",\n \"found_patterns\": " << found.count
           << ",\n \"solver\": {\"command\": " << quote(settings.solver) << ", \"budget_s\": " << number(settings.sat_budget)
           << ", \"queries\": " << queries << ", \"unsatisfiable\": " << proved << ", \"satisfiable\": " << satisfied
           << ", \"unknown\": " << unknown << ", \"not_tried\": " << not_tried << ", \"largest_clauses\": " << largest
           << ", \"inconsistent\": " << inconsistent << "}"
           << ",\n \"collapsed\": {\"classes\": " << covered.size() << ", \"covered\": " << covered_classes << "}"
           << ",\n \"agreement\": " << (settings.check_expected ? agreement.str() : "null")
           << ",\n \"verify\": {\"faults\": " << verified << ", \"differ\": " << verify_differ << "}"
           << ",\n \"threads\": " << settings.threads << ",\n \"seconds\": {\"read\": " << number(read_seconds)
           << ", \"scan_test\": " << number(given_seconds) << ", \"random\": " << number(random_seconds)
           << ", \"solver\": " << number(sat_seconds) << ", \"total\": " << number(since(start)) << "}\n}\n";
    if (!settings.result_out.empty()) std::ofstream(settings.result_out) << result.str();
    else std::cout << result.str();
    std::cerr << "fault_sim: done in " << since(start) << " s\n";
    if (verify_differ) {
      std::cerr << "fault_sim: the event-driven simulation differs from the whole faulty machine\n";
      return 2;
    }
    if (inconsistent) {
      std::cerr << "fault_sim: " << inconsistent << " solver answers disagree with the simulation\n";
      return 2;
    }
    return mismatches ? 3 : 0;
  } catch (const std::exception &failure) {
    std::cerr << "fault_sim: " << failure.what() << "\n";
    return 1;
  }
}
