// Simple dual-port table in EBR with the output register on. A word is
// read when re is high and reaches rdata when load is high in the next
// cycle, and it stays there until the next load.
module ctrl_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  input  logic                     load,
  output logic [WIDTH-1:0]         rdata
);

  localparam int AW = $clog2(DEPTH);

`ifdef SYNTHESIS
  // Yosys maps block RAM without the output register, and its 4.1 ns clock
  // to output leaves no time for logic at 208 MHz, so the cells are placed
  // here. The mode is the one that takes fewest blocks, and the deeper one
  // on a tie: 512 x 36, 1K x 18 or 2K x 9. Deeper tables are split into
  // banks of 512 x 36 whose outputs are chosen after the output registers.
  function automatic int blocks(input int bits, input int words);
    return ((DEPTH + words - 1) / words) * ((WIDTH + bits - 1) / bits);
  endfunction

  localparam int BITS = blocks(9, 2048) <= blocks(18, 1024) && blocks(9, 2048) <= blocks(36, 512) ? 9 :
                        blocks(18, 1024) <= blocks(36, 512) ? 18 : 36;
  localparam int WORD_W = BITS == 36 ? 9 : BITS == 18 ? 10 : 11;
  localparam int BANKS = (DEPTH + 2 ** WORD_W - 1) / 2 ** WORD_W;
  localparam int COLUMNS = (WIDTH + BITS - 1) / BITS;
  localparam int BANK_W = BANKS > 1 ? AW - WORD_W : 1;

  logic [BITS*COLUMNS-1:0] wide_in;
  logic [BANKS-1:0][BITS*COLUMNS-1:0] wide_out;
  logic [BANK_W-1:0] read_bank, load_bank;

  assign wide_in = (BITS*COLUMNS)'(wdata);

  // bank of the word on the outputs, following the read and the load
  always_ff @(posedge clk) begin
    if (re) read_bank <= BANK_W'(raddr >> WORD_W);
    if (load) load_bank <= read_bank;
  end

  assign rdata = WIDTH'(wide_out[BANKS > 1 ? int'(load_bank) : 0]);

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic write, read;
    logic [13:0] write_addr, read_addr;

    assign write = we && (BANKS == 1 || int'(waddr >> WORD_W) == k);
    assign read = re && (BANKS == 1 || int'(raddr >> WORD_W) == k);

    // Address bits below the word are byte enables in the 36 and 18-bit
    // modes and must be high on the write port.
    always_comb begin
      write_addr = 14'(int'(waddr) % 2 ** WORD_W) << (14 - WORD_W);
      read_addr = 14'(int'(raddr) % 2 ** WORD_W) << (14 - WORD_W);
      if (BITS == 36) write_addr[3:0] = 4'hF;
      if (BITS == 18) write_addr[1:0] = 2'h3;
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic [35:0] data_in, data_out;

      // In the 36-bit mode the word enters on both data inputs of port A and
      // leaves on both outputs, so both output registers are on.
      if (BITS == 36) begin : g_wide
        assign data_in = wide_in[36*c +: 36];
        assign wide_out[k][36*c +: 36] = data_out;
      end else begin : g_narrow
        assign data_in = 36'(wide_in[BITS*c +: BITS]);
        assign wide_out[k][BITS*c +: BITS] = data_out[18 +: BITS];
      end

      DP16KD #(
        .DATA_WIDTH_A (BITS),
        .DATA_WIDTH_B (BITS),
        .REGMODE_A    ("OUTREG"),
        .REGMODE_B    ("OUTREG"),
        .RESETMODE    ("SYNC"),
        .GSR          ("DISABLED")
      ) u_ram (
        .CLKA(clk), .CEA(write), .OCEA(load), .WEA(1'b1), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA0(write_addr[0]), .ADA1(write_addr[1]), .ADA2(write_addr[2]), .ADA3(write_addr[3]),
        .ADA4(write_addr[4]), .ADA5(write_addr[5]), .ADA6(write_addr[6]), .ADA7(write_addr[7]),
        .ADA8(write_addr[8]), .ADA9(write_addr[9]), .ADA10(write_addr[10]),
        .ADA11(write_addr[11]), .ADA12(write_addr[12]), .ADA13(write_addr[13]),
        .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]),
        .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]), .DIA7(data_in[7]),
        .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]),
        .DIA12(data_in[12]), .DIA13(data_in[13]), .DIA14(data_in[14]), .DIA15(data_in[15]),
        .DIA16(data_in[16]), .DIA17(data_in[17]),
        .DIB0(data_in[18]), .DIB1(data_in[19]), .DIB2(data_in[20]), .DIB3(data_in[21]),
        .DIB4(data_in[22]), .DIB5(data_in[23]), .DIB6(data_in[24]), .DIB7(data_in[25]),
        .DIB8(data_in[26]), .DIB9(data_in[27]), .DIB10(data_in[28]), .DIB11(data_in[29]),
        .DIB12(data_in[30]), .DIB13(data_in[31]), .DIB14(data_in[32]), .DIB15(data_in[33]),
        .DIB16(data_in[34]), .DIB17(data_in[35]),
        .CLKB(clk), .CEB(read), .OCEB(load), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB0(read_addr[0]), .ADB1(read_addr[1]), .ADB2(read_addr[2]), .ADB3(read_addr[3]),
        .ADB4(read_addr[4]), .ADB5(read_addr[5]), .ADB6(read_addr[6]), .ADB7(read_addr[7]),
        .ADB8(read_addr[8]), .ADB9(read_addr[9]), .ADB10(read_addr[10]),
        .ADB11(read_addr[11]), .ADB12(read_addr[12]), .ADB13(read_addr[13]),
        .DOA0(data_out[0]), .DOA1(data_out[1]), .DOA2(data_out[2]), .DOA3(data_out[3]),
        .DOA4(data_out[4]), .DOA5(data_out[5]), .DOA6(data_out[6]), .DOA7(data_out[7]),
        .DOA8(data_out[8]), .DOA9(data_out[9]), .DOA10(data_out[10]), .DOA11(data_out[11]),
        .DOA12(data_out[12]), .DOA13(data_out[13]), .DOA14(data_out[14]), .DOA15(data_out[15]),
        .DOA16(data_out[16]), .DOA17(data_out[17]),
        .DOB0(data_out[18]), .DOB1(data_out[19]), .DOB2(data_out[20]), .DOB3(data_out[21]),
        .DOB4(data_out[22]), .DOB5(data_out[23]), .DOB6(data_out[24]), .DOB7(data_out[25]),
        .DOB8(data_out[26]), .DOB9(data_out[27]), .DOB10(data_out[28]), .DOB11(data_out[29]),
        .DOB12(data_out[30]), .DOB13(data_out[31]), .DOB14(data_out[32]), .DOB15(data_out[33]),
        .DOB16(data_out[34]), .DOB17(data_out[35])
      );
    end
  end
`else
  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (re) latch <= mem[raddr];
    if (load) rdata <= latch;
  end
`endif

endmodule
