# a cell that is both freed and rewired
free    _40269_  spare_g22_tie_net
connect _40269_  B2=cost_unit.limit_second[3]$_DFF_P_/QN
