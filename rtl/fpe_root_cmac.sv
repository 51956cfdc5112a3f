// Pipelined complex multiplier of the rooting engine with exact and Q13.18 outputs.
module fpe_root_cmac (
  input  logic               clk,

  // OPERANDS
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,
  input  logic               conj,          // a * conj(b) instead of a * b
  input  logic               round,         // add half an LSB of the Q13.18 result
  input  logic signed [31:0] addend_re,
  input  logic signed [31:0] addend_im,

  // RESULTS
  output logic signed [53:0] exact_re,      // three cycles after the operands
  output logic signed [53:0] exact_im,
  output logic signed [31:0] sum_re,        // four cycles after the operands
  output logic signed [31:0] sum_im
);

  localparam logic signed [53:0] HALF = 54'sd131072;

  // OPERAND REGISTERS
  // Three real products replace four: k1 = br (ar + ai), k2 = ar (bi - br), k3 = ai (br + bi),
  // re = k1 - k3, im = k1 + k2. The conjugate negates bi first, in 21 bits so that -2^19 is exact.
  logic signed [20:0] b_im_signed;
  logic signed [32:0] a_sum;
  logic signed [21:0] b_difference;
  logic signed [21:0] b_sum;

  assign b_im_signed = conj ? -21'(b_im) : 21'(b_im);
  assign a_sum = 33'(a_re) + 33'(a_im);
  assign b_difference = 22'(b_im_signed) - 22'(b_re);
  assign b_sum = 22'(b_re) + 22'(b_im_signed);

  logic signed [32:0] op_a_sum;
  logic signed [31:0] op_a_re;
  logic signed [31:0] op_a_im;
  logic signed [19:0] op_b_re;
  logic signed [21:0] op_b_difference;
  logic signed [21:0] op_b_sum;
  logic               op_round;
  logic signed [31:0] op_add_re;
  logic signed [31:0] op_add_im;

  always_ff @(posedge clk) begin
    op_a_sum <= a_sum;
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_difference <= b_difference;
    op_b_sum <= b_sum;
    op_round <= round;
    op_add_re <= addend_re;
    op_add_im <= addend_im;
  end

  // PARTIAL PRODUCTS
  // Each product is split at bit 10 of its b factor into two shorter multiplies to meet
  // the period. The low parts are unsigned.
  logic signed [10:0] first_low;
  logic signed [9:0]  first_high;
  logic signed [10:0] second_low;
  logic signed [11:0] second_high;
  logic signed [10:0] third_low;
  logic signed [11:0] third_high;

  assign first_low = {1'b0, op_b_re[9:0]};
  assign first_high = op_b_re[19:10];
  assign second_low = {1'b0, op_b_difference[9:0]};
  assign second_high = op_b_difference[21:10];
  assign third_low = {1'b0, op_b_sum[9:0]};
  assign third_high = op_b_sum[21:10];

  logic signed [43:0] k1_low;
  logic signed [43:0] k1_high;
  logic signed [43:0] k2_low;
  logic signed [43:0] k2_high;
  logic signed [43:0] k3_low;
  logic signed [43:0] k3_high;
  logic               pp_round;
  logic signed [31:0] pp_add_re;
  logic signed [31:0] pp_add_im;

  always_ff @(posedge clk) begin
    k1_low <= op_a_sum * first_low;
    k1_high <= op_a_sum * first_high;
    k2_low <= op_a_re * second_low;
    k2_high <= op_a_re * second_high;
    k3_low <= op_a_im * third_low;
    k3_high <= op_a_im * third_high;
    pp_round <= op_round;
    pp_add_re <= op_add_re;
    pp_add_im <= op_add_im;
  end

  // EXACT SUMS
  logic signed [53:0] high_re;
  logic signed [53:0] high_im;
  logic signed [53:0] next_re;
  logic signed [53:0] next_im;

  assign high_re = 54'(k1_high) - 54'(k3_high);
  assign high_im = 54'(k1_high) + 54'(k2_high);
  assign next_re = (high_re <<< 10) + 54'(k1_low) - 54'(k3_low) + (pp_round ? HALF : 54'sd0);
  assign next_im = (high_im <<< 10) + 54'(k1_low) + 54'(k2_low) + (pp_round ? HALF : 54'sd0);

  logic signed [31:0] ex_add_re;
  logic signed [31:0] ex_add_im;

  always_ff @(posedge clk) begin
    exact_re <= next_re;
    exact_im <= next_im;
    ex_add_re <= pp_add_re;
    ex_add_im <= pp_add_im;
  end

  // Q13.18 PRODUCT PLUS ADDEND
  function automatic logic signed [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh07FFFFFFF)
      return 32'sh7FFFFFFF;
    if (value < -36'sh080000000)
      return -32'sh80000000;
    return value[31:0];
  endfunction

  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  assign scaled_re = 36'(exact_re >>> 18);
  assign scaled_im = 36'(exact_im >>> 18);
  assign total_re = 36'(sat32(scaled_re)) + 36'(ex_add_re);
  assign total_im = 36'(sat32(scaled_im)) + 36'(ex_add_im);

  always_ff @(posedge clk) begin
    sum_re <= sat32(total_re);
    sum_im <= sat32(total_im);
  end

endmodule
