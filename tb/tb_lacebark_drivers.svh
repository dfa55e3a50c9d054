// APB, TAP and reset drivers

  localparam real PCLK_DRIVE_NS  = 5.0;
  localparam real PCLK_RESET_NS  = 10.0;
  localparam real PCLK_SAMPLE_NS = 15.0;
  localparam real TCK_DRIVE_NS   = 12.5;
  localparam real TCK_SAMPLE_NS  = 37.5;
  localparam int  APB_TIMEOUT_CYCLES = 400;

  longint      pcycle = 0;
  int          apb_ticket_next = 0;
  int          apb_ticket_serving = 0;
  bit          apb_checks_on = 0;
  bit          apb_reset_applied = 0;
  int          apb_transfers = 0;
  bit          irq_checks_on = 0;
  logic [31:0] irq_enable_shadow = '0;
  longint      irq_quiet_from = 0;
  longint      irq_first_high_cycle = -1;
  bit          fold_irq_watch = 0;

  // pulse resets
  task automatic pulse_resets(input int mask, input real length_ns);
    if ((mask & RESET_CLK) != 0) begin
      rst_n = 1'b0;
      irq_enable_shadow = '0;
      irq_quiet_from = pcycle + 8;
    end
    if ((mask & RESET_APB) != 0) presetn = 1'b0;
    if ((mask & RESET_TAP) != 0) trst_n = 1'b0;
    #(length_ns);
    if ((mask & RESET_CLK) != 0) begin
      rst_n = 1'b1;
      clk_reset_applied = 1;
    end
    if ((mask & RESET_APB) != 0) begin
      presetn = 1'b1;
      apb_reset_applied = 1;
    end
    if ((mask & RESET_TAP) != 0) begin
      trst_n = 1'b1;
      tap_reset_applied = 1;
    end
  endtask

  // apply every reset and switch the checks on
  task automatic reset_all(input real length_ns);
    pulse_resets(RESET_CLK | RESET_APB | RESET_TAP, length_ns);
    wait_cycles(8);
    repeat (4) @(posedge pclk);
    seq_checks_on = 1;
    apb_checks_on = 1;
    irq_checks_on = 1;
  endtask

  // make one APB transfer, optionally pulsing resets in phase cycle reset_cycle (0 = setup)
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                            input int reset_cycle, input int reset_mask,
                            output logic [31:0] read_data, output logic error, output bit completed, output int length);
    int   phase_cycle;
    int   ticket;
    logic ready_seen;
    logic error_seen;
    logic [31:0] data_seen;

    // take turns with other threads in request order
    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_serving != ticket) @(posedge pclk);
    while (presetn !== 1'b1) @(posedge pclk);
    read_data = '0;
    error = 1'b0;
    completed = 0;
    length = 0;
    phase_cycle = 0;

    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? write_data : random32();
    apb_transfers++;

    // allow irq from the old and the new enables until the write is seen done
    if (write && address == ADDR_IRQ_ENABLE) irq_enable_shadow = irq_enable_shadow | (write_data & EVENT_MASK);

    forever begin
      if (phase_cycle == reset_cycle) begin
        #(PCLK_RESET_NS - PCLK_DRIVE_NS);
        fork
          pulse_resets(reset_mask, RESET_MINIMUM_NS);
        join_none
        if ((reset_mask & RESET_APB) != 0) begin
          psel = 1'b0;
          penable = 1'b0;
          length = phase_cycle;
          apb_ticket_serving++;
          return;
        end
        #(PCLK_SAMPLE_NS - PCLK_RESET_NS);
      end else
        #(PCLK_SAMPLE_NS - PCLK_DRIVE_NS);
      ready_seen = penable && pready === 1'b1;
      error_seen = pslverr;
      data_seen = prdata;
      @(posedge pclk);
      if (ready_seen) break;
      phase_cycle++;
      if (phase_cycle > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s of %04h got no pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT_CYCLES));
        break;
      end
      #(PCLK_DRIVE_NS);
      penable = 1'b1;
    end

    #(PCLK_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    read_data = data_seen;
    error = error_seen;
    completed = ready_seen;
    length = phase_cycle + 1;
    if (completed && write && !error && address == ADDR_IRQ_ENABLE) begin
      irq_enable_shadow = write_data & EVENT_MASK;
      irq_quiet_from = pcycle + 6;
    end
    apb_ticket_serving++;
  endtask

  task automatic apb_write_status(input logic [15:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit          completed;
    int          length;
    apb_access(1'b1, address, data, -1, 0, unused, error, completed, length);
  endtask

  task automatic apb_read_status(input logic [15:0] address, output logic [31:0] data, output logic error);
    bit completed;
    int length;
    apb_access(1'b0, address, '0, -1, 0, data, error, completed, length);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic error;
    apb_write_status(address, data, error);
    if (error) fail($sformatf("APB write of %08h to %04h got pslverr", data, address));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_read_status(address, data, error);
    if (error) fail($sformatf("APB read of %04h got pslverr", address));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, address, expected));
  endtask

  task automatic apb_expect_error(input logic write, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;
    if (write)
      apb_write_status(address, data, error);
    else
      apb_read_status(address, unused, error);
    if (error !== 1'b1) fail($sformatf("%s: APB %s of %04h completed without pslverr", what, write ? "write" : "read", address));
  endtask

  function automatic logic [15:0] memory_address(input int memory, input int word);
    return 16'h1000 + 16'(memory) * 16'h0400 + 16'(word) * 16'h0004;
  endfunction

  // check the APB and irq rules
  initial begin
    #(PCLK_OFFSET_NS / 2.0);
    forever begin
      @(posedge pclk);
      pcycle++;
      #(PCLK_SAMPLE_NS);
      if (apb_checks_on && pready === 1'b1 && psel !== 1'b1)
        fail("pready without psel");
      if (irq_checks_on && irq === 1'b1 && irq_enable_shadow == 0 && pcycle >= irq_quiet_from)
        fail("irq high with no event enabled");
      if (irq === 1'b1 && irq_first_high_cycle < 0) irq_first_high_cycle = cycle;
      if (fold_irq_watch && irq === 1'b1 && fold_on && !fold_messages_done && pcycle >= irq_quiet_from)
        fail($sformatf("irq high for FOLD_DONE after %0d fold messages, before the last COMMIT", fold_messages));
    end
  end

  // step the TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(posedge tck);
    #(TCK_DRIVE_NS);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_SAMPLE_NS - TCK_DRIVE_NS);
    tdo_value = tdo;
  endtask

  // TAP states of IEEE 1149.1, as the bench follows them
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
    case (state)
      TAP_RESET:      return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // bench copy of the TAP registers
  tap_state_t  tap_model_state = TAP_RESET;
  logic        tap_model_tms = 1'b1;
  logic        tap_model_tdi = 1'b0;
  logic [3:0]  tap_model_ir = 4'b0101;
  logic [3:0]  tap_model_instruction = IR_IDCODE;
  logic [31:0] tap_model_dr = '0;
  bit          tap_model_dr_known = 0;
  int          tap_model_checks = 0;
  logic [23:0] tap_model_bist_status = '0;

  function automatic int tap_dr_length(input logic [3:0] instruction);
    case (instruction)
      IR_IDCODE:       return 32;
      IR_SCAN_CFG:     return 6;
      IR_MBIST_CTRL:   return 3;
      IR_MBIST_STATUS: return 24;
      default:         return 1;
    endcase
  endfunction

  // start the model in Test-Logic-Reset, with TMS low driven for the next edge
  task automatic tap_model_start();
    tap_reset_by_tms();
    tap_model_state = TAP_RESET;
    tap_model_tms = 1'b0;
    tap_model_tdi = 1'b0;
    tap_model_instruction = IR_IDCODE;
    tap_model_dr_known = 0;
  endtask

  // step the TAP and the model together, and compare tdo in the shift states
  task automatic tap_model_step(input logic tms_value, input logic ir_tdi);
    logic tdo_value;
    logic tdi_value;
    int   length;

    // act on the rising edge in the state that it leaves
    length = tap_dr_length(tap_model_instruction);
    case (tap_model_state)
      TAP_CAPTURE_IR: tap_model_ir = 4'b0101;
      TAP_SHIFT_IR:   tap_model_ir = {tap_model_tdi, tap_model_ir[3:1]};
      TAP_CAPTURE_DR: begin
        case (tap_model_instruction)
          IR_IDCODE:       tap_model_dr = IDCODE_VALUE;
          IR_MBIST_STATUS: tap_model_dr = {8'd0, tap_model_bist_status};
          IR_SCAN_CFG,
          IR_MBIST_CTRL:   fail("TAP walk reached a configuration instruction");
          default:         tap_model_dr = '0;
        endcase
        tap_model_dr_known = 1;
      end
      TAP_SHIFT_DR: begin
        tap_model_dr = tap_model_dr >> 1;
        tap_model_dr[length - 1] = tap_model_tdi;
      end
      default: ;
    endcase
    tap_model_state = tap_next(tap_model_state, tap_model_tms);

    // act on the falling edge in the new state
    if (tap_model_state == TAP_UPDATE_IR) tap_model_instruction = tap_model_ir;
    if (tap_model_state == TAP_RESET) tap_model_instruction = IR_IDCODE;

    tdi_value = (tap_model_state == TAP_SHIFT_IR) ? ir_tdi : random32() % 2;
    tap_step(tms_value, tdi_value, tdo_value);
    if (tdo_value !== 1'b0 && tdo_value !== 1'b1) fail($sformatf("tdo unknown in TAP state %s", tap_model_state.name()));
    if (tap_model_state == TAP_SHIFT_IR) begin
      tap_model_checks++;
      if (tdo_value !== tap_model_ir[0])
        fail($sformatf("tdo %b in Shift-IR, expected %b (instruction register %04b)", tdo_value, tap_model_ir[0], tap_model_ir));
    end
    if (tap_model_state == TAP_SHIFT_DR && tap_model_dr_known) begin
      tap_model_checks++;
      if (tdo_value !== tap_model_dr[0])
        fail($sformatf("tdo %b in Shift-DR, expected %b (instruction %04b)", tdo_value, tap_model_dr[0], tap_model_instruction));
    end
    tap_model_tms = tms_value;
    tap_model_tdi = tdi_value;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // shift a data register with a stay in Pause-DR after pause_after bits
  task automatic tap_shift_dr_paused(input int length, input logic [31:0] data_in, input int pause_after, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data_in[i], data_out[i]);
      if (i == pause_after - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // shift the instruction register with a stay in Pause-IR after two bits
  task automatic tap_shift_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, instruction[0], captured[0]);
    tap_step(1'b1, instruction[1], captured[1]);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, instruction[2], captured[2]);
    tap_step(1'b1, instruction[3], captured[3]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // go through Capture and straight to Update, shifting nothing
  task automatic tap_capture_update(input bit instruction_register);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (instruction_register) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0101) fail($sformatf("TAP instruction register captured %04b, expected 0101", captured));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [31:0] idcode;
    tap_shift_dr(32, random32(), idcode);
    if (idcode !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %08h, expected %08h", what, idcode, IDCODE_VALUE));
  endtask

  task automatic mbist_control(input logic start, input logic [1:0] background);
    logic [31:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(3, {29'd0, background, start}, unused);
  endtask

  task automatic mbist_status(output logic [23:0] status);
    logic [31:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(24, '0, data);
    status = data[23:0];
  endtask

  // poll MBIST_STATUS until done
  task automatic mbist_wait_done(input longint timeout_cycles, output logic [23:0] status);
    longint limit = cycle + timeout_cycles;
    status = '0;
    while (cycle < limit) begin
      mbist_status(status);
      if (status[0]) return;
    end
    fail($sformatf("MBIST not done after %0d cycles (status %06h)", timeout_cycles, status));
  endtask
