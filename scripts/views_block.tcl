# Slack at every port of the routed block, on sign-off's parasitics of one corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag $::env(CORNER)
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(BLOCK_DB)
set ::clock_tree_built 1

# The SDC sets the port loads, which the timer takes up only when the SPEF is read again.
read_spef $::env(BLOCK_SPEF)
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BLOCK_SPEF)

# the arrival at each clock's reference register, for the model's budgets
# The SDC from 'check_views.py reference' names sign-off's register in
# ::views_reference; the register nearest the mean here is listed beside it.
set reference [open $::env(REFERENCE) w]
puts $reference "clock\treference_pin\tlate_ps\tearly_ps\tmean_ps\tchosen_by\tnearest_pin"
foreach clock {clk ring_clk} {
  set nearest [lindex [at_mean_arrival $clock] end]
  if {[info exists ::views_reference($clock)]} {
    set pin $::views_reference($clock)
    set chosen_by sign-off
  } else {
    set pin $nearest
    set chosen_by search
  }
  if {[llength $pin] != 1} {
    error "views block: no single reference register for $clock"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set mean [mean_clock_arrival $clock]
  puts $reference [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" $clock [get_full_name $pin] $late $early $mean $chosen_by [get_full_name $nearest]]
}
close $reference

source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(SLACKS) 1
report_worst_slack -max
report_worst_slack -min
