# INPUTS
# One mode and one corner a session. HANDOFF_LIBS lists that corner's Liberty
# files, and for saola_dps also the tile's view of that corner.
set odb_file $::env(HANDOFF_ODB)
set spef_file $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set liberty_files $::env(HANDOFF_LIBS)
set corner [dict get {slow SS typ TT fast FF} $::env(HANDOFF_CORNER)]
set out_file $::env(HANDOFF_OUT)
set mode $::env(SIGNOFF_MODE)

foreach file [list $odb_file $spef_file $sdc_file {*}$liberty_files] {
  if { ![file exists $file] } {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}

# DESIGN
foreach file $liberty_files {
  read_liberty $file
}
read_db $odb_file
read_spef $spef_file
set design [[ord::get_db_block] getName]

# The project SDC measures its port budgets from the clock tree only once it
# is told the tree exists.
set clock_tree_built 1
read_sdc $sdc_file
set written $out_file.written
write_sdc -no_timestamp $written

# WRITTEN REASONS
# An exception is known by its command, its options and the objects it names,
# so that the project's form and write_sdc's form give the same key.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_case_analysis set_clock_groups set_disable_timing}

proc exception_key { text } {
  set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
  set objects {}
  foreach {match names} [regexp -all -inline {\[get_\w+\s+\{?([^\]\}]*)\}?\]} $text] {
    lappend objects {*}$names
  }
  regsub -all {\[expr[^\]]*\]} $text {} bare
  regsub -all {\[get_\w+[^\]]*\]} $bare {} bare
  set options [lsort [lsearch -all -inline -regexp [regexp -all -inline {\S+} $bare] {^-[a-z_]+$}]]
  return "$command [join $options] : [join $objects]"
}

# The reason is the comment right above the command, or above the if that
# guards it. Section labels in capitals are not reasons.
proc comment_above { lines index } {
  set reason {}
  for { set i [expr { $index - 1 }] } { $i >= 0 } { incr i -1 } {
    set line [string trim [lindex $lines $i]]
    if { [regexp {^#\s*(.*)$} $line -> text] } {
      if { ![regexp {^[A-Z0-9 ,]+$} $text] } {
        set reason [linsert $reason 0 $text]
      }
      continue
    }
    if { [llength $reason] == 0 && [regexp {^if .*\{$} $line] } {
      continue
    }
    break
  }
  return $reason
}

set handle [open $sdc_file]
set project_lines [split [read $handle] "\n"]
close $handle
set reasons [dict create]
set index 0
foreach line $project_lines {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if { $command in $exception_commands } {
    dict set reasons [exception_key $line] [comment_above $project_lines $index]
  }
  incr index
}

# REFERENCE PINS
# The budgets count from the clock arrival at one register of the block,
# which the integrator cannot name. Each delay is moved onto the clock port by
# that arrival at this corner: late for -max, early for -min, as the timer
# reads a reference pin.
proc arrival { name side } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    puts "FAIL reference: no pin $name"
    exit 1
  }
  set value [get_property $pin arrival_${side}_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    puts "FAIL reference: $name has no clock arrival"
    exit 1
  }
  return $value
}

set handle [open $written]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text

set lines {}
set references [dict create]
set missing_reasons {}
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if { $command in $exception_commands } {
    set key [exception_key $line]
    if { ![dict exists $reasons $key] || [llength [dict get $reasons $key]] == 0 } {
      lappend missing_reasons $key
    } else {
      foreach reason [dict get $reasons $key] {
        lappend lines "# $reason"
      }
    }
  }
  if { [regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command direction value middle pin rest] } {
    set side [expr { [string match {*-min*} $middle] ? "min" : "max" }]
    set clock [lindex [regexp -inline {get_clocks \{([^\}]+)\}} $middle] 1]
    set latency [arrival $pin $side]
    dict set references $clock [list $pin [arrival $pin min] [arrival $pin max]]
    set moved [expr { $direction eq "input" ? $value + $latency : $value - $latency }]
    set line [format "%s %.4f %s %s" $command $moved $middle $rest]
  }
  lappend lines $line
}
if { [llength $missing_reasons] } {
  puts "FAIL reasons: no written reason in [file tail $sdc_file] for: [join $missing_reasons {; }]"
  exit 1
}

# A note on each moved clock goes above the first port delay.
set notes {}
dict for {clock entry} $references {
  lassign $entry pin early late
  lappend notes "# Port delays on $clock include its arrival at $pin in $design,"
  lappend notes [format "# %.1f ps early and %.1f ps late at %s, because the budgets count from there." $early $late $corner]
}
set first [lsearch -regexp $lines {^set_(input|output)_delay }]
if { $first >= 0 } {
  set lines [linsert $lines $first {*}$notes]
}

set handle [open $out_file w]
puts $handle [join $lines "\n"]
close $handle
file delete $written
puts [format "%s: mode %s, corner %s, %d reference pins moved, %d exceptions with reasons" \
  [file tail $out_file] $mode $corner [dict size $references] \
  [llength [lsearch -all -regexp $lines "^([join $exception_commands |]) "]]]
