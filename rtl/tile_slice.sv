// Slicer and squared distance of a rotated pair.
module tile_slice (
  input  logic        error_gclk,
  input  logic        distance_gclk,
  // rotated symbols
  input  logic [55:0] rotated_data,
  input  logic        rotated_qam,
  // distances
  output logic [27:0] distance_data
);

  localparam logic [6:0] ERROR_MAX = 7'h3f;
  localparam logic [6:0] ERROR_MIN = 7'h40;

  // ERROR
  // Inside +-4096 the nearest level is never clamped, so the error is the offset from the middle of
  // the cell, which is 128 wide for 4096-QAM and 256 wide (error halved) for 1024-QAM. Outside that
  // range the clamped error always saturates.
  logic [3:0][6:0] error;

  for (genvar k = 0; k < 4; k++) begin : g_component
    // bits 11 to 8 never change the error
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] x;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]  halved;
    logic [6:0]  component_error;

    assign x = rotated_data[14*k +: 14];
    assign halved = {~x[7], x[6:1]};

    always_comb begin
      if (x[13:12] == 2'b01) begin
        component_error = ERROR_MAX;
      end else if (x[13:12] == 2'b10) begin
        component_error = ERROR_MIN;
      end else if (rotated_qam) begin
        component_error = {~x[6], x[5:0]};
      end else if (x[0] && halved != ERROR_MAX) begin
        component_error = halved + 7'd1;
      end else begin
        component_error = halved;
      end
    end

    always_ff @(posedge error_gclk) begin
      error[k] <= component_error;
    end
  end

  // DISTANCE
  for (genvar j = 0; j < 2; j++) begin : g_symbol
    logic signed [6:0]  error_i;
    logic signed [6:0]  error_q;
    logic signed [13:0] square_i;
    logic signed [13:0] square_q;
    logic [13:0]        distance;

    assign error_i = error[2*j];
    assign error_q = error[2*j+1];

    // each square is at most 4,096 and the sum at most 8,192
    always_comb begin
      square_i = error_i * error_i;
      square_q = error_q * error_q;
      distance = square_i + square_q;
    end

    always_ff @(posedge distance_gclk) begin
      distance_data[14*j +: 14] <= distance;
    end
  end

endmodule
