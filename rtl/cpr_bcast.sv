// Broadcast register for the derotated pair and the tile configuration bus.
module cpr_bcast (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // DEROTATED PAIR
  input  logic        derot_valid,
  input  logic [55:0] derot_data,
  // CONFIGURATION FROM THE SEQUENCER
  input  logic        cfg_wr,
  input  logic [3:0]  cfg_tile,
  input  logic        cfg_phase,
  input  logic [11:0] cfg_cos,
  input  logic [11:0] cfg_sin,
  input  logic        cfg_apply,
  input  logic        cfg_qam,
  // TO THE TILES
  output logic        sym_in_valid,
  output logic [55:0] sym_in_data,
  output logic        tile_cfg_wr,
  output logic [3:0]  tile_cfg_tile,
  output logic        tile_cfg_phase,
  output logic [11:0] tile_cfg_cos,
  output logic [11:0] tile_cfg_sin,
  output logic        tile_cfg_apply,
  output logic        tile_cfg_qam
);

  // STROBES
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_in_valid   <= 1'b0;
      tile_cfg_wr    <= 1'b0;
      tile_cfg_apply <= 1'b0;
    end
    else begin
      sym_in_valid   <= derot_valid;
      tile_cfg_wr    <= cfg_wr;
      tile_cfg_apply <= cfg_apply;
    end
  end

  // SYMBOL REGISTER
  logic symbol_clk;

  cpr_cg u_cg_symbol (
    .clk     (clk),
    .en      (derot_valid | rst),
    .test_en (scan_en),
    .gclk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (rst)
      sym_in_data <= '0;
    else
      sym_in_data <= derot_data;
  end

  // CONFIGURATION REGISTER
  logic config_clk;

  cpr_cg u_cg_config (
    .clk     (clk),
    .en      (cfg_wr | cfg_apply | rst),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      tile_cfg_tile  <= '0;
      tile_cfg_phase <= 1'b0;
      tile_cfg_cos   <= '0;
      tile_cfg_sin   <= '0;
      tile_cfg_qam   <= 1'b0;
    end
    else begin
      tile_cfg_tile  <= cfg_tile;
      tile_cfg_phase <= cfg_phase;
      tile_cfg_cos   <= cfg_cos;
      tile_cfg_sin   <= cfg_sin;
      tile_cfg_qam   <= cfg_qam;
    end
  end

endmodule
