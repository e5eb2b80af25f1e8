// One radix-2^2 stage pair of the streaming inverse FFT, with its twiddle multiplier in front.
module prach_ifft_stage #(
  parameter int STAGE = 0,         // stage pair 0 to 3
  parameter int INPUT_OFFSET = 0   // steps from the lane input to this stage's input
) (
  input  logic               clk,
  input  logic               restart,  // realign the position counters
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  localparam int SPAN_BITS = 2 * STAGE;
  localparam int SPAN = 2 ** SPAN_BITS;
  localparam int TWIDDLE_LATENCY = (STAGE > 0) ? 2 : 0;
  localparam int FIRST_OFFSET = INPUT_OFFSET + TWIDDLE_LATENCY;
  localparam int SECOND_OFFSET = FIRST_OFFSET + SPAN + 1;

  // Every counter holds the stream position of the sample at its point of use, modulo its
  // own range, so its start value is minus that point's distance from the lane input.
  localparam logic [SPAN_BITS:0] FIRST_START = (SPAN_BITS + 1)'(-FIRST_OFFSET);
  localparam logic [SPAN_BITS+1:0] SECOND_START = (SPAN_BITS + 2)'(-SECOND_OFFSET);

  logic signed [16:0] first_re;
  logic signed [16:0] first_im;

  // TWIDDLE MULTIPLIER
  generate
    if (STAGE > 0) begin : g_twiddle
      // The index counter runs two steps ahead, one for the index register and one for the
      // table lookup.
      localparam logic [SPAN_BITS+1:0] INDEX_START = (SPAN_BITS + 2)'(2 - INPUT_OFFSET);

      logic [SPAN_BITS+1:0] index_count;
      logic [1:0]           quarter;
      logic [7:0]           step;
      logic [7:0]           next_index;
      logic [7:0]           index;
      logic                 bypass;       // first quarter, which takes no twiddle
      logic signed [15:0]   table_re;
      logic signed [15:0]   table_im;
      logic signed [16:0]   twiddle_re;
      logic signed [16:0]   twiddle_im;

      always_ff @(posedge clk) begin
        if (restart) begin
          index_count <= INDEX_START;
        end else begin
          index_count <= index_count + 1'b1;
        end
      end

      assign quarter = index_count[SPAN_BITS+1:SPAN_BITS];
      assign step = 8'(index_count[SPAN_BITS-1:0]) << (6 - SPAN_BITS);

      always_comb begin
        case (quarter)
          2'd0: next_index = 8'd0;
          2'd1: next_index = step << 1;
          2'd2: next_index = step;
          default: next_index = step + (step << 1);
        endcase
      end

      always_ff @(posedge clk) begin
        index <= next_index;
        bypass <= quarter == 2'd0;
      end

      prach_rom_twiddle u_table (
        .index(index),
        .re   (table_re),
        .im   (table_im)
      );

      // A coefficient of 32768 passes the upper element through the multiplier exactly, so
      // all four elements keep the same latency.
      always_ff @(posedge clk) begin
        twiddle_re <= bypass ? 17'sd32768 : 17'(table_re);
        twiddle_im <= bypass ? 17'sd0 : 17'(table_im);
      end

      prach_cmul #(
        .DATA_WIDTH       (17),
        .COEFFICIENT_WIDTH(17),
        .PRODUCT_WIDTH    (17)
      ) u_multiply (
        .clk       (clk),
        .a_re      (in_re),
        .a_im      (in_im),
        .b_re      (twiddle_re),
        .b_im      (twiddle_im),
        .product_re(first_re),
        .product_im(first_im)
      );
    end else begin : g_direct
      assign first_re = in_re;
      assign first_im = in_im;
    end
  endgenerate

  // POSITION COUNTERS
  logic [SPAN_BITS:0]   first_count;
  logic [SPAN_BITS+1:0] second_count;

  always_ff @(posedge clk) begin
    if (restart) begin
      first_count <= FIRST_START;
      second_count <= SECOND_START;
    end else begin
      first_count <= first_count + 1'b1;
      second_count <= second_count + 1'b1;
    end
  end

  // BUTTERFLIES
  logic signed [16:0] middle_re;
  logic signed [16:0] middle_im;

  prach_butterfly #(
    .SPAN(SPAN)
  ) u_first (
    .clk        (clk),
    .second_half(first_count[SPAN_BITS]),
    .rotate     (1'b0),
    .in_re      (first_re),
    .in_im      (first_im),
    .out_re     (middle_re),
    .out_im     (middle_im)
  );

  prach_butterfly #(
    .SPAN(2 * SPAN)
  ) u_second (
    .clk        (clk),
    .second_half(second_count[SPAN_BITS+1]),
    .rotate     (second_count[SPAN_BITS+1:SPAN_BITS] == 2'd3),
    .in_re      (middle_re),
    .in_im      (middle_im),
    .out_re     (out_re),
    .out_im     (out_im)
  );

endmodule
