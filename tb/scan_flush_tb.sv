// Scan shift of a netlist: every chain flushed with a known pattern and checked at its output.
`timescale 1ns / 1ps
`include "flush.svh"

module scan_flush_tb;

  // PARAMETERS
  localparam int CHAINS = `FLUSH_CHAINS;
  localparam int CYCLES = `FLUSH_CYCLES;
  localparam int LENGTHS [CHAINS-1:0] = `FLUSH_LENGTHS;
  localparam real HALF_PERIOD_NS = 5.0;  // shift at 100 MHz

  // PATTERN
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] known [CYCLES];

  // CLOCK AND TEST PORTS
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // DESIGN UNDER TEST
`ifdef FLUSH_TOP
  cpr_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .pclk          (clk),
    .presetn       (1'b1),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         ('0),
    .pwdata        ('0),
    .prdata        (),
    .pready        (),
    .pslverr       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cpr_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tile_id      (4'd0),
    .sym_in_valid (1'b0),
    .sym_in_data  ('0),
    .cfg_wr       (1'b0),
    .cfg_tile     (4'd0),
    .cfg_phase    (1'b0),
    .cfg_cos      (12'd0),
    .cfg_sin      (12'd0),
    .cfg_apply    (1'b0),
    .cfg_qam      (1'b0),
    .res_valid    (),
    .res_wsum     (),
    .res_sym      ()
  );
`endif

  // SHIFT AND COMPARE
  // Every flop starts unknown, so a chain's output must stay unknown until the pattern's
  // first bit has passed all its flops; a known bit earlier means a shorter chain.
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string dir;
    int failed;

    if (!$value$plusargs("flush_dir=%s", dir)) begin
      $fatal(1, "scan_flush_tb: no +flush_dir");
    end
    $readmemh({dir, "/flush.hex"}, stimulus);
    $readmemh({dir, "/expect.hex"}, expected);
    $readmemh({dir, "/known.hex"}, known);

    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      mismatches[k] = 0;
      early[k] = 0;
      first_mismatch[k] = -1;
    end

    for (int i = 0; i < CYCLES; i++) begin
      scan_in = stimulus[i];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (!$isunknown(scan_out[k]) && first_known[k] < 0) begin
          first_known[k] = i + 1;
        end
        if (known[i][k]) begin
          if (scan_out[k] !== expected[i][k]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = i + 1;
          end
        end else if (!$isunknown(scan_out[k])) begin
          early[k]++;
        end
      end
    end

    // REPORT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && early[k] == 0 && first_known[k] == LENGTHS[k]) begin
        $display("FLUSH chain %0d: PASS, %0d flops, output known after %0d shifts, %0d bits compared",
                 k, LENGTHS[k], first_known[k], CYCLES - LENGTHS[k] + 1);
      end else begin
        failed++;
        $display("FLUSH chain %0d: FAIL, %0d flops traced, output known after %0d shifts, %0d known early, %0d mismatches (first after shift %0d)",
                 k, LENGTHS[k], first_known[k], early[k], mismatches[k], first_mismatch[k]);
      end
    end
    if (failed > 0) begin
      $error("FLUSH: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("FLUSH: all %0d chains pass, %0d shift cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
