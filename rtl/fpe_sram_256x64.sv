// Single-port 256x64 SRAM with its read data registered at the macro pins.
module fpe_sram_256x64 (
  input  logic          clk,
  input  logic          select,      // access this cycle
  input  logic          write,       // 1 write, 0 read
  input  logic [7:0]    address,
  input  logic [63:0]   write_data,
  output logic [63:0]   read_data    // valid two cycles after a read
);

  logic [63:0] macro_dout;

  // Delay select tied high, as the macro's datasheet asks; BIST port unused.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(select),
    .A_WEN(select & write),
    .A_REN(select & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // No logic between the macro and this register: clock-to-DOUT takes most of the period.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
