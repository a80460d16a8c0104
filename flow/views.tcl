# Hand-off views of the routed block: abstract, timing models by corner and mode, parasitics by corner, constraints by mode

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(VIEWS_DIR)
set view $::env(VIEW)
set corner $::env(CORNER)
set tag [string toupper $corner]

# libraries of one corner
# Each run loads one corner only. With both loaded, a timing model takes
# the slow clock-to-output at the fast corner too and hides hold.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The macros have one typical view, used at both corners.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEW_DB)
set ::clock_tree_built 1

switch $view {
  abstract {
    # Every layer in use is blocked over the die, so the top routes over the block on M8 and M9 only.
    write_abstract_lef -bloat_occupied_layers $out/oxlip_rdp.lef
  }

  timing {
    # parasitics
    # Both modes read the corner's SPEF, which flow/spef.mk extracts as sign-off does.
    set spef $out/oxlip_rdp_$corner.spef
    read_spef $spef

    # The SDC sets the port loads, which the timer takes up only when the SPEF is read again.
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # The writer leaves the derates off the clock-to-output arcs;
    # scripts/derate_model.py puts them on (flow/views.mk).
    set model $::env(MODEL)
    write_timing_model -library_name $model -cell_name oxlip_rdp $out/work/$model.raw.lib

    # Clock arrival at each clock's reference register, to which the port
    # budgets refer. It is measured once the model is written, with the
    # neighbours' drivers of the mode's own SDC on the ports, as sign-off has them.
    set sdc [open $::env(PORT_SDC)]
    foreach line [split [read $sdc] \n] {
      if {[string match set_driving_cell* $line]} { eval $line }
    }
    close $sdc
    read_spef $spef
    set reference [open $out/work/$model.reference.tsv w]
    puts $reference "clock\treference_pin\tlate_ps\tearly_ps\tmean_ps"
    foreach clock {clk ring_clk} {
      set pin [lindex [at_mean_arrival $clock] end]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      puts $reference [format "%s\t%s\t%.3f\t%.3f\t%.3f" $clock [get_full_name $pin] $late $early [mean_clock_arrival $clock]]
    }
    close $reference
  }

  constraints {
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/oxlip_rdp_$::env(MODE).sdc
  }

  default {
    error "views: no view $view"
  }
}
