// Top-level testbench: processor links, QSPI master and SRAMs around tlsr_top
`timescale 1ps / 1ps

module tb_top #(
  parameter int SKU   = 0,
  parameter int FLOWS = 512
);

  import "DPI-C" function void tb_init(input int sku, input int flow_count);
  import "DPI-C" function int tb_link_drive(input int link, input longint now,
                                            output byte unsigned data, output bit dv,
                                            output bit er);
  import "DPI-C" function void tb_link_sample(input int link, input longint now,
                                              input byte unsigned data, input bit dv,
                                              input bit er);
  import "DPI-C" function int tb_poll(input longint now);
  import "DPI-C" function void tb_reset_ended(input int domain, input longint now);
  import "DPI-C" function void tb_irq(input int level, input longint now);
  import "DPI-C" function void tb_ring_low(input int link, input int bytes);
  import "DPI-C" function void tb_ring_write(input int link, input int address, input int enables,
                                             input longint now);
  import "DPI-C" function void tb_job(input int slot, input int flow, input int link,
                                      input int prep, input int epoch, input int link_epoch,
                                      input int length, input longint now);
  import "DPI-C" function void tb_results(input int count, input longint now);
  import "DPI-C" function void tb_result(input int slot, input int flow, input int prep,
                                         input int epoch, input longint now);
  import "DPI-C" function void tb_epoch(input int link, input int epoch, input longint now);
  import "DPI-C" function void tb_link_down(input int link, input int level, input longint now);
  import "DPI-C" function int tb_flow_class(input int flow);
  import "DPI-C" function int tb_chunk_bound(input int flow);
  import "DPI-C" function int tb_flow_link(input int flow);
  import "DPI-C" function void tb_idle(input int kind, input int index, input int flow,
                                       input int cycles, input longint now);
  import "DPI-C" function void tb_engine_busy(input int slot, input longint busy,
                                              input longint cycles);
  import "DPI-C" function void tb_idle_worst(input int index, input int cycles);
  import "DPI-C" function void tb_result_queue(input int slot, input int deepest, input int depth,
                                               input int full_meets);
  import "DPI-C" function int tb_stall_cycles();
  import "DPI-C" function void tb_stall(input int on, input longint now);
  import "DPI-C" function void tb_stall_engine(input int slot, input int held, input int deepest);
  import "DPI-C" function void tb_walk_take(input int flow, input int link, input int walk_link,
                                            input int walk_flow, input int between_steps,
                                            input longint now);
  import "DPI-C" function void tb_walk_judge(input int flow, input int link, input int walk_link,
                                             input int stale, input int running,
                                             input int applied, input longint now);
  import "DPI-C" function void tb_walk_edge(input int link, input int start, input longint now);
  import "DPI-C" function void tb_slots_reset(input longint now);
  import "DPI-C" function void tb_io_reset_rises(input longint now);
  import "DPI-C" function void tb_io_reset_placed(input int count, input longint now);
  import "DPI-C" function void tb_fail(input string what, input longint now);
  import "DPI-C" function int tb_sram_random_parity();

  logic        osc;
  logic        reset_n;
  logic [2:0]  rxc, rx_ctl;
  logic [11:0] rxd;
  wire  [2:0]  txc, tx_ctl;
  wire  [11:0] txd;
  logic        sclk, cs_n;
  wire  [3:0]  qspi_io;
  wire         irq_n;

  wire         sram0_clk, sram0_we_n, sram0_ce_n, sram1_clk, sram1_we_n, sram1_ce_n;
  wire  [20:0] sram0_a, sram1_a;
  wire  [3:0]  sram0_bw_n, sram1_bw_n;
  // The DQ stand-in waits on the pad to model its return delay, while the
  // SRAM model samples the same net on clock edges.
  /* verilator lint_off SYNCASYNCNET */
  wire  [35:0] sram0_dq, sram1_dq;
  /* verilator lint_on SYNCASYNCNET */

  // A netlist has its SKU and flow count built in, and its DQ pins reach
  // the SRAM models through the board delay.
`ifdef GATE
  wire  [35:0] sram0_pin, sram1_pin, sram0_oe_n, sram1_oe_n;

  `include "sram_enables.svh"

  sram_board u_board0 (.oe_n(sram0_oe_n), .pin(sram0_pin), .dq(sram0_dq));
  sram_board u_board1 (.oe_n(sram1_oe_n), .pin(sram1_pin), .dq(sram1_dq));

  tlsr_top u_dut (
`else
  tlsr_top #(.SKU(SKU), .FLOWS(FLOWS)) u_dut (
`endif
    .OSC_25M      (osc),
    .RESET_N      (reset_n),
    .RGMII_RXC    (rxc),
    .RGMII_RX_CTL (rx_ctl),
    .RGMII_RXD    (rxd),
    .RGMII_TXC    (txc),
    .RGMII_TX_CTL (tx_ctl),
    .RGMII_TXD    (txd),
    .QSPI_SCLK    (sclk),
    .QSPI_CS_N    (cs_n),
    .QSPI_IO      (qspi_io),
    .IRQ_N        (irq_n),
    .SRAM0_CLK    (sram0_clk),
    .SRAM0_A      (sram0_a),
`ifdef GATE
    .SRAM0_DQ     (sram0_pin),
`else
    .SRAM0_DQ     (sram0_dq),
`endif
    .SRAM0_WE_N   (sram0_we_n),
    .SRAM0_BW_N   (sram0_bw_n),
    .SRAM0_CE_N   (sram0_ce_n),
    .SRAM1_CLK    (sram1_clk),
    .SRAM1_A      (sram1_a),
`ifdef GATE
    .SRAM1_DQ     (sram1_pin),
`else
    .SRAM1_DQ     (sram1_dq),
`endif
    .SRAM1_WE_N   (sram1_we_n),
    .SRAM1_BW_N   (sram1_bw_n),
    .SRAM1_CE_N   (sram1_ce_n)
  );

  sram_nobl #(.NAME("sram0")) u_sram0 (
    .clk(sram0_clk), .ce_n(sram0_ce_n), .we_n(sram0_we_n), .bw_n(sram0_bw_n),
    .a(sram0_a), .dq(sram0_dq));

  sram_nobl #(.NAME("sram1"), .INDEX(1)) u_sram1 (
    .clk(sram1_clk), .ce_n(sram1_ce_n), .we_n(sram1_we_n), .bw_n(sram1_bw_n),
    .a(sram1_a), .dq(sram1_dq));

  // oscillator and pin reset
  initial begin
    osc = 0;
    forever #20000 osc = ~osc;
  end

  initial begin
    reset_n = 0;
    tb_init(SKU, FLOWS);
    #1000000 reset_n = 1;
  end

  // The models fill their memories at time 0, so a suite's own power-up
  // contents go in a step later.
  initial begin
    #1;
    if (tb_sram_random_parity() != 0) begin
      u_sram0.power_up(1);
      u_sram1.power_up(1);
    end
  end

  // Processor side of each link. Data changes a quarter period before each
  // RXC edge, as a transmitter with internal delay sends it.
  for (genvar l = 0; l < 3; l++) begin : g_link
    logic [3:0] nibble = 0;
    logic ctl = 0, clock = 0;
    logic [3:0] tx_low;
    logic tx_dv;

    assign rxd[4*l +: 4] = nibble;
    assign rx_ctl[l] = ctl;
    assign rxc[l] = clock;

    initial begin
      int period;
      byte unsigned data;
      bit dv, er;
      forever begin
        period = tb_link_drive(l, $time, data, dv, er);
        if (period == 0) begin
          clock = 0;
          #1000;
        end else begin
          nibble = data[3:0];
          ctl = dv;
          #(period / 4) clock = 1;
          #(period / 4);
          nibble = data[7:4];
          ctl = dv ^ er;
          #(period / 4) clock = 0;
          #(period - 3 * (period / 4));
        end
      end
    end

    always @(posedge txc[l]) begin
      tx_low <= txd[4*l +: 4];
      tx_dv <= tx_ctl[l];
    end

    always @(negedge txc[l])
      tb_link_sample(l, $time, {txd[4*l +: 4], tx_low}, tx_dv, tx_dv ^ tx_ctl[l]);
  end

  qspi_master u_qspi (.sclk(sclk), .cs_n(cs_n), .io(qspi_io));

  // reset ends and IRQ_N, for the suites
  always @(negedge u_dut.core_rst) tb_reset_ended(0, $time);
  always @(negedge u_dut.io_rst) tb_reset_ended(1, $time);
  for (genvar l = 0; l < 3; l++) begin : g_rx_reset
    always @(negedge u_dut.rx_rst[l]) tb_reset_ended(2 + l, $time);
  end
  always @(irq_n) tb_irq({31'd0, irq_n}, $time);

  logic measuring = 0;

  // The probes below read buses of tlsr_top that synthesis merges or renames,
  // so a netlist run has no seal times, job checks or ring figures.
`ifndef GATE
  // Writes into the egress rings time each seal, for the flush bound. A
  // write of an old epoch is dropped by the link, so it is left out here.
  always @(posedge u_dut.core_clk)
    for (int l = 0; l < 3; l++)
      if (u_dut.ring_valid[l] && u_dut.ring_ready[l][0] && u_dut.ring_wr[l].epoch == u_dut.link_epoch[l])
        tb_ring_write(l, int'(u_dut.ring_wr[l].addr), int'(u_dut.ring_wr[l].be), $time);

  // Jobs, results and link epochs, for the stale-job and key preparation
  // checks
  always @(posedge u_dut.core_clk) begin
    for (int e = 0; e < 5; e++)
      if (u_dut.job_valid[e] && u_dut.job_ready[e])
        tb_job(e, int'(u_dut.job[e].flow), int'(u_dut.job[e].link), int'(u_dut.job[e].prep),
               int'(u_dut.job[e].epoch),
               u_dut.job[e].link < 3 ? int'(u_dut.link_epoch[u_dut.job[e].link]) : -1,
               int'(u_dut.job[e].length), $time);
    if (|u_dut.res_valid) begin
      tb_results($countones(u_dut.res_valid), $time);
      for (int e = 0; e < 5; e++)
        if (u_dut.res_valid[e])
          tb_result(e, int'(u_dut.res[e].flow), int'(u_dut.res[e].prep), int'(u_dut.res[e].epoch),
                    $time);
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_epoch
    always @(u_dut.link_epoch[l]) tb_epoch(l, int'(u_dut.link_epoch[l]), $time);
    always @(u_dut.link_down[l]) tb_link_down(l, int'(u_dut.link_down[l]), $time);
  end

  // lowest free egress ring space while traffic runs
  int ring_low [3];

  initial
    for (int l = 0; l < 3; l++) ring_low[l] = 32768;

  always @(posedge u_dut.core_clk)
    if (measuring)
      for (int l = 0; l < 3; l++)
        if (int'(u_dut.eg_free[l]) < ring_low[l]) ring_low[l] <= int'(u_dut.eg_free[l]);

  // Work conservation. Eligible records are read from the scheduler through
  // hierarchical references, the only ones below tlsr_top's own nets. A
  // release walk goes ahead of every dispatch, so each rise of flows_down
  // and every reset pause the check for two walks' worth of cycles. A core
  // or io reset also takes every link down within it, and the links' walks
  // follow one another, so it adds two walks' worth for each of them.
  int idle_bound = 128;
  logic stall_request = 0, stalled = 0;
  int flow_class [FLOWS];
  int chunk_bound [FLOWS];
  int flow_link [FLOWS];
  int idle_full [2], idle_due [6], idle_worst [5], pause;
  int due_flow_last [6];
  logic [2:0] down_last;
  longint busy_cycles [5], window_cycles;
  int outstanding [5];
  logic in_window = 0;

  initial begin
    void'($value$plusargs("idle_bound=%d", idle_bound));
    for (int f = 0; f < FLOWS; f++) begin
      flow_class[f] = -1;
      chunk_bound[f] = 4122;
      flow_link[f] = f % 3;
    end
    for (int i = 0; i < 5; i++) idle_worst[i] = 0;
    forever begin
      #1000000;
      for (int f = 0; f < FLOWS; f++) begin
        flow_class[f] = tb_flow_class(f);
        chunk_bound[f] = tb_chunk_bound(f);
        flow_link[f] = tb_flow_link(f);
      end
    end
  end

  always @(posedge u_dut.core_clk) begin
    logic [1:0] ready, took, full_hit;
    int full_flow [2];
    full_flow[0] = -1;
    full_flow[1] = -1;
    ready = '0;
    took = '0;
    full_hit = '0;
    for (int e = 0; e < 5; e++) begin
      int c;
      c = u_dut.slot_class[e] == tlsr_pkg::CLASS_CHACHA ? 1 : 0;
      if (u_dut.job_ready[e]) ready[c] = 1'b1;
      if (u_dut.job_valid[e] && u_dut.job_ready[e]) took[c] = 1'b1;
    end
    for (int f = 0; f < FLOWS; f++)
      if (u_dut.u_flow_ctrl.u_sched.full[f] && flow_class[f] >= 0 &&
          int'(u_dut.eg_free[flow_link[f]]) >= chunk_bound[f]) begin
        full_hit[flow_class[f]] = 1'b1;
        full_flow[flow_class[f]] = f;
      end

    down_last <= u_dut.flows_down;
    if (u_dut.core_rst || u_dut.io_rst)
      pause = 2 * FLOWS * (1 + $countones(u_dut.flows_down)) + idle_bound;
    else if ((u_dut.flows_down & ~down_last) != 0)
      pause = pause + 2 * FLOWS;
    else if (stalled)
      pause = 2 * FLOWS;
    else if (pause > 0)
      pause = pause - 1;

    for (int c = 0; c < 2; c++) begin
      if (pause == 0 && ready[c] && !took[c] && full_hit[c]) idle_full[c]++;
      else idle_full[c] = 0;
      if (idle_full[c] > idle_worst[c]) idle_worst[c] = idle_full[c];
      if (idle_full[c] == idle_bound + 1) tb_idle(0, c, full_flow[c], idle_full[c], $time);
    end

    // A due head that cannot be cut is popped by its first dispatch, so
    // only a head that stays the same counts. Each link has two due orders.
    for (int o = 0; o < 6; o++) begin
      int flow, c, l;
      l = o / 2;
      flow = int'(u_dut.u_flow_ctrl.u_sched.head[o][tlsr_pkg::FLOW_W + ctrl_pkg::TIME_W - 1 -:
                                                      tlsr_pkg::FLOW_W]);
      c = flow < FLOWS ? flow_class[flow] : -1;
      if (pause == 0 && u_dut.u_flow_ctrl.u_sched.head_due[o] && c >= 0 && ready[c] &&
          !took[c] && int'(u_dut.eg_free[l]) >= chunk_bound[flow] && flow == due_flow_last[o])
        idle_due[o]++;
      else
        idle_due[o] = 0;
      due_flow_last[o] = flow;
      if (idle_due[o] > idle_worst[2 + l]) idle_worst[2 + l] = idle_due[o];
      if (idle_due[o] == idle_bound + 1) tb_idle(1, l, flow, idle_due[o], $time);
    end

    // busy share of each engine: a job taken and its result not yet back
    for (int e = 0; e < 5; e++) begin
      if (u_dut.slot_rst[e])
        outstanding[e] = 0;
      else
        outstanding[e] = outstanding[e] + int'(u_dut.job_valid[e] && u_dut.job_ready[e])
                         - int'(u_dut.res_valid[e]);
      if (in_window && outstanding[e] > 0) busy_cycles[e]++;
    end
    if (in_window) window_cycles++;
  end

  // dispatch broken on purpose
  initial begin
    int at_us;
    if ($value$plusargs("break_dispatch_us=%d", at_us)) begin
      #(longint'(at_us) * 1000000);
      force u_dut.u_flow_ctrl.disp_ready = 1'b0;
      #5000000;
      release u_dut.u_flow_ctrl.disp_ready;
    end
  end

  // Key preparations in the slots: taken at the boundary and not yet back.
  // Those still out when xrst_core falls were lost in the reset. The key
  // unit must never end its wait for a prep result while one is out.
  int preps_in_slots;
  logic [3:0] key_state_last = '0;
  logic key_waits = 0;

  always @(posedge u_dut.core_clk) begin
    for (int e = 0; e < 5; e++) begin
      if (u_dut.job_valid[e] && u_dut.job_ready[e] && u_dut.job[e].prep) preps_in_slots++;
      if (u_dut.res_valid[e] && u_dut.res[e].prep && preps_in_slots > 0) preps_in_slots--;
    end
    if (4'(u_dut.u_flow_ctrl.u_key.state) != key_state_last) begin
      string name;
      name = u_dut.u_flow_ctrl.u_key.state.name();
      if (key_waits && name != "K_PREP" && preps_in_slots != 0)
        tb_fail($sformatf("the key unit ended its wait for flow %0d with %0d prep job(s) in the slots",
                          u_dut.u_flow_ctrl.u_key.flow, preps_in_slots), $time);
      key_waits = name == "K_PREP_WAIT";
      key_state_last = 4'(u_dut.u_flow_ctrl.u_key.state);
    end
  end

  // Every result must carry the arrival of its own job. Jobs still in a
  // slot when xrst_core falls were lost in the reset and expect nothing.
  for (genvar e = 0; e < 5; e++) begin : g_arrival
    logic [ctrl_pkg::TIME_W-1:0] expected [$];

    always @(posedge u_dut.core_clk) begin
      if (u_dut.job_valid[e] && u_dut.job_ready[e])
        expected.push_back(u_dut.u_flow_ctrl.job_arrival);
      if (u_dut.u_flow_ctrl.res_in_valid[e]) begin
        if (expected.size() == 0)
          tb_fail($sformatf("slot %0d: a result with no job", e), $time);
        else if (expected.pop_front() != u_dut.u_flow_ctrl.g_result[e].entry.arrival)
          tb_fail($sformatf("slot %0d: a result of flow %0d carries the arrival of another job", e,
                            u_dut.u_flow_ctrl.g_result[e].entry.flow), $time);
      end
    end

    always @(negedge u_dut.xrst_core) expected.delete();
  end

  always @(negedge u_dut.xrst_core) begin
    if (preps_in_slots != 0)
      $display("%0t: %0d prep job(s) lost in the reset", $time, preps_in_slots);
    preps_in_slots = 0;
    tb_slots_reset($time);
  end

  // io_clk resets that cut key preparations. A forced 1 us request, as
  // RESET_CTRL bit 1 gives after its stretch, rises 1 ns after a core_clk
  // edge. +io_reset_at_prep=N raises one D cycles after a slot takes the
  // Nth prep job (+io_reset_delay=D). Suite reset_io_prep cuts six preps,
  // each the first one taken after the last reset has ended: 1, 10 and 40
  // cycles after the take, in the cycle the slot finishes H (its result is
  // dropped at the boundary), in the cycle the result leaves the slot (it
  // passes and waits in its queue), and in that cycle again with every
  // result queue held until the key unit's next prep is taken. A seventh
  // comes in the cycle after stage 5 sends a prep job, which then waits in
  // the key unit over the reset. An eighth cuts a record job of 256 bytes
  // or more once the traffic runs.
  logic [4:0] prep_done_now, prep_out_now;

  for (genvar e = 0; e < 5; e++) begin : g_prep_probe
    assign prep_done_now[e] = u_dut.g_slot[e].u_slot.prep_done;
    assign prep_out_now[e] = u_dut.slot_res_valid[e] && u_dut.slot_res[e].prep;
  end

  int prep_slot, prep_flow, prep_count;
  logic prep_passed, prep_watch = 0;
  logic record_taken;
  bit prep_trace;

  initial prep_trace = $test$plusargs("io_reset_at_prep") || $test$plusargs("suite=reset_io_prep");

  always_comb begin
    record_taken = 0;
    for (int e = 0; e < 5; e++)
      if (u_dut.job_valid[e] && u_dut.job_ready[e] && !u_dut.job[e].prep && u_dut.job[e].length >= 256)
        record_taken = 1;
  end

  always @(posedge u_dut.core_clk)
    for (int e = 0; e < 5; e++) begin
      if (u_dut.job_valid[e] && u_dut.job_ready[e] && u_dut.job[e].prep) begin
        prep_count++;
        prep_slot = e;
        prep_flow = int'(u_dut.job[e].flow);
        if (prep_trace)
          $display("%0t: slot %0d takes prep %0d of flow %0d", $time, e, prep_count, prep_flow);
      end
      if (u_dut.res_valid[e] && u_dut.res[e].prep) begin
        if (prep_watch && e == prep_slot) prep_passed = 1;
        if (prep_trace)
          $display("%0t: slot %0d returns a prep result of flow %0d", $time, e, u_dut.res[e].flow);
      end
    end

  // prep results as stage 5 takes or drops them
  always @(posedge u_dut.core_clk) begin
    string verdict;
    if (u_dut.u_flow_ctrl.st_valid[5] && u_dut.u_flow_ctrl.st_req[5].kind == ctrl_pkg::REQ_RESULT &&
        u_dut.u_flow_ctrl.st_req[5].flag && prep_trace) begin
      verdict = u_dut.u_flow_ctrl.e_key_clear ? "writes H" : "is dropped";
      $display("%0t: prep result of flow %0d with tag %0d %s", $time, u_dut.u_flow_ctrl.st_req[5].flow,
               u_dut.u_flow_ctrl.st_req[5].tag, verdict);
    end
  end

  always @(negedge u_dut.u_flow_ctrl.release_busy)
    if (prep_trace) $display("%0t: release walk of link %0d done", $time, u_dut.u_flow_ctrl.release_link);

  task automatic io_reset_request();
    #1000;
    $display("%0t: io_clk reset request rises", $time);
    tb_io_reset_rises($time);
    force u_dut.u_clock_reset.soft_active = 5'b00010;
    #1000000;
    release u_dut.u_clock_reset.soft_active;
    @(posedge u_dut.core_clk iff !u_dut.xrst_core);
    $display("%0t: xrst_core low again", $time);
  endtask

  task automatic next_prep();
    int seen;
    seen = prep_count;
    @(posedge u_dut.core_clk iff prep_count != seen);
    prep_passed = 0;
    prep_watch = 1;
  endtask

  // waits for a probe of the slot in the cycle after an edge
  task automatic wait_probe(input logic out);
    forever begin
      @(posedge u_dut.core_clk);
      #1000;
      if (out ? prep_out_now[prep_slot] : prep_done_now[prep_slot]) break;
    end
  endtask

  initial begin
    int at_prep, delay;
    delay = 0;
    void'($value$plusargs("io_reset_delay=%d", delay));
    if ($value$plusargs("io_reset_at_prep=%d", at_prep)) begin
      wait (prep_count >= at_prep);
      repeat (delay) @(posedge u_dut.core_clk);
      io_reset_request();
    end
  end

  initial begin
    string suite;
    if ($value$plusargs("suite=%s", suite) && suite == "reset_io_prep") begin
      for (int cut = 0; cut < 6; cut++) begin
        int flow, seen;
        string outcome;
        next_prep();
        flow = prep_flow;
        case (cut)
          0: repeat (1) @(posedge u_dut.core_clk);
          1: repeat (10) @(posedge u_dut.core_clk);
          2: repeat (40) @(posedge u_dut.core_clk);
          3: wait_probe(0);
          default: wait_probe(1);
        endcase
        // The hold starts with the reset, before the result reaches its
        // queue, and ends once the key unit's next prep is taken.
        if (cut == 5) begin
          seen = prep_count;
          fork
            begin
              // the registered pick follows the valid bits, so both are held
              force u_dut.u_flow_ctrl.rq_valid = '0;
              force u_dut.u_flow_ctrl.res_pick = '0;
              fork
                wait (prep_count != seen);
                #5000000;
              join_any
              disable fork;
              @(posedge u_dut.core_clk);
              #1000;
              release u_dut.u_flow_ctrl.rq_valid;
              release u_dut.u_flow_ctrl.res_pick;
              if (prep_count == seen)
                tb_fail("reset_io_prep: no second prep was taken while the first result was held", $time);
              else
                $display("%0t: result queues released, the prep of flow %0d asked again", $time, flow);
            end
          join_none
        end
        io_reset_request();
        prep_watch = 0;
        outcome = prep_passed ? "passed the boundary" : "lost";
        $display("%0t: reset_io_prep cut %0d: prep of flow %0d in slot %0d, result %s", $time, cut,
                 flow, prep_slot, outcome);
        if (cut == 3 && prep_passed)
          tb_fail("reset_io_prep: the result cut in the slot passed the boundary", $time);
        if (cut >= 4 && !prep_passed)
          tb_fail("reset_io_prep: the result leaving the slot did not pass the boundary", $time);
        tb_io_reset_placed(cut + 1, $time);
      end

      // A prep held in the key unit over the reset is taken after it and
      // must not be asked for again. It is the first prep of an install, so
      // the retry of the last cut has ended first.
      begin
        int flow, seen;
        string next;
        do @(posedge u_dut.core_clk); while (u_dut.u_flow_ctrl.u_key.state.name() != "K_IDLE");
        @(posedge u_dut.core_clk iff u_dut.u_flow_ctrl.jh6_valid && u_dut.u_flow_ctrl.jh6_prep);
        flow = int'(u_dut.u_flow_ctrl.jh6_flow);
        seen = prep_count;
        io_reset_request();
        $display("%0t: reset_io_prep cut 6: prep of flow %0d held in the key unit, %0d taken before the reset",
                 $time, flow, prep_count - seen);
        if (prep_count != seen)
          tb_fail("reset_io_prep: the prep was taken before the reset could hold it", $time);
        do @(posedge u_dut.core_clk); while (u_dut.u_flow_ctrl.u_key.state.name() == "K_PREP_WAIT" ||
                                              u_dut.u_flow_ctrl.u_key.state.name() == "K_PREP_ACK");
        next = u_dut.u_flow_ctrl.u_key.state.name();
        if (next == "K_PREP")
          tb_fail("reset_io_prep: the key unit asked again for a prep held over the reset", $time);
        else if (prep_count != seen + 1)
          tb_fail($sformatf("reset_io_prep: %0d prep jobs taken for the held prep", prep_count - seen), $time);
        else
          $display("%0t: held prep of flow %0d taken once, the key unit goes to %s", $time, flow, next);
      end
      tb_io_reset_placed(7, $time);

      // a record job in a slot, cut 10 cycles after its take
      @(posedge u_dut.core_clk iff record_taken);
      repeat (10) @(posedge u_dut.core_clk);
      begin
        int held;
        held = 0;
        for (int e = 0; e < 5; e++) held += outstanding[e];
        io_reset_request();
        $display("%0t: reset_io_prep cut 7: %0d record job(s) in the slots", $time, held);
        if (held == 0) tb_fail("reset_io_prep: no record job was in a slot at the reset", $time);
      end
      tb_io_reset_placed(8, $time);
    end
  end

  // Deepest result queues, their sum, and results that met a full queue.
  // +result_depth=N judges the queues as if they held N entries, only to
  // see the check fail.
  int queue_deepest [5], queue_full_meets [5], total_deepest;
  int result_depth;

  initial begin
    result_depth = $size(u_dut.u_flow_ctrl.g_result[0].queue);
    void'($value$plusargs("result_depth=%d", result_depth));
  end

  always @(posedge u_dut.core_clk) begin
    int total;
    total = int'(u_dut.u_flow_ctrl.g_result[0].queue_count) +
            int'(u_dut.u_flow_ctrl.g_result[1].queue_count) +
            int'(u_dut.u_flow_ctrl.g_result[2].queue_count) +
            int'(u_dut.u_flow_ctrl.g_result[3].queue_count) +
            int'(u_dut.u_flow_ctrl.g_result[4].queue_count);
    if (total > total_deepest) begin
      total_deepest = total;
      tb_result_queue(5, total_deepest, 0, 0);
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_queue
    always @(posedge u_dut.core_clk) begin
      int count;
      logic meets;
      // a result that arrives as the head leaves is not lost
      count = int'(u_dut.u_flow_ctrl.g_result[e].queue_count);
      meets = u_dut.u_flow_ctrl.res_in_valid[e] && !u_dut.u_flow_ctrl.rq_take[e] &&
              count >= result_depth;
      if (count > queue_deepest[e] || meets) begin
        if (count > queue_deepest[e]) queue_deepest[e] = count;
        if (meets) queue_full_meets[e]++;
        tb_result_queue(e, queue_deepest[e], result_depth, queue_full_meets[e]);
      end
    end
  end

  // Pipeline stall on request. The holding queue is forced to show no room,
  // so no request of any source enters the flow-state pipeline while the
  // engines finish the jobs they hold and their results queue up.
  int stall_held [5], stall_deepest [5];

  initial begin
    int cycles;
    forever begin
      wait (stall_request);
      cycles = tb_stall_cycles();
      @(posedge u_dut.core_clk);
      force u_dut.u_flow_ctrl.hold_room = 1'b0;
      for (int e = 0; e < 5; e++) begin
        stall_held[e] = outstanding[e];
        stall_deepest[e] = 0;
      end
      stalled = 1;
      tb_stall(1, $time);
      repeat (cycles) @(posedge u_dut.core_clk);
      release u_dut.u_flow_ctrl.hold_room;
      stalled = 0;
      for (int e = 0; e < 5; e++) tb_stall_engine(e, stall_held[e], stall_deepest[e]);
      tb_stall(0, $time);
      stall_request = 0;
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_stall_queue
    always @(posedge u_dut.core_clk)
      if (stalled && int'(u_dut.u_flow_ctrl.g_result[e].queue_count) > stall_deepest[e])
        stall_deepest[e] = int'(u_dut.u_flow_ctrl.g_result[e].queue_count);
  end

  // Results taken during a link release walk, and stage 5's verdict on each
  // record result. The epoch is compared with link_epoch as it stood when
  // the result was in stage 3, where the pipeline makes its own compare,
  // and the row counts as running when it shows the flow running on the
  // result's link, whatever its epoch.
  logic walk_select_last = 0, walk_busy_last = 0;
  logic judge_valid = 0, judge_stale, judge_walk, stale3;
  int judge_flow, judge_link, judge_walk_link, walk_link_last = 0;

  always @(posedge u_dut.core_clk) begin
    ctrl_pkg::req_t offer, stage3, stage4;
    logic walk_busy;
    int walk_link;
    offer = u_dut.u_flow_ctrl.res_offer;
    stage3 = u_dut.u_flow_ctrl.st_req[3];
    stage4 = u_dut.u_flow_ctrl.st_req[4];

    // start and end of each link's walk, also when the next follows at once
    walk_busy = u_dut.u_flow_ctrl.release_busy;
    walk_link = int'(u_dut.u_flow_ctrl.release_link);
    if (walk_busy_last && (!walk_busy || walk_link != walk_link_last))
      tb_walk_edge(walk_link_last, 0, $time);
    if (walk_busy && (!walk_busy_last || walk_link != walk_link_last))
      tb_walk_edge(walk_link, 1, $time);
    walk_busy_last <= walk_busy;
    walk_link_last <= walk_link;

    if (u_dut.u_flow_ctrl.select[1] && u_dut.u_flow_ctrl.release_busy && !offer.flag)
      tb_walk_take(int'(offer.flow), int'(offer.link), int'(u_dut.u_flow_ctrl.release_link),
                   int'(u_dut.u_flow_ctrl.walk_flow), int'(walk_select_last), $time);
    walk_select_last <= u_dut.u_flow_ctrl.select[0];

    if (judge_valid && judge_walk)
      tb_walk_judge(judge_flow, judge_link, judge_walk_link, int'(judge_stale),
                    int'(u_dut.u_flow_ctrl.row5.state == ctrl_pkg::FLOW_RUNNING &&
                         u_dut.u_flow_ctrl.row5.link == u_dut.u_flow_ctrl.st_req[5].link),
                    int'(u_dut.u_flow_ctrl.e_result), $time);
    judge_valid <= u_dut.u_flow_ctrl.st_valid[4] && stage4.kind == ctrl_pkg::REQ_RESULT && !stage4.flag;
    stale3 <= stage3.link > 2 || stage3.tag != u_dut.link_epoch[stage3.link];
    judge_stale <= stale3;
    judge_walk <= u_dut.u_flow_ctrl.release_busy;
    judge_flow <= int'(stage4.flow);
    judge_link <= int'(stage4.link);
    judge_walk_link <= int'(u_dut.u_flow_ctrl.release_link);
  end
`endif

  initial begin
    int result;
    forever begin
      #100000;
      result = tb_poll($time);
      measuring = (result & 4) != 0;
`ifndef GATE
      in_window = (result & 8) != 0;
      if ((result & 16) != 0) stall_request = 1;
`endif
      if ((result & 3) != 0) begin
`ifndef GATE
        for (int l = 0; l < 3; l++) tb_ring_low(l, ring_low[l]);
        for (int e = 0; e < 5; e++) tb_engine_busy(e, busy_cycles[e], window_cycles);
        for (int i = 0; i < 5; i++) tb_idle_worst(i, idle_worst[i]);
`endif
        u_sram0.report();
        u_sram1.report();
        if ((result & 3) == 2) $fatal(1, "testbench: FAIL");
        $finish;
      end
    end
  end

endmodule
