// Lock detector and cycle-slip detector on the loop updates.
module cpr_slip #(
  parameter int N_TILES = 16
) (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // SETTINGS
  input  logic        set_load_threshold,
  input  logic        set_load_detector,
  input  logic [15:0] set_lock_thresh,
  input  logic [15:0] set_lock_pairs,
  input  logic        set_int_clear,
  input  logic [23:0] set_freq_init,
  input  logic [4:0]  set_slip_a,
  input  logic [4:0]  set_slip_b,
  // WINNERS, CYCLE 11
  input  logic        winner_valid,
  input  logic [19:0] winner_unwrap,
  input  logic [31:0] winner_sum,
  // PAIR ERROR, CYCLE 12
  input  logic        err_valid,
  input  logic [11:0] err,
  // LOOP UPDATE, CYCLE 14
  input  logic        freq_valid,
  input  logic [23:0] freq_word,
  input  logic [23:0] nco_phase,
  // STATUS
  input  logic        slip_clear,
  output logic        st_lock,
  output logic [15:0] st_slip_count
);

  // THRESHOLD SETTING, CYCLE 11
  logic [15:0] lock_thresh;
  logic        threshold_setting_clk;

  cpr_cg u_cg_threshold_setting (
    .clk     (clk),
    .en      (set_load_threshold | rst),
    .test_en (scan_en),
    .gclk    (threshold_setting_clk)
  );

  always_ff @(posedge threshold_setting_clk) begin
    if (rst)
      lock_thresh <= 16'h1800;
    else
      lock_thresh <= set_lock_thresh;
  end

  // DETECTOR SETTINGS, CYCLE 14
  logic        int_clear;
  logic [23:0] freq_init;
  logic [15:0] lock_pairs;
  logic [4:0]  slip_a;
  logic [4:0]  slip_b;
  logic        detector_setting_clk;

  cpr_cg u_cg_detector_setting (
    .clk     (clk),
    .en      (set_load_detector | rst),
    .test_en (scan_en),
    .gclk    (detector_setting_clk)
  );

  always_ff @(posedge detector_setting_clk) begin
    if (rst) begin
      int_clear  <= 1'b0;
      freq_init  <= '0;
      lock_pairs <= 16'h0400;
      slip_a     <= 5'd12;
      slip_b     <= 5'd16;
    end
    else begin
      int_clear  <= set_int_clear;
      freq_init  <= set_freq_init;
      lock_pairs <= set_lock_pairs;
      slip_a     <= set_slip_a;
      slip_b     <= set_slip_b;
    end
  end

  // GOOD PAIR
  logic signed [9:0] unwrap_0;
  logic signed [9:0] unwrap_1;
  logic              offsets_inner;
  logic              sums_low;
  logic              good_next;

  assign unwrap_0      = winner_unwrap[9:0];
  assign unwrap_1      = winner_unwrap[19:10];
  assign offsets_inner = (unwrap_0 >= -10'(N_TILES)) && (unwrap_0 <= 10'(N_TILES))
                      && (unwrap_1 >= -10'(N_TILES)) && (unwrap_1 <= 10'(N_TILES));
  assign sums_low      = (winner_sum[15:0] <= lock_thresh) && (winner_sum[31:16] <= lock_thresh);
  assign good_next     = offsets_inner & sums_low;

  // PIPELINE TO CYCLE 14
  logic        good_12;
  logic        good_13;
  logic        good_14;
  logic [11:0] err_13;
  logic [11:0] err_14;
  logic        valid_13;
  logic        stage12_clk;
  logic        stage13_clk;
  logic        stage14_clk;

  always_ff @(posedge clk) begin
    if (rst)
      valid_13 <= 1'b0;
    else
      valid_13 <= err_valid;
  end

  cpr_cg u_cg_stage12 (
    .clk     (clk),
    .en      (winner_valid | rst),
    .test_en (scan_en),
    .gclk    (stage12_clk)
  );

  cpr_cg u_cg_stage13 (
    .clk     (clk),
    .en      (err_valid | rst),
    .test_en (scan_en),
    .gclk    (stage13_clk)
  );

  cpr_cg u_cg_stage14 (
    .clk     (clk),
    .en      (valid_13 | rst),
    .test_en (scan_en),
    .gclk    (stage14_clk)
  );

  always_ff @(posedge stage12_clk) begin
    if (rst)
      good_12 <= 1'b0;
    else
      good_12 <= good_next;
  end

  always_ff @(posedge stage13_clk) begin
    if (rst) begin
      good_13 <= 1'b0;
      err_13  <= '0;
    end
    else begin
      good_13 <= good_12;
      err_13  <= err;
    end
  end

  always_ff @(posedge stage14_clk) begin
    if (rst) begin
      good_14 <= 1'b0;
      err_14  <= '0;
    end
    else begin
      good_14 <= good_13;
      err_14  <= err_13;
    end
  end

  // LOCK DETECTOR
  // Once set, lock clears only after 128 bad pairs in a row: at the
  // reference level bad stretches of up to 54 pairs follow the carrier.
  localparam logic [7:0] LOSS_PAIRS = 8'd128;

  logic [15:0] run;
  logic [15:0] run_next;
  logic [7:0]  miss;
  logic [7:0]  miss_next;
  logic        lock;
  logic        lock_next;
  logic        run_clk;

  always_comb begin
    if (!good_14)
      run_next = '0;
    else if (run == 16'hFFFF)
      run_next = run;
    else
      run_next = run + 16'd1;
  end

  always_comb begin
    if (good_14)
      miss_next = '0;
    else if (miss == 8'hFF)
      miss_next = miss;
    else
      miss_next = miss + 8'd1;
  end

  assign lock_next = (run_next >= lock_pairs) || (lock && (miss_next < LOSS_PAIRS));

  cpr_cg u_cg_run (
    .clk     (clk),
    .en      (freq_valid | rst),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (rst) begin
      run  <= '0;
      miss <= '0;
      lock <= 1'b0;
    end
    else begin
      run  <= run_next;
      miss <= miss_next;
      lock <= lock_next;
    end
  end

  assign st_lock = lock;

  // SLIP DETECTOR
  // rnd(x, s) is (x >>> s) plus bit s-1 of x; the operands are sign-extended
  // so that every shift up to 31 reads a defined bit.
  logic [23:0]        tracker_phase;
  logic signed [31:0] freq_average;
  logic               armed;
  logic [23:0]        recovered_phase;
  logic signed [23:0] difference;
  logic               beyond_quarter;
  logic               within_eighth;
  logic               slip;
  logic [23:0]        slip_step;
  logic [23:0]        moved_phase;
  logic signed [23:0] moved_difference;
  logic signed [31:0] difference_wide;
  logic signed [23:0] difference_shifted;
  logic               difference_round;
  logic [23:0]        phase_correction;
  logic [23:0]        freq_advance;
  logic signed [32:0] freq_error;
  logic        [31:0] freq_error_low;
  logic signed [32:0] freq_error_shifted;
  logic               freq_error_round;
  logic signed [33:0] freq_average_sum;
  logic signed [31:0] freq_average_next;
  logic [23:0]        tracker_phase_next;
  logic               armed_next;

  assign recovered_phase = nco_phase + {err_14[11], err_14, 11'd0};
  assign difference      = recovered_phase - tracker_phase;
  assign beyond_quarter  = (difference > 24'sh20_0000) || (difference < -24'sh20_0000);
  assign within_eighth   = (difference < 24'sh10_0000) && (difference > -24'sh10_0000);
  assign slip            = armed & beyond_quarter;

  // The tracker moves by pi/2 toward the recovered phase.
  assign slip_step        = difference[23] ? 24'hC0_0000 : 24'h40_0000;
  assign moved_phase      = slip ? tracker_phase + slip_step : tracker_phase;
  assign moved_difference = slip ? difference - slip_step : difference;

  assign difference_wide    = {{8{moved_difference[23]}}, moved_difference};
  assign difference_shifted = moved_difference >>> slip_a;
  assign difference_round   = (slip_a == 5'd0) ? 1'b0 : difference_wide[slip_a - 5'd1];
  assign phase_correction   = difference_shifted + {23'd0, difference_round};
  assign freq_advance       = freq_average[31:8] + {23'd0, freq_average[7]};

  assign freq_error         = {freq_word[23], freq_word, 8'd0} - {freq_average[31], freq_average};
  assign freq_error_shifted = freq_error >>> slip_b;
  assign freq_error_low     = freq_error[31:0];
  assign freq_error_round   = (slip_b == 5'd0) ? 1'b0 : freq_error_low[slip_b - 5'd1];
  assign freq_average_sum   = {{2{freq_average[31]}}, freq_average} + {freq_error_shifted[32], freq_error_shifted}
                            + {33'd0, freq_error_round};

  always_comb begin
    if (int_clear) begin
      tracker_phase_next = recovered_phase;
      freq_average_next  = {freq_init, 8'd0};
      armed_next         = 1'b0;
    end
    else begin
      tracker_phase_next = moved_phase + freq_advance + phase_correction;
      if (freq_average_sum > 34'sh0_7FFF_FFFF)
        freq_average_next = 32'sh7FFF_FFFF;
      else if (freq_average_sum < -34'sh0_8000_0000)
        freq_average_next = 32'sh8000_0000;
      else
        freq_average_next = freq_average_sum[31:0];
      if (slip)
        armed_next = 1'b0;
      else if (!armed && within_eighth)
        armed_next = 1'b1;
      else
        armed_next = armed;
    end
  end

  logic tracker_clk;

  cpr_cg u_cg_tracker (
    .clk     (clk),
    .en      (freq_valid | rst),
    .test_en (scan_en),
    .gclk    (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    if (rst) begin
      tracker_phase <= '0;
      freq_average  <= '0;
      armed         <= 1'b1;
    end
    else begin
      tracker_phase <= tracker_phase_next;
      freq_average  <= freq_average_next;
      armed         <= armed_next;
    end
  end

  // SLIP COUNT
  // A clear in the cycle of a slip wins.
  logic count_clk;

  cpr_cg u_cg_count (
    .clk     (clk),
    .en      (freq_valid | slip_clear | rst),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst || slip_clear)
      st_slip_count <= '0;
    else if (freq_valid && slip && !int_clear && st_slip_count != 16'hFFFF)
      st_slip_count <= st_slip_count + 16'd1;
  end

endmodule
