// Radix-2 butterfly with halving and a shift-register delay line, in single-path delay feedback.
module prach_butterfly #(
  parameter int SPAN = 1
) (
  input  logic               clk,
  input  logic               second_half,  // the input is the lower element of its pair
  input  logic               rotate,       // the input is turned by +j first, second half only
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // DELAY LINE
  // The kit's flops have an inverting output only, so every second word of the line is held
  // inverted. The line then needs no inverter between words.
  localparam logic [16:0] HEAD_INVERTED = (SPAN % 2 == 0) ? '1 : '0;

  logic [16:0]        line_re [SPAN];
  logic [16:0]        line_im [SPAN];
  logic signed [16:0] line_in_re;
  logic signed [16:0] line_in_im;
  logic signed [16:0] upper_re;
  logic signed [16:0] upper_im;

  always_ff @(posedge clk) begin
    line_re[0] <= line_in_re;
    line_im[0] <= line_in_im;
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= ~line_re[i-1];
      line_im[i] <= ~line_im[i-1];
    end
  end

  assign upper_re = line_re[SPAN-1] ^ HEAD_INVERTED;
  assign upper_im = line_im[SPAN-1] ^ HEAD_INVERTED;

  // PLUS J TURN
  // Turning the input by +j swaps its parts and negates the new real part, so the real sum
  // and the real difference trade places instead of a negation on the input.
  logic signed [16:0] lower_re;
  logic signed [16:0] lower_im;

  assign lower_re = rotate ? in_im : in_re;
  assign lower_im = rotate ? in_re : in_im;

  // SUM AND DIFFERENCE WITH HALVING
  logic signed [17:0] plus_re;
  logic signed [17:0] minus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign plus_re = upper_re + lower_re + 18'sd1;
  assign minus_re = upper_re - lower_re + 18'sd1;
  assign plus_im = upper_im + lower_im + 18'sd1;
  assign minus_im = upper_im - lower_im + 18'sd1;

  assign sum_re = rotate ? minus_re[17:1] : plus_re[17:1];
  assign difference_re = rotate ? plus_re[17:1] : minus_re[17:1];
  assign sum_im = plus_im[17:1];
  assign difference_im = minus_im[17:1];

  // ROUTING
  // The upper element waits in the line. On the lower element the sum leaves at once and the
  // difference takes its place in the line, to leave one span later.
  assign line_in_re = second_half ? difference_re : in_re;
  assign line_in_im = second_half ? difference_im : in_im;

  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re : upper_re;
    out_im <= second_half ? sum_im : upper_im;
  end

endmodule
