FIGURE clk_SS_registers 17146
FIGURE clk_SS_insertion_least_ps 344.0
FIGURE clk_SS_insertion_mean_ps 352.1
FIGURE clk_SS_insertion_most_ps 391.6
FIGURE clk_SS_skew_ps 47.6
FIGURE clk_SS_sram_insertion_least_ps 244.1
FIGURE clk_SS_sram_insertion_mean_ps 310.5
FIGURE clk_SS_sram_insertion_most_ps 330.5
FIGURE clk_SS_port_registers 550
FIGURE clk_SS_port_register_offset_ps 28.5
PASS clk_SS_port_registers 28.5 ps from the mean at u_smp_in.sample_valid$_DFF_P_, 30 ps at most
FIGURE ring_clk_SS_registers 106
FIGURE ring_clk_SS_insertion_least_ps 174.1
FIGURE ring_clk_SS_insertion_mean_ps 177.0
FIGURE ring_clk_SS_insertion_most_ps 178.1
FIGURE ring_clk_SS_skew_ps 4.0
FIGURE ring_clk_SS_port_registers 63
FIGURE ring_clk_SS_port_register_offset_ps 2.3
PASS ring_clk_SS_port_registers 2.3 ps from the mean at u_ring.u_node.ring_out_data[3]$_SDFF_PP0_, 30 ps at most
