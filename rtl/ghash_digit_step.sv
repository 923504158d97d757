// GHASH digit step

// All vectors here are in polynomial order: bit k is the coefficient of x^k.
module ghash_digit_step (
  input  logic [127:0] operand,
  input  logic [31:0]  digit,
  input  logic [127:0] accum,
  output logic [127:0] result
);

  logic [158:0] product;
  logic [127:0] product_reduced;
  logic [127:0] accum_shifted;

  // Fold bits x^128 and up back with x^128 = x^7 + x^2 + x + 1
  function automatic logic [127:0] fold_high(input logic [31:0] high);
    logic [127:0] folded;
    folded = '0;
    folded[31:0]  = folded[31:0]  ^ high;
    folded[32:1]  = folded[32:1]  ^ high;
    folded[33:2]  = folded[33:2]  ^ high;
    folded[38:7]  = folded[38:7]  ^ high;
    return folded;
  endfunction

  // Multiply the operand by one digit, carry-less
  always_comb begin
    product = '0;
    for (int i = 0; i < 32; i++) begin
      product[i +: 128] = product[i +: 128] ^ (operand & {128{digit[i]}});
    end
  end

  assign product_reduced = product[127:0] ^ fold_high({1'b0, product[158:128]});

  // Shift the accumulator up by one digit
  assign accum_shifted = {accum[95:0], 32'b0} ^ fold_high(accum[127:96]);

  assign result = product_reduced ^ accum_shifted;

endmodule
