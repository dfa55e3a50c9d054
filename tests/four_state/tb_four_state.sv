// Four-state reset check

`timescale 1ns/1ps

module tb_four_state;
  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          trst_n = 1'b0;
  reg  [15:0]  paddr = 16'd0;
  reg          psel = 1'b0;
  reg          penable = 1'b0;
  reg          pwrite = 1'b0;
  reg  [31:0]  pwdata = 32'd0;
  wire         fb_out_valid;
  wire [255:0] fb_out_code;
  wire         seq_valid;
  wire [63:0]  seq_data;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire         tdo;
  wire [15:0]  scan_out;
  reg          checking = 1'b0;
  integer      errors = 0;
  integer      samples = 0;

  lacebark_tce dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .rx_valid(1'b0), .rx_data(192'd0),
    .fb_in_valid(1'b0), .fb_in_code(256'd0), .fb_out_valid(fb_out_valid), .fb_out_code(fb_out_code),
    .seq_valid(seq_valid), .seq_data(seq_data), .seq_ready(1'b1), .seq_burst(1'b0),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Drive the three clocks
  always #3.2258 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #25.0 tck = ~tck;

  // Check control outputs on every core edge
  always @(posedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown({seq_valid, fb_out_valid, pready, pslverr, irq, tdo, scan_out})) begin
        errors = errors + 1;
        $display("FAIL at %0t: seq_valid %b fb_out_valid %b pready %b pslverr %b irq %b tdo %b scan_out %h",
                 $time, seq_valid, fb_out_valid, pready, pslverr, irq, tdo, scan_out);
      end
      if (seq_valid === 1'b1)
        if ($isunknown(seq_data)) begin
          errors = errors + 1;
          $display("FAIL at %0t: seq_data unknown while seq_valid", $time);
        end
    end
  end

  // Read one register over APB
  task apb_read(input [15:0] address);
    begin
      @(posedge pclk);
      paddr <= address;
      psel <= 1'b1;
      pwrite <= 1'b0;
      @(posedge pclk);
      penable <= 1'b1;
      @(posedge pclk);
      while (pready !== 1'b1)
        @(posedge pclk);
      if ($isunknown({prdata, pslverr})) begin
        errors = errors + 1;
        $display("FAIL at %0t: read of %h gave prdata %h pslverr %b", $time, address, prdata, pslverr);
      end
      psel <= 1'b0;
      penable <= 1'b0;
    end
  endtask

  initial begin
    // Hold every reset at its minimum length
    $timeformat(-9, 1, " ns", 10);
    $display("four-state: resets low for 100 ns");
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    // Let the synchronizers and the bus pipeline settle
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $display("four-state: checking control outputs from %0t", $time);

    // Read identification and status
    apb_read(16'h0000);
    apb_read(16'h0008);
    repeat (200) @(posedge clk);

    if (errors == 0)
      $display("four-state: PASS, %0d core edges checked", samples);
    else
      $error("four-state: FAIL, %0d unknown outputs in %0d core edges", errors, samples);
    $finish;
  end
endmodule
