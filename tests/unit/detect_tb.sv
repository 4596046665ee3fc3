// Unit testbench of tone_issue, equalizer, demapper and llr_fifo
`timescale 1ns/1ps

module detect_tb #(
  parameter int EQ_MULTS = 3
);

  localparam int Tones = 114;
  localparam int DataTones = 108;
  localparam int Slots = 8;
  localparam int RotatorLatency = 10;
  localparam int PredictDelay = 12;
  localparam int TrackDelay = 24;
  localparam int WatchdogCycles = 400000;
  localparam real Pi = 3.14159265358979;
  localparam real SinrMax = 4095.0 / 2.0;
  localparam real ReciprocalMax = 4095.0 / 65536.0;

  // Tolerances, in Q3.12 steps for x and in code steps for LLRs
  localparam real ToleranceX2 = 1.5;
  localparam real ToleranceX1 = 4.0;
  localparam int  ToleranceCode = 1;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;

  always #3.5715 clk = !clk;

  // tone_issue
  logic        start = 1'b0;
  logic        half = 1'b0;
  logic        bank = 1'b0;
  logic [10:0] symnum = '0;
  logic        pkt_first = 1'b0;
  logic [1:0]  mod = '0;
  logic [15:0] gains = 16'h3020;
  logic        reads_done;
  logic        busy;
  logic        sb_rd_en;
  logic [7:0]  sb_rd_addr;
  logic [31:0] sb_rd_data0;
  logic [31:0] sb_rd_data1;
  logic        qr_busy = 1'b0;
  logic        qr_bank = 1'b0;
  logic [6:0]  qr_count = '0;
  logic        trk_sym_start;
  logic [10:0] trk_symnum;
  logic        trk_pkt_first;
  logic [15:0] trk_gains;
  logic        trk_phase_ready = 1'b1;
  logic        trk_done = 1'b0;
  logic        rot_in_valid;
  logic [31:0] rot_in_y0;
  logic [31:0] rot_in_y1;
  logic [11:0] rot_in_tag;
  logic        llr_space_ok;

  // equalizer
  logic        rot_out_valid;
  logic [31:0] rot_out_y0;
  logic [31:0] rot_out_y1;
  logic [11:0] rot_out_tag;
  logic        qmem0_rd_en;
  logic [7:0]  qmem0_rd_addr;
  logic [63:0] qmem0_rd_data;
  logic        qmem1_rd_en;
  logic [7:0]  qmem1_rd_addr;
  logic [63:0] qmem1_rd_data;
  logic        rmem_rd_en;
  logic [7:0]  rmem_rd_addr;
  logic [63:0] rmem_rd_data;
  logic        eq_out_valid;
  logic [31:0] eq_out_x0;
  logic [31:0] eq_out_x1;
  logic [11:0] eq_out_tag;

  // demapper and FIFO
  logic        sinr_rd_en;
  logic [7:0]  sinr_rd_addr;
  logic [31:0] sinr_rd_data;
  logic        llr_wr_valid;
  logic [59:0] llr_wr_data;
  logic        llr_wr_last;
  logic        llr_valid;
  logic [59:0] llr_data;
  logic        llr_last;
  logic        llr_ready = 1'b1;
  logic        fifo0_wr_en;
  logic [7:0]  fifo0_wr_addr;
  logic [31:0] fifo0_wr_data;
  logic        fifo0_rd_en;
  logic [7:0]  fifo0_rd_addr;
  logic [31:0] fifo0_rd_data;
  logic        fifo1_wr_en;
  logic [7:0]  fifo1_wr_addr;
  logic [31:0] fifo1_wr_data;
  logic        fifo1_rd_en;
  logic [7:0]  fifo1_rd_addr;
  logic [31:0] fifo1_rd_data;

  // Bench write ports
  logic        sb_wr_en = 1'b0;
  logic [7:0]  sb_wr_addr = '0;
  logic [31:0] sb_wr_data0 = '0;
  logic [31:0] sb_wr_data1 = '0;
  logic        qr_wr_en = 1'b0;
  logic [7:0]  qr_wr_addr = '0;
  logic [63:0] qmem0_wr_data = '0;
  logic [63:0] qmem1_wr_data = '0;
  logic [63:0] rmem_wr_data = '0;
  logic [31:0] sinr_wr_data = '0;
  logic        qr_clear = 1'b0;

  // Units under test
  tone_issue #(.EQ_MULTS(EQ_MULTS)) u_tone_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .start           (start),
    .half            (half),
    .bank            (bank),
    .symnum          (symnum),
    .pkt_first       (pkt_first),
    .mod             (mod),
    .gains           (gains),
    .reads_done      (reads_done),
    .busy            (busy),
    .sb_rd_en        (sb_rd_en),
    .sb_rd_addr      (sb_rd_addr),
    .sb_rd_data0     (sb_rd_data0),
    .sb_rd_data1     (sb_rd_data1),
    .qr_busy         (qr_busy),
    .qr_bank         (qr_bank),
    .qr_count        (qr_count),
    .trk_sym_start   (trk_sym_start),
    .trk_symnum      (trk_symnum),
    .trk_pkt_first   (trk_pkt_first),
    .trk_gains       (trk_gains),
    .trk_phase_ready (trk_phase_ready),
    .trk_done        (trk_done),
    .rot_in_valid    (rot_in_valid),
    .rot_in_y0       (rot_in_y0),
    .rot_in_y1       (rot_in_y1),
    .rot_in_tag      (rot_in_tag),
    .llr_space_ok    (llr_space_ok),
    .llr_wr_valid    (llr_wr_valid),
    .llr_wr_last     (llr_wr_last)
  );

  equalizer #(.EQ_MULTS(EQ_MULTS)) u_equalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .rot_out_valid (rot_out_valid),
    .rot_out_y0    (rot_out_y0),
    .rot_out_y1    (rot_out_y1),
    .rot_out_tag   (rot_out_tag),
    .qmem0_rd_en   (qmem0_rd_en),
    .qmem0_rd_addr (qmem0_rd_addr),
    .qmem0_rd_data (qmem0_rd_data),
    .qmem1_rd_en   (qmem1_rd_en),
    .qmem1_rd_addr (qmem1_rd_addr),
    .qmem1_rd_data (qmem1_rd_data),
    .rmem_rd_en    (rmem_rd_en),
    .rmem_rd_addr  (rmem_rd_addr),
    .rmem_rd_data  (rmem_rd_data),
    .eq_out_valid  (eq_out_valid),
    .eq_out_x0     (eq_out_x0),
    .eq_out_x1     (eq_out_x1),
    .eq_out_tag    (eq_out_tag)
  );

  demapper u_demapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .eq_out_valid (eq_out_valid),
    .eq_out_x0    (eq_out_x0),
    .eq_out_x1    (eq_out_x1),
    .eq_out_tag   (eq_out_tag),
    .sinr_rd_en   (sinr_rd_en),
    .sinr_rd_addr (sinr_rd_addr),
    .sinr_rd_data (sinr_rd_data),
    .llr_wr_valid (llr_wr_valid),
    .llr_wr_data  (llr_wr_data),
    .llr_wr_last  (llr_wr_last)
  );

  llr_fifo u_llr_fifo (
    .clk_out       (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .llr_wr_valid  (llr_wr_valid),
    .llr_wr_data   (llr_wr_data),
    .llr_wr_last   (llr_wr_last),
    .llr_space_ok  (llr_space_ok),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .fifo0_wr_en   (fifo0_wr_en),
    .fifo0_wr_addr (fifo0_wr_addr),
    .fifo0_wr_data (fifo0_wr_data),
    .fifo0_rd_en   (fifo0_rd_en),
    .fifo0_rd_addr (fifo0_rd_addr),
    .fifo0_rd_data (fifo0_rd_data),
    .fifo1_wr_en   (fifo1_wr_en),
    .fifo1_wr_addr (fifo1_wr_addr),
    .fifo1_wr_data (fifo1_wr_data),
    .fifo1_rd_en   (fifo1_rd_en),
    .fifo1_rd_addr (fifo1_rd_addr),
    .fifo1_rd_data (fifo1_rd_data)
  );

  // Stand-in memories
  detect_tb_memory #(.WIDTH(32), .NAME("u_symbuf0")) u_symbuf0 (
    .clk (clk), .rd_en (sb_rd_en), .rd_addr (sb_rd_addr), .rd_data (sb_rd_data0),
    .wr_en (sb_wr_en), .wr_addr (sb_wr_addr), .wr_data (sb_wr_data0),
    .clear (1'b0), .clear_bank (1'b0)
  );

  detect_tb_memory #(.WIDTH(32), .NAME("u_symbuf1")) u_symbuf1 (
    .clk (clk), .rd_en (sb_rd_en), .rd_addr (sb_rd_addr), .rd_data (sb_rd_data1),
    .wr_en (sb_wr_en), .wr_addr (sb_wr_addr), .wr_data (sb_wr_data1),
    .clear (1'b0), .clear_bank (1'b0)
  );

  detect_tb_memory #(.WIDTH(64), .CHECK_WRITTEN(1'b1), .NAME("u_qmem0")) u_qmem0 (
    .clk (clk), .rd_en (qmem0_rd_en), .rd_addr (qmem0_rd_addr), .rd_data (qmem0_rd_data),
    .wr_en (qr_wr_en), .wr_addr (qr_wr_addr), .wr_data (qmem0_wr_data),
    .clear (qr_clear), .clear_bank (qr_bank)
  );

  detect_tb_memory #(.WIDTH(64), .CHECK_WRITTEN(1'b1), .NAME("u_qmem1")) u_qmem1 (
    .clk (clk), .rd_en (qmem1_rd_en), .rd_addr (qmem1_rd_addr), .rd_data (qmem1_rd_data),
    .wr_en (qr_wr_en), .wr_addr (qr_wr_addr), .wr_data (qmem1_wr_data),
    .clear (qr_clear), .clear_bank (qr_bank)
  );

  detect_tb_memory #(.WIDTH(64), .CHECK_WRITTEN(1'b1), .NAME("u_rmem")) u_rmem (
    .clk (clk), .rd_en (rmem_rd_en), .rd_addr (rmem_rd_addr), .rd_data (rmem_rd_data),
    .wr_en (qr_wr_en), .wr_addr (qr_wr_addr), .wr_data (rmem_wr_data),
    .clear (qr_clear), .clear_bank (qr_bank)
  );

  detect_tb_memory #(.WIDTH(32), .CHECK_WRITTEN(1'b1), .NAME("u_sinrmem")) u_sinrmem (
    .clk (clk), .rd_en (sinr_rd_en), .rd_addr (sinr_rd_addr), .rd_data (sinr_rd_data),
    .wr_en (qr_wr_en), .wr_addr (qr_wr_addr), .wr_data (sinr_wr_data),
    .clear (qr_clear), .clear_bank (qr_bank)
  );

  detect_tb_memory #(.WIDTH(32), .NAME("u_llrfifo0")) u_llrfifo0 (
    .clk (clk), .rd_en (fifo0_rd_en), .rd_addr (fifo0_rd_addr), .rd_data (fifo0_rd_data),
    .wr_en (fifo0_wr_en), .wr_addr (fifo0_wr_addr), .wr_data (fifo0_wr_data),
    .clear (1'b0), .clear_bank (1'b0)
  );

  detect_tb_memory #(.WIDTH(32), .NAME("u_llrfifo1")) u_llrfifo1 (
    .clk (clk), .rd_en (fifo1_rd_en), .rd_addr (fifo1_rd_addr), .rd_data (fifo1_rd_data),
    .wr_en (fifo1_wr_en), .wr_addr (fifo1_wr_addr), .wr_data (fifo1_wr_data),
    .clear (1'b0), .clear_bank (1'b0)
  );

  // Stand-in rotator: a pass-through of fixed latency
  logic [RotatorLatency:1] rotator_valid;
  logic [75:0]             rotator_line [1:RotatorLatency];

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      rotator_valid <= '0;
    end else begin
      rotator_valid <= {rotator_valid[RotatorLatency-1:1], rot_in_valid};
    end
    rotator_line[1] <= {rot_in_tag, rot_in_y1, rot_in_y0};
    for (int stage = 2; stage <= RotatorLatency; stage++) begin
      rotator_line[stage] <= rotator_line[stage-1];
    end
  end

  assign rot_out_valid = rotator_valid[RotatorLatency];
  assign {rot_out_tag, rot_out_y1, rot_out_y0} = rotator_line[RotatorLatency];

  // Stand-in tracker: predicted phase a few cycles after trk_sym_start, trk_done
  // a fixed time after the sixth equalized pilot
  int predict_wait = 0;
  int track_wait = 0;

  always @(posedge clk) begin
    trk_done <= 1'b0;
    if (!rst_n || flush) begin
      trk_phase_ready <= 1'b1;
      predict_wait = 0;
      track_wait = 0;
    end else begin
      if (trk_sym_start) begin
        trk_phase_ready <= 1'b0;
        predict_wait = PredictDelay;
      end else if (predict_wait > 0) begin
        predict_wait--;
        if (predict_wait == 0) begin
          trk_phase_ready <= 1'b1;
        end
      end
      if (eq_out_valid && eq_out_tag[11] && eq_out_tag[10]) begin
        track_wait = TrackDelay;
      end else if (track_wait > 0) begin
        track_wait--;
        if (track_wait == 0) begin
          trk_done <= 1'b1;
        end
      end
    end
  end

  // Tone plan in QR order
  int tone_of [Tones];
  int position_of [128];

  initial begin
    automatic int pilots [6] = '{-53, -25, -11, 11, 25, 53};
    int position;
    for (int index = 0; index < 6; index++) begin
      tone_of[index] = pilots[index];
    end
    position = 6;
    for (int tone = -58; tone <= 58; tone++) begin
      if (tone > -2 && tone < 2) begin
        continue;
      end
      if (tone == -53 || tone == -25 || tone == -11 || tone == 11 || tone == 25 || tone == 53) begin
        continue;
      end
      tone_of[position] = tone;
      position++;
    end
    for (int index = 0; index < Tones; index++) begin
      position_of[tone_of[index] & 127] = index;
    end
  end

  // Random numbers and rounding
  function automatic real uniform();
    return (real'($urandom) + 0.5) / 4294967296.0;
  endfunction

  function automatic real gauss();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * Pi * uniform());
  endfunction

  function automatic real round_away(input real value);
    if (value >= 0.0) begin
      return $floor(value + 0.5);
    end
    return -$floor(-value + 0.5);
  endfunction

  function automatic int saturate(input real value, input int bits);
    real limit;
    limit = power2(bits - 1);
    if (value > limit - 1.0) begin
      return int'(limit - 1.0);
    end
    if (value < -limit) begin
      return int'(-limit);
    end
    return int'(value);
  endfunction

  function automatic int field16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic real power2(input int exponent);
    real value;
    value = 1.0;
    for (int step = 0; step < exponent; step++) begin
      value = value * 2.0;
    end
    for (int step = 0; step < -exponent; step++) begin
      value = value / 2.0;
    end
    return value;
  endfunction

  // Memory word formats
  function automatic logic [15:0] encode_reciprocal(input real value);
    int exponent;
    int mantissa;
    if (value >= ReciprocalMax) begin
      return {4'd0, 12'd4095};
    end
    if (value <= 0.0) begin
      return 16'd0;
    end
    exponent = -5 - int'($floor($ln(value) / $ln(2.0)));
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 15) begin
      return 16'd0;
    end
    mantissa = int'(round_away(value * power2(exponent + 16)));
    if (mantissa > 4095) begin
      if (exponent == 0) begin
        return {4'd0, 12'd4095};
      end
      exponent--;
      mantissa = int'(round_away(value * power2(exponent + 16)));
    end
    return {4'(exponent), 12'(mantissa)};
  endfunction

  function automatic real decode_reciprocal(input logic [15:0] code);
    return real'(code[11:0]) * power2(-(int'(code[15:12]) + 16));
  endfunction

  function automatic logic [15:0] encode_sinr(input real value);
    int exponent;
    int mantissa;
    if (value >= SinrMax) begin
      return {4'd15, 12'd4095};
    end
    if (value < power2(-5)) begin
      return 16'd0;
    end
    exponent = int'($floor($ln(value) / $ln(2.0))) + 5;
    mantissa = int'(round_away(value * power2(16 - exponent)));
    if (mantissa > 4095) begin
      if (exponent == 15) begin
        return {4'd15, 12'd4095};
      end
      exponent++;
      mantissa = int'(round_away(value * power2(16 - exponent)));
    end
    return {4'(exponent), 12'(mantissa)};
  endfunction

  function automatic real decode_sinr(input logic [15:0] code);
    return real'(code[11:0]) * power2(int'(code[15:12]) - 16);
  endfunction

  // Channel and factor of each bank: [bank][position][antenna][stream]
  real h_re [2][Tones][2][2];
  real h_im [2][Tones][2][2];
  real q_re [2][Tones][2][2];
  real q_im [2][Tones][2][2];
  real r12_re [2][Tones];
  real r12_im [2][Tones];
  real inverse [2][Tones][2];
  real sinr_value [2][Tones][2];
  real noise [2];
  logic [63:0] q0_word [2][Tones];
  logic [63:0] q1_word [2][Tones];
  logic [63:0] r_word [2][Tones];
  logic [31:0] s_word [2][Tones];

  // kind 0: Rayleigh; 1: well conditioned; 2: first tones singular or zero
  task automatic make_channel(input int which, input int kind, input real snr_db, input real amplitude);
    real snr;
    real r11;
    real r22;
    real v_re [2];
    real v_im [2];
    real vs_re;
    real vs_im;
    real beta [2];
    real sigma;
    real sinr_1;
    real sinr_2;
    real b2r12_re;
    real b2r12_im;
    snr = $exp(snr_db / 10.0 * $ln(10.0));
    noise[which] = 2.0 * amplitude * amplitude / snr;
    sigma = $sqrt(noise[which]);
    for (int p = 0; p < Tones; p++) begin
      for (int a = 0; a < 2; a++) begin
        for (int s = 0; s < 2; s++) begin
          if (kind == 1) begin
            h_re[which][p][a][s] = amplitude * ((a == s ? 1.0 : 0.0) + 0.15 * gauss());
            h_im[which][p][a][s] = amplitude * 0.15 * gauss();
          end else begin
            h_re[which][p][a][s] = amplitude * gauss() / $sqrt(2.0);
            h_im[which][p][a][s] = amplitude * gauss() / $sqrt(2.0);
          end
        end
      end
      if (kind == 2 && p < 8) begin
        for (int a = 0; a < 2; a++) begin
          h_re[which][p][a][1] = (p < 4) ? 0.0 : 0.5 * h_re[which][p][a][0];
          h_im[which][p][a][1] = (p < 4) ? 0.0 : 0.5 * h_im[which][p][a][0];
          if (p < 2) begin
            h_re[which][p][a][0] = 0.0;
            h_im[which][p][a][0] = 0.0;
          end
        end
      end

      // QR of [H; sigma I] by Gram-Schmidt
      r11 = $sqrt(h_re[which][p][0][0] ** 2 + h_im[which][p][0][0] ** 2
                  + h_re[which][p][1][0] ** 2 + h_im[which][p][1][0] ** 2 + noise[which]);
      for (int a = 0; a < 2; a++) begin
        q_re[which][p][a][0] = h_re[which][p][a][0] / r11;
        q_im[which][p][a][0] = h_im[which][p][a][0] / r11;
      end
      r12_re[which][p] = 0.0;
      r12_im[which][p] = 0.0;
      for (int a = 0; a < 2; a++) begin
        r12_re[which][p] += q_re[which][p][a][0] * h_re[which][p][a][1] + q_im[which][p][a][0] * h_im[which][p][a][1];
        r12_im[which][p] += q_re[which][p][a][0] * h_im[which][p][a][1] - q_im[which][p][a][0] * h_re[which][p][a][1];
      end
      for (int a = 0; a < 2; a++) begin
        v_re[a] = h_re[which][p][a][1] - (r12_re[which][p] * q_re[which][p][a][0] - r12_im[which][p] * q_im[which][p][a][0]);
        v_im[a] = h_im[which][p][a][1] - (r12_re[which][p] * q_im[which][p][a][0] + r12_im[which][p] * q_re[which][p][a][0]);
      end
      vs_re = -r12_re[which][p] * sigma / r11;
      vs_im = -r12_im[which][p] * sigma / r11;
      r22 = $sqrt(v_re[0] ** 2 + v_im[0] ** 2 + v_re[1] ** 2 + v_im[1] ** 2
                  + vs_re ** 2 + vs_im ** 2 + noise[which]);
      for (int a = 0; a < 2; a++) begin
        q_re[which][p][a][1] = v_re[a] / r22;
        q_im[which][p][a][1] = v_im[a] / r22;
      end

      // Unbiased coefficients and SINR
      sinr_2 = r22 ** 2 / noise[which] - 1.0;
      sinr_1 = 1.0 / (noise[which] * (1.0 / r11 ** 2
               + (r12_re[which][p] ** 2 + r12_im[which][p] ** 2) / (r11 ** 2 * r22 ** 2))) - 1.0;
      sinr_value[which][p][0] = (sinr_1 < 0.0) ? 0.0 : (sinr_1 > SinrMax ? SinrMax : sinr_1);
      sinr_value[which][p][1] = (sinr_2 < 0.0) ? 0.0 : (sinr_2 > SinrMax ? SinrMax : sinr_2);
      for (int s = 0; s < 2; s++) begin
        beta[s] = sinr_value[which][p][s] / (1.0 + sinr_value[which][p][s]);
      end
      inverse[which][p][0] = (beta[0] * r11 > 0.0) ? 1.0 / (beta[0] * r11) : ReciprocalMax;
      inverse[which][p][1] = (beta[1] * r22 > 0.0) ? 1.0 / (beta[1] * r22) : ReciprocalMax;
      for (int s = 0; s < 2; s++) begin
        if (inverse[which][p][s] > ReciprocalMax) begin
          inverse[which][p][s] = ReciprocalMax;
        end
      end
      b2r12_re = beta[1] * r12_re[which][p];
      b2r12_im = beta[1] * r12_im[which][p];
      r12_re[which][p] = b2r12_re;
      r12_im[which][p] = b2r12_im;

      // Words
      q0_word[which][p] = {16'(saturate(round_away(q_re[which][p][0][0] * 16384.0), 16)),
                           16'(saturate(round_away(q_im[which][p][0][0] * 16384.0), 16)),
                           16'(saturate(round_away(q_re[which][p][1][0] * 16384.0), 16)),
                           16'(saturate(round_away(q_im[which][p][1][0] * 16384.0), 16))};
      q1_word[which][p] = {16'(saturate(round_away(q_re[which][p][0][1] * 16384.0), 16)),
                           16'(saturate(round_away(q_im[which][p][0][1] * 16384.0), 16)),
                           16'(saturate(round_away(q_re[which][p][1][1] * 16384.0), 16)),
                           16'(saturate(round_away(q_im[which][p][1][1] * 16384.0), 16))};
      r_word[which][p] = {16'(saturate(round_away(b2r12_re), 16)), 16'(saturate(round_away(b2r12_im), 16)),
                          encode_reciprocal(inverse[which][p][0]), encode_reciprocal(inverse[which][p][1])};
      s_word[which][p] = {encode_sinr(sinr_value[which][p][0]), encode_sinr(sinr_value[which][p][1])};
    end
  endtask

  // Symbols in flight, by slot
  int   slot_bank [Slots];
  int   slot_mod [Slots];
  int   slot_sign_check [Slots];
  int   slot_y_re [Slots][Tones][2];
  int   slot_y_im [Slots][Tones][2];
  int   slot_bits [Slots][Tones][2];
  logic [31:0] slot_x0 [Slots][Tones];
  logic [31:0] slot_x1 [Slots][Tones];
  int   slot_start_cycle [Slots];

  function automatic int bits_per_axis(input int modulation);
    return (modulation == 0) ? 1 : modulation;
  endfunction

  function automatic real level_scale(input int modulation);
    case (modulation)
      0: return 1.0;
      1: return 1.0 / $sqrt(2.0);
      2: return 1.0 / $sqrt(10.0);
      default: return 1.0 / $sqrt(42.0);
    endcase
  endfunction

  // Gray axis: level index i carries the bits of i ^ (i >> 1), b0 first
  function automatic real axis_level(input int bits, input int count);
    int index;
    index = 0;
    for (int b = count - 1; b >= 0; b--) begin
      index = index | (((bits >> b) & 1) ^ ((index >> (b + 1)) & 1)) << b;
    end
    return real'(2 * index - (1 << count) + 1);
  endfunction

  task automatic make_symbol(input int slot, input int which, input int modulation, input int sign_check);
    real x_re [2];
    real x_im [2];
    real y_re;
    real y_im;
    real sigma;
    int count;
    int bits;
    slot_bank[slot] = which;
    slot_mod[slot] = modulation;
    slot_sign_check[slot] = sign_check;
    sigma = $sqrt(noise[which] / 2.0);
    count = bits_per_axis(modulation);
    for (int p = 0; p < Tones; p++) begin
      for (int s = 0; s < 2; s++) begin
        bits = $urandom;
        if (p < 6 || modulation == 0) begin
          bits = bits & 1;
          x_re[s] = (bits == 1) ? 1.0 : -1.0;
          x_im[s] = 0.0;
        end else begin
          bits = bits & ((1 << (2 * count)) - 1);
          x_re[s] = axis_level(bits >> count, count) * level_scale(modulation);
          x_im[s] = axis_level(bits & ((1 << count) - 1), count) * level_scale(modulation);
        end
        slot_bits[slot][p][s] = bits;
      end
      for (int a = 0; a < 2; a++) begin
        y_re = sigma * gauss();
        y_im = sigma * gauss();
        for (int s = 0; s < 2; s++) begin
          y_re += h_re[which][p][a][s] * x_re[s] - h_im[which][p][a][s] * x_im[s];
          y_im += h_re[which][p][a][s] * x_im[s] + h_im[which][p][a][s] * x_re[s];
        end
        slot_y_re[slot][p][a] = saturate(round_away(y_re), 16);
        slot_y_im[slot][p][a] = saturate(round_away(y_im), 16);
      end
    end
  endtask

  // Symbol-buffer write, one word a cycle
  task automatic write_symbol(input int slot, input logic which_half);
    for (int p = 0; p < Tones; p++) begin
      @(posedge clk);
      sb_wr_en <= 1'b1;
      sb_wr_addr <= {which_half, 7'(tone_of[p])};
      sb_wr_data0 <= {16'(slot_y_re[slot][p][0]), 16'(slot_y_im[slot][p][0])};
      sb_wr_data1 <= {16'(slot_y_re[slot][p][1]), 16'(slot_y_im[slot][p][1])};
    end
    @(posedge clk);
    sb_wr_en <= 1'b0;
  endtask

  // Stand-in QR: words tone by tone in QR order, counted after each tone
  task automatic load_factor(input int which, input bit overlap);
    @(posedge clk);
    qr_bank <= which[0];
    qr_busy <= overlap;
    qr_count <= '0;
    qr_clear <= 1'b1;
    @(posedge clk);
    qr_clear <= 1'b0;
    for (int p = 0; p < Tones; p++) begin
      @(posedge clk);
      qr_wr_en <= 1'b1;
      qr_wr_addr <= {which[0], 7'(tone_of[p])};
      qmem0_wr_data <= q0_word[which][p];
      qmem1_wr_data <= q1_word[which][p];
      rmem_wr_data <= r_word[which][p];
      sinr_wr_data <= s_word[which][p];
      qr_count <= 7'(p + 1);
      @(posedge clk);
      qr_wr_en <= 1'b0;
      if (overlap) begin
        repeat (4) @(posedge clk);
      end
    end
    @(posedge clk);
    qr_busy <= 1'b0;
  endtask

  // Bookkeeping
  int errors = 0;
  int cycle = 0;
  int started = 0;
  int eq_symbol = 0;
  int eq_position = 0;
  int llr_symbol = 0;
  int llr_position = 0;
  int written_words = 0;
  int accepted = 0;
  int flushed_reads = 0;
  int reads_done_count = 0;
  int symbol_reads = 0;
  bit half_released = 1'b0;
  int stored_words = 0;
  int stored_max = 0;
  int done_seen = 0;
  bit quiet_after_flush = 1'b0;
  int ready_mode = 0;
  int measure = 0;
  real interval_sum = 0.0;
  int interval_count = 0;
  int last_word_cycle = 0;
  real error_x1 = 0.0;
  real error_x2 = 0.0;
  int code_checks = 0;
  int code_off_by_one = 0;
  real ideal_sum = 0.0;
  int ideal_count = 0;
  int ideal_max = 0;
  int latency_max = 0;
  int stall_cycles = 0;
  int space_low_cycles = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // LLR ready: 0 always, 1 random, 2 held low
  always @(posedge clk) begin
    case (ready_mode)
      1: llr_ready <= ($urandom % 3) != 0;
      2: llr_ready <= 1'b0;
      default: llr_ready <= 1'b1;
    endcase
  end

  // Max-log LLR of one stream in float, positive for 1
  task automatic float_llrs(input real x_re, input real x_im, input real sinr, input int modulation,
                            output real llr [6]);
    int count;
    real scale;
    real value;
    real distance;
    real d0 [3];
    real d1 [3];
    int code;
    count = bits_per_axis(modulation);
    scale = level_scale(modulation);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      llr[bit_index] = 0.0;
    end
    for (int axis = 0; axis < 2; axis++) begin
      if (modulation == 0 && axis == 1) begin
        break;
      end
      value = (axis == 0) ? x_re : x_im;
      for (int b = 0; b < 3; b++) begin
        d0[b] = 1.0e30;
        d1[b] = 1.0e30;
      end
      for (int index = 0; index < (1 << count); index++) begin
        code = index ^ (index >> 1);
        distance = (value - real'(2 * index - (1 << count) + 1) * scale) ** 2;
        for (int b = 0; b < count; b++) begin
          if (((code >> (count - 1 - b)) & 1) == 1) begin
            d1[b] = (distance < d1[b]) ? distance : d1[b];
          end else begin
            d0[b] = (distance < d0[b]) ? distance : d0[b];
          end
        end
      end
      for (int b = 0; b < count; b++) begin
        llr[axis * count + b] = sinr * (d0[b] - d1[b]);
      end
    end
  endtask

  function automatic int llr_code(input real llr);
    real rounded;
    rounded = round_away(2.0 * llr);
    if (rounded > 15.0) begin
      return 15;
    end
    if (rounded < -15.0) begin
      return -15;
    end
    return int'(rounded);
  endfunction

  function automatic int field5(input logic [59:0] word, input int stream, input int bit_index);
    logic [4:0] value;
    value = word[30 * stream + 5 * bit_index +: 5];
    return int'($signed(value));
  endfunction

  // Equalizer output check
  always @(posedge clk) begin
    int slot;
    int p;
    int which;
    real z_re [2];
    real z_im [2];
    real qre;
    real qim;
    real x2_ref_re;
    real x2_ref_im;
    real x1_ref_re;
    real x1_ref_im;
    real x2_hw_re;
    real x2_hw_im;
    real w_re;
    real w_im;
    real inv11;
    real inv22;
    real r12re;
    real r12im;
    logic [11:0] expected_tag;
    if (rst_n && eq_out_valid) begin
      if (quiet_after_flush) begin
        errors++;
        $display("%t equalizer output after flush", $time);
      end
      slot = eq_symbol % Slots;
      p = eq_position;
      which = slot_bank[slot];
      expected_tag = {p < 6, p == 5 || p == Tones - 1, which[0], 2'(slot_mod[slot]), 7'(tone_of[p])};
      if (eq_out_tag !== expected_tag) begin
        errors++;
        $display("%t tag %h, expected %h (symbol %0d position %0d)", $time, eq_out_tag, expected_tag, eq_symbol, p);
      end

      // z from the stored words
      for (int s = 0; s < 2; s++) begin
        z_re[s] = 0.0;
        z_im[s] = 0.0;
        for (int a = 0; a < 2; a++) begin
          if (s == 0) begin
            qre = real'(field16(q0_word[which][p][63 - 32 * a -: 16])) / 16384.0;
            qim = real'(field16(q0_word[which][p][47 - 32 * a -: 16])) / 16384.0;
          end else begin
            qre = real'(field16(q1_word[which][p][63 - 32 * a -: 16])) / 16384.0;
            qim = real'(field16(q1_word[which][p][47 - 32 * a -: 16])) / 16384.0;
          end
          z_re[s] += qre * slot_y_re[slot][p][a] + qim * slot_y_im[slot][p][a];
          z_im[s] += qre * slot_y_im[slot][p][a] - qim * slot_y_re[slot][p][a];
        end
      end
      inv11 = decode_reciprocal(r_word[which][p][31:16]);
      inv22 = decode_reciprocal(r_word[which][p][15:0]);
      r12re = real'(field16(r_word[which][p][63:48]));
      r12im = real'(field16(r_word[which][p][47:32]));

      x2_ref_re = z_re[1] * inv22 * 4096.0;
      x2_ref_im = z_im[1] * inv22 * 4096.0;
      x2_hw_re = real'(field16(eq_out_x1[31:16]));
      x2_hw_im = real'(field16(eq_out_x1[15:0]));
      w_re = z_re[0] - (r12re * x2_hw_re - r12im * x2_hw_im) / 4096.0;
      w_im = z_im[0] - (r12re * x2_hw_im + r12im * x2_hw_re) / 4096.0;
      x1_ref_re = w_re * inv11 * 4096.0;
      x1_ref_im = w_im * inv11 * 4096.0;

      if (!close(x2_hw_re, x2_ref_re, ToleranceX2) || !close(x2_hw_im, x2_ref_im, ToleranceX2)
          || !close(real'(field16(eq_out_x0[31:16])), x1_ref_re, ToleranceX1)
          || !close(real'(field16(eq_out_x0[15:0])), x1_ref_im, ToleranceX1)) begin
        errors++;
        $display("%t x mismatch symbol %0d tone %0d: x1 %0d %0d expected %f %f, x2 %0d %0d expected %f %f",
                 $time, eq_symbol, tone_of[p], field16(eq_out_x0[31:16]), field16(eq_out_x0[15:0]),
                 x1_ref_re, x1_ref_im, field16(eq_out_x1[31:16]), field16(eq_out_x1[15:0]),
                 x2_ref_re, x2_ref_im);
      end
      error_x2 = max_error(error_x2, x2_hw_re, x2_ref_re);
      error_x2 = max_error(error_x2, x2_hw_im, x2_ref_im);
      error_x1 = max_error(error_x1, real'(field16(eq_out_x0[31:16])), x1_ref_re);
      error_x1 = max_error(error_x1, real'(field16(eq_out_x0[15:0])), x1_ref_im);
      slot_x0[slot][p] = eq_out_x0;
      slot_x1[slot][p] = eq_out_x1;

      eq_position++;
      if (eq_position == Tones) begin
        eq_position = 0;
        eq_symbol++;
      end
    end
  end

  function automatic real max_error(input real largest, input real hardware, input real reference);
    real difference;
    if (reference > 32767.0 || reference < -32768.0) begin
      return largest;
    end
    difference = hardware > reference ? hardware - reference : reference - hardware;
    return difference > largest ? difference : largest;
  endfunction

  // Saturated reference in Q3.12
  function automatic bit close(input real hardware, input real reference, input real tolerance);
    real limited;
    limited = reference > 32767.0 ? 32767.0 : (reference < -32768.0 ? -32768.0 : reference);
    return (hardware - limited <= tolerance) && (limited - hardware <= tolerance);
  endfunction

  // Issue order, tracker protocol and QR interlock at the rotator input
  always @(posedge clk) begin
    int p;
    if (!rst_n || flush || trk_sym_start) begin
      done_seen = 0;
    end else if (trk_done) begin
      done_seen = 1;
    end
    if (rst_n && !flush && rot_in_valid) begin
      p = position_of[rot_in_tag[6:0]];
      if (qr_busy && qr_bank == rot_in_tag[9] && p >= qr_count) begin
        errors++;
        $display("%t tone %0d issued before its QR words were counted", $time, tone_of[p]);
      end
      if (!rot_in_tag[11] && !done_seen) begin
        errors++;
        $display("%t data tone issued before trk_done", $time);
      end
      if (rot_in_tag[11] && !trk_phase_ready) begin
        errors++;
        $display("%t pilot issued before the predicted phase", $time);
      end
    end
    if (rst_n && busy && !llr_space_ok) begin
      space_low_cycles++;
    end
  end

  // FIFO writes and busy
  always @(posedge clk) begin
    if (rst_n && llr_wr_valid) begin
      if (quiet_after_flush) begin
        errors++;
        $display("%t LLR write after flush", $time);
      end
      written_words++;
      if (llr_wr_last != (written_words % DataTones == 0)) begin
        errors++;
        $display("%t llr_wr_last on word %0d", $time, written_words);
      end
    end
    if (rst_n && reads_done) begin
      reads_done_count++;
      if (symbol_reads != Tones) begin
        errors++;
        $display("%t reads_done after %0d reads", $time, symbol_reads);
      end
      half_released = 1'b1;
    end
    if (rst_n && sb_rd_en) begin
      symbol_reads++;
      if (half_released) begin
        errors++;
        $display("%t symbol-buffer read after reads_done", $time);
      end
    end
    if (start || flush) begin
      symbol_reads = 0;
      half_released = 1'b0;
    end
  end

  // Words in the FIFO SRAMs
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      stored_words = 0;
    end else begin
      stored_words += int'(fifo0_wr_en) - int'(fifo0_rd_en);
      stored_max = stored_words > stored_max ? stored_words : stored_max;
    end
  end

  // busy rises with trk_sym_start and must stay up until the last word is written
  always @(posedge clk) begin
    if (rst_n && trk_sym_start) begin
      accepted++;
      if ({trk_symnum, trk_pkt_first, trk_gains} !== {symnum, pkt_first, gains}) begin
        errors++;
        $display("%t tracker start with symbol %0d first %b gains %h", $time, trk_symnum, trk_pkt_first, trk_gains);
      end
    end
    if (rst_n && !busy && !flush && written_words != accepted * DataTones) begin
      errors++;
      $display("%t busy low with %0d LLR words of the symbols started not yet written", $time,
               accepted * DataTones - written_words);
    end
  end

  // LLR output check
  logic        hold_valid = 1'b0;
  logic [60:0] hold_word;

  always @(posedge clk) begin
    int slot;
    int p;
    int which;
    real x_re;
    real x_im;
    real llr [6];
    real ideal [6];
    real z_re [2];
    real z_im [2];
    real ideal_x_re [2];
    real ideal_x_im [2];
    real t_re;
    real t_im;
    int code;
    int expected;
    int difference;
    int count;
    int bit_value;
    if (rst_n && hold_valid && {llr_last, llr_data} !== hold_word) begin
      errors++;
      $display("%t LLR word changed while not taken", $time);
    end
    if (rst_n && hold_valid && !llr_valid) begin
      errors++;
      $display("%t llr_valid dropped while not taken", $time);
    end
    hold_valid = rst_n && !flush && llr_valid && !llr_ready;
    hold_word = {llr_last, llr_data};

    if (rst_n && llr_valid && llr_ready) begin
      if (quiet_after_flush) begin
        errors++;
        $display("%t LLR word after flush", $time);
      end
      slot = llr_symbol % Slots;
      p = 6 + llr_position;
      which = slot_bank[slot];
      count = (slot_mod[slot] == 0) ? 1 : 2 * slot_mod[slot];
      if (llr_last != (llr_position == DataTones - 1)) begin
        errors++;
        $display("%t llr_last %b on word %0d", $time, llr_last, llr_position);
      end

      // Ideal detector from the float factor
      for (int s = 0; s < 2; s++) begin
        z_re[s] = 0.0;
        z_im[s] = 0.0;
        for (int a = 0; a < 2; a++) begin
          z_re[s] += q_re[which][p][a][s] * slot_y_re[slot][p][a] + q_im[which][p][a][s] * slot_y_im[slot][p][a];
          z_im[s] += q_re[which][p][a][s] * slot_y_im[slot][p][a] - q_im[which][p][a][s] * slot_y_re[slot][p][a];
        end
      end
      ideal_x_re[1] = z_re[1] * inverse[which][p][1];
      ideal_x_im[1] = z_im[1] * inverse[which][p][1];
      t_re = z_re[0] - (r12_re[which][p] * ideal_x_re[1] - r12_im[which][p] * ideal_x_im[1]);
      t_im = z_im[0] - (r12_re[which][p] * ideal_x_im[1] + r12_im[which][p] * ideal_x_re[1]);
      ideal_x_re[0] = t_re * inverse[which][p][0];
      ideal_x_im[0] = t_im * inverse[which][p][0];

      for (int s = 0; s < 2; s++) begin
        x_re = real'(field16(s == 0 ? slot_x0[slot][p][31:16] : slot_x1[slot][p][31:16])) / 4096.0;
        x_im = real'(field16(s == 0 ? slot_x0[slot][p][15:0] : slot_x1[slot][p][15:0])) / 4096.0;
        float_llrs(x_re, x_im, decode_sinr(s == 0 ? s_word[which][p][31:16] : s_word[which][p][15:0]),
                   slot_mod[slot], llr);
        float_llrs(ideal_x_re[s], ideal_x_im[s], sinr_value[which][p][s], slot_mod[slot], ideal);
        for (int b = 0; b < 6; b++) begin
          code = field5(llr_data, s, b);
          expected = llr_code(llr[b]);
          difference = code > expected ? code - expected : expected - code;
          if (b >= count) begin
            if (code != 0) begin
              errors++;
              $display("%t unused LLR field %0d of stream %0d is %0d", $time, b, s, code);
            end
            continue;
          end
          code_checks++;
          if (difference == 1) begin
            code_off_by_one++;
          end
          if (difference > ToleranceCode) begin
            errors++;
            $display("%t LLR symbol %0d tone %0d stream %0d bit %0d: %0d, expected %0d (%f)",
                     $time, llr_symbol, tone_of[p], s, b, code, expected, llr[b]);
          end
          difference = code - llr_code(ideal[b]);
          difference = difference < 0 ? -difference : difference;
          ideal_sum += difference;
          ideal_count++;
          ideal_max = difference > ideal_max ? difference : ideal_max;
          if (slot_sign_check[slot] != 0) begin
            bit_value = (slot_bits[slot][p][s] >> (count - 1 - b)) & 1;
            if (code == 0 || (code > 0) != (bit_value == 1)) begin
              errors++;
              $display("%t sign of LLR %0d for bit %0d at high SNR, symbol %0d tone %0d stream %0d",
                       $time, code, bit_value, llr_symbol, tone_of[p], s);
            end
          end
        end
      end

      if (measure != 0 && llr_position > 0) begin
        interval_sum += real'(cycle - last_word_cycle);
        interval_count++;
      end
      last_word_cycle = cycle;

      llr_position++;
      if (llr_position == DataTones) begin
        if (measure != 0 && cycle - slot_start_cycle[slot] > latency_max) begin
          latency_max = cycle - slot_start_cycle[slot];
        end
        llr_position = 0;
        llr_symbol++;
      end
    end
  end

  // Start one symbol when the issue side is free
  task automatic start_symbol(input int slot, input int number, input bit first);
    @(posedge clk);
    start <= 1'b1;
    gains <= 16'(16'h3020 + started);
    half <= slot[0];
    bank <= slot_bank[slot][0];
    symnum <= 11'(number);
    pkt_first <= first;
    mod <= 2'(slot_mod[slot]);
    slot_start_cycle[slot] = cycle;
    started++;
    @(posedge clk);
    start <= 1'b0;
  endtask

  // One packet of data symbols. Symbol n + 1 is written into the other half
  // while n is detected and starts when busy falls, as the sequencer does.
  task automatic run_packet(input int which, input int modulation, input int symbols,
                            input bit qr_overlap, input int sign_check);
    int slot;
    int base_reads;
    slot = started % Slots;
    make_symbol(slot, which, modulation, sign_check);
    write_symbol(slot, slot[0]);
    if (qr_overlap) begin
      fork
        load_factor(which, 1'b1);
      join_none
      repeat (20) @(posedge clk);
    end else begin
      load_factor(which, 1'b0);
    end
    for (int n = 0; n < symbols; n++) begin
      slot = started % Slots;
      base_reads = reads_done_count;
      start_symbol(slot, n, n == 0);
      if (n + 1 < symbols) begin
        make_symbol((slot + 1) % Slots, which, modulation, sign_check);
        write_symbol((slot + 1) % Slots, !slot[0]);
      end
      wait (reads_done_count > base_reads);
      @(posedge clk);
      wait (!busy);
    end
    wait (!busy && !qr_busy);
  endtask

  // Wait until every word of the symbols started has left the FIFO
  task automatic drain();
    wait (llr_symbol == started && !llr_valid);
    repeat (4) @(posedge clk);
  endtask

  // Stimulus
  initial begin
    int seed;
    int written_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Throughput: 64-QAM at 35 dB on a well-conditioned channel
    make_channel(0, 1, 35.0, 1000.0);
    measure = 1;
    run_packet(0, 3, 3, 1'b0, 1);
    drain();
    measure = 0;
    $display("detect cycles per tone %0.2f", interval_sum / real'(interval_count));
    $display("detect largest start-to-last-LLR latency %0d cycles", latency_max);
    if (interval_sum / real'(interval_count) > real'((EQ_MULTS == 4) ? 2 : 3) + 0.001) begin
      errors++;
      $display("cycles per tone above the issue period");
    end

    // QR overlapping the first symbol, 16-QAM
    make_channel(1, 0, 20.0, 1000.0);
    run_packet(1, 2, 3, 1'b1, 0);
    drain();

    // QPSK with random backpressure, then a long stall that fills the FIFO
    make_channel(0, 0, 15.0, 6000.0);
    ready_mode = 1;
    run_packet(0, 1, 2, 1'b0, 0);
    drain();
    ready_mode = 2;
    fork
      begin
        repeat (1500) @(posedge clk);
        ready_mode = 1;
      end
    join_none
    make_channel(1, 0, 25.0, 1000.0);
    run_packet(1, 3, 4, 1'b0, 0);
    drain();
    ready_mode = 0;
    if (space_low_cycles == 0) begin
      errors++;
      $display("the stall never brought llr_space_ok low");
    end

    // BPSK at low SNR, and 64-QAM on singular and zero channels
    make_channel(0, 0, 5.0, 1000.0);
    run_packet(0, 0, 2, 1'b0, 0);
    drain();
    make_channel(1, 2, 12.0, 1000.0);
    run_packet(1, 3, 2, 1'b1, 0);
    drain();

    // Flush in the middle of a data pass, then one clean symbol
    make_channel(0, 0, 20.0, 40.0);
    make_symbol(started % Slots, 0, 2, 0);
    write_symbol(started % Slots, started % 2 == 1);
    load_factor(0, 1'b0);
    written_before = written_words;
    flushed_reads = reads_done_count;
    start_symbol(started % Slots, 0, 1'b1);
    wait (written_words >= written_before + 40);
    @(posedge clk);
    flush <= 1'b1;
    repeat (3) @(posedge clk);
    flush <= 1'b0;
    quiet_after_flush = 1'b1;
    started--;
    accepted = started;
    written_words = accepted * DataTones;
    flushed_reads = reads_done_count - flushed_reads;
    eq_symbol = started;
    eq_position = 0;
    llr_symbol = started;
    llr_position = 0;
    repeat (200) @(posedge clk);
    if (busy || llr_valid || !llr_space_ok) begin
      errors++;
      $display("not idle after flush: busy %b llr_valid %b llr_space_ok %b", busy, llr_valid, llr_space_ok);
    end
    quiet_after_flush = 1'b0;
    run_packet(0, 2, 1, 1'b0, 0);
    drain();

    // Summary
    $display("detect largest x error in Q3.12 steps: x1 %0.3f, x2 %0.3f", error_x1, error_x2);
    $display("detect %0d LLR checks, %0d off by one step", code_checks, code_off_by_one);
    $display("detect LLR against the float detector: mean %0.3f, largest %0d", ideal_sum / real'(ideal_count), ideal_max);
    $display("detect %0d cycles with llr_space_ok low, at most %0d words in the SRAMs", space_low_cycles, stored_max);
    errors += u_qmem0.errors + u_qmem1.errors + u_rmem.errors + u_sinrmem.errors;
    if (reads_done_count != started + flushed_reads) begin
      errors++;
      $display("reads_done pulsed %0d times for %0d symbols", reads_done_count, started + flushed_reads);
    end
    if (ideal_sum / real'(ideal_count) > 1.0) begin
      errors++;
      $display("mean LLR difference to the float detector above 1.0");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("detect bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WatchdogCycles) @(posedge clk);
    $error("detect bench: watchdog after %0d cycles", WatchdogCycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
