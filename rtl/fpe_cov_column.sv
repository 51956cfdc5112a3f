// Four saturating complex covariance accumulators sharing one adder pair as a rotating ring.
module fpe_cov_column (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               step,              // rotate the ring by one place
  input  logic               clear,             // start the head sum from zero
  input  logic [1:0]         take_re,           // one-hot product register, or none
  input  logic [1:0]         take_im,
  input  logic [1:0][32:0]   term_re,
  input  logic [1:0][32:0]   term_im,
  output logic [39:0]        head_re,
  output logic [39:0]        head_im
);

  localparam int DEPTH = 4;

  logic        ring_clk;
  logic [39:0] ring_re [DEPTH];
  logic [39:0] ring_im [DEPTH];
  logic [32:0] chosen_re;
  logic [32:0] chosen_im;
  logic [39:0] next_re;
  logic [39:0] next_im;

  fpe_clock_gate u_gate (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gated_clk(ring_clk)
  );

  // TERM SELECT
  always_comb begin
    chosen_re = '0;
    chosen_im = '0;
    for (int r = 0; r < 2; r++) begin
      chosen_re = chosen_re | ({33{take_re[r]}} & term_re[r]);
      chosen_im = chosen_im | ({33{take_im[r]}} & term_im[r]);
    end
  end

  // SATURATING ADD
  function automatic logic [39:0] add_sat(input logic [39:0] acc, input logic [32:0] term);
    logic [40:0] sum;
    logic        over;
    sum = {acc[39], acc} + {{8{term[32]}}, term};
    over = sum[40] ^ sum[39];
    if (over) begin
      add_sat = {sum[40], {39{~sum[40]}}};
    end else begin
      add_sat = sum[39:0];
    end
  endfunction

  assign head_re = ring_re[DEPTH-1];
  assign head_im = ring_im[DEPTH-1];
  assign next_re = add_sat(clear ? '0 : head_re, chosen_re);
  assign next_im = add_sat(clear ? '0 : head_im, chosen_im);

  // RING
  always_ff @(posedge ring_clk) begin
    ring_re[0] <= next_re;
    ring_im[0] <= next_im;
    for (int k = 1; k < DEPTH; k++) begin
      ring_re[k] <= ring_re[k-1];
      ring_im[k] <= ring_im[k-1];
    end
  end

endmodule
