// Correlation engine
module corr_engine #(
  parameter LANES = 11
) (
  input    [3:0] gclk,
  input          rst_n,
  input          elem_start,
  input    [7:0] elem_id,
  input   [27:0] elem_arrival_sum,
  // The memory access unit applies the bank selection itself
  /* verilator lint_off UNUSEDSIGNAL */
  input          bank_sel,
  /* verilator lint_on UNUSEDSIGNAL */
  output         corr_busy,
  output         elem_done,
  output         no_signal,
  input          ref_select,
  input    [2:0] avg_log2,
  input    [7:0] channel_mask,
  input   [23:0] common_delay,
  input   [26:0] ref_amplitude,
  input   [19:0] carrier_period,
  input   [15:0] sample_scale,
  input   [15:0] half_pitch,
  input  [159:0] rx_pos_x,
  input  [159:0] rx_pos_y,
  input  [159:0] rx_pos_z,
  output   [7:0] feed_req,
  output  [63:0] feed_addr,
  input  [255:0] act_rdata,
  output         ref_req,
  output   [7:0] ref_addr,
  input   [31:0] ref_rdata,
  output         cor_we,
  output   [7:0] cor_waddr,
  output  [31:0] cor_wdata
);

  // Shift group of each unit
  localparam FEED_GROUP = 2;
  localparam PEAK_GROUP = 3;
  localparam SOLVER_GROUP = 3;

  // First lane of groups 1, 2 and 3. The lanes run west to east, and the
  // split balances the groups' flip-flop counts at 11 lanes.
  localparam LANE_GROUP1 = 3;
  localparam LANE_GROUP2 = 7;
  localparam LANE_GROUP3 = 10;

  wire        [31:0] lane_reference;
  wire        [31:0] lane_stream;
  wire        [31:0] lane_chain;
  wire               lane_first;
  wire               lane_last;
  wire               lane_load;
  wire               lane_capture;
  wire               lane_chain_shift;
  wire               lane_result_shift;
  wire               result_valid;

  // Lane 0 ends the tap line and the shadow chain, so its outputs there are not read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32 * LANES + 31:0] tap_line;
  wire [32 * LANES + 31:0] shadow_line;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [48 * LANES + 47:0] result_line;

  wire               peak_valid;
  wire         [2:0] peak_channel;
  wire        [15:0] peak_lag;
  wire        [25:0] peak_amplitude;
  wire        [15:0] peak_phase;

  assign tap_line[32 * LANES +: 32] = lane_stream;
  assign shadow_line[32 * LANES +: 32] = lane_chain;
  assign result_line[47:0] = 48'd0;

  corr_feed #(
    .LANES(LANES)
  ) u_feed (
    .clk(gclk[FEED_GROUP]),
    .rst_n(rst_n),
    .elem_start(elem_start),
    .ref_select(ref_select),
    .feed_req(feed_req),
    .feed_addr(feed_addr),
    .act_rdata(act_rdata),
    .ref_req(ref_req),
    .ref_addr(ref_addr),
    .ref_rdata(ref_rdata),
    .lane_reference(lane_reference),
    .lane_stream(lane_stream),
    .lane_chain(lane_chain),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_load(lane_load),
    .lane_capture(lane_capture),
    .lane_chain_shift(lane_chain_shift),
    .lane_result_shift(lane_result_shift),
    .result_valid(result_valid)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane
      localparam GROUP = (lane >= LANE_GROUP3) ? 3 : (lane >= LANE_GROUP2) ? 2 : (lane >= LANE_GROUP1) ? 1 : 0;

      corr_lane u_lane (
        .clk(gclk[GROUP]),
        .rst_n(rst_n),
        .first_in(lane_first),
        .last_in(lane_last),
        .load_in(lane_load),
        .capture_in(lane_capture),
        .chain_in(lane_chain_shift),
        .shift_in(lane_result_shift),
        .reference_in(lane_reference),
        .tap_in(tap_line[32 * (lane + 1) +: 32]),
        .shadow_in(shadow_line[32 * (lane + 1) +: 32]),
        .result_in(result_line[48 * lane +: 48]),
        .tap_out(tap_line[32 * lane +: 32]),
        .shadow_out(shadow_line[32 * lane +: 32]),
        .result_out(result_line[48 * (lane + 1) +: 48])
      );
    end
  endgenerate

  peak_unit #(
    .LANES(LANES)
  ) u_peak (
    .clk(gclk[PEAK_GROUP]),
    .rst_n(rst_n),
    .elem_start(elem_start),
    .result_valid(result_valid),
    .result_data(result_line[48 * LANES +: 48]),
    .peak_valid(peak_valid),
    .peak_channel(peak_channel),
    .peak_lag(peak_lag),
    .peak_amplitude(peak_amplitude),
    .peak_phase(peak_phase)
  );

  ls_solver u_solver (
    .clk(gclk[SOLVER_GROUP]),
    .rst_n(rst_n),
    .elem_start(elem_start),
    .elem_id(elem_id),
    .elem_arrival_sum(elem_arrival_sum),
    .corr_busy(corr_busy),
    .elem_done(elem_done),
    .no_signal(no_signal),
    .avg_log2(avg_log2),
    .channel_mask(channel_mask),
    .common_delay(common_delay),
    .ref_amplitude(ref_amplitude),
    .carrier_period(carrier_period),
    .sample_scale(sample_scale),
    .half_pitch(half_pitch),
    .rx_pos_x(rx_pos_x),
    .rx_pos_y(rx_pos_y),
    .rx_pos_z(rx_pos_z),
    .peak_valid(peak_valid),
    .peak_channel(peak_channel),
    .peak_lag(peak_lag),
    .peak_amplitude(peak_amplitude),
    .peak_phase(peak_phase),
    .cor_we(cor_we),
    .cor_waddr(cor_waddr),
    .cor_wdata(cor_wdata)
  );

endmodule
