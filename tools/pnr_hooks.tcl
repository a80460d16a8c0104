# laypnr's own settings and steps for the layout stages. The flow calls
# pnr_hook at each stage, and pnr_step where a step needs laypnr's own
# commands or options.

proc pnr_hook {stage} {
  switch $stage {
    setup {
      set_effort normal

      # Port buffers stay, as sign-off asks for one at each port that switches.
      set_opt_config -keep_port_buffers 1
    }
    cloned {
      # Later repairs keep the logic as it stands, so no rebuilt cone moves loads back onto a register
      # that was cloned or brings another one over the fanout limit. The setting is kept in the database.
      set_opt_config -keep_logic 1
    }
    cts_built {
      # The tree is evened out once the macro clock buffers hang on it.
      repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
    }
  }
}

proc pnr_step {step args} {
  switch $step {
    tree_options {
      # laypnr's tree builder spends skew on timing unless -max_skew bounds it.
      return [list -max_skew $::env(CTS_MAX_SKEW)]
    }
    timing_extraction {
      # -for_timing hands the extraction to the timer at once, without write_spef and read_spef.
      lassign $args rules
      extract_parasitics -for_timing -ext_model_file $rules
    }
    routed_repair {
      # Repairs timing and limits on extracted wires, routes and extracts again, and undoes bad rounds.
      lassign $args rules drc_report
      repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
    }
    route_check {
      # The router's rule check on the finished wiring, without routing.
      lassign $args drc_report
      detailed_route -check_only -output_drc $drc_report
    }
    wiring_faults {
      # opens, dead ends, rings and joints by metal alone
      return [check_wiring]
    }
    wiring_fault_nets {
      # the nets of those faults, from the lines that check_wiring prints (KIND NET LAYER (X, Y))
      sta::redirect_string_begin
      set count [check_wiring -verbose]
      set text [sta::redirect_string_end]
      set nets {}
      foreach line [split $text \n] {
        if {[llength $line] >= 2 && ![string match {\[*} [string trim $line]]} {
          set net [[ord::get_db_block] findNet [lindex $line 1]]
          if {$net eq "NULL"} {
            error "pnr_step: no net in the wiring fault line '$line'"
          }
          dict set nets $net 1
        }
      }
      if {$count > 0 && [dict size $nets] == 0} {
        error "pnr_step: $count wiring faults but no net read from their lines"
      }
      return [dict keys $nets]
    }
    default {
      error "pnr_step: no step $step"
    }
  }
  return ""
}
