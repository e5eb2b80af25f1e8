// Unit testbench of the profile memory wrapper and its two macro clock pins.
module prach_pdp_ram_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  prach_pdp_ram dut (
    .clk          (clk),
    .rst          (rst),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // REFERENCE MODEL
  // The registers start from random values, so the model is known only after the first reset
  // edge, and that edge is not checked.
  logic        known = 1'b0;
  logic        model_read;
  logic [6:0]  model_read_address;
  logic        model_write;
  logic [6:0]  model_write_address;
  logic [63:0] model_write_data;
  logic [63:0] model_output;        // macro output
  logic        output_known = 1'b0;
  logic [63:0] model_read_data;
  logic        read_data_known = 1'b0;
  logic        read_landed = 1'b0;  // a macro read reached read_data on the last edge
  logic        read_done = 1'b0;    // the macro read on the last edge
  logic [63:0] memory [128];
  logic        written [128];

  int   cycle_number = 0;
  int   reset_edges = 0;            // edges so far in the current reset
  logic edge_checked = 1'b0;
  int   expected_reads = 0;         // on the last edge
  int   expected_writes = 0;

  initial begin
    for (int word = 0; word < 128; word++) written[word] = 1'b0;
  end

  always @(posedge clk) begin
    cycle_number++;
    reset_edges = rst ? reset_edges + 1 : 0;
    edge_checked = known;
    expected_reads = int'(known && model_read);
    expected_writes = int'(known && model_write);

    // read_data follows the macro output on every edge.
    read_data_known = output_known;
    model_read_data = model_output;
    read_landed = read_done;

    // A read and a write of one word on one edge return the old word.
    read_done = known && model_read;
    if (read_done) begin
      model_output = memory[model_read_address];
      output_known = written[model_read_address];
    end
    if (known && model_write) begin
      memory[model_write_address] = model_write_data;
      written[model_write_address] = 1'b1;
    end

    model_read = !rst && read_enable;
    model_write = !rst && write_enable;
    if (read_enable) begin
      model_read_address = read_address;
    end
    if (write_enable) begin
      model_write_address = write_address;
      model_write_data = write_data;
    end
    known = known || rst;
  end

  // CHECKS
  int read_edges = 0;               // rising edges of each macro clock pin since the last check
  int write_edges = 0;
  int read_total = 0;
  int write_total = 0;
  int reads_expected = 0;
  int writes_expected = 0;
  int errors = 0;
  int reads_checked = 0;
  int held_checks = 0;

  always @(posedge dut.u_ram.rclk) begin
    read_edges++;
  end

  always @(posedge dut.u_ram.wclk) begin
    write_edges++;
  end

  always @(negedge clk) begin
    if (edge_checked) begin
      if (read_edges != expected_reads) begin
        $error("cycle %0d: u_ram.rclk rose %0d times, expected %0d", cycle_number, read_edges,
               expected_reads);
        errors++;
      end
      if (write_edges != expected_writes) begin
        $error("cycle %0d: u_ram.wclk rose %0d times, expected %0d", cycle_number, write_edges,
               expected_writes);
        errors++;
      end
      if (reset_edges > 1 && read_edges + write_edges != 0) begin
        $error("cycle %0d: u_ram.rclk or u_ram.wclk rose in reset cycle %0d", cycle_number,
               reset_edges);
        errors++;
      end
      read_total += read_edges;
      write_total += write_edges;
      reads_expected += expected_reads;
      writes_expected += expected_writes;
    end
    read_edges = 0;
    write_edges = 0;

    if (edge_checked && read_data_known) begin
      if (read_data !== model_read_data) begin
        $error("cycle %0d: read_data %016x, expected %016x", cycle_number, read_data,
               model_read_data);
        errors++;
      end
      if (read_landed) begin
        reads_checked++;
      end else begin
        held_checks++;
      end
    end
  end

  // STIMULUS
  // Each port's fields are random on the cycles when its enable is low, and must be ignored.
  task automatic cycle(input logic read, input logic [6:0] read_word, input logic write,
                       input logic [6:0] write_word);
    read_enable = read;
    read_address = read ? read_word : 7'($urandom);
    write_enable = write;
    write_address = write ? write_word : 7'($urandom);
    write_data = {$urandom, $urandom};
    @(negedge clk);
  endtask

  task automatic write(input logic [6:0] word);
    cycle(1'b0, 7'd0, 1'b1, word);
  endtask

  task automatic read(input logic [6:0] word);
    cycle(1'b1, word, 1'b0, 7'd0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle(1'b0, 7'd0, 1'b0, 7'd0);
  endtask

  initial begin
    rst = 1'b1;
    idle(4);
    rst = 1'b0;
    idle(3);

    // SINGLE ACCESSES
    for (int n = 0; n < 8; n++) begin
      write(7'(29 * n + 3));
      idle(2);
    end
    for (int n = 0; n < 8; n++) begin
      read(7'(29 * n + 3));
      idle(3);
    end

    // READ WORD HELD OVER IDLE CYCLES
    read(7'd61);
    read(7'd3);
    idle(12);

    // BACK TO BACK
    for (int n = 0; n < 32; n++) write(7'(n));
    for (int n = 0; n < 32; n++) read(7'(n));
    for (int n = 0; n < 16; n++) begin
      write(7'(64 + n));
      read(7'(64 + n));
    end
    read(7'd9);
    write(7'd9);
    read(7'd9);
    write(7'd9);
    write(7'd9);
    read(7'd9);
    idle(4);

    // READ AND WRITE ON ONE EDGE
    for (int n = 0; n < 8; n++) cycle(1'b1, 7'(n), 1'b1, 7'(n));
    for (int n = 0; n < 8; n++) cycle(1'b1, 7'(n), 1'b1, 7'(100 + n));
    for (int n = 0; n < 8; n++) read(7'(n));
    idle(3);

    // RANDOM TRAFFIC
    for (int n = 0; n < 400; n++) begin
      cycle(1'($urandom), 7'($urandom_range(47)), 1'($urandom), 7'($urandom_range(47)));
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(3));
      end
    end
    idle(3);

    // RESET WITH REQUESTS
    // A write registered before reset lands on the first reset edge, and the requests made
    // during reset must not reach the macro.
    cycle(1'b1, 7'd20, 1'b1, 7'd90);
    rst = 1'b1;
    repeat (6) cycle(1'b1, 7'($urandom_range(95, 88)), 1'b1, 7'($urandom_range(95, 88)));
    rst = 1'b0;
    for (int word = 88; word <= 95; word++) read(7'(word));
    idle(3);

    write(7'd91);
    read(7'd91);
    rst = 1'b1;
    repeat (5) read(7'($urandom_range(95, 88)));
    rst = 1'b0;
    cycle(1'b1, 7'd90, 1'b1, 7'd92);
    idle(4);

    // RESET WITHOUT REQUESTS
    read(7'd5);
    idle(1);
    rst = 1'b1;
    idle(6);
    rst = 1'b0;
    read(7'd5);
    idle(4);

    $display("profile: %0d cycles, %0d rclk edges, %0d expected, %0d wclk edges, %0d expected",
             cycle_number, read_total, reads_expected, write_total, writes_expected);
    $display("profile: %0d read words and %0d held words checked", reads_checked, held_checks);
    if (errors != 0 || reads_checked == 0 || held_checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
