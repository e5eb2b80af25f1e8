// Shift a random pattern through every scan chain of the netlist and compare what leaves.
module prach_scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;                 // scan shift at 100 MHz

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

  // CHAIN TABLE
  // One word a chain from the netlist: bit 20 the inversion, bits 19:0 the length.
  logic [23:0] table_words [CHAINS];
  int          lengths [CHAINS];
  bit          inverting [CHAINS];
  int          cycles;
  string       table_file;

  bit          sent [CHAINS][$];
  logic        seen [CHAINS][$];
  int          errors = 0;
  int          checked = 0;

  initial begin
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +chains and +cycles are needed");
      $fatal(1);
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = table_words[chain][19:0];
      inverting[chain] = table_words[chain][20];
      if (lengths[chain] <= 0 || lengths[chain] + 16 > cycles) begin
        $display("SCAN FAIL: chain %0d has length %0d for a shift of %0d cycles", chain, lengths[chain], cycles);
        $fatal(1);
      end
    end

    // SHIFT
    // The input changes and the output is read at the falling edge, half a period from
    // the edges that shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);

    // COMPARE
    // A bit sent before edge t leaves after edge t + length - 1, inverted once for each
    // inverting stage.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = lengths[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - lengths[chain] + 1] ^ inverting[chain];
        checked++;
        if (seen[chain][cycle] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, cycle - lengths[chain] + 1,
                     seen[chain][cycle], expected);
          end
        end
      end
    end

    if (errors > 0) begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d bits through %0d chains", checked, CHAINS);
    end
    $finish;
  end

endmodule
