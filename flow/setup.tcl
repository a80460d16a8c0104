# Design and library set-up for every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set vts {L SL}

# physical views
if {$::env(STAGE_INPUT) eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# timing views: SS for setup and FF for hold, both loaded for repair
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The macros have one typical view, used at both corners.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# design
if {$::env(STAGE_INPUT) eq ""} {
  read_verilog $::env(NETLIST)
  link_design oxlip_rdp
} else {
  read_db $::env(STAGE_INPUT)
}

# constraints by mode, as sign-off reads them: func at SS and FF, and shift at SS and FF
set corner_libraries {}
foreach {corner tag} {ss SS ff FF} {
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  dict set corner_libraries $corner $files
}

proc read_constraints {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {"shift_ss" ni [lmap scene [get_scenes] {get_name $scene}]} {
    foreach corner {ss ff} {
      define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
    }
  }
  set_mode func
  if {$::clock_tree_built} {
    foreach mode {func shift} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_constraints

# wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells kept out of repair
# DFFHQx4 has no scan twin, and new clock gates or scan flops come only from the RTL and the scan step.
set_dont_use {*x1p*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFASRHQN*}

# Signals stay on M1 to M7; the tracks exist once the floorplan is made.
if {$::env(STAGE_INPUT) ne ""} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The router's own settings, if any, come from a hook file.
proc hook {stage} {
  if {[info commands pnr_hook] ne ""} {
    pnr_hook $stage
  }
}

# Steps that only the router's own commands or options can make come from the
# same file, and the flow stops where it defines none.
proc router_step {step args} {
  if {[info commands pnr_step] eq ""} {
    error "flow: step $step needs the router's hook file (PNR_HOOKS)"
  }
  return [pnr_step $step {*}$args]
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
hook setup

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc report_stage {name} {
  set report $::env(RESULTS_DIR)/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $report
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  puts "$name: worst setup slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}
