# Slack at every port of one timing model, alone in a top with the port budgets

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag $::env(CORNER)

# the neighbours' driving cell, then the model
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
read_liberty $::env(MODEL_LIB)
read_verilog $::env(WRAPPER)
link_design oxlip_rdp_model
read_sdc $::env(MODEL_SDC)

source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(SLACKS)
report_worst_slack -max
report_worst_slack -min
