module pair_miter (
  input logic clk,
  input logic rst,
  input logic start
);

  logic       issuing_ref, issuing_mut;
  logic [8:0] step_ref, step_mut;
  logic [1:0] pair_ref, pair_mut;

  // Every step is an edge of the canceller's unit clock.
  pair_ref u_ref (
    .unit_clk  (clk), .rst, .start,
    .issuing   (issuing_ref),
    .step      (step_ref),
    .issue_pair(pair_ref)
  );

  pair_mut u_mut (
    .unit_clk  (clk), .rst, .start,
    .issuing   (issuing_mut),
    .step      (step_mut),
    .issue_pair(pair_mut)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (started) begin
      assert (issuing_ref == issuing_mut);
      assert (step_ref == step_mut);
    end
  end

  // STRENGTHENING
  // The mutant adds 2 to the pair on every edge out of reset. That commutes with the
  // increment, so the two pairs differ by 2 exactly when an odd number of edges has passed
  // since start. A frame has an odd number of edges, so while issuing that number is odd when
  // the step's and the pair's bit 0 match. The bad case runs as a BMC and leaves it out.
`ifndef BAD_CASE
  always_comb begin
    if (started && issuing_ref) begin
      assert (pair_mut == (pair_ref ^ {~(pair_ref[0] ^ step_ref[0]), 1'b0}));
    end
  end
`endif

endmodule
