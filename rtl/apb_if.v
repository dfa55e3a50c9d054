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
  wire ack_sync;
  wire clk_running;
  wire launch;
  wire complete;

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

  // Resample the clk-domain reset before using it as data, because it asserts asynchronously.
  sync_cell #(
    .RESET (0)
  ) u_clk_running_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (clk_reset_p),
    .q       (clk_running)
  );

  // Synchronize the interrupt
  sync_cell u_irq_sync (
    .clk     (clk),
    .reset_n (presetn),
    .d       (irq_source),
    .q       (irq)
  );

  assign launch   = psel && presetn && clk_running && !pready && !owned && !hs_req && !ack_sync;
  assign complete = hs_req && ack_sync;

  // The request ignores presetn, so a transfer in flight finishes even when its response is dropped.
  // It clears on the resampled clk-domain reset, so that the reset's
  // asynchronous edge reaches no register of this domain beyond the synchronizer.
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

  // Answer the APB transfer
  always @(posedge clk or negedge presetn) begin
    if (!presetn) begin
      owned   <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'b0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'b0;
      if (!pready) begin
        if (!clk_running) begin
          if (psel) begin
            owned   <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end
        end else if (owned && complete) begin
          owned   <= 1'b0;
          pready  <= 1'b1;
          pslverr <= hs_error;
          prdata  <= hs_rdata;
        end else if (launch) begin
          owned <= 1'b1;
        end
      end
    end
  end

endmodule
