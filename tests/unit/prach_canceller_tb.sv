// Unit testbench of the canceller with the reference generator and a behavioral bank.
module prach_canceller_tb;

  localparam int CASES = 7;
  localparam int PAIRS = 4;
  localparam int WORDS = 256;
  localparam int SUBCARRIERS = 139;
  localparam int RESET_CASE = 1;               // run once with a reset in mid-pass

  // Cycle of each pairs_done step, counted from the start cycle: frames of 427 cycles, and the
  // first SRAM's last write 430 cycles after its first request, which is two cycles after start.
  localparam int FIRST_DONE = 433;
  localparam int FRAME = 427;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE
  logic               start = 1'b0;
  logic               user_valid [2];
  logic [7:0]         user_root  [2];
  logic [7:0]         user_delay [2];
  logic               busy;
  logic [2:0]         pairs_done;
  logic               mem_req;
  logic               mem_we;
  logic [1:0]         mem_pair;
  logic [7:0]         mem_addr;
  logic [63:0]        mem_wdata;
  logic [63:0]        mem_rdata;
  logic               ref_req    [2];
  logic [7:0]         ref_root   [2];
  logic [7:0]         ref_k      [2];
  logic [7:0]         ref_delay  [2];
  logic signed [15:0] ref_x_re   [2];
  logic signed [15:0] ref_x_im   [2];
  logic signed [15:0] ref_w_re   [2];
  logic signed [15:0] ref_w_im   [2];
  logic signed [15:0] lane_c_re;
  logic signed [15:0] lane_c_im;

  prach_canceller u_dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .start     (start),
    .user_valid(user_valid),
    .user_root (user_root),
    .user_delay(user_delay),
    .busy      (busy),
    .pairs_done(pairs_done),
    .mem_req   (mem_req),
    .mem_we    (mem_we),
    .mem_pair  (mem_pair),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .ref_req   (ref_req),
    .ref_root  (ref_root),
    .ref_k     (ref_k),
    .ref_delay (ref_delay),
    .ref_x_re  (ref_x_re),
    .ref_x_im  (ref_x_im),
    .ref_w_re  (ref_w_re),
    .ref_w_im  (ref_w_im)
  );

  prach_refgen u_refgen (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .lane_req  (1'b0),
    .lane_root (8'd1),
    .lane_k    (8'd0),
    .lane_c_re (lane_c_re),
    .lane_c_im (lane_c_im),
    .user_req  (ref_req),
    .user_root (ref_root),
    .user_k    (ref_k),
    .user_delay(ref_delay),
    .user_x_re (ref_x_re),
    .user_x_im (ref_x_im),
    .user_w_re (ref_w_re),
    .user_w_im (ref_w_im)
  );

  // BANK
  // Request register, macro and output register, as in the bank wrapper. The output register
  // takes random data after a cycle without a read, so that a misplaced read shows.
  logic [63:0] bank [PAIRS*WORDS];
  logic        request_1;
  logic        write_1;
  logic [9:0]  address_1;
  logic [63:0] data_1;
  logic        read_2;
  logic [63:0] word_2;

  always_ff @(posedge clk) begin
    request_1 <= mem_req;
    write_1 <= mem_we;
    address_1 <= {mem_pair, mem_addr};
    data_1 <= mem_wdata;
    read_2 <= request_1 & ~write_1;
    if (request_1 & write_1) begin
      bank[address_1] <= data_1;
    end
    word_2 <= bank[address_1];
    mem_rdata <= read_2 ? word_2 : {$urandom, $urandom};
  end

  // VECTORS
  string      folder;
  logic [7:0] users [6];
  logic [63:0] expected [PAIRS*WORDS];
  logic [17:0] gains [32];
  logic [63:0] references [2*SUBCARRIERS];

  task automatic load_case(input int index);
    string name;
    name = $sformatf("%s/cancel_%0d", folder, index);
    $readmemh({name, ".users.hex"}, users);
    $readmemh({name, ".bank.hex"}, bank);
    $readmemh({name, ".result.hex"}, expected);
    $readmemh({name, ".gains.hex"}, gains);
    $readmemh({name, ".ref.hex"}, references);
    for (int j = 0; j < 2; j++) begin
      user_valid[j] = users[3*j][0];
      user_root[j] = users[3*j+1];
      user_delay[j] = users[3*j+2];
    end
  endtask

  // CHECKS
  // Inputs change on falling edges, away from the sampling edge.
  int errors = 0;
  int elapsed = 0;
  int done_cycle [PAIRS];
  int reference_count [2];
  int gain_count = 0;
  logic [2:0] pairs_before = '0;

  always_ff @(posedge clk) begin
    elapsed <= start ? 1 : elapsed + 1;
    pairs_before <= pairs_done;
    if (!rst && pairs_done != pairs_before && pairs_done != 3'd0) begin
      done_cycle[int'(pairs_done) - 1] <= elapsed;
    end
  end

  // Only the SRAM in work is accessed, and only while it belongs to the canceller.
  always_ff @(posedge clk) begin
    if (!rst && mem_req && (!busy || pairs_done > 3'd3 || mem_pair != pairs_done[1:0])) begin
      $error("access to SRAM %0d with pairs_done %0d, busy %0d", mem_pair, pairs_done, busy);
      errors++;
    end
  end

  // The unit clock stops while the canceller is idle.
  always @(posedge u_dut.unit_clk) begin
    if (!rst && !busy && !start) begin
      $error("unit clock runs while idle");
      errors++;
    end
  end

  // References in request order, every word once while estimating and once while subtracting,
  // in the copy that each antenna's multiplier takes.
  logic [16:0] copy_re [2][2];                 // antenna, user
  logic [16:0] copy_im [2][2];

  for (genvar j = 0; j < 2; j++) begin : g_copy_user
    for (genvar a = 0; a < 2; a++) begin : g_copy_antenna
      assign copy_re[a][j] = u_dut.g_user[j].g_antenna[a].copy_re;
      assign copy_im[a][j] = u_dut.g_user[j].g_antenna[a].copy_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && u_dut.multiply_load) begin
      for (int j = 0; j < 2; j++) begin
        if (u_dut.list_valid[j]) begin
          for (int a = 0; a < 2; a++) begin
            if ({copy_im[a][j], copy_re[a][j]}
                != {references[j*SUBCARRIERS + reference_count[j]][48:32],
                    references[j*SUBCARRIERS + reference_count[j]][16:0]}) begin
              $error("user %0d antenna %0d reference %0d: %0d %0d", j, a, reference_count[j],
                     signed'(copy_re[a][j]), signed'(copy_im[a][j]));
              errors++;
            end
          end
          reference_count[j] <= (reference_count[j] + 1) % SUBCARRIERS;
        end
      end
    end
  end

  // Gains appear in the operand registers on the edge after gain_load.
  always @(negedge clk) begin
    if (!rst && u_dut.gain_load) begin
      @(negedge clk);
      for (int a = 0; a < 2; a++) begin
        for (int j = 0; j < 2; j++) begin
          int index;
          logic [17:0] got_re;
          logic [17:0] got_im;
          index = ((int'(pairs_done) * 2 + a) * 2 + j) * 2;
          got_re = (j == 0) ? u_dut.g_user[0].operand_re[a] : u_dut.g_user[1].operand_re[a];
          got_im = (j == 0) ? u_dut.g_user[0].operand_im[a] : u_dut.g_user[1].operand_im[a];
          if (u_dut.list_valid[j] && (got_re != gains[index] || got_im != gains[index + 1])) begin
            $error("SRAM %0d antenna %0d user %0d gain %h %h, expected %h %h", pairs_done, a, j,
                   got_re, got_im, gains[index], gains[index + 1]);
            errors++;
          end
        end
      end
      gain_count++;
    end
  end

  task automatic check_bank(input int index);
    int wrong;
    wrong = 0;
    for (int address = 0; address < PAIRS * WORDS; address++) begin
      if (bank[address] !== expected[address]) begin
        if (wrong < 5) begin
          $error("case %0d SRAM %0d word %0d: %h, expected %h", index, address / WORDS,
                 address % WORDS, bank[address], expected[address]);
        end
        wrong++;
      end
    end
    errors += wrong;
  endtask

  // SEQUENCE
  // Called just after a falling edge.
  task automatic pulse_start();
    start = 1'b1;
    reference_count[0] = 0;
    reference_count[1] = 0;
    @(negedge clk);
    start = 1'b0;
  endtask

  // The bank check waits for the last write to pass the bank's request register and macro.
  task automatic run_case(input int index);
    load_case(index);
    pulse_start();
    if (!busy) begin
      $error("busy low after start");
      errors++;
    end
    while (busy) begin
      @(negedge clk);
    end
    if (pairs_done != 3'd4 || mem_req || ref_req[0] || ref_req[1]) begin
      $error("case %0d ends with pairs_done %0d", index, pairs_done);
      errors++;
    end
    repeat (2) @(negedge clk);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (done_cycle[pair] != FIRST_DONE + FRAME * pair) begin
        $error("case %0d SRAM %0d done after %0d cycles", index, pair, done_cycle[pair]);
        errors++;
      end
    end
    check_bank(index);
    $display("case %0d: SRAMs done after %0d %0d %0d %0d cycles", index, done_cycle[0],
             done_cycle[1], done_cycle[2], done_cycle[3]);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/unit/vectors";
    end
    user_valid = '{1'b0, 1'b0};
    user_root = '{8'd1, 8'd1};
    user_delay = '{8'd0, 8'd0};
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // A reset in mid-pass leaves the canceller idle, and a start in the first cycle after the
    // reset runs normally.
    load_case(RESET_CASE);
    pulse_start();
    repeat (700) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    if (busy || mem_req || ref_req[0] || ref_req[1] || u_dut.token_valid != '0) begin
      $error("canceller not idle in reset");
      errors++;
    end
    rst = 1'b0;

    // Cases in turn, with up to two idle cycles between them.
    for (int index = 0; index < CASES; index++) begin
      run_case(index);
      repeat (index % 3) @(negedge clk);
    end

    if (gain_count != CASES * PAIRS + 2) begin
      $error("%0d gain loads", gain_count);
      errors++;
    end
    $display("%0d passed, %0d failed", errors == 0 ? CASES : 0, errors == 0 ? 0 : CASES);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
