// Step probe: prints the cycle of every solve step for the step-cycle count.
module fpe_step_probe
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tone_valid,
  input  logic        tone_ready,
  input  logic [7:0]  tone_header,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic        end_take,
  input  logic        end_drained,
  input  logic [2:0]  sequence_state,
  input  logic        cov_start,
  input  logic [2:0]  cov_state,
  input  logic        cov_done,
  input  logic        cov_zero,
  input  logic [3:0]  cov_read_request,
  input  logic [3:0]  ingest_prod_write,
  input  logic        solve_start,
  input  logic        solve_done,
  input  logic        root_start,
  input  logic [2:0]  root_state,
  input  logic        root_done,
  input  logic        sel_done,
  input  logic        result_write,
  input  logic        report_take,
  input  logic [63:0] report_word
);

  longint      cycle = 0;
  logic [2:0]  cov_state_q = '0;
  logic [2:0]  root_state_q = '0;
  logic [2:0]  sequence_state_q = '0;
  logic        report_waiting = 1'b0;
  logic [63:0] report_held = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // PORTS
      // A transfer is dated by the edge that takes it, as the testbench dates the last tone.
      if (tone_valid && tone_ready && tone_header[1:0] == KIND_TONE && tone_header[7:4] == 4'd0) begin
        $display("STEP %0d tone", cycle + 1);
      end
      if (tone_valid && tone_ready && tone_header[1:0] == KIND_END) begin
        $display("STEP %0d end_word", cycle + 1);
      end

      // A readout can still be leaving, so the result word is found by its value.
      if (report_take) begin
        report_waiting <= 1'b1;
        report_held <= report_word;
      end
      if (report_waiting && res_valid && res_data == report_held) begin
        $display("STEP %0d result_valid", cycle);
        report_waiting <= 1'b0;
      end

      // CONTROL
      if (end_take) $display("STEP %0d end_take", cycle);
      if (end_drained) $display("STEP %0d end_drained", cycle);
      if (sequence_state != sequence_state_q) $display("STEP %0d sequence %0d", cycle, sequence_state);
      if (cov_start) $display("STEP %0d cov_start", cycle);
      if (cov_done) $display("STEP %0d cov_done %0d", cycle, cov_zero);
      if (solve_start) $display("STEP %0d solve_start", cycle);
      if (solve_done) $display("STEP %0d solve_done", cycle);
      if (root_start) $display("STEP %0d root_start", cycle);
      if (root_done) $display("STEP %0d root_done", cycle);
      if (sel_done) $display("STEP %0d sel_done", cycle);
      if (result_write) $display("STEP %0d result_write", cycle);
      if (report_take) $display("STEP %0d report_take", cycle);

      // UNITS
      if (cov_state != cov_state_q) $display("STEP %0d cov %0d", cycle, cov_state);
      if (root_state != root_state_q) $display("STEP %0d root %0d", cycle, root_state);
      if (|(cov_read_request & ingest_prod_write)) $display("STEP %0d collision", cycle);
    end
    cov_state_q <= cov_state;
    root_state_q <= root_state;
    sequence_state_q <= sequence_state;
  end

endmodule

bind belper_fpe fpe_step_probe u_step_probe (
  .clk(clk),
  .rst_n(reset_n),
  .tone_valid(tone_valid),
  .tone_ready(tone_ready),
  .tone_header(tone_header),
  .res_valid(res_valid),
  .res_data(res_data),
  .end_take(end_take),
  .end_drained(end_drained),
  .sequence_state(u_ctrl.sequence_state),
  .cov_start(cov_start),
  .cov_state(u_cov.state),
  .cov_done(cov_done),
  .cov_zero(cov_zero),
  .cov_read_request(cov_read_request),
  .ingest_prod_write(ingest_prod_write),
  .solve_start(solve_start),
  .solve_done(solve_done),
  .root_start(root_start),
  .root_state(u_root.state),
  .root_done(root_done),
  .sel_done(sel_done),
  .result_write(u_ctrl.result_write),
  .report_take(report_take),
  .report_word(report_word)
);
