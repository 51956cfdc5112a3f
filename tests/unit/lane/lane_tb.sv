`timescale 1ns / 1ps

module lane_tb;

  parameter int BANKS = 2;
  localparam int DEPTH = 1 << 16;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     enable = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     lead_valid = 1'b0;
  logic [19:0]              lead_x = '0;
  logic [19:0]              lead_y = '0;
  logic                     lead_steer = 1'b0;
  logic [1:0]               lead_bank = '0;
  logic [2:0]               follow_valid = '0;
  logic [2:0][19:0]         follow_x = '0;
  logic [2:0][19:0]         follow_y = '0;
  logic [2:0][1:0]          follow_bank = '0;
  logic [2:0]               follow_invert = '0;
  logic                     lead_valid_out;
  logic [19:0]              lead_magnitude;
  logic [2:0]               follow_valid_out;
  logic [2:0][19:0]         follow_x_out;
  logic [2:0][19:0]         follow_y_out;

  fpe_lane #(
    .BANKS(BANKS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(scan_en),
    .lead_valid(lead_valid),
    .lead_x(lead_x),
    .lead_y(lead_y),
    .lead_steer(lead_steer),
    .lead_bank(lead_bank),
    .follow_valid(follow_valid),
    .follow_x(follow_x),
    .follow_y(follow_y),
    .follow_bank(follow_bank),
    .follow_invert(follow_invert),
    .lead_valid_out(lead_valid_out),
    .lead_magnitude(lead_magnitude),
    .follow_valid_out(follow_valid_out),
    .follow_x_out(follow_x_out),
    .follow_y_out(follow_y_out)
  );

  always #5 clk = ~clk;

  // VECTORS
  logic [191:0]             stimulus [DEPTH];
  logic [143:0]             expected [DEPTH];
  logic [31:0]              count [1];
  string                    folder;

  // COMPARE
  function automatic int compare(int cycle, logic [143:0] want);
    logic [143:0] got;
    int errors;
    errors = 0;
    got = '0;
    got[20] = lead_valid_out;
    if (lead_valid_out) begin
      got[19:0] = lead_magnitude;
    end
    for (int f = 0; f < 3; f++) begin
      got[21 + 41 * f + 40] = follow_valid_out[f];
      if (follow_valid_out[f]) begin
        got[21 + 41 * f +: 20] = follow_x_out[f];
        got[21 + 41 * f + 20 +: 20] = follow_y_out[f];
      end
    end
    if (got !== want) begin
      errors = 1;
      $display("MISMATCH cycle %0d", cycle);
      $display("  leader valid %b/%b magnitude %h/%h", got[20], want[20], got[19:0], want[19:0]);
      for (int f = 0; f < 3; f++) begin
        $display("  follower %0d valid %b/%b x %h/%h y %h/%h", f,
                 got[21 + 41 * f + 40], want[21 + 41 * f + 40],
                 got[21 + 41 * f +: 20], want[21 + 41 * f +: 20],
                 got[21 + 41 * f + 20 +: 20], want[21 + 41 * f + 20 +: 20]);
      end
    end
    return errors;
  endfunction

  // RUN
  initial begin
    int cycles;
    int errors;
    int results;
    logic [191:0] word;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    cycles = count[0];
    if (cycles == 0 || cycles > DEPTH) begin
      $fatal(1, "bad vector count %0d", cycles);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change and outputs are read on the falling edge, clear of the gated clock.
    errors = 0;
    results = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (compare(cycle, expected[cycle]) != 0) begin
        errors++;
      end
      results += int'(lead_valid_out) + int'(follow_valid_out[0]) + int'(follow_valid_out[1])
                 + int'(follow_valid_out[2]);
      word = stimulus[cycle];
      lead_x = word[19:0];
      lead_y = word[39:20];
      lead_bank = word[41:40];
      lead_steer = word[42];
      lead_valid = word[43];
      for (int f = 0; f < 3; f++) begin
        follow_x[f] = word[44 + 44 * f +: 20];
        follow_y[f] = word[44 + 44 * f + 20 +: 20];
        follow_bank[f] = word[44 + 44 * f + 40 +: 2];
        follow_invert[f] = word[44 + 44 * f + 42];
        follow_valid[f] = word[44 + 44 * f + 43];
      end
      enable = word[176];
    end

    $display("RESULT cycles %0d results %0d mismatches %0d banks %0d", cycles, results, errors, BANKS);
    if (errors != 0 || results == 0) begin
      $fatal(1, "lane unit test FAILED");
    end
    $display("lane unit test PASSED");
    $finish;
  end

endmodule
