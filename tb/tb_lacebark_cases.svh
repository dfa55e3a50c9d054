// Test cases, sweeps and folds

  string       case_name = "";
  string       case_directory = "";
  logic [31:0] case_word [0:7];
  logic [47:0] register_word [0:255];
  logic [31:0] reference_word [0:255];
  logic [31:0] law_word [0:1023];
  logic [31:0] cor_init_word [0:255];
  logic [31:0] expect_cor [0:255];
  logic [31:0] expect_fold [0:1023];
  logic [31:0] expect_commit [0:3];
  logic [31:0] truth_word [0:255];

  int          first_element = 0;
  int          last_element = 0;
  int          element_count = 0;
  int          average_log2 = 0;
  int          firings_per_element = 1;
  logic [3:0]  case_law_mask = 4'h0;
  bit          case_has_fold = 0;
  bit          case_has_sweep = 0;
  logic        reference_select = 1'b0;
  logic [19:0] carrier_period = '0;

  // sweep observations
  longint element_done_low [0:255];
  longint element_done_high [0:255];
  longint sweep_start_cycle = 0;
  longint sweep_end_cycle = 0;
  bit     sweep_polls_paused = 0;
  int     sweep_fire_messages = 0;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit case_file(input string file, output string path);
    path = {case_directory, file};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit swept(input int element);
    return case_has_sweep && element >= first_element && element <= last_element;
  endfunction

  // read every file of a case
  task automatic load_case(input string name);
    string path;
    case_name = name;
    case_directory = {"tests/cases/", name, "/"};
    progress($sformatf("loading case %s", name));

    for (int i = 0; i < 256; i++) register_word[i] = {16'hFFFF, 32'h0};
    if (case_file("case.hex", path)) $readmemh(path, case_word);
    if (case_file("regs.hex", path)) $readmemh(path, register_word);
    if (case_file("reference.hex", path)) $readmemh(path, reference_word);
    if (case_file("laws.hex", path)) $readmemh(path, law_word);
    if (case_file("cor_init.hex", path)) $readmemh(path, cor_init_word);
    if (case_file("timing.hex", path)) $readmemh(path, timing_word);
    if (case_file("samples.hex", path)) $readmemh(path, sample_word);
    if (case_file("expect_cor.hex", path)) $readmemh(path, expect_cor);
    if (case_file("expect_fold.hex", path)) $readmemh(path, expect_fold);
    if (case_file("expect_commit.hex", path)) $readmemh(path, expect_commit);
    if (case_file("truth.hex", path)) $readmemh(path, truth_word);

    first_element = int'(case_word[0][7:0]);
    last_element = int'(case_word[1][7:0]);
    if (last_element < first_element) last_element = first_element;
    element_count = last_element - first_element + 1;
    average_log2 = int'(case_word[2][2:0]);
    firings_per_element = 1 << ((average_log2 > 4) ? 4 : average_log2);
    window_delay = int'(case_word[3][11:0]);
    case_law_mask = case_word[4][3:0];
    case_has_fold = case_word[5][0];
    case_has_sweep = case_word[6][0];
    fire_total = int'(case_word[7]);

    if (case_has_sweep && fire_total != element_count * firings_per_element)
      fail($sformatf("case %s: %0d firings in timing.hex, expected %0d", name, fire_total, element_count * firings_per_element));
    if (fire_total > MAX_FIRINGS)
      fail($sformatf("case %s: %0d firings, the bench holds %0d", name, fire_total, MAX_FIRINGS));

    // take the settings the bench needs from the register writes
    reference_select = 1'b0;
    carrier_period = '0;
    for (int i = 0; i < 256 && register_word[i][47:32] != 16'hFFFF; i++) begin
      if (register_word[i][47:32] == ADDR_CAL_CFG) reference_select = register_word[i][3];
      if (register_word[i][47:32] == ADDR_CARRIER_PERIOD) carrier_period = register_word[i][19:0];
      if (register_word[i][47:32] == ADDR_WINDOW_DELAY && int'(register_word[i][11:0]) != window_delay)
        fail($sformatf("case %s: WINDOW_DELAY write %0d differs from case.hex %0d", name, register_word[i][11:0], window_delay));
    end
  endtask

  // write the registers of the case
  task automatic program_registers();
    int index;
    progress("writing registers");
    for (index = 0; index < 256 && register_word[index][47:32] != 16'hFFFF; index++)
      apb_write(register_word[index][47:32], register_word[index][31:0]);
    if (index == 256) fail($sformatf("case %s: regs.hex has no end marker", case_name));
  endtask

  // write registers and memories over APB
  task automatic program_case(input bit load_laws, input bit load_corrections);
    int index;

    program_registers();

    // Write both templates so that a sweep reading the other one gets a different result.
    progress($sformatf("writing both reference templates, template %0d selected", reference_select));
    for (int n = 0; n < 256; n++)
      apb_write(memory_address(MEMORY_REFERENCE, n), reference_word[n]);

    if (load_corrections) begin
      progress("writing correction table");
      for (int element = 0; element < 256; element++)
        if (!swept(element))
          apb_write(memory_address(MEMORY_CORRECTION, element), case_has_sweep ? expect_cor[element] : cor_init_word[element]);
    end

    if (load_laws) begin
      progress($sformatf("writing focal laws (mask %h)", case_law_mask));
      for (int law = 0; law < 4; law++)
        if (case_law_mask[law])
          for (int element = 0; element < 256; element++)
            apb_write(memory_address(MEMORY_LAW + law, element), law_word[256 * law + element]);
    end

    // read back a few words
    for (int i = 0; i < 4; i++) begin
      index = random_range(0, 255);
      apb_expect(memory_address(MEMORY_REFERENCE, index), reference_word[index], "reference read-back");
    end
    if (load_laws)
      for (int law = 0; law < 4; law++)
        if (case_law_mask[law]) begin
          index = random_range(0, 255);
          apb_expect(memory_address(MEMORY_LAW + law, index), law_word[256 * law + index], "focal-law read-back");
        end
  endtask

  // arm the sweep stimulus for the loaded case
  function automatic void arm_sweep_stimulus();
    fire_index = 0;
    firings_completed = 0;
    restarts_expected = 0;
    restart_in_window_done = 0;
    restart_before_window_done = 0;
    firing_state = FIRING_IDLE;
    firing_busy_until = 0;
    for (int i = 0; i < 256; i++) begin
      element_close_edge[i] = -1;
      element_done_low[i] = -1;
      element_done_high[i] = -1;
    end
    sweep_on = 1;
  endfunction

  // start a sweep and follow it through STATUS until it ends
  task automatic run_sweep(input bit expect_result);
    logic [31:0] status;
    logic [31:0] events;
    logic        error;
    longint      poll_start;
    longint      previous_poll_start;
    longint      limit;
    int          done_count = 0;
    int          previous_done = 0;
    int          current = 0;
    int          previous_current = 0;
    int          polls = 0;

    arm_sweep_stimulus();
    sweep_fire_messages = fire_messages;
    limit = cycle + longint'(fire_total) * longint'(window_delay + 300) * 9 + longint'(element_count) * (2 * CORRELATION_CYCLES) + 40000;
    progress($sformatf("sweep of elements %0d to %0d, %0d firings each, D = %0d", first_element, last_element, firings_per_element, window_delay));
    apb_write(ADDR_CTRL, 32'h1);
    sweep_start_cycle = cycle;
    previous_poll_start = cycle;

    forever begin
      while (sweep_polls_paused) @(posedge pclk);
      poll_start = cycle;
      apb_read_status(ADDR_STATUS, status, error);
      polls++;
      if (error) fail("STATUS read during the sweep got pslverr");
      done_count = int'(status[24:16]);
      if (polls == 1 && !status[0]) fail("CAL_BUSY low right after CAL_START");
      if (status[0] && status[1]) fail("FOLD_BUSY high during a sweep");
      if (status[0] && status[2]) fail("BIST_OWNS high during a sweep");
      if (done_count < previous_done || done_count > element_count)
        fail($sformatf("ELEMENTS_DONE went from %0d to %0d", previous_done, done_count));
      if (status[0] && (int'(status[15:8]) < first_element || int'(status[15:8]) > last_element))
        fail($sformatf("CUR_ELEMENT %0d outside the sweep", status[15:8]));

      // Capture runs at most one element ahead of the correction writes, and never behind them.
      current = int'(status[15:8]);
      if (status[0] && polls > 1 && current < previous_current)
        fail($sformatf("CUR_ELEMENT went back from %0d to %0d", previous_current, current));
      if (status[0] && (current - first_element < done_count || current - first_element > done_count + 1))
        fail($sformatf("CUR_ELEMENT %0d with ELEMENTS_DONE %0d in a sweep from element %0d", current, done_count, first_element));
      if (status[0]) previous_current = current;
      for (int k = previous_done; k < done_count && k < 256; k++) begin
        element_done_low[k] = previous_poll_start;
        element_done_high[k] = cycle;
      end
      if (done_count > previous_done) progress($sformatf("%0d of %0d elements done", done_count, element_count));
      previous_done = done_count;
      previous_poll_start = poll_start;
      if (!status[0]) break;
      if (cycle > limit) begin
        fail($sformatf("sweep not finished after %0d cycles (%0d of %0d elements)", limit - sweep_start_cycle, done_count, element_count));
        break;
      end
    end
    sweep_end_cycle = cycle;
    sweep_on = 0;

    if (done_count != element_count) fail($sformatf("sweep ended with ELEMENTS_DONE %0d of %0d", done_count, element_count));
    if (int'(status[15:8]) != last_element) fail($sformatf("CUR_ELEMENT %0d after the sweep, expected %0d", status[15:8], last_element));
    if (fire_index != fire_total || firing_state != FIRING_IDLE)
      fail($sformatf("sweep ended after %0d of %0d firings", fire_index, fire_total));

    apb_read(ADDR_EVENTS, events);
    if (!events[EVENT_CAL_DONE]) fail($sformatf("EVENTS %08h without CAL_DONE after the sweep", events));
    if (!events[EVENT_ELEMENT_DONE]) fail($sformatf("EVENTS %08h without ELEMENT_DONE after the sweep", events));
    if (events[EVENT_FIRING_RESTART] !== (restarts_expected > 0))
      fail($sformatf("FIRING_RESTART %0d after %0d restarts", events[EVENT_FIRING_RESTART], restarts_expected));
    if (expect_result) check_no_signal(events[EVENT_NO_SIGNAL]);
    progress($sformatf("sweep done in %0d cycles, %0d FIRE requests, %0d restarts", sweep_end_cycle - sweep_start_cycle,
                       fire_messages - sweep_fire_messages, restarts_expected));
  endtask

  // check NO_SIGNAL where the expected words decide it
  function automatic void check_no_signal(input logic no_signal);
    bit any = 0;
    bit all = 1;
    for (int element = first_element; element <= last_element; element++) begin
      if (expect_cor[element] == 32'h0000_8000) any = 1;
      else all = 0;
    end
    if (!any && no_signal) fail("NO_SIGNAL set, yet every element had a signal");
    if (all && !no_signal) fail("NO_SIGNAL clear, yet no element had a signal");
  endfunction

  // check the correction words of the swept elements
  task automatic check_corrections();
    logic [31:0] data;
    int          mismatches = 0;
    for (int element = first_element; element <= last_element; element++) begin
      apb_read(memory_address(MEMORY_CORRECTION, element), data);
      if (data !== expect_cor[element]) begin
        fail($sformatf("correction of element %0d is %08h, expected %08h", element, data, expect_cor[element]));
        mismatches++;
      end
    end
    progress($sformatf("%0d correction words checked, %0d mismatches", element_count, mismatches));
  endtask

  // compute a fold word from a law and a correction word
  function automatic logic [32:0] fold_result(input logic [31:0] law, input logic [31:0] correction, input logic [19:0] period);
    longint delay;
    longint amplitude;
    longint phase_delay;
    logic   overflow = 1'b0;
    phase_delay = (longint'($signed(correction[7:0])) * longint'(period)) >>> 8;
    delay = longint'(law[31:12]) + longint'($signed(correction[31:16])) - phase_delay;
    amplitude = (longint'(law[11:0]) * longint'(correction[15:8])) >>> 7;
    if (delay < 0) begin
      delay = 0;
      overflow = 1'b1;
    end
    if (delay > 1048575) begin
      delay = 1048575;
      overflow = 1'b1;
    end
    if (amplitude > 4095) begin
      amplitude = 4095;
      overflow = 1'b1;
    end
    return {overflow, 20'(delay), 12'(amplitude)};
  endfunction

  // fold and check every message against fold_expect and commit_expect
  task automatic run_fold(input logic [3:0] law_mask);
    logic [31:0] status;
    logic [31:0] events;
    logic        error;
    longint      start;
    int          polls = 0;

    fold_law_mask = law_mask;
    fold_law = 0;
    while (fold_law < 4 && !law_mask[fold_law]) fold_law++;
    fold_element = 0;
    fold_messages = 0;
    fold_messages_done = (fold_law >= 4);
    fold_on = 1;
    apb_write(ADDR_EVENTS, EVENT_MASK);
    progress($sformatf("fold of laws %h", law_mask));
    apb_write(ADDR_CTRL, 32'h2);
    start = cycle;

    forever begin
      apb_read_status(ADDR_STATUS, status, error);
      polls++;
      if (error) fail("STATUS read during the fold got pslverr");
      if (polls == 1 && law_mask != 0 && !status[1]) fail("FOLD_BUSY low right after FOLD_START");
      if (status[0]) fail("CAL_BUSY high during a fold");
      if (!status[1] && !fold_messages_done)
        fail($sformatf("FOLD_BUSY low after %0d messages, before the last COMMIT was transferred", fold_messages));
      apb_read_status(ADDR_EVENTS, events, error);
      if (events[EVENT_FOLD_DONE] && !fold_messages_done)
        fail($sformatf("FOLD_DONE set after %0d messages, before the last COMMIT was transferred", fold_messages));
      if (!status[1]) break;
      if (cycle - start > 400000) begin
        fail("fold not finished after 400000 cycles");
        break;
      end
    end
    wait_cycles(4);
    fold_on = 0;

    if (!fold_messages_done)
      fail($sformatf("fold ended after %0d messages, at law %0d element %0d", fold_messages, fold_law, fold_element));
    apb_read(ADDR_EVENTS, events);
    if (!events[EVENT_FOLD_DONE]) fail($sformatf("EVENTS %08h without FOLD_DONE after the fold", events));
    if (events[11:8] !== (commit_expect & law_mask))
      fail($sformatf("LAW_OVERFLOW %04b, expected %04b", events[11:8], commit_expect & law_mask));
    progress($sformatf("fold done in %0d cycles, %0d messages", cycle - start, fold_messages));
  endtask

  // take the fold expectations from the case files
  function automatic void expect_case_fold();
    for (int i = 0; i < 1024; i++) fold_expect[i] = expect_fold[i];
    for (int law = 0; law < 4; law++) commit_expect[law] = expect_commit[law][0];
  endfunction

  // compute a capture-bank word after an element's firings
  function automatic logic [31:0] expected_bank_word(input int first_firing, input int firings, input int channel, input int sample);
    logic [15:0] sum_i = '0;
    logic [15:0] sum_q = '0;
    logic [191:0] word;
    for (int f = 0; f < firings; f++) begin
      word = sample_word[(first_firing + f) * 256 + sample];
      sum_i = sum_i + {{4{word[24 * channel + 11]}}, word[24 * channel +: 12]};
      sum_q = sum_q + {{4{word[24 * channel + 23]}}, word[24 * channel + 12 +: 12]};
    end
    return {sum_q, sum_i};
  endfunction

  // check that the active capture set holds the last element's sums
  task automatic check_capture_banks(input int samples_per_channel);
    logic [31:0] data;
    int          first_firing;
    int          set = -1;
    int          sample;
    first_firing = fire_total - firings_per_element;
    for (int b = 0; b < 2; b++) begin
      apb_read(memory_address(b, 0), data);
      if (data === expected_bank_word(first_firing, firings_per_element, 0, 0) && set < 0) set = b;
    end
    if (set < 0) begin
      fail("neither capture bank of channel 0 holds the last element's first sum");
      return;
    end
    for (int channel = 0; channel < 8; channel++)
      for (int i = 0; i < samples_per_channel; i++) begin
        sample = (i == 0) ? 255 : random_range(0, 255);
        apb_read(memory_address(2 * channel + set, sample), data);
        if (data !== expected_bank_word(first_firing, firings_per_element, channel, sample))
          fail($sformatf("capture bank %0d sample %0d is %08h, expected %08h", 2 * channel + set, sample, data,
                         expected_bank_word(first_firing, firings_per_element, channel, sample)));
      end
    progress($sformatf("capture set %0d matches the last element's sums", set));
  endtask
