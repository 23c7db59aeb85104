// Self-checking testbench of cpr_top, driven by the model's vectors.
module cpr_top_tb;

  // PARAMETERS
  // The top is built with its default N_TILES, which must match this value.
  localparam int N_TILES = 16;
  localparam int SCAN_CHAINS = 3 * N_TILES + 4;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_LINES = 1 << 14;
  localparam int MAX_WINDOWS = 16;
  localparam int FIRST_LATENCY = 10;
  localparam int MAX_CANDIDATES = 15;
  localparam int APB_WAIT_LIMIT = 1000;     // pclk cycles of PREADY low taken as a hang
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_FIRST_RISE_NS = 5.0005;
  localparam real PCLK_SAMPLE_NS = 4.0;     // after a falling edge, 1 ns before the next rising edge
  localparam real CLK_EDGE_SHIFT_NS = 0.0005;

  // CORE CLOCK AND SYMBOLS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [55:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [55:0] m_axis_tdata;
  logic        m_axis_tvalid;

  // APB
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // TEST
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  cpr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // clk rises at 470 + 941*k ps and pclk at 5000.5 + 10000*m ps, so no two edges meet.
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

  initial begin : apb_clock
    #(PCLK_FIRST_RISE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // VECTORS
  string        test_name;
  string        case_dir;
  int           cycles;
  int           script_lines;
  int           candidates;
  logic [31:0]  length_mem [3];
  logic [59:0]  in_mem [MAX_CYCLES];
  logic [59:0]  out_mem [MAX_CYCLES];
  logic [59:0]  candidate_mem [MAX_CYCLES];
  logic [127:0] apb_mem [MAX_LINES];
  logic [56:0]  got_mem [MAX_CYCLES];

  // RESULTS
  string failure = "";
  bit    failed = 1'b0;
  bit    done = 1'b0;
  bit    keep_going = 1'b0;
  bit    out_checking = 1'b0;
  bit    script_done = 1'b0;
  bit    apb_busy = 1'b0;
  int    apb_line = -1;
  int    window_count = 0;
  int    window_from [MAX_WINDOWS];
  int    window_to [MAX_WINDOWS];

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

  // The latency run keeps going on output mismatches so that its candidates can still be matched.
  task automatic report_failure(string message, bit stop);
    record_failure(message);
    if (stop || !keep_going) begin
      finish_run();
      // $finish ends the run at the end of this time step; this process stops here.
      forever
        @(negedge clk);
    end
  endtask

  task automatic load_vectors();
    string path;

    if (!$value$plusargs("test=%s", test_name))
      report_failure("no +test=<run> given", 1'b1);
    case_dir = {"tests/cases/top/", test_name};

    path = {case_dir, "/len.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path}, 1'b1);
    length_mem[2] = 32'hFFFF_FFFF;
    $readmemh(path, length_mem);
    cycles = int'(length_mem[0]);
    script_lines = int'(length_mem[1]);
    candidates = int'(length_mem[2]);
    if (cycles < 1 || cycles > MAX_CYCLES)
      report_failure($sformatf("len.hex gives %0d cycles, outside 1 to %0d", cycles, MAX_CYCLES), 1'b1);
    if (script_lines < 1 || script_lines > MAX_LINES)
      report_failure($sformatf("len.hex gives %0d script lines, outside 1 to %0d", script_lines, MAX_LINES), 1'b1);
    if (candidates < 0 || candidates > MAX_CANDIDATES)
      report_failure($sformatf("len.hex gives %0d candidate latencies, outside 0 to %0d", candidates, MAX_CANDIDATES), 1'b1);
    keep_going = candidates > 0;

    // Reserved bits are preset to ones, so a short or malformed file shows.
    for (int k = 0; k < cycles; k++) begin
      in_mem[k] = {4'hF, 56'h0};
      out_mem[k] = {4'hF, 56'h0};
    end
    for (int k = 0; k < script_lines; k++)
      apb_mem[k] = {32'h0, 8'h00, 12'h0, 12'hFFF, 64'h0};

    path = {case_dir, "/in.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path}, 1'b1);
    $readmemh(path, in_mem);
    path = {case_dir, "/out.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path}, 1'b1);
    $readmemh(path, out_mem);
    path = {case_dir, "/apb.hex"};
    if (!file_exists(path))
      report_failure({"missing ", path}, 1'b1);
    $readmemh(path, apb_mem);

    for (int k = 0; k < cycles; k++) begin
      if (in_mem[k][59:57] != 3'b000)
        report_failure($sformatf("in.hex line %0d is missing or has reserved bits set", k + 1), 1'b1);
      if (out_mem[k][59:58] != 2'b00)
        report_failure($sformatf("out.hex line %0d is missing or has reserved bits set", k + 1), 1'b1);
    end
    for (int k = 0; k < script_lines; k++) begin
      if (apb_mem[k][75:64] != 12'h000)
        report_failure($sformatf("apb.hex line %0d is missing or has reserved bits set", k + 1), 1'b1);
    end
    $display("run %s: %0d cycles, %0d script lines, %0d candidate latencies", test_name, cycles, script_lines, candidates);
  endtask

  // SYMBOL STREAM
  task automatic drive_inputs(int cycle);
    s_axis_tvalid = in_mem[cycle][56];
    s_axis_tdata = in_mem[cycle][55:0];
  endtask

  // Called at the falling edge inside the cycle.
  task automatic check_outputs(int cycle);
    logic [56:0] got;
    logic [56:0] expected;

    got = {m_axis_tvalid, m_axis_tdata};
    got_mem[cycle] = got;
    if (out_mem[cycle][57])
      return;
    out_checking = 1'b1;
    expected = out_mem[cycle][56:0];
    if ($isunknown(got)) begin
      report_failure($sformatf("cycle %0d: m_axis unknown, tvalid %b tdata %h", cycle, m_axis_tvalid, m_axis_tdata), 1'b1);
    end else if (!m_axis_tvalid && m_axis_tdata != '0) begin
      report_failure($sformatf("cycle %0d: m_axis_tdata %h while m_axis_tvalid is low", cycle, m_axis_tdata), 1'b0);
    end
    if (got !== expected)
      report_failure($sformatf("cycle %0d: m_axis expected tvalid %b tdata %h, got tvalid %b tdata %h",
                               cycle, expected[56], expected[55:0], got[56], got[55:0]), 1'b0);
  endtask

  // APB SCRIPT
  int fall_index = -1;    // latest pclk falling edge reached; edge j precedes rising edge j + 1

  task automatic next_fall();
    @(negedge pclk);
    fall_index++;
  endtask

  task automatic wait_fall(int target);
    if (target < fall_index)
      report_failure($sformatf("apb.hex line %0d starts at pclk falling edge %0d, already passed (%0d)",
                               apb_line + 1, target, fall_index), 1'b1);
    while (fall_index < target)
      next_fall();
  endtask

  task automatic apb_transfer(int start, logic [7:0] op, logic [11:0] address,
                              logic [31:0] write_data, logic [31:0] expected_data);
    bit write_access;
    int waited;
    logic [31:0] read_data;
    logic error;
    string where;

    write_access = op == 8'h01 || op == 8'h02 || op == 8'h07;
    where = $sformatf("apb.hex line %0d (op %h, paddr %h, pclk cycle %0d)", apb_line + 1, op, address, start);

    // setup phase, sampled at rising edge start
    wait_fall(start - 1);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write_access;
    paddr = address;
    pwdata = write_access ? write_data : '0;
    apb_busy = 1'b1;

    // access phase
    next_fall();
    penable = 1'b1;
    waited = 0;
    forever begin
      #(PCLK_SAMPLE_NS);
      if ($isunknown(pready))
        report_failure($sformatf("%s: PREADY unknown", where), 1'b1);
      if (pready)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT)
        report_failure($sformatf("%s: APB hang, PREADY low for %0d access cycles", where, waited), 1'b1);
      next_fall();
    end
    read_data = prdata;
    error = pslverr;

    if (op == 8'h07 && waited == 0)
      report_failure($sformatf("%s: PREADY high in the first access cycle of a write that must wait", where), 1'b1);
    if ($isunknown(error))
      report_failure($sformatf("%s: PSLVERR unknown", where), 1'b1);
    case (op)
      8'h02, 8'h04: begin
        if (error !== 1'b1)
          report_failure($sformatf("%s: PSLVERR low, expected high", where), 1'b1);
      end
      default: begin
        if (error !== 1'b0)
          report_failure($sformatf("%s: PSLVERR high, expected low", where), 1'b1);
      end
    endcase
    if (op == 8'h06)
      $display("FIGURE cycle_slips %0d", read_data);
    if ((op == 8'h03 || op == 8'h04 || op == 8'h06) && read_data !== expected_data)
      report_failure($sformatf("%s: PRDATA expected %h, got %h", where, expected_data, read_data), 1'b1);

    // back to idle at the falling edge after the transfer
    next_fall();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    apb_busy = 1'b0;
  endtask

  // rst_n low offset_ps after the clk falling edge inside clk cycle k, for width_ps; the script
  // goes on meanwhile.
  task automatic pulse_rst_n(int k, int offset_ps, int width_ps);
    real fall_ns;

    fall_ns = real'(k + 1) * period_ns - CLK_EDGE_SHIFT_NS + real'(offset_ps) / 1000.0;
    if (fall_ns < $realtime)
      report_failure($sformatf("apb.hex line %0d: rst_n pulse at %0.4f ns, already passed (%0.4f ns)",
                               apb_line + 1, fall_ns, $realtime), 1'b1);
    fork
      begin
        automatic real delay_ns = fall_ns - $realtime;
        automatic real width_ns = real'(width_ps) / 1000.0;
        #(delay_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic run_apb_script();
    logic [127:0] word;
    int start;
    logic [7:0] op;

    for (int line = 0; line < script_lines; line++) begin
      apb_line = line;
      word = apb_mem[line];
      start = int'(word[127:96]);
      op = word[95:88];
      case (op)
        8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07:
          apb_transfer(start, op, word[87:76], word[63:32], word[31:0]);
        8'h10: begin
          wait_fall(start);
          rst_n = 1'b0;
        end
        8'h11: begin
          wait_fall(start);
          rst_n = 1'b1;
        end
        8'h12: begin
          wait_fall(start);
          presetn = 1'b0;
        end
        8'h13: begin
          wait_fall(start);
          presetn = 1'b1;
        end
        8'h14: begin
          wait_fall(start);
          pulse_rst_n(int'(word[63:32]), int'(word[31:16]), int'(word[15:0]));
        end
        8'h20: begin
          if (window_count == MAX_WINDOWS)
            report_failure($sformatf("apb.hex line %0d: more than %0d throughput windows", line + 1, MAX_WINDOWS), 1'b1);
          window_from[window_count] = int'(word[63:32]);
          window_to[window_count] = int'(word[31:0]);
          window_count++;
        end
        8'hFF: begin
          script_done = 1'b1;
          return;
        end
        default:
          report_failure($sformatf("apb.hex line %0d: unknown operation %h", line + 1, op), 1'b1);
      endcase
    end
    report_failure("apb.hex has no end line (operation FF)", 1'b1);
  endtask

  // FIGURES
  task automatic report_throughput();
    int valid_count;
    real symbols_per_cycle;

    for (int w = 0; w < window_count; w++) begin
      if (window_from[w] < 0 || window_to[w] <= window_from[w] || window_to[w] > cycles)
        report_failure($sformatf("throughput window %0d to %0d outside the run", window_from[w], window_to[w]), 1'b1);
      valid_count = 0;
      for (int k = window_from[w]; k < window_to[w]; k++)
        valid_count += int'(got_mem[k][56]);
      symbols_per_cycle = 2.0 * real'(valid_count) / real'(window_to[w] - window_from[w]);
      $display("FIGURE symbols_per_cycle %0.4f", symbols_per_cycle);
    end
  endtask

  // Every candidate file is compared with the recorded output over its own unskipped cycles.
  task automatic report_latency();
    string path;
    int matched;
    int latency;
    int first_miss;

    if (candidates == 0)
      return;
    matched = 0;
    latency = -1;
    for (int c = 0; c < candidates; c++) begin
      path = $sformatf("%s/lat_%02d.hex", case_dir, FIRST_LATENCY + c);
      if (!file_exists(path))
        report_failure({"missing ", path}, 1'b1);
      for (int k = 0; k < cycles; k++)
        candidate_mem[k] = {4'hF, 56'h0};
      $readmemh(path, candidate_mem);
      first_miss = -1;
      for (int k = 0; k < cycles; k++) begin
        if (candidate_mem[k][59:58] != 2'b00)
          report_failure($sformatf("%s line %0d is missing or has reserved bits set", path, k + 1), 1'b1);
        if (first_miss < 0 && !candidate_mem[k][57] && candidate_mem[k][56:0] !== got_mem[k])
          first_miss = k;
      end
      if (first_miss < 0) begin
        matched++;
        latency = FIRST_LATENCY + c;
        $display("latency %0d: matches", FIRST_LATENCY + c);
      end else begin
        $display("latency %0d: differs from cycle %0d", FIRST_LATENCY + c, first_miss);
      end
    end
    if (matched == 1)
      $display("FIGURE loop_latency_cycles %0d", latency);
    else
      report_failure($sformatf("%0d candidate latencies match the output, expected exactly one", matched), 1'b1);
  endtask

  // MAIN SEQUENCE
  initial begin : main
    real bench_period_ns;
    real limit_ns;

    if (!$value$plusargs("period_ns=%f", bench_period_ns))
      bench_period_ns = 0.941;
    load_vectors();
    drive_inputs(0);
    fork
      run_apb_script();
    join_none

    // watchdog
    limit_ns = real'(cycles + 1000) * bench_period_ns * 1.5 + 100000.0;
    fork
      begin
        #(limit_ns);
        report_failure($sformatf("watchdog: %0.1f ns passed", limit_ns), 1'b1);
      end
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle + 1 < cycles)
        drive_inputs(cycle + 1);
    end

    if (apb_busy)
      report_failure($sformatf("apb.hex line %0d: transfer still waiting for PREADY at the last cycle", apb_line + 1), 1'b1);
    if (!script_done)
      report_failure($sformatf("apb.hex line %0d not reached by the last cycle", apb_line + 1), 1'b1);
    report_throughput();
    report_latency();
    finish_run();
  end

  // ASSERTIONS
  int apb_wait_cycles = 0;

  always_ff @(posedge pclk) begin
    if (psel && penable && !pready)
      apb_wait_cycles <= apb_wait_cycles + 1;
    else
      apb_wait_cycles <= 0;
  end

  tdata_zero_when_idle: assert property (@(negedge clk) disable iff (!out_checking)
                                         !m_axis_tvalid |-> m_axis_tdata == '0)
    else begin
      record_failure("assertion: m_axis_tdata not zero while m_axis_tvalid is low");
      finish_run();
    end

  apb_never_hangs: assert property (@(posedge pclk) apb_wait_cycles <= APB_WAIT_LIMIT)
    else begin
      record_failure("assertion: APB hang, PREADY low past the limit");
      finish_run();
    end

endmodule
