#pragma once

#include <map>
#include <string>
#include <vector>

struct LibraryPin {
  enum Direction { In, Out, Internal, Inout, Unknown };
  std::string name;
  Direction direction = Unknown;
  bool bus = false;
  bool clock = false;
  bool gate_enable = false;
  bool gate_test = false;
  bool gate_clock = false;
  bool gate_out = false;
  std::string function;
  std::string state_function;
};

struct LibraryCell {
  std::string name;
  std::string file;
  std::vector<LibraryPin> pins;
  bool has_ff = false;
  bool has_latch = false;
  bool has_statetable = false;
  std::string ff_state;
  std::string ff_state_inverse;
  std::string clocked_on;
  std::string next_state;
  std::string gating;

  int find(const std::string &pin) const;
};

// cells of every file, the first file that defines a cell wins; .gz files are read through gzip
std::map<std::string, LibraryCell> read_liberty(const std::vector<std::string> &files);

std::string read_text(const std::string &path);
