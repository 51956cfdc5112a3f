`timescale 1ns / 1ps

module root_tb;

  localparam int SEEDS = 16;
  localparam int ITERATIONS = 6;
  localparam int TIMEOUT = 8000;
  localparam int ROOT_BOUND = 5750;             // start to done at model order 3
  localparam int SELECT_BOUND = 96;             // done to sel_done

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          start = 1'b0;
  logic [1:0]    order = 2'd1;
  logic [159:0]  eig_diag = '0;
  logic [1279:0] eig_v_re = '0;
  logic [1279:0] eig_v_im = '0;
  logic [15:0]   window_lo = '0;
  logic [15:0]   window_hi = '0;

  always #5 clk = ~clk;

  // REGISTER-FILE READ PORT
  // The word of a request comes two cycles later and holds for one cycle. Other cycles
  // carry noise, so that a word taken in the wrong cycle shows.
  logic        v_read;
  logic [5:0]  v_index;
  logic [39:0] v_word;
  logic        port_strobe = 1'b0;
  logic [5:0]  port_index = '0;
  int          port_reads = 0;

  always @(posedge clk) begin
    port_strobe <= v_read;
    port_index <= v_index;
    if (port_strobe) begin
      v_word <= {eig_v_re[20 * port_index +: 20], eig_v_im[20 * port_index +: 20]};
    end else begin
      v_word <= {8'($urandom), $urandom};
    end
    if (v_read) begin
      port_reads <= port_reads + 1;
    end
  end

  // ROOT AND SELECTOR AS WIRED AT THE TOP
  logic        root_busy;
  logic        root_done;
  logic        seed_valid;
  logic [3:0]  seed_index;
  logic [19:0] seed_re;
  logic [19:0] seed_im;
  logic        seed_ok;
  logic        chain_done;
  logic        chain_found;
  logic [15:0] chain_distance;
  logic [15:0] chain_phase;
  logic [15:0] chain_quality;
  logic [4:0]  chain_count;

  fpe_root u_root (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .order(order),
    .eig_diag(eig_diag),
    .v_read(v_read),
    .v_index(v_index),
    .v_word(v_word),
    .busy(root_busy),
    .done(root_done),
    .seed_valid(seed_valid),
    .seed_index(seed_index),
    .seed_re(seed_re),
    .seed_im(seed_im),
    .seed_ok(seed_ok)
  );

  fpe_select u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed_valid(seed_valid),
    .seed_index(seed_index),
    .seed_re(seed_re),
    .seed_im(seed_im),
    .seed_ok(seed_ok),
    .done(root_done),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .sel_done(chain_done),
    .sel_found(chain_found),
    .sel_distance(chain_distance),
    .sel_phase(chain_phase),
    .sel_quality(chain_quality),
    .sel_count(chain_count)
  );

  // SELECTOR DRIVEN BY THE BENCH
  logic        drive_valid = 1'b0;
  logic [3:0]  drive_index = '0;
  logic [19:0] drive_re = '0;
  logic [19:0] drive_im = '0;
  logic        drive_ok = 1'b0;
  logic        drive_done = 1'b0;
  logic        alone_done;
  logic        alone_found;
  logic [15:0] alone_distance;
  logic [15:0] alone_phase;
  logic [15:0] alone_quality;
  logic [4:0]  alone_count;

  fpe_select u_alone (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed_valid(drive_valid),
    .seed_index(drive_index),
    .seed_re(drive_re),
    .seed_im(drive_im),
    .seed_ok(drive_ok),
    .done(drive_done),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .sel_done(alone_done),
    .sel_found(alone_found),
    .sel_distance(alone_distance),
    .sel_phase(alone_phase),
    .sel_quality(alone_quality),
    .sel_count(alone_count)
  );

  // RECORD CAPTURE
  logic [19:0] got_re [SEEDS];
  logic [19:0] got_im [SEEDS];
  logic        got_ok [SEEDS];
  int          got_count [SEEDS];
  int          records = 0;
  int          record_order_errors = 0;
  int          last_record = -1;
  int          last_record_cycle = 0;
  int          min_spacing = 1000000;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (seed_valid) begin
      got_re[seed_index] <= seed_re;
      got_im[seed_index] <= seed_im;
      got_ok[seed_index] <= seed_ok;
      got_count[seed_index] <= got_count[seed_index] + 1;
      records <= records + 1;
      if (int'(seed_index) <= last_record) begin
        record_order_errors++;
      end
      if (last_record >= 0 && cycle - last_record_cycle < min_spacing) begin
        min_spacing = cycle - last_record_cycle;
      end
      last_record <= int'(seed_index);
      last_record_cycle <= cycle;
    end
  end

  // NEWTON TRACE
  // Every step that leaves the divider is compared with the model's iteration of its seed,
  // z before the step and the step itself, for as long as the model runs the seed.
  logic [19:0] trace_z_re [SEEDS][ITERATIONS];
  logic [19:0] trace_z_im [SEEDS][ITERATIONS];
  logic [19:0] trace_delta_re [SEEDS][ITERATIONS];
  logic [19:0] trace_delta_im [SEEDS][ITERATIONS];
  int          trace_length [SEEDS];
  int          steps_seen [SEEDS];
  int          trace_errors = 0;

  always @(posedge clk) begin
    if (u_root.step_valid) begin
      automatic int seed = int'(u_root.step_tag[3:0]);
      automatic int iteration = steps_seen[seed];
      if (iteration < trace_length[seed]
          && (u_root.old_re !== trace_z_re[seed][iteration] || u_root.old_im !== trace_z_im[seed][iteration]
              || u_root.step_re !== trace_delta_re[seed][iteration]
              || u_root.step_im !== trace_delta_im[seed][iteration])) begin
        if (trace_errors < 10) begin
          $display("  seed %0d iteration %0d: z %h %h step %h %h, expected z %h %h step %h %h", seed, iteration,
                   u_root.old_re, u_root.old_im, u_root.step_re, u_root.step_im, trace_z_re[seed][iteration],
                   trace_z_im[seed][iteration], trace_delta_re[seed][iteration], trace_delta_im[seed][iteration]);
        end
        trace_errors++;
      end
      steps_seen[seed] <= iteration + 1;
    end
  end

  // VECTORS
  int          kind;
  int          gap;
  logic [19:0] want_re [SEEDS];
  logic [19:0] want_im [SEEDS];
  logic        want_ok [SEEDS];
  logic        want_found;
  logic [15:0] want_distance;
  logic [15:0] want_phase;
  logic [15:0] want_quality;
  logic [4:0]  want_count;
  string       label;

  function automatic int read_vector(int file);
    string text;
    logic  complete;
    int    tag;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    f;
    for (int s = 0; s < SEEDS; s++) begin
      trace_length[s] = 0;
    end
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) begin
        break;
      end
      if (text.len() < 2) begin
        continue;
      end
      if (text.substr(0, 1) == "//") begin
        if (text.substr(0, 2) == "// ") begin
          label = text.substr(3, text.len() - 2);
        end
        continue;
      end
      // Each tag has its own format, because simulators count short lines differently.
      void'($sscanf(text, "%h", tag));
      case (tag)
        0, 4: complete = ($sscanf(text, "%h %h %h %h %h %h", tag, a, b, c, d, e) == 6);
        1: complete = ($sscanf(text, "%h %h %h", tag, a, b) == 3);
        2, 3: complete = ($sscanf(text, "%h %h %h %h %h", tag, a, b, c, d) == 5);
        5: complete = ($sscanf(text, "%h %h %h %h %h %h %h", tag, a, b, c, d, e, f) == 7);
        default: complete = 1'b0;
      endcase
      if (tag == 0 && complete) begin
        kind = a;
        order = 2'(b);
        window_lo = 16'(c);
        window_hi = 16'(d);
        gap = e;
      end else if (tag == 1 && complete) begin
        eig_diag[20 * a +: 20] = 20'(b);
      end else if (tag == 2 && complete) begin
        eig_v_re[20 * (a * 8 + b) +: 20] = 20'(c);
        eig_v_im[20 * (a * 8 + b) +: 20] = 20'(d);
      end else if (tag == 3 && complete) begin
        want_re[a] = 20'(b);
        want_im[a] = 20'(c);
        want_ok[a] = (d != 0);
      end else if (tag == 5 && complete) begin
        trace_z_re[a][b] = 20'(c);
        trace_z_im[a][b] = 20'(d);
        trace_delta_re[a][b] = 20'(e);
        trace_delta_im[a][b] = 20'(f);
        trace_length[a] = b + 1;
      end else if (tag == 4 && complete) begin
        want_found = (a != 0);
        want_distance = 16'(b);
        want_phase = 16'(c);
        want_quality = 16'(d);
        want_count = 5'(e);
        return 1;
      end else begin
        $display("bad vector line: %s", text);
        return -1;
      end
    end
    return 0;
  endfunction

  // SELECTION CHECK
  function automatic int check_selection(string who, logic found, logic [15:0] distance, logic [15:0] phase,
                                         logic [15:0] quality, logic [4:0] count);
    if (found !== want_found || distance !== want_distance || phase !== want_phase
        || quality !== want_quality || count !== want_count) begin
      $display("  %s: found %b distance %0d phase %0d quality %0d count %0d, expected %b %0d %0d %0d %0d", who,
               found, distance, phase, quality, count, want_found, want_distance, want_phase, want_quality,
               want_count);
      return 1;
    end
    return 0;
  endfunction

  // RUN
  int    file;
  int    vector = 0;
  int    passed = 0;
  int    failed = 0;
  int    errors;
  int    cycles;
  int    select_cycles;
  logic  selection_seen;
  int    worst_cycles [4];
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int o = 0; o < 4; o++) begin
      worst_cycles[o] = 0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Control outputs must be known straight after reset, before any start.
    if ($isunknown({root_busy, root_done, seed_valid, seed_index, seed_ok, chain_done, chain_found, chain_count,
                    alone_done, alone_found, alone_count})) begin
      $display("unknown control output after reset");
      failed++;
    end

    while (read_vector(file) > 0) begin
      errors = 0;
      if (kind == 0) begin
        // ROOT AND SELECTOR
        for (int s = 0; s < SEEDS; s++) begin
          got_count[s] = 0;
          steps_seen[s] = 0;
        end
        trace_errors = 0;
        records = 0;
        record_order_errors = 0;
        last_record = -1;
        min_spacing = 1000000;
        // Inputs change and outputs are read on the falling edge, away from the sampling edge.
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        while (!root_done && cycles < TIMEOUT) begin
          @(negedge clk);
          cycles++;
        end
        if (!root_done) begin
          $display("  no done after %0d cycles", cycles);
          errors++;
        end else if (records != SEEDS) begin
          $display("  done after %0d records", records);
          errors++;
        end
        select_cycles = 0;
        while (!chain_done && select_cycles < 200) begin
          @(negedge clk);
          select_cycles++;
        end
        selection_seen = chain_done;
        if (root_busy) begin
          $display("  busy still set after done");
          errors++;
        end
        if (trace_errors != 0) begin
          $display("  %0d Newton steps differ from the model's", trace_errors);
          errors++;
        end
        for (int s = 0; s < SEEDS; s++) begin
          if (steps_seen[s] != ITERATIONS) begin
            $display("  seed %0d took %0d steps", s, steps_seen[s]);
            errors++;
          end
        end
        if (order == 2'd3 && cycles > ROOT_BOUND) begin
          $display("  %0d cycles from start to done, over %0d", cycles, ROOT_BOUND);
          errors++;
        end
        if (select_cycles > SELECT_BOUND) begin
          $display("  sel_done %0d cycles after done, over %0d", select_cycles, SELECT_BOUND);
          errors++;
        end
        if (records != SEEDS || record_order_errors != 0) begin
          $display("  %0d records, %0d out of index order", records, record_order_errors);
          errors++;
        end
        for (int s = 0; s < SEEDS; s++) begin
          if (got_count[s] != 1 || got_re[s] !== want_re[s] || got_im[s] !== want_im[s] || got_ok[s] !== want_ok[s]) begin
            $display("  seed %0d: %h %h ok %b (x%0d), expected %h %h ok %b", s, got_re[s], got_im[s], got_ok[s],
                     got_count[s], want_re[s], want_im[s], want_ok[s]);
            errors++;
          end
        end
        if (!selection_seen) begin
          $display("  no sel_done within 200 cycles of done");
          errors++;
        end
        errors += check_selection("chained selector", chain_found, chain_distance, chain_phase, chain_quality,
                                  chain_count);
        if (cycles > worst_cycles[order]) begin
          worst_cycles[order] = cycles;
        end
        $display("vector %0d (%s): order %0d, %0d cycles start to done, sel_done %0d later, record spacing %0d, %s",
                 vector, label, order, cycles, select_cycles, min_spacing, errors == 0 ? "pass" : "FAIL");
      end else begin
        // SELECTOR ALONE
        // Gap 0 sends the records 30 and 82 cycles apart in turn, closer than the rooting engine.
        for (int s = 0; s < SEEDS; s++) begin
          @(negedge clk);
          drive_valid = 1'b1;
          drive_index = 4'(s);
          drive_re = want_re[s];
          drive_im = want_im[s];
          drive_ok = want_ok[s];
          @(negedge clk);
          drive_valid = 1'b0;
          repeat ((gap != 0) ? gap - 2 : (s % 2 == 0) ? 28 : 80) @(negedge clk);
        end
        @(negedge clk);
        drive_valid = 1'b0;
        drive_done = 1'b1;
        @(negedge clk);
        drive_done = 1'b0;
        select_cycles = 0;
        while (!alone_done && select_cycles < 200) begin
          @(negedge clk);
          select_cycles++;
        end
        selection_seen = alone_done;
        if (!selection_seen) begin
          $display("  no sel_done within 200 cycles of done");
          errors++;
        end
        errors += check_selection("selector", alone_found, alone_distance, alone_phase, alone_quality, alone_count);
        $display("vector %0d (%s): records every %0d cycles, sel_done %0d after done, %s", vector, label, gap,
                 select_cycles, errors == 0 ? "pass" : "FAIL");
      end
      if (errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
      vector++;
      repeat (3) @(negedge clk);
    end

    for (int o = 1; o < 4; o++) begin
      if (worst_cycles[o] != 0) begin
        $display("root cycles at order %0d, start to done: %0d", o, worst_cycles[o]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "rooting unit test failed");
    end
    $finish;
  end

endmodule
