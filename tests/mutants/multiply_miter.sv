module multiply_miter (
  input logic        clk,
  input logic        rst,
  input logic        start,
  input logic [15:0] scale,
  input logic [23:0] mean
);

  logic [4:0]  count_ref, count_mut;
  logic [23:0] high_ref, high_mut;
  logic [15:0] low_ref, low_mut;

  // Every step is an edge of the gated clock that the counter and its readers share.
  multiply_ref u_ref (
    .gated_clk(clk), .rst, .start, .scale, .mean,
    .multiply_count(count_ref),
    .product_high  (high_ref),
    .product_low   (low_ref)
  );

  multiply_mut u_mut (
    .gated_clk(clk), .rst, .start, .scale, .mean,
    .multiply_count(count_mut),
    .product_high  (high_mut),
    .product_low   (low_mut)
  );

  logic started = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (start) loaded <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // EQUAL READS
  // The product registers have no reset, so they are compared from the first start on.
  always_comb begin
    if (started) begin
      assert ((count_ref != 5'd0) == (count_mut != 5'd0));
      if (loaded) assert (high_ref == high_mut);
      if (loaded) assert (low_ref == low_mut);
    end
  end

endmodule
