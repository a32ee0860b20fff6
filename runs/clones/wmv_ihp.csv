register,fanout,copies,slack_before_ns,slack_after_ns
g_lane[0].u_lane.filter_left_t5[0]$_DFF_P_,60,1,0.301,0.410
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,62,1,0.413,0.489
u_fold_check.edge_y[1][7]$_DFF_P_,16,1,0.415,0.636
u_fold_check.edge_x[0][7]$_DFF_P_,19,1,0.474,0.462
u_fold_check.edge_y[2][3]$_DFF_P_,12,1,0.526,0.630
