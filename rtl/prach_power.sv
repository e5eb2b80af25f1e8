// Two-stage magnitude squared of one delay bin.
module prach_power (
  input  logic               clk,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic [31:0]        power
);

  // OPERAND HALVES
  logic signed [8:0] re_high;
  logic signed [8:0] im_high;
  logic signed [8:0] re_low;
  logic signed [8:0] im_low;

  assign re_high = in_re[16:8];
  assign im_high = in_im[16:8];
  assign re_low = {1'b0, in_re[7:0]};
  assign im_low = {1'b0, in_im[7:0]};

  // PARTIAL SUMS
  logic signed [18:0] high;   // high parts squared, weight 2**16
  logic signed [17:0] middle; // high times low, weight 2**9
  logic signed [17:0] low;    // low bytes squared

  always_ff @(posedge clk) begin
    high <= re_high * re_high + im_high * im_high;
    middle <= re_high * re_low + im_high * im_low;
    low <= re_low * re_low + im_low * im_low;
  end

  // FULL SUM
  logic signed [35:0] total;

  assign total = (36'(high) <<< 16) + (36'(middle) <<< 9) + 36'(low);

  always_ff @(posedge clk) begin
    power <= total[31:0];
  end

endmodule
