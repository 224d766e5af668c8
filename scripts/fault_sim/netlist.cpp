#include "netlist.h"

#include <cctype>
#include <map>
#include <numeric>
#include <stdexcept>

#include "liberty.h"

int Netlist::net(const std::string &name) {
  auto found = index_.find(name);
  if (found != index_.end()) return found->second;
  int index = static_cast<int>(nets.size());
  nets.push_back(name);
  constant.push_back(name == "1'b0" ? 0 : name == "1'b1" ? 1 : -1);
  index_.emplace(name, index);
  return index;
}

int Netlist::find(const std::string &name) const {
  auto found = index_.find(name);
  return found == index_.end() ? -1 : found->second;
}

namespace {

struct Token {
  enum Kind { Name, Number, Punct, End } kind;
  std::string text;
  int line;
};

class Lexer {
 public:
  Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  Token next() {
    skip();
    if (at_ >= text_.size()) return {Token::End, "", line_};
    char c = text_[at_];
    if (c == '\\') {
      size_t start = ++at_;
      while (at_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
      return {Token::Name, text_.substr(start, at_ - start), line_};
    }
    if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      size_t start = at_;
      while (at_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '$'))
        ++at_;
      return {Token::Name, text_.substr(start, at_ - start), line_};
    }
    if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
      size_t start = at_;
      while (at_ < text_.size() &&
             (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '\'' || text_[at_] == '_'))
        ++at_;
      return {Token::Number, text_.substr(start, at_ - start), line_};
    }
    ++at_;
    return {Token::Punct, std::string(1, c), line_};
  }

  [[noreturn]] void fail(const std::string &what) const {
    throw std::runtime_error(path_ + ":" + std::to_string(line_) + ": " + what);
  }

 private:
  void skip() {
    for (;;) {
      while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_]))) {
        if (text_[at_] == '\n') ++line_;
        ++at_;
      }
      if (text_.compare(at_, 2, "//") == 0) {
        while (at_ < text_.size() && text_[at_] != '\n') ++at_;
      } else if (text_.compare(at_, 2, "/*") == 0 || text_.compare(at_, 2, "(*") == 0) {
        std::string close = text_[at_] == '/' ? "*/" : "*)";
        size_t end = text_.find(close, at_ + 2);
        if (end == std::string::npos) fail("unterminated comment");
        for (size_t index = at_; index < end; ++index)
          if (text_[index] == '\n') ++line_;
        at_ = end + 2;
      } else {
        return;
      }
    }
  }

  const std::string &text_;
  std::string path_;
  size_t at_ = 0;
  int line_ = 1;
};

class Reader {
 public:
  Reader(const std::string &text, const std::string &path, Netlist &netlist) : lexer_(text, path), netlist_(netlist) {
    advance();
  }

  void run() {
    bool seen = false;
    while (token_.kind != Token::End) {
      if (!is("module")) lexer_.fail("expected module, found " + token_.text);
      if (seen) lexer_.fail("more than one module");
      seen = true;
      module();
    }
    if (!seen) lexer_.fail("no module");
    resolve_assigns();
  }

 private:
  void advance() { token_ = lexer_.next(); }
  bool is(const std::string &text) const { return token_.kind != Token::End && token_.text == text; }

  void expect(const std::string &text) {
    if (!is(text)) lexer_.fail("expected " + text + ", found " + token_.text);
    advance();
  }

  std::string name() {
    if (token_.kind != Token::Name) lexer_.fail("expected a name, found " + token_.text);
    std::string text = token_.text;
    advance();
    return text;
  }

  int number() {
    if (token_.kind != Token::Number) lexer_.fail("expected a number, found " + token_.text);
    int value = std::stoi(token_.text);
    advance();
    return value;
  }

  void module() {
    advance();
    netlist_.module = name();
    if (is("(")) {
      advance();
      while (!is(")")) {
        name();
        if (is(",")) advance();
      }
      advance();
    }
    expect(";");
    while (!is("endmodule")) {
      if (token_.kind == Token::End) lexer_.fail("module ends early");
      if (is("input") || is("output") || is("inout")) declaration(token_.text);
      else if (is("wire")) declaration("wire");
      else if (is("assign")) assign();
      else instance();
    }
    advance();
  }

  void declaration(std::string kind) {
    advance();
    if (is("wire")) advance();
    bool vector = false;
    int msb = 0, lsb = 0;
    if (is("[")) {
      advance();
      msb = number();
      expect(":");
      lsb = number();
      expect("]");
      vector = true;
    }
    for (;;) {
      std::string base = name();
      std::vector<std::string> bits;
      if (vector) {
        ranges_[base] = {msb, lsb};
        int step = msb >= lsb ? -1 : 1;
        for (int bit = msb;; bit += step) {
          bits.push_back(base + "[" + std::to_string(bit) + "]");
          if (bit == lsb) break;
        }
      } else {
        bits.push_back(base);
      }
      for (const std::string &bit : bits) {
        int net = netlist_.net(bit);
        if (kind != "wire") {
          Port::Direction direction = kind == "input" ? Port::In : kind == "output" ? Port::Out : Port::Inout;
          netlist_.ports.push_back({bit, direction, net});
        }
      }
      if (is(",")) {
        advance();
        continue;
      }
      expect(";");
      return;
    }
  }

  // one net reference, a bus name stands for its bits from the MSB down
  void reference(std::vector<int> &nets) {
    if (is("{")) {
      advance();
      for (;;) {
        reference(nets);
        if (is(",")) {
          advance();
          continue;
        }
        expect("}");
        return;
      }
    }
    if (token_.kind == Token::Number) {
      std::string text = token_.text;
      advance();
      if (text != "1'b0" && text != "1'b1") lexer_.fail("constant " + text + " is not 1'b0 or 1'b1");
      nets.push_back(netlist_.net(text));
      return;
    }
    std::string base = name();
    if (is("[")) {
      advance();
      int bit = number();
      expect("]");
      nets.push_back(netlist_.net(base + "[" + std::to_string(bit) + "]"));
      return;
    }
    auto range = ranges_.find(base);
    if (range != ranges_.end()) {
      int msb = range->second.first, lsb = range->second.second;
      int step = msb >= lsb ? -1 : 1;
      for (int bit = msb;; bit += step) {
        nets.push_back(netlist_.net(base + "[" + std::to_string(bit) + "]"));
        if (bit == lsb) break;
      }
      return;
    }
    nets.push_back(netlist_.net(base));
  }

  void assign() {
    advance();
    std::vector<int> left, right;
    reference(left);
    expect("=");
    reference(right);
    expect(";");
    if (left.size() != right.size()) lexer_.fail("assign of different widths");
    for (size_t index = 0; index < left.size(); ++index) aliases_.emplace_back(left[index], right[index]);
  }

  void instance() {
    Instance cell;
    cell.type = name();
    cell.name = name();
    expect("(");
    while (!is(")")) {
      expect(".");
      std::string pin = name();
      expect("(");
      std::vector<int> nets;
      if (!is(")")) reference(nets);
      expect(")");
      if (nets.empty()) {
        cell.pins.push_back({pin, -1, -1});
      } else if (nets.size() == 1) {
        cell.pins.push_back({pin, -1, nets[0]});
      } else {
        for (size_t index = 0; index < nets.size(); ++index)
          cell.pins.push_back({pin, static_cast<int>(nets.size() - 1 - index), nets[index]});
      }
      if (is(",")) advance();
    }
    advance();
    expect(";");
    netlist_.instances.push_back(std::move(cell));
  }

  // assign statements merge nets; a constant or a port names the merged net
  void resolve_assigns() {
    if (aliases_.empty()) return;
    std::vector<int> parent(netlist_.nets.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::vector<int> rank(netlist_.nets.size(), 0);
    for (const Port &port : netlist_.ports) rank[port.net] = 1;
    for (size_t net = 0; net < netlist_.nets.size(); ++net)
      if (netlist_.constant[net] >= 0) rank[net] = 2;
    auto root = [&](int net) {
      while (parent[net] != net) net = parent[net] = parent[parent[net]];
      return net;
    };
    for (auto [left, right] : aliases_) {
      int a = root(left), b = root(right);
      if (a == b) continue;
      if (rank[a] == 2 && rank[b] == 2) lexer_.fail("assign joins two constants");
      if (rank[a] > rank[b]) parent[b] = a;
      else parent[a] = b;
    }
    for (Port &port : netlist_.ports) port.net = root(port.net);
    for (Instance &cell : netlist_.instances)
      for (Connection &pin : cell.pins)
        if (pin.net >= 0) pin.net = root(pin.net);
  }

  Lexer lexer_;
  Netlist &netlist_;
  Token token_{Token::End, "", 0};
  std::map<std::string, std::pair<int, int>> ranges_;
  std::vector<std::pair<int, int>> aliases_;
};

}  // namespace

Netlist read_netlist(const std::string &path) {
  std::string text = read_text(path);
  Netlist netlist;
  Reader(text, path, netlist).run();
  return netlist;
}
