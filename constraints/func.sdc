# Oxlip-RDP functional mode (ps, fF)

# core clock period (ps)
# The 1.5 GHz grade's func_1500.sdc sets it first and then reads this file.
# Every bound below of one core period follows it.
if {![info exists clk_period]} {
    set clk_period 709
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# mode
# Scan shift is off, so every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# samples
set_input_delay {*}$core -max 285 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# range profiles
set_output_delay {*}$core -max 320 [get_ports {rp_tvalid rp_tdata[*] rp_tlast rp_tuser[*]}]
set_output_delay {*}$core -min 0 [get_ports {rp_tvalid rp_tdata[*] rp_tlast rp_tuser[*]}]
set_input_delay {*}$core -max 320 [get_ports rp_tready]
set_input_delay {*}$core -min 0 [get_ports rp_tready]

# returned columns
set_input_delay {*}$core -max 320 [get_ports {col_tvalid col_tdata[*] col_tlast col_tuser[*]}]
set_input_delay {*}$core -min 0 [get_ports {col_tvalid col_tdata[*] col_tlast col_tuser[*]}]
set_output_delay {*}$core -max 320 [get_ports col_tready]
set_output_delay {*}$core -min 0 [get_ports col_tready]

# Doppler output
set_output_delay {*}$core -max 390 [get_ports {dop_tvalid dop_tdata[*] dop_tlast dop_tuser[*]}]
set_output_delay {*}$core -min 0 [get_ports {dop_tvalid dop_tdata[*] dop_tlast dop_tuser[*]}]
set_input_delay {*}$core -max 390 [get_ports dop_tready]
set_input_delay {*}$core -min 0 [get_ports dop_tready]

# register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets
# Both resets are asynchronous at the port and enter only their synchronisers,
# so the path to the first stage is bounded to one core period, not timed to an edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A synchroniser's first stage has no hold requirement against an asynchronous input.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# bridge between clk and ring_clk
# The two clocks are asynchronous and meet only in the ring node's bridge. Its
# request, answer and reset levels pass synchronisers, and its bundles are held
# stable around them. Every path between the clocks is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, from the ring node into the core.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check has no meaning between asynchronous clocks. The bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the paths from the ring node into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan ports
# The chains carry data only in shift mode. Once the flow has stitched them,
# their ports are bounded here to the shift budget instead of being timed to clk.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
    # The scan inputs are bounded, not timed to a functional clock.
    set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
    # The scan outputs get the same bound.
    set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]
    # No hold requirement on the scan inputs in this mode.
    set_false_path -hold -from [get_ports scan_in*]
    # No hold requirement on the scan outputs in this mode.
    set_false_path -hold -to [get_ports scan_out*]
}
