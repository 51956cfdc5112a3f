// Restoring divider pair that turns a Newton numerator and denominator into a bounded step.
module fpe_root_divider (
  input  logic               clk,
  input  logic               rst_n,

  // DENOMINATOR, THEN NUMERATOR ONE CYCLE LATER
  input  logic               den_valid,
  input  logic [31:0]        den,
  input  logic               num_valid,
  input  logic signed [53:0] num_re,
  input  logic signed [53:0] num_im,
  input  logic [4:0]         num_tag,

  // STEP
  output logic               step_valid,
  output logic [4:0]         step_tag,
  output logic signed [19:0] step_re,
  output logic signed [19:0] step_im
);

  localparam logic [19:0] STEP_MAX = 20'h7FFFF;
  localparam int PAIRS = 10;                // two quotient bits per cycle

  // CONTROL
  logic       running;
  logic [3:0] pair_count;
  logic       finishing;
  logic       signing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair_count <= '0;
      finishing <= 1'b0;
      signing <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      finishing <= running && (pair_count == 4'(PAIRS - 1));
      signing <= finishing;
      step_valid <= signing;
      if (num_valid) begin
        running <= 1'b1;
        pair_count <= '0;
      end else if (running) begin
        pair_count <= pair_count + 4'd1;
        if (pair_count == 4'(PAIRS - 1))
          running <= 1'b0;
      end
    end
  end

  // OPERANDS
  // A numerator of at least twice the denominator saturates the step. Below that the
  // remainder fits 33 bits.
  function automatic logic [40:0] magnitude(input logic signed [53:0] value);
    logic signed [53:0] absolute;
    absolute = value[53] ? -value : value;
    return absolute[40:0];
  endfunction

  logic [31:0] divisor;
  logic [40:0] magnitude_re;
  logic [40:0] magnitude_im;

  assign magnitude_re = magnitude(num_re);
  assign magnitude_im = magnitude(num_im);

  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (den_valid)
      divisor <= den;
    if (num_valid) begin
      negative_re <= num_re[53];
      negative_im <= num_im[53];
      step_tag <= num_tag;
    end
  end

  // RESTORING STEPS
  // The remainder stays below twice the divisor, so 33 bits hold it before each compare.
  function automatic logic [33:0] restore(input logic [32:0] remainder, input logic [31:0] d);
    logic [33:0] difference;
    difference = {1'b0, remainder} - {2'b00, d};
    if (difference[33])
      return {1'b0, remainder[31:0], 1'b0};
    return {1'b1, difference[31:0], 1'b0};
  endfunction

  logic [32:0] remainder_re;
  logic [32:0] remainder_im;
  logic [19:0] quotient_re;
  logic [19:0] quotient_im;
  logic        saturate_re;
  logic        saturate_im;
  logic [33:0] first_re;
  logic [33:0] first_im;
  logic [33:0] second_re;
  logic [33:0] second_im;

  assign first_re = restore(remainder_re, divisor);
  assign first_im = restore(remainder_im, divisor);
  assign second_re = restore(first_re[32:0], divisor);
  assign second_im = restore(first_im[32:0], divisor);

  always_ff @(posedge clk) begin
    if (num_valid) begin
      saturate_re <= magnitude_re >= {8'd0, divisor, 1'b0};
      saturate_im <= magnitude_im >= {8'd0, divisor, 1'b0};
      remainder_re <= magnitude_re[32:0];
      remainder_im <= magnitude_im[32:0];
    end else if (running) begin
      remainder_re <= second_re[32:0];
      remainder_im <= second_im[32:0];
      quotient_re <= {quotient_re[17:0], first_re[33], second_re[33]};
      quotient_im <= {quotient_im[17:0], first_im[33], second_im[33]};
    end
  end

  // ROUNDED STEP
  function automatic logic [19:0] bounded(input logic [19:0] quotient, input logic saturate);
    logic [20:0] half;
    half = (21'(quotient) + 21'd1) >> 1;
    if (saturate || half > 21'(STEP_MAX))
      return STEP_MAX;
    return half[19:0];
  endfunction

  logic [19:0] size_re;
  logic [19:0] size_im;

  always_ff @(posedge clk) begin
    if (finishing) begin
      size_re <= bounded(quotient_re, saturate_re);
      size_im <= bounded(quotient_im, saturate_im);
    end
    if (signing) begin
      step_re <= negative_re ? -$signed(size_re) : $signed(size_re);
      step_im <= negative_im ? -$signed(size_im) : $signed(size_im);
    end
  end

  // CHECKS
  a_divider_free: assert property (@(posedge clk) disable iff (!rst_n) num_valid |-> !(running || finishing || signing));

endmodule
