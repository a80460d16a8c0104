# gatesyn script: oxlip_rdp at SS, 0.63 V, 100 C, in LVT with SLVT
lassign $argv platform out sdc threads
set sources [lrange $argv 4 end]
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# libraries
# LVT comes first and sets the units; the macros' typical views come last.
foreach flavour {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# SLVT may make up at most 32 % of the cells. The default leak price of 0.04
# gave 34 % here; 0.1 gives about 21 % and leaves room for the flow's repair.
set_layout_estimate -figures {leak_price 0.1}

# cells
# DFFHQx4 and the flops with an asynchronous reset have no scan twin, so the
# scan swap after the floorplan could not replace them. Scan flops come from
# that swap alone, and the x1p cells are left out as the layout leaves them out.
set_dont_use {*x1p*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# registers stay one to one with the RTL, for the floorplan, scan and proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# Logic is optimised across module borders, but every cell keeps the path of
# its instance (u_acc.u_...), so the floorplan can find units by name.
set_keep_hierarchy -all -across

# sources
read_slang -top oxlip_rdp {*}$sources

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Clocks are ideal before the tree; port budgets count from the registers' clock.
set_clock_latency 0 [all_clocks]

# Every clock gate of the RTL stays, also one whose enable is constant. The
# revision's tie cells stay too, and their constants are not carried into the
# read logic, so that a metal change can flip them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# The netlist hangs on the order in which gates are met, by some 2 % either way, and any change of the
# text draws it anew: adding the revision tie cells in the register unit moved the lanes and twiddle
# multipliers by 1,326 cells. Eight draws, of which the best by the estimate is kept, make it hang less on
# one draw.
synthesize -tries 8 -stages $out/stages

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_unit.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_check_types > $out/reports/design_rules.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt

write_netlist -flat -paths $out/oxlip_rdp.v
write_register_record -flat $out/registers.tsv
