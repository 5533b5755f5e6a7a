# CLOCK PORTS
# The SDC drives clk and ring_clk from a BUFx4 for sign-off. The timing model
# would count that cell into every arc and make the chip read hold too
# optimistically, so the views are written from a copy without it.
set results $::env(RESULTS_DIR)
set source [open $results/6_final.sdc]
set copy [open $results/6_final_abstract.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|ring_clk)\}\]$} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped != 2} {
  error "expected the driving cells of clk and ring_clk in 6_final.sdc, found $dropped"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_abstract.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    write_timing_model -scene $corner $results/$::env(DESIGN_NAME)_$corner.lib
  }
} else {
  write_timing_model $results/$::env(DESIGN_NAME)_typ.lib
}
write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
