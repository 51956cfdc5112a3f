// Holds the assertions off until the reset has reached every flop.
module assertion_hold (
  input logic clk
);

  // The bench drives rst_n low from time zero without an edge, so a two-state simulator
  // applies the asynchronous reset only at the first rising clock edge. Assertions sampled
  // at that edge would judge the random start state, so they start one edge later.
  initial begin
    $assertoff;
    @(posedge clk);
    @(negedge clk);
    $asserton;
  end

endmodule

bind belper_fpe_tb assertion_hold u_assertion_hold (.clk(clk));
