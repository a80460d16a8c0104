FIGURE correlation_registers 3801
FIGURE correlation_register_max_loads 24
FIGURE correlation_registers_over_limit 0
LOADS u_corr.u_lane[3].u_lane.x_i[0]$_DFF_P_ 24
LOADS u_corr.u_lane[2].u_lane.x_i[1]$_DFF_P_ 23
LOADS u_corr.u_lane[1].u_lane.x_i[12]$_DFF_P_ 20
LOADS u_corr.u_lane[3].u_lane.x_i[15]$_DFF_P_ 20
LOADS u_corr.u_lane[3].u_lane.x_q[15]$_DFF_P_ 20
LOADS u_corr.u_lane[6].u_lane.s_q[3]$_DFF_P_ 20
LOADS u_corr.u_lane[6].u_lane.x_i[10]$_DFF_P_ 20
LOADS u_corr.u_lane[6].u_lane.x_q[15]$_DFF_P_ 20
LOADS u_corr.u_lane[6].u_lane.x_q[4]$_DFF_P_ 20
LOADS u_corr.u_lane[7].u_lane.x_q[5]$_DFF_P_ 20
PASS register_fanout most loads 24 at u_corr.u_lane[3].u_lane.x_i[0]$_DFF_P_, 24 at most, 0 over
