// SRAM ports and request arbiter. Nine core_clk ports (three span writers,
// five slot readers and the key area) share one in-order queue that
// crosses to the io_clk controller, so every request reaches the SRAMs in
// the order it was granted. The arbiter serves one direction for up to
// RUN_MAX grants while the other waits, to keep write-to-read turnarounds
// rare. Read data crosses back and goes to the port that asked for it. Key
// reads are kept until answered and sent again after a reset of io_clk
// alone, because the key unit is not reset with it.
module sram_unit
  import tlsr_pkg::*;
#(
  parameter int RUN_MAX = 8
) (
  // Both sides of every crossing reset together on xrst_core and xrst_io,
  // which also cover a reset of either domain alone. core_rst only clears
  // the log of key reads, together with the key unit.
  input  logic core_clk,
  input  logic core_rst,
  input  logic io_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic io_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cap_clk,
  // The DQ cells take no reset, so that a write at the pins completes.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic cap_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic xrst_core,
  input  logic xrst_io,

  // span writes, one port per link
  input  logic      [LINKS-1:0] span_valid,
  output logic      [LINKS-1:0] span_ready,
  input  sram_req_t [LINKS-1:0] span,

  // slot reads
  input  logic [ENGINES-1:0]                rd_valid,
  output logic [ENGINES-1:0]                rd_ready,
  input  logic [ENGINES-1:0][DW_ADDR_W-1:0] rd_addr,
  input  logic [ENGINES-1:0][7:0]           rd_be,
  output logic [ENGINES-1:0]                rd_rsp_valid,
  output logic [ENGINES-1:0][63:0]          rd_rsp_data,

  // key area
  input  logic        key_valid,
  output logic        key_ready,
  input  sram_req_t   key_req,
  output logic        key_rsp_valid,
  output logic [63:0] key_rsp_data,

  output logic        parity_error,

  output logic        SRAM0_CLK,
  output logic [20:0] SRAM0_A,
  inout  wire  [35:0] SRAM0_DQ,
  output logic        SRAM0_WE_N,
  output logic [3:0]  SRAM0_BW_N,
  output logic        SRAM0_CE_N,

  output logic        SRAM1_CLK,
  output logic [20:0] SRAM1_A,
  inout  wire  [35:0] SRAM1_DQ,
  output logic        SRAM1_WE_N,
  output logic [3:0]  SRAM1_BW_N,
  output logic        SRAM1_CE_N
);

  localparam int PORTS     = LINKS + ENGINES + 1;
  localparam int KEY_PORT  = PORTS - 1;
  localparam int KEY_TAG   = ENGINES;
  localparam int REQ_LOG2  = 4;
  localparam int RET_LOG2  = 4;
  localparam int REQ_W     = $bits(sram_req_t) + 3;
  localparam int RET_W     = 64 + 3 + 1;

  // key reads kept until answered
  // A reset of io_clk alone empties both queues and the controller, but the
  // key unit is reset only with core_clk and would wait for its answers for
  // good. So every key read taken is kept here until its answer is out.
  // When the reset ends, the unanswered ones are sent again, oldest first
  // and ahead of any new key request, and answer as the SRAM reads then.
  // The pointers follow the key unit's own reset, a copy of core_rst.
  localparam int KEEP_LOG2 = 4;

  logic                   keep_rst, replay, key_new, key_read_new, key_read_sent;
  logic [DW_ADDR_W+8-1:0] keep [1 << KEEP_LOG2];
  logic [DW_ADDR_W+8-1:0] replay_entry;
  logic [KEEP_LOG2:0]     keep_tail, keep_head, keep_next;

  reset_copy u_keep_rst (.clk(core_clk), .rst_in(core_rst), .rst_out(keep_rst));

  // port requests
  logic      [PORTS-1:0] port_valid, port_write, used_grant;
  sram_req_t [PORTS-1:0] port_req;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      port_valid[i] = span_valid[i];
      port_write[i] = 1'b1;
      port_req[i]   = span[i];
      port_req[i].write = 1'b1;
    end
    for (int i = 0; i < ENGINES; i++) begin
      port_valid[LINKS+i] = rd_valid[i];
      port_write[LINKS+i] = 1'b0;
      port_req[LINKS+i]       = '0;
      port_req[LINKS+i].addr  = rd_addr[i];
      port_req[LINKS+i].be    = rd_be[i];
    end
    // The key area port always joins the writers, reads included. Its reads
    // are rare, and each costs at most one turnaround, while serving it in
    // both directions would put a second pick on the grant's path.
    port_valid[KEY_PORT] = replay ? !used_grant[KEY_PORT] : key_valid;
    port_write[KEY_PORT] = 1'b1;
    port_req[KEY_PORT]   = key_req;
    if (replay) begin
      port_req[KEY_PORT].write = 1'b0;
      {port_req[KEY_PORT].addr, port_req[KEY_PORT].be} = replay_entry;
    end
  end

  // core side reset
  // The arbiter, the core sides of both queues and the response routing
  // reset on a flip-flop of their own, set as soon as xrst_core rises and
  // released a cycle after it. So the ready of every port starts at a
  // flip-flop and is low from the first reset cycle. A copy that only
  // sampled xrst_core left the ports ready for the rest of the cycle in
  // which the reset arrived, and what they took then was lost with the
  // request queue. Nothing else takes xrst_core, which keeps the net off
  // the unit's enables.
  /* verilator lint_off PROCASSINIT */
  logic core_side_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clk or posedge xrst_core)
    if (xrst_core) core_side_rst <= 1'b1;
    else           core_side_rst <= 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  // arbiter

  // The grant for the next cycle is decided from this cycle's requests and
  // registered. A port that is not taken keeps its request, so a registered
  // grant still finds it valid. The port granted now is left out of the
  // next decision, because it may drop its request once taken. The run
  // state is updated a cycle after a grant is used and so lags up to two
  // grants behind, which only makes a run longer by as much.
  logic                 stage_valid, take, used, used_write, fifo_room;
  logic                 dir_write, grant_write, next_write, run_full;
  logic [3:0]           run;
  logic [REQ_W-1:0]     stage;
  logic [PORTS-1:0]     grant, grant_next, taken, open_write, open_read;
  logic [PORTS-1:0]     after_write, after_read, pick_write, pick_read;

  assign take  = !core_side_rst && (!stage_valid || fifo_room);
  assign taken = grant & port_valid & {PORTS{take}};
  assign used  = take && |(grant & port_valid);

  assign span_ready = taken[LINKS-1:0];
  assign rd_ready   = taken[LINKS +: ENGINES];
  assign key_ready  = taken[KEY_PORT] && !replay;

  always_comb
    for (int i = 0; i < PORTS; i++) begin
      open_write[i] = port_valid[i] && !grant[i] && port_write[i];
      open_read[i]  = port_valid[i] && !grant[i] && !port_write[i];
    end

  // Each direction keeps the ports after its last grant as a mask, set
  // when the grant is used, so the pick does not decode the last grant.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                   input logic [PORTS-1:0] after);
    logic [PORTS-1:0] late;
    late = request & after;
    for (int i = 0; i < PORTS; i++)
      round_robin[i] = (late[i] && (late & PORTS'((1 << i) - 1)) == 0)
                    || (request[i] && late == 0 && (request & PORTS'((1 << i) - 1)) == 0);
  endfunction

  function automatic logic [PORTS-1:0] ports_after(input logic [PORTS-1:0] grant_used);
    for (int i = 0; i < PORTS; i++)
      ports_after[i] = (grant_used & PORTS'((1 << i) - 1)) != 0;
  endfunction

  assign pick_write = round_robin(open_write, after_write);
  assign pick_read  = round_robin(open_read, after_read);

  // Stay with the current direction for up to RUN_MAX grants. A port's
  // pick already implies a request in its own direction, so its grant
  // only needs to know whether the other direction has one and wins, and
  // the two request-detect trees stay off each other's path.
  logic       any_write, any_read, prefer_write, dir_write_next;
  logic [3:0] run_next;

  // used_any is used_grant != 0 and run_near is run >= RUN_MAX - 1, each
  // a flip-flop of its own, so that the next preference is two LUTs of
  // registers: the OR over nine ports and the count's compare had put seven
  // LUTs between used_grant and prefer_write.
  logic       used_any, run_near, full_next;

  assign any_write  = open_write != 0;
  assign any_read   = open_read != 0;
  assign next_write = any_write && (!any_read || prefer_write);
  assign grant_next = (pick_write & {PORTS{!any_read || prefer_write}})
                    | (pick_read & {PORTS{!(any_write && prefer_write)}});
  assign run_full   = run >= 4'(RUN_MAX);

  always_comb begin
    dir_write_next = dir_write;
    run_next       = run;
    if (used_any) begin
      dir_write_next = used_write;
      if (used_write != dir_write) run_next = 4'd1;
      else if (!run_full)          run_next = run + 1'b1;
    end
  end

  // run_next >= RUN_MAX from the flags: a full run stays full, a run that
  // turns is 1 long, and one more grant reaches RUN_MAX from RUN_MAX - 1.
  assign full_next = !used_any ? run_full : (used_write != dir_write) ? 1'(RUN_MAX <= 1) : run_near;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      grant        <= '0;
      grant_write  <= 1'b0;
      used_grant   <= '0;
      used_write   <= 1'b0;
      stage_valid  <= 1'b0;
      dir_write    <= 1'b1;
      prefer_write <= 1'b1;
      run          <= '0;
      used_any     <= 1'b0;
      run_near     <= 1'(RUN_MAX <= 1);
      after_write  <= '0;
      after_read   <= '0;
    end else begin
      grant        <= grant_next;
      grant_write  <= next_write;
      if (take) stage_valid <= used;
      used_grant   <= taken;
      used_write   <= grant_write;
      dir_write    <= dir_write_next;
      run          <= run_next;
      used_any     <= used;
      run_near     <= run_next >= 4'(RUN_MAX - 1);
      prefer_write <= dir_write_next ^ full_next;
      if (used_any) begin
        if (used_write) after_write <= ports_after(used_grant);
        else            after_read  <= ports_after(used_grant);
      end
    end
  end

  logic [REQ_W-1:0] grant_entry;

  always_comb begin
    grant_entry = '0;
    for (int i = 0; i < PORTS; i++)
      grant_entry |= {REQ_W{grant[i]}} & {(i == KEY_PORT) ? 3'(KEY_TAG) : 3'(i - LINKS), port_req[i]};
  end

  always_ff @(posedge core_clk)
    if (take) stage <= grant_entry;

  // key read log
  // a key read's data lanes are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  sram_req_t stage_req;
  /* verilator lint_on UNUSEDSIGNAL */

  assign stage_req = stage[$bits(sram_req_t)-1:0];

  // Tail counts the key reads taken, head those answered, and next those
  // sent, which is the tail except while a replay is under way. A key
  // request is logged from the stage register in the cycle after it was
  // taken, so the pointers stay off the grant's path. replay and the
  // replayed entry follow the pointers a cycle later again, so a replay is
  // not offered in the cycle after one was taken, and the next one waits
  // until both have moved on.
  always_ff @(posedge core_clk)
    key_new <= taken[KEY_PORT] && !replay;

  assign key_read_new  = key_new && !stage_req.write;
  assign key_read_sent = used_grant[KEY_PORT] && !stage_req.write;

  always_ff @(posedge core_clk)
    if (key_read_new) keep[keep_tail[KEEP_LOG2-1:0]] <= {stage_req.addr, stage_req.be};

  always_ff @(posedge core_clk) begin
    if (keep_rst) begin
      keep_tail <= '0;
      keep_head <= '0;
      keep_next <= '0;
      replay    <= 1'b0;
    end else begin
      keep_tail <= keep_tail + (KEEP_LOG2 + 1)'(key_read_new);
      keep_head <= keep_head + (KEEP_LOG2 + 1)'(key_rsp_valid);
      if (core_side_rst) keep_next <= keep_head + (KEEP_LOG2 + 1)'(key_rsp_valid);
      else               keep_next <= keep_next + (KEEP_LOG2 + 1)'(key_read_sent);
      replay <= keep_next != keep_tail;
    end
    replay_entry <= keep[keep_next[KEEP_LOG2-1:0]];
  end

`ifndef SYNTHESIS
  // the arbiter's flags against what they stand for
  always_ff @(posedge core_clk)
    if (!core_side_rst && (used_any != (used_grant != 0) || run_near != (run >= 4'(RUN_MAX - 1)) ||
                           full_next != (run_next >= 4'(RUN_MAX))))
      $error("sram_unit: arbiter flags used_any %b run_near %b full_next %b for run %0d",
             used_any, run_near, full_next, run);

  // The key unit has at most six reads out, one entry's words.
  always_ff @(posedge core_clk)
    if (!keep_rst && key_read_new && keep_tail - keep_head == (KEEP_LOG2 + 1)'(1 << KEEP_LOG2))
      $error("sram_unit: more than %0d key reads outstanding", 1 << KEEP_LOG2);
`endif

  // request queue, core_clk to io_clk
  logic             head_valid, head_ready;
  logic [REQ_W-1:0] head;

  async_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(REQ_LOG2), .READ_POINTER_STAGE(1'b1)) u_req_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_side_rst),
    .wr_valid (stage_valid),
    .wr_ready (fifo_room),
    .wr_data  (stage),
    .rd_clk   (io_clk),
    .rd_rst   (xrst_io),
    .rd_valid (head_valid),
    .rd_ready (head_ready),
    .rd_data  (head),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_level ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // controller
  logic              ret_valid, ret_perr;
  logic [63:0]       ret_data;
  logic [2:0]        ret_tag;
  logic [RET_LOG2:0] ret_level;

  sram_ctrl #(.RET_DEPTH(1 << RET_LOG2)) u_ctrl (
    .io_clk     (io_clk),
    .rst        (xrst_io),
    .cap_clk    (cap_clk),
    .req_valid  (head_valid),
    .req_ready  (head_ready),
    .req        (head[$bits(sram_req_t)-1:0]),
    .req_tag    (head[REQ_W-1 -: 3]),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_tag    (ret_tag),
    .ret_perr   (ret_perr),
    .ret_level  (ret_level),
    .SRAM0_CLK  (SRAM0_CLK),
    .SRAM0_A    (SRAM0_A),
    .SRAM0_DQ   (SRAM0_DQ),
    .SRAM0_WE_N (SRAM0_WE_N),
    .SRAM0_BW_N (SRAM0_BW_N),
    .SRAM0_CE_N (SRAM0_CE_N),
    .SRAM1_CLK  (SRAM1_CLK),
    .SRAM1_A    (SRAM1_A),
    .SRAM1_DQ   (SRAM1_DQ),
    .SRAM1_WE_N (SRAM1_WE_N),
    .SRAM1_BW_N (SRAM1_BW_N),
    .SRAM1_CE_N (SRAM1_CE_N)
  );

  // return queue, io_clk to core_clk; the core side never stalls it
  logic             rsp_valid;
  logic [RET_W-1:0] rsp;

  async_fifo #(.WIDTH(RET_W), .DEPTH_LOG2(RET_LOG2)) u_ret_fifo (
    .wr_clk   (io_clk),
    .wr_rst   (xrst_io),
    .wr_valid (ret_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_data  ({ret_perr, ret_tag, ret_data}),
    .rd_clk   (core_clk),
    .rd_rst   (core_side_rst),
    .rd_valid (rsp_valid),
    .rd_ready (1'b1),
    .rd_data  (rsp),
    .wr_level (ret_level)
  );

  // responses to their ports
  logic [ENGINES:0] rsp_port;
  logic [63:0]      rsp_data;
  logic             rsp_perr;

  always_ff @(posedge core_clk) begin
    if (core_side_rst) begin
      rsp_port <= '0;
      rsp_perr <= 1'b0;
    end else begin
      for (int i = 0; i <= ENGINES; i++) rsp_port[i] <= rsp_valid && rsp[66:64] == 3'(i);
      rsp_perr <= rsp_valid && rsp[67];
    end
    rsp_data <= rsp[63:0];
  end

  assign rd_rsp_valid  = rsp_port[ENGINES-1:0];
  assign key_rsp_valid = rsp_port[KEY_TAG];
  assign key_rsp_data  = rsp_data;
  assign parity_error  = rsp_perr;

  always_comb
    for (int i = 0; i < ENGINES; i++) rd_rsp_data[i] = rsp_data;

endmodule
