// Registered cosine and sine of a 12-bit phase from a quarter-wave table.
module cpr_sincos (
  input  logic        clk,
  input  logic [11:0] phase,
  output logic [11:0] cos,
  output logic [11:0] sin
);

  // QUARTER-WAVE TABLE
  // Entry k is min(2047, floor(sin(2*pi*k/4096) * 2048 + 0.5)) for k = 0..1024.
  // Both lookups are indexed by r directly, so no 1024 - r subtractor sits in
  // the path: RISING[r] = T[r] and FALLING[r] = T[1024 - r].
  typedef logic [1023:0][10:0] quarter_table_t;

  function automatic logic [10:0] quarter_sine(input int k);
    real    angle;
    real    scaled;
    int     value;
    angle  = 2.0 * 3.14159265358979323846 * real'(k) / 4096.0;
    scaled = $floor($sin(angle) * 2048.0 + 0.5);
    value  = int'(scaled);
    if (value > 2047)
      value = 2047;
    return value[10:0];
  endfunction

  function automatic quarter_table_t build_table(input logic falling);
    quarter_table_t table_out;
    for (int r = 0; r < 1024; r++)
      table_out[r] = falling ? quarter_sine(1024 - r) : quarter_sine(r);
    return table_out;
  endfunction

  localparam quarter_table_t RISING  = build_table(1'b0);
  localparam quarter_table_t FALLING = build_table(1'b1);

  // LOOKUP
  logic [1:0]  quadrant;
  logic [9:0]  offset;
  logic [10:0] rising_value;
  logic [10:0] falling_value;
  logic [10:0] sin_magnitude;
  logic [10:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;
  logic [11:0] sin_next;
  logic [11:0] cos_next;

  assign quadrant = phase[11:10];
  assign offset   = phase[9:0];

  assign rising_value  = RISING[offset];
  assign falling_value = FALLING[offset];

  always_comb begin
    sin_magnitude = quadrant[0] ? falling_value : rising_value;
    cos_magnitude = quadrant[0] ? rising_value : falling_value;
    sin_negative  = quadrant[1];
    cos_negative  = quadrant[1] ^ quadrant[0];
    sin_next      = sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    cos_next      = cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    cos <= cos_next;
    sin <= sin_next;
  end

endmodule
