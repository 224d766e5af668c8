# the rehearsal with a NOR2 where the AND2's NAND2 belongs, which changes the function
free  _31366_                      spare_g25_tie_net
free  _31368_                      spare_g25_tie_net
free  predictor.mean_q[5]$_DFF_P_  spare_g25_tie_net
spare spare_g19_oai22_1  A1=_31366_/A1 A2=_31366_/A2 B1=_31366_/B B2=_31366_/B Y=new:eco_mean_q5_oai
spare spare_g19_nor2_1   A=new:eco_mean_q5_oai B=_31368_/B Y=new:eco_mean_q5_nor
spare spare_g19_inv_1    A=new:eco_mean_q5_nor Y=new:eco_mean_q5_d
move  predictor.mean_q[5]$_DFF_P_  spare_g19_sdfh_1  D=new:eco_mean_q5_d
