register,fanout,copies,slack_before_ns,slack_after_ns
u_record_intake.slot_vertex[50]$_DFF_P_,15,1,-0.147,0.908
u_record_intake.slot_vertex[18]$_DFF_P_,16,1,-0.025,0.673
u_record_intake.slot_vertex[64]$_DFF_P_,13,1,0.212,0.455
u_record_intake.slot_vertex[127]$_DFF_P_,14,1,0.274,1.281
u_record_intake.slot_vertex[96]$_DFF_P_,13,1,0.299,0.425
u_record_intake.slot_vertex[95]$_DFF_P_,14,1,0.306,1.285
g_lane[0].u_lane.filter_left_t5[0]$_DFF_P_,61,1,0.315,0.526
u_record_intake.slot_vertex[35]$_DFF_P_,14,1,0.320,1.024
u_record_intake.slot_vertex[88]$_DFF_P_,16,1,0.332,0.607
u_record_intake.slot_vertex[9]$_DFF_P_,16,1,0.333,0.535
u_record_intake.slot_vertex[6]$_DFF_P_,16,1,0.351,0.762
g_lane[0].u_lane.filter_left_t5[1]$_DFF_P_,18,1,0.365,0.517
g_lane[1].u_lane.pos_t2[0]$_DFF_P_,244,3,0.366,0.458
g_lane[1].u_lane.filter_left_t5[0]$_DFF_P_,60,1,0.368,0.486
u_record_intake.slot_vertex[121]$_DFF_P_,16,1,0.370,0.569
g_lane[1].u_lane.filter_left_t5[1]$_DFF_P_,18,1,0.381,0.383
u_record_intake.slot_vertex[36]$_DFF_P_,15,1,0.395,0.673
g_lane[0].u_lane.filter_right_t5[1]$_DFF_P_,27,1,0.402,0.420
g_lane[0].u_lane.filter_left_t5[2]$_DFF_P_,26,1,0.405,0.500
g_lane[0].u_lane.pos_t2[0]$_DFF_P_,237,3,0.407,0.460
g_lane[1].u_lane.filter_left_t5[2]$_DFF_P_,29,1,0.435,0.393
g_lane[1].u_lane.pos_t3[4]$_DFF_P_,157,3,0.435,0.412
u_record_intake.slot_vertex[49]$_DFF_P_,14,1,0.435,1.105
u_record_intake.slot_vertex[126]$_DFF_P_,16,1,0.440,0.746
u_record_intake.slot_vertex[33]$_DFF_P_,15,1,0.447,1.138
u_record_intake.slot_vertex[11]$_DFF_P_,16,1,0.449,0.735
u_record_intake.slot_vertex[66]$_DFF_P_,16,1,0.449,0.519
u_record_intake.slot_vertex[68]$_DFF_P_,14,1,0.452,0.454
u_fold_check.edge_y[2][1]$_DFF_P_,21,1,0.452,0.461
u_record_intake.slot_vertex[3]$_DFF_P_,13,1,0.452,1.141
u_fold_check.edge_y[0][7]$_DFF_P_,26,1,0.453,0.561
g_lane[0].u_lane.filter_top_t6[0]$_DFF_P_,39,1,0.456,0.512
u_record_intake.slot_vertex[80]$_DFF_P_,13,1,0.465,0.745
u_record_intake.slot_vertex[98]$_DFF_P_,16,1,0.467,0.443
u_record_intake.slot_vertex[119]$_DFF_P_,16,1,0.467,0.479
u_record_intake.slot_vertex[120]$_DFF_P_,16,1,0.469,0.691
u_record_intake.slot_vertex[114]$_DFF_P_,17,1,0.470,0.860
u_fold_check.edge_x[0][4]$_DFF_P_,38,1,0.474,0.429
u_record_intake.slot_vertex[39]$_DFF_P_,16,1,0.481,0.875
u_record_intake.slot_vertex[123]$_DFF_P_,16,1,0.483,0.689
u_fold_check.edge_y[0][4]$_DFF_P_,42,1,0.483,0.422
u_fold_check.edge_y[0][9]$_DFF_P_,23,1,0.485,0.859
u_fold_check.edge_y[0][8]$_DFF_P_,21,1,0.489,0.634
u_fold_check.edge_x[0][7]$_DFF_P_,25,1,0.504,0.505
u_record_intake.slot_vertex[99]$_DFF_P_,14,1,0.504,0.910
u_fold_check.edge_y[1][7]$_DFF_P_,25,1,0.506,0.761
u_record_intake.slot_vertex[65]$_DFF_P_,14,1,0.506,1.117
u_record_intake.slot_vertex[86]$_DFF_P_,15,1,0.507,0.657
u_fold_check.edge_y[0][10]$_DFF_P_,20,1,0.513,0.602
u_record_intake.slot_vertex[91]$_DFF_P_,16,1,0.517,0.661
u_record_intake.slot_vertex[54]$_DFF_P_,16,1,0.530,0.698
u_fold_check.edge_x[0][9]$_DFF_P_,22,1,0.535,0.651
u_fold_check.edge_y[0][5]$_DFF_P_,21,1,0.536,0.484
u_record_intake.slot_vertex[55]$_DFF_P_,16,1,0.545,0.583
u_record_intake.slot_vertex[103]$_DFF_P_,16,1,0.545,0.604
g_lane[0].u_lane.filter_right_t5[0]$_DFF_P_,12,1,0.547,0.498
u_record_intake.slot_vertex[5]$_DFF_P_,16,1,0.548,0.639
u_record_intake.slot_vertex[42]$_DFF_P_,16,1,0.555,0.728
u_record_intake.slot_vertex[62]$_DFF_P_,16,1,0.560,1.029
u_record_intake.slot_vertex[87]$_DFF_P_,16,1,0.564,0.507
u_record_intake.slot_vertex[1]$_DFF_P_,15,1,0.565,1.130
u_record_intake.slot_vertex[17]$_DFF_P_,13,1,0.567,1.071
u_fold_check.edge_x[2][2]$_DFF_P_,24,1,0.572,0.441
u_record_intake.slot_vertex[101]$_DFF_P_,15,1,0.574,0.734
u_record_intake.slot_vertex[70]$_DFF_P_,16,1,0.575,0.470
u_record_intake.slot_vertex[69]$_DFF_P_,16,1,0.575,0.501
u_record_intake.slot_vertex[81]$_DFF_P_,14,1,0.578,0.926
u_record_intake.slot_vertex[38]$_DFF_P_,16,1,0.578,0.793
u_record_intake.slot_vertex[89]$_DFF_P_,16,1,0.579,0.534
u_record_intake.slot_vertex[108]$_DFF_P_,16,1,0.582,0.860
u_fold_check.edge_y[2][2]$_DFF_P_,22,1,0.583,0.436
u_record_intake.slot_vertex[7]$_DFF_P_,16,1,0.583,0.549
u_record_intake.slot_vertex[67]$_DFF_P_,14,1,0.584,1.139
u_record_intake.slot_vertex[32]$_DFF_P_,12,1,0.584,0.615
u_fold_check.edge_x[3][0]$_DFF_P_,29,1,0.584,0.599
u_fold_check.edge_y[2][0]$_DFF_P_,31,1,0.585,0.526
u_fold_check.edge_y[0][6]$_DFF_P_,22,1,0.588,0.624
u_fold_check.edge_y[2][3]$_DFF_P_,19,1,0.590,0.506
u_record_intake.slot_vertex[48]$_DFF_P_,16,1,0.595,0.741
u_fold_check.edge_x[2][5]$_DFF_P_,21,1,0.597,0.646
u_record_intake.slot_vertex[0]$_DFF_P_,12,1,0.597,0.773
u_record_intake.slot_vertex[106]$_DFF_P_,16,1,0.598,0.413
u_fold_check.edge_x[0][8]$_DFF_P_,20,1,0.601,0.516
u_record_intake.slot_vertex[41]$_DFF_P_,16,1,0.604,0.550
u_record_intake.slot_vertex[8]$_DFF_P_,16,1,0.605,0.833
u_record_intake.slot_vertex[12]$_DFF_P_,16,1,0.613,0.781
u_record_intake.slot_vertex[115]$_DFF_P_,14,1,0.614,1.006
u_record_intake.slot_vertex[21]$_DFF_P_,16,1,0.616,0.617
u_record_intake.slot_vertex[44]$_DFF_P_,16,1,0.617,0.714
u_fold_check.edge_x[3][5]$_DFF_P_,22,1,0.619,0.768
u_record_intake.slot_vertex[29]$_DFF_P_,16,1,0.620,0.798
u_record_intake.slot_vertex[40]$_DFF_P_,16,1,0.626,0.618
u_record_intake.slot_vertex[90]$_DFF_P_,16,1,0.627,0.555
u_fold_check.edge_y[1][9]$_DFF_P_,24,1,0.630,0.998
u_record_intake.slot_vertex[117]$_DFF_P_,16,1,0.631,0.702
u_record_intake.slot_vertex[20]$_DFF_P_,16,1,0.632,0.735
u_fold_check.edge_x[0][10]$_DFF_P_,20,1,0.636,0.629
u_fold_check.edge_x[2][3]$_DFF_P_,21,1,0.636,0.519
u_fold_check.edge_x[3][6]$_DFF_P_,23,1,0.636,0.708
u_fold_check.edge_x[0][5]$_DFF_P_,21,1,0.637,0.799
u_record_intake.slot_vertex[116]$_DFF_P_,16,1,0.647,0.804
u_record_intake.slot_vertex[15]$_DFF_P_,14,1,0.647,1.205
u_record_intake.slot_vertex[122]$_DFF_P_,16,1,0.648,0.759
u_record_intake.slot_vertex[74]$_DFF_P_,16,1,0.649,0.519
u_record_intake.slot_vertex[14]$_DFF_P_,16,1,0.650,0.761
u_record_intake.slot_vertex[79]$_DFF_P_,13,1,0.650,1.371
u_fold_check.edge_y[0][0]$_DFF_P_,29,1,0.652,0.671
u_record_intake.slot_vertex[85]$_DFF_P_,16,1,0.656,0.708
u_fold_check.edge_x[2][11]$_DFF_P_,44,1,0.658,0.448
u_record_intake.record_vertex_r1[66]$_DFF_P_,12,1,0.659,0.557
u_record_intake.slot_vertex[100]$_DFF_P_,16,1,0.659,0.655
u_record_intake.slot_vertex[10]$_DFF_P_,16,1,0.659,0.729
u_record_intake.slot_vertex[97]$_DFF_P_,15,1,0.661,1.004
u_record_intake.slot_vertex[82]$_DFF_P_,18,1,0.661,0.855
u_record_intake.record_vertex_r1[81]$_DFF_P_,14,1,0.663,0.639
u_record_intake.slot_vertex[43]$_DFF_P_,16,1,0.666,0.768
u_record_intake.slot_vertex[93]$_DFF_P_,16,1,0.666,0.758
u_record_intake.slot_vertex[61]$_DFF_P_,16,1,0.667,0.706
u_fold_check.edge_x[0][6]$_DFF_P_,23,1,0.667,0.846
u_fold_check.edge_x[3][8]$_DFF_P_,20,1,0.668,0.598
u_fold_check.edge_x[1][0]$_DFF_P_,31,1,0.670,0.724
u_record_intake.slot_vertex[45]$_DFF_P_,15,1,0.673,0.720
u_fold_check.edge_y[2][4]$_DFF_P_,25,1,0.673,0.616
u_fold_check.edge_x[2][9]$_DFF_P_,22,1,0.676,0.754
u_fold_check.edge_x[1][11]$_DFF_P_,43,1,0.677,0.703
u_record_intake.slot_vertex[113]$_DFF_P_,13,1,0.677,0.976
u_record_intake.slot_vertex[60]$_DFF_P_,16,1,0.678,0.746
