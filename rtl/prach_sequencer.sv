// Order of work of an occasion: searches, cancel passes and the closing report.
module prach_sequencer
  import prach_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               swap,
  input  logic [2:0]         root_count,
  input  logic [7:0]         root [4],
  input  logic [1:0]         pass_limit,
  input  logic [15:0]        occasion_number,
  input  logic               config_error,
  input  logic               sample_error,
  output logic               processor_idle,

  output logic               lane_req,
  output logic [1:0]         lane_pair,
  output logic [7:0]         lane_addr,
  input  logic [63:0]        lane_rdata,

  output logic               ref_req,
  output logic [7:0]         ref_root,
  output logic [7:0]         ref_k,
  input  logic signed [15:0] ref_c_re,
  input  logic signed [15:0] ref_c_im,

  output logic               advance,
  output logic               in_valid,
  output logic signed [15:0] in_r_re,
  output logic signed [15:0] in_r_im,
  output logic signed [15:0] in_c_re,
  output logic signed [15:0] in_c_im,
  input  logic               lane_busy,

  output logic               search_start,
  input  logic               lane_hold,
  input  logic               root_ready,
  input  logic               combiner_idle,

  output logic               occasion_start,
  output logic [1:0]         search_number,
  output logic               cancel_mark,
  input  logic               peak_busy,
  input  logic [6:0]         detection_count,
  input  logic [1:0]         list_count,
  input  logic               peak_report_valid,
  input  logic [63:0]        peak_report_data,
  output logic               peak_report_ready,

  output logic               cancel_start,
  output logic               user_valid [2],
  input  logic               cancel_busy,
  input  logic [2:0]         pairs_done,

  output logic               report_push,
  output logic [63:0]        report_data,
  output logic               report_last,
  input  logic               report_room
);

  // Slots go from the issue decision to the lane FIFO in REFGEN_LATENCY + 1 cycles, and the
  // bank read is issued BANK_DELAY cycles after the reference lookup so that both arrive
  // together.
  localparam int STAGES = REFGEN_LATENCY + 1;
  localparam int BANK_DELAY = REFGEN_LATENCY - BANK_LATENCY;
  localparam int DEPTH = 8;
  localparam logic [7:0] LAST_SUBCARRIER = 8'd138;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    DRAIN,
    PICK,
    CANCEL
  } state_t;

  state_t      state;
  logic        control_clk;
  logic [1:0]  slot_root;
  logic [2:0]  slot_antenna;
  logic [7:0]  slot_position;
  logic [7:0]  subcarrier;
  logic        last_root;
  logic        last_slot;
  logic        pair_free;
  logic        issue;
  logic        slot_valid [STAGES];
  logic        slot_read [STAGES];   // a bank read and a reference lookup belong to the slot
  logic        slot_odd [STAGES];    // high half of the bank word
  logic [1:0]  slot_pair [BANK_DELAY+1];
  logic [7:0]  slot_k [BANK_DELAY+1];
  logic [3:0]  credit;               // slots issued and not yet taken by the lane
  logic [3:0]  fifo_count;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [31:0] residual;
  logic [63:0] fifo_write_data;
  logic        fifo_write;
  logic        fifo_nonempty;
  logic        pop;
  logic        flushing;
  logic [63:0] fifo [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [63:0] fifo_head;
  logic [2:0]  roots_ready;
  logic        search_done;
  logic        cancel;
  logic        start_pass;
  logic        closing;
  logic [63:0] closing_beat;

  // CLOCK GATE
  prach_clock_gate u_control_gate (
    .clk        (clk),
    .enable     ((state != IDLE) | swap),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (control_clk)
  );

  // ISSUE DECISION
  // The lane reads pair p only once the canceller has released it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      subcarrier[i] = slot_position[7-i];
    end
  end

  assign last_root = ({1'b0, slot_root} + 3'd1) == root_count;
  assign last_slot = last_root & (slot_antenna == 3'd7) & (slot_position == 8'd255);
  assign pair_free = ~cancel_busy | (pairs_done > {1'b0, slot_antenna[2:1]});
  assign issue = (state == ISSUE) & (credit < 4'(DEPTH)) & pair_free;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_root <= 2'd0;
      slot_antenna <= 3'd0;
      slot_position <= 8'd0;
    end else if (issue) begin
      slot_position <= slot_position + 8'd1;
      if (slot_position == 8'd255) begin
        slot_antenna <= slot_antenna + 3'd1;
        if (slot_antenna == 3'd7) begin
          slot_root <= last_root ? 2'd0 : slot_root + 2'd1;
        end
      end
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge control_clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) begin
        slot_valid[i] <= 1'b0;
        slot_read[i] <= 1'b0;
      end
    end else begin
      slot_valid[0] <= issue;
      slot_read[0] <= issue & (subcarrier <= LAST_SUBCARRIER);
      for (int i = 1; i < STAGES; i++) begin
        slot_valid[i] <= slot_valid[i-1];
        slot_read[i] <= slot_read[i-1];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    slot_odd[0] <= slot_antenna[0];
    slot_pair[0] <= slot_antenna[2:1];
    slot_k[0] <= subcarrier;
    ref_root <= root[slot_root];
    for (int i = 1; i < STAGES; i++) begin
      slot_odd[i] <= slot_odd[i-1];
    end
    for (int i = 1; i <= BANK_DELAY; i++) begin
      slot_pair[i] <= slot_pair[i-1];
      slot_k[i] <= slot_k[i-1];
    end
  end

  assign ref_req = slot_read[0];
  assign ref_k = slot_k[0];
  assign lane_req = slot_read[BANK_DELAY];
  assign lane_pair = slot_pair[BANK_DELAY];
  assign lane_addr = slot_k[BANK_DELAY];

  // LANE FIFO
  // Words past subcarrier 138 enter as zeros, because the lane's padding is part of the
  // transform.
  assign fifo_write = slot_valid[STAGES-1];
  assign residual = slot_odd[STAGES-1] ? lane_rdata[63:32] : lane_rdata[31:0];
  assign fifo_write_data = slot_read[STAGES-1] ? {ref_c_im, ref_c_re, residual} : 64'd0;
  assign fifo_nonempty = fifo_count != 4'd0;
  assign flushing = (state == DRAIN) & (credit == 4'd0) & lane_busy;
  assign advance = ~lane_hold & (fifo_nonempty | flushing);
  assign in_valid = fifo_nonempty;
  assign pop = advance & fifo_nonempty;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      credit <= 4'd0;
      fifo_count <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      credit <= credit + {3'd0, issue} - {3'd0, pop};
      fifo_count <= fifo_count + {3'd0, fifo_write} - {3'd0, pop};
      write_pointer <= write_pointer + {2'd0, fifo_write};
      read_pointer <= read_pointer + {2'd0, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    prach_clock_gate u_gate (
      .clk        (clk),
      .enable     (fifo_write & (write_pointer == 3'(i))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (entry_clk[i])
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= fifo_write_data;
    end

    assign fifo[i] = entry;
  end

  assign fifo_head = fifo[read_pointer];
  assign in_r_re = fifo_head[15:0];
  assign in_r_im = fifo_head[31:16];
  assign in_c_re = fifo_head[47:32];
  assign in_c_im = fifo_head[63:48];

  // SEARCH COMPLETION
  // The peak picker takes a root on the same edge as this count, so its busy flag already
  // covers the last root when the count is complete.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      roots_ready <= 3'd0;
    end else begin
      roots_ready <= search_start ? 3'd0 : roots_ready + {2'd0, root_ready};
    end
  end

  assign search_done = (roots_ready == root_count)
                     & combiner_idle
                     & ~peak_busy
                     & ~peak_report_valid;
  assign cancel = (search_number < pass_limit) & (list_count != 2'd0);
  assign start_pass = (state == PICK) & search_done & cancel;
  assign closing = (state == PICK) & search_done & ~cancel;

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      processor_idle <= 1'b1;
      search_number <= 2'd0;
      occasion_start <= 1'b0;
      search_start <= 1'b0;
      cancel_mark <= 1'b0;
      cancel_start <= 1'b0;
    end else begin
      occasion_start <= 1'b0;
      search_start <= 1'b0;
      cancel_mark <= 1'b0;
      cancel_start <= 1'b0;
      case (state)
        IDLE: begin
          if (swap) begin
            state <= ISSUE;
            processor_idle <= 1'b0;
            search_number <= 2'd0;
            occasion_start <= 1'b1;
            search_start <= 1'b1;
          end
        end
        ISSUE: begin
          if (issue & last_slot) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if ((credit == 4'd0) & ~lane_busy) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (start_pass) begin
            state <= CANCEL;
            cancel_mark <= 1'b1;
            cancel_start <= 1'b1;
          end else if (closing & report_room) begin
            state <= IDLE;
            processor_idle <= 1'b1;
          end
        end
        CANCEL: begin
          if (cancel_busy) begin
            state <= ISSUE;
            search_number <= search_number + 2'd1;
            search_start <= 1'b1;
          end
        end
      endcase
    end
  end

  // CANCEL LIST
  // The canceller takes the list on its start pulse, and the next search clears it in the
  // peak picker only after the canceller has answered with busy.
  assign user_valid[0] = 1'b1;
  assign user_valid[1] = list_count == 2'd2;

  // REPORTS
  // The closing beat is pushed on the edge that ends the occasion, after the last detection.
  assign closing_beat = {36'd0, sample_error, config_error, search_number, 1'b0, detection_count,
                         occasion_number};
  assign peak_report_ready = report_room;
  assign report_push = report_room & (closing | peak_report_valid);
  assign report_data = closing ? closing_beat : peak_report_data;
  assign report_last = closing;

endmodule
