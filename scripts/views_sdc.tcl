# Constraints of one mode read back on the final netlist, as chip integration reads them

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(NETLIST)
link_design oxlip_rdp
# Fill, decap and tap cells have no timing view and link as empty boxes, so the
# check reads the messages from here on only.
puts "views sdc: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)

set sdc [open $::env(VIEW_SDC)]
set lines [llength [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*(#|$)}]]
close $sdc
puts "views sdc: read $lines lines, [llength [all_clocks]] clocks"
