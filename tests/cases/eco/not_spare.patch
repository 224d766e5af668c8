# a logic cell of the design named as a spare
free  _31366_            spare_g25_tie_net
spare _31369_            A=_31366_/A1 Y=_31366_/Y
