// Shell around one cipher core. Every port is a register on this side, and
// the shell registers it again on its side, so no path crosses the slot's
// fence through logic. Transfers across it run on credits: the shell gives
// one credit for a job, and the slot spends a credit of the shell's queue
// on each read request and ring write. Accepted jobs go to the core and, in
// job order, to three small queues. The fetcher reads each record's content
// from the flow's ring as double words, the aligner rotates them to the
// record's first byte and packs them into 16-byte beats with the content
// type appended, and the chunk writer rotates the core's output to the
// chunk's lane and packs it into egress ring double words. Both rotations
// work on eight bytes and take two register stages, and a result goes out
// once the chunk's last write is in the ring.
module engine_slot
  import tlsr_pkg::*;
#(
  parameter engine_class_e CLASS = CLASS_AES_GCM
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 job_valid,
  output logic                 job_credit,
  input  job_t                 job,

  output logic                 rd_valid,
  input  logic                 rd_credit,
  output logic [DW_ADDR_W-1:0] rd_addr,
  output logic [7:0]           rd_be,
  input  logic                 rd_rsp_valid,
  input  logic [63:0]          rd_rsp_data,

  output logic                 eg_valid,
  input  logic                 eg_credit,
  output ering_wr_t            eg,

  output logic                 res_valid,
  output result_t              res,

  output engine_class_e        slot_class
);

  assign slot_class = CLASS;

  // reset copies for the core, the fetch side and the writer
  logic rst_core, rst_fetch, rst_write;

  reset_copy #(.COPIES(3)) u_rst (.clk, .rst_in(rst), .rst_out({rst_core, rst_fetch, rst_write}));

  localparam int CREDITS = 16;
  localparam int DW_W    = LEN_W - 2;        // double words of one record, up to 513
  localparam int UNIT_W  = LEN_W - 3;        // whole eight-byte units of one record, up to 512
  localparam int RING_DW = RING_W - 3;

  // byte masks, byte 0 first
  function automatic logic [7:0] bytes_below(input logic [3:0] count);
    for (int j = 0; j < 8; j++) bytes_below[j] = 4'(j) < count;
  endfunction

  function automatic logic [7:0] lanes_from(input logic [2:0] lane);
    for (int j = 0; j < 8; j++) lanes_from[j] = 3'(j) >= lane;
  endfunction

  function automatic logic [7:0] lanes_to(input logic [2:0] lane);
    for (int j = 0; j < 8; j++) lanes_to[j] = 3'(j) <= lane;
  endfunction

  function automatic logic [7:0] byte_at(input logic [2:0] index);
    for (int j = 0; j < 8; j++) byte_at[j] = 3'(j) == index;
  endfunction

  // Rotate left by whole bytes in three steps of 4, 2 and 1, which is
  // three LUT levels.
  function automatic logic [63:0] rotate_bytes(input logic [63:0] x, input logic [2:0] amount);
    logic [63:0] y;
    y = amount[2] ? {x[31:0], x[63:32]} : x;
    y = amount[1] ? {y[47:0], y[63:48]} : y;
    return amount[0] ? {y[55:0], y[63:56]} : y;
  endfunction

  // job queues
  // A record of length 8a + t starting at byte f of a double word covers
  // c = a + ceil((f + t) / 8) double words. The aligner makes one unit for
  // each word after the first and, when keep is set, one more from the last
  // word alone. Unit a holds the last t bytes and the content type, and it
  // comes from the words only when f + t is not zero. The record's last
  // byte sits in lane (f + t - 1) mod 8 of its last word.
  typedef struct packed {
    logic [FLOW_W-1:0]  flow;
    logic [RING_DW-1:0] dw;
    logic [DW_W-1:0]    count;
    logic [2:0]         first;
    logic [2:0]         last;
    logic               keep;
  } fetch_t;

  typedef struct packed {
    logic [UNIT_W-1:0] full;
    logic              none;
    logic              one;
    logic [2:0]        tail;
    logic [7:0]        ctype;
    logic              partial_read;
  } align_t;

  typedef struct packed {
    logic               prep;
    logic [FLOW_W-1:0]  flow;
    logic [1:0]         link;
    logic [EPOCH_W-1:0] epoch;
    logic [RING_W-1:0]  dst;
    logic [LEN_W-1:0]   length;        // zero for prep jobs
    logic [15:0]        seq;
  } chunk_t;

  // job port
  // The shell sends a job only against the one credit we give, so job_in
  // is free whenever job_valid arrives. From a credit to its job takes
  // about 20 cycles in the device, so a slot that waits for its core to be
  // ready before it asks for a job leaves the core idle that long after
  // every record. A ChaCha20-Poly1305 slot moves each job on to job_next,
  // where it waits for the core, and gives the credit whenever job_in is
  // free, busy core or not. An AES-GCM slot gives the credit while its core
  // could take a job at once, or while job_in is free and the record the
  // core is issuing is shorter than 256 bytes, and the job then waits in
  // job_in.
  logic job_arrive, job_held, job_pending, job_granted, grant, release_job;

  // a ChaCha20-Poly1305 slot reads neither suite nor hkey
  /* verilator lint_off UNUSEDSIGNAL */
  job_t job_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job_pending = job_arrive || job_held;

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      job_arrive  <= 1'b0;
      job_held    <= 1'b0;
      job_granted <= 1'b0;
      job_credit  <= 1'b0;
    end else begin
      job_arrive  <= job_valid;
      job_held    <= job_pending && !release_job;
      job_granted <= (job_granted || grant) && !job_arrive;
      job_credit  <= grant;
    end
    if (job_valid) job_in <= job;
  end

  // A job is written into the queues a cycle after it is accepted, and the
  // slot takes at most one job every other cycle. A record leaves the fetch
  // and align queues before its chunk entry, so counting the jobs held is
  // enough to keep all three from overflowing.
  logic   core_job_ready, core_job_valid, core_take, room, accept, push_job, push_record;
  logic   fetch_valid, align_valid, chunk_valid, fetch_pop, align_pop, chunk_pop;
  fetch_t fetch_head, fetch_in;
  align_t align_head, align_in;
  chunk_t chunk_head, chunk_in;
  logic [4:0] jobs_held;

  // job_in can sit far from the queues, so both sums are formed straight
  // from its length and the tail only selects.
  logic [3:0]      first_tail;
  logic [DW_W-1:0] job_words, job_count;

  assign first_tail = 4'(job_in.src[2:0]) + 4'(job_in.length[2:0]);
  assign job_words  = DW_W'(job_in.length[LEN_W-1:3]);
  assign job_count  = first_tail == 0 ? job_words : first_tail > 8 ? job_words + DW_W'(2) : job_words + DW_W'(1);

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      room        <= 1'b0;
      jobs_held   <= '0;
      push_job    <= 1'b0;
      push_record <= 1'b0;
    end else begin
      room        <= !accept && !jobs_held[4];
      jobs_held   <= jobs_held + 5'(accept) - 5'(chunk_pop);
      push_job    <= accept;
      push_record <= accept && !job_in.prep;
    end
    fetch_in <= {job_in.flow, job_in.src[RING_W-1:3], job_count, job_in.src[2:0], 3'(first_tail - 4'd1),
                 first_tail <= 8};
    align_in <= {job_in.length[LEN_W-1:3], job_in.length[LEN_W-1:3] == 0, job_in.length[LEN_W-1:3] == 1,
                 job_in.length[2:0], job_in.ctype, first_tail != 0};
    chunk_in <= {job_in.prep, job_in.flow, job_in.link, job_in.epoch, job_in.dst,
                 job_in.prep ? LEN_W'(0) : job_in.length, job_in.seq[15:0]};
  end

  slot_fifo #(.WIDTH($bits(fetch_t))) u_fetch_q (
    .clk, .rst (rst_fetch),
    .push      (push_record),
    .push_data (fetch_in),
    .pop       (fetch_pop),
    .valid     (fetch_valid),
    .data      (fetch_head)
  );

  slot_fifo #(.WIDTH($bits(align_t))) u_align_q (
    .clk, .rst (rst_fetch),
    .push      (push_record),
    .push_data (align_in),
    .pop       (align_pop),
    .valid     (align_valid),
    .data      (align_head)
  );

  slot_fifo #(.WIDTH($bits(chunk_t))) u_chunk_q (
    .clk, .rst (rst_write),
    .push      (push_job),
    .push_data (chunk_in),
    .pop       (chunk_pop),
    .valid     (chunk_valid),
    .data      (chunk_head)
  );

  // cipher core
  logic         pt_valid, pt_ready, pt_last;
  logic [127:0] pt_data;
  logic         out_valid, out_ready, out_last;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;

  if (CLASS == CLASS_CHACHA) begin : g_chacha
    // The core takes no job while it injects the blocks of the one before,
    // about 11 cycles of every 1-byte record. A job is queued as it moves
    // to job_next, so its plaintext is fetched meanwhile, and it stays
    // there until the core takes it. job_next keeps only the fields that the
    // core reads, with the nonce already formed, so the core sees a zero
    // sequence number.
    typedef struct packed {
      logic [255:0]     key;
      logic [95:0]      nonce;
      logic [LEN_W-1:0] length;
    } next_t;

    logic  next_valid, rst_port;
    next_t job_next;
    job_t  core_job;

    // The core's job and plaintext ports take their reset from a copy of
    // their own, because the core's reset net is too wide for the take.
    reset_copy u_port_rst (.clk, .rst_in(rst), .rst_out(rst_port));

    always_comb begin
      core_job        = '0;
      core_job.key    = job_next.key;
      core_job.iv     = job_next.nonce;
      core_job.length = job_next.length;
    end

    assign accept         = job_pending && room && (!next_valid || core_take);
    assign release_job    = accept;
    assign core_job_valid = next_valid;
    assign core_take      = next_valid && core_job_ready;
    assign grant          = !job_granted && !job_pending;

    // job_next loads whenever it is free or being taken, job or not,
    // because its contents count only while next_valid is set. Each quarter
    // has its own copy of next_valid for its enable, to keep the enable
    // net of 370 flip-flops off the take.
    localparam int NEXT_W = $bits(next_t);

    logic [3:0]        next_held;
    logic [NEXT_W-1:0] next_in, next_q;

    ctrl_dup #(.WIDTH(4)) u_next_valid (.clk, .d({4{!rst_fetch && (accept || (next_valid && !core_take))}}),
                                        .q(next_held));

    always_ff @(posedge clk) begin
      if (rst_fetch) next_valid <= 1'b0;
      else           next_valid <= accept || (next_valid && !core_take);
    end

    assign next_in  = {job_in.key, job_in.iv ^ {32'b0, job_in.seq}, job_in.length};
    assign job_next = next_q;

    for (genvar q = 0; q < 4; q++) begin : g_next
      localparam int LOW  = q * NEXT_W / 4;
      localparam int HIGH = (q + 1) * NEXT_W / 4 - 1;

      always_ff @(posedge clk)
        if (!next_held[q] || core_job_ready) next_q[HIGH:LOW] <= next_in[HIGH:LOW];
    end

    chacha_engine u_core (
      .clk, .rst (rst_core), .rst_port,
      .job_valid (core_job_valid),
      .job_ready (core_job_ready),
      .job       (core_job),
      .pt_valid, .pt_ready, .pt_data, .pt_last,
      .out_valid, .out_ready, .out_data, .out_bytes, .out_last,
      /* verilator lint_off PINCONNECTEMPTY */
      .busy      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end else begin : g_aes
    // The credit goes out early only behind a short record. The flow
    // context can claim an engine in the cycle after it took our last
    // credit, and that job then waits in the key unit for our next credit
    // and holds up the jobs of every other engine. Behind a short record
    // the wait is at most 17 blocks.
    logic issue_short;

    assign core_job_valid = job_pending && room;
    assign core_take      = core_job_valid && core_job_ready;
    assign accept         = core_take;
    assign release_job    = core_take;
    assign grant          = !job_granted && !job_pending && room && (core_job_ready || issue_short);

    always_ff @(posedge clk)
      if (rst_fetch)      issue_short <= 1'b1;
      else if (core_take) issue_short <= job_in.length[LEN_W-1:8] == 0;

    aes_gcm_engine u_core (
      .clk, .rst (rst_core),
      .job_valid (core_job_valid),
      .job_ready (core_job_ready),
      .job       (job_in),
      .pt_valid, .pt_ready, .pt_data, .pt_last,
      .out_valid, .out_ready, .out_data, .out_bytes, .out_last,
      /* verilator lint_off PINCONNECTEMPTY */
      .busy      ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  // plaintext fetch
  // Every read holds a credit until its word has left the unit queue, because
  // responses cannot be held off. The credit comes back a cycle after the
  // pop, so the packer's step does not reach the credit adder. A read also
  // takes a credit of the shell's request queue, which comes back when the
  // SRAM port has taken the request.
  //
  // A read enables only the lanes that hold the record, because the SRAM
  // controller checks parity on the enabled lanes. The bytes of a first or
  // last word outside the record may never have been written, and their
  // power-up parity would be reported as an error.
  typedef struct packed {
    logic [2:0] first;
    logic       start;
    logic       stop;
    logic       keep;
  } tag_t;

  logic               fetching, fetch_start, fetch_stop, fetch_keep, issue;
  logic [2:0]         fetch_first, fetch_last;
  logic [FLOW_W-1:0]  fetch_flow;
  logic [RING_DW-1:0] fetch_dw;
  logic [DW_W-1:0]    fetch_left;
  logic [4:0]         credit, credit_next;
  logic               has_credit;
  logic               unit_pop, unit_popped, credit_back;
  logic [3:0]         rd_credits, rd_credits_next;
  logic               rd_has_credit, rd_credit_back, rsp_valid;
  tag_t               tag_head;

  assign fetch_pop       = !fetching && fetch_valid;
  assign issue           = fetching && has_credit && rd_has_credit;
  assign fetch_stop      = fetch_left == 1;
  assign credit_next     = credit - 5'(issue) + 5'(unit_popped) + 5'(credit_back);
  assign rd_credits_next = rd_credits - 4'(issue) + 4'(rd_credit_back);

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      rd_valid       <= 1'b0;
      rd_credit_back <= 1'b0;
      rd_credits     <= 4'(SLOT_RD_CREDITS);
      rd_has_credit  <= 1'b1;
    end else begin
      rd_valid       <= issue;
      rd_credit_back <= rd_credit;
      rd_credits     <= rd_credits_next;
      rd_has_credit  <= rd_credits_next != 0;
    end
    if (issue) begin
      rd_addr <= {fetch_flow, fetch_dw};
      rd_be   <= (fetch_start ? lanes_from(fetch_first) : 8'hFF) & (fetch_stop ? lanes_to(fetch_last) : 8'hFF);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      fetching    <= 1'b0;
      credit      <= 5'(CREDITS);
      has_credit  <= 1'b1;
      unit_popped <= 1'b0;
    end else begin
      if (fetch_pop) begin
        fetch_flow  <= fetch_head.flow;
        fetch_dw    <= fetch_head.dw;
        fetch_left  <= fetch_head.count;
        fetch_first <= fetch_head.first;
        fetch_last  <= fetch_head.last;
        fetch_keep  <= fetch_head.keep;
        fetch_start <= 1'b1;
        fetching    <= 1'b1;
      end else if (issue) begin
        fetch_dw    <= fetch_dw + 1'b1;
        fetch_left  <= fetch_left - 1'b1;
        fetch_start <= 1'b0;
        if (fetch_stop) fetching <= 1'b0;
      end
      credit      <= credit_next;
      has_credit  <= credit_next != 0;
      unit_popped <= unit_pop;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  slot_fifo #(.WIDTH($bits(tag_t))) u_tag_q (
    .clk, .rst (rst_fetch),
    .push      (issue),
    .push_data ({fetch_first, fetch_start, fetch_stop, fetch_keep}),
    .pop       (rsp_valid),
    .valid     (),
    .data      (tag_head)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // aligner, rotate and merge
  // Each word is rotated left by the record's first byte, so its bytes from
  // first on lead. A unit is the tail of the word before (prev) followed by
  // the head of the word just rotated. The rotation's select comes from the
  // tag registered with the word, and the merge mask is registered a stage
  // ahead.
  logic        in_valid, rot_valid, flush, rot_start, rot_stop, rot_keep;
  logic [63:0] rsp_data, in_word, rot, prev, unit_in;
  tag_t        in_tag;
  logic [7:0]  take_prev;
  logic        unit_push, unit_valid;
  logic [63:0] unit_head;

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      rsp_valid   <= 1'b0;
      in_valid    <= 1'b0;
      rot_valid   <= 1'b0;
      flush       <= 1'b0;
      credit_back <= 1'b0;
    end else begin
      rsp_valid   <= rd_rsp_valid;
      in_valid    <= rsp_valid;
      rot_valid   <= in_valid;
      flush       <= rot_valid && rot_stop && rot_keep;
      credit_back <= rot_valid && rot_stop && !rot_keep;
    end

    // lane i is byte 8 * addr + i, and byte 0 goes first from here on
    rsp_data <= rd_rsp_data;
    for (int i = 0; i < 8; i++) in_word[63 - 8*i -: 8] <= rsp_data[8*i +: 8];
    in_tag <= tag_head;

    rot       <= rotate_bytes(in_word, in_tag.first);
    rot_start <= in_tag.start;
    rot_stop  <= in_tag.stop;
    rot_keep  <= in_tag.keep;
    take_prev <= rot_valid && rot_stop && rot_keep ? 8'hFF : bytes_below(4'd8 - 4'(in_tag.first));

    if (rot_valid) prev <= rot;
  end

  always_comb
    for (int j = 0; j < 8; j++) unit_in[63 - 8*j -: 8] = take_prev[j] ? prev[63 - 8*j -: 8] : rot[63 - 8*j -: 8];

  assign unit_push = flush || (rot_valid && !rot_start);

  slot_fifo #(.WIDTH(64)) u_unit_q (
    .clk, .rst (rst_fetch),
    .push      (unit_push),
    .push_data (unit_in),
    .pop       (unit_pop),
    .valid     (unit_valid),
    .data      (unit_head)
  );

  // aligner, beats
  // A record is a whole units, then the unit with its last t bytes and the
  // content type, then a zero unit if that one started a beat. The next
  // record's entry waits in registers and the masks of the next unit are
  // registered, so no enable here starts at the queue's RAM. A beat waits
  // for pt_valid to fall, which costs nothing because the core takes a beat
  // at most every other cycle, and blocked says so a cycle early.
  logic              next_valid, next_none, next_one, next_read;
  logic [UNIT_W-1:0] next_full;
  logic [2:0]        next_tail;
  logic [7:0]        next_ctype;

  logic              packing, in_full, in_part, needs, last_full, part_read, odd;
  logic              pack_load, pack_step, beat_end, blocked;
  logic [UNIT_W-1:0] full_left;
  logic [7:0]        ctype, sel_data, sel_ctype, part_data, part_ctype;
  logic [63:0]       pack_out, half;

  assign align_pop = !next_valid && align_valid;
  assign pack_load = !packing && next_valid;
  assign pack_step = packing && (!needs || unit_valid) && !blocked;
  assign unit_pop  = pack_step && needs;
  assign beat_end  = !in_full && (odd || !in_part);

  always_comb
    for (int j = 0; j < 8; j++)
      pack_out[63 - 8*j -: 8] = sel_data[j] ? unit_head[63 - 8*j -: 8] : sel_ctype[j] ? ctype : 8'h00;

  always_ff @(posedge clk) begin
    if (rst_fetch) begin
      next_valid <= 1'b0;
      packing    <= 1'b0;
      pt_valid   <= 1'b0;
      blocked    <= 1'b0;
    end else begin
      if (align_pop)      next_valid <= 1'b1;
      else if (pack_load) next_valid <= 1'b0;

      if (pt_ready) pt_valid <= 1'b0;
      if (pack_step && odd) pt_valid <= 1'b1;

      // odd && pt_valid, one cycle ahead
      blocked <= (pack_load ? 1'b0 : odd ^ pack_step) && ((pack_step && odd) || (pt_valid && !pt_ready));

      if (pack_load) packing <= 1'b1;
      else if (pack_step && !in_full && (odd || !in_part)) packing <= 1'b0;
    end

    if (align_pop) begin
      next_full  <= align_head.full;
      next_none  <= align_head.none;
      next_one   <= align_head.one;
      next_tail  <= align_head.tail;
      next_ctype <= align_head.ctype;
      next_read  <= align_head.partial_read;
    end

    if (pack_load) begin
      full_left  <= next_full;
      last_full  <= next_one;
      ctype      <= next_ctype;
      part_read  <= next_read;
      part_data  <= bytes_below(4'(next_tail));
      part_ctype <= byte_at(next_tail);
      odd        <= 1'b0;
      in_full    <= !next_none;
      in_part    <= next_none;
      needs      <= !next_none || next_read;
      sel_data   <= next_none ? bytes_below(4'(next_tail)) : 8'hFF;
      sel_ctype  <= next_none ? byte_at(next_tail) : 8'h00;
    end else if (pack_step) begin
      odd <= !odd;
      if (in_full) begin
        full_left <= full_left - 1'b1;
        last_full <= full_left == 2;
        if (last_full) begin
          in_full   <= 1'b0;
          in_part   <= 1'b1;
          needs     <= part_read;
          sel_data  <= part_data;
          sel_ctype <= part_ctype;
        end
      end else begin
        in_part   <= 1'b0;
        needs     <= 1'b0;
        sel_data  <= 8'h00;
        sel_ctype <= 8'h00;
      end
    end

    if (pack_step && !odd) half <= pack_out;
    if (pack_step && odd) begin
      pt_data <= {half, pack_out};
      pt_last <= beat_end;
    end
  end

  // chunk writer, beat holding
  // Each output beat of the core is held in the slot first, so out_ready
  // comes from a flop. The writer takes it as one or two units of up to
  // eight bytes.
  logic         held_valid, held_last, held_long, held_release;
  logic [127:0] held_data;
  logic [3:0]   held_first, held_second;

  assign out_ready = !held_valid && !rst_write;

  always_ff @(posedge clk) begin
    if (rst_write)                   held_valid <= 1'b0;
    else if (out_valid && out_ready) held_valid <= 1'b1;
    else if (held_release)           held_valid <= 1'b0;
    // The holding registers load while empty, valid beat or not, so the
    // core's out_valid reaches none of their enables. The first unit's
    // size is written as gates, because a pick of 8 became a set/reset
    // of its own on those flip-flops.
    if (!held_valid) begin
      held_data   <= out_data;
      held_last   <= out_last;
      held_long   <= out_bytes[4] || (out_bytes[3] && out_bytes[2:0] != 3'd0);
      held_first  <= {out_bytes[4] | out_bytes[3], out_bytes[2:0] & {3{!(out_bytes[4] | out_bytes[3])}}};
      held_second <= 4'(out_bytes - 5'd8);
    end
  end

  // chunk writer, unit pick
  // A chunk is the header unit, the units of every beat and a closing unit
  // with no bytes, which writes out a partly filled last word and carries
  // the result. lane and word_at say where the next unit's first byte goes.
  // The chunk queue is popped from a flop in W_NEXT, and its new head is
  // used from the cycle after.
  typedef enum logic [2:0] {W_START, W_SETUP, W_HEADER, W_BEAT, W_CLOSE, W_PREP, W_NEXT} write_e;

  write_e             wstate;
  logic               lo_half, offer, pick, advance, res_pending, prep_done;
  logic [2:0]         lane;
  logic [RING_DW-1:0] word_at, word_after;
  logic [3:0]         pick_bytes, pick_sum;
  logic [63:0]        pick_data;

  logic               u_valid, u_close, u_carry, carry;
  logic [63:0]        u_data;
  logic [2:0]         u_lane;
  logic [3:0]         u_sum;
  logic [RING_DW-1:0] u_addr, u_addr_after;
  logic [1:0]         u_link;
  logic [EPOCH_W-1:0] u_epoch;

  always_comb begin
    case (wstate)
      W_HEADER: pick_bytes = 4'd4;
      W_BEAT:   pick_bytes = lo_half ? held_second : held_first;
      default:  pick_bytes = 4'd0;
    endcase
    pick_sum = 4'(lane) + pick_bytes;

    // lo_half is low in W_HEADER, and the header's last four bytes are unused
    pick_data[31:0] = lo_half ? held_data[31:0] : held_data[95:64];
    if (wstate == W_HEADER)  pick_data[63:32] = {6'b0, chunk_head.flow, chunk_head.seq};
    else if (lo_half)        pick_data[63:32] = held_data[63:32];
    else                     pick_data[63:32] = held_data[127:96];
  end

  assign offer        = wstate == W_HEADER || (wstate == W_BEAT && held_valid) || (wstate == W_CLOSE && !res_pending);
  assign pick         = offer && advance;
  assign held_release = (pick && wstate == W_BEAT && (lo_half || !held_long)) || prep_done;
  assign prep_done    = wstate == W_PREP && held_valid && !res_pending;

  always_ff @(posedge clk) begin
    if (rst_write) begin
      wstate    <= W_START;
      u_valid   <= 1'b0;
      chunk_pop <= 1'b0;
      carry     <= 1'b0;
    end else begin
      chunk_pop <= (pick && wstate == W_CLOSE) || prep_done;
      carry     <= pick && pick_sum[3];
      case (wstate)
        W_START:
          if (chunk_valid) wstate <= chunk_head.prep ? W_PREP : W_SETUP;
        W_SETUP:
          wstate <= W_HEADER;
        W_HEADER:
          if (pick) wstate <= W_BEAT;
        W_BEAT:
          if (pick && (lo_half || !held_long) && held_last) wstate <= W_CLOSE;
        W_CLOSE:
          if (pick) wstate <= W_NEXT;
        W_PREP:
          if (prep_done) wstate <= W_NEXT;
        default:
          wstate <= W_START;
      endcase
      if (advance) u_valid <= pick;
    end

    // A unit that fills its word moves word_at on a cycle later, from the
    // carry flop, which keeps the adder out of the address enables. A unit
    // picked in that cycle takes word_after instead, in the rotate stage.
    if (wstate == W_START) begin
      lane    <= chunk_head.dst[2:0];
      word_at <= chunk_head.dst[RING_W-1:3];
      lo_half <= 1'b0;
    end else if (wstate == W_SETUP) begin
      word_after <= word_at + 1'b1;
    end else begin
      if (pick) lane <= pick_sum[2:0];
      if (pick && wstate == W_BEAT) lo_half <= !lo_half && held_long;
      if (carry) begin
        word_at    <= word_after;
        word_after <= word_after + 1'b1;
      end
    end

    if (advance) begin
      u_data       <= pick_data;
      u_lane       <= lane;
      u_sum        <= pick_sum;
      u_close      <= wstate == W_CLOSE;
      u_addr       <= word_at;
      u_addr_after <= word_after;
      u_carry      <= carry;
      u_link       <= chunk_head.link;
      u_epoch      <= chunk_head.epoch;
    end
  end

  // chunk writer, rotate
  // Lane i of the ring word takes byte i - lane of the unit, so the bytes
  // that run past lane 7 sit in the low lanes, ready for the next word.
  logic [63:0]        u_lanes, r_data;
  logic               r_emit, r_close;
  logic [7:0]         r_cur, r_next, r_take;
  logic [RING_DW-1:0] r_addr;
  logic [1:0]         r_link;
  logic [EPOCH_W-1:0] r_epoch;

  always_comb
    for (int i = 0; i < 8; i++) u_lanes[8*i +: 8] = u_data[63 - 8*i -: 8];

  always_ff @(posedge clk) begin
    if (rst_write) begin
      r_emit  <= 1'b0;
      r_close <= 1'b0;
      r_take  <= '0;
      r_cur   <= '0;
    end else if (advance) begin
      r_emit  <= u_valid && (u_sum[3] || u_close);
      r_close <= u_valid && u_close;
      r_take  <= !u_valid ? 8'h00 : u_sum[3] || u_close ? 8'hFF : ~bytes_below(4'(u_lane)) & bytes_below(u_sum);
      r_cur   <= u_valid ? ~bytes_below(4'(u_lane)) & bytes_below(u_sum[3] ? 4'd8 : u_sum) : 8'h00;
    end

    if (advance) begin
      r_data  <= rotate_bytes(u_lanes, u_lane);
      r_next  <= u_sum[3] ? bytes_below(4'(u_sum[2:0])) : 8'h00;
      r_addr  <= u_carry ? u_addr_after : u_addr;
      r_link  <= u_link;
      r_epoch <= u_epoch;
    end
  end

  // chunk writer, merge and write
  // acc holds the bytes of the word being filled. A write goes out only
  // against a credit of the shell's queue, and the rotate stage waits for
  // one. A closing unit with nothing left in acc writes nothing.
  logic [7:0][7:0] acc;
  logic [7:0]      acc_be;
  logic            acc_empty, fire, eg_has_credit, eg_credit_back;
  logic [3:0]      eg_credits, eg_credits_next;

  assign advance         = !(r_emit && !eg_has_credit);
  assign acc_empty       = acc_be == 0;
  assign fire            = r_emit && eg_has_credit && !(r_close && acc_empty);
  assign eg_credits_next = eg_credits - 4'(fire) + 4'(eg_credit_back);

  always_ff @(posedge clk) begin
    if (rst_write) begin
      eg_valid       <= 1'b0;
      eg_credit_back <= 1'b0;
      eg_credits     <= 4'(SLOT_EG_CREDITS);
      eg_has_credit  <= 1'b1;
      acc_be         <= '0;
    end else begin
      eg_valid       <= fire;
      eg_credit_back <= eg_credit;
      eg_credits     <= eg_credits_next;
      eg_has_credit  <= eg_credits_next != 0;
      if (advance) acc_be <= r_emit ? r_next : acc_be | r_cur;
    end

    for (int i = 0; i < 8; i++)
      if (advance && r_take[i]) acc[i] <= r_data[8*i +: 8];

    for (int i = 0; i < 8; i++) begin
      eg.data[8*i +: 8] <= r_cur[i] ? r_data[8*i +: 8] : acc[i];
      eg.be[i]          <= r_cur[i] | acc_be[i];
    end
    eg.addr  <= r_addr;
    eg.link  <= r_link;
    eg.epoch <= r_epoch;
  end

  // A result must not reach the link before the chunk's last write is in
  // the ring, and the shell returns a credit only when its crossbar has
  // written the entry. So the close counts the writes still out, a cycle
  // later from the credit count, and the result waits until their credits
  // are back.
  logic       close_wait, close_load, close_done;
  logic [3:0] close_left;

  assign close_done = close_wait && !close_load && close_left == 0;

  always_ff @(posedge clk) begin
    if (rst_write) begin
      close_wait <= 1'b0;
      close_load <= 1'b0;
    end else begin
      close_load <= r_emit && r_close && eg_has_credit;
      if (r_emit && r_close && eg_has_credit) close_wait <= 1'b1;
      else if (close_done)                    close_wait <= 1'b0;
    end
    if (close_load) close_left <= 4'(SLOT_EG_CREDITS) - eg_credits - 4'(eg_credit_back);
    else            close_left <= close_left - 4'(eg_credit_back);
  end

  // result
  // hkey shows the held beat, which is H while a prep result is out.
  logic               res_prep;
  logic [FLOW_W-1:0]  res_flow;
  logic [1:0]         res_link;
  logic [EPOCH_W-1:0] res_epoch;
  logic [RING_W-1:0]  res_dst;
  logic [LEN_W+5:0]   res_bytes;
  logic [LEN_W-1:0]   res_length, head_length;
  logic               head_prep;

  // The head's length is registered every cycle and summed behind the
  // register, which keeps the adder off the queue's read. The head stays the
  // same from W_START until its pop, and the copy below starts at the
  // earliest a cycle after W_START.
  always_ff @(posedge clk) begin
    head_length <= chunk_head.length;
    head_prep   <= chunk_head.prep;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst_write && (wstate == W_CLOSE || wstate == W_PREP) && !res_pending &&
        (head_length != chunk_head.length || head_prep != chunk_head.prep))
      $error("engine_slot: registered head length %0d is not the head's", head_length);
`endif

  always_ff @(posedge clk) begin
    if (rst_write) begin
      res_valid   <= 1'b0;
      res_pending <= 1'b0;
    end else begin
      res_valid <= close_done || prep_done;
      if (pick && wstate == W_CLOSE) res_pending <= 1'b1;
      else if (res_valid)            res_pending <= 1'b0;
    end

    // The chunk at the head is copied while the writer closes it, which
    // keeps the queue pop out of these enables. No other result is out then.
    if ((wstate == W_CLOSE || wstate == W_PREP) && !res_pending) begin
      res_prep   <= chunk_head.prep;
      res_flow   <= chunk_head.flow;
      res_link   <= chunk_head.link;
      res_epoch  <= chunk_head.epoch;
      res_dst    <= chunk_head.dst;
      res_bytes  <= (LEN_W+6)'(head_length) + (head_prep ? (LEN_W+6)'(0) : (LEN_W+6)'(26));
      res_length <= chunk_head.length;
    end
  end

  assign res = '{prep: res_prep, flow: res_flow, link: res_link, epoch: res_epoch, dst: res_dst,
                 bytes: res_bytes, length: res_length, hkey: held_data};

endmodule
