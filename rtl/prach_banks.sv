// Capture and process sets of bank SRAMs with their port ownership.
module prach_banks
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        swap,

  input  logic        capture_we,
  input  logic [1:0]  capture_pair,
  input  logic [7:0]  capture_addr,
  input  logic [63:0] capture_wdata,

  input  logic        lane_req,
  input  logic [1:0]  lane_pair,
  input  logic [7:0]  lane_addr,
  output logic [63:0] lane_rdata,

  input  logic        cancel_req,
  input  logic        cancel_we,
  input  logic [1:0]  cancel_pair,
  input  logic [7:0]  cancel_addr,
  input  logic [63:0] cancel_wdata,
  output logic [63:0] cancel_rdata
);

  logic        capture_is_b;  // set B captures, set A is processed
  logic [3:0]  capture_hit;
  logic [3:0]  lane_hit;
  logic [3:0]  cancel_hit;
  logic [3:0]  process_req;
  logic [3:0]  process_we;
  logic [7:0]  process_addr [4];
  logic [3:0]  a_req;
  logic [3:0]  a_we;
  logic [7:0]  a_addr [4];
  logic [63:0] a_wdata [4];
  logic [63:0] a_rdata [4];
  logic [3:0]  b_req;
  logic [3:0]  b_we;
  logic [7:0]  b_addr [4];
  logic [63:0] b_wdata [4];
  logic [63:0] b_rdata [4];
  logic [63:0] process_rdata [4];
  logic [1:0]  lane_pair_pipe [BANK_LATENCY];
  logic [1:0]  cancel_pair_pipe [BANK_LATENCY];

  // SET SELECT
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_is_b <= 1'b0;
    end else if (swap) begin
      capture_is_b <= ~capture_is_b;
    end
  end

  // REQUEST DECODE
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      capture_hit[p] = capture_we & (capture_pair == 2'(p));
      lane_hit[p] = lane_req & (lane_pair == 2'(p));
      cancel_hit[p] = cancel_req & (cancel_pair == 2'(p));
      process_req[p] = lane_hit[p] | cancel_hit[p];
      process_we[p] = cancel_hit[p] & cancel_we;
      process_addr[p] = lane_hit[p] ? lane_addr : cancel_addr;
    end
  end

  // Two requesters on one SRAM would mean that the sequencer let the lane read a pair that
  // the canceller still owns.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((lane_hit & cancel_hit) == 4'b0);
    end
  end

  // PORT MUXES
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      a_req[p] = capture_is_b ? process_req[p] : capture_hit[p];
      a_we[p] = capture_is_b ? process_we[p] : 1'b1;
      a_addr[p] = capture_is_b ? process_addr[p] : capture_addr;
      a_wdata[p] = capture_is_b ? cancel_wdata : capture_wdata;
      b_req[p] = capture_is_b ? capture_hit[p] : process_req[p];
      b_we[p] = capture_is_b ? 1'b1 : process_we[p];
      b_addr[p] = capture_is_b ? capture_addr : process_addr[p];
      b_wdata[p] = capture_is_b ? capture_wdata : cancel_wdata;
    end
  end

  // SRAMS
  prach_sram_256x64 u_set_a_0 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (a_req[0]),
    .we     (a_we[0]),
    .addr   (a_addr[0]),
    .wdata  (a_wdata[0]),
    .rdata  (a_rdata[0])
  );

  prach_sram_256x64 u_set_a_1 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (a_req[1]),
    .we     (a_we[1]),
    .addr   (a_addr[1]),
    .wdata  (a_wdata[1]),
    .rdata  (a_rdata[1])
  );

  prach_sram_256x64 u_set_a_2 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (a_req[2]),
    .we     (a_we[2]),
    .addr   (a_addr[2]),
    .wdata  (a_wdata[2]),
    .rdata  (a_rdata[2])
  );

  prach_sram_256x64 u_set_a_3 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (a_req[3]),
    .we     (a_we[3]),
    .addr   (a_addr[3]),
    .wdata  (a_wdata[3]),
    .rdata  (a_rdata[3])
  );

  prach_sram_256x64 u_set_b_0 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (b_req[0]),
    .we     (b_we[0]),
    .addr   (b_addr[0]),
    .wdata  (b_wdata[0]),
    .rdata  (b_rdata[0])
  );

  prach_sram_256x64 u_set_b_1 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (b_req[1]),
    .we     (b_we[1]),
    .addr   (b_addr[1]),
    .wdata  (b_wdata[1]),
    .rdata  (b_rdata[1])
  );

  prach_sram_256x64 u_set_b_2 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (b_req[2]),
    .we     (b_we[2]),
    .addr   (b_addr[2]),
    .wdata  (b_wdata[2]),
    .rdata  (b_rdata[2])
  );

  prach_sram_256x64 u_set_b_3 (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (b_req[3]),
    .we     (b_we[3]),
    .addr   (b_addr[3]),
    .wdata  (b_wdata[3]),
    .rdata  (b_rdata[3])
  );


  // READ RETURN
  // The pair of each read travels with it, so that the returned word is taken from the SRAM
  // that was read. The process set cannot change while reads are in flight.
  always_ff @(posedge clk) begin
    lane_pair_pipe[0] <= lane_pair;
    cancel_pair_pipe[0] <= cancel_pair;
    for (int i = 1; i < BANK_LATENCY; i++) begin
      lane_pair_pipe[i] <= lane_pair_pipe[i-1];
      cancel_pair_pipe[i] <= cancel_pair_pipe[i-1];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      process_rdata[p] = capture_is_b ? a_rdata[p] : b_rdata[p];
    end
  end

  assign lane_rdata = process_rdata[lane_pair_pipe[BANK_LATENCY-1]];
  assign cancel_rdata = process_rdata[cancel_pair_pipe[BANK_LATENCY-1]];

endmodule
