// Properties of the configuration sequencer and broadcast register after a core reset.
module cfg_strobes #(
  parameter int N_TILES       = 16,
  parameter int SETTLED_AFTER = 80
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    apply_request,
  input logic                    shadow_enable,
  input logic                    shadow_qam,
  input logic                    shadow_hold,
  input logic                    shadow_int_clear,
  input logic [15:0]             shadow_kp,
  input logic [15:0]             shadow_ki,
  input logic [23:0]             shadow_freq_init,
  input logic [15:0]             shadow_lock_pairs,
  input logic [15:0]             shadow_lock_thresh,
  input logic [4:0]              shadow_slip_a,
  input logic [4:0]              shadow_slip_b,
  input logic [12*2*N_TILES-1:0] shadow_offset
);

  // SEQUENCER AND BROADCAST REGISTER
  logic                    core_ready;
  logic                    set_sw;
  logic                    set_enable;
  logic                    set_qam;
  logic                    set_hold;
  logic                    set_int_clear;
  logic [15:0]             set_kp;
  logic [15:0]             set_ki;
  logic [23:0]             set_freq_init;
  logic [15:0]             set_lock_pairs;
  logic [15:0]             set_lock_thresh;
  logic [4:0]              set_slip_a;
  logic [4:0]              set_slip_b;
  logic [12*2*N_TILES-1:0] set_offset;
  logic                    apply_done;
  logic                    cfg_wr;
  logic [3:0]              cfg_tile;
  logic                    cfg_phase;
  logic [11:0]             cfg_cos;
  logic [11:0]             cfg_sin;
  logic                    cfg_apply;
  logic                    cfg_qam;
  logic                    sym_in_valid;
  logic [55:0]             sym_in_data;
  logic                    tile_cfg_wr;
  logic [3:0]              tile_cfg_tile;
  logic                    tile_cfg_phase;
  logic [11:0]             tile_cfg_cos;
  logic [11:0]             tile_cfg_sin;
  logic                    tile_cfg_apply;
  logic                    tile_cfg_qam;

  cpr_cfg #(
    .N_TILES (N_TILES)
  ) u_cfg (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .apply_request      (apply_request),
    .apply_done         (apply_done),
    .shadow_enable      (shadow_enable),
    .shadow_qam         (shadow_qam),
    .shadow_hold        (shadow_hold),
    .shadow_int_clear   (shadow_int_clear),
    .shadow_kp          (shadow_kp),
    .shadow_ki          (shadow_ki),
    .shadow_freq_init   (shadow_freq_init),
    .shadow_lock_pairs  (shadow_lock_pairs),
    .shadow_lock_thresh (shadow_lock_thresh),
    .shadow_slip_a      (shadow_slip_a),
    .shadow_slip_b      (shadow_slip_b),
    .shadow_offset      (shadow_offset),
    .core_ready         (core_ready),
    .set_sw             (set_sw),
    .set_enable         (set_enable),
    .set_qam            (set_qam),
    .set_hold           (set_hold),
    .set_int_clear      (set_int_clear),
    .set_kp             (set_kp),
    .set_ki             (set_ki),
    .set_freq_init      (set_freq_init),
    .set_lock_pairs     (set_lock_pairs),
    .set_lock_thresh    (set_lock_thresh),
    .set_slip_a         (set_slip_a),
    .set_slip_b         (set_slip_b),
    .set_offset         (set_offset),
    .cfg_wr             (cfg_wr),
    .cfg_tile           (cfg_tile),
    .cfg_phase          (cfg_phase),
    .cfg_cos            (cfg_cos),
    .cfg_sin            (cfg_sin),
    .cfg_apply          (cfg_apply),
    .cfg_qam            (cfg_qam)
  );

  cpr_bcast u_bcast (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .derot_valid    (1'b0),
    .derot_data     ('0),
    .cfg_wr         (cfg_wr),
    .cfg_tile       (cfg_tile),
    .cfg_phase      (cfg_phase),
    .cfg_cos        (cfg_cos),
    .cfg_sin        (cfg_sin),
    .cfg_apply      (cfg_apply),
    .cfg_qam        (cfg_qam),
    .sym_in_valid   (sym_in_valid),
    .sym_in_data    (sym_in_data),
    .tile_cfg_wr    (tile_cfg_wr),
    .tile_cfg_tile  (tile_cfg_tile),
    .tile_cfg_phase (tile_cfg_phase),
    .tile_cfg_cos   (tile_cfg_cos),
    .tile_cfg_sin   (tile_cfg_sin),
    .tile_cfg_apply (tile_cfg_apply),
    .tile_cfg_qam   (tile_cfg_qam)
  );

  // CYCLES SINCE THE LAST CORE RESET
  // The properties start after the first reset edge, from any start state,
  // so reset_seen alone has an initial value.
  logic       reset_seen = 1'b0;
  logic [7:0] since_reset;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    if (rst)
      since_reset <= 8'd0;
    else if (since_reset != 8'hFF)
      since_reset <= since_reset + 8'd1;
  end

  // PROPERTIES
  // A write and an apply never reach the tiles in the same cycle, and no
  // switch loads the settings for SETTLED_AFTER cycles after a reset.
  always_comb begin
    if (reset_seen) begin
      assert (!(cfg_wr && cfg_apply));
      assert (!(tile_cfg_wr && tile_cfg_apply));
      if (since_reset < 8'(SETTLED_AFTER))
        assert (!u_cfg.switch_load);
    end
  end

endmodule
