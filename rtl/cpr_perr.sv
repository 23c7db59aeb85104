// Pair phase error, the sum of the two unwrapped winning offsets.
module cpr_perr (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // WINNING OFFSETS
  input  logic        winner_valid,
  input  logic [19:0] winner_unwrap,
  // PAIR ERROR
  output logic        err_valid,
  output logic [11:0] err
);

  // SUM
  logic signed [9:0]  unwrap_0;
  logic signed [9:0]  unwrap_1;
  logic signed [11:0] err_next;

  assign unwrap_0 = winner_unwrap[9:0];
  assign unwrap_1 = winner_unwrap[19:10];
  assign err_next = {{2{unwrap_0[9]}}, unwrap_0} + {{2{unwrap_1[9]}}, unwrap_1};

  // ERROR REGISTER
  logic err_clk;

  cpr_cg u_cg_err (
    .clk     (clk),
    .en      (winner_valid | rst),
    .test_en (scan_en),
    .gclk    (err_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      err_valid <= 1'b0;
    else
      err_valid <= winner_valid;
  end

  always_ff @(posedge err_clk) begin
    if (rst)
      err <= '0;
    else
      err <= err_next;
  end

endmodule
