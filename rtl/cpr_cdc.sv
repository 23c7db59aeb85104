// Handshakes and synchronisers between pclk and clk.
module cpr_cdc (
  // PCLK DOMAIN
  input  logic        pclk,
  input  logic        pclk_rst,
  input  logic        apply_start,
  output logic        apply_busy,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        status_ready,
  output logic        status_lock,
  output logic [15:0] status_slip_count,
  output logic        status_core_reset,
  // CLK DOMAIN
  input  logic        clk,
  input  logic        rst,
  output logic        apply_request,
  input  logic        apply_done,
  input  logic        st_ready,
  input  logic        st_lock,
  input  logic [15:0] st_slip_count,
  output logic        slip_clear
);

  // RESET OF BOTH DOMAINS
  // Each handshake has one sending flop per side. A sender clears only while
  // both domains are in reset, so a reset of one domain alone leaves every
  // handshake running and neither makes nor loses an event.
  logic pclk_rst_sync;
  logic clk_clear;
  logic pclk_clear;

  cpr_sync2 u_sync_pclk_rst (
    .clk      (clk),
    .data_in  (pclk_rst),
    .data_out (pclk_rst_sync)
  );

  assign clk_clear  = rst & pclk_rst_sync;
  assign pclk_clear = pclk_rst & status_core_reset;

  // APPLY HANDSHAKE
  logic apply_req;
  logic apply_req_sync;
  logic apply_ack;
  logic apply_ack_sync;

  // request, pclk
  always_ff @(posedge pclk) begin
    if (pclk_clear)
      apply_req <= 1'b0;
    else if (apply_start)
      apply_req <= 1'b1;
    else if (apply_ack_sync)
      apply_req <= 1'b0;
  end

  cpr_sync2 u_sync_apply_req (
    .clk      (clk),
    .data_in  (apply_req),
    .data_out (apply_req_sync)
  );

  // acknowledge, clk
  always_ff @(posedge clk) begin
    if (clk_clear)
      apply_ack <= 1'b0;
    else if (apply_done)
      apply_ack <= 1'b1;
    else if (!apply_req_sync)
      apply_ack <= 1'b0;
  end

  cpr_sync2 u_sync_apply_ack (
    .clk      (pclk),
    .data_in  (apply_ack),
    .data_out (apply_ack_sync)
  );

  assign apply_request = apply_req_sync & ~apply_ack;
  assign apply_busy    = apply_req | apply_ack_sync;

  // SLIP-COUNT CLEAR HANDSHAKE
  logic clear_req;
  logic clear_req_sync;
  logic clear_ack;
  logic clear_ack_sync;

  // request, pclk
  always_ff @(posedge pclk) begin
    if (pclk_clear)
      clear_req <= 1'b0;
    else if (clear_start)
      clear_req <= 1'b1;
    else if (clear_ack_sync)
      clear_req <= 1'b0;
  end

  cpr_sync2 u_sync_clear_req (
    .clk      (clk),
    .data_in  (clear_req),
    .data_out (clear_req_sync)
  );

  // acknowledge, clk
  always_ff @(posedge clk) begin
    if (clk_clear)
      clear_ack <= 1'b0;
    else
      clear_ack <= clear_req_sync;
  end

  // clear pulse
  assign slip_clear = clear_req_sync & ~clear_ack & ~rst;

  cpr_sync2 u_sync_clear_ack (
    .clk      (pclk),
    .data_in  (clear_ack),
    .data_out (clear_ack_sync)
  );

  assign clear_busy = clear_req | clear_ack_sync;

  // CORE-IN-RESET FLAG
  cpr_sync2 u_sync_core_reset (
    .clk      (pclk),
    .data_in  (rst),
    .data_out (status_core_reset)
  );

  // STATUS SNAPSHOT
  logic        snapshot_req;
  logic        snapshot_req_sync;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic [17:0] snapshot_data;
  logic        snapshot_load;
  logic        ready_accepting;

  assign snapshot_load = ~snapshot_req & ~snapshot_ack_sync;

  // core_ready is high in the cycle before the first accepted capture.
  // STATUS.ready shows the cycles from that capture on, one cycle later.
  always_ff @(posedge clk) begin
    if (rst)
      ready_accepting <= 1'b0;
    else
      ready_accepting <= st_ready;
  end

  // request, clk
  always_ff @(posedge clk) begin
    if (clk_clear)
      snapshot_req <= 1'b0;
    else if (snapshot_load)
      snapshot_req <= 1'b1;
    else if (snapshot_ack_sync)
      snapshot_req <= 1'b0;
  end

  // The held data has no reset: it changes only between handshakes. During a
  // core reset the snapshot carries the status reset values, also in the
  // first reset cycle, before the status registers have cleared.
  always_ff @(posedge clk) begin
    if (snapshot_load)
      snapshot_data <= rst ? 18'd0 : {st_slip_count, st_lock, ready_accepting};
  end

  cpr_sync2 u_sync_snapshot_req (
    .clk      (pclk),
    .data_in  (snapshot_req),
    .data_out (snapshot_req_sync)
  );

  // acknowledge, pclk
  always_ff @(posedge pclk) begin
    if (pclk_clear)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= snapshot_req_sync;
  end

  // The copy is cleared while the core is in reset, so the first read after
  // the flag clears never shows status from before the reset.
  always_ff @(posedge pclk) begin
    if (pclk_rst || status_core_reset) begin
      status_ready      <= 1'b0;
      status_lock       <= 1'b0;
      status_slip_count <= 16'd0;
    end else if (snapshot_req_sync && !snapshot_ack) begin
      status_ready      <= snapshot_data[0];
      status_lock       <= snapshot_data[1];
      status_slip_count <= snapshot_data[17:2];
    end
  end

  cpr_sync2 u_sync_snapshot_ack (
    .clk      (clk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

endmodule
