// Running window sums of one test phase's distances.
module tile_wsum (
  input  logic        window_gclk,
  input  logic        reset,
  input  logic        window_full,
  // distances
  input  logic [27:0] distance_data,
  // results
  output logic [31:0] res_wsum
);

  // 32 symbols span 16 pairs
  localparam int PAIRS = 16;

  logic [PAIRS-1:0][27:0] distance_line;
  logic [18:0]            window_sum;
  logic [18:0]            newest_0;
  logic [18:0]            newest_1;
  logic [18:0]            oldest_0;
  logic [18:0]            oldest_1;
  logic [18:0]            sum_0;
  logic [18:0]            sum_1;
  logic [15:0]            rounded_0;
  logic [15:0]            rounded_1;

  // WINDOW UPDATE
  // window_sum is the window that ends with symbol 1 of the last pair. Both new windows lie in
  // 0 to 262,144, so the 19-bit sums are exact.
  assign newest_0 = {5'd0, distance_data[13:0]};
  assign newest_1 = {5'd0, distance_data[27:14]};
  assign oldest_0 = {5'd0, distance_line[PAIRS-1][13:0]};
  assign oldest_1 = {5'd0, distance_line[PAIRS-1][27:14]};

  always_comb begin
    sum_0 = window_sum + newest_0 - oldest_0;
    sum_1 = window_sum + newest_0 + newest_1 - oldest_0 - oldest_1;
  end

  // round half up (at most 32,768, so the 16-bit saturation never acts)
  assign rounded_0 = 16'((sum_0 + 19'd4) >> 3);
  assign rounded_1 = 16'((sum_1 + 19'd4) >> 3);

  // REGISTERS
  // The gated clock runs only for valid pairs and in reset.
  always_ff @(posedge window_gclk) begin
    if (reset) begin
      window_sum <= '0;
      distance_line <= '0;
      res_wsum <= '0;
    end else begin
      window_sum <= sum_1;
      distance_line <= {distance_line[PAIRS-2:0], distance_data};
      if (window_full) begin
        res_wsum <= {rounded_1, rounded_0};
      end
    end
  end

endmodule
