// Clock gating and resets
module scan_ctrl (
  input        clk,
  input        rst_n,
  input        pclk,
  input        presetn,
  input        scan_mode,
  input        scan_en,
  input        stagger_en,
  input  [3:0] group_en,
  output [3:0] gclk,
  output       rst_clk_n,
  output       pclk_int,
  output       presetn_int,
  output       clk_reset_p
);

  reg  [1:0] phase;
  wire [3:0] gate_enable;
  wire       rst_clk_sync;
  wire       presetn_sync;
  wire       clk_reset_sync;

  // Hold the phase at zero outside shift so that group 0 takes the first edge of every load.
  always @(posedge clk) begin
    if (!scan_en)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  // Gate the group clocks
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      localparam [1:0] SLOT = g;

      assign gate_enable[g] = !scan_mode || !scan_en || (group_en[g] && (!stagger_en || phase == SLOT));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable[g]),
        .test_enable (1'b0),
        .gated_clk   (gclk[g])
      );
    end
  endgenerate

  // Synchronize both edges of rst_n so that the clk domain enters and leaves reset at a clock edge.
  sync_cell #(
    .RESET (0)
  ) u_rst_clk_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (rst_n),
    .q       (rst_clk_sync)
  );

  assign rst_clk_n = scan_mode ? rst_n : rst_clk_sync;

  // Select the pclk source
  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (gclk[0]),
    .select  (scan_mode),
    .clk_out (pclk_int)
  );

  // Synchronize the pclk resets
  sync_cell u_presetn_sync (
    .clk     (pclk_int),
    .reset_n (presetn),
    .d       (1'b1),
    .q       (presetn_sync)
  );

  sync_cell u_clk_reset_sync (
    .clk     (pclk_int),
    .reset_n (rst_n),
    .d       (1'b1),
    .q       (clk_reset_sync)
  );

  assign presetn_int = scan_mode ? rst_n : presetn_sync;
  assign clk_reset_p = scan_mode ? rst_n : clk_reset_sync;

endmodule
