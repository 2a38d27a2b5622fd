// Engine slots with their port registers and the egress crossbar, wired as in tlsr_top
module slot_tb_top
  import tlsr_pkg::*;
#(
  parameter int SKU = 1
) (
  input  logic                             clk,
  input  logic                             domain_rst,   // the net that rst copies, a cycle ahead
  input  logic                             rst,

  // jobs, one set of fields per slot
  input  logic [ENGINES-1:0]               job_valid,
  output logic [ENGINES-1:0]               job_ready,
  input  logic [ENGINES-1:0]               job_prep,
  input  logic [ENGINES-1:0][1:0]          job_suite,
  input  logic [ENGINES-1:0][255:0]        job_key,
  input  logic [ENGINES-1:0][95:0]         job_iv,
  input  logic [ENGINES-1:0][127:0]        job_hkey,
  input  logic [ENGINES-1:0][63:0]         job_seq,
  input  logic [ENGINES-1:0][7:0]          job_ctype,
  input  logic [ENGINES-1:0][LEN_W-1:0]    job_length,
  input  logic [ENGINES-1:0][FLOW_W-1:0]   job_flow,
  input  logic [ENGINES-1:0][1:0]          job_link,
  input  logic [ENGINES-1:0][EPOCH_W-1:0]  job_epoch,
  input  logic [ENGINES-1:0][RING_W-1:0]   job_src,
  input  logic [ENGINES-1:0][RING_W-1:0]   job_dst,

  // SRAM read ports
  output logic [ENGINES-1:0]                rd_valid,
  input  logic [ENGINES-1:0]                rd_ready,
  output logic [ENGINES-1:0][DW_ADDR_W-1:0] rd_addr,
  output logic [ENGINES-1:0][7:0]          rd_be,
  input  logic [ENGINES-1:0]                rd_rsp_valid,
  input  logic [ENGINES-1:0][63:0]          rd_rsp_data,

  // results
  output logic [ENGINES-1:0]               res_valid,
  output logic [ENGINES-1:0]               res_prep,
  output logic [ENGINES-1:0][FLOW_W-1:0]   res_flow,
  output logic [ENGINES-1:0][1:0]          res_link,
  output logic [ENGINES-1:0][EPOCH_W-1:0]  res_epoch,
  output logic [ENGINES-1:0][RING_W-1:0]   res_dst,
  output logic [ENGINES-1:0][LEN_W+5:0]    res_bytes,
  output logic [ENGINES-1:0][LEN_W-1:0]    res_length,
  output logic [ENGINES-1:0][127:0]        res_hkey,

  // port queue to crossbar handshakes, observed only
  output logic [ENGINES-1:0]               eg_valid,
  output logic [ENGINES-1:0]               eg_ready,

  // egress ring writes per link
  output logic [LINKS-1:0]                 ring_valid,
  input  logic [LINKS-1:0]                 ring_ready,
  output logic [LINKS-1:0][1:0]            ring_link,
  output logic [LINKS-1:0][EPOCH_W-1:0]    ring_epoch,
  output logic [LINKS-1:0][RING_W-4:0]     ring_addr,
  output logic [LINKS-1:0][63:0]           ring_data,
  output logic [LINKS-1:0][7:0]            ring_be
);

  job_t      [ENGINES-1:0] job;
  result_t   [ENGINES-1:0] res;
  ering_wr_t [ENGINES-1:0] eg;
  ering_wr_t [LINKS-1:0]   ring;

  always_comb
    for (int e = 0; e < ENGINES; e++) begin
      job[e].prep   = job_prep[e];
      job[e].suite  = suite_e'(job_suite[e]);
      job[e].key    = job_key[e];
      job[e].iv     = job_iv[e];
      job[e].hkey   = job_hkey[e];
      job[e].seq    = job_seq[e];
      job[e].ctype  = job_ctype[e];
      job[e].length = job_length[e];
      job[e].flow   = job_flow[e];
      job[e].link   = job_link[e];
      job[e].epoch  = job_epoch[e];
      job[e].src    = job_src[e];
      job[e].dst    = job_dst[e];

      res_prep[e]   = res[e].prep;
      res_flow[e]   = res[e].flow;
      res_link[e]   = res[e].link;
      res_epoch[e]  = res[e].epoch;
      res_dst[e]    = res[e].dst;
      res_bytes[e]  = res[e].bytes;
      res_length[e] = res[e].length;
      res_hkey[e]   = res[e].hkey;
    end

  always_comb
    for (int l = 0; l < LINKS; l++) begin
      ring_link[l]  = ring[l].link;
      ring_epoch[l] = ring[l].epoch;
      ring_addr[l]  = ring[l].addr;
      ring_data[l]  = ring[l].data;
      ring_be[l]    = ring[l].be;
    end

  for (genvar e = 0; e < ENGINES; e++) begin : g_slot
    localparam engine_class_e CLASS = (SKU == 1 && e >= 3) ? CLASS_CHACHA : CLASS_AES_GCM;

    logic                 slot_job_valid, slot_job_credit, slot_rd_valid, slot_rd_credit;
    logic                 slot_rsp_valid, slot_eg_valid, slot_eg_credit, slot_res_valid;
    logic [DW_ADDR_W-1:0] slot_rd_addr;
    logic [7:0]           slot_rd_be;
    logic [63:0]          slot_rsp_data;
    job_t                 slot_job;
    ering_wr_t            slot_eg;
    result_t              slot_res;

    slot_boundary u_edge (
      .clk             (clk),
      .domain_rst      (domain_rst),
      .rst             (rst),
      .job_valid       (job_valid[e]),
      .job_ready       (job_ready[e]),
      .job             (job[e]),
      .rd_valid        (rd_valid[e]),
      .rd_ready        (rd_ready[e]),
      .rd_addr         (rd_addr[e]),
      .rd_be           (rd_be[e]),
      .rd_rsp_valid    (rd_rsp_valid[e]),
      .rd_rsp_data     (rd_rsp_data[e]),
      .eg_valid        (eg_valid[e]),
      .eg_ready        (eg_ready[e]),
      .eg              (eg[e]),
      .res_valid       (res_valid[e]),
      .res             (res[e]),
      .slot_job_valid  (slot_job_valid),
      .slot_job_credit (slot_job_credit),
      .slot_job        (slot_job),
      .slot_rd_valid   (slot_rd_valid),
      .slot_rd_credit  (slot_rd_credit),
      .slot_rd_addr    (slot_rd_addr),
      .slot_rd_be      (slot_rd_be),
      .slot_rsp_valid  (slot_rsp_valid),
      .slot_rsp_data   (slot_rsp_data),
      .slot_eg_valid   (slot_eg_valid),
      .slot_eg_credit  (slot_eg_credit),
      .slot_eg         (slot_eg),
      .slot_res_valid  (slot_res_valid),
      .slot_res        (slot_res)
    );

    engine_slot #(.CLASS(CLASS)) u_slot (
      .clk          (clk),
      .rst          (rst),
      .job_valid    (slot_job_valid),
      .job_credit   (slot_job_credit),
      .job          (slot_job),
      .rd_valid     (slot_rd_valid),
      .rd_credit    (slot_rd_credit),
      .rd_addr      (slot_rd_addr),
      .rd_be        (slot_rd_be),
      .rd_rsp_valid (slot_rsp_valid),
      .rd_rsp_data  (slot_rsp_data),
      .eg_valid     (slot_eg_valid),
      .eg_credit    (slot_eg_credit),
      .eg           (slot_eg),
      .res_valid    (slot_res_valid),
      .res          (slot_res),
      .slot_class   ()
    );
  end

  logic [LINKS-1:0][ENGINES:0] ring_ready_copies;

  for (genvar l = 0; l < LINKS; l++) begin : g_ready
    assign ring_ready_copies[l] = {(ENGINES + 1){ring_ready[l]}};
  end

  egress_xbar u_egress_xbar (
    .clk        (clk),
    .rst        (rst),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg         (eg),
    .ring_valid (ring_valid),
    .ring_ready (ring_ready_copies),
    .ring       (ring)
  );

endmodule
