// Round-robin pick over a wide request vector, eight register stages deep.
// The vector is cut into groups of 16 and the groups into blocks of 8.
// Stage 0 turns the pointer into masks (over two registers, which only
// delays a new pointer), stage 1 flags the groups with a request (all of
// them, and those at or after the pointer), stage 2 flags the blocks,
// stages 3 and 4 find the first block and the first group in it, stages 5
// and 6 fetch that group's bits, the place in every block first and then
// the block, and stage 7 finds the first bit. The pick lags the vector, so
// its user checks it again before acting on it. The vector is read in
// stages 1 and 5 and the pointer two cycles before stage 1, so a user may
// alternate two vectors with their pointers in even and odd cycles.
module ctrl_pick #(
  parameter int N = 512
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N-1:0]         request,
  input  logic [$clog2(N)-1:0] pointer,
  output logic                 pick_valid,
  output logic [$clog2(N)-1:0] pick
);

  localparam int IW = $clog2(N);
  localparam int BLOCKS = (N + 127) / 128;
  localparam int GROUPS = BLOCKS * 8;
  localparam int BW = $clog2(BLOCKS) > 0 ? $clog2(BLOCKS) : 1;
  localparam int GW = BW + 3;

  function automatic logic [2:0] first8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--)
      if (bits[i]) index = 3'(i);
    return index;
  endfunction

  // the first nibble with a bit, and the first bit in it, side by side
  function automatic logic [3:0] first16(input logic [15:0] bits);
    logic [3:0] any;
    logic [3:0][1:0] place;
    logic [1:0] nibble;
    for (int n = 0; n < 4; n++) begin
      any[n] = bits[4*n +: 4] != 0;
      place[n] = bits[4*n +: 2] != 0 ? {1'b0, !bits[4*n]} :
                 {bits[4*n+2 +: 2] != 0, !bits[4*n+2] && bits[4*n+3]};
    end
    nibble = any[1:0] != 0 ? {1'b0, !any[0]} : {any[3:2] != 0, !any[2] && any[3]};
    return {nibble, place[nibble]};
  endfunction

  logic [GROUPS*16-1:0] vector;
  assign vector = (GROUPS*16)'(request);

  // Stage 0: pointer masks. The pointer is registered first, and a group is
  // after it when its block is, or when it is later in the pointer's block,
  // so every mask bit is two small compares with constants.
  logic [GROUPS-1:0] group_after0, group_at0;
  logic [IW-1:0] pointer_q;
  logic [BLOCKS-1:0][15:0] low_mask0;

  // one copy of the low mask per block of groups
  for (genvar b = 0; b < BLOCKS; b++) begin : g_low_mask
    ctrl_dup #(.WIDTH(16)) u_low_mask (.clk(clk), .d(~((16'd1 << pointer_q[3:0]) - 16'd1)),
                                       .q(low_mask0[b]));
  end

  always_ff @(posedge clk) begin
    pointer_q <= pointer;
    for (int g = 0; g < GROUPS; g++) begin
      group_after0[g] <= int'(pointer_q[IW-1:7]) < g / 8 ||
                         (int'(pointer_q[IW-1:7]) == g / 8 && int'(pointer_q[6:4]) < g % 8);
      group_at0[g] <= int'(pointer_q[IW-1:4]) == g;
    end
  end

  // stage 1: group flags
  logic [GROUPS-1:0] after1, all1, at1;
  logic [15:0] low_mask1;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] bits;
      bits = vector[16*g +: 16];
      all1[g] <= |bits;
      after1[g] <= group_after0[g] ? |bits : group_at0[g] && |(bits & low_mask0[g / 8]);
    end
    at1 <= group_at0;
    low_mask1 <= low_mask0[0];
  end

  // Stage 2: block flags. Whether any group is at or after the pointer is
  // decided here, so each block's flags are chosen a stage ahead. No group
  // before the pointer's own has a flag in after1, so the group found later
  // is the pointer's exactly when that group has its flag. We flag this per
  // block here, to keep a compare out of the first-group search of stage 4.
  logic [BLOCKS-1:0] block_flags2, same2;
  logic [BLOCKS-1:0][7:0] group_flags2;
  logic found2;
  logic [15:0] low_mask2;

  always_ff @(posedge clk) begin
    logic use_after;
    use_after = after1 != 0;
    for (int b = 0; b < BLOCKS; b++) begin
      block_flags2[b] <= use_after ? |after1[8*b +: 8] : |all1[8*b +: 8];
      group_flags2[b] <= use_after ? after1[8*b +: 8] : all1[8*b +: 8];
      same2[b] <= |(after1[8*b +: 8] & at1[8*b +: 8]);
    end
    found2 <= all1 != 0;
    low_mask2 <= low_mask1;
  end

  // stage 3: first block, after the pointer if any
  logic found3, same3;
  logic [BW-1:0] block3;
  logic [7:0] flags3;
  logic [15:0] low_mask3;

  always_ff @(posedge clk) begin
    logic [BW-1:0] block;
    logic [7:0] group_flags;
    logic earlier;
    block = '0;
    group_flags = '0;
    earlier = 1'b0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (block_flags2[b] && !earlier) begin
        block = block | BW'(b);
        group_flags = group_flags | group_flags2[b];
      end
      earlier = earlier || block_flags2[b];
    end
    found3 <= found2;
    same3 <= same2 != 0;
    block3 <= block;
    flags3 <= group_flags;
    low_mask3 <= low_mask2;
  end

  // Stage 4: first group in that block. Each block gets its own copy of the
  // group's place, to keep the fanout of the fetch below down.
  logic found4, same4;
  logic [GW-1:0] group4;
  logic [15:0] low_mask4;
  logic [BLOCKS-1:0][2:0] place4;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_place
    ctrl_dup #(.WIDTH(3)) u_place (.clk(clk), .d(first8(flags3)), .q(place4[b]));
  end

  always_ff @(posedge clk) begin
    found4 <= found3;
    group4 <= {block3, first8(flags3)};
    same4 <= same3;
    low_mask4 <= low_mask3;
  end

  // stages 5 and 6: that group's bits, from the vector as it is now
  logic found5, same5;
  logic [GW-1:0] group5;
  logic [15:0] low_mask5;
  logic [BLOCKS-1:0][15:0] block_bits5;

  always_ff @(posedge clk) begin
    found5 <= found4;
    same5 <= same4;
    group5 <= group4;
    low_mask5 <= low_mask4;
    for (int b = 0; b < BLOCKS; b++)
      block_bits5[b] <= vector[16 * (8 * b + int'(place4[b])) +: 16];
  end

  logic found6;
  logic [GW-1:0] group6;
  logic [15:0] bits6;

  always_ff @(posedge clk) begin
    found6 <= found5;
    group6 <= group5;
    bits6 <= block_bits5[group5[GW-1:3]] & (same5 ? low_mask5 : 16'hFFFF);
  end

  // stage 7: first bit
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      pick_valid <= found6 && bits6 != 0;
      pick <= IW'({group6, first16(bits6)});
    end
  end

endmodule
