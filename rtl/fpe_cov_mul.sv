// Lag product a * conj(b) on three multipliers, two register stages.
module fpe_cov_mul (
  input  logic         clk,
  input  logic [15:0]  a_re,
  input  logic [15:0]  a_im,
  input  logic [16:0]  a_sum,             // a_re + a_im
  input  logic [15:0]  b_re,
  input  logic [16:0]  b_sum,             // b_re + b_im
  input  logic [16:0]  b_diff,            // b_re - b_im
  output logic [32:0]  product_re,
  output logic [32:0]  product_im
);

  // Gauss form with conj(b): re = b_re*a_sum - a_im*b_diff, im = b_re*a_sum - a_re*b_sum.
  // Both results fit 33 bits, so the differences are taken modulo 2^33.
  logic [32:0] shared;
  logic [32:0] cross_re;
  logic [32:0] cross_im;

  // PRODUCTS
  always_ff @(posedge clk) begin
    shared <= 33'($signed(b_re) * $signed(a_sum));
    cross_re <= 33'($signed(a_im) * $signed(b_diff));
    cross_im <= 33'($signed(a_re) * $signed(b_sum));
  end

  // DIFFERENCES
  always_ff @(posedge clk) begin
    product_re <= shared - cross_re;
    product_im <= shared - cross_im;
  end

endmodule
