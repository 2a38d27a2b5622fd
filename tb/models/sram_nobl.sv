// Pipelined NoBL SRAM, 2M x 36 with byte writes, cycle model
`timescale 1ps / 1ps

module sram_nobl #(
  parameter string NAME   = "sram",
  parameter int    INDEX  = 0,
  parameter int    TCO_PS = 3000,
  parameter int    TOH_PS = 1000
) (
  input  logic        clk,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic [3:0]  bw_n,
  input  logic [20:0] a,
  inout  wire  [35:0] dq
);

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [3:0]  bw_n;
    logic [20:0] addr;
  } access_t;

  logic [35:0] mem [2**21];
  bit          written [2**21];

  access_t     stage1, stage2;
  logic [35:0] drive_value;
  logic        drive_en;
  int          tco_ps, toh_ps, seed;
  int unsigned reads, writes, unwritten_reads, contentions, errors;

  assign dq = drive_en ? drive_value : 36'bz;

  // Real parts power up with random contents. We fill every word with
  // random bytes, so a design that reads what it never wrote sees garbage
  // rather than convenient zeros. The parity bits are good unless
  // +sram_random_parity is given or a testbench calls power_up(1), because
  // a read of a lane the design never wrote then reports a parity error.
  function automatic logic [35:0] random_word(input bit any_parity);
    logic [31:0] data;
    logic [3:0] parity;
    data = $urandom;
    if (any_parity)
      parity = 4'($urandom);
    else
      for (int i = 0; i < 4; i++) parity[i] = ~^data[8*i +: 8];
    return {parity, data};
  endfunction

  task automatic power_up(input bit any_parity);
    for (int i = 0; i < 2**21; i++) mem[i] = random_word(any_parity);
    if (any_parity) $display("%s: powers up with random parity bits", NAME);
  endtask

  initial begin
    tco_ps = TCO_PS;
    toh_ps = TOH_PS;
    void'($value$plusargs("sram_tco_ps=%d", tco_ps));
    void'($value$plusargs("sram_toh_ps=%d", toh_ps));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    // Icarus seeds only from a variable
    seed = seed * 2 + INDEX;
    void'($urandom(seed));
    power_up($test$plusargs("sram_random_parity"));
    stage1 = '0;
    stage2 = '0;
    drive_en = 0;
    drive_value = '0;
  end

  // Only values that differ from ours show up in a two-state simulator, so
  // a second driver of the same value goes unseen there.
  task automatic check_bus(string edge_name);
    if (drive_en && dq !== drive_value) begin
      contentions++;
      errors++;
      $error("%s: DQ contention at %s edge, t=%0t: driving %h, bus %h",
             NAME, edge_name, $time, drive_value, dq);
    end
  endtask

  always @(negedge clk) check_bus("falling");

  // Unknown pins are found by the XOR of the bits, which is X exactly when
  // one of them is X or Z. Icarus 13 can return 1 from $isunknown of a
  // bit-select, part-select or concatenation whose bits are all known.
  //
  // The model updates its state in order within each edge, so blocking
  // assignments are intended here. Both delays come from plusargs and are
  // never zero in use.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  always @(posedge clk) begin
    access_t sampled;
    logic launch;
    logic [35:0] word, bus;
    logic [3:0] lanes;

    check_bus("rising");

    // write data of the access two edges back
    if (stage2.valid && stage2.write) begin
      bus = dq;
      lanes = ~stage2.bw_n;
      word = mem[stage2.addr];
      for (int i = 0; i < 4; i++) begin
        if (lanes[i]) begin
          if (^{bus[32+i], bus[8*i +: 8]} === 1'bx) begin
            errors++;
            $error("%s: unknown write data on lane %0d, address %h, t=%0t",
                   NAME, i, stage2.addr, $time);
          end
          word[8*i +: 8] = bus[8*i +: 8];
          word[32+i] = bus[32+i];
        end
      end
      mem[stage2.addr] = word;
      written[stage2.addr] = 1;
      writes++;
    end

    // read of the access one edge back, valid at the next edge
    launch = stage1.valid && !stage1.write;
    if (launch) begin
      word = mem[stage1.addr];
      if (!written[stage1.addr]) unwritten_reads++;
      reads++;
    end

    sampled.valid = !ce_n;
    sampled.write = !we_n;
    sampled.bw_n  = bw_n;
    sampled.addr  = a;
    if (sampled.valid && ^{we_n, a, sampled.write ? bw_n : 4'h0} === 1'bx) begin
      errors++;
      $error("%s: unknown control or address, t=%0t", NAME, $time);
    end
    stage2 = stage1;
    stage1 = sampled;

    // The old word stays on DQ for the hold time. A delay of a whole period
    // or more would miss the next edge, so both delays must stay below 8 ns.
    if (launch) begin
      if (drive_en && toh_ps < tco_ps) begin
        #(toh_ps);
        drive_value = 'x;
        #(tco_ps - toh_ps);
      end else begin
        #(tco_ps);
      end
      drive_value = word;
      drive_en = 1;
    end else if (drive_en) begin
      #(toh_ps);
      drive_en = 0;
    end
  end
  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

  task automatic report();
    $display("%s: %0d reads, %0d writes, %0d reads of unwritten words, %0d contentions",
             NAME, reads, writes, unwritten_reads, contentions);
  endtask

endmodule
