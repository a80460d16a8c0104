FIGURE clk_FF_registers 17146
FIGURE clk_FF_insertion_least_ps 198.9
FIGURE clk_FF_insertion_mean_ps 207.9
FIGURE clk_FF_insertion_most_ps 228.3
FIGURE clk_FF_skew_ps 29.5
FIGURE clk_FF_sram_insertion_least_ps 144.0
FIGURE clk_FF_sram_insertion_mean_ps 185.1
FIGURE clk_FF_sram_insertion_most_ps 199.2
FIGURE clk_FF_port_registers 550
FIGURE clk_FF_port_register_offset_ps 12.8
PASS clk_FF_port_registers 12.8 ps from the mean at u_smp_in.sample_valid$_DFF_P_, 30 ps at most
FIGURE ring_clk_FF_registers 106
FIGURE ring_clk_FF_insertion_least_ps 102.9
FIGURE ring_clk_FF_insertion_mean_ps 107.2
FIGURE ring_clk_FF_insertion_most_ps 108.5
FIGURE ring_clk_FF_skew_ps 5.6
FIGURE ring_clk_FF_port_registers 63
FIGURE ring_clk_FF_port_register_offset_ps 4.2
PASS ring_clk_FF_port_registers 4.2 ps from the mean at u_ring_rst_sync.chain[0]$_DFF_P_, 30 ps at most
