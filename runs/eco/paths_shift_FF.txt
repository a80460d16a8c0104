# written by scripts/eco_paths.tcl: shift.sdc at FF, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1        4707.2     101.2
acc_write_23     spare_55_nand2_0        4702.1     105.9
acc_write_n      spare_55_nor2_1         4702.1     101.2
acc_write_buf    spare_55_buf_0          4702.1     101.2
g0_over_a        spare_47_nand3_0             -         -
g0_over_b        spare_40_nand3_0             -         -
g0_over_n        spare_16_nor2_1              -         -
g0_d             spare_16_nor2_0         4702.1     140.5
g0_saturated     spare_16_sdfh_0         4813.5      17.3
g0_flag          spare_16_buf_0          4813.5      70.2
g1_over_a        spare_54_nand2_1             -         -
g1_over_b        spare_25_nand2_1             -         -
g1_over_n        spare_62_nor2_1              -         -
g1_d             spare_62_nor2_0         4726.8     120.9
g1_saturated     spare_62_sdfh_0         4817.8      17.3
g1_flag          spare_62_buf_0          4817.8      85.9
g2_over_a        spare_22_nand3_0             -         -
g2_over_b        spare_34_nand3_0             -         -
g2_over_n        spare_34_nor2_0              -         -
g2_d             spare_34_nor2_1         4752.5     101.2
g2_saturated     spare_34_sdfh_1         4772.3      53.3
g2_flag          spare_34_buf_0          4772.3     110.5
xfe_clip_neg     spare_22_nand2_0             -         -
xfe_clip_n       spare_22_nor3_0              -         -
xfe_clip_buf     spare_22_buf_0               -         -
xfe_d            spare_69_nor2_0         4912.7      28.6
xfe_saturated    spare_69_sdfh_0         4817.5      18.9
xfe_sat_event    spare_69_inv_0          4817.5      82.5
acc_sat_event    spare_31_nand3_0        4772.3      70.2
acc_sat_wdata    spare_31_inv_1          4876.9      51.6
acc_sat_keep     spare_31_aoi21_0        4679.7      51.6
acc_sat_next_n   spare_31_nor2_1         4679.7      51.6
acc_sat_d        spare_31_nor2_0         4679.7      51.6
acc_sat          spare_31_sdfh_1         4865.7      27.1
xfe_sat_wdata    spare_31_inv_0          4826.3      95.5
xfe_sat_keep     spare_76_aoi21_0        4653.4      87.2
xfe_sat_next_n   spare_76_nor2_1         4653.4      82.5
xfe_sat_d        spare_76_nor2_0         4653.4      82.5
xfe_sat          spare_31_sdfh_0         4839.7      32.9
rdata4_old_n     spare_14_inv_1          4632.3      47.4
rdata4_d         spare_14_nand2_1        4632.3      47.4
rdata3_old_n     spare_14_inv_0          4640.5      50.3
rdata3_d         spare_14_nand2_0        4640.5      50.3
rdata4_set       spare_14_nor3_0         4666.3      62.3
rdata4_set_n     spare_71_inv_0          4666.3      62.3
rdata3_set       spare_75_nor3_0         4673.2      58.8
rdata3_set_n     spare_75_inv_0          4673.2      58.8
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 4632.3
FIGURE eco_hold_slack_ps 17.3
