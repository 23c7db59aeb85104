// Shadow and active offsets of the tile's two test phases, and the QAM mode.
module tile_cfg (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  // strap
  input  logic [3:0]           tile_id,
  // configuration bus
  input  logic                 cfg_wr,
  input  logic [3:0]           cfg_tile,
  input  logic                 cfg_phase,
  input  logic [11:0]          cfg_cos,
  input  logic [11:0]          cfg_sin,
  input  logic                 cfg_apply,
  input  logic                 cfg_qam,
  // active setting
  output logic [1:0][5:0][2:0] offset_cos,
  output logic [1:0][5:0][2:0] offset_sin,
  output logic                 offset_qam
);

  // BOOTH CODE
  // The active copies are held as radix-4 Booth digits {neg, two, one}, so the rotation's partial
  // products start straight from flops.
  function automatic logic [5:0][2:0] booth_code(input logic [11:0] coef);
    logic [12:0] bits;
    bits = {coef, 1'b0};
    for (int i = 0; i < 6; i++) begin
      booth_code[i][0] = bits[2*i+1] ^ bits[2*i];
      booth_code[i][1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      booth_code[i][2] = bits[2*i+2];
    end
  endfunction

  // offset 0 and 4096-QAM
  localparam logic [11:0]      COS_ZERO = 12'd2047;
  localparam logic [11:0]      SIN_ZERO = 12'd0;
  localparam logic [5:0][2:0]  COS_ZERO_CODE = booth_code(COS_ZERO);
  localparam logic [5:0][2:0]  SIN_ZERO_CODE = booth_code(SIN_ZERO);
  localparam logic             QAM_4096 = 1'b1;

  // EDGE REGISTERS
  logic [3:0]  tile_id_edge;
  logic        write_edge;
  logic [3:0]  tile_edge;
  logic        phase_edge;
  logic [11:0] cos_edge;
  logic [11:0] sin_edge;
  logic        apply_edge;
  logic        qam_edge;

  always_ff @(posedge clk) begin
    tile_id_edge <= tile_id;
    write_edge <= cfg_wr;
    tile_edge <= cfg_tile;
    phase_edge <= cfg_phase;
    cos_edge <= cfg_cos;
    sin_edge <= cfg_sin;
    apply_edge <= cfg_apply;
    qam_edge <= cfg_qam;
  end

  // SHADOW AND ACTIVE COPIES
  logic tile_match;
  logic apply_en;
  logic active_gclk;

  assign tile_match = write_edge & (tile_edge == tile_id_edge);
  assign apply_en = apply_edge | reset;

  cpr_cg u_cg_active (
    .clk     (clk),
    .en      (apply_en),
    .test_en (scan_en),
    .gclk    (active_gclk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_phase
    logic            write_en;
    logic            shadow_gclk;
    logic [11:0]     shadow_cos;
    logic [11:0]     shadow_sin;
    logic [5:0][2:0] active_cos;
    logic [5:0][2:0] active_sin;

    assign write_en = (tile_match & (phase_edge == 1'(p))) | reset;

    cpr_cg u_cg_shadow (
      .clk     (clk),
      .en      (write_en),
      .test_en (scan_en),
      .gclk    (shadow_gclk)
    );

    always_ff @(posedge shadow_gclk) begin
      if (reset) begin
        shadow_cos <= COS_ZERO;
        shadow_sin <= SIN_ZERO;
      end else begin
        shadow_cos <= cos_edge;
        shadow_sin <= sin_edge;
      end
    end

    always_ff @(posedge active_gclk) begin
      if (reset) begin
        active_cos <= COS_ZERO_CODE;
        active_sin <= SIN_ZERO_CODE;
      end else begin
        active_cos <= booth_code(shadow_cos);
        active_sin <= booth_code(shadow_sin);
      end
    end

    assign offset_cos[p] = active_cos;
    assign offset_sin[p] = active_sin;
  end

  always_ff @(posedge active_gclk) begin
    if (reset) begin
      offset_qam <= QAM_4096;
    end else begin
      offset_qam <= qam_edge;
    end
  end

endmodule
