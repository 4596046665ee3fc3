// Unit bench for the AHB registers, the TAP and the memory BIST

module test_tb;

  localparam int MARCH_OPERATIONS = 2560;
  localparam int GRANT_DELAY = 4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #3.5715ns core_clk = !core_clk;
  always #10ns fabric_clk = !fabric_clk;

  int errors = 0;

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("%0t ERROR %s: read 0x%08h, expected 0x%08h", $time, what, actual, expected);
    end
  endtask

  // AHB registers
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        fabric_clear;
  logic        core_clear;
  logic        cfg_load;
  logic        cfg_idle;
  logic [17:0] cfg_data;
  logic        cfg_core_valid;
  logic [17:0] cfg_core_data;
  logic        count_valid = 1'b0;
  logic [79:0] count_data = 80'd0;
  logic        slope_event = 1'b0;

  ahb_regs u_regs (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cfg_clear     (fabric_clear),
    .cfg_load      (cfg_load),
    .cfg_idle      (cfg_idle),
    .cfg_data      (cfg_data),
    .count_valid   (count_valid),
    .count_data    ({count_data[63:48], count_data[31:0]}),
    .slope_event   (slope_event),
    .ingress_clear (1'b0),
    .ingress_valid (count_valid),
    .ingress_data  ({count_data[79:64], count_data[47:32]})
  );

  mdet_xfer #(
    .WIDTH (18)
  ) u_cfg_xfer (
    .src_clk   (fabric_clk),
    .src_rst_n (fabric_rst_n),
    .src_clear (fabric_clear),
    .src_load  (cfg_load),
    .src_data  (cfg_data),
    .src_idle  (cfg_idle),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_clear (core_clear),
    .dst_valid (cfg_core_valid),
    .dst_data  (cfg_core_data)
  );

  int          cfg_received = 0;
  logic [17:0] cfg_last;

  always @(posedge core_clk) begin
    if (cfg_core_valid) begin
      cfg_received++;
      cfg_last = cfg_core_data;
    end
  end

  // TAP, BIST and the status crossing
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        bist_start;
  logic [11:0] bist_status;
  logic        scan_en = 1'b0;
  logic        status_load;
  logic        status_idle;
  logic [11:0] status_data;
  logic        bist_req;
  logic        bist_grant;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [31:0] symbuf0_bist_dout;
  logic [31:0] symbuf1_bist_dout;
  logic [63:0] chraw0_bist_dout;
  logic [63:0] chraw1_bist_dout;
  logic [63:0] qmem0_bist_dout;
  logic [63:0] qmem1_bist_dout;
  logic [63:0] rmem_bist_dout;
  logic [31:0] sinrmem_bist_dout;
  logic [31:0] llrfifo0_bist_dout;
  logic [31:0] llrfifo1_bist_dout;
  logic        corrupt = 1'b0;

  tap u_tap (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .bist_start  (bist_start),
    .bist_status (bist_status)
  );

  mbist u_mbist (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (bist_start),
    .bist_req           (bist_req),
    .bist_grant         (bist_grant),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .symbuf0_bist_dout  (symbuf0_bist_dout),
    .symbuf1_bist_dout  (symbuf1_bist_dout),
    .chraw0_bist_dout   (chraw0_bist_dout),
    .chraw1_bist_dout   (chraw1_bist_dout ^ {63'd0, corrupt}),
    .qmem0_bist_dout    (qmem0_bist_dout),
    .qmem1_bist_dout    (qmem1_bist_dout),
    .rmem_bist_dout     (rmem_bist_dout),
    .sinrmem_bist_dout  (sinrmem_bist_dout),
    .llrfifo0_bist_dout (llrfifo0_bist_dout),
    .llrfifo1_bist_dout (llrfifo1_bist_dout),
    .status_clear       (core_clear),
    .status_load        (status_load),
    .status_idle        (status_idle),
    .status_data        (status_data)
  );

  mdet_xfer #(
    .WIDTH (12)
  ) u_status_xfer (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_clear (core_clear),
    .src_load  (status_load),
    .src_data  (status_data),
    .src_idle  (status_idle),
    .dst_clk   (fabric_clk),
    .dst_rst_n (fabric_rst_n),
    .dst_clear (fabric_clear),
    .dst_valid (),
    .dst_data  (bist_status)
  );

  // Reset handshake between the fabric and core domains
  logic fabric_busy;
  logic fabric_ack;
  logic core_busy;
  logic core_ack;

  mdet_reset_link u_fabric_link (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .partner_busy (core_busy),
    .partner_ack  (core_ack),
    .busy         (fabric_busy),
    .ack          (fabric_ack),
    .clear        (fabric_clear),
    .ready        ()
  );

  mdet_reset_link u_core_link (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .partner_busy (fabric_busy),
    .partner_ack  (fabric_ack),
    .busy         (core_busy),
    .ack          (core_ack),
    .clear        (core_clear),
    .ready        ()
  );

  // Sequencer stand-in: the grant follows the request after a few cycles
  logic [GRANT_DELAY-1:0] grant_delay = '0;

  always @(posedge core_clk) begin
    grant_delay <= {grant_delay[GRANT_DELAY-2:0], bist_req};
  end

  assign bist_grant = grant_delay[GRANT_DELAY-1];

  // Memories, with the bench macro models behind the wrappers
  mdet_sram_2p_256x32 u_symbuf0 (
    .wr_clk (core_clk), .wr_block (1'b1), .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0),
    .rd_clk (core_clk), .rd_block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .bist_clk (core_clk), .bist_en (bist_en), .bist_wr_en (bist_wen), .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_din[31:0]), .bist_rd_en (bist_ren), .bist_rd_addr (bist_addr),
    .bist_dout (symbuf0_bist_dout)
  );

  mdet_sram_2p_256x32 u_symbuf1 (
    .wr_clk (core_clk), .wr_block (1'b1), .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0),
    .rd_clk (core_clk), .rd_block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .bist_clk (core_clk), .bist_en (bist_en), .bist_wr_en (bist_wen), .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_din[31:0]), .bist_rd_en (bist_ren), .bist_rd_addr (bist_addr),
    .bist_dout (symbuf1_bist_dout)
  );

  mdet_sram_1p_256x64 u_chraw0 (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (64'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din), .bist_dout (chraw0_bist_dout)
  );

  mdet_sram_1p_256x64 u_chraw1 (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (64'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din), .bist_dout (chraw1_bist_dout)
  );

  mdet_sram_1p_256x64 u_qmem0 (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (64'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din), .bist_dout (qmem0_bist_dout)
  );

  mdet_sram_1p_256x64 u_qmem1 (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (64'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din), .bist_dout (qmem1_bist_dout)
  );

  mdet_sram_1p_256x64 u_rmem (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (64'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din), .bist_dout (rmem_bist_dout)
  );

  mdet_sram_1p_256x32 u_sinrmem (
    .clk (core_clk), .block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0), .wr_ready (),
    .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
    .bist_addr (bist_addr), .bist_din (bist_din[31:0]), .bist_dout (sinrmem_bist_dout)
  );

  mdet_sram_2p_256x32 u_llrfifo0 (
    .wr_clk (core_clk), .wr_block (1'b1), .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0),
    .rd_clk (core_clk), .rd_block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .bist_clk (core_clk), .bist_en (bist_en), .bist_wr_en (bist_wen), .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_din[31:0]), .bist_rd_en (bist_ren), .bist_rd_addr (bist_addr),
    .bist_dout (llrfifo0_bist_dout)
  );

  mdet_sram_2p_256x32 u_llrfifo1 (
    .wr_clk (core_clk), .wr_block (1'b1), .wr_en (1'b0), .wr_addr (8'd0), .wr_data (32'd0),
    .rd_clk (core_clk), .rd_block (1'b1), .rd_en (1'b0), .rd_addr (8'd0), .rd_data (),
    .bist_clk (core_clk), .bist_en (bist_en), .bist_wr_en (bist_wen), .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_din[31:0]), .bist_rd_en (bist_ren), .bist_rd_addr (bist_addr),
    .bist_dout (llrfifo1_bist_dout)
  );

  // March C- reference
  logic       expect_write [MARCH_OPERATIONS];
  logic [7:0] expect_address [MARCH_OPERATIONS];
  logic       expect_data [MARCH_OPERATIONS];
  int         operation = 0;

  initial begin
    int n;
    n = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 256; step++) begin
        int address;
        address = (element < 3) ? step : 255 - step;
        if (element == 0) begin
          expect_write[n] = 1'b1;
          expect_address[n] = 8'(address);
          expect_data[n] = 1'b0;
          n++;
        end else begin
          expect_write[n] = 1'b0;
          expect_address[n] = 8'(address);
          expect_data[n] = (element % 2 == 0);
          n++;
          if (element < 5) begin
            expect_write[n] = 1'b1;
            expect_address[n] = 8'(address);
            expect_data[n] = (element % 2 == 1);
            n++;
          end
        end
      end
    end
  end

  // BIST monitors
  int en_cycles = 0;
  int req_cycles = 0;
  int req_rises = 0;
  logic req_last = 1'b0;

  always @(posedge core_clk) begin
    if (bist_men) begin
      if (operation >= MARCH_OPERATIONS) begin
        errors++;
        $display("%0t ERROR March access %0d beyond the sequence", $time, operation);
      end else if (bist_wen !== expect_write[operation] || bist_ren !== !expect_write[operation]
                   || bist_addr !== expect_address[operation]
                   || (bist_wen && bist_din !== {64{expect_data[operation]}})) begin
        errors++;
        $display("%0t ERROR March access %0d: wen %b ren %b address %02h data %b", $time, operation,
                 bist_wen, bist_ren, bist_addr, bist_din[0]);
      end
      operation++;
    end
    if (bist_en && !bist_grant) begin
      errors++;
      $display("%0t ERROR BIST_EN high without the grant", $time);
    end
    if ((bist_wen || bist_ren) && !bist_en) begin
      errors++;
      $display("%0t ERROR BIST access with BIST_EN low", $time);
    end
    if (bist_men && !core_rst_n) begin
      errors++;
      $display("%0t ERROR BIST access in a core reset", $time);
    end
    if (bist_en) begin
      en_cycles++;
    end
    if (bist_req) begin
      req_cycles++;
    end
    if (bist_req && !req_last) begin
      req_rises++;
    end
    req_last <= bist_req;
  end

  // Start request to running status, in TCK cycles
  always @(posedge bist_start) begin
    int cycles;
    cycles = 0;
    while (bist_status[1] !== 1'b1 && cycles < 100) begin
      @(posedge fabric_clk);
      cycles++;
    end
    $display("start request to running status: %0d TCK cycles", cycles);
  end

  // Expected fail flags from the fault plusarg
  string      memory_names [10] = '{"u_symbuf0", "u_symbuf1", "u_chraw0", "u_chraw1", "u_qmem0",
                                    "u_qmem1", "u_rmem", "u_sinrmem", "u_llrfifo0", "u_llrfifo1"};
  logic [9:0] expect_fail;

  initial begin
    string pattern;
    string path;
    expect_fail = 10'd0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int m = 0; m < 10; m++) begin
        path = {"test_tb.", memory_names[m], ".u_macro"};
        for (int i = 0; i + pattern.len() <= path.len(); i++) begin
          if (path.substr(i, i + pattern.len() - 1) == pattern) begin
            expect_fail[m] = 1'b1;
          end
        end
      end
      $display("fault pattern %s, expected fail flags %b", pattern, expect_fail);
    end
  end

  // AHB master
  task automatic ahb_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [2:0] size, output logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    ahb_hsize = size;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      errors++;
      $display("%0t ERROR AHB response not OKAY with zero wait states", $time);
    end
  endtask

  task automatic ahb_expect(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, 3'd2, data);
    check(what, data, expected);
  endtask

  task automatic snapshot(input logic [79:0] counters);
    @(negedge fabric_clk);
    count_valid = 1'b1;
    count_data = counters;
    @(negedge fabric_clk);
    count_valid = 1'b0;
  endtask

  function automatic logic [79:0] counters(input logic [15:0] detected, input logic [15:0] packets,
                                           input logic [15:0] dropped, input logic [15:0] nochan,
                                           input logic [7:0] truncated, input logic [7:0] ltf_dropped);
    return {ltf_dropped, truncated, nochan, dropped, packets, detected};
  endfunction

  // Writes close together may share one transfer, so only its arrival and
  // the final word are checked.
  task automatic wait_cfg(input string what, input int earlier, input bit expect_transfer);
    repeat (40) @(posedge fabric_clk);
    if ((cfg_received > earlier) !== expect_transfer) begin
      errors++;
      $display("%0t ERROR %s: %0d configuration transfers, earlier %0d", $time, what, cfg_received, earlier);
    end
    check({what, ": configuration word at the core"}, {14'd0, cfg_last}, {14'd0, cfg_data});
  endtask

  // TAP driver
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge fabric_clk);
    tdo = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = 32'd0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic bist_status_read(output logic [11:0] status);
    logic [3:0]  captured;
    logic [31:0] data;
    tap_shift_ir(4'b0011, captured);
    tap_shift_dr(12, 32'd0, data);
    status = data[11:0];
  endtask

  task automatic bist_run(input string what, input logic [9:0] fail);
    logic [3:0]  captured;
    logic [31:0] data;
    logic [11:0] status;
    int          polls;
    int          rises_before;
    rises_before = req_rises;
    operation = 0;
    en_cycles = 0;
    req_cycles = 0;
    tap_shift_ir(4'b0010, captured);
    tap_shift_dr(1, 32'd1, data);
    bist_status_read(status);
    check({what, ": status right after the start"}, {20'd0, status}, 32'h002);

    // A second start while running is ignored.
    tap_shift_ir(4'b0010, captured);
    tap_shift_dr(1, 32'd1, data);

    polls = 0;
    do begin
      bist_status_read(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    check({what, ": final status"}, {20'd0, status}, {20'd0, fail, 2'b01});
    check({what, ": March accesses"}, operation, MARCH_OPERATIONS);
    check({what, ": requests"}, req_rises - rises_before, 1);
    $display("%s: BIST_EN high for %0d core cycles, bist_req for %0d (grant delay %0d)", what,
             en_cycles, req_cycles, GRANT_DELAY);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Test sequence
  initial begin
    logic [31:0] data;
    logic [3:0]  captured;
    logic [11:0] status;
    int          earlier;

    #61ns;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Reset values and the first configuration transfer
    ahb_expect("ID", 12'h000, 32'h4D44_4554);
    ahb_expect("MOD reset", 12'h004, 32'h0000_0003);
    ahb_expect("LOOP reset", 12'h008, 32'h0000_3020);
    ahb_expect("STATUS reset", 12'h00C, 32'd0);
    ahb_expect("DETECTED reset", 12'h010, 32'd0);
    ahb_expect("DROPPED reset", 12'h014, 32'd0);
    wait_cfg("reset", 0, 1'b1);
    check("configuration after reset", {14'd0, cfg_last}, {14'd0, 16'h3020, 2'd3});

    // Unlisted addresses
    earlier = cfg_received;
    ahb_write(12'h018, 3'd2, 32'hFFFF_FFFF);
    ahb_write(12'h100, 3'd2, 32'hFFFF_FFFF);
    ahb_expect("unlisted 0x018", 12'h018, 32'd0);
    ahb_expect("unlisted 0x01C", 12'h01C, 32'd0);
    ahb_expect("unlisted 0x104", 12'h104, 32'd0);
    ahb_expect("unlisted 0xFFC", 12'hFFC, 32'd0);
    ahb_write(12'h000, 3'd2, 32'h1234_5678);
    ahb_write(12'h010, 3'd2, 32'h1234_5678);
    ahb_write(12'h014, 3'd2, 32'h1234_5678);
    ahb_expect("ID after write", 12'h000, 32'h4D44_4554);
    ahb_expect("DETECTED after write", 12'h010, 32'd0);
    ahb_expect("DROPPED after write", 12'h014, 32'd0);
    ahb_expect("MOD after unlisted writes", 12'h004, 32'h0000_0003);
    ahb_expect("LOOP after unlisted writes", 12'h008, 32'h0000_3020);
    wait_cfg("unlisted writes", earlier, 1'b0);

    // MOD and LOOP with word, halfword and byte writes
    earlier = cfg_received;
    ahb_write(12'h004, 3'd2, 32'hFFFF_FFFD);
    ahb_expect("MOD word write", 12'h004, 32'h0000_0001);
    wait_cfg("MOD write", earlier, 1'b1);
    earlier = cfg_received;
    ahb_write(12'h005, 3'd0, 32'h0000_0300);
    ahb_expect("MOD byte 1 write", 12'h004, 32'h0000_0001);
    ahb_write(12'h004, 3'd0, 32'h0000_0002);
    ahb_expect("MOD byte 0 write", 12'h004, 32'h0000_0002);
    ahb_write(12'h008, 3'd1, 32'hFFFF_1234);
    ahb_expect("LOOP halfword write", 12'h008, 32'h0000_1234);
    ahb_write(12'h009, 3'd0, 32'h0000_AB00);
    ahb_expect("LOOP byte 1 write", 12'h008, 32'h0000_AB34);
    ahb_write(12'h008, 3'd0, 32'h0000_00CD);
    ahb_expect("LOOP byte 0 write", 12'h008, 32'h0000_ABCD);
    ahb_write(12'h00A, 3'd1, 32'h5678_0000);
    ahb_expect("LOOP upper halfword write", 12'h008, 32'h0000_ABCD);
    ahb_expect("LOOP byte read", 12'h009, 32'h0000_ABCD);
    wait_cfg("MOD and LOOP writes", earlier, 1'b1);
    earlier = cfg_received;

    // A read right behind a write to the same register
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h008;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_3021;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    check("read behind write", ahb_hrdata, 32'h0000_3021);
    wait_cfg("LOOP write", earlier, 1'b1);

    // Counter snapshots and sticky bits
    snapshot(counters(16'd7, 16'd2, 16'd3, 16'd1, 8'd1, 8'd1));
    ahb_expect("DETECTED", 12'h010, 32'h0002_0007);
    ahb_expect("DROPPED", 12'h014, 32'h0001_0003);
    ahb_expect("STATUS after the first snapshot", 12'h00C, 32'd0);
    snapshot(counters(16'd8, 16'd2, 16'd4, 16'd1, 8'd1, 8'd1));
    ahb_expect("STATUS.DROP", 12'h00C, 32'h1);
    snapshot(counters(16'd8, 16'd2, 16'd5, 16'd1, 8'd2, 8'd1));
    ahb_expect("STATUS.TRUNC", 12'h00C, 32'h3);
    snapshot(counters(16'd8, 16'd3, 16'd6, 16'd1, 8'd2, 8'd2));
    ahb_expect("STATUS.LTFDROP", 12'h00C, 32'h7);
    snapshot(counters(16'd9, 16'd3, 16'd6, 16'd2, 8'd2, 8'd2));
    ahb_expect("STATUS.NOCHAN", 12'h00C, 32'hF);
    ahb_write(12'h00D, 3'd0, 32'h0000_FF00);
    ahb_expect("STATUS byte 1 write", 12'h00C, 32'hF);
    ahb_write(12'h00C, 3'd2, 32'h0000_0005);
    ahb_expect("STATUS W1C", 12'h00C, 32'hA);
    ahb_write(12'h00C, 3'd0, 32'h0000_00FF);
    ahb_expect("STATUS W1C byte", 12'h00C, 32'h0);
    snapshot(counters(16'd0, 16'd0, 16'd0, 16'd0, 8'd0, 8'd0));
    ahb_expect("STATUS after counters return to zero", 12'h00C, 32'h0);
    snapshot(counters(16'hFFFF, 16'd0, 16'd0, 16'd0, 8'd0, 8'd0));
    snapshot(counters(16'd0, 16'd0, 16'hFFFF, 16'd0, 8'd0, 8'd0));
    ahb_expect("STATUS after a large step", 12'h00C, 32'h0);
    snapshot(counters(16'd0, 16'd0, 16'd0, 16'd0, 8'd0, 8'd0));
    ahb_expect("STATUS after a wrap", 12'h00C, 32'h1);
    ahb_write(12'h00C, 3'd2, 32'h0000_000F);

    // Set wins over a clear in the same cycle
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h00C;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_000F;
    count_valid = 1'b1;
    count_data = counters(16'd0, 16'd0, 16'd0, 16'd1, 8'd0, 8'd0);
    @(negedge fabric_clk);
    count_valid = 1'b0;
    ahb_expect("STATUS set against clear", 12'h00C, 32'h8);

    // TAP instruction register, IDCODE and BYPASS
    tap_reset();
    tap_shift_dr(32, 32'd0, data);
    check("IDCODE after reset", data, 32'h0D3E_0001);
    tap_shift_ir(4'b1111, captured);
    check("IR capture", {28'd0, captured}, 32'h1);
    tap_shift_dr(8, 32'h0000_00B5, data);
    check("BYPASS", data, 32'h0000_016A & 32'hFF);
    tap_shift_ir(4'b0110, captured);
    tap_shift_dr(8, 32'h0000_00C3, data);
    check("unlisted code as BYPASS", data, 32'h0000_0186 & 32'hFF);
    tap_shift_ir(4'b0001, captured);
    tap_shift_dr(32, 32'd0, data);
    check("IDCODE", data, 32'h0D3E_0001);
    tap_shift_ir(4'b1111, captured);
    tap_reset();
    tap_shift_dr(32, 32'd0, data);
    check("IDCODE after five TMS cycles", data, 32'h0D3E_0001);
    bist_status_read(status);
    check("BIST status after reset", {20'd0, status}, 32'd0);

    // A 0 in BIST_CTRL starts nothing.
    tap_shift_ir(4'b0010, captured);
    tap_shift_dr(1, 32'd0, data);
    repeat (40) @(posedge fabric_clk);
    check("no start on 0", req_rises, 0);

    // BIST runs
    // The first run sees one bit of u_chraw1's read data inverted on its way
    // to the compare, and the second must not keep that failure.
    corrupt = 1'b1;
    bist_run("first run", expect_fail | 10'b0000001000);
    corrupt = 1'b0;
    bist_run("second run", expect_fail);

    // Fabric reset alone, at its minimum length, with an access in the first
    // cycle after it
    earlier = cfg_received;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    #60ns;
    fabric_rst_n = 1'b1;
    ahb_expect("MOD in the first cycle after a fabric reset", 12'h004, 32'h0000_0003);
    wait_cfg("fabric reset", earlier, 1'b1);
    check("configuration after a fabric reset", {14'd0, cfg_last}, {14'd0, 16'h3020, 2'd3});
    tap_reset();
    bist_status_read(status);
    check("BIST status after a fabric reset", {20'd0, status}, {20'd0, expect_fail, 2'b01});

    // Core reset alone
    ahb_write(12'h004, 3'd2, 32'h0000_0001);
    wait_cfg("MOD write", earlier, 1'b1);
    earlier = cfg_received;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #60ns;
    core_rst_n = 1'b1;
    wait_cfg("core reset", earlier, 1'b1);
    check("configuration after a core reset", {14'd0, cfg_last}, {14'd0, 16'h3020, 2'd1});
    bist_status_read(status);
    check("BIST status after a core reset", {20'd0, status}, 32'd0);
    bist_run("run after a core reset", expect_fail);

    // Core reset in mid-run, between clock edges. The accesses stop at once,
    // and BIST_EN falls at a clock edge behind idle cycles, so no model sees
    // an access next to its change.
    operation = 0;
    tap_shift_ir(4'b0010, captured);
    tap_shift_dr(1, 32'd1, data);
    wait (operation >= 1000);
    @(posedge core_clk);
    #1.3ns;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.1ns;
    check("BIST_EN four cycles into a core reset in mid-run", {31'd0, bist_en}, 32'd0);
    #35ns;
    core_rst_n = 1'b1;
    repeat (40) @(posedge fabric_clk);
    bist_status_read(status);
    check("BIST status after a core reset in mid-run", {20'd0, status}, 32'd0);
    bist_run("run after a core reset in mid-run", expect_fail);

    errors += u_symbuf0.u_macro.violations + u_symbuf1.u_macro.violations;
    errors += u_chraw0.u_macro.violations + u_chraw1.u_macro.violations;
    errors += u_qmem0.u_macro.violations + u_qmem1.u_macro.violations;
    errors += u_rmem.u_macro.violations + u_sinrmem.u_macro.violations;
    errors += u_llrfifo0.u_macro.violations + u_llrfifo1.u_macro.violations;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
