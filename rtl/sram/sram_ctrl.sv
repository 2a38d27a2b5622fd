// SRAM pair controller on io_clk. It takes one request a cycle from the
// request queue and drives both NoBL SRAMs in lockstep with the same
// address. Write data goes out two cycles after its address, and read data
// comes back through the capture registers on cap_clk seven cycles after the
// request leaves the queue. One idle cycle is put between a write and a
// following read, because our DQ drivers would otherwise still be on when
// the SRAM starts to drive the read. Paths that reach the pins on either
// edge of the die start from registers with no logic behind them.
module sram_ctrl
  import tlsr_pkg::*;
#(
  parameter int RET_DEPTH = 16
) (
  input  logic        io_clk,
  input  logic        rst,
  input  logic        cap_clk,

  // request queue head
  input  logic        req_valid,
  output logic        req_ready,
  input  sram_req_t   req,
  input  logic [2:0]  req_tag,

  // read data towards the return queue
  output logic        ret_valid,
  output logic [63:0] ret_data,
  output logic [2:0]  ret_tag,
  output logic        ret_perr,
  input  logic [$clog2(RET_DEPTH):0] ret_level,

  // SRAM 0, lanes 0 to 3
  output logic        SRAM0_CLK,
  output logic [20:0] SRAM0_A,
  inout  wire  [35:0] SRAM0_DQ,
  output logic        SRAM0_WE_N,
  output logic [3:0]  SRAM0_BW_N,
  output logic        SRAM0_CE_N,

  // SRAM 1, lanes 4 to 7
  output logic        SRAM1_CLK,
  output logic [20:0] SRAM1_A,
  inout  wire  [35:0] SRAM1_DQ,
  output logic        SRAM1_WE_N,
  output logic [3:0]  SRAM1_BW_N,
  output logic        SRAM1_CE_N
);

  localparam int CAPTURE_STAGES = 8;
  localparam int LEVEL_W = $clog2(RET_DEPTH) + 1;

  // issue
  logic                 cmd_valid, cmd_write;
  logic [DW_ADDR_W-1:0] cmd_addr;
  logic [7:0]           cmd_be;
  logic [63:0]          cmd_data;
  logic [2:0]           cmd_tag;
  logic                 credit_ok, turnaround;
  logic [LEVEL_W-1:0]   inflight;

  // The registers below take req_go, the take without the reset, in their
  // branch out of reset, where the two are equal. With the reset in it,
  // the io_clk reset flip-flop, which sits beside link 0, reached the read
  // count through 5.34 ns of wire and three LUTs (io_clk 0.04 ns from its
  // period on SKU A 0a57404 seed 3).
  logic req_go;

  assign turnaround = !req.write && cmd_valid && cmd_write;
  assign req_go     = req_valid && !turnaround && (req.write || credit_ok);
  assign req_ready  = !rst && !turnaround && (req.write || credit_ok);

  always_ff @(posedge io_clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end else begin
      cmd_valid <= req_go;
      cmd_write <= req.write;
    end
    cmd_addr <= req.addr;
    cmd_be   <= req.be;
    cmd_data <= req.data;
    cmd_tag  <= req_tag;
  end

  // Read credits keep the return queue from overflowing, because the core
  // side has no way to stall it. The check is registered and keeps one
  // entry spare for the read issued in the same cycle.
  always_ff @(posedge io_clk) begin
    if (rst) begin
      inflight  <= '0;
      credit_ok <= 1'b0;
    end else begin
      inflight  <= inflight + LEVEL_W'(req_go && !req.write) - LEVEL_W'(ret_valid);
      credit_ok <= (inflight + ret_level) < LEVEL_W'(RET_DEPTH - 2);
    end
  end

  // address and control pins
  // The select, write and byte-write bits are kept active high so that the
  // I/O registers' power-up zeros leave the parts deselected.
  // Each SRAM gets its own copy, placed at its own edge of the die.
  logic [26:0] pins0_now, pins1_now, pins0_last, pins1_last, pins0, pins1;

  (* keep *)
  always_ff @(posedge io_clk) begin
    pins0_now  <= {cmd_valid, cmd_valid && cmd_write, cmd_valid && cmd_write ? cmd_be[3:0] : 4'h0, cmd_addr};
    pins0_last <= pins0_now;
  end

  (* keep *)
  always_ff @(posedge io_clk) begin
    pins1_now  <= {cmd_valid, cmd_valid && cmd_write, cmd_valid && cmd_write ? cmd_be[7:4] : 4'h0, cmd_addr};
    pins1_last <= pins1_now;
  end

  // Address and control change on the falling edge of io_clk: the first
  // half-cycle repeats the last value and the second carries the new one.
  // The forwarded SRAM clock rises with io_clk, so this centres the setup
  // and hold windows at the parts.
  sram_pin_out #(.WIDTH(27)) u_ctrl0 (
    .clk    (io_clk),
    .d_rise ({~pins0_last[26:21], pins0_last[20:0]}),
    .d_fall ({~pins0_now[26:21], pins0_now[20:0]}),
    .pad    (pins0)
  );

  sram_pin_out #(.WIDTH(27)) u_ctrl1 (
    .clk    (io_clk),
    .d_rise ({~pins1_last[26:21], pins1_last[20:0]}),
    .d_fall ({~pins1_now[26:21], pins1_now[20:0]}),
    .pad    (pins1)
  );

  assign {SRAM0_CE_N, SRAM0_WE_N, SRAM0_BW_N, SRAM0_A} = pins0;
  assign {SRAM1_CE_N, SRAM1_WE_N, SRAM1_BW_N, SRAM1_A} = pins1;

  sram_pin_out #(.WIDTH(2)) u_clk (
    .clk    (io_clk),
    .d_rise (2'b11),
    .d_fall (2'b00),
    .pad    ({SRAM1_CLK, SRAM0_CLK})
  );

  // write data
  // The SRAM takes write data at the second clock after the address, which
  // is the fourth stage here. The DQ cells sample that stage on the next
  // cap_clk edge. The output enable fans out through a flop per byte lane
  // to a flop per pin, because one flop cannot reach both edges of the die
  // in time.
  logic [1:0]       wr_drive;
  logic [3:0][71:0] wr_word;
  logic [7:0]       lane_release;
  logic [71:0]      wr_release;

  function automatic logic [7:0] parity(input logic [63:0] data);
    for (int i = 0; i < 8; i++) parity[i] = ~^data[8*i +: 8];
  endfunction

  // The write stages and the DQ cells take no reset. A write whose address
  // has reached the SRAM then still gets its data when a reset comes, so the
  // part never stores a floating bus. They settle within four cycles of
  // the reset, because cmd_valid is reset.
  always_ff @(posedge io_clk) begin
    wr_drive <= {wr_drive[0], cmd_valid && cmd_write};
    wr_word  <= {wr_word[2:0], parity(cmd_data), cmd_data};
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane_release
    (* keep *)
    always_ff @(posedge io_clk) lane_release[i] <= !wr_drive[1];
  end

  // pin 8i + b carries bit b of lane i, and pin 64 + i its parity
  for (genvar i = 0; i < 72; i++) begin : g_release
    (* keep *)
    always_ff @(posedge io_clk) wr_release[i] <= lane_release[i < 64 ? i / 8 : i - 64];
  end

  logic [71:0] dq_out;
  logic [35:0] dq_in0, dq_in1;

  assign dq_out = wr_word[3];

  sram_dq_io #(.WIDTH(36)) u_dq0 (
    .clk   (cap_clk),
    .rst   (1'b0),
    .oe_n  ({wr_release[67:64], wr_release[31:0]}),
    .d     ({dq_out[67:64], dq_out[31:0]}),
    .q     (dq_in0),
    .pad   (SRAM0_DQ)
  );

  sram_dq_io #(.WIDTH(36)) u_dq1 (
    .clk   (cap_clk),
    .rst   (1'b0),
    .oe_n  ({wr_release[71:68], wr_release[63:32]}),
    .d     ({dq_out[71:68], dq_out[63:32]}),
    .q     (dq_in1),
    .pad   (SRAM1_DQ)
  );

  // read capture
  // rd_hold takes each word on the falling edge of cap_clk, a half cycle
  // within one clock that nextpnr times. That edge comes with an io_clk
  // edge, which leaves a whole cycle for the untimed transfer to rd_near
  // (see the SRAM I/O budget). rd_word then crosses the die.
  typedef struct packed {
    logic       valid;
    logic [2:0] tag;
    logic [7:0] be;
  } read_tag_t;

  read_tag_t [CAPTURE_STAGES:1] rd_stage;
  logic [71:0] rd_hold, rd_near;
  logic [63:0] rd_word;

  always_ff @(negedge cap_clk)
    rd_hold <= {dq_in1[35:32], dq_in0[35:32], dq_in1[31:0], dq_in0[31:0]};

  always_ff @(posedge io_clk) begin
    if (rst) begin
      for (int i = 1; i <= CAPTURE_STAGES; i++) rd_stage[i].valid <= 1'b0;
    end else begin
      rd_stage[1].valid <= cmd_valid && !cmd_write;
      for (int i = 2; i <= CAPTURE_STAGES; i++) rd_stage[i].valid <= rd_stage[i-1].valid;
    end
    rd_stage[1].tag <= cmd_tag;
    rd_stage[1].be  <= cmd_be;
    for (int i = 2; i <= CAPTURE_STAGES; i++) begin
      rd_stage[i].tag <= rd_stage[i-1].tag;
      rd_stage[i].be  <= rd_stage[i-1].be;
    end
    rd_near <= rd_hold;
    rd_word <= rd_near[63:0];
  end

  // Parity is checked, odd per byte, while the word is still near its
  // pins. Each SRAM's lanes are reduced to one flag on its own side, so
  // only that flag crosses the die.
  logic [7:0] lane_bad;
  logic [1:0] side_bad;

  always_comb
    for (int i = 0; i < 8; i++) lane_bad[i] = ~^{rd_near[64+i], rd_near[8*i +: 8]};

  always_ff @(posedge io_clk) begin
    side_bad[0] <= |(lane_bad[3:0] & rd_stage[CAPTURE_STAGES-1].be[3:0]);
    side_bad[1] <= |(lane_bad[7:4] & rd_stage[CAPTURE_STAGES-1].be[7:4]);
  end

  always_ff @(posedge io_clk) begin
    if (rst) ret_valid <= 1'b0;
    else     ret_valid <= rd_stage[CAPTURE_STAGES].valid;
    ret_data <= rd_word[63:0];
    ret_tag  <= rd_stage[CAPTURE_STAGES].tag;
    ret_perr <= |side_bad;
  end

endmodule
