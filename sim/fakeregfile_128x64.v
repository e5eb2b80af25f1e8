// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // A read and a write of the same word on one edge return the old word, because the write
  // lands through a nonblocking assignment after the read has sampled the array.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
