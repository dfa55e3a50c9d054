// Correlation lane
module corr_lane (
  input             clk,
  input             rst_n,
  input             first_in,
  input             last_in,
  input             load_in,
  input             capture_in,
  input             chain_in,
  input             shift_in,
  input      [31:0] reference_in,
  input      [31:0] tap_in,
  input      [31:0] shadow_in,
  input      [47:0] result_in,
  output     [31:0] tap_out,
  output     [31:0] shadow_out,
  output     [47:0] result_out
);

  reg               first_q;
  reg               last_q;
  reg               load_q;
  reg               capture_q;
  reg               chain_q;
  reg               shift_q;
  reg               first_product;
  reg               last_product;
  reg               first_sum;
  reg               last_sum;

  reg        [31:0] tap;
  reg        [31:0] shadow;
  reg        [31:0] reference;
  reg signed [31:0] product_ii;
  reg signed [31:0] product_qq;
  reg signed [31:0] product_qi;
  reg signed [31:0] product_iq;
  reg signed [32:0] sum_re;
  reg signed [32:0] sum_im;
  reg signed [39:0] accumulator_re;
  reg signed [39:0] accumulator_im;
  reg        [23:0] result_re;
  reg        [23:0] result_im;

  wire signed [15:0] x_i = tap[15:0];
  wire signed [15:0] x_q = tap[31:16];
  wire signed [15:0] r_i = reference[15:0];
  wire signed [15:0] r_q = reference[31:16];

  wire signed [39:0] base_re = first_sum ? 40'sd0 : accumulator_re;
  wire signed [39:0] base_im = first_sum ? 40'sd0 : accumulator_im;
  wire signed [39:0] total_re = base_re + {{7{sum_re[32]}}, sum_re};
  wire signed [39:0] total_im = base_im + {{7{sum_im[32]}}, sum_im};

  assign tap_out = tap;
  assign shadow_out = shadow;
  assign result_out = {result_im, result_re};

  // Register broadcast controls
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
      load_q <= 1'b0;
      capture_q <= 1'b0;
      chain_q <= 1'b0;
      shift_q <= 1'b0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      first_sum <= 1'b0;
      last_sum <= 1'b0;
    end else begin
      first_q <= first_in;
      last_q <= last_in;
      load_q <= load_in;
      capture_q <= capture_in;
      chain_q <= chain_in;
      shift_q <= shift_in;
      first_product <= first_q;
      last_product <= last_q;
      first_sum <= first_product;
      last_sum <= last_product;
    end
  end

  // Shift tap line, reload at pass boundary
  always @(posedge clk) begin
    if (load_q)
      tap <= shadow;
    else
      tap <= tap_in;
  end

  // Keep next pass start
  always @(posedge clk) begin
    if (capture_q)
      shadow <= tap;
    else if (chain_q)
      shadow <= shadow_in;
  end

  // Register reference
  always @(posedge clk) begin
    reference <= reference_in;
  end

  // Multiply
  always @(posedge clk) begin
    product_ii <= x_i * r_i;
    product_qq <= x_q * r_q;
    product_qi <= x_q * r_i;
    product_iq <= x_i * r_q;
  end

  // Add product pairs
  always @(posedge clk) begin
    sum_re <= {product_ii[31], product_ii} + {product_qq[31], product_qq};
    sum_im <= {product_qi[31], product_qi} - {product_iq[31], product_iq};
  end

  // Accumulate
  always @(posedge clk) begin
    accumulator_re <= total_re;
    accumulator_im <= total_im;
  end

  // Hold pass result, then shift east
  // Only the bits that the peak search reads are kept, because it drops the low 16 bits of each sum.
  always @(posedge clk) begin
    if (last_sum) begin
      result_re <= total_re[39:16];
      result_im <= total_im[39:16];
    end else if (shift_q) begin
      result_re <= result_in[23:0];
      result_im <= result_in[47:24];
    end
  end

endmodule
