// Correlation feed
module corr_feed #(
  parameter LANES = 12
) (
  input             clk,
  input             rst_n,
  input             elem_start,
  input             ref_select,
  output reg  [7:0] feed_req,
  output     [63:0] feed_addr,
  input     [255:0] act_rdata,
  output reg        ref_req,
  output reg  [7:0] ref_addr,
  input      [31:0] ref_rdata,
  output     [31:0] lane_reference,
  output     [31:0] lane_stream,
  output     [31:0] lane_chain,
  output            lane_first,
  output            lane_last,
  output            lane_load,
  output            lane_capture,
  output            lane_chain_shift,
  output            lane_result_shift,
  output reg        result_valid
);

  localparam integer PASSES = (64 + LANES - 1) / LANES;
  localparam integer LAST_PASS_VALUE = PASSES - 1;
  localparam integer RESULT_LAST_VALUE = 2 + 8 * (LANES - 1);
  localparam integer CHAIN_LAST_VALUE = LANES - 1;
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] PROLOGUE = 2'd1;
  localparam [1:0] PASS = 2'd2;
  localparam [1:0] DRAIN = 2'd3;
  localparam [6:0] LAST_STEP = 7'd127;
  localparam [6:0] LANE_STEP = LANES[6:0];
  localparam [6:0] CHAIN_LAST = CHAIN_LAST_VALUE[6:0];
  localparam [6:0] RESULT_FIRST = 7'd2;
  localparam [6:0] RESULT_LAST = RESULT_LAST_VALUE[6:0];
  localparam [3:0] LAST_PASS = LAST_PASS_VALUE[3:0];
  localparam [7:0] PASS_STRIDE = LANES[7:0];
  localparam [7:0] FIRST_BASE = CHAIN_LAST_VALUE[7:0];

  reg         [1:0] phase;
  reg         [2:0] channel;
  reg         [3:0] pass;
  reg         [6:0] step;
  reg         [7:0] pass_base;
  reg         [7:0] address [0:7];
  reg         [2:0] stream_select [0:2];
  reg         [2:0] chain_select [0:2];
  reg         [5:0] control_delay [0:3];
  reg         [3:0] valid_delay;
  reg        [31:0] reference_q;
  reg        [31:0] stream_q;
  reg        [31:0] chain_q;

  // Decode the slot
  wire in_prologue = phase == PROLOGUE;
  wire in_pass = phase == PASS;
  wire in_drain = phase == DRAIN;
  wire last_pass = pass == LAST_PASS;
  wire chain_slot = in_prologue | (in_pass & last_pass & (channel != 3'd7));
  wire [2:0] chain_bank = in_prologue ? 3'd0 : channel + 3'd1;
  wire chain_request = chain_slot & (step != 7'd0) & (step <= LANE_STEP);
  wire stream_request = in_pass & (step != 7'd0);
  wire [7:0] stream_address = pass_base + {1'b0, step};
  wire [7:0] chain_address = {1'b0, step} - 8'd1;
  wire results_pending = (in_pass & ((channel != 3'd0) | (pass != 4'd0))) | in_drain;

  // Decode lane controls
  wire control_first = in_pass & (step == 7'd0);
  wire control_last = in_pass & (step == LAST_STEP);
  wire control_load = (in_pass & (step == LAST_STEP)) | (in_prologue & (step == LANE_STEP));
  wire control_capture = in_pass & ~last_pass & (step == LANE_STEP);
  wire control_chain = chain_slot & (step <= CHAIN_LAST);
  wire control_shift = results_pending & (step >= RESULT_FIRST) & (step <= RESULT_LAST) & (step[2:0] == 3'd2);
  wire [5:0] control_now = {control_shift, control_chain, control_capture, control_load, control_last, control_first};

  assign lane_first = control_delay[3][0];
  assign lane_last = control_delay[3][1];
  assign lane_load = control_delay[3][2];
  assign lane_capture = control_delay[3][3];
  assign lane_chain_shift = control_delay[3][4];
  assign lane_result_shift = control_delay[3][5];
  assign lane_reference = reference_q;
  assign lane_stream = stream_q;
  assign lane_chain = chain_q;

  // Read each bank for the stream or the next channel start
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      localparam [2:0] BANK = bank;
      wire stream_here = stream_request & (channel == BANK);
      wire chain_here = chain_request & (chain_bank == BANK);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          feed_req[bank] <= 1'b0;
          address[bank] <= 8'd0;
        end else begin
          feed_req[bank] <= stream_here | chain_here;
          if (stream_here)
            address[bank] <= stream_address;
          else if (chain_here)
            address[bank] <= chain_address;
        end
      end

      assign feed_addr[8 * bank + 7:8 * bank] = address[bank];
    end
  endgenerate

  // Step through prologue, passes and drain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      channel <= 3'd0;
      pass <= 4'd0;
      step <= 7'd0;
      pass_base <= FIRST_BASE;
    end else begin
      case (phase)
        IDLE: begin
          if (elem_start) begin
            phase <= PROLOGUE;
            step <= 7'd0;
          end
        end
        PROLOGUE: begin
          if (step == LANE_STEP) begin
            phase <= PASS;
            channel <= 3'd0;
            pass <= 4'd0;
            pass_base <= FIRST_BASE;
            step <= 7'd0;
          end else begin
            step <= step + 7'd1;
          end
        end
        PASS: begin
          step <= step + 7'd1;
          if (step == LAST_STEP) begin
            if (last_pass) begin
              pass <= 4'd0;
              pass_base <= FIRST_BASE;
              channel <= channel + 3'd1;
              if (channel == 3'd7)
                phase <= DRAIN;
            end else begin
              pass <= pass + 4'd1;
              pass_base <= pass_base + PASS_STRIDE;
            end
          end
        end
        default: begin
          if (step == RESULT_LAST) begin
            phase <= IDLE;
            step <= 7'd0;
          end else begin
            step <= step + 7'd1;
          end
        end
      endcase
    end
  end

  // Read the reference
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_req <= 1'b0;
      ref_addr <= 8'd0;
    end else begin
      ref_req <= in_pass;
      if (in_pass)
        ref_addr <= {ref_select, step};
    end
  end

  // Delay bank selects to the read data
  integer index;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (index = 0; index < 3; index = index + 1) begin
        stream_select[index] <= 3'd0;
        chain_select[index] <= 3'd0;
      end
    end else begin
      stream_select[0] <= channel;
      chain_select[0] <= chain_bank;
      for (index = 1; index < 3; index = index + 1) begin
        stream_select[index] <= stream_select[index - 1];
        chain_select[index] <= chain_select[index - 1];
      end
    end
  end

  // Register read data for the lanes
  always @(posedge clk) begin
    reference_q <= ref_rdata;
    stream_q <= act_rdata[32 * stream_select[2] +: 32];
    chain_q <= act_rdata[32 * chain_select[2] +: 32];
  end

  // Delay lane controls to the read data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1)
        control_delay[index] <= 6'd0;
      valid_delay <= 4'd0;
      result_valid <= 1'b0;
    end else begin
      control_delay[0] <= control_now;
      for (index = 1; index < 4; index = index + 1)
        control_delay[index] <= control_delay[index - 1];
      valid_delay <= {valid_delay[2:0], control_shift};
      result_valid <= valid_delay[3];
    end
  end

endmodule
