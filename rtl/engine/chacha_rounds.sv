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
  output logic [127:0]     ahead_row,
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

  // Ring registers. Row b is written by the odd stages and row d by the
  // even ones. The next stage reads the new row at its adder, and the stage
  // after that reads a copy of it, only at the XOR behind its adder. The
  // copies are registers. In LUT RAM they took 1,344 logic cells a core
  // for 896 flip-flops, and SKU B is short of logic cells, not flip-flops.
  typedef logic [3:0][31:0] row_t;

  row_t       row_a [8], row_b [8], row_c [8], row_d [8];
  row_t       b_copy [4], d_copy [3];
  logic [3:0] stage_pass [8];
  logic [7:0] stage_valid;
  logic       injected;

  // b_copy[k] is row b of stage 2k - 1 and d_copy[k] row d of stage 2k,
  // both a cycle later
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) b_copy[k] <= row_b[(2*k + 7) % 8];
    for (int k = 0; k < 3; k++) d_copy[k] <= row_d[2*k];
  end

  // Stage inputs. Row b of a block injected into stage 0 is the key, which
  // holds still until the block has left stage 1, so stage 1 takes it from
  // the port.
  state_t stage_in [8], stage_out [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_in[i][3:0]  = row_a[(i + 7) % 8];
      stage_in[i][11:8] = row_c[(i + 7) % 8];
      if (i % 2 == 0) begin
        stage_in[i][7:4]   = row_b[(i + 7) % 8];
        stage_in[i][15:12] = (i == 0) ? row_d[7] : d_copy[i/2 - 1];
      end else begin
        stage_in[i][7:4]   = (i == 1 && injected) ? inject_state[255:128] : b_copy[i/2];
        stage_in[i][15:12] = row_d[i - 1];
      end
      stage_out[i] = step(stage_in[i], i);
    end
  end

  always_ff @(posedge clk) begin
    row_a[0]      <= inject ? inject_state[127:0]   : stage_out[0][3:0];
    row_c[0]      <= inject ? inject_state[383:256] : stage_out[0][11:8];
    row_d[0]      <= inject ? inject_state[511:384] : stage_out[0][15:12];
    stage_pass[0] <= inject ? 4'd0 : stage_pass[7] + 4'd1;
    injected      <= inject;
    for (int i = 1; i < 8; i++) begin
      row_a[i]      <= stage_out[i][3:0];
      row_c[i]      <= stage_out[i][11:8];
      stage_pass[i] <= stage_pass[i-1];
    end
    for (int i = 1; i < 8; i += 2) row_b[i] <= stage_out[i][7:4];
    for (int i = 2; i < 8; i += 2) row_d[i] <= stage_out[i][15:12];
    row_d[7] <= stage_out[7][15:12];
  end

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
  assign ahead_row  = row_a[6];
  assign early_tag  = tag_table[position_ahead];
  assign done_state = {row_d[7], row_c[7], row_b[7], row_a[7]};
  assign done_tag   = tag_table[position];
  assign inject_ok_next = !stage_valid[6] || done_next;

  always_ff @(posedge clk) begin
    if (rst) done_valid <= 1'b0;
    else     done_valid <= done_next;
  end

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else     stage_valid <= {stage_valid[6:0], inject || (stage_valid[7] && !done_valid)};
  end

endmodule
