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

  // FOLDING TABLES
  // Entry x of a table holds SCALE * x * 2^(8w) mod 139, for byte w of the product.
  logic [7:0] fold_low    [256];
  logic [7:0] fold_middle [256];
  logic [7:0] fold_high   [64];

  for (genvar value = 0; value < 256; value++) begin : g_fold
    assign fold_low[value] = 8'((value * SCALE) % MODULUS);
    assign fold_middle[value] = 8'((value * ((2**8) % MODULUS) * SCALE) % MODULUS);
  end

  for (genvar value = 0; value < 64; value++) begin : g_fold_high
    assign fold_high[value] = 8'((value * ((2**16) % MODULUS) * SCALE) % MODULUS);
  end

  // STAGE 1: SQUARE AND INVERSE
  logic [7:0]  inverse;
  logic [14:0] square;        // exact for k < 139
  logic [14:0] square_1;
  logic [7:0]  inverse_1;
  logic [7:0]  k_1;

  prach_rom_inverse u_inverse (
    .value  (root),
    .inverse(inverse)
  );

  assign square = 15'(k) * 15'(k);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      square_1 <= square;
      inverse_1 <= inverse;
      k_1 <= k;
    end
  end

  // STAGE 2: TIMES THE INVERSE
  logic [21:0] product;       // exact for k < 139
  logic [21:0] product_2;
  logic [7:0]  k_2;

  assign product = 22'(inverse_1) * 22'(square_1);

  always_ff @(posedge clk) begin
    if (load[1]) begin
      product_2 <= product;
      k_2 <= k_1;
    end
  end

  // STAGE 3: FOLDING
  // The sum is reduced after its register, because the table reads and the four-way add fill
  // the stage.
  logic [9:0] folded;
  logic [9:0] folded_3;       // below 4 * 139

  assign folded = 10'(fold_high[product_2[21:16]]) + 10'(fold_middle[product_2[15:8]])
                + 10'(fold_low[product_2[7:0]]) + 10'(fold_low[k_2]);

  always_ff @(posedge clk) begin
    if (load[2]) begin
      folded_3 <= folded;
    end
  end

  // REDUCTION
  always_comb begin
    if (folded_3 >= 10'(3 * MODULUS)) begin
      index = 8'(folded_3 - 10'(3 * MODULUS));
    end else if (folded_3 >= 10'(2 * MODULUS)) begin
      index = 8'(folded_3 - 10'(2 * MODULUS));
    end else if (folded_3 >= 10'(MODULUS)) begin
      index = 8'(folded_3 - 10'(MODULUS));
    end else begin
      index = 8'(folded_3);
    end
  end

endmodule
