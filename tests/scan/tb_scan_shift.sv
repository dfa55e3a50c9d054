// Scan shift through every chain

`timescale 1ns/1ps

module tb_scan_shift;
  localparam real CLK_HALF = 5.0;
  localparam real TCK_HALF = 25.0;
  localparam int  EXTRA = 64;
  localparam int  MAX_REPORTS = 20;

  `include "scan_chains.svh"

  localparam int STREAM = LONGEST + EXTRA;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          trst_n = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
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

  lacebark_tce dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn), .tck(tck), .trst_n(trst_n),
    .rx_valid(1'b0), .rx_data(192'd0),
    .fb_in_valid(1'b0), .fb_in_code(256'd0), .fb_out_valid(fb_out_valid), .fb_out_code(fb_out_code),
    .seq_valid(seq_valid), .seq_data(seq_data), .seq_ready(1'b1), .seq_burst(1'b0),
    .paddr(16'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr), .irq(irq),
    .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Group clocks at the outputs of the four gates
  wire [3:0] group_clock = {tb_scan_shift.dut.\u_scan.group[3].u_gate.u_cell .GCLK,
                            tb_scan_shift.dut.\u_scan.group[2].u_gate.u_cell .GCLK,
                            tb_scan_shift.dut.\u_scan.group[1].u_gate.u_cell .GCLK,
                            tb_scan_shift.dut.\u_scan.group[0].u_gate.u_cell .GCLK};

  integer seed = 32'h5ca1_ab1e;
  int     errors = 0;
  string  dump_file = "";
  bit     shared_edge = 1'b0;
  int     shift_edge = 0;
  int     pulses [4] = '{0, 0, 0, 0};
  int     measured [16];
  logic [3:0] edge_groups = 4'b0;
  logic [STREAM-1:0] drive [16];
  logic [STREAM-1:0] expected [16];
  logic [STREAM-1:0] checked [16];
  logic [LONGEST-1:0] state [16];
  logic [LONGEST-1:0] captured [16];

  // Record which groups take each edge
  for (genvar g = 0; g < 4; g++) begin : monitor
    always @(posedge group_clock[g]) begin
      edge_groups[g] = 1'b1;
      if (scan_en === 1'b1)
        pulses[g]++;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("FAIL at %t: %s", $realtime, message);
  endtask

  // Step the TAP one tck cycle, sampling tdo before the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // Shift an instruction and a data register from Run-Test/Idle back to it
  task automatic tap_scan(input logic [3:0] instruction, input int length, input logic [31:0] data,
                          output logic [31:0] captured_data);
    logic unused;
    captured_data = '0;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], captured_data[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Shift every group count times. Group g takes edges 4i + g + 1, so its
  // chains get their next bit and are checked before that edge. With
  // +shared_edge every group takes group 0's edges 4i + 1 instead.
  task automatic shift(input int count, input string phase);
    logic [3:0] taking;
    for (int i = 0; i < count; i++) begin
      for (int g = 0; g < 4; g++) begin
        taking = shared_edge ? (g == 0 ? 4'b1111 : 4'b0000) : 4'b0001 << g;
        for (int c = 0; c < 16; c++) begin
          if (!taking[c / 4])
            continue;
          if (checked[c][i] && scan_out[c] !== expected[c][i])
            fail($sformatf("%s: scan_out[%0d] is %b before shift %0d, expected %b", phase, c, scan_out[c], i, expected[c][i]));
          if (scan_out[c] === 1'b1 && measured[c] < 0)
            measured[c] = i;
          scan_in[c] = drive[c][i];
        end
        edge_groups = 4'b0;
        shift_edge++;
        #(CLK_HALF);
        clk = 1'b1;
        #(CLK_HALF);
        clk = 1'b0;
        if (edge_groups !== taking)
          fail($sformatf("%s: shift edge %0d clocked groups %b, expected %b", phase, shift_edge, edge_groups, taking));
      end
    end
  endtask

  // One edge with scan_en low, which every group must take. The phase counter
  // restarts there, so the next shift edge must go to group 0.
  task automatic capture();
    scan_en = 1'b0;
    edge_groups = 4'b0;
    #(CLK_HALF);
    clk = 1'b1;
    #(CLK_HALF);
    clk = 1'b0;
    if (edge_groups !== 4'b1111)
      fail($sformatf("capture edge clocked groups %b, expected all four", edge_groups));
    scan_en = 1'b1;
    shift_edge = 0;
  endtask

  // Compare every flip-flop with the bits shifted in: position j holds bit count - 1 - j
  task automatic check_state(input string phase, input int count, input logic [STREAM-1:0] bits [16]);
    int wrong = 0;
    sample_flops(state);
    for (int c = 0; c < 16; c++)
      for (int j = 0; j < CHAIN_LENGTH[c]; j++)
        if (state[c][j] !== bits[c][count - 1 - j]) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("%s: chain %0d position %0d holds %b, expected %b", phase, c, j, state[c][j], bits[c][count - 1 - j]));
        end
    if (wrong > 4)
      fail($sformatf("%s: %0d flip-flops in all hold the wrong bit", phase, wrong));
    $display("scan-sim: %s: %0d flip-flops compared, %0d wrong", phase, TOTAL, wrong);
  endtask

  function automatic logic [STREAM-1:0] random_bits();
    logic [STREAM-1:0] bits;
    for (int i = 0; i < STREAM; i++)
      bits[i] = $random(seed);
    return bits;
  endfunction

  initial begin
    logic [31:0] readback;
    logic ignored;
    int unknown;

    // Program SCAN_CFG: scan mode, stagger and all four groups
    $timeformat(-9, 1, " ns", 1);
    if ($test$plusargs("shared_edge")) begin
      shared_edge = 1'b1;
      $display("scan-sim: every group is expected on group 0's shift edges");
    end
    $display("scan-sim: programming SCAN_CFG through the TAP");
    #(TCK_HALF);
    trst_n = 1'b1;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_scan(4'b1000, 6, 32'h3f, readback);
    tap_scan(4'b1000, 6, 32'h3f, readback);
    if (readback[5:0] !== 6'h3f)
      fail($sformatf("SCAN_CFG reads back %b, expected 111111", readback[5:0]));

    // Reset in scan mode with scan_en low, which also clears the phase counter
    $display("scan-sim: reset with four capture edges");
    for (int i = 0; i < 4; i++) begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
    rst_n = 1'b1;
    for (int i = 0; i < 2; i++) begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end

    // Fill every chain with zeros
    $display("scan-sim: filling %0d chains with zeros, %0d shifts a group", 16, LONGEST + 4);
    foreach (drive[c]) begin
      drive[c] = '0;
      checked[c] = '0;
    end
    scan_en = 1'b1;
    shift_edge = 0;
    shift(LONGEST + 4, "fill");
    check_state("zero fill", LONGEST + 4, drive);

    // Dump the nets over both loads and the capture between them when
    // +dump=FILE is given. The TAP setup, the reset and the zero fill stay out.
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $display("scan-sim: dump of the nets from %0.0f ps", $realtime * 1000.0);
    end

    // Flush a one and random bits through: each output stays low for exactly its chain length
    foreach (measured[c]) measured[c] = -1;
    $display("scan-sim: flushing %0d bits through every chain", STREAM);
    foreach (drive[c]) begin
      drive[c] = random_bits();
      drive[c][0] = 1'b1;
      checked[c] = '1;
      expected[c] = drive[c] << CHAIN_LENGTH[c];
    end
    shift(STREAM, "flush");
    for (int c = 0; c < 16; c++)
      if (measured[c] != CHAIN_LENGTH[c])
        fail($sformatf("chain %0d: the flush bit came out after %0d shifts, the description gives %0d", c, measured[c], CHAIN_LENGTH[c]));

    // The flush leaves the first pattern in place
    check_state("first pattern loaded", STREAM, drive);

    // Capture one edge, then unload the capture while loading the second pattern.
    // The second pattern alternates, so that neighbours in a chain always differ.
    $display("scan-sim: capture, then unload while loading the second pattern");
    capture();
    sample_flops(captured);
    unknown = 0;
    for (int c = 0; c < 16; c++)
      for (int j = 0; j < CHAIN_LENGTH[c]; j++)
        unknown += $isunknown(captured[c][j]);
    foreach (drive[c]) begin
      for (int i = 0; i < STREAM; i++)
        drive[c][i] = (i + c) % 2;
      checked[c] = '0;
      expected[c] = drive[c] << CHAIN_LENGTH[c];
      for (int i = 0; i < STREAM; i++)
        checked[c][i] = i < LONGEST;
      for (int i = 0; i < CHAIN_LENGTH[c]; i++)
        expected[c][i] = captured[c][CHAIN_LENGTH[c] - 1 - i];
    end
    shift(LONGEST, "unload capture");
    $display("scan-sim: capture unloaded, %0d of %0d captured bits unknown", unknown, TOTAL);
    check_state("second pattern loaded", LONGEST, drive);
    if (dump_file != "") begin
      $dumpoff;
      $dumpflush;
      $display("scan-sim: dump of the nets to %0.0f ps", $realtime * 1000.0);
    end

    // Unload the second pattern with zeros behind it
    $display("scan-sim: unloading the second pattern");
    foreach (drive[c]) begin
      expected[c] = '0;
      for (int i = 0; i < CHAIN_LENGTH[c]; i++)
        expected[c][i] = state[c][CHAIN_LENGTH[c] - 1 - i];
      drive[c] = '0;
    end
    shift(LONGEST, "unload second pattern");

    report();
    $display("scan-sim: %0d shift edges a group at %.0f MHz, ended at %t", pulses[0], 1000.0 / (2 * CLK_HALF), $realtime);
    if (errors)
      $fatal(1, "scan-sim: FAIL, %0d errors", errors);
    $display("scan-sim: PASS");
    $finish;
  end

  // Chain and group lengths against the 10% balance
  task automatic report();
    int group_total [4] = '{0, 0, 0, 0};
    int shortest = measured[0];
    int longest = measured[0];
    int least;
    int most;
    real spread;
    $display("scan-sim: chain  group  described  measured  lockup");
    for (int c = 0; c < 16; c++) begin
      $display("scan-sim: %5d  %5d  %9d  %8d  %6d", c, c / 4, CHAIN_LENGTH[c], measured[c], CHAIN_LOCKUP[c]);
      group_total[c / 4] += measured[c];
      shortest = measured[c] < shortest ? measured[c] : shortest;
      longest = measured[c] > longest ? measured[c] : longest;
    end
    spread = 100.0 * (longest - shortest) / shortest;
    $display("scan-sim: chains %0d to %0d flip-flops, spread %.1f%%", shortest, longest, spread);
    if (shortest <= 0 || spread > 10.0)
      fail($sformatf("chain lengths spread %.1f%%, over 10%%", spread));
    least = group_total[0];
    most = group_total[0];
    for (int g = 0; g < 4; g++) begin
      $display("scan-sim: group %0d: %0d flip-flops, %0d shift pulses", g, group_total[g], pulses[g]);
      least = group_total[g] < least ? group_total[g] : least;
      most = group_total[g] > most ? group_total[g] : most;
    end
    spread = 100.0 * (most - least) / least;
    $display("scan-sim: groups %0d to %0d flip-flops, spread %.1f%%", least, most, spread);
    if (least <= 0 || spread > 10.0)
      fail($sformatf("group sizes spread %.1f%%, over 10%%", spread));
    for (int g = 1; g < 4; g++)
      if (pulses[g] != pulses[0])
        fail($sformatf("group %0d took %0d shift pulses, group 0 took %0d", g, pulses[g], pulses[0]));
  endtask

endmodule
