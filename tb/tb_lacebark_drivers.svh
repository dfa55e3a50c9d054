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
