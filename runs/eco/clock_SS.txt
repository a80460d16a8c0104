FIGURE clk_SS_registers 17146
FIGURE clk_SS_insertion_least_ps 343.2
FIGURE clk_SS_insertion_mean_ps 351.9
FIGURE clk_SS_insertion_most_ps 390.0
FIGURE clk_SS_skew_ps 46.8
FIGURE clk_SS_sram_insertion_least_ps 243.7
FIGURE clk_SS_sram_insertion_mean_ps 310.0
FIGURE clk_SS_sram_insertion_most_ps 329.8
FIGURE clk_SS_port_registers 550
FIGURE clk_SS_port_register_offset_ps 28.4
PASS clk_SS_port_registers 28.4 ps from the mean at u_smp_in.sample_valid$_DFF_P_, 30 ps at most
FIGURE ring_clk_SS_registers 106
FIGURE ring_clk_SS_insertion_least_ps 174.5
FIGURE ring_clk_SS_insertion_mean_ps 178.1
FIGURE ring_clk_SS_insertion_most_ps 179.3
FIGURE ring_clk_SS_skew_ps 4.8
FIGURE ring_clk_SS_port_registers 63
FIGURE ring_clk_SS_port_register_offset_ps 2.4
PASS ring_clk_SS_port_registers 2.4 ps from the mean at u_ring.u_node.ring_out_data[3]$_SDFF_PP0_, 30 ps at most
