// Rotating-register rename of one specifier
module vireo_fprf_rename (
  input  logic [6:0] rrb,
  input  logic [6:0] specifier,
  output logic [6:0] register
);

  logic [6:0] base;
  logic [7:0] sum;
  logic [6:0] wrapped;

  // A base of 96 to 127 is reduced modulo 96
  assign base = (rrb[6] & rrb[5]) ? {2'b00, rrb[4:0]} : rrb;

  // Past f127 the sum is 96 too high, which is 32 more in seven bits
  assign sum = {1'b0, specifier} + {1'b0, base};
  assign wrapped = sum[6:0] + 7'd32;

  assign register = (specifier[6:5] == 2'b00) ? specifier : (sum[7] ? wrapped : sum[6:0]);

endmodule
