// Top level of the carrier recovery for 1024- and 4096-QAM symbol pairs.
module cpr_top #(
  parameter  int N_TILES     = 16,
  localparam int SCAN_CHAINS = 3 * N_TILES + 4
) (
  // CORE CLOCK AND RESET
  input  logic                   clk,
  input  logic                   rst_n,
  // SYMBOLS IN
  input  logic [55:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  // SYMBOLS OUT
  output logic [55:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  // APB3
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int N_PH = 2 * N_TILES;

  // RESETS
  // The APB domain stays in reset while an apply is busy.
  logic rst;
  logic pclk_rst;
  logic apply_busy;

  cpr_rst_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .rst       (rst)
  );

  cpr_rst_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .hold      (apply_busy),
    .rst       (pclk_rst)
  );

  // APB SLAVE
  logic                 apply_start;
  logic                 clear_start;
  logic                 clear_busy;
  logic                 status_ready;
  logic                 status_lock;
  logic [15:0]          status_slip_count;
  logic                 status_core_reset;
  logic                 shadow_enable;
  logic                 shadow_qam;
  logic                 shadow_hold;
  logic                 shadow_int_clear;
  logic [15:0]          shadow_kp;
  logic [15:0]          shadow_ki;
  logic [23:0]          shadow_freq_init;
  logic [15:0]          shadow_lock_pairs;
  logic [15:0]          shadow_lock_thresh;
  logic [4:0]           shadow_slip_a;
  logic [4:0]           shadow_slip_b;
  logic [12*N_PH-1:0]   shadow_offset;

  cpr_apb #(
    .N_TILES (N_TILES)
  ) u_apb (
    .pclk               (pclk),
    .rst                (pclk_rst),
    .scan_en            (scan_en),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .apply_start        (apply_start),
    .apply_busy         (apply_busy),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .status_ready       (status_ready),
    .status_lock        (status_lock),
    .status_slip_count  (status_slip_count),
    .status_core_reset  (status_core_reset),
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
    .shadow_offset      (shadow_offset)
  );

  // CLOCK-DOMAIN CROSSINGS
  logic        apply_request;
  logic        apply_done;
  logic        st_ready;
  logic        st_lock;
  logic [15:0] st_slip_count;
  logic        slip_clear;

  cpr_cdc u_cdc (
    .pclk              (pclk),
    .pclk_rst          (pclk_rst),
    .apply_start       (apply_start),
    .apply_busy        (apply_busy),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .status_ready      (status_ready),
    .status_lock       (status_lock),
    .status_slip_count (status_slip_count),
    .status_core_reset (status_core_reset),
    .clk               (clk),
    .rst               (rst),
    .apply_request     (apply_request),
    .apply_done        (apply_done),
    .st_ready          (st_ready),
    .st_lock           (st_lock),
    .st_slip_count     (st_slip_count),
    .slip_clear        (slip_clear)
  );

  // CONFIGURATION SEQUENCER
  logic               core_ready;
  logic               set_sw;
  logic               set_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               set_qam;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               set_hold;
  logic               set_int_clear;
  logic [15:0]        set_kp;
  logic [15:0]        set_ki;
  logic [23:0]        set_freq_init;
  logic [15:0]        set_lock_pairs;
  logic [15:0]        set_lock_thresh;
  logic [4:0]         set_slip_a;
  logic [4:0]         set_slip_b;
  logic [12*N_PH-1:0] set_offset;
  logic               cfg_wr;
  logic [3:0]         cfg_tile;
  logic               cfg_phase;
  logic [11:0]        cfg_cos;
  logic [11:0]        cfg_sin;
  logic               cfg_apply;
  logic               cfg_qam;

  cpr_cfg #(
    .N_TILES (N_TILES)
  ) u_cfg (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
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

  assign st_ready = core_ready;

  // SETTING SWITCH DELAYS
  // A unit whose stage handles the pair captured at cycle c in cycle c+s
  // loads its copy of a setting when switch_delay[s] is high.
  logic [14:0] switch_delay;

  assign switch_delay[0] = set_sw;

  always_ff @(posedge clk) begin
    if (rst)
      switch_delay[14:1] <= '0;
    else
      switch_delay[14:1] <= switch_delay[13:0];
  end

  // INPUT, CYCLE 0
  logic        in_valid;
  logic [55:0] in_data;

  cpr_in u_in (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .set_sw        (switch_delay[0]),
    .set_enable    (set_enable),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .in_valid      (in_valid),
    .in_data       (in_data)
  );

  // DEROTATION, CYCLES 1 AND 2
  logic [23:0] nco_phase;
  logic [11:0] nco_cos;
  logic [11:0] nco_sin;
  logic        derot_valid;
  logic [55:0] derot_data;

  cpr_derot u_derot (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin),
    .derot_valid (derot_valid),
    .derot_data  (derot_data)
  );

  // BROADCAST, CYCLE 2
  logic        sym_in_valid;
  logic [55:0] sym_in_data;
  logic        tile_cfg_wr;
  logic [3:0]  tile_cfg_tile;
  logic        tile_cfg_phase;
  logic [11:0] tile_cfg_cos;
  logic [11:0] tile_cfg_sin;
  logic        tile_cfg_apply;
  logic        tile_cfg_qam;

  cpr_bcast u_bcast (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .derot_valid    (derot_valid),
    .derot_data     (derot_data),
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

  // TILES, CYCLES 3 TO 8
  // An instance array, so that the tiles are named u_tile[i]; each vector
  // below is split across it with tile i on slice i. The tiles take a
  // synchronous reset one register after the core reset.
  logic                     tile_rst_n;
  logic [4*N_TILES-1:0]     tile_id;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_TILES-1:0]       res_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [64*N_TILES-1:0]    res_wsum;
  logic [112*N_TILES-1:0]   res_sym;

  always_ff @(posedge clk) begin
    tile_rst_n <= ~rst;
  end

  for (genvar i = 0; i < N_TILES; i++) begin : strap
    assign tile_id[4*i +: 4] = 4'(i);
  end

  cpr_tile u_tile [N_TILES-1:0] (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*N_TILES-1:0]),
    .scan_out     (scan_out[3*N_TILES-1:0]),
    .tile_id      (tile_id),
    .sym_in_valid (sym_in_valid),
    .sym_in_data  (sym_in_data),
    .cfg_wr       (tile_cfg_wr),
    .cfg_tile     (tile_cfg_tile),
    .cfg_phase    (tile_cfg_phase),
    .cfg_cos      (tile_cfg_cos),
    .cfg_sin      (tile_cfg_sin),
    .cfg_apply    (tile_cfg_apply),
    .cfg_qam      (tile_cfg_qam),
    .res_valid    (res_valid),
    .res_wsum     (res_wsum),
    .res_sym      (res_sym)
  );

  // REDUCTION, CYCLES 9 TO 11
  // Every tile raises res_valid in the same cycle, so tile 0's serves for all.
  logic        winner_valid;
  logic [19:0] winner_unwrap;
  logic [31:0] winner_sum;
  logic [55:0] winner_sym;

  cpr_reduce #(
    .N_TILES (N_TILES)
  ) u_reduce (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .set_load      (switch_delay[10]),
    .set_offset    (set_offset),
    .res_valid     (res_valid[0]),
    .tile_rst_n    (tile_rst_n),
    .res_wsum      (res_wsum),
    .res_sym       (res_sym),
    .winner_valid  (winner_valid),
    .winner_unwrap (winner_unwrap),
    .winner_sum    (winner_sum),
    .winner_sym    (winner_sym)
  );

  // OUTPUT, CYCLES 12 AND 13
  cpr_out u_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .winner_valid  (winner_valid),
    .winner_sym    (winner_sym),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid)
  );

  // PAIR ERROR, CYCLE 12
  logic        err_valid;
  logic [11:0] err;

  cpr_perr u_perr (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .winner_valid  (winner_valid),
    .winner_unwrap (winner_unwrap),
    .err_valid     (err_valid),
    .err           (err)
  );

  // LOOP FILTER, CYCLES 13 AND 14
  logic        freq_valid;
  logic [23:0] freq_word;

  cpr_loop u_loop (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .set_load_gain       (switch_delay[12]),
    .set_load_integrator (switch_delay[13]),
    .set_hold            (set_hold),
    .set_kp              (set_kp),
    .set_ki              (set_ki),
    .set_int_clear       (set_int_clear),
    .set_freq_init       (set_freq_init),
    .err_valid           (err_valid),
    .err                 (err),
    .lock                (st_lock),
    .freq_valid          (freq_valid),
    .freq_word           (freq_word)
  );

  // NCO, CYCLE 15
  cpr_nco u_nco (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .freq_valid (freq_valid),
    .freq_word  (freq_word),
    .nco_phase  (nco_phase),
    .nco_cos    (nco_cos),
    .nco_sin    (nco_sin)
  );

  // LOCK AND SLIP DETECTORS
  cpr_slip #(
    .N_TILES (N_TILES)
  ) u_slip (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .set_load_threshold (switch_delay[11]),
    .set_load_detector  (switch_delay[14]),
    .set_lock_thresh    (set_lock_thresh),
    .set_lock_pairs     (set_lock_pairs),
    .set_int_clear      (set_int_clear),
    .set_freq_init      (set_freq_init),
    .set_slip_a         (set_slip_a),
    .set_slip_b         (set_slip_b),
    .winner_valid       (winner_valid),
    .winner_unwrap      (winner_unwrap),
    .winner_sum         (winner_sum),
    .err_valid          (err_valid),
    .err                (err),
    .freq_valid         (freq_valid),
    .freq_word          (freq_word),
    .nco_phase          (nco_phase),
    .slip_clear         (slip_clear),
    .st_lock            (st_lock),
    .st_slip_count      (st_slip_count)
  );

  // SCAN
  // The tiles bring their own chains; the flow stitches the top's four.
  assign scan_out[SCAN_CHAINS-1 -: 4] = '0;

endmodule
