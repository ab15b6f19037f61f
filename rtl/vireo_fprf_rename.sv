// Rotating-register rename of one specifier
module vireo_fprf_rename (
  input  logic [6:0] rrb,
  input  logic [6:0] specifier,
  output logic [6:0] physical
);

  // A base of 96 to 127 is reduced modulo 96, which leaves its low five bits alone
  logic [1:0] base_high;
  logic [4:0] generate_bit;
  logic [4:0] propagate_bit;
  logic [5:0] carry;
  logic [5:0] low_sum;
  logic [1:0] high_carry0;
  logic [1:0] high_carry1;

  assign base_high = (rrb[6:5] == 2'b11) ? 2'b00 : rrb[6:5];

  // Low five bits with carry lookahead, each carry a flat sum of products
  assign generate_bit = specifier[4:0] & rrb[4:0];
  assign propagate_bit = specifier[4:0] ^ rrb[4:0];

  always_comb begin
    for (int i = 0; i <= 5; i++) begin
      carry[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic term;
        term = generate_bit[j];
        for (int k = j + 1; k < i; k++) begin
          term = term & propagate_bit[k];
        end
        carry[i] = carry[i] | term;
      end
    end
  end

  assign low_sum = {carry[5], propagate_bit ^ carry[4:0]};

  // High bits for either carry out of the low bits, picked once the carry is known. Past f127 the sum is 96 too
  // high, which is 32 more in seven bits.
  always_comb begin
    high_carry0 = rotated_high(specifier[6:5], base_high, 1'b0);
    high_carry1 = rotated_high(specifier[6:5], base_high, 1'b1);
  end

  assign physical[4:0] = (specifier[6:5] == 2'b00) ? specifier[4:0] : low_sum[4:0];
  assign physical[6:5] = (specifier[6:5] == 2'b00) ? specifier[6:5] : (low_sum[5] ? high_carry1 : high_carry0);

  function automatic logic [1:0] rotated_high(input logic [1:0] specifier_high, input logic [1:0] rotation_high,
                                              input logic carry_in);
    logic [2:0] sum;
    sum = {1'b0, specifier_high} + {1'b0, rotation_high} + {2'b00, carry_in};
    rotated_high = sum[2] ? (sum[1:0] + 2'd1) : sum[1:0];
  endfunction

endmodule
