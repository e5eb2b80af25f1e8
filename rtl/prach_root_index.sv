// Phasor index SCALE * (v * k * k + k) mod 139 of a root spectrum, after three register stages.
module prach_root_index #(
  parameter int SCALE = 70
) (
  input  logic       clk,
  input  logic [2:0] load,       // stage loads, first stage in bit 0
  input  logic [7:0] root,
  input  logic [7:0] k,
  output logic [7:0] index
);

  localparam int MODULUS = 139;

  // TABLES
  // The square table holds k * k mod 139. Entry x of a folding table holds SCALE * x * 2^(8w)
  // mod 139, for byte w of the product.
  logic [7:0] square_table [256];
  logic [7:0] fold_low     [256];
  logic [7:0] fold_high    [128];

  for (genvar value = 0; value < 256; value++) begin : g_fold
    assign square_table[value] = 8'((value * value) % MODULUS);
    assign fold_low[value] = 8'((value * SCALE) % MODULUS);
  end

  for (genvar value = 0; value < 128; value++) begin : g_fold_high
    assign fold_high[value] = 8'((value * ((2**8) % MODULUS) * SCALE) % MODULUS);
  end

  // STAGE 1: SQUARE AND INVERSE
  logic [7:0] inverse;
  logic [7:0] square_1;       // k * k mod 139
  logic [7:0] inverse_1;
  logic [7:0] k_1;

  prach_rom_inverse u_inverse (
    .value  (root),
    .inverse(inverse)
  );

  always_ff @(posedge clk) begin
    if (load[0]) begin
      square_1 <= square_table[k];
      inverse_1 <= inverse;
      k_1 <= k;
    end
  end

  // STAGE 2: TIMES THE INVERSE
  logic [14:0] product;       // both factors below 139
  logic [14:0] product_2;
  logic [7:0]  linear_2;      // SCALE * k mod 139

  assign product = 15'(inverse_1) * 15'(square_1);

  always_ff @(posedge clk) begin
    if (load[1]) begin
      product_2 <= product;
      linear_2 <= fold_low[k_1];
    end
  end

  // STAGE 3: FOLDING AND REDUCTION
  logic [9:0] folded;         // below 3 * 139
  logic [7:0] reduced;
  logic [7:0] index_3;

  assign folded = 10'(fold_high[product_2[14:8]]) + 10'(fold_low[product_2[7:0]]) + 10'(linear_2);

  always_comb begin
    if (folded >= 10'(2 * MODULUS)) begin
      reduced = 8'(folded - 10'(2 * MODULUS));
    end else if (folded >= 10'(MODULUS)) begin
      reduced = 8'(folded - 10'(MODULUS));
    end else begin
      reduced = 8'(folded);
    end
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      index_3 <= reduced;
    end
  end

  assign index = index_3;

endmodule
