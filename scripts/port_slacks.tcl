# Worst setup and hold slack at every port, one row a port, empty where no path is timed
proc write_port_slacks {path} {
  set slacks [open $path w]
  puts $slacks "port\tdirection\tsetup_ps\thold_ps"
  foreach object [concat [all_inputs] [all_outputs]] {
    set row {}
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      lappend row [expr {$slack eq "" || abs($slack) > 1e20 ? "" : [format %.2f $slack]}]
    }
    puts $slacks [join [list [get_full_name $object] [get_property $object direction] {*}$row] \t]
  }
  close $slacks
}
