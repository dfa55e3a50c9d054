// SRAM 256x32 wrapper
module sram_256x32 (
  input             clk,
  input             men,
  input             wen,
  input             ren,
  input      [7:0]  addr,
  input      [31:0] din,
  input      [31:0] bm,
  output reg [31:0] dout_q,
  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input      [7:0]  bist_addr,
  input      [31:0] bist_din,
  input      [31:0] bist_bm,
  input             scan_mode
);

  wire [31:0] dout;

  // Hold both enables low in scan mode so that shift and capture never write the array.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men && !scan_mode),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men && !scan_mode),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // Keep the read register next to the macro with no logic in front of it.
  always @(posedge clk) begin
    dout_q <= dout;
  end

endmodule
