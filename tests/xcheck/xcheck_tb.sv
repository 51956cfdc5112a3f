`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD = 6.25;
  localparam int RESET_CYCLES = 2;          // minimum assertion of rst_n
  localparam int MAX_WORDS = 8192;
  localparam int REPORT_LIMIT = 10;

  // PORTS
  // Every input is known from time zero. rst_n starts high and falls before the first
  // rising edge, so the asynchronous reset acts on every flop from an unknown start.
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [7:0]  tone_header = '0;
  logic [63:0] tone_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  belper_fpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_header(tone_header),
    .tone_data(tone_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STIMULUS
  string       folder = "tests/cases/workload";
  int          cycles = 20000;
  logic [71:0] stimulus [MAX_WORDS];        // {tone_header, tone_data}
  logic [31:0] counts [2];
  int          word_total;
  int          sent = 0;

  // VERDICT
  int unknown_samples = 0;
  int checked_samples = 0;
  int result_words = 0;

  task automatic report_unknown(input string name, input string value, input int cycle);
    unknown_samples++;
    if (unknown_samples <= REPORT_LIMIT) begin
      $display("cycle %0d: %s is %s", cycle, name, value);
    end
  endtask

  // OUTPUT CHECK
  // Outputs are sampled at the falling edge, half a cycle after the flops that drive them.
  // Checking starts from the second rising edge after rst_n is released.
  task automatic check_outputs(input int cycle);
    checked_samples++;
    if ($isunknown(tone_ready)) begin
      report_unknown("tone_ready", $sformatf("%b", tone_ready), cycle);
    end
    if ($isunknown(res_valid)) begin
      report_unknown("res_valid", $sformatf("%b", res_valid), cycle);
    end
    if ($isunknown(scan_out)) begin
      report_unknown("scan_out", $sformatf("%b", scan_out), cycle);
    end
    if (res_valid === 1'b1 && $isunknown(res_data)) begin
      report_unknown("res_data", $sformatf("%h", res_data), cycle);
    end
  endtask

  initial begin : main
    void'($value$plusargs("dir=%s", folder));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/count.hex"}, counts);
    word_total = counts[0];
    if ($isunknown(counts[0]) || word_total <= 0 || word_total > MAX_WORDS || $isunknown(stimulus[0])) begin
      $display("XCHECK FAIL no stimulus read from %s", folder);
      $finish;
    end

    // RESET
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    res_ready = 1'b1;

    // TRAFFIC
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (tone_valid && tone_ready === 1'b1) begin
        sent++;
      end
      if (res_valid === 1'b1 && res_ready) begin
        result_words++;
      end

      @(negedge clk);
      if (cycle >= 2) begin
        check_outputs(cycle);
      end
      tone_valid = (sent < word_total);
      {tone_header, tone_data} = (sent < word_total) ? stimulus[sent] : '0;
      res_ready = (cycle % 7 != 3);
    end

    $display("%0d cycles after release, %0d samples, %0d tone words taken, %0d result words taken",
             cycles, checked_samples, sent, result_words);
    if (unknown_samples == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown_samples);
    end
    $finish;
  end

endmodule
