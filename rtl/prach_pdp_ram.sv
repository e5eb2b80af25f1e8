// Power-delay profile memory, registered on both sides of the register file macro.
module prach_pdp_ram (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        ren;
  logic [6:0]  raddr;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic        read_clk;
  logic        write_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ren <= 1'b0;
      wen <= 1'b0;
    end else begin
      ren <= read_enable;
      wen <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      raddr <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      waddr <= write_address;
      wdata <= write_data;
    end
  end

  // MACRO CLOCK GATES
  // Each port is clocked only on the edges where it samples its enable high, in scan shift too.
  prach_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (ren),
    .test_enable(1'b0),
    .reset      (1'b0),
    .gated_clk  (read_clk)
  );

  prach_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (wen),
    .test_enable(1'b0),
    .reset      (1'b0),
    .gated_clk  (write_clk)
  );

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk     (read_clk),
    .raddr_in (raddr),
    .ren_in   (ren),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .waddr_in (waddr),
    .wen_in   (wen),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= rdata;
  end

endmodule
