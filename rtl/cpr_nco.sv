// NCO phase accumulator with its cosine and sine table.
module cpr_nco (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // FREQUENCY WORD
  input  logic        freq_valid,
  input  logic [23:0] freq_word,
  // PHASE
  output logic [23:0] nco_phase,
  output logic [11:0] nco_cos,
  output logic [11:0] nco_sin
);

  // ACCUMULATOR
  logic phase_clk;

  cpr_cg u_cg_phase (
    .clk     (clk),
    .en      (freq_valid | rst),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst)
      nco_phase <= '0;
    else
      nco_phase <= nco_phase + freq_word;
  end

  // TABLE
  // The table register loads in the cycle after each phase update.
  logic phase_updated;
  logic table_clk;

  always_ff @(posedge clk) begin
    if (rst)
      phase_updated <= 1'b0;
    else
      phase_updated <= freq_valid;
  end

  cpr_cg u_cg_table (
    .clk     (clk),
    .en      (phase_updated | rst),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  cpr_sincos u_sincos (
    .clk   (table_clk),
    .phase (nco_phase[23:12]),
    .cos   (nco_cos),
    .sin   (nco_sin)
  );

endmodule
