register,unit,domain,bits,gated_bits,gates,enable_high_virus,enable_high_idle
u_ahb.ahb_hrdata,u_ahb,fabric_clk,32,32,4,0.0007,0.0000
u_ahb.cfg_pending,u_ahb,fabric_clk,1,0,0,1.0000,1.0000
u_ahb.dropped_seen,u_ahb,fabric_clk,16,0,0,1.0000,1.0000
u_ahb.loop,u_ahb,fabric_clk,16,0,0,1.0000,1.0000
u_ahb.ltf_dropped_seen,u_ahb,fabric_clk,8,0,0,1.0000,1.0000
u_ahb.mod,u_ahb,fabric_clk,2,0,0,1.0000,1.0000
u_ahb.nochan_seen,u_ahb,fabric_clk,16,0,0,1.0000,1.0000
u_ahb.primed,u_ahb,fabric_clk,1,0,0,1.0000,1.0000
u_ahb.status,u_ahb,fabric_clk,4,0,0,1.0000,1.0000
u_ahb.truncated_seen,u_ahb,fabric_clk,8,0,0,1.0000,1.0000
u_ahb.write_active,u_ahb,fabric_clk,1,0,0,1.0000,1.0000
u_ahb.write_index,u_ahb,fabric_clk,3,0,0,1.0000,1.0000
u_ahb.write_strobe,u_ahb,fabric_clk,2,0,0,1.0000,1.0000
u_bist.bist_en,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.done,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.launch,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.start_seen,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.state,u_bist,core_clk,2,0,0,1.0000,1.0000
u_bist.status_pending,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.u_march.bist_addr,u_bist,bist,8,8,1,0.0000,0.0000
u_bist.u_march.bist_data,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_march.bist_men,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_march.bist_ren,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_march.bist_wen,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_march.element,u_bist,bist,3,3,1,0.0000,0.0000
u_bist.u_march.expect_delay,u_bist,bist,2,0,0,1.0000,1.0000
u_bist.u_march.fail,u_bist,bist,10,0,0,1.0000,1.0000
u_bist.u_march.mismatch,u_bist,bist,10,0,0,1.0000,1.0000
u_bist.u_march.phase,u_bist,bist,3,0,0,1.0000,1.0000
u_bist.u_march.read_delay,u_bist,bist,2,0,0,1.0000,1.0000
u_bist.u_march.second,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_march.wait_count,u_bist,bist,1,0,0,1.0000,1.0000
u_bist.u_reset_seen.meta,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.u_reset_seen.q,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.u_start_sync.meta,u_bist,core_clk,1,0,0,1.0000,1.0000
u_bist.u_start_sync.q,u_bist,core_clk,1,0,0,1.0000,1.0000
u_chan.arrive,u_chan,front,3,0,0,1.0000,1.0000
u_chan.arrive_tone[0],u_chan,front,7,0,0,1.0000,1.0000
u_chan.arrive_tone[1],u_chan,front,7,0,0,1.0000,1.0000
u_chan.arrive_tone[2],u_chan,front,7,0,0,1.0000,1.0000
u_chan.bank_held,u_chan,front,1,1,1,0.0013,0.0000
u_chan.busy,u_chan,front,1,0,0,1.0000,1.0000
u_chan.ce_bank,u_chan,front,1,1,1,0.0013,0.0000
u_chan.ce_count,u_chan,front,7,7,1,0.0739,0.0000
u_chan.chraw0_rd_addr,u_chan,front,8,0,0,1.0000,1.0000
u_chan.chraw0_rd_en,u_chan,front,1,0,0,1.0000,1.0000
u_chan.chraw1_rd_addr,u_chan,front,8,0,0,1.0000,1.0000
u_chan.chraw1_rd_en,u_chan,front,1,0,0,1.0000,1.0000
u_chan.done,u_chan,front,1,0,0,1.0000,1.0000
u_chan.entry_data0[0],u_chan,front,64,64,9,0.2306,0.0000
u_chan.entry_data0[1],u_chan,front,64,64,9,0.0195,0.0000
u_chan.entry_data1[0],u_chan,front,64,64,9,0.2306,0.0000
u_chan.entry_data1[1],u_chan,front,64,64,9,0.0195,0.0000
u_chan.entry_tone[0],u_chan,front,7,7,1,0.2306,0.0000
u_chan.entry_tone[1],u_chan,front,7,7,1,0.0195,0.0000
u_chan.entry_valid,u_chan,front,2,0,0,1.0000,1.0000
u_chan.half_held,u_chan,front,1,1,1,0.0013,0.0000
u_chan.ltf2_mode,u_chan,front,1,1,1,0.0013,0.0000
u_chan.pending,u_chan,front,2,0,0,1.0000,1.0000
u_chan.position,u_chan,front,7,7,1,0.1457,0.0000
u_chan.sb_rd_addr,u_chan,front,8,0,0,1.0000,1.0000
u_chan.sb_rd_en,u_chan,front,1,0,0,1.0000,1.0000
u_chan.u_sqrt.radicand,u_chan,front,32,32,5,0.0107,0.0000
u_chan.u_sqrt.remainder,u_chan,front,18,18,3,0.0107,0.0000
u_chan.u_sqrt.root,u_chan,front,16,16,2,0.0107,0.0000
u_chan.u_sqrt.running,u_chan,front,1,1,1,0.0107,0.0000
u_chan.u_sqrt.sigma,u_chan,front,16,16,2,0.0006,0.0000
u_chan.u_sqrt.step,u_chan,front,4,4,1,0.0107,0.0000
u_chraw0.bist_dout,u_chraw0,front,64,0,0,1.0000,1.0000
u_chraw0.rd_data,u_chraw0,front,64,0,0,1.0000,1.0000
u_chraw1.bist_dout,u_chraw1,front,64,0,0,1.0000,1.0000
u_chraw1.rd_data,u_chraw1,front,64,0,0,1.0000,1.0000
u_config_xfer.ack,u_config_xfer,core_clk,1,0,0,1.0000,1.0000
u_config_xfer.dst_data,u_config_xfer,core_clk,18,18,3,0.0033,0.0000
u_config_xfer.hold,u_config_xfer,fabric_clk,18,0,0,1.0000,1.0000
u_config_xfer.request,u_config_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_config_xfer.u_ack_sync.meta,u_config_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_config_xfer.u_ack_sync.q,u_config_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_config_xfer.u_request_sync.meta,u_config_xfer,core_clk,1,0,0,1.0000,1.0000
u_config_xfer.u_request_sync.q,u_config_xfer,core_clk,1,0,0,1.0000,1.0000
u_core_reset.meta,u_core_reset,core_clk,1,0,0,1.0000,1.0000
u_core_reset.released,u_core_reset,core_clk,1,0,0,1.0000,1.0000
u_count_xfer.ack,u_count_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_count_xfer.dst_data,u_count_xfer,fabric_clk,80,0,0,1.0000,1.0000
u_count_xfer.dst_valid,u_count_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_count_xfer.hold,u_count_xfer,core_clk,80,80,10,0.1070,0.1072
u_count_xfer.request,u_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_count_xfer.u_ack_sync.meta,u_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_count_xfer.u_ack_sync.q,u_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_count_xfer.u_request_sync.meta,u_count_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_count_xfer.u_request_sync.q,u_count_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_dmap.code_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.code_llrs,u_dmap,back,30,0,0,1.0000,1.0000
u_dmap.code_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.code_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.last_line,u_dmap,back,5,0,0,1.0000,1.0000
u_dmap.llr_wr_data,u_dmap,back,60,60,8,0.0681,0.0000
u_dmap.llr_wr_last,u_dmap,back,1,1,1,0.0681,0.0000
u_dmap.llr_wr_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.magnitude_line[1][0],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[1][1],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[1][2],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[1][3],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[2][0],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[2][1],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[2][2],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[2][3],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[3][0],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[3][1],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[3][2],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[3][3],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[4][0],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[4][1],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[4][2],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[4][3],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[5][2],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.magnitude_line[5][3],u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.mod_line[1],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.mod_line[2],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.mod_line[3],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.mod_line[4],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.mod_line[5],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.multiple_in_phase12,u_dmap,back,20,0,0,1.0000,1.0000
u_dmap.multiple_in_phase,u_dmap,back,16,0,0,1.0000,1.0000
u_dmap.multiple_in_phase_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.multiple_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.multiple_mod,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.multiple_negative,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.multiple_offset3,u_dmap,back,20,0,0,1.0000,1.0000
u_dmap.multiple_offset5,u_dmap,back,21,0,0,1.0000,1.0000
u_dmap.multiple_offset6,u_dmap,back,21,0,0,1.0000,1.0000
u_dmap.multiple_offset,u_dmap,back,18,0,0,1.0000,1.0000
u_dmap.multiple_quadrature12,u_dmap,back,20,0,0,1.0000,1.0000
u_dmap.multiple_quadrature,u_dmap,back,16,0,0,1.0000,1.0000
u_dmap.multiple_quadrature_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.multiple_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.multiple_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.negative_line[1],u_dmap,back,4,0,0,1.0000,1.0000
u_dmap.negative_line[2],u_dmap,back,4,0,0,1.0000,1.0000
u_dmap.negative_line[3],u_dmap,back,4,0,0,1.0000,1.0000
u_dmap.negative_line[4],u_dmap,back,4,0,0,1.0000,1.0000
u_dmap.negative_line[5],u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.product_in_phase,u_dmap,back,25,0,0,1.0000,1.0000
u_dmap.product_in_phase_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.product_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.product_mod,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.product_negative,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.product_offset,u_dmap,back,28,0,0,1.0000,1.0000
u_dmap.product_quadrature,u_dmap,back,25,0,0,1.0000,1.0000
u_dmap.product_quadrature_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.product_shift,u_dmap,back,5,0,0,1.0000,1.0000
u_dmap.product_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.product_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.scale_in_phase,u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.scale_in_phase_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.scale_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.scale_mantissa,u_dmap,back,10,0,0,1.0000,1.0000
u_dmap.scale_mod,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.scale_negative,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.scale_quadrature,u_dmap,back,15,0,0,1.0000,1.0000
u_dmap.scale_quadrature_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.scale_shift,u_dmap,back,5,0,0,1.0000,1.0000
u_dmap.scale_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.scale_valid_q,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.sinr1_hold,u_dmap,back,14,0,0,1.0000,1.0000
u_dmap.sinr_rd_addr,u_dmap,back,8,0,0,1.0000,1.0000
u_dmap.sinr_rd_en,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.term_in_phase,u_dmap,back,16,0,0,1.0000,1.0000
u_dmap.term_in_phase_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.term_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.term_mod,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.term_negative,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.term_offset,u_dmap,back,18,0,0,1.0000,1.0000
u_dmap.term_quadrature,u_dmap,back,16,0,0,1.0000,1.0000
u_dmap.term_quadrature_segment,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.term_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.term_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.valid_line,u_dmap,back,5,0,0,1.0000,1.0000
u_dmap.value_in_phase,u_dmap,back,66,0,0,1.0000,1.0000
u_dmap.value_last,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.value_mod,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.value_negative,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.value_outer,u_dmap,back,2,0,0,1.0000,1.0000
u_dmap.value_quadrature,u_dmap,back,66,0,0,1.0000,1.0000
u_dmap.value_stream,u_dmap,back,1,0,0,1.0000,1.0000
u_dmap.value_valid,u_dmap,back,1,0,0,1.0000,1.0000
u_eq.eq_out_x0,u_eq,back,32,0,0,1.0000,1.0000
u_eq.g_cmul[0].g_select[0].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[0].g_select[1].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[0].g_select[6].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.coef_re_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.data_im_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.data_re_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.diff_dc_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.k1,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.k2,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.k3,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.prod_im,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.prod_re,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.sum_ab_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[0].u_cmul.sum_cd_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.g_cmul[1].g_select[2].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[1].g_select[4].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.coef_re_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.data_im_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.data_re_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.diff_dc_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.k1,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.k2,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.k3,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.prod_im,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.prod_re,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.sum_ab_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[1].u_cmul.sum_cd_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.g_cmul[2].g_select[3].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[2].g_select[5].g_flag.flag,u_eq,back,1,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.coef_re_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.data_im_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.data_re_q,u_eq,back,16,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.diff_dc_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.k1,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.k2,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.k3,u_eq,back,34,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.prod_im,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.prod_re,u_eq,back,35,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.sum_ab_q,u_eq,back,17,0,0,1.0000,1.0000
u_eq.g_cmul[2].u_cmul.sum_cd_q,u_eq,back,18,0,0,1.0000,1.0000
u_eq.inv11_line[10],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[11],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[12],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[13],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[14],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[15],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[7],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[8],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv11_line[9],u_eq,back,16,0,0,1.0000,1.0000
u_eq.inv22_issue,u_eq,back,14,0,0,1.0000,1.0000
u_eq.inv22_sum,u_eq,back,16,0,0,1.0000,1.0000
u_eq.p1_im,u_eq,back,35,35,5,0.0718,0.0000
u_eq.p1_re,u_eq,back,35,35,5,0.0718,0.0000
u_eq.p2_im,u_eq,back,35,0,0,1.0000,1.0000
u_eq.p2_re,u_eq,back,35,0,0,1.0000,1.0000
u_eq.q11_im,u_eq,back,17,17,3,0.0718,0.0000
u_eq.q11_re,u_eq,back,16,16,3,0.0718,0.0000
u_eq.q12_im,u_eq,back,17,17,3,0.0718,0.0000
u_eq.q12_re,u_eq,back,16,16,3,0.0718,0.0000
u_eq.q21_im,u_eq,back,17,17,3,0.0718,0.0000
u_eq.q21_re,u_eq,back,16,16,3,0.0718,0.0000
u_eq.q22_im,u_eq,back,17,17,3,0.0718,0.0000
u_eq.q22_re,u_eq,back,16,16,3,0.0718,0.0000
u_eq.r12_line[10],u_eq,back,32,0,0,1.0000,1.0000
u_eq.r12_line[11],u_eq,back,32,0,0,1.0000,1.0000
u_eq.r12_line[7],u_eq,back,32,0,0,1.0000,1.0000
u_eq.r12_line[8],u_eq,back,32,0,0,1.0000,1.0000
u_eq.r12_line[9],u_eq,back,32,0,0,1.0000,1.0000
u_eq.rmem_rd_addr,u_eq,back,8,0,0,1.0000,1.0000
u_eq.rmem_rd_en,u_eq,back,1,0,0,1.0000,1.0000
u_eq.tag_line[10],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[11],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[12],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[13],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[14],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[15],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[16],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[17],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[18],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[19],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[1],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[2],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[3],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[4],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[5],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[6],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[7],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[8],u_eq,back,12,0,0,1.0000,1.0000
u_eq.tag_line[9],u_eq,back,12,0,0,1.0000,1.0000
u_eq.valid_line,u_eq,back,19,0,0,1.0000,1.0000
u_eq.w_im,u_eq,back,31,0,0,1.0000,1.0000
u_eq.w_re,u_eq,back,31,0,0,1.0000,1.0000
u_eq.x2_line[12],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[13],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[14],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[15],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[16],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[17],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[18],u_eq,back,32,0,0,1.0000,1.0000
u_eq.x2_line[19],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y0_line[1],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y0_line[2],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y0_line[3],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y0_line[4],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y1_line[1],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y1_line[2],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y1_line[3],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y1_line[4],u_eq,back,32,0,0,1.0000,1.0000
u_eq.y1_line[5],u_eq,back,32,0,0,1.0000,1.0000
u_eq.z1_high_first_im,u_eq,back,17,0,0,1.0000,1.0000
u_eq.z1_high_first_re,u_eq,back,17,0,0,1.0000,1.0000
u_eq.z1_high_second_im,u_eq,back,17,0,0,1.0000,1.0000
u_eq.z1_high_second_re,u_eq,back,17,0,0,1.0000,1.0000
u_eq.z1_line_im[11],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_im[12],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_im[13],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_im[14],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_re[11],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_re[12],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_re[13],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_line_re[14],u_eq,back,29,0,0,1.0000,1.0000
u_eq.z1_low_im,u_eq,back,13,0,0,1.0000,1.0000
u_eq.z1_low_re,u_eq,back,13,0,0,1.0000,1.0000
u_eq.z2_im,u_eq,back,30,0,0,1.0000,1.0000
u_eq.z2_re,u_eq,back,30,0,0,1.0000,1.0000
u_fabric_reset.meta,u_fabric_reset,fabric_clk,1,0,0,1.0000,1.0000
u_fabric_reset.released,u_fabric_reset,fabric_clk,1,0,0,1.0000,1.0000
u_fft_reset.meta,u_fft_reset,fft_clk,1,0,0,1.0000,1.0000
u_fft_reset.released,u_fft_reset,fft_clk,1,0,0,1.0000,1.0000
u_ingress.active,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress.bist_hold_ack,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress.count_dropped,u_ingress,fft_clk,16,0,0,1.0000,1.0000
u_ingress.count_ltf_dropped,u_ingress,fft_clk,8,0,0,1.0000,1.0000
u_ingress.count_truncated,u_ingress,fft_clk,8,0,0,1.0000,1.0000
u_ingress.dropping,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress.expected,u_ingress,fft_clk,7,0,0,1.0000,1.0000
u_ingress.half,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress.half_full_toggle,u_ingress,fft_clk,2,0,0,1.0000,1.0000
u_ingress.half_ltf_dropped,u_ingress,fft_clk,2,2,1,0.6132,0.0000
u_ingress.half_noise_var,u_ingress,fft_clk,32,32,5,0.6132,0.0000
u_ingress.half_symnum,u_ingress,fft_clk,14,14,3,0.6132,0.0000
u_ingress.half_type,u_ingress,fft_clk,4,4,1,0.6132,0.0000
u_ingress.ltf_drop_pending,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress.noise_q,u_ingress,fft_clk,16,0,0,1.0000,1.0000
u_ingress.sb_wr_data0,u_ingress,fft_clk,32,0,0,1.0000,1.0000
u_ingress.sb_wr_data1,u_ingress,fft_clk,32,0,0,1.0000,1.0000
u_ingress.symbol_q,u_ingress,fft_clk,2,0,0,1.0000,1.0000
u_ingress.symbol_type,u_ingress,fft_clk,2,0,0,1.0000,1.0000
u_ingress.symnum,u_ingress,fft_clk,7,7,1,0.0011,0.0000
u_ingress.symnum_next,u_ingress,fft_clk,7,0,0,1.0000,1.0000
u_ingress.tone_q,u_ingress,fft_clk,7,0,0,1.0000,1.0000
u_ingress.u_core_sync.meta,u_ingress,fft_clk,3,0,0,1.0000,1.0000
u_ingress.u_core_sync.q,u_ingress,fft_clk,3,0,0,1.0000,1.0000
u_ingress.valid_q,u_ingress,fft_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.ack,u_ingress_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.dst_data,u_ingress_count_xfer,core_clk,32,32,4,0.1442,0.1429
u_ingress_count_xfer.hold,u_ingress_count_xfer,fft_clk,32,0,0,1.0000,1.0000
u_ingress_count_xfer.request,u_ingress_count_xfer,fft_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.u_ack_sync.meta,u_ingress_count_xfer,fft_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.u_ack_sync.q,u_ingress_count_xfer,fft_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.u_request_sync.meta,u_ingress_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_ingress_count_xfer.u_request_sync.q,u_ingress_count_xfer,core_clk,1,0,0,1.0000,1.0000
u_issue.active,u_issue,back,1,0,0,1.0000,1.0000
u_issue.busy,u_issue,back,1,0,0,1.0000,1.0000
u_issue.data_go,u_issue,back,1,0,0,1.0000,1.0000
u_issue.flight,u_issue,back,3,0,0,1.0000,1.0000
u_issue.flight_last,u_issue,back,3,0,0,1.0000,1.0000
u_issue.issue_position,u_issue,back,7,7,2,0.0725,0.0000
u_issue.issue_tone,u_issue,back,7,6,1,0.0725,0.0000
u_issue.phase_low_seen,u_issue,back,1,0,0,1.0000,1.0000
u_issue.pilot_go,u_issue,back,1,0,0,1.0000,1.0000
u_issue.queue_count,u_issue,back,3,0,0,1.0000,1.0000
u_issue.queue_head,u_issue,back,2,0,0,1.0000,1.0000
u_issue.queue_tail,u_issue,back,2,0,0,1.0000,1.0000
u_issue.queue_y0[0],u_issue,back,32,32,4,0.0183,0.0000
u_issue.queue_y0[1],u_issue,back,32,32,4,0.0183,0.0000
u_issue.queue_y0[2],u_issue,back,32,32,4,0.0176,0.0000
u_issue.queue_y0[3],u_issue,back,32,32,4,0.0176,0.0000
u_issue.queue_y1[0],u_issue,back,32,32,4,0.0183,0.0000
u_issue.queue_y1[1],u_issue,back,32,32,4,0.0183,0.0000
u_issue.queue_y1[2],u_issue,back,32,32,4,0.0176,0.0000
u_issue.queue_y1[3],u_issue,back,32,32,4,0.0176,0.0000
u_issue.read_position,u_issue,back,7,7,2,0.0725,0.0000
u_issue.read_tone,u_issue,back,7,6,1,0.0725,0.0000
u_issue.reading,u_issue,back,1,0,0,1.0000,1.0000
u_issue.reads_done,u_issue,back,1,0,0,1.0000,1.0000
u_issue.rot_in_tag,u_issue,back,12,12,2,0.0718,0.0000
u_issue.rot_in_valid,u_issue,back,1,0,0,1.0000,1.0000
u_issue.rot_in_y0,u_issue,back,32,32,5,0.0718,0.0000
u_issue.rot_in_y1,u_issue,back,32,32,5,0.0718,0.0000
u_issue.sb_rd_addr,u_issue,back,8,8,1,0.0718,0.0000
u_issue.sb_rd_en,u_issue,back,1,0,0,1.0000,1.0000
u_issue.sb_rd_last,u_issue,back,1,0,0,1.0000,1.0000
u_issue.slot,u_issue,back,2,0,0,1.0000,1.0000
u_issue.space_ok,u_issue,back,1,0,0,1.0000,1.0000
u_issue.symbol_bank,u_issue,back,1,1,1,0.0006,0.0000
u_issue.symbol_half,u_issue,back,1,1,1,0.0006,0.0000
u_issue.symbol_mod,u_issue,back,2,2,1,0.0006,0.0000
u_issue.trk_gains,u_issue,back,16,16,2,0.0006,0.0000
u_issue.trk_pkt_first,u_issue,back,1,1,1,0.0006,0.0000
u_issue.trk_sym_start,u_issue,back,1,0,0,1.0000,1.0000
u_issue.trk_symnum,u_issue,back,7,7,1,0.0006,0.0000
u_link_core_fabric.ack,u_link_core_fabric,core_clk,1,0,0,1.0000,1.0000
u_link_core_fabric.ack_low_seen,u_link_core_fabric,core_clk,1,0,0,1.0000,1.0000
u_link_core_fabric.busy,u_link_core_fabric,core_clk,1,0,0,1.0000,1.0000
u_link_core_fabric.busy_delayed,u_link_core_fabric,core_clk,1,0,0,1.0000,1.0000
u_link_core_fabric.u_sync.meta,u_link_core_fabric,core_clk,2,0,0,1.0000,1.0000
u_link_core_fabric.u_sync.q,u_link_core_fabric,core_clk,2,0,0,1.0000,1.0000
u_link_core_fft.ack,u_link_core_fft,core_clk,1,0,0,1.0000,1.0000
u_link_core_fft.ack_low_seen,u_link_core_fft,core_clk,1,0,0,1.0000,1.0000
u_link_core_fft.busy,u_link_core_fft,core_clk,1,0,0,1.0000,1.0000
u_link_core_fft.busy_delayed,u_link_core_fft,core_clk,1,0,0,1.0000,1.0000
u_link_core_fft.u_sync.meta,u_link_core_fft,core_clk,2,0,0,1.0000,1.0000
u_link_core_fft.u_sync.q,u_link_core_fft,core_clk,2,0,0,1.0000,1.0000
u_link_fabric.ack,u_link_fabric,fabric_clk,1,0,0,1.0000,1.0000
u_link_fabric.ack_low_seen,u_link_fabric,fabric_clk,1,0,0,1.0000,1.0000
u_link_fabric.busy,u_link_fabric,fabric_clk,1,0,0,1.0000,1.0000
u_link_fabric.busy_delayed,u_link_fabric,fabric_clk,1,0,0,1.0000,1.0000
u_link_fabric.u_sync.meta,u_link_fabric,fabric_clk,2,0,0,1.0000,1.0000
u_link_fabric.u_sync.q,u_link_fabric,fabric_clk,2,0,0,1.0000,1.0000
u_link_fft.ack,u_link_fft,fft_clk,1,0,0,1.0000,1.0000
u_link_fft.ack_low_seen,u_link_fft,fft_clk,1,0,0,1.0000,1.0000
u_link_fft.busy,u_link_fft,fft_clk,1,0,0,1.0000,1.0000
u_link_fft.busy_delayed,u_link_fft,fft_clk,1,0,0,1.0000,1.0000
u_link_fft.u_sync.meta,u_link_fft,fft_clk,2,0,0,1.0000,1.0000
u_link_fft.u_sync.q,u_link_fft,fft_clk,2,0,0,1.0000,1.0000
u_llr.fifo0_rd_addr,u_llr,core_clk,8,8,1,0.0000,0.0000
u_llr.fifo0_rd_en,u_llr,core_clk,1,0,0,1.0000,1.0000
u_llr.flight,u_llr,core_clk,3,0,0,1.0000,1.0000
u_llr.llr_data,u_llr,core_clk,60,60,8,0.0681,0.0000
u_llr.llr_last,u_llr,core_clk,1,1,1,0.0681,0.0000
u_llr.llr_space_ok,u_llr,core_clk,1,0,0,1.0000,1.0000
u_llr.llr_valid,u_llr,core_clk,1,0,0,1.0000,1.0000
u_llr.queue[0],u_llr,core_clk,61,61,8,0.0227,0.0000
u_llr.queue[1],u_llr,core_clk,61,61,8,0.0227,0.0000
u_llr.queue[2],u_llr,core_clk,61,61,8,0.0227,0.0000
u_llr.queue_count,u_llr,core_clk,2,0,0,1.0000,1.0000
u_llr.queue_head,u_llr,core_clk,2,0,0,1.0000,1.0000
u_llr.queue_tail,u_llr,core_clk,2,0,0,1.0000,1.0000
u_llr.read_pointer,u_llr,core_clk,9,9,2,0.0008,0.0000
u_llr.skid_valid,u_llr,core_clk,1,0,0,1.0000,1.0000
u_llr.skid_word,u_llr,core_clk,61,61,8,0.0681,0.0000
u_llr.write_pointer,u_llr,core_clk,9,9,2,0.0008,0.0000
u_llrfifo0.bist_dout,u_llrfifo0,core_clk,32,0,0,1.0000,1.0000
u_llrfifo0.rd_data,u_llrfifo0,core_clk,31,0,0,1.0000,1.0000
u_llrfifo1.bist_dout,u_llrfifo1,core_clk,32,0,0,1.0000,1.0000
u_llrfifo1.rd_data,u_llrfifo1,core_clk,30,0,0,1.0000,1.0000
u_qmem0.bist_dout,u_qmem0,back,64,0,0,1.0000,1.0000
u_qmem0.rd_data,u_qmem0,back,64,0,0,1.0000,1.0000
u_qmem1.bist_dout,u_qmem1,back,64,0,0,1.0000,1.0000
u_qmem1.rd_data,u_qmem1,back,64,0,0,1.0000,1.0000
u_qr.a_column,u_qr,front,21,21,3,0.1141,0.0000
u_qr.aligned,u_qr,front,19,0,0,1.0000,1.0000
u_qr.b_column[0],u_qr,front,21,21,3,0.1134,0.0000
u_qr.b_column[1],u_qr,front,21,21,3,0.1134,0.0000
u_qr.b_column[2],u_qr,front,21,21,4,0.1134,0.0000
u_qr.b_column[3],u_qr,front,21,21,3,0.1134,0.0000
u_qr.beta1,u_qr,front,25,25,4,0.1134,0.0000
u_qr.beta2,u_qr,front,25,25,4,0.1134,0.0000
u_qr.c_a_select,u_qr,front,5,0,0,1.0000,1.0000
u_qr.c_b_select,u_qr,front,4,0,0,1.0000,1.0000
u_qr.c_round_shift,u_qr,front,6,0,0,1.0000,1.0000
u_qr.c_shift_im,u_qr,front,6,0,0,1.0000,1.0000
u_qr.c_shift_re,u_qr,front,6,0,0,1.0000,1.0000
u_qr.d11[0],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[1],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[2],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[3],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[4],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[5],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[6],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11[7],u_qr,front,16,16,2,0.2321,0.0000
u_qr.d11_exp[0],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[1],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[2],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[3],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[4],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[5],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[6],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d11_exp[7],u_qr,front,8,8,1,0.2321,0.0000
u_qr.d22[0],u_qr,front,16,16,2,0.1308,0.0000
u_qr.d22[1],u_qr,front,16,16,2,0.1308,0.0000
u_qr.d22_complex,u_qr,front,16,16,2,0.2321,0.0000
u_qr.d22_exp[0],u_qr,front,8,8,1,0.1308,0.0000
u_qr.d22_exp[1],u_qr,front,8,8,1,0.1308,0.0000
u_qr.diagonal,u_qr,front,20,0,0,1.0000,1.0000
u_qr.h11_magnitude,u_qr,front,21,21,3,0.1308,0.0000
u_qr.h12_rest_im,u_qr,front,20,20,3,0.2793,1.0000
u_qr.h12_rest_re,u_qr,front,20,20,3,0.2793,1.0000
u_qr.h12_x,u_qr,front,22,22,4,0.2321,0.0000
u_qr.h12_y,u_qr,front,22,22,4,0.2321,0.0000
u_qr.h21_magnitude,u_qr,front,21,21,3,0.2321,0.0000
u_qr.h22_rest_im,u_qr,front,20,20,3,0.1308,0.0000
u_qr.h22_rest_re,u_qr,front,20,20,3,0.1308,0.0000
u_qr.h22_x,u_qr,front,22,22,3,0.1304,0.0000
u_qr.h22_y,u_qr,front,22,22,4,0.1304,0.0000
u_qr.h_column,u_qr,front,64,64,8,0.2444,0.0000
u_qr.h_first,u_qr,front,128,128,16,0.1134,0.0000
u_qr.h_rd_addr,u_qr,front,8,0,0,1.0000,1.0000
u_qr.h_rd_en,u_qr,front,1,0,0,1.0000,1.0000
u_qr.issued,u_qr,front,7,7,1,0.0733,0.0000
u_qr.k1_square,u_qr,front,25,25,4,0.1134,0.0000
u_qr.k1k3_square,u_qr,front,25,25,4,0.2321,0.0000
u_qr.k3_square,u_qr,front,18,18,3,0.1304,0.0000
u_qr.one_minus_beta1,u_qr,front,25,25,4,0.1134,0.0000
u_qr.q11_im,u_qr,front,18,18,3,0.2321,0.0000
u_qr.q11_re,u_qr,front,18,18,3,0.2321,0.0000
u_qr.q21_im,u_qr,front,18,18,3,0.1304,0.0000
u_qr.q21_re,u_qr,front,18,18,3,0.1304,0.0000
u_qr.q2_word,u_qr,front,32,0,0,1.0000,1.0000
u_qr.qmem0_wr_addr,u_qr,front,8,8,1,0.0718,0.0000
u_qr.qmem0_wr_data,u_qr,front,64,64,8,0.0718,0.0000
u_qr.qmem0_wr_en,u_qr,front,1,0,0,1.0000,1.0000
u_qr.qmem1_wr_addr,u_qr,front,8,8,1,0.0718,0.0000
u_qr.qmem1_wr_data,u_qr,front,64,64,8,0.1967,0.5000
u_qr.qmem1_wr_en,u_qr,front,1,0,0,1.0000,1.0000
u_qr.qr_bank,u_qr,front,1,0,0,1.0000,1.0000
u_qr.qr_count,u_qr,front,7,0,0,1.0000,1.0000
u_qr.r12_im[0],u_qr,front,20,20,4,0.1141,0.0000
u_qr.r12_im[1],u_qr,front,20,20,3,0.1141,0.0000
u_qr.r12_im[2],u_qr,front,20,20,3,0.1141,0.0000
u_qr.r12_im[3],u_qr,front,20,20,3,0.1141,0.0000
u_qr.r12_im[4],u_qr,front,20,20,3,0.1141,0.0000
u_qr.r12_im[5],u_qr,front,20,20,3,0.1141,0.0000
u_qr.r12_im[6],u_qr,front,19,19,4,0.1141,0.0000
u_qr.r12_im[7],u_qr,front,19,19,4,0.1141,0.0000
u_qr.r12_im[8],u_qr,front,19,19,3,0.1141,0.0000
u_qr.r12_re[0],u_qr,front,20,20,3,0.1134,0.0000
u_qr.r12_re[1],u_qr,front,20,20,4,0.1134,0.0000
u_qr.r12_re[2],u_qr,front,20,20,3,0.1134,0.0000
u_qr.r12_re[3],u_qr,front,20,20,3,0.1134,0.0000
u_qr.r12_re[4],u_qr,front,20,20,3,0.1134,0.0000
u_qr.r12_re[5],u_qr,front,20,20,3,0.1134,0.0000
u_qr.r12_re[6],u_qr,front,19,19,4,0.1134,0.0000
u_qr.r12_re[7],u_qr,front,19,19,4,0.1134,0.0000
u_qr.r12_re[8],u_qr,front,19,19,3,0.1134,0.0000
u_qr.r12_scaled_im[0],u_qr,front,16,16,2,0.1308,0.0000
u_qr.r12_scaled_im[1],u_qr,front,16,16,2,0.1308,0.0000
u_qr.r12_scaled_re[0],u_qr,front,16,16,3,0.2321,0.0000
u_qr.r12_scaled_re[1],u_qr,front,16,16,3,0.2321,0.0000
u_qr.r12_scaled_re[2],u_qr,front,16,16,3,0.2321,0.0000
u_qr.reciprocal1,u_qr,front,16,16,2,0.1134,0.0000
u_qr.reciprocal2,u_qr,front,16,16,2,0.2793,1.0000
u_qr.reciprocal_last,u_qr,front,16,0,0,1.0000,1.0000
u_qr.rho22_square,u_qr,front,25,25,4,0.1304,0.0000
u_qr.rmem_wr_addr,u_qr,front,8,8,1,0.0718,0.0000
u_qr.rmem_wr_data,u_qr,front,64,64,8,0.0822,0.0000
u_qr.rmem_wr_en,u_qr,front,1,0,0,1.0000,1.0000
u_qr.running,u_qr,front,1,0,0,1.0000,1.0000
u_qr.sigma_held,u_qr,front,16,16,3,0.0006,0.0000
u_qr.sigma_scaled,u_qr,front,13,13,2,0.0006,0.0000
u_qr.sinr2,u_qr,front,16,16,2,0.1141,0.0000
u_qr.sinr_last,u_qr,front,16,0,0,1.0000,1.0000
u_qr.sinrmem_wr_addr,u_qr,front,8,8,1,0.0718,0.0000
u_qr.sinrmem_wr_data,u_qr,front,32,32,4,0.1011,0.0000
u_qr.sinrmem_wr_en,u_qr,front,1,0,0,1.0000,1.0000
u_qr.slot[0],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[10],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[11],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[1],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[2],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[3],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[4],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[5],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[6],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[7],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[8],u_qr,front,6,0,0,1.0000,1.0000
u_qr.slot[9],u_qr,front,6,0,0,1.0000,1.0000
u_qr.stage_tone[0],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_tone[10],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_tone[11],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[12],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[13],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[14],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[15],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[16],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[17],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_tone[1],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_tone[2],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_tone[3],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[4],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[5],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[6],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[7],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[8],u_qr,front,7,7,2,0.1141,0.0000
u_qr.stage_tone[9],u_qr,front,7,7,1,0.1141,0.0000
u_qr.stage_valid,u_qr,front,18,18,3,0.1155,0.0000
u_qr.u_complex_multiplier.a_im_q,u_qr,front,20,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.a_re_q,u_qr,front,20,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.b_re_q,u_qr,front,18,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.diff_b_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k1,u_qr,front,40,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k1_high,u_qr,front,29,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k1_low,u_qr,front,32,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k2,u_qr,front,40,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k2_high,u_qr,front,29,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k2_low,u_qr,front,31,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k3,u_qr,front,40,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k3_high,u_qr,front,29,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.k3_low,u_qr,front,31,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.product_im,u_qr,front,40,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.product_re,u_qr,front,40,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.sum_a_q,u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_complex_multiplier.sum_b_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_divider.divisor[0],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[1],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[2],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[3],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[4],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[5],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[6],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.divisor[7],u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.exponent[0],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[1],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[2],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[3],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[4],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[5],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[6],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[7],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.exponent[8],u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[0].bits,u_qr,front,2,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[1].bits,u_qr,front,4,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[2].bits,u_qr,front,6,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[3].bits,u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[4].bits,u_qr,front,10,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[5].bits,u_qr,front,12,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[6].bits,u_qr,front,14,0,0,1.0000,1.0000
u_qr.u_divider.g_stage[7].bits,u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.infinite,u_qr,front,9,0,0,1.0000,1.0000
u_qr.u_divider.quotient,u_qr,front,16,0,0,1.0000,1.0000
u_qr.u_divider.quotient_exp,u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.quotient_exp_copy,u_qr,front,8,0,0,1.0000,1.0000
u_qr.u_divider.remainder[0],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[1],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[2],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[3],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[4],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[5],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[6],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.remainder[7],u_qr,front,17,0,0,1.0000,1.0000
u_qr.u_divider.zero,u_qr,front,9,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.direction_q,u_qr,front,12,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.flip_q,u_qr,front,1,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.u_gain_x.value_out,u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.u_gain_y.value_out,u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.x_stage[6],u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_rotate.y_stage[6],u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.u_gain.value_out,u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.x_stage[6],u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_a_vector.y_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.u_gain.value_out,u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.x_stage[6],u_qr,front,21,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[0],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[1],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[2],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[3],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[4],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_engine_b.y_stage[5],u_qr,front,22,0,0,1.0000,1.0000
u_qr.u_im,u_qr,front,22,22,4,0.1308,0.0000
u_qr.u_multiplier_x.a_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_multiplier_x.b_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_multiplier_x.high_q,u_qr,front,28,0,0,1.0000,1.0000
u_qr.u_multiplier_x.low_q,u_qr,front,30,0,0,1.0000,1.0000
u_qr.u_multiplier_x.product,u_qr,front,38,0,0,1.0000,1.0000
u_qr.u_multiplier_y.a_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_multiplier_y.b_q,u_qr,front,19,0,0,1.0000,1.0000
u_qr.u_multiplier_y.high_q,u_qr,front,28,0,0,1.0000,1.0000
u_qr.u_multiplier_y.low_q,u_qr,front,20,0,0,1.0000,1.0000
u_qr.u_multiplier_y.product,u_qr,front,28,0,0,1.0000,1.0000
u_qr.u_re,u_qr,front,22,22,3,0.2793,1.0000
u_qr.v_magnitude[0],u_qr,front,21,21,3,0.1304,0.0000
u_qr.v_magnitude[1],u_qr,front,21,21,3,0.1304,0.0000
u_qr.w_magnitude[0],u_qr,front,21,21,3,0.1308,0.0000
u_qr.w_magnitude[1],u_qr,front,21,21,3,0.1308,0.0000
u_qr.w_magnitude[2],u_qr,front,21,21,3,0.1308,0.0000
u_qr.w_magnitude[3],u_qr,front,21,21,4,0.1308,0.0000
u_qr.w_magnitude[4],u_qr,front,21,21,3,0.1308,0.0000
u_qr.written[0],u_qr,front,7,0,0,1.0000,1.0000
u_qr.written[1],u_qr,front,7,0,0,1.0000,1.0000
u_qr.written[2],u_qr,front,7,0,0,1.0000,1.0000
u_qr.written[3],u_qr,front,7,0,0,1.0000,1.0000
u_qr.x_round,u_qr,front,1,0,0,1.0000,1.0000
u_qr.x_shift,u_qr,front,6,0,0,1.0000,1.0000
u_qr.x_unit,u_qr,front,18,0,0,1.0000,1.0000
u_qr.y_previous,u_qr,front,22,0,0,1.0000,1.0000
u_qr.y_unit,u_qr,front,18,0,0,1.0000,1.0000
u_rmem.bist_dout,u_rmem,back,64,0,0,1.0000,1.0000
u_rmem.rd_data,u_rmem,back,64,0,0,1.0000,1.0000
u_rot.enter_cpe,u_rot,back,16,16,3,0.0718,0.0000
u_rot.enter_product,u_rot,back,15,15,3,0.0718,0.0000
u_rot.enter_tag,u_rot,back,12,12,2,0.0718,0.0000
u_rot.enter_valid,u_rot,back,1,0,0,1.0000,1.0000
u_rot.enter_y0,u_rot,back,32,32,5,0.0718,0.0000
u_rot.enter_y1,u_rot,back,32,32,5,0.0718,0.0000
u_rot.first_valid,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[0].g_angle.out_z,u_rot,back,15,0,0,1.0000,1.0000
u_rot.g_stage[0].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[0].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[0].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[0].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[0].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[1].g_angle.out_z,u_rot,back,13,0,0,1.0000,1.0000
u_rot.g_stage[1].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[1].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[1].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[1].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[1].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[2].g_angle.out_z,u_rot,back,11,0,0,1.0000,1.0000
u_rot.g_stage[2].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[2].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[2].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[2].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[2].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[3].g_angle.out_z,u_rot,back,9,0,0,1.0000,1.0000
u_rot.g_stage[3].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[3].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[3].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[3].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[3].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[4].g_angle.out_z,u_rot,back,5,0,0,1.0000,1.0000
u_rot.g_stage[4].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[4].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[4].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[4].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[4].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[5].out_x,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[5].out_y,u_rot,back,19,0,0,1.0000,1.0000
u_rot.g_stage[5].second_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.g_stage[5].tag_out,u_rot,back,12,0,0,1.0000,1.0000
u_rot.g_stage[5].valid_out,u_rot,back,1,0,0,1.0000,1.0000
u_rot.hold_angle,u_rot,back,14,14,3,0.0718,0.0000
u_rot.hold_negate_x,u_rot,back,1,1,1,0.0718,0.0000
u_rot.hold_negate_y,u_rot,back,1,1,1,0.0718,0.0000
u_rot.hold_swap,u_rot,back,1,1,1,0.0718,0.0000
u_rot.lane_sample,u_rot,back,32,0,0,1.0000,1.0000
u_rot.out_tag,u_rot,back,12,12,2,0.0718,0.0000
u_rot.out_valid,u_rot,back,1,0,0,1.0000,1.0000
u_rot.out_y0,u_rot,back,32,32,5,0.0718,0.0000
u_rot.out_y1,u_rot,back,32,32,4,0.0718,0.0000
u_rot.second_valid,u_rot,back,1,0,0,1.0000,1.0000
u_seq.back_enable,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.bank,u_seq,core_clk,1,1,1,0.0006,0.0000
u_seq.bist_grant,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.bist_hold,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.bist_state,u_seq,core_clk,3,0,0,1.0000,1.0000
u_seq.chan_bank,u_seq,core_clk,1,1,1,0.0013,0.0000
u_seq.chan_half,u_seq,core_clk,1,1,1,0.0013,0.0000
u_seq.chan_ltf2,u_seq,core_clk,1,1,1,0.0013,0.0000
u_seq.chan_noise_var,u_seq,core_clk,16,16,3,0.0013,0.0000
u_seq.chan_start,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.channel_valid,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.count_detected,u_seq,core_clk,16,16,2,0.0006,0.0000
u_seq.count_nochan,u_seq,core_clk,16,16,2,0.0000,0.0000
u_seq.count_packets,u_seq,core_clk,16,16,3,0.0006,0.0000
u_seq.drain,u_seq,core_clk,6,6,1,0.2992,0.0000
u_seq.flush,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.flush_count,u_seq,core_clk,2,0,0,1.0000,1.0000
u_seq.front_enable,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.half,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.half_free_toggle,u_seq,core_clk,2,0,0,1.0000,1.0000
u_seq.issue_bank,u_seq,core_clk,1,1,1,0.0006,0.0000
u_seq.issue_gains,u_seq,core_clk,16,16,3,0.0006,0.0000
u_seq.issue_half,u_seq,core_clk,1,1,1,0.0006,0.0000
u_seq.issue_mod,u_seq,core_clk,2,2,1,0.0006,0.0000
u_seq.issue_pkt_first,u_seq,core_clk,1,1,1,0.0006,0.0000
u_seq.issue_start,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.issue_symnum,u_seq,core_clk,7,7,2,0.0006,0.0000
u_seq.ltf1_seen,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.meta_ltf_dropped,u_seq,core_clk,1,1,1,0.0019,0.0000
u_seq.meta_noise_var,u_seq,core_clk,16,16,3,0.0019,0.0000
u_seq.meta_symnum,u_seq,core_clk,7,7,2,0.0019,0.0000
u_seq.meta_type,u_seq,core_clk,2,2,1,0.0019,0.0000
u_seq.packet_first,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.packet_gains,u_seq,core_clk,16,16,3,0.0006,0.0000
u_seq.packet_mod,u_seq,core_clk,2,2,1,0.0006,0.0000
u_seq.qr_bank,u_seq,core_clk,1,1,1,0.0006,0.0000
u_seq.qr_start,u_seq,core_clk,1,0,0,1.0000,1.0000
u_seq.state,u_seq,core_clk,2,0,0,1.0000,1.0000
u_seq.u_fft_sync.meta,u_seq,core_clk,3,0,0,1.0000,1.0000
u_seq.u_fft_sync.q,u_seq,core_clk,3,0,0,1.0000,1.0000
u_sinrmem.bist_dout,u_sinrmem,back,32,0,0,1.0000,1.0000
u_sinrmem.rd_data,u_sinrmem,back,28,0,0,1.0000,1.0000
u_status_xfer.ack,u_status_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_status_xfer.dst_data,u_status_xfer,fabric_clk,12,0,0,1.0000,1.0000
u_status_xfer.hold,u_status_xfer,core_clk,12,12,2,0.0001,0.0000
u_status_xfer.request,u_status_xfer,core_clk,1,0,0,1.0000,1.0000
u_status_xfer.u_ack_sync.meta,u_status_xfer,core_clk,1,0,0,1.0000,1.0000
u_status_xfer.u_ack_sync.q,u_status_xfer,core_clk,1,0,0,1.0000,1.0000
u_status_xfer.u_request_sync.meta,u_status_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_status_xfer.u_request_sync.q,u_status_xfer,fabric_clk,1,0,0,1.0000,1.0000
u_symbuf0.bist_dout,u_symbuf0,back,32,0,0,1.0000,1.0000
u_symbuf0.rd_data,u_symbuf0,back,32,0,0,1.0000,1.0000
u_symbuf1.bist_dout,u_symbuf1,back,32,0,0,1.0000,1.0000
u_symbuf1.rd_data,u_symbuf1,back,32,0,0,1.0000,1.0000
u_tap.bist_start,u_tap,fabric_clk,1,0,0,1.0000,1.0000
u_tap.dr_shift,u_tap,fabric_clk,32,0,0,1.0000,1.0000
u_tap.instruction,u_tap,fabric_clk,4,0,0,1.0000,1.0000
u_tap.ir_shift,u_tap,fabric_clk,4,0,0,1.0000,1.0000
u_tap.state,u_tap,fabric_clk,4,0,0,1.0000,1.0000
u_tap.tdo,u_tap,fabric_clk,1,0,0,1.0000,1.0000
u_trk.advancing,u_trk,back,1,0,0,1.0000,1.0000
u_trk.cpe,u_trk,back,24,24,3,0.0013,0.0000
u_trk.fit_start,u_trk,back,1,0,0,1.0000,1.0000
u_trk.frequency,u_trk,back,24,24,4,0.0013,0.0000
u_trk.gains,u_trk,back,16,16,2,0.0006,0.0000
u_trk.input_last,u_trk,back,1,1,1,0.0038,0.0000
u_trk.input_tone,u_trk,back,7,7,1,0.0038,0.0000
u_trk.input_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.input_x0,u_trk,back,32,32,4,0.0038,0.0000
u_trk.input_x1,u_trk,back,32,32,4,0.0038,0.0000
u_trk.last_symnum,u_trk,back,7,7,1,0.0006,0.0000
u_trk.loop_second,u_trk,back,1,0,0,1.0000,1.0000
u_trk.pattern_first,u_trk,back,6,6,1,0.0006,0.0000
u_trk.pattern_second,u_trk,back,6,6,2,0.0006,0.0000
u_trk.pilot_differ,u_trk,back,1,1,1,0.0038,0.0000
u_trk.pilot_last,u_trk,back,1,1,1,0.0038,0.0000
u_trk.pilot_negate,u_trk,back,1,1,1,0.0038,0.0000
u_trk.pilot_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.pilot_weight,u_trk,back,2,2,1,0.0038,0.0000
u_trk.pilot_weight_negate,u_trk,back,1,1,1,0.0038,0.0000
u_trk.pilot_x0,u_trk,back,32,32,4,0.0038,0.0000
u_trk.pilot_x1,u_trk,back,32,32,5,0.0038,0.0000
u_trk.polarity_state,u_trk,back,7,7,2,0.0006,0.0000
u_trk.slope,u_trk,back,24,24,3,0.0013,0.0000
u_trk.slope_integral,u_trk,back,24,0,0,1.0000,1.0000
u_trk.slope_proportional,u_trk,back,24,0,0,1.0000,1.0000
u_trk.slope_rate,u_trk,back,20,20,3,0.0013,0.0000
u_trk.steps_left,u_trk,back,7,7,1,0.0006,0.0000
u_trk.strip_im,u_trk,back,17,0,0,1.0000,1.0000
u_trk.strip_last,u_trk,back,1,0,0,1.0000,1.0000
u_trk.strip_negate,u_trk,back,1,0,0,1.0000,1.0000
u_trk.strip_re,u_trk,back,17,0,0,1.0000,1.0000
u_trk.strip_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.strip_weight,u_trk,back,2,0,0,1.0000,1.0000
u_trk.strip_weight_negate,u_trk,back,1,0,0,1.0000,1.0000
u_trk.sum_im,u_trk,back,20,20,3,0.0052,0.0000
u_trk.sum_re,u_trk,back,20,20,4,0.0052,0.0000
u_trk.trk_done,u_trk,back,1,0,0,1.0000,1.0000
u_trk.trk_phase_ready,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[1].out_step_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[1].out_x,u_trk,back,20,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[1].out_y,u_trk,back,19,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[1].out_z,u_trk,back,16,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[3].out_step_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[3].out_x,u_trk,back,20,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[3].out_y,u_trk,back,17,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[3].out_z,u_trk,back,16,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[5].out_step_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[5].out_x,u_trk,back,14,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[5].out_y,u_trk,back,15,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[5].out_z,u_trk,back,16,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[7].out_step_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[7].out_x,u_trk,back,12,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[7].out_y,u_trk,back,13,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[7].out_z,u_trk,back,16,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[9].out_step_valid,u_trk,back,1,0,0,1.0000,1.0000
u_trk.u_arctan.g_step[9].out_z,u_trk,back,16,0,0,1.0000,1.0000
u_trk.weighted_sum,u_trk,back,22,22,3,0.0052,0.0000
