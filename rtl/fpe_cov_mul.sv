// Lag product a * conj(b) on three multipliers, held in one of four product registers.
module fpe_cov_mul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [15:0]        a_re,
  input  logic [15:0]        a_im,
  input  logic [16:0]        a_sum,             // a_re + a_im
  input  logic [15:0]        b_re,
  input  logic [16:0]        b_sum,             // b_re + b_im
  input  logic [16:0]        b_diff,            // b_re - b_im
  input  logic               square,            // with the products: a equals b
  input  logic               write,             // with the products
  input  logic [1:0]         write_phase,
  output logic [3:0][32:0]   product_re,
  output logic [3:0][32:0]   product_im
);

  // Gauss form with conj(b): re = b_re*a_sum - a_im*b_diff, im = b_re*a_sum - a_re*b_sum.
  // Both results fit 33 bits, so the differences are taken modulo 2^33.
  logic [32:0] shared;
  logic [32:0] cross_re;
  logic [32:0] cross_im;
  logic [32:0] cross_second;
  logic [32:0] difference_re;
  logic [32:0] difference_im;

  // PRODUCTS
  always_ff @(posedge clk) begin
    shared <= 33'($signed(b_re) * $signed(a_sum));
    cross_re <= 33'($signed(a_im) * $signed(b_diff));
    cross_im <= 33'($signed(a_re) * $signed(b_sum));
  end

  // DIFFERENCES
  // A square gives |a|^2 in both halves, so a diagonal slot can add one half to each of its
  // two diagonal sums.
  assign cross_second = square ? cross_re : cross_im;
  assign difference_re = shared - cross_re;
  assign difference_im = shared - cross_second;

  // PRODUCT REGISTERS
  // A product stays four cycles, until the same phase of the next frame.
  for (genvar r = 0; r < 4; r++) begin : g_hold
    logic        hold_clk;
    logic [32:0] held_re;
    logic [32:0] held_im;

    fpe_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_phase == 2'(r)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_re <= difference_re;
      held_im <= difference_im;
    end

    assign product_re[r] = held_re;
    assign product_im[r] = held_im;
  end

endmodule
