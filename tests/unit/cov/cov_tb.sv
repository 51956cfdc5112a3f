`timescale 1ns / 1ps

module cov_tb #(
  parameter int PREFETCH_DEPTH = fpe_pkg::PREFETCH_DEPTH
);

  localparam int ENTRIES = 36;
  localparam int TIMEOUT = 20000;
  localparam int CYCLE_BOUND = 2385;           // start to cov_done with no refused read

  // A run of 72 refused reads and the three cycles to the first frame after it span 19
  // frames. A prefetch that deep hides the run. A shallower one may lose one cycle for each
  // refused read, as the builder's rule allows.
  localparam int HIDING_DEPTH = (72 + 3 + 3) / 4;       // 75 cycles, rounded up to frames
  localparam int REFUSAL_COST = (PREFETCH_DEPTH >= HIDING_DEPTH) ? 0 : 1;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              start = 1'b0;
  logic              slot = 1'b0;
  logic              cov_done;
  logic              cov_zero;
  logic [3:0]        rd_req;
  logic [3:0][7:0]   rd_addr;
  logic [3:0]        rd_grant;
  logic [3:0][31:0]  rd_data;
  logic              load_valid;
  logic [5:0]        load_index;
  logic [19:0]       load_re;
  logic [19:0]       load_im;

  fpe_cov #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .slot(slot),
    .cov_done(cov_done),
    .cov_zero(cov_zero),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .rd_data(rd_data),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im)
  );

  always #5 clk = ~clk;

  // PRODUCT SRAMS AND ARBITER
  // busy stands for an ingest write that takes the macro this cycle. Read data is only
  // driven in the cycle it is valid, so a late or early capture shows up as X.
  logic [31:0] memory [4][256];
  logic [3:0]  busy = '0;
  logic [3:0]  granted_d1 = '0;
  logic [3:0]  granted_d2 = '0;
  logic [7:0]  address_d1 [4];
  logic [7:0]  address_d2 [4];
  int          refuse_percent = 0;
  int          burst_left = 0;
  int          burst_path = 0;
  int          protocol_errors = 0;
  bit          aimed = 1'b0;
  int          aim_wait = -1;
  int          aim_left = 0;
  int          aim_path = 0;
  int          aims = 0;
  int          refused_reads = 0;

  assign rd_grant = rd_req & ~busy;

  for (genvar p = 0; p < 4; p++) begin : g_macro
    assign rd_data[p] = granted_d2[p] ? memory[p][address_d2[p]] : 'x;

    always @(posedge clk) begin
      granted_d1[p] <= rd_grant[p];
      granted_d2[p] <= granted_d1[p];
      address_d1[p] <= rd_addr[p];
      address_d2[p] <= address_d1[p];
      if (rd_grant[p] && granted_d1[p]) begin
        $display("PROTOCOL macro %0d read in two consecutive cycles", p);
        protocol_errors++;
      end
      if (rd_req[p] && rd_addr[p][7] !== slot) begin
        $display("PROTOCOL macro %0d read outside slot %0d at %h", p, slot, rd_addr[p]);
        protocol_errors++;
      end
      if (rd_req[p] && !rd_grant[p]) begin
        refused_reads++;
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      busy[p] <= ($urandom_range(99) < refuse_percent);
    end
    if (burst_left > 0) begin
      busy[burst_path] <= 1'b1;
      burst_left <= burst_left - 1;
    end else if (refuse_percent > 0 && $urandom_range(999) == 0) begin
      burst_path <= $urandom_range(3);
      burst_left <= $urandom_range(72, 8);
    end

    // AIMED BURSTS
    // The read of channel 36 finds the prefetch full. A run of 72 writes, as many as one path
    // of the next procedure makes, then refuses every read of that macro. The run starts 0 to
    // 3 cycles after the read, so over a vector it meets every phase of the frame.
    if (aim_left > 0) begin
      busy[aim_path] <= 1'b1;
      aim_left <= aim_left - 1;
    end else if (aim_wait == 0) begin
      busy[aim_path] <= 1'b1;
      aim_left <= 71;
      aim_wait <= -1;
    end else if (aim_wait > 0) begin
      aim_wait <= aim_wait - 1;
    end else if (aimed) begin
      for (int p = 0; p < 4; p++) begin
        if (granted_d1[p] && address_d1[p][6:0] == 7'd36) begin
          aim_path <= p;
          aim_wait <= aims % 4;
          aims <= aims + 1;
        end
      end
    end
  end

  // LOAD CAPTURE
  // Loads come in the order of the pass tables: pass A's 20 entries after its lag sums and
  // pass B's 16 at the end. Where both partners of a forward-backward pair are loaded, the
  // second load follows the first in the next cycle with the same data.
  localparam int LOAD_ORDER [ENTRIES] = '{
    1, 34, 0, 35, 8, 33, 9, 31, 15, 30, 21, 26, 16, 27, 4, 25, 22, 7, 12, 19,
    3, 29, 2, 32, 11, 24, 10, 28, 5, 20, 17, 23, 18, 13, 6, 14
  };
  localparam bit SECOND_LOAD [ENTRIES] = '{
    0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 1,
    0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 1
  };

  logic [19:0] got_re [ENTRIES];
  logic [19:0] got_im [ENTRIES];
  int          got_count [ENTRIES];
  int          loads = 0;
  int          order_errors = 0;
  int          run_cycle = 0;
  int          last_cycle = 0;
  logic [19:0] last_re;
  logic [19:0] last_im;

  always @(posedge clk) begin
    run_cycle <= run_cycle + 1;
    if (load_valid) begin
      got_re[load_index] <= load_re;
      got_im[load_index] <= load_im;
      got_count[load_index] <= got_count[load_index] + 1;
      loads <= loads + 1;
      if (loads >= ENTRIES || int'(load_index) != LOAD_ORDER[loads]) begin
        if (order_errors < 4) begin
          $display("load %0d: index %0d, expected %0d", loads, load_index,
                   loads < ENTRIES ? LOAD_ORDER[loads] : -1);
        end
        order_errors++;
      end else if (SECOND_LOAD[loads] && (run_cycle != last_cycle + 1 || load_re !== last_re
                                          || load_im !== last_im)) begin
        $display("load %0d: partner of index %0d not loaded with it", loads, load_index);
        order_errors++;
      end
      last_cycle <= run_cycle;
      last_re <= load_re;
      last_im <= load_im;
    end
  end

  // VECTORS
  logic [15:0] x_re [4][72];
  logic [15:0] x_im [4][72];
  logic [19:0] want_re [ENTRIES];
  logic [19:0] want_im [ENTRIES];
  logic        want_zero;

  function automatic int read_vector(int file);
    string text;
    int    fields;
    int    kind;
    int    a;
    int    b;
    int    c;
    int    d;
    int    lines;
    lines = 0;
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) begin
        break;
      end
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(text, "%h", kind);
      if (kind == 0) begin
        fields = $sscanf(text, "%h %h %h %h %h", kind, a, b, c, d) - 1;
      end else if (kind == 1) begin
        fields = $sscanf(text, "%h %h %h %h", kind, a, b, c) - 1;
      end else begin
        fields = $sscanf(text, "%h %h", kind, a) - 1;
      end
      if (kind == 0 && fields == 4) begin
        x_re[a][b] = 16'(c);
        x_im[a][b] = 16'(d);
      end else if (kind == 1 && fields == 3) begin
        want_re[a] = 20'(b);
        want_im[a] = 20'(c);
      end else if (kind == 2 && fields == 1) begin
        want_zero = (a != 0);
        return lines + 1;
      end else begin
        $display("bad vector line: %s", text);
        return -1;
      end
      lines++;
    end
    return 0;
  endfunction

  // RUN
  int    file;
  int    vector = 0;
  int    passed = 0;
  int    failed = 0;
  int    cycles;
  int    bound;
  logic  done_seen;
  int    worst_cycles = 0;
  int    errors;
  int    zero_runs = 0;
  int    negative_shift_runs = 0;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int p = 0; p < 4; p++) begin
      for (int address = 0; address < 256; address++) begin
        memory[p][address] = $urandom;
      end
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    while (read_vector(file) > 0) begin
      // SETUP
      slot = $urandom_range(1);
      refuse_percent = (vector % 4 < 2) ? 0 : (vector % 4 == 2) ? 25 : 60;
      aimed = (vector % 4 == 1);
      aims = 0;
      for (int p = 0; p < 4; p++) begin
        for (int n = 0; n < 72; n++) begin
          memory[p][{slot, 7'(n)}] = {x_im[p][n], x_re[p][n]};
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        got_count[e] = 0;
      end
      loads = 0;
      order_errors = 0;
      protocol_errors = 0;
      refused_reads = 0;

      // START
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!cov_done && cycles < TIMEOUT) begin
        @(posedge clk);
        cycles++;
      end
      done_seen = cov_done;
      @(negedge clk);

      // CHECK
      errors = protocol_errors + order_errors;
      if (!done_seen) begin
        $display("vector %0d: no cov_done after %0d cycles", vector, cycles);
        errors++;
      end
      if (cov_zero !== want_zero) begin
        $display("vector %0d: cov_zero %b, expected %b", vector, cov_zero, want_zero);
        errors++;
      end
      if (want_zero) begin
        zero_runs++;
        if (loads != 0) begin
          $display("vector %0d: %0d loads for a zero trace", vector, loads);
          errors++;
        end
      end else begin
        if (loads != ENTRIES) begin
          $display("vector %0d: %0d loads", vector, loads);
          errors++;
        end
        for (int e = 0; e < ENTRIES; e++) begin
          if (got_count[e] != 1 || got_re[e] !== want_re[e] || got_im[e] !== want_im[e]) begin
            if (errors < 8) begin
              $display("vector %0d entry %0d: got %h %h (x%0d), expected %h %h", vector, e,
                       got_re[e], got_im[e], got_count[e], want_re[e], want_im[e]);
            end
            errors++;
          end
        end
      end
      if (dut.scale_shift < 6'd16 && !want_zero) begin
        negative_shift_runs++;
      end
      bound = CYCLE_BOUND + REFUSAL_COST * refused_reads;
      if (refuse_percent == 0 && cycles > bound) begin
        $display("vector %0d: %0d cycles with %0d runs and %0d refused reads, bound %0d", vector,
                 cycles, aims, refused_reads, bound);
        errors++;
      end
      if (aimed && aims != 8) begin
        $display("vector %0d: %0d runs of refused reads, expected one per path and pass", vector, aims);
        errors++;
      end
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      $display("vector %0d slot %0d refuse %0d%%%s: %0d refused reads, %0d cycles, shift %0d, %s",
               vector, slot, refuse_percent, aimed ? " and 8 runs of 72" : "", refused_reads, cycles,
               int'(dut.scale_shift) - 15, errors == 0 ? "pass" : "FAIL");
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      vector++;
      repeat ($urandom_range(5)) @(posedge clk);
    end

    $display("prefetch depth %0d, zero-trace vectors %0d, vectors with s <= 0: %0d, worst cycles %0d",
             PREFETCH_DEPTH, zero_runs, negative_shift_runs, worst_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "covariance unit test failed");
    end
    $finish;
  end

endmodule
