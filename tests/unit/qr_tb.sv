// Unit bench of chan_est and qr_unit against a floating-point MMSE QR
`timescale 1ns/1ps

module qr_tb;

  localparam int TONES = 114;
  localparam int PACKETS = 10;

  // Tolerances. Each result may move by twice what one CORDIC angle step
  // in each rotation, or 0.75 sample unit on H and on every CORDIC
  // magnitude, moves the floating-point Givens sequence, plus the rounding
  // of its word. Ill-conditioned tones thus get the slack that their
  // conditioning implies, and well-conditioned ones are held tight.
  localparam real ANGLE_STEP = 4.8828e-4;
  localparam real MODEL_MARGIN = 2.0;
  localparam real SAMPLE_STEP = 0.75;
  localparam real Q_ABSOLUTE = 2.0 ** -11;
  localparam real Q2_ROUNDING = 0.36;
  localparam real R12_RELATIVE = 0.002;
  localparam real R12_ABSOLUTE = 1.0;
  localparam real SCALE_RELATIVE = 0.01;
  localparam real SINR_ABSOLUTE = 0.002;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #3.5715 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sequencer side
  logic        ce_start = 1'b0;
  logic        ce_ltf2 = 1'b0;
  logic        ce_half = 1'b0;
  logic        ce_bank_in = 1'b0;
  logic [15:0] noise_var = '0;
  logic        ce_busy;
  logic        ce_done;
  logic        qr_start = 1'b0;
  logic        qr_bank_in = 1'b0;
  logic        qr_busy;
  logic        qr_bank;
  logic [6:0]  qr_count;
  logic        qr_done;

  // symbol buffer read port, three cycles
  logic [31:0] symbol0 [256];
  logic [31:0] symbol1 [256];
  logic        sb_rd_en;
  logic [7:0]  sb_rd_addr;
  logic [31:0] sb_rd_data0;
  logic [31:0] sb_rd_data1;
  logic [7:0]  sb_addr_pipe;
  logic [31:0] sb_data_pipe0;
  logic [31:0] sb_data_pipe1;

  always_ff @(posedge clk) begin
    sb_addr_pipe <= sb_rd_addr;
    sb_data_pipe0 <= symbol0[sb_addr_pipe];
    sb_data_pipe1 <= symbol1[sb_addr_pipe];
    sb_rd_data0 <= sb_data_pipe0;
    sb_rd_data1 <= sb_data_pipe1;
  end

  // raw-channel memories
  logic        chraw0_rd_en;
  logic [7:0]  chraw0_rd_addr;
  logic [63:0] chraw0_rd_data;
  logic        chraw0_wr_en;
  logic [7:0]  chraw0_wr_addr;
  logic [63:0] chraw0_wr_data;
  logic        chraw0_wr_ready;
  logic        chraw1_rd_en;
  logic [7:0]  chraw1_rd_addr;
  logic [63:0] chraw1_rd_data;
  logic        chraw1_wr_en;
  logic [7:0]  chraw1_wr_addr;
  logic [63:0] chraw1_wr_data;
  logic        chraw1_wr_ready;

  // chan_est to qr_unit
  logic [15:0] sigma;
  logic        ce_bank;
  logic [6:0]  ce_count;
  logic        h_rd_en;
  logic [7:0]  h_rd_addr;
  logic [63:0] h_rd_data0;
  logic [63:0] h_rd_data1;

  // result memories, read by the bench like the equalizer and demapper
  logic        q_rd_en = 1'b0;
  logic [7:0]  q_rd_addr = '0;
  logic        clear_marks = 1'b0;
  logic        qmem0_wr_en;
  logic [7:0]  qmem0_wr_addr;
  logic [63:0] qmem0_wr_data;
  logic        qmem0_wr_ready;
  logic        qmem1_wr_en;
  logic [7:0]  qmem1_wr_addr;
  logic [63:0] qmem1_wr_data;
  logic        qmem1_wr_ready;
  logic        rmem_wr_en;
  logic [7:0]  rmem_wr_addr;
  logic [63:0] rmem_wr_data;
  logic        rmem_wr_ready;
  logic        sinrmem_wr_en;
  logic [7:0]  sinrmem_wr_addr;
  logic [31:0] sinrmem_wr_data;
  logic        sinrmem_wr_ready;
  logic [63:0] qmem0_rd_data;
  logic [63:0] qmem1_rd_data;
  logic [63:0] rmem_rd_data;
  logic [31:0] sinrmem_rd_data;

  chan_est u_chan_est (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .start           (ce_start),
    .ltf2            (ce_ltf2),
    .half            (ce_half),
    .bank            (ce_bank_in),
    .noise_var       (noise_var),
    .busy            (ce_busy),
    .done            (ce_done),
    .sb_rd_en        (sb_rd_en),
    .sb_rd_addr      (sb_rd_addr),
    .sb_rd_data0     (sb_rd_data0),
    .sb_rd_data1     (sb_rd_data1),
    .chraw0_rd_en    (chraw0_rd_en),
    .chraw0_rd_addr  (chraw0_rd_addr),
    .chraw0_rd_data  (chraw0_rd_data),
    .chraw0_wr_en    (chraw0_wr_en),
    .chraw0_wr_addr  (chraw0_wr_addr),
    .chraw0_wr_data  (chraw0_wr_data),
    .chraw0_wr_ready (chraw0_wr_ready),
    .chraw1_rd_en    (chraw1_rd_en),
    .chraw1_rd_addr  (chraw1_rd_addr),
    .chraw1_rd_data  (chraw1_rd_data),
    .chraw1_wr_en    (chraw1_wr_en),
    .chraw1_wr_addr  (chraw1_wr_addr),
    .chraw1_wr_data  (chraw1_wr_data),
    .chraw1_wr_ready (chraw1_wr_ready),
    .sigma           (sigma),
    .ce_bank         (ce_bank),
    .ce_count        (ce_count),
    .h_rd_en         (h_rd_en),
    .h_rd_addr       (h_rd_addr),
    .h_rd_data0      (h_rd_data0),
    .h_rd_data1      (h_rd_data1)
  );

  qr_unit u_qr_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .start            (qr_start),
    .bank             (qr_bank_in),
    .qr_busy          (qr_busy),
    .qr_bank          (qr_bank),
    .qr_count         (qr_count),
    .done             (qr_done),
    .sigma            (sigma),
    .ce_bank          (ce_bank),
    .ce_count         (ce_count),
    .h_rd_en          (h_rd_en),
    .h_rd_addr        (h_rd_addr),
    .h_rd_data0       (h_rd_data0),
    .h_rd_data1       (h_rd_data1),
    .qmem0_wr_en      (qmem0_wr_en),
    .qmem0_wr_addr    (qmem0_wr_addr),
    .qmem0_wr_data    (qmem0_wr_data),
    .qmem0_wr_ready   (qmem0_wr_ready),
    .qmem1_wr_en      (qmem1_wr_en),
    .qmem1_wr_addr    (qmem1_wr_addr),
    .qmem1_wr_data    (qmem1_wr_data),
    .qmem1_wr_ready   (qmem1_wr_ready),
    .rmem_wr_en       (rmem_wr_en),
    .rmem_wr_addr     (rmem_wr_addr),
    .rmem_wr_data     (rmem_wr_data),
    .rmem_wr_ready    (rmem_wr_ready),
    .sinrmem_wr_en    (sinrmem_wr_en),
    .sinrmem_wr_addr  (sinrmem_wr_addr),
    .sinrmem_wr_data  (sinrmem_wr_data),
    .sinrmem_wr_ready (sinrmem_wr_ready)
  );

  qr_tb_memory #(.WIDTH(64)) u_chraw0 (
    .clk (clk), .block (1'b0), .clear (1'b0), .clear_bank (1'b0),
    .rd_en (chraw0_rd_en), .rd_addr (chraw0_rd_addr), .rd_data (chraw0_rd_data),
    .wr_en (chraw0_wr_en), .wr_addr (chraw0_wr_addr), .wr_data (chraw0_wr_data), .wr_ready (chraw0_wr_ready)
  );

  qr_tb_memory #(.WIDTH(64)) u_chraw1 (
    .clk (clk), .block (1'b0), .clear (1'b0), .clear_bank (1'b0),
    .rd_en (chraw1_rd_en), .rd_addr (chraw1_rd_addr), .rd_data (chraw1_rd_data),
    .wr_en (chraw1_wr_en), .wr_addr (chraw1_wr_addr), .wr_data (chraw1_wr_data), .wr_ready (chraw1_wr_ready)
  );

  qr_tb_memory #(.WIDTH(64)) u_qmem0 (
    .clk (clk), .block (1'b0), .clear (clear_marks), .clear_bank (qr_bank_in),
    .rd_en (q_rd_en), .rd_addr (q_rd_addr), .rd_data (qmem0_rd_data),
    .wr_en (qmem0_wr_en), .wr_addr (qmem0_wr_addr), .wr_data (qmem0_wr_data), .wr_ready (qmem0_wr_ready)
  );

  qr_tb_memory #(.WIDTH(64)) u_qmem1 (
    .clk (clk), .block (1'b0), .clear (clear_marks), .clear_bank (qr_bank_in),
    .rd_en (q_rd_en), .rd_addr (q_rd_addr), .rd_data (qmem1_rd_data),
    .wr_en (qmem1_wr_en), .wr_addr (qmem1_wr_addr), .wr_data (qmem1_wr_data), .wr_ready (qmem1_wr_ready)
  );

  qr_tb_memory #(.WIDTH(64)) u_rmem (
    .clk (clk), .block (1'b0), .clear (clear_marks), .clear_bank (qr_bank_in),
    .rd_en (q_rd_en), .rd_addr (q_rd_addr), .rd_data (rmem_rd_data),
    .wr_en (rmem_wr_en), .wr_addr (rmem_wr_addr), .wr_data (rmem_wr_data), .wr_ready (rmem_wr_ready)
  );

  qr_tb_memory #(.WIDTH(32)) u_sinrmem (
    .clk (clk), .block (1'b0), .clear (clear_marks), .clear_bank (qr_bank_in),
    .rd_en (q_rd_en), .rd_addr (q_rd_addr), .rd_data (sinrmem_rd_data),
    .wr_en (sinrmem_wr_en), .wr_addr (sinrmem_wr_addr), .wr_data (sinrmem_wr_data), .wr_ready (sinrmem_wr_ready)
  );

  // QR order and HT-LTF signs, written out independently of the RTL
  int   qr_tone [TONES];
  logic ltf_negative [128];

  function automatic int address(input int tone);
    return (tone + 128) % 128;
  endfunction

  initial begin
    static int pilots [6] = '{-53, -25, -11, 11, 25, 53};
    static string ltf = "++--++-+-++++++--++-+-++++++--++-+-+-----++--+-+-++++---+-++-++--++-+-++++++--++-+-++++++--++-+-+-----++--+-+-++++";
    int p;
    int k;
    for (p = 0; p < 6; p++) begin
      qr_tone[p] = pilots[p];
    end
    k = -58;
    for (p = 6; p < TONES; p++) begin
      while (k == -53 || k == -25 || k == -11 || k == 11 || k == 25 || k == 53 || (k >= -1 && k <= 1)) begin
        k++;
      end
      qr_tone[p] = k;
      k++;
    end
    k = 0;
    for (int tone = -58; tone <= 58; tone++) begin
      if (tone < -1 || tone > 1) begin
        ltf_negative[address(tone)] = ltf[k] == "-";
        k++;
      end
    end
  end

  // channel of the packet, per tone address: [antenna][stream]
  int  h_re [128][2][2];
  int  h_im [128][2][2];
  real sigma_value;

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom_range(1000000, 1)) ) / 1000001.0;
    u2 = (real'($urandom_range(1000000, 0)) ) / 1000001.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic int limit(input real value);
    if (value > 16000.0) begin
      return 16000;
    end
    if (value < -16000.0) begin
      return -16000;
    end
    return int'(value);
  endfunction

  // kinds: 0 random, 1 H = 0, 2 rank one, 3 noise variance 0
  task automatic make_channel(input int kind, input real gain, input int variance);
    real c_re;
    real c_im;
    c_re = gaussian();
    c_im = gaussian();
    noise_var = 16'(variance);
    for (int p = 0; p < TONES; p++) begin
      int a = address(qr_tone[p]);
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          h_re[a][i][j] = (kind == 1) ? 0 : limit(gain * gaussian());
          h_im[a][i][j] = (kind == 1) ? 0 : limit(gain * gaussian());
        end
        if (kind == 2) begin
          h_re[a][i][1] = limit(c_re * h_re[a][i][0] - c_im * h_im[a][i][0]);
          h_im[a][i][1] = limit(c_re * h_im[a][i][0] + c_im * h_re[a][i][0]);
        end
      end
    end
  endtask

  // HT-LTF1 into half 0 and HT-LTF2 into half 1:
  // y1 = (H_a1 + H_a2) L, y2 = (H_a2 - H_a1) L
  task automatic fill_symbols();
    for (int p = 0; p < TONES; p++) begin
      int a = address(qr_tone[p]);
      int sign = ltf_negative[a] ? -1 : 1;
      symbol0[a] = {16'(sign * (h_re[a][0][0] + h_re[a][0][1])), 16'(sign * (h_im[a][0][0] + h_im[a][0][1]))};
      symbol1[a] = {16'(sign * (h_re[a][1][0] + h_re[a][1][1])), 16'(sign * (h_im[a][1][0] + h_im[a][1][1]))};
      symbol0[128 + a] = {16'(sign * (h_re[a][0][1] - h_re[a][0][0])), 16'(sign * (h_im[a][0][1] - h_im[a][0][0]))};
      symbol1[128 + a] = {16'(sign * (h_re[a][1][1] - h_re[a][1][0])), 16'(sign * (h_im[a][1][1] - h_im[a][1][0]))};
    end
  endtask

  function automatic real signed16(input logic [15:0] value);
    return real'(int'(signed'(value)));
  endfunction

  // word formats: reciprocal m * 2^-(e + 16), SINR m * 2^(e - 16)
  function automatic real reciprocal_value(input logic [15:0] word);
    return real'(word[11:0]) * (2.0 ** (-(real'(word[15:12]) + 16.0)));
  endfunction

  function automatic real sinr_value(input logic [15:0] word);
    return real'(word[11:0]) * (2.0 ** (real'(word[15:12]) - 16.0));
  endfunction

  // results in the order of the memory words
  localparam int RESULTS = 14;
  localparam int RECIPROCAL1 = 10;
  localparam int RECIPROCAL2 = 11;
  localparam int SINR1 = 12;
  localparam int SINR2 = 13;

  string result_name [RESULTS] = '{"q11 re", "q11 im", "q21 re", "q21 im", "q12 re", "q12 im", "q22 re", "q22 im",
                                   "beta2 r12 re", "beta2 r12 im", "1/(beta1 r11)", "1/(beta2 r22)", "SINR1", "SINR2"};

  real worst [RESULTS];
  real r12_magnitude;
  real r22_value;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
  endtask

  // floating-point MMSE QR of [H; sigma I] by the same Givens sequence as
  // the RTL, with an error added to each of the four angles; h holds h11,
  // h21, h12, h22 as real and imaginary parts
  function automatic void reference(input real h [8], input real sigma, input real angle_error [4], input real magnitude_error,
                                    output real result [RESULTS]);
    real phase1;
    real phase2;
    real c;
    real s;
    real m11;
    real m21;
    real x12r;
    real x12i;
    real x22r;
    real x22i;
    real theta;
    real a;
    real ur;
    real ui;
    real vr;
    real vi;
    real r11;
    real r12r;
    real r12i;
    real wr;
    real wi;
    real w;
    real b;
    real r22;
    real rho11_square;
    real k3_square;
    real beta1;
    real beta2;
    real one_minus_beta1;
    real one_minus_beta2;

    // phases of h11 and h21, turning h12 and h22 along
    m11 = $sqrt(h[0] * h[0] + h[1] * h[1]) + magnitude_error;
    m21 = $sqrt(h[2] * h[2] + h[3] * h[3]) + magnitude_error;
    phase1 = $atan2(h[1], h[0]) + angle_error[0];
    phase2 = $atan2(h[3], h[2]) + angle_error[1];
    x12r = h[4] * $cos(phase1) + h[5] * $sin(phase1);
    x12i = h[5] * $cos(phase1) - h[4] * $sin(phase1);
    x22r = h[6] * $cos(phase2) + h[7] * $sin(phase2);
    x22i = h[7] * $cos(phase2) - h[6] * $sin(phase2);

    // |h11| with |h21|
    a = $sqrt(m11 * m11 + m21 * m21) + magnitude_error;
    theta = $atan2(m21, m11) + angle_error[2];
    c = $cos(theta);
    s = $sin(theta);
    ur = c * x12r + s * x22r;
    ui = c * x12i + s * x22i;
    vr = c * x22r - s * x12r;
    vi = c * x22i - s * x12i;

    // sigma into r11
    r11 = $sqrt(a * a + sigma * sigma) + magnitude_error;
    theta = $atan2(sigma, a) + angle_error[3];
    c = $cos(theta);
    s = $sin(theta);
    r12r = c * ur;
    r12i = c * ui;
    wr = -s * ur;
    wi = -s * ui;
    w = $sqrt(wr * wr + wi * wi) + magnitude_error;
    b = $sqrt(vr * vr + vi * vi + w * w) + magnitude_error;
    r22 = $sqrt(b * b + sigma * sigma) + magnitude_error;

    result[0] = h[0] / r11;
    result[1] = h[1] / r11;
    result[2] = h[2] / r11;
    result[3] = h[3] / r11;
    result[4] = (h[4] - (result[0] * r12r - result[1] * r12i)) / r22;
    result[5] = (h[5] - (result[0] * r12i + result[1] * r12r)) / r22;
    result[6] = (h[6] - (result[2] * r12r - result[3] * r12i)) / r22;
    result[7] = (h[7] - (result[2] * r12i + result[3] * r12r)) / r22;

    // MMSE bias and SINR: SINR2 = r22^2 / sigma^2 - 1 and
    // SINR1 = 1 / (sigma^2 (1/r11^2 + |r12|^2 / (r11^2 r22^2))) - 1
    rho11_square = sigma * sigma / (r11 * r11);
    k3_square = w * w / (r22 * r22);
    one_minus_beta1 = rho11_square + (1.0 - rho11_square) * k3_square;
    beta1 = 1.0 - one_minus_beta1;
    one_minus_beta2 = sigma * sigma / (r22 * r22);
    beta2 = b * b / (r22 * r22);
    result[8] = beta2 * r12r;
    result[9] = beta2 * r12i;
    result[RECIPROCAL1] = (beta1 > 1.0e-12) ? 1.0 / (beta1 * r11) : 1.0e30;
    result[RECIPROCAL2] = (beta2 > 1.0e-12) ? 1.0 / (beta2 * r22) : 1.0e30;
    result[SINR1] = beta1 / one_minus_beta1;
    result[SINR2] = beta2 / one_minus_beta2;
    r12_magnitude = $sqrt(r12r * r12r + r12i * r12i);
    r22_value = r22;
  endfunction

  task automatic check_tone(input int bank, input int tone);
    int  a;
    real h [8];
    real no_error [4];
    real angle_error [4];
    real expected [RESULTS];
    real changed [RESULTS];
    real sensitivity [RESULTS];
    real magnitude_change [RESULTS];
    real got [RESULTS];
    logic [15:0] word [RESULTS];
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] rword;
    logic [31:0] sword;
    a = address(tone);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        h[4 * j + 2 * i] = h_re[a][i][j];
        h[4 * j + 2 * i + 1] = h_im[a][i][j];
      end
    end
    no_error = '{0.0, 0.0, 0.0, 0.0};
    reference(h, sigma_value, no_error, 0.0, expected);

    // sensitivity to one angle step in each rotation
    for (int k = 0; k < RESULTS; k++) begin
      sensitivity[k] = 0.0;
    end
    for (int corner = 0; corner < 16; corner++) begin
      for (int i = 0; i < 4; i++) begin
        angle_error[i] = ((corner >> i) & 1) ? ANGLE_STEP : -ANGLE_STEP;
      end
      reference(h, sigma_value, angle_error, 0.0, changed);
      reference(h, sigma_value, no_error, 0.0, expected);
      for (int k = 0; k < RESULTS; k++) begin
        real delta;
        delta = changed[k] - expected[k];
        delta = (delta < 0.0) ? -delta : delta;
        if (MODEL_MARGIN * delta > sensitivity[k]) begin
          sensitivity[k] = MODEL_MARGIN * delta;
        end
      end
    end

    // sensitivity to the datapath resolution
    for (int c = 0; c < 8; c++) begin
      real moved [8];
      real largest [RESULTS];
      for (int k = 0; k < RESULTS; k++) begin
        largest[k] = 0.0;
      end
      for (int direction = 0; direction < 2; direction++) begin
        moved = h;
        moved[c] += direction ? SAMPLE_STEP : -SAMPLE_STEP;
        reference(moved, sigma_value, no_error, 0.0, changed);
        for (int k = 0; k < RESULTS; k++) begin
          real delta;
          delta = changed[k] - expected[k];
          delta = (delta < 0.0) ? -delta : delta;
          largest[k] = (delta > largest[k]) ? delta : largest[k];
        end
      end
      for (int k = 0; k < RESULTS; k++) begin
        sensitivity[k] += largest[k];
      end
    end
    for (int direction = 0; direction < 2; direction++) begin
      reference(h, sigma_value, no_error, direction ? SAMPLE_STEP : -SAMPLE_STEP, changed);
      for (int k = 0; k < RESULTS; k++) begin
        real delta;
        delta = changed[k] - expected[k];
        delta = (delta < 0.0) ? -delta : delta;
        magnitude_change[k] = (direction == 0 || delta > magnitude_change[k]) ? delta : magnitude_change[k];
      end
    end
    for (int k = 0; k < RESULTS; k++) begin
      sensitivity[k] += magnitude_change[k];
    end
    reference(h, sigma_value, no_error, 0.0, expected);

    word0 = u_qmem0.words[{1'(bank), 7'(a)}];
    word1 = u_qmem1.words[{1'(bank), 7'(a)}];
    rword = u_rmem.words[{1'(bank), 7'(a)}];
    sword = u_sinrmem.words[{1'(bank), 7'(a)}];
    word = '{word0[63:48], word0[47:32], word0[31:16], word0[15:0], word1[63:48], word1[47:32], word1[31:16], word1[15:0],
             rword[63:48], rword[47:32], rword[31:16], rword[15:0], sword[31:16], sword[15:0]};

    for (int k = 0; k < RESULTS; k++) begin
      real tolerance;
      real error;
      if (k < 4) begin
        got[k] = signed16(word[k]) / 16384.0;
        tolerance = Q_ABSOLUTE + sensitivity[k];
      end else if (k < 8) begin
        got[k] = signed16(word[k]) / 16384.0;
        tolerance = Q_ABSOLUTE + sensitivity[k] + (Q2_ROUNDING + r12_magnitude * 2.0 ** -16) / r22_value;
      end else if (k < RECIPROCAL1) begin
        got[k] = signed16(word[k]);
        tolerance = R12_RELATIVE * ((expected[k] < 0.0) ? -expected[k] : expected[k]) + R12_ABSOLUTE + sensitivity[k];
      end else begin
        got[k] = (k < SINR1) ? reciprocal_value(word[k]) : sinr_value(word[k]);
        tolerance = SCALE_RELATIVE * expected[k] + ((k < SINR1) ? 0.0 : SINR_ABSOLUTE) + sensitivity[k];
      end
      if (k >= RECIPROCAL1) begin
        check_scale(result_name[k], tone, word[k], got[k], expected[k], tolerance, k >= SINR1);
      end else begin
        error = got[k] - expected[k];
        error = (error < 0.0) ? -error : error;
        if (error / tolerance > worst[k]) begin
          worst[k] = error / tolerance;
        end
        if (error > tolerance) begin
          fail($sformatf("tone %0d %s: expected %g, got %g, tolerance %g", tone, result_name[k], expected[k], got[k], tolerance));
        end
      end
    end
  endtask

  // A scale word is saturated where the reference lies above the format
  // and zero where it lies below, with the tolerance either way.
  task automatic check_scale(input string name, input int tone, input logic [15:0] word, input real got, input real expected,
                             input real tolerance, input logic is_sinr);
    real largest;
    real smallest;
    real error;
    int  k;
    k = is_sinr ? SINR1 : RECIPROCAL1;
    largest = is_sinr ? 4095.0 * 2.0 ** -1 : 4095.0 * 2.0 ** -16;
    smallest = is_sinr ? 2048.0 * 2.0 ** -16 : 2048.0 * 2.0 ** -31;
    if (word == (is_sinr ? 16'hffff : 16'h0fff)) begin
      if (expected + tolerance < largest) begin
        fail($sformatf("tone %0d %s: saturated, expected %g", tone, name, expected));
      end
    end else if (word[11:0] == '0) begin
      if (expected - tolerance > smallest) begin
        fail($sformatf("tone %0d %s: zero, expected %g", tone, name, expected));
      end
    end else begin
      error = got - expected;
      error = (error < 0.0) ? -error : error;
      if (expected < largest && expected > smallest && error / tolerance > worst[k]) begin
        worst[k] = error / tolerance;
      end
      if (error > tolerance + got * 2.0 ** -11) begin
        fail($sformatf("tone %0d %s: expected %g, got %g (%h), tolerance %g", tone, name, expected, got, word, tolerance));
      end
    end
  endtask

  function automatic real max4(input real a, input real b, input real c, input real d);
    real m;
    m = (a > b) ? a : b;
    m = (m > c) ? m : c;
    return (m > d) ? m : d;
  endfunction

  // sequencer-like starts
  task automatic start_chan(input logic ltf2, input logic half, input logic bank);
    @(negedge clk);
    ce_start <= 1'b1;
    ce_ltf2 <= ltf2;
    ce_half <= half;
    ce_bank_in <= bank;
    @(negedge clk);
    ce_start <= 1'b0;
  endtask

  // The bench reads the result memories like the equalizer, at most every
  // second cycle, each tone only once the tone count has passed it, and
  // checks that all four words were written by this QR. While it waits it
  // can read the other bank at random, as the equalizer does with the
  // previous packet, so that the QR's writes wait in every phase of its
  // schedule. Packet 0, which gives the latency and rate figures, has no
  // such reads. A shift register of its own picks them, so the channels do
  // not depend on the QR's timing.
  int          reader_done;
  logic [15:0] background = 16'hace1;

  always @(posedge clk) begin
    background <= {background[14:0], background[15] ^ background[13] ^ background[12] ^ background[10]};
  end

  task automatic read_results(input logic bank, input logic other_bank);
    for (int p = 0; p < TONES; p++) begin
      logic [7:0] addr;
      addr = {bank, 7'(address(qr_tone[p]))};
      while (!(qr_busy && qr_bank == bank && 7'(p) < qr_count) && qr_busy) begin
        if (other_bank && background[0]) begin
          q_rd_en <= 1'b1;
          q_rd_addr <= {!bank, background[7:1]};
          @(negedge clk);
          q_rd_en <= 1'b0;
        end
        @(negedge clk);
      end
      if (!(u_qmem0.written[addr] && u_qmem1.written[addr] && u_rmem.written[addr] && u_sinrmem.written[addr])) begin
        fail($sformatf("tone %0d read before it was written", qr_tone[p]));
      end
      q_rd_en <= 1'b1;
      q_rd_addr <= addr;
      @(negedge clk);
      q_rd_en <= 1'b0;
      repeat ($urandom_range(1, 3)) @(negedge clk);
    end
    reader_done = 1;
  endtask

  int first_count_cycle;
  int last_count_cycle;
  int chan_start_cycle;
  int chan_done_cycle;

  always @(posedge clk) begin
    if (ce_done) begin
      chan_done_cycle <= cycle;
    end
  end

  // kind as in make_channel; overlap runs the combine and the QR together
  task automatic run_packet(input int kind, input logic bank, input real gain, input int variance, input logic overlap, output int latency, output real cycles_per_tone);
    int qr_start_cycle;
    int expected_sigma;
    make_channel(kind, gain, variance);
    sigma_value = $sqrt((variance == 0) ? 1.0 : real'(variance));
    expected_sigma = int'($floor($sqrt(real'((variance == 0) ? 1 : variance) * 65536.0)));
    fill_symbols();

    // HT-LTF1
    start_chan(1'b0, 1'b0, bank);
    wait (ce_done);
    @(negedge clk);
    if (int'(sigma) != expected_sigma) begin
      fail($sformatf("sigma for variance %0d: expected %0d, got %0d", variance, expected_sigma, sigma));
    end

    // HT-LTF2 and the QR
    clear_marks <= 1'b1;
    qr_bank_in <= bank;
    @(negedge clk);
    clear_marks <= 1'b0;
    chan_start_cycle = cycle + 1;
    if (overlap) begin
      ce_start <= 1'b1;
      ce_ltf2 <= 1'b1;
      ce_half <= 1'b1;
      ce_bank_in <= bank;
      qr_start <= 1'b1;
      @(negedge clk);
      ce_start <= 1'b0;
      qr_start <= 1'b0;
      qr_start_cycle = cycle;
    end else begin
      start_chan(1'b1, 1'b1, bank);
      wait (ce_done);
      @(negedge clk);
      qr_start <= 1'b1;
      @(negedge clk);
      qr_start <= 1'b0;
      qr_start_cycle = cycle;
    end
    reader_done = 0;
    first_count_cycle = 0;
    last_count_cycle = 0;
    fork
      read_results(bank, overlap);
      begin
        wait (qr_count != 0);
        first_count_cycle = cycle;
        wait (qr_count == 7'(TONES));
        last_count_cycle = cycle;
      end
    join
    wait (!qr_busy);
    repeat (4) @(negedge clk);
    latency = first_count_cycle - qr_start_cycle;
    cycles_per_tone = real'(last_count_cycle - first_count_cycle) / real'(TONES - 1);

    // raw channel, exact
    for (int p = 0; p < TONES; p++) begin
      int a = address(qr_tone[p]);
      logic [63:0] column1;
      logic [63:0] column2;
      column1 = {16'(h_re[a][0][0]), 16'(h_im[a][0][0]), 16'(h_re[a][1][0]), 16'(h_im[a][1][0])};
      column2 = {16'(h_re[a][0][1]), 16'(h_im[a][0][1]), 16'(h_re[a][1][1]), 16'(h_im[a][1][1])};
      if (u_chraw0.words[{bank, 7'(a)}] != column1 || u_chraw1.words[{bank, 7'(a)}] != column2) begin
        fail($sformatf("tone %0d: H written as %h %h, expected %h %h", qr_tone[p],
                       u_chraw0.words[{bank, 7'(a)}], u_chraw1.words[{bank, 7'(a)}], column1, column2));
      end
    end

    for (int p = 0; p < TONES; p++) begin
      check_tone(bank, qr_tone[p]);
    end
  endtask

  initial begin
    int  latency;
    real cycles_per_tone;
    static int kinds [PACKETS] = '{0, 0, 1, 2, 3, 0, 0, 2, 0, 0};
    static real gains [PACKETS] = '{2000.0, 300.0, 0.0, 1500.0, 4000.0, 8000.0, 100.0, 600.0, 3000.0, 1000.0};
    static int variances [PACKETS] = '{400, 30, 900, 400, 0, 16, 2500, 400, 62500, 1};
    int  measured_latency;
    real measured_rate;
    int  worst_chan_cycles;

    for (int k = 0; k < RESULTS; k++) begin
      worst[k] = 0.0;
    end
    worst_chan_cycles = 0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    for (int n = 0; n < PACKETS; n++) begin
      run_packet(kinds[n], 1'(n), gains[n], variances[n], n != 0, latency, cycles_per_tone);
      $display("packet %0d: kind %0d, gain %0.0f, variance %0d, QR latency %0d, %0.2f cycles per tone, combine %0d cycles",
               n, kinds[n], gains[n], variances[n], latency, cycles_per_tone, chan_done_cycle - chan_start_cycle);
      if (n == 0) begin
        measured_latency = latency;
        measured_rate = cycles_per_tone;
      end else if (chan_done_cycle - chan_start_cycle > worst_chan_cycles) begin
        worst_chan_cycles = chan_done_cycle - chan_start_cycle;
      end
    end

    $display("largest error over tolerance: Q1 %0.2f, beta2 r12 %0.2f, reciprocals %0.2f, SINR %0.2f",
             max4(worst[0], worst[1], worst[2], worst[3]) > max4(worst[4], worst[5], worst[6], worst[7])
               ? max4(worst[0], worst[1], worst[2], worst[3]) : max4(worst[4], worst[5], worst[6], worst[7]),
             max4(worst[8], worst[9], 0.0, 0.0), max4(worst[10], worst[11], 0.0, 0.0), max4(worst[12], worst[13], 0.0, 0.0));
    $display("combine cycles per tone %0.2f", real'(worst_chan_cycles) / real'(TONES));
    if (worst_chan_cycles > 4 * TONES + 16) begin
      fail($sformatf("combine took %0d cycles", worst_chan_cycles));
    end
    if (measured_rate > 6.0) begin
      fail("QR slower than six cycles per tone");
    end
    if (u_chraw0.write_changes + u_chraw1.write_changes + u_qmem0.write_changes + u_qmem1.write_changes
        + u_rmem.write_changes + u_sinrmem.write_changes != 0) begin
      fail("a waiting write changed before the memory took it");
    end
    $display("QR cycles per tone %0.2f", measured_rate);
    $display("QR latency cycles %0d", measured_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $fatal(1);
  end

endmodule
