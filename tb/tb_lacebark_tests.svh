// Test runs

  // The reference model accepts a fitted delay within this many delay units of the planted one.
  localparam int DELAY_TOLERANCE_DU = 20;
  localparam int PHASE_TOLERANCE_LSB = 2;

  bit     background_done = 0;

  function automatic real test_watchdog_ns(input string name);
    case (name)
      "workload":    return 1_500_000.0;
      "phases":      return 1_500_000.0;
      "long_delay":  return 2_500_000.0;
      "apb_owners":  return 1_500_000.0;
      "resets":      return 1_500_000.0;
      "fb_reset":    return 100_000.0;
      "presetn":     return 300_000.0;
      "scan_shift":  return 200_000.0;
      "apb_rst_n":   return 300_000.0;
      default:       return 1_000_000.0;
    endcase
  endfunction

  // run a sweep in the background, so that the test can act during it
  task automatic sweep_in_background(input bit expect_result);
    background_done = 0;
    fork
      begin
        run_sweep(expect_result);
        background_done = 1;
      end
    join_none
  endtask

  task automatic fold_in_background(input logic [3:0] law_mask);
    background_done = 0;
    fork
      begin
        run_fold(law_mask);
        background_done = 1;
      end
    join_none
  endtask

  task automatic wait_background(input string what, input longint timeout_cycles);
    longint limit = cycle + timeout_cycles;
    while (!background_done && cycle < limit) @(posedge pclk);
    if (!background_done) fail($sformatf("%s still running after %0d cycles", what, timeout_cycles));
  endtask

  // run the workload and measure element time and the IR window
  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] events;
    longint      observed_low = -1;
    longint      observed_high = -1;
    longint      close;
    int          element_cycles;
    int          next_firing;
    real         correlation_start_ns;
    real         span_start_ns;
    real         span_end_ns;

    reset_all(300.0);
    load_case("workload");
    program_case(case_has_fold, case_has_fold);
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_CAL_DONE);
    irq_first_high_cycle = -1;

    run_sweep(1);

    // check irq for CAL_DONE alone
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low after CAL_DONE with CAL_DONE enabled");
    if (irq_first_high_cycle >= 0 && irq_first_high_cycle < element_done_low[element_count - 1])
      fail($sformatf("irq rose at cycle %0d, before the last element finished", irq_first_high_cycle));
    apb_write(ADDR_EVENTS, EVENT_MASK);
    apb_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0) fail("irq still high after EVENTS were cleared");

    check_corrections();

    // compare the element time with the bench's own observation
    for (int k = 0; k < element_count; k++) begin
      close = element_close_edge[first_element + k];
      if (close < 0 || element_done_high[k] < 0) begin
        fail($sformatf("no observation for element %0d", first_element + k));
        continue;
      end
      if (element_done_low[k] - close - 64 > observed_low) observed_low = element_done_low[k] - close - 64;
      if (element_done_high[k] - close > observed_high) observed_high = element_done_high[k] - close;
    end
    apb_read(ADDR_ELEMENT_CYCLES, data);
    element_cycles = int'(data[15:0]);
    progress($sformatf("ELEMENT_CYCLES %0d, observed between %0d and %0d", element_cycles, observed_low, observed_high));
    if (data[31:16] != 0) fail($sformatf("ELEMENT_CYCLES %08h has unused bits set", data));
    if (element_cycles < observed_low || element_cycles > observed_high)
      fail($sformatf("ELEMENT_CYCLES %0d outside the observed %0d to %0d", element_cycles, observed_low, observed_high));
    if (element_cycles < CORRELATION_CYCLES)
      fail($sformatf("ELEMENT_CYCLES %0d below the %0d cycles of correlation alone", element_cycles, CORRELATION_CYCLES));
    if (element_cycles >= ELEMENT_CYCLES_GOAL)
      fail($sformatf("ELEMENT_CYCLES %0d not under %0d", element_cycles, ELEMENT_CYCLES_GOAL));

    // Correlation of the first element runs for CORRELATION_CYCLES from the close of its last window,
    // while the second element's second firing is averaged (read, add, write). The window of that
    // firing, clipped to the correlation with 64 cycles of margin at each end, is the IR condition.
    if (element_count < 2 || firings_per_element < 2)
      fail("workload case too small for the IR window");
    else begin
      next_firing = firings_per_element + 1;
      correlation_start_ns = window_close_time[firings_per_element - 1];
      span_start_ns = window_open_time[next_firing];
      span_end_ns = window_close_time[next_firing];
      if (span_start_ns < correlation_start_ns + 64.0 * clk_period) span_start_ns = correlation_start_ns + 64.0 * clk_period;
      if (span_end_ns > correlation_start_ns + (CORRELATION_CYCLES - 64) * clk_period)
        span_end_ns = correlation_start_ns + (CORRELATION_CYCLES - 64) * clk_period;
      if (span_end_ns - span_start_ns < 1000.0 * clk_period)
        fail($sformatf("IR window %0.1f to %0.1f ns shorter than 1000 cycles", span_start_ns, span_end_ns));
    end

    if (case_has_fold) begin
      expect_case_fold();
      run_fold(case_law_mask);
    end

    $display("FIGURE element_cycles %0d", element_cycles);
    $display("FIGURE ir_window_start_ns %0d", longint'(span_start_ns));
    $display("FIGURE ir_window_end_ns %0d", longint'(span_end_ns));
  endtask

  // check irq for one event that is set, alone, against the other enables, and after clearing it
  task automatic check_event_irq(input int bit_index, input string what);
    logic [31:0] events;
    apb_read(ADDR_EVENTS, events);
    if (!events[bit_index]) begin
      fail($sformatf("EVENTS %08h without %s", events, what));
      return;
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail($sformatf("irq low with %s set and enabled", what));
    apb_write(ADDR_IRQ_ENABLE, EVENT_MASK & ~events);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail($sformatf("irq high with EVENTS %08h and only clear events enabled", events));
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
    apb_write(ADDR_EVENTS, 32'h1 << bit_index);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail($sformatf("irq high after %s was cleared", what));
    apb_expect(ADDR_EVENTS, events & ~(32'h1 << bit_index), $sformatf("EVENTS after clearing %s", what));
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    progress($sformatf("irq follows %s", what));
  endtask

  // sweep one case, check corrections and fold
  task automatic test_sweep_case(input string name);
    reset_all(300.0);
    sweep_and_fold_case(name);
  endtask

  task automatic sweep_and_fold_case(input string name);
    load_case(name);
    if (name == "long_delay") firing_wait_maximum = 8;
    program_case(case_has_fold, case_has_fold);
    run_sweep(1);
    check_corrections();
    if (restarts_expected > 0) check_event_irq(EVENT_FIRING_RESTART, "FIRING_RESTART");
    if (name == "fullscale") check_capture_banks(8);
    if (case_has_fold) begin
      expect_case_fold();
      run_fold(case_law_mask);
    end
  endtask

  // check that firings at every phase of the stream give one delay
  task automatic test_phases();
    int delay;
    int truth_delay;
    int smallest = 32767;
    int largest = -32768;
    logic [31:0] data;

    test_sweep_case("phases");
    for (int element = first_element; element <= last_element; element++) begin
      apb_read(memory_address(MEMORY_CORRECTION, element), data);
      delay = int'($signed(data[31:16]));
      truth_delay = int'($signed(truth_word[element][31:16]));
      progress($sformatf("element %0d delay correction %0d du, planted %0d du", element, delay, truth_delay));
      if (delay - truth_delay > DELAY_TOLERANCE_DU || truth_delay - delay > DELAY_TOLERANCE_DU)
        fail($sformatf("element %0d delay %0d du, planted %0d du, beyond %0d du", element, delay, truth_delay, DELAY_TOLERANCE_DU));
      if (delay < smallest) smallest = delay;
      if (delay > largest) largest = delay;
    end
    if (largest - smallest > DELAY_TOLERANCE_DU)
      fail($sformatf("fitted delays spread over %0d du, beyond %0d du", largest - smallest, DELAY_TOLERANCE_DU));

    // A pure delay error must be corrected once, as delay, and not again as carrier phase.
    sweep_and_fold_case("pure_delay");
    check_single_correction(0);

    // With CARRIER_PERIOD at 0 the fold must leave phase out of the delay.
    sweep_and_fold_case("no_carrier");
    check_single_correction(2);
  endtask

  // compare each swept element's correction and folded delay with the planted errors
  task automatic check_single_correction(input int law);
    logic [31:0] data;
    int          delay;
    int          phase;
    int          truth_delay;
    int          truth_phase;
    int          moved;
    int          expected_move;
    int          phase_delay;
    for (int element = first_element; element <= last_element; element++) begin
      apb_read(memory_address(MEMORY_CORRECTION, element), data);
      delay = int'($signed(data[31:16]));
      phase = int'($signed(data[7:0]));
      truth_delay = int'($signed(truth_word[element][31:16]));
      truth_phase = int'($signed(truth_word[element][7:0]));
      moved = int'(fold_seen[256 * law + element][31:12]) - int'(law_word[256 * law + element][31:12]);
      phase_delay = int'((longint'(phase) * longint'(carrier_period)) >>> 8);
      expected_move = delay - phase_delay;
      progress($sformatf("element %0d: delay %0d du (planted %0d), phase %0d (planted %0d), fold moved law %0d by %0d du",
                         element, delay, truth_delay, phase, truth_phase, law, moved));
      if (delay - truth_delay > DELAY_TOLERANCE_DU || truth_delay - delay > DELAY_TOLERANCE_DU)
        fail($sformatf("element %0d delay %0d du, planted %0d du", element, delay, truth_delay));
      if (phase - truth_phase > PHASE_TOLERANCE_LSB || truth_phase - phase > PHASE_TOLERANCE_LSB)
        fail($sformatf("element %0d phase %0d, planted %0d", element, phase, truth_phase));
      if (moved != expected_move)
        fail($sformatf("fold moved element %0d of law %0d by %0d du, expected %0d", element, law, moved, expected_move));
      if (moved - truth_delay > DELAY_TOLERANCE_DU + PHASE_TOLERANCE_LSB * int'(carrier_period) / 256 ||
          truth_delay - moved > DELAY_TOLERANCE_DU + PHASE_TOLERANCE_LSB * int'(carrier_period) / 256)
        fail($sformatf("fold moved element %0d by %0d du for a planted delay of %0d du", element, moved, truth_delay));
    end
  endtask

  // fold at the field limits from a preloaded table
  task automatic test_fold_limits();
    int element;
    reset_all(300.0);
    load_case("fold_limits");
    program_case(1, 1);
    expect_case_fold();

    // watch irq for FOLD_DONE through the fold
    // Hold each COMMIT back for longer than a status poll, so that the polls see the fold still busy.
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_FOLD_DONE);
    fold_irq_watch = 1;
    commit_hold_cycles = 150;
    run_fold(case_law_mask);
    commit_hold_cycles = 0;
    fold_irq_watch = 0;
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low after the fold with FOLD_DONE enabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int law = 0; law < 4; law++)
      if (commit_expect[law] && case_law_mask[law]) check_event_irq(8 + law, $sformatf("LAW_OVERFLOW[%0d]", law));

    // check that the fold left the stored tables alone
    for (int i = 0; i < 8; i++) begin
      element = random_range(0, 255);
      apb_expect(memory_address(MEMORY_CORRECTION, element), cor_init_word[element], "correction table after the fold");
      for (int law = 0; law < 4; law++)
        if (case_law_mask[law])
          apb_expect(memory_address(MEMORY_LAW + law, element), law_word[256 * law + element], "focal law after the fold");
    end
  endtask

  // sweep with foreign codes, codes during bursts and restarts
  task automatic test_burst();
    burst_noise = 1;
    fb_random = 1;
    rx_junk_when_idle = 1;
    test_sweep_case("burst");
    if (restarts_expected < 2) fail($sformatf("only %0d of the two planned restarts happened", restarts_expected));
    progress($sformatf("%0d edges of seq_burst", burst_edges_total));
  endtask

  // access every memory once each way and check the response its owners allow
  logic [31:0] probe_value [0:MEMORIES-1];
  int          probe_word [0:MEMORIES-1];

  task automatic probe_memories(input string phase, input bit sweep_busy, input bit fold_busy, input bit bist_busy);
    bit          busy;
    logic [31:0] data;
    logic        error;
    int          refused = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      busy = bist_busy || (m <= MEMORY_REFERENCE && sweep_busy) || (m == MEMORY_CORRECTION && (sweep_busy || fold_busy)) ||
             (m >= MEMORY_LAW && fold_busy);

      if (m < MEMORY_REFERENCE || busy) begin
        apb_write_status(memory_address(m, probe_word[m]), ~probe_value[m], error);
        if (error !== 1'b1) fail($sformatf("%s: write to memory %0d accepted", phase, m));
        else refused++;
      end else begin
        apb_write_status(memory_address(m, probe_word[m]), probe_value[m], error);
        if (error !== 1'b0) fail($sformatf("%s: write to memory %0d refused while its owner is idle", phase, m));
      end

      apb_read_status(memory_address(m, probe_word[m]), data, error);
      if (busy) begin
        if (error !== 1'b1) fail($sformatf("%s: read of memory %0d accepted", phase, m));
        else refused++;
      end else begin
        if (error !== 1'b0) fail($sformatf("%s: read of memory %0d refused while its owner is idle", phase, m));
        else if (m >= MEMORY_REFERENCE && data !== probe_value[m])
          fail($sformatf("%s: memory %0d word %0d reads %08h, expected %08h", phase, m, probe_word[m], data, probe_value[m]));
      end
    end
    progress($sformatf("memories probed during %s, %0d accesses refused", phase, refused));
  endtask

  task automatic check_probes(input string phase);
    for (int m = MEMORY_REFERENCE; m < MEMORIES; m++)
      apb_expect(memory_address(m, probe_word[m]), probe_value[m], $sformatf("memory %0d after %s", m, phase));
  endtask

  // check field widths, RW1C and irq against each enable, then restore the case registers
  task automatic check_register_fields();
    logic [15:0] address [0:32];
    logic [31:0] mask [0:32];
    logic [31:0] events;
    logic [31:0] data;
    int          count = 0;

    address[count] = ADDR_IRQ_ENABLE;     mask[count] = EVENT_MASK;   count++;
    address[count] = ADDR_CAL_CFG;        mask[count] = 32'hFFFF_FF0F; count++;
    address[count] = ADDR_WINDOW_DELAY;   mask[count] = 32'h0000_0FFF; count++;
    address[count] = ADDR_COMMON_DELAY;   mask[count] = 32'h00FF_FFFF; count++;
    address[count] = ADDR_REF_AMPLITUDE;  mask[count] = 32'h07FF_FFFF; count++;
    address[count] = ADDR_CARRIER_PERIOD; mask[count] = 32'h000F_FFFF; count++;
    address[count] = ADDR_SAMPLE_SCALE;   mask[count] = 32'h0000_FFFF; count++;
    address[count] = ADDR_HALF_PITCH;     mask[count] = 32'h0000_FFFF; count++;
    address[count] = ADDR_FOLD_CFG;       mask[count] = 32'h0000_000F; count++;
    for (int c = 0; c < 8; c++) begin
      address[count] = ADDR_RX_X + 16'(4 * c); mask[count] = 32'h000F_FFFF; count++;
      address[count] = ADDR_RX_Y + 16'(4 * c); mask[count] = 32'h000F_FFFF; count++;
      address[count] = ADDR_RX_Z + 16'(4 * c); mask[count] = 32'h000F_FFFF; count++;
    end

    for (int i = 0; i < count; i++) begin
      apb_write(address[i], 32'hFFFF_FFFF);
      apb_expect(address[i], mask[i], "register written with all ones");
      apb_write(address[i], 32'h0);
      apb_expect(address[i], 32'h0, "register written with zero");
    end

    // clear one event at a time
    apb_read(ADDR_EVENTS, events);
    if (!events[EVENT_CAL_DONE] || !events[EVENT_ELEMENT_DONE])
      fail($sformatf("EVENTS %08h lacks CAL_DONE or ELEMENT_DONE after a sweep", events));
    apb_write(ADDR_EVENTS, 32'h0);
    apb_expect(ADDR_EVENTS, events, "EVENTS after writing zero");
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_FOLD_DONE);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high for FOLD_DONE, which is not set");
    apb_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_ELEMENT_DONE);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with ELEMENT_DONE set and enabled");
    apb_write(ADDR_EVENTS, 32'h1 << EVENT_CAL_DONE);
    apb_expect(ADDR_EVENTS, events & ~(32'h1 << EVENT_CAL_DONE), "EVENTS after clearing CAL_DONE");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) fail("irq fell when another event was cleared");
    apb_write(ADDR_EVENTS, 32'h1 << EVENT_ELEMENT_DONE);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after ELEMENT_DONE was cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_EVENTS, EVENT_MASK);
    apb_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing all");

    program_registers();
    apb_write(ADDR_FOLD_CFG, 32'h1);
    progress($sformatf("%0d register fields checked", count));
  endtask

  task automatic test_apb_owners();
    logic [31:0] correction_table [0:255];
    logic [31:0] law_table [0:255];
    logic [32:0] folded;
    logic [23:0] status;
    logic [31:0] data;
    longint      limit;

    reset_all(300.0);
    load_case("small");
    program_case(0, 0);

    // write the tables the fold will read
    progress("writing correction table and focal law 0");
    for (int element = 0; element < 256; element++) begin
      correction_table[element] = swept(element) ? expect_cor[element] : random32();
      law_table[element] = random32();
      if (!swept(element)) apb_write(memory_address(MEMORY_CORRECTION, element), correction_table[element]);
      apb_write(memory_address(MEMORY_LAW, element), law_table[element]);
    end
    apb_write(ADDR_FOLD_CFG, 32'h1);

    // choose probe words of known content
    for (int m = 0; m < MEMORIES; m++) probe_word[m] = random_range(0, 255);
    probe_word[MEMORY_REFERENCE] = {~reference_select, 7'(random_range(0, 127))};
    if (swept(probe_word[MEMORY_CORRECTION])) probe_word[MEMORY_CORRECTION] = (last_element + 1) % 256;
    for (int m = 0; m < MEMORIES; m++) probe_value[m] = random32();
    probe_value[MEMORY_CORRECTION] = correction_table[probe_word[MEMORY_CORRECTION]];
    probe_value[MEMORY_LAW] = law_table[probe_word[MEMORY_LAW]];
    for (int m = MEMORY_REFERENCE; m < MEMORIES; m++)
      if (m != MEMORY_CORRECTION && m != MEMORY_LAW) apb_write(memory_address(m, probe_word[m]), probe_value[m]);

    // check register access rules
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect_error(1'b1, ADDR_ID, 32'h0, "write to ID");
    apb_expect_error(1'b1, ADDR_STATUS, 32'h0, "write to STATUS");
    apb_expect_error(1'b1, ADDR_ELEMENT_CYCLES, 32'h0, "write to ELEMENT_CYCLES");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h3, "CTRL with both starts");
    apb_expect_error(1'b0, 16'h0038, 32'h0, "read of an unmapped register");
    apb_expect_error(1'b1, 16'h0A00, 32'h0, "write to an unmapped register");
    apb_expect_error(1'b0, memory_address(MEMORIES, 0), 32'h0, "read beyond the memories");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");

    // sweep with accesses during capture and correlation
    sweep_in_background(1);
    limit = cycle + 100000;
    while (!(firing_state == FIRING_CAPTURE && sample_index > window_delay + 8 || cycle > limit)) @(posedge clk);
    sweep_polls_paused = 1;
    probe_memories("capture", 1, 0, 0);
    if (firing_state != FIRING_CAPTURE) fail("capture window closed before the probes ended");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h1, "CAL_START during a sweep");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h2, "FOLD_START during a sweep");
    sweep_polls_paused = 0;
    while (!(firings_completed == fire_total || cycle > limit)) @(posedge clk);
    wait_cycles(200);
    sweep_polls_paused = 1;
    probe_memories("correlation", 1, 0, 0);
    sweep_polls_paused = 0;
    wait_background("sweep", 60000);
    check_corrections();
    check_probes("the sweep");
    check_capture_banks(4);
    check_register_fields();

    // fold with accesses while it runs
    for (int element = 0; element < 256; element++) begin
      folded = fold_result(law_table[element], correction_table[element], carrier_period);
      fold_expect[element] = folded[31:0];
    end
    commit_expect = 4'h0;
    for (int element = 0; element < 256; element++) begin
      folded = fold_result(law_table[element], correction_table[element], carrier_period);
      commit_expect[0] = commit_expect[0] | folded[32];
    end
    ready_percent = 8;
    fold_in_background(4'h1);
    while (!(fold_messages > 8 || cycle > limit + 100000)) @(posedge clk);
    probe_memories("fold", 0, 1, 0);
    apb_expect_error(1'b1, ADDR_CTRL, 32'h1, "CAL_START during a fold");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h2, "FOLD_START during a fold");
    if (!fold_on || fold_messages_done) fail("fold ended before the accesses were made");
    wait_background("fold", 100000);
    ready_percent = 70;
    check_probes("the fold");

    // sweep again, with fold and BIST requests during it
    sweep_in_background(0);
    while (!(firing_state == FIRING_CAPTURE || cycle > limit + 300000)) @(posedge clk);
    apb_expect_error(1'b1, ADDR_CTRL, 32'h2, "FOLD_START during a sweep");
    progress("MBIST start requested during the sweep");
    mbist_control(1'b1, 2'd0);
    wait_background("sweep with a held BIST request", 60000);

    // check that BIST owns every memory once the sweep is over
    apb_read(ADDR_STATUS, data);
    if (!data[2]) fail($sformatf("STATUS %08h without BIST_OWNS after the sweep that held BIST off", data));
    probe_memories("BIST", 0, 0, 1);
    apb_expect_error(1'b1, ADDR_CTRL, 32'h1, "CAL_START during BIST");
    apb_expect_error(1'b1, ADDR_CTRL, 32'h2, "FOLD_START during BIST");
    mbist_wait_done(20000, status);
    if (status[23:1] != 0) fail($sformatf("MBIST_STATUS %06h shows a failure", status));
    mbist_control(1'b0, 2'd0);
    wait_cycles(20);
    apb_read(ADDR_STATUS, data);
    if (data[2]) fail("BIST_OWNS still high after BIST finished");
    apb_write(memory_address(MEMORY_LAW + 2, 9), 32'hA5C3_0F96);
    apb_expect(memory_address(MEMORY_LAW + 2, 9), 32'hA5C3_0F96, "focal law after BIST");
  endtask

  // pulse rst_n under a stream of random bus codes
  task automatic test_fb_reset();
    fb_random = 1;
    rx_junk_when_idle = 1;
    ready_percent = 50;
    reset_all(300.0);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(20, 200));
      #(random32() % 7);
      progress($sformatf("rst_n pulse %0d", i));
      pulse_resets(RESET_CLK, (i == 3) ? 1000.0 : RESET_MINIMUM_NS);
    end
    wait_cycles(50);
    pulse_resets(RESET_APB | RESET_TAP, RESET_MINIMUM_NS);
    wait_cycles(50);
    pulse_resets(RESET_CLK | RESET_APB | RESET_TAP, RESET_MINIMUM_NS);
    wait_cycles(100);
    progress($sformatf("fb_out checked over %0d edges", cycle - 3));
  endtask

  // pulse presetn in every cycle of a write and of a read crossing
  task automatic test_presetn();
    logic [31:0] data;
    logic [31:0] again;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic        error;
    bit          completed;
    int          write_length;
    int          read_length;
    int          length;
    logic [15:0] target;

    reset_all(300.0);
    apb_write(ADDR_RX_Y, 32'h000B_EEF5);

    apb_access(1'b1, ADDR_HALF_PITCH, 32'h0000_1111, -1, 0, data, error, completed, write_length);
    apb_access(1'b0, ADDR_HALF_PITCH, 32'h0, -1, 0, data, error, completed, read_length);
    progress($sformatf("a write takes %0d pclk cycles, a read %0d", write_length, read_length));

    for (int pass = 0; pass < 2; pass++) begin
      target = (pass == 0) ? ADDR_HALF_PITCH : memory_address(MEMORY_LAW + 1, 33);
      for (int c = 0; c <= write_length; c++) begin
        old_value = (pass == 0) ? 32'(16'(random32())) : random32();
        new_value = (pass == 0) ? 32'(16'(random32())) : random32();
        apb_write(target, old_value);
        apb_access(1'b1, target, new_value, c, RESET_APB, data, error, completed, length);
        wait (presetn === 1'b1);
        apb_read(target, data);
        apb_read(target, again);
        if (data !== old_value && data !== new_value)
          fail($sformatf("presetn in write cycle %0d: %04h holds %08h, neither old %08h nor new %08h", c, target, data, old_value, new_value));
        else if (c >= 2 && data !== new_value)
          fail($sformatf("presetn in write cycle %0d: %04h holds the old value after its crossing began", c, target));
        if (again !== data) fail($sformatf("presetn in write cycle %0d: %04h changed from %08h to %08h", c, target, data, again));
      end
    end
    progress("presetn swept over a write crossing");

    for (int c = 0; c <= read_length; c++) begin
      old_value = random32() & 32'h000F_FFFF;
      apb_write(ADDR_RX_X, old_value);
      apb_access(1'b0, ADDR_RX_X, 32'h0, c, RESET_APB, data, error, completed, length);
      wait (presetn === 1'b1);
      apb_expect(ADDR_RX_Y, 32'h000B_EEF5, $sformatf("first read after presetn in read cycle %0d", c));
      apb_expect(ADDR_RX_X, old_value, $sformatf("second read after presetn in read cycle %0d", c));
    end
    progress("presetn swept over a read crossing");
  endtask

  // drive random levels on every input
  task automatic random_inputs(input real length_ns);
    real stop_time = $realtime + length_ns;
    fb_random = 1;
    rx_junk_when_idle = 1;
    while ($realtime < stop_time) begin
      #(3.3);
      paddr = 16'(random32());
      psel = random32() % 2;
      penable = random32() % 2;
      pwrite = random32() % 2;
      pwdata = random32();
      tms = random32() % 2;
      tdi = random32() % 2;
    end
    psel = 1'b0;
    penable = 1'b0;
    tms = 1'b1;
    fb_random = 0;
    rx_junk_when_idle = 0;
  endtask

  // read and replace the scan configuration
  task automatic scan_cfg_exchange(input logic [5:0] write_value, output logic [5:0] read_value);
    logic [31:0] data;
    tap_instruction(IR_SCAN_CFG);
    tap_shift_dr(6, {26'd0, write_value}, data);
    read_value = data[5:0];
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    logic [5:0]  scan_cfg;
    logic        error;
    int          refused = 0;

    // retry while the clk-domain reset still refuses access
    for (int tries = 0; tries < 20; tries++) begin
      apb_read_status(ADDR_ID, data, error);
      if (!error) break;
      refused++;
    end
    if (error) fail({what, ": APB still refused"});
    else if (data !== ID_VALUE) fail($sformatf("%s: ID %08h", what, data));
    progress($sformatf("%s: first %0d accesses refused", what, refused));
    apb_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
    apb_expect(ADDR_CAL_CFG, CAL_CFG_RESET, {what, ": CAL_CFG"});
    apb_read(ADDR_STATUS, data);
    if ((data & 32'h01FF_0007) != 0) fail($sformatf("%s: STATUS %08h", what, data));
    apb_expect(ADDR_EVENTS, 32'h0, {what, ": EVENTS"});
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
    apb_expect(ADDR_WINDOW_DELAY, 32'h0, {what, ": WINDOW_DELAY"});
    apb_expect(ADDR_SAMPLE_SCALE, 32'd8456, {what, ": SAMPLE_SCALE"});
    apb_expect(ADDR_HALF_PITCH, 32'h0, {what, ": HALF_PITCH"});
    apb_expect(ADDR_FOLD_CFG, 32'hF, {what, ": FOLD_CFG"});
    apb_expect(ADDR_RX_Z + 16'h1C, 32'h0, {what, ": RX_Z[7]"});
    if (irq !== 1'b0) fail({what, ": irq high"});
    if (seq_valid !== 1'b0) fail({what, ": seq_valid high"});
    tap_expect_idcode({what, ": TAP"});
    scan_cfg_exchange(6'h3E, scan_cfg);
    if (scan_cfg !== 6'h3E) fail($sformatf("%s: SCAN_CFG %02h, expected 3e", what, scan_cfg));
  endtask

  // write right after a clk-domain reset, which is refused with no effect or done
  task automatic first_write_after_clk_reset(input logic [15:0] address, input logic [31:0] value, input logic [31:0] reset_value);
    logic        error;
    logic        read_error;
    logic [31:0] data;
    apb_write_status(address, value, error);
    for (int tries = 0; tries < 20; tries++) begin
      apb_read_status(address, data, read_error);
      if (!read_error) break;
    end
    if (read_error) fail($sformatf("reads of %04h still refused after rst_n", address));
    else if (error && data !== reset_value) fail($sformatf("refused write after rst_n changed %04h to %08h", address, data));
    else if (!error && data !== value) fail($sformatf("accepted write after rst_n left %04h at %08h", address, data));
  endtask

  task automatic wait_no_messages(input longint count, input string what);
    int messages_before = messages_accepted;
    wait_cycles(count);
    if (messages_accepted != messages_before) fail($sformatf("%0d sequencer messages after %s", messages_accepted - messages_before, what));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [5:0]  scan_cfg;
    logic        error;
    logic        write_error;
    bit          completed;
    int          length;
    int          write_length;
    int          c;
    int          masks [0:2];
    longint      limit;
    logic [15:0] target;

    // apply every reset together from a random state
    progress("random inputs, then every reset together");
    random_inputs(400.0);
    pulse_resets(RESET_CLK | RESET_APB | RESET_TAP, RESET_MINIMUM_NS);
    seq_checks_on = 1;
    apb_checks_on = 1;
    irq_checks_on = 1;
    check_reset_values("all resets together");

    load_case("small");
    program_case(0, 0);

    // reset the clk domain during a sweep
    progress("rst_n during a sweep");
    scan_cfg_exchange(6'h2A, scan_cfg);
    arm_sweep_stimulus();
    apb_write(ADDR_CTRL, 32'h1);
    limit = cycle + 50000;
    while (!(firing_state == FIRING_CAPTURE && sample_index > window_delay + 20 || cycle > limit)) @(posedge clk);
    sweep_on = 0;
    firing_state = FIRING_IDLE;
    pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
    first_write_after_clk_reset(ADDR_HALF_PITCH, 32'h0000_1234, 32'h0);
    apb_expect(ADDR_CAL_CFG, CAL_CFG_RESET, "CAL_CFG after rst_n");
    apb_read(ADDR_STATUS, data);
    if ((data & 32'h01FF_0007) != 0) fail($sformatf("STATUS %08h after rst_n during a sweep", data));
    scan_cfg_exchange(6'h3E, scan_cfg);
    if (scan_cfg !== 6'h2A) fail($sformatf("SCAN_CFG %02h after rst_n, expected 2a", scan_cfg));
    wait_no_messages(3000, "rst_n during a sweep");

    // reset the clk domain while a FIRE waits for seq_ready
    for (int variant = 0; variant < 2; variant++) begin
      progress($sformatf("rst_n while a FIRE is offered, seq_ready %0d", variant));
      program_registers();
      ready_forced = 1;
      ready_forced_value = 0;
      arm_sweep_stimulus();
      apb_write(ADDR_CTRL, 32'h1);
      limit = cycle + 20000;
      while (!(seq_previous_valid || cycle > limit)) @(posedge clk);
      if (!seq_previous_valid) fail("no FIRE offered after CAL_START");
      wait_cycles(10);
      sweep_on = 0;
      seq_content_checks = 0;
      ready_forced_value = variant;
      pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
      ready_forced = 0;
      firing_state = FIRING_IDLE;
      wait_no_messages(2000, "rst_n while a FIRE was offered");
      seq_content_checks = 1;
    end

    // reset the clk domain during a fold
    progress("rst_n during a fold");
    seq_content_checks = 0;
    ready_percent = 50;
    apb_write(ADDR_CTRL, 32'h2);
    wait_cycles(300);
    pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
    first_write_after_clk_reset(ADDR_WINDOW_DELAY, 32'h0000_0123, 32'h0);
    wait_cycles(10);
    wait_no_messages(2000, "rst_n during a fold");
    seq_content_checks = 1;
    ready_percent = 70;

    // access APB while rst_n is low
    progress("APB transfers while rst_n is low");
    fork
      pulse_resets(RESET_CLK, 800.0);
    join_none
    repeat (2) @(posedge pclk);
    apb_access(1'b0, ADDR_ID, 32'h0, -1, 0, data, error, completed, length);
    if (!error || data !== 32'h0) fail($sformatf("read of ID during rst_n: pslverr %0b, prdata %08h", error, data));
    apb_access(1'b1, ADDR_HALF_PITCH, 32'h0000_4321, -1, 0, data, error, completed, length);
    if (!error) fail("write during rst_n completed without pslverr");
    wait (rst_n === 1'b1);
    first_write_after_clk_reset(ADDR_HALF_PITCH, 32'h0000_5678, 32'h0);

    // pulse presetn alone during a sweep
    progress("presetn during a sweep");
    program_registers();
    apb_write(ADDR_FOLD_CFG, 32'h0000_0005);
    sweep_in_background(1);
    limit = cycle + 50000;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(random_range(500, 1500));
      apb_access(1'b0, ADDR_STATUS, 32'h0, i, RESET_APB, data, error, completed, length);
      wait (presetn === 1'b1);
    end
    wait_background("sweep with presetn pulses", 60000);
    check_corrections();
    apb_expect(ADDR_FOLD_CFG, 32'h0000_0005, "FOLD_CFG after presetn");

    // reset the TAP alone
    progress("trst_n alone");
    scan_cfg_exchange(6'h2A, scan_cfg);
    tap_instruction(IR_BYPASS);
    pulse_resets(RESET_TAP, RESET_MINIMUM_NS);
    tap_expect_idcode("first TAP access after trst_n");
    scan_cfg_exchange(6'h3E, scan_cfg);
    if (scan_cfg !== 6'h3E) fail($sformatf("SCAN_CFG %02h after trst_n, expected 3e", scan_cfg));
    apb_expect(ADDR_FOLD_CFG, 32'h0000_0005, "FOLD_CFG after trst_n");

    // reset the TAP during BIST
    progress("trst_n during BIST");
    mbist_control(1'b1, 2'd0);
    limit = cycle + 5000;
    data = '0;
    while (!data[2] && cycle < limit) apb_read(ADDR_STATUS, data);
    if (!data[2]) fail("BIST_OWNS never rose after MBIST start");
    wait_cycles(300);
    pulse_resets(RESET_TAP, RESET_MINIMUM_NS);
    fork
      tap_expect_idcode("first TAP access after trst_n during BIST");
      begin
        apb_read(ADDR_STATUS, data);
        apb_read(ADDR_STATUS, data);
        if (data[2]) fail($sformatf("STATUS %08h: BIST_OWNS still high two reads after trst_n", data));
      end
    join
    apb_write(memory_address(MEMORY_LAW + 3, 77), 32'h1357_9BDF);
    apb_expect(memory_address(MEMORY_LAW + 3, 77), 32'h1357_9BDF, "focal law after BIST was stopped");
    wait_cycles(400);

    // pulse resets in every cycle of a write crossing
    masks[0] = RESET_CLK;
    masks[1] = RESET_APB;
    masks[2] = RESET_CLK | RESET_APB | RESET_TAP;
    target = memory_address(MEMORY_LAW + 1, 7);
    apb_access(1'b1, target, 32'h0, -1, 0, data, error, completed, write_length);
    for (int k = 0; k < 3; k++) begin
      progress($sformatf("reset mask %0d in every cycle of a write, at ten clk phases", masks[k]));
      for (int step = 0; step < 10 * (write_length + 1); step++) begin
        c = step % (write_length + 1);
        old_value = random32();
        new_value = random32();
        apb_write(target, old_value);

        // Each pclk cycle moves clk by 0.65 ns against pclk, so ten rounds cover a whole clk period.
        repeat (step / (write_length + 1)) @(posedge pclk);
        apb_access(1'b1, target, new_value, c, masks[k], data, write_error, completed, length);
        wait (rst_n === 1'b1 && presetn === 1'b1 && trst_n === 1'b1);
        for (int tries = 0; tries < 20; tries++) begin
          apb_read_status(target, data, error);
          if (!error) break;
        end
        if (error) fail($sformatf("reads refused after reset mask %0d in cycle %0d", masks[k], c));
        else if (data !== old_value && data !== new_value)
          fail($sformatf("reset mask %0d in write cycle %0d left %08h, neither old %08h nor new %08h", masks[k], c, data, old_value, new_value));
        else if (masks[k] == RESET_CLK && !completed)
          fail($sformatf("write with rst_n in cycle %0d never completed", c));
        else if (masks[k] == RESET_CLK && !write_error && data !== new_value)
          fail($sformatf("write with rst_n in cycle %0d completed after %0d cycles without pslverr, but %04h kept its old value",
                         c, length, target));
        else if (masks[k] == RESET_APB && c >= 2 && data !== new_value)
          fail($sformatf("presetn in write cycle %0d lost a write whose crossing had begun", c));
      end
    end
    check_reset_values("after the reset sweep");
  endtask

  // walk every arc of the TAP state diagram, checking tdo in the shift states
  task automatic tap_state_walk(input int minimum_steps);
    bit   visited [0:15][0:1];
    int   missing = 32;
    int   steps = 0;
    int   state;
    logic tms_value;

    foreach (visited[i, j]) visited[i][j] = 0;
    tap_model_start();
    while ((missing > 0 || steps < minimum_steps) && steps < 4000) begin
      // step the model to learn the state of this cycle, then choose TMS for it
      state = int'(tap_next(tap_model_state, tap_model_tms));
      if (!visited[state][0] && !visited[state][1]) tms_value = random32() % 2;
      else if (!visited[state][0]) tms_value = 1'b0;
      else if (!visited[state][1]) tms_value = 1'b1;
      else tms_value = random32() % 2;
      if (!visited[state][tms_value]) missing--;
      visited[state][tms_value] = 1;

      // Shift ones into the instruction register, so that no update loads SCAN_CFG or MBIST_CTRL.
      tap_model_step(tms_value, 1'b1);
      steps++;
    end
    if (missing > 0) fail($sformatf("TAP walk left %0d arcs untaken after %0d steps", missing, steps));
    progress($sformatf("TAP walk took all 32 arcs in %0d steps, %0d tdo bits checked", steps, tap_model_checks));
  endtask

  // follow a TMS string, shifting the given instruction bits in Shift-IR
  task automatic tap_model_sequence(input string tms_bits, input logic [3:0] instruction);
    int ir_bit = 0;
    for (int i = 0; i < tms_bits.len(); i++) begin
      if (tap_next(tap_model_state, tap_model_tms) == TAP_SHIFT_IR) begin
        tap_model_step(tms_bits[i] == "1", instruction[ir_bit % 4]);
        ir_bit++;
      end else
        tap_model_step(tms_bits[i] == "1", 1'b1);
    end
  endtask

  // load SCAN_CFG, check that it held the previous value, and tell the clock model
  task automatic scan_configure(input logic [5:0] value, input logic [5:0] previous);
    logic [5:0] read_value;

    // Mark scan mode before the exchange when entering it, because Update-DR sets it one TAP step
    // before the exchange returns, and scan_out carries chain data from then on.
    if (value[0]) scan_mode_model = 1;
    scan_cfg_exchange(value, read_value);
    if (read_value !== previous) fail($sformatf("SCAN_CFG read %02h, expected %02h", read_value, previous));
    scan_mode_model = value[0];
    stagger_model = value[1];
    group_enable_model = value[5:2];
  endtask

  // shift for a number of edges, then capture
  task automatic scan_load(input int edges, input string what);
    int edges_before [0:3];
    int changes = 0;
    logic [256:0] last_out;
    for (int g = 0; g < 4; g++) edges_before[g] = group_edges[g];
    scan_shift = 1;
    wait_cycles(1);
    last_out = {fb_out_valid, fb_out_code};
    for (int i = 1; i < edges; i++) begin
      wait_cycles(1);
      if ({fb_out_valid, fb_out_code} !== last_out) changes++;
      last_out = {fb_out_valid, fb_out_code};
    end
    scan_shift = 0;
    progress($sformatf("%s: %0d shift edges, group clock edges %0d %0d %0d %0d, fb_out changed %0d times", what, edges,
                       group_edges[0] - edges_before[0], group_edges[1] - edges_before[1], group_edges[2] - edges_before[2],
                       group_edges[3] - edges_before[3], changes));
    wait_cycles(8);
  endtask

  // shift during a fold and check that the link outputs move on one phase of the load
  task automatic scan_during_fold();
    int phases;

    progress("scan mode entered during a fold");
    seq_checks_on = 0;
    apb_checks_on = 0;
    irq_checks_on = 0;
    ready_percent = 50;
    apb_write(ADDR_CTRL, 32'h2);

    // Load scan mode with the fold running, against the idle rule of scan entry, so that seq_link has
    // messages to move. The rule protects the fold's state, which the reset below discards, and the
    // group clocks follow the phase counter whatever the engine does.
    scan_configure(6'h3F, 6'h3E);
    random_bursts = 1;
    burst_spacing = 24;
    link_change_phases = '0;
    link_changes = 0;
    link_watch = 1;
    scan_load(400, "load during a fold");
    link_watch = 0;
    random_bursts = 0;
    burst_to_edge = 0;

    // Every register of seq_link sits in one group, so with stagger its outputs change on one phase alone.
    phases = $countones(link_change_phases);
    progress($sformatf("seq_valid and seq_data changed at %0d shift edges, on phases %04b", link_changes, link_change_phases));
    if (link_changes == 0)
      fail("seq_valid and seq_data never changed in a load during a fold");
    else if (phases != 1)
      fail($sformatf("seq_valid and seq_data changed on %0d phases of a staggered load (%04b)", phases, link_change_phases));

    // leave scan mode and reset, because the registers hold scan data
    scan_configure(6'h3E, 6'h3F);
    wait_cycles(4);
    pulse_resets(RESET_CLK | RESET_APB, RESET_MINIMUM_NS);
    wait_cycles(8);
    ready_percent = 70;
    seq_checks_on = 1;
    apb_checks_on = 1;
    irq_checks_on = 1;
  endtask

  // shift with stagger and group masks, watching the bus stages on groups 1 and 2
  task automatic scan_groups();
    seq_checks_on = 0;
    apb_checks_on = 0;
    irq_checks_on = 0;
    ready_forced = 1;
    ready_forced_value = 0;
    fb_random = 1;

    progress("scan mode with stagger, every group enabled");
    scan_configure(6'h3F, 6'h3E);
    wait_cycles(10);
    scan_load(41, "first load");
    scan_load(23, "second load after a capture");

    progress("scan mode with group masks");
    scan_configure(6'h37, 6'h3F);
    scan_load(20, "group 1 disabled");
    scan_configure(6'h2F, 6'h37);
    scan_load(20, "group 2 disabled");
    scan_configure(6'h1B, 6'h2F);
    scan_load(20, "groups 0 and 3 disabled");

    progress("scan mode without stagger");
    scan_configure(6'h3D, 6'h1B);
    scan_load(20, "stagger off");

    // leave scan mode and reset, because the registers hold scan data
    scan_configure(6'h3E, 6'h3D);
    wait_cycles(4);
    fb_random = 0;
    pulse_resets(RESET_CLK | RESET_APB, RESET_MINIMUM_NS);
    wait_cycles(8);
    ready_forced = 0;
    seq_checks_on = 1;
    apb_checks_on = 1;
    irq_checks_on = 1;
    tap_instruction(IR_IDCODE);
    check_reset_values("after scan mode");
  endtask

  // A value that neither background writes, so the words that the march has not reached stand out
  localparam logic [31:0] MARCH_PRELOAD = 32'h3C5A_96E1;

  logic [31:0] march_residue [0:255];

  // give a word of the solid march over the preload, stopped in an element after reaching some words
  function automatic logic [31:0] solid_march_word(input int element, input int reached, input int word);
    case (element)
      0:       return (word < reached) ? 32'h0000_0000 : MARCH_PRELOAD;
      1:       return (word < reached) ? 32'hFFFF_FFFF : 32'h0000_0000;
      2:       return (word < reached) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      3:       return (word >= 256 - reached) ? 32'hFFFF_FFFF : 32'h0000_0000;
      4:       return (word >= 256 - reached) ? 32'h0000_0000 : 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // find the stop point of the solid march that the reference shows
  function automatic bit find_march_stop(output int element, output int reached);
    bit matched;
    for (element = 0; element < 6; element++)
      for (reached = 0; reached <= 256; reached++) begin
        matched = 1;
        for (int word = 0; word < 256 && matched; word++)
          if (march_residue[word] !== solid_march_word(element, reached, word)) matched = 0;
        if (matched) return 1;
      end
    return 0;
  endfunction

  // read the reference after a stopped run and match it to one stop point of the march
  task automatic check_stopped_march();
    int element;
    int reached;
    int differ = 0;
    for (int word = 0; word < 256; word++) apb_read(memory_address(MEMORY_REFERENCE, word), march_residue[word]);
    if (find_march_stop(element, reached)) begin
      progress($sformatf("reference shows the solid march stopped in element %0d after %0d words", element, reached));
      return;
    end
    for (int word = 0; word < 256; word++)
      if (march_residue[word] !== march_residue[0]) differ++;
    fail($sformatf("reference after a stopped run matches no stop point of the march (word 0 %08h, word 127 %08h, word 128 %08h, word 255 %08h, %0d words differ from word 0)",
                   march_residue[0], march_residue[127], march_residue[128], march_residue[255], differ));
  endtask

  // check the TAP instructions and memory BIST
  task automatic test_tap_bist();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [23:0] status;
    logic [5:0]  scan_cfg;
    logic [3:0]  captured;
    longint      start;
    longint      limit;
    int          backgrounds;
    logic [1:0]  latency_backgrounds[2] = '{2'd1, 2'd3};

    reset_all(300.0);
    progress("IDCODE after trst_n");
    tap_expect_idcode("after trst_n");

    // walk the state diagram, then leave Update-IR and Update-DR straight for Select-DR
    progress("TAP state walk");
    tap_model_bist_status = '0;
    tap_state_walk(400);
    tap_model_start();
    tap_model_sequence({"0000", "1100", "0001", "1100", "0000000000000000000000000000000", "1", "1100", "00001", "0001", "0000", "1", "10"}, IR_IDCODE);
    if (tap_model_instruction !== IR_IDCODE) fail("TAP sequence did not leave IDCODE selected");
    progress($sformatf("TAP sequences done, %0d tdo bits checked", tap_model_checks));
    tap_reset_by_tms();

    progress("BYPASS");
    for (int pass = 0; pass < 2; pass++) begin
      tap_instruction((pass == 0) ? IR_BYPASS : 4'b0011);
      pattern = random32();
      tap_shift_dr(32, pattern, data);
      if (data[0] !== 1'b0 || data[31:1] !== pattern[30:0])
        fail($sformatf("BYPASS shifted %08h out for %08h in", data, pattern));
    end

    progress("IDCODE after Test-Logic-Reset by TMS");
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset");

    // shift through the pause states
    progress("Pause-IR and Pause-DR");
    tap_shift_ir_paused(IR_IDCODE, captured);
    if (captured !== 4'b0101) fail($sformatf("instruction register captured %04b through Pause-IR", captured));
    tap_shift_dr_paused(32, random32(), 11, data);
    if (data !== IDCODE_VALUE) fail($sformatf("IDCODE %08h through Pause-DR", data));

    // capture and update with nothing shifted
    progress("Capture straight to Update");
    tap_instruction(IR_SCAN_CFG);
    tap_capture_update(1'b0);
    scan_cfg_exchange(6'h3E, scan_cfg);
    if (scan_cfg !== 6'h3E) fail($sformatf("SCAN_CFG %02h after an empty update, expected 3e", scan_cfg));
    tap_capture_update(1'b1);
    pattern = random32();
    tap_shift_dr(32, pattern, data);
    if (data[0] !== 1'b0 || data[31:1] !== pattern[30:0])
      fail($sformatf("instruction 0101 from an empty update shifted %08h out for %08h in, not BYPASS", data, pattern));

    progress("SCAN_CFG");
    scan_cfg_exchange(6'h16, scan_cfg);
    if (scan_cfg !== 6'h3E) fail($sformatf("SCAN_CFG reset value %02h, expected 3e", scan_cfg));
    scan_cfg_exchange(6'h3E, scan_cfg);
    if (scan_cfg !== 6'h16) fail($sformatf("SCAN_CFG read back %02h, expected 16", scan_cfg));

    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(3, 32'h0, data);
    if (data[2:0] !== 3'b000) fail($sformatf("MBIST_CTRL reset value %0b", data[2:0]));
    mbist_status(status);
    if (status !== 24'h0) fail($sformatf("MBIST_STATUS %06h before any run", status));

    for (int background = 0; background < 4; background++) begin
      progress($sformatf("MBIST with background selection %0d", background));
      mbist_control(1'b1, 2'(background));
      start = cycle;
      mbist_status(status);
      if (status[0]) fail("MBIST done still set after a new start");
      apb_read(ADDR_STATUS, data);
      if (!data[2]) fail($sformatf("STATUS %08h without BIST_OWNS during BIST", data));
      mbist_wait_done(20000, status);
      progress($sformatf("MBIST done seen %0d cycles after start, status %06h", cycle - start, status));
      if (status[1]) fail($sformatf("MBIST fail flag set, status %06h", status));
      if (status[23:2] != 0) fail($sformatf("MBIST memory fail flags %06h", status[23:2]));

      // Compare with 2,560 March cycles per background. The upper bound allows for the idle cycles and one status poll.
      backgrounds = (background == 1 || background == 2) ? 1 : 2;
      if (cycle - start < 2560 * backgrounds - 8)
        fail($sformatf("MBIST of %0d backgrounds done %0d cycles after start, under %0d", backgrounds, cycle - start, 2560 * backgrounds));
      if (cycle - start > 2560 * backgrounds + 800)
        fail($sformatf("MBIST of %0d backgrounds done %0d cycles after start, over %0d", backgrounds, cycle - start, 2560 * backgrounds + 800));

      // check that done means the memories are released
      pattern = random32();
      apb_write(memory_address(MEMORY_LAW + background, 5), pattern);
      apb_expect(memory_address(MEMORY_LAW + background, 5), pattern, "focal law written right after MBIST done");
      mbist_control(1'b0, 2'(background));
    end

    // Done on its edge: with clk stopped, the start is raised through the
    // TAP, and clk is then given single edges. The specification's order
    // (two synchronizer stages, the rise seen, ownership, an idle cycle, the
    // march, an idle cycle, A_BIST_EN low, ownership released, done) sets
    // done on rising edge 2,560 x backgrounds + 8. MBIST_STATUS is read with
    // clk stopped one edge before and on that edge.
    foreach (latency_backgrounds[index]) begin
      logic [1:0] selection = latency_backgrounds[index];
      longint done_edge;
      backgrounds = (selection == 2'd1 || selection == 2'd2) ? 1 : 2;
      done_edge = 2560 * backgrounds + 8;
      progress($sformatf("MBIST done on edge %0d with background selection %0d", done_edge, selection));
      clk_stop();
      mbist_control(1'b1, selection);
      clk_give_edges(done_edge - 1);
      mbist_status(status);
      if (status[0]) fail($sformatf("MBIST done already set %0d edges after start, status %06h", done_edge - 1, status));
      clk_give_edges(1);
      mbist_status(status);
      if (!status[0]) fail($sformatf("MBIST done not set %0d edges after start, status %06h", done_edge, status));
      if (status[23:1] != 0) fail($sformatf("MBIST fail flags %06h on the done edge", status));
      clk_resume();
      mbist_control(1'b0, selection);
    end

    // preload the reference, so that a stopped run leaves its stop point there
    progress("MBIST stopped by lowering start");
    for (int word = 0; word < 256; word++) apb_write(memory_address(MEMORY_REFERENCE, word), MARCH_PRELOAD);

    // stop a run by lowering start
    mbist_control(1'b1, 2'd0);
    limit = cycle + 5000;
    data = '0;
    while (!data[2] && cycle < limit) apb_read(ADDR_STATUS, data);
    if (!data[2]) fail("BIST_OWNS never rose after MBIST start");
    wait_cycles(500);
    mbist_control(1'b0, 2'd0);
    apb_read(ADDR_STATUS, data);
    apb_read(ADDR_STATUS, data);
    if (data[2]) fail($sformatf("STATUS %08h: BIST_OWNS still high after start fell", data));
    mbist_status(status);
    if (status[0]) fail($sformatf("MBIST_STATUS %06h shows done for a run that was stopped after 500 cycles", status));

    wait_cycles(20);
    apb_read(ADDR_STATUS, data);
    if (data[2]) fail("BIST_OWNS high after BIST");
    check_stopped_march();
    apb_write(memory_address(MEMORY_REFERENCE, 200), 32'h0F1E_2D3C);
    apb_expect(memory_address(MEMORY_REFERENCE, 200), 32'h0F1E_2D3C, "reference after BIST");

    scan_during_fold();
    scan_groups();
  endtask

  // sweep and fold under heavy backpressure and random bursts
  task automatic test_stress();
    reset_all(300.0);
    random_bursts = 1;
    burst_spacing = 4000;
    ready_percent = 25;
    load_case("nosignal");
    program_case(0, 0);
    run_sweep(1);
    check_corrections();
    check_event_irq(EVENT_NO_SIGNAL, "NO_SIGNAL");
    if (restarts_expected > 0) check_event_irq(EVENT_FIRING_RESTART, "FIRING_RESTART");
    random_bursts = 0;
    burst_to_edge = 0;

    load_case("fold_limits");
    program_case(1, 1);
    expect_case_fold();
    random_bursts = 1;
    burst_spacing = 300;
    ready_percent = 10;
    run_fold(case_law_mask);
    progress($sformatf("%0d edges of seq_burst in all", burst_edges_total));
  endtask

  // scan shift at the test clock
  localparam real SHIFT_PERIOD_NS = 10.0;

  // The chain lengths come from the chain description of the final layout,
  // whose longest chains (1 and 3, in group 0) hold 628 flip-flops.
  localparam int LONGEST_CHAIN = 628;

  // Each group takes every fourth edge, so two loads of the longest chain take eight edges a bit.
  localparam int SHIFT_EDGES = 8 * LONGEST_CHAIN;
  localparam int QUIET_EDGES = 200;

  // drive random scan_in with scan_en low and check that scan_out stays low
  task automatic check_scan_out_quiet(input int edges, input string what);
    int          wrong = 0;
    logic [15:0] first_seen = '0;
    real         first_time = 0.0;

    scan_in_random = 1;
    for (int i = 0; i < edges; i++) begin
      wait_cycles(1);
      #(3.0 * clk_quarter);
      if (scan_en !== 1'b0) fail($sformatf("%s: scan_en %b while scan_out is checked", what, scan_en));
      if (scan_out !== 16'h0000) begin
        if (wrong == 0) begin
          first_seen = scan_out;
          first_time = $realtime;
        end
        wrong++;
      end
    end
    scan_in_random = 0;
    if (wrong > 0)
      fail($sformatf("%s: scan_out not low at %0d of %0d edges, first %04h at %0.1f ns", what, wrong, edges, first_seen, first_time));
    else
      progress($sformatf("%s: scan_out low at all %0d edges with random scan_in", what, edges));
  endtask

  // shift every chain twice its longest length with stagger and all groups, then leave scan mode
  task automatic test_scan_shift();
    real          window_start_ns;
    real          window_end_ns;
    int           edges_before [0:3];
    int           fb_changes = 0;
    logic [256:0] fb_last;
    logic [31:0]  value;
    logic [31:0]  word;

    // Run clk at the test clock's period for the whole test, whatever period_ns gives.
    #(CLK_OFFSET_NS / 2.0);
    clk_period = SHIFT_PERIOD_NS;
    clk_quarter = SHIFT_PERIOD_NS / 4.0;
    progress($sformatf("clk at %0.1f ns, %0d shift edges for a longest chain of %0d", clk_period, SHIFT_EDGES, LONGEST_CHAIN));

    reset_all(300.0);
    check_scan_out_quiet(QUIET_EDGES, "before scan mode");

    // quiet the link and the checks that scan data would trip
    seq_checks_on = 0;
    apb_checks_on = 0;
    irq_checks_on = 0;
    ready_forced = 1;
    ready_forced_value = 0;

    progress("scan mode with stagger, every group enabled");
    scan_configure(6'h3F, 6'h3E);
    wait_cycles(4);

    // shift, marking the window from mid-cycle before the first shift edge to mid-cycle after the last
    scan_shift = 1;
    wait_cycles(1);
    for (int g = 0; g < 4; g++) edges_before[g] = group_edges[g];
    window_start_ns = last_edge_time + clk_period / 2.0;
    fb_last = {fb_out_valid, fb_out_code};
    for (int i = 1; i <= SHIFT_EDGES; i++) begin
      wait_cycles(1);
      if ({fb_out_valid, fb_out_code} !== fb_last) fb_changes++;
      fb_last = {fb_out_valid, fb_out_code};
      if (i % (SHIFT_EDGES / 4) == 0) progress($sformatf("%0d of %0d shift edges", i, SHIFT_EDGES));
    end
    window_end_ns = last_edge_time + clk_period / 2.0;
    scan_shift = 0;
    progress($sformatf("group clock edges %0d %0d %0d %0d, fb_out changed at %0d edges",
                       group_edges[0] - edges_before[0], group_edges[1] - edges_before[1],
                       group_edges[2] - edges_before[2], group_edges[3] - edges_before[3], fb_changes));
    $display("FIGURE shift_window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE shift_window_end_ns %0d", longint'(window_end_ns));
    wait_cycles(8);

    // leave scan mode, which SCAN_CFG must have held through the shift, and reset the scanned registers
    progress("leaving scan mode");
    scan_configure(6'h3E, 6'h3F);
    wait_cycles(4);
    pulse_resets(RESET_CLK | RESET_APB, RESET_MINIMUM_NS);
    wait_cycles(8);
    ready_forced = 0;
    seq_checks_on = 1;
    apb_checks_on = 1;
    irq_checks_on = 1;
    check_scan_out_quiet(QUIET_EDGES, "after scan mode");

    // check normal operation through the TAP and APB
    progress("IDCODE, reset values and APB after scan mode");
    tap_instruction(IR_IDCODE);
    check_reset_values("after scan mode");
    value = random32() & 32'h00FF_FFFF;
    apb_write(ADDR_COMMON_DELAY, value);
    apb_expect(ADDR_COMMON_DELAY, value, "COMMON_DELAY written after scan mode");
    word = random32();
    apb_write(memory_address(MEMORY_LAW, 77), word);
    apb_expect(memory_address(MEMORY_LAW, 77), word, "focal law written after scan mode");
  endtask

  // rst_n, scan exit and the APB handshake
  localparam int APB_DONE_EDGES = 16;
  localparam int FALL_DONE_EDGES = 4;
  localparam int FALL_LATE_EDGES = 5;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0038;
  localparam real NO_FALL_NS = -1000.0;

  // make one APB transfer, with rst_n falling fall_ns after the edge that ends its setup phase (at most
  // two pclk cycles before it, or never with NO_FALL_NS), and give its length in pclk edges from that
  // edge (0 if no pready within limit edges)
  task automatic apb_transfer_fall(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                                   input real fall_ns, input int limit,
                                   output logic [31:0] read_data, output logic error, output int length);
    int   ticket;
    logic ready_seen;

    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_serving != ticket) @(posedge pclk);
    read_data = '0;
    error = 1'b0;
    length = 0;
    @(posedge pclk);

    fork
      if (fall_ns > -2.0 * PCLK_PERIOD_NS) begin
        #(2.0 * PCLK_PERIOD_NS + fall_ns);
        pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
      end
      begin
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = write ? write_data : random32();
        apb_transfers++;
        @(posedge pclk);
        ready_seen = 1'b0;
        while (!ready_seen && length < limit) begin
          #(PCLK_DRIVE_NS);
          penable = 1'b1;
          #(PCLK_SAMPLE_NS - PCLK_DRIVE_NS);
          ready_seen = pready === 1'b1;
          error = pslverr;
          read_data = prdata;
          @(posedge pclk);
          length++;
        end
        #(PCLK_DRIVE_NS);
        psel = 1'b0;
        penable = 1'b0;
        if (!ready_seen) length = 0;
      end
    join
    apb_ticket_serving++;
  endtask

  // sweep rst_n falls over transfers that wait for the clk domain
  task automatic test_apb_rst_n();
    localparam int KINDS = 4;
    localparam int FALLS = 48;
    localparam logic [31:0] LAW_WORD = 32'hA5C3_1E07;
    string       kind_name [0:KINDS-1];
    int          early [0:KINDS-1];
    int          ready_before [0:KINDS-1];
    int          own [0:KINDS-1];
    int          refused [0:KINDS-1];
    int          wrong [0:KINDS-1];
    int          late [0:KINDS-1];
    int          after_count [0:KINDS-1];
    int          longest = 0;
    int          waiting = 0;
    int          wrong_total = 0;
    int          slow_total = 0;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic        error;
    int          length;
    int          before_fall;
    int          after_fall;
    real         fall_ns;
    bit          set_up_after;
    bit          own_response;
    string       seen;

    kind_name[0] = "HALF_PITCH write";
    kind_name[1] = "law word read";
    kind_name[2] = "ID write";
    kind_name[3] = "unmapped read";
    for (int k = 0; k < KINDS; k++) begin
      early[k] = 0;
      ready_before[k] = 0;
      own[k] = 0;
      refused[k] = 0;
      wrong[k] = 0;
      late[k] = 0;
      after_count[k] = 0;
    end

    reset_all(300.0);
    apb_write(memory_address(MEMORY_LAW, 7), LAW_WORD);
    apb_expect(memory_address(MEMORY_LAW, 7), LAW_WORD, "focal-law table 0 word 7 before the falls");

    // Step the fall by 3.1 ns from 39.6 ns before the end of the setup phase to 106.1 ns after it.
    // That spans transfers set up after the fall, the launch, and the acknowledge of a register and
    // of a memory read, and never meets a pclk edge. A random wait between transfers also moves clk
    // against pclk, by 0.65 ns per pclk cycle.
    progress($sformatf("rst_n falls %0d times for each of %0d transfer kinds, -39.6 to 106.1 ns from the end of the setup phase", FALLS, KINDS));
    for (int i = 0; i < FALLS; i++)
      for (int k = 0; k < KINDS; k++) begin
        fall_ns = -39.6 + 3.1 * i;
        set_up_after = fall_ns < -PCLK_PERIOD_NS;
        write = (k == 0 || k == 2);
        case (k)
          0:       address = ADDR_HALF_PITCH;
          1:       address = memory_address(MEMORY_LAW, 7);
          2:       address = ADDR_ID;
          default: address = ADDR_UNMAPPED;
        endcase
        expected = (k == 1) ? LAW_WORD : 32'h0;
        apb_transfer_fall(write, address, 32'h0000_5A00 | 32'(i), fall_ns, APB_DONE_EDGES, data, error, length);
        before_fall = (fall_ns < 0.0) ? 0 : int'($floor(fall_ns / PCLK_PERIOD_NS));
        after_fall = length - before_fall;

        // judge the response, which must be pslverr for a transfer set up after the fall
        own_response = (k == 0) ? !error : (k == 1) ? (!error && data === expected) : (error === 1'b1 && data === 32'h0);
        if (set_up_after) begin
          after_count[k]++;
          own_response = own_response && error === 1'b1;
        end
        seen = $sformatf("pslverr %b, prdata %08h", error, data);
        if (length == 0) begin
          wrong[k]++;
          wrong_total++;
          $display("[%0.1f ns] %s: %s with rst_n falling %0.1f ns after setup got no pready in %0d pclk edges",
                   $realtime, test_name, kind_name[k], fall_ns, APB_DONE_EDGES);
        end else if (after_fall <= 0)
          early[k]++;
        else if (after_fall == 1)
          ready_before[k]++;
        if (length > 0 && after_fall > 0) begin
          waiting += (after_fall > 1);
          longest = (after_fall > longest) ? after_fall : longest;
          if (after_fall > FALL_DONE_EDGES) late[k]++;
          if (after_fall > FALL_LATE_EDGES) begin
            slow_total++;
            $display("[%0.1f ns] %s: %s with rst_n falling %0.1f ns after setup completed %0d pclk edges after the fall",
                     $realtime, test_name, kind_name[k], fall_ns, after_fall);
          end
        end
        if (length == 0) ;
        else if (own_response)
          own[k]++;
        else if (error === 1'b1 && data === 32'h0 && after_fall > 1)
          refused[k]++;
        else begin
          wrong[k]++;
          wrong_total++;
          $display("[%0.1f ns] %s: %s with rst_n falling %0.1f ns after setup completed %0d edges after the fall with %s",
                   $realtime, test_name, kind_name[k], fall_ns, after_fall, seen);
        end

        // keep clear of the three pclk cycles after the rise, in which either answer is allowed
        repeat (5 + random_range(0, 9)) @(posedge pclk);
      end

    // report the outcomes
    for (int k = 0; k < KINDS; k++)
      progress($sformatf("%s: %0d own response, %0d pslverr with prdata 0, %0d wrong, %0d set up after the fall, %0d done before it, %0d ready at it, %0d past edge %0d",
                         kind_name[k], own[k], refused[k], wrong[k], after_count[k], early[k], ready_before[k], late[k], FALL_DONE_EDGES));
    progress($sformatf("%0d transfers were set up or waiting at the fall, the slowest completed %0d pclk edges after it or after its setup phase", waiting, longest));
    if (wrong_total > 0)
      fail($sformatf("%0d of %0d transfers cut by rst_n completed with a wrong response", wrong_total, FALLS * KINDS));
    if (slow_total > 0)
      fail($sformatf("%0d transfers completed later than pclk edge %0d after the rst_n fall", slow_total, FALL_LATE_EDGES));
    apb_expect(memory_address(MEMORY_LAW, 7), LAW_WORD, "focal-law table 0 word 7 after the falls");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the falls");
  endtask

  // read ID after rst_n alone, and recover with presetn if the APB hangs
  task automatic read_id_after_rst_n(input string what);
    logic [31:0] data;
    logic        error;
    int          length;

    // start after the three pclk cycles that follow the rise
    wait (rst_n === 1'b1);
    repeat (6) @(posedge pclk);
    apb_transfer_fall(1'b0, ADDR_ID, 32'h0, NO_FALL_NS, APB_DONE_EDGES, data, error, length);
    if (length == 0) begin
      fail($sformatf("%s: read of ID got no pready within %0d pclk edges of its setup phase", what, APB_DONE_EDGES));
      pulse_resets(RESET_APB, RESET_MINIMUM_NS);
      repeat (4) @(posedge pclk);
      apb_transfer_fall(1'b0, ADDR_ID, 32'h0, NO_FALL_NS, APB_DONE_EDGES, data, error, length);
      progress($sformatf("%s: after presetn, read of ID took %0d pclk edges with pslverr %b, prdata %08h", what, length, error, data));
    end else if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("%s: read of ID completed with pslverr %b, prdata %08h", what, error, data));
    else
      progress($sformatf("%s: read of ID completed after %0d pclk edges", what, length));
  endtask

  // The read below is launched in scan mode and frozen by stopping clk, as a scan load can leave it.
  // Leaving scan mode and applying rst_n alone, with psel low and presetn high, must then leave the
  // APB able to answer.
  task automatic test_apb_scan_exit();
    reset_all(300.0);
    fb_random = 0;
    apb_expect(ADDR_ID, ID_VALUE, "ID before scan mode");

    // quiet the checks that scan mode trips
    seq_checks_on = 0;
    apb_checks_on = 0;
    irq_checks_on = 0;
    ready_forced = 1;
    ready_forced_value = 0;
    progress("scan mode, then a read of ID launched on a single clk edge");
    scan_configure(6'h3F, 6'h3E);
    wait_cycles(4);

    // In scan mode apb_if runs on group 0 of clk. Stop clk, present the setup phase and give
    // one edge, so that the read is launched but the clk domain never sees the request.
    clk_stop();
    #(PCLK_PERIOD_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_ID;
    #(PCLK_PERIOD_NS);
    clk_give_edges(1);
    #(PCLK_PERIOD_NS);
    psel = 1'b0;

    // leave scan mode with the APB idle and clk still stopped
    progress("leaving scan mode with clk stopped and psel low");
    scan_configure(6'h3E, 6'h3F);
    repeat (4) @(posedge pclk);
    apb_checks_on = 1;

    // Apply rst_n alone, restarting clk just after the fall because its synchronizer needs clk.
    progress("rst_n alone with psel low, presetn high");
    fork
      pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
    join_none
    #(1.0);
    clk_resume();
    wait (rst_n === 1'b1);
    wait_cycles(8);
    ready_forced = 0;
    seq_checks_on = 1;
    irq_checks_on = 1;
    read_id_after_rst_n("after scan mode and rst_n");
  endtask

  // A master that drops psel of a waiting read while rst_n is low must find the APB answering after it.
  task automatic test_apb_psel_drop();
    int ticket;

    reset_all(300.0);
    apb_expect(ADDR_ID, ID_VALUE, "ID before the dropped read");

    // Fall 1 ns after the setup phase, so that the clk domain resets before it can acknowledge,
    // and drop psel in the next cycle, before the pclk side sees the reset.
    progress("read of ID dropped by the master while rst_n is low");
    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_serving != ticket) @(posedge pclk);
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_ID;
    @(posedge pclk);
    #(1.0);
    fork
      pulse_resets(RESET_CLK, RESET_MINIMUM_NS);
    join_none
    #(PCLK_DRIVE_NS - 1.0);
    penable = 1'b1;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    apb_ticket_serving++;
    read_id_after_rst_n("after a read dropped during rst_n");
  endtask
