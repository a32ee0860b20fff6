register,fanout,copies,slack_before_ns,slack_after_ns
g_lane[1].u_lane.filter_right_t5[0]$_DFF_P_,17,1,-0.002,0.050
u_record_intake.slot_vertex[96]$_DFF_P_,21,1,-0.001,0.051
g_lane[1].u_lane.filter_bottom_t6[1]$_DFF_P_,20,1,0.002,0.037
g_lane[0].u_lane.filter_left_t5[0]$_DFF_P_,66,2,0.005,0.039
g_lane[0].u_lane.pos_t2[0]$_DFF_P_,255,3,0.006,0.036
u_record_intake.slot_vertex[64]$_DFF_P_,21,1,0.006,0.057
u_record_intake.slot_vertex[62]$_DFF_P_,16,1,0.008,0.078
u_fold_check.edge_y[2][0]$_DFF_P_,33,1,0.008,0.060
u_fold_check.edge_y[3][0]$_DFF_P_,28,1,0.009,0.039
u_record_intake.slot_vertex[20]$_DFF_P_,20,1,0.009,0.042
u_record_intake.slot_vertex[48]$_DFF_P_,22,1,0.010,0.044
g_lane[0].u_lane.filter_right_t5[1]$_DFF_P_,37,1,0.010,0.039
u_record_intake.slot_vertex[18]$_DFF_P_,16,1,0.011,0.066
u_record_intake.slot_vertex[51]$_DFF_P_,16,1,0.011,0.044
g_lane[1].u_lane.filter_right_t5[1]$_DFF_P_,34,1,0.011,0.071
u_record_intake.slot_vertex[27]$_DFF_P_,19,1,0.012,0.063
u_record_intake.slot_vertex[63]$_DFF_P_,20,1,0.012,0.071
g_lane[1].u_lane.pos_t3[4]$_DFF_P_,125,3,0.013,0.039
g_lane[1].u_lane.pos_t2[0]$_DFF_P_,263,3,0.014,0.030
u_record_intake.slot_vertex[60]$_DFF_P_,17,1,0.014,0.067
g_lane[0].u_lane.pos_t2[2]$_DFF_P_,76,2,0.015,0.053
u_record_intake.slot_vertex[3]$_DFF_P_,17,1,0.015,0.077
u_record_intake.slot_vertex[19]$_DFF_P_,16,1,0.015,0.043
u_record_intake.slot_vertex[94]$_DFF_P_,20,1,0.017,0.097
u_record_intake.slot_vertex[55]$_DFF_P_,17,1,0.017,0.089
g_lane[0].u_lane.filter_left_t5[2]$_DFF_P_,80,2,0.017,0.034
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,66,2,0.018,0.044
u_fold_check.edge_y[2][2]$_DFF_P_,38,1,0.018,0.071
u_record_intake.slot_vertex[53]$_DFF_P_,16,1,0.018,0.051
u_fold_check.edge_y[1][11]$_DFF_P_,49,1,0.019,0.031
u_record_intake.slot_vertex[29]$_DFF_P_,19,1,0.020,0.067
u_record_intake.slot_vertex[0]$_DFF_P_,21,1,0.020,0.084
u_record_intake.slot_vertex[47]$_DFF_P_,18,1,0.022,0.096
u_record_intake.slot_vertex[40]$_DFF_P_,16,1,0.023,0.101
u_record_intake.slot_vertex[35]$_DFF_P_,16,1,0.024,0.072
u_record_intake.slot_vertex[115]$_DFF_P_,18,1,0.026,0.050
u_record_intake.slot_vertex[4]$_DFF_P_,20,1,0.027,0.064
u_record_intake.slot_vertex[52]$_DFF_P_,20,1,0.027,0.041
u_record_intake.slot_vertex[10]$_DFF_P_,17,1,0.027,0.100
u_record_intake.slot_vertex[66]$_DFF_P_,17,1,0.027,0.088
u_record_intake.slot_vertex[28]$_DFF_P_,17,1,0.028,0.069
u_record_intake.slot_vertex[61]$_DFF_P_,18,1,0.028,0.073
u_record_intake.slot_vertex[31]$_DFF_P_,16,1,0.028,0.078
u_record_intake.slot_vertex[124]$_DFF_P_,18,1,0.029,0.081
u_record_intake.slot_vertex[113]$_DFF_P_,16,1,0.029,0.077
u_record_intake.slot_vertex[22]$_DFF_P_,17,1,0.029,0.089
u_record_intake.slot_vertex[36]$_DFF_P_,19,1,0.029,0.063
u_record_intake.slot_vertex[114]$_DFF_P_,18,1,0.030,0.091
u_record_intake.slot_vertex[67]$_DFF_P_,17,1,0.031,0.074
u_record_intake.slot_vertex[21]$_DFF_P_,17,1,0.031,0.055
u_record_intake.slot_vertex[119]$_DFF_P_,17,1,0.032,0.102
u_record_intake.slot_vertex[83]$_DFF_P_,18,1,0.032,0.050
u_record_intake.slot_vertex[100]$_DFF_P_,22,1,0.033,0.051
u_record_intake.slot_vertex[58]$_DFF_P_,17,1,0.033,0.068
u_record_intake.slot_vertex[16]$_DFF_P_,21,1,0.033,0.047
u_record_intake.slot_vertex[99]$_DFF_P_,17,1,0.033,0.074
u_record_intake.slot_vertex[6]$_DFF_P_,18,1,0.034,0.122
u_record_intake.slot_vertex[69]$_DFF_P_,18,1,0.034,0.048
u_record_intake.slot_vertex[112]$_DFF_P_,21,1,0.035,0.049
u_record_intake.slot_vertex[50]$_DFF_P_,16,1,0.035,0.068
u_record_intake.slot_vertex[87]$_DFF_P_,18,1,0.035,0.099
u_record_intake.slot_vertex[59]$_DFF_P_,17,1,0.036,0.058
u_record_intake.slot_vertex[86]$_DFF_P_,18,1,0.037,0.128
u_record_intake.slot_vertex[17]$_DFF_P_,17,1,0.037,0.067
u_record_intake.slot_vertex[41]$_DFF_P_,17,1,0.037,0.085
u_record_intake.slot_vertex[117]$_DFF_P_,18,1,0.038,0.075
u_record_intake.slot_vertex[101]$_DFF_P_,19,1,0.038,0.047
u_record_intake.slot_vertex[32]$_DFF_P_,20,1,0.039,0.086
u_record_intake.slot_vertex[107]$_DFF_P_,19,1,0.039,0.096
u_record_intake.slot_vertex[97]$_DFF_P_,16,1,0.041,0.097
u_record_intake.slot_vertex[56]$_DFF_P_,16,1,0.041,0.081
u_fold_check.edge_x[0][7]$_DFF_P_,42,1,0.041,0.048
u_record_intake.record_vertex_r1[32]$_DFF_P_,14,1,0.041,0.070
u_record_intake.slot_vertex[49]$_DFF_P_,17,1,0.041,0.071
u_record_intake.slot_vertex[43]$_DFF_P_,17,1,0.041,0.084
u_record_intake.slot_vertex[46]$_DFF_P_,17,1,0.042,0.097
u_record_intake.slot_vertex[80]$_DFF_P_,20,1,0.042,0.045
