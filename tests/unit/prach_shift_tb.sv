// Top-level testbench of scan shift in mid-occasion, followed by a reset and a checked case.
module prach_shift_tb;

  localparam int     INPUT_DEPTH    = 1 << 16;
  localparam int     EXPECTED_DEPTH = 1 << 13;
  localparam int     SAMPLE_BEATS   = 556;
  localparam longint SHIFT_EDGES    = 300;
  localparam int     QUIET_EDGES    = 2000;
  localparam longint WATCHDOG_EDGES = 200000;

  // CLOCK AND DUT
  real  period_ns = 1.0;
  logic clk = 1'b0;

  // The period is read at each clock toggle, so a change takes effect from the next phase.
  initial forever begin
    #(period_ns * 0.5ns) clk = 1'b1;
    #(period_ns * 0.5ns) clk = 1'b0;
  end

  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        scan_en;
  logic [15:0] scan_out;

  prach_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en      (scan_en),
    .scan_in      (16'hffff),
    .scan_out     (scan_out)
  );

  // CASE DATA
  logic [79:0] stimulus [INPUT_DEPTH];
  logic [95:0] expected [EXPECTED_DEPTH];
  string       test_name;
  int          input_count;
  int          expected_count;

  // MONITOR
  longint edge_count;
  longint last_sample_edge;   // edge of the last sample packet's last beat
  longint beats_in;
  int     packet_beats;
  bit     packet_config;
  bit     checking;
  longint occasion_last_edge [$];
  int     received;

  always @(posedge clk) begin
    logic [64:0] report;
    logic [64:0] want;
    longint      processing;

    edge_count++;
    if (edge_count > WATCHDOG_EDGES) begin
      $fatal(1, "watchdog: no end after %0d edges", WATCHDOG_EDGES);
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_in++;
      if (packet_beats == 0) begin
        packet_config = s_axis_tuser;
      end
      packet_beats++;
      if (s_axis_tlast) begin
        if (!packet_config && packet_beats == SAMPLE_BEATS) begin
          last_sample_edge = edge_count;
          if (checking) begin
            occasion_last_edge.push_back(edge_count);
          end
        end
        packet_beats = 0;
      end
    end

    if (checking && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      $fatal(1, "edge %0d: s_axis_tready %b or m_axis_tvalid %b unknown", edge_count,
             s_axis_tready, m_axis_tvalid);
    end

    report = {m_axis_tlast, m_axis_tdata};
    if (checking && m_axis_tvalid && m_axis_tready) begin
      if (received >= expected_count) begin
        $fatal(1, "edge %0d: extra report beat %0d: %017h", edge_count, received, report);
      end
      want = expected[received][64:0];
      if (report !== want) begin
        $fatal(1, "edge %0d: report beat %0d is %017h, expected %017h", edge_count, received,
               report, want);
      end

      // The sink is always ready, so the schedule holds exactly.
      if (report[64]) begin
        if (occasion_last_edge.size() == 0) begin
          $fatal(1, "edge %0d: closing beat %0d for no occasion", edge_count, received);
        end
        processing = edge_count - occasion_last_edge.pop_front() - 2;
        if (processing != longint'(expected[received][95:80])) begin
          $fatal(1, "edge %0d: closing beat %0d after %0d cycles, the schedule gives %0d",
                 edge_count, received, processing, expected[received][95:80]);
        end
      end
      received++;
    end
  end

  // SOURCE
  task automatic send(input logic [63:0] data, input bit last, input bit user);
    longint count;
    count = beats_in;
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    while (beats_in == count) @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_edge(input longint target);
    while (edge_count < target) @(negedge clk);
  endtask

  task automatic reset();
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // STIMULUS
  longint shift_at;

  initial begin
    if (!$value$plusargs("shift_at=%d", shift_at)) begin
      shift_at = 2292;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "roots";
    end
    $readmemh({"tests/cases/", test_name, ".in.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".out.hex"}, expected);
    input_count = -1;
    for (int i = 0; i < INPUT_DEPTH && input_count < 0; i++) begin
      if (stimulus[i][71] === 1'b1) input_count = i;
    end
    expected_count = -1;
    for (int i = 0; i < EXPECTED_DEPTH && expected_count < 0; i++) begin
      if (expected[i][71] === 1'b1) expected_count = i;
    end
    if (input_count < 0 || expected_count < 0) begin
      $fatal(1, "no end line in tests/cases/%s", test_name);
    end
    void'($urandom(7));

    rst_n = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    reset();

    // Root count 2, roots 1 and 2, Ncs 13, threshold scale 0x0800
    send(64'h0000_0d01_0102_0102, 1'b0, 1'b1);
    send(64'h0000_0000_0000_0800, 1'b1, 1'b0);

    for (int beat = 1; beat <= SAMPLE_BEATS; beat++) begin
      send({$urandom, $urandom}, beat == SAMPLE_BEATS, 1'b0);
    end

    // SCAN SHIFT
    // The edge before the first shift edge already ends a 100 MHz cycle, and the capture edge
    // is the last of them.
    wait_edge(last_sample_edge + shift_at - 2);
    period_ns = 10.0;
    wait_edge(last_sample_edge + shift_at - 1);
    scan_en = 1'b1;
    $display("last sample beat on edge %0d, shift from edge %0d at %0t", last_sample_edge,
             edge_count + 1, $realtime + period_ns * 0.5ns);
    wait_edge(last_sample_edge + shift_at + SHIFT_EDGES - 1);
    scan_en = 1'b0;
    period_ns = 1.0;
    @(negedge clk);

    // CHECKED CASE
    reset();
    checking = 1'b1;
    for (int line = 0; line < input_count; line++) begin
      logic [79:0] entry;
      entry = stimulus[line];
      repeat (int'(entry[79:72])) @(negedge clk);
      if (!entry[70]) begin
        send(entry[63:0], entry[65], entry[66]);
      end else if (entry[42:32] != '0) begin
        $fatal(1, "input line %0d resets or changes the sink", line + 1);
      end else begin
        repeat (int'(entry[31:0])) @(negedge clk);
      end
    end

    while (received < expected_count) @(negedge clk);
    repeat (QUIET_EDGES) @(negedge clk);
    if (occasion_last_edge.size() != 0 || m_axis_tvalid) begin
      $fatal(1, "%0d occasions unreported, m_axis_tvalid %b", occasion_last_edge.size(),
             m_axis_tvalid);
    end
    $display("%s after shift at T + %0d: %0d report beats, %0d edges", test_name, shift_at,
             received, edge_count);
    $display("SHIFT PASS");
    $finish;
  end

endmodule
