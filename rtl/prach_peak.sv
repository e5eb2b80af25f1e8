// Window maxima of each root's power-delay profile, detections, report beats and the cancel list.
module prach_peak (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        occasion_start,
  input  logic        search_start,
  input  logic [1:0]  search_number,
  input  logic [6:0]  ncs,
  input  logic [15:0] scale,
  input  logic [31:0] power_floor,
  input  logic [7:0]  root [4],
  input  logic        root_ready,
  input  logic [1:0]  root_slot,
  input  logic [23:0] root_mean,
  output logic        pick_active,
  output logic [6:0]  pick_word,
  output logic        peak_rd_req,
  output logic [6:0]  peak_rd_addr,
  input  logic [63:0] peak_rd_data,
  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,
  output logic        busy,
  output logic [6:0]  detection_count,
  output logic [1:0]  list_count,
  output logic [7:0]  list_root [2],
  output logic [7:0]  list_delay [2],
  input  logic        cancel_mark
);

  // A root is read as items 0 to 131. Item 0 reads word 127 ahead of the others so that window
  // 0 knows its lower neighbours, items 1 to 128 are words 0 to 127, item 129 repeats word 0
  // from a register for the upper neighbours of window 1, item 130 releases the held decision
  // of window 0 and item 131 empties the pair stage.
  localparam logic [7:0] ITEM_FIRST = 8'd1;
  localparam logic [7:0] ITEM_LAST_WORD = 8'd128;
  localparam logic [7:0] ITEM_WRAP = 8'd129;
  localparam logic [7:0] ITEM_RELEASE = 8'd130;
  localparam logic [7:0] ITEM_FLUSH = 8'd131;

  logic gated_clk;
  logic stall;
  logic step;
  logic start;
  logic front_active;
  logic tail_active;

  // CLOCK GATE
  prach_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | root_ready | occasion_start | search_start | cancel_mark),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (gated_clk)
  );

  // The pair and running stages see an edge only on a step, and the candidate stage only when
  // a window closes.
  logic pair_clk;
  logic candidate_clk;
  logic closing;

  prach_clock_gate u_pair_gate (
    .clk        (gated_clk),
    .enable     (step),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (pair_clk)
  );

  prach_clock_gate u_candidate_gate (
    .clk        (gated_clk),
    .enable     (step & closing),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (candidate_clk)
  );

  // ROOT HAND-OVER
  logic        pending;
  logic [1:0]  pending_slot;
  logic [23:0] mean;
  logic [1:0]  slot;
  logic [7:0]  root_index;

  // A new root waits until the previous root's decisions have left, because they use its
  // threshold, slot and index base.
  assign start = (root_ready | pending) & !front_active & !tail_active;

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      pending <= 1'b0;
    end else if (root_ready) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (root_ready) begin
      pending_slot <= root_slot;
      mean <= root_mean;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      slot <= pending ? pending_slot : root_slot;
      root_index <= root[pending ? pending_slot : root_slot];
    end
  end

  // THRESHOLD
  // Shift-and-add multiply of mean and scale, one bit a cycle. The product is complete 17
  // cycles after start, which is also the earliest cycle in which a decision can reach the
  // detection stage (Ncs 4, slot 0). A faster read start needs a faster multiply.
  logic [4:0]  multiply_count;
  logic [23:0] product_high;
  logic [15:0] product_low;
  logic [24:0] partial;
  logic [31:0] threshold;

  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, mean} : 25'd0);
  assign threshold = {product_high, product_low[15:8]};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiply_count <= '0;
    end else if (start) begin
      multiply_count <= 5'd16;
    end else if (multiply_count != 5'd0) begin
      multiply_count <= multiply_count - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      product_high <= '0;
      product_low <= scale;
    end else if (multiply_count != 5'd0) begin
      product_high <= partial[24:1];
      product_low <= {partial[0], product_low[15:1]};
    end
  end

  // WINDOW NUMBERING
  logic [6:0] window_count;
  logic [5:0] index_base;     // slot times window count, where it is below 64
  logic [6:0] window_limit;   // windows below it have an index up to 63
  logic [7:0] count_twice;
  logic [7:0] base_next;
  logic [7:0] room;

  assign count_twice = {window_count, 1'b0};
  assign base_next = (slot[0] ? {1'b0, window_count} : 8'd0) + (slot[1] ? count_twice : 8'd0);
  assign room = 8'd64 - base_next;

  always_ff @(posedge gated_clk) begin
    index_base <= base_next[5:0];
    if (base_next >= 8'd64) begin
      window_limit <= 7'd0;
    end else if (room < {1'b0, window_count}) begin
      window_limit <= room[6:0];
    end else begin
      window_limit <= window_count;
    end
  end

  // PROFILE READS
  logic [7:0] issue_item;
  logic [7:0] expect_item;
  logic [2:0] in_flight;
  logic       arrived;

  // Item 0 is read in the cycle of start. A stall drops the reads in flight and issues them
  // again from the first word not taken.
  assign peak_rd_req = !stall & (start | (front_active & (issue_item <= ITEM_LAST_WORD)));
  assign peak_rd_addr = start ? 7'd127 : issue_item[6:0] - 7'd1;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      issue_item <= {7'd0, !stall};
    end else if (stall) begin
      issue_item <= expect_item;
    end else if (peak_rd_req) begin
      issue_item <= issue_item + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | stall) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[1:0], peak_rd_req};
    end
  end

  assign arrived = (expect_item > ITEM_LAST_WORD) | in_flight[2];
  assign step = front_active & arrived & !stall;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      expect_item <= '0;
    end else if (step) begin
      expect_item <= expect_item + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      front_active <= 1'b0;
    end else if (start) begin
      front_active <= 1'b1;
    end else if (step & (expect_item == ITEM_FLUSH)) begin
      front_active <= 1'b0;
    end
  end

  // The combiner may overwrite a word once it has been taken.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pick_active <= 1'b0;
    end else if (root_ready) begin
      pick_active <= 1'b1;
    end else if (step & (expect_item == ITEM_LAST_WORD)) begin
      pick_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (root_ready) begin
      pick_word <= '0;
    end else if (step & (expect_item >= ITEM_FIRST) & (expect_item <= ITEM_LAST_WORD)) begin
      pick_word <= expect_item[6:0];
    end
  end

  // ITEM
  logic        item_word;
  logic [63:0] first_word;
  logic [63:0] item_data;
  logic [31:0] item_low;
  logic [31:0] item_high;

  assign item_word = (expect_item >= ITEM_FIRST) & (expect_item <= ITEM_LAST_WORD);
  assign item_data = (expect_item == ITEM_WRAP) ? first_word : peak_rd_data;
  assign item_low = item_data[31:0];
  assign item_high = item_data[63:32];

  always_ff @(posedge pair_clk) begin
    if (expect_item == ITEM_FIRST) begin
      first_word <= peak_rd_data;
    end
  end

  logic        boundary_low;
  logic        boundary_high;
  logic [6:0]  window_low;
  logic [6:0]  window_high;
  logic [15:0] delay_low;
  logic [15:0] delay_high;

  prach_window_map u_map (
    .clk          (gated_clk),
    .ncs          (ncs),
    .restart      (start),
    .advance      (step & item_word),
    .window_count (window_count),
    .boundary_low (boundary_low),
    .boundary_high(boundary_high),
    .window_low   (window_low),
    .window_high  (window_high),
    .delay_low    (delay_low),
    .delay_high   (delay_high)
  );

  // PAIR STAGE
  // The two bins of a word are compared first, unless a window starts at the odd bin.
  logic        pair_valid;
  logic        pair_release;
  logic        pair_close;    // the current window ended at the previous bin
  logic        pair_split;    // a window or gap starts at the odd bin
  logic        pair_ok_low;   // the even bin's window can detect
  logic        pair_ok_high;
  logic [6:0]  pair_window_low;
  logic [6:0]  pair_window_high;
  logic [15:0] pair_delay_low;
  logic [15:0] pair_delay_high;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] pair_best;     // the value that meets the running maximum
  logic        pair_best_high;
  logic [6:0]  pair_word;
  logic        best_high;

  assign best_high = !boundary_high & (item_high > item_low);

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= expect_item != ITEM_FLUSH;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_release <= expect_item == ITEM_RELEASE;
    pair_close <= !item_word | boundary_low | (expect_item == ITEM_FIRST);
    pair_split <= item_word & boundary_high;
    pair_ok_low <= item_word & (window_low < window_limit);
    pair_ok_high <= item_word & (window_high < window_limit);
    pair_window_low <= window_low;
    pair_window_high <= window_high;
    pair_delay_low <= delay_low;
    pair_delay_high <= delay_high;
    pair_low <= item_low;
    pair_high <= item_high;
    pair_best <= best_high ? item_high : item_low;
    pair_best_high <= best_high;
    pair_word <= expect_item[6:0] - 7'd1;
  end

  // RUNNING MAXIMUM
  logic [31:0] peak_value;
  logic [7:0]  peak_bin;
  logic [15:0] peak_delay;
  logic [6:0]  window;
  logic        window_ok;
  logic [7:0]  window_start;
  logic [31:0] below_far;     // bin window_start - 2
  logic [31:0] below_near;    // bin window_start - 1
  logic [31:0] previous_low;
  logic [31:0] previous_high;
  logic        greater;
  logic [7:0]  best_bin;
  logic [15:0] best_delay;

  assign greater = pair_best > peak_value;
  assign best_bin = {pair_word, pair_best_high};
  assign best_delay = pair_best_high ? pair_delay_high : pair_delay_low;

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      window_ok <= 1'b0;
    end else if (pair_valid) begin
      if (pair_split) begin
        window_ok <= pair_ok_high;
      end else if (pair_close) begin
        window_ok <= pair_ok_low;
      end
    end
  end

  always_ff @(posedge pair_clk) begin
    if (pair_valid) begin
      if (pair_split) begin
        peak_value <= pair_high;
        peak_bin <= {pair_word, 1'b1};
        peak_delay <= pair_delay_high;
        window <= pair_window_high;
        window_start <= {pair_word, 1'b1};
        below_far <= previous_high;
        below_near <= pair_low;
      end else if (pair_close) begin
        peak_value <= pair_best;
        peak_bin <= best_bin;
        peak_delay <= best_delay;
        window <= pair_window_low;
        window_start <= {pair_word, 1'b0};
        below_far <= previous_low;
        below_near <= previous_high;
      end else if (greater) begin
        peak_value <= pair_best;
        peak_bin <= best_bin;
        peak_delay <= best_delay;
      end
      previous_low <= pair_low;
      previous_high <= pair_high;
    end
  end

  // CLOSED WINDOW
  // A window closes either before the even bin or, at a boundary inside the word, after it.
  logic        keep_peak;
  logic [31:0] closed_value;
  logic [7:0]  closed_bin;
  logic [15:0] closed_delay;
  logic [7:0]  closed_end;
  logic [31:0] closed_above_near;
  logic [31:0] closed_above_far;

  assign closing = pair_valid & (pair_close | pair_split);
  assign keep_peak = pair_close | !greater;
  assign closed_value = keep_peak ? peak_value : pair_best;
  assign closed_bin = keep_peak ? peak_bin : best_bin;
  assign closed_delay = keep_peak ? peak_delay : best_delay;
  assign closed_end = pair_close ? {pair_word, 1'b0} - 8'd1 : {pair_word, 1'b0};
  assign closed_above_near = pair_close ? pair_low : pair_high;
  assign closed_above_far = pair_close ? pair_high : item_low;

  logic        candidate_valid;
  logic        release_pending;
  logic [31:0] candidate_value;
  logic [7:0]  candidate_bin;
  logic [15:0] candidate_delay;
  logic [6:0]  candidate_window;
  logic [7:0]  candidate_start;
  logic [7:0]  candidate_end;
  logic [31:0] candidate_below_far;
  logic [31:0] candidate_below_near;
  logic [31:0] candidate_above_near;
  logic [31:0] candidate_above_far;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      release_pending <= 1'b0;
    end else if (!stall) begin
      candidate_valid <= step & closing & window_ok;
      release_pending <= step & pair_valid & pair_release;
    end
  end

  always_ff @(posedge candidate_clk) begin
    candidate_value <= closed_value;
    candidate_bin <= closed_bin;
    candidate_delay <= closed_delay;
    candidate_window <= window;
    candidate_start <= window_start;
    candidate_end <= closed_end;
    candidate_below_far <= below_far;
    candidate_below_near <= below_near;
    candidate_above_near <= closed_above_near;
    candidate_above_far <= closed_above_far;
  end

  // REJECTION
  // Only bins outside the window can exceed its maximum, so the four neighbours of the peak
  // are the two bins on either side of the window, where the peak lies next to that edge.
  logic       at_start;
  logic       after_start;
  logic       at_end;
  logic       before_end;
  logic       rejected;
  logic       first_window;
  logic [5:0] candidate_index;

  assign at_start = candidate_bin == candidate_start;
  assign after_start = candidate_bin == candidate_start + 8'd1;
  assign at_end = candidate_bin == candidate_end;
  assign before_end = candidate_bin + 8'd1 == candidate_end;

  assign rejected = ((candidate_below_far > candidate_value) & at_start)
                  | ((candidate_below_near > candidate_value) & (at_start | after_start))
                  | ((candidate_above_near > candidate_value) & (at_end | before_end))
                  | ((candidate_above_far > candidate_value) & at_end);

  assign first_window = candidate_window == 7'd0;
  assign candidate_index = index_base + candidate_window[5:0];

  // DECISION STAGE
  // Window 0 closes first but is decided last, after window 1 has seen bins 0 and 1.
  logic        held_valid;
  logic [31:0] held_value;
  logic [7:0]  held_bin;
  logic [15:0] held_delay;
  logic [5:0]  held_index;
  logic        held_rejected;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      held_valid <= 1'b0;
    end else if (!stall & candidate_valid & first_window) begin
      held_valid <= 1'b1;
      held_value <= candidate_value;
      held_bin <= candidate_bin;
      held_delay <= candidate_delay;
      held_index <= candidate_index;
      held_rejected <= rejected;
    end
  end

  logic        decision_valid;
  logic [31:0] decision_value;
  logic [7:0]  decision_bin;
  logic [15:0] decision_delay;
  logic [5:0]  decision_index;
  logic        decision_rejected;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else if (!stall) begin
      decision_valid <= release_pending ? held_valid : candidate_valid & !first_window;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!stall) begin
      if (release_pending) begin
        decision_value <= held_value;
        decision_bin <= held_bin;
        decision_delay <= held_delay;
        decision_index <= held_index;
        decision_rejected <= held_rejected;
      end else if (candidate_valid) begin
        decision_value <= candidate_value;
        decision_bin <= candidate_bin;
        decision_delay <= candidate_delay;
        decision_index <= candidate_index;
        decision_rejected <= rejected;
      end
    end
  end

  // DETECTION
  // A masked detection is listed but not reported, so that its pass still removes the lobe.
  logic [63:0] reported;
  logic        cancelled;
  logic        masked;
  logic        detected;
  logic        fresh;
  logic        listed;

  assign detected = decision_valid & !decision_rejected & (decision_value > threshold)
                  & (decision_value > power_floor);
  assign fresh = detected & !reported[decision_index] & !masked;
  assign listed = detected & !cancelled;

  // REPORTS
  assign stall = report_valid & !report_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (!stall) begin
      report_valid <= fresh;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!stall & fresh) begin
      report_data <= {decision_value, 8'd0, decision_delay, search_number, decision_index};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (occasion_start) begin
      reported <= '0;
    end else if (!stall & fresh) begin
      reported[decision_index] <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | occasion_start) begin
      detection_count <= '0;
    end else if (!stall & fresh) begin
      detection_count <= detection_count + 7'd1;
    end
  end

  // CANCEL LIST
  // Entry 0 is the strongest. A later detection of equal power ranks below the earlier one.
  logic [1:0]  list_valid;
  logic [31:0] list_value [2];
  logic [5:0]  list_index [2];
  logic        beats_first;
  logic        beats_second;

  assign beats_first = !list_valid[0] | (decision_value > list_value[0]);
  assign beats_second = !list_valid[1] | (decision_value > list_value[1]);

  always_ff @(posedge gated_clk) begin
    if (rst | search_start) begin
      list_valid <= '0;
    end else if (!stall & listed) begin
      if (beats_first) begin
        list_valid <= {list_valid[0], 1'b1};
      end else if (beats_second) begin
        list_valid[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!stall & listed) begin
      if (beats_first) begin
        list_value[1] <= list_value[0];
        list_index[1] <= list_index[0];
        list_root[1] <= list_root[0];
        list_delay[1] <= list_delay[0];
        list_value[0] <= decision_value;
        list_index[0] <= decision_index;
        list_root[0] <= root_index;
        list_delay[0] <= decision_bin;
      end else if (beats_second) begin
        list_value[1] <= decision_value;
        list_index[1] <= decision_index;
        list_root[1] <= root_index;
        list_delay[1] <= decision_bin;
      end
    end
  end

  assign list_count = {list_valid[1], list_valid[0] & !list_valid[1]};

  // CANCELLED USERS
  // An occasion cancels at most three passes of two users, so their indices are kept as a
  // list rather than as a mask.
  logic [1:0] mark_count;
  logic [5:0] cancelled_valid;
  logic [5:0] cancelled_index [6];
  logic [7:0] cancelled_root [6];
  logic [7:0] cancelled_bin [6];

  always_ff @(posedge gated_clk) begin
    if (occasion_start) begin
      mark_count <= '0;
      cancelled_valid <= '0;
    end else if (cancel_mark) begin
      mark_count <= mark_count + 2'd1;
      for (int pass = 0; pass < 3; pass++) begin
        if (mark_count == 2'(pass)) begin
          cancelled_valid[2 * pass +: 2] <= list_valid;
          for (int user = 0; user < 2; user++) begin
            cancelled_index[2 * pass + user] <= list_index[user];
            cancelled_root[2 * pass + user] <= list_root[user];
            cancelled_bin[2 * pass + user] <= list_delay[user];
          end
        end
      end
    end
  end

  always_comb begin
    cancelled = 1'b0;
    for (int entry = 0; entry < 6; entry++) begin
      cancelled = cancelled | (cancelled_valid[entry] & (cancelled_index[entry] == decision_index));
    end
  end

  // MASK
  // A cancelled user of this root masks bins up to two on either side of its peak.
  logic [7:0] mask_offset [6];

  always_comb begin
    masked = 1'b0;
    for (int entry = 0; entry < 6; entry++) begin
      mask_offset[entry] = decision_bin - cancelled_bin[entry] + 8'd2;
      masked = masked | (cancelled_valid[entry] & (cancelled_root[entry] == root_index)
                         & (mask_offset[entry] <= 8'd4));
    end
  end

  // STATUS
  assign tail_active = candidate_valid | release_pending | decision_valid;
  assign busy = pending | front_active | tail_active | report_valid;

  // CHECKS
  // A root arrives only after the previous one has been read, the threshold is ready before
  // the first decision of a root, and no occasion cancels more than three passes.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!root_ready || (!pending && !pick_active));
      assert (!decision_valid || multiply_count == 5'd0);
      assert (!cancel_mark || occasion_start || mark_count != 2'd3);
    end
  end

endmodule
