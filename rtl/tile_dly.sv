// Delay line of one test phase's rotated symbols.
module tile_dly (
  input  logic        error_gclk,
  input  logic        distance_gclk,
  input  logic        window_gclk,
  input  logic        reset,
  // rotated symbols
  input  logic [55:0] rotated_data,
  // results
  output logic [55:0] res_sym
);

  // pairs ahead of the output register
  localparam int PAIRS = 8;

  logic [55:0]            error_sym;
  logic [55:0]            distance_sym;
  logic [PAIRS-1:0][55:0] sym_line;

  // PIPELINE
  always_ff @(posedge error_gclk) begin
    error_sym <= rotated_data;
  end

  always_ff @(posedge distance_gclk) begin
    distance_sym <= error_sym;
  end

  // DELAY LINE
  // res_sym is the last stage of the line. Reset clears the whole line, so res_sym reads zero until
  // the first pair after reset reaches it, together with the first res_valid.
  always_ff @(posedge window_gclk) begin
    if (reset) begin
      sym_line <= '0;
      res_sym <= '0;
    end else begin
      sym_line <= {sym_line[PAIRS-2:0], distance_sym};
      res_sym <= sym_line[PAIRS-1];
    end
  end

endmodule
