// The SRAM model's own checks in Icarus, on known pins and on planted unknowns
`timescale 1ps / 1ps

module tb_sram_model;

  logic        clk = 0;
  logic        ce_n = 1;
  logic        we_n = 1;
  logic [3:0]  bw_n = 4'hF;
  logic [20:0] a = '0;
  logic        drive = 0;
  logic [35:0] data = '0;
  wire  [35:0] dq;
  int          failures = 0;

  assign dq = drive ? data : 36'bz;

  sram_nobl #(.NAME("model")) u_sram (
    .clk(clk), .ce_n(ce_n), .we_n(we_n), .bw_n(bw_n), .a(a), .dq(dq));

  always #4000 clk = ~clk;

  // One access, then two idle cycles with the write data on DQ in the
  // second. The access must add exactly the given number of model errors.
  task automatic access(input string name, input int unsigned added, input logic select_n,
                        input logic write_n, input logic [3:0] lanes_n, input logic [20:0] address,
                        input logic [35:0] word);
    int unsigned earlier;
    earlier = u_sram.errors;

    @(negedge clk);
    ce_n = select_n;
    we_n = write_n;
    bw_n = lanes_n;
    a    = address;
    @(negedge clk);
    ce_n = 1;
    we_n = 1'bx;
    bw_n = 4'bx;
    a    = 'x;
    @(negedge clk);
    data  = word;
    drive = write_n === 1'b0;
    @(negedge clk);
    drive = 0;
    repeat (2) @(negedge clk);

    if (u_sram.errors - earlier != added) begin
      $display("FAIL %s: %0d model errors, expected %0d", name, u_sram.errors - earlier, added);
      failures++;
    end else begin
      $display("%s: %0d model errors, as expected", name, added);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);

    // known pins
    access("write", 0, 0, 0, 4'h0, 21'h00005, 36'h1_2345_6789);
    access("read", 0, 0, 1, 4'h0, 21'h00005, '0);
    access("read, BW_N unknown", 0, 0, 1, 4'bx, 21'h00005, '0);
    access("deselect, the rest unknown", 0, 1, 1'bx, 4'bx, 'x, '0);

    // planted unknowns
    access("address unknown", 1, 0, 1, 4'h0, 21'h1x005, '0);
    access("WE_N unknown", 1, 0, 1'bx, 4'h0, 21'h00006, '0);
    access("BW_N unknown", 1, 0, 0, 4'b10x1, 21'h00007, 36'h1_2345_6789);
    access("write data unknown", 1, 0, 0, 4'h0, 21'h00008, 36'h1_23x5_6789);
    access("parity bit floating", 1, 0, 0, 4'h0, 21'h00009, {4'b1z11, 32'h2345_6789});

    $display("tb_sram_model: %s, %0d failed cases", failures ? "FAIL" : "PASS", failures);
    $finish;
  end

endmodule
