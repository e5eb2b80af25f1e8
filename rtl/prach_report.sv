// Report FIFO of 16 beats and the report stream master.
module prach_report (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        rst_n_sampled,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        room,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // The output register holds the oldest beat and the buffer up to 15 more. Bits 31:28 are
  // zero in both beat formats and are not stored.
  localparam int ENTRY_WIDTH = 61;

  logic                   port_open;
  logic                   pop;
  logic                   head_valid;
  logic                   head_free;
  logic                   load_from_buffer;
  logic                   load_from_push;
  logic                   write_buffer;
  logic                   next_head_valid;
  logic [3:0]             next_count;
  logic [3:0]             count;       // beats in the buffer, 0 to 15
  logic [3:0]             read_pointer;
  logic [3:0]             write_pointer;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-2:0] head_data;
  logic [ENTRY_WIDTH-1:0] buffer [16];
  logic [15:0]            entry_clk;
  logic                   head_clk;

  assign port_open = rst_n & rst_n_sampled & ~rst;
  assign pop = m_axis_tvalid & m_axis_tready;

  // HEAD AND BUFFER CONTROL
  assign head_free = ~head_valid | pop;
  assign load_from_buffer = head_free & (count != 4'd0);
  assign load_from_push = head_free & (count == 4'd0) & push;
  assign write_buffer = push & ~load_from_push;
  assign next_head_valid = ~head_free | (count != 4'd0) | push;
  assign next_count = count + {3'd0, write_buffer} - {3'd0, load_from_buffer};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      count <= 4'd0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      room <= 1'b1;
    end else begin
      head_valid <= next_head_valid;
      count <= next_count;
      read_pointer <= read_pointer + {3'd0, load_from_buffer};
      write_pointer <= write_pointer + {3'd0, write_buffer};
      room <= ~(next_head_valid & (next_count == 4'd15));
    end
  end

  always_ff @(posedge clk) begin
    m_axis_tvalid <= port_open & next_head_valid;
  end

  // A push is only made with room, so a full FIFO takes one only on the edge that pops it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || room || pop);
    end
  end

  // BUFFER
  assign push_entry = {push_last, push_data[63:32], push_data[27:0]};

  for (genvar i = 0; i < 16; i++) begin : g_entry
    prach_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_buffer & (write_pointer == 4'(i))),
      .test_enable(scan_en),
      .reset      (rst),
      .gated_clk  (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= push_entry;
    end

    assign buffer[i] = entry;
  end

  // OUTPUT REGISTER
  prach_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_from_buffer | load_from_push),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (head_clk)
  );

  // The source depends on the buffer alone, so that m_axis_tready only reaches the gate.
  assign head_entry = (count != 4'd0) ? buffer[read_pointer] : push_entry;

  always_ff @(posedge head_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tlast <= head_entry[ENTRY_WIDTH-1];
    end
  end

  always_ff @(posedge head_clk) begin
    head_data <= head_entry[ENTRY_WIDTH-2:0];
  end

  assign m_axis_tdata = {head_data[59:28], 4'd0, head_data[27:0]};

endmodule
