# INPUTS
# SCAN_ODB names the database, SCAN_NETLIST the netlist to write and
# SCAN_COUNTS the file that takes the flop counts.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# NETLIST
write_verilog $::env(SCAN_NETLIST)

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Clock port of a pin, back through buffers, inverters and clock gates.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      return "none"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}

# COUNTS
# Scan flops by clock port, storage cells without scan, and hard macros.
set scan [dict create]
set unscanned 0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict incr macros [$master getName]
  } elseif { [$master isSequential] && [$master findMTerm D] != "NULL" } {
    if { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" } {
      dict incr scan [clock_root [$inst findITerm CLK]]
    } else {
      incr unscanned
    }
  }
}

set handle [open $::env(SCAN_COUNTS) w]
dict for { clock count } $scan {
  puts $handle "scan $clock $count"
}
puts $handle "unscanned $unscanned"
dict for { name count } $macros {
  puts $handle "macro $name $count"
}
close $handle
