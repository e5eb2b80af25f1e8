module window_miter (
  input logic       clk,
  input logic [6:0] ncs,
  input logic       restart,
  input logic       advance
);

  logic [6:0]  window_count_ref, window_count_mut;
  logic        boundary_low_ref, boundary_low_mut;
  logic        boundary_high_ref, boundary_high_mut;
  logic [6:0]  window_low_ref, window_low_mut;
  logic [6:0]  window_high_ref, window_high_mut;
  logic [15:0] delay_low_ref, delay_low_mut;
  logic [15:0] delay_high_ref, delay_high_mut;
  logic [6:0]  count_ref, count_mut;
  logic [6:0]  span_ref, span_mut;
  logic [8:0]  bound_ref, bound_mut;
  logic [8:0]  after_ref, after_mut;
  logic [7:0]  origin_ref, origin_mut;
  logic [6:0]  window_ref, window_mut;
  logic [16:0] position_ref, position_mut;

  // The state registers are made ports by the proof script. The bin offset is the default
  // that the peak picker's instance takes.
  window_ref u_ref (
    .clk, .ncs, .restart, .advance,
    .window_count (window_count_ref),
    .boundary_low (boundary_low_ref),
    .boundary_high(boundary_high_ref),
    .window_low   (window_low_ref),
    .window_high  (window_high_ref),
    .delay_low    (delay_low_ref),
    .delay_high   (delay_high_ref),
    .count        (count_ref),
    .span         (span_ref),
    .bound        (bound_ref),
    .bound_after  (after_ref),
    .origin       (origin_ref),
    .window       (window_ref),
    .position     (position_ref)
  );

  window_mut u_mut (
    .clk, .ncs, .restart, .advance,
    .window_count (window_count_mut),
    .boundary_low (boundary_low_mut),
    .boundary_high(boundary_high_mut),
    .window_low   (window_low_mut),
    .window_high  (window_high_mut),
    .delay_low    (delay_low_mut),
    .delay_high   (delay_high_mut),
    .count        (count_mut),
    .span         (span_mut),
    .bound        (bound_mut),
    .bound_after  (after_mut),
    .origin       (origin_mut),
    .window       (window_mut),
    .position     (position_mut)
  );

  // INTERFACE
  // The map reads Ncs only on a restart, and the peak picker advances it over words 0 to 127
  // of a root and restarts it for the next.
  logic       restarted = 1'b0;
  logic [7:0] words;          // advances since the last restart

  // Ncs values of a legal configuration
  function automatic logic legal(logic [6:0] value);
    return value inside {7'd0, 7'd2, 7'd4, 7'd6, 7'd8, 7'd10, 7'd12, 7'd13,
                         7'd15, 7'd17, 7'd19, 7'd23, 7'd27, 7'd34, 7'd46, 7'd69};
  endfunction

  always_ff @(posedge clk) begin
    if (restart) begin
      restarted <= 1'b1;
      words <= 8'd0;
    end else if (advance) begin
      words <= words + 8'd1;
    end
  end

  always_comb begin
    if (restart) assume (legal(ncs));
    if (restarted && !restart && advance) assume (words < 8'd128);
  end

  // EQUAL OUTPUTS AND STATE
  // The map has no reset, so both copies are compared from the first restart on.
  always_comb begin
    if (restarted) begin
      assert (window_count_ref == window_count_mut);
      assert (boundary_low_ref == boundary_low_mut);
      assert (boundary_high_ref == boundary_high_mut);
      assert (window_low_ref == window_low_mut);
      assert (window_high_ref == window_high_mut);
      assert (delay_low_ref == delay_low_mut);
      assert (delay_high_ref == delay_high_mut);
      assert (count_ref == count_mut);
      assert (span_ref == span_mut);
      assert (bound_ref == bound_mut);
      assert (after_ref == after_mut);
      assert (origin_ref == origin_mut);
      assert (window_ref == window_mut);
      assert (position_ref == position_mut);
    end
  end

  // STRENGTHENING
  // The bounds lie at Ncs, at the end of the samples of no window and then every Ncs samples.
  // The next bound lies above the odd bin of the last word taken.
  logic [15:0] windows;
  logic [8:0]  gap;
  logic [16:0] last_high;

  assign windows = 16'(count_ref) * 16'(span_ref);
  assign gap = 9'd139 - 9'(16'(count_ref - 7'd1) * 16'(span_ref));
  assign last_high = position_ref - 17'd139;

  always_comb begin
    if (restarted) begin
      assert (legal(span_ref));
      assert (words <= 8'd128);
      assert (position_ref == 17'd70 + 17'd278 * 17'(words));
      if (span_ref == 7'd0) begin
        assert (bound_ref == '1 && after_ref == '1);
      end else begin
        assert (windows <= 16'd139 && windows + 16'(span_ref) > 16'd139);
        assert ((bound_ref == 9'(span_ref) && after_ref == gap)
                || (bound_ref >= gap && after_ref == bound_ref + 9'(span_ref)));
        if (words == 8'd0) assert (bound_ref == 9'(span_ref));
        if (words != 8'd0) assert (bound_ref > 9'(last_high[16:8]));
      end
    end
  end

endmodule
