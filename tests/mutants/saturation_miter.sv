module saturation_miter (
  input logic signed [19:0] difference_re_0,
  input logic signed [19:0] difference_re_1,
  input logic signed [19:0] difference_im_0,
  input logic signed [19:0] difference_im_1
);

  logic signed [19:0] difference_re [2];
  logic signed [19:0] difference_im [2];
  logic signed [15:0] re_ref [2];
  logic signed [15:0] im_ref [2];
  logic signed [15:0] re_mut [2];
  logic signed [15:0] im_mut [2];

  assign difference_re = '{difference_re_0, difference_re_1};
  assign difference_im = '{difference_im_0, difference_im_1};

  saturation_ref u_ref (.difference_re, .difference_im, .result_re(re_ref), .result_im(im_ref));
  saturation_mut u_mut (.difference_re, .difference_im, .result_re(re_mut), .result_im(im_mut));

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      assert (re_ref[a] == re_mut[a]);
      assert (im_ref[a] == im_mut[a]);
    end
  end

endmodule
