#include "logic.h"

#include <cctype>
#include <stdexcept>

int Function::add(Term term) {
  terms.push_back(std::move(term));
  return static_cast<int>(terms.size()) - 1;
}

int Function::constant(bool value) {
  Term term;
  term.kind = value ? Term::One : Term::Zero;
  return add(term);
}

int Function::input(int index) {
  Term term;
  term.kind = Term::Input;
  term.input = index;
  return add(term);
}

int Function::unary(Term::Kind kind, int arg) {
  Term term;
  term.kind = kind;
  term.args = {arg};
  return add(term);
}

int Function::binary(Term::Kind kind, int left, int right) {
  Term term;
  term.kind = kind;
  term.args = {left, right};
  return add(term);
}

// copy another function's tree in, its inputs mapped onto terms of this one
int Function::graft(const Function &other, const std::vector<int> &inputs) {
  std::vector<int> mapped(other.terms.size(), -1);
  for (size_t index = 0; index < other.terms.size(); ++index) {
    const Term &term = other.terms[index];
    if (term.kind == Term::Input) {
      mapped[index] = inputs.at(term.input);
      continue;
    }
    Term copy = term;
    for (int &arg : copy.args) arg = mapped[arg];
    mapped[index] = add(copy);
  }
  return mapped[other.root];
}

bool Function::evaluate(const std::vector<bool> &inputs) const {
  std::vector<bool> value(terms.size());
  for (size_t index = 0; index < terms.size(); ++index) {
    const Term &term = terms[index];
    switch (term.kind) {
      case Term::Zero: value[index] = false; break;
      case Term::One: value[index] = true; break;
      case Term::Input: value[index] = inputs.at(term.input); break;
      case Term::Not: value[index] = !value[term.args[0]]; break;
      case Term::And: value[index] = value[term.args[0]] && value[term.args[1]]; break;
      case Term::Or: value[index] = value[term.args[0]] || value[term.args[1]]; break;
      case Term::Xor: value[index] = value[term.args[0]] != value[term.args[1]]; break;
    }
  }
  return value[root];
}

int Function::inputs() const {
  int count = 0;
  for (const Term &term : terms)
    if (term.kind == Term::Input && term.input + 1 > count) count = term.input + 1;
  return count;
}

namespace {

// precedence from low to high: + |, then * & and juxtaposition, then ^, then ! and the postfix '
class Parser {
 public:
  Parser(const std::string &text, const std::function<int(const std::string &)> &resolve)
      : text_(text), resolve_(resolve) {}

  Function run() {
    function_.root = parse_or();
    skip();
    if (at_ < text_.size()) fail("unexpected text");
    return function_;
  }

 private:
  void fail(const std::string &what) {
    throw std::runtime_error("function \"" + text_ + "\": " + what);
  }

  void skip() {
    while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
  }

  bool starts_factor() {
    skip();
    if (at_ >= text_.size()) return false;
    char c = text_[at_];
    return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_';
  }

  int parse_or() {
    int left = parse_and();
    for (;;) {
      skip();
      if (at_ < text_.size() && (text_[at_] == '+' || text_[at_] == '|')) {
        ++at_;
        left = function_.binary(Term::Or, left, parse_and());
      } else {
        return left;
      }
    }
  }

  int parse_and() {
    int left = parse_xor();
    for (;;) {
      skip();
      if (at_ < text_.size() && (text_[at_] == '*' || text_[at_] == '&')) {
        ++at_;
        left = function_.binary(Term::And, left, parse_xor());
      } else if (starts_factor()) {
        left = function_.binary(Term::And, left, parse_xor());
      } else {
        return left;
      }
    }
  }

  int parse_xor() {
    int left = parse_unary();
    for (;;) {
      skip();
      if (at_ < text_.size() && text_[at_] == '^') {
        ++at_;
        left = function_.binary(Term::Xor, left, parse_unary());
      } else {
        return left;
      }
    }
  }

  int parse_unary() {
    skip();
    if (at_ >= text_.size()) fail("expression ends early");
    int result;
    if (text_[at_] == '!') {
      ++at_;
      return function_.unary(Term::Not, parse_unary());
    }
    if (text_[at_] == '(') {
      ++at_;
      result = parse_or();
      skip();
      if (at_ >= text_.size() || text_[at_] != ')') fail("missing )");
      ++at_;
    } else {
      size_t start = at_;
      while (at_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '[' ||
              text_[at_] == ']'))
        ++at_;
      std::string name = text_.substr(start, at_ - start);
      if (name.empty()) fail("expected a name");
      if (name == "0" || name == "1") {
        result = function_.constant(name == "1");
      } else {
        int index = resolve_(name);
        if (index < 0) fail("unknown name " + name);
        result = function_.input(index);
      }
    }
    skip();
    while (at_ < text_.size() && text_[at_] == '\'') {
      ++at_;
      result = function_.unary(Term::Not, result);
      skip();
    }
    return result;
  }

  const std::string &text_;
  const std::function<int(const std::string &)> &resolve_;
  size_t at_ = 0;
  Function function_;
};

}  // namespace

Function parse_function(const std::string &text, const std::function<int(const std::string &)> &resolve) {
  return Parser(text, resolve).run();
}

Program Program::compile(const Function &function) {
  Program program;
  std::vector<int> step(function.terms.size(), -1);
  for (size_t index = 0; index < function.terms.size(); ++index) {
    const Term &term = function.terms[index];
    Step next{Zero, 0, 0};
    switch (term.kind) {
      case Term::Zero: next.code = Zero; break;
      case Term::One: next.code = One; break;
      case Term::Input: next = {Load, term.input, 0}; break;
      case Term::Not: next = {Not, step[term.args[0]], 0}; break;
      case Term::And: next = {And, step[term.args[0]], step[term.args[1]]}; break;
      case Term::Or: next = {Or, step[term.args[0]], step[term.args[1]]}; break;
      case Term::Xor: next = {Xor, step[term.args[0]], step[term.args[1]]}; break;
    }
    program.steps.push_back(next);
    step[index] = static_cast<int>(program.steps.size()) - 1;
  }

  // the root must be the last step, and only steps it uses are kept
  std::vector<bool> used(program.steps.size(), false);
  used[step[function.root]] = true;
  for (int index = step[function.root]; index >= 0; --index) {
    if (!used[index]) continue;
    const Step &s = program.steps[index];
    if (s.code == Not || s.code == And || s.code == Or || s.code == Xor) used[s.a] = true;
    if (s.code == And || s.code == Or || s.code == Xor) used[s.b] = true;
  }
  Program packed;
  std::vector<int> moved(program.steps.size(), -1);
  for (int index = 0; index <= step[function.root]; ++index) {
    if (!used[index]) continue;
    Step s = program.steps[index];
    if (s.code == Not || s.code == And || s.code == Or || s.code == Xor) s.a = moved[s.a];
    if (s.code == And || s.code == Or || s.code == Xor) s.b = moved[s.b];
    packed.steps.push_back(s);
    moved[index] = static_cast<int>(packed.steps.size()) - 1;
  }
  return packed;
}

uint64_t Program::run(const uint64_t *inputs, uint64_t *scratch) const {
  const size_t count = steps.size();
  for (size_t index = 0; index < count; ++index) {
    const Step &s = steps[index];
    switch (s.code) {
      case Load: scratch[index] = inputs[s.a]; break;
      case Zero: scratch[index] = 0; break;
      case One: scratch[index] = ~uint64_t(0); break;
      case Not: scratch[index] = ~scratch[s.a]; break;
      case And: scratch[index] = scratch[s.a] & scratch[s.b]; break;
      case Or: scratch[index] = scratch[s.a] | scratch[s.b]; break;
      case Xor: scratch[index] = scratch[s.a] ^ scratch[s.b]; break;
    }
  }
  return scratch[count - 1];
}
