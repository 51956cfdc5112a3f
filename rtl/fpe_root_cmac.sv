// Complex multiply-accumulate of the rooting engine, one product every two cycles.
module fpe_root_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // OPERANDS
  input  logic               issue,
  input  logic signed [31:0] a_re,          // held through the cycle after issue
  input  logic signed [31:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,
  input  logic               conj,          // a * conj(b) instead of a * b
  input  logic               accumulate,    // add to the last exact result
  input  logic               round,         // start from half an LSB of Q13.18
  input  logic               sum_start,     // start from 2^20
  input  logic               trace,         // also start the real part from 8 * 2^36

  // ADD STAGE, FIVE CYCLES AFTER ISSUE
  input  logic signed [31:0] addend_re,
  input  logic signed [31:0] addend_im,
  input  logic               reuse,         // held product plus the last sum instead

  // RESULTS
  output logic signed [53:0] exact_re,      // four cycles after issue
  output logic signed [53:0] exact_im,
  output logic [19:0]        quantised_re,  // sat20(exact >>> 21)
  output logic [19:0]        quantised_im,
  output logic signed [31:0] sum_re,        // six cycles after issue, held to the next add
  output logic signed [31:0] sum_im
);

  // PRE-ADDS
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

  // OPERAND AND DIGIT REGISTERS
  // Every b factor is split at bit 11. The low digit, unsigned, is multiplied in the cycle
  // after issue and the signed high digit in the next, with the same a.
  logic signed [32:0] op_a_sum;
  logic signed [31:0] op_a_re;
  logic signed [31:0] op_a_im;
  logic signed [8:0]  high_first;
  logic signed [10:0] high_second;
  logic signed [10:0] high_third;
  logic signed [11:0] digit_first;
  logic signed [11:0] digit_second;
  logic signed [11:0] digit_third;

  always_ff @(posedge clk) begin
    op_a_sum <= a_sum;
    op_a_re <= a_re;
    op_a_im <= a_im;
    high_first <= b_re[19:11];
    high_second <= b_difference[21:11];
    high_third <= b_sum[21:11];
    digit_first <= issue ? {1'b0, b_re[10:0]} : 12'(high_first);
    digit_second <= issue ? {1'b0, b_difference[10:0]} : 12'(high_second);
    digit_third <= issue ? {1'b0, b_sum[10:0]} : 12'(high_third);
  end

  // DIGIT PRODUCTS
  logic signed [44:0] k1;
  logic signed [44:0] k2;
  logic signed [44:0] k3;

  always_ff @(posedge clk) begin
    k1 <= op_a_sum * digit_first;
    k2 <= op_a_re * digit_second;
    k3 <= op_a_im * digit_third;
  end

  // CONTROL
  logic       low_step;                     // low digit products in the registers
  logic       high_step;
  logic       final_step;                   // exact result in the accumulator
  logic       adding;                       // product plus addend
  logic [1:0] stage_accumulate;
  logic [1:0] stage_round;
  logic [1:0] stage_start;
  logic [1:0] stage_trace;
  logic       issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      low_step <= 1'b0;
      high_step <= 1'b0;
      final_step <= 1'b0;
      adding <= 1'b0;
    end else begin
      issued <= issue;
      low_step <= issued;
      high_step <= low_step;
      final_step <= high_step;
      adding <= final_step;
    end
  end

  always_ff @(posedge clk) begin
    stage_accumulate <= {stage_accumulate[0], accumulate};
    stage_round <= {stage_round[0], round};
    stage_start <= {stage_start[0], sum_start};
    stage_trace <= {stage_trace[0], trace};
  end

  // ACCUMULATOR
  // The low digit products go onto the start value, the high ones onto that at weight 2^11.
  // The start value has one bit per constant, so no adder forms it.
  logic signed [53:0] start_re;
  logic signed [53:0] start_im;
  logic signed [53:0] constant_re;
  logic signed [53:0] constant_im;
  logic signed [53:0] weighted_k1;
  logic signed [53:0] weighted_k2;
  logic signed [53:0] weighted_k3;

  assign constant_im = 54'({stage_start[1], 2'b00, stage_round[1]}) <<< 17;
  assign constant_re = constant_im | (54'(stage_trace[1]) <<< 39);
  assign start_re = low_step ? (stage_accumulate[1] ? exact_re : constant_re) : exact_re;
  assign start_im = low_step ? (stage_accumulate[1] ? exact_im : constant_im) : exact_im;
  assign weighted_k1 = low_step ? 54'(k1) : 54'(k1) <<< 11;
  assign weighted_k2 = low_step ? 54'(k2) : 54'(k2) <<< 11;
  assign weighted_k3 = low_step ? 54'(k3) : 54'(k3) <<< 11;

  always_ff @(posedge clk) begin
    exact_re <= start_re + weighted_k1 - weighted_k3;
    exact_im <= start_im + weighted_k1 + weighted_k2;
  end

  // PROJECTOR COEFFICIENT
  function automatic logic [19:0] sat20(input logic signed [32:0] value);
    if (value > 33'sd524287)
      return 20'h7FFFF;
    if (value < -33'sd524288)
      return 20'h80000;
    return value[19:0];
  endfunction

  assign quantised_re = sat20(33'(exact_re >>> 21));
  assign quantised_im = sat20(33'(exact_im >>> 21));

  // Q13.18 PRODUCT
  // The product is held for two cycles, so that the step after the first Horner step can
  // reuse it with the sum that it gave.
  function automatic logic signed [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh07FFFFFFF)
      return 32'sh7FFFFFFF;
    if (value < -36'sh080000000)
      return -32'sh80000000;
    return value[31:0];
  endfunction

  logic               product_clk;
  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  fpe_clock_gate u_product_gate (
    .clk(clk),
    .enable(final_step),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  assign scaled_re = 36'(exact_re >>> 18);
  assign scaled_im = 36'(exact_im >>> 18);

  always_ff @(posedge product_clk) begin
    product_re <= sat32(scaled_re);
    product_im <= sat32(scaled_im);
  end

  // PRODUCT PLUS ADDEND
  // The sum is held until the next add, so that it can be read in the cycle after it too.
  logic               sum_clk;
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  fpe_clock_gate u_sum_gate (
    .clk(clk),
    .enable(adding | reuse),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  assign total_re = 36'(product_re) + 36'(reuse ? sum_re : addend_re);
  assign total_im = 36'(product_im) + 36'(reuse ? sum_im : addend_im);

  always_ff @(posedge sum_clk) begin
    sum_re <= sat32(total_re);
    sum_im <= sat32(total_im);
  end

endmodule
