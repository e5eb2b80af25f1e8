// Four-state run from an unknown start: no control output may be unknown once reset ends.
module prach_fourstate_tb;

  localparam realtime PERIOD = 1ns;
  localparam int RESET_CYCLES = 4;               // the specification's minimum
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prach_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // CONFIGURATION PACKET
  // One root (1), Ncs 13, pass limit 0, threshold scale 8.0 and no power floor.
  logic [63:0] packet [2];
  assign packet[0] = {14'd0, 2'd0, 1'b0, 7'd13, 32'h0101_0101, 5'd0, 3'd1};   // pass limit, Ncs, roots, root count
  assign packet[1] = {16'd0, 32'd0, 16'h0800};                               // power floor, threshold scale

  // CHECKS
  // Outputs are read at the falling edge. Edge 0 is the first to sample rst_n low, and edge
  // RESET_CYCLES the first to sample it high.
  int edges = 0;
  int errors = 0;
  int beats = 0;
  int taken = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= 1 && edges <= RESET_CYCLES + 2) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        errors++;
        if (errors <= 20) $display("edge %0d: s_axis_tready %b and m_axis_tvalid %b in reset, not 0", edges - 1,
                                   s_axis_tready, m_axis_tvalid);
      end
    end
    if (edges > RESET_CYCLES) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        errors++;
        if (errors <= 20) $display("edge %0d: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b", edges - 1,
                                   s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      if (m_axis_tvalid === 1'b1) begin
        errors++;
        if (errors <= 20) $display("edge %0d: a report without an occasion", edges - 1);
      end
    end
  end

  // STIMULUS
  // A beat set at a falling edge transfers on the next rising edge when s_axis_tready is
  // then 1, and s_axis_tready holds between rising edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (beats < 2 && edges < RUN_CYCLES) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = packet[beats];
      s_axis_tuser = beats == 0;
      s_axis_tlast = beats == 1;
      if (s_axis_tready === 1'b1) begin
        beats++;
        taken = edges;
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;

    while (edges < RUN_CYCLES) @(negedge clk);
    if (beats < 2) begin
      errors++;
      $display("the configuration packet was not taken: %0d of 2 beats", beats);
    end
    if (errors > 0) begin
      $display("FOURSTATE FAIL: %0d errors in %0d cycles", errors, edges);
      $error("four-state run failed");
    end else begin
      $display("FOURSTATE PASS: %0d cycles, configuration taken at edge %0d", edges, taken);
    end
    $finish;
  end

endmodule
