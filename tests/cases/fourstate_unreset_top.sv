// Stand-in top whose m_axis_tlast register has no reset, for the four-state check.
module prach_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst_n_sampled;

  always_ff @(posedge clk) begin
    rst_n_sampled <= rst_n;
    s_axis_tready <= rst_n & rst_n_sampled;
    m_axis_tvalid <= 1'b0;
  end

  // Loaded only with a report, so it stays unknown after reset.
  always_ff @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      m_axis_tlast <= s_axis_tlast;
    end
  end

  assign m_axis_tdata = '0;
  assign scan_out = '0;

endmodule
