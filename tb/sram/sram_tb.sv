// sram_unit testbench: real clocks, both SRAM models, random port traffic
`timescale 1ps / 1ps

// The bench updates its scoreboard in order within each clock edge and
// gives its drivers initial values, so these style warnings do not apply.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off INITIALDLY */

module sram_tb
  import tlsr_pkg::*;
;

  localparam int READ_PORTS = ENGINES;
  localparam int RSP_PORTS  = ENGINES + 1;           // five slot readers and the key port
  localparam int KEY        = ENGINES;
  localparam logic [DW_ADDR_W-1:0] PARITY_BASE = 21'h1F_FF00;   // kept out of random traffic
  localparam real CORE_NS   = 6.4;

  // clocks and resets
  logic osc = 1'b0;
  logic core_clk, io_clk, sram_cap_clk, locked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic io_clk_90;                  // RGMII transmit clock, not used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic core_req = 1'b1, io_req = 1'b1;
  logic core_rst, io_rst, cap_rst, xrst_core, xrst_io, xrst_core_dut;

  always #20000 osc = ~osc;

  pll_main u_pll (
    .clk_25m      (osc),
    .core_clk     (core_clk),
    .io_clk       (io_clk),
    .io_clk_90    (io_clk_90),
    .sram_cap_clk (sram_cap_clk),
    .locked       (locked)
  );

  // Each domain's reset is asserted at once and released in step with its
  // clock, from the same requests as in clock_reset.
  reset_sync u_core_rst (.clk(core_clk),     .rst_in(core_req),           .rst_out(core_rst));
  reset_sync u_io_rst   (.clk(io_clk),       .rst_in(io_req),             .rst_out(io_rst));
  reset_sync u_cap_rst  (.clk(sram_cap_clk), .rst_in(io_req),             .rst_out(cap_rst));
  reset_sync u_xrst_c   (.clk(core_clk),     .rst_in(core_req || io_req), .rst_out(xrst_core));
  reset_sync u_xrst_i   (.clk(io_clk),       .rst_in(core_req || io_req), .rst_out(xrst_io));

  // The reset planted fault hides the core-side reset from the unit.
  logic hide_reset = 1'b0;
  assign xrst_core_dut = xrst_core && !hide_reset;

  // unit under test and SRAMs
  logic      [LINKS-1:0]                span_valid = '0, span_ready;
  sram_req_t [LINKS-1:0]                span = '0;
  logic      [ENGINES-1:0]              rd_valid = '0, rd_ready, rd_rsp_valid;
  logic      [ENGINES-1:0][DW_ADDR_W-1:0] rd_addr = '0;
  logic      [ENGINES-1:0][7:0]         rd_be = '0;
  logic      [ENGINES-1:0][63:0]        rd_rsp_data;
  logic                                 key_valid = 1'b0, key_ready, key_rsp_valid, parity_error;
  sram_req_t                            key_req = '0;
  logic      [63:0]                     key_rsp_data;

  logic        sram0_clk, sram0_we_n, sram0_ce_n, sram1_clk, sram1_we_n, sram1_ce_n;
  logic [20:0] sram0_a, sram1_a;
  logic [3:0]  sram0_bw_n, sram1_bw_n;
  // The DQ nets feed the SRAM models' clocked sampling and the pin models'
  // delay lines alike, which is how the board behaves.
  /* verilator lint_off SYNCASYNCNET */
  wire  [35:0] sram0_dq, sram1_dq;
  /* verilator lint_on SYNCASYNCNET */

  sram_unit u_sram (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .io_clk       (io_clk),
    .io_rst       (io_rst),
    .cap_clk      (sram_cap_clk),
    .cap_rst      (cap_rst),
    .xrst_core    (xrst_core_dut),
    .xrst_io      (xrst_io),
    .span_valid   (span_valid),
    .span_ready   (span_ready),
    .span         (span),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rd_be        (rd_be),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_req      (key_req),
    .key_rsp_valid(key_rsp_valid),
    .key_rsp_data (key_rsp_data),
    .parity_error (parity_error),
    .SRAM0_CLK    (sram0_clk),
    .SRAM0_A      (sram0_a),
    .SRAM0_DQ     (sram0_dq),
    .SRAM0_WE_N   (sram0_we_n),
    .SRAM0_BW_N   (sram0_bw_n),
    .SRAM0_CE_N   (sram0_ce_n),
    .SRAM1_CLK    (sram1_clk),
    .SRAM1_A      (sram1_a),
    .SRAM1_DQ     (sram1_dq),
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

  // checks, each with its own error count
  localparam int C_DATA = 0, C_ORDER = 1, C_UNASKED = 2, C_PARITY = 3, C_RESET = 4, C_RATE = 5,
                 C_DRAIN = 6, C_BUS = 7, C_COUNT = 8;

  string check_name [C_COUNT] = '{"read data", "response order", "no unasked response",
                                   "parity", "no transfer in reset", "sustained rate",
                                   "every read answered", "no DQ contention"};
  int unsigned errors [C_COUNT];
  int unsigned checked [C_COUNT];

  // Check and port numbers are small ints, so their upper bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void fail(int check, string text);
    errors[check]++;
    if (errors[check] <= 10) $display("ERROR %0t ps: %s: %s", $time, check_name[check], text);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // reference memory
  // known marks lanes written through the unit; other lanes still hold the
  // model's power-up contents. unsure marks lanes whose last write may have
  // been lost in a reset.
  logic [63:0] mem [int unsigned];
  logic [7:0]  known [int unsigned];
  logic [7:0]  unsure [int unsigned];

  function automatic logic [63:0] model_word(input logic [DW_ADDR_W-1:0] addr);
    logic [31:0] left, right;
    left  = u_sram0.mem[addr][31:0];
    right = u_sram1.mem[addr][31:0];
    return {right, left};
  endfunction

  typedef struct {
    logic [DW_ADDR_W-1:0] addr;
    logic [63:0]          data;
    logic [7:0]           mask;
    logic [7:0]           cut;            // lanes whose last write met a reset
    bit                   bad_parity;
    longint unsigned      taken;          // core_clk cycle the read was taken
  } expect_t;

  // Reads outstanding per port, oldest at head. Fixed rings rather than an
  // array of queues, which this Verilator version does not keep apart.
  localparam int DEPTH = 256;
  expect_t pending [RSP_PORTS][DEPTH];
  int unsigned head [RSP_PORTS], count [RSP_PORTS];
  longint unsigned latency_min = '1, latency_max = 0;

  function automatic void push(input int port, input expect_t e);
    if (count[port] == DEPTH) $fatal(1, "port %0d: more than %0d reads outstanding", port, DEPTH);
    pending[port][(head[port] + count[port]) % DEPTH] = e;
    count[port]++;
  endfunction

  // Port numbers are small ints as well.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic expect_t pop(input int port);
    expect_t e;
    e = pending[port][head[port]];
    head[port] = (head[port] + 1) % DEPTH;
    count[port]--;
    return e;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A span request is a write whatever its write bit says.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void accept_write(input sram_req_t req);
    int unsigned a = int'(req.addr);
    if (!mem.exists(a)) begin
      mem[a] = '0;
      known[a] = '0;
      unsure[a] = '0;
    end
    for (int i = 0; i < 8; i++)
      if (req.be[i]) begin
        mem[a][8*i +: 8] = req.data[8*i +: 8];
        known[a][i] = 1'b1;
        unsure[a][i] = 1'b0;
      end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic expect_t accept_read(input logic [DW_ADDR_W-1:0] addr, input logic [7:0] be);
    expect_t e;
    int unsigned a = int'(addr);
    logic [63:0] model;
    model = model_word(addr);
    e.addr = addr;
    e.mask = be;
    e.cut = '0;
    e.bad_parity = addr == flipped_addr && (flipped_lanes & be) != 0;
    e.taken = cycle;
    for (int i = 0; i < 8; i++) begin
      if (mem.exists(a) && known[a][i]) e.data[8*i +: 8] = mem[a][8*i +: 8];
      else                              e.data[8*i +: 8] = model[8*i +: 8];
      if (mem.exists(a) && unsure[a][i]) begin
        e.mask[i] = 1'b0;
        e.cut[i] = be[i];
      end
    end
    return e;
  endfunction

  // Writes accepted shortly before a reset may be lost with the request
  // queue, so their lanes are not checked until written again.
  typedef struct {
    longint unsigned      cycle;
    logic [DW_ADDR_W-1:0] addr;
    logic [7:0]           be;
  } recent_t;

  recent_t recent [$];

  // traffic
  // mode 0: no new requests; 1: random; 2: every port always busy
  int          mode = 0;
  int unsigned chance = 40;      // percent of cycles a free port raises a request
  int unsigned hot_share = 50;   // percent of addresses taken from the hot set
  logic [DW_ADDR_W-1:0] hot [32];
  int          parity_port = -1;
  logic [DW_ADDR_W-1:0] parity_addr;
  longint unsigned cycle = 0, accepted = 0, accepted_in_window = 0, accepted_at_release = 0;
  int          first_wait = -1;
  int unsigned parity_reads = 0;
  logic [DW_ADDR_W-1:0] flipped_addr = '0;   // word of the parity test and its flipped lanes
  logic [7:0]  flipped_lanes = '0;
  logic [7:0]  parity_be = 8'hFF;            // lanes the parity read enables
  bit          fault_unasked = 0, unasked_done = 0, fault_order = 0, order_done = 0;

  // directed requests: one_left requests on port one_port (the unit's port
  // numbers: spans, then slots, then the key area) at consecutive double
  // words from one_addr
  localparam int KEY_PORT = LINKS + ENGINES;
  int          one_port = -1;
  int unsigned one_left = 0, one_sent = 0;
  bit          one_write = 0;
  logic [DW_ADDR_W-1:0] one_addr = '0;
  bit          quiet = 0;        // no other traffic, so replayed reads are checked in full
  int unsigned taken_in_reset = 0;

  function automatic logic [DW_ADDR_W-1:0] random_addr();
    if ($urandom_range(99) < hot_share) return hot[$urandom_range(31)];
    return DW_ADDR_W'($urandom_range(int'(PARITY_BASE) - 1));
  endfunction

  function automatic logic [7:0] random_be();
    case ($urandom_range(3))
      0: return 8'hFF;
      1: return 8'($urandom_range(1, 255));
      2: return 8'h0F << (4 * $urandom_range(1));
      default: return 8'h01 << $urandom_range(7);
    endcase
  endfunction

  function automatic bit raise();
    return mode == 2 || (mode == 1 && $urandom_range(99) < chance);
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // transfers of the cycle that ends here
    for (int l = 0; l < LINKS; l++)
      if (span_valid[l] && span_ready[l]) begin
        if (xrst_core) begin
          fail(C_RESET, $sformatf("span port %0d took a write during reset", l));
          taken_in_reset++;
        end
        accept_write(span[l]);
        recent.push_back('{cycle, span[l].addr, span[l].be});
        accepted++;
      end
    for (int e = 0; e < ENGINES; e++)
      if (rd_valid[e] && rd_ready[e]) begin
        if (xrst_core) begin
          fail(C_RESET, $sformatf("read port %0d took a read during reset", e));
          taken_in_reset++;
        end
        if (fault_unasked && !unasked_done && accepted > 2000 && count[e] == 0) unasked_done = 1;
        else push(e, accept_read(rd_addr[e], rd_be[e]));
        accepted++;
      end
    if (key_valid && key_ready) begin
      if (xrst_core) begin
        fail(C_RESET, "key port took a request during reset");
        taken_in_reset++;
      end
      if (key_req.write) begin
        accept_write(key_req);
        recent.push_back('{cycle, key_req.addr, key_req.be});
      end else begin
        push(KEY, accept_read(key_req.addr, key_req.be));
      end
      accepted++;
    end
    if (xrst_core && (span_ready != 0 || rd_ready != 0 || key_ready))
      fail(C_RESET, $sformatf("ready high during reset: span %b, read %b, key %b",
                              span_ready, rd_ready, key_ready));
    while (recent.size() > 0 && recent[0].cycle + 64 < cycle) void'(recent.pop_front());

    // responses
    for (int p = 0; p < RSP_PORTS; p++) begin
      logic valid;
      logic [63:0] data;
      valid = p == KEY ? key_rsp_valid : rd_rsp_valid[p];
      data  = p == KEY ? key_rsp_data : rd_rsp_data[p];
      if (!valid) continue;
      if (count[p] == 0) begin
        fail(C_UNASKED, $sformatf("response on port %0d, which has no read outstanding", p));
        continue;
      end
      if (fault_order && !order_done && count[p] >= 2) begin
        expect_t swap;
        swap = pending[p][head[p]];
        pending[p][head[p]] = pending[p][(head[p] + 1) % DEPTH];
        pending[p][(head[p] + 1) % DEPTH] = swap;
        order_done = 1;
      end
      begin
        expect_t e;
        logic [63:0] lanes;
        e = pop(p);
        if (cycle - e.taken < latency_min) latency_min = cycle - e.taken;
        if (cycle - e.taken > latency_max) latency_max = cycle - e.taken;
        for (int i = 0; i < 8; i++) lanes[8*i +: 8] = {8{e.mask[i]}};
        checked[C_DATA]++;
        if (((data ^ e.data) & lanes) != 0) begin
          bit other;
          other = 0;
          for (int k = 0; k < int'(count[p]); k++)
            if (((data ^ pending[p][(head[p] + k) % DEPTH].data) & lanes) == 0) other = 1;
          if (other) fail(C_ORDER, $sformatf("port %0d: response for double word %06h matches a later read",
                                             p, e.addr));
          else fail(C_DATA, $sformatf("port %0d: double word %06h read %016h, expected %016h (lanes %02h)",
                                      p, e.addr, data, e.data, e.mask));
        end
        checked[C_PARITY]++;
        parity_reads += e.addr >= PARITY_BASE;
        if (parity_error != e.bad_parity)
          fail(C_PARITY, $sformatf("port %0d: double word %06h answered with parity_error %0d%s",
                                   p, e.addr, parity_error,
                                   e.cut == 0 ? "" : $sformatf(" (lanes %02h last written just before a reset)", e.cut)));
      end
    end
    if (parity_error && rd_rsp_valid == 0 && !key_rsp_valid)
      fail(C_PARITY, "parity_error without a response");

    // In a core-side reset, slot reads in flight are lost and recent writes
    // may be. Key reads are lost only with the key unit, in a core reset.
    // Across a reset of io_clk alone they are carried out again, and what
    // they return may have changed meanwhile unless the bench is quiet.
    if (xrst_core) begin
      for (int p = 0; p < ENGINES; p++) count[p] = 0;
      if (core_rst) count[KEY] = 0;
      else if (!quiet)
        for (int k = 0; k < int'(count[KEY]); k++) pending[KEY][(head[KEY] + k) % DEPTH].mask = '0;
      foreach (recent[i]) begin
        int unsigned a;
        a = int'(recent[i].addr);
        if (mem.exists(a)) unsure[a] |= recent[i].be & known[a];
      end
    end
    if (xrst_core) first_wait <= 0;
    else if (first_wait >= 0 && accepted != accepted_at_release) begin
      $display("reset: first request taken %0d core_clk cycle(s) after xrst_core fell", first_wait);
      first_wait <= -1;
    end else if (first_wait >= 0) begin
      first_wait <= first_wait + 1;
    end
    if (xrst_core) accepted_at_release <= accepted;

    // new requests; a request is held until it is taken
    for (int l = 0; l < LINKS; l++)
      if (!span_valid[l] || span_ready[l]) begin
        logic one;
        one = one_port == l && one_left != 0;
        span_valid[l] <= raise() || one;
        // A span port only writes, whatever its write bit says.
        span[l] <= '{write: 1'($urandom_range(1)), addr: one ? one_addr + DW_ADDR_W'(one_sent) : random_addr(),
                     data: {$urandom, $urandom}, be: one ? 8'hFF : random_be()};
        if (one) begin
          one_left <= one_left - 1;
          one_sent <= one_sent + 1;
        end
      end
    for (int e = 0; e < ENGINES; e++)
      if (!rd_valid[e] || rd_ready[e]) begin
        logic one;
        one = one_port == LINKS + e && one_left != 0;
        rd_valid[e] <= raise() || parity_port == e || one;
        rd_addr[e]  <= parity_port == e ? parity_addr : one ? one_addr + DW_ADDR_W'(one_sent) : random_addr();
        rd_be[e]    <= parity_port == e ? parity_be : one ? 8'hFF : random_be();
        if (parity_port == e) parity_port <= -1;
        if (one) begin
          one_left <= one_left - 1;
          one_sent <= one_sent + 1;
        end
      end
    if (!key_valid || key_ready) begin
      logic write, one;
      one = one_port == KEY_PORT && one_left != 0;
      write = one ? one_write : $urandom_range(1) == 1;
      key_valid <= raise() || parity_port == KEY || one;
      key_req <= '{write: write && parity_port != KEY,
                   addr: parity_port == KEY ? parity_addr : one ? one_addr + DW_ADDR_W'(one_sent) : random_addr(),
                   data: {$urandom, $urandom},
                   be: parity_port == KEY ? parity_be : one ? 8'hFF : random_be()};
      if (parity_port == KEY) parity_port <= -1;
      if (one) begin
        one_left <= one_left - 1;
        one_sent <= one_sent + 1;
      end
    end
  end

  // reset of one domain alone, in mid-traffic
  task automatic domain_reset(input bit core, input int length_ps);
    @(posedge osc);
    if (core) core_req = 1'b1;
    else      io_req = 1'b1;
    // every reset lasts at least 20 ns
    /* verilator lint_off ZERODLY */
    #(length_ps);
    /* verilator lint_on ZERODLY */
    if (core) core_req = 1'b0;
    else      io_req = 1'b0;
  endtask

  // Flip one stored parity bit of a reserved double word, read it back on
  // a port, and expect one parity_error pulse with the response when the
  // read enables the flipped lane.
  task automatic parity_test(input int port, input int side, input int lane, input logic [7:0] be,
                             input bit plant);
    logic [DW_ADDR_W-1:0] addr;
    int unsigned answered;
    addr = PARITY_BASE + DW_ADDR_W'($urandom_range(255));
    flipped_addr = addr;
    flipped_lanes = 8'(1 << (4 * side + lane));
    parity_be = be;
    if (plant) begin
      if (side == 0) u_sram0.mem[addr][32 + lane] = ~u_sram0.mem[addr][32 + lane];
      else           u_sram1.mem[addr][32 + lane] = ~u_sram1.mem[addr][32 + lane];
    end
    answered = parity_reads;
    @(posedge core_clk);
    parity_addr <= addr;
    parity_port <= port;

    // The bit stays flipped until the read is answered, because the port
    // may still be holding an earlier request.
    for (int i = 0; i < 1000 && parity_reads == answered; i++) @(posedge core_clk);
    if (plant) begin
      if (side == 0) u_sram0.mem[addr][32 + lane] = ~u_sram0.mem[addr][32 + lane];
      else           u_sram1.mem[addr][32 + lane] = ~u_sram1.mem[addr][32 + lane];
    end
    flipped_lanes = '0;
  endtask

  function automatic bit port_valid(input int port);
    if (port < LINKS)           return span_valid[port];
    if (port < LINKS + ENGINES) return rd_valid[port - LINKS];
    return key_valid;
  endfunction

  function automatic bit port_ready(input int port);
    if (port < LINKS)           return span_ready[port];
    if (port < LINKS + ENGINES) return rd_ready[port - LINKS];
    return key_ready;
  endfunction

  // A reset of one domain placed on a directed request, with no other
  // traffic. With delay 0 the reset rises 1 ns into the first cycle in
  // which the port shows ready, so the request meets the first reset cycle.
  // Otherwise it rises delay cycles after the first of the requests is
  // taken, while they are in the queue, at the pins or on the way back.
  // The port holds what it has not sent, so the last reset cycle and the
  // first cycle after the reset find a request waiting.
  task automatic directed_reset(input string name, input int port, input bit write, input int requests,
                                input int delay, input bit core);
    int unsigned in_reset_before;
    longint unsigned accepted_before, accepted_at_reset;
    mode = 0;
    quiet = 1;
    repeat (200) @(posedge core_clk);
    // each case counts only its own losses
    if (count[KEY] != 0) begin
      fail(C_DRAIN, $sformatf("key port: %0d read(s) unanswered before case %s", count[KEY], name));
      count[KEY] = 0;
    end
    in_reset_before = taken_in_reset;
    accepted_before = accepted;
    #1000;
    one_addr = DW_ADDR_W'($urandom_range(int'(PARITY_BASE) - 8)) & ~DW_ADDR_W'(7);
    one_write = write;
    one_sent = 0;
    one_left = requests;
    one_port = port;
    do begin
      @(posedge core_clk);
      #1000;
    end while (!(port_valid(port) && port_ready(port)));
    if (delay != 0) begin
      repeat (delay) @(posedge core_clk);
      #1000;
    end
    accepted_at_reset = accepted;
    if (core) core_req = 1'b1;
    else      io_req = 1'b1;
    #1000000;
    if (core) core_req = 1'b0;
    else      io_req = 1'b0;
    repeat (300) @(posedge core_clk);
    checked[C_RESET]++;
    $display("reset case %s, %s: %0d of %0d requests taken, %0d before the reset, %0d in it; %0d key read(s) unanswered",
             name, core ? "core_clk" : "io_clk", accepted - accepted_before, requests,
             accepted_at_reset - accepted_before, taken_in_reset - in_reset_before, count[KEY]);
    if (accepted - accepted_before != longint'(requests))
      fail(C_RESET, $sformatf("%s: %0d of %0d requests taken", name, accepted - accepted_before, requests));
    if (!core && count[KEY] != 0)
      fail(C_DRAIN, $sformatf("%s: key port: %0d read(s) taken before a reset of io_clk alone never answered",
                              name, count[KEY]));
    one_port = -1;
    one_left = 0;
    quiet = 0;
  endtask

  real rate_floor = 90.0;
  int  entry_delays [7] = '{0, 1, 2, 4, 8, 16, 30};
  real rate_mps;
  int unsigned sram_before, sram_after;

  initial begin
    int seed;
    string fault;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    void'($value$plusargs("rate_floor=%f", rate_floor));
    fault_unasked = fault == "unasked";
    fault_order   = fault == "order";
    if (fault == "rate") rate_floor = 126.0;
    for (int i = 0; i < 32; i++) hot[i] = DW_ADDR_W'($urandom_range(int'(PARITY_BASE) - 1));

    // power-up: the PLL locks after 2 us
    wait (locked);
    #1000000;
    core_req = 1'b0;
    io_req = 1'b0;
    repeat (20) @(posedge core_clk);

    // random traffic
    mode = 1;
    repeat (2000) @(posedge core_clk);
    if (fault == "mem") begin
      // A data bit and its parity bit change together in a lane the unit
      // has written, so parity stays good, and the word is read at once.
      for (int i = 0; i < 32; i++)
        if (mem.exists(int'(hot[i])) && known[int'(hot[i])][4] && !unsure[int'(hot[i])][4]) begin
          u_sram1.mem[hot[i]][5] = ~u_sram1.mem[hot[i]][5];
          u_sram1.mem[hot[i]][32] = ~u_sram1.mem[hot[i]][32];
          @(posedge core_clk);
          parity_addr <= hot[i];
          parity_port <= 1;
          break;
        end
    end
    repeat (10000) @(posedge core_clk);

    // parity: each SRAM, several lanes, slot and key ports, and reads on
    // both kinds of port that enable the flipped lane alone or every lane
    // but it
    for (int i = 0; i < 8; i++) parity_test(i % RSP_PORTS, i % 2, i % 4, 8'hFF, fault != "noparity");
    parity_test(KEY, 1, 2, 8'h40, fault != "noparity");
    parity_test(KEY, 0, 1, 8'hFD, fault != "noparity");
    parity_test(3, 0, 3, 8'h08, fault != "noparity");
    parity_test(0, 1, 0, 8'hEF, fault != "noparity");

    // every port busy; the window skips the first and last 2 us
    chance = 100;
    hot_share = 10;
    mode = 2;
    repeat (313) @(posedge core_clk);
    accepted_in_window = accepted;
    sram_before = u_sram0.reads + u_sram0.writes;
    repeat (6250) @(posedge core_clk);
    accepted_in_window = accepted - accepted_in_window;
    sram_after = u_sram0.reads + u_sram0.writes;
    repeat (313) @(posedge core_clk);
    rate_mps = real'(accepted_in_window) / (6250.0 * CORE_NS) * 1000.0;
    $display("rate: %0d requests taken in 6,250 core_clk cycles (40 us) with every port busy: %.1f M/s; SRAM 0 saw %0d accesses, %.1f M/s",
             accepted_in_window, rate_mps, sram_after - sram_before,
             real'(sram_after - sram_before) / 40.0);
    checked[C_RATE]++;
    if (rate_mps < rate_floor)
      fail(C_RATE, $sformatf("%.1f M double-word accesses/s, below %.1f", rate_mps, rate_floor));

    // resets of each domain alone in mid-traffic, requests held throughout
    // so the first cycle after each reset offers an access
    mode = 1;
    chance = 60;
    hot_share = 50;
    if (fault == "reset") hide_reset = 1'b1;
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(500, 3000)) @(posedge core_clk);
      mode = 2;
      domain_reset(i % 2 == 0, i < 2 ? 1000000 : $urandom_range(20000, 300000));
      checked[C_RESET]++;
      repeat (40) @(posedge core_clk);
      mode = 1;
    end
    hide_reset = 1'b0;
    repeat (4000) @(posedge core_clk);

    // directed resets: a request of each kind in the first reset cycle of
    // each domain, then the key area's six-word entry read cut off at each
    // point of its way by a reset of io_clk alone
    for (int core = 0; core < 2; core++) begin
      directed_reset("span write, first cycle", 1, 1'b1, 1, 0, core == 1);
      directed_reset("slot read, first cycle", LINKS + 2, 1'b0, 1, 0, core == 1);
      directed_reset("key write, first cycle", KEY_PORT, 1'b1, 1, 0, core == 1);
      directed_reset("key read, first cycle", KEY_PORT, 1'b0, 1, 0, core == 1);
    end
    foreach (entry_delays[i])
      directed_reset($sformatf("key entry read, %0d cycles", entry_delays[i]), KEY_PORT, 1'b0, 6,
                     entry_delays[i], 1'b0);
    mode = 1;
    repeat (2000) @(posedge core_clk);

    // drain
    mode = 0;
    repeat (400) @(posedge core_clk);
    if (fault == "drain") push(2, accept_read(hot[0], 8'hFF));
    checked[C_DRAIN]++;
    for (int p = 0; p < RSP_PORTS; p++)
      if (count[p] != 0)
        fail(C_DRAIN, $sformatf("port %0d: %0d reads never answered", p, count[p]));
    checked[C_UNASKED]++;
    checked[C_ORDER]++;
    if (parity_reads != 12) fail(C_PARITY, $sformatf("%0d of 12 parity test reads answered", parity_reads));

    $display("read latency from the cycle a read is taken to its response: %0d to %0d core_clk cycles",
             latency_min, latency_max);
    u_sram0.report();
    u_sram1.report();
    checked[C_BUS]++;
    if (fault == "contend") u_sram1.contentions++;
    if (u_sram0.contentions + u_sram1.contentions != 0)
      fail(C_BUS, $sformatf("%0d contentions on the DQ buses", u_sram0.contentions + u_sram1.contentions));
    begin
      int passed, failed;
      passed = 0;
      failed = 0;
      for (int c = 0; c < C_COUNT; c++) begin
        $display("check %s: %s (%0d checked, %0d errors)", check_name[c], errors[c] != 0 ? "FAIL" : "PASS",
                 checked[c], errors[c]);
        if (errors[c] != 0) failed++;
        else passed++;
      end
      if (fault == "") $display("sram_tb: %0d passed, %0d failed", passed, failed);
      else             $display("sram_tb with fault %s: %0d passed, %0d failed", fault, passed, failed);
    end
    $finish;
  end

  // a hung run is a failure
  initial begin
    #2000000000;
    $display("ERROR: time-out");
    $display("sram_tb: time-out, 0 passed, 1 failed");
    $finish;
  end

endmodule
