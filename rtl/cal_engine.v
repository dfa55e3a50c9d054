// Calibration engine

module cal_engine (
  input  [3:0]   gclk,
  input          rst_n,
  input          rx_valid,
  input  [191:0] rx_data,
  input          s1_valid,
  input  [255:0] s1_code,
  output         seq_valid,
  output [63:0]  seq_data,
  input          seq_ready,
  input          seq_burst,
  input          cal_start,
  input          fold_start,
  input  [2:0]   avg_log2,
  input  [7:0]   first_element,
  input  [7:0]   last_element,
  input  [11:0]  window_delay,
  input  [3:0]   law_mask,
  input  [19:0]  carrier_period,
  output         cal_busy,
  output         fold_busy,
  output [7:0]   cur_element,
  output [8:0]   elements_done,
  output [15:0]  element_cycles_max,
  output         cal_done,
  output         fold_done,
  output [3:0]   law_overflow,
  output         firing_restart,
  output         elem_start,
  output [7:0]   elem_id,
  output [27:0]  elem_arrival_sum,
  output         bank_sel,
  input          corr_busy,
  input          elem_done,
  output         cap_req,
  output         cap_we,
  output [7:0]   cap_addr,
  output [255:0] cap_wdata,
  input  [255:0] cap_rdata,
  output         fold_cor_req,
  output [7:0]   fold_cor_addr,
  input  [31:0]  cor_rdata,
  output         fold_law_req,
  output [1:0]   fold_law_sel,
  output [7:0]   fold_law_addr,
  input  [127:0] law_rdata
);

  // Map units and capture slices to shift groups
  localparam        RECEIVE_GROUP = 1;
  localparam        CONTROL_GROUP = 2;
  localparam        LINK_GROUP    = 3;
  localparam        FOLD_GROUP    = 2;
  localparam [15:0] SLICE_GROUP   = {2'd2, 2'd0, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};

  wire [7:0] slice_clk;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : slice_clock
      assign slice_clk[c] = gclk[SLICE_GROUP[2*c +: 2]];
    end
  endgenerate

  wire        burst;
  wire        fire_accepted;
  wire        fire_valid;
  wire        fire_ready;
  wire        first_firing;
  wire        firing_done;
  wire [27:0] arrival_sum;
  wire        fold_valid;
  wire [63:0] fold_message;
  wire        fold_ready;
  wire        link_idle;

  rx_capture u_rx (
    .clk           (gclk[RECEIVE_GROUP]),
    .slice_clk     (slice_clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .seq_burst     (seq_burst),
    .s1_valid      (s1_valid),
    .s1_code       (s1_code),
    .fire_accepted (fire_accepted),
    .element       (cur_element),
    .first_firing  (first_firing),
    .window_delay  (window_delay),
    .burst         (burst),
    .firing_done   (firing_done),
    .firing_abort  (firing_restart),
    .arrival_sum   (arrival_sum),
    .cap_req       (cap_req),
    .cap_we        (cap_we),
    .cap_addr      (cap_addr),
    .cap_wdata     (cap_wdata),
    .cap_rdata     (cap_rdata)
  );

  cal_ctrl u_ctrl (
    .clk                (gclk[CONTROL_GROUP]),
    .rst_n              (rst_n),
    .cal_start          (cal_start),
    .avg_log2           (avg_log2),
    .first_element      (first_element),
    .last_element       (last_element),
    .fire_valid         (fire_valid),
    .fire_ready         (fire_ready),
    .element            (cur_element),
    .first_firing       (first_firing),
    .firing_done        (firing_done),
    .firing_abort       (firing_restart),
    .arrival_sum        (arrival_sum),
    .elem_start         (elem_start),
    .elem_id            (elem_id),
    .elem_arrival_sum   (elem_arrival_sum),
    .bank_sel           (bank_sel),
    .corr_busy          (corr_busy),
    .elem_done          (elem_done),
    .cal_busy           (cal_busy),
    .elements_done      (elements_done),
    .element_cycles_max (element_cycles_max),
    .cal_done           (cal_done)
  );

  focal_law u_fold (
    .clk            (gclk[FOLD_GROUP]),
    .rst_n          (rst_n),
    .fold_start     (fold_start),
    .law_mask       (law_mask),
    .carrier_period (carrier_period),
    .fold_busy      (fold_busy),
    .fold_done      (fold_done),
    .law_overflow   (law_overflow),
    .fold_cor_req   (fold_cor_req),
    .fold_cor_addr  (fold_cor_addr),
    .cor_rdata      (cor_rdata),
    .fold_law_req   (fold_law_req),
    .fold_law_sel   (fold_law_sel),
    .fold_law_addr  (fold_law_addr),
    .law_rdata      (law_rdata),
    .message_valid  (fold_valid),
    .message        (fold_message),
    .message_ready  (fold_ready),
    .link_idle      (link_idle)
  );

  seq_link u_link (
    .clk           (gclk[LINK_GROUP]),
    .rst_n         (rst_n),
    .burst         (burst),
    .fire_valid    (fire_valid),
    .fire_element  (cur_element),
    .fire_ready    (fire_ready),
    .fold_valid    (fold_valid),
    .fold_message  (fold_message),
    .fold_ready    (fold_ready),
    .seq_valid     (seq_valid),
    .seq_data      (seq_data),
    .seq_ready     (seq_ready),
    .fire_accepted (fire_accepted),
    .idle          (link_idle)
  );

endmodule
