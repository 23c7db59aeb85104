// Input register for the symbol pairs from the equalizer.
module cpr_in (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // SETTINGS
  input  logic        core_ready,
  input  logic        set_sw,
  input  logic        set_enable,
  // SYMBOLS IN
  input  logic [55:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  // PAIR OUT
  output logic        in_valid,
  output logic [55:0] in_data
);

  // ENABLE COPY
  // The pair sampled at the edge that ends the set_sw cycle is the first one
  // under the new setting, so set_enable is used directly in that cycle.
  logic enable;
  logic enable_now;
  logic setting_clk;

  cpr_cg u_cg_setting (
    .clk     (clk),
    .en      (set_sw | rst),
    .test_en (scan_en),
    .gclk    (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (rst)
      enable <= 1'b1;
    else
      enable <= set_enable;
  end

  assign enable_now = set_sw ? set_enable : enable;

  // ACCEPT
  logic accept;
  logic data_clk;

  assign accept = s_axis_tvalid & core_ready & enable_now;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  cpr_cg u_cg_data (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst)
      in_data <= '0;
    else
      in_data <= s_axis_tdata;
  end

endmodule
