// Scan shift through every chain of a netlist
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MARGIN = 64;
  localparam int  MAX_LENGTH = 4096;

  logic shift_clk = 0;
  logic rst_n = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  mdet dut (
    .core_clk      (shift_clk),
    .fft_clk       (shift_clk),
    .fabric_clk    (shift_clk),
    .core_rst_n    (rst_n),
    .fft_rst_n     (rst_n),
    .fabric_rst_n  (rst_n),
    .fft_valid     (1'b0),
    .fft_data0     (32'd0),
    .fft_data1     (32'd0),
    .fft_tone      (7'd0),
    .fft_symbol    (2'd0),
    .fft_noise_var (16'd0),
    .llr_valid     (),
    .llr_ready     (1'b1),
    .llr_data      (),
    .llr_last      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       ()
  );

  always begin
    #(SHIFT_PERIOD / 2);
    shift_clk = ~shift_clk;
  end

  // chain lengths and output polarity from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("chain %0d: no usable +scan_length%0d", chain, chain);
        errors++;
      end
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value)) begin
        $display("chain %0d: no +scan_invert%0d", chain, chain);
        errors++;
      end
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // pattern and checks
  logic [7:0] sent [MAX_LENGTH + MARGIN + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  logic [31:0] lfsr = 32'h1;

  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // At the falling edge after rising edge n, scan_out holds what was
  // sent before rising edge n - length + 1.
  task automatic shift(input int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      logic [7:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = next_lfsr(lfsr);
        bits[chain] = lfsr[0];
      end
      scan_in = bits;
      sent[cycle] = bits;
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        origin = cycle - length[chain] + 1;
        if (origin >= 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[origin][chain] ^ invert[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out is %b, expected %b (sent in cycle %0d)", chain, cycle,
                       scan_out[chain], sent[origin][chain] ^ invert[chain], origin);
          end
        end
      end
    end
  endtask

  initial begin
    #1;
    if (errors != 0) begin
      $display("BENCH FAIL: the chain lengths are not given");
      $finish;
    end

    // A reset first, so that an unknown left in a chain shows as such
    @(negedge shift_clk);
    rst_n = 0;
    #(2 * SHIFT_PERIOD);
    rst_n = 1;
    @(negedge shift_clk);
    scan_en = 1;
    @(negedge shift_clk);

    shift(longest + MARGIN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d cycles checked, %0d wrong", chain, length[chain], checked[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < MARGIN)
        errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d chains", errors);
    $finish;
  end

endmodule
