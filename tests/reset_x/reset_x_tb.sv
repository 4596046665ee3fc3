// No control output unknown after a reset of every domain
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD   = 7.143;
  localparam real FFT_PERIOD    = 12.5;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RESET_LENGTH  = 60.0;
  localparam real WATCH_TIME    = 5000.0;

  logic core_clk   = 0;
  logic fft_clk    = 0;
  logic fabric_clk = 0;
  logic core_rst_n   = 1;
  logic fft_rst_n    = 1;
  logic fabric_rst_n = 1;

  // inputs at their idle values
  logic        fft_valid     = 0;
  logic [31:0] fft_data0     = '0;
  logic [31:0] fft_data1     = '0;
  logic [6:0]  fft_tone      = '0;
  logic [1:0]  fft_symbol    = '0;
  logic [15:0] fft_noise_var = '0;
  logic        llr_ready     = 1;
  logic        ahb_hsel      = 0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready    = 1;
  logic        test_mode     = 0;
  logic        scan_en       = 0;
  logic [7:0]  scan_in       = '0;
  logic        tap_tms       = 1;
  logic        tap_tdi       = 0;

  wire        llr_valid;
  wire [59:0] llr_data;
  wire        llr_last;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0]  scan_out;
  wire        tap_tdo;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  // clocks at unrelated phases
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

  // checks
  bit checking = 0;
  int samples = 0;
  int unknown = 0;
  int unknown_by_name[string];

  function automatic void check(input string name, input logic [63:0] value, input logic [63:0] mask);
    samples++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (!unknown_by_name.exists(name)) begin
        unknown_by_name[name] = 0;
        $display("%0.3f ns: %s is %h, first unknown sample", $realtime, name, value & mask);
      end
      unknown_by_name[name]++;
    end
  endfunction

  // Outputs are sampled at the falling edge of their own clock, because
  // they change only after its rising edge.
  always @(negedge core_clk) begin
    if (checking) begin
      check("llr_valid", 64'(llr_valid), 64'h1);
      check("llr_data", 64'(llr_data), {4'h0, {60{1'b1}}});
      check("llr_last", 64'(llr_last), 64'h1);
      check("scan_out", 64'(scan_out), 64'hFF);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      check("ahb_hreadyout", 64'(ahb_hreadyout), 64'h1);
      check("ahb_hresp", 64'(ahb_hresp), 64'h1);
      check("ahb_hrdata", 64'(ahb_hrdata), 64'hFFFF_FFFF);
      check("tap_tdo", 64'(tap_tdo), 64'h1);
    end
  end

  // The resets fall before the first clock edge, so that no assertion
  // sees a clock with its reset unknown.
  initial begin
    #0.5;
    core_rst_n = 0;
    fft_rst_n = 0;
    fabric_rst_n = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    fft_rst_n = 1;
    fabric_rst_n = 1;
    checking = 1;
    #(WATCH_TIME);
    checking = 0;

    foreach (unknown_by_name[name])
      $display("reset_x: %s unknown in %0d samples", name, unknown_by_name[name]);
    $display("reset_x: %0d samples in %0.1f us after the release, %0d unknown", samples, WATCH_TIME / 1000.0, unknown);
    if (samples == 0)
      $display("BENCH FAIL: nothing was sampled");
    else if (unknown != 0)
      $display("BENCH FAIL: %0d samples unknown", unknown);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
