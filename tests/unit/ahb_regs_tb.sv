// Unit testbench of the control registers: STATUS sets, W1C clears and counters across resets

`timescale 1ns/1ps

module ahb_regs_tb;

  localparam logic [11:0] AddressStatus = 12'h00C;
  localparam logic [11:0] AddressDropped = 12'h014;
  localparam int StatusBits = 5;
  localparam string BitName [StatusBits] = '{"DROP", "TRUNC", "LTFDROP", "NOCHAN", "SLOPE"};

  // fabric clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // design under test
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        cfg_load;
  logic [17:0] cfg_data;

  logic        count_valid = 1'b0;
  logic [47:0] count_data = '0;
  logic        slope_event = 1'b0;
  logic        core_clear = 1'b0;
  logic        ingress_valid = 1'b0;
  logic [31:0] ingress_data = '0;
  logic        ingress_clear = 1'b0;

  ahb_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .cfg_clear(core_clear),
    .cfg_load(cfg_load),
    .cfg_idle(1'b1),
    .cfg_data(cfg_data),
    .count_valid(count_valid),
    .count_data(count_data),
    .slope_event(slope_event),
    .ingress_clear(ingress_clear),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data)
  );

  // bookkeeping
  int errors = 0;
  int checks = 0;
  int collisions = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A set and a write-1 clear of one bit in the same cycle, as the register
  // itself sees them
  always @(posedge clk) begin
    if (rst_n && dut.write_status && (dut.status_set & ahb_hwdata[4:0]) != 5'd0) begin
      collisions++;
    end
  end

  always @(negedge clk) begin
    if (rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("HREADYOUT %b and HRESP %b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
    end
  end

  // AHB-Lite transfers, one at a time, inputs driven on the falling edge
  task automatic address_phase(input logic write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge clk);
    address_phase(1'b0, address);
    @(negedge clk);
    bus_idle();
    value = ahb_hrdata;
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(AddressStatus, value);
  endtask

  task automatic check_dropped(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(AddressDropped, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: DROPPED %08h, expected %08h", what, value, expected));
    end
  endtask

  task automatic check_status(input logic [4:0] expected, input string what);
    logic [31:0] value;
    read_status(value);
    checks++;
    if (value[4:0] !== expected) begin
      fail($sformatf("%s: STATUS %02h, expected %02h", what, value[4:0], expected));
    end
  endtask

  // Counter snapshots. The counters are kept here, and a set of bit 0 to 3
  // is a snapshot in which that counter has advanced by one. Every snapshot
  // brings the core's word and the ingress's word together.
  logic [15:0] dropped = '0;
  logic [15:0] nochan = '0;
  logic [7:0]  truncated = '0;
  logic [7:0]  ltf_dropped = '0;

  task automatic drive_words();
    count_valid = 1'b1;
    count_data = {nochan, 32'd0};
    ingress_valid = 1'b1;
    ingress_data = {ltf_dropped, truncated, dropped};
  endtask

  task automatic end_words();
    count_valid = 1'b0;
    ingress_valid = 1'b0;
  endtask

  task automatic send_words();
    @(negedge clk);
    drive_words();
    @(negedge clk);
    end_words();
  endtask

  task automatic set_counters(input int new_dropped, input int new_nochan, input int new_truncated,
                              input int new_ltf_dropped);
    dropped = 16'(new_dropped);
    nochan = 16'(new_nochan);
    truncated = 8'(new_truncated);
    ltf_dropped = 8'(new_ltf_dropped);
  endtask

  // A reset of the core or of the FFT side as the fabric end of its
  // handshake sees it. The crossing's end returns to zero under the clear.
  task automatic core_handshake();
    @(negedge clk);
    core_clear = 1'b1;
    count_data = '0;
    repeat (6) @(negedge clk);
    core_clear = 1'b0;
  endtask

  task automatic ingress_handshake();
    @(negedge clk);
    ingress_clear = 1'b1;
    ingress_data = '0;
    repeat (6) @(negedge clk);
    ingress_clear = 1'b0;
  endtask

  // Drives the snapshot of the current falling edge; returns one cycle later
  task automatic snapshot(input int set_index);
    case (set_index)
      0: dropped++;
      1: truncated++;
      2: ltf_dropped++;
      3: nochan++;
      default: ;
    endcase
    drive_words();
    slope_event = set_index == 4;
    @(negedge clk);
    end_words();
    slope_event = 1'b0;
  endtask

  task automatic set_bit(input int index);
    @(negedge clk);
    snapshot(index);
  endtask

  // Write of value to STATUS. With set_index from 0 to 4, that bit's
  // snapshot comes in the write's data phase, the cycle in which the clear
  // acts.
  task automatic write_status(input logic [31:0] value, input int set_index = -1);
    @(negedge clk);
    address_phase(1'b1, AddressStatus);
    @(negedge clk);
    bus_idle();
    ahb_hwdata = value;
    if (set_index >= 0) begin
      snapshot(set_index);
    end else begin
      @(negedge clk);
    end
    ahb_hwdata = 32'hxxxxxxxx;
  endtask

  function automatic logic [4:0] only(input int index);
    return 5'(1 << index);
  endfunction

  initial begin
    logic [4:0] all;
    all = '1;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_status(5'd0, "after reset");

    // The first snapshot after reset primes the register and sets nothing.
    set_bit(0);
    check_status(5'd0, "after the priming snapshot");

    for (int index = 0; index < StatusBits; index++) begin
      string name;
      name = $sformatf("bit %0d (%s)", index, BitName[index]);

      // plain set, then W1C of every other bit, then of the bit
      set_bit(index);
      check_status(only(index), {name, " after its set"});
      write_status(32'(all & ~only(index)));
      check_status(only(index), {name, " after writing 1 to every other bit"});
      write_status(32'(only(index)));
      check_status(5'd0, {name, " after writing 1 to it"});

      // a snapshot with no advance sets nothing
      set_bit(-1);
      check_status(5'd0, {name, " after a snapshot without an advance"});

      // set and clear in one cycle, from clear and from set: the set wins
      write_status(32'(only(index)), index);
      check_status(only(index), {name, " set and cleared in one cycle from 0"});
      write_status(32'(only(index)), index);
      check_status(only(index), {name, " set and cleared in one cycle from 1"});

      // the same with a write of 1 to every bit: only this one stays
      write_status(32'(all), index);
      check_status(only(index), {name, " set while every bit is written 1 in one cycle"});

      write_status(32'(only(index)));
      check_status(5'd0, {name, " after writing 1 to it again"});
    end

    // every bit set, then a write of 1 to all clears them together
    for (int index = 0; index < StatusBits; index++) begin
      set_bit(index);
    end
    check_status(all, "after a set of every bit");
    write_status(32'(all));
    check_status(5'd0, "after writing 1 to every bit");

    // A core reset leaves the ingress counts and their bits alone.
    set_counters(3, 0, 3, 2);
    send_words();
    write_status(32'(all));
    check_dropped(32'd3, "before a core reset");
    core_handshake();
    check_dropped(32'd3, "in a core reset");
    send_words();
    check_dropped(32'd3, "after a core reset");
    check_status(5'd0, "after a core reset");
    set_counters(4, 0, 3, 2);
    send_words();
    check_status(only(0), "after a drop that follows a core reset");
    write_status(32'(all));

    // Each counter at half its range and more, then its own domain's reset
    for (int step = 0; step < 2; step++) begin
      string name;
      name = step == 0 ? "just over half the range" : "the top of the range";
      set_counters(step == 0 ? 32769 : 65535, step == 0 ? 32769 : 65535, step == 0 ? 129 : 255,
                   step == 0 ? 129 : 255);
      send_words();
      write_status(32'(all));
      ingress_handshake();
      set_counters(0, step == 0 ? 32769 : 65535, 0, 0);
      send_words();
      check_status(5'd0, {"FFT reset at ", name});
      check_dropped({16'(step == 0 ? 32769 : 65535), 16'd0}, {"FFT reset at ", name});
      core_handshake();
      set_counters(0, 0, 0, 0);
      send_words();
      check_status(5'd0, {"core reset at ", name});
    end

    // Counts made after a reset, before the first word, still set their bits.
    ingress_handshake();
    set_counters(2, 0, 1, 1);
    send_words();
    check_status(5'b00111, "after counts made behind an FFT reset");
    core_handshake();
    set_counters(2, 1, 1, 1);
    send_words();
    check_status(5'b01111, "after counts made behind a core reset");
    write_status(32'(all));

    // After a fabric reset, DROPPED reads 0 until the first words, and they
    // set nothing.
    set_counters(9, 4, 9, 1);
    send_words();
    @(negedge clk);
    rst_n = 1'b0;
    count_data = '0;
    ingress_data = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_dropped(32'd0, "after a fabric reset");
    send_words();
    check_dropped({16'd4, 16'd9}, "after a fabric reset and the first words");
    check_status(5'd0, "after a fabric reset and the first words");
    set_counters(10, 4, 9, 1);
    send_words();
    check_status(only(0), "after a drop that follows a fabric reset");

    repeat (4) @(negedge clk);
    $display("ahb_regs: %0d STATUS reads checked, %0d cycles with a set and a write-1 clear of one bit", checks, collisions);
    if (collisions != 3 * StatusBits) begin
      fail($sformatf("%0d cycles with a set and a write-1 clear of one bit, expected %0d", collisions, 3 * StatusBits));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
