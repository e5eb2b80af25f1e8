module cmul_miter (
  input logic               clk,
  input logic signed [16:0] a_re,
  input logic signed [16:0] a_im,
  input logic signed [16:0] b_re,
  input logic signed [16:0] b_im
);

  logic signed [16:0] re_ref, im_ref;
  logic signed [16:0] re_mut, im_mut;

  // Widths of the twiddle multiplier in the inverse FFT stages
  cmul_ref #(
    .DATA_WIDTH       (17),
    .COEFFICIENT_WIDTH(17),
    .PRODUCT_WIDTH    (17)
  ) u_ref (
    .clk, .a_re, .a_im, .b_re, .b_im,
    .product_re(re_ref),
    .product_im(im_ref)
  );

  cmul_mut #(
    .DATA_WIDTH       (17),
    .COEFFICIENT_WIDTH(17),
    .PRODUCT_WIDTH    (17)
  ) u_mut (
    .clk, .a_re, .a_im, .b_re, .b_im,
    .product_re(re_mut),
    .product_im(im_mut)
  );

  // The multiplier has no reset, so the products are compared once both stages hold the
  // same inputs.
  logic [1:0] filled = 2'd0;

  always_ff @(posedge clk) begin
    if (filled != 2'd2) filled <= filled + 2'd1;
  end

  always_comb begin
    if (filled == 2'd2) begin
      assert (re_ref == re_mut);
      assert (im_ref == im_mut);
    end
  end

endmodule
