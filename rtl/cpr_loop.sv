// Second-order loop filter: gain products, integrator and frequency word.
module cpr_loop (
  // CLOCK AND RESET
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // SETTINGS
  input  logic        set_load_gain,
  input  logic        set_load_integrator,
  input  logic        set_hold,
  input  logic [15:0] set_kp,
  input  logic [15:0] set_ki,
  input  logic        set_int_clear,
  input  logic [23:0] set_freq_init,
  // PAIR ERROR
  input  logic        err_valid,
  input  logic [11:0] err,
  // LOCK DETECTOR
  input  logic        lock,
  // FREQUENCY WORD
  output logic        freq_valid,
  output logic [23:0] freq_word
);

  // GAIN SETTINGS, CYCLE 12
  logic        hold;
  logic [15:0] kp;
  logic [15:0] ki;
  logic        gain_setting_clk;

  cpr_cg u_cg_gain_setting (
    .clk     (clk),
    .en      (set_load_gain | rst),
    .test_en (scan_en),
    .gclk    (gain_setting_clk)
  );

  always_ff @(posedge gain_setting_clk) begin
    if (rst) begin
      hold <= 1'b0;
      kp   <= 16'd40;
      ki   <= 16'd48;
    end
    else begin
      hold <= set_hold;
      kp   <= set_kp;
      ki   <= set_ki;
    end
  end

  // INTEGRATOR SETTINGS, CYCLE 13
  logic        int_clear;
  logic [23:0] freq_init;
  logic        integrator_setting_clk;

  cpr_cg u_cg_integrator_setting (
    .clk     (clk),
    .en      (set_load_integrator | rst),
    .test_en (scan_en),
    .gclk    (integrator_setting_clk)
  );

  always_ff @(posedge integrator_setting_clk) begin
    if (rst) begin
      int_clear <= 1'b0;
      freq_init <= '0;
    end
    else begin
      int_clear <= set_int_clear;
      freq_init <= set_freq_init;
    end
  end

  // GAIN PRODUCTS
  // Only the low 24 bits of the proportional term reach the frequency word,
  // so it is formed modulo 2**24. Hold clears the products rather than the
  // error, to keep the setting off the multiplier inputs.
  logic        [23:0] proportional_product;
  logic signed [27:0] integral_product;
  logic        [23:0] proportional_next;
  logic signed [27:0] integral_next;
  logic        [23:0] proportional;
  logic signed [27:0] integral;
  logic               product_valid;
  logic               product_clk;

  assign proportional_product = {{12{err[11]}}, err} * {8'd0, kp};
  assign integral_product     = $signed(err) * $signed({1'b0, ki});
  assign proportional_next    = hold ? '0 : proportional_product;
  assign integral_next        = hold ? '0 : integral_product;

  cpr_cg u_cg_product (
    .clk     (clk),
    .en      (err_valid | rst),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      freq_valid    <= 1'b0;
    end
    else begin
      product_valid <= err_valid;
      freq_valid    <= product_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    if (rst) begin
      proportional <= '0;
      integral     <= '0;
    end
    else begin
      proportional <= proportional_next;
      integral     <= integral_next;
    end
  end

  // INTEGRATOR AND FREQUENCY WORD
  // rnd(integ, 8) is integ[31:8] plus integ[7], taken as the carry in.
  logic signed [31:0] integrator;
  logic signed [32:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic        [23:0] freq_word_next;
  logic               integrator_clk;

  assign integrator_sum = {integrator[31], integrator} + {{5{integral[27]}}, integral};

  // While the loop is out of lock the integrator is held at FREQ_INIT, as
  // with int_clear. Integrating the clipped error of a pull-in from beyond
  // the test-phase window can run the loop away to a false frequency.
  always_comb begin
    if (int_clear || !lock)
      integrator_next = {freq_init, 8'd0};
    else if (integrator_sum > 33'sh0_7FFF_FFFF)
      integrator_next = 32'sh7FFF_FFFF;
    else if (integrator_sum < -33'sh0_8000_0000)
      integrator_next = 32'sh8000_0000;
    else
      integrator_next = integrator_sum[31:0];
  end

  assign freq_word_next = integrator_next[31:8] + proportional + {23'd0, integrator_next[7]};

  cpr_cg u_cg_integrator (
    .clk     (clk),
    .en      (product_valid | rst),
    .test_en (scan_en),
    .gclk    (integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (rst) begin
      integrator <= '0;
      freq_word  <= '0;
    end
    else begin
      integrator <= integrator_next;
      freq_word  <= freq_word_next;
    end
  end

endmodule
