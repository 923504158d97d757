// AES S-box, composite field

// The inverse is taken in GF((2^4)^2) with GF(2^4) = GF(2)[z]/(z^4 + z + 1),
// Y^2 = Y + 0xF and the AES generator mapped to 0x45 of the tower. Products
// of nibbles use three-way Karatsuba, so every multiplier is nine ANDs of
// linear forms. The forms, the norm and the output map (basis change back,
// affine map and 0x63) come from scripts/sbox_basis.py.

module aes_sbox (
  input  logic [7:0] in,
  output logic [7:0] out
);

  logic [8:0] high_form;
  logic [8:0] low_form;
  logic [8:0] sum_form;
  logic [3:0] norm_linear;
  logic [8:0] norm_term;
  logic [3:0] norm;
  logic [3:0] inverse;
  logic [8:0] inverse_form;
  logic [8:0] high_term;
  logic [8:0] sum_term;

  // form the Karatsuba operands of the high and low nibbles
  assign high_form[0] = in[2] ^ in[3] ^ in[4] ^ in[6] ^ in[7];
  assign high_form[1] = in[2] ^ in[3] ^ in[5] ^ in[7];
  assign high_form[2] = in[4] ^ in[5] ^ in[6];
  assign high_form[3] = in[1] ^ in[4] ^ in[5] ^ in[6];
  assign high_form[4] = in[5] ^ in[7];
  assign high_form[5] = in[1] ^ in[4] ^ in[6] ^ in[7];
  assign high_form[6] = in[1] ^ in[2] ^ in[3] ^ in[5] ^ in[7];
  assign high_form[7] = in[2] ^ in[3];
  assign high_form[8] = in[1] ^ in[5] ^ in[7];

  assign low_form[0] = in[0] ^ in[1] ^ in[7];
  assign low_form[1] = in[4] ^ in[5] ^ in[6] ^ in[7];
  assign low_form[2] = in[0] ^ in[1] ^ in[4] ^ in[5] ^ in[6];
  assign low_form[3] = in[1] ^ in[4] ^ in[5] ^ in[7];
  assign low_form[4] = in[3] ^ in[6] ^ in[7];
  assign low_form[5] = in[1] ^ in[3] ^ in[4] ^ in[5] ^ in[6];
  assign low_form[6] = in[0] ^ in[4] ^ in[5];
  assign low_form[7] = in[3] ^ in[4] ^ in[5];
  assign low_form[8] = in[0] ^ in[3];

  // form the operands of (high + low), used after the inverse
  assign sum_form[0] = in[0] ^ in[1] ^ in[2] ^ in[3] ^ in[4] ^ in[6];
  assign sum_form[1] = in[2] ^ in[3] ^ in[4] ^ in[6];
  assign sum_form[2] = in[0] ^ in[1];
  assign sum_form[3] = in[6] ^ in[7];
  assign sum_form[4] = in[3] ^ in[5] ^ in[6];
  assign sum_form[5] = in[3] ^ in[5] ^ in[7];
  assign sum_form[6] = in[0] ^ in[1] ^ in[2] ^ in[3] ^ in[4] ^ in[7];
  assign sum_form[7] = in[2] ^ in[4] ^ in[5];
  assign sum_form[8] = in[0] ^ in[1] ^ in[3] ^ in[5] ^ in[7];

  // add 0xF * high^2 + low^2, which is linear in the input
  assign norm_linear[0] = in[0] ^ in[6];
  assign norm_linear[1] = in[2] ^ in[3] ^ in[4];
  assign norm_linear[2] = in[2] ^ in[5] ^ in[6] ^ in[7];
  assign norm_linear[3] = in[3] ^ in[4];

  // multiply high by low and complete the norm
  assign norm_term = high_form & low_form;

  assign norm[0] = norm_linear[0] ^ norm_term[0] ^ norm_term[1] ^ norm_term[3]
                 ^ norm_term[4] ^ norm_term[7];
  assign norm[1] = norm_linear[1] ^ norm_term[0] ^ norm_term[2] ^ norm_term[5]
                 ^ norm_term[7];
  assign norm[2] = norm_linear[2] ^ norm_term[0] ^ norm_term[1] ^ norm_term[5]
                 ^ norm_term[6];
  assign norm[3] = norm_linear[3] ^ norm_term[0] ^ norm_term[1] ^ norm_term[2]
                 ^ norm_term[3] ^ norm_term[5] ^ norm_term[6] ^ norm_term[7]
                 ^ norm_term[8];

  // invert the norm in GF(2^4)
  assign inverse[0] = norm[0] ^ norm[1] ^ norm[2] ^ norm[3]
                    ^ (norm[0] & norm[2]) ^ (norm[1] & norm[2])
                    ^ (norm[0] & norm[1] & norm[2]) ^ (norm[1] & norm[2] & norm[3]);
  assign inverse[1] = norm[3] ^ (norm[0] & norm[1]) ^ (norm[0] & norm[2])
                    ^ (norm[1] & norm[2]) ^ (norm[1] & norm[3])
                    ^ (norm[0] & norm[1] & norm[3]);
  assign inverse[2] = norm[2] ^ norm[3] ^ (norm[0] & norm[1]) ^ (norm[0] & norm[2])
                    ^ (norm[0] & norm[3]) ^ (norm[0] & norm[2] & norm[3]);
  assign inverse[3] = norm[1] ^ norm[2] ^ norm[3] ^ (norm[0] & norm[3])
                    ^ (norm[1] & norm[3]) ^ (norm[2] & norm[3])
                    ^ (norm[1] & norm[2] & norm[3]);

  // form the Karatsuba operands of the inverse
  assign inverse_form = {
    ^inverse,
    inverse[1] ^ inverse[3],
    inverse[0] ^ inverse[2],
    inverse[2] ^ inverse[3],
    inverse[3],
    inverse[2],
    inverse[0] ^ inverse[1],
    inverse[1],
    inverse[0]
  };

  // multiply high and (high + low) by the inverse
  assign high_term = high_form & inverse_form;
  assign sum_term  = sum_form & inverse_form;

  // map back to the AES basis and apply the affine map
  assign out[0] = ~(sum_term[0] ^ sum_term[1] ^ sum_term[3] ^ sum_term[4] ^ sum_term[7]
                  ^ high_term[0] ^ high_term[1] ^ high_term[5] ^ high_term[6]);
  assign out[1] = ~(sum_term[3] ^ sum_term[4] ^ sum_term[5] ^ sum_term[6] ^ sum_term[7]
                  ^ high_term[2] ^ high_term[3] ^ high_term[7] ^ high_term[8]);
  assign out[2] = sum_term[0] ^ sum_term[4] ^ sum_term[6] ^ sum_term[7] ^ sum_term[8]
                ^ high_term[2] ^ high_term[4] ^ high_term[5] ^ high_term[6] ^ high_term[8];
  assign out[3] = sum_term[0] ^ sum_term[1] ^ sum_term[3] ^ sum_term[4] ^ sum_term[7]
                ^ high_term[1] ^ high_term[3] ^ high_term[6] ^ high_term[8];
  assign out[4] = sum_term[0] ^ sum_term[2] ^ sum_term[3] ^ sum_term[4] ^ sum_term[6]
                ^ high_term[1] ^ high_term[2] ^ high_term[6] ^ high_term[7];
  assign out[5] = ~(sum_term[1] ^ sum_term[2] ^ sum_term[6] ^ sum_term[7]
                  ^ high_term[2] ^ high_term[4] ^ high_term[5] ^ high_term[6]
                  ^ high_term[8]);
  assign out[6] = ~(high_term[2] ^ high_term[4] ^ high_term[5] ^ high_term[6]
                  ^ high_term[8]);
  assign out[7] = sum_term[0] ^ sum_term[3] ^ sum_term[5] ^ sum_term[8]
                ^ high_term[0] ^ high_term[1] ^ high_term[5] ^ high_term[6];

endmodule
