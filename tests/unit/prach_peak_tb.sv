// Unit testbench of the peak picker against the reference model's detections.
module prach_peak_tb;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic        rst;
  logic        scan_en;
  logic        occasion_start;
  logic        search_start;
  logic [1:0]  search_number;
  logic [6:0]  ncs;
  logic [15:0] scale;
  logic [31:0] power_floor;
  logic [7:0]  root [4];
  logic        root_ready;
  logic [1:0]  root_slot;
  logic [23:0] root_mean;
  logic        pick_active;
  logic [6:0]  pick_word;
  logic        peak_rd_req;
  logic [6:0]  peak_rd_addr;
  logic [63:0] peak_rd_data;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready;
  logic        busy;
  logic [6:0]  detection_count;
  logic [1:0]  list_count;
  logic [7:0]  list_root [2];
  logic [7:0]  list_delay [2];
  logic        cancel_mark;

  prach_peak dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .occasion_start (occasion_start),
    .search_start   (search_start),
    .search_number  (search_number),
    .ncs            (ncs),
    .scale          (scale),
    .power_floor    (power_floor),
    .root           (root),
    .root_ready     (root_ready),
    .root_slot      (root_slot),
    .root_mean      (root_mean),
    .pick_active    (pick_active),
    .pick_word      (pick_word),
    .peak_rd_req    (peak_rd_req),
    .peak_rd_addr   (peak_rd_addr),
    .peak_rd_data   (peak_rd_data),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .busy           (busy),
    .detection_count(detection_count),
    .list_count     (list_count),
    .list_root      (list_root),
    .list_delay     (list_delay),
    .cancel_mark    (cancel_mark)
  );

  // PROFILE MEMORY
  // A read requested in cycle t returns in cycle t + 3, as through the combiner's registers.
  logic [63:0] profile [128];
  logic        read_valid;
  logic [6:0]  read_address;
  logic [63:0] macro_data;
  logic [63:0] read_data;

  always @(posedge clk) begin
    read_valid <= peak_rd_req;
    read_address <= peak_rd_addr;
    if (read_valid) begin
      macro_data <= profile[read_address];
    end
    read_data <= macro_data;
  end

  assign peak_rd_data = read_data;

  // REPORT SINK
  int sink_mode;
  int sink_phase;

  always @(negedge clk) begin
    sink_phase <= sink_phase + 1;
    case (sink_mode)
      0: report_ready <= 1'b1;
      1: report_ready <= 1'($urandom_range(1));
      default: report_ready <= (sink_phase % 37) < 4;
    endcase
  end

  logic [63:0] received [$];
  logic [63:0] expected [$];
  int errors;
  int beats;

  always @(posedge clk) begin
    if (!rst && report_valid && report_ready) begin
      received.push_back(report_data);
      beats++;
    end
  end

  always @(negedge clk) begin
    if (!rst && $isunknown({busy, report_valid, pick_active, peak_rd_req, list_count})) begin
      $error("control output unknown out of reset");
      errors++;
    end
  end

  // STIMULUS
  // Inputs change on falling edges.
  // The picker gives up each word once it is taken, so the testbench overwrites taken words
  // with rubbish, as antenna 0 of the next root would.
  task automatic pick_root(input int slot, input int mean, input logic [63:0] words [128]);
    int scrub;
    while (pick_active) @(negedge clk);
    foreach (words[w]) profile[w] = words[w];
    root_slot = 2'(slot);
    root_mean = 24'(mean);
    root_ready = 1'b1;
    @(negedge clk);
    root_ready = 1'b0;
    scrub = 0;
    while (pick_active) begin
      while (scrub < int'(pick_word)) begin
        profile[scrub] = {32'hbad0_0000 | 32'(scrub), 32'hffff_fff0};
        scrub++;
      end
      @(negedge clk);
    end
    while (scrub < 128) begin
      profile[scrub] = {32'hffff_ffff, 32'hbad1_0000 | 32'(scrub)};
      scrub++;
    end
  endtask

  task automatic wait_idle();
    while (busy) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic check_list(input int count, input int root0, input int delay0, input int root1,
                            input int delay1);
    wait_idle();
    if (received.size() != expected.size()) begin
      $error("%0d report beats, expected %0d", received.size(), expected.size());
      errors++;
    end
    while (received.size() > 0 && expected.size() > 0) begin
      logic [63:0] got;
      logic [63:0] want;
      got = received.pop_front();
      want = expected.pop_front();
      if (got !== want) begin
        $error("report beat %016x, expected %016x", got, want);
        errors++;
      end
    end
    received.delete();
    expected.delete();
    if (int'(list_count) != count
        || (count > 0 && (int'(list_root[0]) != root0 || int'(list_delay[0]) != delay0))
        || (count > 1 && (int'(list_root[1]) != root1 || int'(list_delay[1]) != delay1))) begin
      $error("cancel list %0d (%0d, %0d) (%0d, %0d), expected %0d (%0d, %0d) (%0d, %0d)",
             list_count, list_root[0], list_delay[0], list_root[1], list_delay[1],
             count, root0, delay0, root1, delay1);
      errors++;
    end
  endtask

  string path;
  int file;
  int searches;
  int roots;

  initial begin
    string command;
    int values [8];
    logic [63:0] words [128];
    logic [63:0] beat;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/peak/peak.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    scan_en = 1'b0;
    occasion_start = 1'b0;
    search_start = 1'b0;
    root_ready = 1'b0;
    cancel_mark = 1'b0;
    search_number = '0;
    root_slot = '0;
    root_mean = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      void'($fscanf(file, " %s", command));
      case (command)
        "//": void'($fgets(command, file));
        "C": begin
          void'($fscanf(file, " %h %h %h %h %h %h %h %h", values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6], values[7]));
          ncs = 7'(values[0]);
          scale = 16'(values[1]);
          power_floor = 32'(values[2]);
          for (int slot = 0; slot < 4; slot++) root[slot] = 8'(values[3 + slot]);
          sink_mode = values[7];
        end
        "O": begin
          occasion_start = 1'b1;
          @(negedge clk);
          occasion_start = 1'b0;
        end
        "S": begin
          void'($fscanf(file, " %h", values[0]));
          search_number = 2'(values[0]);
          search_start = 1'b1;
          @(negedge clk);
          search_start = 1'b0;
          searches++;
        end
        "R": begin
          void'($fscanf(file, " %h %h", values[0], values[1]));
          for (int w = 0; w < 128; w++) begin
            void'($fscanf(file, " W %h", words[w]));
          end
          pick_root(values[0], values[1], words);
          roots++;
        end
        "B": begin
          void'($fscanf(file, " %h", beat));
          expected.push_back(beat);
        end
        "L": begin
          void'($fscanf(file, " %h %h %h %h %h", values[0], values[1], values[2], values[3],
                        values[4]));
          check_list(values[0], values[1], values[2], values[3], values[4]);
        end
        "K": begin
          void'($fscanf(file, " %h", values[0]));
          if (int'(detection_count) != values[0]) begin
            $error("detection count %0d, expected %0d", detection_count, values[0]);
            errors++;
          end
        end
        "M": begin
          cancel_mark = 1'b1;
          @(negedge clk);
          cancel_mark = 1'b0;
        end
        "E": begin
          $display("peak: %0d roots in %0d searches, %0d report beats, %0d errors",
                   roots, searches, beats, errors);
          if (errors != 0) begin
            $fatal(1, "FAIL");
          end
          $display("PASS");
          $finish;
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end
  end

endmodule
