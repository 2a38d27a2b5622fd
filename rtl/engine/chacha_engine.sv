// ChaCha20-Poly1305 record sealer. Jobs take one of eight record slots and
// their keystream blocks (block 0 for the one-time key, then the data blocks)
// go round the eight-stage round ring in job order. Finished blocks are
// added to their input state and queued as 16-byte beats. The plaintext is
// XORed with its beats in job order, the ciphertext is queued for the output
// and offered to the Poly1305 unit, and the output sends header, ciphertext
// and tag of each record in turn.
module chacha_engine
  import tlsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  // a copy of rst with the same timing, for the job and plaintext ports
  input  logic         rst_port,

  input  logic         job_valid,
  output logic         job_ready,
  // A ChaCha slot has no use for the AES fields, the prep flag or the
  // routing fields, and it counts plaintext beats from the record length.
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_t         job,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [127:0] pt_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pt_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,

  output logic         busy
);

  localparam int SLOTS     = 8;
  localparam int SLOT_W    = $clog2(SLOTS);
  localparam int KS_DEPTH  = 512;
  localparam int CT_DEPTH  = 512;
  localparam int INJECT_GAP = 5;

  localparam logic [127:0] SIGMA = {32'h61707865, 32'h3320646e, 32'h79622d32, 32'h6b206574};

  function automatic logic [31:0] bswap32(input logic [31:0] x);
    return {x[7:0], x[15:8], x[23:16], x[31:24]};
  endfunction

  function automatic logic [127:0] bswap128(input logic [127:0] x);
    logic [127:0] y;
    for (int i = 0; i < 16; i++) y[8*i +: 8] = x[127 - 8*i -: 8];
    return y;
  endfunction

  // record slots
  logic [SLOT_W:0]   in_flight, in_flight_next;
  logic              any_in_flight;
  logic [SLOT_W-1:0] tail_slot;
  logic [12:0]       slot_length [SLOTS];
  logic [15:0]       slot_wire_length [SLOTS];
  logic              job_take, slot_release, slot_released, job_ready_reg;

  // injector
  logic              inject_valid;
  logic [7:0][31:0]  inject_key;
  logic [2:0][31:0]  inject_nonce;
  logic [SLOT_W-1:0] inject_slot;
  logic [8:0]        inject_counter, inject_last, data_beats;
  logic [2:0]        inject_gap;
  logic [2:0]        block_beats;
  logic [9:0]        ks_reserved;
  logic              inject, inject_ok_next, ks_pop, ks_popped;
  logic [3:0][31:0]  inject_row_a;
  logic [1:0]        context_step;
  logic              context_write;

  logic [95:0] nonce;

  assign nonce     = job.iv ^ {32'b0, job.seq};
  // job_ready comes from a register, because job_take loads some 700 flops.
  // It looks at the cycle before, so the key holds for two cycles after the
  // last injection, as ring stage 1 needs. A slot is counted free a cycle
  // after its tag is loaded, which keeps out_ready off the count.
  logic ready_next, last_block;

  assign in_flight_next = in_flight + (SLOT_W+1)'(job_take) - (SLOT_W+1)'(slot_released);
  assign ready_next = !job_take && !inject_valid && !context_write && in_flight != (SLOT_W+1)'(SLOTS);
  assign job_ready  = !rst_port && job_ready_reg;
  assign job_take   = job_valid && job_ready_reg && !rst_port;

  // Block 0 leaves two beats (r and s), a data block up to four. The beats
  // of the next block are kept ready in block_beats.
  logic [2:0] next_beats;

  assign next_beats = (|data_beats[8:2]) ? 3'd4 : data_beats[2:0];

  // The decision is made a cycle ahead because inject selects 512 bits. The
  // queue check looks two cycles back, so it leaves room for two blocks.

  // A new job's first block waits a cycle more, until its rows a and d
  // have been registered.
  logic ks_room, inject_settled;

  always_ff @(posedge clk) begin
    ks_room        <= ks_reserved <= 10'(KS_DEPTH - 8);
    last_block     <= inject_counter == inject_last;
    inject_settled <= inject_valid && !job_take;
    if (rst) inject <= 1'b0;
    else     inject <= !inject && inject_valid && inject_settled && inject_ok_next
                       && inject_gap >= 3'(INJECT_GAP - 2) && ks_room;
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      for (int i = 0; i < 8; i++) inject_key[i] <= bswap32(job.key[255 - 32*i -: 32]);
      for (int i = 0; i < 3; i++) inject_nonce[i] <= bswap32(nonce[95 - 32*i -: 32]);
      inject_slot    <= tail_slot;
      inject_counter <= '0;
      inject_last    <= 9'((14'(job.length) + 14'd64) >> 6);
      data_beats     <= 9'((14'(job.length) + 14'd16) >> 4);
      block_beats    <= 3'd2;
      slot_length[tail_slot] <= job.length;
      slot_wire_length[tail_slot] <= record_header(job.length)[15:0];
    end else if (inject) begin
      inject_counter <= inject_counter + 9'd1;
      data_beats     <= (|data_beats[8:2]) ? data_beats - 9'd4 : 9'd0;
      block_beats    <= next_beats;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) inject_row_a[q] <= SIGMA[127 - 32*q -: 32] + inject_key[q];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_valid  <= 1'b0;
      inject_gap    <= '1;
      context_write <= 1'b0;
      context_step  <= '0;
      tail_slot     <= '0;
      in_flight     <= '0;
      any_in_flight <= 1'b0;
      job_ready_reg <= 1'b0;
      slot_released <= 1'b0;
      ks_reserved   <= '0;
      ks_popped     <= 1'b0;
    end else begin
      if (job_take)
        inject_valid <= 1'b1;
      else if (inject && last_block)
        inject_valid <= 1'b0;
      if (inject)
        inject_gap <= '0;
      else if (inject_gap != '1)
        inject_gap <= inject_gap + 3'd1;
      if (job_take) begin
        context_write <= 1'b1;
        context_step  <= '0;
      end else if (context_write) begin
        context_step <= context_step + 2'd1;
        if (context_step == 2'd3) context_write <= 1'b0;
      end
      job_ready_reg <= ready_next;
      slot_released <= slot_release;
      tail_slot   <= tail_slot + SLOT_W'(job_take);
      in_flight     <= in_flight_next;
      any_in_flight <= in_flight_next != '0;
      ks_popped   <= ks_pop;
      ks_reserved <= ks_reserved + (inject ? 10'(block_beats) : 10'd0) - 10'(ks_popped);
    end
  end

  // Input state of every block of a slot, one row per beat: constants, two
  // rows of key and the nonce (the counter word is added at the exit). The
  // row is registered before the block RAM, which is placed far away.
  logic [127:0]      context_row, context_store_row;
  logic              context_store;
  logic [SLOT_W-1:0] context_store_slot;
  logic [1:0]        context_store_index;

  always_ff @(posedge clk) begin
    context_store_row   <= context_row;
    context_store_slot  <= inject_slot;
    context_store_index <= context_step;
    if (rst) context_store <= 1'b0;
    else     context_store <= context_write;
  end

  always_comb begin
    case (context_step)
      2'd0:    context_row = SIGMA;
      2'd1:    context_row = {inject_key[0], inject_key[1], inject_key[2], inject_key[3]};
      2'd2:    context_row = {inject_key[4], inject_key[5], inject_key[6], inject_key[7]};
      default: context_row = {32'b0, inject_nonce[0], inject_nonce[1], inject_nonce[2]};
    endcase
  end

  // round ring
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [2:0]        beats;
    logic [8:0]        counter;
  } block_tag_t;

  function automatic logic [31:0] rotl16(input logic [31:0] x);
    return {x[15:0], x[31:16]};
  endfunction

  // Input state after the first column step: a += b, d = (d ^ a) <<< 16.
  // Rows a and d are registered. Left as a XOR of registers, row d puts the
  // entry multiplexer a second LUT level behind the stage-0 adder. The
  // counter holds still between the inject decision and the injection.
  logic [15:0][31:0] inject_state, done_state;
  logic [3:0][31:0]  inject_row_d;
  block_tag_t        inject_tag;
  // The exit takes the slot of a block three cycles ahead, and the rest of
  // its tag as it leaves.
  /* verilator lint_off UNUSEDSIGNAL */
  block_tag_t        done_tag, early_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              done_valid, done_early;
  logic [3:0][31:0]  ahead_row;

  always_ff @(posedge clk) begin
    inject_row_d <= {rotl16(inject_nonce[2] ^ inject_row_a[3]), rotl16(inject_nonce[1] ^ inject_row_a[2]),
                     rotl16(inject_nonce[0] ^ inject_row_a[1]), rotl16(32'(inject_counter) ^ inject_row_a[0])};
  end

  assign inject_state = {inject_row_d[3], inject_row_d[2], inject_row_d[1], inject_row_d[0],
                         inject_key[7], inject_key[6], inject_key[5], inject_key[4],
                         inject_key[3], inject_key[2], inject_key[1], inject_key[0],
                         inject_row_a[3], inject_row_a[2], inject_row_a[1], inject_row_a[0]};
  assign inject_tag   = '{slot: inject_slot, beats: block_beats, counter: inject_counter};

  chacha_rounds #(.TAG_W($bits(block_tag_t))) u_rounds (
    .clk          (clk),
    .rst          (rst),
    .inject_ok_next (inject_ok_next),
    .inject         (inject),
    .inject_state (inject_state),
    .inject_tag   (inject_tag),
    .done_early   (done_early),
    .early_tag    (early_tag),
    .ahead_row    (ahead_row),
    .done_valid   (done_valid),
    .done_state   (done_state),
    .done_tag     (done_tag)
  );

  // Exit: add the input state a row at a time and queue the beats. Each
  // row is added from one register, which takes row 0 from stage 6 a cycle
  // before the block leaves, row 1 as it leaves, and rows 2 and 3 from
  // holding registers after that. Blocks leave at least INJECT_GAP cycles apart, so one
  // such set is enough. The counter word is added on the way in and kept in
  // a register, since its place in the context row holds zero.
  logic [3:0][31:0]  exit_next;
  logic [3:0][31:0]  exit_wait_c;
  logic [2:0][31:0]  exit_wait_d;
  logic [31:0]       exit_word_12;
  logic [2:0]        exit_beats;
  logic [2:0]        exit_row;
  logic              exit_busy;
  logic [127:0]      row_context;
  logic [3:0][31:0]  row_init;
  logic [SLOT_W-1:0] context_slot;
  logic [1:0]        context_index;
  logic [127:0]      ks_push_data;
  logic              ks_push;

  // The address of row 0 is set up while stage 4 holds the block, so each
  // row is in the output register when it is added.
  chacha_ram #(.WIDTH(128)) u_context (
    .clk        (clk),
    .write      (context_store),
    .write_addr (9'({context_store_slot, context_store_index})),
    .write_data (context_store_row),
    .read       (1'b1),
    .read_addr  (9'({context_slot, context_index})),
    .load       (1'b1),
    .read_data  (row_context)
  );

  always_ff @(posedge clk) begin
    if (done_early) begin
      context_slot  <= early_tag.slot;
      context_index <= 2'd0;
    end else begin
      context_index <= context_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      exit_wait_c    <= done_state[11:8];
      exit_wait_d    <= done_state[15:13];
      exit_word_12   <= done_state[12] + 32'(done_tag.counter);
      exit_beats     <= done_tag.beats;
    end
  end

  // The row selects are counted from stage 4 and kept once per word,
  // because done_valid reaches into the ring and each select drives 32
  // multiplexers.
  logic       exit_soon, exit_second;
  (* keep *) logic [3:0] exit_zero, exit_one, exit_three;

  always_ff @(posedge clk) begin
    exit_soon   <= done_early;
    exit_second <= done_valid;
    for (int j = 0; j < 4; j++) begin
      exit_zero[j]  <= exit_soon;
      exit_one[j]   <= exit_zero[j];
      exit_three[j] <= exit_second;
      if (exit_zero[j])       exit_next[j] <= ahead_row[j];
      else if (exit_one[j])   exit_next[j] <= done_state[4 + j];
      else if (exit_three[j]) exit_next[j] <= (j == 0) ? exit_word_12 : exit_wait_d[j - 1];
      else                    exit_next[j] <= exit_wait_c[j];
    end
  end

  assign row_init = {row_context[31:0], row_context[63:32], row_context[95:64], row_context[127:96]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) ks_push_data[32*(3-j) +: 32] <= bswap32(exit_next[j] + row_init[j]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exit_busy <= 1'b0;
      exit_row  <= '0;
      ks_push   <= 1'b0;
    end else begin
      if (done_valid) begin
        exit_busy <= 1'b1;
        exit_row  <= 3'd1;
      end else if (exit_busy) begin
        exit_row <= exit_row + 3'd1;
        if (exit_row == 3'd3) exit_busy <= 1'b0;
      end
      ks_push <= done_valid || (exit_busy && exit_row < exit_beats);
    end
  end

  // keystream queue
  logic         ks_valid;
  logic [127:0] ks_data;
  // the injector's reservation count stands in for the queue's own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   ks_count;
  /* verilator lint_on UNUSEDSIGNAL */

  chacha_fifo #(.WIDTH(128)) u_ks_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ks_push),
    .in_data   (ks_push_data),
    .count     (ks_count),
    .out_valid (ks_valid),
    .out_ready (ks_pop),
    .out_data  (ks_data)
  );

  // Reader of the keystream queue: r and s of each record go to Poly1305,
  // then its data beats meet the plaintext.
  // one-hot, so pt_ready is a few gates from registers
  typedef enum logic [2:0] {READ_R = 3'b001, READ_S = 3'b010, READ_DATA = 3'b100} read_state_e;

  read_state_e       read_state;
  logic [SLOT_W-1:0] read_slot;
  logic [8:0]        read_beats;
  logic              adm_valid, adm_take, ct_valid, ct_take;
  logic              key_write_r, key_write_s, key_store_r, key_store_s;
  logic [SLOT_W-1:0] key_store_slot;
  logic [127:0]      ct_block;
  logic [SLOT_W-1:0] adm_slot, ct_slot;
  logic [12:0]       adm_length;
  logic              pt_take, ct_last;
  logic [127:0]      ct_masked, byte_mask, tail_mask;
  logic [4:0]        ct_bytes, tail_bytes, length_tail;
  logic [12:0]       read_length;
  logic [9:0]        ct_count;
  logic              ct_space;

  // pt_ready comes from a register. It may only fall a cycle late, because
  // nothing but pt_take ends a data beat's wait.
  logic pt_open;

  assign pt_ready = pt_open && !rst_port;

  // Pushes into the ciphertext queue are registered first, the space check
  // is a register too and the count leaves out two entries, so the check
  // keeps six entries of slack. The push register also holds the block
  // for Poly1305, because the next beat waits until Poly1305 has taken it.
  logic         ct_push;
  logic [133:0] ct_push_data;

  assign ct_block = bswap128(ct_push_data[127:0]);

  always_ff @(posedge clk) begin
    ct_space <= ct_count < 10'(CT_DEPTH - 6);
    if (pt_take) ct_push_data <= {ct_last, ct_bytes, ct_masked};
    if (rst) begin
      ct_push <= 1'b0;
      pt_open <= 1'b0;
    end else begin
      ct_push <= pt_take;
      pt_open <= read_state[2] && ks_valid && !ct_valid && ct_space && !pt_take;
    end
  end
  assign pt_take  = pt_valid && pt_open && !rst_port;
  assign key_write_r = read_state[0] && ks_valid && !adm_valid;
  assign key_write_s = read_state[1] && ks_valid;
  assign ks_pop      = key_write_r || key_write_s || pt_take;

  // The key tables sit in Poly1305, so their writes are registered. The
  // queue keeps its output word for the cycle after a pop.
  always_ff @(posedge clk) begin
    key_store_slot <= read_slot;
    if (rst) begin
      key_store_r <= 1'b0;
      key_store_s <= 1'b0;
    end else begin
      key_store_r <= key_write_r;
      key_store_s <= key_write_s;
    end
  end
  // Only the last beat of a record is partial. Its byte count and mask are
  // set up from the length while r and s are read.
  assign length_tail = 5'(read_length[3:0]) + 5'd1;
  assign ct_bytes    = ct_last ? tail_bytes : 5'd16;
  assign byte_mask   = ct_last ? tail_mask : '1;
  assign ct_masked   = (pt_data ^ ks_data) & byte_mask;

  // The length of the record being read is registered, and its tail from
  // that. Both are ready by the first data beat, which comes at least three
  // cycles after read_slot moves on.
  always_ff @(posedge clk) begin
    read_length <= slot_length[read_slot];
    tail_bytes  <= length_tail;
    // byte i of the last beat is kept when i <= length mod 16
    for (int i = 0; i < 16; i++) tail_mask[127 - 8*i -: 8] <= (4'(i) <= read_length[3:0]) ? 8'hff : 8'h00;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_R;
      read_slot  <= '0;
      adm_valid  <= 1'b0;
      ct_valid   <= 1'b0;
    end else begin
      if (adm_take) adm_valid <= 1'b0;
      if (ct_take)  ct_valid  <= 1'b0;
      case (read_state)
        READ_R:
          if (key_write_r) read_state <= READ_S;
        READ_S:
          if (key_write_s) begin
            adm_slot   <= read_slot;
            adm_length <= read_length;
            adm_valid  <= 1'b1;
            read_beats <= 9'((14'(read_length) + 14'd16) >> 4);
            ct_last    <= read_length < 13'd16;
            read_state <= READ_DATA;
          end
        default:
          if (pt_take) begin
            ct_valid   <= 1'b1;
            ct_slot    <= read_slot;
            read_beats <= read_beats - 9'd1;
            ct_last    <= read_beats == 9'd2;
            if (ct_last) begin
              read_state <= READ_R;
              read_slot  <= read_slot + SLOT_W'(1);
            end
          end
      endcase
    end
  end

  // ciphertext queue to the output
  logic         ctq_valid, ctq_pop;
  logic [133:0] ctq_data;

  chacha_fifo #(.WIDTH(134)) u_ct_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ct_push),
    .in_data   (ct_push_data),
    .count     (ct_count),
    .out_valid (ctq_valid),
    .out_ready (ctq_pop),
    .out_data  (ctq_data)
  );

  // authenticator
  logic         tag_valid, tag_ready;
  logic [127:0] tag;

  poly1305_mac #(.SLOT_W(SLOT_W)) u_poly (
    .clk        (clk),
    .rst        (rst),
    .key_write_r (key_store_r),
    .key_write_s (key_store_s),
    .key_slot   (key_store_slot),
    .key_value  (bswap128(ks_data)),
    .adm_valid  (adm_valid),
    .adm_take   (adm_take),
    .adm_slot   (adm_slot),
    .adm_length (adm_length),
    .ct_valid   (ct_valid),
    .ct_take    (ct_take),
    .ct_block   (ct_block),
    .ct_slot    (ct_slot),
    .tag_valid  (tag_valid),
    .tag_ready  (tag_ready),
    .tag        (tag)
  );

  // output: header, ciphertext, tag of each record in job order
  typedef enum logic [2:0] {OUT_HEADER = 3'b001, OUT_BODY = 3'b010, OUT_TAG = 3'b100} out_state_e;

  out_state_e        out_state;
  logic [SLOT_W-1:0] out_slot;
  logic              out_load;
  logic [39:0]       out_header;

  // The header is built from a table written when the job is taken, so it
  // is there as soon as in_flight counts the record.
  assign out_header   = {record_header(13'd0)[39:16], slot_wire_length[out_slot]};

  // The state alone selects the output data, and one enable loads it. The
  // bytes below the 5-byte header are left as they come, since out_bytes
  // marks them unused. In the cycle after a tag the count still holds that
  // record, so no header starts then.
  logic out_take;

  assign out_load     = !out_valid || out_ready;
  assign ctq_pop      = out_state[1] && ctq_valid && out_load;
  assign tag_ready    = out_state[2] && tag_valid && out_load;
  assign slot_release = tag_ready;
  assign out_take     = out_load && ((out_state[0] && any_in_flight && !slot_released) || (out_state[1] && ctq_valid)
                                     || (out_state[2] && tag_valid));

  always_ff @(posedge clk) begin
    if (out_take) begin
      case (1'b1)
        out_state[0]: out_data <= {out_header, ctq_data[87:0]};
        out_state[1]: out_data <= ctq_data[127:0];
        default:      out_data <= bswap128(tag);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_state <= OUT_HEADER;
      out_slot  <= '0;
      out_valid <= 1'b0;
      out_bytes <= '0;
      out_last  <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid <= 1'b1;
        case (1'b1)
          out_state[0]: begin
            out_bytes <= 5'd5;
            out_last  <= 1'b0;
            out_state <= OUT_BODY;
          end
          out_state[1]: begin
            out_bytes <= ctq_data[132:128];
            out_last  <= 1'b0;
            if (ctq_data[133]) out_state <= OUT_TAG;
          end
          default: begin
            out_bytes <= 5'd16;
            out_last  <= 1'b1;
            out_state <= OUT_HEADER;
            out_slot  <= out_slot + SLOT_W'(1);
          end
        endcase
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign busy = any_in_flight || out_valid;

endmodule
