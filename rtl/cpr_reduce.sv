// Tournament tree that picks the test phase with the least window sum per symbol.
module cpr_reduce #(
  parameter int N_TILES = 16
) (
  // CLOCK AND RESET
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // SETTINGS
  input  logic                     set_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12*2*N_TILES-1:0]  set_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  // TILE RESULTS
  input  logic                     res_valid,
  input  logic                     tile_rst_n,
  input  logic [64*N_TILES-1:0]    res_wsum,
  input  logic [112*N_TILES-1:0]   res_sym,
  // WINNERS
  output logic                     winner_valid,
  output logic [19:0]              winner_unwrap,
  output logic [31:0]              winner_sum,
  output logic [55:0]              winner_sym
);

  // TREE SIZE
  // Every level halves the count, so 24 to 32 test phases all take five levels.
  localparam int N_PH = 2 * N_TILES;
  localparam int N_LEVEL1 = N_TILES;
  localparam int N_LEVEL2 = (N_LEVEL1 + 1) / 2;
  localparam int N_LEVEL3 = (N_LEVEL2 + 1) / 2;
  localparam int N_LEVEL4 = (N_LEVEL3 + 1) / 2;

  if (N_TILES < 12 || N_TILES > 16) begin : size_check
    $error("N_TILES must be 12 to 16");
  end

  typedef struct packed {
    logic [15:0] sum;
    logic [27:0] sym;
  } candidate_t;

  // ACTIVE OFFSET TABLE
  // The table keeps only the low ten bits of each offset, which are all that
  // unwrap(o) = ((o + 512) mod 1024) - 512 reads. Reset values are the default
  // offsets 0, -2, +2, -4, +4 and so on.
  logic [N_PH-1:0][9:0] offset_table;
  logic                 table_clk;

  cpr_cg u_cg_table (
    .clk     (clk),
    .en      (set_load | rst),
    .test_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int p = 0; p < N_PH; p++) begin
      if (rst) begin
        if (p == 0)
          offset_table[p] <= '0;
        else if (p % 2 == 1)
          offset_table[p] <= 10'(-(p + 1));
        else
          offset_table[p] <= 10'(p);
      end
      else begin
        offset_table[p] <= set_offset[12*p +: 10];
      end
    end
  end

  // VALID BITS
  // The tiles clear their outputs two edges after the centre, and a core reset
  // can last only two cycles. The first level therefore also stays in reset
  // while the tiles' reset is asserted, so that it never takes a result that
  // was in flight in the tiles before the reset.
  logic valid_level2;
  logic valid_level4;

  always_ff @(posedge clk) begin
    if (rst || !tile_rst_n)
      valid_level2 <= 1'b0;
    else
      valid_level2 <= res_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_level4 <= 1'b0;
      winner_valid <= 1'b0;
    end
    else begin
      valid_level4 <= valid_level2;
      winner_valid <= valid_level4;
    end
  end

  // CLOCK GATES
  logic level2_clk;
  logic level4_clk;
  logic winner_clk;

  cpr_cg u_cg_level2 (
    .clk     (clk),
    .en      (res_valid | rst),
    .test_en (scan_en),
    .gclk    (level2_clk)
  );

  cpr_cg u_cg_level4 (
    .clk     (clk),
    .en      (valid_level2 | rst),
    .test_en (scan_en),
    .gclk    (level4_clk)
  );

  cpr_cg u_cg_winner (
    .clk     (clk),
    .en      (valid_level4 | rst),
    .test_en (scan_en),
    .gclk    (winner_clk)
  );

  // TREE PER SYMBOL SLOT
  // The left input of a node always holds the lower indices, so the right one
  // wins only when strictly less, and ties go to the lowest index. Each level
  // adds one index bit, the side that won; node k of level L thus holds the
  // index relative to k*2**L, and the root holds the test phase itself.
  for (genvar j = 0; j < 2; j++) begin : slot
    candidate_t       leaf [N_PH];
    candidate_t       level1 [N_LEVEL1];
    logic             level1_index [N_LEVEL1];
    candidate_t       level2 [N_LEVEL2];
    logic [1:0]       level2_index [N_LEVEL2];
    candidate_t       level2_q [N_LEVEL2];
    logic [1:0]       level2_index_q [N_LEVEL2];
    candidate_t       level3 [N_LEVEL3];
    logic [2:0]       level3_index [N_LEVEL3];
    candidate_t       level4 [N_LEVEL4];
    logic [3:0]       level4_index [N_LEVEL4];
    candidate_t       level4_q [N_LEVEL4];
    logic [3:0]       level4_index_q [N_LEVEL4];
    candidate_t       level5;
    logic [4:0]       level5_index;
    logic             level5_right;
    logic [9:0]       offset;

    // Leaves: tile t holds test phases 2t and 2t+1.
    for (genvar p = 0; p < N_PH; p++) begin : leaf_slot
      assign leaf[p].sum = res_wsum[64*(p/2) + 16*(2*(p%2)+j) +: 16];
      assign leaf[p].sym = res_sym[112*(p/2) + 28*(2*(p%2)+j) +: 28];
    end

    // Levels 1 and 2, registered in cycle 9
    for (genvar k = 0; k < N_LEVEL1; k++) begin : node1
      logic right;
      assign right           = leaf[2*k+1].sum < leaf[2*k].sum;
      assign level1[k]       = right ? leaf[2*k+1] : leaf[2*k];
      assign level1_index[k] = right;
    end

    for (genvar k = 0; k < N_LEVEL2; k++) begin : node2
      if (2*k+1 < N_LEVEL1) begin : pair
        logic right;
        assign right           = level1[2*k+1].sum < level1[2*k].sum;
        assign level2[k]       = right ? level1[2*k+1] : level1[2*k];
        assign level2_index[k] = right ? {1'b1, level1_index[2*k+1]} : {1'b0, level1_index[2*k]};
      end
      else begin : single
        assign level2[k]       = level1[2*k];
        assign level2_index[k] = {1'b0, level1_index[2*k]};
      end
    end

    always_ff @(posedge level2_clk) begin
      for (int k = 0; k < N_LEVEL2; k++) begin
        if (rst) begin
          level2_q[k]       <= '0;
          level2_index_q[k] <= '0;
        end
        else begin
          level2_q[k]       <= level2[k];
          level2_index_q[k] <= level2_index[k];
        end
      end
    end

    // Levels 3 and 4, registered in cycle 10
    for (genvar k = 0; k < N_LEVEL3; k++) begin : node3
      if (2*k+1 < N_LEVEL2) begin : pair
        logic right;
        assign right           = level2_q[2*k+1].sum < level2_q[2*k].sum;
        assign level3[k]       = right ? level2_q[2*k+1] : level2_q[2*k];
        assign level3_index[k] = right ? {1'b1, level2_index_q[2*k+1]} : {1'b0, level2_index_q[2*k]};
      end
      else begin : single
        assign level3[k]       = level2_q[2*k];
        assign level3_index[k] = {1'b0, level2_index_q[2*k]};
      end
    end

    for (genvar k = 0; k < N_LEVEL4; k++) begin : node4
      if (2*k+1 < N_LEVEL3) begin : pair
        logic right;
        assign right           = level3[2*k+1].sum < level3[2*k].sum;
        assign level4[k]       = right ? level3[2*k+1] : level3[2*k];
        assign level4_index[k] = right ? {1'b1, level3_index[2*k+1]} : {1'b0, level3_index[2*k]};
      end
      else begin : single
        assign level4[k]       = level3[2*k];
        assign level4_index[k] = {1'b0, level3_index[2*k]};
      end
    end

    always_ff @(posedge level4_clk) begin
      for (int k = 0; k < N_LEVEL4; k++) begin
        if (rst) begin
          level4_q[k]       <= '0;
          level4_index_q[k] <= '0;
        end
        else begin
          level4_q[k]       <= level4[k];
          level4_index_q[k] <= level4_index[k];
        end
      end
    end

    // Level 5 and unwrapped offset, registered in cycle 11
    assign level5_right = level4_q[1].sum < level4_q[0].sum;
    assign level5       = level5_right ? level4_q[1] : level4_q[0];
    assign level5_index = level5_right ? {1'b1, level4_index_q[1]} : {1'b0, level4_index_q[0]};

    // Indices at or above N_PH never win; the loop keeps the lookup defined for them.
    always_comb begin
      offset = '0;
      for (int p = 0; p < N_PH; p++) begin
        if (level5_index == 5'(p))
          offset = offset_table[p];
      end
    end

    always_ff @(posedge winner_clk) begin
      if (rst) begin
        winner_unwrap[10*j +: 10] <= '0;
        winner_sum[16*j +: 16]    <= '0;
        winner_sym[28*j +: 28]    <= '0;
      end
      else begin
        winner_unwrap[10*j +: 10] <= offset;
        winner_sum[16*j +: 16]    <= level5.sum;
        winner_sym[28*j +: 28]    <= level5.sym;
      end
    end
  end

endmodule
