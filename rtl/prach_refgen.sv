// Reference generator: root spectra for the lane, root spectra and delay ramps for the canceller.
module prach_refgen (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               lane_req,
  input  logic [7:0]         lane_root,
  input  logic [7:0]         lane_k,
  output logic signed [15:0] lane_c_re,
  output logic signed [15:0] lane_c_im,
  input  logic               user_req   [2],
  input  logic [7:0]         user_root  [2],
  input  logic [7:0]         user_k     [2],
  input  logic [7:0]         user_delay [2],
  output logic signed [15:0] user_x_re  [2],
  output logic signed [15:0] user_x_im  [2],
  output logic signed [15:0] user_w_re  [2],
  output logic signed [15:0] user_w_im  [2]
);

  localparam int SUBCARRIERS = 139;
  localparam int HALF = 70;           // inverse of 2 modulo 139
  localparam int MINUS_HALF = 69;     // -70 modulo 139

  // LANE CHANNEL
  // Subcarriers 139 to 255 only clear the output, and leave the index pipeline still.
  logic       lane_clk;
  logic [3:1] lane_pending;           // request in flight, by stage
  logic [3:1] lane_inside;            // request for a subcarrier below 139, by stage
  logic       lane_k_inside;
  logic [7:0] lane_index;
  logic signed [15:0] lane_phasor_re;
  logic signed [15:0] lane_phasor_im;

  prach_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_req | (|lane_pending)),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (lane_clk)
  );

  assign lane_k_inside = lane_k < 8'(SUBCARRIERS);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      lane_pending <= '0;
      lane_inside <= '0;
    end else begin
      lane_pending <= {lane_pending[2:1], lane_req};
      lane_inside <= {lane_inside[2:1], lane_req & lane_k_inside};
    end
  end

  prach_root_index #(
    .SCALE(HALF)
  ) u_lane_index (
    .clk  (lane_clk),
    .load ({lane_inside[2:1], lane_req & lane_k_inside}),
    .root (lane_root),
    .k    (lane_k),
    .index(lane_index)
  );

  prach_rom_phasor u_lane_phasor (
    .index(lane_index),
    .re   (lane_phasor_re),
    .im   (lane_phasor_im)
  );

  always_ff @(posedge lane_clk) begin
    if (lane_pending[3]) begin
      if (lane_inside[3]) begin
        lane_c_re <= lane_phasor_re;
        lane_c_im <= lane_phasor_im;
      end else begin
        lane_c_re <= '0;
        lane_c_im <= '0;
      end
    end
  end

  // CANCELLER CHANNELS
  // The conjugates come from mirrored table entries, E(-m) and T(-m), so no negation is needed.
  for (genvar j = 0; j < 2; j++) begin : g_user
    logic       user_clk;
    logic [3:1] pending;
    logic [7:0] index;
    logic [7:0] k_1;
    logic [7:0] delay_1;
    logic [7:0] ramp_2;               // -k * d mod 256, by stage
    logic [7:0] ramp_3;
    logic signed [15:0] phasor_re;
    logic signed [15:0] phasor_im;
    logic signed [15:0] twiddle_re;
    logic signed [15:0] twiddle_im;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    prach_clock_gate u_gate (
      .clk        (clk),
      .enable     (user_req[j] | (|pending)),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (user_clk)
    );

    always_ff @(posedge user_clk) begin
      if (rst) begin
        pending <= '0;
      end else begin
        pending <= {pending[2:1], user_req[j]};
      end
    end

    prach_root_index #(
      .SCALE(MINUS_HALF)
    ) u_index (
      .clk  (user_clk),
      .load ({pending[2:1], user_req[j]}),
      .root (user_root[j]),
      .k    (user_k[j]),
      .index(index)
    );

    // The ramp phase is formed in the second stage, because k and d come from the canceller,
    // which is placed apart.
    always_ff @(posedge user_clk) begin
      if (user_req[j]) begin
        k_1 <= user_k[j];
        delay_1 <= user_delay[j];
      end
      if (pending[1]) begin
        ramp_2 <= -(k_1 * delay_1);
      end
      if (pending[2]) begin
        ramp_3 <= ramp_2;
      end
    end

    prach_rom_phasor u_phasor (
      .index(index),
      .re   (phasor_re),
      .im   (phasor_im)
    );

    prach_rom_twiddle u_twiddle (
      .index(ramp_3),
      .re   (twiddle_re),
      .im   (twiddle_im)
    );

    always_ff @(posedge user_clk) begin
      if (pending[3]) begin
        x_re <= phasor_re;
        x_im <= phasor_im;
        w_re <= twiddle_re;
        w_im <= twiddle_im;
      end
    end

    assign user_x_re[j] = x_re;
    assign user_x_im[j] = x_im;
    assign user_w_re[j] = w_re;
    assign user_w_im[j] = w_im;
  end

endmodule
