// Correlation lane: conjugate multiply, 256-point inverse FFT and power of each delay bin.
module prach_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               in_valid,
  input  logic signed [15:0] in_r_re,
  input  logic signed [15:0] in_r_im,
  input  logic signed [15:0] in_c_re,
  input  logic signed [15:0] in_c_im,
  output logic               out_valid,
  output logic [7:0]         out_bin,
  output logic [31:0]        out_power,
  output logic               busy
);

  // PIPELINE OFFSETS
  // Steps from the lane input to each stage pair's input. Stage pair p holds its spans of
  // 4**p and 2 * 4**p steps, a register after each butterfly, and from pair 1 on the two
  // registers of its twiddle multiplier.
  localparam int STAGE_0_OFFSET = 3;
  localparam int STAGE_1_OFFSET = STAGE_0_OFFSET + 3 * 1 + 2;
  localparam int STAGE_2_OFFSET = STAGE_1_OFFSET + 2 + 3 * 4 + 2;
  localparam int STAGE_3_OFFSET = STAGE_2_OFFSET + 2 + 3 * 16 + 2;
  localparam int POWER_OFFSET = STAGE_3_OFFSET + 2 + 3 * 64 + 2;
  localparam int LATENCY = POWER_OFFSET + 2;

  localparam logic [8:0] LAST_STEP = 9'(LATENCY - 1);
  localparam logic [7:0] BIN_START = 8'(-LATENCY);

  // CLOCK GATES
  logic running;
  logic lane_clk;
  logic operand_clk;

  assign running = in_valid | busy;

  prach_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (advance & running),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (lane_clk)
  );

  prach_clock_gate u_operand_gate (
    .clk        (lane_clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (operand_clk)
  );

  // BURST TRACKING
  // Inputs arrive in unbroken runs, so the last input leaves LATENCY steps after it entered.
  // The lane clock only runs while something is inside, and every counter is set back to its
  // start value on the step that empties the lane.
  logic       finishing;
  logic       restart;
  logic [8:0] since_input;  // steps since the last input
  logic [8:0] since_start;  // steps since the first input, modulo 512
  logic       delivering;   // the power stage holds real bins

  assign finishing = busy & ~in_valid & (since_input == LAST_STEP);
  assign restart = rst | finishing;

  always_ff @(posedge lane_clk) begin
    if (in_valid) begin
      since_input <= 9'd0;
    end else begin
      since_input <= since_input + 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (restart) begin
      busy <= 1'b0;
      since_start <= 9'd0;
      delivering <= 1'b0;
      out_bin <= BIN_START;
    end else begin
      busy <= 1'b1;
      since_start <= since_start + 1'b1;
      out_bin <= out_bin + 1'b1;
      if (since_start == LAST_STEP) begin
        delivering <= 1'b1;
      end
    end
  end

  assign out_valid = advance & delivering;

  // CONJUGATE MULTIPLY
  logic signed [15:0] residual_re;
  logic signed [15:0] residual_im;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;
  logic signed [16:0] product_re;
  logic signed [16:0] product_im;

  always_ff @(posedge operand_clk) begin
    residual_re <= in_r_re;
    residual_im <= in_r_im;
    reference_re <= in_c_re;
    reference_im <= in_c_im;
  end

  prach_cmul #(
    .DATA_WIDTH       (16),
    .COEFFICIENT_WIDTH(16),
    .PRODUCT_WIDTH    (17)
  ) u_correlate (
    .clk       (lane_clk),
    .a_re      (residual_re),
    .a_im      (residual_im),
    .b_re      (reference_re),
    .b_im      (reference_im),
    .product_re(product_re),
    .product_im(product_im)
  );

  // INVERSE FFT
  logic signed [16:0] stage_1_re;
  logic signed [16:0] stage_1_im;
  logic signed [16:0] stage_2_re;
  logic signed [16:0] stage_2_im;
  logic signed [16:0] stage_3_re;
  logic signed [16:0] stage_3_im;
  logic signed [16:0] bin_re;
  logic signed [16:0] bin_im;

  prach_ifft_stage #(
    .STAGE       (0),
    .INPUT_OFFSET(STAGE_0_OFFSET)
  ) u_stage_0 (
    .clk    (lane_clk),
    .restart(restart),
    .in_re  (product_re),
    .in_im  (product_im),
    .out_re (stage_1_re),
    .out_im (stage_1_im)
  );

  prach_ifft_stage #(
    .STAGE       (1),
    .INPUT_OFFSET(STAGE_1_OFFSET)
  ) u_stage_1 (
    .clk    (lane_clk),
    .restart(restart),
    .in_re  (stage_1_re),
    .in_im  (stage_1_im),
    .out_re (stage_2_re),
    .out_im (stage_2_im)
  );

  prach_ifft_stage #(
    .STAGE       (2),
    .INPUT_OFFSET(STAGE_2_OFFSET)
  ) u_stage_2 (
    .clk    (lane_clk),
    .restart(restart),
    .in_re  (stage_2_re),
    .in_im  (stage_2_im),
    .out_re (stage_3_re),
    .out_im (stage_3_im)
  );

  prach_ifft_stage #(
    .STAGE       (3),
    .INPUT_OFFSET(STAGE_3_OFFSET)
  ) u_stage_3 (
    .clk    (lane_clk),
    .restart(restart),
    .in_re  (stage_3_re),
    .in_im  (stage_3_im),
    .out_re (bin_re),
    .out_im (bin_im)
  );

  // POWER
  prach_power u_power (
    .clk   (lane_clk),
    .in_re (bin_re),
    .in_im (bin_im),
    .power (out_power)
  );

endmodule
