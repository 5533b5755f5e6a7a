read_db $::env(NET_PINS_ODB)
set out [open $::env(NET_PINS_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $out "[$net getName]\t[join [lsort $pins] { }]"
}
close $out
