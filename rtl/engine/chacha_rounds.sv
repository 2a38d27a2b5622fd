// ChaCha20 round ring. Eight stages each make one add-xor-rotate step of
// all four quarter rounds, so one pass round the ring is a double round and
// a block leaves after ten passes (80 cycles) with eight blocks in flight.
// A block is injected whenever the ring position arriving at stage 0 is
// empty or carries a finished block, which leaves in the same cycle. It comes
// in already through the first step, so the entry multiplexer sits behind the
// stage-0 adders and its select can be a register.
module chacha_rounds #(
  parameter int TAG_W = 16
) (
  input  logic             clk,
  input  logic             rst,

  output logic             inject_ok_next,
  input  logic             inject,
  input  logic [511:0]     inject_state,
  input  logic [TAG_W-1:0] inject_tag,

  output logic             done_early,
  output logic [TAG_W-1:0] early_tag,
  output logic             done_ahead,
  output logic             done_valid,
  output logic [511:0]     done_state,
  output logic [TAG_W-1:0] done_tag
);

  typedef logic [15:0][31:0] state_t;

  function automatic logic [31:0] rotl(input logic [31:0] x, input int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  // One step of the four quarter rounds of a column (diagonal = 0) or
  // diagonal round. Word i of the state sits in bits 32i+31:32i.
  function automatic state_t step(input state_t s, input int stage);
    state_t t;
    int a, b, c, d;
    t = s;
    for (int q = 0; q < 4; q++) begin
      a = q;
      b = 4  + ((stage < 4) ? q : (q + 1) % 4);
      c = 8  + ((stage < 4) ? q : (q + 2) % 4);
      d = 12 + ((stage < 4) ? q : (q + 3) % 4);
      case (stage % 4)
        0: begin t[a] = s[a] + s[b]; t[d] = rotl(s[d] ^ t[a], 16); end
        1: begin t[c] = s[c] + s[d]; t[b] = rotl(s[b] ^ t[c], 12); end
        2: begin t[a] = s[a] + s[b]; t[d] = rotl(s[d] ^ t[a], 8);  end
        default: begin t[c] = s[c] + s[d]; t[b] = rotl(s[b] ^ t[c], 7); end
      endcase
    end
    return t;
  endfunction

  state_t           stage_state [8];
  logic [3:0]       stage_pass  [8];
  logic [7:0]       stage_valid;

  // Tags stay in a LUT RAM by ring position. A block injected at position p
  // is in stage 7 whenever the position counter reads p again, and in
  // stage 4 when it reads p - 3.
  logic [TAG_W-1:0] tag_table [8];
  logic [2:0]       position, position_ahead;

  always_ff @(posedge clk) begin
    if (inject) tag_table[position] <= inject_tag;
    if (rst) begin
      position       <= 3'd0;
      position_ahead <= 3'd3;
    end else begin
      position       <= position + 3'd1;
      position_ahead <= position_ahead + 3'd1;
    end
  end

  // Exit and entry at stage 0. The exit flag is registered from stage 6,
  // since it reaches the whole exit path.
  logic done_next;

  assign done_next  = stage_valid[6] && stage_pass[6] == 4'd9;
  assign done_early = stage_valid[4] && stage_pass[4] == 4'd9;
  assign done_ahead = done_next;
  assign early_tag  = tag_table[position_ahead];
  assign done_state = stage_state[7];
  assign done_tag   = tag_table[position];
  assign inject_ok_next = !stage_valid[6] || done_next;

  always_ff @(posedge clk) begin
    stage_state[0] <= inject ? state_t'(inject_state) : step(stage_state[7], 0);
    stage_pass[0]  <= inject ? 4'd0 : stage_pass[7] + 4'd1;
    for (int i = 1; i < 8; i++) begin
      stage_state[i] <= step(stage_state[i-1], i);
      stage_pass[i]  <= stage_pass[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) done_valid <= 1'b0;
    else     done_valid <= done_next;
  end

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[6:0], inject || (stage_valid[7] && !done_valid)};
  end

endmodule
