module prach_tb;

  // LIMITS
  localparam int INPUT_DEPTH     = 1 << 16;
  localparam int EXPECTED_DEPTH  = 1 << 13;
  localparam int SAMPLE_BEATS    = 556;
  localparam int START_RESET     = 8;
  localparam int QUIET_CYCLES    = 2000;
  localparam int WATCHDOG_CYCLES = 200000;

  // SINK MODES
  localparam logic [2:0] SINK_KEEP   = 3'd0;
  localparam logic [2:0] SINK_READY  = 3'd1;
  localparam logic [2:0] SINK_NEVER  = 3'd2;
  localparam logic [2:0] SINK_RANDOM = 3'd3;

  typedef enum logic [2:0] {
    SOURCE_GAP,
    SOURCE_OFFER,
    SOURCE_WAIT,
    SOURCE_RESET,
    SOURCE_RELEASE,
    SOURCE_DONE
  } source_state_t;

  // DUT PORTS
  logic        clk;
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
  logic [15:0] scan_out;

  prach_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [79:0] stimulus [INPUT_DEPTH];
  logic [95:0] expected [EXPECTED_DEPTH];
  string       test_name;
  int          input_count;
  int          expected_count;
  real         period_ns;
  int          seed;
  bit          sink_random;

  // SOURCE
  source_state_t source_state;
  int            line_index;
  int            gap_left;
  longint        wait_left;
  int            reset_left;
  logic [2:0]    sink_mode;
  int            burst_left;
  bit            burst_stall;

  // MONITORS
  longint      edge_count;
  bit          reset_seen;          // an edge has sampled rst_n low
  bit          reset_low;           // this edge samples rst_n low
  longint      first_low_edge;      // X of the reset in force or last ended
  longint      tready_low_through;  // E + 2 of the last reset
  longint      last_tlast_edge;
  int          packet_beats;
  bit          packet_config;
  int          occasions_since_reset;
  longint      occasion_last_edge [$];
  int          received;
  int          detections_open;
  logic [15:0] next_occasion;
  int          occasions_closed;
  longint      longest_latency;
  longint      sink_stall_edge;     // last edge with m_axis_tready low
  bit          figures_valid;
  logic [64:0] last_report;
  bit          previous_stalled;
  logic [64:0] previous_report;
  int          idle_edges;
  int          quiet_left;
  bit          failed;
  int          resets;
  int          first_cycle_beats;

  // CLOCK AND SETUP
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));

    sink_random = 1'b0;
    if ($test$plusargs("sink=random"))
      sink_random = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=<case> given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".in.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".out.hex"}, expected);

    input_count = -1;
    for (int i = 0; i < INPUT_DEPTH && input_count < 0; i++)
      if (stimulus[i][71] === 1'b1)
        input_count = i;
    expected_count = -1;
    for (int i = 0; i < EXPECTED_DEPTH && expected_count < 0; i++)
      if (expected[i][71] === 1'b1)
        expected_count = i;
    if (input_count < 0 || expected_count < 0) begin
      $display("%s: no end line in tests/cases/%s.%s.hex", test_name, test_name,
               input_count < 0 ? "in" : "out");
      $display("BENCH FAIL");
      $finish;
    end

    clk           = 1'b0;
    rst_n         = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = 1'b0;
    m_axis_tready = 1'b0;

    source_state = SOURCE_RESET;
    line_index   = -1;
    gap_left     = 0;
    wait_left    = 0;
    reset_left   = START_RESET;
    sink_mode    = SINK_READY;
    burst_left   = 0;
    burst_stall  = 1'b0;

    edge_count            = 0;
    reset_seen            = 1'b0;
    reset_low             = 1'b0;
    first_low_edge        = 0;
    tready_low_through    = 0;
    last_tlast_edge       = -10;
    packet_beats          = 0;
    packet_config         = 1'b0;
    occasions_since_reset = 0;
    received              = 0;
    detections_open       = 0;
    next_occasion         = '0;
    occasions_closed      = 0;
    longest_latency       = 0;
    sink_stall_edge       = 0;
    figures_valid         = 1'b1;
    last_report           = '0;
    previous_stalled      = 1'b0;
    previous_report       = '0;
    idle_edges            = 0;
    quiet_left            = QUIET_CYCLES;
    failed                = 1'b0;
    resets                = 0;
    first_cycle_beats     = 0;

    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  // REPORTING
  function automatic string describe(logic [64:0] report);
    if (report[64])
      return {$sformatf("closing %016h (occasion %0d, detections %0d, passes %0d, ", report[63:0],
                        report[15:0], report[22:16], report[25:24]),
              $sformatf("config error %0b, sample error %0b)", report[26], report[27])};
    return $sformatf("detection %016h (preamble %0d, search %0d, advance %0d, power %0d)",
                     report[63:0], report[5:0], report[7:6], report[23:8], report[63:32]);
  endfunction

  function automatic string where();
    string text;
    if (line_index >= input_count)
      text = $sformatf("edge %0d, all %0d input lines played", edge_count, input_count);
    else
      text = $sformatf("edge %0d, input line %0d of %0d", edge_count, line_index + 1, input_count);
    if (line_index >= 0 && line_index < input_count)
      text = {text, $sformatf(" (%020h)", stimulus[line_index])};
    text = {text, $sformatf(", source %s, %0d of %0d report beats received", source_state.name(),
                            received, expected_count)};
    if (received > 0)
      text = {text, ", last ", describe(last_report)};
    return text;
  endfunction

  // Only the first failure is printed, because $finish lets the current edge run to its end.
  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("%s: %s", test_name, message);
    $display("  at %s", where());
    $display("BENCH FAIL");
    $finish;
  endfunction

  // SOURCE LINES
  // A control line idles, waits, resets and then sets the sink, in that order, and any of
  // these steps may be empty.
  task automatic source_next(input bit skip_idle);
    logic [79:0] line;
    forever begin
      line = stimulus[line_index];
      if (line[71]) begin
        source_state = SOURCE_DONE;
        s_axis_tvalid <= 1'b0;
        return;
      end
      if (!skip_idle && line[79:72] != 8'd0) begin
        gap_left     = int'(line[79:72]);
        source_state = SOURCE_GAP;
        s_axis_tvalid <= 1'b0;
        return;
      end
      skip_idle = 1'b0;

      if (!line[70]) begin
        s_axis_tdata  <= line[63:0];
        s_axis_tlast  <= line[65];
        s_axis_tuser  <= line[66];
        s_axis_tvalid <= 1'b1;
        source_state = SOURCE_OFFER;
        return;
      end
      s_axis_tvalid <= 1'b0;
      if (line[31:0] != 32'd0) begin
        wait_left    = longint'(line[31:0]);
        source_state = SOURCE_WAIT;
        return;
      end
      if (control_reset(line))
        return;
      control_sink(line);
      line_index++;
    end
  endtask

  function automatic bit control_reset(input logic [79:0] line);
    if (line[39:32] == 8'd0)
      return 1'b0;
    reset_left = int'(line[39:32]);
    if (reset_left < 4)
      fail($sformatf("input line %0d holds rst_n low for %0d edges, under the minimum of 4",
                     line_index + 1, reset_left));
    rst_n <= 1'b0;
    source_state = SOURCE_RESET;
    return 1'b1;
  endfunction

  function automatic void control_sink(input logic [79:0] line);
    if (line[42:40] > SINK_RANDOM)
      fail($sformatf("input line %0d asks for sink mode %0d", line_index + 1, line[42:40]));
    if (line[42:40] != SINK_KEEP)
      sink_mode = line[42:40];
  endfunction

  // EVERY EDGE
  always @(posedge clk) begin
    bit          input_fire;
    bit          report_fire;
    bit          checking;
    longint      processing;
    longint      schedule;
    logic [64:0] report;
    logic [64:0] want;
    logic [2:0]  mode;
    int unsigned draw;

    edge_count++;
    reset_low = !rst_n;
    checking  = reset_seen;
    input_fire  = s_axis_tvalid && s_axis_tready === 1'b1;
    report_fire = checking && m_axis_tvalid === 1'b1 && m_axis_tready;
    report      = {m_axis_tlast, m_axis_tdata};

    // HANDSHAKE OUTPUTS
    if (checking) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail($sformatf("s_axis_tready %b or m_axis_tvalid %b is unknown after reset", s_axis_tready,
                       m_axis_tvalid));
      if (m_axis_tvalid && $isunknown(report))
        fail($sformatf("m_axis_tvalid is 1 with unknown bits in tlast and tdata (%b %h)", m_axis_tlast,
                       m_axis_tdata));

      if (edge_count <= tready_low_through && s_axis_tready)
        fail($sformatf("s_axis_tready is 1 on edge %0d, inside reset (rst_n sampled low from edge %0d)",
                       edge_count, first_low_edge));
      else if (edge_count == tready_low_through + 1 && s_axis_tvalid && !s_axis_tready)
        fail("a beat offered in the first cycle after reset is not accepted");
      else if (edge_count == tready_low_through + 1 && s_axis_tvalid)
        first_cycle_beats++;
      else if (s_axis_tvalid && !s_axis_tready && edge_count > tready_low_through &&
               edge_count != last_tlast_edge + 1 &&
               !(packet_beats == SAMPLE_BEATS - 1 && !packet_config))
        fail($sformatf("s_axis_tready is 0 for beat %0d of a packet, which must be taken at once",
                       packet_beats + 1));

      if (occasions_since_reset == 0 && m_axis_tvalid)
        fail("m_axis_tvalid is 1 after reset before any occasion has been received");

      if (previous_stalled && (!m_axis_tvalid || report !== previous_report))
        fail($sformatf("report beat changed while stalled: %s became tvalid %0b, %s",
                       describe(previous_report), m_axis_tvalid, describe(report)));
    end
    previous_stalled = checking && !reset_low && m_axis_tvalid === 1'b1 && !m_axis_tready;
    previous_report  = report;
    if (checking && !m_axis_tready)
      sink_stall_edge = edge_count;

    // REPORT CHECKER
    if (report_fire) begin
      if (received >= expected_count)
        fail($sformatf("extra report beat %0d: %s", received, describe(report)));
      want = {expected[received][64], expected[received][63:0]};
      if (report !== want)
        fail($sformatf("report beat %0d: expected %s, got %s", received, describe(want),
                       describe(report)));

      if (report[64]) begin
        if (occasion_last_edge.size() == 0)
          fail($sformatf("closing beat %0d for an occasion that was never received", received));
        if (report[15:0] != next_occasion)
          fail($sformatf("closing beat %0d carries occasion %0d where %0d is next", received,
                         report[15:0], next_occasion));
        if (int'(report[22:16]) != detections_open)
          fail($sformatf("closing beat %0d counts %0d detections, %0d were sent", received,
                         report[22:16], detections_open));

        // PROCESSING TIME
        // Back-pressure after the last beat can only add cycles, so such an occasion is held
        // to the schedule as a lower bound.
        processing = edge_count - occasion_last_edge[0] - 2;
        schedule   = longint'(expected[received][95:80]);
        if (sink_stall_edge <= occasion_last_edge[0] && processing != schedule)
          fail($sformatf("closing beat %0d: processing took %0d cycles, the schedule gives %0d",
                         received, processing, schedule));
        if (processing < schedule)
          fail($sformatf("closing beat %0d: processing took %0d cycles, under the schedule's %0d",
                         received, processing, schedule));

        if (edge_count - occasion_last_edge[0] > longest_latency)
          longest_latency = edge_count - occasion_last_edge[0];
        void'(occasion_last_edge.pop_front());
        next_occasion++;
        occasions_closed++;
        detections_open = 0;
      end
      else
        detections_open++;
      last_report = report;
      received++;
    end

    // SAMPLE PACKETS
    if (input_fire) begin
      if (packet_beats == 0)
        packet_config = s_axis_tuser;
      packet_beats++;
      if (s_axis_tlast) begin
        if (!packet_config && packet_beats == SAMPLE_BEATS) begin
          occasion_last_edge.push_back(edge_count);
          occasions_since_reset++;
        end
        packet_beats    = 0;
        last_tlast_edge = edge_count;
      end
    end

    // RESET
    // Occasions whose closing beat has not left by the edge that samples rst_n low are lost.
    if (reset_low) begin
      if (!reset_seen || tready_low_through < edge_count) begin
        first_low_edge = edge_count;
        resets++;
      end
      reset_seen            = 1'b1;
      tready_low_through    = edge_count + 3;
      packet_beats          = 0;
      occasions_since_reset = 0;
      detections_open       = 0;
      next_occasion         = '0;
      occasion_last_edge.delete();
    end

    // SOURCE
    case (source_state)
      SOURCE_OFFER:
        if (input_fire) begin
          line_index++;
          source_next(1'b0);
        end
      SOURCE_GAP: begin
        gap_left--;
        if (gap_left == 0)
          source_next(1'b1);
      end
      SOURCE_WAIT: begin
        wait_left--;
        if (wait_left == 0 && !control_reset(stimulus[line_index])) begin
          control_sink(stimulus[line_index]);
          line_index++;
          source_next(1'b0);
        end
      end
      SOURCE_RESET: begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n <= 1'b1;
          source_state = SOURCE_RELEASE;
        end
      end
      SOURCE_RELEASE: begin
        if (line_index >= 0)
          control_sink(stimulus[line_index]);
        line_index++;
        source_next(1'b0);
      end
      default: ;
    endcase

    // SINK
    mode = sink_mode;
    if (sink_random && mode == SINK_READY)
      mode = SINK_RANDOM;
    if (mode != SINK_READY)
      figures_valid = 1'b0;
    if (!reset_seen)
      m_axis_tready <= 1'b0;
    else if (mode == SINK_READY)
      m_axis_tready <= 1'b1;
    else if (mode == SINK_NEVER)
      m_axis_tready <= 1'b0;
    else begin
      // Stalls of up to 8,192 cycles now and then, so that the report FIFO fills.
      if (burst_left == 0) begin
        draw        = $urandom;
        burst_stall = draw[0];
        case (draw[3:1])
          3'd0:    burst_left = 1 + int'(draw[16:4]);
          3'd1,
          3'd2,
          3'd3:    burst_left = 1 + int'(draw[9:4]);
          default: burst_left = 1 + int'(draw[11:4]);
        endcase
      end
      burst_left--;
      draw = $urandom;
      m_axis_tready <= !burst_stall && draw[1:0] != 2'd0;
    end

    // WATCHDOG
    if (input_fire || report_fire ||
        source_state inside {SOURCE_GAP, SOURCE_WAIT, SOURCE_RESET, SOURCE_RELEASE})
      idle_edges = 0;
    else
      idle_edges++;
    if (idle_edges > WATCHDOG_CYCLES && (source_state != SOURCE_DONE || received < expected_count))
      fail($sformatf("no progress for %0d cycles", WATCHDOG_CYCLES));

    // END OF RUN
    if (!failed && source_state == SOURCE_DONE && received == expected_count) begin
      quiet_left--;
      if (quiet_left == 0) begin
        if (occasion_last_edge.size() != 0)
          fail($sformatf("%0d occasions never reported, the first with its last beat on edge %0d",
                         occasion_last_edge.size(), occasion_last_edge[0]));
        if (m_axis_tvalid)
          fail($sformatf("an extra report beat waits at the end: %s", describe(report)));
        if (!failed) begin
          $display("%s: %0d input lines, %0d report beats, %0d occasions closed, %0d edges", test_name,
                   input_count, received, occasions_closed, edge_count);
          $display("%s: %0d resets, %0d beats taken in the first cycle after reset", test_name, resets,
                   first_cycle_beats);
          if (figures_valid && occasions_closed > 0) begin
            $display("FIGURE occasion_cycles %0d", longest_latency - 2);
            $display("FIGURE report_latency_cycles %0d", longest_latency);
          end
          $display("BENCH PASS");
          $finish;
        end
      end
    end
  end

endmodule
