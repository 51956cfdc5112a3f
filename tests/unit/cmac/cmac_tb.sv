// Unit testbench that streams model vectors through the rooting engine's complex multiply-accumulate.
`timescale 1ns / 1ps

module cmac_tb;

  localparam int EXACT_LATENCY = 4;
  localparam int ADD_CYCLE = 5;
  localparam int SUM_LATENCY = 6;
  localparam int REUSE_LATENCY = 7;
  localparam int REPORTED = 20;                 // mismatches printed in full

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic               issue = 1'b0;
  logic signed [31:0] a_re = '0;
  logic signed [31:0] a_im = '0;
  logic signed [19:0] b_re = '0;
  logic signed [19:0] b_im = '0;
  logic               conj = 1'b0;
  logic               accumulate = 1'b0;
  logic               round = 1'b0;
  logic               sum_start = 1'b0;
  logic               trace = 1'b0;
  logic signed [31:0] addend_re = '0;
  logic signed [31:0] addend_im = '0;
  logic               reuse = 1'b0;
  logic signed [53:0] exact_re;
  logic signed [53:0] exact_im;
  logic [19:0]        quantised_re;
  logic [19:0]        quantised_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  fpe_root_cmac dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue(issue),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .conj(conj),
    .accumulate(accumulate),
    .round(round),
    .sum_start(sum_start),
    .trace(trace),
    .addend_re(addend_re),
    .addend_im(addend_im),
    .reuse(reuse),
    .exact_re(exact_re),
    .exact_im(exact_im),
    .quantised_re(quantised_re),
    .quantised_im(quantised_im),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  // VECTORS
  typedef struct packed {
    logic [31:0] a_re;
    logic [31:0] a_im;
    logic [19:0] b_re;
    logic [19:0] b_im;
    logic        conj;
    logic        accumulate;
    logic        round;
    logic        start;
    logic        trace;
    logic [31:0] addend_re;
    logic [31:0] addend_im;
    logic        reuse;
    logic [53:0] exact_re;
    logic [53:0] exact_im;
    logic [19:0] quantised_re;
    logic [19:0] quantised_im;
    logic [31:0] sum_re;
    logic [31:0] sum_im;
    logic [31:0] reuse_re;
    logic [31:0] reuse_im;
    logic [15:0] group;
  } entry_t;

  entry_t entries [$];
  int     issue_cycle [$];
  string  groups [$];
  int     declared = -1;
  int     cycles = 0;

  task automatic read_vectors(string path);
    int          file;
    string       text;
    int          tag;
    int          fields;
    entry_t      entry;
    logic [31:0] word [6];
    logic [19:0] half [4];
    logic [3:0]  flag [6];
    logic [53:0] wide [2];
    logic [31:0] result [4];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    groups.push_back("before the first group");
    while ($fgets(text, file) != 0) begin
      if (text.len() < 1 || text == "\n") begin
        continue;
      end
      if (text.substr(0, 1) == "//") begin
        groups.push_back(text.substr(3, text.len() - 2));
        continue;
      end
      void'($sscanf(text, "%h", tag));
      case (tag)
        0: begin
          fields = $sscanf(text, "%h %h", tag, declared);
          if (fields != 2) begin
            $fatal(1, "bad count line: %s", text);
          end
        end
        1: begin
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", tag, word[0],
                           word[1], half[0], half[1], flag[0], flag[1], flag[2], flag[3], flag[4], word[2], word[3],
                           flag[5], wide[0], wide[1], half[2], half[3], result[0], result[1], result[2], result[3]);
          if (fields != 21) begin
            $fatal(1, "bad vector line: %s", text);
          end
          entry = '0;
          entry.a_re = word[0];
          entry.a_im = word[1];
          entry.b_re = half[0];
          entry.b_im = half[1];
          entry.conj = flag[0][0];
          entry.accumulate = flag[1][0];
          entry.round = flag[2][0];
          entry.start = flag[3][0];
          entry.trace = flag[4][0];
          entry.addend_re = word[2];
          entry.addend_im = word[3];
          entry.reuse = flag[5][0];
          entry.exact_re = wide[0];
          entry.exact_im = wide[1];
          entry.quantised_re = half[2];
          entry.quantised_im = half[3];
          entry.sum_re = result[0];
          entry.sum_im = result[1];
          entry.reuse_re = result[2];
          entry.reuse_im = result[3];
          entry.group = 16'(groups.size() - 1);
          entries.push_back(entry);
          issue_cycle.push_back(cycles);
          cycles += 2;
        end
        2: cycles += 2;
        default: $fatal(1, "bad line: %s", text);
      endcase
    end
    $fclose(file);
  endtask

  // COMPARE
  int mismatches = 0;
  int failed = 0;
  int compared = 0;
  bit vector_failed [$];

  function automatic void report(int index, string what, string got, string want);
    entry_t entry;
    entry = entries[index];
    mismatches++;
    vector_failed[index] = 1'b1;
    if (mismatches <= REPORTED) begin
      $display("MISMATCH vector %0d (%s): %s %s, expected %s", index, groups[entry.group], what, got, want);
      $display("  a %h %h b %h %h conj %b accumulate %b round %b start %b trace %b addend %h %h reuse %b",
               entry.a_re, entry.a_im, entry.b_re, entry.b_im, entry.conj, entry.accumulate, entry.round,
               entry.start, entry.trace, entry.addend_re, entry.addend_im, entry.reuse);
    end
  endfunction

  function automatic void check_exact(int index);
    entry_t entry;
    entry = entries[index];
    if (exact_re !== entry.exact_re || exact_im !== entry.exact_im) begin
      report(index, "exact", $sformatf("%h %h", exact_re, exact_im), $sformatf("%h %h", entry.exact_re,
             entry.exact_im));
    end
    if (quantised_re !== entry.quantised_re || quantised_im !== entry.quantised_im) begin
      report(index, "quantised", $sformatf("%h %h", quantised_re, quantised_im), $sformatf("%h %h",
             entry.quantised_re, entry.quantised_im));
    end
  endfunction

  function automatic void check_sum(int index);
    entry_t entry;
    entry = entries[index];
    if (sum_re !== entry.sum_re || sum_im !== entry.sum_im) begin
      report(index, "sum", $sformatf("%h %h", sum_re, sum_im), $sformatf("%h %h", entry.sum_re, entry.sum_im));
    end
  endfunction

  // Without reuse the sum holds through the next cycle, since the next add is a cycle later.
  function automatic void check_reuse(int index);
    entry_t entry;
    logic [31:0] want_re;
    logic [31:0] want_im;
    entry = entries[index];
    want_re = entry.reuse ? entry.reuse_re : entry.sum_re;
    want_im = entry.reuse ? entry.reuse_im : entry.sum_im;
    if (sum_re !== want_re || sum_im !== want_im) begin
      report(index, entry.reuse ? "reused sum" : "held sum", $sformatf("%h %h", sum_re, sum_im),
             $sformatf("%h %h", want_re, want_im));
    end
    compared++;
    if (vector_failed[index]) begin
      failed++;
    end
  endfunction

  // RUN
  // Inputs are set and outputs read on the falling edge. Operation k is issued in cycle
  // issue_cycle[k], a is held in the next cycle, and b and the flags carry noise there. The
  // addend comes five cycles after issue, and the reuse strobe six. Cycles that carry
  // nothing for an operation carry noise as well.
  initial begin
    string path;
    int    slot [];
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    read_vectors(path);
    slot = new[cycles + REUSE_LATENCY + 1];
    foreach (slot[c]) begin
      slot[c] = -1;
    end
    foreach (entries[k]) begin
      slot[issue_cycle[k]] = k;
      vector_failed.push_back(1'b0);
    end

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle <= cycles + REUSE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= EXACT_LATENCY && slot[cycle - EXACT_LATENCY] >= 0) begin
        check_exact(slot[cycle - EXACT_LATENCY]);
      end
      if (cycle >= SUM_LATENCY && slot[cycle - SUM_LATENCY] >= 0) begin
        check_sum(slot[cycle - SUM_LATENCY]);
      end
      if (cycle >= REUSE_LATENCY && slot[cycle - REUSE_LATENCY] >= 0) begin
        check_reuse(slot[cycle - REUSE_LATENCY]);
      end

      issue = 1'b0;
      b_re = 20'($urandom);
      b_im = 20'($urandom);
      {conj, accumulate, round, sum_start, trace} = 5'($urandom);
      a_re = $urandom;
      a_im = $urandom;
      addend_re = $urandom;
      addend_im = $urandom;
      reuse = 1'b0;
      if (cycle < cycles && slot[cycle] >= 0) begin
        index = slot[cycle];
        issue = 1'b1;
        a_re = entries[index].a_re;
        a_im = entries[index].a_im;
        b_re = entries[index].b_re;
        b_im = entries[index].b_im;
        conj = entries[index].conj;
        accumulate = entries[index].accumulate;
        round = entries[index].round;
        sum_start = entries[index].start;
        trace = entries[index].trace;
      end else if (cycle >= 1 && slot[cycle - 1] >= 0) begin
        a_re = entries[slot[cycle - 1]].a_re;
        a_im = entries[slot[cycle - 1]].a_im;
      end
      if (cycle >= ADD_CYCLE && slot[cycle - ADD_CYCLE] >= 0) begin
        addend_re = entries[slot[cycle - ADD_CYCLE]].addend_re;
        addend_im = entries[slot[cycle - ADD_CYCLE]].addend_im;
      end
      if (cycle >= ADD_CYCLE + 1 && slot[cycle - ADD_CYCLE - 1] >= 0) begin
        reuse = entries[slot[cycle - ADD_CYCLE - 1]].reuse;
      end
    end

    $display("%0d vectors compared in %0d cycles, file declares %0d and lists %0d", compared,
             cycles + REUSE_LATENCY, declared, entries.size());
    $display("%0d passed, %0d failed", compared - failed, failed);
    if (mismatches != 0 || declared <= 0 || entries.size() != declared || compared != declared) begin
      $fatal(1, "cmac unit test FAILED");
    end
    $display("cmac unit test PASSED");
    $finish;
  end

endmodule
