read_db $::env(SCAN_TEST_ODB)
write_verilog $::env(SCAN_TEST_NETLIST)
