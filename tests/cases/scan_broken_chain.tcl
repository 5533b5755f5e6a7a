read_db $::env(GOOD_ODB)

# Leave the scan input of the 100th flop of chain 2 open, through any port
# buffer or repeater on the way.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[2]}] getNet]
set flop "NULL"
for { set position 0 } { $position < 100 && $net != "NULL" } { } {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" } {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
      incr position
      break
    }
    if { $pin == "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      set next [[$inst findITerm Y] getNet]
      break
    }
  }
  set net $next
}
if { $flop == "NULL" || $position != 100 } {
  puts "chain 2 ends before its 100th flop"
  exit 1
}
[$flop findITerm SI] disconnect
puts "SI of [$flop getName] left open"

write_db $::env(BAD_ODB)
