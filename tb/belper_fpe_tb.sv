`timescale 1ns/1ps

module belper_fpe_tb;

  import fpe_pkg::*;

  // LIMITS
  localparam int MAX_WORDS = 8192;
  localparam int MAX_PROCEDURES = 64;
  localparam int READOUT_WORDS = 288;
  localparam int CAL_ENTRIES = 256;         // phasor initialisation writes per macro
  localparam int RELEASE_EDGES = 2;         // reset synchroniser stages
  localparam int READY_EDGE = RELEASE_EDGES + CAL_ENTRIES + 1;  // tone_ready is a flop behind the sweep
  localparam int RESET_CYCLES = 2;          // minimum assertion of rst_n
  localparam int STALL_LIMIT = 50000;       // cycles without a transfer on either port
  localparam int RUN_LIMIT = 400000;
  localparam int QUIET_CYCLES = 3000;
  localparam int IDLE_CYCLES = 64;
  localparam string CASE_FOLDER = "tests/cases/";

  // PORTS
  logic        clk;
  logic        rst_n = 1'b0;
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

  // CLOCK
  real period_ns = 6.25;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;                        // rising edges so far

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CASE DATA
  string       test_name = "";
  string       case_name = "";
  logic [71:0] stimulus [MAX_WORDS];        // {tone_header, tone_data}
  logic [63:0] expected [MAX_WORDS];
  logic [31:0] counts [2];
  bit          result_at [MAX_WORDS];
  int          stimulus_total = 0;
  int          expected_total = 0;
  int          results_total = 0;

  // STREAM STATE
  int  sent = 0;                            // stimulus words accepted
  int  received = 0;                        // output words matched
  bit  offering = 1'b0;                     // stimulus[sent] is on the tone port
  bit  gaps = 1'b0;
  bit  stalls = 1'b0;
  int  gap_percent = 0;
  int  stall_percent = 0;
  int  long_stall_left = 0;
  bit  hold_first = 1'b0;
  bit  overlap = 1'b0;                      // next procedure waits for the last result
  logic [31:0] random_state = 32'h1;

  // RESET AND PROTOCOL STATE
  bit          reset_seen = 1'b0;
  bit          in_init = 1'b0;
  longint      release_cycle = 0;
  int          ready_edge = 0;
  bit          held_valid = 1'b0;
  logic [63:0] held_data = '0;
  longint      last_transfer = 0;

  // PROCEDURE BOOKKEEPING
  int     closed = 0;                       // procedure-end words accepted
  int     released = 0;                     // results and readouts fully taken
  int     valid_results = 0;                // result words seen valid
  int     readout_left = 0;
  bit     head_marked = 1'b0;
  longint current_last_tone = -1;
  longint last_tone_cycle [MAX_PROCEDURES];
  longint first_valid_cycle [MAX_PROCEDURES];
  logic [3:0] result_status [MAX_PROCEDURES];
  bit     seen [TONES];
  int     distinct = 0;

  // TAGGED TONES
  int     tagged_offered = 0;
  int     tagged_at_fall = 0;               // taken in a cycle where tone_ready fell
  int     tagged_held = 0;                  // first offered in the cycle after it fell
  bit     tagged_taken = 1'b0;
  bit     ready_before = 1'b0;

  // THROUGHPUT
  longint offered_cycles = 0;
  longint offered_accepted = 0;
  longint ready_low_cycles = 0;             // a word waits with tone_ready low
  longint stall_cycles = 0;                 // a word waits with res_ready low
  int     words_without_slot = 0;
  longint full_cycles = 0;                  // a word is offered with both slots taken

  // VERDICT
  // $finish lets the rest of the time step run, so later code checks failed before it prints.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, stimulus %0d of %0d, output %0d of %0d)",
               reason, cycle, sent, stimulus_total, received, expected_total);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string fields(input logic [63:0] word);
    return $sformatf("%016h (procedure %0d readout %0d bad %0d status %0d order %0d count %0d quality %0d phase %0d distance %0d)",
                     word, word[63:62], word[61], word[60], word[59:56], word[55:53], word[52:48],
                     word[47:32], $signed(word[31:16]), word[15:0]);
  endfunction

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CASE LOADING
  task automatic load_case(input string name, input string part);
    string folder;
    folder = {CASE_FOLDER, name, "/"};
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({folder, "count", part, ".hex"}, counts);
    stimulus_total = int'(counts[0]);
    expected_total = int'(counts[1]);
    if (stimulus_total <= 0 || stimulus_total > MAX_WORDS || expected_total < 0 || expected_total > MAX_WORDS) begin
      fail($sformatf("%scount%s.hex gives %0d stimulus and %0d expected words", folder, part, stimulus_total, expected_total));
      return;
    end
    $readmemh({folder, "stimulus", part, ".hex"}, stimulus);
    if (expected_total > 0) begin
      $readmemh({folder, "expected", part, ".hex"}, expected);
    end

    // Result words are found by their readout flag, so every output can be tied to a procedure.
    results_total = 0;
    for (int index = 0; index < MAX_WORDS; index++) begin
      result_at[index] = 1'b0;
    end
    for (int index = 0; index < expected_total; ) begin
      result_at[index] = 1'b1;
      if (results_total >= MAX_PROCEDURES) begin
        fail("more procedures than the bench can track");
        return;
      end
      result_status[results_total] = expected[index][59:56];
      results_total++;
      index += expected[index][61] ? READOUT_WORDS + 1 : 1;
      if (index > expected_total) begin
        fail($sformatf("%sexpected%s.hex ends inside a readout", folder, part));
        return;
      end
    end

    sent = 0;
    received = 0;
    closed = 0;
    released = 0;
    valid_results = 0;
    readout_left = 0;
    words_without_slot = 0;
    head_marked = 1'b0;
    current_last_tone = -1;
    distinct = 0;
    for (int index = 0; index < TONES; index++) begin
      seen[index] = 1'b0;
    end
    case_name = name;
    tagged_offered = 0;
    tagged_at_fall = 0;
    tagged_held = 0;
    tagged_taken = 1'b0;
    for (int index = 0; index < MAX_PROCEDURES; index++) begin
      last_tone_cycle[index] = -1;
      first_valid_cycle[index] = -1;
    end
    $display("case %s%s: %0d stimulus words, %0d output words, %0d results", name, part,
             stimulus_total, expected_total, results_total);
  endtask

  // A tone with a nonzero tag in header bits [7:4] is a bad word, neither a tone nor a repeat.
  function automatic bit tagged_tone(input logic [71:0] word);
    return word[65:64] == KIND_TONE && word[71:68] != 4'd0;
  endfunction

  function automatic bit new_tone_word(input logic [71:0] word);
    return word[65:64] == KIND_TONE && !tagged_tone(word) && word[54:48] < CHANNELS;
  endfunction

  // SLOT MODEL
  // A word counts toward the throughput figure only where ingest is free to take it: a slot
  // is filling, and no last distinct tone of a queued procedure is offered or waiting in the
  // skid buffer while the solver is busy with the other slot.
  function automatic bit slot_open(input logic [71:0] word);
    int outstanding;
    int tone;
    bit last_tone;
    outstanding = closed - released;
    if (outstanding >= 2) begin
      return 1'b0;
    end
    last_tone = distinct == TONES;
    if (new_tone_word(word)) begin
      tone = int'(word[67:66]) * CHANNELS + int'(word[54:48]);
      last_tone |= !seen[tone] && distinct == TONES - 1;
    end
    return !(last_tone && outstanding == 1 && valid_results < closed);
  endfunction

  function automatic void note_accepted(input logic [71:0] word);
    int tone;
    if (tagged_tone(word)) begin
      return;
    end
    case (word[65:64])
      KIND_TONE: begin
        current_last_tone = cycle + 1;
        if (word[54:48] < CHANNELS) begin
          tone = int'(word[67:66]) * CHANNELS + int'(word[54:48]);
          if (!seen[tone]) begin
            seen[tone] = 1'b1;
            distinct++;
          end
        end
      end
      KIND_END: begin
        if (closed < MAX_PROCEDURES) begin
          last_tone_cycle[closed] = current_last_tone;
        end
        closed++;
        current_last_tone = -1;
        distinct = 0;
        for (int index = 0; index < TONES; index++) begin
          seen[index] = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  // OUTPUT MONITOR
  task automatic check_outputs(input bit edge_level);
    if (!edge_level) begin
      reset_seen = 1'b1;
      in_init = 1'b1;
      held_valid = 1'b0;
    end

    if (reset_seen) begin
      if ($isunknown(tone_ready) || $isunknown(res_valid)) begin
        fail($sformatf("tone_ready %b res_valid %b after reset", tone_ready, res_valid));
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        fail($sformatf("res_data %h is unknown while res_valid", res_data));
      end
    end

    if (!edge_level && (tone_ready || res_valid)) begin
      fail($sformatf("tone_ready %b res_valid %b while rst_n is low", tone_ready, res_valid));
    end
    if (in_init && res_valid) begin
      fail("res_valid before the phasor initialisation ended");
    end

    // First tone_ready after release, on one exact edge
    if (in_init && edge_level && tone_ready) begin
      ready_edge = int'(cycle - release_cycle);
      in_init = 1'b0;
      $display("tone_ready rose on rising edge %0d after rst_n rose", ready_edge);
      if (ready_edge != READY_EDGE) begin
        fail($sformatf("tone_ready rose on rising edge %0d after rst_n rose, expected edge %0d",
                       ready_edge, READY_EDGE));
      end
    end
    if (in_init && edge_level && !tone_ready && cycle - release_cycle >= READY_EDGE) begin
      fail($sformatf("tone_ready still low %0d rising edges after rst_n rose", cycle - release_cycle));
    end

    // Valid and data hold until the word is taken
    if (held_valid && !res_valid) begin
      fail("res_valid fell before res_ready took the word");
    end
    if (held_valid && res_data !== held_data) begin
      fail($sformatf("res_data changed from %h to %h while waiting for res_ready", held_data, res_data));
    end
  endtask

  task automatic drive_result();
    string kind;
    if (!rst_n) begin
      res_ready = 1'b1;
    end else if (!stalls) begin
      res_ready = 1'b1;
    end else if (hold_first && res_valid) begin
      // Hold the first result until the next procedure has closed, so both slots are taken
      // while the stream goes on offering words.
      res_ready = 1'b0;
      if (closed - released >= 2 || sent == stimulus_total) begin
        hold_first = 1'b0;
        long_stall_left = 200 + int'(draw() % 2000);
      end
    end else if (long_stall_left > 0) begin
      long_stall_left--;
      res_ready = 1'b0;
    end else if (draw() % 400 == 0) begin
      long_stall_left = 20 + int'(draw() % 300);
      res_ready = 1'b0;
    end else begin
      res_ready = (draw() % 100) >= stall_percent;
    end

    // First cycle in which a result word is presented
    if (rst_n && res_valid && !head_marked && received < expected_total && result_at[received]) begin
      head_marked = 1'b1;
      if (valid_results < MAX_PROCEDURES) begin
        first_valid_cycle[valid_results] = cycle;
      end
      valid_results++;
    end

    if (rst_n && res_valid && res_ready) begin
      if (received >= expected_total) begin
        fail($sformatf("unexpected output word %0d: %s", received, fields(res_data)));
      end
      if (res_data !== expected[received]) begin
        kind = result_at[received] ? "result" : "readout";
        fail($sformatf("output word %0d (%s): got %s, expected %s", received, kind,
                       fields(res_data), fields(expected[received])));
      end
      if (result_at[received]) begin
        readout_left = expected[received][61] ? READOUT_WORDS : 0;
      end else begin
        readout_left--;
      end
      if (readout_left == 0) begin
        released++;
        words_without_slot = 0;
      end
      received++;
      head_marked = 1'b0;
      last_transfer = cycle + 1;
    end

    if (rst_n && res_valid && !res_ready) begin
      stall_cycles++;
    end
    held_valid = rst_n && res_valid && !res_ready;
    held_data = res_data;
  endtask

  // TONE DRIVER
  task automatic drive_tone(input bit traffic);
    bit counted;
    if (!offering && traffic && sent < stimulus_total && !(overlap && valid_results < closed)) begin
      offering = !(gaps && (draw() % 100) < gap_percent);
    end

    if (offering) begin
      tone_valid = 1'b1;
      {tone_header, tone_data} = stimulus[sent];
    end else begin
      tone_valid = 1'b0;
      tone_header = 8'(draw());
      tone_data = {draw(), draw()};
    end

    // Tagged tones against the edges of tone_ready
    if (rst_n && tagged_taken && !tone_ready) begin
      tagged_at_fall++;
    end
    if (rst_n && offering && tagged_tone(stimulus[sent]) && ready_before && !tone_ready) begin
      tagged_held++;
    end
    tagged_taken = 1'b0;
    ready_before = rst_n && tone_ready;

    counted = offering && rst_n && !in_init && slot_open(stimulus[sent]);
    if (counted) begin
      offered_cycles++;
    end
    if (rst_n && !in_init && tone_valid && !tone_ready) begin
      ready_low_cycles++;
    end

    // With both slots taken only the two-word skid buffer can take words.
    if (rst_n && tone_valid && closed - released >= 2) begin
      full_cycles++;
    end
    if (rst_n && tone_valid && tone_ready && closed - released >= 2) begin
      words_without_slot++;
      if (words_without_slot > 2) begin
        fail("a third word was accepted while both slots were taken");
      end
    end

    if (rst_n && tone_valid && tone_ready) begin
      tagged_taken = tagged_tone(stimulus[sent]);
      tagged_offered += int'(tagged_taken);
      note_accepted(stimulus[sent]);
      if (counted) begin
        offered_accepted++;
      end
      sent++;
      offering = 1'b0;
      last_transfer = cycle + 1;
    end
  endtask

  // ONE CLOCK CYCLE
  // Inputs change on the falling edge, so every handshake is decided half a cycle before
  // the rising edge that completes it, from outputs that are stable until then.
  task automatic step(input bit reset_level, input bit traffic);
    bit edge_level;
    @(negedge clk);
    edge_level = rst_n;
    if (!rst_n && reset_level) begin
      release_cycle = cycle;
    end
    rst_n = reset_level;
    check_outputs(edge_level);
    drive_result();
    drive_tone(traffic);
    if (cycle - last_transfer > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer on either port for %0d cycles", STALL_LIMIT));
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    end
  endtask

  task automatic hold_reset(input int cycles, input bit traffic);
    repeat (cycles) begin
      step(1'b0, traffic);
    end
    last_transfer = cycle;
  endtask

  // rst_n is already low for the first rising edge, so one step fewer gives the minimum.
  task automatic power_on(input bit traffic);
    hold_reset(RESET_CYCLES - 1, traffic);
  endtask

  task automatic run_stream();
    while (sent < stimulus_total || received < expected_total) begin
      step(1'b1, 1'b1);
    end
    repeat (QUIET_CYCLES) begin
      step(1'b1, 1'b1);
    end
    if (res_valid) begin
      fail("res_valid high after the last expected word");
    end
    if (!tone_ready) begin
      fail("tone_ready low with every procedure reported");
    end
    if (tagged_offered > 0) begin
      $display("%0d tagged tones taken, %0d of them as tone_ready fell, and %0d waited from the cycle it fell",
               tagged_offered, tagged_at_fall, tagged_held);
    end
    if (case_name == "tone_tag" && tagged_at_fall == 0) begin
      fail("no tagged tone was taken in a cycle where tone_ready fell");
    end
  endtask

  // FIGURES
  task automatic report_procedures(input bit figures);
    longint latency;
    longint worst;
    longint covariance;
    worst = -1;
    covariance = -1;
    for (int index = 0; index < results_total && index < MAX_PROCEDURES; index++) begin
      if (first_valid_cycle[index] < 0) begin
        $display("procedure %0d status %0d: not reported", index, result_status[index]);
        continue;
      end
      if (last_tone_cycle[index] < 0) begin
        $display("procedure %0d status %0d: no tone words", index, result_status[index]);
        continue;
      end
      latency = first_valid_cycle[index] - last_tone_cycle[index];
      $display("procedure %0d status %0d: result valid %0d cycles after its last tone",
               index, result_status[index], latency);
      if (latency > worst) begin
        worst = latency;
      end
      if (result_status[index] == STATUS_ZERO_COV) begin
        covariance = latency;
      end
    end
    if (!figures) begin
      return;
    end
    if (worst < 0) begin
      fail("no procedure with tone words was reported");
    end
    if (covariance < 0) begin
      fail("the case has no all-zero procedure to time the covariance builder");
    end
    if (offered_cycles == 0) begin
      fail("no tone word was offered while a slot was filling");
    end
    $display("FIGURE solve_cycles %0d", worst);
    $display("FIGURE cov_cycles %0d", covariance);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE lane_latency %0d", LANE_LATENCY);
    $display("FIGURE tone_words_per_cycle %.4f", real'(offered_accepted) / real'(offered_cycles));
    $display("tone words accepted in %0d of %0d cycles with a slot filling", offered_accepted, offered_cycles);
  endtask

  // RUNS
  task automatic run_plain(input string name);
    load_case(name, "");
    power_on(1'b1);
    run_stream();
    report_procedures(name == "workload");
  endtask

  task automatic run_reset_traffic();
    int cut;
    load_case("reset", "");
    cut = stimulus_total * 3 / 4;
    void'($value$plusargs("cut=%d", cut));
    power_on(1'b1);
    while (sent < cut) begin
      step(1'b1, 1'b1);
    end
    $display("reset asserted after %0d stimulus words and %0d output words", sent, received);
    report_procedures(1'b0);
    restart_after_reset();
  endtask

  // Reset halfway through the first readout
  task automatic run_reset_readout();
    int cut;
    load_case("backpressure", "");
    cut = -1;
    for (int index = 0; index < expected_total && cut < 0; index++) begin
      if (result_at[index] && expected[index][61]) begin
        cut = index + 1 + READOUT_WORDS / 2;
      end
    end
    if (cut < 0) begin
      fail("the backpressure case has no readout");
      return;
    end
    power_on(1'b1);
    while (received < cut) begin
      step(1'b1, 1'b1);
    end
    $display("reset asserted after %0d stimulus words and %0d output words, res_valid %b",
             sent, received, res_valid);
    restart_after_reset();
  endtask

  task automatic restart_after_reset();
    // The next stream's first word stays offered through the reset and the initialisation.
    load_case("reset", "_after");
    offering = 1'b1;
    hold_reset(RESET_CYCLES, 1'b1);
    run_stream();
    report_procedures(1'b0);
  endtask

  task automatic run_reset_alone();
    load_case("reset", "_after");
    power_on(1'b0);
    while (in_init) begin
      step(1'b1, 1'b0);
    end
    repeat (IDLE_CYCLES) begin
      step(1'b1, 1'b0);
    end
    hold_reset(RESET_CYCLES, 1'b0);

    // First cycle after release: offer the first word
    run_stream();
    report_procedures(1'b0);
  endtask

  // A second case after a reset, with both ports at full rate
  task automatic run_next(input string name);
    gaps = 1'b0;
    stalls = 1'b0;
    load_case(name, "");
    hold_reset(RESET_CYCLES, 1'b0);
    run_stream();
    report_procedures(1'b0);
  endtask

  initial begin : main
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    void'(draw());
    $display("test %s seed %0d period %.4f ns, %0d lanes", test_name, seed, period_ns, LANES);

    case (test_name)
      "workload", "config_mid", "fullscale", "phases", "window", "saturation", "tone_tag": begin
        run_plain(test_name);
      end

      // The sign-off bench allows 12 runs, so the tone_tag case follows errors.
      "errors": begin
        run_plain(test_name);
        run_next("tone_tag");
      end

      // The sign-off bench allows 12 runs, so the saturation case follows near_anchor.
      "near_anchor": begin
        run_plain(test_name);
        run_next("saturation");
      end
      "backpressure": begin
        gaps = 1'b1;
        gap_percent = 30;
        stalls = 1'b1;
        stall_percent = 40;

        // Either both slots fill up, or each procedure streams in while the one before it
        // reports, so its tone writes meet the readout on the raw memories.
        overlap = $test$plusargs("overlap");
        hold_first = !overlap;
        run_plain(test_name);
        if (overlap) begin
          // The next procedure streams in during a readout.
          run_next("collision");
        end
      end
      "reset_traffic": begin
        run_reset_traffic();
      end
      "reset_alone": begin
        run_reset_alone();
      end
      "reset_readout": begin
        run_reset_readout();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    if (!failed) begin
      $display("%0d cycles: a tone word waited in %0d, with both slots taken in %0d, and a result word waited in %0d",
               cycle, ready_low_cycles, full_cycles, stall_cycles);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
