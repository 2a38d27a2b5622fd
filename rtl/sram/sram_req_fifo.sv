// Request queue from core_clk to io_clk: a dual-clock FIFO with Gray
// pointers whose write side shows room as a register and takes the
// synchronized read pointer through one more register before the level
// is worked out. The writer must only write while wr_room is high.
module sram_req_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_room,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] store [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_at_wr, rd_bin_at_wr, wr_gray_at_rd, level;

  function automatic logic [DEPTH_LOG2:0] bin2gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] gray2bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // write side
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_to_wr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));

  // The level misses at most the write of the cycle before, so room is
  // judged one entry early. An older read pointer only makes it stricter.
  assign level = wr_bin - rd_bin_at_wr;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      rd_bin_at_wr <= '0;
      wr_room      <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= bin2gray(wr_bin + 1'b1);
      end
      rd_bin_at_wr <= gray2bin(rd_gray_at_wr);
      wr_room      <= level <= (DEPTH_LOG2 + 1)'(DEPTH - 2);
    end
  end

  always_ff @(posedge wr_clk)
    if (wr_valid) store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  // read side
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_to_rd (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

  assign rd_valid = !rd_rst && (wr_gray_at_rd != rd_gray);
  assign rd_data  = store[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= bin2gray(rd_bin + 1'b1);
    end
  end

endmodule
