// Derotation of each input pair by the NCO phase.
module cpr_derot (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // PAIR IN
  input  logic        in_valid,
  input  logic [55:0] in_data,
  // NCO TABLE
  input  logic [11:0] nco_cos,
  input  logic [11:0] nco_sin,
  // DEROTATED PAIR
  output logic        derot_valid,
  output logic [55:0] derot_data
);

  // PRODUCTS
  // One product set per symbol: I*c, Q*s, Q*c, I*s.
  logic signed [25:0] product_ic [2];
  logic signed [25:0] product_qs [2];
  logic signed [25:0] product_qc [2];
  logic signed [25:0] product_is [2];
  logic signed [25:0] product_ic_q [2];
  logic signed [25:0] product_qs_q [2];
  logic signed [25:0] product_qc_q [2];
  logic signed [25:0] product_is_q [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      product_ic[j] = $signed(in_data[28*j +: 14]) * $signed(nco_cos);
      product_qs[j] = $signed(in_data[28*j+14 +: 14]) * $signed(nco_sin);
      product_qc[j] = $signed(in_data[28*j+14 +: 14]) * $signed(nco_cos);
      product_is[j] = $signed(in_data[28*j +: 14]) * $signed(nco_sin);
    end
  end

  // PRODUCT REGISTER
  logic product_clk;

  cpr_cg u_cg_product (
    .clk     (clk),
    .en      (in_valid | rst),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      derot_valid <= 1'b0;
    else
      derot_valid <= in_valid;
  end

  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 2; j++) begin
      if (rst) begin
        product_ic_q[j] <= '0;
        product_qs_q[j] <= '0;
        product_qc_q[j] <= '0;
        product_is_q[j] <= '0;
      end
      else begin
        product_ic_q[j] <= product_ic[j];
        product_qs_q[j] <= product_qs[j];
        product_qc_q[j] <= product_qc[j];
        product_is_q[j] <= product_is[j];
      end
    end
  end

  // SUMS, ROUND, SATURATE
  // The sums fit 26 bits because no table entry is -2048.
  logic signed [25:0] sum_i [2];
  logic signed [25:0] sum_q [2];
  logic signed [14:0] rounded_i [2];
  logic signed [14:0] rounded_q [2];

  function automatic logic [13:0] saturate_14(input logic signed [14:0] value);
    if (value > 15'sd8191)
      return 14'h1FFF;
    else if (value < -15'sd8192)
      return 14'h2000;
    else
      return value[13:0];
  endfunction

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      sum_i[j]     = product_ic_q[j] + product_qs_q[j] + 26'sd1024;
      sum_q[j]     = product_qc_q[j] - product_is_q[j] + 26'sd1024;
      rounded_i[j] = sum_i[j][25:11];
      rounded_q[j] = sum_q[j][25:11];
      derot_data[28*j +: 14]    = saturate_14(rounded_i[j]);
      derot_data[28*j+14 +: 14] = saturate_14(rounded_q[j]);
    end
  end

endmodule
