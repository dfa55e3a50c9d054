// Two-flop synchronizer
module sync_cell #(
  parameter WIDTH = 1,
  parameter RESET = 1
) (
  input              clk,
  input              reset_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  assign q = stage2;

  generate
    if (RESET != 0) begin : with_reset
      always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          stage1 <= {WIDTH{1'b0}};
          stage2 <= {WIDTH{1'b0}};
        end else begin
          stage1 <= d;
          stage2 <= stage1;
        end
      end
    end else begin : without_reset
      always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
      end
    end
  endgenerate

endmodule
