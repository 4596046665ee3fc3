// Behavioral 256-word memory of the detect bench, read data in cycle c+3
module detect_tb_memory #(
  parameter int WIDTH = 32,
  parameter bit CHECK_WRITTEN = 1'b0,
  parameter string NAME = "memory"
) (
  input  logic             clk,
  input  logic             rd_en,
  input  logic [7:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,
  input  logic             wr_en,
  input  logic [7:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             clear,
  input  logic             clear_bank
);

  logic [WIDTH-1:0] words [256];
  logic             written [256];
  logic [WIDTH-1:0] dout;
  logic [WIDTH-1:0] dout_q;
  logic             read_issued;
  logic             read_returned;
  int               errors = 0;

  initial begin
    for (int address = 0; address < 256; address++) begin
      written[address] = 1'b0;
    end
  end

  // Read before write of the packet: the QR tone count was not obeyed
  always @(posedge clk) begin
    if (rd_en && CHECK_WRITTEN && !written[rd_addr]) begin
      errors++;
      $display("%t %s: address %0d read before it was written", $time, NAME, rd_addr);
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      for (int address = 0; address < 256; address++) begin
        if (address[7] == clear_bank) begin
          written[address] <= 1'b0;
        end
      end
    end
    if (wr_en) begin
      words[wr_addr] <= wr_data;
      written[wr_addr] <= 1'b1;
    end
  end

  // Macro output, first and second register
  always @(posedge clk) begin
    if (rd_en) begin
      dout <= words[rd_addr];
    end
    dout_q <= dout;
    read_issued <= rd_en;
    read_returned <= read_issued;
    if (read_returned) begin
      rd_data <= dout_q;
    end
  end

endmodule
