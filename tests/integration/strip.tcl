# Two abutted slices timed with their timing models, across the ring and scan joints

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_[string toupper $corner]_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)
read_verilog [file join [file dirname [info script]] strip.v]
link_design oxlip_rdp_strip

# clocks, as the mode's SDC has them, from one source for both slices
# CORE_PERIOD is the grade's period in mode func; shift runs clk at 200 MHz.
set core_period [expr {$mode eq "func" ? $::env(CORE_PERIOD) : 5000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# The models carry the block's own derates, so none are set here.

# joint wires: from the centre of each east pin to the centre of its west
# partner, across the abutment, as the pin order files place them
proc read_pins {path} {
  set stream [open $path]
  set rows {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
    lassign [split $line ,] name direction layer position depth
    dict set rows $name [list $layer $position $depth]
  }
  close $stream
  return $rows
}
set east [read_pins $::env(PINS_EAST)]
set west [read_pins $::env(PINS_WEST)]

# capacitance of M4, fF/um, as the kit's platform gives it
set m4_capacitance 0.189434
set joints {}
foreach {net out in} {
  joint_ring_valid ring_out_valid ring_in_valid
  joint_ring_data[*] ring_out_data ring_in_data
  joint_scan[*] scan_out scan_in
} {
  foreach bit [expr {[string first {[*]} $net] >= 0 ? {0 1 2 3 4 5 6 7} : {{}}}] {
    set suffix [expr {$bit eq "" ? "" : "\[$bit\]"}]
    lassign [dict get $east $out$suffix] east_layer east_position east_depth
    lassign [dict get $west $in$suffix] west_layer west_position west_depth
    set length [expr {($east_depth + $west_depth) / 2.0 + abs($east_position - $west_position)}]
    set name [string map [list {[*]} $suffix] $net]
    set_load [expr {$length * $m4_capacitance}] [get_nets $name]
    lappend joints $name $length
  }
}
puts "strip: $corner $mode clk period $core_period ps"
puts [format "strip: %d joints, %.3f to %.3f um of wire" [expr {[llength $joints] / 2}] \
  [tcl::mathfunc::min {*}[dict values $joints]] [tcl::mathfunc::max {*}[dict values $joints]]]

# slack across the joints; the top's own ports carry no budget here, so only
# the joints are timed
foreach {group nets} {ring {joint_ring_valid joint_ring_data[*]} scan {joint_scan[*]}} {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_nets $nets] -path_delay $side -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    puts "strip: $corner $mode $group [expr {$side eq "max" ? "setup" : "hold"}] $slack"
  }
}
report_checks -through [get_nets {joint_ring_valid joint_ring_data[*] joint_scan[*]}] -path_delay min -format full_clock_expanded
