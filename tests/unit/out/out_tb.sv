// Unit testbench of the result output: reports, raw readout with replay, res_* backpressure.
`timescale 1ns / 1ps

module out_tb;

  localparam int CHANNELS = 72;
  localparam int WORDS = 1 + 4 * CHANNELS;     // result word and readout
  localparam int ROUND_TRIP = 8;               // read request to the returned index
  localparam int STALL_LIMIT = 5000;           // cycles without a transfer
  localparam int REPORTED = 20;
  localparam int FIRST_GAP = 30;               // idle cycles after reset before the first report

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic             report_valid = 1'b0;
  logic             report_slot = 1'b0;
  logic [63:0]      report_word = '0;
  logic             report_readout = 1'b0;
  logic             report_take;
  logic             report_done;
  logic [3:0]       raw_busy = '0;
  logic [3:0]       readout_select;
  logic [7:0]       readout_address;
  logic [3:0][63:0] raw_read_data;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [63:0]      res_data;

  fpe_out dut (
    .clk(clk),
    .rst_n(rst_n),
    .report_valid(report_valid),
    .report_slot(report_slot),
    .report_word(report_word),
    .report_readout(report_readout),
    .report_take(report_take),
    .report_done(report_done),
    .raw_busy(raw_busy),
    .readout_select(readout_select),
    .readout_address(readout_address),
    .raw_read_data(raw_read_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // RAW SRAMS
  // Read data is driven only in the cycle in which the wrapper register holds it, two
  // cycles after the select, and is unknown otherwise.
  logic [63:0] memory [4][256];
  logic [3:0]  macro_read = '0;
  logic [63:0] macro_data [4];
  logic [3:0]  register_valid = '0;
  logic [63:0] register_data [4];
  int          errors = 0;
  int          reads = 0;

  task automatic error(input string what);
    errors++;
    if (errors <= REPORTED) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_macro
    assign raw_read_data[p] = register_valid[p] ? register_data[p] : 'x;

    always @(posedge clk) begin
      macro_read[p] <= readout_select[p];
      macro_data[p] <= memory[p][readout_address];
      register_valid[p] <= macro_read[p];
      register_data[p] <= macro_data[p];
    end
  end

  // REPORTS
  // Each report has a mode for res_ready and one for the ingest writes that refuse reads.
  typedef enum int {
    READY_HIGH,          // res_ready held high for the whole report
    READY_RANDOM,        // low in 40% of the cycles
    READY_LONG,          // random, with stalls of 200 cycles
    READY_ONE,           // stalls of exactly 1 cycle, at least 12 cycles apart
    READY_TWO,           // stalls of exactly 2 cycles
    READY_AT_287,        // low from the cycle in which word 287 is presented, for 60 cycles
    READY_MODES
  } ready_mode_t;

  typedef enum int {
    BUSY_NONE,
    BUSY_RANDOM,         // each macro written in 30% of the cycles
    BUSY_ALTERNATE,      // one macro written every second cycle
    BUSY_MODES
  } busy_mode_t;

  longint      cycle = 0;
  int          reports = 0;
  int          report_count = 200;
  int          offered = 0;                    // reports offered so far
  int          gap = 0;                        // cycles before the next offer
  int          taken = 0;                      // report_take pulses of the current report
  logic [63:0] expected [WORDS];
  int          expected_words = 0;
  int          received = 0;                   // words of the current report
  int          last_transfer_cycle = 0;
  ready_mode_t ready_mode = READY_HIGH;
  busy_mode_t  busy_mode = BUSY_NONE;
  int          busy_path = 0;
  int          stall_left = 0;
  int          stall_gap = 0;                  // cycles since the last short stall
  bit          at_287_done = 1'b0;
  bit          held = 1'b0;
  logic [63:0] held_data;
  int          done_due = -1;                  // cycle in which report_done must be high
  longint      first_raw_cycle = -1;
  int          readout_stalls = 0;             // cycles res_data waits during the readout
  int          full_rate_reports = 0;
  int          long_stalls = 0;
  int          replays = 0;
  bit          advance = 1'b0;
  bit          in_report = 1'b0;               // from report_take to report_done

  task automatic new_report();
    bit readout;
    offered++;
    readout = ($urandom % 100) < 80;
    report_word = {$urandom, $urandom};
    report_word[61] = readout;
    report_readout = readout;
    expected[0] = report_word;
    expected_words = readout ? WORDS : 1;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        memory[p][{report_slot, 7'(n)}] = {$urandom, $urandom};
        expected[1 + p * CHANNELS + n] = memory[p][{report_slot, 7'(n)}];
      end
    end
    ready_mode = ready_mode_t'($urandom % READY_MODES);
    busy_mode = busy_mode_t'($urandom % BUSY_MODES);
    if (offered <= 2 * READY_MODES) begin
      // Every mode once without collisions, then once with them.
      ready_mode = ready_mode_t'((offered - 1) % READY_MODES);
      busy_mode = (offered <= READY_MODES) ? BUSY_NONE : BUSY_RANDOM;
      report_word[61] = 1'b1;
      report_readout = 1'b1;
      expected[0] = report_word;
      expected_words = WORDS;
    end
    busy_path = $urandom % 4;
    stall_left = 0;
    received = 0;
    taken = 0;
    at_287_done = 1'b0;
    first_raw_cycle = -1;
    readout_stalls = 0;
    report_valid = 1'b1;
  endtask

  // STIMULUS
  function automatic logic draw_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return ($urandom % 100) >= 40;
      READY_LONG: begin
        if (stall_left == 0 && ($urandom % 150) == 0) begin
          stall_left = 200;
          long_stalls++;
        end
        return ($urandom % 100) >= 30;
      end
      READY_ONE, READY_TWO: begin
        stall_gap++;
        if (stall_left == 0 && stall_gap >= 12 && ($urandom % 8) == 0) begin
          stall_left = (ready_mode == READY_ONE) ? 1 : 2;
          stall_gap = 0;
        end
        return 1'b1;
      end
      READY_AT_287: begin
        if (!at_287_done && res_valid && received == WORDS - 2 && res_data === expected[WORDS - 2]) begin
          at_287_done = 1'b1;
          stall_left = 60;
        end
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive();
    res_ready = draw_ready();
    if (stall_left > 0) begin
      stall_left--;
      res_ready = 1'b0;
    end
    case (busy_mode)
      BUSY_RANDOM: begin
        for (int p = 0; p < 4; p++) begin
          raw_busy[p] = ($urandom % 100) < 30;
        end
      end
      BUSY_ALTERNATE: raw_busy = (cycle % 2 == 0) ? 4'(1 << busy_path) : 4'd0;
      default: raw_busy = '0;
    endcase
  endtask

  // CHECKS
  int wait_run = 0;

  task automatic check();
    // Protocol at the SRAMs
    for (int p = 0; p < 4; p++) begin
      if (readout_select[p] && raw_busy[p]) begin
        error($sformatf("macro %0d read while ingest writes it", p));
      end
      if (readout_select[p] && readout_address[7] !== report_slot) begin
        error($sformatf("macro %0d read outside slot %0d", p, report_slot));
      end
    end
    reads += $countones(readout_select);
    if (res_valid === 1'bx || report_done === 1'bx || report_take === 1'bx || $isunknown(readout_select)) begin
      error("control output unknown");
    end

    // Quiet between reports, and after reset until the first one
    if (report_take === 1'b1) begin
      in_report = 1'b1;
    end
    if (!in_report && readout_select !== 4'd0) begin
      error($sformatf("raw read %b outside a report", readout_select));
    end
    if (!in_report && res_valid !== 1'b0) begin
      error("res_valid outside a report");
    end

    // Hold while waiting
    if (held && (res_valid !== 1'b1 || res_data !== held_data)) begin
      error($sformatf("res_data changed from %h to %h while waiting", held_data, res_data));
    end

    // Report handshake
    if (report_take) begin
      if (!report_valid) begin
        error("report_take without report_valid");
      end
      taken++;
      if (taken > 1) begin
        error("report_take pulsed twice for one report");
      end
    end
    if (report_done !== (cycle == done_due)) begin
      error($sformatf("report_done %b, expected %b", report_done, cycle == done_due));
    end

    // Scoreboard: order, loss and duplicates
    if (res_valid && res_ready) begin
      if (!report_valid || received >= expected_words) begin
        error($sformatf("unexpected word %h", res_data));
      end else if (res_data !== expected[received]) begin
        error($sformatf("word %0d of report %0d: %h, expected %h", received, reports, res_data, expected[received]));
      end
      if (received == 1) begin
        first_raw_cycle = cycle;
      end
      received++;
      last_transfer_cycle = int'(cycle);
      if (received == expected_words) begin
        done_due = int'(cycle) + 1;
        // With no ingest writes, the readout leaves one word a cycle when res_ready is
        // high, and a stall of one cycle costs one cycle.
        if ((ready_mode == READY_HIGH || ready_mode == READY_ONE) && busy_mode == BUSY_NONE && expected_words == WORDS) begin
          if (cycle - first_raw_cycle - readout_stalls != WORDS - 2) begin
            error($sformatf("readout took %0d cycles for %0d words with %0d stalled", cycle - first_raw_cycle + 1,
                            WORDS - 1, readout_stalls));
          end
          full_rate_reports++;
        end
      end
    end
    held = res_valid && !res_ready;
    held_data = res_data;
    if (held && first_raw_cycle >= 0) begin
      readout_stalls++;
    end

    // The read side waits at most one round trip while the spare word is empty. A request
    // that an ingest write refuses is a retry, not a wait.
    if (dut.reading && !dut.request_load && !dut.spare_valid && !(dut.request_valid && !dut.request_grant)) begin
      wait_run++;
      if (wait_run == ROUND_TRIP + 1) begin
        error("read side waits longer than the round trip with the spare word empty");
      end
    end else if (!(dut.request_valid && !dut.request_grant)) begin
      wait_run = 0;
    end
    replays += int'(dut.back_rewind);
    if (report_done === 1'b1) begin
      in_report = 1'b0;
    end

    if (int'(cycle) - last_transfer_cycle > STALL_LIMIT) begin
      error("watchdog: no word for too long");
      $display("FAILED");
      $fatal(1, "watchdog");
    end
  endtask

  // A long res_ready stall must not turn into a stream of reads: once the spare word is
  // full the read side stops until it empties.
  int stall_run = 0;
  int stall_reads = 0;

  task automatic check_stall_reads();
    if (res_valid && !res_ready) begin
      stall_run++;
      if (stall_run > 20) begin
        stall_reads += $countones(readout_select);
      end
    end else begin
      stall_run = 0;
    end
  endtask

  initial begin
    void'($value$plusargs("reports=%d", report_count));
    for (int p = 0; p < 4; p++) begin
      for (int a = 0; a < 256; a++) begin
        memory[p][a] = 'x;
      end
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    gap = FIRST_GAP;

    while (reports < report_count) begin
      @(negedge clk);
      cycle++;

      // Slot control: as in the design, the slot moves on in the cycle after report_done,
      // and the next report is offered then or later.
      if (advance) begin
        advance = 1'b0;
        reports++;
        report_valid = 1'b0;
        report_slot = !report_slot;
        gap = ($urandom % 3 == 0) ? 0 : $urandom % 40;
      end
      if (!report_valid && reports < report_count) begin
        if (gap == 0) begin
          new_report();
        end else begin
          gap--;
        end
      end

      drive();
      #1;
      check();
      check_stall_reads();
      advance = report_done;
    end

    $display("%0d reports, %0d raw reads, %0d rewinds, %0d long stalls, %0d reads in stalls after 20 cycles, %0d full-rate readouts checked, %0d errors",
             reports, reads, replays, long_stalls, stall_reads, full_rate_reports, errors);
    if (stall_reads > 0) begin
      error("the read side kept reading through a long stall");
    end
    if (errors == 0 && full_rate_reports > 0 && long_stalls > 0) begin
      $display("PASSED");
    end else begin
      $error("FAILED");
    end
    $finish;
  end

endmodule
