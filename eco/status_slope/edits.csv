instance,pin,leaves,joins
spare_g07_05_nor2_0,A,spare_g07_05_lo0_net,_031546_
spare_g07_05_nor2_0,B,spare_g07_05_lo0_net,_064007_
spare_g07_05_nor2_0,Y,-,slope_saturated
spare_g07_05_o21ai,A1,spare_g07_05_lo2_net,spare_g08_07_flop0_scan_q
spare_g07_05_o21ai,A2,spare_g07_05_lo3_net,slope_saturated
spare_g07_05_o21ai,B1,spare_g07_05_lo2_net,net22663
spare_g07_05_o21ai,Y,-,slope_flag_next_n
spare_g07_05_inv0,A,spare_g07_05_lo0_net,slope_flag_next_n
spare_g07_05_inv0,Y,-,slope_flag_next
spare_g08_07_flop0,D,spare_g08_07_lo0_net,slope_flag_next
spare_g08_07_flop0,RESET_B,spare_g08_07_hi_net,net25080
spare_g08_05_mux2,A0,spare_g08_05_lo3_net,spare_g06_05_flop0_scan_q
spare_g08_05_mux2,A1,spare_g08_05_lo3_net,spare_g08_07_flop0_scan_q
spare_g08_05_mux2,S,spare_g08_05_lo3_net,_002211_
spare_g08_05_mux2,X,-,slope_sent_next
spare_g06_05_flop0,D,spare_g06_05_lo0_net,slope_sent_next
spare_g08_05_inv1,A,spare_g08_05_lo2_net,spare_g06_05_flop0_scan_q
spare_g08_05_inv1,Y,-,slope_sent_n
spare_g08_05_nand3,A,spare_g08_05_lo1_net,_002211_
spare_g08_05_nand3,B,spare_g08_05_lo0_net,spare_g08_07_flop0_scan_q
spare_g08_05_nand3,C,spare_g08_05_lo1_net,slope_sent_n
spare_g08_05_nand3,Y,-,slope_event_n
spare_g08_05_inv0,A,spare_g08_05_lo0_net,_002211_
spare_g08_05_inv0,Y,-,slope_idle_n
spare_g08_05_nand2_0,A,spare_g08_05_lo0_net,slope_idle_n
spare_g08_05_nand2_0,B,spare_g08_05_lo0_net,spare_a03_flop0_scan_q
spare_g08_05_nand2_0,Y,-,slope_hold_keep_n
spare_g08_05_a21oi,A1,spare_g08_05_lo1_net,slope_event_n
spare_g08_05_a21oi,A2,spare_g08_05_lo1_net,slope_hold_keep_n
spare_g08_05_a21oi,Y,-,slope_hold_next
spare_a03_flop0,D,spare_a03_lo0_net,slope_hold_next
spare_g08_04_mux2,A0,spare_g08_04_lo3_net,spare_g08_04_flop2_scan_q
spare_g08_04_mux2,A1,spare_g08_04_lo3_net,spare_a03_flop0_scan_q
spare_g08_04_mux2,S,spare_g08_04_lo3_net,_001946_
spare_g08_04_mux2,X,-,slope_received_next
spare_g08_04_flop2,D,spare_g08_04_lo0_net,slope_received_next
spare_a03_nand3,A,spare_a03_lo1_net,u_count_xfer.dst_valid
spare_a03_nand3,B,spare_a03_lo0_net,u_ahb.primed
spare_a03_nand3,C,spare_a03_lo0_net,spare_g08_04_flop2_scan_q
spare_a03_nand3,Y,-,slope_set_n
spare_a03_nand2_0,A,spare_a03_lo0_net,_002482_
spare_a03_nand2_0,B,spare_a03_lo0_net,net13868
spare_a03_nand2_0,Y,-,slope_clear_n
spare_a03_nand2_1,A,spare_a03_lo2_net,spare_g08_05_flop2_scan_q
spare_a03_nand2_1,B,spare_a03_lo2_net,slope_clear_n
spare_a03_nand2_1,Y,-,slope_status_keep_n
spare_a03_o21ai,A1,spare_a03_lo2_net,slope_set_n
spare_a03_o21ai,B1,spare_a03_lo2_net,slope_status_keep_n
spare_a03_o21ai,Y,-,slope_status_next
spare_g08_05_flop2,D,spare_g08_05_lo0_net,slope_status_next
spare_g08_05_flop2,RESET_B,spare_g08_05_hi_net,net20195
spare_a03_inv0,A,spare_a03_lo0_net,_027047_
spare_a03_inv0,Y,-,slope_read_other
spare_a03_a21oi,A1,spare_a03_lo1_net,_015423_
spare_a03_a21oi,A2,spare_a03_lo1_net,slope_status_next
spare_a03_a21oi,B1,spare_a03_lo1_net,slope_read_other
spare_a03_a21oi,Y,-,slope_read_n
_091733_,A,_027047_,slope_read_n
