# The router's design rule check of the saturation ECO's merged result, in a
# session of its own: the database that the ECO's session wrote, read as it
# stands, every net an ordinary net, checked in the given boxes (the routed
# nets' areas; the whole top took 23 GB).
#
# In:  $ECO_CHECK_DB; $ECO_CHECK_BOXES, one box a line (x0 y0 x1 y1, DBU)
# Out: $ECO_CHECK_REPORT, the boxes' reports one after the other
set_thread_count $::env(ECO_ROUTE_THREADS)
read_db $::env(ECO_CHECK_DB)
set f [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $f]] \n]
close $f
set out [open $::env(ECO_CHECK_REPORT) w]
set index 0
foreach box $boxes {
  incr index
  set report $::env(ECO_CHECK_REPORT).$index
  drt::check_drc -output_file $report -box $box
  if {![file exists $report]} {
    error "the check of box $box wrote no report"
  }
  set f [open $report]
  puts -nonewline $out [read $f]
  close $f
  file delete $report
}
close $out
utl::info FLW 973 "[llength $boxes] boxes checked."
