// Cyclic-shift window and in-window delay of the two bins of each profile word.
module prach_window_map #(
  parameter int BIN_OFFSET = 70   // a bin joins the window starting up to half a bin above it
) (
  input  logic        clk,
  input  logic [6:0]  ncs,
  input  logic        restart,       // next word is word 0
  input  logic        advance,       // current word is consumed
  output logic [6:0]  window_count,
  output logic        boundary_low,  // a window or gap starts at the even bin
  output logic        boundary_high, // a window or gap starts at the odd bin
  output logic [6:0]  window_low,    // window count marks a bin of no window
  output logic [6:0]  window_high,
  output logic [15:0] delay_low,
  output logic [15:0] delay_high
);

  // WINDOW TABLES
  // Window and gap boundaries are whole samples, so they are kept in units of 256.
  logic [6:0] count_table [128];
  logic [7:0] gap_table [128];   // first sample of window count - 1

  for (genvar i = 0; i < 128; i++) begin : g_table
    localparam int COUNT = (i < 2) ? 1 : 139 / i;
    assign count_table[i] = 7'(COUNT);
    assign gap_table[i] = 8'(139 - (COUNT - 1) * i);
  end

  // STATE
  logic [6:0]  count;
  logic [6:0]  span;          // Ncs
  logic [8:0]  bound;         // sample at which the next window or gap starts
  logic [8:0]  bound_after;   // sample at which the one after it starts
  logic [7:0]  origin;        // first sample of the current window
  logic [6:0]  window;
  logic [16:0] position;      // 139 n of the even bin plus the offset, in 1/256 sample

  assign window_count = count;

  // BINS OF THE WORD
  logic [16:0] position_high;
  logic [6:0]  following;
  logic [6:0]  following_low;
  logic [7:0]  origin_low;
  logic [7:0]  origin_high;
  logic [17:0] difference_low;
  logic [17:0] difference_high;

  assign position_high = position + 17'd139;

  assign boundary_low = position[16:8] >= bound;
  assign boundary_high = boundary_low ? position_high[16:8] >= bound_after
                                      : position_high[16:8] >= bound;

  assign following = (window == 7'd0) ? count : window - 7'd1;
  assign window_low = boundary_low ? following : window;
  assign following_low = (window_low == 7'd0) ? count : window_low - 7'd1;
  assign window_high = boundary_high ? following_low : window_low;

  assign origin_low = boundary_low ? bound[7:0] : origin;
  assign origin_high = boundary_high ? (boundary_low ? bound_after[7:0] : bound[7:0]) : origin_low;

  // The offset can put a bin just below its window's first sample, where the delay is zero.
  assign difference_low = {1'b0, position} - {2'b0, origin_low, 8'd0} - 18'(BIN_OFFSET);
  assign difference_high = {1'b0, position_high} - {2'b0, origin_high, 8'd0} - 18'(BIN_OFFSET);
  assign delay_low = difference_low[17] ? 16'd0 : difference_low[15:0];
  assign delay_high = difference_high[17] ? 16'd0 : difference_high[15:0];

  // NEXT WORD
  logic       crossed_once;
  logic       crossed_twice;
  logic [8:0] bound_next;
  logic [8:0] bound_after_next;

  assign crossed_once = boundary_low ^ boundary_high;
  assign crossed_twice = boundary_low & boundary_high;
  assign bound_next = crossed_twice ? bound_after + {2'b0, span}
                    : (crossed_once ? bound_after : bound);
  assign bound_after_next = crossed_twice ? bound_after + {1'b0, span, 1'b0}
                          : (crossed_once ? bound_after + {2'b0, span} : bound_after);

  always_ff @(posedge clk) begin
    if (restart) begin
      count <= count_table[ncs];
      span <= ncs;
      bound <= (ncs == 7'd0) ? '1 : {2'b0, ncs};
      bound_after <= (ncs == 7'd0) ? '1 : {1'b0, gap_table[ncs]};
      origin <= '0;
      window <= '0;
      position <= 17'(BIN_OFFSET);
    end else if (advance) begin
      bound <= bound_next;
      bound_after <= bound_after_next;
      origin <= origin_high;
      window <= window_high;
      position <= position + 17'd278;
    end
  end

endmodule
