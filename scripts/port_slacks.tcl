# SLACK AT EACH PORT
# A port that the SDC holds by case analysis is written as held, since the
# timer still gives it a slack.
proc write_port_slacks { slack_file sdc_file } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $sdc_file]
  set held {}
  foreach {-> names} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read $handle]] {
    lappend held {*}$names
  }
  close $handle
  set handle [open $slack_file w]
  puts $handle "port\tdirection\tsetup_rise\tsetup_fall\thold_rise\thold_fall"
  set counted 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    if { $name in $held } {
      set values {held held held held}
    } else {
      set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        get_property $port $property
      }]
    }
    puts $handle [join [list $name [get_property $port direction] {*}$values] "\t"]
    incr counted
  }
  close $handle
  return $counted
}
