// Receive capture

module rx_capture (
  input              clk,
  input      [7:0]   slice_clk,
  input              rst_n,
  input              rx_valid,
  input      [191:0] rx_data,
  input              seq_burst,
  input              s1_valid,
  input      [255:0] s1_code,
  input              fire_accepted,
  input      [7:0]   element,
  input              first_firing,
  input      [11:0]  window_delay,
  output             burst,
  output reg         firing_done,
  output reg         firing_abort,
  output reg [27:0]  arrival_sum,
  output reg         cap_req,
  output reg         cap_we,
  output reg [7:0]   cap_addr,
  output     [255:0] cap_wdata,
  input      [255:0] cap_rdata
);

  reg         rx_valid_q;
  reg [191:0] rx_data_q;
  reg         burst_q;
  reg [15:0]  group_match;
  reg         candidate;
  reg         armed;
  reg         active;
  reg         in_window;
  reg [11:0]  skip_count;
  reg [7:0]   sample_index;
  reg [15:0]  edge_count;
  reg [2:0]   pipe;
  reg [2:0]   pipe_last;

  // Register the receive inputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_data_q <= 192'd0;
      burst_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      burst_q <= seq_burst;
      if (rx_valid) begin
        rx_data_q <= rx_data;
      end
    end
  end

  assign burst = burst_q;

  // Compare the code in 16-bit groups
  wire [255:0] expected_code = 256'd1 << element;
  wire [15:0]  group_equal;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      assign group_equal[g] = s1_code[16*g+15:16*g] == expected_code[16*g+15:16*g];
    end
  endgenerate

  // The compare takes one extra register stage. Qualifying candidate with armed in that
  // stage keeps the code of the acceptance edge itself out, and the sample counting below
  // starts from the sample of the edge after the code, so the rule is unchanged.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_match <= 16'd0;
      candidate <= 1'b0;
    end else begin
      group_match <= group_equal;
      candidate <= armed & s1_valid & ~burst_q;
    end
  end

  wire match = armed & candidate & (&group_match);

  // Place the sample in the window
  wire counting = match | active;
  wire at_window = in_window | (skip_count == window_delay);
  wire take = counting & rx_valid_q & at_window;
  wire window_start = take & ~in_window;
  wire last_sample = take & (sample_index == 8'd255);
  wire abort = counting & burst_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      in_window <= 1'b0;
      skip_count <= 12'd0;
      sample_index <= 8'd0;
      edge_count <= 16'd0;
      arrival_sum <= 28'd0;
      firing_abort <= 1'b0;
    end else begin
      // Arm on the accepted request
      if (fire_accepted) begin
        armed <= 1'b1;
      end else if (match) begin
        armed <= 1'b0;
      end

      // Open from the code to the last sample
      if (abort | last_sample) begin
        active <= 1'b0;
      end else if (match) begin
        active <= 1'b1;
      end

      if (abort | last_sample) begin
        in_window <= 1'b0;
      end else if (take) begin
        in_window <= 1'b1;
      end

      // Count samples ahead of the window
      if (fire_accepted) begin
        skip_count <= 12'd0;
      end else if (counting & rx_valid_q & ~at_window) begin
        skip_count <= skip_count + 12'd1;
      end

      // Count window samples
      if (fire_accepted) begin
        sample_index <= 8'd0;
      end else if (take) begin
        sample_index <= sample_index + 8'd1;
      end

      // Count edges from the code to the last window sample
      if (fire_accepted) begin
        edge_count <= 16'd1;
      end else if (counting) begin
        edge_count <= edge_count + 16'd1;
      end

      // Sum the arrival edges of every window sample over the firings
      if (take) begin
        arrival_sum <= (window_start & first_firing) ? {12'd0, edge_count} : arrival_sum + {12'd0, edge_count};
      end

      firing_abort <= abort;
    end
  end

  // Read, add and write each window sample. Write-back comes three edges after the read
  // request, so window samples must be at least four edges apart.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe <= 3'd0;
      pipe_last <= 3'd0;
      cap_req <= 1'b0;
      cap_we <= 1'b0;
      cap_addr <= 8'd0;
      firing_done <= 1'b0;
    end else begin
      pipe <= {pipe[1:0], take};
      pipe_last <= {pipe_last[1:0], last_sample & ~burst_q};

      if (pipe[2]) begin
        cap_req <= 1'b1;
        cap_we <= 1'b1;
      end else if (take) begin
        cap_req <= ~first_firing;
        cap_we <= 1'b0;
      end else begin
        cap_req <= 1'b0;
        cap_we <= 1'b0;
      end

      if (take) begin
        cap_addr <= sample_index;
      end

      firing_done <= pipe_last[2];
    end
  end

  // Add each channel into its bank
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : u_slice
      capture_slice u_capture (
        .clk      (slice_clk[c]),
        .rst_n    (rst_n),
        .load     (pipe[2]),
        .first    (first_firing),
        .sample   (rx_data_q[24*c+23:24*c]),
        .old_word (cap_rdata[32*c+31:32*c]),
        .sum_word (cap_wdata[32*c+31:32*c])
      );
    end
  endgenerate

endmodule
