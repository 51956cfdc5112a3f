// Unit testbench of the Jacobi solver against the reference model's vectors.
module solver_tb;
  import fpe_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              load_valid = 1'b0;
  logic [5:0]        load_index = '0;
  logic [19:0]       load_re = '0;
  logic [19:0]       load_im = '0;
  logic              start = 1'b0;
  logic [3:0]        sweeps = 4'd1;
  logic              done;
  logic              busy;
  logic [8*20-1:0]   eig_diag;
  logic              v_read = 1'b0;
  logic [5:0]        v_index = '0;
  logic [39:0]       v_word;

  always #5 clk = ~clk;

  fpe_solver u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im),
    .start(start),
    .sweeps(sweeps),
    .done(done),
    .busy(busy),
    .eig_diag(eig_diag),
    .v_read(v_read),
    .v_index(v_index),
    .v_word(v_word)
  );

  // CYCLE COUNTS
  // Cycles are counted between the edges that sample start and done, and rounds
  // between consecutive permutation strobes of one solve.
  longint unsigned cycle = 0;
  longint unsigned start_cycle = 0;
  longint unsigned solve_cycles = 0;
  longint unsigned last_permute = 0;
  longint unsigned round_cycles = 0;
  int              round_mismatches = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      start_cycle <= cycle;
      last_permute <= 0;
    end
    if (done) begin
      solve_cycles <= cycle - start_cycle;
    end
    if (u_dut.u_sched.permute) begin
      if (last_permute != 0) begin
        if (round_cycles != 0 && cycle - last_permute != round_cycles) begin
          round_mismatches++;
        end
        round_cycles <= cycle - last_permute;
      end
      last_permute <= cycle;
    end
  end

  // VECTORS
  logic [19:0] entry_re [36];
  logic [19:0] entry_im [36];
  logic [19:0] expect_diag [8];
  logic [19:0] expect_re [64];
  logic [19:0] expect_im [64];

  task automatic solve_one(input int number, input int sweep_count, output int errors, output longint cycles);
    errors = 0;
    cycles = 0;

    for (int k = 0; k < 36; k++) begin
      load_valid <= 1'b1;
      load_index <= 6'(k);
      load_re <= entry_re[k];
      load_im <= entry_im[k];
      @(posedge clk);
    end
    load_valid <= 1'b0;
    sweeps <= 4'(sweep_count);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    for (int wait_cycles = 0; !done; wait_cycles++) begin
      @(posedge clk);
      if (wait_cycles > 20000) begin
        $error("vector %0d: no done after 20000 cycles", number);
        errors++;
        return;
      end
    end
    @(posedge clk);
    cycles = solve_cycles;

    for (int s = 0; s < 8; s++) begin
      if (eig_diag[s*20 +: 20] !== expect_diag[s]) begin
        if (errors < 6) begin
          $display("MISMATCH vector %0d sweeps %0d a[%0d] = %05h, model %05h", number, sweep_count, s,
                   eig_diag[s*20 +: 20], expect_diag[s]);
        end
        errors++;
      end
    end
    // The eigenvectors come through the read port, two cycles after each request. The
    // requests run back to back in a shuffled order, then one by one with gaps. Requests
    // change and results are read on the falling edge.
    begin
      int order [64];
      logic [39:0] words [64];
      for (int e = 0; e < 64; e++) begin
        order[e] = e;
      end
      order.shuffle();
      for (int k = 0; k < 64 + 2; k++) begin
        @(negedge clk);
        if (k >= 2) begin
          words[order[k - 2]] = v_word;
        end
        v_read = k < 64;
        v_index = (k < 64) ? 6'(order[k]) : 6'($urandom);
      end
      for (int e = 0; e < 64; e++) begin
        if (words[e] !== {expect_re[e], expect_im[e]}) begin
          if (errors < 6) begin
            $display("MISMATCH vector %0d sweeps %0d V[%0d][%0d] = %05h %05h, model %05h %05h", number, sweep_count,
                     e / 8, e % 8, words[e][39:20], words[e][19:0], expect_re[e], expect_im[e]);
          end
          errors++;
        end
      end
      for (int k = 0; k < 8; k++) begin
        int e;
        e = $urandom_range(63);
        @(negedge clk);
        v_read = 1'b1;
        v_index = 6'(e);
        @(negedge clk);
        v_read = 1'b0;
        v_index = 6'($urandom);
        @(negedge clk);
        if (v_word !== {expect_re[e], expect_im[e]}) begin
          if (errors < 6) begin
            $display("MISMATCH vector %0d single read of V[%0d][%0d] = %010h, model %05h %05h", number,
                     e / 8, e % 8, v_word, expect_re[e], expect_im[e]);
          end
          errors++;
        end
        repeat ($urandom_range(3)) @(negedge clk);
      end
      @(posedge clk);
    end
  endtask

  initial begin
    string path;
    string text;
    int    file;
    int    tag;
    int    a;
    int    b;
    int    c;
    int    d;
    int    number;
    int    sweep_count;
    int    lines;
    int    failures;
    int    errors;
    longint cycles;
    longint cycles_by_sweeps [int];

    number = 0;
    sweep_count = 0;
    lines = 0;
    failures = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    // Reset falls after time zero so that its edge reaches every flop of a random start state.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      void'($sscanf(text, "%h", tag));
      case (tag)
        0: begin
          void'($sscanf(text, "%h %h", tag, sweep_count));
          lines = 0;
        end
        1: begin
          void'($sscanf(text, "%h %h %h %h", tag, a, b, c));
          entry_re[a] = 20'(b);
          entry_im[a] = 20'(c);
          lines++;
        end
        2: begin
          void'($sscanf(text, "%h %h %h", tag, a, b));
          expect_diag[a] = 20'(b);
          lines++;
        end
        3: begin
          void'($sscanf(text, "%h %h %h %h %h", tag, a, b, c, d));
          expect_re[a * 8 + b] = 20'(c);
          expect_im[a * 8 + b] = 20'(d);
          lines++;
          if (lines == 36 + 8 + 64) begin
            solve_one(number, sweep_count, errors, cycles);
            $display("vector %0d sweeps %0d: %0d cycles from start to done, %0s", number, sweep_count, cycles,
                     errors == 0 ? "match" : "MISMATCH");
            if (errors != 0) begin
              failures++;
            end
            cycles_by_sweeps[sweep_count] = cycles;
            number++;
            repeat (3) @(posedge clk);
          end
        end
        default: $fatal(1, "bad line: %s", text);
      endcase
    end

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE round_cycles %0d", round_cycles);
    foreach (cycles_by_sweeps[s]) begin
      $display("FIGURE solve_cycles_sweeps_%0d %0d", s, cycles_by_sweeps[s]);
    end
    if (round_mismatches != 0) begin
      $display("round length varied %0d times", round_mismatches);
      failures++;
    end
    if (number == 0) begin
      $display("no vectors read");
      failures++;
    end
    if (failures == 0) begin
      $display("RESULT PASS %0d vectors", number);
    end else begin
      $display("RESULT FAIL %0d of %0d vectors", failures, number);
    end
    $finish;
  end

endmodule
