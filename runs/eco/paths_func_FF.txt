# written by scripts/eco_paths.tcl: func.sdc at FF, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1         408.0     100.2
acc_write_23     spare_55_nand2_0         401.4     104.9
acc_write_n      spare_55_nor2_1          401.4     100.2
acc_write_buf    spare_55_buf_0           401.4     100.2
g0_over_a        spare_47_nand3_0         508.6      75.9
g0_over_b        spare_40_nand3_0         489.1      77.0
g0_over_n        spare_16_nor2_1          489.1      75.9
g0_d             spare_16_nor2_0          401.4      75.9
g0_saturated     spare_16_sdfh_0          525.9      17.2
g0_flag          spare_16_buf_0           525.9      66.3
g1_over_a        spare_54_nand2_1         543.1      48.3
g1_over_b        spare_25_nand2_1         545.4      47.1
g1_over_n        spare_62_nor2_1          543.1      47.1
g1_d             spare_62_nor2_0          427.7      47.1
g1_saturated     spare_62_sdfh_0          530.9      16.8
g1_flag          spare_62_buf_0           530.9      82.9
g2_over_a        spare_22_nand3_0         514.2      80.7
g2_over_b        spare_34_nand3_0         565.7      40.8
g2_over_n        spare_34_nor2_0          514.2      40.8
g2_d             spare_34_nor2_1          455.5      40.8
g2_saturated     spare_34_sdfh_1          516.3      42.6
g2_flag          spare_34_buf_0           516.3      80.5
xfe_clip_neg     spare_49_nand2_0         404.0      94.5
xfe_clip_n       spare_49_nor3_0          398.9      88.8
xfe_clip_buf     spare_49_buf_0           398.9      88.8
xfe_d            spare_69_nor2_0          398.9      42.0
xfe_saturated    spare_69_sdfh_0          536.4      18.7
xfe_sat_event    spare_69_inv_0           536.4      75.7
acc_sat_event    spare_31_nand3_0         516.3      66.3
acc_sat_wdata    spare_31_inv_1           585.9      52.0
acc_sat_keep     spare_31_aoi21_0         390.1      52.0
acc_sat_next_n   spare_31_nor2_1          390.1      52.0
acc_sat_d        spare_31_nor2_0          390.1      52.0
acc_sat          spare_31_sdfh_1          574.6      29.8
xfe_sat_wdata    spare_31_inv_0           535.5      96.4
xfe_sat_keep     spare_76_aoi21_0         362.7      88.9
xfe_sat_next_n   spare_76_nor2_1          362.7      75.7
xfe_sat_d        spare_76_nor2_0          362.7      75.7
xfe_sat          spare_31_sdfh_0          548.1      33.3
rdata4_old_n     spare_14_inv_1           352.3      52.7
rdata4_d         spare_14_nand2_1         352.3      52.7
rdata3_old_n     spare_14_inv_0           354.9      51.5
rdata3_d         spare_14_nand2_0         354.9      51.5
rdata4_set       spare_14_nor3_0          379.0      65.0
rdata4_set_n     spare_71_inv_0           379.0      65.0
rdata3_set       spare_75_nor3_0          391.3      58.3
rdata3_set_n     spare_75_inv_0           391.3      58.3
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 352.3
FIGURE eco_hold_slack_ps 16.8
