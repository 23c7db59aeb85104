// Phase-search tile with two test phases.
module cpr_tile (
  input  logic         clk,
  input  logic         rst_n,
  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,
  // strap
  input  logic [3:0]   tile_id,
  // symbols in
  input  logic         sym_in_valid,
  input  logic [55:0]  sym_in_data,
  // configuration
  input  logic         cfg_wr,
  input  logic [3:0]   cfg_tile,
  input  logic         cfg_phase,
  input  logic [11:0]  cfg_cos,
  input  logic [11:0]  cfg_sin,
  input  logic         cfg_apply,
  input  logic         cfg_qam,
  // results
  output logic         res_valid,
  output logic [63:0]  res_wsum,
  output logic [111:0] res_sym
);

  // EDGE REGISTERS
  logic        rst_n_edge;
  logic        sym_valid_edge;
  logic [55:0] sym_data_edge;
  logic        reset;

  always_ff @(posedge clk) begin
    rst_n_edge <= rst_n;
    sym_valid_edge <= sym_in_valid;
    sym_data_edge <= sym_in_data;
  end

  assign reset = ~rst_n_edge;

  // STAGE VALIDS
  logic product_valid;
  logic rotated_valid;
  logic error_valid;
  logic distance_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      error_valid <= 1'b0;
      distance_valid <= 1'b0;
    end else begin
      product_valid <= sym_valid_edge;
      rotated_valid <= product_valid;
      error_valid <= rotated_valid;
      distance_valid <= error_valid;
    end
  end

  // WINDOW FILL
  // valid pairs through the window stage since reset, counted to eight
  logic [3:0] pair_count;
  logic       window_full;

  assign window_full = pair_count[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_count <= '0;
    end else if (distance_valid && !window_full) begin
      pair_count <= pair_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= distance_valid & window_full;
    end
  end

  // CONFIGURATION
  logic [1:0][5:0][2:0] offset_cos;
  logic [1:0][5:0][2:0] offset_sin;
  logic                 offset_qam;

  tile_cfg u_cfg (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .tile_id    (tile_id),
    .cfg_wr     (cfg_wr),
    .cfg_tile   (cfg_tile),
    .cfg_phase  (cfg_phase),
    .cfg_cos    (cfg_cos),
    .cfg_sin    (cfg_sin),
    .cfg_apply  (cfg_apply),
    .cfg_qam    (cfg_qam),
    .offset_cos (offset_cos),
    .offset_sin (offset_sin),
    .offset_qam (offset_qam)
  );

  // CLOCK GATE ENABLES
  // Every stage's clock also runs in reset, so reset reaches the registers behind the gates.
  logic product_en;
  logic rotated_en;
  logic error_en;
  logic distance_en;
  logic window_en;

  assign product_en = sym_valid_edge | reset;
  assign rotated_en = product_valid | reset;
  assign error_en = rotated_valid | reset;
  assign distance_en = error_valid | reset;
  assign window_en = distance_valid | reset;

  // TEST PHASES
  for (genvar p = 0; p < 2; p++) begin : g_phase
    logic        product_gclk;
    logic        rotated_gclk;
    logic        error_gclk;
    logic        distance_gclk;
    logic        window_gclk;
    logic [55:0] rotated_data;
    logic        rotated_qam;
    logic [27:0] distance_data;

    cpr_cg u_cg_product (
      .clk     (clk),
      .en      (product_en),
      .test_en (scan_en),
      .gclk    (product_gclk)
    );

    cpr_cg u_cg_rotated (
      .clk     (clk),
      .en      (rotated_en),
      .test_en (scan_en),
      .gclk    (rotated_gclk)
    );

    cpr_cg u_cg_error (
      .clk     (clk),
      .en      (error_en),
      .test_en (scan_en),
      .gclk    (error_gclk)
    );

    cpr_cg u_cg_distance (
      .clk     (clk),
      .en      (distance_en),
      .test_en (scan_en),
      .gclk    (distance_gclk)
    );

    cpr_cg u_cg_window (
      .clk     (clk),
      .en      (window_en),
      .test_en (scan_en),
      .gclk    (window_gclk)
    );

    tile_rot u_rot (
      .product_gclk (product_gclk),
      .rotated_gclk (rotated_gclk),
      .sym_data     (sym_data_edge),
      .offset_cos   (offset_cos[p]),
      .offset_sin   (offset_sin[p]),
      .offset_qam   (offset_qam),
      .rotated_data (rotated_data),
      .rotated_qam  (rotated_qam)
    );

    tile_slice u_slice (
      .error_gclk    (error_gclk),
      .distance_gclk (distance_gclk),
      .rotated_data  (rotated_data),
      .rotated_qam   (rotated_qam),
      .distance_data (distance_data)
    );

    tile_wsum u_wsum (
      .window_gclk   (window_gclk),
      .reset         (reset),
      .window_full   (window_full),
      .distance_data (distance_data),
      .res_wsum      (res_wsum[32*p +: 32])
    );

    tile_dly u_dly (
      .error_gclk    (error_gclk),
      .distance_gclk (distance_gclk),
      .window_gclk   (window_gclk),
      .reset         (reset),
      .rotated_data  (rotated_data),
      .res_sym       (res_sym[56*p +: 56])
    );
  end

  // SCAN
  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
