// Behavioral stand-in for the single-port SRAM wrappers in the QR bench:
// read data three cycles after the request, reads ahead of writes. It also
// marks every word written since the marks of its bank were last cleared,
// and counts writes that changed or left while they waited.

module qr_tb_memory #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             block,
  input  logic             clear,
  input  logic             clear_bank,
  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,
  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready
);

  logic [WIDTH-1:0] words [256];
  logic [255:0]     written;
  logic [WIDTH-1:0] read_word [2];
  logic [1:0]       read_valid;

  assign wr_ready = !rd_en && !block;

  always_ff @(posedge clk) begin
    read_valid <= {read_valid[0], rd_en && !block};
    read_word[0] <= words[rd_addr];
    read_word[1] <= read_word[0];
    if (read_valid[1]) begin
      rd_data <= read_word[1];
    end
    if (wr_en && wr_ready) begin
      words[wr_addr] <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 256; a++) begin
      if (clear && a / 128 == int'(clear_bank)) begin
        written[a] <= 1'b0;
      end else if (wr_en && wr_ready && int'(wr_addr) == a) begin
        written[a] <= 1'b1;
      end
    end
  end

  // A waiting write must keep its address and data until it is taken.
  int               write_changes = 0;
  logic             waiting = 1'b0;
  logic [7:0]       waiting_addr;
  logic [WIDTH-1:0] waiting_data;

  always_ff @(posedge clk) begin
    waiting <= wr_en && !wr_ready;
    waiting_addr <= wr_addr;
    waiting_data <= wr_data;
    if (waiting && (!wr_en || wr_addr != waiting_addr || wr_data != waiting_data)) begin
      write_changes <= write_changes + 1;
    end
  end

endmodule
