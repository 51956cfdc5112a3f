// Unit testbench that streams model vectors through the rooting engine's complex multiplier.
`timescale 1ns / 1ps

module cmac_tb;

  localparam int EXACT_LATENCY = 3;
  localparam int SUM_LATENCY = 4;
  localparam int REPORTED = 20;                 // mismatches printed in full

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic signed [31:0] a_re = '0;
  logic signed [31:0] a_im = '0;
  logic signed [19:0] b_re = '0;
  logic signed [19:0] b_im = '0;
  logic               conj = 1'b0;
  logic               round = 1'b0;
  logic signed [31:0] addend_re = '0;
  logic signed [31:0] addend_im = '0;
  logic signed [53:0] exact_re;
  logic signed [53:0] exact_im;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  fpe_root_cmac dut (
    .clk(clk),
    .a_re(a_re),
    .a_im(a_im),
    .b_re(b_re),
    .b_im(b_im),
    .conj(conj),
    .round(round),
    .addend_re(addend_re),
    .addend_im(addend_im),
    .exact_re(exact_re),
    .exact_im(exact_im),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  // VECTORS
  typedef struct packed {
    logic        valid;
    logic [31:0] a_re;
    logic [31:0] a_im;
    logic [19:0] b_re;
    logic [19:0] b_im;
    logic        conj;
    logic        round;
    logic [31:0] addend_re;
    logic [31:0] addend_im;
    logic [53:0] exact_re;
    logic [53:0] exact_im;
    logic [31:0] sum_re;
    logic [31:0] sum_im;
    logic [15:0] group;
  } entry_t;

  entry_t entries [$];
  string  groups [$];
  int     declared = -1;
  int     listed = 0;

  task automatic read_vectors(string path);
    int          file;
    string       text;
    int          tag;
    int          fields;
    entry_t      entry;
    logic [31:0] word [4];
    logic [19:0] half [2];
    logic [3:0]  flag [2];
    logic [53:0] wide [2];
    logic [31:0] result [2];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    groups.push_back("before the first group");
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2) begin
        continue;
      end
      if (text.substr(0, 1) == "//") begin
        groups.push_back(text.substr(3, text.len() - 2));
        continue;
      end
      void'($sscanf(text, "%h", tag));
      entry = '0;
      entry.group = 16'(groups.size() - 1);
      case (tag)
        0: begin
          fields = $sscanf(text, "%h %h", tag, declared);
          if (fields != 2) begin
            $fatal(1, "bad count line: %s", text);
          end
        end
        1: begin
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h", tag, word[0], word[1], half[0], half[1],
                           flag[0], flag[1], word[2], word[3], wide[0], wide[1], result[0], result[1]);
          if (fields != 13) begin
            $fatal(1, "bad vector line: %s", text);
          end
          entry.valid = 1'b1;
          entry.exact_re = wide[0];
          entry.exact_im = wide[1];
          entry.sum_re = result[0];
          entry.sum_im = result[1];
          listed++;
        end
        2: begin
          fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h", tag, word[0], word[1], half[0], half[1], flag[0],
                           flag[1], word[2], word[3]);
          if (fields != 9) begin
            $fatal(1, "bad idle line: %s", text);
          end
        end
        default: $fatal(1, "bad line: %s", text);
      endcase
      if (tag != 0) begin
        entry.a_re = word[0];
        entry.a_im = word[1];
        entry.b_re = half[0];
        entry.b_im = half[1];
        entry.conj = flag[0][0];
        entry.round = flag[1][0];
        entry.addend_re = word[2];
        entry.addend_im = word[3];
        entries.push_back(entry);
      end
    end
    $fclose(file);
  endtask

  // COMPARE
  int mismatches = 0;
  int failed = 0;
  int exact_compared = 0;
  int sum_compared = 0;
  bit vector_failed [$];

  function automatic void report(int index, string what, string got, string want);
    entry_t entry;
    entry = entries[index];
    mismatches++;
    if (mismatches <= REPORTED) begin
      $display("MISMATCH vector at cycle %0d (%s): %s %s, expected %s", index, groups[entry.group], what, got,
               want);
      $display("  a %h %h b %h %h conj %b round %b addend %h %h", entry.a_re, entry.a_im, entry.b_re, entry.b_im,
               entry.conj, entry.round, entry.addend_re, entry.addend_im);
    end
  endfunction

  function automatic void check_exact(int index);
    entry_t entry;
    entry = entries[index];
    if (exact_re !== entry.exact_re) begin
      report(index, "exact_re", $sformatf("%h", exact_re), $sformatf("%h", entry.exact_re));
      vector_failed[index] = 1'b1;
    end
    if (exact_im !== entry.exact_im) begin
      report(index, "exact_im", $sformatf("%h", exact_im), $sformatf("%h", entry.exact_im));
      vector_failed[index] = 1'b1;
    end
    exact_compared++;
  endfunction

  function automatic void check_sum(int index);
    entry_t entry;
    entry = entries[index];
    if (sum_re !== entry.sum_re) begin
      report(index, "sum_re", $sformatf("%h", sum_re), $sformatf("%h", entry.sum_re));
      vector_failed[index] = 1'b1;
    end
    if (sum_im !== entry.sum_im) begin
      report(index, "sum_im", $sformatf("%h", sum_im), $sformatf("%h", entry.sum_im));
      vector_failed[index] = 1'b1;
    end
    sum_compared++;
    if (vector_failed[index]) begin
      failed++;
    end
  endfunction

  // RUN
  // One operand set is presented in every cycle and both results are read on the falling
  // edge, so an entry presented in cycle c shows on exact_* in cycle c + 3 and on sum_* in c + 4.
  initial begin
    string  path;
    entry_t entry;
    int     cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    read_vectors(path);
    cycles = entries.size();
    for (int index = 0; index < cycles; index++) begin
      vector_failed.push_back(1'b0);
    end

    for (int cycle = 0; cycle < cycles + SUM_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= EXACT_LATENCY && cycle - EXACT_LATENCY < cycles && entries[cycle - EXACT_LATENCY].valid) begin
        check_exact(cycle - EXACT_LATENCY);
      end
      if (cycle >= SUM_LATENCY && entries[cycle - SUM_LATENCY].valid) begin
        check_sum(cycle - SUM_LATENCY);
      end
      if (cycle < cycles) begin
        entry = entries[cycle];
        a_re = entry.a_re;
        a_im = entry.a_im;
        b_re = entry.b_re;
        b_im = entry.b_im;
        conj = entry.conj;
        round = entry.round;
        addend_re = entry.addend_re;
        addend_im = entry.addend_im;
      end
    end

    $display("%0d vectors compared (exact %0d, sum %0d) in %0d cycles, file declares %0d and lists %0d",
             sum_compared, exact_compared, sum_compared, cycles + SUM_LATENCY, declared, listed);
    $display("%0d passed, %0d failed", sum_compared - failed, failed);
    if (mismatches != 0 || declared <= 0 || listed != declared || exact_compared != declared
        || sum_compared != declared) begin
      $fatal(1, "cmac unit test FAILED");
    end
    $display("cmac unit test PASSED");
    $finish;
  end

endmodule
