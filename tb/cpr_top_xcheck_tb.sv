// Four-state check that no control output of cpr_top is unknown once reset has acted.
module cpr_top_xcheck_tb;

  // PARAMETERS
  localparam int N_TILES = 16;
  localparam int SCAN_CHAINS = 3 * N_TILES + 4;
  localparam int RUN_CYCLES = 1200;
  localparam int APB_WAIT_LIMIT = 200;
  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_ASSERT_NS = 5.0;
  localparam real CHECK_START_NS = 50.0;    // four pclk and about 45 clk edges after both resets fell
  localparam int MAX_REPORTS = 10;

  // CORE CLOCK AND SYMBOLS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [55:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic [55:0] m_axis_tdata;
  logic        m_axis_tvalid;

  // APB
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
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
  // Same edges as the main bench: clk rises at 470 + 941*k ps, pclk at 5000.5 + 10000*m ps.
  initial begin : core_clock
    #(CLK_HALF_NS - 0.0005);
    forever begin
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
    end
  end

  initial begin : apb_clock
    #(PCLK_HALF_NS + 0.0005);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // CHECKS
  bit checking = 1'b0;
  int reports = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  task automatic report_unknown(string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $error("%0.4f ns: %s", $realtime, message);
  endtask

  initial begin : core_outputs
    forever begin
      @(negedge clk);
      if (checking) begin
        clk_checks++;
        if ($isunknown(m_axis_tvalid))
          report_unknown("m_axis_tvalid unknown");
        if ($isunknown(m_axis_tdata))
          report_unknown($sformatf("m_axis_tdata unknown: %h", m_axis_tdata));
        if ($isunknown(scan_out))
          report_unknown($sformatf("scan_out unknown: %b", scan_out));
      end
    end
  end

  initial begin : apb_outputs
    forever begin
      @(negedge pclk);
      if (checking) begin
        pclk_checks++;
        if ($isunknown(pready))
          report_unknown("pready unknown");
        if ($isunknown(pslverr))
          report_unknown("pslverr unknown");
      end
    end
  end

  // APB ACCESS
  task automatic apb_access(bit write_access, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    int waited;

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write_access;
    paddr = address;
    pwdata = write_data;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      #(PCLK_HALF_NS - 1.0);
      if (pready === 1'b1)
        break;
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        report_unknown($sformatf("APB hang at paddr %h: PREADY %b for %0d cycles", address, pready, waited));
        break;
      end
      @(negedge pclk);
    end
    read_data = prdata;
    if ($isunknown(prdata) && !write_access)
      report_unknown($sformatf("prdata unknown on a read of %h: %h", address, prdata));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // STIMULUS
  logic [63:0] lfsr = 64'h1d87_3a5c_9e21_04b7;

  initial begin : symbols
    #(RESET_ASSERT_NS);
    rst_n = 1'b0;
    #(CHECK_START_NS - RESET_ASSERT_NS);
    checking = 1'b1;
    repeat (20)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (60)
      @(negedge clk);
    for (int k = 0; k < RUN_CYCLES; k++) begin
      @(negedge clk);
      lfsr = {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
      s_axis_tvalid = lfsr[7:0] != 8'h00 && lfsr[12:10] != 3'b000;
      s_axis_tdata = lfsr[55:0] ^ {lfsr[7:0], lfsr[63:16]};
    end
    s_axis_tvalid = 1'b0;
    repeat (40)
      @(negedge clk);
    $display("xcheck: %0d clk and %0d pclk checks, %0d unknown outputs", clk_checks, pclk_checks, reports);
    if (reports == 0 && clk_checks > 0 && pclk_checks > 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  initial begin : registers
    logic [31:0] read_data;

    #(RESET_ASSERT_NS);
    presetn = 1'b0;
    #(CHECK_START_NS + 30.0 - RESET_ASSERT_NS);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4)
      @(negedge pclk);
    apb_access(1'b0, 12'h000, '0, read_data);
    apb_access(1'b0, 12'h020, '0, read_data);
    apb_access(1'b1, 12'h008, 32'h0000_0030, read_data);
    apb_access(1'b1, 12'h01C, 32'h0000_0001, read_data);
    apb_access(1'b1, 12'h004, 32'h0000_0003, read_data);
    apb_access(1'b0, 12'h020, '0, read_data);
    apb_access(1'b0, 12'h024, '0, read_data);
    apb_access(1'b1, 12'h024, '0, read_data);
    apb_access(1'b0, 12'h3F0, '0, read_data);
    apb_access(1'b0, 12'h100, '0, read_data);
  end

  // Watchdog
  initial begin : watchdog
    #(50000.0);
    $error("XCHECK FAIL: watchdog, the run did not end");
    $finish;
  end

endmodule
