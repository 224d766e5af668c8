#include "liberty.h"

#include <cctype>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>

int LibraryCell::find(const std::string &pin) const {
  for (size_t index = 0; index < pins.size(); ++index)
    if (pins[index].name == pin) return static_cast<int>(index);
  return -1;
}

std::string read_text(const std::string &path) {
  if (path.size() > 3 && path.compare(path.size() - 3, 3, ".gz") == 0) {
    std::string command = "gzip -dc '" + path + "'";
    FILE *pipe = popen(command.c_str(), "r");
    if (!pipe) throw std::runtime_error("cannot run " + command);
    std::string text;
    char buffer[1 << 16];
    size_t got;
    while ((got = fread(buffer, 1, sizeof buffer, pipe)) > 0) text.append(buffer, got);
    if (pclose(pipe) != 0) throw std::runtime_error("gzip failed on " + path);
    return text;
  }
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::ostringstream text;
  text << in.rdbuf();
  return text.str();
}

namespace {

struct Token {
  enum Kind { Word, String, Punct, End } kind;
  std::string text;
  int line;
  bool newline = false;
};

class Lexer {
 public:
  Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  Token next() {
    newline_ = false;
    skip();
    Token token = scan();
    token.newline = newline_;
    return token;
  }

  [[noreturn]] void fail(const std::string &what) const {
    throw std::runtime_error(path_ + ":" + std::to_string(line_) + ": " + what);
  }

 private:
  Token scan() {
    if (at_ >= text_.size()) return {Token::End, "", line_};
    char c = text_[at_];
    if (c == '"') {
      std::string value;
      ++at_;
      while (at_ < text_.size() && text_[at_] != '"') {
        if (text_[at_] == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
          ++at_;
          continue;
        }
        if (text_[at_] == '\n') ++line_;
        value += text_[at_++];
      }
      if (at_ >= text_.size()) fail("unterminated string");
      ++at_;
      return {Token::String, value, line_};
    }
    if (c == '{' || c == '}' || c == '(' || c == ')' || c == ':' || c == ';' || c == ',') {
      ++at_;
      return {Token::Punct, std::string(1, c), line_};
    }
    size_t start = at_;
    while (at_ < text_.size()) {
      char d = text_[at_];
      if (std::isspace(static_cast<unsigned char>(d)) || d == '{' || d == '}' || d == '(' || d == ')' || d == ':' ||
          d == ';' || d == ',' || d == '"')
        break;
      if (d == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) break;
      ++at_;
    }
    return {Token::Word, text_.substr(start, at_ - start), line_};
  }

  void skip() {
    for (;;) {
      while (at_ < text_.size()) {
        char c = text_[at_];
        if (c == '\n') {
          ++line_;
          ++at_;
          newline_ = true;
        } else if (std::isspace(static_cast<unsigned char>(c))) {
          ++at_;
        } else if (c == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
          at_ += text_[at_ + 1] == '\r' && at_ + 2 < text_.size() && text_[at_ + 2] == '\n' ? 3 : 2;
          ++line_;
        } else {
          break;
        }
      }
      if (text_.compare(at_, 2, "/*") == 0) {
        size_t end = text_.find("*/", at_ + 2);
        if (end == std::string::npos) fail("unterminated comment");
        for (size_t index = at_; index < end; ++index)
          if (text_[index] == '\n') ++line_;
        at_ = end + 2;
      } else if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else {
        return;
      }
    }
  }

  const std::string &text_;
  std::string path_;
  size_t at_ = 0;
  int line_ = 1;
  bool newline_ = false;
};

struct Group {
  std::string type;
  std::vector<std::string> args;
  std::vector<std::pair<std::string, std::string>> attributes;
  std::vector<Group> groups;

  std::string attribute(const std::string &name) const {
    for (const auto &pair : attributes)
      if (pair.first == name) return pair.second;
    return "";
  }
};

const std::set<std::string> kept_groups = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "bundle"};

class Reader {
 public:
  Reader(const std::string &text, const std::string &path) : lexer_(text, path) { advance(); }

  Group library() {
    if (token_.kind != Token::Word || token_.text != "library") lexer_.fail("expected library");
    Group top;
    top.type = token_.text;
    advance();
    top.args = arguments();
    expect("{");
    body(top, true);
    return top;
  }

 private:
  void advance() { token_ = lexer_.next(); }

  void expect(const std::string &punct) {
    if (token_.kind != Token::Punct || token_.text != punct) lexer_.fail("expected " + punct + " near " + token_.text);
    advance();
  }

  std::vector<std::string> arguments() {
    std::vector<std::string> args;
    expect("(");
    std::string current;
    while (!(token_.kind == Token::Punct && token_.text == ")")) {
      if (token_.kind == Token::End) lexer_.fail("arguments end early");
      if (token_.kind == Token::Punct && token_.text == ",") {
        args.push_back(current);
        current.clear();
      } else {
        if (!current.empty()) current += " ";
        current += token_.text;
      }
      advance();
    }
    if (!current.empty() || !args.empty()) args.push_back(current);
    advance();
    return args;
  }

  // body after the opening brace, up to and with the closing one
  void body(Group &group, bool keep) {
    for (;;) {
      if (token_.kind == Token::End) lexer_.fail("group " + group.type + " ends early");
      if (token_.kind == Token::Punct && token_.text == "}") {
        advance();
        return;
      }
      if (token_.kind == Token::Punct && token_.text == ";") {
        advance();
        continue;
      }
      if (token_.kind != Token::Word) lexer_.fail("unexpected " + token_.text);
      std::string name = token_.text;
      advance();
      if (token_.kind == Token::Punct && token_.text == ":") {
        advance();
        std::string value;
        // the semicolon is optional at the end of a line
        while (!(token_.kind == Token::Punct && (token_.text == ";" || token_.text == "}"))) {
          if (token_.kind == Token::End) lexer_.fail("attribute " + name + " ends early");
          if (!value.empty() && token_.newline) break;
          if (!value.empty()) value += " ";
          value += token_.text;
          advance();
        }
        if (token_.kind == Token::Punct && token_.text == ";") advance();
        if (keep) group.attributes.emplace_back(name, value);
      } else if (token_.kind == Token::Punct && token_.text == "(") {
        std::vector<std::string> args = arguments();
        if (token_.kind == Token::Punct && token_.text == "{") {
          advance();
          bool keep_child = keep && kept_groups.count(name);
          Group child;
          child.type = name;
          child.args = args;
          body(child, keep_child);
          if (keep_child) group.groups.push_back(std::move(child));
        } else if (token_.kind == Token::Punct && token_.text == ";") {
          advance();
        }
      } else {
        lexer_.fail("unexpected " + token_.text + " after " + name);
      }
    }
  }

  Lexer lexer_;
  Token token_{Token::End, "", 0};
};

LibraryPin make_pin(const Group &group, const std::string &name, bool bus) {
  LibraryPin pin;
  pin.name = name;
  pin.bus = bus;
  std::string direction = group.attribute("direction");
  if (direction == "input") pin.direction = LibraryPin::In;
  else if (direction == "output") pin.direction = LibraryPin::Out;
  else if (direction == "internal") pin.direction = LibraryPin::Internal;
  else if (direction == "inout") pin.direction = LibraryPin::Inout;
  pin.clock = group.attribute("clock") == "true";
  pin.gate_enable = group.attribute("clock_gate_enable_pin") == "true";
  pin.gate_test = group.attribute("clock_gate_test_pin") == "true";
  pin.gate_clock = group.attribute("clock_gate_clock_pin") == "true";
  pin.gate_out = group.attribute("clock_gate_out_pin") == "true";
  pin.function = group.attribute("function");
  pin.state_function = group.attribute("state_function");
  return pin;
}

}  // namespace

std::map<std::string, LibraryCell> read_liberty(const std::vector<std::string> &files) {
  std::map<std::string, LibraryCell> cells;
  for (const std::string &path : files) {
    std::string text = read_text(path);
    Group library = Reader(text, path).library();
    for (const Group &group : library.groups) {
      if (group.type != "cell" || group.args.empty()) continue;
      LibraryCell cell;
      cell.name = group.args[0];
      cell.file = path;
      cell.gating = group.attribute("clock_gating_integrated_cell");
      for (const Group &child : group.groups) {
        if (child.type == "pin") {
          for (const std::string &name : child.args) cell.pins.push_back(make_pin(child, name, false));
        } else if (child.type == "bus" && !child.args.empty()) {
          cell.pins.push_back(make_pin(child, child.args[0], true));
        } else if (child.type == "ff") {
          cell.has_ff = true;
          if (child.args.size() > 0) cell.ff_state = child.args[0];
          if (child.args.size() > 1) cell.ff_state_inverse = child.args[1];
          cell.clocked_on = child.attribute("clocked_on");
          cell.next_state = child.attribute("next_state");
        } else if (child.type == "latch") {
          cell.has_latch = true;
        } else if (child.type == "statetable") {
          cell.has_statetable = true;
        }
      }
      cells.emplace(cell.name, std::move(cell));
    }
  }
  return cells;
}
