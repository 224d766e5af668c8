# a pin that the spare NAND2 does not have
free  _31366_            spare_g25_tie_net
spare spare_g19_nand2_1  A=_31366_/A1 C=_31366_/A2 Y=_31366_/Y
