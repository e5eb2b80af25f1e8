// Canceller: gain estimate and in-place subtraction of the listed users, one SRAM after another.
module prach_canceller
  import prach_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic               user_valid [2],
  input  logic [7:0]         user_root  [2],
  input  logic [7:0]         user_delay [2],
  output logic               busy,
  output logic [2:0]         pairs_done,
  output logic               mem_req,
  output logic               mem_we,
  output logic [1:0]         mem_pair,
  output logic [7:0]         mem_addr,
  output logic [63:0]        mem_wdata,
  input  logic [63:0]        mem_rdata,
  output logic               ref_req    [2],
  output logic [7:0]         ref_root   [2],
  output logic [7:0]         ref_k      [2],
  output logic [7:0]         ref_delay  [2],
  input  logic signed [15:0] ref_x_re   [2],
  input  logic signed [15:0] ref_x_im   [2],
  input  logic signed [15:0] ref_w_re   [2],
  input  logic signed [15:0] ref_w_im   [2]
);

  // SCHEDULE
  // Offsets count cycles from a reference request. Reads are placed so that the read word meets
  // its reference (estimate) or its two products (subtraction) at the multipliers.
  localparam int LAST_WORD = 138;
  localparam int INPUT_LATENCY = 1;                                     // input registers
  localparam int MULTIPLY_LATENCY = 2;
  localparam int COPY_LATENCY = 1;                                      // reference copies
  localparam int GAIN_DELAY = 3;                                        // last product to gains
  localparam int REFERENCE_DELAY = REFGEN_LATENCY + INPUT_LATENCY + MULTIPLY_LATENCY
                                 + COPY_LATENCY;                        // request to ref_j(k)
  localparam int PRODUCT_DELAY = REFERENCE_DELAY + MULTIPLY_LATENCY;    // request to p(k) or s_j(k)
  localparam int ESTIMATE_READ = REFERENCE_DELAY - 1 - BANK_LATENCY;    // request to estimate read
  localparam int SUBTRACT_READ = PRODUCT_DELAY - 1 - BANK_LATENCY;      // request to subtract read

  // Steps of an SRAM's frame. The first subtract request waits for the gains, and the next
  // frame's first read follows the last write.
  localparam int SUBTRACT_FIRST = LAST_WORD + MULTIPLY_LATENCY + GAIN_DELAY;
  localparam int SUBTRACT_LAST = SUBTRACT_FIRST + 2 * LAST_WORD;
  localparam int FRAME = SUBTRACT_LAST + MULTIPLY_LATENCY + BANK_LATENCY + 3;

  // UNIT CLOCK
  logic unit_clk;

  prach_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (busy | start),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (unit_clk)
  );

  // CANCEL LIST
  logic [1:0] list_valid;
  logic [7:0] list_root  [2];
  logic [7:0] list_delay [2];

  always_ff @(posedge unit_clk) begin
    if (start) begin
      list_valid <= {user_valid[1], user_valid[0]};
      list_root <= user_root;
      list_delay <= user_delay;
    end
  end

  // PASS STATUS
  logic write_last;                    // the write on the port is an SRAM's last

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b0;
      pairs_done <= '0;
    end else if (start) begin
      busy <= 1'b1;
      pairs_done <= '0;
    end else if (write_last) begin
      busy <= pairs_done != 3'd3;
      pairs_done <= pairs_done + 3'd1;
    end
  end

  // REQUEST STEPS
  logic       issuing;
  logic [8:0] step;
  logic [1:0] issue_pair;
  logic [8:0] subtract_offset;
  logic       estimate_step;
  logic       subtract_step;
  logic       request_step;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      issuing <= 1'b0;
      step <= '0;
      issue_pair <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      step <= '0;
      issue_pair <= '0;
    end else if (issuing) begin
      if (step == 9'(FRAME - 1)) begin
        issuing <= issue_pair != 2'd3;
        step <= '0;
        issue_pair <= issue_pair + 2'd1;
      end else begin
        step <= step + 9'd1;
      end
    end
  end

  assign subtract_offset = step - 9'(SUBTRACT_FIRST);
  assign estimate_step = issuing & (step <= 9'(LAST_WORD));
  assign subtract_step = issuing & (step >= 9'(SUBTRACT_FIRST)) & (step <= 9'(SUBTRACT_LAST))
                       & ~subtract_offset[0];
  assign request_step = estimate_step | subtract_step;

  // REQUEST TOKENS
  // Token i is the request that reached the reference generator i cycles ago.
  logic [PRODUCT_DELAY:0] token_valid;
  logic [PRODUCT_DELAY:0] token_subtract;
  logic [1:0]             request;
  logic [7:0]             request_k;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      token_valid <= '0;
      request <= '0;
    end else begin
      token_valid <= {token_valid[PRODUCT_DELAY-1:0], request_step};
      request <= {2{request_step}} & list_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    token_subtract <= {token_subtract[PRODUCT_DELAY-1:0], subtract_step};
    if (request_step) begin
      request_k <= subtract_step ? subtract_offset[8:1] : step[7:0];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_request
    assign ref_req[j] = request[j];
    assign ref_root[j] = list_root[j];
    assign ref_k[j] = request_k;
    assign ref_delay[j] = list_delay[j];
  end

  // PIPELINE EVENTS
  logic estimate_read;                 // load a read of an estimate word onto the port
  logic subtract_read;                 // load a read of a subtract word onto the port
  logic write_issue;                   // load a write onto the port
  logic input_load;                    // refgen values ready for the input registers
  logic reference_load;                // input registers ready for the reference multipliers
  logic copy_load;                     // references ready for the copy registers
  logic estimate_operand;              // read word ready for the operand registers
  logic multiply_load;                 // references ready for the gain multipliers
  logic residual_load;                 // read word ready for the residual register
  logic accumulate;                    // estimate products ready
  logic first_term;
  logic scale;                         // accumulators final, scale them to gains in place
  logic gain_load;                     // gains into the operand registers
  logic [7:0] term_count;

  assign estimate_read = token_valid[ESTIMATE_READ-1] & ~token_subtract[ESTIMATE_READ-1];
  assign subtract_read = token_valid[SUBTRACT_READ-1] & token_subtract[SUBTRACT_READ-1];
  assign write_issue = token_valid[PRODUCT_DELAY] & token_subtract[PRODUCT_DELAY];
  assign input_load = token_valid[REFGEN_LATENCY];
  assign reference_load = token_valid[REFGEN_LATENCY+INPUT_LATENCY];
  assign copy_load = token_valid[REFERENCE_DELAY-COPY_LATENCY];
  assign estimate_operand = token_valid[REFERENCE_DELAY-1] & ~token_subtract[REFERENCE_DELAY-1];
  assign multiply_load = token_valid[REFERENCE_DELAY];
  assign residual_load = token_valid[PRODUCT_DELAY-1] & token_subtract[PRODUCT_DELAY-1];
  assign accumulate = token_valid[PRODUCT_DELAY] & ~token_subtract[PRODUCT_DELAY];
  assign first_term = term_count == '0;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      term_count <= '0;
      scale <= 1'b0;
      gain_load <= 1'b0;
    end else begin
      scale <= accumulate & (term_count == 8'(LAST_WORD));
      gain_load <= scale;
      if (accumulate) begin
        term_count <= (term_count == 8'(LAST_WORD)) ? '0 : term_count + 8'd1;
      end
    end
  end

  // BANK PORT
  // Every access goes to the SRAM in work, whose number is the count of finished SRAMs.
  logic [7:0] read_next;
  logic [7:0] write_next;

  assign mem_pair = pairs_done[1:0];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      read_next <= '0;
      write_next <= '0;
      write_last <= 1'b0;
    end else begin
      mem_req <= estimate_read | subtract_read | write_issue;
      mem_we <= write_issue;
      write_last <= write_issue & (write_next == 8'(LAST_WORD));
      if (estimate_read | subtract_read) begin
        mem_addr <= read_next;
        read_next <= (read_next == 8'(LAST_WORD)) ? '0 : read_next + 8'd1;
      end else if (write_issue) begin
        mem_addr <= write_next;
        write_next <= (write_next == 8'(LAST_WORD)) ? '0 : write_next + 8'd1;
      end
    end
  end

  // READ WORD FIELDS
  logic signed [15:0] read_re [2];
  logic signed [15:0] read_im [2];

  for (genvar a = 0; a < 2; a++) begin : g_read
    assign read_re[a] = mem_rdata[32*a +: 16];
    assign read_im[a] = mem_rdata[32*a+16 +: 16];
  end

  // GAIN
  // 7544 = 2^13 - 2^9 - 2^7 - 2^3
  function automatic logic signed [17:0] gain(input logic signed [25:0] sum);
    logic signed [39:0] wide;
    logic signed [39:0] scaled;
    wide = 40'(sum);
    scaled = (wide <<< 13) - (wide <<< 9) - (wide <<< 7) - (wide <<< 3) + 40'(2**19);
    return 18'(scaled >>> 20);
  endfunction

  // USERS
  logic signed [16:0] reference_re [2];
  logic signed [16:0] reference_im [2];
  logic signed [18:0] product_re   [2][2];   // antenna, user
  logic signed [18:0] product_im   [2][2];

  for (genvar j = 0; j < 2; j++) begin : g_user
    logic               input_clk;
    logic               operand_clk;
    logic               accumulate_clk;
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [17:0] operand_re [2];      // R_a(k) while estimating, g(a,j) while subtracting
    logic signed [17:0] operand_im [2];
    logic signed [25:0] sum_re     [2];      // accumulator, then the gain
    logic signed [25:0] sum_im     [2];

    // input registers
    // The reference generator is placed apart from the canceller, so its values take a register
    // stage here before they reach a multiplier.
    prach_clock_gate u_input_gate (
      .clk        (unit_clk),
      .enable     (list_valid[j] & input_load),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (input_clk)
    );

    always_ff @(posedge input_clk) begin
      x_re <= ref_x_re[j];
      x_im <= ref_x_im[j];
      w_re <= ref_w_re[j];
      w_im <= ref_w_im[j];
    end

    // reference ref_j(k) = X_u(k) * W((k * d) mod 256)
    prach_cancel_multiplier #(
      .A_WIDTH  (16),
      .B_WIDTH  (16),
      .OUT_WIDTH(17)
    ) u_reference_multiplier (
      .clk      (unit_clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (reference_load & list_valid[j]),
      .conjugate(1'b0),
      .a_re     (x_re),
      .a_im     (x_im),
      .b_re     (w_re),
      .b_im     (w_im),
      .out_re   (reference_re[j]),
      .out_im   (reference_im[j])
    );

    // operand registers
    prach_clock_gate u_operand_gate (
      .clk        (unit_clk),
      .enable     (list_valid[j] & (estimate_operand | gain_load)),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      for (int a = 0; a < 2; a++) begin
        if (gain_load) begin
          operand_re[a] <= sum_re[a][17:0];
          operand_im[a] <= sum_im[a][17:0];
        end else begin
          operand_re[a] <= 18'(read_re[a]);
          operand_im[a] <= 18'(read_im[a]);
        end
      end
    end

    // R_a * conj(ref_j) while estimating, g(a,j) * ref_j while subtracting
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic               copy_clk;
      logic signed [16:0] copy_re;
      logic signed [16:0] copy_im;
      logic               conjugate;

      // Each antenna's multiplier takes its own copy of the reference, placed beside it, because
      // one register cannot reach the partial products of both multipliers in time.
      prach_clock_gate u_copy_gate (
        .clk        (unit_clk),
        .enable     (list_valid[j] & copy_load),
        .test_enable(scan_en),
        .reset      (rst),
        .gated_clk  (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy_re <= reference_re[j];
        copy_im <= reference_im[j];
      end

      // Every multiplier has its own mode register, because the mode selects a whole adder's
      // inputs in its second stage.
      always_ff @(posedge unit_clk) begin
        conjugate <= ~token_subtract[REFERENCE_DELAY];
      end

      prach_cancel_multiplier #(
        .A_WIDTH  (18),
        .B_WIDTH  (17),
        .OUT_WIDTH(19)
      ) u_multiplier (
        .clk      (unit_clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .in_valid (multiply_load & list_valid[j]),
        .conjugate(conjugate),
        .a_re     (operand_re[a]),
        .a_im     (operand_im[a]),
        .b_re     (copy_re),
        .b_im     (copy_im),
        .out_re   (product_re[a][j]),
        .out_im   (product_im[a][j])
      );
    end

    // accumulators
    // The gain is scaled in the accumulator a cycle before it moves to the operand registers,
    // because the scaling and the operand select do not fit in one cycle together.
    prach_clock_gate u_accumulate_gate (
      .clk        (unit_clk),
      .enable     (list_valid[j] & (accumulate | scale)),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      for (int a = 0; a < 2; a++) begin
        if (scale) begin
          sum_re[a] <= 26'(gain(sum_re[a]));
          sum_im[a] <= 26'(gain(sum_im[a]));
        end else if (first_term) begin
          sum_re[a] <= 26'(product_re[a][j]);
          sum_im[a] <= 26'(product_im[a][j]);
        end else begin
          sum_re[a] <= sum_re[a] + 26'(product_re[a][j]);
          sum_im[a] <= sum_im[a] + 26'(product_im[a][j]);
        end
      end
    end
  end

  // SUBTRACTION
  logic               residual_clk;
  logic               write_clk;
  logic [63:0]        residual;
  logic signed [15:0] result_re [2];
  logic signed [15:0] result_im [2];

  prach_clock_gate u_residual_gate (
    .clk        (unit_clk),
    .enable     (residual_load),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= mem_rdata;
  end

  // s_1 is zero when the list holds one user.
  logic signed [19:0] second_re     [2];
  logic signed [19:0] second_im     [2];
  logic signed [19:0] difference_re [2];
  logic signed [19:0] difference_im [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (list_valid[1]) begin
        second_re[a] = 20'(product_re[a][1]);
        second_im[a] = 20'(product_im[a][1]);
      end else begin
        second_re[a] = '0;
        second_im[a] = '0;
      end
      difference_re[a] = 20'(signed'(residual[32*a +: 16])) - 20'(product_re[a][0]) - second_re[a];
      difference_im[a] = 20'(signed'(residual[32*a+16 +: 16])) - 20'(product_im[a][0])
                       - second_im[a];
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (difference_re[a] > 20'sd32767) begin
        result_re[a] = 16'sd32767;
      end else if (difference_re[a] < -20'sd32768) begin
        result_re[a] = -16'sd32768;
      end else begin
        result_re[a] = 16'(difference_re[a]);
      end
      if (difference_im[a] > 20'sd32767) begin
        result_im[a] = 16'sd32767;
      end else if (difference_im[a] < -20'sd32768) begin
        result_im[a] = -16'sd32768;
      end else begin
        result_im[a] = 16'(difference_im[a]);
      end
    end
  end

  prach_clock_gate u_write_gate (
    .clk        (unit_clk),
    .enable     (write_issue),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    mem_wdata <= {result_im[1], result_re[1], result_im[0], result_re[0]};
  end

endmodule
