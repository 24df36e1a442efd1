instance,pin,net,function
spare_m01_ao22_1,A1,u_registers._198_,read data bit 0: ID bit 0 ORed into the read mux
spare_m01_ao22_1,A2,u_registers._198_,read data bit 0: ID bit 0 ORed into the read mux
spare_m01_ao22_1,B1,u_registers._385_,read data bit 0: ID bit 0 ORed into the read mux
spare_m01_ao22_1,B2,u_registers._385_,read data bit 0: ID bit 0 ORed into the read mux
spare_m01_ao22_1,Y,u_registers.eco_read_data_0_next,read data bit 0: ID bit 0 ORed into the read mux
u_registers.read_data[0]$_DFFE_PP_,D,u_registers.eco_read_data_0_next,read data bit 0 from the new OR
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
spare_m01_ao32_0,A1,u_registers._205_,read data bit 3: STATUS drop_seen from the snapshot
spare_m01_ao32_0,A2,u_registers._189_,read data bit 3: STATUS drop_seen from the snapshot
spare_m01_ao32_0,A3,u_registers.eco_drop_seen_hold,read data bit 3: STATUS drop_seen from the snapshot
spare_m01_ao32_0,B1,u_registers._213_,read data bit 3: STATUS drop_seen from the snapshot
spare_m01_ao32_0,B2,u_registers._213_,read data bit 3: STATUS drop_seen from the snapshot
spare_m01_ao32_0,Y,u_registers.eco_read_data_3_next,read data bit 3: STATUS drop_seen from the snapshot
u_registers.read_data[3]$_DFFE_PP_,D,u_registers.eco_read_data_3_next,read data bit 3 from the new term
