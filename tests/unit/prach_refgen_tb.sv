// Unit testbench of the reference generator against the model's root spectra and delay ramp.
module prach_refgen_tb;

  localparam int CYCLES = 30000;
  localparam int MAX_ROOTS = 32;
  localparam int RESET_CYCLE = 12000;         // reset in mid-traffic, four cycles long
  localparam int IDLE_FIRST = 20000;          // no requests for a while, outputs must hold
  localparam int IDLE_LAST = 20400;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE
  logic               lane_req = 1'b0;
  logic [7:0]         lane_root = 8'd1;
  logic [7:0]         lane_k = 8'd0;
  logic signed [15:0] lane_c_re;
  logic signed [15:0] lane_c_im;
  logic               user_req   [2];
  logic [7:0]         user_root  [2];
  logic [7:0]         user_k     [2];
  logic [7:0]         user_delay [2];
  logic signed [15:0] user_x_re  [2];
  logic signed [15:0] user_x_im  [2];
  logic signed [15:0] user_w_re  [2];
  logic signed [15:0] user_w_im  [2];

  prach_refgen u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .lane_req  (lane_req),
    .lane_root (lane_root),
    .lane_k    (lane_k),
    .lane_c_re (lane_c_re),
    .lane_c_im (lane_c_im),
    .user_req  (user_req),
    .user_root (user_root),
    .user_k    (user_k),
    .user_delay(user_delay),
    .user_x_re (user_x_re),
    .user_x_im (user_x_im),
    .user_w_re (user_w_re),
    .user_w_im (user_w_im)
  );

  // VECTORS
  string       folder;
  logic [7:0]  roots [MAX_ROOTS];
  logic [31:0] spectra [MAX_ROOTS*256];        // {im, re} of C_u(k), k = 0 to 255
  logic [31:0] ramp [256];                     // {im, re} of W(m)
  int          root_count;

  function automatic logic [31:0] spectrum(input logic [7:0] root, input logic [7:0] k);
    for (int index = 0; index < root_count; index++) begin
      if (roots[index] == root) begin
        return spectra[index * 256 + int'(k)];
      end
    end
    return 'x;
  endfunction

  function automatic logic [31:0] conjugate(input logic [31:0] value);
    return {16'(-signed'(value[31:16])), value[15:0]};
  endfunction

  // EXPECTED OUTPUTS
  // Requests travel through three stages, cleared by reset, and the output loads from the third.
  logic [2:0]  lane_pending = '0;
  logic [31:0] lane_value [3];
  logic [31:0] lane_expected;
  logic        lane_known = 1'b0;
  logic [2:0]  user_pending [2] = '{3'b000, 3'b000};
  logic [63:0] user_value [2][3];
  logic [63:0] user_expected [2];
  logic        user_known [2] = '{1'b0, 1'b0};
  int          checks = 0;
  int          errors = 0;

  always_ff @(posedge clk) begin
    lane_pending <= rst ? 3'b000 : {lane_pending[1:0], lane_req};
    lane_value[0] <= spectrum(lane_root, lane_k);
    lane_value[1] <= lane_value[0];
    lane_value[2] <= lane_value[1];
    if (lane_pending[2]) begin
      lane_expected <= lane_value[2];
      lane_known <= 1'b1;
    end
    for (int j = 0; j < 2; j++) begin
      user_pending[j] <= rst ? 3'b000 : {user_pending[j][1:0], user_req[j]};
      user_value[j][0] <= {ramp[8'(user_k[j] * user_delay[j])],
                           conjugate(spectrum(user_root[j], user_k[j]))};
      user_value[j][1] <= user_value[j][0];
      user_value[j][2] <= user_value[j][1];
      if (user_pending[j][2]) begin
        user_expected[j] <= user_value[j][2];
        user_known[j] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_known) begin
      checks++;
      if ({lane_c_im, lane_c_re} !== lane_expected) begin
        $error("lane %h, expected %h", {lane_c_im, lane_c_re}, lane_expected);
        errors++;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (user_known[j]) begin
        checks++;
        if ({user_w_im[j], user_w_re[j], user_x_im[j], user_x_re[j]} !== user_expected[j]) begin
          $error("user %0d %h, expected %h", j,
                 {user_w_im[j], user_w_re[j], user_x_im[j], user_x_re[j]}, user_expected[j]);
          errors++;
        end
      end
    end
  end

  // Each channel's clock runs only with a request in flight.
  always @(posedge u_dut.lane_clk) begin
    if (!rst && !lane_req && u_dut.lane_pending == '0) begin
      $error("lane clock runs while idle");
      errors++;
    end
  end

  always @(posedge u_dut.g_user[0].user_clk) begin
    if (!rst && !user_req[0] && u_dut.g_user[0].pending == '0) begin
      $error("user 0 clock runs while idle");
      errors++;
    end
  end

  always @(posedge u_dut.g_user[1].user_clk) begin
    if (!rst && !user_req[1] && u_dut.g_user[1].pending == '0) begin
      $error("user 1 clock runs while idle");
      errors++;
    end
  end

  // STIMULUS
  // Inputs change on falling edges, away from the sampling edge.
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/unit/vectors";
    end
    roots = '{default: 8'd0};
    $readmemh({folder, "/refgen.roots.hex"}, roots);
    $readmemh({folder, "/refgen.lane.hex"}, spectra);
    $readmemh({folder, "/refgen.ramp.hex"}, ramp);
    root_count = 0;
    while (root_count < MAX_ROOTS && roots[root_count] != 8'd0) begin
      root_count++;
    end

    user_req = '{1'b0, 1'b0};
    user_root = '{8'd1, 8'd1};
    user_k = '{8'd0, 8'd0};
    user_delay = '{8'd0, 8'd0};
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic idle;
      idle = cycle >= IDLE_FIRST && cycle < IDLE_LAST;
      rst = cycle >= RESET_CYCLE && cycle < RESET_CYCLE + 4;
      lane_req = !idle && $urandom_range(9) < 7;
      lane_root = roots[$urandom_range(root_count - 1)];
      lane_k = 8'($urandom_range(255));
      for (int j = 0; j < 2; j++) begin
        user_req[j] = !idle && $urandom_range(1) == 1;
        user_root[j] = roots[$urandom_range(root_count - 1)];
        user_k[j] = 8'($urandom_range(138));
        user_delay[j] = 8'($urandom_range(255));
      end
      @(negedge clk);
    end

    $display("refgen: %0d roots, %0d output checks", root_count, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
