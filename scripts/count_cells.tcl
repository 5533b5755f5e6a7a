# INPUTS
# COUNT_ODB names the database and COUNT_LEVEL the level (tile or top). A
# cell's group is the kept module in front of the first unescaped slash of its
# name. Flattened logic and cells added by the flow count to the level itself.
# Hardened blocks (the tiles in the top) are counted at their own level.
set odb_file $::env(COUNT_ODB)
set level tile
if { [info exists ::env(COUNT_LEVEL)] } {
  set level $::env(COUNT_LEVEL)
}
set slvt_limit 35.0
set regfile_group regfile
set regfile_limit 40.0

if { $level ni {tile top} } {
  puts "FAIL level: COUNT_LEVEL is '$level', not tile or top"
  exit 1
}
if { ![file exists $odb_file] } {
  puts "FAIL inputs: $odb_file is missing"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT
set cells 0
set area 0.0
set flops 0
set gates 0
set vt_cells [dict create L 0 R 0 SL 0]
set unknown_vt {}
set blocks [dict create]
set group_cells [dict create]
set group_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { [$master isBlock] } {
    dict incr blocks $name
    continue
  }
  set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set area [expr { $area + $cell_area }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] } {
    dict incr vt_cells $vt
  } else {
    lappend unknown_vt $name
  }
  if { [$master isSequential] } {
    if { [$master findMTerm D] != "NULL" } {
      incr flops
    } else {
      incr gates
    }
  }
  set group top
  regexp {^((?:[^/\\]|\\.)+)/} [$inst getName] -> group
  dict incr group_cells $group
  if { ![dict exists $group_area $group] } {
    dict set group_area $group 0.0
  }
  dict set group_area $group [expr { [dict get $group_area $group] + $cell_area }]
}

# REPORT
if { $cells == 0 } {
  puts "FAIL cells: no standard cell in [file tail $odb_file]"
  exit 1
}
puts [format "%s %s: cells %d, area %.1f um2, flops %d, clock gates %d" $level [$block getName] $cells $area $flops $gates]
dict for {name count} $blocks {
  puts "  $count $name blocks, counted at their own level"
}
dict for {vt count} $vt_cells {
  puts [format "  %-4s %6d cells  %5.1f%%" ${vt}VT $count [expr { 100.0 * $count / $cells }]]
}
foreach group [lsort [dict keys $group_cells]] {
  puts [format "  %-12s %6d cells  %8.1f um2  %5.1f%% of area" $group \
    [dict get $group_cells $group] [dict get $group_area $group] \
    [expr { 100.0 * [dict get $group_area $group] / $area }]]
}

# LIMITS
set failures 0
set passed [expr { [llength $unknown_vt] == 0 }]
puts [format "%s vt_names: %d cells of no known threshold flavor%s" \
  [expr { $passed ? "PASS" : "FAIL" }] [llength $unknown_vt] \
  [expr { $passed ? "" : " ([join [lrange [lsort -unique $unknown_vt] 0 4] {, }])" }]]
incr failures [expr { !$passed }]

set slvt_share [expr { 100.0 * [dict get $vt_cells SL] / $cells }]
set passed [expr { $slvt_share <= $slvt_limit }]
puts [format "%s slvt_share: %.1f%% of cells, limit %.0f%%" \
  [expr { $passed ? "PASS" : "FAIL" }] $slvt_share $slvt_limit]
incr failures [expr { !$passed }]

# The top holds no register file, so the share applies to the tile alone.
if { $level eq "tile" } {
  set regfile_share 0.0
  if { [dict exists $group_area $regfile_group] } {
    set regfile_share [expr { 100.0 * [dict get $group_area $regfile_group] / $area }]
  }
  set passed [expr { $regfile_share > 0 && $regfile_share <= $regfile_limit }]
  puts [format "%s regfile_share: %.1f%% of cell area, limit %.0f%%" \
    [expr { $passed ? "PASS" : "FAIL" }] $regfile_share $regfile_limit]
  incr failures [expr { !$passed }]
}

if { $failures > 0 } {
  exit 1
}
