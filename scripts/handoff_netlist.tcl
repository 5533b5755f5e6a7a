# Every instance, fill, tap and decap cells included, with supply pins
read_db $::env(HANDOFF_ODB)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
