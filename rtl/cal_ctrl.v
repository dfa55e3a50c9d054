// Calibration control

module cal_ctrl (
  input             clk,
  input             rst_n,
  input             cal_start,
  input      [2:0]  avg_log2,
  input      [7:0]  first_element,
  input      [7:0]  last_element,
  output reg        fire_valid,
  input             fire_ready,
  output reg [7:0]  element,
  output            first_firing,
  input             firing_done,
  input             firing_abort,
  input      [27:0] arrival_sum,
  output reg        elem_start,
  output reg [7:0]  elem_id,
  output reg [27:0] elem_arrival_sum,
  output reg        bank_sel,
  input             corr_busy,
  input             elem_done,
  output reg        cal_busy,
  output reg [8:0]  elements_done,
  output reg [15:0] element_cycles_max,
  output reg        cal_done
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] REQUEST = 3'd1;
  localparam [2:0] CAPTURE = 3'd2;
  localparam [2:0] HANDOFF = 3'd3;
  localparam [2:0] DRAIN   = 3'd4;

  reg [2:0]  state;
  reg [3:0]  firing_count;
  reg [15:0] element_timer;

  // Find the last firing of the element
  wire [3:0] last_firing_index = (avg_log2 >= 3'd4) ? 4'd15 : (4'd1 << avg_log2) - 4'd1;
  wire       last_firing = firing_count == last_firing_index;

  // Walk upward and stop at the last element, or after the first one if the range is empty
  wire       final_element = element >= last_element;

  assign first_firing = firing_count == 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 8'd0;
      firing_count <= 4'd0;
      fire_valid <= 1'b0;
      elem_start <= 1'b0;
      elem_id <= 8'd0;
      elem_arrival_sum <= 28'd0;
      bank_sel <= 1'b0;
      cal_busy <= 1'b0;
      cal_done <= 1'b0;
    end else begin
      elem_start <= 1'b0;
      cal_done <= 1'b0;

      case (state)
        // Offer the FIRE request. The link holds it back while a burst runs.
        REQUEST: begin
          if (fire_valid & fire_ready) begin
            fire_valid <= 1'b0;
            state <= CAPTURE;
          end else begin
            fire_valid <= 1'b1;
          end
        end

        // Wait for the window to close or abort
        CAPTURE: begin
          if (firing_abort) begin
            firing_count <= 4'd0;
            state <= REQUEST;
          end else if (firing_done) begin
            if (last_firing) begin
              state <= HANDOFF;
            end else begin
              firing_count <= firing_count + 4'd1;
              state <= REQUEST;
            end
          end
        end

        // Swap the bank sets once correlation is free
        HANDOFF: begin
          if (~corr_busy) begin
            bank_sel <= ~bank_sel;
            elem_start <= 1'b1;
            elem_id <= element;
            elem_arrival_sum <= arrival_sum;
            firing_count <= 4'd0;
            if (final_element) begin
              state <= DRAIN;
            end else begin
              element <= element + 8'd1;
              state <= REQUEST;
            end
          end
        end

        // Wait for the last correction
        DRAIN: begin
          if (elem_done) begin
            cal_busy <= 1'b0;
            cal_done <= 1'b1;
            state <= IDLE;
          end
        end

        // Start a sweep from idle or any unused code
        default: begin
          if (cal_start) begin
            element <= first_element;
            cal_busy <= 1'b1;
            state <= REQUEST;
          end
        end
      endcase
    end
  end

  // Time and count the elements
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_timer <= 16'd0;
      elements_done <= 9'd0;
      element_cycles_max <= 16'd0;
    end else begin
      if (state == HANDOFF && ~corr_busy) begin
        element_timer <= 16'd0;
      end else begin
        element_timer <= element_timer + 16'd1;
      end

      if (cal_start) begin
        elements_done <= 9'd0;
        element_cycles_max <= 16'd0;
      end else if (elem_done) begin
        elements_done <= elements_done + 9'd1;
        if (element_timer > element_cycles_max) begin
          element_cycles_max <= element_timer;
        end
      end
    end
  end

endmodule
