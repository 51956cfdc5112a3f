// Top-level smoke test of the tone input, ingest, slot control and result output.
`timescale 1ns/1ps
module top_smoke_tb;

  localparam real PERIOD = 6.25;
  localparam int MAX_WORDS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
  logic [7:0]  tone_header = '0;
  logic [63:0] tone_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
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
  bit          full;
  int          seed;
  logic [71:0] stimulus [MAX_WORDS];
  logic [63:0] expected [MAX_WORDS];
  logic [31:0] counts [5];
  logic [47:0] marks [16];
  int          procedure_count;
  int          word_count;
  int          expected_count;
  int          write_count;
  int          errors = 0;

  typedef struct {
    int          slot;
    int          path;
    int          channel;
    logic [63:0] raw;
    logic [31:0] product;
    int          procedure;
  } write_t;

  write_t writes [MAX_WORDS];

  task automatic load_case();
    int file;
    int slot;
    int path;
    int channel;
    int procedure;
    logic [63:0] raw;
    logic [31:0] product;
    string header;
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, counts);
    word_count = counts[0];
    expected_count = counts[1];
    write_count = counts[2];
    procedure_count = counts[3];
    $readmemh({folder, "/procedures.hex"}, marks);
    file = $fopen({folder, "/writes.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/writes.hex", folder);
    end
    void'($fgets(header, file));
    for (int i = 0; i < write_count; i++) begin
      void'($fscanf(file, "%h %h %h %h %h %h\n", slot, path, channel, raw, product, procedure));
      writes[i] = '{slot, path, channel, raw, product, procedure};
    end
    $fclose(file);
  endtask

  // RESET AND PHASOR INITIALISATION
  // Flops that start at random values reset only at the first clock edge in the
  // simulator, so the checks are armed after that edge.
  int   ready_rise_cycle = -1;
  int   cycle = 0;
  int   release_cycle = 0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      armed <= 1'b1;
    end
    if (armed && tone_ready && ready_rise_cycle < 0) begin
      ready_rise_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (armed && ((!rst_n && tone_ready) || (ready_rise_cycle < 0 && res_valid))) begin
      $error("ready or valid during reset or initialisation at cycle %0d", cycle);
      errors++;
    end
    if (scan_out !== 8'h00) begin
      $error("scan_out not low");
      errors++;
    end
  end

  // TONE DRIVER
  // Valid gaps are random, and a word stays put until it is taken.
  int   sent = 0;
  int   stall_percent = 20;
  logic taken = 1'b0;

  always @(posedge clk) begin
    taken <= tone_valid && tone_ready;
    if (tone_valid && tone_ready) begin
      sent <= sent + 1;
    end
  end

  always @(negedge clk) begin
    if (!tone_valid || taken) begin
      if (rst_n && sent < word_count && $urandom_range(99) >= stall_percent) begin
        tone_valid <= 1'b1;
        {tone_header, tone_data} <= stimulus[sent];
      end else begin
        tone_valid <= 1'b0;
      end
    end
  end

  // Ready may only fall when the decoder stops taking words (no filling slot or R1 hold)
  // or when the port holds back a procedure's last tone.
  logic [2:0] take_history = '0;
  logic [2:0] hold_history = '0;
  int         ready_drops = 0;

  always @(posedge clk) begin
    take_history <= {take_history[1:0], dut.u_ctrl.take_enable};
    hold_history <= {hold_history[1:0], dut.u_pkt_dec.last_tone_hold};
    if (ready_rise_cycle >= 0 && !tone_ready && take_history == 3'b111 && hold_history == 3'b000) begin
      ready_drops <= ready_drops + 1;
    end
  end

  // SRAM WRITE MONITOR
  int raw_seen = 0;
  int prod_seen = 0;
  logic [3:0] raw_write;
  logic [3:0] prod_write;

  assign raw_write = dut.ingest_raw_write;
  assign prod_write = dut.ingest_prod_write;

  always @(posedge clk) begin
    if ($countones(raw_write) > 1 || $countones(prod_write) > 1) begin
      $error("more than one macro written at once");
      errors++;
    end
    if (armed && raw_write != 0) begin
      write_t w;
      w = writes[raw_seen];
      if (raw_seen >= write_count
          || raw_write != 4'(1 << w.path)
          || dut.ingest_raw_address != {w.slot[0], w.channel[6:0]}
          || dut.ingest_raw_data != w.raw) begin
        $error("raw write %0d: macro %b address %h data %h, expected path %0d slot %0d channel %0d data %h",
               raw_seen, raw_write, dut.ingest_raw_address, dut.ingest_raw_data, w.path, w.slot, w.channel, w.raw);
        errors++;
      end
      raw_seen <= raw_seen + 1;
    end
    if (armed && prod_write != 0) begin
      write_t w;
      w = writes[prod_seen];
      if (prod_seen >= write_count
          || prod_write != 4'(1 << w.path)
          || dut.ingest_prod_address != {w.slot[0], w.channel[6:0]}
          || dut.ingest_prod_data != w.product) begin
        $error("product write %0d: macro %b address %h data %h, expected path %0d slot %0d channel %0d data %h",
               prod_seen, prod_write, dut.ingest_prod_address, dut.ingest_prod_data, w.path, w.slot, w.channel, w.product);
        errors++;
      end
      prod_seen <= prod_seen + 1;
    end
  end

  // COVARIANCE START
  // Every product of the slot must be written before the builder starts on it.
  int cov_starts = 0;

  function automatic int writes_of(input int procedure);
    int total = 0;
    for (int i = 0; i < write_count; i++) begin
      if (writes[i].procedure <= procedure) begin
        total++;
      end
    end
    return total;
  endfunction

  always @(posedge clk) begin
    if (armed && dut.cov_start) begin
      int procedure;
      procedure = -1;
      for (int i = 0; i < prod_seen; i++) begin
        if (writes[i].slot == int'(dut.cov_slot)) begin
          procedure = writes[i].procedure;
        end
      end
      if (procedure < 0 || prod_seen < writes_of(procedure)) begin
        $error("covariance start on slot %0d with %0d of %0d products written", dut.cov_slot, prod_seen,
               writes_of(procedure));
        errors++;
      end
      cov_starts <= cov_starts + 1;
    end
  end

  // SOLVE TRACE
  int stage_cycle = 0;

  always @(posedge clk) begin
    if (armed && dut.cov_start) begin
      stage_cycle <= cycle;
      $display("TRACE cycle %0d covariance start, slot %0d", cycle, dut.cov_slot);
    end
    if (armed && dut.cov_done) begin
      $display("TRACE cycle %0d covariance done after %0d, zero %0d", cycle, cycle - stage_cycle, dut.cov_zero);
    end
    if (armed && dut.solve_start) begin
      stage_cycle <= cycle;
    end
    if (armed && dut.solve_done) begin
      $display("TRACE cycle %0d solver done after %0d, sweeps %0d", cycle, cycle - stage_cycle, dut.solve_sweeps);
    end
    if (armed && dut.root_start) begin
      stage_cycle <= cycle;
      $display("TRACE cycle %0d rooting start, order %0d, window %h to %h", cycle, dut.root_order, dut.window_lo,
               dut.window_hi);
    end
    if (armed && dut.sel_done) begin
      $display("TRACE cycle %0d selection done after %0d, found %0d count %0d distance %h phase %h quality %h", cycle,
               cycle - stage_cycle, dut.sel_found, dut.sel_count, dut.sel_distance, dut.sel_phase, dut.sel_quality);
    end
  end

  always @(posedge clk) begin
    if (armed && dut.load_valid && $test$plusargs("trace_load")) begin
      $display("LOAD %0d %0d %0d", dut.load_index, $signed(dut.load_re), $signed(dut.load_im));
    end
    if (armed && dut.solve_done && $test$plusargs("trace_load")) begin
      $write("EIG");
      for (int i = 0; i < 8; i++) begin
        $write(" %0d", $signed(dut.eig_diag[20 * i +: 20]));
      end
      $write("\n");
    end
  end

  // R1 HOLD
  int hold_cycles = 0;

  always @(posedge clk) begin
    if (armed && dut.u_ingest.new_tone && dut.u_ingest.fill_count == 9'd287 && dut.u_ctrl.other_busy) begin
      $error("last distinct tone taken while the other slot is queued or solving");
      errors++;
    end
    if (rst_n && tone_valid && !tone_ready && dut.u_ctrl.other_busy && dut.u_ingest.fill_count == 9'd287) begin
      hold_cycles <= hold_cycles + 1;
    end
  end

  // PORT-LEVEL R1 HOLD AND SOLVE CYCLES
  // The 288th distinct tone must not pass the port while the other slot is queued or
  // solving. Solve cycles run from the acceptance of the last tone word to the first
  // cycle its result word is valid.
  int last_tone_cycle [16];
  int solve_cycles [16];
  int worst_solve = 0;

  always @(posedge clk) begin
    if (armed && tone_valid && tone_ready) begin
      for (int k = 0; k < procedure_count; k++) begin
        if (marks[k][47:32] == 16'(sent)) begin
          last_tone_cycle[k] <= cycle;
        end
        if (marks[k][31:16] == 16'(sent) && dut.u_ctrl.other_busy) begin
          $error("procedure %0d: 288th distinct tone accepted at the port while the other slot is busy", k);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (armed && res_valid) begin
      for (int k = 0; k < procedure_count; k++) begin
        if (marks[k][15:0] == 16'(received) && solve_cycles[k] < 0 && marks[k][31:16] != 16'hFFFF) begin
          solve_cycles[k] = cycle - last_tone_cycle[k];
          worst_solve = (solve_cycles[k] > worst_solve) ? solve_cycles[k] : worst_solve;
        end
      end
    end
  end

  // RESULT MONITOR
  int received = 0;
  int ready_percent = 70;

  always @(negedge clk) begin
    res_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (armed && res_valid && res_ready) begin
      if (received >= expected_count || res_data !== expected[received]) begin
        $error("result word %0d is %h, expected %h", received, res_data, expected[received]);
        errors++;
      end
      received <= received + 1;
    end
  end

  // RUN
  int limit;
  int reset_cycles;

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = "build/top/case";
    end
    full = $test$plusargs("full");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_case();
    for (int k = 0; k < 16; k++) begin
      solve_cycles[k] = -1;
    end

    // The reset lasts the specification's minimum of two cycles unless +reset=N asks for more.
    reset_cycles = 2;
    void'($value$plusargs("reset=%d", reset_cycles));
    #1 rst_n <= 1'b0;
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;

    limit = full ? 200000 : 20000;
    fork
      wait (received >= expected_count && raw_seen >= write_count);
      repeat (limit) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);

    // SUMMARY
    $display("CHECK tone_ready rose %0d cycles after reset release (at least 258 expected)", ready_rise_cycle - release_cycle);
    if (ready_rise_cycle - release_cycle < 258) begin
      errors++;
    end
    $display("CHECK words sent %0d of %0d, raw writes %0d, product writes %0d of %0d", sent, word_count, raw_seen,
             prod_seen, write_count);
    $display("CHECK covariance starts %0d, R1 hold cycles %0d", cov_starts, hold_cycles);
    $display("CHECK ready low while words were taken: %0d cycles", ready_drops);
    if (ready_drops != 0) begin
      errors++;
    end
    $display("CHECK result words %0d of %0d", received, expected_count);
    for (int k = 0; k < procedure_count; k++) begin
      if (solve_cycles[k] >= 0) begin
        $display("CHECK procedure %0d solve cycles %0d", k, solve_cycles[k]);
      end
    end
    $display("CHECK worst solve cycles %0d (bound %0d)", worst_solve, 12000 + 1000 * (4 - fpe_pkg::LANES));
    if (worst_solve > 12000 + 1000 * (4 - fpe_pkg::LANES)) begin
      errors++;
    end
    if (full) begin
      if (received != expected_count || raw_seen != write_count || prod_seen != write_count) begin
        errors++;
      end
    end else begin
      // The front run needs the units only up to the covariance interface. It asks for the
      // first result word (which is not solved), a covariance start, and a second complete
      // procedure held at its last tone, which is all that a missing solver leaves.
      if (cov_starts < 1 || received < 1 || hold_cycles == 0 || raw_seen < writes_of(1) + 287) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
