// Unit testbench of the correlation lane against the reference model's vectors.
module prach_lane_tb;

  localparam int VECTORS = 8;
  localparam int POINTS = 256;
  localparam int LATENCY = 274;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic               rst;
  logic               scan_en;
  logic               advance;
  logic               in_valid;
  logic signed [15:0] in_r_re;
  logic signed [15:0] in_r_im;
  logic signed [15:0] in_c_re;
  logic signed [15:0] in_c_im;
  logic               out_valid;
  logic [7:0]         out_bin;
  logic [31:0]        out_power;
  logic               busy;

  prach_lane dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .in_valid (in_valid),
    .in_r_re  (in_r_re),
    .in_r_im  (in_r_im),
    .in_c_re  (in_c_re),
    .in_c_im  (in_c_im),
    .out_valid(out_valid),
    .out_bin  (out_bin),
    .out_power(out_power),
    .busy     (busy)
  );

  // VECTORS
  logic [63:0] stimulus [VECTORS * POINTS];
  logic [31:0] power [VECTORS * POINTS];
  logic [63:0] transform [VECTORS * POINTS];

  string folder;

  initial begin
    logic [63:0] wide [POINTS];
    logic [31:0] narrow [POINTS];
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/unit/vectors";
    end
    for (int v = 0; v < VECTORS; v++) begin
      $readmemh($sformatf("%s/lane_%0d.in.hex", folder, v), wide);
      for (int n = 0; n < POINTS; n++) stimulus[v * POINTS + n] = wide[n];
      $readmemh($sformatf("%s/lane_%0d.ifft.hex", folder, v), wide);
      for (int n = 0; n < POINTS; n++) transform[v * POINTS + n] = wide[n];
      $readmemh($sformatf("%s/lane_%0d.out.hex", folder, v), narrow);
      for (int n = 0; n < POINTS; n++) power[v * POINTS + n] = narrow[n];
    end
  end

  // UPSTREAM REGISTER
  // Inputs change just after the rising edge, as they would from the sequencer's registers.
  logic        next_rst;
  logic        next_advance;
  logic        next_valid;
  logic [63:0] next_data;

  always @(posedge clk) begin
    rst <= next_rst;
    advance <= next_advance;
    in_valid <= next_valid;
    {in_c_im, in_c_re, in_r_im, in_r_re} <= next_data;
  end

  // EXPECTED OUTPUTS
  int expected [$];   // vector * POINTS + bin, in output order
  int checked;
  int errors;
  int step;           // advance steps since the start
  int first_in_step;
  int first_out_step;
  logic [33:0] bin_history [2];

  // The power leaves two steps after its bin, so the bin value is kept that long.
  always @(posedge dut.lane_clk) begin
    bin_history[1] <= bin_history[0];
    bin_history[0] <= {dut.bin_im, dut.bin_re};
  end

  always @(posedge clk) begin
    if (!rst && advance) begin
      step <= step + 1;
    end
  end

  // Outputs are checked in the middle of their step.
  always @(negedge clk) begin
    if (!rst && $isunknown({busy, out_valid})) begin
      $error("busy or out_valid unknown out of reset");
      errors++;
    end
    if (out_valid && !advance) begin
      $error("output on a step without advance");
      errors++;
    end
    if (!rst && advance && in_valid && first_in_step < 0) begin
      first_in_step = step;
    end
    if (out_valid && !rst) begin
      if (first_out_step < 0) begin
        first_out_step = step;
      end
      if (expected.size() == 0) begin
        $error("output with nothing expected: bin %0d", out_bin);
        errors++;
      end else begin
        int index;
        logic [33:0] bin_value;
        index = expected.pop_front();
        bin_value = {transform[index][48:32], transform[index][16:0]};
        if (out_bin != 8'(index % POINTS)
            || out_power != power[index]
            || bin_history[1] != bin_value) begin
          if (errors < 10) begin
            $error("vector %0d bin %0d: got bin %0d power %08x value %09x, expected %08x %09x",
                   index / POINTS, index % POINTS, out_bin, out_power, bin_history[1],
                   power[index], bin_value);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // Contract of the sequencer: no input while the lane drains a finished burst.
  int gap;

  always @(negedge clk) begin
    if (!rst && advance && in_valid && busy && gap != 0) begin
      $error("input resumed inside a drain");
      errors++;
    end
    if (rst || (advance && in_valid)) begin
      gap = 0;
    end else if (advance) begin
      gap++;
    end
  end

  // STIMULUS
  // Every task starts just after a falling edge, sets the inputs of the next step and waits
  // for the next falling edge.
  int stall_percent;
  int pushed;
  int discarded;

  function automatic logic stall();
    return 32'($urandom_range(99)) < stall_percent;
  endfunction

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  // Stall steps carry noise on every input, which the lane must ignore.
  task automatic send_transform(input int vector);
    int n;
    n = 0;
    while (n < POINTS) begin
      if (stall()) begin
        next_advance = 1'b0;
        next_valid = 1'($urandom);
        next_data = noise();
      end else begin
        next_advance = 1'b1;
        next_valid = 1'b1;
        next_data = stimulus[vector * POINTS + n];
        expected.push_back(vector * POINTS + n);
        pushed++;
        n++;
      end
      @(negedge clk);
    end
  endtask

  task automatic send_burst(input int vectors [$]);
    foreach (vectors[i]) send_transform(vectors[i]);
  endtask

  task automatic idle(input int cycles, input logic moving);
    repeat (cycles) begin
      next_advance = moving;
      next_valid = 1'b0;
      next_data = noise();
      @(negedge clk);
    end
  endtask

  // Advance without inputs until the lane is empty. With chase set, stop in the step of the
  // last output instead, so that the next burst starts on the first step after busy falls.
  task automatic drain(input logic chase);
    int cycles;
    cycles = 0;
    forever begin
      if (chase && advance && out_valid && expected.size() == 1) break;
      if (!busy && expected.size() == 0) break;
      if (cycles == 4 * LATENCY) begin
        $error("lane still busy with %0d outputs missing", expected.size());
        errors++;
        discarded += expected.size();
        expected.delete();
        break;
      end
      next_advance = !stall();
      next_valid = 1'b0;
      next_data = noise();
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic reset_lane(input int cycles);
    next_rst = 1'b1;
    repeat (cycles) begin
      next_advance = 1'($urandom);
      next_valid = 1'($urandom);
      next_data = noise();
      @(negedge clk);
    end
    next_rst = 1'b0;
    idle(1, 1'b0);
    discarded += expected.size();
    expected.delete();
  endtask

  initial begin
    int latency;
    scan_en = 1'b0;
    next_rst = 1'b1;
    next_advance = 1'b0;
    next_valid = 1'b0;
    next_data = '0;
    step = 0;
    checked = 0;
    errors = 0;
    gap = 0;
    pushed = 0;
    discarded = 0;
    first_in_step = -1;
    first_out_step = -1;
    stall_percent = 0;
    @(negedge clk);
    reset_lane(4);

    // Unstalled transform for the latency
    send_burst('{4});
    drain(1'b0);
    latency = first_out_step - first_in_step;
    $display("lane latency %0d steps", latency);
    if (latency != LATENCY) begin
      $error("latency %0d, expected %0d", latency, LATENCY);
      errors++;
    end

    // All vectors back to back with stalls
    stall_percent = 25;
    send_burst('{0, 1, 2, 3, 4, 5, 6, 7});
    drain(1'b0);

    // Idle, then bursts on the first step after each drain
    idle(5, 1'b0);
    idle(7, 1'b1);
    stall_percent = 0;
    send_burst('{7, 3});
    drain(1'b1);
    stall_percent = 30;
    send_burst('{1});
    drain(1'b1);
    send_burst('{6});
    drain(1'b0);

    // Reset in mid-burst, then a clean burst
    stall_percent = 10;
    send_burst('{2});
    idle(100, 1'b1);
    reset_lane(2);
    send_burst('{5, 6, 0});
    drain(1'b0);

    idle(4, 1'b0);
    if (checked + discarded != pushed) begin
      $error("%0d bins sent, %0d checked, %0d discarded by reset", pushed, checked, discarded);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL prach_lane: %0d errors in %0d bins", errors, checked);
    end
    $display("PASS prach_lane: %0d bins bit-exact, %0d more cut off by a reset", checked, discarded);
    $finish;
  end

endmodule
