# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow sets nothing and gets the
# functional clocks with scan_en left free, so that repair also sees the
# shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set signoff_mode [info exists ::env(SIGNOFF_MODE)]

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
} else {
  set clk_period 943
  set ring_period 5000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {$signoff_mode} {
  # scan_en is 0 in func and 1 in shift, the only two states the tester uses.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT GROUPS
set stream_inputs [get_ports {src_valid src_data[*] volt_ready}]
set stream_outputs [get_ports {src_ready volt_valid volt_data[*]}]
set step_inputs [get_ports {step_start rst_n}]
set step_outputs [get_ports step_done]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_input [get_ports {scan_in[15]}]
set ring_scan_output [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_load 4 $stream_outputs

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $step_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_scan_input
set_load 8 $step_outputs
set_load 8 $ring_outputs
set_load 8 $scan_outputs
set_load 8 $ring_scan_output

# PORT BUDGETS
# In shift every port gets a fifth of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
  set stream_budget [expr {0.2 * $clk_period}]
  set step_budget [expr {0.2 * $clk_period}]
  set ring_budget [expr {0.2 * $ring_period}]
} else {
  set stream_budget 330
  set step_budget 520
  set ring_budget 2250
}
set scan_budget [expr {0.2 * $clk_period}]
set ring_scan_budget [expr {0.2 * $ring_period}]

# Source and voltage streams
set_input_delay {*}$core -max $stream_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max $stream_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Step handshake and core reset
set_input_delay {*}$core -max $step_budget $step_inputs
set_input_delay {*}$core -min 0 $step_inputs
set_output_delay {*}$core -max $step_budget $step_outputs
set_output_delay {*}$core -min 0 $step_outputs

# Configuration ring and ring reset
set_input_delay {*}$ring -max $ring_budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan, chains 0 to 14 on clk and chain 15 on ring_clk
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_input_delay {*}$ring -max $ring_scan_budget $ring_scan_input
set_input_delay {*}$ring -min 0 $ring_scan_input
set_output_delay {*}$ring -max $ring_scan_budget $ring_scan_output
set_output_delay {*}$ring -min 0 $ring_scan_output

# scan_en is timed against clk alone. Its paths into the ring_clk flops and
# clock gates then fall under the clk to ring_clk bound below, which a second
# budget against ring_clk would exceed in the flow.
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The flow leaves scan_en free only so that repair sees the shift paths from
# flop to flop. Sign-off holds scan_en at 0 in func and at 1 in shift, so no
# path starts at it there. make scan-en-timing times it at the 10 ns shift
# period on the final databases instead. Its setup at the functional period
# means nothing, and its fanout of every scan flop in the top and the tiles
# cannot meet it, so the flow leaves that check out.
if {!$signoff_mode} {
  set_false_path -setup -from [get_ports scan_en]
}

# CLOCK CROSSINGS
# Every path between clk and ring_clk ends in a two-flop synchronizer (reset
# images, Gray pointers, mirror request and acknowledge) or in data that one of
# them qualifies (the mirror snapshot, the crossing's storage). Each gets a
# bound of one clk period in place of the unrelated-clock check, so that the
# bits of a Gray pointer land within one clk cycle of each other and a word
# settles before its qualifier leaves the synchronizer.
set crossing_bound $clk_period

# Snapshot, read pointer, acknowledge and core reset image into ring_clk, bounded to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, and the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Storage words, write pointer, request and ring reset image into clk, bounded to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizer absorbs any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
