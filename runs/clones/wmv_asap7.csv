register,fanout,copies,slack_before_ns,slack_after_ns
g_lane[1].u_lane.filter_right_t5[1]$_DFF_P_,25,1,-0.016,0.065
g_lane[1].u_lane.filter_left_t5[2]$_DFF_P_,29,1,-0.014,0.063
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,61,1,-0.010,0.072
g_lane[1].u_lane.filter_right_t5[0]$_DFF_P_,48,1,-0.009,0.050
g_lane[1].u_lane.filter_bottom_t6[0]$_DFF_P_,22,1,0.008,0.050
u_fold_check.edge_y[1][11]$_DFF_P_,23,1,0.010,0.115
g_lane[0].u_lane.pos_t2[2]$_DFF_P_,28,1,0.014,0.036
u_record_intake.slot_vertex[16]$_DFF_P_,12,1,0.015,0.077
u_record_intake.slot_vertex[67]$_DFF_P_,14,1,0.015,0.069
u_record_intake.slot_vertex[69]$_DFF_P_,12,1,0.020,0.105
u_record_intake.slot_vertex[66]$_DFF_P_,14,1,0.020,0.072
g_lane[0].u_lane.filter_top_t6[0]$_DFF_P_,36,1,0.022,0.077
u_fold_check.edge_y[1][2]$_DFF_P_,24,1,0.027,0.059
u_record_intake.slot_vertex[90]$_DFF_P_,12,1,0.030,0.086
g_lane[0].u_lane.filter_right_t5[1]$_DFF_P_,26,1,0.034,0.085
g_lane[1].u_lane.filter_top_t6[0]$_DFF_P_,35,1,0.036,0.057
g_lane[0].u_lane.filter_left_t5[2]$_DFF_P_,32,1,0.036,0.075
g_lane[0].u_lane.filter_right_t5[0]$_DFF_P_,50,1,0.038,0.077
u_fold_check.edge_y[3][11]$_DFF_P_,26,1,0.039,0.094
g_lane[0].u_lane.filter_left_t5[1]$_DFF_P_,19,1,0.040,0.066
u_record_intake.slot_vertex[115]$_DFF_P_,12,1,0.042,0.074
u_fold_check.edge_x[1][9]$_DFF_P_,14,1,0.045,0.072
u_fold_check.edge_x[1][7]$_DFF_P_,24,1,0.045,0.057
u_fold_check.edge_y[1][4]$_DFF_P_,14,1,0.046,0.093
u_fold_check.edge_y[1][1]$_DFF_P_,22,1,0.046,0.075
