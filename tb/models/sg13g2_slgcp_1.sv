module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enabled;

  // Transparent while the clock is low, as the cell's state table gives.
  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
