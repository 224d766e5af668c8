# a spare group that the layout does not have
free  _31366_            spare_g25_tie_net
spare spare_g99_inv_1    A=_31366_/A1 Y=_31366_/Y
