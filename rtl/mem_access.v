// Memory access and ownership muxing
module mem_access (
  input  [3:0]   gclk,
  input          scan_mode,
  input          bank_sel,
  input          cap_req,
  input          cap_we,
  input  [7:0]   cap_addr,
  input  [255:0] cap_wdata,
  output [255:0] cap_rdata,
  input  [7:0]   feed_req,
  input  [63:0]  feed_addr,
  output [255:0] act_rdata,
  input          ref_req,
  input  [7:0]   ref_addr,
  output [31:0]  ref_rdata,
  input          cor_we,
  input  [7:0]   cor_waddr,
  input  [31:0]  cor_wdata,
  input          fold_cor_req,
  input  [7:0]   fold_cor_addr,
  output [31:0]  cor_rdata,
  input          fold_law_req,
  input  [1:0]   fold_law_sel,
  input  [7:0]   fold_law_addr,
  output [127:0] law_rdata,
  input          host_req,
  input          host_write,
  input  [4:0]   host_index,
  input  [7:0]   host_addr,
  input  [31:0]  host_wdata,
  input          bist_en,
  input          bist_men,
  input          bist_wen,
  input          bist_ren,
  input  [7:0]   bist_addr,
  input  [31:0]  bist_din,
  output [703:0] mem_rdata
);

  // Map memories to group clocks. A bank shares the group of its channel's capture slice.
  localparam [15:0] CHANNEL_GROUP   = {2'd2, 2'd0, 2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};
  localparam        REFERENCE_GROUP = 1;
  localparam        TABLE_GROUP     = 3;

  localparam [4:0] REFERENCE  = 5'd16;
  localparam [4:0] CORRECTION = 5'd17;
  localparam [4:0] LAW_BASE   = 5'd18;

  localparam [31:0] ALL_BITS = 32'hFFFF_FFFF;

  // Connect the capture banks
  // Bank sets swap only between elements, when neither the capture nor the feed has a read in flight.
  genvar m;
  generate
    for (m = 0; m < 16; m = m + 1) begin : u_bank
      localparam CHANNEL = m / 2;
      localparam [4:0] INDEX = m;
      localparam GROUP = CHANNEL_GROUP[2*CHANNEL +: 2];

      wire       fill;
      wire       engine_req;
      wire       host_hit;
      wire [7:0] engine_addr;
      wire       write;

      assign fill        = bank_sel != INDEX[0];
      assign engine_req  = fill ? cap_req : feed_req[CHANNEL];
      assign engine_addr = fill ? cap_addr : feed_addr[8*CHANNEL +: 8];
      assign host_hit    = host_req && host_index == INDEX;
      assign write       = fill && cap_req && cap_we;

      sram_256x32 u_ram (
        .clk       (gclk[GROUP]),
        .men       (engine_req || host_hit),
        .wen       (write),
        .ren       (!write),
        .addr      (engine_req ? engine_addr : host_addr),
        .din       (cap_wdata[32*CHANNEL +: 32]),
        .bm        (ALL_BITS),
        .dout_q    (mem_rdata[32*m +: 32]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (ALL_BITS),
        .scan_mode (scan_mode)
      );
    end
  endgenerate

  // Select bank data by set
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : channel
      wire [31:0] set0;
      wire [31:0] set1;

      assign set0 = mem_rdata[64*c +: 32];
      assign set1 = mem_rdata[64*c + 32 +: 32];

      assign act_rdata[32*c +: 32] = bank_sel ? set1 : set0;
      assign cap_rdata[32*c +: 32] = bank_sel ? set0 : set1;
    end
  endgenerate

  // Connect the reference
  wire ref_host_hit;
  wire ref_write;

  assign ref_host_hit = host_req && host_index == REFERENCE;
  assign ref_write    = !ref_req && ref_host_hit && host_write;

  sram_256x32 u_ref (
    .clk       (gclk[REFERENCE_GROUP]),
    .men       (ref_req || ref_host_hit),
    .wen       (ref_write),
    .ren       (!ref_write),
    .addr      (ref_req ? ref_addr : host_addr),
    .din       (host_wdata),
    .bm        (ALL_BITS),
    .dout_q    (mem_rdata[32*16 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (ALL_BITS),
    .scan_mode (scan_mode)
  );

  assign ref_rdata = mem_rdata[32*16 +: 32];

  // Connect the correction table
  wire       cor_host_hit;
  wire       cor_engine_req;
  wire       cor_write;
  wire [7:0] cor_engine_addr;

  assign cor_host_hit    = host_req && host_index == CORRECTION;
  assign cor_engine_req  = cor_we || fold_cor_req;
  assign cor_engine_addr = cor_we ? cor_waddr : fold_cor_addr;
  assign cor_write       = cor_we || (!fold_cor_req && cor_host_hit && host_write);

  sram_256x32 u_cor (
    .clk       (gclk[TABLE_GROUP]),
    .men       (cor_engine_req || cor_host_hit),
    .wen       (cor_write),
    .ren       (!cor_write),
    .addr      (cor_engine_req ? cor_engine_addr : host_addr),
    .din       (cor_we ? cor_wdata : host_wdata),
    .bm        (ALL_BITS),
    .dout_q    (mem_rdata[32*17 +: 32]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (ALL_BITS),
    .scan_mode (scan_mode)
  );

  assign cor_rdata = mem_rdata[32*17 +: 32];

  // Connect the focal-law tables
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : u_law
      localparam [1:0] LAW = l;
      localparam [4:0] INDEX = LAW_BASE + l;

      wire engine_req;
      wire host_hit;
      wire write;

      assign engine_req = fold_law_req && fold_law_sel == LAW;
      assign host_hit   = host_req && host_index == INDEX;
      assign write      = !engine_req && host_hit && host_write;

      sram_256x32 u_ram (
        .clk       (gclk[TABLE_GROUP]),
        .men       (engine_req || host_hit),
        .wen       (write),
        .ren       (!write),
        .addr      (engine_req ? fold_law_addr : host_addr),
        .din       (host_wdata),
        .bm        (ALL_BITS),
        .dout_q    (mem_rdata[32*(18+l) +: 32]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (ALL_BITS),
        .scan_mode (scan_mode)
      );

      assign law_rdata[32*l +: 32] = mem_rdata[32*(18+l) +: 32];
    end
  endgenerate

endmodule
