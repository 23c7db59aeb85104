// APB3 slave with the configuration shadows and status registers.
module cpr_apb #(
  parameter int N_TILES = 16
) (
  // CLOCK AND RESET
  input  logic                       pclk,
  input  logic                       rst,
  input  logic                       scan_en,
  // APB3
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [11:0]                paddr,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,
  // HANDSHAKES
  output logic                       apply_start,
  input  logic                       apply_busy,
  output logic                       clear_start,
  input  logic                       clear_busy,
  // STATUS SNAPSHOT
  input  logic                       status_ready,
  input  logic                       status_lock,
  input  logic [15:0]                status_slip_count,
  input  logic                       status_core_reset,
  // SHADOWS
  output logic                       shadow_enable,
  output logic                       shadow_qam,
  output logic                       shadow_hold,
  output logic                       shadow_int_clear,
  output logic [15:0]                shadow_kp,
  output logic [15:0]                shadow_ki,
  output logic [23:0]                shadow_freq_init,
  output logic [15:0]                shadow_lock_pairs,
  output logic [15:0]                shadow_lock_thresh,
  output logic [4:0]                 shadow_slip_a,
  output logic [4:0]                 shadow_slip_b,
  output logic [12*2*N_TILES-1:0]    shadow_offset
);

  localparam int N_PHASES = 2 * N_TILES;
  localparam logic [31:0] ID_VALUE = {24'h435052, 8'(N_TILES)};

  // ADDRESS DECODE
  logic       aligned;
  logic       is_id;
  logic       is_ctrl;
  logic       is_kp;
  logic       is_ki;
  logic       is_freq_init;
  logic       is_lock_cfg;
  logic       is_slip_cfg;
  logic       is_apply;
  logic       is_status;
  logic       is_slip_count;
  logic       is_offset;
  logic [5:0] offset_index;
  logic       is_shadow;
  logic       is_core;
  logic       mapped;

  assign aligned      = (paddr[1:0] == 2'b00);
  assign offset_index = paddr[7:2];

  assign is_id         = aligned && (paddr[11:2] == 10'h000);
  assign is_ctrl       = aligned && (paddr[11:2] == 10'h001);
  assign is_kp         = aligned && (paddr[11:2] == 10'h002);
  assign is_ki         = aligned && (paddr[11:2] == 10'h003);
  assign is_freq_init  = aligned && (paddr[11:2] == 10'h004);
  assign is_lock_cfg   = aligned && (paddr[11:2] == 10'h005);
  assign is_slip_cfg   = aligned && (paddr[11:2] == 10'h006);
  assign is_apply      = aligned && (paddr[11:2] == 10'h007);
  assign is_status     = aligned && (paddr[11:2] == 10'h008);
  assign is_slip_count = aligned && (paddr[11:2] == 10'h009);
  assign is_offset     = aligned && (paddr[11:8] == 4'h1) && (32'(offset_index) < N_PHASES);

  assign is_shadow = is_ctrl | is_kp | is_ki | is_freq_init | is_lock_cfg | is_slip_cfg | is_offset;
  assign is_core   = is_apply | is_status | is_slip_count;
  assign mapped    = is_id | is_shadow | is_core;

  // ERRORS
  logic access_error;

  assign access_error = ~mapped
                      | (pwrite & (is_id | is_status))
                      | (status_core_reset & is_core);

  // READ DATA
  logic [11:0] offset_read;
  logic [31:0] read_value;
  logic [31:0] response_data;

  logic [11:0] offset_shadow [N_PHASES];

  always_comb begin
    offset_read = 12'd0;
    for (int p = 0; p < N_PHASES; p++) begin
      if (offset_index == 6'(p))
        offset_read = offset_shadow[p];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_ctrl)
      read_value = {28'd0, shadow_int_clear, shadow_hold, shadow_qam, shadow_enable};
    if (is_kp)
      read_value = {16'd0, shadow_kp};
    if (is_ki)
      read_value = {16'd0, shadow_ki};
    if (is_freq_init)
      read_value = {8'd0, shadow_freq_init};
    if (is_lock_cfg)
      read_value = {shadow_lock_thresh, shadow_lock_pairs};
    if (is_slip_cfg)
      read_value = {19'd0, shadow_slip_b, 3'd0, shadow_slip_a};
    if (is_apply)
      read_value = {31'd0, apply_busy};
    if (is_status)
      read_value = {29'd0, status_core_reset, status_lock, status_ready};
    if (is_slip_count)
      read_value = {16'd0, status_slip_count};
    if (is_offset)
      read_value = {20'd0, offset_read};
  end

  // A STATUS read while the core is in reset errors but still shows the flag.
  always_comb begin
    if (pwrite)
      response_data = 32'd0;
    else if (access_error && is_status && status_core_reset)
      response_data = 32'h0000_0004;
    else if (access_error)
      response_data = 32'd0;
    else
      response_data = read_value;
  end

  // WAIT CONDITIONS
  logic response_ready;

  always_comb begin
    response_ready = 1'b1;
    if (pwrite && !access_error && is_slip_count)
      response_ready = ~clear_busy;
    else if (pwrite && !access_error)
      response_ready = ~apply_busy;
  end

  // RESPONSE REGISTERS
  // Set at the edge that ends the setup phase and again at each edge of a
  // wait, so an access held by a reset or a busy handshake answers from the
  // state at its last wait edge, and a core reset ends a waiting write.
  logic setup_phase;
  logic access_phase;
  logic evaluate;
  logic complete;

  assign setup_phase  = psel & ~penable;
  assign access_phase = psel & penable;
  assign evaluate     = setup_phase | (access_phase & ~pready);
  assign complete     = access_phase & pready;

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready  <= 1'b0;
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end else if (evaluate) begin
      pready  <= response_ready;
      prdata  <= response_data;
      pslverr <= access_error;
    end else if (complete) begin
      pready  <= 1'b0;
      prdata  <= 32'd0;
      pslverr <= 1'b0;
    end
  end

  // WRITE STROBES
  // An access that completes in the first reset cycle writes nothing.
  logic write_strobe;

  assign write_strobe = complete & pwrite & ~pslverr & ~rst;
  assign apply_start  = write_strobe & is_apply;
  assign clear_start  = write_strobe & is_slip_count;

  // SHADOW RESET
  // The shadows are the held data of the apply crossing, so they keep their
  // values through the reset until no apply is busy. The domain's reset is
  // held meanwhile, which leaves at least one cycle to clear them.
  logic shadow_reset;

  assign shadow_reset = rst & ~apply_busy;

  // SETTING SHADOWS
  always_ff @(posedge pclk) begin
    if (shadow_reset) begin
      shadow_enable    <= 1'b1;
      shadow_qam       <= 1'b1;
      shadow_hold      <= 1'b0;
      shadow_int_clear <= 1'b0;
    end else if (write_strobe && is_ctrl) begin
      shadow_enable    <= pwdata[0];
      shadow_qam       <= pwdata[1];
      shadow_hold      <= pwdata[2];
      shadow_int_clear <= pwdata[3];
    end
  end

  always_ff @(posedge pclk) begin
    if (shadow_reset)
      shadow_kp <= 16'h0028;
    else if (write_strobe && is_kp)
      shadow_kp <= pwdata[15:0];
  end

  always_ff @(posedge pclk) begin
    if (shadow_reset)
      shadow_ki <= 16'h0030;
    else if (write_strobe && is_ki)
      shadow_ki <= pwdata[15:0];
  end

  always_ff @(posedge pclk) begin
    if (shadow_reset)
      shadow_freq_init <= 24'd0;
    else if (write_strobe && is_freq_init)
      shadow_freq_init <= pwdata[23:0];
  end

  always_ff @(posedge pclk) begin
    if (shadow_reset) begin
      shadow_lock_pairs  <= 16'h0400;
      shadow_lock_thresh <= 16'h1800;
    end else if (write_strobe && is_lock_cfg) begin
      shadow_lock_pairs  <= pwdata[15:0];
      shadow_lock_thresh <= pwdata[31:16];
    end
  end

  always_ff @(posedge pclk) begin
    if (shadow_reset) begin
      shadow_slip_a <= 5'd12;
      shadow_slip_b <= 5'd16;
    end else if (write_strobe && is_slip_cfg) begin
      shadow_slip_a <= pwdata[4:0];
      shadow_slip_b <= pwdata[12:8];
    end
  end

  // OFFSET SHADOWS
  // One clock gate per register, opened by its write strobe or by the shadow reset.
  for (genvar p = 0; p < N_PHASES; p++) begin : g_offset
    localparam logic [11:0] DEFAULT_OFFSET = (p % 2 == 1) ? 12'(-(p + 1)) : 12'(p);

    logic        offset_write;
    logic        offset_clk;
    logic [11:0] offset_value;

    assign offset_write = write_strobe & is_offset & (offset_index == 6'(p));

    cpr_cg u_cg_offset (
      .clk     (pclk),
      .en      (offset_write | shadow_reset),
      .test_en (scan_en),
      .gclk    (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      if (shadow_reset)
        offset_value <= DEFAULT_OFFSET;
      else
        offset_value <= pwdata[11:0];
    end

    assign offset_shadow[p]          = offset_value;
    assign shadow_offset[12*p +: 12] = offset_value;
  end

endmodule
