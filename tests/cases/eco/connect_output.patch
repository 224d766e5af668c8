# a rewired pin that is the cell's output
spare spare_g22_inv_1  A=cost_unit.limit_second[2]$_DFF_P_/QN  Y=new:eco_limit_low
connect _40269_  Y=new:eco_limit_low
