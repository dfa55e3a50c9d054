// APB slave, pclk side
module apb_if (
  input             clk,
  input             presetn,
  input             clk_reset_p,
  input      [15:2] paddr,
  input             psel,
  input             pwrite,
  input      [31:0] pwdata,
  output reg [31:0] prdata,
  output reg        pready,
  output reg        pslverr,
  output            irq,
  output reg        hs_req,
  output reg [15:2] hs_addr,
  output reg [31:0] hs_wdata,
  output reg        hs_write,
  input             hs_ack,
  input      [31:0] hs_rdata,
  input             hs_error,
  input             irq_source
);

  reg  owned;
  reg  responded;
  wire ack_sync;
  wire clk_running;
  wire slave_running;
  wire launch;
  wire complete;
  wire refuse;
  wire finish;

  // Synchronize the acknowledge. It has no reset of its own, because the
  // acknowledge itself clears with the clk domain.
  sync_cell #(
    .RESET (0)
  ) u_ack_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (hs_ack),
    .q       (ack_sync)
  );

  // Resample both resets before using them as data, because both assert asynchronously.
  sync_cell #(
    .RESET (0)
  ) u_clk_running_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (clk_reset_p),
    .q       (clk_running)
  );

  sync_cell #(
    .RESET (0)
  ) u_slave_running_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (presetn),
    .q       (slave_running)
  );

  // Synchronize the interrupt
  sync_cell u_irq_sync (
    .clk     (clk),
    .reset_n (presetn),
    .d       (irq_source),
    .q       (irq)
  );

  // Decide from pclk-synchronous signals alone, so that no reset edge reaches the held transfer.
  assign launch   = psel && slave_running && clk_running && !responded && !owned && !hs_req && !ack_sync;
  assign complete = hs_req && ack_sync;
  assign refuse   = slave_running && !responded && !clk_running && psel;
  assign finish   = slave_running && !responded && clk_running && owned && complete;

  // The request ignores presetn, so a transfer in flight finishes even when its response is dropped.
  always @(posedge clk) begin
    if (!clk_running)
      hs_req <= 1'b0;
    else if (launch)
      hs_req <= 1'b1;
    else if (complete)
      hs_req <= 1'b0;
  end

  // Leave the held transfer without reset so that a reset during a crossing cannot change it.
  always @(posedge clk) begin
    if (launch) begin
      hs_addr  <= paddr;
      hs_wdata <= pwdata;
      hs_write <= pwrite;
    end
  end

  // Track the transfer. Both resets clear it through their synchronizers, so
  // rst_n alone brings it to idle after scan mode or a clipped pclk pulse.
  always @(posedge clk) begin
    responded <= refuse || finish;
    if (!slave_running || !clk_running || finish)
      owned <= 1'b0;
    else if (launch)
      owned <= 1'b1;
  end

  // Answer the APB transfer
  always @(posedge clk or negedge presetn) begin
    if (!presetn) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'b0;
    end else begin
      pready  <= refuse || finish;
      pslverr <= refuse || (finish && hs_error);
      prdata  <= finish ? hs_rdata : 32'b0;
    end
  end

endmodule
