// Signal-subspace choice, polynomial coefficients and Newton rooting from 16 seeds.
module fpe_root (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           start,
  input  logic [1:0]     order,
  input  logic [159:0]   eig_diag,     // 8 x 20, slot s at [20*s +: 20]
  output logic           v_read,       // eigenvector read port, word two cycles later
  output logic [5:0]     v_index,      // r*8 + s
  input  logic [39:0]    v_word,       // {re, im} of V[r][s]
  output logic           busy,
  output logic           done,
  output logic           seed_valid,
  output logic [3:0]     seed_index,
  output logic [19:0]    seed_re,
  output logic [19:0]    seed_im,
  output logic           seed_ok
);

  localparam int SIZE = 8;
  localparam int SLOTS = 4;                      // seeds in flight, two per track
  localparam int LAST_SLOT = 27;                 // 28 operations per iteration
  localparam int LAST_ITERATION = 11;            // six per seed, the two seeds in turn
  localparam int TRACK_OFFSET = 14;              // track 1 starts this many slots later
  localparam logic signed [20:0] BOUND = 21'sd393216;
  localparam logic signed [19:0] STEP_LIMIT = 20'sd2048;

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    SUMS,
    NEWTON,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_FIRST,                                    // q at m = 13, r at m = 12 from its product
    OP_Q,
    OP_R,
    OP_DEN,
    OP_NUM,
    OP_SUM
  } kind_t;

  // A track runs two seeds and alternates them by iteration. An iteration takes 28 slots:
  // slot 0 is the step m = 13, slots 1 and 2 are the denominator and numerator of the
  // other seed's previous iteration, slot 3 is q at m = 12, and slots 4 to 27 are r and q
  // for m = 11 down to 0. After the last batch a tail frame issues the last division.
  typedef struct packed {
    logic       active;
    logic       tail;
    logic [1:0] batch;
    logic [3:0] iteration;
    logic [4:0] slot;
  } program_t;

  // The detail field is {conjugate, |m - 7|} for a Horner step, {last iteration, batch, 0}
  // for a division, whose seed is {batch, parity, track}, and {last term, lag} for a sum.
  typedef struct packed {
    kind_t      kind;
    logic       track;
    logic       parity;                          // seed B of the track
    logic       last_step;                       // m = 0
    logic [3:0] detail;
  } tag_t;

  typedef struct packed {
    kind_t      kind;
    logic       track;
    logic       parity;
    logic       last_step;
  } late_tag_t;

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

  logic record_clk;

  fpe_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    seed_re <= record_re;
    seed_im <= record_im;
  end

  // ENGINE CLOCK
  // The control and pipeline registers run on the gated clock. The edge that clears busy
  // still reaches them, so they stop in IDLE with no record pending. The gate also opens
  // while the reset is held. A reset that is already low at power-up has no falling edge,
  // and a simulation then resets these flops only at a clock edge, which a closed gate would
  // never give. The rows further down have gates of their own on clk.
  logic engine_clk;

  fpe_clock_gate u_gate (
    .clk(clk),
    .enable(busy | !rst_n),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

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

  assign candidate = eig_diag[20 * scan_slot +: 20];
  assign take = !chosen[scan_slot] && (!best_valid || candidate > best_value);
  assign winner = take ? scan_slot : best_slot;

  logic best_clk;

  fpe_clock_gate u_best_gate (
    .clk(clk),
    .enable(state == CHOOSE && take),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_value <= candidate;
    best_slot <= scan_slot;
  end

  always_ff @(posedge engine_clk) begin
    if (state == CHOOSE && scan_slot == 3'd7)
      signal_slot[pass] <= winner;
  end

  // PROJECTOR SUM REQUESTS
  // Each product reads V[i][m], then V[i+k][m], one word a cycle, so a product issues
  // every second cycle. Lags run from 7 down to 0, which gives Newton's first coefficients
  // first.
  logic [2:0] lag;
  logic [1:0] column;
  logic [2:0] row;
  logic       second;
  logic       row_end;
  logic       column_end;
  logic [2:0] request_row;
  logic [2:0] request_column;
  logic       requests_end;

  assign row_end = (row == 3'd7 - lag);
  assign column_end = (column == signal_count - 2'd1);
  assign request_row = second ? row + lag : row;
  assign request_column = (column == 2'd0) ? signal_slot[0] : (column == 2'd1) ? signal_slot[1] : signal_slot[2];
  assign requests_end = second && row_end && column_end && (lag == 3'd0);

  typedef struct packed {
    logic       valid;
    logic       second;
    logic       first_term;
    logic       last_term;
    logic [2:0] lag;
  } request_t;

  request_t request;
  request_t request_wait;
  request_t request_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_read <= 1'b0;
      v_index <= '0;
      request <= '0;
      request_wait <= '0;
      request_word <= '0;
    end else begin
      v_read <= (state == SUMS);
      v_index <= {request_row, request_column};
      request.valid <= (state == SUMS);
      request.second <= second;
      request.first_term <= (column == 2'd0) && (row == 3'd0);
      request.last_term <= column_end && row_end;
      request.lag <= lag;
      request_wait <= request;
      request_word <= request_wait;
    end
  end

  // The first word of a product is negated, so that the sums accumulate c_k = -s_k. It is
  // held in the register of Newton's n, which is free until Newton starts.
  logic               first_word;
  logic               sum_issue;

  assign first_word = request_word.valid && !request_word.second;
  assign sum_issue = request_word.valid && request_word.second;

  // NEWTON PROGRAM
  logic [1:0]  beat;                             // track 0 issues on beat 0, track 1 on beat 2
  program_t    program_of [2];
  logic        preparing;
  logic        prepare_track;
  program_t    prepared;
  logic        final_record;

  assign preparing = (state == NEWTON) && beat[0];
  assign prepare_track = (beat == 2'd1);
  assign prepared = program_of[prepare_track];

  function automatic program_t advance(input program_t current);
    program_t next;
    next = current;
    if (current.tail) begin
      next.slot = current.slot + 5'd1;
      if (current.slot == 5'd2)
        next.active = 1'b0;
    end else if (current.slot != 5'(LAST_SLOT)) begin
      next.slot = current.slot + 5'd1;
    end else begin
      next.slot = '0;
      if (current.iteration != 4'(LAST_ITERATION)) begin
        next.iteration = current.iteration + 4'd1;
      end else begin
        next.iteration = '0;
        if (current.batch != 2'd3)
          next.batch = current.batch + 2'd1;
        else
          next.tail = 1'b1;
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
      second <= 1'b0;
      beat <= '0;
    end else begin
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
              lag <= 3'd7;
              column <= '0;
              row <= '0;
              second <= 1'b0;
            end
          end
        end

        SUMS: begin
          second <= !second;
          if (second) begin
            if (!row_end) begin
              row <= row + 3'd1;
            end else begin
              row <= '0;
              if (!column_end) begin
                column <= column + 2'd1;
              end else begin
                column <= '0;
                lag <= lag - 3'd1;
              end
            end
          end
          // Track 0 issues two cycles after the last product, on beat 0.
          if (requests_end) begin
            state <= NEWTON;
            beat <= '0;
          end
        end

        NEWTON: begin
          beat <= beat + 2'd1;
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

  // OPERATION DECODE
  // The operation is decoded in the cycle before its issue and held for two cycles, which
  // keeps the multiplier's a operand steady over both of its digits.
  tag_t operation;
  tag_t decoded;

  always_comb begin
    logic [3:0] m;
    logic [1:0] division_batch;
    logic       last_iteration;
    decoded = '0;
    decoded.track = prepare_track;
    decoded.parity = prepared.iteration[0];
    last_iteration = (prepared.iteration == 4'(LAST_ITERATION));
    m = '0;
    if (prepared.slot == 5'd0)
      m = 4'd13;
    else if (prepared.slot[0])
      m = 4'((5'd27 - prepared.slot) >> 1);
    else
      m = 4'((5'd26 - prepared.slot) >> 1);
    decoded.detail = {m < 4'd7, (m >= 4'd7) ? 3'(m - 4'd7) : 3'(4'd7 - m)};
    decoded.last_step = (m == 4'd0);

    // The division belongs to the seed of the previous iteration.
    division_batch = prepared.batch;
    if (prepared.tail || prepared.iteration == 4'd0) begin
      division_batch = prepared.tail ? prepared.batch : prepared.batch - 2'd1;
      decoded.parity = 1'b1;
      last_iteration = 1'b1;
    end else begin
      decoded.parity = !prepared.iteration[0];
    end

    if (!prepared.active) begin
      decoded.kind = OP_NONE;
    end else if (prepared.tail) begin
      decoded.kind = (prepared.slot == 5'd1) ? OP_DEN : (prepared.slot == 5'd2) ? OP_NUM : OP_NONE;
    end else if (prepared.slot == 5'd0) begin
      decoded.kind = OP_FIRST;
      decoded.parity = prepared.iteration[0];
    end else if (prepared.slot == 5'd1 || prepared.slot == 5'd2) begin
      if (prepared.batch == 2'd0 && prepared.iteration == 4'd0)
        decoded.kind = OP_NONE;
      else
        decoded.kind = (prepared.slot == 5'd1) ? OP_DEN : OP_NUM;
    end else begin
      decoded.kind = prepared.slot[0] ? OP_Q : OP_R;
      decoded.parity = prepared.iteration[0];
    end
    if (decoded.kind == OP_DEN || decoded.kind == OP_NUM)
      decoded.detail = {last_iteration, division_batch, 1'b0};
  end

  // The programs and the operation move only when Newton starts and when an operation is
  // prepared. Both tracks end inactive, so the operation is none outside Newton.
  logic program_start;
  logic program_clk;

  assign program_start = (state == SUMS) && requests_end;

  fpe_clock_gate u_program_gate (
    .clk(clk),
    .enable(preparing | program_start | !rst_n),
    .test_enable(scan_en),
    .gated_clk(program_clk)
  );

  always_ff @(posedge program_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_of[0] <= '0;
      program_of[1] <= '0;
      operation <= '0;
    end else if (program_start) begin
      program_of[0] <= '{active: 1'b1, tail: 1'b0, batch: 2'd0, iteration: 4'd0, slot: 5'd0};
      program_of[1] <= '0;
    end else begin
      if (prepared.active)
        program_of[prepare_track] <= advance(prepared);
      if (!prepare_track && program_of[0].batch == 2'd0 && program_of[0].iteration == 4'd0
          && program_of[0].slot == 5'(TRACK_OFFSET) && !program_of[0].tail)
        program_of[1].active <= 1'b1;
      operation <= decoded;
    end
  end

  // COEFFICIENT ROWS
  // cq_k in Q4.15, {re, im}. b[7 + k] = cq_k and b[7 - k] = conj(cq_k).
  logic [39:0]        coefficient [SIZE];
  logic [19:0]        quantised_re;
  logic [19:0]        quantised_im;
  tag_t               tag [1:4];
  late_tag_t          late [5:7];

  for (genvar k = 0; k < SIZE; k++) begin : g_coefficient
    logic row_clk;

    fpe_clock_gate u_row_gate (
      .clk(clk),
      .enable(tag[4].kind == OP_SUM && tag[4].detail == {1'b1, 3'(k)}),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    // The imaginary part of cq_0 is zero and needs no flops.
    logic [19:0] value_re;
    logic [19:0] value_im;

    always_ff @(posedge row_clk) begin
      value_re <= quantised_re;
    end

    if (k == 0) begin : g_real
      assign value_im = '0;
    end else begin : g_complex
      always_ff @(posedge row_clk) begin
        value_im <= quantised_im;
      end
    end

    assign coefficient[k] = {value_re, value_im};
  end

  function automatic logic [63:0] extended(input logic [39:0] value, input logic conjugate);
    logic signed [31:0] re;
    logic signed [31:0] im;
    re = 32'($signed(value[39:20])) <<< 3;
    im = 32'($signed(value[19:0])) <<< 3;
    return {re, conjugate ? -im : im};
  endfunction

  // SEED ROWS
  // Row s holds seed 4k + s of batch k, so its parity and track are the two low index bits.
  logic signed [19:0] z_re [SLOTS];
  logic signed [19:0] z_im [SLOTS];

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

  // TRACK ROWS
  // The last r and q of each track, written from the multiplier's sum.
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic [63:0]        r_value [2];
  logic [63:0]        q_value [2];

  for (genvar t = 0; t < 2; t++) begin : g_track
    logic r_clk;
    logic q_clk;
    logic r_write;
    logic q_write;

    assign q_write = (late[6].kind == OP_FIRST || late[6].kind == OP_Q) && late[6].track == t;
    assign r_write = (late[6].kind == OP_R && late[6].track == t) || (late[7].kind == OP_FIRST && late[7].track == t);

    fpe_clock_gate u_r_gate (
      .clk(clk),
      .enable(r_write),
      .test_enable(scan_en),
      .gated_clk(r_clk)
    );

    fpe_clock_gate u_q_gate (
      .clk(clk),
      .enable(q_write),
      .test_enable(scan_en),
      .gated_clk(q_clk)
    );

    logic [63:0] r_row;
    logic [63:0] q_row;

    always_ff @(posedge r_clk) begin
      r_row <= {sum_re, sum_im};
    end

    always_ff @(posedge q_clk) begin
      q_row <= {sum_re, sum_im};
    end

    assign r_value[t] = r_row;
    assign q_value[t] = q_row;
  end

  // OPERANDS
  logic [39:0]        b_operand;                 // z of a Horner step or d of a division
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic signed [23:0] n_re;                      // or the first word of a projector sum
  logic signed [23:0] n_im;
  logic [63:0]        leading;                   // ext(b_14)
  logic               mac_issue;
  logic signed [31:0] mac_a_re;
  logic signed [31:0] mac_a_im;
  logic signed [19:0] mac_b_re;
  logic signed [19:0] mac_b_im;
  logic               horner;
  logic               division;

  assign leading = extended(coefficient[7], 1'b0);
  assign horner = (operation.kind == OP_FIRST || operation.kind == OP_Q || operation.kind == OP_R);
  assign division = (operation.kind == OP_DEN || operation.kind == OP_NUM);

  logic operand_clk;

  fpe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(preparing),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (decoded.kind == OP_DEN || decoded.kind == OP_NUM)
      b_operand <= {20'(d_re), 20'(d_im)};
    else
      b_operand <= {z_re[{decoded.parity, decoded.track}], z_im[{decoded.parity, decoded.track}]};
  end

  // With no Newton operation the projector sums own the inputs.
  always_comb begin
    case (operation.kind)
      OP_FIRST: {mac_a_re, mac_a_im} = leading;
      OP_Q: {mac_a_re, mac_a_im} = q_value[operation.track];
      OP_R: {mac_a_re, mac_a_im} = r_value[operation.track];
      OP_DEN: {mac_a_re, mac_a_im} = {32'($signed(b_operand[39:20])), 32'($signed(b_operand[19:0]))};
      default: {mac_a_re, mac_a_im} = {32'(n_re), 32'(n_im)};
    endcase
  end

  assign mac_b_re = (operation.kind == OP_NONE) ? $signed(v_word[39:20]) : $signed(b_operand[39:20]);
  assign mac_b_im = (operation.kind == OP_NONE) ? $signed(v_word[19:0]) : $signed(b_operand[19:0]);
  assign mac_issue = sum_issue || (operation.kind != OP_NONE && !beat[0]);

  // Addend of the step in the next cycle: ext(b_m) for q, the track's last q for r.
  logic [63:0] addend;

  always_ff @(posedge engine_clk) begin
    if (tag[4].kind == OP_R)
      addend <= q_value[tag[4].track];
    else
      addend <= extended(coefficient[tag[4].detail[2:0]], tag[4].detail[3]);
  end

  // COMPLEX MULTIPLY-ACCUMULATE
  logic signed [53:0] exact_re;
  logic signed [53:0] exact_im;
  tag_t               issue;

  always_comb begin
    issue = operation;
    if (!mac_issue) begin
      issue = '0;
    end else if (sum_issue) begin
      issue = '0;
      issue.kind = OP_SUM;
      issue.detail = {request_word.last_term, request_word.lag};
    end
  end

  fpe_root_cmac u_cmac (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue(mac_issue),
    .a_re(mac_a_re),
    .a_im(mac_a_im),
    .b_re(mac_b_re),
    .b_im(mac_b_im),
    .conj(!horner),
    .accumulate(sum_issue && !request_word.first_term),
    .round(horner),
    .sum_start(sum_issue && request_word.first_term),
    .trace(sum_issue && request_word.first_term && request_word.lag == 3'd0),
    .addend_re($signed(addend[63:32])),
    .addend_im($signed(addend[31:0])),
    .reuse(late[6].kind == OP_FIRST),
    .exact_re(exact_re),
    .exact_im(exact_im),
    .quantised_re(quantised_re),
    .quantised_im(quantised_im),
    .sum_re(sum_re),
    .sum_im(sum_im)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++)
        tag[s] <= '0;
      for (int s = 5; s <= 7; s++)
        late[s] <= '0;
    end else begin
      tag[1] <= issue;
      for (int s = 2; s <= 4; s++)
        tag[s] <= tag[s - 1];
      late[5] <= '{kind: tag[4].kind, track: tag[4].track, parity: tag[4].parity, last_step: tag[4].last_step};
      for (int s = 6; s <= 7; s++)
        late[s] <= late[s - 1];
    end
  end

  // NORMALISATION AFTER THE LAST HORNER STEP
  // bitlen(max(|re|, |im|)) equals bitlen(|re| | |im|), which avoids a magnitude compare.
  // The shift is found on r at m = 0 as it leaves the multiplier. The multiplier holds its
  // sum to the next add, so one shifter gives d from r a cycle later and n from q as it
  // leaves.
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] merged;
  logic [5:0]  length;
  logic [4:0]  shift;
  logic        derivative_out;
  logic        derivative_held;
  logic        polynomial_out;
  logic        derivative_zero;

  assign magnitude_re = sum_re[31] ? 32'(-sum_re) : 32'(sum_re);
  assign magnitude_im = sum_im[31] ? 32'(-sum_im) : 32'(sum_im);
  assign merged = magnitude_re | magnitude_im;
  assign derivative_out = (late[6].kind == OP_R) && late[6].last_step;
  assign derivative_held = (late[7].kind == OP_R) && late[7].last_step;
  assign polynomial_out = (late[6].kind == OP_Q) && late[6].last_step;
  assign derivative_zero = derivative_out && (merged == 32'd0);

  always_comb begin
    length = '0;
    for (int b = 0; b < 32; b++)
      if (merged[b])
        length = 6'(b + 1);
  end

  always_ff @(posedge engine_clk) begin
    if (derivative_out)
      shift <= (length > 6'd15) ? 5'(length - 6'd15) : 5'd0;
  end

  function automatic logic signed [23:0] saturate24(input logic signed [31:0] value);
    if (value > 32'sd8388607)
      return 24'sd8388607;
    if (value < -32'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;

  assign shifted_re = sum_re >>> shift;
  assign shifted_im = sum_im >>> shift;

  logic d_clk;
  logic n_clk;

  fpe_clock_gate u_d_gate (
    .clk(clk),
    .enable(derivative_held),
    .test_enable(scan_en),
    .gated_clk(d_clk)
  );

  fpe_clock_gate u_n_gate (
    .clk(clk),
    .enable(polynomial_out | first_word),
    .test_enable(scan_en),
    .gated_clk(n_clk)
  );

  always_ff @(posedge d_clk) begin
    d_re <= shifted_re[15:0];
    d_im <= shifted_im[15:0];
  end

  always_ff @(posedge n_clk) begin
    if (polynomial_out) begin
      n_re <= saturate24(shifted_re);
      n_im <= saturate24(shifted_im);
    end else begin
      n_re <= -24'($signed(v_word[39:20]));
      n_im <= -24'($signed(v_word[19:0]));
    end
  end

  // DIVISION
  logic               step_valid;
  logic [4:0]         step_tag;
  logic signed [19:0] step_re;
  logic signed [19:0] step_im;

  fpe_root_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .den_valid(tag[4].kind == OP_DEN),
    .den(exact_re[31:0]),
    .num_valid(tag[4].kind == OP_NUM),
    .num_re(exact_re),
    .num_im(exact_im),
    .num_tag({tag[4].detail[3:1], tag[4].parity, tag[4].track}),
    .step_valid(step_valid),
    .step_tag(step_tag),
    .step_re(step_re),
    .step_im(step_im)
  );

  // SEED UPDATE
  logic [3:0]         update_seed;
  logic [1:0]         update_slot;
  logic               update_last;
  logic signed [19:0] old_re;
  logic signed [19:0] old_im;
  logic signed [20:0] new_re;
  logic signed [20:0] new_im;
  logic               diverged;
  logic               small_step;
  logic [SLOTS-1:0]   failed;
  logic               keep;
  logic               starting;
  logic [3:0]         start_seed;
  logic [39:0]        z_data;

  assign update_seed = step_tag[3:0];
  assign update_slot = step_tag[1:0];
  assign update_last = step_tag[4];
  assign old_re = z_re[update_slot];
  assign old_im = z_im[update_slot];
  assign new_re = 21'(old_re) - 21'(step_re);
  assign new_im = 21'(old_im) - 21'(step_im);
  assign diverged = (new_re >= BOUND) || (new_re <= -BOUND) || (new_im >= BOUND) || (new_im <= -BOUND);
  assign small_step = (step_re <= STEP_LIMIT) && (step_re >= -STEP_LIMIT)
                   && (step_im <= STEP_LIMIT) && (step_im >= -STEP_LIMIT);
  assign keep = failed[update_slot] || diverged;

  // Rows take start values one at a time during the choice, and after a seed's last step
  // that of the seed four higher.
  assign starting = (state == CHOOSE) || update_last;
  assign start_seed = (state == CHOOSE) ? {2'b00, scan_slot[1:0]} : update_seed + 4'd4;
  assign z_data = starting ? seed_start(start_seed) : {new_re[19:0], new_im[19:0]};

  assign record_valid = step_valid && update_last;
  assign record_index = update_seed;
  assign record_re = keep ? old_re : new_re[19:0];
  assign record_im = keep ? old_im : new_im[19:0];
  assign record_ok = !keep && small_step;
  assign final_record = record_valid && (update_seed == 4'd15);

  // A failed seed keeps its z.
  for (genvar s = 0; s < SLOTS; s++) begin : g_seed
    logic        z_clk;
    logic        load;
    logic        update;
    logic [39:0] z_row;

    assign load = (state == CHOOSE) && scan_slot[1:0] == 2'(s);
    assign update = step_valid && update_slot == 2'(s) && (update_last || !keep);

    fpe_clock_gate u_z_gate (
      .clk(clk),
      .enable(load | update),
      .test_enable(scan_en),
      .gated_clk(z_clk)
    );

    always_ff @(posedge z_clk) begin
      z_row <= z_data;
    end

    assign z_re[s] = z_row[39:20];
    assign z_im[s] = z_row[19:0];
  end

  // A failed seed runs on in its slots without effect until its record.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (state == CHOOSE) begin
      failed <= '0;
    end else begin
      if (derivative_zero)
        failed[{late[6].parity, late[6].track}] <= 1'b1;
      if (step_valid) begin
        if (update_last)
          failed[update_slot] <= 1'b0;
        else if (diverged)
          failed[update_slot] <= 1'b1;
      end
    end
  end

  // CHECKS
  a_one_source: assert property (@(posedge engine_clk) disable iff (!rst_n) !(sum_issue && operation.kind != OP_NONE));

endmodule
