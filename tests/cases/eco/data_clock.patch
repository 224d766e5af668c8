# a spare flop for a new register clocked from a data net
spare spare_g19_sdfh_1   CLK=_31366_/A1 D=_31366_/A2
