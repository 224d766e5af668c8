# a line in no form of the patch
free  _31366_            spare_g25_tie_net
spare spare_g19_inv_1    A _31366_/A1
