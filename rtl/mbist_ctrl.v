// March C- memory BIST
module mbist_ctrl (
  input          clk,
  input          rst_n,
  input          start,
  input  [1:0]   background,
  input          cal_busy,
  input          fold_busy,
  input          host_idle,
  input  [703:0] mem_rdata,
  output reg     bist_owns,
  output reg     bist_en,
  output         bist_men,
  output         bist_wen,
  output         bist_ren,
  output [7:0]   bist_addr,
  output [31:0]  bist_din,
  output [23:0]  status
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] WAIT    = 3'd1;
  localparam [2:0] ENTER   = 3'd2;
  localparam [2:0] MARCH   = 3'd3;
  localparam [2:0] LEAVE   = 3'd4;
  localparam [2:0] DISABLE = 3'd5;
  localparam [2:0] FINISH  = 3'd6;

  reg  [2:0]  state;
  reg         start_q;
  reg  [2:0]  element;
  reg  [7:0]  address;
  reg         write_phase;
  reg         checkerboard;
  reg         finished;
  reg         check_valid1;
  reg  [31:0] check_expected1;
  reg         check_valid2;
  reg  [31:0] check_expected2;
  reg  [21:0] fail_flags;
  reg         fail;
  reg         done;
  wire        start_sync;
  wire        start_rise;
  wire        engine_idle;
  wire        is_write;
  wire        read_value;
  wire        write_value;
  wire        step_done;
  wire        last_address;
  wire        next_down;
  wire        second_pass;
  wire [31:0] base_pattern;
  wire [31:0] read_pattern;
  wire [21:0] mismatch;

  // Synchronize the start request
  sync_cell u_start_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (start),
    .q       (start_sync)
  );

  assign start_rise  = start_sync && !start_q;
  assign engine_idle = !cal_busy && !fold_busy && host_idle;

  // Decode the March C- element
  // Elements are 0 w0 up, 1 r0w1 up, 2 r1w0 up, 3 r0w1 down, 4 r1w0 down and 5 r0.
  assign is_write     = element == 3'd0 || (element != 3'd5 && write_phase);
  assign read_value   = element == 3'd2 || element == 3'd4;
  assign write_value  = element == 3'd1 || element == 3'd3;
  assign step_done    = is_write || element == 3'd5;
  assign last_address = (element == 3'd3 || element == 3'd4) ? address == 8'd0 : address == 8'd255;
  assign next_down    = element == 3'd2 || element == 3'd3;
  assign second_pass  = !checkerboard && background != 2'd1;

  // Form the data background
  assign base_pattern = checkerboard ? (32'h5555_5555 ^ {32{address[0]}}) : 32'h0;
  assign read_pattern = base_pattern ^ {32{read_value}};

  // Drive the memory test port
  assign bist_men  = state == MARCH;
  assign bist_wen  = is_write;
  assign bist_ren  = !is_write;
  assign bist_addr = address;
  assign bist_din  = base_pattern ^ {32{write_value}};

  // Step through the test
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      start_q      <= 1'b0;
      bist_owns    <= 1'b0;
      bist_en      <= 1'b0;
      element      <= 3'd0;
      address      <= 8'd0;
      write_phase  <= 1'b0;
      checkerboard <= 1'b0;
      finished     <= 1'b0;
      done         <= 1'b0;
    end else begin
      start_q <= start_sync;

      case (state)
        IDLE: begin
          if (start_rise) begin
            done  <= 1'b0;
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!start_sync) begin
            state <= IDLE;
          end else if (engine_idle) begin
            bist_owns    <= 1'b1;
            bist_en      <= 1'b1;
            element      <= 3'd0;
            address      <= 8'd0;
            write_phase  <= 1'b0;
            checkerboard <= background == 2'd2;
            finished     <= 1'b0;
            state        <= ENTER;
          end
        end

        ENTER: begin
          if (!start_sync)
            state <= LEAVE;
          else
            state <= MARCH;
        end

        MARCH: begin
          if (!start_sync) begin
            state <= LEAVE;
          end else if (!step_done) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            write_phase <= 1'b0;
            if (element == 3'd3 || element == 3'd4)
              address <= address - 8'd1;
            else
              address <= address + 8'd1;
          end else if (element != 3'd5) begin
            write_phase <= 1'b0;
            element     <= element + 3'd1;
            address     <= next_down ? 8'd255 : 8'd0;
          end else if (second_pass) begin
            checkerboard <= 1'b1;
            element      <= 3'd0;
            address      <= 8'd0;
          end else begin
            finished <= 1'b1;
            state    <= LEAVE;
          end
        end

        LEAVE: begin
          bist_en <= 1'b0;
          state   <= DISABLE;
        end

        DISABLE: begin
          bist_owns <= 1'b0;
          state     <= FINISH;
        end

        default: begin
          done  <= finished;
          state <= IDLE;
        end
      endcase
    end
  end

  // Delay the expected word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid1    <= 1'b0;
      check_expected1 <= 32'b0;
      check_valid2    <= 1'b0;
      check_expected2 <= 32'b0;
    end else begin
      check_valid1    <= bist_men && !is_write;
      check_expected1 <= read_pattern;
      check_valid2    <= check_valid1;
      check_expected2 <= check_expected1;
    end
  end

  // Compare every macro
  genvar m;
  generate
    for (m = 0; m < 22; m = m + 1) begin : compare
      assign mismatch[m] = mem_rdata[32*m +: 32] != check_expected2;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= 22'b0;
      fail       <= 1'b0;
    end else if (state == IDLE && start_rise) begin
      fail_flags <= 22'b0;
      fail       <= 1'b0;
    end else if (check_valid2) begin
      fail_flags <= fail_flags | mismatch;
      fail       <= fail || mismatch != 22'b0;
    end
  end

  assign status = {fail_flags, fail, done};

endmodule
