// Shell side of one engine slot's ports. Every signal to or from the slot
// is a register here or, for the job, the key unit's job register, as it is
// inside the slot, so the only path across the slot's fence is a wire
// between two flip-flops. The flow context sees a
// job handshake whose ready is the slot's one job credit. Read requests
// and ring writes wait in queues here, and each entry the SRAM port or the
// crossbar takes returns a credit to the slot.
module slot_boundary
  import tlsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 domain_rst,
  input  logic                 rst,

  // shell side
  input  logic                 job_valid,
  output logic                 job_ready,
  input  job_t                 job,

  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [DW_ADDR_W-1:0] rd_addr,
  output logic [7:0]           rd_be,
  input  logic                 rd_rsp_valid,
  input  logic [63:0]          rd_rsp_data,

  output logic                 eg_valid,
  input  logic                 eg_ready,
  output ering_wr_t            eg,

  output logic                 res_valid,
  output result_t              res,

  // slot side
  output logic                 slot_job_valid,
  input  logic                 slot_job_credit,
  output job_t                 slot_job,

  input  logic                 slot_rd_valid,
  output logic                 slot_rd_credit,
  input  logic [DW_ADDR_W-1:0] slot_rd_addr,
  input  logic [7:0]           slot_rd_be,
  output logic                 slot_rsp_valid,
  output logic [63:0]          slot_rsp_data,

  input  logic                 slot_eg_valid,
  output logic                 slot_eg_credit,
  input  ering_wr_t            slot_eg,

  input  logic                 slot_res_valid,
  input  result_t              slot_res
);

  // The slot registers rst once more, so what it sends in the first two
  // cycles of a reset still comes from before it. Those cycles are dropped.
  // quiet is rst or its last value, taken from a flip-flop of its own
  // (rst follows domain_rst by a cycle), so that the registers it clears
  // keep it on their set/reset input and each slot port meets a flip-flop.
  logic quiet;

  reset_copy u_quiet (.clk(clk), .rst_in(domain_rst || rst), .rst_out(quiet));

  // jobs, one credit at a time
  //
  // The job credit is held off from the moment the domain reset rises,
  // because rst follows it a cycle later and the key unit, which a reset of
  // io_clk does not reach, would lose a job taken in that cycle. Nothing
  // else here takes domain_rst.
  logic credit_seen, credit_held;

  /* verilator lint_off PROCASSINIT */
  logic job_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge domain_rst)
    if (domain_rst) job_hold <= 1'b1;
    else            job_hold <= 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  logic ready_here;

  assign ready_here = (credit_seen || credit_held) && !job_hold;

  always_ff @(posedge clk) begin
    if (quiet) credit_seen <= 1'b0;
    else       credit_seen <= slot_job_credit;

    if (rst) begin
      credit_held    <= 1'b0;
      slot_job_valid <= 1'b0;
    end else begin
      credit_held    <= ready_here && !job_valid;
      slot_job_valid <= job_valid && ready_here;
    end
  end

  // The key unit's take reads job_ready from copies of the three flip-flops
  // behind it, which the placer can put beside the key unit while the ones
  // above stay beside the slot and its job valid: from the slot's edge the
  // ready crossed the device into the take (-0.22 ns on SKU A 0a57404 seed
  // 2, slot 4). The credit and hold copies are placed cells, so synthesis
  // keeps them apart from their twins; the hold's copy takes domain_rst as
  // its data as well, which is 0 whenever its asynchronous set lets go.
  logic credit_seen_key, credit_held_key, job_hold_key;

`ifdef SYNTHESIS
  TRELLIS_FF #(.REGSET("RESET"), .SRMODE("LSR_OVER_CE")) u_credit_key (.CLK(clk), .LSR(quiet),
    .DI(slot_job_credit), .Q(credit_seen_key));
  TRELLIS_FF #(.REGSET("SET"), .SRMODE("ASYNC")) u_hold_key (.CLK(clk), .LSR(domain_rst),
    .DI(domain_rst), .Q(job_hold_key));
`else
  always_ff @(posedge clk)
    credit_seen_key <= quiet ? 1'b0 : slot_job_credit;

  /* verilator lint_off PROCASSINIT */
  initial job_hold_key = 1'b1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge domain_rst)
    if (domain_rst) job_hold_key <= 1'b1;
    else            job_hold_key <= domain_rst;
  /* verilator lint_on SYNCASYNCNET */
`endif

  assign job_ready = (credit_seen_key || credit_held_key) && !job_hold_key;

  always_ff @(posedge clk)
    if (rst) credit_held_key <= 1'b0;
    else     credit_held_key <= job_ready && !job_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (job_ready != ready_here)
      $error("slot_boundary: the key unit's job_ready %b differs from the edge's %b", job_ready, ready_here);
`endif

  // The key unit's job register holds a job for the cycle after its take,
  // so it serves as this side's register and the valid alone is delayed.
  assign slot_job = job;

`ifndef SYNTHESIS
  job_t job_at_take;
  logic taken;

  always_ff @(posedge clk) begin
    taken <= job_valid && job_ready;
    job_at_take <= job;
    if (!rst && taken && job != job_at_take)
      $error("slot_boundary: job changed in the cycle after its take");
  end
`endif

  // read requests and responses
  logic                 req_valid;
  logic [DW_ADDR_W-1:0] req_addr;
  logic [7:0]           req_be;

  always_ff @(posedge clk) begin
    if (quiet) req_valid <= 1'b0;
    else       req_valid <= slot_rd_valid;
    req_addr <= slot_rd_addr;
    req_be   <= slot_rd_be;

    if (rst) begin
      slot_rd_credit <= 1'b0;
      slot_rsp_valid <= 1'b0;
    end else begin
      slot_rd_credit <= rd_valid && rd_ready;
      slot_rsp_valid <= rd_rsp_valid;
    end
    slot_rsp_data <= rd_rsp_data;
  end

  port_queue #(.WIDTH(DW_ADDR_W + 8)) u_rd_q (
    .clk, .rst,
    .push      (req_valid),
    .push_data ({req_be, req_addr}),
    .pop       (rd_valid && rd_ready),
    .valid     (rd_valid),
    .data      ({rd_be, rd_addr})
  );

  // ring writes
  logic      write_valid;
  ering_wr_t write;

  always_ff @(posedge clk) begin
    if (quiet) write_valid <= 1'b0;
    else       write_valid <= slot_eg_valid;
    write <= slot_eg;

    if (rst) slot_eg_credit <= 1'b0;
    else     slot_eg_credit <= eg_valid && eg_ready;
  end

  port_queue #(.WIDTH($bits(ering_wr_t))) u_eg_q (
    .clk, .rst,
    .push      (write_valid),
    .push_data (write),
    .pop       (eg_valid && eg_ready),
    .valid     (eg_valid),
    .data      (eg)
  );

  // results
  always_ff @(posedge clk) begin
    if (quiet) res_valid <= 1'b0;
    else       res_valid <= slot_res_valid;
    res <= slot_res;
  end

endmodule

// Port queue with its head in flip-flops, so the SRAM arbiter and the
// crossbar decide on registers and not on a distributed RAM read
module port_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic             stored, load, valid_next;
  logic [WIDTH-1:0] stored_data;

  assign load = stored && (!valid || pop);

  slot_fifo #(.WIDTH(WIDTH)) u_fifo (
    .clk, .rst,
    .push,
    .push_data,
    .pop       (load),
    .valid     (stored),
    .data      (stored_data)
  );

  always_comb
    if (rst)       valid_next = 1'b0;
    else if (load) valid_next = 1'b1;
    else if (pop)  valid_next = 1'b0;
    else           valid_next = valid;

  always_ff @(posedge clk)
    valid <= valid_next;

  // A wide head loads in parts, each enabled from its own copy of valid.
  localparam int PARTS = WIDTH > 32 ? 4 : 1;

  logic [PARTS-1:0] valid_copy;

  ctrl_dup #(.WIDTH(PARTS)) u_valid (.clk, .d({PARTS{valid_next}}), .q(valid_copy));

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int LOW  = p * WIDTH / PARTS;
    localparam int HIGH = (p + 1) * WIDTH / PARTS - 1;

    always_ff @(posedge clk)
      if (stored && (!valid_copy[p] || pop)) data[HIGH:LOW] <= stored_data[HIGH:LOW];
  end

endmodule
