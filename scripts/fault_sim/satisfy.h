#pragma once

#include <string>
#include <vector>

#include "design.h"

struct Query {
  enum Status { Unsatisfiable, Satisfiable, Unknown } status = Unknown;
  std::vector<int8_t> inputs;  // -1 where the query leaves the bit free
  std::vector<int8_t> states;
  int variables = 0;
  int clauses = 0;
  std::string message;
};

// good machine against faulty machine on the fault's cone, in DIMACS for the solver command
// (the command gets the file name appended, e.g. "z3 -dimacs -T:10")
Query solve(const Design &design, const Fault &fault, const std::string &command, const std::string &file);
