#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

// boolean function as a tree over numbered inputs
struct Term {
  enum Kind { Zero, One, Input, Not, And, Or, Xor } kind = Zero;
  int input = -1;
  std::vector<int> args;
};

struct Function {
  std::vector<Term> terms;
  int root = -1;

  int add(Term term);
  int constant(bool value);
  int input(int index);
  int unary(Term::Kind kind, int arg);
  int binary(Term::Kind kind, int left, int right);
  int graft(const Function &other, const std::vector<int> &inputs);
  bool evaluate(const std::vector<bool> &inputs) const;
  int inputs() const;
};

// Liberty function text, names resolved by the caller (-1 for an unknown name)
Function parse_function(const std::string &text, const std::function<int(const std::string &)> &resolve);

// straight-line program for 64 patterns at a time
struct Program {
  enum Code : uint8_t { Load, Zero, One, Not, And, Or, Xor };
  struct Step {
    Code code;
    int a;
    int b;
  };
  std::vector<Step> steps;

  static Program compile(const Function &function);
  uint64_t run(const uint64_t *inputs, uint64_t *scratch) const;
};
