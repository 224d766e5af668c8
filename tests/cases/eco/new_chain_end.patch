# a new register stitched after a flop that is in no scan chain
new   cost_unit.limit_second[1]$_DFF_P_  spare_g20_sdfh_1  D=cost_unit.limit_second[2]$_DFF_P_/D  QN=new:eco_limit_second_1_n  CLK=cost_unit.limit_second[2]$_DFF_P_/CLK  GATE=cost_unit.second_gate.icg  AFTER=_40269_
