// Poly1305 for two records at once. Lanes 0 and 1 take turns on one
// pipelined multiplier, each getting a window every 13 cycles, so a record
// absorbs a block per window and the unit as a whole two blocks per 13
// cycles. The accumulator never leaves the pipeline: a window without a
// block multiplies by one, and the next record's first window multiplies the
// old value by zero. Records are finished (reduced and added to s) in the
// order they were admitted.
//
// Numbers are in radix 2^17. A window adds the message to the accumulator
// two limbs a cycle (ten limbs, the top pair holding the carry past bit
// 136), multiplies each pair by the eight limbs of r on 16 MULT18, and sums
// the products into 17 columns. Columns 8 to 16 are folded onto 0 to 8 with
// 2^136 = 320 (mod 2^130 - 5), and the next window's adder does the carry
// propagation. The value stays below 2^158, so limbs 8 and 9 stay small.
module poly1305_mac #(
  parameter int SLOT_W = 3
) (
  input  logic              clk,
  input  logic              rst,

  // one-time key of a slot, r and s as little-endian numbers
  input  logic              key_write_r,
  input  logic              key_write_s,
  input  logic [SLOT_W-1:0] key_slot,
  input  logic [127:0]      key_value,

  // record admission, in job order
  input  logic              adm_valid,
  output logic              adm_take,
  input  logic [SLOT_W-1:0] adm_slot,
  input  logic [12:0]       adm_length,

  // ciphertext block of any admitted record, as a little-endian number
  input  logic              ct_valid,
  output logic              ct_take,
  input  logic [127:0]      ct_block,
  input  logic [SLOT_W-1:0] ct_slot,

  // tag of the oldest record
  output logic              tag_valid,
  input  logic              tag_ready,
  output logic [127:0]      tag
);

  // Lane 0 has cycles 0 to 5 of the period and lane 1 cycles 6 to 12, which
  // leaves one idle step in lane 0 and two in lane 1.
  localparam int PERIOD = 13;
  localparam int HALF   = 6;

  typedef enum logic [1:0] {LANE_EMPTY, LANE_AAD, LANE_BODY, LANE_DONE} lane_state_e;
  typedef enum logic [1:0] {R_ZERO, R_ONE, R_KEY} r_mode_e;

  // Schedule. Each stage keeps its own phase counter, offset by its distance
  // from the adder loop, so its step and lane come straight from registers.
  // Step 5 of each half period is idle.
  function automatic logic [3:0] start_phase(input int delay);
    return 4'((2 * PERIOD - delay) % PERIOD);
  endfunction

  function automatic logic [3:0] next_phase(input logic [3:0] p);
    return (p == 4'(PERIOD - 1)) ? 4'd0 : p + 4'd1;
  endfunction

  function automatic logic [2:0] step_of(input logic [3:0] sp);
    return (sp >= 4'(HALF)) ? 3'(sp - 4'(HALF)) : 3'(sp);
  endfunction

  logic [3:0] phase, ph_s0, ph_s1, ph_loop, ph_acc;
  logic [2:0] k_s0;
  logic       lane_s1, lane_loop;

  // Steps and lanes are registers too, and so are the strobes decoded from
  // them, each set in the cycle before it applies.
  logic mul_load, loop_clear, acc_clear, acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= '0;
      ph_s0      <= start_phase(-4);
      ph_s1      <= start_phase(-3);
      ph_loop    <= start_phase(0);
      ph_acc     <= start_phase(4);
      k_s0       <= step_of(start_phase(-4));
      lane_s1    <= start_phase(-3) >= 4'(HALF);
      lane_loop  <= start_phase(0) >= 4'(HALF);
      mul_load   <= step_of(start_phase(0)) == 3'd1;
      loop_clear <= step_of(start_phase(0)) >= 3'd4;
      acc_clear  <= step_of(start_phase(4)) >= 3'd4;
      acc_last   <= step_of(start_phase(4)) == 3'd4;
    end else begin
      phase      <= next_phase(phase);
      ph_s0      <= next_phase(ph_s0);
      ph_s1      <= next_phase(ph_s1);
      ph_loop    <= next_phase(ph_loop);
      ph_acc     <= next_phase(ph_acc);
      k_s0       <= step_of(next_phase(ph_s0));
      lane_s1    <= next_phase(ph_s1) >= 4'(HALF);
      lane_loop  <= next_phase(ph_loop) >= 4'(HALF);
      mul_load   <= step_of(next_phase(ph_loop)) == 3'd1;
      loop_clear <= step_of(next_phase(ph_loop)) >= 3'd4;
      acc_clear  <= step_of(next_phase(ph_acc)) >= 3'd4;
      acc_last   <= step_of(next_phase(ph_acc)) == 3'd4;
    end
  end

  // lane state
  lane_state_e       lane_state  [2];
  logic [SLOT_W-1:0] lane_slot   [2];
  logic [12:0]       lane_text   [2];
  logic [8:0]        lane_blocks [2];
  logic              lane_more   [2];
  logic              lane_fresh  [2];
  logic              lane_finish [2];
  r_mode_e           lane_r_mode [2];
  logic [SLOT_W-1:0] finish_slot, tag_slot;
  logic              finish_busy;

  // One-time keys by slot. A slot is written again only after its tag has
  // left, so r and s stay put while the record is in the unit.
  localparam logic [123:0] R_CLAMP = 124'hffffffc_0ffffffc_0ffffffc_0fffffff;

  logic [123:0] r_table [1 << SLOT_W];
  logic [127:0] s_table [1 << SLOT_W];

  always_ff @(posedge clk) begin
    if (key_write_r) r_table[key_slot] <= key_value[123:0] & R_CLAMP;
    if (key_write_s) s_table[key_slot] <= key_value;
  end

  // Window decisions, four cycles ahead of the lane's first adder step. A
  // fresh window drops the old accumulator from the sum, while the second
  // adder hands it to the finisher when the lane's record is done. The
  // conditions are sampled a cycle earlier still. Every one of them can only
  // turn true in that cycle, never false, so the decision is at worst late.
  logic         decide, decide_lane, plan_decide, plan_lane;
  logic         plan_finish, plan_free, plan_admit, plan_block, plan_lengths, finish_now;
  logic         finishing;
  logic [12:0]  text_length;
  logic [15:0]  wire_length;
  logic [128:0] window_m;
  logic         window_fresh;

  assign finishing     = decide && plan_finish;
  assign adm_take      = decide && plan_admit;
  assign ct_take       = decide && plan_block;
  assign text_length   = lane_text[decide_lane];
  assign finish_now    = lane_state[plan_lane] == LANE_DONE && lane_slot[plan_lane] == finish_slot
                         && !finish_busy;
  assign wire_length   = 16'(adm_length) + 16'd17;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_decide <= 1'b0;
      plan_lane   <= 1'b0;
    end else begin
      plan_decide <= next_phase(phase) == 4'(PERIOD - 5) || next_phase(phase) == 4'(HALF - 5);
      plan_lane   <= next_phase(phase) == 4'(HALF - 5);
    end
  end

  always_ff @(posedge clk) begin
    decide_lane  <= plan_lane;
    plan_finish  <= finish_now;
    plan_free    <= lane_state[plan_lane] == LANE_EMPTY || finish_now;
    plan_admit   <= (lane_state[plan_lane] == LANE_EMPTY || finish_now) && adm_valid;
    plan_block   <= lane_state[plan_lane] == LANE_BODY && lane_more[plan_lane]
                    && ct_valid && ct_slot == lane_slot[plan_lane];
    plan_lengths <= lane_state[plan_lane] == LANE_BODY && !lane_more[plan_lane];
  end

  logic [1:0] decide_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide       <= 1'b0;
      decide_lanes <= '0;
      finish_slot  <= '0;
      for (int l = 0; l < 2; l++) begin
        lane_state[l]  <= LANE_EMPTY;
        lane_fresh[l]  <= 1'b1;
        lane_finish[l] <= 1'b0;
        lane_r_mode[l] <= R_ZERO;
      end
    end else begin
      decide       <= plan_decide;
      decide_lanes <= plan_decide ? 2'(1 << plan_lane) : 2'b00;
      if (finishing) finish_slot <= finish_slot + SLOT_W'(1);
      for (int l = 0; l < 2; l++) begin
        if (decide_lanes[l]) begin
          lane_fresh[l]  <= plan_free;
          lane_finish[l] <= plan_finish;
          if (plan_admit) begin
            lane_state[l]  <= LANE_BODY;
            lane_r_mode[l] <= R_KEY;
          end else if (plan_free) begin
            lane_state[l]  <= LANE_EMPTY;
            lane_r_mode[l] <= R_ZERO;
          end else if (plan_lengths) begin
            lane_state[l]  <= LANE_DONE;
            lane_r_mode[l] <= R_KEY;
          end else begin
            lane_r_mode[l] <= plan_block ? R_KEY : R_ONE;
          end
        end
      end
    end
  end

  // lane record fields and the window's message block
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (decide_lanes[l] && plan_admit) begin
        lane_slot[l]   <= adm_slot;
        lane_text[l]   <= adm_length + 13'd1;
        lane_blocks[l] <= 9'((14'(adm_length) + 14'd16) >> 4);
        lane_more[l]   <= 1'b1;
      end else if (decide_lanes[l] && plan_block) begin
        lane_blocks[l] <= lane_blocks[l] - 9'd1;
        lane_more[l]   <= lane_blocks[l] != 9'd1;
      end
    end
    // The header block goes in with the new r straight away. An admission
    // needs an empty or finished lane, and the lengths and the ciphertext a
    // lane in its body, so at most one term is set. The block then shifts
    // down a limb pair a cycle, and it is all zero by the next decision.
    window_m <= ({129{decide && plan_admit}} & {1'b1, 88'b0, wire_length[7:0], wire_length[15:8], 24'h03_03_17})
              | ({129{decide && plan_lengths}} & {1'b1, 51'b0, text_length, 64'd5})
              | ({129{decide && plan_block}} & {1'b1, ct_block})
              | ({129{!decide}} & (window_m >> 34));
    if (decide) window_fresh <= plan_free;
  end

  // S0: pick the column pair and message pair for the next step. Column
  // pair k of the last window comes from the delay line, its high columns
  // from low_pair (step 0, columns 8 and 9) or the columns set aside.
  logic [1:0][36:0] low_pair, delayed_pair;
  logic [6:0][36:0] high_columns;
  logic [1:0][36:0] sel_low, sel_high;
  logic [33:0]      m_pair, m_kept;

  always_ff @(posedge clk) begin
    sel_low <= (k_s0 == 3'd4) ? '0 : delayed_pair;
    case (k_s0)
      3'd0:    sel_high <= low_pair;
      3'd1:    sel_high <= high_columns[1:0];
      3'd2:    sel_high <= high_columns[3:2];
      3'd3:    sel_high <= high_columns[5:4];
      default: sel_high <= {37'b0, high_columns[6]};
    endcase
    // the fresh window's sum goes to the finisher without the message
    m_pair <= window_m[33:0];
    m_kept <= window_fresh ? 34'd0 : window_m[33:0];
  end

  // S1: sum each pair into one number
  logic [54:0] s1_low, s1_high;
  logic        s1_fresh;

  always_ff @(posedge clk) begin
    s1_low   <= 55'(sel_low[0]) + (55'(sel_low[1]) << 17);
    s1_high  <= 55'(sel_high[0]) + (55'(sel_high[1]) << 17);
    s1_fresh <= lane_fresh[lane_s1];
  end

  // S2: add the message pair, scale the folded columns by 320
  logic [55:0] s2_low_m;
  logic [63:0] s2_high;
  logic [33:0] s2_m;
  logic        s2_fresh;

  always_ff @(posedge clk) begin
    s2_low_m <= 56'(s1_low) + 56'(m_kept);
    s2_high  <= (64'(s1_high) << 8) + (64'(s1_high) << 6);
    s2_m     <= m_pair;
    s2_fresh <= s1_fresh;
  end

  // S3: the new accumulator of a fresh window is the message alone
  logic [63:0] s3_sum, s3_sum_old, s2_sum;

  assign s2_sum = 64'(s2_low_m) + s2_high;

  always_ff @(posedge clk) begin
    s3_sum     <= s2_fresh ? 64'(s2_m) : s2_sum;
    s3_sum_old <= s2_sum;
  end

  // Adder loop: carry propagation, two limbs a cycle. The second adder does
  // the same for the old accumulator, for the finisher.
  logic [64:0] loop_sum, loop_sum_old;
  logic [30:0] carry, carry_old;

  assign loop_sum     = 65'(s3_sum)     + 65'(carry);
  assign loop_sum_old = 65'(s3_sum_old) + 65'(carry_old);

  always_ff @(posedge clk) begin
    if (loop_clear) begin
      carry     <= '0;
      carry_old <= '0;
    end else begin
      carry     <= loop_sum[64:34];
      carry_old <= loop_sum_old[64:34];
    end
  end

  // Multiplier, 16 MULT18. The limb pair is registered in the fabric
  // before the DSP input registers, because the DSPs sit far from the loop.
  // r is staged in the idle step before the window and taken by the DSPs
  // with the window's first pair. Its table address and mode are picked a
  // cycle before, so the staging runs from registers.
  logic [7:0][16:0] r_next;
  logic [7:0][33:0] product_low, product_high;
  logic [33:0]      a_pair;
  logic [3:0]       ph_loop_next;
  logic [2:0]       k_loop_next;
  logic             r_pick, r_load, r_key, r_one;
  logic [SLOT_W-1:0] r_slot;

  assign ph_loop_next = next_phase(ph_loop);
  assign k_loop_next  = step_of(ph_loop_next);

  always_ff @(posedge clk) a_pair <= loop_sum[33:0];

  always_ff @(posedge clk) begin
    r_pick <= k_loop_next == 3'd4;
    r_load <= k_loop_next == 3'd5;
    if (r_pick) begin
      r_slot <= lane_slot[!lane_loop];
      r_key  <= lane_r_mode[!lane_loop] == R_KEY;
      r_one  <= lane_r_mode[!lane_loop] == R_ONE;
    end
    if (r_load) r_next <= r_key ? 136'(r_table[r_slot]) : 136'(r_one);
  end

  for (genvar j = 0; j < 8; j++) begin : g_mul
    poly1305_mul u_low (
      .clk    (clk),
      .load_b (mul_load),
      .a      (a_pair[16:0]),
      .b      (r_next[j]),
      .p      (product_low[j])
    );

    poly1305_mul u_high (
      .clk    (clk),
      .load_b (mul_load),
      .a      (a_pair[33:17]),
      .b      (r_next[j]),
      .p      (product_high[j])
    );
  end

  // Column w of a step takes the low product of r limb w and the high
  // product of limb w - 1. The two are added as they leave the DSP row,
  // in place of a plain register there, so that the window loop adds two
  // numbers and not three.
  logic [8:0][34:0] column_pair;

  always_ff @(posedge clk)
    for (int w = 0; w < 9; w++)
      column_pair[w] <= ((w < 8) ? 35'(product_low[w % 8]) : 35'd0)
                      + ((w > 0) ? 35'(product_high[(w + 7) % 8]) : 35'd0);

  // Column window: each step completes the two lowest columns and shifts
  // by two. After step 4 the remaining columns 10 to 16 are set aside.
  logic [8:0][36:0] window, window_next;

  always_comb
    for (int w = 0; w < 9; w++) window_next[w] = window[w] + 37'(column_pair[w]);

  always_ff @(posedge clk) begin
    if (acc_clear) window <= '0;
    else               window <= {74'b0, window_next[8:2]};
    low_pair <= window_next[1:0];
    if (acc_last) high_columns <= window_next[8:2];
  end

  // The low pair waits four cycles for the lane's next window. The delay
  // is a LUT RAM read four entries behind its write pointer.
  logic [1:0][36:0] pair_delay [16];
  logic [3:0]       delay_write, delay_read;

  always_ff @(posedge clk) begin
    pair_delay[delay_write] <= low_pair;
    if (rst) begin
      delay_write <= 4'd4;
      delay_read  <= 4'd0;
    end else begin
      delay_write <= delay_write + 4'd1;
      delay_read  <= delay_read + 4'd1;
    end
  end

  assign delayed_pair = pair_delay[delay_read];

  // Finisher: collect h, reduce it below p and add s, 34 or 32 bits a cycle.
  // The fold forms v = (h mod 2^130) + 5 (h >> 130), below 2^130 + 2^31, and
  // beside it the carries of g = v + 5, which reaches 2^130 exactly when
  // v >= p. The tag is v + s modulo 2^128, or (v - p) + s when v >= p. Then
  // v - p = g - 2^130 is below 2^31 + 5, so it is the low 32 bits of g and
  // only those are kept. Each pass reads a chunk into registers in one cycle
  // and adds it in the next.
  logic [4:0][33:0] fin_h;
  // h stays below 2^158 and v below 2^131, so their top bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [169:0]     h_full;
  logic [135:0]     v;
  logic [34:0]      fold_g;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             fin_capture, fold_done, fold_shift, tag_shift;
  logic [4:0]       fold_phase, tag_phase;
  logic [30:0]      top_5, top_10;
  logic [33:0]      fold_in;
  logic [34:0]      fold_v;
  logic             fold_first, v_carry, g_carry, v_large, tag_carry;
  logic [31:0]      g_low, tag_r;
  logic [32:0]      tag_sum;
  logic [127:0]     tag_s_row, s_rest;

  assign h_full      = fin_h;

  // capture enables, one per limb pair, decoded a cycle ahead
  logic [4:0] fin_enable;

  assign fin_capture  = fin_enable[4];

  always_ff @(posedge clk) begin
    if (rst) fin_enable <= '0;
    else
      for (int k = 0; k < 5; k++)
        fin_enable[k] <= (lane_finish[0] && ph_loop_next == 4'(k))
                         || (lane_finish[1] && ph_loop_next == 4'(HALF + k));
  end
  assign fold_v      = 35'(fold_in) + (fold_first ? 35'(top_5)  : 35'(v_carry));
  assign fold_g      = 35'(fold_in) + (fold_first ? 35'(top_10) : 35'(g_carry));
  assign tag_sum     = 33'(tag_r) + 33'(s_rest[31:0]) + 33'(tag_carry);
  assign tag_s_row   = s_table[tag_slot];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) if (fin_enable[k]) fin_h[k] <= loop_sum_old[33:0];
  end

  always_ff @(posedge clk) begin
    top_5      <= 31'(h_full[157:130]) + (31'(h_full[157:130]) << 2);
    top_10     <= top_5 + 31'd5;
    fold_first <= fold_phase[0];
    fold_shift <= |fold_phase[3:0];
    case (1'b1)
      fold_phase[0]: fold_in <= h_full[33:0];
      fold_phase[1]: fold_in <= h_full[67:34];
      fold_phase[2]: fold_in <= h_full[101:68];
      default:       fold_in <= 34'(h_full[129:102]);
    endcase
    if (fold_shift) begin
      v_carry <= fold_v[34];
      g_carry <= fold_g[34];
      v <= {fold_v[33:0], v[135:34]};
    end
    if (fold_phase[1]) g_low <= fold_g[31:0];
    if (fold_phase[4]) v_large <= fold_g[28];

    tag_shift <= |tag_phase[3:0];
    case (1'b1)
      tag_phase[0]: tag_r <= v_large ? g_low : v[31:0];
      tag_phase[1]: tag_r <= v_large ? '0 : v[63:32];
      tag_phase[2]: tag_r <= v_large ? '0 : v[95:64];
      default:      tag_r <= v_large ? '0 : v[127:96];
    endcase
    // s is taken whole and shifted, so the table read feeds one LUT
    s_rest <= tag_phase[0] ? tag_s_row : {32'b0, s_rest[127:32]};
    tag_carry <= tag_shift && tag_sum[32];
    if (tag_shift) tag <= {tag_sum[31:0], tag[127:32]};
  end

  // A new record may start finishing once the tag pass has taken v, which
  // waits only for the tag register to empty. Both passes step a one-hot
  // phase, so their enables come from registers.
  logic tag_start;

  assign tag_start = fold_done && !tag_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_phase  <= '0;
      fold_done   <= 1'b0;
      tag_phase   <= '0;
      tag_slot    <= '0;
      finish_busy <= 1'b0;
      tag_valid   <= 1'b0;
    end else begin
      fold_phase <= {fold_phase[3:0], fin_capture};
      tag_phase  <= {tag_phase[3:0], tag_start};
      if (fold_phase[4]) fold_done <= 1'b1;
      if (tag_start) begin
        fold_done   <= 1'b0;
        finish_busy <= 1'b0;
      end
      if (tag_phase[4]) begin
        tag_valid <= 1'b1;
        tag_slot  <= tag_slot + SLOT_W'(1);
      end
      if (finishing) finish_busy <= 1'b1;
      if (tag_valid && tag_ready) tag_valid <= 1'b0;
    end
  end

endmodule

// 17 by 17 bit unsigned product on one MULT18X18D, using its input and
// output registers: p follows a by two cycles, and b is taken when load_b is
// high.
module poly1305_mul (
  input  logic        clk,
  input  logic        load_b,
  input  logic [16:0] a,
  input  logic [16:0] b,
  output logic [33:0] p
);

`ifdef SYNTHESIS
  logic [17:0] a_in, b_in;
  logic [35:0] product;

  assign a_in = {1'b0, a};
  assign b_in = {1'b0, b};
  assign p    = product[33:0];

  // Yosys does not pack registers into the DSP, so it is instantiated. The
  // cascade inputs stay open because the fabric cannot drive a constant onto
  // them (nextpnr fails to route the ground net there).
  MULT18X18D #(
    .REG_INPUTA_CLK ("CLK0"), .REG_INPUTA_CE ("CE0"), .REG_INPUTA_RST ("RST0"),
    .REG_INPUTB_CLK ("CLK0"), .REG_INPUTB_CE ("CE1"), .REG_INPUTB_RST ("RST0"),
    .REG_OUTPUT_CLK ("CLK0"), .REG_OUTPUT_CE ("CE0"), .REG_OUTPUT_RST ("RST0"),
    .GSR            ("DISABLED"),
    .RESETMODE      ("SYNC")
  ) u_mult (
    .A0(a_in[0]), .A1(a_in[1]), .A2(a_in[2]), .A3(a_in[3]), .A4(a_in[4]), .A5(a_in[5]),
    .A6(a_in[6]), .A7(a_in[7]), .A8(a_in[8]), .A9(a_in[9]), .A10(a_in[10]), .A11(a_in[11]),
    .A12(a_in[12]), .A13(a_in[13]), .A14(a_in[14]), .A15(a_in[15]), .A16(a_in[16]),
    .A17(a_in[17]), .B0(b_in[0]), .B1(b_in[1]), .B2(b_in[2]), .B3(b_in[3]), .B4(b_in[4]),
    .B5(b_in[5]), .B6(b_in[6]), .B7(b_in[7]), .B8(b_in[8]), .B9(b_in[9]), .B10(b_in[10]),
    .B11(b_in[11]), .B12(b_in[12]), .B13(b_in[13]), .B14(b_in[14]), .B15(b_in[15]),
    .B16(b_in[16]), .B17(b_in[17]), .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0),
    .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0),
    .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0), .SIGNEDA(1'b0), .SIGNEDB(1'b0),
    .SOURCEA(1'b0), .SOURCEB(1'b0), .CLK0(clk), .CE0(1'b1), .CE1(load_b), .RST0(1'b0), .P0(product[0]),
    .P1(product[1]), .P2(product[2]), .P3(product[3]), .P4(product[4]), .P5(product[5]),
    .P6(product[6]), .P7(product[7]), .P8(product[8]), .P9(product[9]), .P10(product[10]),
    .P11(product[11]), .P12(product[12]), .P13(product[13]), .P14(product[14]),
    .P15(product[15]), .P16(product[16]), .P17(product[17]), .P18(product[18]),
    .P19(product[19]), .P20(product[20]), .P21(product[21]), .P22(product[22]),
    .P23(product[23]), .P24(product[24]), .P25(product[25]), .P26(product[26]),
    .P27(product[27]), .P28(product[28]), .P29(product[29]), .P30(product[30]),
    .P31(product[31]), .P32(product[32]), .P33(product[33]), .P34(product[34]),
    .P35(product[35])
  );
`else
  logic [16:0] a_q, b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    if (load_b) b_q <= b;
    p <= a_q * b_q;
  end
`endif

endmodule
