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
check_placement

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
