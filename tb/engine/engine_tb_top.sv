// Cipher core under test, with the job fields on ports of their own
module engine_tb_top
  import tlsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // job fields
  input  logic               job_valid,
  output logic               job_ready,
  input  logic               job_prep,
  input  logic [1:0]         job_suite,
  input  logic [255:0]       job_key,
  input  logic [95:0]        job_iv,
  input  logic [127:0]       job_hkey,
  input  logic [63:0]        job_seq,
  input  logic [7:0]         job_ctype,
  input  logic [LEN_W-1:0]   job_length,
  input  logic [FLOW_W-1:0]  job_flow,
  input  logic [1:0]         job_link,
  input  logic [EPOCH_W-1:0] job_epoch,
  input  logic [RING_W-1:0]  job_src,
  input  logic [RING_W-1:0]  job_dst,

  // inner plaintext
  input  logic               pt_valid,
  output logic               pt_ready,
  input  logic [127:0]       pt_data,
  input  logic               pt_last,

  // sealed records
  output logic               out_valid,
  input  logic               out_ready,
  output logic [127:0]       out_data,
  output logic [4:0]         out_bytes,
  output logic               out_last,

  output logic               busy
);

  job_t job;

  always_comb begin
    job        = '0;
    job.prep   = job_prep;
    job.suite  = suite_e'(job_suite);
    job.key    = job_key;
    job.iv     = job_iv;
    job.hkey   = job_hkey;
    job.seq    = job_seq;
    job.ctype  = job_ctype;
    job.length = job_length;
    job.flow   = job_flow;
    job.link   = job_link;
    job.epoch  = job_epoch;
    job.src    = job_src;
    job.dst    = job_dst;
  end

`ifdef TB_CHACHA
  chacha_engine u_core (
`else
  aes_gcm_engine u_core (
`endif
    .clk       (clk),
    .rst       (rst),
`ifdef TB_CHACHA
    .rst_port  (rst),
`endif
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job       (job),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_data   (pt_data),
    .pt_last   (pt_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_bytes (out_bytes),
    .out_last  (out_last),
    .busy      (busy)
  );

endmodule
