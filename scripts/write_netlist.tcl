read_db $::env(LAYOUT_INPUT)
write_verilog $::env(LAYOUT_OUTPUT)
