// Least-squares element solver
module ls_solver (
  input              clk,
  input              rst_n,
  input              elem_start,
  input        [7:0] elem_id,
  input       [27:0] elem_arrival_sum,
  output reg         corr_busy,
  output reg         elem_done,
  output reg         no_signal,
  input        [2:0] avg_log2,
  input        [7:0] channel_mask,
  input       [23:0] common_delay,
  input       [26:0] ref_amplitude,
  input       [19:0] carrier_period,
  input       [15:0] sample_scale,
  input       [15:0] half_pitch,
  input      [159:0] rx_pos_x,
  input      [159:0] rx_pos_y,
  input      [159:0] rx_pos_z,
  input              peak_valid,
  input        [2:0] peak_channel,
  input       [15:0] peak_lag,
  input       [25:0] peak_amplitude,
  input       [15:0] peak_phase,
  output reg         cor_we,
  output reg   [7:0] cor_waddr,
  output reg  [31:0] cor_wdata
);

  localparam [4:0] IDLE = 5'd0;
  localparam [4:0] OFFSET = 5'd1;
  localparam [4:0] ELEMENT_X = 5'd2;
  localparam [4:0] ELEMENT_Y = 5'd3;
  localparam [4:0] WAIT = 5'd4;
  localparam [4:0] DISTANCE = 5'd5;
  localparam [4:0] SQUARE_X = 5'd6;
  localparam [4:0] SQUARE_Y = 5'd7;
  localparam [4:0] SQUARE_Z = 5'd8;
  localparam [4:0] ROOT = 5'd9;
  localparam [4:0] RESIDUAL = 5'd10;
  localparam [4:0] WEIGHT = 5'd11;
  localparam [4:0] TURNS = 5'd12;
  localparam [4:0] ROTATE = 5'd13;
  localparam [4:0] CHECK = 5'd14;
  localparam [4:0] DELAY = 5'd15;
  localparam [4:0] GAIN_PRODUCT = 5'd16;
  localparam [4:0] GAIN = 5'd17;
  localparam [4:0] PHASE = 5'd18;
  localparam [4:0] WRITE = 5'd19;

  localparam [5:0] MULTIPLY_STEPS = 6'd22;
  localparam [5:0] ROOT_STEPS = 6'd22;
  localparam [5:0] DIVIDE_STEPS = 6'd48;
  localparam [5:0] CORDIC_STEPS = 6'd16;

  reg          [4:0] state;
  reg          [5:0] count;
  reg                pending;
  reg          [2:0] channel;
  reg                silent;

  // Element terms
  reg  signed [28:0] sample_offset;
  reg  signed [20:0] element_x;
  reg  signed [20:0] element_y;

  // Channel terms
  reg         [28:0] tau;
  reg  signed [21:0] distance_x;
  reg  signed [21:0] distance_y;
  reg  signed [21:0] distance_z;
  reg         [43:0] distance_squared;
  reg         [21:0] geometric;
  reg  signed [29:0] residual;
  reg         [15:0] turns;

  // Sums over channels
  reg         [18:0] weight_sum;
  reg         [28:0] amplitude_sum;
  reg  signed [48:0] weighted_sum;
  reg  signed [27:0] sum_x;
  reg  signed [27:0] sum_y;

  // Correction fields
  reg         [15:0] delay_correction;
  reg          [7:0] gain_correction;

  // Multiplier
  reg  signed [30:0] multiplicand;
  reg  signed [32:0] product_high;
  reg         [21:0] product_low;
  reg  signed [30:0] multiply_a;
  reg         [21:0] multiply_b;

  // Square root
  reg         [43:0] radicand;
  reg         [25:0] root_remainder;
  reg         [21:0] root;

  // Divider
  reg         [47:0] dividend;
  reg         [29:0] divide_remainder;
  reg         [28:0] divisor;
  reg         [15:0] quotient;
  reg                quotient_overflow;
  reg         [47:0] divide_dividend;
  reg         [28:0] divide_divisor;

  // CORDIC
  reg                rotation;
  reg  signed [26:0] cordic_x;
  reg  signed [26:0] cordic_y;
  reg         [15:0] cordic_z;
  reg         [15:0] arctangent;

  // Decode engine timing
  wire multiply_state = (state == OFFSET) | (state == ELEMENT_X) | (state == ELEMENT_Y) | (state == SQUARE_X) | (state == SQUARE_Y) | (state == SQUARE_Z) | (state == WEIGHT) | (state == GAIN_PRODUCT);
  wire divide_state = (state == TURNS) | (state == DELAY) | (state == GAIN);
  wire cordic_state = (state == ROTATE) | (state == PHASE);
  wire root_state = state == ROOT;
  wire [5:0] steps = multiply_state ? MULTIPLY_STEPS : divide_state ? DIVIDE_STEPS : cordic_state ? CORDIC_STEPS : ROOT_STEPS;
  wire load = count == 6'd0;
  wire iterate = (count != 6'd0) & (count <= steps);
  wire done = count == steps + 6'd1;

  // Select element geometry
  wire [2:0] log2_count = (avg_log2 > 3'd4) ? 3'd4 : avg_log2;
  wire [5:0] column_factor = {1'b0, elem_id[3:0], 1'b0} - 6'd15;
  wire [5:0] row_factor = {1'b0, elem_id[7:4], 1'b0} - 6'd15;
  wire signed [19:0] receiver_x = rx_pos_x[20 * channel +: 20];
  wire signed [19:0] receiver_y = rx_pos_y[20 * channel +: 20];
  wire signed [19:0] receiver_z = rx_pos_z[20 * channel +: 20];
  wire [3:0] channel_count = {3'd0, channel_mask[0]} + {3'd0, channel_mask[1]} + {3'd0, channel_mask[2]} + {3'd0, channel_mask[3]} + {3'd0, channel_mask[4]} + {3'd0, channel_mask[5]} + {3'd0, channel_mask[6]} + {3'd0, channel_mask[7]};

  // Add the lag to the sample offset. The lag is taken as unsigned because an interpolated lag
  // is at least 128 and lag 0 is not interpolated.
  wire [29:0] measured_delay = {14'd0, peak_lag} + {sample_offset[28], sample_offset};

  // Take magnitudes
  wire [21:0] magnitude_x = distance_x[21] ? 22'd0 - distance_x : distance_x;
  wire [21:0] magnitude_y = distance_y[21] ? 22'd0 - distance_y : distance_y;
  wire [21:0] magnitude_z = distance_z[21] ? 22'd0 - distance_z : distance_z;
  wire [47:0] magnitude_sum = weighted_sum[48] ? 48'd0 - weighted_sum[47:0] : weighted_sum[47:0];

  // Multiply step
  wire [45:0] product = {product_high[23:0], product_low};
  wire signed [32:0] product_step = product_high + (product_low[0] ? {{2{multiplicand[30]}}, multiplicand} : 33'sd0);

  // Square root step
  wire [25:0] root_partial = (root_remainder << 2) | {24'd0, radicand[43:42]};
  wire [25:0] root_trial = {2'b00, root, 2'b01};
  wire root_fits = root_partial >= root_trial;

  // Divide step
  wire [29:0] divide_partial = (divide_remainder << 1) | {29'd0, dividend[47]};
  wire divide_fits = divide_partial >= {1'b0, divisor};

  // CORDIC step
  wire [3:0] iteration = count[3:0] - 4'd1;
  wire signed [26:0] shifted_x = cordic_x >>> iteration;
  wire signed [26:0] shifted_y = cordic_y >>> iteration;
  wire turn_back = rotation ? ~cordic_z[15] : cordic_y[26];
  wire [15:0] rotation_angle = peak_phase + turns;
  wire [21:0] rotation_start = peak_amplitude[25:4];
  wire rotation_flip = rotation_angle[15] ^ rotation_angle[14];
  wire signed [23:0] vector_x = sum_x[27:4];
  wire signed [23:0] vector_y = sum_y[27:4];

  // Form corrections
  wire [15:0] negated_quotient = 16'd0 - quotient;
  wire [7:0] phase_correction = 8'd0 - cordic_z[15:8] - {7'd0, cordic_z[7:0] != 8'd0};
  wire no_signal_now = (weight_sum == 19'd0) | (amplitude_sum == 29'd0) | (channel_mask == 8'd0);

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

  // Select multiplier operands
  always @(*) begin
    case (state)
      OFFSET: begin
        multiply_a = {3'd0, elem_arrival_sum};
        multiply_b = {6'd0, sample_scale};
      end
      ELEMENT_X: begin
        multiply_a = {{25{column_factor[5]}}, column_factor};
        multiply_b = {6'd0, half_pitch};
      end
      ELEMENT_Y: begin
        multiply_a = {{25{row_factor[5]}}, row_factor};
        multiply_b = {6'd0, half_pitch};
      end
      SQUARE_X: begin
        multiply_a = {9'd0, magnitude_x};
        multiply_b = magnitude_x;
      end
      SQUARE_Y: begin
        multiply_a = {9'd0, magnitude_y};
        multiply_b = magnitude_y;
      end
      SQUARE_Z: begin
        multiply_a = {9'd0, magnitude_z};
        multiply_b = magnitude_z;
      end
      WEIGHT: begin
        multiply_a = {residual[29], residual};
        multiply_b = {6'd0, peak_amplitude[25:10]};
      end
      default: begin
        multiply_a = {4'd0, ref_amplitude};
        multiply_b = {18'd0, channel_count};
      end
    endcase
  end

  // Select divider operands
  always @(*) begin
    case (state)
      TURNS: begin
        divide_dividend = {3'd0, tau, 16'd0};
        divide_divisor = {9'd0, carrier_period};
      end
      DELAY: begin
        divide_dividend = magnitude_sum;
        divide_divisor = {10'd0, weight_sum};
      end
      default: begin
        divide_dividend = {product[40:0], 7'd0};
        divide_divisor = amplitude_sum;
      end
    endcase
  end

  // Step through the element
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 6'd0;
      channel <= 3'd0;
    end else begin
      count <= count + 6'd1;
      case (state)
        IDLE: begin
          count <= 6'd0;
          if (elem_start)
            state <= OFFSET;
        end
        OFFSET: begin
          if (done) begin
            state <= ELEMENT_X;
            count <= 6'd0;
          end
        end
        ELEMENT_X: begin
          if (done) begin
            state <= ELEMENT_Y;
            count <= 6'd0;
          end
        end
        ELEMENT_Y: begin
          if (done) begin
            state <= WAIT;
            count <= 6'd0;
          end
        end
        WAIT: begin
          count <= 6'd0;
          if (pending) begin
            channel <= peak_channel;
            if (channel_mask[peak_channel])
              state <= DISTANCE;
            else if (peak_channel == 3'd7)
              state <= CHECK;
          end
        end
        DISTANCE: begin
          state <= SQUARE_X;
          count <= 6'd0;
        end
        SQUARE_X: begin
          if (done) begin
            state <= SQUARE_Y;
            count <= 6'd0;
          end
        end
        SQUARE_Y: begin
          if (done) begin
            state <= SQUARE_Z;
            count <= 6'd0;
          end
        end
        SQUARE_Z: begin
          if (done) begin
            state <= ROOT;
            count <= 6'd0;
          end
        end
        ROOT: begin
          if (done) begin
            state <= RESIDUAL;
            count <= 6'd0;
          end
        end
        RESIDUAL: begin
          state <= WEIGHT;
          count <= 6'd0;
        end
        WEIGHT: begin
          if (done) begin
            state <= TURNS;
            count <= 6'd0;
          end
        end
        TURNS: begin
          if (done) begin
            state <= ROTATE;
            count <= 6'd0;
          end
        end
        ROTATE: begin
          if (done) begin
            state <= (channel == 3'd7) ? CHECK : WAIT;
            count <= 6'd0;
          end
        end
        CHECK: begin
          state <= no_signal_now ? WRITE : DELAY;
          count <= 6'd0;
        end
        DELAY: begin
          if (done) begin
            state <= GAIN_PRODUCT;
            count <= 6'd0;
          end
        end
        GAIN_PRODUCT: begin
          if (done) begin
            state <= GAIN;
            count <= 6'd0;
          end
        end
        GAIN: begin
          if (done) begin
            state <= PHASE;
            count <= 6'd0;
          end
        end
        PHASE: begin
          if (done) begin
            state <= WRITE;
            count <= 6'd0;
          end
        end
        default: begin
          state <= IDLE;
          count <= 6'd0;
        end
      endcase
    end
  end

  // Hold peak results until the solver takes them
  // The peak unit keeps its outputs until the next channel, at least 640 cycles later, and a channel
  // takes the solver about 190 cycles, so the outputs are read in place without a copy.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (elem_start)
      pending <= 1'b0;
    else if (peak_valid)
      pending <= 1'b1;
    else if (state == WAIT)
      pending <= 1'b0;
  end

  // Multiply by shift and add
  always @(posedge clk) begin
    if (multiply_state && load) begin
      multiplicand <= multiply_a;
      product_high <= 33'sd0;
      product_low <= multiply_b;
    end else if (multiply_state && iterate) begin
      product_high <= product_step >>> 1;
      product_low <= {product_step[0], product_low[21:1]};
    end
  end

  // Take square root two bits a step
  always @(posedge clk) begin
    if (root_state && load) begin
      radicand <= distance_squared;
      root_remainder <= 26'd0;
      root <= 22'd0;
    end else if (root_state && iterate) begin
      radicand <= radicand << 2;
      root_remainder <= root_fits ? root_partial - root_trial : root_partial;
      root <= {root[20:0], root_fits};
    end
  end

  // Divide one bit a step
  always @(posedge clk) begin
    if (divide_state && load) begin
      dividend <= divide_dividend;
      divisor <= divide_divisor;
      divide_remainder <= 30'd0;
      quotient <= 16'd0;
      quotient_overflow <= 1'b0;
    end else if (divide_state && iterate) begin
      dividend <= dividend << 1;
      divide_remainder <= divide_fits ? divide_partial - {1'b0, divisor} : divide_partial;
      quotient <= {quotient[14:0], divide_fits};
      quotient_overflow <= quotient_overflow | quotient[15];
    end
  end

  // Rotate or vector
  always @(posedge clk) begin
    if ((state == ROTATE) && load) begin
      rotation <= 1'b1;
      cordic_y <= 27'sd0;
      if (rotation_flip) begin
        cordic_x <= 27'sd0 - {5'd0, rotation_start};
        cordic_z <= rotation_angle ^ 16'h8000;
      end else begin
        cordic_x <= {5'd0, rotation_start};
        cordic_z <= rotation_angle;
      end
    end else if ((state == PHASE) && load) begin
      rotation <= 1'b0;
      if (vector_x[23]) begin
        cordic_x <= 27'sd0 - {{3{vector_x[23]}}, vector_x};
        cordic_y <= 27'sd0 - {{3{vector_y[23]}}, vector_y};
        cordic_z <= 16'h8000;
      end else begin
        cordic_x <= {{3{vector_x[23]}}, vector_x};
        cordic_y <= {{3{vector_y[23]}}, vector_y};
        cordic_z <= 16'd0;
      end
    end else if (cordic_state && iterate) begin
      if (turn_back) begin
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

  // Keep element terms
  always @(posedge clk) begin
    // Take the mean arrival edge less the mean window sample, 127.5 samples of 256 du
    if ((state == OFFSET) && done)
      sample_offset <= {1'b0, product[43:16] >> log2_count} - 29'd32640;
    if ((state == ELEMENT_X) && done)
      element_x <= product[20:0];
    if ((state == ELEMENT_Y) && done)
      element_y <= product[20:0];
  end

  // Form channel terms
  always @(posedge clk) begin
    // Limit tau at zero
    if (state == DISTANCE) begin
      tau <= measured_delay[29] ? 29'd0 : measured_delay[28:0];
      distance_x <= {{2{receiver_x[19]}}, receiver_x} - {element_x[20], element_x};
      distance_y <= {{2{receiver_y[19]}}, receiver_y} - {element_y[20], element_y};
      distance_z <= {{2{receiver_z[19]}}, receiver_z};
    end
    if ((state == SQUARE_X) && done)
      distance_squared <= product[43:0];
    if (((state == SQUARE_Y) || (state == SQUARE_Z)) && done)
      distance_squared <= distance_squared + product[43:0];
    if ((state == ROOT) && done)
      geometric <= root;
    if (state == RESIDUAL)
      residual <= {1'b0, tau} - {8'd0, geometric} - {{6{common_delay[23]}}, common_delay};
    if ((state == TURNS) && done) begin
      if (carrier_period == 20'd0)
        turns <= 16'd0;
      else
        turns <= quotient;
    end
  end

  // Add channel sums
  always @(posedge clk) begin
    if ((state == OFFSET) && load) begin
      weight_sum <= 19'd0;
      amplitude_sum <= 29'd0;
      weighted_sum <= 49'sd0;
      sum_x <= 28'sd0;
      sum_y <= 28'sd0;
    end
    if (state == RESIDUAL) begin
      weight_sum <= weight_sum + {3'd0, peak_amplitude[25:10]};
      amplitude_sum <= amplitude_sum + {3'd0, peak_amplitude};
    end
    if ((state == WEIGHT) && done)
      weighted_sum <= weighted_sum + {{3{product[45]}}, product[45:0]};
    if ((state == ROTATE) && done) begin
      sum_x <= sum_x + {cordic_x[26], cordic_x};
      sum_y <= sum_y + {cordic_y[26], cordic_y};
    end
  end

  // Saturate corrections
  always @(posedge clk) begin
    if ((state == DELAY) && done) begin
      if (!weighted_sum[48])
        delay_correction <= (quotient_overflow || (quotient > 16'h8000)) ? 16'h8000 : negated_quotient;
      else
        delay_correction <= (quotient_overflow || quotient[15]) ? 16'h7FFF : quotient;
    end
    if ((state == GAIN) && done)
      gain_correction <= (quotient_overflow || (quotient[15:8] != 8'd0)) ? 8'd255 : quotient[7:0];
  end

  // Write the correction word
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_busy <= 1'b0;
      elem_done <= 1'b0;
      no_signal <= 1'b0;
      cor_we <= 1'b0;
      cor_waddr <= 8'd0;
      cor_wdata <= 32'd0;
      silent <= 1'b0;
    end else begin
      elem_done <= 1'b0;
      no_signal <= 1'b0;
      cor_we <= 1'b0;
      if (elem_start)
        corr_busy <= 1'b1;
      else if (elem_done)
        corr_busy <= 1'b0;
      if (state == CHECK)
        silent <= no_signal_now;
      if (state == WRITE) begin
        elem_done <= 1'b1;
        no_signal <= silent;
        cor_we <= 1'b1;
        cor_waddr <= elem_id;
        if (silent)
          cor_wdata <= {16'd0, 8'd128, 8'd0};
        else
          cor_wdata <= {delay_correction, gain_correction, phase_correction};
      end
    end
  end

endmodule
