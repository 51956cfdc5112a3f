// Scales one forward-backward sum to a 20-bit matrix part, rounding half up.
module fpe_cov_norm (
  input  logic         clk,
  input  logic [40:0]  sum,
  input  logic [5:0]   shift,             // leading one of the halved trace, 0 to 41
  output logic [19:0]  part               // one cycle after sum
);

  // With s = shift - 15 the part is sat20(rnd(sum, s)), or sat20(sum << -s) for s <= 0.
  // Both come out of one right shift: wide = floor(sum * 2^(1-s)), part = sat20((wide + 1) >>> 1).
  logic [56:0] wide;
  logic [21:0] kept;
  logic        kept_over;
  logic        kept_sign;
  logic [22:0] rounded;
  logic        round_over;

  // SHIFT
  assign wide = $signed({sum, 16'd0}) >>> shift;

  always_ff @(posedge clk) begin
    kept <= wide[21:0];
    kept_over <= (wide[56:21] != {36{wide[56]}});
    kept_sign <= wide[56];
  end

  // ROUND AND SATURATE
  assign rounded = $signed({kept[21], kept}) + 23'sd1;
  assign round_over = (rounded[22:20] != {3{rounded[22]}});

  always_comb begin
    if (kept_over) begin
      part = {kept_sign, {19{~kept_sign}}};
    end else if (round_over) begin
      part = {rounded[22], {19{~rounded[22]}}};
    end else begin
      part = rounded[20:1];
    end
  end

endmodule
