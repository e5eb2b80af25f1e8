// Unit testbench of the combiner and the peak picker, fed antenna powers by a lane model.
module prach_combiner_tb;

  // CLOCK AND DUTS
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
  logic        lane_valid;
  logic [7:0]  lane_bin;
  logic [31:0] lane_power;
  logic        lane_hold;
  logic        root_ready;
  logic [1:0]  root_slot;
  logic [23:0] root_mean;
  logic        pick_active;
  logic [6:0]  pick_word;
  logic        peak_rd_req;
  logic [6:0]  peak_rd_addr;
  logic [63:0] peak_rd_data;
  logic        idle;
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_ready;
  logic        busy;
  logic [6:0]  detection_count;
  logic [1:0]  list_count;
  logic [7:0]  list_root [2];
  logic [7:0]  list_delay [2];
  logic        cancel_mark;

  prach_combiner u_combiner (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .search_start(search_start),
    .lane_valid  (lane_valid),
    .lane_bin    (lane_bin),
    .lane_power  (lane_power),
    .lane_hold   (lane_hold),
    .root_ready  (root_ready),
    .root_slot   (root_slot),
    .root_mean   (root_mean),
    .pick_word   (pick_word),
    .pick_active (pick_active),
    .peak_rd_req (peak_rd_req),
    .peak_rd_addr(peak_rd_addr),
    .peak_rd_data(peak_rd_data),
    .idle        (idle)
  );

  prach_peak u_peak (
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

  // LANE MODEL
  // Outputs follow each other in bin order, with random gaps, and never while lane_hold is 1.
  // In scan shift the lane's clock gate is open, so its bin count steps on every edge, with an
  // output or without.
  logic [31:0] stream [$];
  int          stall_percent;
  int          held_cycles;
  int          output_cycles;

  always @(negedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_bin <= '0;
    end else begin
      lane_bin <= lane_bin + 8'(lane_valid | scan_en);
      if (!lane_hold && stream.size() > 0 && $urandom_range(99) >= 32'(stall_percent)) begin
        lane_valid <= 1'b1;
        lane_power <= stream.pop_front();
        output_cycles++;
      end else begin
        lane_valid <= 1'b0;
        lane_power <= 32'($urandom);
        held_cycles += int'(lane_hold && stream.size() > 0);
      end
    end
  end

  // SCAN SHIFT
  // The checks are off from the first shift edge until the next reset, because the state is
  // arbitrary then.
  int   shift_at;
  logic shift_pending;
  logic shifted = 1'b0;
  logic checking;

  always @(posedge clk) begin
    shifted <= scan_en | (shifted & ~rst);
  end

  assign checking = !rst && !shifted;

  // CHECKS
  int          errors;
  int          beats;
  int          means;
  logic [25:0] expected_means [$];   // slot and mean
  logic [63:0] received [$];
  logic [63:0] expected [$];

  always @(posedge clk) begin
    if (checking && root_ready) begin
      logic [25:0] want;
      want = expected_means.pop_front();
      if ({root_slot, root_mean} !== want) begin
        $error("root slot %0d mean %06x, expected %0d %06x", root_slot, root_mean, want[25:24],
               want[23:0]);
        errors++;
      end
      means++;
    end
    if (checking && report_valid && report_ready) begin
      received.push_back(report_data);
      beats++;
    end
  end

  always @(negedge clk) begin
    if (checking
        && $isunknown({lane_hold, root_ready, idle, busy, report_valid, pick_active})) begin
      $error("control output unknown out of reset");
      errors++;
    end
  end

  // The register file's enables are low whenever the combiner's clock is stopped.
  always @(negedge clk) begin
    if (checking && !u_combiner.u_gate.enable
        && (u_combiner.u_pdp.ren || u_combiner.u_pdp.wen)) begin
      $error("register file enabled behind a closed clock gate");
      errors++;
    end
  end

  // The report sink takes a beat one cycle in sink_period.
  int sink_period = 1;
  int sink_phase;

  always @(negedge clk) begin
    sink_phase <= (sink_phase + 1) % sink_period;
    report_ready <= sink_phase == 0;
  end

  // Cycles from root_ready to the end of busy, for a root that finds the picker idle.
  int now;
  int ready_cycle;
  int pick_cycles;
  logic timed;

  always @(posedge clk) begin
    now <= now + 1;
    if (root_ready) begin
      ready_cycle <= now;
      timed <= !busy && sink_period == 1;
    end else if (timed && !busy) begin
      timed <= 1'b0;
      pick_cycles <= (now - ready_cycle > pick_cycles) ? now - ready_cycle : pick_cycles;
    end
  end

  task automatic finish_search(input int count, input int root0, input int delay0,
                               input int root1, input int delay1);
    while (stream.size() > 0 || !idle || busy) @(negedge clk);
    repeat (2) @(negedge clk);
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

  // STIMULUS
  string path;
  int file;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/peak/combiner.txt";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("sink=%d", sink_period)) begin
      sink_period = 1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    scan_en = 1'b0;
    occasion_start = 1'b0;
    search_start = 1'b0;
    cancel_mark = 1'b0;
    search_number = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    shift_pending = $value$plusargs("shift_at=%d", shift_at);
    if (shift_pending) begin
      fork
        play();
        while (output_cycles < shift_at) @(negedge clk);
      join_any
      disable fork;
      shift_pending = 1'b0;

      scan_en = 1'b1;
      occasion_start = 1'b0;
      search_start = 1'b0;
      cancel_mark = 1'b0;
      repeat (300) @(posedge clk);
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);

      rst = 1'b1;
      stream.delete();
      expected_means.delete();
      received.delete();
      expected.delete();
      repeat (4) @(negedge clk);
      rst = 1'b0;
      $rewind(file);
    end

    play();
  end

  task automatic play();
    string command;
    int values [8];
    logic [31:0] power;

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
        end
        "R": begin
          void'($fscanf(file, " %h %h", values[0], values[1]));
          expected_means.push_back({2'(values[0]), 24'(values[1])});
          for (int n = 0; n < 2048; n++) begin
            void'($fscanf(file, " P %h", power));
            stream.push_back(power);
          end
        end
        "B": begin
          logic [63:0] beat;
          void'($fscanf(file, " %h", beat));
          expected.push_back(beat);
        end
        "L": begin
          void'($fscanf(file, " %h %h %h %h %h", values[0], values[1], values[2], values[3],
                        values[4]));
          finish_search(values[0], values[1], values[2], values[3], values[4]);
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
          if (shift_pending) begin
            $error("no scan shift after %0d lane outputs", shift_at);
            errors++;
          end
          $display("combiner: %0d root means, %0d report beats, %0d errors", means, beats,
                   errors);
          $display("FIGURE lane_hold_cycles %0d of %0d output cycles", held_cycles,
                   output_cycles);
          if (sink_period == 1) begin
            $display("FIGURE peak_pick_cycles %0d", pick_cycles);
          end
          if (errors != 0 || expected_means.size() != 0) begin
            $fatal(1, "FAIL");
          end
          $display("PASS");
          $finish;
        end
        default: $fatal(1, "unknown command %s", command);
      endcase
    end
  endtask

endmodule
