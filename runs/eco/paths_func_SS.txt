# written by scripts/eco_paths.tcl: func.sdc at SS, through each spare in use; slack in ps
function         spare                    setup      hold
acc_write_01     spare_55_nand2_1         195.7     210.1
acc_write_23     spare_55_nand2_0         186.5     221.5
acc_write_n      spare_55_nor2_1          186.5     210.1
acc_write_buf    spare_55_buf_0           186.5     210.1
g0_over_a        spare_47_nand3_0         349.0     154.8
g0_over_b        spare_40_nand3_0         324.6     157.0
g0_over_n        spare_16_nor2_1          324.6     154.8
g0_d             spare_16_nor2_0          186.5     154.8
g0_saturated     spare_16_sdfh_0          368.1      42.8
g0_flag          spare_16_buf_0           368.1     161.4
g1_over_a        spare_54_nand2_1         406.9     104.2
g1_over_b        spare_25_nand2_1         414.3     110.1
g1_over_n        spare_62_nor2_1          406.9     104.2
g1_d             spare_62_nor2_0          219.3     104.2
g1_saturated     spare_62_sdfh_0          376.2      43.2
g1_flag          spare_62_buf_0           376.2     185.4
g2_over_a        spare_22_nand3_0         354.7     157.7
g2_over_b        spare_34_nand3_0         453.2      87.3
g2_over_n        spare_34_nor2_0          354.7      87.3
g2_d             spare_34_nor2_1          236.2      87.3
g2_saturated     spare_34_sdfh_1          296.7     108.8
g2_flag          spare_34_buf_0           296.7     244.5
xfe_clip_neg     spare_22_nand2_0         135.3     202.6
xfe_clip_n       spare_22_nor3_0          130.5     190.6
xfe_clip_buf     spare_22_buf_0           130.5     190.6
xfe_d            spare_69_nor2_0          130.5      66.5
xfe_saturated    spare_69_sdfh_0          350.8      47.1
xfe_sat_event    spare_69_inv_0           350.8     168.2
acc_sat_event    spare_31_nand3_0         296.7     161.4
acc_sat_wdata    spare_31_inv_1           485.3     111.4
acc_sat_keep     spare_31_aoi21_0         126.1     111.4
acc_sat_next_n   spare_31_nor2_1          126.1     111.4
acc_sat_d        spare_31_nor2_0          126.1     111.4
acc_sat          spare_31_sdfh_1          458.7      64.6
xfe_sat_wdata    spare_31_inv_0           375.3     192.6
xfe_sat_keep     spare_76_aoi21_0          70.7     178.2
xfe_sat_next_n   spare_76_nor2_1           70.7     168.2
xfe_sat_d        spare_76_nor2_0           70.7     168.2
xfe_sat          spare_31_sdfh_0          404.3      75.8
rdata4_old_n     spare_14_inv_1            23.8     103.8
rdata4_d         spare_14_nand2_1          23.8     103.8
rdata3_old_n     spare_14_inv_0            49.1     105.2
rdata3_d         spare_14_nand2_0          49.1     105.2
rdata4_set       spare_14_nor3_0           92.2     134.9
rdata4_set_n     spare_71_inv_0            92.2     134.9
rdata3_set       spare_75_nor3_0          107.9     128.1
rdata3_set_n     spare_75_inv_0           107.9     128.1
revision_0       spare_76_inv_1               -         -
FIGURE eco_setup_slack_ps 23.8
FIGURE eco_hold_slack_ps 42.8
