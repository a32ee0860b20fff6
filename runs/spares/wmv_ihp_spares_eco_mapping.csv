# make lock-stage: the configuration lock on the spares of build/wmv_ihp_spares/final/wmv.def
function,instance,group,kind,master,pins
configuration lock register,spare_05_flop,05,flop,sg13g2_sdfrbp_1,CLK=clknet_leaf_49_clk;D=eco_lock_next;Q=u_register_file.lock;Q_N=eco_lock_n;RESET_B=spare_05_high;SCD=net14534;SCE=net5506
COMMAND decode,spare_05_mux2,05,mux2,sg13g2_mux2_2,A0=u_register_port.access_address[2];A1=spare_05_low;S=_00069_;X=eco_lock_command
configuration write refused under the lock,spare_05_o21ai,05,o21ai,sg13g2_o21ai_1,A1=eco_lock_n;A2=eco_lock_command;B1=u_register_port.access_write;Y=eco_lock_write_n
configuration write refused under the lock,spare_06_inv,06,inv,sg13g2_inv_2,A=eco_lock_write_n;Y=eco_lock_write
LOCK decode,spare_15_nand2,15,nand2,sg13g2_nand2_2,A=u_register_port.access_address[3];B=u_register_port.access_address[2];Y=eco_lock_middle_n
LOCK decode,spare_15_a21oi,15,a21oi,sg13g2_a21oi_2,A1=_00070_;A2=_00094_;B1=spare_15_low;Y=eco_lock_outer_n
LOCK decode,spare_15_nor2,15,nor2,sg13g2_nor2_2,A=eco_lock_outer_n;B=eco_lock_middle_n;Y=eco_lock_select
lock set,spare_05_nand2,05,nand2,sg13g2_nand2_2,A=u_register_port.access_data[0];B=eco_lock_select;Y=eco_lock_set_n
lock set,spare_06_nand2,06,nand2,sg13g2_nand2_2,A=_00050_;B=u_register_port.access_write;Y=eco_lock_strobe_n
lock set,spare_05_nor2,05,nor2,sg13g2_nor2_2,A=eco_lock_strobe_n;B=eco_lock_set_n;Y=eco_lock_set
lock hold and clk reset,spare_05_a21oi,05,a21oi,sg13g2_a21oi_2,A1=u_register_file.lock;A2=u_clk_reset_sync.stage_second;B1=eco_lock_set;Y=eco_lock_next_n
lock hold and clk reset,spare_05_inv,05,inv,sg13g2_inv_2,A=eco_lock_next_n;Y=eco_lock_next
"LOCK read, bit 0",spare_06_mux2,06,mux2,sg13g2_mux2_2,A0=_00276_;A1=u_register_file.lock;S=eco_lock_select;X=eco_lock_read0
"ID revision 2, bit 4",spare_15_xor2,15,xor2,sg13g2_xor2_1,A=_00354_;B=net2091;X=eco_lock_read4
"ID revision 2, bit 5",spare_05_xor2,05,xor2,sg13g2_xor2_1,A=_00380_;B=net2091;X=eco_lock_read5
