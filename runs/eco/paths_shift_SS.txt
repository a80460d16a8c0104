# written by scripts/eco_paths.tcl: shift.sdc at SS, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1        4486.7     210.1
acc_write_23     spare_55_nand2_0        4477.5     221.5
acc_write_n      spare_55_nor2_1         4477.5     210.1
acc_write_buf    spare_55_buf_0          4477.5     210.1
g0_over_a        spare_47_nand3_0             -         -
g0_over_b        spare_40_nand3_0             -         -
g0_over_n        spare_16_nor2_1              -         -
g0_d             spare_16_nor2_0         4477.5     243.5
g0_saturated     spare_16_sdfh_0         4659.1      42.8
g0_flag          spare_16_buf_0          4659.1     161.4
g1_over_a        spare_54_nand2_1             -         -
g1_over_b        spare_25_nand2_1             -         -
g1_over_n        spare_62_nor2_1              -         -
g1_d             spare_62_nor2_0         4510.3     218.6
g1_saturated     spare_62_sdfh_0         4667.2      43.2
g1_flag          spare_62_buf_0          4667.2     185.4
g2_over_a        spare_22_nand3_0             -         -
g2_over_b        spare_34_nand3_0             -         -
g2_over_n        spare_34_nor2_0              -         -
g2_d             spare_34_nor2_1         4527.2     210.1
g2_saturated     spare_34_sdfh_1         4587.7     108.8
g2_flag          spare_34_buf_0          4587.7     244.5
xfe_clip_neg     spare_22_nand2_0             -         -
xfe_clip_n       spare_22_nor3_0              -         -
xfe_clip_buf     spare_22_buf_0               -         -
xfe_d            spare_69_nor2_0         4843.5      66.5
xfe_saturated    spare_69_sdfh_0         4641.8      47.1
xfe_sat_event    spare_69_inv_0          4641.8     168.2
acc_sat_event    spare_31_nand3_0        4587.7     161.4
acc_sat_wdata    spare_31_inv_1          4776.3     111.4
acc_sat_keep     spare_31_aoi21_0        4417.1     111.4
acc_sat_next_n   spare_31_nor2_1         4417.1     111.4
acc_sat_d        spare_31_nor2_0         4417.1     111.4
acc_sat          spare_31_sdfh_1         4749.7      64.6
xfe_sat_wdata    spare_31_inv_0          4666.3     192.6
xfe_sat_keep     spare_76_aoi21_0        4361.7     178.2
xfe_sat_next_n   spare_76_nor2_1         4361.7     168.2
xfe_sat_d        spare_76_nor2_0         4361.7     168.2
xfe_sat          spare_31_sdfh_0         4695.3      75.8
rdata4_old_n     spare_14_inv_1          4314.8     103.8
rdata4_d         spare_14_nand2_1        4314.8     103.8
rdata3_old_n     spare_14_inv_0          4340.1     105.2
rdata3_d         spare_14_nand2_0        4340.1     105.2
rdata4_set       spare_14_nor3_0         4383.2     134.9
rdata4_set_n     spare_71_inv_0          4383.2     134.9
rdata3_set       spare_75_nor3_0         4398.9     128.1
rdata3_set_n     spare_75_inv_0          4398.9     128.1
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 4314.8
FIGURE eco_hold_slack_ps 42.8
