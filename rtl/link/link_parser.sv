// Message parser. It reads the committed stream from the stream buffer a
// byte per cycle, turns messages into flow-context events and writes span
// bytes to the flow's ingress ring as double words. A restart drops what
// is buffered, but a transfer already offered to the flow context or the
// SRAM port is finished first and a grant that is still owed is taken.
// Every event carries the epoch it was read in, so the flow context can
// drop one that it takes after the restart. SPAN_END carries the core
// time at which the frame holding the span's last byte was committed.
module link_parser
  import tlsr_pkg::*;
#(
  parameter int BUF_LOG2 = 13
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                restart,
  input  logic                clear,      // rst || restart, from one flip-flop
  input  logic [EPOCH_W-1:0]  epoch,

  // stream buffer
  input  logic [BUF_LOG2:0]   commit,   // low bits of the commit offset
  input  logic [STAMP_W-1:0]  now,
  output logic [31:0]         offset,
  output logic [BUF_LOG2-1:0] buf_rd_addr,
  input  logic [7:0]          buf_rd_data,

  output logic                ev_valid,
  input  logic                ev_ready,
  output event_t              ev,
  input  logic                grant_valid,
  input  span_grant_t         grant,

  output logic                wr_valid,
  input  logic                wr_ready,
  output sram_req_t           wr,

  output logic                proto_error
);

  // field bytes after each message type, from the low bits of a type below 8
  function automatic logic [3:0] length_of(input logic [2:0] kind_low);
    case ({5'd0, kind_low})
      MSG_SPAN:       return 4'd5;
      MSG_WINDOW:     return 4'd6;
      MSG_LIMIT:      return 4'd4;
      MSG_KEY_SWITCH: return 4'd3;
      MSG_RESUME:     return 4'd14;
      default:        return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] kind_of(input logic [2:0] kind_low);
    return {kind_low == 3'(MSG_KEY_SWITCH), kind_low == 3'(MSG_LIMIT),
            kind_low == 3'(MSG_WINDOW), kind_low == 3'(MSG_SPAN)};
  endfunction

  // byte fetch, three cycles from address to the queue
  logic [2:0] in_flight;
  logic [7:0] fetched_byte;
  logic       fetched_small;     // below 8, so its low bits give the type
  // Byte queue. Each entry carries its byte and the byte's reading as a
  // message type, {nop, bad, need[3:0], kind[3:0], byte}.
  logic [17:0] queue [8];
  logic [3:0]      head, tail;      // with a wrap bit
  logic [3:0]      level;
  logic       fetch, take, byte_valid, byte_nop, byte_bad;
  logic [7:0] byte_in;
  logic [3:0] byte_need;
  logic [3:0] byte_kind, kinds;   // one-hot SPAN, WINDOW, LIMIT, KEY_SWITCH, else RESUME

  // Bytes left to fetch, compared a cycle ahead so that fetch depends on
  // registers only. A commit shows a cycle late, which only delays the fetch.
  logic              left_none, left_one, fetched, has_data;
  logic [BUF_LOG2:0] offset_next;

  assign has_data    = !(left_none || (left_one && fetched));
  assign buf_rd_addr = offset[BUF_LOG2-1:0];
  // Room for bytes queued or on their way, a cycle old, so one more may
  // have been fetched meanwhile. Fetch sees no adder of the queue, which is
  // placed toward the flow context. The first fetch stage sits by the
  // buffer, so the count is taken without it for both of its values and
  // the flag is picked by a copy of that stage a cycle later.
  logic room, room_fetched, room_idle;

  assign fetch       = has_data && room;

  // The first fetch stage is the same signal as fetched, but a cell of its
  // own, because synthesis would merge the two.
  logic       in_flight_first, in_flight_echo;
  logic [1:0] in_flight_late;

  ctrl_dup u_in_flight (.clk(clk), .d(fetch && !clear), .q(in_flight_first));
  ctrl_dup u_in_flight_echo (.clk(clk), .d(in_flight_first && !clear), .q(in_flight_echo));
  assign in_flight = {in_flight_late, in_flight_first};
  assign room      = in_flight_echo ? room_fetched : room_idle;
  // The byte being parsed sits in its own register, refilled from the
  // queue, so the decode starts from a flip-flop.
  logic refill;

  assign level  = tail - head;
  assign refill = (!byte_valid || take) && head != tail;

  always_ff @(posedge clk) begin
    if (clear) begin
      offset    <= '0;
      offset_next <= (BUF_LOG2 + 1)'(1);
      byte_valid <= 1'b0;
      head      <= '0;
      tail      <= '0;
      left_none <= 1'b1;
      left_one  <= 1'b0;
      fetched   <= 1'b0;
      in_flight_late <= '0;
      room_fetched <= 1'b1;
      room_idle    <= 1'b1;
    end else begin
      if (fetch) offset <= offset + 1'b1;
      if (fetch) offset_next <= offset_next + 1'b1;
      left_none <= commit == offset[BUF_LOG2:0];
      left_one  <= commit == offset_next;
      fetched   <= fetch;
      in_flight_late <= in_flight[1:0];
      room_fetched <= 4'(level + 4'(in_flight[1]) + 4'(in_flight[2])) < 4'd6;
      room_idle    <= 4'(level + 4'(in_flight[1]) + 4'(in_flight[2])) < 4'd7;
      if (in_flight[2]) begin
        tail <= tail + 1'b1;
      end
      if (take) byte_valid <= 1'b0;
      if (refill) begin
        byte_valid <= 1'b1;
        head       <= head + 1'b1;
      end
    end

    // The buffer's data is registered once more before it is classified.
    // Data registers sit behind byte_valid and need no reset.
    fetched_byte  <= buf_rd_data;
    fetched_small <= buf_rd_data[7:3] == 5'd0;
    if (refill) {byte_nop, byte_bad, byte_need, byte_kind, byte_in} <= queue[head[2:0]];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!clear && in_flight[2] && level == 4'd8 && !refill)
      $error("link_parser: byte queue overflow");
`endif

  always_ff @(posedge clk)
    if (in_flight[2])
      queue[tail[2:0]] <= {fetched_small && fetched_byte[2:0] == 3'd0,
                           !fetched_small || fetched_byte[2:0] > 3'd5,
                           fetched_small ? length_of(fetched_byte[2:0]) : 4'd0,
                           fetched_small ? kind_of(fetched_byte[2:0]) : 4'd0,
                           fetched_byte};

  // Frame stamps, one per commit, oldest first. The head is the frame of
  // the next byte to be taken. A full queue merges a new commit into its
  // last entry, which keeps the older stamp, so a stamp is never later
  // than the commit of the byte's own frame.
  localparam int STAMPS = 8;

  logic [BUF_LOG2:0]  stamp_end [STAMPS];
  logic [STAMP_W-1:0] stamp_time [STAMPS];
  logic [3:0]         stamp_head, stamp_tail;   // with a wrap bit
  logic [BUF_LOG2:0]  commit_seen, taken_next, stamp_past;
  logic [STAMP_W-1:0] span_stamp;
  logic               stamp_any, stamp_full, stamp_pop;

  assign stamp_any  = stamp_head != stamp_tail;
  assign stamp_full = stamp_tail - stamp_head == 4'(STAMPS);
  assign stamp_past = taken_next - stamp_end[stamp_head[2:0]];
  assign stamp_pop  = take && stamp_any && !stamp_past[BUF_LOG2];

  // The entries sit in distributed RAM, written at one address a cycle.
  logic       stamp_push, stamp_merge;
  logic [2:0] stamp_addr;

  assign stamp_push  = !clear && commit != commit_seen;
  assign stamp_merge = stamp_full;
  assign stamp_addr  = stamp_merge ? 3'(stamp_tail - 1'b1) : stamp_tail[2:0];

  always_ff @(posedge clk) begin
    if (stamp_push) stamp_end[stamp_addr] <= commit;
    if (stamp_push && !stamp_merge) stamp_time[stamp_addr] <= now;
  end

  always_ff @(posedge clk) begin
    commit_seen <= commit;
    if (clear) begin
      stamp_head <= '0;
      stamp_tail <= '0;
      taken_next <= (BUF_LOG2 + 1)'(1);
    end else begin
      if (take) taken_next <= taken_next + 1'b1;
      if (stamp_pop) stamp_head <= stamp_head + 1'b1;
      if (stamp_push && !stamp_merge) stamp_tail <= stamp_tail + 1'b1;
    end
  end

  // Message state, one-hot, because the byte take decodes it in front of
  // the queue's read.
  typedef enum int {
    I_TYPE, I_FIELDS, I_DECODE, I_EVENT, I_GRANT, I_DATA, I_FLUSH, I_HALT
  } state_index_e;

  localparam logic [7:0] S_TYPE   = 8'(1) << I_TYPE;
  localparam logic [7:0] S_FIELDS = 8'(1) << I_FIELDS;
  localparam logic [7:0] S_DECODE = 8'(1) << I_DECODE;
  localparam logic [7:0] S_EVENT  = 8'(1) << I_EVENT;
  localparam logic [7:0] S_GRANT  = 8'(1) << I_GRANT;
  localparam logic [7:0] S_DATA   = 8'(1) << I_DATA;
  localparam logic [7:0] S_FLUSH  = 8'(1) << I_FLUSH;
  localparam logic [7:0] S_HALT   = 8'(1) << I_HALT;

  logic [7:0]      state;
  logic [3:0]      need, index;
  logic            await_grant, span_taken;

  // span in progress
  logic [FLOW_W-1:0]  span_flow;
  logic [12:0]        span_length, remaining;
  logic               span_ok, end_pending;
  logic [RING_W-1:0]  ring_addr;
  logic [63:0]        acc_data;
  logic [7:0]         acc_be;


  // Field bytes are kept at fixed places from the type byte on (byte 1 is
  // the flow's high byte), so decoding needs no shifting by message kind.
  // The last four also pass through a shift register, because they hold
  // the value of a WINDOW or a RESUME and the type of a SPAN or the
  // generation of a KEY_SWITCH.
  logic [7:0]  msg [1:10];
  logic [31:0] last_four;

  logic [FLOW_W-1:0] f_flow;
  logic [15:0]  f_span_length;
  logic         f_bad, flow_bad, length_bad;
  event_e       f_kind;

  // Fields that an event kind does not use are left as they fall, which
  // keeps the event register free of multiplexers.
  always_comb begin
    f_flow        = {msg[1][FLOW_W-9:0], msg[2]};
    f_span_length = {msg[3], msg[4]};
    unique case (1'b1)
      kinds[0]: f_kind = EV_SPAN_BEGIN;
      kinds[1]: f_kind = EV_WINDOW;
      kinds[2]: f_kind = EV_LIMIT;
      kinds[3]: f_kind = EV_KEY_SWITCH;
      default:  f_kind = EV_RESUME;
    endcase
    f_bad = flow_bad || (kinds[0] && length_bad);
  end

  // Span data. Each byte goes into its lane of the double word being
  // gathered, and a finished double word moves to the output register in
  // the next cycle. Bytes wait while a finished double word cannot move, so
  // taking a byte never depends on the SRAM port's ready.
  logic                 last_byte, last_next, flush, data_take, deposit, gathered, vacate, move;
  logic [DW_ADDR_W-1:0] gathered_addr;

  assign last_next = remaining == 13'd2;
  assign data_take = state[I_DATA] && byte_valid && !(gathered && wr_valid);
  assign deposit   = data_take && span_ok;
  // The gather register is vacated without looking at the restart, whose
  // clear covers it, so the restart stays out of the byte enables' data.
  assign vacate    = gathered && !wr_valid;
  assign move      = vacate && !restart;

  assign take = (state[I_TYPE] || state[I_FIELDS]) && byte_valid || data_take;

  // The write register loads without the reset and the restart, which
  // only hold back wr_valid, so that neither reaches its enables. It never
  // changes while wr_valid is high.
  always_ff @(posedge clk)
    if (gathered && !wr_valid)
      wr <= '{write: 1'b1, addr: gathered_addr, data: acc_data, be: acc_be};

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= S_TYPE;
      ev_valid    <= 1'b0;
      wr_valid    <= 1'b0;
      await_grant <= 1'b0;
      span_taken  <= 1'b0;
    end else begin
      // The take of a SPAN sets await_grant through a register, because
      // ev_ready comes from the flow context with its reset in it. Its
      // grant comes at least five cycles after the take. The flag is
      // written as gates, so that the grant does not become a set/reset
      // of its own.
      if (ev_valid && ev_ready) ev_valid <= 1'b0;
      span_taken  <= ev_valid && ev_ready && ev.kind == EV_SPAN_BEGIN;
      await_grant <= (await_grant || span_taken) && !grant_valid;
      if (wr_ready) wr_valid <= 1'b0;
      if (move)   wr_valid <= 1'b1;
      if (vacate) gathered <= 1'b0;
      // A lane may load a byte that is not yet valid, or one of a dropped
      // span. Its byte enable stays clear until a byte is taken there, so
      // the data enable leaves out both checks to stay short.
      for (int k = 0; k < 8; k++) begin
        if (vacate) acc_be[k] <= 1'b0;
        if (deposit && ring_addr[2:0] == 3'(k)) acc_be[k] <= 1'b1;
        if (state[I_DATA] && !(gathered && wr_valid) && ring_addr[2:0] == 3'(k))
          acc_data[8*k +: 8] <= byte_in;
      end
      if (deposit) begin
        if (flush) begin
          gathered      <= 1'b1;
          gathered_addr <= {span_flow, ring_addr[RING_W-1:3]};
        end
      end

      // SPAN_END goes out once the last write has been accepted, while the
      // next message is read.
      if (end_pending && !gathered && !wr_valid && !ev_valid) begin
        ev_valid    <= !restart;
        ev.kind     <= EV_SPAN_END;
        ev.flow     <= span_flow;
        ev.length   <= 16'(span_length);
        ev.value    <= 32'(span_stamp);
        ev.epoch    <= epoch;
        end_pending <= 1'b0;
      end

      unique case (1'b1)
        state[I_TYPE]:
          if (byte_valid) begin
            if (byte_bad) begin
              state       <= S_HALT;
              proto_error <= 1'b1;
            end else if (!byte_nop) begin
              kinds <= byte_kind;
              need  <= byte_need;
              index <= 4'd1;
              state <= S_FIELDS;
            end
          end

        state[I_FIELDS]:
          if (byte_valid) begin
            if (index <= 4'd10) msg[index] <= byte_in;
            last_four  <= {last_four[23:0], byte_in};
            index      <= index + 1'b1;
            need       <= need - 1'b1;
            if (need == 4'd1) state <= S_DECODE;
            // checks made as the bytes arrive, so the decode is a lookup
            if (index == 4'd1) flow_bad <= byte_in[7:FLOW_W-8] != '0;
            if (index == 4'd4) length_bad <= {msg[3], byte_in} == 16'd0 ||
                                             {msg[3], byte_in} > 16'd4096;
          end

        // Only a SPAN waits for its event to be taken, because its grant
        // must come before any further event.
        // The event and span registers load without the field checks,
        // which keeps them out of the wide enable. A bad message halts
        // with ev_valid low, so what they took is never used.
        state[I_DECODE]: begin
          if (!ev_valid && !end_pending) begin
            ev.kind     <= f_kind;
            ev.flow     <= f_flow;
            ev.ctype    <= {last_four[7:1] & {7{!kinds[3]}}, last_four[0]};
            ev.length   <= f_span_length;
            ev.value    <= last_four;
            ev.seq      <= {msg[3], msg[4], msg[5], msg[6], msg[7], msg[8], msg[9], msg[10]};
            ev.epoch    <= epoch;
            span_flow   <= f_flow;
            span_length <= f_span_length[12:0];
          end
          if (f_bad) begin
            state       <= S_HALT;
            proto_error <= 1'b1;
          end else if (!ev_valid && !end_pending) begin
            ev_valid    <= !restart;
            state       <= kinds[0] ? S_EVENT : S_TYPE;
          end
        end

        state[I_EVENT]:
          if (ev_ready) state <= S_GRANT;

        state[I_GRANT]:
          if (grant_valid) begin
            span_ok   <= grant.ok;
            ring_addr <= grant.offset;
            remaining <= span_length;
            last_byte <= span_length == 13'd1;
            flush     <= grant.ok && (grant.offset[2:0] == 3'd7 || span_length == 13'd1);
            acc_be    <= '0;
            state     <= S_DATA;
          end

        state[I_DATA]:
          if (data_take) begin
            ring_addr <= ring_addr + 1'b1;
            remaining <= remaining - 1'b1;
            last_byte <= last_next;
            // flush on the byte that ends a double word or the span
            flush     <= span_ok && (ring_addr[2:0] == 3'd6 || last_next);

            if (last_byte) begin
              end_pending <= span_ok;
              span_stamp  <= stamp_any ? stamp_time[stamp_head[2:0]] : now;
              state       <= S_TYPE;
            end
          end

        state[I_FLUSH]:
          if (!ev_valid && !wr_valid && !await_grant && !span_taken) state <= S_TYPE;

        state[I_HALT]: ;
      endcase

      // Nothing new is offered in the cycle of a restart, and the state it
      // reached is dropped.
      if (restart) state <= S_FLUSH;
    end

    // cleared by the reset and the restart alike
    if (clear) begin
      proto_error <= 1'b0;
      acc_be      <= '0;
      gathered    <= 1'b0;
      end_pending <= 1'b0;
    end
  end

endmodule
