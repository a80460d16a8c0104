# written by scripts/eco_paths.tcl: shift.sdc at FF, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1        4699.0     100.2
acc_write_23     spare_55_nand2_0        4692.4     104.9
acc_write_n      spare_55_nor2_1         4692.4     100.2
acc_write_buf    spare_55_buf_0          4692.4     100.2
g0_over_a        spare_47_nand3_0             -         -
g0_over_b        spare_40_nand3_0             -         -
g0_over_n        spare_16_nor2_1              -         -
g0_d             spare_16_nor2_0         4692.4     142.7
g0_saturated     spare_16_sdfh_0         4816.9      17.2
g0_flag          spare_16_buf_0          4816.9      66.3
g1_over_a        spare_54_nand2_1             -         -
g1_over_b        spare_25_nand2_1             -         -
g1_over_n        spare_62_nor2_1              -         -
g1_d             spare_62_nor2_0         4718.7     121.7
g1_saturated     spare_62_sdfh_0         4821.9      16.8
g1_flag          spare_62_buf_0          4821.9      82.9
g2_over_a        spare_22_nand3_0             -         -
g2_over_b        spare_34_nand3_0             -         -
g2_over_n        spare_34_nor2_0              -         -
g2_d             spare_34_nor2_1         4746.5     100.2
g2_saturated     spare_34_sdfh_1         4807.3      42.6
g2_flag          spare_34_buf_0          4807.3      80.5
xfe_clip_neg     spare_49_nand2_0             -         -
xfe_clip_n       spare_49_nor3_0              -         -
xfe_clip_buf     spare_49_buf_0               -         -
xfe_d            spare_69_nor2_0         4898.6      42.0
xfe_saturated    spare_69_sdfh_0         4827.4      18.7
xfe_sat_event    spare_69_inv_0          4827.4      75.7
acc_sat_event    spare_31_nand3_0        4807.3      66.3
acc_sat_wdata    spare_31_inv_1          4876.9      52.0
acc_sat_keep     spare_31_aoi21_0        4681.1      52.0
acc_sat_next_n   spare_31_nor2_1         4681.1      52.0
acc_sat_d        spare_31_nor2_0         4681.1      52.0
acc_sat          spare_31_sdfh_1         4865.6      29.8
xfe_sat_wdata    spare_31_inv_0          4826.5      96.4
xfe_sat_keep     spare_76_aoi21_0        4653.7      88.9
xfe_sat_next_n   spare_76_nor2_1         4653.7      75.7
xfe_sat_d        spare_76_nor2_0         4653.7      75.7
xfe_sat          spare_31_sdfh_0         4839.1      33.3
rdata4_old_n     spare_14_inv_1          4643.3      52.7
rdata4_d         spare_14_nand2_1        4643.3      52.7
rdata3_old_n     spare_14_inv_0          4645.9      51.5
rdata3_d         spare_14_nand2_0        4645.9      51.5
rdata4_set       spare_14_nor3_0         4670.0      65.0
rdata4_set_n     spare_71_inv_0          4670.0      65.0
rdata3_set       spare_75_nor3_0         4682.3      58.3
rdata3_set_n     spare_75_inv_0          4682.3      58.3
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 4643.3
FIGURE eco_hold_slack_ps 16.8
