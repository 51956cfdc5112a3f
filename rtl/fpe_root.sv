// Signal-subspace choice, polynomial coefficients and Newton rooting from 16 seeds.
module fpe_root (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           start,
  input  logic [1:0]     order,
  input  logic [159:0]   eig_diag,     // 8 x 20, slot s at [20*s +: 20]
  input  logic [1279:0]  eig_v_re,     // 64 x 20, index r*8+s
  input  logic [1279:0]  eig_v_im,
  output logic           busy,
  output logic           done,
  output logic           seed_valid,
  output logic [3:0]     seed_index,
  output logic [19:0]    seed_re,
  output logic [19:0]    seed_im,
  output logic           seed_ok
);

  localparam int SIZE = 8;
  localparam int TRACKS = 8;
  localparam int FRAME = 2 * TRACKS;             // an r and a q slot per track
  localparam int DELAY = FRAME - 5;              // ring entries beside the five pipeline registers
  localparam int DRAIN_CYCLES = 7;
  localparam logic signed [20:0] BOUND = 21'sd393216;
  localparam logic signed [19:0] STEP_LIMIT = 20'sd2048;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_HORNER = 2'd1;
  localparam logic [1:0] KIND_NEWTON = 2'd2;     // numerator and denominator products
  localparam logic [1:0] KIND_SUM = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    SUMS,
    DRAIN,
    NEWTON,
    FINISH
  } state_t;

  // Track t runs seed t, then seed t + 8, and starts t frames after track 0 so that only
  // one track divides at a time. An iteration takes 16 frames of 16 cycles: phases 0 to 13
  // are the Horner steps m = 13 down to 0, phase 14 issues the denominator and numerator,
  // and phase 15 leaves the slots idle while the divider finishes.
  typedef struct packed {
    logic       active;
    logic       batch;                  // 0 for seeds 0 to 7, 1 for seeds 8 to 15
    logic [2:0] iteration;
    logic [3:0] phase;
  } program_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       q_slot;
    logic       last_step;              // Horner step m = 0
    logic [2:0] track;
    logic       last_iteration;
    logic       batch;
    logic       first;                  // first term of a projector sum
    logic       last;                   // last term of a projector sum
    logic [2:0] lag;
  } tag_t;

  // HANDSHAKE
  state_t      state;
  logic        finish;
  logic [1:0]  order_held;
  logic        record_valid;
  logic [3:0]  record_index;
  logic [19:0] record_re;
  logic [19:0] record_im;
  logic        record_ok;

  assign finish = (state == FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      order_held <= 2'd1;
      seed_valid <= 1'b0;
      seed_index <= '0;
      seed_ok <= 1'b0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        order_held <= order;
      end else if (finish) begin
        busy <= 1'b0;
      end
      done <= finish;
      seed_valid <= record_valid;
      if (record_valid) begin
        seed_index <= record_index;
        seed_ok <= record_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      seed_re <= record_re;
      seed_im <= record_im;
    end
  end

  // ENGINE CLOCK
  // Every register below runs on the gated clock. The edge that clears busy still reaches
  // them, so they stop in IDLE with no record pending. The gate also opens while the reset
  // is held. A reset that is already low at power-up has no falling edge, and a simulation
  // then resets these flops only at a clock edge, which a closed gate would never give.
  logic engine_clk;

  fpe_clock_gate u_gate (
    .clk(clk),
    .enable(busy | !rst_n),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // INPUT WORDS
  logic signed [19:0] diag_word [SIZE];
  logic [39:0]        v_word [SIZE * SIZE];      // {re, im}

  for (genvar e = 0; e < SIZE; e++) begin : g_diag
    assign diag_word[e] = eig_diag[20 * e +: 20];
  end

  for (genvar e = 0; e < SIZE * SIZE; e++) begin : g_vector
    assign v_word[e] = {eig_v_re[20 * e +: 20], eig_v_im[20 * e +: 20]};
  end

  logic [1:0] signal_count;

  assign signal_count = (order_held == 2'd0) ? 2'd1 : order_held;

  // SIGNAL SLOT CHOICE
  logic [2:0]         scan_slot;
  logic [1:0]         pass;
  logic [7:0]         chosen;
  logic [2:0]         signal_slot [3];
  logic signed [19:0] best_value;
  logic [2:0]         best_slot;
  logic               best_valid;
  logic signed [19:0] candidate;
  logic               take;
  logic [2:0]         winner;

  assign candidate = diag_word[scan_slot];
  assign take = !chosen[scan_slot] && (!best_valid || candidate > best_value);
  assign winner = take ? scan_slot : best_slot;

  always_ff @(posedge engine_clk) begin
    if (state == CHOOSE) begin
      if (take) begin
        best_value <= candidate;
        best_slot <= scan_slot;
      end
      if (scan_slot == 3'd7)
        signal_slot[pass] <= winner;
    end
  end

  // PROJECTOR SUM SEQUENCE
  // One V word is fetched per cycle, so a product issues every second cycle.
  logic [2:0]  lag;
  logic [1:0]  column;
  logic [2:0]  row;
  logic        fetch_second;
  logic [2:0]  fetch_row;
  logic [39:0] fetched;
  logic [39:0] first_word;
  logic [39:0] second_word;
  logic        sum_issue;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_lag;
  logic        row_end;
  logic        column_end;

  logic [2:0]  fetch_column;

  assign fetch_row = fetch_second ? row + lag : row;
  assign fetch_column = (column == 2'd0) ? signal_slot[0] : (column == 2'd1) ? signal_slot[1] : signal_slot[2];
  assign fetched = v_word[{fetch_row, fetch_column}];
  assign row_end = (row == 3'd7 - lag);
  assign column_end = (column == signal_count - 2'd1);

  always_ff @(posedge engine_clk) begin
    if (state == SUMS) begin
      if (fetch_second)
        second_word <= fetched;
      else
        first_word <= fetched;
    end
  end

  // CONTROL
  logic [2:0] drain_count;
  logic [3:0] slot;
  program_t   history [TRACKS];
  logic       final_record;

  function automatic program_t advance(input program_t current);
    program_t next;
    next = current;
    if (current.phase != 4'd15) begin
      next.phase = current.phase + 4'd1;
    end else begin
      next.phase = 4'd0;
      if (current.iteration != 3'd5) begin
        next.iteration = current.iteration + 3'd1;
      end else begin
        next.iteration = 3'd0;
        next.batch = 1'b1;
        next.active = !current.batch;
      end
    end
    return next;
  endfunction

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_slot <= '0;
      pass <= '0;
      chosen <= '0;
      best_valid <= 1'b0;
      lag <= '0;
      column <= '0;
      row <= '0;
      fetch_second <= 1'b0;
      sum_issue <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_lag <= '0;
      drain_count <= '0;
      slot <= '0;
      for (int c = 0; c < TRACKS; c++)
        history[c] <= '0;
    end else begin
      sum_issue <= 1'b0;
      case (state)
        IDLE: begin
          if (busy) begin
            state <= CHOOSE;
            scan_slot <= '0;
            pass <= '0;
            chosen <= '0;
            best_valid <= 1'b0;
          end
        end

        CHOOSE: begin
          scan_slot <= scan_slot + 3'd1;
          if (take)
            best_valid <= 1'b1;
          if (scan_slot == 3'd7) begin
            chosen[winner] <= 1'b1;
            best_valid <= 1'b0;
            pass <= pass + 2'd1;
            if (pass == signal_count - 2'd1) begin
              state <= SUMS;
              lag <= '0;
              column <= '0;
              row <= '0;
              fetch_second <= 1'b0;
            end
          end
        end

        SUMS: begin
          fetch_second <= !fetch_second;
          if (fetch_second) begin
            sum_issue <= 1'b1;
            sum_first <= (column == 2'd0) && (row == 3'd0);
            sum_last <= column_end && row_end;
            sum_lag <= lag;
            if (!row_end) begin
              row <= row + 3'd1;
            end else begin
              row <= '0;
              if (!column_end) begin
                column <= column + 2'd1;
              end else begin
                column <= '0;
                lag <= lag + 3'd1;
                if (lag == 3'd7) begin
                  state <= DRAIN;
                  drain_count <= '0;
                end
              end
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= NEWTON;
            slot <= 4'd15;
            history[0] <= '{active: 1'b1, batch: 1'b0, iteration: 3'd0, phase: 4'd0};
            for (int c = 1; c < TRACKS; c++)
              history[c] <= '0;
          end
        end

        NEWTON: begin
          slot <= slot + 4'd1;
          // Shift one slot early so that the look-ahead for slot 0 sees the new frame.
          if (slot == 4'd14) begin
            history[0] <= history[0].active ? advance(history[0]) : history[0];
            for (int c = 1; c < TRACKS; c++)
              history[c] <= history[c - 1];
          end
          if (final_record)
            state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COEFFICIENTS
  logic [39:0]        coefficient [SIZE];       // cq_k, {re, im} in Q4.15
  logic signed [47:0] sum_re;
  logic signed [47:0] sum_im;
  logic               coefficient_write;
  logic [2:0]         coefficient_lag;
  tag_t               tag2;
  logic signed [53:0] exact_re;
  logic signed [53:0] exact_im;

  function automatic logic [19:0] quantise(input logic signed [47:0] value);
    logic signed [47:0] rounded;
    rounded = (value + 48'sd1048576) >>> 21;
    if (rounded > 48'sd524287)
      return 20'h7FFFF;
    if (rounded < -48'sd524288)
      return 20'h80000;
    return rounded[19:0];
  endfunction

  always_ff @(posedge engine_clk) begin
    if (tag2.kind == KIND_SUM) begin
      if (tag2.first) begin
        sum_re <= 48'(exact_re);
        sum_im <= 48'(exact_im);
      end else begin
        sum_re <= sum_re + 48'(exact_re);
        sum_im <= sum_im + 48'(exact_im);
      end
    end
    if (coefficient_write) begin
      if (coefficient_lag == 3'd0)
        coefficient[0] <= {quantise((48'sd1 <<< 39) - sum_re), 20'd0};
      else
        coefficient[coefficient_lag] <= {quantise(-sum_re), quantise(-sum_im)};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_write <= 1'b0;
      coefficient_lag <= '0;
    end else begin
      coefficient_write <= (tag2.kind == KIND_SUM) && tag2.last;
      coefficient_lag <= tag2.lag;
    end
  end

  function automatic logic [63:0] extended(input logic [39:0] value, input logic conjugate);
    logic signed [31:0] re;
    logic signed [31:0] im;
    re = 32'($signed(value[39:20])) <<< 3;
    im = 32'($signed(value[19:0])) <<< 3;
    return {re, conjugate ? -im : im};
  endfunction

  logic [63:0] leading;                         // ext(b_14)

  assign leading = extended(coefficient[7], 1'b0);

  // SEED STATE
  logic signed [19:0] z_re [TRACKS];
  logic signed [19:0] z_im [TRACKS];
  logic [TRACKS-1:0] failed;

  function automatic logic [39:0] seed_start(input logic [3:0] seed);
    logic signed [19:0] axis [5];
    logic signed [19:0] re;
    logic signed [19:0] im;
    axis[0] = 20'sd0;
    axis[1] = 20'sd100318;
    axis[2] = 20'sd185364;
    axis[3] = 20'sd242189;
    axis[4] = 20'sd262144;
    case (seed[1:0])
      2'd0: begin re = axis[4]; im = axis[0]; end
      2'd1: begin re = axis[3]; im = axis[1]; end
      2'd2: begin re = axis[2]; im = axis[2]; end
      default: begin re = axis[1]; im = axis[3]; end
    endcase
    // Quarter turns of the first quadrant
    case (seed[3:2])
      2'd0: return {re, im};
      2'd1: return {-im, re};
      2'd2: return {-re, -im};
      default: return {im, -re};
    endcase
  endfunction

  logic [39:0] start_word [2 * TRACKS];

  for (genvar s = 0; s < 2 * TRACKS; s++) begin : g_start
    assign start_word[s] = seed_start(4'(s));
  end

  // SLOT LOOK-AHEAD
  logic [3:0]  next_slot;
  logic [2:0]  next_track;
  program_t    next_program;
  logic [1:0]  current_kind;
  logic        current_q_slot;
  logic        current_first_step;              // Horner step m = 13
  logic        current_last_step;
  logic [2:0]  current_track;
  logic        current_last_iteration;
  logic        current_batch;
  logic [39:0] current_z;
  logic [63:0] current_coefficient;             // ext(b_m) of this Horner step
  logic [2:0]  coefficient_index;

  assign next_slot = slot + 4'd1;
  assign next_track = next_slot[3:1];
  assign next_program = history[next_track];
  assign coefficient_index = (next_program.phase <= 4'd6) ? 3'(4'd6 - next_program.phase)
                                                           : 3'(next_program.phase - 4'd6);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_kind <= KIND_NONE;
    end else if (state != NEWTON || !next_program.active || next_program.phase == 4'd15) begin
      current_kind <= KIND_NONE;
    end else if (next_program.phase == 4'd14) begin
      current_kind <= KIND_NEWTON;
    end else begin
      current_kind <= KIND_HORNER;
    end
  end

  always_ff @(posedge engine_clk) begin
    current_q_slot <= next_slot[0];
    current_first_step <= (next_program.phase == 4'd0);
    current_last_step <= (next_program.phase == 4'd13);
    current_track <= next_track;
    current_last_iteration <= (next_program.iteration == 3'd5);
    current_batch <= next_program.batch;
    current_z <= {z_re[next_track], z_im[next_track]};
    current_coefficient <= extended(coefficient[coefficient_index], next_program.phase >= 4'd7);
  end

  // OPERAND SELECTION
  logic [63:0]        ring [DELAY];             // {re, im} of r or q, one entry per slot
  logic [63:0]        ring_input;
  logic [39:0]        derivative;               // d' of the denominator, held for the numerator
  logic signed [31:0] mac_a_re;
  logic signed [31:0] mac_a_im;
  logic signed [19:0] mac_b_re;
  logic signed [19:0] mac_b_im;
  logic               mac_conj;
  logic               mac_round;
  logic signed [31:0] mac_add_re;
  logic signed [31:0] mac_add_im;
  tag_t               issue;

  always_comb begin
    mac_a_re = ring[0][63:32];
    mac_a_im = ring[0][31:0];
    mac_b_re = current_z[39:20];
    mac_b_im = current_z[19:0];
    mac_conj = 1'b0;
    mac_round = 1'b1;
    mac_add_re = current_coefficient[63:32];
    mac_add_im = current_coefficient[31:0];
    issue = '0;
    if (sum_issue) begin
      mac_a_re = 32'($signed(first_word[39:20]));
      mac_a_im = 32'($signed(first_word[19:0]));
      mac_b_re = second_word[39:20];
      mac_b_im = second_word[19:0];
      mac_conj = 1'b1;
      mac_round = 1'b0;
      issue.kind = KIND_SUM;
      issue.first = sum_first;
      issue.last = sum_last;
      issue.lag = sum_lag;
    end else begin
      issue.kind = current_kind;
      issue.q_slot = current_q_slot;
      issue.last_step = current_last_step;
      issue.track = current_track;
      issue.last_iteration = current_last_iteration;
      issue.batch = current_batch;
      if (current_kind == KIND_NEWTON) begin
        // den = d' * conj(d') in the r slot, num = p' * conj(d') in the q slot
        mac_conj = 1'b1;
        mac_round = 1'b0;
        mac_b_re = ring[0][51:32];
        mac_b_im = ring[0][19:0];
        if (current_q_slot) begin
          mac_b_re = derivative[39:20];
          mac_b_im = derivative[19:0];
        end
      end else if (!current_q_slot) begin
        // r = r * z + q, with r = 0 and q = ext(b_14) before step 13
        mac_add_re = ring[1][63:32];
        mac_add_im = ring[1][31:0];
        if (current_first_step) begin
          mac_a_re = '0;
          mac_a_im = '0;
          mac_add_re = leading[63:32];
          mac_add_im = leading[31:0];
        end
      end else if (current_first_step) begin
        mac_a_re = leading[63:32];
        mac_a_im = leading[31:0];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (current_kind == KIND_NEWTON && !current_q_slot)
      derivative <= {ring[0][51:32], ring[0][19:0]};
  end

  // COMPLEX MULTIPLIER
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  fpe_root_cmac u_cmac (
    .clk(engine_clk),
    .a_re(mac_a_re),
    .a_im(mac_a_im),
    .b_re(mac_b_re),
    .b_im(mac_b_im),
    .conj(mac_conj),
    .round(mac_round),
    .addend_re(mac_add_re),
    .addend_im(mac_add_im),
    .exact_re(exact_re),
    .exact_im(exact_im),
    .sum_re(product_re),
    .sum_im(product_im)
  );

  tag_t tag0;
  tag_t tag1;
  tag_t tag3;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag0 <= issue;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // NORMALISATION AFTER THE LAST HORNER STEP
  // bitlen(max(|re|, |im|)) equals bitlen(|re| | |im|), which avoids a magnitude compare.
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] merged;
  logic [5:0]  length;
  logic [4:0]  shift;
  logic [4:0]  held_shift;
  logic        at_derivative;
  logic        at_polynomial;
  logic        x_derivative;
  logic        x_polynomial;
  logic [63:0] x_value;

  assign magnitude_re = product_re[31] ? 32'(-product_re) : 32'(product_re);
  assign magnitude_im = product_im[31] ? 32'(-product_im) : 32'(product_im);
  assign merged = magnitude_re | magnitude_im;
  assign at_derivative = (tag3.kind == KIND_HORNER) && tag3.last_step && !tag3.q_slot;
  assign at_polynomial = (tag3.kind == KIND_HORNER) && tag3.last_step && tag3.q_slot;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_derivative <= 1'b0;
      x_polynomial <= 1'b0;
    end else begin
      x_derivative <= at_derivative;
      x_polynomial <= at_polynomial;
    end
  end

  always_comb begin
    length = '0;
    for (int b = 0; b < 32; b++)
      if (merged[b])
        length = 6'(b + 1);
  end

  assign shift = (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;

  always_ff @(posedge engine_clk) begin
    x_value <= {product_re, product_im};
    if (at_derivative)
      held_shift <= shift;
  end

  function automatic logic [31:0] saturate24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      return 32'sd8388607;
    if (value < -32'sd8388608)
      return -32'sd8388608;
    return value;
  endfunction

  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;

  assign shifted_re = $signed(x_value[63:32]) >>> held_shift;
  assign shifted_im = $signed(x_value[31:0]) >>> held_shift;

  always_comb begin
    ring_input = x_value;
    if (x_derivative)
      ring_input = {shifted_re, shifted_im};
    else if (x_polynomial)
      ring_input = {saturate24(shifted_re), saturate24(shifted_im)};
  end

  always_ff @(posedge engine_clk) begin
    for (int e = 0; e < DELAY - 1; e++)
      ring[e] <= ring[e + 1];
    ring[DELAY - 1] <= ring_input;
  end

  // DIVISION
  logic               step_valid;
  logic [4:0]         step_tag;
  logic signed [19:0] step_re;
  logic signed [19:0] step_im;

  fpe_root_divider u_divider (
    .clk(engine_clk),
    .rst_n(rst_n),
    .den_valid(tag2.kind == KIND_NEWTON && !tag2.q_slot),
    .den(exact_re[31:0]),
    .num_valid(tag2.kind == KIND_NEWTON && tag2.q_slot),
    .num_re(exact_re),
    .num_im(exact_im),
    .num_tag({tag2.batch, tag2.last_iteration, tag2.track}),
    .step_valid(step_valid),
    .step_tag(step_tag),
    .step_re(step_re),
    .step_im(step_im)
  );

  // SEED UPDATE
  logic [2:0]         update_track;
  logic               update_last;
  logic               update_batch;
  logic signed [19:0] old_re;
  logic signed [19:0] old_im;
  logic signed [20:0] new_re;
  logic signed [20:0] new_im;
  logic               diverged;
  logic               small_step;
  logic               keep;

  assign update_track = step_tag[2:0];
  assign update_last = step_tag[3];
  assign update_batch = step_tag[4];
  assign old_re = z_re[update_track];
  assign old_im = z_im[update_track];
  assign new_re = 21'(old_re) - 21'(step_re);
  assign new_im = 21'(old_im) - 21'(step_im);
  assign diverged = (new_re >= BOUND) || (new_re <= -BOUND) || (new_im >= BOUND) || (new_im <= -BOUND);
  assign small_step = (step_re <= STEP_LIMIT) && (step_re >= -STEP_LIMIT)
                   && (step_im <= STEP_LIMIT) && (step_im >= -STEP_LIMIT);
  assign keep = failed[update_track] || diverged;

  assign record_valid = step_valid && update_last;
  assign record_index = {update_batch, update_track};
  assign record_re = keep ? old_re : new_re[19:0];
  assign record_im = keep ? old_im : new_im[19:0];
  assign record_ok = !keep && small_step;
  assign final_record = record_valid && update_batch && (update_track == 3'(TRACKS - 1));

  always_ff @(posedge engine_clk) begin
    if (state == DRAIN) begin
      for (int c = 0; c < TRACKS; c++) begin
        z_re[c] <= start_word[c][39:20];
        z_im[c] <= start_word[c][19:0];
      end
    end else if (step_valid) begin
      if (update_last && !update_batch) begin
        z_re[update_track] <= start_word[{1'b1, update_track}][39:20];
        z_im[update_track] <= start_word[{1'b1, update_track}][19:0];
      end else if (!keep) begin
        z_re[update_track] <= new_re[19:0];
        z_im[update_track] <= new_im[19:0];
      end
    end
  end

  // A failed seed keeps its z and runs on in its slots without effect until its record.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (state == DRAIN) begin
      failed <= '0;
    end else begin
      if (at_derivative && merged == 32'd0)
        failed[tag3.track] <= 1'b1;
      if (step_valid) begin
        if (update_last && !update_batch)
          failed[update_track] <= 1'b0;
        else if (diverged)
          failed[update_track] <= 1'b1;
      end
    end
  end

  // CHECKS
  a_one_kind: assert property (@(posedge engine_clk) disable iff (!rst_n) !(sum_issue && current_kind != KIND_NONE));

endmodule
