#pragma once

#include <map>
#include <string>
#include <vector>

struct Json {
  enum Kind { Null, Bool, Number, String, Array, Object } kind = Null;
  bool boolean = false;
  double number = 0;
  std::string text;
  std::vector<Json> items;
  std::map<std::string, Json> members;

  bool has(const std::string &key) const { return kind == Object && members.count(key); }
  const Json &at(const std::string &key) const;
  const Json &at(size_t index) const;
  const std::string &string() const;
  const std::vector<Json> &array() const;
};

Json parse_json(const std::string &text, const std::string &path);

std::string quote(const std::string &text);
