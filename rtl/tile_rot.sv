// Rotation of a symbol pair by one test phase's offset.
module tile_rot (
  input  logic            product_gclk,
  input  logic            rotated_gclk,
  // symbols in
  input  logic [55:0]     sym_data,
  // offset as Booth digits {neg, two, one}
  input  logic [5:0][2:0] offset_cos,
  input  logic [5:0][2:0] offset_sin,
  input  logic            offset_qam,
  // rotated symbols
  output logic [55:0]     rotated_data,
  output logic            rotated_qam
);

  // I*c + Q*s + 1024 fits 27 bits signed
  localparam int WIDTH = 27;
  localparam int DIGITS = 6;
  localparam int ROUND_SHIFT = 11;
  localparam int LOW_BITS = 3;

  // BOOTH RADIX-4 ROWS
  // Rows are sign extended to WIDTH, so the sum is exact modulo 2**WIDTH. The +1 of a negated row
  // sits in the free low bits of the next row, and the last one is returned. With flip set every
  // digit is negated, and a zero digit then gives an all-ones row plus its +1, which is still zero.
  function automatic void booth_rows(
    input  logic [13:0]                  x,
    input  logic [DIGITS-1:0][2:0]       coef,
    input  logic                         flip,
    output logic [DIGITS-1:0][WIDTH-1:0] rows,
    output logic                         last_neg
  );
    logic [14:0]      multiple;
    logic [WIDTH-1:0] row;
    logic             neg;
    logic             prev_neg;

    prev_neg = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      neg = coef[i][2] ^ flip;
      if (coef[i][0]) begin
        multiple = {x[13], x};
      end else if (coef[i][1]) begin
        multiple = {x, 1'b0};
      end else begin
        multiple = '0;
      end
      if (neg) begin
        multiple = ~multiple;
      end
      row = {{(WIDTH-15){multiple[14]}}, multiple} << (2*i);
      if (i > 0) begin
        row[2*i-2] = prev_neg;
      end
      rows[i] = row;
      prev_neg = neg;
    end
    last_neg = prev_neg;
  endfunction

  // 3:2 compressor
  function automatic void compress(
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic [WIDTH-1:0] c,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] carry
  );
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // TERMS
  // Term k is I' of symbol k/2 for even k and Q' for odd k, with I' = I*c + Q*s and Q' = Q*c - I*s.
  for (genvar k = 0; k < 4; k++) begin : g_term
    logic [13:0]                  own;
    logic [13:0]                  other;
    logic [DIGITS-1:0][WIDTH-1:0] cos_rows;
    logic [DIGITS-1:0][WIDTH-1:0] sin_rows;
    logic                         cos_neg;
    logic                         sin_neg;
    logic [12:0][WIDTH-1:0]       level_1;
    logic [8:0][WIDTH-1:0]        level_2;
    logic [5:0][WIDTH-1:0]        level_3;
    logic [3:0][WIDTH-1:0]        level_4;
    logic [2:0][WIDTH-1:0]        level_5;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0]             csa_sum;
    logic [WIDTH-2:0]             csa_major;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:LOW_BITS]      product_sum;
    logic [WIDTH-2:LOW_BITS-1]    product_major;
    logic [15:0]                  rounded;
    logic [13:0]                  term;
    logic [13:0]                  rotated_term;

    assign own = sym_data[14*k +: 14];
    assign other = sym_data[14*(k^1) +: 14];

    // partial products and compressor tree
    always_comb begin
      booth_rows(own, offset_cos, 1'b0, cos_rows, cos_neg);
      booth_rows(other, offset_sin, 1'(k % 2), sin_rows, sin_neg);

      // last +1 of each product and the rounding constant 2**10
      level_1[11:0] = {sin_rows, cos_rows};
      level_1[12] = '0;
      level_1[12][ROUND_SHIFT] = cos_neg | sin_neg;
      level_1[12][ROUND_SHIFT-1] = ~(cos_neg ^ sin_neg);

      for (int g = 0; g < 4; g++) begin
        compress(level_1[3*g], level_1[3*g+1], level_1[3*g+2], level_2[2*g], level_2[2*g+1]);
      end
      level_2[8] = level_1[12];

      for (int g = 0; g < 3; g++) begin
        compress(level_2[3*g], level_2[3*g+1], level_2[3*g+2], level_3[2*g], level_3[2*g+1]);
      end

      for (int g = 0; g < 2; g++) begin
        compress(level_3[3*g], level_3[3*g+1], level_3[3*g+2], level_4[2*g], level_4[2*g+1]);
      end

      compress(level_4[0], level_4[1], level_4[2], level_5[0], level_5[1]);
      level_5[2] = level_4[3];

      // last level as sum and unshifted majority
      csa_sum = level_5[0] ^ level_5[1] ^ level_5[2];
      csa_major = (level_5[0][WIDTH-2:0] & level_5[1][WIDTH-2:0])
                | (level_5[0][WIDTH-2:0] & level_5[2][WIDTH-2:0])
                | (level_5[1][WIDTH-2:0] & level_5[2][WIDTH-2:0]);
    end

    // Columns 0 and 1 leave the tree with no majority bit, so sum bits 2 to 0 never carry and are
    // not stored.
    always_ff @(posedge product_gclk) begin
      product_sum <= csa_sum[WIDTH-1:LOW_BITS];
      product_major <= csa_major[WIDTH-2:LOW_BITS-1];
    end

    // round half up, saturate to 14 bits
    always_comb begin
      rounded = 16'((product_sum + product_major) >> (ROUND_SHIFT - LOW_BITS));
      if (rounded[15:13] == 3'b000 || rounded[15:13] == 3'b111) begin
        term = rounded[13:0];
      end else if (rounded[15]) begin
        term = 14'h2000;
      end else begin
        term = 14'h1fff;
      end
    end

    always_ff @(posedge rotated_gclk) begin
      rotated_term <= term;
    end

    assign rotated_data[14*k +: 14] = rotated_term;
  end

  // QAM MODE
  // The mode travels with the pair, so an apply switches it on the same pair as the offsets.
  logic product_qam;

  always_ff @(posedge product_gclk) begin
    product_qam <= offset_qam;
  end

  always_ff @(posedge rotated_gclk) begin
    rotated_qam <= product_qam;
  end

endmodule
