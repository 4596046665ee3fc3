// Full-length sampling-offset packet, judged block by block
module slope_long_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mdet_tb_pkg::*;

  localparam real CORE_PERIOD   = 7.143;
  localparam real FFT_PERIOD    = 12.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_LENGTH  = 60.0;
  localparam int  SPACING       = 288;

  // clocks and resets
  logic core_clk   = 0;
  logic fft_clk    = 0;
  logic fabric_clk = 0;
  logic core_rst_n   = 1;
  logic fft_rst_n    = 1;
  logic fabric_rst_n = 1;

  // ports
  logic        fft_valid     = 0;
  logic [31:0] fft_data0     = '0;
  logic [31:0] fft_data1     = '0;
  logic [6:0]  fft_tone      = '0;
  logic [1:0]  fft_symbol    = '0;
  logic [15:0] fft_noise_var = '0;
  logic        llr_valid;
  logic        llr_ready     = 1;
  logic [59:0] llr_data;
  logic        llr_last;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;
  logic        tap_tdo;

  mdet dut (
    .core_clk      (core_clk),
    .fft_clk       (fft_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fft_rst_n     (fft_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .fft_valid     (fft_valid),
    .fft_data0     (fft_data0),
    .fft_data1     (fft_data1),
    .fft_tone      (fft_tone),
    .fft_symbol    (fft_symbol),
    .fft_noise_var (fft_noise_var),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo)
  );

  mdet_tb_ahb u_ahb (
    .clk       (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  initial begin
    #0.9;
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2);
      core_clk = 0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #3.3;
    forever begin
      fft_clk = 1;
      #(FFT_PERIOD / 2);
      fft_clk = 0;
      #(FFT_PERIOD / 2);
    end
  end

  initial begin
    #11.7;
    forever begin
      fabric_clk = 1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 0;
      #(FABRIC_PERIOD / 2);
    end
  end

  // settings
  string case_path = "";
  int    block = 0;
  real   min_drift = -1.0;

  // case header
  int  modulation = -1;
  int  loop = -1;
  int  data_symbols = -1;
  real drift_step = -1.0;
  int  stimulus_file = 0;
  int  expected_file = 0;

  // Opens a case file of one packet and reads its header up to the count
  // line. Returns the count, or -1 after a failure.
  function automatic int open_case(string path, output int file);
    string line;
    int    count = -1;
    int    packets = 0;
    int    index;
    int    value;
    int    words;
    string channel;
    string snr;
    real   step;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return -1;
    end
    while (count < 0) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        fail($sformatf("case file %s ends inside its header", path));
        return -1;
      end
      if ($sscanf(line, "// packet %d mod %d loop %h noise_var %d data_symbols %d channel %s snr_db %s",
                  index, modulation, loop, value, data_symbols, channel, snr) == 7)
        packets++;
      else if ($sscanf(line, "// drift packet %d samples_per_symbol %f", index, step) == 2)
        drift_step = step;
      else if ($sscanf(line, "// samples %d", words) == 1 || $sscanf(line, "// words %d", words) == 1)
        count = words;
    end
    if (packets != 1) begin
      fail($sformatf("case file %s holds %0d packets, not one", path, packets));
      return -1;
    end
    return count;
  endfunction

  function automatic bit next_word(int file, string path, output logic [127:0] word);
    string line;
    line = "";
    if ($fgets(line, file) == 0 || $sscanf(line, "%h", word) != 1) begin
      fail($sformatf("%s ends early", path));
      return 0;
    end
    return 1;
  endfunction

  // FFT samples: every symbol takes SPACING cycles, so the last samples of
  // consecutive symbols are exactly that far apart.
  int sent = 0;

  task automatic send_case();
    logic [127:0] word;
    string        path;
    int           kind;
    path = {case_path, ".stim"};
    for (int symbol = 0; symbol < data_symbols + 2; symbol++) begin
      kind = symbol < 2 ? symbol + 1 : SYM_DATA;
      for (int position = 0; position < TONES; position++) begin
        if (!next_word(stimulus_file, path, word))
          return;
        if (int'($signed(word[103:96])) != tone_of(position) || int'(word[111:108]) != kind
            || (kind == SYM_DATA && int'(word[119:112]) != (symbol - 2) % 256)) begin
          fail($sformatf("%s: sample %0d of symbol %0d does not fit its place", path, position, symbol));
          return;
        end
        @(negedge fft_clk);
        fft_valid = 1;
        fft_data0 = word[63:32];
        fft_data1 = word[31:0];
        fft_tone = word[102:96];
        fft_symbol = word[109:108];
        fft_noise_var = word[79:64];
      end
      @(negedge fft_clk);
      fft_valid = 0;
      repeat (SPACING - TONES - 1)
        @(negedge fft_clk);
      sent++;
    end
  endtask

  // LLR words against the expected ones, the accuracy rule over each block
  int      position = 0;
  int      received = 0;
  int      held = 0;
  bit      holding = 1;
  longint  block_sum = 0;
  longint  block_count = 0;
  longint  block_far = 0;
  int      block_largest = 0;
  realtime last_word = 0;

  function automatic void close_block();
    real mean;
    real far;
    int  first;
    first = ((received - 1) / block) * block;
    mean = block_count == 0 ? 0.0 : real'(block_sum) / real'(block_count);
    far = block_count == 0 ? 0.0 : 100.0 * real'(block_far) / real'(block_count);
    $display("block symbols %0d to %0d: mean |LLR - reference| %0.3f, %0.2f%% over 4, largest %0d, drift %0.3f samples",
             first, received - 1, mean, far, block_largest, received * drift_step);
    if (mean > 1.0 || far > 1.0) begin
      fail($sformatf("symbols %0d to %0d break the accuracy rule (mean %0.3f, %0.2f%% over 4)", first, received - 1,
                     mean, far));
      holding = 0;
    end else if (holding)
      held = received;
    block_sum = 0;
    block_count = 0;
    block_far = 0;
    block_largest = 0;
  endfunction

  function automatic void take(llr_word_t word, bit is_last);
    logic [127:0] expected;
    int           used;
    if (received >= data_symbols) begin
      fail($sformatf("LLR word 0x%015h after the last data symbol", word));
      return;
    end
    if (!next_word(expected_file, {case_path, ".llr"}, expected))
      return;
    if (int'($signed(expected[95:88])) != data_tone_of(position) || int'(expected[103:96]) != received % 256) begin
      fail($sformatf("%s.llr: word %0d of symbol %0d does not fit its place", case_path, position, received));
      return;
    end
    if (is_last != (position == DATA_TONES - 1))
      fail($sformatf("symbol %0d: llr_last is %0d on word %0d", received, is_last, position));
    used = bits_of(modulation);
    for (int stream = 0; stream < 2; stream++) begin
      if (((word >> (30 * stream)) & 60'h3FFF_FFFF) >> (5 * used) != '0)
        fail($sformatf("symbol %0d tone %0d stream %0d: unused LLR fields are not zero", received,
                       data_tone_of(position), stream));
      for (int bit_index = 0; bit_index < used; bit_index++) begin
        int value = llr_of(word, stream, bit_index);
        int want = llr_of(expected[59:0], stream, bit_index);
        int difference = value > want ? value - want : want - value;
        if (value == -16)
          fail($sformatf("symbol %0d tone %0d stream %0d b%0d: code -16", received, data_tone_of(position), stream,
                         bit_index));
        block_sum += difference;
        block_count++;
        if (difference > 4)
          block_far++;
        if (difference > block_largest)
          block_largest = difference;
      end
    end
    position++;
    if (position == DATA_TONES) begin
      position = 0;
      received++;
      if (received % block == 0 || received == data_symbols)
        close_block();
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && llr_valid === 1'b1) begin
      if ($isunknown(llr_data) || $isunknown(llr_last))
        fail("llr_data or llr_last is unknown while llr_valid is high");
      else
        take(llr_data, llr_last);
      last_word = $realtime;
    end
  end

  // watchdog, from the length of the case
  realtime deadline = 100us;

  initial begin
    forever begin
      #10us;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: %0d of %0d data symbols received at %0.1f us", received, data_symbols,
                       $realtime / 1000.0));
        verdict();
      end
    end
  end

  task automatic verdict();
    real drift;
    drift = held > 0 ? held * drift_step : 0.0;
    $display("drift reached with the accuracy rule held: %0.3f samples (%0d of %0d symbols, rule over blocks of %0d)",
             drift, held, data_symbols, block);
    if (drift < min_drift)
      fail($sformatf("drift reached %0.3f samples, below %0.3f", drift, min_drift));
    note($sformatf("%0.1f us simulated, %0d data symbols sent, %0d received, %0d errors", $realtime / 1000.0,
                   sent > 2 ? sent - 2 : 0, received, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    int          samples;
    int          words;
    logic [31:0] value;
    if (!$value$plusargs("case=%s", case_path) || !$value$plusargs("block=%d", block) || block <= 0
        || !$value$plusargs("min_drift=%f", min_drift)) begin
      fail("+case=PATH (without .stim), +block=SYMBOLS and +min_drift=SAMPLES are needed");
      verdict();
    end

    samples = open_case({case_path, ".stim"}, stimulus_file);
    words = open_case({case_path, ".llr"}, expected_file);
    if (samples < 0 || words < 0)
      verdict();
    if (drift_step <= 0.0 || data_symbols <= 0 || samples != (data_symbols + 2) * TONES
        || words != data_symbols * DATA_TONES) begin
      fail($sformatf("case %s: no drift line, or %0d samples and %0d words for %0d data symbols", case_path, samples,
                     words, data_symbols));
      verdict();
    end
    note($sformatf("case %s: %0d data symbols, MOD %0d, LOOP 0x%04h, %0.6f samples of drift a symbol", case_path,
                   data_symbols, modulation, loop, drift_step));
    deadline = (data_symbols + 2) * SPACING * FFT_PERIOD * 1ns + 100us;

    #0.5;
    core_rst_n = 0;
    fft_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    fft_rst_n = 1;
    fabric_rst_n = 1;
    #1us;
    u_ahb.write(REG_MOD, 32'(modulation));
    u_ahb.write(REG_LOOP, 32'(loop));

    send_case();
    while (received < data_symbols && $realtime - last_word < 20us)
      #1us;
    #2us;

    u_ahb.read(REG_DETECTED, value);
    if (int'(value[15:0]) != data_symbols % 65536 || value[31:16] != 16'd1)
      fail($sformatf("DETECTED reads 0x%08h", value));
    u_ahb.read(REG_DROPPED, value);
    if (value != 32'h0)
      fail($sformatf("DROPPED reads 0x%08h", value));
    if (received < data_symbols)
      fail($sformatf("%0d of %0d data symbols gave their LLRs", received, data_symbols));
    verdict();
  end

endmodule
