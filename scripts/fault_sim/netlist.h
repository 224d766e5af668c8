#pragma once

#include <string>
#include <unordered_map>
#include <vector>

struct Connection {
  std::string pin;
  int bit = -1;
  int net = -1;
};

struct Instance {
  std::string name;
  std::string type;
  std::vector<Connection> pins;
};

struct Port {
  enum Direction { In, Out, Inout };
  std::string name;
  Direction direction;
  int net;
};

// one flat module of cell instances, every bus split into bits named like src_data[3]
struct Netlist {
  std::string module;
  std::vector<std::string> nets;
  std::vector<int> constant;  // per net: -1, or the value of a 1'b0 / 1'b1 net
  std::vector<Port> ports;
  std::vector<Instance> instances;

  int net(const std::string &name);
  int find(const std::string &name) const;

 private:
  std::unordered_map<std::string, int> index_;
};

Netlist read_netlist(const std::string &path);
