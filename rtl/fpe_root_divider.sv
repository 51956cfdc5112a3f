// Restoring divider that turns a Newton numerator and denominator into a bounded step.
module fpe_root_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // DENOMINATOR, THEN NUMERATOR FOUR CYCLES LATER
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
  localparam int STEPS = 20;                // one quotient bit per cycle

  // CONTROL
  // The real part divides first and the imaginary part follows on the same steps.
  logic       running;
  logic       imaginary;                    // the part that is running
  logic [4:0] step_count;
  logic       finishing;
  logic       start_imaginary;

  assign start_imaginary = finishing && !imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      imaginary <= 1'b0;
      step_count <= '0;
      finishing <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      finishing <= running && (step_count == 5'(STEPS - 1));
      step_valid <= finishing && imaginary;
      if (num_valid || start_imaginary) begin
        running <= 1'b1;
        imaginary <= start_imaginary;
        step_count <= '0;
      end else if (running) begin
        step_count <= step_count + 5'd1;
        if (step_count == 5'(STEPS - 1))
          running <= 1'b0;
      end
    end
  end

  // OPERANDS
  // A numerator of at least twice the denominator saturates the step. Below that the
  // remainder fits 33 bits.
  logic [31:0]        divisor;
  logic signed [41:0] held_im;
  logic signed [41:0] numerator;
  logic signed [41:0] absolute;
  logic [40:0]        magnitude;
  logic               negative_re;
  logic               negative_im;

  assign numerator = start_imaginary ? held_im : 42'(num_re);
  assign absolute = numerator[41] ? -numerator : numerator;
  assign magnitude = absolute[40:0];

  logic divisor_clk;
  logic numerator_clk;

  fpe_clock_gate u_divisor_gate (
    .clk(clk),
    .enable(den_valid),
    .test_enable(scan_en),
    .gated_clk(divisor_clk)
  );

  fpe_clock_gate u_numerator_gate (
    .clk(clk),
    .enable(num_valid),
    .test_enable(scan_en),
    .gated_clk(numerator_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= den;
  end

  always_ff @(posedge numerator_clk) begin
    held_im <= 42'(num_im);
    negative_re <= num_re[53];
    negative_im <= num_im[53];
    step_tag <= num_tag;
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

  logic [32:0] remainder;
  logic [19:0] quotient;
  logic        saturate;
  logic [33:0] restored;

  assign restored = restore(remainder, divisor);

  logic step_clk;

  fpe_clock_gate u_step_gate (
    .clk(clk),
    .enable(num_valid | start_imaginary | running),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  // The quotient also shifts when a part loads. The step of the real part is taken at that
  // edge, and the next 20 steps fill the quotient again.
  always_ff @(posedge step_clk) begin
    if (num_valid || start_imaginary) begin
      saturate <= magnitude >= {8'd0, divisor, 1'b0};
      remainder <= magnitude[32:0];
    end else begin
      remainder <= restored[32:0];
    end
    quotient <= {quotient[18:0], restored[33]};
  end

  // ROUNDED STEP
  function automatic logic [19:0] bounded(input logic [19:0] value, input logic limit);
    logic [20:0] half;
    half = (21'(value) + 21'd1) >> 1;
    if (limit || half > 21'(STEP_MAX))
      return STEP_MAX;
    return half[19:0];
  endfunction

  logic [19:0]        size;
  logic signed [19:0] signed_size;

  assign size = bounded(quotient, saturate);
  assign signed_size = (imaginary ? negative_im : negative_re) ? -$signed(size) : $signed(size);

  logic real_clk;
  logic imaginary_clk;

  fpe_clock_gate u_real_gate (
    .clk(clk),
    .enable(finishing & !imaginary),
    .test_enable(scan_en),
    .gated_clk(real_clk)
  );

  fpe_clock_gate u_imaginary_gate (
    .clk(clk),
    .enable(finishing & imaginary),
    .test_enable(scan_en),
    .gated_clk(imaginary_clk)
  );

  always_ff @(posedge real_clk) begin
    step_re <= signed_size;
  end

  always_ff @(posedge imaginary_clk) begin
    step_im <= signed_size;
  end

  // CHECKS
  a_divider_free: assert property (@(posedge clk) disable iff (!rst_n) num_valid |-> !(running || finishing));

endmodule
