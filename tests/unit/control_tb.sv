// Smoke bench of the ingress, the sequencer, the symbol buffers and the
// reset handshakes, with simple models of the units they start

`timescale 1ns/1ps

module control_tb;

  // clocks and pins
  logic core_clk = 1'b0;
  logic fft_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #3.5715 core_clk = !core_clk;
  always #6.25 fft_clk = !fft_clk;
  always #10 fabric_clk = !fabric_clk;

  logic core_rst_pin_n = 1'b0;
  logic fft_rst_pin_n = 1'b0;
  logic fabric_rst_pin_n = 1'b0;

  logic        fft_valid = 1'b0;
  logic [31:0] fft_data0 = '0;
  logic [31:0] fft_data1 = '0;
  logic [6:0]  fft_tone = '0;
  logic [1:0]  fft_symbol = '0;
  logic [15:0] fft_noise_var = '0;

  logic        bist_req = 1'b0;
  logic        bist_en = 1'b0;
  logic [17:0] config_word = {16'h3020, 2'd3};

  // resets and handshakes
  logic core_rst_n;
  logic fft_rst_n;
  logic fabric_rst_n;

  mdet_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_pin_n), .test_mode(1'b0), .rst_n(core_rst_n));
  mdet_reset_sync u_fft_reset (.clk(fft_clk), .rst_n_in(fft_rst_pin_n), .test_mode(1'b0), .rst_n(fft_rst_n));
  mdet_reset_sync u_fabric_reset (.clk(fabric_clk), .rst_n_in(fabric_rst_pin_n), .test_mode(1'b0), .rst_n(fabric_rst_n));

  logic fft_busy, fft_ack, fft_clear, fft_ready;
  logic core_fft_busy, core_fft_ack, core_fft_clear, core_fft_ready;
  logic core_fabric_busy, core_fabric_ack, core_fabric_clear, core_fabric_ready;
  logic fabric_busy, fabric_ack, fabric_clear, fabric_ready;

  mdet_reset_link u_link_fft (
    .clk(fft_clk), .rst_n(fft_rst_n), .partner_busy(core_fft_busy), .partner_ack(core_fft_ack),
    .busy(fft_busy), .ack(fft_ack), .clear(fft_clear), .ready(fft_ready));
  mdet_reset_link u_link_core_fft (
    .clk(core_clk), .rst_n(core_rst_n), .partner_busy(fft_busy), .partner_ack(fft_ack),
    .busy(core_fft_busy), .ack(core_fft_ack), .clear(core_fft_clear), .ready(core_fft_ready));
  mdet_reset_link u_link_core_fabric (
    .clk(core_clk), .rst_n(core_rst_n), .partner_busy(fabric_busy), .partner_ack(fabric_ack),
    .busy(core_fabric_busy), .ack(core_fabric_ack), .clear(core_fabric_clear), .ready(core_fabric_ready));
  mdet_reset_link u_link_fabric (
    .clk(fabric_clk), .rst_n(fabric_rst_n), .partner_busy(core_fabric_busy), .partner_ack(core_fabric_ack),
    .busy(fabric_busy), .ack(fabric_ack), .clear(fabric_clear), .ready(fabric_ready));

  // design under test
  logic        front_clk, back_clk;
  logic        front_enable, back_enable, flush;
  logic        sb_wr_en, sb_wr_block;
  logic [7:0]  sb_wr_addr;
  logic [31:0] sb_wr_data0, sb_wr_data1;
  logic [1:0]  full_toggle, free_toggle;
  logic [1:0][1:0]  half_type;
  logic [1:0][15:0] half_noise_var;
  logic [1:0][10:0] half_symnum;
  logic [1:0]  half_ltf_dropped;
  logic        bist_hold, bist_hold_ack, bist_grant;
  logic [15:0] ingress_dropped;
  logic [7:0]  ingress_truncated, ingress_ltf_dropped;
  logic [31:0] ingress_counts_fabric;
  logic [47:0] counts, counts_fabric;
  logic [17:0] config_core;

  logic        chan_start, chan_ltf2, chan_half, chan_bank, chan_busy, chan_done;
  logic [15:0] chan_noise_var;
  logic        qr_start, qr_bank, qr_busy;
  logic        issue_start, issue_half, issue_bank, issue_pkt_first, issue_busy, issue_reads_done;
  logic [10:0] issue_symnum;
  logic [1:0]  issue_mod;
  logic [15:0] issue_gains;

  logic        sb_rd_en, chan_rd_en, issue_rd_en;
  logic [7:0]  sb_rd_addr, chan_rd_addr, issue_rd_addr;
  logic [31:0] sb_rd_data0, sb_rd_data1;

  mdet_clock_gate u_cg_front (.clk(core_clk), .enable(front_enable), .test_enable(1'b0), .gated_clk(front_clk));
  mdet_clock_gate u_cg_back (.clk(core_clk), .enable(back_enable), .test_enable(1'b0), .gated_clk(back_clk));

  fft_ingress u_ingress (
    .clk(fft_clk), .rst_n(fft_rst_n), .link_clear(fft_clear), .link_ready(fft_ready),
    .fft_valid(fft_valid), .fft_data0(fft_data0), .fft_data1(fft_data1), .fft_tone(fft_tone),
    .fft_symbol(fft_symbol), .fft_noise_var(fft_noise_var),
    .sb_wr_en(sb_wr_en), .sb_wr_addr(sb_wr_addr), .sb_wr_data0(sb_wr_data0), .sb_wr_data1(sb_wr_data1),
    .sb_wr_block(sb_wr_block),
    .half_full_toggle(full_toggle), .half_free_toggle(free_toggle), .half_type(half_type),
    .half_noise_var(half_noise_var), .half_symnum(half_symnum), .half_ltf_dropped(half_ltf_dropped),
    .bist_hold(bist_hold), .bist_hold_ack(bist_hold_ack),
    .count_dropped(ingress_dropped), .count_truncated(ingress_truncated),
    .count_ltf_dropped(ingress_ltf_dropped));

  assign sb_rd_en = chan_rd_en || issue_rd_en;
  assign sb_rd_addr = chan_rd_addr | issue_rd_addr;

  mdet_sram_2p_256x32 u_symbuf0 (
    .wr_clk(fft_clk), .wr_block(sb_wr_block), .wr_en(sb_wr_en), .wr_addr(sb_wr_addr), .wr_data(sb_wr_data0),
    .rd_clk(back_clk), .rd_block(flush), .rd_en(sb_rd_en), .rd_addr(sb_rd_addr), .rd_data(sb_rd_data0),
    .bist_clk(back_clk), .bist_en(bist_en), .bist_wr_en(1'b0), .bist_wr_addr(8'd0), .bist_wr_data(32'd0),
    .bist_rd_en(1'b0), .bist_rd_addr(8'd0), .bist_dout());
  mdet_sram_2p_256x32 u_symbuf1 (
    .wr_clk(fft_clk), .wr_block(sb_wr_block), .wr_en(sb_wr_en), .wr_addr(sb_wr_addr), .wr_data(sb_wr_data1),
    .rd_clk(back_clk), .rd_block(flush), .rd_en(sb_rd_en), .rd_addr(sb_rd_addr), .rd_data(sb_rd_data1),
    .bist_clk(back_clk), .bist_en(bist_en), .bist_wr_en(1'b0), .bist_wr_addr(8'd0), .bist_wr_data(32'd0),
    .bist_rd_en(1'b0), .bist_rd_addr(8'd0), .bist_dout());

  mdet_xfer #(.WIDTH(32)) u_ingress_count_xfer (
    .src_clk(fft_clk), .src_rst_n(fft_rst_n), .src_clear(fft_clear), .src_load(1'b1),
    .src_data({ingress_ltf_dropped, ingress_truncated, ingress_dropped}), .src_idle(),
    .dst_clk(fabric_clk), .dst_rst_n(fabric_rst_n), .dst_clear(1'b0), .dst_valid(),
    .dst_data(ingress_counts_fabric));

  mdet_xfer #(.WIDTH(18), .RESET_VALUE({16'h3020, 2'd3})) u_config_xfer (
    .src_clk(fabric_clk), .src_rst_n(fabric_rst_n), .src_clear(fabric_clear), .src_load(1'b1),
    .src_data(config_word), .src_idle(),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_clear(core_fabric_clear), .dst_valid(),
    .dst_data(config_core));

  mdet_xfer #(.WIDTH(48)) u_count_xfer (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_clear(core_fabric_clear), .src_load(1'b1),
    .src_data(counts), .src_idle(),
    .dst_clk(fabric_clk), .dst_rst_n(fabric_rst_n), .dst_clear(fabric_clear), .dst_valid(),
    .dst_data(counts_fabric));

  sequencer u_seq (
    .clk(core_clk), .rst_n(core_rst_n), .fft_link_clear(core_fft_clear),
    .half_full_toggle(full_toggle), .half_free_toggle(free_toggle), .half_type(half_type),
    .half_noise_var(half_noise_var), .half_symnum(half_symnum), .half_ltf_dropped(half_ltf_dropped),
    .config_mod(config_core[1:0]), .config_loop(config_core[17:2]),
    .chan_start(chan_start), .chan_ltf2(chan_ltf2), .chan_half(chan_half), .chan_bank(chan_bank),
    .chan_noise_var(chan_noise_var), .chan_busy(chan_busy), .chan_done(chan_done),
    .qr_start(qr_start), .qr_bank(qr_bank), .qr_busy(qr_busy),
    .issue_start(issue_start), .issue_half(issue_half), .issue_bank(issue_bank),
    .issue_symnum(issue_symnum), .issue_pkt_first(issue_pkt_first), .issue_mod(issue_mod),
    .issue_gains(issue_gains), .issue_busy(issue_busy), .issue_reads_done(issue_reads_done),
    .front_enable(front_enable), .back_enable(back_enable), .flush(flush),
    .bist_req(bist_req), .bist_grant(bist_grant), .bist_hold(bist_hold), .bist_hold_ack(bist_hold_ack),
    .counts(counts));

  // scoreboard
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  id;
    logic        bank;
    logic [10:0] symnum;
    logic        first;
    logic [1:0]  mod;
  } pass_t;

  localparam logic [1:0] KIND_LTF1 = 2'd0;
  localparam logic [1:0] KIND_LTF2 = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  pass_t expected[$];
  pass_t observed[$];
  int    errors = 0;
  int    bad_input = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t: %s", $realtime, text);
  endtask

  function automatic logic [6:0] tone_of(input int index);
    return index < 57 ? 7'(index - 58) : 7'(index - 55);
  endfunction

  // symbol-buffer reads: every word of a pass must carry its tone and one id
  logic [2:0]  read_pipe;
  logic [6:0]  read_tone [3];
  logic [7:0]  read_id;
  logic        read_id_known;

  always_ff @(posedge back_clk) begin
    read_pipe <= {read_pipe[1:0], sb_rd_en && !flush};
    read_tone[0] <= sb_rd_addr[6:0];
    read_tone[1] <= read_tone[0];
    read_tone[2] <= read_tone[1];
    if (chan_start || issue_start) begin
      read_id_known <= 1'b0;
    end else if (read_pipe[2]) begin
      if (sb_rd_data0[22:16] != read_tone[2] || sb_rd_data1 != ~sb_rd_data0) begin
        fail($sformatf("symbol buffer word %h %h at tone %0d", sb_rd_data0, sb_rd_data1, $signed(read_tone[2])));
      end
      if (read_id_known && sb_rd_data0[31:24] != read_id) begin
        fail($sformatf("half mixes symbols %0d and %0d", read_id, sb_rd_data0[31:24]));
      end
      read_id <= sb_rd_data0[31:24];
      read_id_known <= 1'b1;
    end
  end

  // channel estimate model
  int    chan_index;
  pass_t chan_pass;

  always @(posedge front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chan_busy <= 1'b0;
      chan_done <= 1'b0;
      chan_rd_en <= 1'b0;
      chan_rd_addr <= '0;
    end else if (flush) begin
      chan_busy <= 1'b0;
      chan_done <= 1'b0;
      chan_rd_en <= 1'b0;
      chan_rd_addr <= '0;
    end else begin
      chan_done <= 1'b0;
      if (chan_start) begin
        chan_busy <= 1'b1;
        chan_index <= 0;
        chan_pass <= '{kind: chan_ltf2 ? KIND_LTF2 : KIND_LTF1, id: 0, bank: chan_bank, symnum: 0,
                       first: 0, mod: 0};
        if (!chan_ltf2 && chan_noise_var[15:8] != 8'h01) begin
          fail($sformatf("noise variance %h", chan_noise_var));
        end
      end else if (chan_busy) begin
        chan_index <= chan_index + 1;
        chan_rd_en <= chan_index < 114;
        chan_rd_addr <= chan_index < 114 ? {chan_half, tone_of(chan_index)} : 8'd0;
        if (chan_index == 120) begin
          chan_busy <= 1'b0;
          chan_done <= 1'b1;
          chan_pass.id = read_id;
          observed.push_back(chan_pass);
        end
      end
    end
  end

  // QR model
  int qr_count;

  always_ff @(posedge front_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      qr_busy <= 1'b0;
    end else if (flush) begin
      qr_busy <= 1'b0;
    end else if (qr_start) begin
      qr_busy <= 1'b1;
      qr_count <= 0;
      if (qr_bank != chan_bank) begin
        fail("QR and channel estimate on different banks");
      end
    end else if (qr_busy) begin
      qr_count <= qr_count + 1;
      if (qr_count == 300) begin
        qr_busy <= 1'b0;
      end
    end
  end

  // tone issue model; it holds its half for issue_stall cycles
  int    issue_index;
  int    issue_stall = 20;
  int    issue_hold;
  pass_t issue_pass;

  always @(posedge back_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_busy <= 1'b0;
      issue_reads_done <= 1'b0;
      issue_rd_en <= 1'b0;
      issue_rd_addr <= '0;
    end else if (flush) begin
      issue_busy <= 1'b0;
      issue_reads_done <= 1'b0;
      issue_rd_en <= 1'b0;
      issue_rd_addr <= '0;
    end else begin
      issue_reads_done <= 1'b0;
      if (issue_start) begin
        issue_busy <= 1'b1;
        issue_index <= 0;
        issue_hold <= issue_stall;
        issue_pass <= '{kind: KIND_DATA, id: 0, bank: issue_bank, symnum: issue_symnum,
                        first: issue_pkt_first, mod: issue_mod};
      end else if (issue_busy) begin
        issue_index <= issue_index + 1;
        issue_rd_en <= issue_index < 114;
        issue_rd_addr <= issue_index < 114 ? {issue_half, tone_of(issue_index)} : 8'd0;
        if (issue_index == 120 + issue_hold) begin
          issue_reads_done <= 1'b1;
          issue_pass.id = read_id;
          observed.push_back(issue_pass);
        end
        if (issue_index == 130 + issue_hold) begin
          issue_busy <= 1'b0;
        end
      end
    end
  end

  // Properties the whole run keeps. The ingress hears of a core reset
  // through a synchronizer, so it may write for three cycles after the pin.
  int core_reset_cycles = 0;

  always @(posedge fft_clk) begin
    core_reset_cycles <= core_rst_pin_n ? 0 : core_reset_cycles + 1;
    if (sb_wr_en && (core_reset_cycles > 3 || !fft_rst_n || !fft_ready)) begin
      fail("symbol buffer written while a domain is in reset or handshake");
    end
    if (sb_wr_en && bist_hold_ack) begin
      fail("symbol buffer written while BIST holds the ingress");
    end
  end

  int flush_run = 0;

  always @(posedge core_clk) begin
    flush_run <= flush ? flush_run + 1 : 0;
    if (bist_grant && !$past(bist_grant) && flush_run < 3) begin
      fail("BIST granted before the flush had acted");
    end
    if (bist_en && !flush) begin
      fail("SRAM blocks low while BIST_EN is high");
    end
  end

  // stimulus
  task automatic send_symbol(input logic [1:0] symbol_type, input logic [7:0] id,
                             input int cut = 0, input int skip = 0, input int gap = 190);
    logic [6:0] tone;
    for (int i = 0; i < 114; i++) begin
      if (cut != 0 && i == cut) begin
        break;
      end
      tone = tone_of(i);
      if (skip != 0 && i == skip) begin
        tone = tone_of(i - 2);
      end
      @(posedge fft_clk);
      #1;
      fft_valid = 1'b1;
      fft_tone = tone;
      fft_symbol = symbol_type;
      fft_noise_var = {8'h01, id};
      fft_data0 = {id ^ 8'(bad_input), 1'b0, tone, 8'h5A, id};
      fft_data1 = ~{id, 1'b0, tone, 8'h5A, id};
    end
    @(posedge fft_clk);
    #1;
    fft_valid = 1'b0;
    repeat (gap) @(posedge fft_clk);
  endtask

  task automatic expect_pass(input logic [1:0] kind, input logic [7:0] id, input logic bank,
                             input int symnum = 0, input logic first = 1'b0, input logic [1:0] mod = 2'd0);
    expected.push_back('{kind: kind, id: id, bank: bank, symnum: 11'(symnum), first: first, mod: mod});
  endtask

  task automatic settle();
    repeat (2000) @(posedge core_clk);
  endtask

  task automatic check_passes(input string name);
    settle();
    if (observed.size() != expected.size()) begin
      fail($sformatf("%s: %0d passes, expected %0d", name, observed.size(), expected.size()));
    end
    while (observed.size() != 0 && expected.size() != 0) begin
      pass_t seen;
      pass_t want;
      seen = observed.pop_front();
      want = expected.pop_front();
      if (seen != want) begin
        fail($sformatf("%s: pass kind %0d id %0d bank %0d symnum %0d first %0d mod %0d, expected kind %0d id %0d bank %0d symnum %0d first %0d mod %0d",
                       name, seen.kind, seen.id, seen.bank, seen.symnum, seen.first, seen.mod,
                       want.kind, want.id, want.bank, want.symnum, want.first, want.mod));
      end
    end
    observed.delete();
    expected.delete();
    $display("%0t: %s checked", $realtime, name);
  endtask

  task automatic check_counts(input string name, input int detected, input int packets,
                              input int dropped, input int nochan, input int truncated, input int ltf_dropped);
    logic [79:0] want;
    logic [79:0] seen;
    want = {8'(ltf_dropped), 8'(truncated), 16'(nochan), 16'(dropped), 16'(packets), 16'(detected)};
    repeat (20) @(posedge fabric_clk);
    seen = {ingress_counts_fabric[31:16], counts_fabric[47:32], ingress_counts_fabric[15:0], counts_fabric[31:0]};
    if (seen != want) begin
      fail($sformatf("%s: counts %h, expected %h", name, seen, want));
    end
  endtask

  task automatic packet(input logic [7:0] id, input int symbols, input logic bank, input int mod);
    send_symbol(2'd1, id);
    expect_pass(KIND_LTF1, id, bank);
    send_symbol(2'd2, id + 8'd1);
    expect_pass(KIND_LTF2, id + 8'd1, bank);
    for (int s = 0; s < symbols; s++) begin
      send_symbol(2'd3, id + 8'd2 + 8'(s));
      expect_pass(KIND_DATA, id + 8'd2 + 8'(s), bank, s, s == 0, 2'(mod));
    end
  endtask

  task automatic pulse_reset(ref logic pin_n);
    pin_n = 1'b0;
    #60;
    pin_n = 1'b1;
  endtask

  initial begin
    if ($test$plusargs("bad_input")) begin
      bad_input = 1;
    end
    #100;
    fft_rst_pin_n = 1'b1;
    #37;
    fabric_rst_pin_n = 1'b1;
    #23;
    core_rst_pin_n = 1'b1;
    repeat (50) @(posedge fabric_clk);

    // normal packet, settings taken at HT-LTF1
    config_word = {16'h1234, 2'd2};
    repeat (20) @(posedge fabric_clk);
    send_symbol(2'd1, 8'd1);
    expect_pass(KIND_LTF1, 8'd1, 1'b1);
    config_word = {16'h3020, 2'd1};
    send_symbol(2'd2, 8'd2);
    expect_pass(KIND_LTF2, 8'd2, 1'b1);
    for (int s = 0; s < 3; s++) begin
      send_symbol(2'd3, 8'd3 + 8'(s));
      expect_pass(KIND_DATA, 8'd3 + 8'(s), 1'b1, s, s == 0, 2'd2);
    end
    check_passes("packet");
    check_counts("packet", 3, 1, 0, 0, 0, 0);

    // a symbol that meets a held half is dropped, and numbering goes on
    issue_stall = 900;
    send_symbol(2'd3, 8'd6);
    expect_pass(KIND_DATA, 8'd6, 1'b1, 3, 1'b0, 2'd2);
    send_symbol(2'd3, 8'd7);
    expect_pass(KIND_DATA, 8'd7, 1'b1, 4, 1'b0, 2'd2);
    send_symbol(2'd3, 8'd8);
    issue_stall = 20;
    send_symbol(2'd3, 8'd9);
    expect_pass(KIND_DATA, 8'd9, 1'b1, 6, 1'b0, 2'd2);
    check_passes("held half");
    check_counts("held half", 6, 1, 1, 0, 0, 0);

    // symbols that end early or skip a tone
    send_symbol(2'd3, 8'd10, 60);
    send_symbol(2'd3, 8'd11, 0, 30);
    send_symbol(2'd3, 8'd12);
    expect_pass(KIND_DATA, 8'd12, 1'b1, 9, 1'b0, 2'd2);
    check_passes("truncation");
    check_counts("truncation", 7, 1, 3, 0, 2, 0);

    // a dropped HT-LTF2 invalidates the channel until the next pair
    send_symbol(2'd1, 8'd13);
    expect_pass(KIND_LTF1, 8'd13, 1'b0);
    send_symbol(2'd2, 8'd14, 50);
    send_symbol(2'd3, 8'd15);
    send_symbol(2'd0, 8'd16);
    packet(8'd17, 2, 1'b1, 1);

    // a dropped HT-LTF1 must not leave the previous packet's channel valid
    send_symbol(2'd1, 8'd100, 40);
    send_symbol(2'd3, 8'd102);
    send_symbol(2'd2, 8'd101);
    send_symbol(2'd3, 8'd103);
    check_passes("HT-LTF drop");
    check_counts("HT-LTF drop", 9, 2, 5, 3, 4, 2);

    // FFT reset alone, in mid-symbol with a half held by the core; the
    // symbol sent right after it falls in the handshake and is ignored
    packet(8'd110, 0, 1'b0, 1);
    issue_stall = 1500;
    send_symbol(2'd3, 8'd21);
    send_symbol(2'd3, 8'd22, 40, 0, 0);
    pulse_reset(fft_rst_pin_n);
    send_symbol(2'd3, 8'd23);
    issue_stall = 20;
    send_symbol(2'd3, 8'd24);
    packet(8'd25, 1, 1'b1, 1);
    check_passes("FFT reset");
    check_counts("FFT reset", 11, 4, 0, 4, 0, 0);

    // core reset alone, in mid-symbol
    send_symbol(2'd3, 8'd30);
    expect_pass(KIND_DATA, 8'd30, 1'b1, 1, 1'b0, 2'd1);
    send_symbol(2'd3, 8'd31, 30, 0, 0);
    pulse_reset(core_rst_pin_n);
    send_symbol(2'd3, 8'd32);
    send_symbol(2'd3, 8'd33);
    packet(8'd34, 1, 1'b1, 1);
    check_passes("core reset");
    check_counts("core reset", 1, 1, 0, 1, 0, 0);

    // fabric reset alone: the snapshot returns once the handshake is done
    pulse_reset(fabric_rst_pin_n);
    @(posedge fabric_ready);
    check_counts("fabric reset", 1, 1, 0, 1, 0, 0);

    // BIST while a pass holds a half and data arrives: the pass is
    // flushed, its half given back, the symbols dropped and the channel
    // invalid afterwards
    issue_stall = 1500;
    send_symbol(2'd3, 8'd40);
    issue_stall = 20;
    fork
      begin
        send_symbol(2'd3, 8'd41);
        send_symbol(2'd3, 8'd42);
        send_symbol(2'd3, 8'd43);
      end
      begin
        repeat (5) @(posedge fft_clk);
        bist_req = 1'b1;
        wait (bist_grant);
        @(posedge core_clk);
        bist_en = 1'b1;
        repeat (2000) @(posedge core_clk);
        bist_en = 1'b0;
        @(posedge core_clk);
        bist_req = 1'b0;
        wait (!bist_hold_ack);
      end
    join
    send_symbol(2'd3, 8'd44);
    packet(8'd45, 1, 1'b0, 1);
    check_passes("BIST");
    check_counts("BIST", 3, 2, 3, 2, 0, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
