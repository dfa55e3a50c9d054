// Correlation peak
module peak_unit #(
  parameter LANES = 12
) (
  input             clk,
  input             rst_n,
  input             elem_start,
  input             result_valid,
  input      [47:0] result_data,
  output reg        peak_valid,
  output reg  [2:0] peak_channel,
  output reg [15:0] peak_lag,
  output reg [25:0] peak_amplitude,
  output reg [15:0] peak_phase
);

  localparam integer PASSES = (64 + LANES - 1) / LANES;
  localparam integer TOP_LANE_VALUE = LANES - 1;
  localparam integer LAST_PASS_VALUE = PASSES - 1;
  localparam [3:0] TOP_LANE = TOP_LANE_VALUE[3:0];
  localparam [3:0] LAST_PASS = LAST_PASS_VALUE[3:0];
  localparam [6:0] LAG_STRIDE = LANES[6:0];

  // Position of the next result
  reg         [3:0] lane_index;
  reg         [3:0] pass_index;
  reg         [6:0] lag_base;

  // Value under power computation
  reg signed [23:0] input_a;
  reg signed [23:0] input_b;
  reg         [6:0] input_lag;
  reg               input_pass_first;
  reg               input_pass_last;
  reg               input_channel_first;
  reg               input_channel_last;
  reg               stepping;
  reg         [2:0] step;

  // Power pipeline
  reg        [11:0] operand_high;
  reg        [11:0] operand_low;
  reg         [1:0] operand_shift;
  reg               operand_first;
  reg               operand_last;
  reg               operand_valid;
  reg        [23:0] product;
  reg         [1:0] product_shift;
  reg               product_first;
  reg               product_last;
  reg               product_valid;
  reg        [47:0] power_sum;
  reg        [47:0] power;
  reg               power_valid;

  // Value at compare
  reg signed [23:0] value_a;
  reg signed [23:0] value_b;
  reg         [6:0] value_lag;
  reg               value_pass_first;
  reg               value_pass_last;
  reg               value_channel_first;
  reg               value_channel_last;

  // Best lag so far
  reg        [47:0] best_power;
  reg         [5:0] best_lag;
  reg signed [23:0] best_a;
  reg signed [23:0] best_b;
  reg        [47:0] low_power;
  reg        [47:0] high_power;
  reg               best_in_pass;
  reg        [47:0] last_power;
  reg        [47:0] current_first;
  reg        [47:0] previous_first;
  reg               finish;

  // Interpolation and CORDIC
  reg               busy;
  reg               publish;
  reg         [3:0] iteration;
  reg        [49:0] remainder;
  reg        [48:0] divisor;
  reg         [7:0] quotient;
  reg               divide;
  reg               left_larger;
  reg         [5:0] peak_index;
  reg signed [26:0] cordic_x;
  reg signed [26:0] cordic_y;
  reg        [15:0] cordic_z;
  reg         [2:0] channel_count;

  // Select operand halves
  wire signed [23:0] operand = step[2] ? input_b : input_a;
  wire        [23:0] magnitude = operand[23] ? 24'd0 - operand : operand;
  wire        [11:0] half_high = step[1] ? magnitude[23:12] : magnitude[11:0];
  wire        [11:0] half_low = step[0] ? magnitude[23:12] : magnitude[11:0];

  // Align partial product
  wire        [47:0] product_aligned = (product_shift == 2'd2) ? {product, 24'd0} : (product_shift == 2'd1) ? {12'd0, product, 12'd0} : {24'd0, product};
  wire        [47:0] power_next = (product_first ? 48'd0 : power_sum) + product_aligned;

  // Compare with best
  wire               lag_in_range = ~value_lag[6];
  wire               same_pass_best = best_in_pass & ~value_pass_first;
  wire               better = value_channel_first | (lag_in_range & ((power > best_power) | ((power == best_power) & same_pass_best)));
  wire         [6:0] lag_above = {1'b0, best_lag} + 7'd1;
  wire         [6:0] lag_below = {1'b0, best_lag} - 7'd1;

  // Form interpolation terms
  wire signed [49:0] difference = {2'b00, low_power} - {2'b00, high_power};
  wire        [48:0] denominator = {best_power, 1'b0} - {1'b0, low_power} - {1'b0, high_power};
  wire        [49:0] numerator_magnitude = difference[49] ? 50'd0 - difference : difference;
  wire               interior = (best_lag != 6'd0) & (best_lag != 6'd63);

  // Divide and rotate
  wire               fits = remainder >= {1'b0, divisor};
  wire        [49:0] reduced = fits ? remainder - {1'b0, divisor} : remainder;
  wire signed [26:0] shifted_x = cordic_x >>> iteration;
  wire signed [26:0] shifted_y = cordic_y >>> iteration;
  reg         [15:0] arctangent;
  wire        [15:0] delta = ~divide ? 16'd0 : left_larger ? 16'd0 - {8'd0, quotient} : {8'd0, quotient};

  always @(*) begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // Track lag of each arriving result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= TOP_LANE;
      pass_index <= 4'd0;
      lag_base <= 7'd0;
      stepping <= 1'b0;
      step <= 3'd0;
    end else if (elem_start) begin
      lane_index <= TOP_LANE;
      pass_index <= 4'd0;
      lag_base <= 7'd0;
      stepping <= 1'b0;
      step <= 3'd0;
    end else if (result_valid) begin
      stepping <= 1'b1;
      step <= 3'd0;
      if (lane_index == 4'd0) begin
        lane_index <= TOP_LANE;
        if (pass_index == LAST_PASS) begin
          pass_index <= 4'd0;
          lag_base <= 7'd0;
        end else begin
          pass_index <= pass_index + 4'd1;
          lag_base <= lag_base + LAG_STRIDE;
        end
      end else begin
        lane_index <= lane_index - 4'd1;
      end
    end else if (stepping) begin
      step <= step + 3'd1;
      if (step == 3'd7)
        stepping <= 1'b0;
    end
  end

  // Capture result
  always @(posedge clk) begin
    if (result_valid) begin
      input_a <= result_data[23:0];
      input_b <= result_data[47:24];
      input_lag <= lag_base + {3'd0, lane_index};
      input_pass_first <= lane_index == TOP_LANE;
      input_pass_last <= lane_index == 4'd0;
      input_channel_first <= (pass_index == 4'd0) & (lane_index == TOP_LANE);
      input_channel_last <= (pass_index == LAST_PASS) & (lane_index == 4'd0);
    end
  end

  // Pass value along with its last step
  always @(posedge clk) begin
    if (stepping && (step == 3'd7)) begin
      value_a <= input_a;
      value_b <= input_b;
      value_lag <= input_lag;
      value_pass_first <= input_pass_first;
      value_pass_last <= input_pass_last;
      value_channel_first <= input_channel_first;
      value_channel_last <= input_channel_last;
    end
  end

  // Square halves and accumulate a^2 + b^2
  always @(posedge clk) begin
    operand_high <= half_high;
    operand_low <= half_low;
    operand_shift <= {1'b0, step[1]} + {1'b0, step[0]};
    operand_first <= step == 3'd0;
    operand_last <= step == 3'd7;
    product <= operand_high * operand_low;
    product_shift <= operand_shift;
    product_first <= operand_first;
    product_last <= operand_last;
    if (product_valid)
      power_sum <= power_next;
    if (product_valid && product_last)
      power <= power_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      operand_valid <= stepping;
      product_valid <= operand_valid;
      power_valid <= product_valid & product_last;
    end
  end

  // Keep best lag and its neighbours
  // Lags leave the lanes in falling order within a pass and rising order across passes. A neighbour
  // that came before the new best is either the previous value or the first value of the previous pass.
  always @(posedge clk) begin
    if (power_valid) begin
      if (better) begin
        best_power <= power;
        best_lag <= value_lag[5:0];
        best_a <= value_a;
        best_b <= value_b;
        high_power <= last_power;
        low_power <= previous_first;
      end else begin
        if (lag_in_range && (value_lag == lag_above))
          high_power <= power;
        if (lag_in_range && (value_lag == lag_below))
          low_power <= power;
      end
      last_power <= power;
      if (value_pass_first)
        current_first <= power;
      if (value_pass_last)
        previous_first <= current_first;
    end
  end

  // Track pass of best and channel end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_in_pass <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= power_valid & value_channel_last;
      if (power_valid)
        best_in_pass <= better | same_pass_best;
    end
  end

  // Start interpolation and CORDIC
  // The denominator of an interior peak is never zero, because the lag below the first maximum has less power.
  always @(posedge clk) begin
    if (finish) begin
      remainder <= numerator_magnitude;
      divisor <= denominator;
      quotient <= 8'd0;
      divide <= interior;
      left_larger <= ~difference[49] & (difference != 50'sd0);
      peak_index <= best_lag;
      if (best_a[23]) begin
        cordic_x <= 27'sd0 - {{3{best_a[23]}}, best_a};
        cordic_y <= 27'sd0 - {{3{best_b[23]}}, best_b};
        cordic_z <= 16'd32768;
      end else begin
        cordic_x <= {{3{best_a[23]}}, best_a};
        cordic_y <= {{3{best_b[23]}}, best_b};
        cordic_z <= 16'd0;
      end
    end else if (busy) begin
      if (iteration < 4'd8) begin
        quotient <= {quotient[6:0], fits};
        remainder <= reduced << 1;
      end
      if (cordic_y[26]) begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - arctangent;
      end else begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + arctangent;
      end
    end
  end

  // Sequence the engines and publish
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      publish <= 1'b0;
      iteration <= 4'd0;
      channel_count <= 3'd0;
      peak_valid <= 1'b0;
      peak_channel <= 3'd0;
      peak_lag <= 16'd0;
      peak_amplitude <= 26'd0;
      peak_phase <= 16'd0;
    end else begin
      peak_valid <= publish;
      publish <= busy & (iteration == 4'd15);
      if (elem_start)
        channel_count <= 3'd0;
      if (finish) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15)
          busy <= 1'b0;
      end
      if (publish) begin
        peak_channel <= channel_count;
        channel_count <= channel_count + 3'd1;
        peak_lag <= {2'b00, peak_index, 8'd0} + delta;
        peak_amplitude <= cordic_x[25:0];
        peak_phase <= cordic_z;
      end
    end
  end

endmodule
