// Output registers for the recovered pairs at the east edge.
module cpr_out (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // WINNING SYMBOLS, CYCLE 11
  input  logic        winner_valid,
  input  logic [55:0] winner_sym,
  // SYMBOLS OUT, CYCLE 13
  output logic [55:0] m_axis_tdata,
  output logic        m_axis_tvalid
);

  // PIPELINE REGISTER, CYCLE 12
  logic        pipe_valid;
  logic [55:0] pipe_data;
  logic        pipe_clk;

  always_ff @(posedge clk) begin
    if (rst)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= winner_valid;
  end

  cpr_cg u_cg_pipe (
    .clk     (clk),
    .en      (winner_valid | rst),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (rst)
      pipe_data <= '0;
    else
      pipe_data <= winner_sym;
  end

  // OUTPUT REGISTER, CYCLE 13
  // TDATA must read zero whenever TVALID is low, so the register also loads
  // in the cycle after the last valid pair.
  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= pipe_valid;
  end

  cpr_cg u_cg_out (
    .clk     (clk),
    .en      (pipe_valid | m_axis_tvalid | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst || !pipe_valid)
      m_axis_tdata <= '0;
    else
      m_axis_tdata <= pipe_data;
  end

endmodule
