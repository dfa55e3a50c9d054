// Test access port
module tap_ctrl (
  input         tck,
  input         trst_n,
  input         tms,
  input         tdi,
  output        tdo,
  output        scan_mode,
  output        stagger_en,
  output [3:0]  group_en,
  output        bist_start,
  output [1:0]  bist_background,
  input  [23:0] bist_status
);

  // Encode the controller states
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  // Encode the instructions
  localparam [3:0] IDCODE       = 4'b0001;
  localparam [3:0] SCAN_CFG     = 4'b1000;
  localparam [3:0] MBIST_CTRL   = 4'b1001;
  localparam [3:0] MBIST_STATUS = 4'b1010;

  // Manufacturer field [11:1] is zero until the chip assigns one.
  localparam [31:0] IDCODE_VALUE = 32'h17CE_1001;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  ir_shift;
  reg  [31:0] dr_shift;
  reg         tdo_q;
  reg         scan_mode_q;
  reg         stagger_en_q;
  reg  [3:0]  group_en_q;
  reg         bist_start_q;
  reg  [1:0]  bist_background_q;
  wire [23:0] status_sync;

  assign tdo             = tdo_q;
  assign scan_mode       = scan_mode_q;
  assign stagger_en      = stagger_en_q;
  assign group_en        = group_en_q;
  assign bist_start      = bist_start_q;
  assign bist_background = bist_background_q;

  // Follow TMS
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // Capture and shift the instruction
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0101;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // Synchronize the BIST status
  sync_cell #(
    .WIDTH (24)
  ) u_status_sync (
    .clk     (tck),
    .reset_n (trst_n),
    .d       (bist_status),
    .q       (status_sync)
  );

  // Capture and shift data registers
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'b0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= IDCODE_VALUE;
        SCAN_CFG:     dr_shift <= {26'b0, group_en_q, stagger_en_q, scan_mode_q};
        MBIST_CTRL:   dr_shift <= {29'b0, bist_background_q, bist_start_q};
        MBIST_STATUS: dr_shift <= {8'b0, status_sync};
        default:      dr_shift <= 32'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        SCAN_CFG:     dr_shift[5:0] <= {tdi, dr_shift[5:1]};
        MBIST_CTRL:   dr_shift[2:0] <= {tdi, dr_shift[2:1]};
        MBIST_STATUS: dr_shift[23:0] <= {tdi, dr_shift[23:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  // Update on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode_q  <= 1'b0;
      stagger_en_q <= 1'b1;
      group_en_q   <= 4'hF;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode_q  <= 1'b0;
      stagger_en_q <= 1'b1;
      group_en_q   <= 4'hF;
    end else if (state == UPDATE_DR && instruction == SCAN_CFG) begin
      scan_mode_q  <= dr_shift[0];
      stagger_en_q <= dr_shift[1];
      group_en_q   <= dr_shift[5:2];
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_q      <= 1'b0;
      bist_background_q <= 2'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_q      <= 1'b0;
      bist_background_q <= 2'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      bist_start_q      <= dr_shift[0];
      bist_background_q <= dr_shift[2:1];
    end
  end

  // Drive TDO on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_q <= dr_shift[0];
    else
      tdo_q <= 1'b0;
  end

endmodule
