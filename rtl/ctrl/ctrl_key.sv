// Key unit: installs, key switches, the active key table and the job
// register. Installs and switches are run one at a time by one sequencer,
// which changes the flow's row through the flow-state pipeline and waits for
// its answer there. Record and prep jobs arrive from the pipeline without key
// material and queue here; the key rows are read for one job at a time and
// the job is then offered to the engine the pipeline chose.
module ctrl_key
  import tlsr_pkg::*;
  import ctrl_pkg::*;
#(
  parameter int FLOWS = 512
) (
  input  logic clk,
  input  logic rst,
  input  logic slots_rst,      // the engine slots are in reset, a copy of xrst_core
  input  logic chacha_present,

  // installs from the register file
  input  logic          inst_valid,
  output logic          inst_ready,
  input  install_t      inst,
  output logic          inst_done,
  output install_code_e inst_code,

  // requests into the flow-state pipeline and their answers
  output logic          req_valid,
  input  logic          req_ready,
  output req_t          req,
  input  logic          ack_install,     // an answer, one strobe per request kind
  input  logic          ack_commit,
  input  logic          ack_prep,
  input  logic          ack_ready,
  input  logic          ack_result,      // a prep result
  input  logic          ack_ok,
  input  install_code_e ack_code,
  input  logic [3:0]    ack_tag,

  // flows whose stream waits at a key switch with its key pending
  input  logic              upd_valid,
  input  logic [FLOW_W-1:0] upd_flow,
  input  logic              upd_switch,      // queue this flow for its switch

  // prep results
  input  logic [ENGINES-1:0] res_prep,       // res_hkey holds a prep result's H
  input  logic [127:0]       res_hkey,
  input  logic               hkey_we,
  input  logic [FLOW_W-1:0]  hkey_flow,

  // record and prep jobs from the pipeline
  input  job_head_t          head_next,      // a job that may follow
  input  logic               head_valid,     // head_next of the last cycle is a job
  input  logic [FLOW_W-1:0]  head_flow,

  // engines
  output logic [ENGINES-1:0] job_valid,
  input  logic [ENGINES-1:0] job_ready,
  output job_t [ENGINES-1:0] job,
  output logic [TIME_W-1:0]  job_arrival,

  // pending key entries in SRAM
  output logic         key_valid,
  input  logic         key_ready,
  output sram_req_t    key_req,
  input  logic         key_rsp_valid,
  input  logic [63:0]  key_rsp_data
);

  localparam int AW = $clog2(3 * FLOWS);
  localparam int ENTRY_WORDS = 6;

  // active key table: rows 0 and 1 key and IV, row 2 H
  logic          kt_we, kt_we_q;
  logic [AW-1:0] kt_waddr, kt_waddr_q;
  logic [175:0]  kt_wdata, kt_wdata_q;

  // Writes are registered on their way in. A job reads the rows of its
  // flow many cycles after they were written, so the cycle is never missed.
  always_ff @(posedge clk) begin
    kt_we_q <= kt_we;
    kt_waddr_q <= kt_waddr;
    kt_wdata_q <= kt_wdata;
  end

  function automatic logic [AW-1:0] key_row(input logic [FLOW_W-1:0] flow, input int row);
    return AW'(flow) + AW'(row * FLOWS);
  endfunction

  // job register
  job_t job_q;
  logic job_q_valid;
  logic [2:0] job_engine;
  logic [TIME_W-1:0] job_q_arrival;

  // job_valid is registered one-hot beside job_q_valid, and the take is an
  // AND-OR of it with the boundaries' ready bits.
  logic [ENGINES-1:0] job_valid_q;

  for (genvar e = 0; e < ENGINES; e++) begin : g_job
    assign job_valid[e] = job_valid_q[e];
    assign job[e] = job_q;
  end
  assign job_arrival = job_q_arrival;

  // Jobs wait here for their key rows. The pipeline claims an engine for
  // every job it sends, and a claim lasts until the engine takes the job, so
  // the queue never holds more than one job per engine. head_next is
  // written every cycle into the first free entry, or into the one after
  // it while head_valid keeps the last cycle's, so the pipeline needs no
  // job register of its own.
  localparam int QUEUE_DEPTH = 8;
  localparam int QW = $clog2(QUEUE_DEPTH);

  job_head_t queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][FLOW_W-1:0] queue_flow;
  logic [QUEUE_DEPTH-1:0] queue_used;
  logic [QW-1:0] queue_wr, queue_rd;
  logic queue_pop;

  always_ff @(posedge clk) begin
    queue[queue_wr + QW'(head_valid)] <= head_next;
    if (head_valid) queue_flow[queue_wr] <= head_flow;
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_used <= '0;
    end else begin
      if (head_valid) queue_wr <= queue_wr + 1'b1;
      if (queue_pop) queue_rd <= queue_rd + 1'b1;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        if (head_valid && queue_wr == QW'(i)) queue_used[i] <= 1'b1;
        else if (queue_pop && queue_rd == QW'(i)) queue_used[i] <= 1'b0;
    end
  end

  // job assembly
  job_head_t asm_head;
  logic [QW-1:0] asm_index;
  // Address 0 is the job's flow, which the row tables and the rows' guard
  // use alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][AW-1:0] asm_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic asm_busy, job_taken;
  logic [2:0] asm_step;
  logic [2:0][175:0] job_rows;   // the job's three rows, from step 4 on

  // When FLOWS is a power of two and a whole number of 512-word blocks,
  // each row has a table of its own in the same blocks, and each table
  // keeps its row on its output register until the job register takes it.
  // Otherwise one table holds the three rows, and rows 0 and 1 are copied
  // out as they pass.
  localparam int FW = $clog2(FLOWS);
  localparam bit ROW_TABLES = FLOWS == 2 ** FW && FLOWS % 512 == 0;

  if (ROW_TABLES) begin : g_row_tables
    for (genvar r = 0; r < 3; r++) begin : g_row
      ctrl_ram #(.WIDTH(176), .DEPTH(FLOWS)) u_key_table (
        .clk   (clk),
        .we    (kt_we_q && kt_waddr_q >> FW == AW'(r)),
        .waddr (FW'(kt_waddr_q)),
        .wdata (kt_wdata_q),
        .re    (asm_busy && int'(asm_step) == r),
        .raddr (FW'(asm_addr[0])),
        .load  (1'b1),
        .rdata (job_rows[r])
      );
    end
  end else begin : g_one_table
    logic [175:0] rdata, row0, row1;

    ctrl_ram #(.WIDTH(176), .DEPTH(3 * FLOWS)) u_key_table (
      .clk   (clk),
      .we    (kt_we_q),
      .waddr (kt_waddr_q),
      .wdata (kt_wdata_q),
      .re    (asm_busy && asm_step <= 3'd2),
      .raddr (asm_addr[asm_step[1:0]]),
      .load  (1'b1),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (asm_busy && asm_step == 3'd2) row0 <= rdata;
      if (asm_busy && asm_step == 3'd3) row1 <= rdata;
    end

    assign job_rows = {rdata, row1, row0};
  end

  // The job is read from its queue entry while it is assembled, rather
  // than copied out. The entry cannot be written again meanwhile, because
  // the queue holds at most one job per engine and has more entries than
  // there are engines. The key rows are read one a cycle in steps 0 to 2.

  assign queue_pop = !asm_busy && queue_used[queue_rd];

`ifndef SYNTHESIS
  // the write of every cycle must miss waiting jobs and the one in assembly
  logic [QW-1:0] queue_target;

  assign queue_target = queue_wr + QW'(head_valid);

  always_ff @(posedge clk)
    if (!rst && (queue_used[queue_target] || (asm_busy && queue_target == asm_index)))
      $error("ctrl_key: job queue entry %0d written while it holds a job", queue_target);
`endif

  assign asm_head = queue[asm_index];
  assign job_taken = |(job_valid_q & job_ready);

`ifndef SYNTHESIS
  // the one-hot valid follows the job register and its engine
  always_ff @(posedge clk)
    if (!rst && job_valid_q != (job_q_valid ? ENGINES'(1) << job_engine : ENGINES'(0)))
      $error("ctrl_key: job valid %b for engine %0d, job register valid %b",
             job_valid_q, job_engine, job_q_valid);
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      asm_busy <= 1'b0;
      asm_step <= '0;
      job_q_valid <= 1'b0;
      job_valid_q <= '0;
    end else begin
      if (job_taken) begin
        job_q_valid <= 1'b0;
        job_valid_q <= '0;
      end

      // The next job is loaded while the assembly is idle, whether or not
      // it is there, so the load does not wait for the queue's state.
      if (!asm_busy) begin
        asm_index <= queue_rd;
        asm_step <= '0;
        for (int r = 0; r < 3; r++) asm_addr[r] <= key_row(queue_flow[queue_rd], r);
      end
      if (queue_pop) asm_busy <= 1'b1;
      if (asm_busy) begin
        if (asm_step != 3'd4) asm_step <= asm_step + 1'b1;
        // The last row stays on the table's output while the job register
        // is still full, because no other read starts meanwhile.
        if (asm_step == 3'd4 && !job_q_valid) begin
          asm_busy <= 1'b0;
          job_q_valid <= 1'b1;
          for (int e = 0; e < ENGINES; e++)
            job_valid_q[e] <= asm_head.engine == 3'(e);
          job_engine <= asm_head.engine;
          job_q_arrival <= asm_head.arrival;
          job_q.prep <= asm_head.prep;
          job_q.suite <= asm_head.suite;
          job_q.key <= {job_rows[0], job_rows[1][175:96]};
          job_q.iv <= job_rows[1][95:0];
          job_q.hkey <= asm_head.prep ? '0 : job_rows[2][175:48];
          job_q.seq <= asm_head.seq;
          job_q.ctype <= asm_head.ctype;
          job_q.length <= asm_head.length;
          job_q.flow <= asm_head.flow;
          job_q.link <= asm_head.link;
          job_q.epoch <= asm_head.epoch;
          job_q.src <= asm_head.src;
          job_q.dst <= asm_head.dst;
        end
      end
    end
  end

  // Flows whose stream has reached a switch with its key pending. A flow is
  // queued once; its row keeps the mark until the switch is committed or
  // refused, so the queue never holds more than FLOWS entries.
  logic switch_valid, switch_pop, switch_push;
  logic [FLOW_W-1:0] switch_flow, switch_push_flow;

  always_ff @(posedge clk) begin
    switch_push <= !rst && upd_valid && upd_switch;
    switch_push_flow <= upd_flow;
  end

  ctrl_fifo #(.WIDTH(FLOW_W), .DEPTH(FLOWS)) u_switches (
    .clk        (clk),
    .rst        (rst),
    .push       (switch_push),
    .push_data  (switch_push_flow),
    .pop        (switch_pop),
    .head_valid (switch_valid),
    .head       (switch_flow),
    /* verilator lint_off PINCONNECTEMPTY */
    .used       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // captured H of the one prep in flight
  // H and the strobes come from the flow context's input registers, a cycle
  // after the slots', because the slots sit far from here. The pipeline
  // writes H many cycles after the result arrives, so the cycle costs
  // nothing. The strobes are registers of their own, so that the result
  // valid, which also runs the result queues, does not drive all 128
  // enables.
  logic [127:0] hkey_q;

  always_ff @(posedge clk)
    if (res_prep != 0) hkey_q <= res_hkey;

  // sequencer
  typedef enum logic [3:0] {
    K_IDLE, K_INSTALL, K_INSTALL_ACK, K_KEY_ROWS, K_PREP, K_PREP_ACK, K_PREP_WAIT,
    K_READY, K_READY_ACK, K_ENTRY_WRITE, K_ENTRY_READ, K_COMMIT, K_COMMIT_ACK,
    K_DONE
  } key_state_e;

  key_state_e state;
  logic [FLOW_W-1:0] flow;
  logic [1:0] link;
  suite_e suite;
  logic gen;
  logic [255:0] key;
  logic [95:0] iv;
  logic [3:0] tag;
  logic switching;
  logic again;
  logic row_step;
  logic [2:0] word_sent, word_got;
  install_code_e code;

  logic [47:0][7:0] entry;
  assign entry = {key, iv, 3'b100, gen, 2'b00, suite, 24'h0};

  assign switch_pop = state == K_IDLE && !(inst_valid && !inst_ready) && switch_valid;

  // No key row is rewritten while a job of the same flow waits to read it.
  // The test is a cycle old, which is safe because no new job of the flow
  // can be sent while its key is being written.
  logic rows_safe, push_hit;
  logic [QUEUE_DEPTH-1:0] queue_hit;
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_hit[i] <= queue_flow[i] == flow;
    push_hit <= head_valid && head_flow == flow;
    rows_safe <= !(asm_busy && FLOW_W'(asm_addr[0]) == flow) && !(head_valid && head_flow == flow) &&
                 !push_hit && (queue_hit & queue_used) == 0;
  end

  always_comb begin
    req_valid = state == K_INSTALL || state == K_READY || state == K_PREP || state == K_COMMIT;
    req = '0;
    req.flow = flow;
    req.link = link;
    req.ctype = {5'b0, gen, suite};
    req.tag = tag;
    case (state)
      K_INSTALL: req.kind = REQ_INSTALL;
      K_READY:   req.kind = REQ_READY;
      K_PREP: begin
        req.kind = REQ_PREP;
        req.flag = again;
      end
      default:   req.kind = REQ_COMMIT;
    endcase
  end

  // A reset of io_clk resets the slots but not this unit, so a prep job
  // that a slot took before the reset may never come back. Its result has
  // then either reached the flow context in the reset's first cycles or been
  // lost, so once the slots are out of reset we ask again, and the pipeline
  // bumps the tag and drops the first result if it is still queued. A prep
  // held in the job register by the boundary is taken after the reset and
  // asked for once only.
  logic prep_taken, prep_cut;

  always_ff @(posedge clk)
    if (rst || state == K_PREP) begin
      prep_taken <= 1'b0;
      prep_cut <= 1'b0;
    end else begin
      if (job_taken && job_q.prep) prep_taken <= 1'b1;
      if (slots_rst && prep_taken) prep_cut <= 1'b1;
    end

  // The address and data follow hkey_we and row_step alone, and only the
  // write enable waits for the sequencer's state and rows_safe, so those do
  // not reach the 176 data registers.
  always_comb begin
    kt_we = hkey_we || state == K_KEY_ROWS && rows_safe;
    if (hkey_we) begin
      kt_waddr = key_row(hkey_flow, 2);
      kt_wdata = {hkey_q, 48'h0};
    end else begin
      kt_waddr = key_row(flow, row_step ? 1 : 0);
      kt_wdata = row_step ? {key[79:0], iv} : key[255:80];
    end
  end

  // The entry's address and word are picked without arithmetic on
  // word_sent, which synthesis had turned into carry chains in front of the
  // key slice. The key area's low bits are zero, so the flow and word are
  // ORed in.
  if (KEY_AREA_DW[FLOW_W+2:0] != '0) begin : g_key_area
    $error("ctrl_key: KEY_AREA_DW must leave the flow and word bits zero");
  end

  always_comb begin
    logic [7:0][7:0] part;

    case (word_sent)
      3'd0:    part = entry[47:40];
      3'd1:    part = entry[39:32];
      3'd2:    part = entry[31:24];
      3'd3:    part = entry[23:16];
      3'd4:    part = entry[15:8];
      default: part = entry[7:0];
    endcase

    key_valid = (state == K_ENTRY_WRITE || state == K_ENTRY_READ) && word_sent != 3'(ENTRY_WORDS);
    key_req.write = state == K_ENTRY_WRITE;
    key_req.addr = KEY_AREA_DW | DW_ADDR_W'({flow, 3'(word_sent)});
    key_req.be = 8'hFF;
    for (int b = 0; b < 8; b++)
      key_req.data[8*b +: 8] = part[7 - b];
  end

  // The sequencer's state is reset, but the fields it loads are not,
  // because the reset then reached some 400 enables. Every field is loaded
  // on the way into the states that use it.
  always_ff @(posedge clk) begin
    inst_ready <= 1'b0;
    inst_done <= 1'b0;
    if (rst) begin
      state <= K_IDLE;
      inst_code <= INST_ACTIVE;
    end else begin
      case (state)
        K_IDLE:
          if (inst_valid && !inst_ready) begin
            inst_ready <= 1'b1;
            if (32'(inst.flow) >= FLOWS ||
                inst.suite == SUITE_CHACHA20 && !chacha_present || inst.suite == 2'd3)
              state <= K_DONE;
            else
              state <= K_INSTALL;
          end else if (switch_valid) begin
            state <= K_ENTRY_READ;
          end

        K_INSTALL:
          if (req_ready) state <= K_INSTALL_ACK;

        // an install to a halted flow is asked again until its records are out
        K_INSTALL_ACK:
          if (ack_install && !ack_ok)
            state <= K_INSTALL;
          else if (ack_install)
            case (ack_code)
              INST_ACTIVE:  state <= K_KEY_ROWS;
              INST_PENDING: state <= K_ENTRY_WRITE;
              default:      state <= K_DONE;
            endcase

        K_KEY_ROWS:
          if (!hkey_we && rows_safe && row_step)
            state <= suite == SUITE_CHACHA20 ? K_READY : K_PREP;

        K_PREP:
          if (req_ready) state <= K_PREP_ACK;

        // without a free AES engine the prep is asked for again
        K_PREP_ACK:
          if (ack_prep) state <= ack_ok ? K_PREP_WAIT : K_PREP;

        // only the result with the flow's current tag ends the wait
        K_PREP_WAIT:
          if (ack_result && ack_ok)
            state <= switching ? K_IDLE : K_DONE;
          else if (prep_cut && !slots_rst)
            state <= K_PREP;

        K_READY:
          if (req_ready) state <= K_READY_ACK;

        K_READY_ACK:
          if (ack_ready) state <= switching ? K_IDLE : K_DONE;

        K_ENTRY_WRITE:
          if (key_ready && key_valid && word_sent == 3'(ENTRY_WORDS - 1)) state <= K_DONE;

        K_ENTRY_READ:
          if (key_rsp_valid && word_got == 3'(ENTRY_WORDS - 1)) state <= K_COMMIT;

        K_COMMIT:
          if (req_ready) state <= K_COMMIT_ACK;

        K_COMMIT_ACK:
          if (ack_commit) state <= ack_ok ? K_KEY_ROWS : K_IDLE;

        K_DONE: begin
          inst_done <= 1'b1;
          inst_code <= code;
          state <= K_IDLE;
        end

        default: state <= K_IDLE;
      endcase
    end
  end

  // The key and IV of a switch are written a cycle after their entry word
  // arrives, from a registered copy of the word and a one-hot place, and
  // those of an install a cycle after its take, on inst_ready, because inst
  // holds still until the install is done. So neither the sequencer's state
  // nor inst_valid reaches their 352 enables. They are first read in
  // K_KEY_ROWS or K_ENTRY_WRITE, several cycles later.
  localparam int SUITE_BYTE = 44;

  logic [ENTRY_WORDS-1:0] entry_at;
  logic [63:0] entry_word;

  always_ff @(posedge clk) begin
    entry_word <= key_rsp_data;
    for (int w = 0; w < ENTRY_WORDS; w++)
      entry_at[w] <= state == K_ENTRY_READ && key_rsp_valid && word_got == 3'(w);
  end

  // fields of the install or switch under way
  always_ff @(posedge clk) begin
    if (inst_ready) begin
      key <= inst.key;
      iv <= inst.iv;
    end

    // each byte of the entry has its own place, chosen by the word
    for (int w = 0; w < ENTRY_WORDS; w++)
      if (entry_at[w])
        for (int b = 0; b < 8; b++) begin
          int index;
          index = 8 * w + b;
          if (index < 32) key[8 * (31 - index % 32) +: 8] <= entry_word[8*b +: 8];
          else if (index < SUITE_BYTE) iv[8 * (11 - (index + 4) % 12) +: 8] <= entry_word[8*b +: 8];
        end

    case (state)
      K_IDLE: begin
        switching <= 1'b0;
        if (inst_valid && !inst_ready) begin
          flow <= inst.flow;
          link <= inst.link;
          suite <= inst.suite;
          gen <= inst.gen;
          // a valid install gets its code from the pipeline's answer
          code <= 32'(inst.flow) >= FLOWS ? INST_BAD_FLOW : INST_SUITE_UNSUPPORTED;
        end else if (switch_valid) begin
          switching <= 1'b1;
          flow <= switch_flow;
          word_sent <= '0;
          word_got <= '0;
        end
      end

      K_INSTALL_ACK:
        if (ack_install && ack_ok) begin
          code <= ack_code;
          tag <= ack_tag;
          row_step <= 1'b0;
          word_sent <= '0;
        end

      K_KEY_ROWS: begin
        if (!hkey_we && rows_safe) row_step <= 1'b1;
        again <= 1'b0;
      end

      K_PREP_WAIT:
        again <= 1'b1;

      K_ENTRY_WRITE:
        if (key_ready && key_valid) word_sent <= word_sent + 1'b1;

      K_ENTRY_READ: begin
        if (key_ready && key_valid) word_sent <= word_sent + 1'b1;
        if (key_rsp_valid) begin
          word_got <= word_got + 1'b1;
          if (word_got == 3'(SUITE_BYTE / 8)) begin
            suite <= suite_e'(key_rsp_data[8 * (SUITE_BYTE % 8) +: 2]);
            gen <= key_rsp_data[8 * (SUITE_BYTE % 8) + 4];
          end
        end
      end

      K_COMMIT_ACK:
        if (ack_commit) begin
          tag <= ack_tag;
          row_step <= 1'b0;
        end

      default: ;
    endcase
  end

endmodule
