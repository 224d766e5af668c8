# predictor.mean_q[5] and its D cone, OAI21 _31366_ into AND2 _31368_, rebuilt in group g19
# The group lies 11.7 um from the nearest cell of the cone. The originals are tied to g25, the nearest
# group to them.

free  _31366_                      spare_g25_tie_net
free  _31368_                      spare_g25_tie_net
free  predictor.mean_q[5]$_DFF_P_  spare_g25_tie_net

# OAI21 as OAI22 with both B pins on B
spare spare_g19_oai22_1  A1=_31366_/A1 A2=_31366_/A2 B1=_31366_/B B2=_31366_/B Y=new:eco_mean_q5_oai

# AND2 as NAND2 and inverter
spare spare_g19_nand2_1  A=new:eco_mean_q5_oai B=_31368_/B Y=new:eco_mean_q5_nand
spare spare_g19_inv_1    A=new:eco_mean_q5_nand Y=new:eco_mean_q5_d

move  predictor.mean_q[5]$_DFF_P_  spare_g19_sdfh_1  D=new:eco_mean_q5_d
