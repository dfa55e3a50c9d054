// Lacebark-TCE top-level testbench

module tb_lacebark;

  // register map
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CTRL           = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_EVENTS         = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE     = 16'h0010;
  localparam logic [15:0] ADDR_CAL_CFG        = 16'h0014;
  localparam logic [15:0] ADDR_WINDOW_DELAY   = 16'h0018;
  localparam logic [15:0] ADDR_COMMON_DELAY   = 16'h001C;
  localparam logic [15:0] ADDR_REF_AMPLITUDE  = 16'h0020;
  localparam logic [15:0] ADDR_CARRIER_PERIOD = 16'h0024;
  localparam logic [15:0] ADDR_SAMPLE_SCALE   = 16'h0028;
  localparam logic [15:0] ADDR_HALF_PITCH     = 16'h002C;
  localparam logic [15:0] ADDR_FOLD_CFG       = 16'h0030;
  localparam logic [15:0] ADDR_ELEMENT_CYCLES = 16'h0034;
  localparam logic [15:0] ADDR_RX_X           = 16'h0040;
  localparam logic [15:0] ADDR_RX_Y           = 16'h0060;
  localparam logic [15:0] ADDR_RX_Z           = 16'h0080;

  localparam logic [31:0] ID_VALUE      = 32'h7CE1_0100;
  localparam logic [31:0] IDCODE_VALUE  = 32'h17CE_1001;
  localparam logic [31:0] CAL_CFG_RESET = 32'hFFFF_0002;

  // memory indices
  localparam int MEMORY_REFERENCE  = 16;
  localparam int MEMORY_CORRECTION = 17;
  localparam int MEMORY_LAW        = 18;
  localparam int MEMORIES          = 22;

  // event bits
  localparam int EVENT_CAL_DONE       = 0;
  localparam int EVENT_FOLD_DONE      = 1;
  localparam int EVENT_ELEMENT_DONE   = 2;
  localparam int EVENT_NO_SIGNAL      = 3;
  localparam int EVENT_FIRING_RESTART = 4;
  localparam logic [31:0] EVENT_MASK  = 32'h0000_0F1F;

  // sequencer message types
  localparam logic [3:0] MESSAGE_FIRE        = 4'd1;
  localparam logic [3:0] MESSAGE_TABLE_WRITE = 4'd2;
  localparam logic [3:0] MESSAGE_COMMIT      = 4'd3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_SCAN_CFG     = 4'b1000;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;

  // The bench never overrides LANES, so the design runs at its default of 12.
  localparam int LANES              = 12;
  localparam int PASSES             = (64 + LANES - 1) / LANES;
  localparam int CORRELATION_CYCLES = 8 * PASSES * 128;
  localparam int ELEMENT_CYCLES_GOAL = 15500;

  // reset masks and lengths
  localparam int RESET_CLK = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_TAP = 4;
  localparam real RESET_MINIMUM_NS = 100.0;

  // clock phases
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS  = 50.0;
  localparam real PCLK_OFFSET_NS = 3.7;
  localparam real TCK_OFFSET_NS  = 11.3;
  localparam real CLK_OFFSET_NS  = 1.3;

  // design ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         tck;
  logic         trst_n;
  logic         rx_valid;
  logic [191:0] rx_data;
  logic         fb_in_valid;
  logic [255:0] fb_in_code;
  logic         fb_out_valid;
  logic [255:0] fb_out_code;
  logic         seq_valid;
  logic [63:0]  seq_data;
  logic         seq_ready;
  logic         seq_burst;
  logic [15:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  lacebark_tce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .tck          (tck),
    .trst_n       (trst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .fb_in_valid  (fb_in_valid),
    .fb_in_code   (fb_in_code),
    .fb_out_valid (fb_out_valid),
    .fb_out_code  (fb_out_code),
    .seq_valid    (seq_valid),
    .seq_data     (seq_data),
    .seq_ready    (seq_ready),
    .seq_burst    (seq_burst),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   clk_period = 6.4516;
  real   clk_quarter = 1.6129;

  // clk runs freely while clk_edges_left is negative. A test that sets it to
  // a count stops clk low after that many more rising edges.
  longint clk_edges_left = -1;
  bit     clk_stopped = 0;

  // results
  int    error_count = 0;
  string first_error = "";
  bit    bench_finished = 0;

  // draw pseudo-random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [191:0] random_sample_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++) word[32*i +: 32] = random32();
    return word;
  endfunction

  function automatic logic [255:0] random_code();
    logic [255:0] code;
    for (int i = 0; i < 8; i++) code[32*i +: 32] = random32();
    return code;
  endfunction

  // report the verdict
  function automatic void finish_bench();
    if (bench_finished) return;
    bench_finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (bench_finished) return;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count == 0) first_error = message;
    error_count++;
    if (error_count >= 12) finish_bench();
  endfunction

  function automatic void progress(input string message);
    if (bench_finished) return;
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // generate the three clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 6.4516;
    clk_quarter = clk_period / 4.0;
    #(CLK_OFFSET_NS);
    forever begin
      if (clk_edges_left == 0) begin
        clk_stopped = 1;
        wait (clk_edges_left != 0);
        clk_stopped = 0;
      end
      clk = 1'b1;
      if (clk_edges_left > 0) clk_edges_left--;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  `include "tb_lacebark_sequencer.svh"
  `include "tb_lacebark_drivers.svh"
  `include "tb_lacebark_cases.svh"
  `include "tb_lacebark_tests.svh"

  // stop a run that hangs
  real watchdog_ns = 2_000_000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // run one test by name
  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "fullscale":     test_sweep_case("fullscale");
      "phases":        test_phases();
      "fold_limits":   test_fold_limits();
      "long_delay":    test_sweep_case("long_delay");
      "burst":         test_burst();
      "apb_owners":    test_apb_owners();
      "fb_reset":      test_fb_reset();
      "presetn":       test_presetn();
      "resets":        test_resets();
      "tap_bist":      test_tap_bist();
      "stress":        test_stress();
      "scan_shift":    test_scan_shift();
      "apb_rst_n":     test_apb_rst_n();
      "apb_scan_exit": test_apb_scan_exit();
      "apb_psel_drop": test_apb_psel_drop();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // select and run the tests
  initial begin
    string run_name = "workload";
    string tests [$];
    int    start = 0;

    void'($value$plusargs("test=%s", run_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    else
      random_state = random_state ^ {32'h0, 32'(run_name.len())};
    drive_idle_inputs();

    // Sign-off allows twelve bench runs, so a run can name several tests, separated by commas, which run in turn.
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    watchdog_ns = 0.0;
    foreach (tests[i]) watchdog_ns += test_watchdog_ns(tests[i]);

    foreach (tests[i]) begin
      test_name = tests[i];
      progress($sformatf("seed %0d, clk period %0.4f ns", seed, clk_period));
      run_test(test_name);
    end

    finish_bench();
  end

endmodule
