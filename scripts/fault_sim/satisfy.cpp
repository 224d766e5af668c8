#include "satisfy.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

namespace {

// variable 1 is the constant true
class Cnf {
 public:
  static constexpr int T = 1;

  int fresh() { return ++variables; }

  void add(std::initializer_list<int> clause) {
    literals.insert(literals.end(), clause.begin(), clause.end());
    literals.push_back(0);
    ++clauses;
  }

  void add(const std::vector<int> &clause) {
    literals.insert(literals.end(), clause.begin(), clause.end());
    literals.push_back(0);
    ++clauses;
  }

  int both(int a, int b) {
    if (a == -T || b == -T || a == -b) return -T;
    if (a == T || a == b) return b;
    if (b == T) return a;
    int x = fresh();
    add({-x, a});
    add({-x, b});
    add({x, -a, -b});
    return x;
  }

  int either(int a, int b) { return -both(-a, -b); }

  int differ(int a, int b) {
    if (a == -T) return b;
    if (a == T) return -b;
    if (b == -T) return a;
    if (b == T) return -a;
    if (a == b) return -T;
    if (a == -b) return T;
    int x = fresh();
    add({-x, a, b});
    add({-x, -a, -b});
    add({x, -a, b});
    add({x, a, -b});
    return x;
  }

  int encode(const Function &function, const std::vector<int> &inputs) {
    std::vector<int> lit(function.terms.size());
    for (size_t index = 0; index < function.terms.size(); ++index) {
      const Term &term = function.terms[index];
      switch (term.kind) {
        case Term::Zero: lit[index] = -T; break;
        case Term::One: lit[index] = T; break;
        case Term::Input: lit[index] = inputs.at(term.input); break;
        case Term::Not: lit[index] = -lit[term.args[0]]; break;
        case Term::And: lit[index] = both(lit[term.args[0]], lit[term.args[1]]); break;
        case Term::Or: lit[index] = either(lit[term.args[0]], lit[term.args[1]]); break;
        case Term::Xor: lit[index] = differ(lit[term.args[0]], lit[term.args[1]]); break;
      }
    }
    return lit[function.root];
  }

  int variables = 1;
  int clauses = 0;
  std::vector<int> literals;
};

}  // namespace

Query solve(const Design &design, const Fault &fault, const std::string &command, const std::string &file) {
  const Site &site = design.sites[fault.site];
  const auto &gates = design.gates;
  Query query;

  std::vector<int> position(gates.size());
  for (size_t index = 0; index < design.order.size(); ++index) position[design.order[index]] = static_cast<int>(index);
  auto by_position = [&](int a, int b) { return position[a] < position[b]; };

  // forward cone of the site, cut to gates that lead to a kept point
  std::vector<int8_t> in_cone(gates.size(), 0);
  std::vector<int> frontier;
  std::vector<int> cone;
  auto enter = [&](int gate) {
    if (in_cone[gate]) return;
    in_cone[gate] = 1;
    cone.push_back(gate);
  };
  if (site.stem >= 0)
    for (auto [load, slot] : design.loads[site.stem]) enter(load);
  if (site.gate >= 0) enter(site.gate);
  for (size_t at = 0; at < cone.size(); ++at)
    for (int out : gates[cone[at]].outputs)
      for (auto [load, slot] : design.loads[out]) enter(load);
  // The cone is bounded by wire, so that the held inputs enter the query as constants and the solver itself
  // proves what they cut off.
  std::vector<int> faulty_gates;
  for (int gate : cone) {
    bool useful = false;
    for (int out : gates[gate].outputs) useful = useful || design.reaches_kept_wired[out];
    if (useful) faulty_gates.push_back(gate);
  }
  std::sort(faulty_gates.begin(), faulty_gates.end(), by_position);

  std::vector<int> points;
  if (site.stem >= 0 && design.seen_at(fault, site.stem)) points.push_back(site.stem);
  for (int gate : faulty_gates)
    for (int out : gates[gate].outputs)
      if (design.seen_at(fault, out)) points.push_back(out);

  // fan-in of everything the faulty copy reads and of the points
  std::vector<int8_t> needed(design.nets, 0);
  std::vector<int> stack;
  auto need = [&](int net) {
    if (!needed[net]) {
      needed[net] = 1;
      stack.push_back(net);
    }
  };
  for (int gate : faulty_gates)
    for (int net : gates[gate].inputs) need(net);
  for (int net : points) need(net);
  if (site.stem >= 0) need(site.stem);
  std::vector<int8_t> good_gate(gates.size(), 0);
  std::vector<int> good_gates;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    if (design.source[net] != Source::Gate) continue;
    int gate = design.driver[net];
    if (good_gate[gate]) continue;
    good_gate[gate] = 1;
    good_gates.push_back(gate);
    for (int in : gates[gate].inputs) need(in);
  }
  std::sort(good_gates.begin(), good_gates.end(), by_position);

  // good machine
  Cnf cnf;
  cnf.add(std::vector<int>{Cnf::T});
  std::map<int, int> input_of, flop_of;
  for (size_t index = 0; index < design.inputs.size(); ++index) input_of[design.inputs[index]] = index;
  for (size_t index = 0; index < design.flops.size(); ++index) flop_of[design.flops[index].state] = index;
  std::vector<int> good(design.nets, 0);
  std::vector<std::pair<int, int>> input_vars, state_vars;
  for (int net = 0; net < design.nets; ++net) {
    if (!needed[net] || design.source[net] == Source::Gate) continue;
    switch (design.source[net]) {
      case Source::Input:
        good[net] = cnf.fresh();
        input_vars.push_back({input_of.at(net), good[net]});
        break;
      case Source::State:
        good[net] = cnf.fresh();
        state_vars.push_back({flop_of.at(net), good[net]});
        break;
      case Source::Constant:
      case Source::Fixed: good[net] = design.fixed_value[net] ? Cnf::T : -Cnf::T; break;
      default: good[net] = cnf.fresh();
    }
  }
  std::vector<int> literals;
  for (int gate : good_gates) {
    literals.clear();
    for (int net : gates[gate].inputs) literals.push_back(good[net]);
    for (size_t out = 0; out < gates[gate].outputs.size(); ++out)
      good[gates[gate].outputs[out]] = cnf.encode(gates[gate].functions[out], literals);
  }

  // faulty machine over the cone
  const int stuck = fault.value ? Cnf::T : -Cnf::T;
  std::vector<int> faulty(design.nets, 0);
  if (site.stem >= 0) faulty[site.stem] = stuck;
  for (int gate : faulty_gates) {
    literals.clear();
    for (int net : gates[gate].inputs) literals.push_back(faulty[net] ? faulty[net] : good[net]);
    if (gate == site.gate) literals[site.slot] = stuck;
    for (size_t out = 0; out < gates[gate].outputs.size(); ++out)
      faulty[gates[gate].outputs[out]] = cnf.encode(gates[gate].functions[out], literals);
  }

  std::vector<int> differences;
  for (int net : points) {
    int difference = cnf.differ(good[net], faulty[net] ? faulty[net] : good[net]);
    if (difference == Cnf::T) {
      differences.assign(1, Cnf::T);
      break;
    }
    if (difference != -Cnf::T) differences.push_back(difference);
  }
  if (differences.empty()) differences.push_back(-Cnf::T);
  cnf.add(differences);

  {
    std::ofstream out(file);
    out << "p cnf " << cnf.variables << " " << cnf.clauses << "\n";
    std::string line;
    for (int literal : cnf.literals) {
      line += std::to_string(literal);
      if (literal == 0) {
        out << line << "\n";
        line.clear();
      } else {
        line += ' ';
      }
    }
    if (!out) {
      query.message = "cannot write " + file;
      return query;
    }
  }
  query.variables = cnf.variables;
  query.clauses = cnf.clauses;

  std::string run = command + " '" + file + "' 2>&1";
  FILE *pipe = popen(run.c_str(), "r");
  if (!pipe) {
    query.message = "cannot run " + command;
    return query;
  }
  std::string output;
  char buffer[1 << 14];
  size_t got;
  while ((got = fread(buffer, 1, sizeof buffer, pipe)) > 0) output.append(buffer, got);
  pclose(pipe);

  std::vector<int8_t> value(cnf.variables + 1, -1);
  std::istringstream lines(output);
  std::string line;
  while (std::getline(lines, line)) {
    if (line == "s SATISFIABLE") query.status = Query::Satisfiable;
    else if (line == "s UNSATISFIABLE") query.status = Query::Unsatisfiable;
    else if (line.rfind("v ", 0) == 0) {
      std::istringstream words(line.substr(2));
      int literal;
      while (words >> literal)
        if (literal != 0 && std::abs(literal) <= cnf.variables) value[std::abs(literal)] = literal > 0;
    } else if (query.message.empty() && !line.empty()) {
      query.message = line;
    }
  }
  if (query.status == Query::Unknown && query.message.empty()) query.message = "no answer";
  if (query.status != Query::Satisfiable) return query;

  query.inputs.assign(design.inputs.size(), -1);
  query.states.assign(design.flops.size(), -1);
  for (auto [index, var] : input_vars) query.inputs[index] = value[var];
  for (auto [index, var] : state_vars)
    if (value[var] >= 0) query.states[index] = value[var] ^ (design.flops[index].inverted ? 1 : 0);
  return query;
}
