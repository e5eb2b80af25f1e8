// Count the rising edges on every macro clock pin in scan shift and at single capture edges.
module prach_scan_macro_tb;

  localparam realtime PERIOD = 10ns;                 // scan shift at 100 MHz
  localparam int MAX_WORDS = 1 << 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prach_top dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // MACRO CLOCK PINS
  `include "macro_clocks.svh"

  // EDGE COUNTS
  // An edge to or from X counts too.
  int shift_edges [MACRO_CLOCKS];
  int capture_edges [MACRO_CLOCKS];

  for (genvar pin = 0; pin < MACRO_CLOCKS; pin++) begin : count
    always @(posedge macro_clocks[pin]) begin
      if (scan_en) shift_edges[pin]++;
      else capture_edges[pin]++;
    end
  end

  // PATTERNS
  // One word a shift cycle, bit i for scan_in[i]: the shift pattern is load + stretch words, and
  // each capture has load words of its own.
  logic [15:0] shift_words [MAX_WORDS];
  logic [15:0] capture_words [MAX_WORDS];
  string       shift_file;
  string       capture_file;
  int          load;
  int          stretch;
  int          captures;

  initial begin
    if (!$value$plusargs("shift=%s", shift_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("load=%d", load) || !$value$plusargs("stretch=%d", stretch)
        || !$value$plusargs("captures=%d", captures)) begin
      $display("MACRO CLOCKS FAIL: +shift, +capture, +load, +stretch and +captures are needed");
      $fatal(1);
    end
    if (load + stretch > MAX_WORDS || load * captures > MAX_WORDS) begin
      $display("MACRO CLOCKS FAIL: the patterns exceed %0d words", MAX_WORDS);
      $fatal(1);
    end
    $readmemh(shift_file, shift_words, 0, load + stretch - 1);
    $readmemh(capture_file, capture_words, 0, load * captures - 1);

    // SHIFT
    // Inputs change at the falling edge, half a period from the edges that shift.
    for (int cycle = 0; cycle < load + stretch; cycle++) begin
      @(negedge clk);
      scan_in = shift_words[cycle];
    end

    // CAPTURES
    // scan_en is low for exactly one rising edge after each load.
    for (int capture = 0; capture < captures; capture++) begin
      for (int cycle = 0; cycle < load; cycle++) begin
        @(negedge clk);
        scan_in = capture_words[capture * load + cycle];
      end
      @(negedge clk);
      for (int pin = 0; pin < MACRO_CLOCKS; pin++) capture_edges[pin] = 0;
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
      for (int pin = 0; pin < MACRO_CLOCKS; pin++) $display("EDGES %0d capture %0d %0d", pin, capture, capture_edges[pin]);
    end

    @(negedge clk);
    for (int pin = 0; pin < MACRO_CLOCKS; pin++) $display("EDGES %0d shift %0d", pin, shift_edges[pin]);
    $display("MACRO CLOCKS DONE");
    $finish;
  end

endmodule
