# Release 1.2.1: STATUS[3] acc_sat, STATUS[4] xfe_sat and ID revision 0x01, as a metal-only change on
# the final layout of release 1.2. Read by scripts/eco_plan.py (the format is in eco/README.rst).
#
# Each [[cell]] is one function of the change, taken by a spare cell of its kind. An input names
#   "net:NAME"         a net of release 1.2's layout,
#   "pin:INST/PIN"     the net on a pin of release 1.2's layout,
#   "cell:NAME"        the output of another cell of this file.
# "aim" names what a cell is placed near ("inst:NAME" of the base, "cell:NAME" chosen before it),
# where the default target (the mean of all it connects to) would put it in the middle of a long
# wire. Each long wire is driven by a spare BUFx2 or INVx2.
# QN is the inverted state, as the SDFHx1 spare flop gives it. The nets named here were found by
# simulating release 1.2's final netlist against the RTL's signals (eco/README.rst, Taps); the
# equivalence proofs of the ECO netlist check every one of them.
base = "release 1.2, layout run 17"

# accumulator: any write hit of the four bank sets, inverted (nsw = !(sum_valid && |write_sets))
[[cell]]
name = "acc_write_01"
kind = "nand2"
inputs = { A = "net:net800", B = "net:u_acc.u_set_1._032_" }    # !write_hit[0], !write_hit[1]
[[cell]]
name = "acc_write_23"
kind = "nand2"
inputs = { A = "net:u_acc.u_set_2._032_", B = "net:u_acc.u_set_3._032_" }
[[cell]]
name = "acc_write_n"
kind = "nor2"
inputs = { A = "cell:acc_write_01", B = "cell:acc_write_23" }
[[cell]]
name = "acc_write_buf"
kind = "buf"
inputs = { A = "cell:acc_write_n" }
aim = ["cell:acc_write_n"]

# bank group 0: saturated <= sum_write && |sum_overflow[k][0], k = 0..5
[[cell]]
name = "g0_over_a"
kind = "nand3"
inputs = { A = "pin:u_acc.u_group[0].u_datapath.sum_overflow[0]$_DFF_P_/QN", B = "pin:u_acc.u_group[0].u_datapath.sum_overflow[2]$_DFF_P_/QN", C = "pin:u_acc.u_group[0].u_datapath.sum_overflow[4]$_DFF_P_/QN" }
[[cell]]
name = "g0_over_b"
kind = "nand3"
inputs = { A = "pin:u_acc.u_group[0].u_datapath.sum_overflow[6]$_DFF_P_/QN", B = "pin:u_acc.u_group[0].u_datapath.sum_overflow[8]$_DFF_P_/QN", C = "pin:u_acc.u_group[0].u_datapath.sum_overflow[10]$_DFF_P_/QN" }
[[cell]]
name = "g0_over_n"
kind = "nor2"
inputs = { A = "cell:g0_over_a", B = "cell:g0_over_b" }
[[cell]]
name = "g0_d"
kind = "nor2"
inputs = { A = "cell:acc_write_buf", B = "cell:g0_over_n" }
aim = ["cell:g0_over_n"]
[[cell]]
name = "g0_saturated"
kind = "sdfh"
register = "u_acc.u_group[0].u_datapath.saturated"
inputs = { D = "cell:g0_d" }
aim = ["cell:g0_d"]
[[cell]]
name = "g0_flag"
kind = "buf"
inputs = { A = "cell:g0_saturated" }
aim = ["cell:g0_saturated"]

# bank group 1: four parts
[[cell]]
name = "g1_over_a"
kind = "nand2"
inputs = { A = "pin:u_acc.u_group[1].u_datapath.sum_overflow[0]$_DFF_P_/QN", B = "pin:u_acc.u_group[1].u_datapath.sum_overflow[2]$_DFF_P_/QN" }
[[cell]]
name = "g1_over_b"
kind = "nand2"
inputs = { A = "pin:u_acc.u_group[1].u_datapath.sum_overflow[4]$_DFF_P_/QN", B = "pin:u_acc.u_group[1].u_datapath.sum_overflow[6]$_DFF_P_/QN" }
[[cell]]
name = "g1_over_n"
kind = "nor2"
inputs = { A = "cell:g1_over_a", B = "cell:g1_over_b" }
[[cell]]
name = "g1_d"
kind = "nor2"
inputs = { A = "cell:acc_write_buf", B = "cell:g1_over_n" }
aim = ["cell:g1_over_n"]
[[cell]]
name = "g1_saturated"
kind = "sdfh"
register = "u_acc.u_group[1].u_datapath.saturated"
inputs = { D = "cell:g1_d" }
aim = ["cell:g1_d"]
[[cell]]
name = "g1_flag"
kind = "buf"
inputs = { A = "cell:g1_saturated" }
aim = ["cell:g1_saturated"]

# bank group 2: six parts
[[cell]]
name = "g2_over_a"
kind = "nand3"
inputs = { A = "pin:u_acc.u_group[2].u_datapath.sum_overflow[0]$_DFF_P_/QN", B = "pin:u_acc.u_group[2].u_datapath.sum_overflow[2]$_DFF_P_/QN", C = "pin:u_acc.u_group[2].u_datapath.sum_overflow[4]$_DFF_P_/QN" }
[[cell]]
name = "g2_over_b"
kind = "nand3"
inputs = { A = "pin:u_acc.u_group[2].u_datapath.sum_overflow[6]$_DFF_P_/QN", B = "pin:u_acc.u_group[2].u_datapath.sum_overflow[8]$_DFF_P_/QN", C = "pin:u_acc.u_group[2].u_datapath.sum_overflow[10]$_DFF_P_/QN" }
[[cell]]
name = "g2_over_n"
kind = "nor2"
inputs = { A = "cell:g2_over_a", B = "cell:g2_over_b" }
[[cell]]
name = "g2_d"
kind = "nor2"
inputs = { A = "cell:acc_write_buf", B = "cell:g2_over_n" }
aim = ["cell:g2_over_n"]
[[cell]]
name = "g2_saturated"
kind = "sdfh"
register = "u_acc.u_group[2].u_datapath.saturated"
inputs = { D = "cell:g2_d" }
aim = ["cell:g2_d"]
[[cell]]
name = "g2_flag"
kind = "buf"
inputs = { A = "cell:g2_saturated" }
aim = ["cell:g2_saturated"]

# engine input scaling: saturated <= out_valid && (clip of I || clip of Q)
# u_xfe.u_points._0023_ and _0069_ are the positive clips of I and Q, _0026_ and _0072_ the
# negative clips of I and Q inverted.
[[cell]]
name = "xfe_clip_neg"
kind = "nand2"
inputs = { A = "net:u_xfe.u_points._0026_", B = "net:u_xfe.u_points._0072_" }
[[cell]]
name = "xfe_clip_n"
kind = "nor3"
inputs = { A = "net:u_xfe.u_points._0023_", B = "net:u_xfe.u_points._0069_", C = "cell:xfe_clip_neg" }
aim = ["cell:xfe_clip_neg"]
[[cell]]
name = "xfe_clip_buf"
kind = "buf"
inputs = { A = "cell:xfe_clip_n" }
aim = ["cell:xfe_clip_n"]
[[cell]]
name = "xfe_d"
kind = "nor2"
inputs = { A = "pin:u_xfe.u_scale.out_valid$_DFF_P_/QN", B = "cell:xfe_clip_buf" }
aim = ["inst:u_xfe.u_scale.out_valid$_DFF_P_"]
[[cell]]
name = "xfe_saturated"
kind = "sdfh"
register = "u_xfe.u_scale.saturated"
inputs = { D = "cell:xfe_d" }
aim = ["cell:xfe_d"]
# the engine's flag, true, driven towards the register unit
[[cell]]
name = "xfe_sat_event"
kind = "inv"
inputs = { A = "cell:xfe_saturated" }
aim = ["cell:xfe_saturated"]

# register unit: acc_sat <= !rst && (|group flags || (acc_sat && !(write_status && req_wdata[3])))
# net6958 is write_status, net8436 the core reset (an INVx4 output with one load, 2.5 um from the
# sticky bits). Every cell of the two sticky bits sits by the existing sticky bits.
[[cell]]
name = "acc_sat_event"
kind = "nand3"
inputs = { A = "cell:g0_flag", B = "cell:g1_flag", C = "cell:g2_flag" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "acc_sat_wdata"
kind = "inv"
inputs = { A = "pin:u_ring.u_core.req_wdata[3]$_DFFE_PP_/QN" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "acc_sat_keep"
kind = "aoi21"
inputs = { A1 = "cell:acc_sat_wdata", A2 = "net:net6958", B = "cell:acc_sat" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "acc_sat_next_n"
kind = "nor2"
inputs = { A = "cell:acc_sat_event", B = "cell:acc_sat_keep" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "acc_sat_d"
kind = "nor2"
inputs = { A = "net:net8436", B = "cell:acc_sat_next_n" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "acc_sat"
kind = "sdfh"
register = "u_regs.acc_sat"
inputs = { D = "cell:acc_sat_d" }
aim = ["inst:u_regs.col_err$_DFF_P_"]

# register unit: xfe_sat, the same with req_wdata[4] and the engine's flag
[[cell]]
name = "xfe_sat_wdata"
kind = "inv"
inputs = { A = "pin:u_ring.u_core.req_wdata[4]$_DFFE_PP_/QN" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "xfe_sat_keep"
kind = "aoi21"
inputs = { A1 = "cell:xfe_sat_wdata", A2 = "net:net6958", B = "cell:xfe_sat" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "xfe_sat_next_n"
kind = "nor2"
inputs = { A = "cell:xfe_sat_event", B = "cell:xfe_sat_keep" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "xfe_sat_d"
kind = "nor2"
inputs = { A = "net:net8436", B = "cell:xfe_sat_next_n" }
aim = ["inst:u_regs.col_err$_DFF_P_"]
[[cell]]
name = "xfe_sat"
kind = "sdfh"
register = "u_regs.xfe_sat"
inputs = { D = "cell:xfe_sat_d" }
aim = ["inst:u_regs.col_err$_DFF_P_"]

# read path: rsp_rdata[b] takes old_d || (req_valid && read of STATUS && bit), b = 3, 4, as
# NAND2(!old_d, !set). The old D net is late, bit 4's more than bit 3's, so it passes only an
# INVx2 and a NAND2, and bit 4 takes the spares nearest its register first.
# _0757_ is req_valid inverted; u_regs._0283_ is !(STATUS address && !req_write && no spectrum answer).
[[cell]]
name = "rdata4_old_n"
kind = "inv"
inputs = { A = "pin:u_regs.rsp_rdata[4]$_DFFE_PP_/D" }
[[cell]]
name = "rdata4_d"
kind = "nand2"
inputs = { A = "cell:rdata4_old_n", B = "cell:rdata4_set_n" }
drives = ["u_regs.rsp_rdata[4]$_DFFE_PP_/D"]
[[cell]]
name = "rdata3_old_n"
kind = "inv"
inputs = { A = "pin:u_regs.rsp_rdata[3]$_DFFE_PP_/D" }
[[cell]]
name = "rdata3_d"
kind = "nand2"
inputs = { A = "cell:rdata3_old_n", B = "cell:rdata3_set_n" }
drives = ["u_regs.rsp_rdata[3]$_DFFE_PP_/D"]
[[cell]]
name = "rdata4_set"
kind = "nor3"
inputs = { A = "pin:u_ring.u_core.req_valid$_DFF_P_/QN", B = "net:u_regs._0283_", C = "cell:xfe_sat" }
aim = ["inst:u_regs.rsp_rdata[4]$_DFFE_PP_"]
[[cell]]
name = "rdata4_set_n"
kind = "inv"
inputs = { A = "cell:rdata4_set" }
aim = ["inst:u_regs.rsp_rdata[4]$_DFFE_PP_"]
[[cell]]
name = "rdata3_set"
kind = "nor3"
inputs = { A = "pin:u_ring.u_core.req_valid$_DFF_P_/QN", B = "net:u_regs._0283_", C = "cell:acc_sat" }
aim = ["inst:u_regs.rsp_rdata[3]$_DFFE_PP_"]
[[cell]]
name = "rdata3_set_n"
kind = "inv"
inputs = { A = "cell:rdata3_set" }
aim = ["inst:u_regs.rsp_rdata[3]$_DFFE_PP_"]

# ID revision bit 0: the loads of the revision tie cell's net move behind a spare inverter, whose
# input stays on that tie cell. Bit 0 then reads 1 and still comes from u_revision[0]. (The spare
# TIEHI cells have no net in release 1.2, so taking one would add a cell to the netlist.)
[[cell]]
name = "revision_0"
kind = "inv"
inputs = { A = "pin:u_revision[0].u_tie.u_low.u_cell/L" }
moves_loads_of = "pin:u_revision[0].u_tie.u_low.u_cell/L"
