`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 80;
  localparam int WINDOW = 12;
  localparam int SEQUENCE = 2047;
  localparam int REPORTED = 5;

  // shift mode, both clocks at 10 ns
  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  wire [3:0] xb_credit;
  wire eg_valid, eg_soc;
  wire [127:0] eg_data;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;

  eqm dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .xb_valid(4'b0),
    .xb_soc(4'b0),
    .xb_data(512'b0),
    .xb_credit(xb_credit),
    .eg_valid(eg_valid),
    .eg_soc(eg_soc),
    .eg_data(eg_data),
    .eg_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a walking one, then 0011, then the degree-11 sequence at an offset of its own per chain
  bit prbs [SEQUENCE];

  function automatic bit pattern(input int chain, input int index);
    if (index < 16) return index == 8;
    if (index < 48) return (index / 2) % 2;
    return prbs[(index + 131 * chain) % SEQUENCE];
  endfunction

  // The last cycles compare every flip-flop with its place in the order
  // file. The degree-11 sequence gives each place a different run of bits
  // there, so a stage out of order cannot pass.
  int cycle;
  int flop_errors;
  int flops_checked;

  task automatic check_flop(input int chain, input int position, input bit inverted, input logic value);
    logic expected;
    expected = pattern(chain, cycle - 1 - position) ^ inverted;
    flops_checked++;
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= REPORTED)
        $display("flop %0d of chain %0d shows %b in cycle %0d, %b expected", position, chain, value, cycle, expected);
    end
  endtask

  task automatic check_flops;
    `include "scan_flops.svh"
  endtask

  int longest;
  int cycles;
  int out_errors [CHAINS];
  int out_checked [CHAINS];
  int first_error [CHAINS];
  logic expected;
  bit [10:0] lfsr;

  initial begin
    lfsr = 11'h001;
    for (int index = 0; index < SEQUENCE; index++) begin
      prbs[index] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2], lfsr[10:1]};
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      first_error[chain] = -1;
    end
    cycles = longest + MARGIN;
    if (longest + WINDOW > SEQUENCE) begin
      $error("a chain of %0d is too long for a sequence of %0d", longest, SEQUENCE);
      $finish;
    end
    $display("scan shift: %0d chains, %0d flip-flops, %0d cycles", CHAINS, FLOPS, cycles);

    // drive on the falling edge, sample just before the rising one
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = pattern(chain, cycle - LENGTH[chain]) ^ OUT_INVERTED[chain];
          out_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            out_errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      if (cycle >= cycles - WINDOW) check_flops();
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_errors[chain] == 0)
        $display("chain %2d: length %4d, %s, %0d bits out as shifted in", chain, LENGTH[chain],
                 OUT_INVERTED[chain] ? "inverted" : "not inverted", out_checked[chain]);
      else
        $display("chain %2d: length %4d, %0d of %0d bits out wrong, first in cycle %0d", chain, LENGTH[chain],
                 out_errors[chain], out_checked[chain], first_error[chain]);
    end
    $display("flip-flops: %0d checked in the last %0d cycles, %0d wrong", flops_checked, WINDOW, flop_errors);
    if (flop_errors != 0 || out_errors.sum() != 0) begin
      $error("scan shift failed: %0d scan_out bits and %0d flip-flop states wrong", out_errors.sum(), flop_errors);
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
