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

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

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

  // REAL PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] real_real;  // a.re * b.re
  logic signed [PRODUCT_WIDTH-1:0] imag_imag;  // a.im * b.im
  logic signed [PRODUCT_WIDTH-1:0] real_imag;  // a.re * b.im
  logic signed [PRODUCT_WIDTH-1:0] imag_real;  // a.im * b.re

  always_ff @(posedge product_clk) begin
    real_real <= a_re * b_re;
    imag_imag <= a_im * b_im;
    real_imag <= a_re * b_im;
    imag_real <= a_im * b_re;
  end

  // SUMS AND ROUNDING
  // The subtracted product is inverted with a carry in, so that one adder serves both modes.
  localparam logic signed [SUM_WIDTH-1:0] HALF_LSB = SUM_WIDTH'(2**14);

  logic                        subtract_imag;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] rounded_re;
  logic signed [SUM_WIDTH-1:0] rounded_im;

  assign subtract_imag = ~conjugate;

  always_comb begin
    sum_re = SUM_WIDTH'(real_real) + (SUM_WIDTH'(imag_imag) ^ {SUM_WIDTH{subtract_imag}})
           + SUM_WIDTH'(subtract_imag) + HALF_LSB;
    sum_im = SUM_WIDTH'(imag_real) + (SUM_WIDTH'(real_imag) ^ {SUM_WIDTH{conjugate}})
           + SUM_WIDTH'(conjugate) + HALF_LSB;
    rounded_re = sum_re >>> 15;
    rounded_im = sum_im >>> 15;
  end

  always_ff @(posedge result_clk) begin
    out_re <= OUT_WIDTH'(rounded_re);
    out_im <= OUT_WIDTH'(rounded_im);
  end

endmodule
