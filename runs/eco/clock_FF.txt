FIGURE clk_FF_registers 17146
FIGURE clk_FF_insertion_least_ps 199.7
FIGURE clk_FF_insertion_mean_ps 208.1
FIGURE clk_FF_insertion_most_ps 229.5
FIGURE clk_FF_skew_ps 29.8
FIGURE clk_FF_sram_insertion_least_ps 144.1
FIGURE clk_FF_sram_insertion_mean_ps 185.5
FIGURE clk_FF_sram_insertion_most_ps 198.6
FIGURE clk_FF_port_registers 550
FIGURE clk_FF_port_register_offset_ps 12.9
PASS clk_FF_port_registers 12.9 ps from the mean at u_smp_in.sample_valid$_DFF_P_, 30 ps at most
FIGURE ring_clk_FF_registers 106
FIGURE ring_clk_FF_insertion_least_ps 102.6
FIGURE ring_clk_FF_insertion_mean_ps 106.6
FIGURE ring_clk_FF_insertion_most_ps 107.7
FIGURE ring_clk_FF_skew_ps 5.1
FIGURE ring_clk_FF_port_registers 63
FIGURE ring_clk_FF_port_register_offset_ps 3.9
PASS ring_clk_FF_port_registers 3.9 ps from the mean at u_ring_rst_sync.chain[0]$_DFF_P_, 30 ps at most
