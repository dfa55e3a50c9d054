// Sequencer and receive-stream models

  // edge bookkeeping
  longint cycle = 0;
  real    last_edge_time = 0.0;

  // reset history seen at clk edges
  bit     tap_reset_applied = 0;
  longint rst_low_last_edge = -100;
  int     rst_low_edges = 0;
  bit     clk_reset_applied = 0;

  // firing-code bus history, by edge
  logic         fb_history_valid [0:3];
  logic [255:0] fb_history_code [0:3];
  bit           fb_random = 0;

  // group clocks by edge, from the scan configuration the bench loaded
  bit           scan_mode_model = 0;
  bit           stagger_model = 1;
  logic [3:0]   group_enable_model = 4'hF;
  bit           scan_shift = 0;
  bit           scan_in_random = 0;
  int           scan_phase = 0;
  bit           group_clocked [0:3];
  bit           functional_edge [0:3];
  int           group_edges [0:3];
  logic         fb_out_valid_previous = 1'b0;
  logic [255:0] fb_out_code_previous = '0;

  // load phases at which the link outputs changed
  bit           link_watch = 0;
  logic [3:0]   link_change_phases = '0;
  int           link_changes = 0;
  logic         seq_valid_seen = 1'b0;
  logic [63:0]  seq_data_seen = '0;

  // seq_burst plan and history, by edge
  longint burst_from_edge = 0;
  longint burst_to_edge = 0;
  logic   burst_history [0:7];
  bit     random_bursts = 0;
  int     burst_spacing = 500;
  int     burst_edges_total = 0;

  // sequencer readiness
  int ready_percent = 70;
  bit ready_forced = 0;
  bit ready_forced_value = 0;
  int commit_hold_cycles = 0;
  int commit_held = 0;

  // sequencer link checks
  bit          seq_checks_on = 0;
  bit          seq_content_checks = 1;
  bit          seq_previous_valid = 0;
  logic [63:0] seq_previous_data = '0;
  bit          seq_sampled_ready = 0;
  bit          seq_previous_transfer = 0;
  int          messages_accepted = 0;
  int          fire_messages = 0;

  // receive stream
  longint next_valid_edge = 6;
  longint last_valid_edge = 0;
  int     gap_index = 0;
  bit     rx_junk_when_idle = 0;
  logic [191:0] rx_last_word = '0;

  // calibration sweep stimulus
  localparam int FIRING_IDLE    = 0;
  localparam int FIRING_WAIT    = 1;
  localparam int FIRING_CAPTURE = 2;
  localparam int MAX_FIRINGS    = 64;

  bit     sweep_on = 0;
  int     firing_state = FIRING_IDLE;
  int     fire_index = 0;
  int     fire_total = 0;
  int     firing_element = 0;
  int     firing_offset = 1;
  int     firing_phase = 0;
  int     firing_wait = 0;
  int     firing_wait_minimum = 2;
  int     firing_wait_maximum = 30;
  longint firing_code_edge = 0;
  longint firing_busy_until = 0;
  int     sample_index = 0;
  int     window_delay = 0;
  int     firings_completed = 0;
  int     restarts_expected = 0;
  bit     burst_noise = 0;
  bit     restart_in_window_done = 0;
  bit     restart_before_window_done = 0;
  longint window_open_edge [0:MAX_FIRINGS-1];
  longint window_close_edge [0:MAX_FIRINGS-1];
  real    window_open_time [0:MAX_FIRINGS-1];
  real    window_close_time [0:MAX_FIRINGS-1];
  longint element_close_edge [0:255];

  // case data used by the stimulus
  logic [31:0]  timing_word [0:MAX_FIRINGS-1];
  logic [191:0] sample_word [0:MAX_FIRINGS*256-1];

  // fold message expectations
  bit          fold_on = 0;
  int          fold_law = 0;
  int          fold_element = 0;
  bit          fold_messages_done = 0;
  int          fold_messages = 0;
  logic [3:0]  fold_law_mask = 4'hF;
  logic [31:0] fold_expect [0:1023];
  logic [31:0] fold_seen [0:1023];
  logic [3:0]  commit_expect = 4'h0;

  function automatic int gap_length(input int index);
    return (index == 3) ? 7 : 8;
  endfunction

  function automatic int timing_element(input int index);
    return int'(timing_word[index][23:16]);
  endfunction

  function automatic int element_first_index(input int index);
    int first = index;
    while (first > 0 && timing_element(first - 1) == timing_element(index)) first--;
    return first;
  endfunction

  // find the group clocks that fire at this edge and step the phase counter
  function automatic void step_group_clocks();
    bit shifting;
    shifting = scan_mode_model && scan_en === 1'b1;
    for (int g = 0; g < 4; g++) begin
      group_clocked[g] = !shifting || (group_enable_model[g] && (!stagger_model || scan_phase == g));
      if (group_clocked[g]) group_edges[g]++;
    end
    functional_edge[cycle % 4] = !shifting;
    scan_phase = (scan_en === 1'b1) ? (scan_phase + 1) % 4 : 0;
  endfunction

  function automatic void drive_idle_inputs();
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    rx_valid = 1'b0;
    rx_data = '0;
    fb_in_valid = 1'b0;
    fb_in_code = '0;
    seq_ready = 1'b0;
    seq_burst = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 4; i++) begin
      fb_history_valid[i] = 1'b0;
      fb_history_code[i] = '0;
    end
    for (int i = 0; i < 8; i++) burst_history[i] = 1'b0;
    for (int g = 0; g < 4; g++) begin
      group_clocked[g] = 1;
      functional_edge[g] = 1;
      group_edges[g] = 0;
    end
  endfunction

  // start a firing for an accepted FIRE
  function automatic void fire_accepted(input int element);
    if (!sweep_on) begin
      fail($sformatf("FIRE for element %0d outside a sweep", element));
      return;
    end
    if (firing_state != FIRING_IDLE) begin
      fail($sformatf("FIRE for element %0d accepted while firing %0d is still open", element, fire_index));
      return;
    end
    if (fire_index >= fire_total) begin
      fail($sformatf("FIRE for element %0d after all %0d firings", element, fire_total));
      return;
    end
    if (element != timing_element(fire_index)) begin
      fail($sformatf("FIRE for element %0d, expected element %0d (firing %0d)", element, timing_element(fire_index), fire_index));
      return;
    end
    firing_element = element;
    firing_offset = int'(timing_word[fire_index][7:0]);
    firing_phase = int'(timing_word[fire_index][9:8]);
    firing_wait = burst_noise ? 60 : random_range(firing_wait_minimum, firing_wait_maximum);
    firing_busy_until = 64'h7FFF_FFFF_FFFF_FFFF;
    firing_state = FIRING_WAIT;
  endfunction

  // abort the firing on seq_burst
  function automatic void firing_abort(input longint edge_index);
    firing_state = FIRING_IDLE;
    firing_busy_until = edge_index;
    restarts_expected++;
    fire_index = element_first_index(fire_index);
    progress($sformatf("seq_burst during firing of element %0d at edge %0d, element restarts", firing_element, edge_index));
  endfunction

  // close the window at its last sample
  function automatic void firing_complete(input longint edge_index);
    firing_state = FIRING_IDLE;
    firing_busy_until = edge_index;
    window_close_edge[fire_index] = edge_index;
    window_close_time[fire_index] = last_edge_time + clk_period;
    if (fire_index + 1 >= fire_total || timing_element(fire_index + 1) != firing_element)
      element_close_edge[firing_element] = edge_index;
    fire_index++;
    firings_completed++;
    if (burst_noise) begin
      burst_from_edge = edge_index + 1;
      burst_to_edge = edge_index + 13;
    end
  endfunction

  // send codes that must be ignored while a firing is awaited
  function automatic void noise_code(input longint edge_index, inout logic code_valid, inout logic [255:0] code);
    int other;
    other = (firing_element + random_range(1, 255)) % 256;
    case (firing_wait)
      55: begin
        code_valid = 1'b1;
        code = '0;
        code[other] = 1'b1;
      end
      50: begin
        code_valid = 1'b1;
        code = '0;
        code[firing_element] = 1'b1;
        code[other] = 1'b1;
      end
      45: begin
        code_valid = 1'b0;
        code = '0;
        code[firing_element] = 1'b1;
      end
      42: begin
        burst_from_edge = edge_index;
        burst_to_edge = edge_index + 10;
      end
      38: begin
        code_valid = 1'b1;
        code = '0;
        code[firing_element] = 1'b1;
      end
      30: begin
        code_valid = 1'b1;
        code = '1;
      end
      default: ;
    endcase
  endfunction

  // drive the inputs for the next edge
  function automatic void clk_drive();
    longint       x;
    logic         burst_now;
    logic         rx_on;
    logic [191:0] rx_word;
    logic         code_valid;
    logic [255:0] code;
    int           distance;

    x = cycle + 1;

    if (random_bursts && x >= burst_to_edge && random_range(1, burst_spacing) == 1) begin
      burst_from_edge = x;
      burst_to_edge = x + random_range(3, 60);
    end
    burst_now = (x >= burst_from_edge) && (x < burst_to_edge);
    burst_history[x % 8] = burst_now;
    if (burst_now) burst_edges_total++;

    if (burst_now && firing_state == FIRING_CAPTURE) firing_abort(x);

    // drive the receive stream
    rx_on = (x == next_valid_edge);
    rx_word = rx_junk_when_idle ? random_sample_word() : rx_last_word;
    if (rx_on) begin
      rx_word = random_sample_word();
      last_valid_edge = x;
      next_valid_edge = x + gap_length(gap_index);
      gap_index = (gap_index + 1) % 4;
      if (firing_state == FIRING_CAPTURE) begin
        if (sample_index >= window_delay) begin
          rx_word = sample_word[fire_index * 256 + sample_index - window_delay];
          if (sample_index == window_delay) begin
            window_open_edge[fire_index] = x;
            window_open_time[fire_index] = last_edge_time + clk_period;
          end
        end
        if (burst_noise && !restart_in_window_done && fire_index == 1 && sample_index == window_delay + 100) begin
          restart_in_window_done = 1;
          burst_from_edge = x + 1;
          burst_to_edge = x + 31;
        end
        if (burst_noise && !restart_before_window_done && fire_index >= 2 && sample_index == window_delay / 2) begin
          restart_before_window_done = 1;
          burst_from_edge = x + 1;
          burst_to_edge = x + 9;
        end
        if (sample_index == window_delay + 255) firing_complete(x);
        sample_index++;
      end
      rx_last_word = rx_word;
    end

    // send the firing code
    code_valid = 1'b0;
    code = fb_random ? random_code() : '0;
    if (fb_random) code_valid = random32() % 4 != 0;
    if (burst_noise && sweep_on && firing_state != FIRING_WAIT && fire_index < fire_total && random_range(0, 11) == 0) begin
      code_valid = 1'b1;
      code = '0;
      code[(random32() % 2 == 0) ? firing_element : timing_element(fire_index)] = 1'b1;
    end
    if (firing_state == FIRING_WAIT) begin
      distance = int'(x - last_valid_edge) + firing_offset;
      if (firing_wait > 0) begin
        firing_wait--;
        if (burst_noise) noise_code(x, code_valid, code);
      end else if (!burst_now && (distance == 7 || distance == 8)) begin
        code_valid = 1'b1;
        code = '0;
        code[firing_element] = 1'b1;
        firing_code_edge = x;
        next_valid_edge = x + firing_offset;
        gap_index = firing_phase;
        sample_index = 0;
        firing_state = FIRING_CAPTURE;
      end
    end

    // drive seq_ready, holding an offered COMMIT back for a while if asked
    if (ready_forced)
      seq_ready = ready_forced_value;
    else if (seq_valid === 1'b1 && seq_data[63:60] == MESSAGE_COMMIT && commit_held < commit_hold_cycles) begin
      seq_ready = 1'b0;
      commit_held++;
    end else
      seq_ready = (random_range(0, 99) < ready_percent);

    // drive the scan inputs
    scan_en = scan_shift;
    scan_in = (scan_shift || scan_in_random) ? 16'(random32()) : 16'h0000;

    rx_valid = rx_on;
    rx_data = rx_word;
    fb_in_valid = code_valid;
    fb_in_code = code;
    seq_burst = burst_now;
    fb_history_valid[x % 4] = code_valid;
    fb_history_code[x % 4] = code;
  endfunction

  // check an accepted sequencer message
  function automatic void message_accepted(input logic [63:0] message);
    logic [3:0] kind;
    int         law;
    int         element;
    kind = message[63:60];
    law = int'(message[57:56]);
    element = int'(message[55:48]);
    messages_accepted++;
    if (kind == MESSAGE_FIRE) fire_messages++;
    if (!seq_checks_on || !seq_content_checks) return;
    case (kind)
      MESSAGE_FIRE: begin
        if (message[59:56] != 0 || message[47:0] != 0)
          fail($sformatf("FIRE message %016h has nonzero unused bits", message));
        fire_accepted(element);
      end
      MESSAGE_TABLE_WRITE: begin
        if (message[59:58] != 0 || message[47:32] != 0)
          fail($sformatf("TABLE_WRITE message %016h has nonzero unused bits", message));
        if (!fold_on || fold_messages_done)
          fail($sformatf("TABLE_WRITE %016h outside a fold", message));
        else if (law != fold_law || element != fold_element)
          fail($sformatf("TABLE_WRITE law %0d element %0d, expected law %0d element %0d", law, element, fold_law, fold_element));
        else begin
          fold_seen[256 * law + element] = message[31:0];
          if (message[31:0] !== fold_expect[256 * law + element])
            fail($sformatf("TABLE_WRITE law %0d element %0d: %08h, expected %08h", law, element, message[31:0], fold_expect[256 * law + element]));
          fold_element++;
          fold_messages++;
        end
      end
      MESSAGE_COMMIT: begin
        if (message[59:58] != 0 || message[55:1] != 0)
          fail($sformatf("COMMIT message %016h has nonzero unused bits", message));
        if (!fold_on || fold_messages_done)
          fail($sformatf("COMMIT %016h outside a fold", message));
        else if (law != fold_law || fold_element != 256)
          fail($sformatf("COMMIT for law %0d after %0d writes, expected law %0d after 256", law, fold_element, fold_law));
        else begin
          commit_held = 0;
          if (message[0] !== commit_expect[law])
            fail($sformatf("COMMIT law %0d overflow %0d, expected %0d", law, message[0], commit_expect[law]));
          fold_messages++;
          fold_element = 0;
          fold_law++;
          while (fold_law < 4 && !fold_law_mask[fold_law]) fold_law++;
          if (fold_law >= 4) fold_messages_done = 1;
        end
      end
      default: fail($sformatf("sequencer message %016h of unknown type", message));
    endcase
  endfunction

  // check the outputs just before the next edge
  function automatic void clk_sample();
    logic        valid_now;
    logic [63:0] data_now;
    bit          new_offer;
    bit          reset_recent;

    // check the bus latency of exactly two edges wherever both edges clocked every group
    if (cycle >= 3 && functional_edge[cycle % 4] && functional_edge[(cycle - 1) % 4]) begin
      if (fb_out_valid !== fb_history_valid[(cycle - 1) % 4] || fb_out_code !== fb_history_code[(cycle - 1) % 4])
        fail($sformatf("fb_out after edge %0d is %0b/%064h, fb_in at edge %0d was %0b/%064h", cycle, fb_out_valid, fb_out_code,
                       cycle - 1, fb_history_valid[(cycle - 1) % 4], fb_history_code[(cycle - 1) % 4]));
    end

    // Check in shift only that stage 2 moves on its own group edges, because the netlist shifts chain data through it.
    if (!functional_edge[cycle % 4] && !group_clocked[2] &&
        (fb_out_valid !== fb_out_valid_previous || fb_out_code !== fb_out_code_previous))
      fail($sformatf("fb_out changed at shift edge %0d, which clocks no stage 2 (phase %0d, groups %04b, stagger %0d)",
                     cycle, (scan_phase + 3) % 4, group_enable_model, stagger_model));
    fb_out_valid_previous = fb_out_valid;
    fb_out_code_previous = fb_out_code;

    // record the phase of every shift edge that changed the link outputs
    if (link_watch && !functional_edge[cycle % 4] && (seq_valid !== seq_valid_seen || seq_data !== seq_data_seen)) begin
      link_change_phases[(scan_phase + 3) % 4] = 1'b1;
      link_changes++;
    end
    seq_valid_seen = seq_valid;
    seq_data_seen = seq_data;

    // check scan_out low outside scan mode
    if (tap_reset_applied && !scan_mode_model && scan_out !== 16'h0000)
      fail($sformatf("scan_out %04h outside scan mode", scan_out));

    // check the sequencer link rules
    valid_now = seq_valid;
    data_now = seq_data;
    reset_recent = (cycle - rst_low_last_edge) <= 4 || rst_n !== 1'b1;
    if (seq_checks_on) begin
      if (seq_previous_valid && !seq_previous_transfer) begin
        if (valid_now === 1'b1 && data_now !== seq_previous_data)
          fail($sformatf("seq_data changed from %016h to %016h while seq_valid was high", seq_previous_data, data_now));
        if (valid_now !== 1'b1 && !reset_recent)
          fail($sformatf("seq_valid fell without a transfer (message %016h)", seq_previous_data));
      end
      new_offer = valid_now === 1'b1 && (!seq_previous_valid || seq_previous_transfer);
      if (new_offer && burst_history[(cycle - 1) % 8] && burst_history[(cycle + 6) % 8])
        fail($sformatf("message %016h offered while seq_burst was high", data_now));
      if (new_offer && data_now[63:60] == MESSAGE_FIRE && cycle < firing_busy_until)
        fail($sformatf("FIRE %016h offered while the window of firing %0d is open", data_now, fire_index));
      if (valid_now === 1'b1 && rst_low_edges >= 3)
        fail("seq_valid high while rst_n has been low for three edges");
    end
    seq_previous_valid = (valid_now === 1'b1);
    seq_previous_data = data_now;
    seq_sampled_ready = seq_ready;
  endfunction

  // record the state after each edge
  function automatic void clk_edge_update();
    last_edge_time = $realtime;
    step_group_clocks();
    if (rst_n !== 1'b1) begin
      rst_low_last_edge = cycle;
      rst_low_edges++;
    end else
      rst_low_edges = 0;
    seq_previous_transfer = seq_previous_valid && seq_sampled_ready;
    if (seq_previous_transfer) message_accepted(seq_previous_data);
  endfunction

  initial begin
    #(CLK_OFFSET_NS / 2.0);
    forever begin
      @(posedge clk);
      cycle++;
      clk_edge_update();
      #(clk_quarter);
      clk_drive();
      #(2.0 * clk_quarter);
      clk_sample();
    end
  end

  // stop clk low at the end of its current period
  task automatic clk_stop();
    clk_edges_left = 0;
    wait (clk_stopped);
  endtask

  // give a stopped clk a number of rising edges, then stop it again
  task automatic clk_give_edges(input longint count);
    if (!clk_stopped) fail("clk given edges while it runs");
    clk_edges_left = count;
    wait (!clk_stopped);
    wait (clk_stopped);
  endtask

  // let clk run freely again
  task automatic clk_resume();
    clk_edges_left = -1;
    wait (!clk_stopped);
  endtask

  // wait for a number of clk edges
  task automatic wait_cycles(input longint count);
    longint target = cycle + count;
    while (cycle < target) @(posedge clk);
  endtask
