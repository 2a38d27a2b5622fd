// Egress ring writes from the slots' port queues to the link that each one
// names. Every link has its own round robin, decided a cycle ahead and
// registered. A grant holds while its write waits for the ring, so the ring
// never sees a write withdrawn, and the queue taken now waits out the next
// decision because it may run empty. Writes pass straight through to the
// ring, so a slot gets the credit of a write back only once the ring has
// it, and its result can never overtake its last write.
module egress_xbar
  import tlsr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic      [ENGINES-1:0]  eg_valid,
  output logic      [ENGINES-1:0]  eg_ready,
  input  ering_wr_t [ENGINES-1:0]  eg,

  output logic      [LINKS-1:0]    ring_valid,
  // ready copies per link, one for each slot and one for the grant
  input  logic      [LINKS-1:0][ENGINES:0] ring_ready,
  output ering_wr_t [LINKS-1:0]    ring
);

  logic [LINKS-1:0][ENGINES-1:0] taken;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [ENGINES-1:0] request, grant, grant_next, last, after_last;

    assign ring_valid[l] = !rst && |(grant & eg_valid);
    assign taken[l]      = grant & eg_valid & ring_ready[l][ENGINES-1:0] & {ENGINES{!rst}};

    always_comb
      for (int e = 0; e < ENGINES; e++) request[e] = eg_valid[e] && !grant[e] && eg[e].link == 2'(l);

    // round robin from the slot after the last one granted
    always_comb begin
      logic seen, found;
      seen = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        after_last[e] = seen;
        seen = seen | last[e];
      end
      grant_next = '0;
      found = 1'b0;
      for (int e = 0; e < ENGINES; e++)
        if (!found && request[e] && after_last[e]) begin
          grant_next[e] = 1'b1;
          found = 1'b1;
        end
      for (int e = 0; e < ENGINES; e++)
        if (!found && request[e]) begin
          grant_next[e] = 1'b1;
          found = 1'b1;
        end
    end

    always_comb begin
      ring[l] = '0;
      for (int e = 0; e < ENGINES; e++)
        ring[l] |= {$bits(ering_wr_t){grant[e]}} & eg[e];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant <= '0;
        last  <= '0;
      end else begin
        if (!ring_valid[l] || ring_ready[l][ENGINES]) grant <= grant_next;
        if (grant != 0) last <= grant;
      end
    end
  end

  always_comb begin
    eg_ready = '0;
    for (int l = 0; l < LINKS; l++) eg_ready |= taken[l];
  end

endmodule
