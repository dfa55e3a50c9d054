// Transmit calibration engine
module lacebark_tce #(
  parameter LANES = 11
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,
  input          tck,
  input          trst_n,
  input          rx_valid,
  input  [191:0] rx_data,
  input          fb_in_valid,
  input  [255:0] fb_in_code,
  output         fb_out_valid,
  output [255:0] fb_out_code,
  output         seq_valid,
  output [63:0]  seq_data,
  input          seq_ready,
  input          seq_burst,
  input  [15:0]  paddr,
  input          psel,
  input          penable,
  input          pwrite,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,
  output         irq,
  input          tms,
  input          tdi,
  output         tdo,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // clocks and resets
  wire [3:0]   gclk;
  wire         rst_clk_n;
  wire         pclk_int;
  wire         presetn_int;
  wire         clk_reset_p;

  // test configuration
  wire         scan_mode;
  wire         stagger_en;
  wire [3:0]   group_en;
  wire         bist_start;
  wire [1:0]   bist_background;
  wire [23:0]  bist_status;

  // APB crossing
  wire         hs_req;
  wire [15:2]  hs_addr;
  wire [31:0]  hs_wdata;
  wire         hs_write;
  wire         hs_ack;
  wire [31:0]  hs_rdata;
  wire         hs_error;
  wire         irq_source;

  // register fields
  wire         cal_start;
  wire         fold_start;
  wire [2:0]   avg_log2;
  wire         ref_select;
  wire [7:0]   first_element;
  wire [7:0]   last_element;
  wire [7:0]   channel_mask;
  wire [11:0]  window_delay;
  wire [23:0]  common_delay;
  wire [26:0]  ref_amplitude;
  wire [19:0]  carrier_period;
  wire [15:0]  sample_scale;
  wire [15:0]  half_pitch;
  wire [3:0]   law_mask;
  wire [159:0] rx_pos_x;
  wire [159:0] rx_pos_y;
  wire [159:0] rx_pos_z;

  // engine status
  wire         cal_busy;
  wire         fold_busy;
  wire [7:0]   cur_element;
  wire [8:0]   elements_done;
  wire [15:0]  element_cycles_max;
  wire         cal_done;
  wire         fold_done;
  wire [3:0]   law_overflow;
  wire         firing_restart;
  wire         no_signal;

  // element hand-off
  wire         elem_start;
  wire [7:0]   elem_id;
  wire [27:0]  elem_arrival_sum;
  wire         bank_sel;
  wire         corr_busy;
  wire         elem_done;

  // memory requests
  wire         cap_req;
  wire         cap_we;
  wire [7:0]   cap_addr;
  wire [255:0] cap_wdata;
  wire [255:0] cap_rdata;
  wire [7:0]   feed_req;
  wire [63:0]  feed_addr;
  wire [255:0] act_rdata;
  wire         ref_req;
  wire [7:0]   ref_addr;
  wire [31:0]  ref_rdata;
  wire         cor_we;
  wire [7:0]   cor_waddr;
  wire [31:0]  cor_wdata;
  wire         fold_cor_req;
  wire [7:0]   fold_cor_addr;
  wire [31:0]  cor_rdata;
  wire         fold_law_req;
  wire [1:0]   fold_law_sel;
  wire [7:0]   fold_law_addr;
  wire [127:0] law_rdata;
  wire         host_req;
  wire         host_write;
  wire [4:0]   host_index;
  wire [7:0]   host_addr;
  wire [31:0]  host_wdata;
  wire         host_idle;
  wire [703:0] mem_rdata;

  // memory test port
  wire         bist_owns;
  wire         bist_en;
  wire         bist_men;
  wire         bist_wen;
  wire         bist_ren;
  wire [7:0]   bist_addr;
  wire [31:0]  bist_din;

  // firing-code bus stage 1
  wire         s1_valid;
  wire [255:0] s1_code;

  // Chains are stitched in layout, which also gates scan_out with scan mode.
  assign scan_out = 16'b0;

  scan_ctrl u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .stagger_en  (stagger_en),
    .group_en    (group_en),
    .gclk        (gclk),
    .rst_clk_n   (rst_clk_n),
    .pclk_int    (pclk_int),
    .presetn_int (presetn_int),
    .clk_reset_p (clk_reset_p)
  );

  tap_ctrl u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_mode       (scan_mode),
    .stagger_en      (stagger_en),
    .group_en        (group_en),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .bist_status     (bist_status)
  );

  apb_if u_apb (
    .clk         (pclk_int),
    .presetn     (presetn_int),
    .clk_reset_p (clk_reset_p),
    .paddr       (paddr[15:2]),
    .psel        (psel),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .irq         (irq),
    .hs_req      (hs_req),
    .hs_addr     (hs_addr),
    .hs_wdata    (hs_wdata),
    .hs_write    (hs_write),
    .hs_ack      (hs_ack),
    .hs_rdata    (hs_rdata),
    .hs_error    (hs_error),
    .irq_source  (irq_source)
  );

  reg_file u_regs (
    .clk                (gclk[0]),
    .rst_n              (rst_clk_n),
    .hs_req             (hs_req),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_write           (hs_write),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_error           (hs_error),
    .irq_source         (irq_source),
    .cal_start          (cal_start),
    .fold_start         (fold_start),
    .avg_log2           (avg_log2),
    .ref_select         (ref_select),
    .first_element      (first_element),
    .last_element       (last_element),
    .channel_mask       (channel_mask),
    .window_delay       (window_delay),
    .common_delay       (common_delay),
    .ref_amplitude      (ref_amplitude),
    .carrier_period     (carrier_period),
    .sample_scale       (sample_scale),
    .half_pitch         (half_pitch),
    .law_mask           (law_mask),
    .rx_pos_x           (rx_pos_x),
    .rx_pos_y           (rx_pos_y),
    .rx_pos_z           (rx_pos_z),
    .cal_busy           (cal_busy),
    .fold_busy          (fold_busy),
    .cur_element        (cur_element),
    .elements_done      (elements_done),
    .element_cycles_max (element_cycles_max),
    .cal_done           (cal_done),
    .fold_done          (fold_done),
    .elem_done          (elem_done),
    .no_signal          (no_signal),
    .firing_restart     (firing_restart),
    .law_overflow       (law_overflow),
    .bist_owns          (bist_owns),
    .host_idle          (host_idle),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_index         (host_index),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .mem_rdata          (mem_rdata)
  );

  mem_access u_mem (
    .gclk          (gclk),
    .scan_mode     (scan_mode),
    .bank_sel      (bank_sel),
    .cap_req       (cap_req),
    .cap_we        (cap_we),
    .cap_addr      (cap_addr),
    .cap_wdata     (cap_wdata),
    .cap_rdata     (cap_rdata),
    .feed_req      (feed_req),
    .feed_addr     (feed_addr),
    .act_rdata     (act_rdata),
    .ref_req       (ref_req),
    .ref_addr      (ref_addr),
    .ref_rdata     (ref_rdata),
    .cor_we        (cor_we),
    .cor_waddr     (cor_waddr),
    .cor_wdata     (cor_wdata),
    .fold_cor_req  (fold_cor_req),
    .fold_cor_addr (fold_cor_addr),
    .cor_rdata     (cor_rdata),
    .fold_law_req  (fold_law_req),
    .fold_law_sel  (fold_law_sel),
    .fold_law_addr (fold_law_addr),
    .law_rdata     (law_rdata),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_index    (host_index),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .mem_rdata     (mem_rdata)
  );

  mbist_ctrl u_mbist (
    .clk        (gclk[0]),
    .rst_n      (rst_clk_n),
    .start      (bist_start),
    .background (bist_background),
    .cal_busy   (cal_busy),
    .fold_busy  (fold_busy),
    .host_idle  (host_idle),
    .mem_rdata  (mem_rdata),
    .bist_owns  (bist_owns),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .status     (bist_status)
  );

  fb_pipe u_fb (
    .clk_s1    (gclk[1]),
    .clk_s2    (gclk[2]),
    .in_valid  (fb_in_valid),
    .in_code   (fb_in_code),
    .s1_valid  (s1_valid),
    .s1_code   (s1_code),
    .out_valid (fb_out_valid),
    .out_code  (fb_out_code)
  );

  cal_engine u_cal (
    .gclk               (gclk),
    .rst_n              (rst_clk_n),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .s1_valid           (s1_valid),
    .s1_code            (s1_code),
    .seq_valid          (seq_valid),
    .seq_data           (seq_data),
    .seq_ready          (seq_ready),
    .seq_burst          (seq_burst),
    .cal_start          (cal_start),
    .fold_start         (fold_start),
    .avg_log2           (avg_log2),
    .first_element      (first_element),
    .last_element       (last_element),
    .window_delay       (window_delay),
    .law_mask           (law_mask),
    .carrier_period     (carrier_period),
    .cal_busy           (cal_busy),
    .fold_busy          (fold_busy),
    .cur_element        (cur_element),
    .elements_done      (elements_done),
    .element_cycles_max (element_cycles_max),
    .cal_done           (cal_done),
    .fold_done          (fold_done),
    .law_overflow       (law_overflow),
    .firing_restart     (firing_restart),
    .elem_start         (elem_start),
    .elem_id            (elem_id),
    .elem_arrival_sum   (elem_arrival_sum),
    .bank_sel           (bank_sel),
    .corr_busy          (corr_busy),
    .elem_done          (elem_done),
    .cap_req            (cap_req),
    .cap_we             (cap_we),
    .cap_addr           (cap_addr),
    .cap_wdata          (cap_wdata),
    .cap_rdata          (cap_rdata),
    .fold_cor_req       (fold_cor_req),
    .fold_cor_addr      (fold_cor_addr),
    .cor_rdata          (cor_rdata),
    .fold_law_req       (fold_law_req),
    .fold_law_sel       (fold_law_sel),
    .fold_law_addr      (fold_law_addr),
    .law_rdata          (law_rdata)
  );

  corr_engine #(
    .LANES (LANES)
  ) u_corr (
    .gclk             (gclk),
    .rst_n            (rst_clk_n),
    .elem_start       (elem_start),
    .elem_id          (elem_id),
    .elem_arrival_sum (elem_arrival_sum),
    .bank_sel         (bank_sel),
    .corr_busy        (corr_busy),
    .elem_done        (elem_done),
    .no_signal        (no_signal),
    .ref_select       (ref_select),
    .avg_log2         (avg_log2),
    .channel_mask     (channel_mask),
    .common_delay     (common_delay),
    .ref_amplitude    (ref_amplitude),
    .carrier_period   (carrier_period),
    .sample_scale     (sample_scale),
    .half_pitch       (half_pitch),
    .rx_pos_x         (rx_pos_x),
    .rx_pos_y         (rx_pos_y),
    .rx_pos_z         (rx_pos_z),
    .feed_req         (feed_req),
    .feed_addr        (feed_addr),
    .act_rdata        (act_rdata),
    .ref_req          (ref_req),
    .ref_addr         (ref_addr),
    .ref_rdata        (ref_rdata),
    .cor_we           (cor_we),
    .cor_waddr        (cor_waddr),
    .cor_wdata        (cor_wdata)
  );

endmodule
