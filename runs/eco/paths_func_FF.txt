# written by scripts/eco_paths.tcl: func.sdc at FF, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1         416.2     101.2
acc_write_23     spare_55_nand2_0         411.1     105.9
acc_write_n      spare_55_nor2_1          411.1     101.2
acc_write_buf    spare_55_buf_0           411.1     101.2
g0_over_a        spare_47_nand3_0         510.5      74.2
g0_over_b        spare_40_nand3_0         492.7      78.2
g0_over_n        spare_16_nor2_1          492.7      74.2
g0_d             spare_16_nor2_0          411.1      74.2
g0_saturated     spare_16_sdfh_0          522.5      17.3
g0_flag          spare_16_buf_0           522.5      70.2
g1_over_a        spare_54_nand2_1         543.1      48.5
g1_over_b        spare_25_nand2_1         544.6      48.5
g1_over_n        spare_62_nor2_1          543.1      48.5
g1_d             spare_62_nor2_0          435.8      48.5
g1_saturated     spare_62_sdfh_0          526.8      17.3
g1_flag          spare_62_buf_0           526.8      85.9
g2_over_a        spare_22_nand3_0         521.4      74.4
g2_over_b        spare_34_nand3_0         568.6      38.0
g2_over_n        spare_34_nor2_0          521.4      38.0
g2_d             spare_34_nor2_1          461.5      38.0
g2_saturated     spare_34_sdfh_1          481.3      53.3
g2_flag          spare_34_buf_0           481.3     110.5
xfe_clip_neg     spare_22_nand2_0         400.2      96.6
xfe_clip_n       spare_22_nor3_0          394.4      91.7
xfe_clip_buf     spare_22_buf_0           394.4      91.7
xfe_d            spare_69_nor2_0          394.4      28.6
xfe_saturated    spare_69_sdfh_0          526.5      18.9
xfe_sat_event    spare_69_inv_0           526.5      82.5
acc_sat_event    spare_31_nand3_0         481.3      70.2
acc_sat_wdata    spare_31_inv_1           585.9      51.6
acc_sat_keep     spare_31_aoi21_0         388.7      51.6
acc_sat_next_n   spare_31_nor2_1          388.7      51.6
acc_sat_d        spare_31_nor2_0          388.7      51.6
acc_sat          spare_31_sdfh_1          574.7      27.1
xfe_sat_wdata    spare_31_inv_0           535.3      95.5
xfe_sat_keep     spare_76_aoi21_0         362.4      87.2
xfe_sat_next_n   spare_76_nor2_1          362.4      82.5
xfe_sat_d        spare_76_nor2_0          362.4      82.5
xfe_sat          spare_31_sdfh_0          548.7      32.9
rdata4_old_n     spare_14_inv_1           341.3      47.4
rdata4_d         spare_14_nand2_1         341.3      47.4
rdata3_old_n     spare_14_inv_0           349.5      50.3
rdata3_d         spare_14_nand2_0         349.5      50.3
rdata4_set       spare_14_nor3_0          375.3      62.3
rdata4_set_n     spare_71_inv_0           375.3      62.3
rdata3_set       spare_75_nor3_0          382.2      58.8
rdata3_set_n     spare_75_inv_0           382.2      58.8
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 341.3
FIGURE eco_hold_slack_ps 17.3
