// Four saturating covariance accumulators sharing one adder as a rotating ring.
module fpe_cov_column #(
  parameter bit IMAGINARY = 1'b1         // 0 for the diagonal, whose sums are real
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         step,              // rotate the ring by one place
  input  logic         clear,             // write zero instead of the sum
  input  logic         take_a,
  input  logic         take_b,
  input  logic [32:0]  term_a_re,
  input  logic [32:0]  term_a_im,
  input  logic [32:0]  term_b_re,
  input  logic [32:0]  term_b_im,
  output logic [39:0]  head_re,
  output logic [39:0]  head_im
);

  localparam int DEPTH = 4;

  logic        ring_clk;
  logic [39:0] ring_re [DEPTH];
  logic [32:0] term_re;
  logic [39:0] next_re;

  fpe_clock_gate u_gate (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  // TERM SELECT
  assign term_re = ({33{take_a}} & term_a_re) | ({33{take_b}} & term_b_re);

  // SATURATING ADD
  function automatic logic [39:0] add_sat(input logic [39:0] acc, input logic [32:0] term, input logic zero);
    logic [40:0] sum;
    logic        over;
    sum = {acc[39], acc} + {{8{term[32]}}, term};
    over = sum[40] ^ sum[39];
    if (zero) begin
      add_sat = '0;
    end else if (over) begin
      add_sat = {sum[40], {39{~sum[40]}}};
    end else begin
      add_sat = sum[39:0];
    end
  endfunction

  assign head_re = ring_re[DEPTH-1];
  assign next_re = add_sat(head_re, term_re, clear);

  // RING
  always_ff @(posedge ring_clk) begin
    ring_re[0] <= next_re;
    for (int k = 1; k < DEPTH; k++) begin
      ring_re[k] <= ring_re[k-1];
    end
  end

  if (IMAGINARY) begin : g_imaginary
    logic [39:0] ring_im [DEPTH];
    logic [32:0] term_im;
    logic [39:0] next_im;

    assign term_im = ({33{take_a}} & term_a_im) | ({33{take_b}} & term_b_im);
    assign head_im = ring_im[DEPTH-1];
    assign next_im = add_sat(head_im, term_im, clear);

    always_ff @(posedge ring_clk) begin
      ring_im[0] <= next_im;
      for (int k = 1; k < DEPTH; k++) begin
        ring_im[k] <= ring_im[k-1];
      end
    end
  end else begin : g_real
    assign head_im = '0;
  end

endmodule
