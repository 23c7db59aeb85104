// Configuration sequencer for the settings, the tiles and the atomic switch.
module cpr_cfg #(
  parameter int N_TILES = 16
) (
  // CLOCK AND RESET
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  // APPLY HANDSHAKE
  input  logic                       apply_request,
  output logic                       apply_done,
  // SHADOWS
  input  logic                       shadow_enable,
  input  logic                       shadow_qam,
  input  logic                       shadow_hold,
  input  logic                       shadow_int_clear,
  input  logic [15:0]                shadow_kp,
  input  logic [15:0]                shadow_ki,
  input  logic [23:0]                shadow_freq_init,
  input  logic [15:0]                shadow_lock_pairs,
  input  logic [15:0]                shadow_lock_thresh,
  input  logic [4:0]                 shadow_slip_a,
  input  logic [4:0]                 shadow_slip_b,
  input  logic [12*2*N_TILES-1:0]    shadow_offset,
  // CORE STATE
  output logic                       core_ready,
  // SETTINGS
  output logic                       set_sw,
  output logic                       set_enable,
  output logic                       set_qam,
  output logic                       set_hold,
  output logic                       set_int_clear,
  output logic [15:0]                set_kp,
  output logic [15:0]                set_ki,
  output logic [23:0]                set_freq_init,
  output logic [15:0]                set_lock_pairs,
  output logic [15:0]                set_lock_thresh,
  output logic [4:0]                 set_slip_a,
  output logic [4:0]                 set_slip_b,
  output logic [12*2*N_TILES-1:0]    set_offset,
  // TILE CONFIGURATION BUS
  output logic                       cfg_wr,
  output logic [3:0]                 cfg_tile,
  output logic                       cfg_phase,
  output logic [11:0]                cfg_cos,
  output logic [11:0]                cfg_sin,
  output logic                       cfg_apply,
  output logic                       cfg_qam
);

  localparam int N_PHASES     = 2 * N_TILES;
  localparam int OFFSET_WIDTH = 12 * N_PHASES;

  // Sequencer steps, counted from 0 in cycle R + 1, with C = R + N_PHASES + 8.
  localparam logic [5:0] STEP_SWITCH = 6'(N_PHASES + 5);
  localparam logic [5:0] STEP_APPLY  = 6'(N_PHASES + 6);
  localparam logic [5:0] STEP_DONE   = 6'(N_PHASES + 7);
  localparam logic [5:0] STEP_LAST   = 6'(N_PHASES + 8);

  function automatic logic [11:0] default_offset(input logic [4:0] index);
    logic [11:0] magnitude;
    magnitude = 12'(index) + 12'(index[0]);
    return index[0] ? -magnitude : magnitude;
  endfunction

  function automatic logic [OFFSET_WIDTH-1:0] default_offsets();
    logic [OFFSET_WIDTH-1:0] table_value;
    for (int p = 0; p < N_PHASES; p++)
      table_value[12*p +: 12] = default_offset(5'(p));
    return table_value;
  endfunction

  localparam logic [OFFSET_WIDTH-1:0] DEFAULT_OFFSETS = default_offsets();

  // SEQUENCER
  logic       active;
  logic       serving;
  logic       reset_pending;
  logic       captured;
  logic [5:0] step;
  logic       start_reset;
  logic       start_apply;
  logic       capture;
  logic       switch_load;

  assign start_reset = ~active & reset_pending;
  assign start_apply = ~active & ~reset_pending & apply_request;

  // The shadows are captured as soon as the request is seen, also during the
  // post-reset load. They hold until the acknowledge has returned, through a
  // reset of either domain alone, so a capture after a core reset is the same.
  assign capture     = apply_request & ~captured;
  assign switch_load = active & serving & (step == STEP_SWITCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      serving       <= 1'b0;
      reset_pending <= 1'b1;
      step          <= 6'd0;
    end else if (start_reset || start_apply) begin
      active        <= 1'b1;
      serving       <= start_apply;
      reset_pending <= 1'b0;
      step          <= 6'd0;
    end else if (active && step == STEP_LAST) begin
      active        <= 1'b0;
      serving       <= 1'b0;
      step          <= 6'd0;
    end else if (active) begin
      step          <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      captured <= 1'b0;
    else
      captured <= apply_request & (captured | capture);
  end

  // STAGED SETTINGS
  logic                    staged_enable;
  logic                    staged_qam;
  logic                    staged_hold;
  logic                    staged_int_clear;
  logic [15:0]             staged_kp;
  logic [15:0]             staged_ki;
  logic [23:0]             staged_freq_init;
  logic [15:0]             staged_lock_pairs;
  logic [15:0]             staged_lock_thresh;
  logic [4:0]              staged_slip_a;
  logic [4:0]              staged_slip_b;
  logic [OFFSET_WIDTH-1:0] staged_offset;
  logic                    staged_offset_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_enable      <= 1'b1;
      staged_qam         <= 1'b1;
      staged_hold        <= 1'b0;
      staged_int_clear   <= 1'b0;
      staged_kp          <= 16'h0028;
      staged_ki          <= 16'h0030;
      staged_freq_init   <= 24'd0;
      staged_lock_pairs  <= 16'h0400;
      staged_lock_thresh <= 16'h1800;
      staged_slip_a      <= 5'd12;
      staged_slip_b      <= 5'd16;
    end else if (capture) begin
      staged_enable      <= shadow_enable;
      staged_qam         <= shadow_qam;
      staged_hold        <= shadow_hold;
      staged_int_clear   <= shadow_int_clear;
      staged_kp          <= shadow_kp;
      staged_ki          <= shadow_ki;
      staged_freq_init   <= shadow_freq_init;
      staged_lock_pairs  <= shadow_lock_pairs;
      staged_lock_thresh <= shadow_lock_thresh;
      staged_slip_a      <= shadow_slip_a;
      staged_slip_b      <= shadow_slip_b;
    end
  end

  cpr_cg u_cg_staged_offset (
    .clk     (clk),
    .en      (capture | rst),
    .test_en (scan_en),
    .gclk    (staged_offset_clk)
  );

  always_ff @(posedge staged_offset_clk) begin
    if (rst)
      staged_offset <= DEFAULT_OFFSETS;
    else
      staged_offset <= shadow_offset;
  end

  // OFFSET SELECT
  // The post-reset load sends the default offsets, since a request that
  // arrives meanwhile may already have overwritten the staged copy.
  logic        select_valid;
  logic [4:0]  select_index;
  logic [11:0] select_offset;
  logic        address_valid;
  logic [4:0]  address_index;
  logic [11:0] address_phase;

  assign select_valid = active & (step < 6'(N_PHASES));
  assign select_index = step[4:0];

  always_comb begin
    select_offset = default_offset(select_index);
    if (serving) begin
      for (int p = 0; p < N_PHASES; p++) begin
        if (select_index == 5'(p))
          select_offset = staged_offset[12*p +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_index <= 5'd0;
      address_phase <= 12'd0;
    end else begin
      address_valid <= select_valid;
      address_index <= select_index;
      address_phase <= select_offset;
    end
  end

  // COSINE AND SINE
  logic [11:0] table_cos;
  logic [11:0] table_sin;
  logic        table_valid;
  logic [4:0]  table_index;

  cpr_sincos u_sincos (
    .clk   (clk),
    .phase (address_phase),
    .cos   (table_cos),
    .sin   (table_sin)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      table_index <= 5'd0;
    end else begin
      table_valid <= address_valid;
      table_index <= address_index;
    end
  end

  // TILE CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr    <= 1'b0;
      cfg_tile  <= 4'd0;
      cfg_phase <= 1'b0;
      cfg_cos   <= 12'd0;
      cfg_sin   <= 12'd0;
    end else begin
      cfg_wr    <= table_valid;
      cfg_tile  <= table_index[4:1];
      cfg_phase <= table_index[0];
      cfg_cos   <= table_cos;
      cfg_sin   <= table_sin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_apply <= 1'b0;
    else
      cfg_apply <= active & (step == STEP_APPLY);
  end

  // set_qam changes at the edge that starts C - 1, so it is settled by C.
  assign cfg_qam = set_qam;

  // SWITCH AND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      set_sw     <= 1'b0;
      apply_done <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      set_sw     <= active & (step == STEP_SWITCH);
      apply_done <= active & serving & (step == STEP_DONE);
      core_ready <= core_ready | (active & ~serving & (step == STEP_SWITCH));
    end
  end

  // SETTINGS
  logic set_offset_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_enable      <= 1'b1;
      set_qam         <= 1'b1;
      set_hold        <= 1'b0;
      set_int_clear   <= 1'b0;
      set_kp          <= 16'h0028;
      set_ki          <= 16'h0030;
      set_freq_init   <= 24'd0;
      set_lock_pairs  <= 16'h0400;
      set_lock_thresh <= 16'h1800;
      set_slip_a      <= 5'd12;
      set_slip_b      <= 5'd16;
    end else if (switch_load) begin
      set_enable      <= staged_enable;
      set_qam         <= staged_qam;
      set_hold        <= staged_hold;
      set_int_clear   <= staged_int_clear;
      set_kp          <= staged_kp;
      set_ki          <= staged_ki;
      set_freq_init   <= staged_freq_init;
      set_lock_pairs  <= staged_lock_pairs;
      set_lock_thresh <= staged_lock_thresh;
      set_slip_a      <= staged_slip_a;
      set_slip_b      <= staged_slip_b;
    end
  end

  cpr_cg u_cg_set_offset (
    .clk     (clk),
    .en      (switch_load | rst),
    .test_en (scan_en),
    .gclk    (set_offset_clk)
  );

  always_ff @(posedge set_offset_clk) begin
    if (rst)
      set_offset <= DEFAULT_OFFSETS;
    else
      set_offset <= staged_offset;
  end

endmodule
