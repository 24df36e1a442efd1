instance,pin,net,function
spare_m01_ao22_1,A1,u_registers._204_,read data bit 1: ID bit 1 ORed into the read mux
spare_m01_ao22_1,A2,u_registers._204_,read data bit 1: ID bit 1 ORed into the read mux
spare_m01_ao22_1,B1,u_registers._385_,read data bit 1: ID bit 1 ORed into the read mux
spare_m01_ao22_1,B2,u_registers._385_,read data bit 1: ID bit 1 ORed into the read mux
spare_m01_ao22_1,Y,u_registers.eco_read_data_1_next,read data bit 1: ID bit 1 ORed into the read mux
u_registers.read_data[1]$_DFFE_PP_,D,u_registers.eco_read_data_1_next,read data bit 1 from the new OR
spare_m02_ao22_0,A1,u_registers._057_,DROPPED at 0xFFFE: bit 0 clear and bit 1 set
spare_m02_ao22_0,A2,u_registers._141_,DROPPED at 0xFFFE: bit 0 clear and bit 1 set
spare_m02_ao22_0,Y,u_registers.eco_dropped_step_a,DROPPED at 0xFFFE: bit 0 clear and bit 1 set
spare_m01_nor2_1,A,u_registers._060_,DROPPED at 0xFFFE: bits 3 and 15 set
spare_m01_nor2_1,B,u_registers._072_,DROPPED at 0xFFFE: bits 3 and 15 set
spare_m01_nor2_1,Y,u_registers.eco_dropped_step_b,DROPPED at 0xFFFE: bits 3 and 15 set
spare_m02_nand2_0,A,u_registers._142_,DROPPED at 0xFFFE: bits 2 and 4 set inverted
spare_m02_nand2_0,B,u_registers._143_,DROPPED at 0xFFFE: bits 2 and 4 set inverted
spare_m02_nand2_0,Y,u_registers.eco_dropped_step_c_n,DROPPED at 0xFFFE: bits 2 and 4 set inverted
spare_m02_nand2_1,A,u_registers._144_,DROPPED at 0xFFFE: bits 5 and 6 set inverted
spare_m02_nand2_1,B,u_registers._145_,DROPPED at 0xFFFE: bits 5 and 6 set inverted
spare_m02_nand2_1,Y,u_registers.eco_dropped_step_d_n,DROPPED at 0xFFFE: bits 5 and 6 set inverted
spare_m02_nor2_0,A,u_registers.eco_dropped_step_c_n,DROPPED at 0xFFFE: bits 2 4 5 6 set
spare_m02_nor2_0,B,u_registers.eco_dropped_step_d_n,DROPPED at 0xFFFE: bits 2 4 5 6 set
spare_m02_nor2_0,Y,u_registers.eco_dropped_step_e,DROPPED at 0xFFFE: bits 2 4 5 6 set
spare_m02_ao32_0,A1,u_registers.eco_dropped_step_a,DROPPED at 0xFFFE: bits 0 to 6 and 15
spare_m02_ao32_0,A2,u_registers.eco_dropped_step_b,DROPPED at 0xFFFE: bits 0 to 6 and 15
spare_m02_ao32_0,A3,u_registers.eco_dropped_step_e,DROPPED at 0xFFFE: bits 0 to 6 and 15
spare_m02_ao32_0,Y,u_registers.eco_dropped_step_low,DROPPED at 0xFFFE: bits 0 to 6 and 15
spare_m02_aoi22_0,A1,u_registers._146_,DROPPED at 0xFFFE: bits 7 and 8 set inverted
spare_m02_aoi22_0,A2,u_registers._147_,DROPPED at 0xFFFE: bits 7 and 8 set inverted
spare_m02_aoi22_0,Y,u_registers.eco_dropped_step_f_n,DROPPED at 0xFFFE: bits 7 and 8 set inverted
spare_m00_nand2_0,A,u_registers._148_,DROPPED at 0xFFFE: bits 9 and 10 set inverted
spare_m00_nand2_0,B,u_registers._149_,DROPPED at 0xFFFE: bits 9 and 10 set inverted
spare_m00_nand2_0,Y,u_registers.eco_dropped_step_g_n,DROPPED at 0xFFFE: bits 9 and 10 set inverted
spare_m02_nor2_1,A,u_registers.eco_dropped_step_f_n,DROPPED at 0xFFFE: bits 7 to 10 set
spare_m02_nor2_1,B,u_registers.eco_dropped_step_g_n,DROPPED at 0xFFFE: bits 7 to 10 set
spare_m02_nor2_1,Y,u_registers.eco_dropped_step_h,DROPPED at 0xFFFE: bits 7 to 10 set
spare_m00_nand2_1,A,u_registers._150_,DROPPED at 0xFFFE: bits 11 and 12 set inverted
spare_m00_nand2_1,B,u_registers._151_,DROPPED at 0xFFFE: bits 11 and 12 set inverted
spare_m00_nand2_1,Y,u_registers.eco_dropped_step_i_n,DROPPED at 0xFFFE: bits 11 and 12 set inverted
spare_m00_aoi22_0,A1,u_registers._152_,DROPPED at 0xFFFE: bits 13 and 14 set inverted
spare_m00_aoi22_0,A2,u_registers._153_,DROPPED at 0xFFFE: bits 13 and 14 set inverted
spare_m00_aoi22_0,Y,u_registers.eco_dropped_step_j_n,DROPPED at 0xFFFE: bits 13 and 14 set inverted
spare_m00_nor2_0,A,u_registers.eco_dropped_step_i_n,DROPPED at 0xFFFE: bits 11 to 14 set
spare_m00_nor2_0,B,u_registers.eco_dropped_step_j_n,DROPPED at 0xFFFE: bits 11 to 14 set
spare_m00_nor2_0,Y,u_registers.eco_dropped_step_k,DROPPED at 0xFFFE: bits 11 to 14 set
spare_m00_ao22_1,A1,u_registers.eco_dropped_step_h,DROPPED at 0xFFFE: bits 7 to 14 set
spare_m00_ao22_1,A2,u_registers.eco_dropped_step_k,DROPPED at 0xFFFE: bits 7 to 14 set
spare_m00_ao22_1,Y,u_registers.eco_dropped_step_high,DROPPED at 0xFFFE: bits 7 to 14 set
spare_m03_ao22_1,A1,u_registers.eco_drop_pulse,drop pulse out of core reset
spare_m03_ao22_1,A2,net13252,drop pulse out of core reset
spare_m03_ao22_1,Y,u_registers.eco_drop_pulse_in_run,drop pulse out of core reset
spare_m00_ao32_0,A1,u_registers.eco_dropped_step_low,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_ao32_0,A2,u_registers.eco_dropped_step_high,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_ao32_0,A3,u_registers.eco_drop_pulse_in_run,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_ao32_0,B1,net13252,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_ao32_0,B2,u_registers.eco_dropped_full,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_ao32_0,Y,u_registers.eco_dropped_full_next,dropped_full next: out of core reset and full or a drop at 0xFFFE
spare_m00_sdfh_1,D,u_registers.eco_dropped_full_next,dropped_full register
spare_m00_sdfh_1,QN,u_registers.eco_dropped_full_n,dropped_full register
spare_m00_inv_0,A,u_registers.eco_dropped_full_n,dropped_full
spare_m00_inv_0,Y,u_registers.eco_dropped_full,dropped_full
spare_m01_aoi22_0,A1,u_registers.eco_drop_pulse,DROPPED increment inverted: no drop or the count at 0xFFFF
spare_m01_aoi22_0,A2,u_registers.eco_dropped_full_n,DROPPED increment inverted: no drop or the count at 0xFFFF
spare_m01_aoi22_0,Y,u_registers.eco_dropped_count_n,DROPPED increment inverted: no drop or the count at 0xFFFF
u_registers._594_,A,u_registers.eco_dropped_count_n,DROPPED carry chain from the gated increment
u_registers._681_,A1,u_registers.eco_dropped_count_n,DROPPED bit 0 from the gated increment
spare_m02_oai22_0,A1,u_registers._041_,DECODED all ones: bits 0 and 3
spare_m02_oai22_0,A2,u_registers._044_,DECODED all ones: bits 0 and 3
spare_m02_oai22_0,B1,u_registers._041_,DECODED all ones: bits 0 and 3
spare_m02_oai22_0,B2,u_registers._044_,DECODED all ones: bits 0 and 3
spare_m02_oai22_0,Y,u_registers.eco_decoded_ones_a,DECODED all ones: bits 0 and 3
spare_m01_nand2_0,A,u_registers._129_,DECODED all ones: bits 1 and 2 inverted
spare_m01_nand2_0,B,u_registers._130_,DECODED all ones: bits 1 and 2 inverted
spare_m01_nand2_0,Y,u_registers.eco_decoded_ones_b_n,DECODED all ones: bits 1 and 2 inverted
spare_m01_nand2_1,A,u_registers.eco_decoded_ones_a,DECODED all ones: bits 0 3 4 inverted
spare_m01_nand2_1,B,u_registers._131_,DECODED all ones: bits 0 3 4 inverted
spare_m01_nand2_1,Y,u_registers.eco_decoded_ones_c_n,DECODED all ones: bits 0 3 4 inverted
spare_m00_nor2_1,A,u_registers.eco_decoded_ones_b_n,DECODED all ones: bits 0 to 4
spare_m00_nor2_1,B,u_registers.eco_decoded_ones_c_n,DECODED all ones: bits 0 to 4
spare_m00_nor2_1,Y,u_registers.eco_decoded_ones_d,DECODED all ones: bits 0 to 4
spare_m00_oai22_0,A1,u_registers._046_,DECODED all ones: bits 5 and 6
spare_m00_oai22_0,A2,u_registers._047_,DECODED all ones: bits 5 and 6
spare_m00_oai22_0,B1,u_registers._046_,DECODED all ones: bits 5 and 6
spare_m00_oai22_0,B2,u_registers._047_,DECODED all ones: bits 5 and 6
spare_m00_oai22_0,Y,u_registers.eco_decoded_ones_e,DECODED all ones: bits 5 and 6
spare_m03_nand2_0,A,u_registers._134_,DECODED all ones: bits 7 and 8 inverted
spare_m03_nand2_0,B,u_registers._135_,DECODED all ones: bits 7 and 8 inverted
spare_m03_nand2_0,Y,u_registers.eco_decoded_ones_f_n,DECODED all ones: bits 7 and 8 inverted
spare_m03_nand2_1,A,u_registers._136_,DECODED all ones: bits 9 and 10 inverted
spare_m03_nand2_1,B,u_registers._137_,DECODED all ones: bits 9 and 10 inverted
spare_m03_nand2_1,Y,u_registers.eco_decoded_ones_g_n,DECODED all ones: bits 9 and 10 inverted
spare_m03_nor2_1,A,u_registers.eco_decoded_ones_f_n,DECODED all ones: bits 7 to 10
spare_m03_nor2_1,B,u_registers.eco_decoded_ones_g_n,DECODED all ones: bits 7 to 10
spare_m03_nor2_1,Y,u_registers.eco_decoded_ones_h,DECODED all ones: bits 7 to 10
spare_m03_ao22_0,A1,u_registers.eco_decoded_ones_e,DECODED all ones: bits 5 to 10
spare_m03_ao22_0,A2,u_registers.eco_decoded_ones_h,DECODED all ones: bits 5 to 10
spare_m03_ao22_0,Y,u_registers.eco_decoded_ones_i,DECODED all ones: bits 5 to 10
spare_m03_nor2_0,A,u_registers._052_,DECODED all ones: bits 11 and 12
spare_m03_nor2_0,B,u_registers._053_,DECODED all ones: bits 11 and 12
spare_m03_nor2_0,Y,u_registers.eco_decoded_ones_j,DECODED all ones: bits 11 and 12
spare_m00_ao22_0,A1,u_registers._140_,DECODED all ones: bits 13 and 14
spare_m00_ao22_0,A2,u_registers._305_,DECODED all ones: bits 13 and 14
spare_m00_ao22_0,Y,u_registers.eco_decoded_ones_k,DECODED all ones: bits 13 and 14
spare_m03_aoi22_0,A1,u_registers.eco_decoded_ones_j,DECODED all ones: bits 11 to 14 inverted
spare_m03_aoi22_0,A2,u_registers.eco_decoded_ones_k,DECODED all ones: bits 11 to 14 inverted
spare_m03_aoi22_0,Y,u_registers.eco_decoded_ones_l_n,DECODED all ones: bits 11 to 14 inverted
spare_m03_oai22_0,A1,u_registers._056_,DECODED all ones: bits 11 to 15
spare_m03_oai22_0,A2,u_registers.eco_decoded_ones_l_n,DECODED all ones: bits 11 to 15
spare_m03_oai22_0,B1,u_registers._056_,DECODED all ones: bits 11 to 15
spare_m03_oai22_0,B2,u_registers.eco_decoded_ones_l_n,DECODED all ones: bits 11 to 15
spare_m03_oai22_0,Y,u_registers.eco_decoded_ones_m,DECODED all ones: bits 11 to 15
spare_m03_ao32_0,A1,u_registers.eco_decoded_ones_d,DECODED at 0xFFFF
spare_m03_ao32_0,A2,u_registers.eco_decoded_ones_i,DECODED at 0xFFFF
spare_m03_ao32_0,A3,u_registers.eco_decoded_ones_m,DECODED at 0xFFFF
spare_m03_ao32_0,Y,u_registers.eco_decoded_full,DECODED at 0xFFFF
spare_m02_ao22_1,A1,u_registers._041_,DECODED bit 0 inverted, or the count at 0xFFFF
spare_m02_ao22_1,A2,u_registers._041_,DECODED bit 0 inverted
spare_m02_ao22_1,B1,u_registers.eco_decoded_full,DECODED bit 0 inverted, or the count at 0xFFFF
spare_m02_ao22_1,B2,u_registers.eco_decoded_full,DECODED bit 0 inverted
spare_m02_ao22_1,Y,u_registers.eco_decoded_bit0_n_or_full,DECODED bit 0 inverted, or the count at 0xFFFF
u_registers._571_,B,u_registers.eco_decoded_bit0_n_or_full,DECODED carry chain: no carry at 0xFFFF
spare_m01_sdfh_1,D,u_registers.eco_drop_seen_next,drop_seen flag
spare_m01_sdfh_1,QN,u_registers.eco_drop_seen_n,drop_seen flag
spare_m01_nor2_0,A,u_registers.eco_drop_seen_n,drop_seen kept: flag set and no capture
spare_m01_nor2_0,B,u_registers._318_,drop_seen kept: flag set and no capture
spare_m01_nor2_0,Y,u_registers.eco_drop_seen_kept,drop_seen kept: flag set and no capture
spare_m01_inv_0,A,_1450_,drop pulse
spare_m01_inv_0,Y,u_registers.eco_drop_pulse,drop pulse
spare_m01_ao22_0,A1,net13252,drop_seen next: out of core reset, and a drop or the flag kept
spare_m01_ao22_0,A2,u_registers.eco_drop_pulse,drop_seen next: out of core reset, and a drop or the flag kept
spare_m01_ao22_0,B1,net13252,drop_seen next: out of core reset, and a drop or the flag kept
spare_m01_ao22_0,B2,u_registers.eco_drop_seen_kept,drop_seen next: out of core reset, and a drop or the flag kept
spare_m01_ao22_0,Y,u_registers.eco_drop_seen_next,drop_seen next: out of core reset, and a drop or the flag kept
spare_m02_sdfh_1,D,u_registers.eco_drop_seen_hold_next,drop_seen snapshot (status_hold bit 33)
spare_m02_sdfh_1,QN,u_registers.eco_drop_seen_hold_n,drop_seen snapshot (status_hold bit 33)
spare_m01_oai22_0,A1,u_registers._318_,drop_seen snapshot next: the flag at a capture, else held
spare_m01_oai22_0,A2,u_registers.eco_drop_seen_hold_n,drop_seen snapshot next: the flag at a capture, else held
spare_m01_oai22_0,B1,net3622,drop_seen snapshot next: the flag at a capture, else held
spare_m01_oai22_0,B2,u_registers.eco_drop_seen_n,drop_seen snapshot next: the flag at a capture, else held
spare_m01_oai22_0,Y,u_registers.eco_drop_seen_hold_next,drop_seen snapshot next: the flag at a capture, else held
spare_m01_inv_1,A,u_registers.eco_drop_seen_hold_n,drop_seen snapshot
spare_m01_inv_1,Y,u_registers.eco_drop_seen_hold,drop_seen snapshot
spare_m01_ao32_0,A1,u_registers._205_,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
spare_m01_ao32_0,A2,u_registers._189_,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
spare_m01_ao32_0,A3,u_registers.eco_snapshot_drop,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
spare_m01_ao32_0,B1,u_registers._213_,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
spare_m01_ao32_0,B2,u_registers._213_,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
spare_m01_ao32_0,Y,u_registers.eco_read_data_3_next,read data bit 3: STATUS drop_seen from the snapshot and the pending flag
u_registers.read_data[3]$_DFFE_PP_,D,u_registers.eco_read_data_3_next,read data bit 3 from the new term
spare_m59_sdfh_0,D,net116,cfg_rst_n synchronizer on clk: first stage
spare_m59_sdfh_0,QN,u_registers.eco_pin_first_n,cfg_rst_n synchronizer on clk: first stage
spare_m59_sdfh_1,D,u_registers.eco_pin_first_n,cfg_rst_n synchronizer on clk: second stage
spare_m59_sdfh_1,QN,u_registers.eco_pin_seen,cfg_rst_n synchronizer on clk: second stage
spare_m59_sdfh_2,D,u_registers._075_,configuration request seen one cycle later
spare_m59_sdfh_2,QN,u_registers.eco_request_late,configuration request seen one cycle later
spare_m07_nand2_0,A,u_registers.eco_request_late,request seen for two cycles with the pin high inverted
spare_m07_nand2_0,B,u_registers.eco_pin_seen,request seen for two cycles with the pin high inverted
spare_m07_nand2_0,Y,u_registers.eco_take_n1,request seen for two cycles with the pin high inverted
spare_m59_inv_0,A,u_registers.eco_pin_seen,pin seen low
spare_m59_inv_0,Y,u_registers.eco_pin_low,pin seen low
spare_m59_aoi22_0,A1,u_registers.eco_pin_low,config_blocked next inverted: pin high and no request held since the pin was low
spare_m59_aoi22_0,A2,u_registers.eco_pin_low,config_blocked next inverted: pin high and no request held since the pin was low
spare_m59_aoi22_0,B1,u_registers.eco_blocked,config_blocked next inverted: pin high and no request held since the pin was low
spare_m59_aoi22_0,B2,u_registers._156_,config_blocked next inverted: pin high and no request held since the pin was low
spare_m59_aoi22_0,Y,u_registers.eco_unblocked_next,config_blocked next inverted: pin high and no request held since the pin was low
spare_m03_sdfh_1,D,u_registers.eco_unblocked_next,config_blocked register
spare_m03_sdfh_1,QN,u_registers.eco_blocked,config_blocked register
spare_m59_nor2_0,A,u_registers.eco_take_n1,request may be taken: seen for two cycles with the pin high and not blocked
spare_m59_nor2_0,B,u_registers.eco_blocked,request may be taken: seen for two cycles with the pin high and not blocked
spare_m59_nor2_0,Y,u_registers.eco_take_allowed,request may be taken: seen for two cycles with the pin high and not blocked
spare_m03_inv_0,A,u_registers._095_,config_ack from its flop's QN
spare_m03_inv_0,Y,u_registers.eco_config_ack,config_ack from its flop's QN
spare_m07_ao22_0,A1,u_registers._156_,request as the core takes it: seen and acknowledged or allowed
spare_m07_ao22_0,A2,u_registers.eco_config_ack,request as the core takes it: seen and acknowledged or allowed
spare_m07_ao22_0,B1,u_registers._156_,request as the core takes it: seen and acknowledged or allowed
spare_m07_ao22_0,B2,u_registers.eco_take_allowed,request as the core takes it: seen and acknowledged or allowed
spare_m07_ao22_0,Y,u_registers.eco_request_taken,request as the core takes it: seen and acknowledged or allowed
u_registers._628_,A2,u_registers.eco_request_taken,configuration load enable from the request as taken
u_registers._731_,A,u_registers.eco_request_taken,config_ack next from the request as taken
spare_m59_nor2_1,A,u_registers._091_,status_request held through a register reset
spare_m59_nor2_1,B,_1444_,status_request held through a register reset
spare_m59_nor2_1,Y,u_registers.eco_status_request_in_reset,status_request held through a register reset
spare_m59_ao22_0,A1,u_registers._181_,status_request next: the old term or the request held through a register reset, until the acknowledge or a core reset is seen
spare_m59_ao22_0,A2,u_registers._395_,status_request next: the old term or the request held through a register reset, until the acknowledge or a core reset is seen
spare_m59_ao22_0,B1,u_registers._181_,status_request next: the old term or the request held through a register reset, until the acknowledge or a core reset is seen
spare_m59_ao22_0,B2,u_registers.eco_status_request_in_reset,status_request next: the old term or the request held through a register reset, until the acknowledge or a core reset is seen
spare_m59_ao22_0,Y,u_registers.eco_status_request_next,status_request next: the old term or the request held through a register reset, until the acknowledge or a core reset is seen
u_registers.status_request$_DFFE_PP_,D,u_registers.eco_status_request_next,status_request from the new term
spare_m59_ao32_0,A1,u_registers._182_,snapshot answered: acknowledge seen in BUS_WAIT with the port out of reset
spare_m59_ao32_0,A2,u_registers._100_,snapshot answered: acknowledge seen in BUS_WAIT with the port out of reset
spare_m59_ao32_0,A3,u_registers._167_,snapshot answered: acknowledge seen in BUS_WAIT with the port out of reset
spare_m59_ao32_0,Y,u_registers.eco_snapshot_answered,snapshot answered: acknowledge seen in BUS_WAIT with the port out of reset
spare_m00_sdfh_0,D,u_registers.eco_snapshot_answered,snapshot_sent register
spare_m00_sdfh_0,QN,u_registers.eco_snapshot_sent_n,snapshot_sent register
spare_m00_inv_1,A,u_registers.eco_snapshot_sent_n,snapshot_sent
spare_m00_inv_1,Y,u_registers.eco_snapshot_sent,snapshot_sent
spare_m59_nand2_0,A,u_registers.eco_snapshot_sent,read not taken: no snapshot sent or the request low
spare_m59_nand2_0,B,hold_eco18649,read not taken: no snapshot sent or the request low
spare_m59_nand2_0,Y,u_registers.eco_read_open,read not taken: no snapshot sent or the request low
spare_m07_ao32_0,A1,u_registers._306_,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m07_ao32_0,A2,u_registers._100_,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m07_ao32_0,A3,u_registers.eco_drop_seen_hold,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m07_ao32_0,B1,u_registers.eco_drop_pending,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m07_ao32_0,B2,u_registers.eco_read_open,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m07_ao32_0,Y,u_registers.eco_drop_pending_kept,drop_pending kept: a snapshot's flag or the flag with no read taken
spare_m59_ao22_1,A1,u_registers.eco_drop_pending_kept,drop_pending next: out of core reset
spare_m59_ao22_1,A2,u_registers._005_,drop_pending next: out of core reset
spare_m59_ao22_1,Y,u_registers.eco_drop_pending_next,drop_pending next: out of core reset
spare_m02_sdfh_0,D,u_registers.eco_drop_pending_next,drop_pending register
spare_m02_sdfh_0,QN,u_registers.eco_drop_pending_n,drop_pending register
spare_m02_inv_0,A,u_registers.eco_drop_pending_n,drop_pending
spare_m02_inv_0,Y,u_registers.eco_drop_pending,drop_pending
spare_m59_nand2_1,A,u_registers.eco_drop_seen_hold_n,snapshot's drop_seen: the captured flag or the pending one
spare_m59_nand2_1,B,u_registers.eco_drop_pending_n,snapshot's drop_seen: the captured flag or the pending one
spare_m59_nand2_1,Y,u_registers.eco_snapshot_drop,snapshot's drop_seen: the captured flag or the pending one
