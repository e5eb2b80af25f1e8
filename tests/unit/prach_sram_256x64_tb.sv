// Unit testbench of the bank SRAM wrapper and its macro clock pin.
module prach_sram_256x64_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst;
  logic        scan_en;
  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  prach_sram_256x64 dut (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (req),
    .we     (we),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  // REFERENCE MODEL
  // The registers start from random values, so the model is known only after the first reset
  // edge, and that edge is not checked.
  logic        known = 1'b0;
  logic        model_enable;
  logic        model_write;
  logic [7:0]  model_address;
  logic [63:0] model_data;
  logic        model_pending;
  logic [63:0] model_output;        // macro output
  logic        output_known = 1'b0;
  logic [63:0] model_rdata;
  logic        rdata_known = 1'b0;
  logic        rdata_loaded;        // rdata took a word on the last edge
  logic [63:0] memory [256];
  logic        written [256];

  int   cycle_number = 0;
  int   reset_edges = 0;            // edges so far in the current reset
  logic edge_checked = 1'b0;
  int   expected_edges = 0;         // on the last edge

  initial begin
    for (int word = 0; word < 256; word++) written[word] = 1'b0;
  end

  always @(posedge clk) begin
    cycle_number++;
    reset_edges = rst ? reset_edges + 1 : 0;
    edge_checked = known;
    expected_edges = int'(known && model_enable);

    rdata_loaded = known && model_pending;
    if (rdata_loaded) begin
      model_rdata = model_output;
      rdata_known = output_known;
    end

    if (known && model_enable) begin
      model_output = memory[model_address];
      output_known = written[model_address];
      if (model_write) begin
        memory[model_address] = model_data;
        written[model_address] = 1'b1;
      end
    end

    model_pending = !rst && model_enable && !model_write;
    model_enable = !rst && req;
    model_write = we;
    model_address = addr;
    model_data = wdata;
    known = known || rst;
  end

  // CHECKS
  int macro_edges = 0;              // rising edges of the macro clock pin since the last check
  int macro_total = 0;
  int expected_total = 0;
  int errors = 0;
  int reads_checked = 0;
  int held_checks = 0;
  int scan_edges = 0;
  int scan_accesses = 0;

  always @(posedge dut.u_ram.clk) begin
    macro_edges++;
  end

  always @(negedge clk) begin
    if (edge_checked) begin
      if (macro_edges != expected_edges) begin
        $error("cycle %0d: u_ram.clk rose %0d times, expected %0d", cycle_number, macro_edges,
               expected_edges);
        errors++;
      end
      if (reset_edges > 1 && macro_edges != 0) begin
        $error("cycle %0d: u_ram.clk rose in reset cycle %0d", cycle_number, reset_edges);
        errors++;
      end
      macro_total += macro_edges;
      expected_total += expected_edges;
      scan_edges += int'(scan_en);
      scan_accesses += int'(scan_en) * expected_edges;
    end
    macro_edges = 0;

    if (edge_checked && rdata_known) begin
      if (rdata !== model_rdata) begin
        $error("cycle %0d: rdata %016x, expected %016x", cycle_number, rdata, model_rdata);
        errors++;
      end
      if (rdata_loaded) begin
        reads_checked++;
      end else begin
        held_checks++;
      end
    end
  end

  // STIMULUS
  task automatic access(input logic write, input logic [7:0] address);
    req = 1'b1;
    we = write;
    addr = address;
    wdata = {$urandom, $urandom};
    @(negedge clk);
  endtask

  // Idle cycles carry random request fields, which must be ignored.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      req = 1'b0;
      we = 1'($urandom);
      addr = 8'($urandom);
      wdata = {$urandom, $urandom};
      @(negedge clk);
    end
  endtask

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    idle(4);
    rst = 1'b0;
    idle(3);

    // SINGLE ACCESSES
    for (int n = 0; n < 8; n++) begin
      access(1'b1, 8'(37 * n + 5));
      idle(2);
    end
    for (int n = 0; n < 8; n++) begin
      access(1'b0, 8'(37 * n + 5));
      idle(3);
    end

    // READ WORD HELD OVER IDLE CYCLES
    access(1'b0, 8'd42);
    access(1'b0, 8'd5);
    idle(12);

    // BACK TO BACK
    for (int n = 0; n < 32; n++) access(1'b1, 8'(n));
    for (int n = 0; n < 32; n++) access(1'b0, 8'(n));
    for (int n = 0; n < 16; n++) begin
      access(1'b1, 8'(200 + n));
      access(1'b0, 8'(200 + n));
    end
    access(1'b0, 8'd7);
    access(1'b1, 8'd7);
    access(1'b0, 8'd7);
    access(1'b1, 8'd7);
    access(1'b1, 8'd7);
    access(1'b0, 8'd7);
    idle(4);

    // RANDOM TRAFFIC
    for (int n = 0; n < 400; n++) begin
      access(1'($urandom), 8'($urandom_range(63)));
      if ($urandom_range(1) == 0) begin
        idle($urandom_range(3));
      end
    end
    idle(3);

    // RESET WITH REQUESTS
    // A write registered before reset lands on the first reset edge, and the writes requested
    // during reset must not land.
    access(1'b1, 8'd90);
    rst = 1'b1;
    repeat (6) access(1'b1, 8'($urandom_range(95, 88)));
    rst = 1'b0;
    for (int word = 88; word <= 95; word++) access(1'b0, 8'(word));
    idle(3);

    access(1'b1, 8'd91);
    access(1'b0, 8'd91);
    rst = 1'b1;
    repeat (5) access(1'b0, 8'($urandom_range(95, 88)));
    rst = 1'b0;
    access(1'b0, 8'd90);
    idle(4);

    // RESET WITHOUT REQUESTS
    access(1'b0, 8'd3);
    idle(1);
    rst = 1'b1;
    idle(6);
    rst = 1'b0;
    access(1'b0, 8'd3);
    idle(4);

    // SCAN SHIFT
    // Shift loads the chip enable with whatever the chain carries, here the request pattern.
    scan_en = 1'b1;
    for (int n = 0; n < 60; n++) begin
      if ($urandom_range(2) == 0) begin
        idle(1 + $urandom_range(2));
      end else begin
        access(1'($urandom), 8'($urandom_range(127, 96)));
      end
    end
    idle(2);
    scan_en = 1'b0;
    for (int word = 96; word <= 127; word++) begin
      if (written[word]) begin
        access(1'b0, 8'(word));
      end
    end
    idle(4);

    $display("bank: %0d cycles, %0d macro clock edges, %0d expected, %0d in %0d shift edges",
             cycle_number, macro_total, expected_total, scan_accesses, scan_edges);
    $display("bank: %0d read words and %0d held words checked", reads_checked, held_checks);
    if (errors != 0 || reads_checked == 0 || held_checks == 0 || scan_accesses == 0
        || scan_accesses == scan_edges) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
