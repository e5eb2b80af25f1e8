// Two-stage complex multiplier of the canceller, plain or with the second operand conjugated.
module prach_cancel_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 17,
  parameter int OUT_WIDTH = 19
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        in_valid,   // operands hold a real pair this cycle
  input  logic                        conjugate,  // 1: a * conj(b), a cycle after the operands
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic signed [B_WIDTH-1:0]   b_re,
  input  logic signed [B_WIDTH-1:0]   b_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // The second operand is split into a signed high part and an unsigned low byte, and the first
  // stage holds the eight short products. Only the low SUM_WIDTH bits of the exact sum reach the
  // output, so the high products are kept modulo 2^(SUM_WIDTH - 8).
  localparam int HIGH_BITS = B_WIDTH - 8;
  localparam int SUM_WIDTH = OUT_WIDTH + 15;
  localparam int LOW_WIDTH = A_WIDTH + 8;
  localparam int HIGH_WIDTH = SUM_WIDTH - 8;

  // STAGE CLOCKS
  logic product_valid;
  logic product_clk;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  prach_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (product_clk)
  );

  prach_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (result_clk)
  );

  // OPERAND HALVES
  logic signed [HIGH_BITS-1:0] b_re_high;
  logic signed [HIGH_BITS-1:0] b_im_high;
  logic signed [8:0]           b_re_low;
  logic signed [8:0]           b_im_low;

  assign b_re_high = b_re[B_WIDTH-1:8];
  assign b_im_high = b_im[B_WIDTH-1:8];
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};

  // PARTIAL PRODUCTS
  logic signed [HIGH_WIDTH-1:0] real_real_high;  // a.re * b.re
  logic signed [LOW_WIDTH-1:0]  real_real_low;
  logic signed [HIGH_WIDTH-1:0] imag_imag_high;  // a.im * b.im
  logic signed [LOW_WIDTH-1:0]  imag_imag_low;
  logic signed [HIGH_WIDTH-1:0] real_imag_high;  // a.re * b.im
  logic signed [LOW_WIDTH-1:0]  real_imag_low;
  logic signed [HIGH_WIDTH-1:0] imag_real_high;  // a.im * b.re
  logic signed [LOW_WIDTH-1:0]  imag_real_low;

  always_ff @(posedge product_clk) begin
    real_real_high <= a_re * b_re_high;
    real_real_low <= a_re * b_re_low;
    imag_imag_high <= a_im * b_im_high;
    imag_imag_low <= a_im * b_im_low;
    real_imag_high <= a_re * b_im_high;
    real_imag_low <= a_re * b_im_low;
    imag_real_high <= a_im * b_re_high;
    imag_real_low <= a_im * b_re_low;
  end

  // SUMS AND ROUNDING
  // The subtracted product is inverted part by part, and its two carries in join the rounding
  // constant, so that one adder serves both modes.
  localparam logic signed [SUM_WIDTH-1:0] HALF_LSB = SUM_WIDTH'(2**14);
  localparam logic signed [SUM_WIDTH-1:0] HALF_LSB_CARRIES = SUM_WIDTH'(2**14 + 2);

  logic                        subtract_imag;
  logic signed [SUM_WIDTH-1:0] subtract_re_mask;
  logic signed [SUM_WIDTH-1:0] subtract_im_mask;
  logic signed [SUM_WIDTH-1:0] round_re;
  logic signed [SUM_WIDTH-1:0] round_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign subtract_imag = ~conjugate;
  assign subtract_re_mask = {SUM_WIDTH{subtract_imag}};
  assign subtract_im_mask = {SUM_WIDTH{conjugate}};
  assign round_re = subtract_imag ? HALF_LSB_CARRIES : HALF_LSB;
  assign round_im = conjugate ? HALF_LSB_CARRIES : HALF_LSB;

  always_comb begin
    sum_re = (SUM_WIDTH'(real_real_high) <<< 8) + SUM_WIDTH'(real_real_low)
           + ((SUM_WIDTH'(imag_imag_high) <<< 8) ^ subtract_re_mask)
           + (SUM_WIDTH'(imag_imag_low) ^ subtract_re_mask) + round_re;
    sum_im = (SUM_WIDTH'(imag_real_high) <<< 8) + SUM_WIDTH'(imag_real_low)
           + ((SUM_WIDTH'(real_imag_high) <<< 8) ^ subtract_im_mask)
           + (SUM_WIDTH'(real_imag_low) ^ subtract_im_mask) + round_im;
  end

  always_ff @(posedge result_clk) begin
    out_re <= sum_re[15 +: OUT_WIDTH];
    out_im <= sum_im[15 +: OUT_WIDTH];
  end

endmodule
