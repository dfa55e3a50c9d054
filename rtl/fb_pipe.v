// Firing-code bus pipeline

module fb_pipe (
  input          clk_s1,
  input          clk_s2,
  input          in_valid,
  input  [255:0] in_code,
  output         s1_valid,
  output [255:0] s1_code,
  output         out_valid,
  output [255:0] out_code
);

  // The bus belongs to the sequencer, so no reset of the block may stop or clear it.
  reg         stage1_valid;
  reg [255:0] stage1_code;
  reg         stage2_valid;
  reg [255:0] stage2_code;

  // Register the bus at stage 1
  always @(posedge clk_s1) begin
    stage1_valid <= in_valid;
    stage1_code <= in_code;
  end

  // Register it again at stage 2
  always @(posedge clk_s2) begin
    stage2_valid <= stage1_valid;
    stage2_code <= stage1_code;
  end

  assign s1_valid = stage1_valid;
  assign s1_code = stage1_code;
  assign out_valid = stage2_valid;
  assign out_code = stage2_code;

endmodule
