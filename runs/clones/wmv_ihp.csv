register,fanout,copies,slack_before_ns,slack_after_ns
g_lane[0].u_lane.pos_t2[0]$_DFF_P_,242,3,0.276,0.625
u_record_intake.slot_vertex[113]$_DFF_P_,15,1,0.288,0.938
u_record_intake.slot_vertex[112]$_DFF_P_,13,1,0.296,0.693
g_lane[0].u_lane.filter_left_t5[0]$_DFF_P_,60,1,0.301,0.621
u_fold_check.edge_y[1][11]$_DFF_P_,43,1,0.302,0.959
g_lane[1].u_lane.filter_bottom_t6[1]$_DFF_P_,19,1,0.307,0.568
u_record_intake.slot_vertex[81]$_DFF_P_,15,1,0.317,0.924
g_lane[1].u_lane.filter_right_t5[1]$_DFF_P_,31,1,0.318,0.531
g_lane[0].u_lane.filter_right_t5[1]$_DFF_P_,31,1,0.323,0.521
g_lane[1].u_lane.filter_left_t5[2]$_DFF_P_,22,1,0.325,0.528
g_lane[0].u_lane.pos_t3[4]$_DFF_P_,160,3,0.337,0.516
u_record_intake.slot_vertex[19]$_DFF_P_,14,1,0.356,1.198
u_fold_check.edge_x[0][9]$_DFF_P_,22,1,0.360,0.639
g_lane[1].u_lane.pos_t3[4]$_DFF_P_,158,3,0.365,0.642
u_record_intake.slot_vertex[64]$_DFF_P_,15,1,0.381,0.675
g_lane[1].u_lane.pos_t2[0]$_DFF_P_,238,3,0.384,0.604
u_record_intake.slot_vertex[107]$_DFF_P_,16,1,0.397,0.677
u_record_intake.slot_vertex[34]$_DFF_P_,16,1,0.407,0.905
u_fold_check.edge_y[0][8]$_DFF_P_,20,1,0.410,0.751
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,62,1,0.413,0.717
u_fold_check.edge_y[1][7]$_DFF_P_,26,1,0.415,0.825
u_fold_check.edge_x[2][0]$_DFF_P_,32,1,0.430,0.861
u_record_intake.slot_vertex[105]$_DFF_P_,16,1,0.435,0.801
g_lane[0].u_lane.pos_t2[3]$_DFF_P_,12,1,0.442,0.787
u_record_intake.slot_vertex[0]$_DFF_P_,12,1,0.442,0.634
u_record_intake.slot_vertex[80]$_DFF_P_,13,1,0.449,0.722
u_fold_check.edge_y[2][2]$_DFF_P_,26,1,0.449,0.591
u_record_intake.slot_vertex[106]$_DFF_P_,16,1,0.451,1.010
u_record_intake.slot_vertex[93]$_DFF_P_,16,1,0.455,1.143
u_record_intake.slot_vertex[111]$_DFF_P_,14,1,0.462,1.451
g_lane[1].u_lane.filter_top_t6[0]$_DFF_P_,41,1,0.464,0.609
u_record_intake.record_vertex_r1[98]$_DFF_P_,12,1,0.464,0.707
u_record_intake.slot_vertex[71]$_DFF_P_,16,1,0.469,0.689
u_fold_check.edge_x[0][7]$_DFF_P_,25,1,0.474,0.537
u_fold_check.edge_x[3][1]$_DFF_P_,23,1,0.481,0.730
u_record_intake.slot_vertex[57]$_DFF_P_,16,1,0.485,0.668
u_record_intake.slot_vertex[101]$_DFF_P_,15,1,0.488,0.856
u_record_intake.slot_vertex[79]$_DFF_P_,14,1,0.490,1.469
u_fold_check.edge_x[0][8]$_DFF_P_,20,1,0.493,0.640
u_fold_check.edge_y[3][0]$_DFF_P_,30,1,0.493,0.856
u_fold_check.edge_y[0][4]$_DFF_P_,42,1,0.498,1.061
u_fold_check.edge_y[2][4]$_DFF_P_,22,1,0.498,0.655
u_fold_check.edge_x[0][6]$_DFF_P_,22,1,0.499,0.746
u_record_intake.slot_vertex[55]$_DFF_P_,16,1,0.503,0.759
u_fold_check.edge_x[3][2]$_DFF_P_,25,1,0.505,0.611
u_record_intake.slot_vertex[65]$_DFF_P_,13,1,0.505,1.124
u_record_intake.slot_vertex[49]$_DFF_P_,16,1,0.508,1.001
u_record_intake.slot_vertex[40]$_DFF_P_,16,1,0.513,0.706
u_fold_check.edge_x[2][2]$_DFF_P_,26,1,0.521,0.627
u_fold_check.edge_y[2][3]$_DFF_P_,20,1,0.526,0.646
u_record_intake.slot_vertex[108]$_DFF_P_,16,1,0.527,1.022
u_record_intake.slot_vertex[18]$_DFF_P_,16,1,0.528,0.915
u_record_intake.slot_vertex[31]$_DFF_P_,16,1,0.530,1.498
u_fold_check.edge_x[3][4]$_DFF_P_,40,1,0.535,0.659
u_fold_check.edge_x[3][3]$_DFF_P_,20,1,0.536,0.592
u_record_intake.slot_vertex[73]$_DFF_P_,16,1,0.537,0.842
u_record_intake.slot_vertex[9]$_DFF_P_,16,1,0.537,0.811
u_record_intake.slot_vertex[70]$_DFF_P_,16,1,0.540,0.762
u_fold_check.edge_y[0][10]$_DFF_P_,18,1,0.546,0.648
u_record_intake.slot_vertex[75]$_DFF_P_,16,1,0.547,0.707
u_record_intake.slot_vertex[115]$_DFF_P_,14,1,0.548,1.131
u_record_intake.slot_vertex[44]$_DFF_P_,16,1,0.550,0.950
u_record_intake.slot_vertex[62]$_DFF_P_,16,1,0.552,0.974
u_fold_check.edge_y[3][4]$_DFF_P_,39,1,0.555,0.830
u_record_intake.slot_vertex[114]$_DFF_P_,16,1,0.557,0.905
u_record_intake.record_vertex_r1[114]$_DFF_P_,13,1,0.558,0.841
u_record_intake.slot_vertex[42]$_DFF_P_,16,1,0.560,1.084
u_fold_check.edge_x[1][0]$_DFF_P_,31,1,0.562,0.540
u_fold_check.edge_y[0][5]$_DFF_P_,21,1,0.563,0.968
u_fold_check.edge_y[3][8]$_DFF_P_,20,1,0.563,0.636
u_record_intake.slot_vertex[110]$_DFF_P_,16,1,0.565,0.851
u_record_intake.slot_vertex[98]$_DFF_P_,16,1,0.565,0.863
u_record_intake.slot_vertex[43]$_DFF_P_,16,1,0.566,1.082
u_fold_check.edge_y[0][7]$_DFF_P_,25,1,0.569,0.615
u_record_intake.slot_vertex[74]$_DFF_P_,16,1,0.570,0.738
u_record_intake.slot_vertex[2]$_DFF_P_,16,1,0.571,1.040
u_fold_check.edge_y[0][11]$_DFF_P_,45,1,0.574,0.805
u_record_intake.slot_vertex[7]$_DFF_P_,16,1,0.574,0.779
u_record_intake.record_vertex_r1[64]$_DFF_P_,12,1,0.578,0.855
u_record_intake.slot_vertex[14]$_DFF_P_,16,1,0.581,0.916
u_record_intake.slot_vertex[16]$_DFF_P_,13,1,0.582,0.710
u_record_intake.slot_vertex[25]$_DFF_P_,16,1,0.582,0.755
u_fold_check.edge_x[0][10]$_DFF_P_,20,1,0.583,0.939
u_record_intake.slot_vertex[82]$_DFF_P_,16,1,0.586,0.781
u_record_intake.slot_vertex[26]$_DFF_P_,16,1,0.586,0.757
u_fold_check.edge_y[0][0]$_DFF_P_,28,1,0.587,0.838
u_record_intake.slot_vertex[28]$_DFF_P_,16,1,0.593,1.244
u_fold_check.edge_y[0][6]$_DFF_P_,22,1,0.595,0.846
u_record_intake.slot_vertex[100]$_DFF_P_,16,1,0.596,0.802
u_record_intake.slot_vertex[88]$_DFF_P_,16,1,0.598,1.087
u_record_intake.slot_vertex[96]$_DFF_P_,15,1,0.599,0.805
u_record_intake.slot_vertex[50]$_DFF_P_,16,1,0.604,0.723
u_fold_check.edge_x[0][11]$_DFF_P_,45,1,0.605,0.739
u_record_intake.slot_vertex[39]$_DFF_P_,16,1,0.608,0.796
u_record_intake.record_vertex_r1[112]$_DFF_P_,12,1,0.611,0.768
u_record_intake.slot_vertex[97]$_DFF_P_,14,1,0.613,1.011
u_fold_check.edge_y[2][6]$_DFF_P_,21,1,0.613,0.609
u_record_intake.slot_vertex[3]$_DFF_P_,14,1,0.616,1.182
u_fold_check.edge_y[2][0]$_DFF_P_,30,1,0.617,0.665
u_record_intake.slot_vertex[47]$_DFF_P_,13,1,0.618,1.059
u_fold_check.edge_y[2][1]$_DFF_P_,22,1,0.619,0.739
u_record_intake.slot_vertex[10]$_DFF_P_,16,1,0.622,1.166
u_fold_check.edge_x[2][3]$_DFF_P_,19,1,0.622,0.699
u_record_intake.slot_vertex[23]$_DFF_P_,16,1,0.623,0.638
u_record_intake.slot_vertex[99]$_DFF_P_,14,1,0.625,1.175
u_fold_check.edge_y[1][10]$_DFF_P_,20,1,0.625,0.732
u_record_intake.slot_vertex[77]$_DFF_P_,16,1,0.631,0.875
u_fold_check.edge_x[2][6]$_DFF_P_,25,1,0.632,0.994
u_record_intake.slot_vertex[104]$_DFF_P_,16,1,0.632,0.914
g_lane[1].u_lane.pos_t2[3]$_DFF_P_,12,1,0.633,0.878
u_record_intake.record_vertex_r1[32]$_DFF_P_,12,1,0.637,0.649
u_fold_check.edge_y[3][6]$_DFF_P_,21,1,0.639,0.860
u_record_intake.slot_vertex[84]$_DFF_P_,14,1,0.639,0.756
u_record_intake.slot_vertex[20]$_DFF_P_,16,1,0.641,0.930
u_record_intake.slot_vertex[116]$_DFF_P_,16,1,0.642,0.821
u_record_intake.slot_vertex[54]$_DFF_P_,16,1,0.643,0.901
u_record_intake.slot_vertex[1]$_DFF_P_,13,1,0.643,1.163
u_fold_check.edge_x[2][4]$_DFF_P_,23,1,0.644,0.622
u_record_intake.slot_vertex[58]$_DFF_P_,16,1,0.649,0.787
u_record_intake.slot_vertex[45]$_DFF_P_,16,1,0.649,1.173
u_record_intake.slot_vertex[124]$_DFF_P_,16,1,0.650,1.059
u_record_intake.slot_vertex[66]$_DFF_P_,16,1,0.650,1.001
u_record_intake.slot_vertex[109]$_DFF_P_,16,1,0.650,0.801
u_record_intake.slot_vertex[67]$_DFF_P_,14,1,0.657,1.190
u_fold_check.edge_y[3][7]$_DFF_P_,23,1,0.657,0.631
u_record_intake.slot_vertex[102]$_DFF_P_,16,1,0.660,0.793
u_fold_check.edge_y[0][9]$_DFF_P_,21,1,0.662,0.768
u_record_intake.record_vertex_r1[35]$_DFF_P_,12,1,0.666,0.837
u_fold_check.edge_y[2][9]$_DFF_P_,22,1,0.669,0.622
u_record_intake.slot_vertex[87]$_DFF_P_,16,1,0.669,0.732
u_record_intake.slot_vertex[68]$_DFF_P_,14,1,0.672,0.748
u_record_intake.slot_vertex[30]$_DFF_P_,16,1,0.672,0.945
u_record_intake.slot_vertex[29]$_DFF_P_,16,1,0.674,0.924
u_fold_check.edge_y[2][7]$_DFF_P_,24,1,0.675,0.621
u_record_intake.slot_vertex[48]$_DFF_P_,12,1,0.675,0.694
u_fold_check.edge_y[1][0]$_DFF_P_,31,1,0.678,0.778
u_fold_check.edge_y[3][9]$_DFF_P_,23,1,0.683,0.641
u_fold_check.edge_x[0][5]$_DFF_P_,21,1,0.683,0.939
