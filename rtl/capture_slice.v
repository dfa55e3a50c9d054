// Capture slice

module capture_slice (
  input             clk,
  input             rst_n,
  input             load,
  input             first,
  input      [23:0] sample,
  input      [31:0] old_word,
  output reg [31:0] sum_word
);

  wire [15:0] sample_i = {{4{sample[11]}}, sample[11:0]};
  wire [15:0] sample_q = {{4{sample[23]}}, sample[23:12]};

  // Drop the old word on the first firing
  wire [15:0] base_i = first ? 16'd0 : old_word[15:0];
  wire [15:0] base_q = first ? 16'd0 : old_word[31:16];

  // Add both halves
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_word <= 32'd0;
    end else if (load) begin
      sum_word <= {base_q + sample_q, base_i + sample_i};
    end
  end

endmodule
