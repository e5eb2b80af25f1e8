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

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk     (clk),
    .raddr_in (raddr),
    .ren_in   (ren),
    .rdata_out(rdata),
    .wclk     (clk),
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
