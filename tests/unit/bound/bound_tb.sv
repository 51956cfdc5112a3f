// Solve bound of back-to-back procedures whose tones meet the covariance reads.
`timescale 1ns/1ps
module bound_tb;

  localparam real PERIOD = 6.25;
  localparam int  MAX_WORDS = 4096;
  localparam int  MAX_PROCEDURES = 16;
  localparam int  TONES = 288;
  localparam int  RESET_CYCLES = 2;
  localparam int  TAIL_CYCLES = 20;
  localparam int  BOUND = 12000 + 1000 * (4 - fpe_pkg::LANES);

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [7:0]  tone_header = '0;
  logic [63:0] tone_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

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
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CASE FILES
  string       folder;
  logic [71:0] stimulus [MAX_WORDS];
  logic [31:0] timing [MAX_WORDS];
  logic [63:0] expected [MAX_WORDS];
  logic [31:0] counts [2];
  int          word_total;
  int          expected_total;
  int          procedure_total;
  int          result_index [MAX_PROCEDURES];   // output word that carries each result
  int          hold_index [MAX_PROCEDURES];     // stimulus word of each 288th distinct tone
  int          errors = 0;

  function automatic bit is_tone(input logic [71:0] word);
    return word[65:64] == fpe_pkg::KIND_TONE && word[71:68] == 4'd0 && word[54:48] < 7'd72;
  endfunction

  task automatic load_case();
    bit seen [TONES];
    int distinct;
    int output_index;
    $readmemh({folder, "/count.hex"}, counts);
    word_total = int'(counts[0]);
    expected_total = int'(counts[1]);
    if (word_total > MAX_WORDS || expected_total > MAX_WORDS) begin
      $fatal(1, "case %s is larger than %0d words", folder, MAX_WORDS);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/timing.hex"}, timing);
    $readmemh({folder, "/expected.hex"}, expected);

    // Result word of each procedure, and its 288th distinct tone if it has one
    procedure_total = 0;
    output_index = 0;
    distinct = 0;
    foreach (seen[i]) seen[i] = 1'b0;
    for (int i = 0; i < word_total; i++) begin
      if (is_tone(stimulus[i])) begin
        int key;
        key = int'(stimulus[i][67:66]) * 72 + int'(stimulus[i][54:48]);
        if (!seen[key]) begin
          seen[key] = 1'b1;
          distinct++;
          if (distinct == TONES) begin
            hold_index[procedure_total] = i;
          end
        end
      end
      if (stimulus[i][65:64] == fpe_pkg::KIND_END) begin
        if (procedure_total == MAX_PROCEDURES || output_index >= expected_total) begin
          $fatal(1, "case %s: more procedures than result words", folder);
        end
        if (distinct < TONES) begin
          hold_index[procedure_total] = -1;
        end
        result_index[procedure_total] = output_index;
        output_index += expected[output_index][61] ? 1 + TONES : 1;
        procedure_total++;
        distinct = 0;
        foreach (seen[i]) seen[i] = 1'b0;
      end
    end
    if (output_index != expected_total) begin
      $fatal(1, "case %s: %0d output words expected, %0d counted from the result words", folder, expected_total,
             output_index);
    end
  endtask

  // CYCLE COUNT
  // Cycle n is the clock period that ends with rising edge n. A word offered on a falling
  // edge with tone_ready high is accepted in cycle + 1, and a result word seen valid on a
  // falling edge is valid in cycle + 1.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TONE DRIVER
  int     sent = 0;
  int     closed = 0;
  longint anchor = 0;                 // acceptance of the latest procedure-end word
  longint offered_at [MAX_WORDS];
  longint accepted_at [MAX_WORDS];
  longint last_tone_at [MAX_PROCEDURES];
  longint end_at [MAX_PROCEDURES];
  longint current_last_tone = -1;
  longint first_ready = -1;           // first cycle in which a word can be accepted

  task automatic drive_tone();
    longint due;
    if (tone_ready && first_ready < 0) begin
      first_ready = cycle + 1;
    end
    tone_valid = 1'b0;
    if (sent >= word_total) begin
      return;
    end
    due = anchor + longint'(timing[sent]);
    if (cycle + 1 < due) begin
      return;
    end
    if (offered_at[sent] < 0) begin
      offered_at[sent] = cycle + 1;
    end
    tone_valid = 1'b1;
    {tone_header, tone_data} = stimulus[sent];
    if (!tone_ready) begin
      return;
    end
    accepted_at[sent] = cycle + 1;
    if (is_tone(stimulus[sent])) begin
      current_last_tone = cycle + 1;
    end
    if (stimulus[sent][65:64] == fpe_pkg::KIND_END) begin
      anchor = cycle + 1;
      last_tone_at[closed] = current_last_tone;
      end_at[closed] = cycle + 1;
      current_last_tone = -1;
      closed++;
    end
    sent++;
  endtask

  // RESULT MONITOR
  // res_ready stays high, so every output word is valid for exactly one cycle.
  int     received = 0;
  longint valid_at [MAX_WORDS];

  task automatic watch_result();
    if (!rst_n || !res_valid) begin
      return;
    end
    if (received >= expected_total) begin
      $display("ERROR unexpected output word %h at cycle %0d", res_data, cycle);
      errors++;
      return;
    end
    valid_at[received] = cycle + 1;
    if (res_data !== expected[received]) begin
      $display("ERROR output word %0d is %h, expected %h", received, res_data, expected[received]);
      errors++;
    end
    received++;
  endtask

  // RUN
  longint limit;
  longint idle_since;
  longint latency;
  longint from;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "tests/cases/cov_bursts";
    end
    limit = 100000;
    void'($value$plusargs("limit=%d", limit));
    foreach (offered_at[i]) offered_at[i] = -1;
    foreach (accepted_at[i]) accepted_at[i] = -1;
    foreach (valid_at[i]) valid_at[i] = -1;
    load_case();
    $display("case %s: %0d words, %0d procedures, LANES = %0d, bound %0d cycles", folder, word_total,
             procedure_total, fpe_pkg::LANES, BOUND);

    // Reset for the interface's minimum of two cycles. The phasor initialisation follows.
    // rst_n falls ahead of the first rising edge, so that no assertion samples the random
    // start state outside reset.
    #0.5;
    rst_n = 1'b0;
    @(negedge clk);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    idle_since = -1;
    while (cycle < limit) begin
      @(negedge clk);
      watch_result();
      drive_tone();
      if (sent == word_total && received == expected_total) begin
        if (idle_since < 0) begin
          idle_since = cycle;
        end
        if (cycle - idle_since >= TAIL_CYCLES) begin
          break;
        end
      end
    end

    // INPUT AS TIMED
    // Every word up to each 288th distinct tone must be taken in the cycle in which it is
    // first offered, or the block did not take the case at its own timing.
    for (int i = 0, k = 0; i < sent; i++) begin
      bit held;
      held = k < procedure_total && hold_index[k] >= 0 && i >= hold_index[k];
      if (offered_at[i] >= first_ready && accepted_at[i] != offered_at[i] && !held) begin
        $display("ERROR word %0d first offered in cycle %0d, accepted in cycle %0d", i, offered_at[i], accepted_at[i]);
        errors++;
      end
      if (stimulus[i][65:64] == fpe_pkg::KIND_END) begin
        k++;
      end
    end

    // SUMMARY
    $display("CHECK words sent %0d of %0d, output words %0d of %0d", sent, word_total, received, expected_total);
    if (sent != word_total || received != expected_total) begin
      $display("ERROR run ended at cycle %0d with words outstanding", cycle);
      errors++;
    end
    for (int k = 0; k < closed; k++) begin
      $display("CHECK procedure %0d: last tone in cycle %0d, end word in cycle %0d (%0d after the previous end word)",
               k, last_tone_at[k], end_at[k], k == 0 ? 0 : end_at[k] - end_at[k - 1]);
    end

    // The hold of a 288th distinct tone must end by the first cycle of the result word
    // ahead of it, or the solve bound could be met by holding the tone longer.
    for (int k = 1; k < closed; k++) begin
      longint due;
      due = valid_at[result_index[k - 1]];
      if (hold_index[k] >= 0 && due >= 0 && offered_at[hold_index[k]] <= due
          && accepted_at[hold_index[k]] > due) begin
        $display("ERROR procedure %0d: 288th distinct tone accepted in cycle %0d, after cycle %0d of the result word ahead",
                 k, accepted_at[hold_index[k]], due);
        errors++;
      end
    end

    for (int k = 0; k < closed; k++) begin
      if (valid_at[result_index[k]] < 0) begin
        $display("ERROR procedure %0d: no result word", k);
        errors++;
        continue;
      end
      from = (last_tone_at[k] > end_at[k]) ? last_tone_at[k] : end_at[k];
      latency = valid_at[result_index[k]] - from;
      $display("SOLVE procedure %0d cycles %0d bound %0d margin %0d", k, latency, BOUND, BOUND - latency);
      if (latency > BOUND) begin
        $display("ERROR procedure %0d: result word valid %0d cycles after its end word, over the bound of %0d", k,
                 latency, BOUND);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BOUND PASS");
    end else begin
      $display("BOUND FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
