# mode header in the bit limit, on the 1.2 GHz grade of release 1.3
# The new yield rule reads bit 1 of the limit, whose registers synthesis had removed in all three stages. They
# come back on spare flops in g18, g19 and g20, each clocked from a leaf of its own gate and stitched into the scan
# chain beside it. A spare flop gives only QN, so an inverter restores the bit for the next stage.

new   source_port.bit_limit[1]$_DFF_P_  spare_g18_sdfh_1  D=source_port.beat_data[97]$_DFF_P_/D  QN=new:eco_bit_limit_1_n  CLK=source_port.lambda_table[167]$_DFF_P_/CLK  GATE=source_port.config_gate.icg  AFTER=source_port.bit_limit[2]$_DFF_P_
spare spare_g18_inv_1  A=new:eco_bit_limit_1_n  Y=new:eco_bit_limit_1

new   cost_unit.limit_first[1]$_DFF_P_  spare_g19_sdfh_1  D=new:eco_bit_limit_1  QN=new:eco_limit_first_1_n  CLK=cost_unit.limit_first[3]$_DFF_P_/CLK  GATE=cost_unit.first_gate.icg  AFTER=cost_unit.limit_first[2]$_DFF_P_
spare spare_g19_inv_1  A=new:eco_limit_first_1_n  Y=new:eco_limit_first_1

new   cost_unit.limit_second[1]$_DFF_P_  spare_g20_sdfh_1  D=new:eco_limit_first_1  QN=new:eco_limit_second_1_n  CLK=cost_unit.limit_second[2]$_DFF_P_/CLK  GATE=cost_unit.second_gate.icg  AFTER=cost_unit.limit_second[2]$_DFF_P_

# Both comparators take limit[3:0] < 12 as the OR of the inverted bits 3 and 2 on three pins of an OA331. The
# rule limit[3:0] < 14 adds the inverted bit 1 to that OR, as a NOR2 and an inverter on the pin of bit 2.
spare spare_g20_nor2_1  A=cost_unit.limit_second[2]$_DFF_P_/QN  B=new:eco_limit_second_1_n  Y=new:eco_limit_low_nor
spare spare_g20_inv_1   A=new:eco_limit_low_nor  Y=new:eco_limit_low_n
connect _41129_  B2=new:eco_limit_low_n
connect _41143_  A2=new:eco_limit_low_n
