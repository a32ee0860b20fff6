register,fanout,copies,slack_before_ns,slack_after_ns
g_lane[1].u_lane.filter_right_t5[1]$_DFF_P_,73,2,-0.016,0.069
g_lane[1].u_lane.filter_left_t5[3]$_DFF_P_,14,1,-0.016,0.087
g_lane[1].u_lane.filter_left_t5[1]$_DFF_P_,29,1,-0.014,0.053
g_lane[1].u_lane.filter_left_t5[2]$_DFF_P_,58,1,-0.014,0.060
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,66,2,-0.010,0.099
g_lane[1].u_lane.filter_right_t5[0]$_DFF_P_,49,1,-0.009,0.077
u_fold_check.edge_y[1][6]$_DFF_P_,38,1,-0.002,0.062
u_record_intake.slot_vertex[49]$_DFF_P_,19,1,0.004,0.065
u_record_intake.slot_vertex[108]$_DFF_P_,18,1,0.005,0.081
u_record_intake.slot_vertex[12]$_DFF_P_,19,1,0.007,0.122
g_lane[1].u_lane.filter_bottom_t6[0]$_DFF_P_,28,1,0.008,0.043
u_record_intake.slot_vertex[75]$_DFF_P_,17,1,0.008,0.093
u_record_intake.slot_vertex[18]$_DFF_P_,22,1,0.009,0.118
u_fold_check.edge_y[1][11]$_DFF_P_,50,1,0.010,0.083
u_record_intake.slot_vertex[65]$_DFF_P_,17,1,0.010,0.078
g_lane[1].u_lane.filter_top_t6[2]$_DFF_P_,16,1,0.010,0.044
u_record_intake.slot_vertex[111]$_DFF_P_,17,1,0.011,0.120
g_lane[1].u_lane.filter_right_t5[2]$_DFF_P_,12,1,0.012,0.082
u_fold_check.edge_y[1][7]$_DFF_P_,40,1,0.012,0.092
u_record_intake.slot_vertex[104]$_DFF_P_,17,1,0.013,0.077
u_record_intake.slot_vertex[76]$_DFF_P_,20,1,0.013,0.091
g_lane[0].u_lane.pos_t2[2]$_DFF_P_,62,1,0.014,0.042
u_record_intake.slot_vertex[3]$_DFF_P_,18,1,0.014,0.069
u_record_intake.slot_vertex[16]$_DFF_P_,22,1,0.015,0.087
u_record_intake.slot_vertex[67]$_DFF_P_,17,1,0.015,0.071
u_record_intake.slot_vertex[125]$_DFF_P_,16,1,0.016,0.102
u_record_intake.slot_vertex[70]$_DFF_P_,16,1,0.016,0.101
u_record_intake.slot_vertex[113]$_DFF_P_,17,1,0.016,0.086
u_record_intake.slot_vertex[114]$_DFF_P_,19,1,0.017,0.092
u_record_intake.slot_vertex[58]$_DFF_P_,16,1,0.017,0.095
u_record_intake.slot_vertex[112]$_DFF_P_,18,1,0.017,0.044
u_record_intake.slot_vertex[61]$_DFF_P_,16,1,0.018,0.123
g_lane[0].u_lane.filter_left_t5[3]$_DFF_P_,14,1,0.018,0.120
u_record_intake.slot_vertex[30]$_DFF_P_,17,1,0.019,0.109
g_lane[1].u_lane.filter_bottom_t6[1]$_DFF_P_,34,1,0.019,0.051
u_record_intake.slot_vertex[54]$_DFF_P_,16,1,0.019,0.127
u_record_intake.slot_vertex[109]$_DFF_P_,17,1,0.020,0.099
u_record_intake.slot_vertex[69]$_DFF_P_,17,1,0.020,0.131
u_record_intake.slot_vertex[66]$_DFF_P_,20,1,0.020,0.093
u_record_intake.slot_vertex[82]$_DFF_P_,22,1,0.021,0.066
u_record_intake.slot_vertex[17]$_DFF_P_,19,1,0.022,0.114
u_record_intake.slot_vertex[71]$_DFF_P_,16,1,0.022,0.085
g_lane[0].u_lane.filter_top_t6[0]$_DFF_P_,39,1,0.022,0.087
u_record_intake.slot_vertex[28]$_DFF_P_,20,1,0.023,0.094
u_record_intake.slot_vertex[48]$_DFF_P_,19,1,0.023,0.088
g_lane[0].u_lane.pos_t2[0]$_DFF_P_,238,3,0.024,0.032
u_record_intake.slot_vertex[63]$_DFF_P_,17,1,0.024,0.078
u_record_intake.slot_vertex[27]$_DFF_P_,19,1,0.024,0.113
u_record_intake.slot_vertex[123]$_DFF_P_,16,1,0.024,0.085
u_record_intake.slot_vertex[86]$_DFF_P_,15,1,0.025,0.116
u_record_intake.slot_vertex[98]$_DFF_P_,20,1,0.025,0.094
u_record_intake.slot_vertex[127]$_DFF_P_,17,1,0.026,0.114
g_lane[1].u_lane.pos_t2[2]$_DFF_P_,62,1,0.026,0.073
u_record_intake.slot_vertex[77]$_DFF_P_,19,1,0.026,0.086
u_record_intake.slot_vertex[19]$_DFF_P_,17,1,0.027,0.059
u_record_intake.slot_vertex[110]$_DFF_P_,16,1,0.027,0.105
u_fold_check.edge_y[1][2]$_DFF_P_,45,1,0.027,0.073
u_record_intake.slot_vertex[14]$_DFF_P_,16,1,0.028,0.118
u_record_intake.slot_vertex[43]$_DFF_P_,16,1,0.028,0.102
u_record_intake.slot_vertex[64]$_DFF_P_,21,1,0.028,0.097
u_fold_check.edge_y[0][11]$_DFF_P_,57,1,0.028,0.052
u_record_intake.slot_vertex[78]$_DFF_P_,17,1,0.029,0.087
u_record_intake.slot_vertex[22]$_DFF_P_,17,1,0.029,0.096
u_record_intake.slot_vertex[80]$_DFF_P_,21,1,0.029,0.048
u_record_intake.slot_vertex[44]$_DFF_P_,18,1,0.029,0.110
u_record_intake.slot_vertex[90]$_DFF_P_,16,1,0.030,0.090
u_record_intake.slot_vertex[99]$_DFF_P_,14,1,0.030,0.080
u_record_intake.slot_vertex[62]$_DFF_P_,16,1,0.030,0.124
u_record_intake.slot_vertex[106]$_DFF_P_,17,1,0.030,0.095
u_record_intake.slot_vertex[81]$_DFF_P_,16,1,0.031,0.075
u_record_intake.slot_vertex[105]$_DFF_P_,17,1,0.032,0.093
u_record_intake.slot_vertex[73]$_DFF_P_,16,1,0.032,0.070
u_record_intake.slot_vertex[100]$_DFF_P_,19,1,0.033,0.129
u_record_intake.slot_vertex[56]$_DFF_P_,19,1,0.034,0.121
u_record_intake.slot_vertex[23]$_DFF_P_,19,1,0.034,0.097
u_record_intake.slot_vertex[31]$_DFF_P_,16,1,0.034,0.101
g_lane[0].u_lane.filter_right_t5[1]$_DFF_P_,69,2,0.034,0.121
g_lane[1].u_lane.pos_t2[0]$_DFF_P_,248,3,0.035,0.051
g_lane[1].u_lane.filter_top_t6[0]$_DFF_P_,39,1,0.036,0.077
u_record_intake.slot_vertex[74]$_DFF_P_,17,1,0.036,0.053
g_lane[0].u_lane.filter_left_t5[2]$_DFF_P_,65,2,0.036,0.101
u_record_intake.slot_vertex[101]$_DFF_P_,15,1,0.036,0.123
u_record_intake.slot_vertex[93]$_DFF_P_,16,1,0.037,0.113
g_lane[0].u_lane.filter_right_t5[0]$_DFF_P_,51,1,0.038,0.111
u_record_intake.slot_vertex[50]$_DFF_P_,20,1,0.038,0.090
u_record_intake.slot_vertex[79]$_DFF_P_,17,1,0.038,0.132
u_record_intake.slot_vertex[6]$_DFF_P_,18,1,0.038,0.097
u_fold_check.edge_y[3][11]$_DFF_P_,56,1,0.039,0.080
u_record_intake.slot_vertex[57]$_DFF_P_,18,1,0.040,0.070
u_record_intake.slot_vertex[20]$_DFF_P_,22,1,0.040,0.092
g_lane[0].u_lane.filter_left_t5[1]$_DFF_P_,33,1,0.040,0.105
u_record_intake.slot_vertex[97]$_DFF_P_,18,1,0.041,0.089
u_record_intake.slot_vertex[33]$_DFF_P_,19,1,0.041,0.085
u_record_intake.slot_vertex[94]$_DFF_P_,16,1,0.042,0.060
u_record_intake.slot_vertex[51]$_DFF_P_,17,1,0.042,0.115
u_record_intake.slot_vertex[115]$_DFF_P_,16,1,0.042,0.074
u_fold_check.edge_x[0][11]$_DFF_P_,56,1,0.043,0.092
u_record_intake.slot_vertex[124]$_DFF_P_,18,1,0.043,0.070
u_record_intake.slot_vertex[83]$_DFF_P_,16,1,0.043,0.086
u_record_intake.slot_vertex[55]$_DFF_P_,19,1,0.044,0.115
u_record_intake.slot_vertex[121]$_DFF_P_,17,1,0.044,0.081
u_record_intake.slot_vertex[52]$_DFF_P_,21,1,0.044,0.118
u_record_intake.slot_vertex[118]$_DFF_P_,17,1,0.045,0.085
u_record_intake.slot_vertex[60]$_DFF_P_,18,1,0.045,0.117
u_record_intake.slot_vertex[1]$_DFF_P_,18,1,0.045,0.089
u_fold_check.edge_x[1][9]$_DFF_P_,30,1,0.045,0.111
u_fold_check.edge_x[1][7]$_DFF_P_,40,1,0.045,0.097
u_fold_check.edge_y[1][4]$_DFF_P_,34,1,0.046,0.084
u_record_intake.slot_vertex[38]$_DFF_P_,21,1,0.046,0.086
u_fold_check.edge_y[1][1]$_DFF_P_,45,1,0.046,0.093
u_record_intake.slot_vertex[11]$_DFF_P_,19,1,0.047,0.109
