// Clock gate wrapper around the kit's integrated clock gate.
module prach_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Held open during reset so that a synchronous reset reaches every register behind the gate.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
