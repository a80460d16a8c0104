# Placement, scan stitching and timing repair before the clock tree

source [file dirname [info script]]/setup.tcl
hook place
set block [ord::get_db_block]
set density $::env(PLACE_DENSITY)
source $::env(RESULTS_DIR)/floorplan_figures.tcl

# The density target for the band under the banks holds during global placement only: the taps and
# end caps in the band are fixed cells, which the placement check does not allow under a blockage.
create_blockage -region $band_box -max_density $::env(BAND_DENSITY)

# Every port gets a buffer of its own, which sign-off asks for at each port that switches.
buffer_ports -inputs -outputs

# Units held in a fence where the floorplan puts them (doc/plan.rst, Along the strip), as UNIT:x0,y0,x1,y1
# in um. Left free, u_smp_in went to x = 300 um beside u_regs on release 1.3's base, 260 um from its pins
# and from the stage 1 clock gates of u_rfft that its outputs enable; the paths from sample_valid to those
# gates then crossed that distance through 15 repair cells (runs/paths_1500.rst). The fences hold for the
# global placements and the legalisations of this stage; later stages legalise without them.
set dbu [$block getDbUnitsPerMicron]
set fences {}
foreach fence $::env(PLACE_FENCES) {
  lassign [split $fence :] unit box
  lassign [split $box ,] x0 y0 x1 y1
  set region [odb::dbRegion_create $block fence_$unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region fence_$unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "place: no cell of $unit for its fence"
  }
  puts "place: $members cells of $unit in a fence at $box um"
  lappend fences [list $group $region]
}

# first placement, for the chains
global_placement -density $density -skip_nesterov_place
global_placement -skip_initial_place -density $density

# spare cells, placed by the registers and locked before the placement that counts
source $flow_dir/spares.tcl
set scan_step stitch
source $flow_dir/scan.tcl

# The SDC bounds the scan ports once the chains exist, so it is read again.
read_constraints

# timing-driven placement of the stitched netlist
global_placement -skip_initial_place -timing_driven -routability_driven -density $density
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design
detailed_placement
improve_placement

# setup at SS with OCV, both corners loaded
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# registers out of the spares' reach
# The groups were placed by the registers of the first placement, and the placement since has moved
# some registers further away. Each register beyond SPARE_PULL (Manhattan, centre to group centre) of
# every group moves straight towards its nearest group until it stands 1 um inside SPARE_PULL.
set groups {}
set spare_table [open $::env(RESULTS_DIR)/spares.tsv]
gets $spare_table
while {[gets $spare_table line] >= 0} {
  lassign [split $line \t] group group_x group_y
  lappend groups [list $group_x $group_y]
}
close $spare_table
set pull $::env(SPARE_PULL)
set pulled {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest {}
  set distance 1e9
  foreach group $groups {
    lassign $group group_x group_y
    set reach [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$reach < $distance} {
      set distance $reach
      set nearest $group
    }
  }
  if {$distance <= $pull} {
    continue
  }
  lassign $nearest group_x group_y
  set share [expr {($distance - $pull + 1.0) / $distance}]
  set origin [$inst getLocation]
  $inst setLocation [expr {[lindex $origin 0] + round(($group_x - $x) * $share * $dbu)}] \
    [expr {[lindex $origin 1] + round(($group_y - $y) * $share * $dbu)}]
  lappend pulled [format "%s %.1f" [$inst getName] $distance]
}
puts "place: [llength $pulled] registers beyond $pull um of every spare group moved towards their nearest: $pulled"
detailed_placement
check_placement

foreach fence $fences {
  lassign $fence group region
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
