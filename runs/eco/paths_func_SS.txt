# written by scripts/eco_paths.tcl: func.sdc at SS, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1         180.2     213.3
acc_write_23     spare_55_nand2_0         168.8     223.1
acc_write_n      spare_55_nor2_1          168.8     213.3
acc_write_buf    spare_55_buf_0           168.8     213.3
g0_over_a        spare_47_nand3_0         348.2     158.8
g0_over_b        spare_40_nand3_0         316.4     153.5
g0_over_n        spare_16_nor2_1          316.4     153.5
g0_d             spare_16_nor2_0          168.8     153.5
g0_saturated     spare_16_sdfh_0          377.4      42.7
g0_flag          spare_16_buf_0           377.4     151.0
g1_over_a        spare_54_nand2_1         407.9     103.2
g1_over_b        spare_25_nand2_1         416.0     107.9
g1_over_n        spare_62_nor2_1          407.9     103.2
g1_d             spare_62_nor2_0          203.0     103.2
g1_saturated     spare_62_sdfh_0          381.0      42.6
g1_flag          spare_62_buf_0           381.0     182.1
g2_over_a        spare_22_nand3_0         339.9     169.8
g2_over_b        spare_34_nand3_0         449.2      92.4
g2_over_n        spare_34_nor2_0          339.9      92.4
g2_d             spare_34_nor2_1          222.1      92.4
g2_saturated     spare_34_sdfh_1          367.9      88.4
g2_flag          spare_34_buf_0           367.9     173.3
xfe_clip_neg     spare_49_nand2_0         146.2     200.2
xfe_clip_n       spare_49_nor3_0          141.0     186.0
xfe_clip_buf     spare_49_buf_0           141.0     186.0
xfe_d            spare_69_nor2_0          141.0      97.4
xfe_saturated    spare_69_sdfh_0          370.1      46.6
xfe_sat_event    spare_69_inv_0           370.1     157.0
acc_sat_event    spare_31_nand3_0         367.9     151.0
acc_sat_wdata    spare_31_inv_1           485.2     112.1
acc_sat_keep     spare_31_aoi21_0         130.1     112.1
acc_sat_next_n   spare_31_nor2_1          130.1     112.1
acc_sat_d        spare_31_nor2_0          130.1     112.1
acc_sat          spare_31_sdfh_1          457.5      69.9
xfe_sat_wdata    spare_31_inv_0           375.2     193.4
xfe_sat_keep     spare_76_aoi21_0          69.4     180.9
xfe_sat_next_n   spare_76_nor2_1           69.4     157.0
xfe_sat_d        spare_76_nor2_0           69.4     157.0
xfe_sat          spare_31_sdfh_0          402.4      76.3
rdata4_old_n     spare_14_inv_1            41.7     111.6
rdata4_d         spare_14_nand2_1          41.7     111.6
rdata3_old_n     spare_14_inv_0            53.7     107.6
rdata3_d         spare_14_nand2_0          53.7     107.6
rdata4_set       spare_14_nor3_0           96.3     140.0
rdata4_set_n     spare_71_inv_0            96.3     140.0
rdata3_set       spare_75_nor3_0          123.5     127.4
rdata3_set_n     spare_75_inv_0           123.5     127.4
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 41.7
FIGURE eco_hold_slack_ps 42.6
