// Self-checking testbench of cpr_tile, driven by the model's vectors.
module cpr_tile_tb;

  // PARAMETERS
  localparam int MAX_CYCLES = 1 << 18;
  localparam real CLK_EDGE_SHIFT_NS = 0.0005;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // SYMBOLS AND CONFIGURATION
  logic [3:0]   tile_id = '0;
  logic         sym_in_valid = 1'b0;
  logic [55:0]  sym_in_data = '0;
  logic         cfg_wr = 1'b0;
  logic [3:0]   cfg_tile = '0;
  logic         cfg_phase = 1'b0;
  logic [11:0]  cfg_cos = '0;
  logic [11:0]  cfg_sin = '0;
  logic         cfg_apply = 1'b0;
  logic         cfg_qam = 1'b0;

  // RESULTS
  logic         res_valid;
  logic [63:0]  res_wsum;
  logic [111:0] res_sym;

  // TEST
  logic         scan_en = 1'b0;
  logic [2:0]   scan_in = '0;
  logic [2:0]   scan_out;

  // DESIGN UNDER TEST
  cpr_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tile_id      (tile_id),
    .sym_in_valid (sym_in_valid),
    .sym_in_data  (sym_in_data),
    .cfg_wr       (cfg_wr),
    .cfg_tile     (cfg_tile),
    .cfg_phase    (cfg_phase),
    .cfg_cos      (cfg_cos),
    .cfg_sin      (cfg_sin),
    .cfg_apply    (cfg_apply),
    .cfg_qam      (cfg_qam),
    .res_valid    (res_valid),
    .res_wsum     (res_wsum),
    .res_sym      (res_sym)
  );

  // CLOCK
  // clk rises at 470 + 941*k ps, as at the top.
  real period_ns;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    #(period_ns / 2.0 - CLK_EDGE_SHIFT_NS);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // VECTORS
  string        test_name;
  string        case_dir;
  int           cycles;
  logic [31:0]  length_mem [2];
  logic [95:0]  in_mem [MAX_CYCLES];
  logic [179:0] out_mem [MAX_CYCLES];

  // RESULTS
  string failure = "";
  bit    failed = 1'b0;
  bit    done = 1'b0;
  bit    out_checking = 1'b0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void finish_run();
    if (done)
      return;
    done = 1'b1;
    if (failed)
      $display("BENCH FAIL %s", failure);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void record_failure(string message);
    if (done)
      return;
    $display("ERROR %s", message);
    if (!failed) begin
      failed = 1'b1;
      failure = message;
    end
  endfunction

  task automatic report_failure(string message);
    record_failure(message);
    finish_run();
    // $finish ends the run at the end of this time step; this process stops here.
    forever
      @(negedge clk);
  endtask

  task automatic load_vectors();
    string path;

    if (!$value$plusargs("test=%s", test_name))
      report_failure("no +test=<run> given");
    case_dir = {"tests/cases/tile/", test_name};

    path = {case_dir, "/len.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path});
    length_mem[1] = 32'hFFFF_FFFF;
    $readmemh(path, length_mem);
    cycles = int'(length_mem[0]);
    if (cycles < 1 || cycles > MAX_CYCLES)
      report_failure($sformatf("len.hex gives %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES));
    if (length_mem[1] > 32'd15)
      report_failure($sformatf("len.hex gives tile_id %0d, outside 0 to 15", length_mem[1]));

    // Reserved bits are preset to ones, so a short or malformed file shows.
    for (int k = 0; k < cycles; k++) begin
      in_mem[k] = {6'h3F, 90'h0};
      out_mem[k] = {2'h3, 178'h0};
    end

    path = {case_dir, "/in.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path});
    $readmemh(path, in_mem);
    path = {case_dir, "/out.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path});
    $readmemh(path, out_mem);

    for (int k = 0; k < cycles; k++) begin
      if (in_mem[k][95:90] != 6'h00)
        report_failure($sformatf("in.hex line %0d is missing or has reserved bits set", k + 1));
      if (out_mem[k][179:178] != 2'b00)
        report_failure($sformatf("out.hex line %0d is missing or has reserved bits set", k + 1));
    end
    $display("run %s: %0d cycles, tile_id %0d", test_name, cycles, length_mem[1]);
  endtask

  // STIMULUS
  task automatic drive_inputs(int cycle);
    logic [95:0] word;

    word = in_mem[cycle];
    sym_in_valid = word[89];
    rst_n = word[88];
    cfg_wr = word[87];
    cfg_tile = word[86:83];
    cfg_phase = word[82];
    cfg_cos = word[81:70];
    cfg_sin = word[69:58];
    cfg_apply = word[57];
    cfg_qam = word[56];
    sym_in_data = word[55:0];
  endtask

  // Called at the falling edge inside the cycle.
  task automatic check_outputs(int cycle);
    logic [176:0] got;
    logic [176:0] expected;

    if (out_mem[cycle][177])
      return;
    out_checking = 1'b1;
    got = {res_valid, res_wsum, res_sym};
    expected = out_mem[cycle][176:0];
    if ($isunknown(got))
      report_failure($sformatf("cycle %0d: tile outputs unknown, res_valid %b res_wsum %h res_sym %h",
                               cycle, res_valid, res_wsum, res_sym));
    if (got !== expected)
      report_failure($sformatf("cycle %0d: expected res_valid %b res_wsum %h res_sym %h, got res_valid %b res_wsum %h res_sym %h",
                               cycle, expected[176], expected[175:112], expected[111:0],
                               res_valid, res_wsum, res_sym));
  endtask

  // MAIN SEQUENCE
  initial begin : main
    real bench_period_ns;
    real limit_ns;

    if (!$value$plusargs("period_ns=%f", bench_period_ns))
      bench_period_ns = 0.941;
    load_vectors();
    tile_id = length_mem[1][3:0];
    drive_inputs(0);

    // watchdog
    limit_ns = real'(cycles + 1000) * bench_period_ns * 1.5;
    fork
      begin
        #(limit_ns);
        report_failure($sformatf("watchdog: %0.1f ns passed", limit_ns));
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle + 1 < cycles)
        drive_inputs(cycle + 1);
    end
    finish_run();
  end

  // ASSERTIONS
  // Results load only with res_valid and clear on reset, so while it is low they hold or read zero.
  logic [175:0] last_results = '0;

  always_ff @(negedge clk)
    last_results <= {res_wsum, res_sym};

  results_hold_when_idle: assert property (@(negedge clk) disable iff (!out_checking)
                                           !res_valid |-> ({res_wsum, res_sym} == last_results || {res_wsum, res_sym} == '0))
    else begin
      record_failure("assertion: res_wsum or res_sym changed while res_valid is low");
      finish_run();
    end

endmodule
