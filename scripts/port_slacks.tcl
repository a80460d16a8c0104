# Worst setup and hold slack at every port, one row a port, empty where no path is timed.
# With crpr 1, two more columns give the slacks with the common-path credit
# left out, which is what a timing model, one cell with no clock tree, can carry.
proc port_slack_rows {} {
  set rows {}
  foreach object [concat [all_inputs] [all_outputs]] {
    set row {}
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      lappend row [expr {$slack eq "" || abs($slack) > 1e20 ? "" : [format %.2f $slack]}]
    }
    dict set rows [get_full_name $object] [list [get_property $object direction] {*}$row]
  }
  return $rows
}

proc write_port_slacks {path {crpr 0}} {
  set rows [port_slack_rows]
  set header "port\tdirection\tsetup_ps\thold_ps"
  if {$crpr} {
    set ::sta_crpr_enabled 0
    set plain [port_slack_rows]
    set ::sta_crpr_enabled 1
    append header "\tsetup_no_crpr_ps\thold_no_crpr_ps"
  }
  set slacks [open $path w]
  puts $slacks $header
  dict for {port row} $rows {
    if {$crpr} {
      lappend row {*}[lrange [dict get $plain $port] 1 2]
    }
    puts $slacks [join [list $port {*}$row] \t]
  }
  close $slacks
}
