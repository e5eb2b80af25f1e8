// Bank SRAM of 256 words of 64 bits, registered on both sides of the macro.
module prach_sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ram_clk;
  logic        macro_clk;
  logic        chip_enable;   // macro ce_in
  logic        write_enable;  // macro we_in
  logic [7:0]  address;
  logic [63:0] write_data;
  logic        read_pending;  // macro output holds a word read on the last edge
  logic [63:0] ram_rdata;

  // REGISTER CLOCK GATE
  prach_clock_gate u_gate (
    .clk        (clk),
    .enable     (req | chip_enable | read_pending),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (ram_clk)
  );

  // MACRO INPUT REGISTERS
  always_ff @(posedge ram_clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      chip_enable <= req;
      read_pending <= chip_enable & ~write_enable;
    end
  end

  always_ff @(posedge ram_clk) begin
    write_enable <= we;
    address <= addr;
    write_data <= wdata;
  end

  // MACRO CLOCK GATE
  // The macro is clocked only on the edges where it samples its chip enable high, in scan shift
  // too. Its test pin stays low, so that shift does not clock it on every edge.
  prach_clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(1'b0),
    .reset      (1'b0),
    .gated_clk  (macro_clk)
  );

  // MACRO
  fakeram_256x64 u_ram (
    .clk    (macro_clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (ram_rdata)
  );

  // READ DATA REGISTER
  always_ff @(posedge ram_clk) begin
    if (read_pending) begin
      rdata <= ram_rdata;
    end
  end

endmodule
