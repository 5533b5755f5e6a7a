yosys -import

# The ECO's logic is mapped to the LVT cells that the top's flops and most of
# its logic use, with the top's cells kept out.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set logic_libs {}
foreach name {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz} {
  lappend logic_libs -liberty $lib_dir/asap7sc7p5t_$name
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# The reset buffers are instantiated cells.
read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_verilog -sv $::env(SAT_ECO_LOGIC)
synth -top sat_eco_logic -flatten

# Flops are named after their registers, as the patched RTL's synthesis names them.
splitnets -ports
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
dfflibmap -liberty $flop_lib {*}$dont_use
abc {*}$logic_libs {*}$dont_use
opt_clean -purge
stat {*}$logic_libs -liberty $flop_lib
write_json $::env(SAT_ECO_JSON)
write_verilog -noattr $::env(SAT_ECO_NETLIST)
