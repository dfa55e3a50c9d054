// Focal-law fold

module focal_law (
  input              clk,
  input              rst_n,
  input              fold_start,
  input      [3:0]   law_mask,
  input      [19:0]  carrier_period,
  output reg         fold_busy,
  output reg         fold_done,
  output reg [3:0]   law_overflow,
  output             fold_cor_req,
  output     [7:0]   fold_cor_addr,
  input      [31:0]  cor_rdata,
  output             fold_law_req,
  output     [1:0]   fold_law_sel,
  output     [7:0]   fold_law_addr,
  input      [127:0] law_rdata,
  output             message_valid,
  output     [63:0]  message,
  input              message_ready,
  input              link_idle
);

  // Find the lowest law in a mask
  function [1:0] lowest_law;
    input [2:0] mask;
    begin
      lowest_law = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
    end
  endfunction

  reg         issuing;
  reg [1:0]   issue_law;
  reg [7:0]   issue_element;
  reg         issue_commit;
  reg [2:0]   occupancy;

  reg         p1_read;
  reg         p1_commit;
  reg [1:0]   p1_law;
  reg [7:0]   p1_element;
  reg         p2_read;
  reg         p2_commit;
  reg [1:0]   p2_law;
  reg [7:0]   p2_element;
  reg         p3_read;
  reg         p3_commit;
  reg [1:0]   p3_law;
  reg [7:0]   p3_element;
  reg         p4_read;
  reg         p4_commit;
  reg [1:0]   p4_law;
  reg [7:0]   p4_element;
  reg [21:0]  p4_delay;
  reg [20:0]  p4_phase;
  reg [12:0]  p4_amplitude;
  reg         limited_flag;

  reg [171:0] queue;
  integer     slot;
  reg [2:0]   write_pointer;
  reg [2:0]   read_pointer;

  // Every token holds a place in the queue from its issue until the link takes it, so a
  // read is issued only while fewer than four tokens are out.
  wire can_issue = issuing & ~occupancy[2];
  wire issue_read = can_issue & ~issue_commit;
  wire issue_close = can_issue & issue_commit;
  wire pop = message_valid & message_ready;

  wire [3:0] laws_above = law_mask & ~((4'd2 << issue_law) - 4'd1);
  wire [1:0] first_law = lowest_law(law_mask[2:0]);
  wire [1:0] next_law = lowest_law(laws_above[2:0]);

  // Walk laws and elements
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_busy <= 1'b0;
      fold_done <= 1'b0;
      issuing <= 1'b0;
      issue_law <= 2'd0;
      issue_element <= 8'd0;
      issue_commit <= 1'b0;
      occupancy <= 3'd0;
    end else begin
      fold_done <= 1'b0;

      if (fold_start) begin
        fold_busy <= 1'b1;
        issuing <= |law_mask;
        issue_law <= first_law;
      end else if (fold_busy & ~issuing & (occupancy == 3'd0) & link_idle) begin
        fold_busy <= 1'b0;
        fold_done <= 1'b1;
      end

      if (issue_read) begin
        issue_element <= issue_element + 8'd1;
        if (issue_element == 8'd255) begin
          issue_commit <= 1'b1;
        end
      end

      if (issue_close) begin
        issue_commit <= 1'b0;
        if (|laws_above) begin
          issue_law <= next_law;
        end else begin
          issuing <= 1'b0;
        end
      end

      occupancy <= occupancy + {2'd0, can_issue} - {2'd0, pop};
    end
  end

  // Token pipeline. The commit token carries element 0, since the element count has
  // wrapped when it is issued.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_read <= 1'b0;
      p1_commit <= 1'b0;
      p1_law <= 2'd0;
      p1_element <= 8'd0;
      p2_read <= 1'b0;
      p2_commit <= 1'b0;
      p2_law <= 2'd0;
      p2_element <= 8'd0;
      p3_read <= 1'b0;
      p3_commit <= 1'b0;
      p3_law <= 2'd0;
      p3_element <= 8'd0;
      p4_read <= 1'b0;
      p4_commit <= 1'b0;
      p4_law <= 2'd0;
      p4_element <= 8'd0;
    end else begin
      p1_read <= issue_read;
      p1_commit <= issue_close;
      p1_law <= issue_law;
      p1_element <= issue_element;
      p2_read <= p1_read;
      p2_commit <= p1_commit;
      p2_law <= p1_law;
      p2_element <= p1_element;
      p3_read <= p2_read;
      p3_commit <= p2_commit;
      p3_law <= p2_law;
      p3_element <= p2_element;
      p4_read <= p3_read;
      p4_commit <= p3_commit;
      p4_law <= p3_law;
      p4_element <= p3_element;
    end
  end

  assign fold_cor_req = p1_read;
  assign fold_cor_addr = p1_element;
  assign fold_law_req = p1_read;
  assign fold_law_sel = p1_law;
  assign fold_law_addr = p1_element;

  // Split the words read
  wire [31:0]        law_word = law_rdata[32*p3_law +: 32];
  wire [19:0]        law_delay = law_word[31:12];
  wire [11:0]        law_amplitude = law_word[11:0];
  wire signed [15:0] delay_correction = cor_rdata[31:16];
  wire [7:0]         gain_correction = cor_rdata[15:8];
  wire signed [7:0]  phase_correction = cor_rdata[7:0];
  wire signed [20:0] period = {1'b0, carrier_period};
  wire [20:0]        phase_delay;
  wire [7:0]         phase_fraction_unused;
  wire [12:0]        scaled_amplitude;
  wire [6:0]         amplitude_fraction_unused;

  // Floor both products
  assign {phase_delay, phase_fraction_unused} = phase_correction * period;
  assign {scaled_amplitude, amplitude_fraction_unused} = law_amplitude * gain_correction;

  // Multiply and add
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_delay <= 22'd0;
      p4_phase <= 21'd0;
      p4_amplitude <= 13'd0;
    end else if (p3_read) begin
      p4_delay <= {2'd0, law_delay} + {{6{delay_correction[15]}}, delay_correction};
      p4_phase <= phase_delay;
      p4_amplitude <= scaled_amplitude;
    end
  end

  // Limit delay and amplitude
  wire [22:0] delay_sum = {p4_delay[21], p4_delay} - {{2{p4_phase[20]}}, p4_phase};
  wire        delay_low = delay_sum[22];
  wire        delay_high = ~delay_sum[22] & (|delay_sum[21:20]);
  wire [19:0] new_delay = delay_low ? 20'd0 : delay_high ? 20'hFFFFF : delay_sum[19:0];
  wire        amplitude_high = p4_amplitude[12];
  wire [11:0] new_amplitude = amplitude_high ? 12'hFFF : p4_amplitude[11:0];
  wire        limited = delay_low | delay_high | amplitude_high;

  wire [31:0] entry_data = p4_commit ? {31'd0, limited_flag} : {new_delay, new_amplitude};
  wire [42:0] entry = {p4_commit, p4_law, p4_element, entry_data};

  // Track the overflow flag of the law
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited_flag <= 1'b0;
      law_overflow <= 4'd0;
    end else begin
      if (p4_commit) begin
        limited_flag <= 1'b0;
      end else if (p4_read & limited) begin
        limited_flag <= 1'b1;
      end

      law_overflow <= (p4_commit & limited_flag) ? (4'd1 << p4_law) : 4'd0;
    end
  end

  // Queue the messages
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (p4_read | p4_commit) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // Store queue entries
  always @(posedge clk) begin
    if (p4_read | p4_commit) begin
      for (slot = 0; slot < 4; slot = slot + 1)
        if (write_pointer[1:0] == slot[1:0])
          queue[43*slot +: 43] <= entry;
    end
  end

  wire [42:0] head = queue[43*read_pointer[1:0] +: 43];

  assign message_valid = write_pointer != read_pointer;
  assign message = {3'b001, head[42], 2'b00, head[41:40], head[39:32], 16'd0, head[31:0]};

endmodule
