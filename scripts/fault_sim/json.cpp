#include "json.h"

#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

const Json &Json::at(const std::string &key) const {
  auto found = members.find(key);
  if (kind != Object || found == members.end()) throw std::runtime_error("json: no member " + key);
  return found->second;
}

const Json &Json::at(size_t index) const {
  if (kind != Array || index >= items.size()) throw std::runtime_error("json: no item " + std::to_string(index));
  return items[index];
}

const std::string &Json::string() const {
  if (kind != String) throw std::runtime_error("json: not a string");
  return text;
}

const std::vector<Json> &Json::array() const {
  if (kind != Array) throw std::runtime_error("json: not an array");
  return items;
}

namespace {

class Parser {
 public:
  Parser(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  Json run() {
    Json value = parse();
    skip();
    if (at_ != text_.size()) fail("text after the value");
    return value;
  }

 private:
  [[noreturn]] void fail(const std::string &what) {
    throw std::runtime_error(path_ + ": json at byte " + std::to_string(at_) + ": " + what);
  }

  void skip() {
    while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
  }

  bool take(char c) {
    skip();
    if (at_ < text_.size() && text_[at_] == c) {
      ++at_;
      return true;
    }
    return false;
  }

  Json parse() {
    skip();
    if (at_ >= text_.size()) fail("value expected");
    Json value;
    char c = text_[at_];
    if (c == '{') {
      ++at_;
      value.kind = Json::Object;
      if (take('}')) return value;
      do {
        skip();
        std::string key = string();
        if (!take(':')) fail(": expected");
        value.members[key] = parse();
      } while (take(','));
      if (!take('}')) fail("} expected");
    } else if (c == '[') {
      ++at_;
      value.kind = Json::Array;
      if (take(']')) return value;
      do value.items.push_back(parse());
      while (take(','));
      if (!take(']')) fail("] expected");
    } else if (c == '"') {
      value.kind = Json::String;
      value.text = string();
    } else if (text_.compare(at_, 4, "true") == 0 || text_.compare(at_, 5, "false") == 0) {
      value.kind = Json::Bool;
      value.boolean = text_[at_] == 't';
      at_ += value.boolean ? 4 : 5;
    } else if (text_.compare(at_, 4, "null") == 0) {
      at_ += 4;
    } else {
      char *end = nullptr;
      value.kind = Json::Number;
      value.number = std::strtod(text_.c_str() + at_, &end);
      if (end == text_.c_str() + at_) fail("unexpected character");
      at_ = end - text_.c_str();
    }
    return value;
  }

  std::string string() {
    if (at_ >= text_.size() || text_[at_] != '"') fail("string expected");
    ++at_;
    std::string out;
    while (at_ < text_.size() && text_[at_] != '"') {
      char c = text_[at_++];
      if (c != '\\') {
        out += c;
        continue;
      }
      if (at_ >= text_.size()) break;
      char e = text_[at_++];
      switch (e) {
        case 'n': out += '\n'; break;
        case 't': out += '\t'; break;
        case 'r': out += '\r'; break;
        case 'b': out += '\b'; break;
        case 'f': out += '\f'; break;
        case 'u': {
          unsigned code = std::stoul(text_.substr(at_, 4), nullptr, 16);
          at_ += 4;
          if (code < 0x80) {
            out += static_cast<char>(code);
          } else if (code < 0x800) {
            out += static_cast<char>(0xc0 | (code >> 6));
            out += static_cast<char>(0x80 | (code & 0x3f));
          } else {
            out += static_cast<char>(0xe0 | (code >> 12));
            out += static_cast<char>(0x80 | ((code >> 6) & 0x3f));
            out += static_cast<char>(0x80 | (code & 0x3f));
          }
          break;
        }
        default: out += e;
      }
    }
    if (at_ >= text_.size()) fail("unterminated string");
    ++at_;
    return out;
  }

  const std::string &text_;
  std::string path_;
  size_t at_ = 0;
};

}  // namespace

Json parse_json(const std::string &text, const std::string &path) { return Parser(text, path).run(); }

std::string quote(const std::string &text) {
  std::string out = "\"";
  for (char c : text) {
    if (c == '"' || c == '\\') {
      out += '\\';
      out += c;
    } else if (static_cast<unsigned char>(c) < 0x20) {
      char buffer[8];
      std::snprintf(buffer, sizeof buffer, "\\u%04x", c);
      out += buffer;
    } else {
      out += c;
    }
  }
  return out + "\"";
}
