// Two-stage complex multiplier whose four real products are summed and rounded once.
module prach_cmul #(
  parameter int DATA_WIDTH = 17,
  parameter int COEFFICIENT_WIDTH = 17,
  parameter int PRODUCT_WIDTH = 17
) (
  input  logic                                clk,
  input  logic signed [DATA_WIDTH-1:0]        a_re,
  input  logic signed [DATA_WIDTH-1:0]        a_im,
  input  logic signed [COEFFICIENT_WIDTH-1:0] b_re,
  input  logic signed [COEFFICIENT_WIDTH-1:0] b_im,
  output logic signed [PRODUCT_WIDTH-1:0]     product_re,
  output logic signed [PRODUCT_WIDTH-1:0]     product_im
);

  // The coefficient is split into a signed high part and an unsigned low byte, so that the
  // first stage holds two narrow partial sums per component instead of a full product.
  localparam int HIGH_BITS = COEFFICIENT_WIDTH - 8;
  localparam int LOW_SUM_WIDTH = DATA_WIDTH + 9;
  localparam int HIGH_SUM_WIDTH = DATA_WIDTH + COEFFICIENT_WIDTH - 7;
  localparam int TOTAL_WIDTH = HIGH_SUM_WIDTH + 8;

  // COEFFICIENT HALVES
  logic signed [HIGH_BITS-1:0] b_re_high;
  logic signed [HIGH_BITS-1:0] b_im_high;
  logic signed [8:0]           b_re_low;
  logic signed [8:0]           b_im_low;

  assign b_re_high = b_re[COEFFICIENT_WIDTH-1:8];
  assign b_im_high = b_im[COEFFICIENT_WIDTH-1:8];
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_low = {1'b0, b_im[7:0]};

  // PARTIAL SUMS
  logic signed [LOW_SUM_WIDTH-1:0]  low_re;
  logic signed [LOW_SUM_WIDTH-1:0]  low_im;
  logic signed [HIGH_SUM_WIDTH-1:0] high_re;
  logic signed [HIGH_SUM_WIDTH-1:0] high_im;

  always_ff @(posedge clk) begin
    low_re <= a_re * b_re_low - a_im * b_im_low;
    low_im <= a_re * b_im_low + a_im * b_re_low;
    high_re <= a_re * b_re_high - a_im * b_im_high;
    high_im <= a_re * b_im_high + a_im * b_re_high;
  end

  // ROUNDED SUM
  logic signed [TOTAL_WIDTH-1:0] total_re;
  logic signed [TOTAL_WIDTH-1:0] total_im;

  assign total_re = (TOTAL_WIDTH'(high_re) <<< 8) + TOTAL_WIDTH'(low_re) + TOTAL_WIDTH'(2 ** 14);
  assign total_im = (TOTAL_WIDTH'(high_im) <<< 8) + TOTAL_WIDTH'(low_im) + TOTAL_WIDTH'(2 ** 14);

  always_ff @(posedge clk) begin
    product_re <= total_re[15 +: PRODUCT_WIDTH];
    product_im <= total_im[15 +: PRODUCT_WIDTH];
  end

endmodule
