// Sweep scheduler of the Jacobi solver, driven by the static round table.
module fpe_sched
  import fpe_pkg::*;
  import fpe_sched_table::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // SOLVE CONTROL
  input  logic                                    start,
  input  logic [3:0]                              sweeps,
  output logic                                    done,
  output logic                                    busy,

  // LEADERS
  output logic [LANES-1:0]                        lane_enable,
  output logic [LANES-1:0]                        lead_valid,
  output logic [LANES-1:0][19:0]                  lead_x,
  output logic [LANES-1:0][19:0]                  lead_y,
  output logic [LANES-1:0]                        lead_steer,
  output logic [LANES-1:0][1:0]                   lead_bank,
  input  logic [LANES-1:0]                        lead_valid_out,
  input  logic [LANES-1:0][19:0]                  lead_magnitude,

  // FOLLOWERS
  output logic [LANES-1:0][2:0]                   follow_valid,
  output logic [LANES-1:0][2:0][1:0]              follow_bank,
  output logic [LANES-1:0][2:0]                   follow_invert,

  // REGISTER FILE
  input  logic [8*20-1:0]                         diag,
  input  logic [PAIRS-1:0][19:0]                  pair_re,
  input  logic [PAIRS-1:0][19:0]                  pair_im,
  output logic                                    permute,         // applied PERMUTE_DELAY cycles later
  output logic                                    clear_vectors,   // identity written two cycles later
  output logic [LANES-1:0][19:0]                  diag_bus,        // new a[2L] or a[2L+1], zero otherwise
  output logic [READ_COPIES-1:0][PERMUTE_CYCLE:0] read_token,
  output logic [WRITE_COPIES-1:0][PERMUTE_CYCLE:0] write_token
);

  localparam int PERMUTE_AT = PERMUTE_CYCLE;
  localparam int PERIOD = ROUND_PERIOD;
  localparam int CHAIN = PERMUTE_AT + 1;
  localparam int COPIES = CONTROL_COPIES + READ_COPIES + WRITE_COPIES;
  localparam int ROUNDS_PER_SWEEP = 7;
  localparam int STEP_DIFFERENCE = 0;
  localparam int STEP_SIZE = 1;
  localparam int STEP_SUM = 2;
  localparam int STEP_HALF = 3;
  localparam int STEP_LOW = 4;
  localparam int STEP_HIGH = 5;

  function automatic logic [19:0] sat20(input logic signed [22:0] value);
    if (value > 23'sd524287)
      return 20'h7FFFF;
    if (value < -23'sd524288)
      return 20'h80000;
    return value[19:0];
  endfunction

  // Round-token bit of a pair's adder step, one cycle ahead of the step.
  function automatic int step_tap(input int pair, input int step);
    return adder_cycle(pair * 6 + step) - 1;
  endfunction

  // ROUND SEQUENCE
  logic                        start_accept;
  logic                        start_q;
  logic                        inject;
  logic                        round_end;
  logic [5:0]                  starts_left;   // rounds still to be started
  logic [5:0]                  rounds_left;   // rounds still to be finished
  logic [COPIES-1:0][CHAIN-1:0] token;        // scheduler copies, then register-file reads, then writes

  assign start_accept = start & ~busy;
  assign inject = start_q | (token[0][PERIOD-1] & (starts_left != 6'd0));
  assign round_end = token[0][PERMUTE_AT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      starts_left <= 6'd0;
      rounds_left <= 6'd0;
      token <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      lane_enable <= '0;
      permute <= 1'b0;
    end else begin
      start_q <= start_accept;
      for (int copy = 0; copy < COPIES; copy++) begin
        token[copy] <= {token[copy][CHAIN-2:0], inject};
      end

      if (start_accept) begin
        starts_left <= 6'(sweeps * ROUNDS_PER_SWEEP - 1);
      end else if (token[0][PERIOD-1] && starts_left != 6'd0) begin
        starts_left <= starts_left - 6'd1;
      end

      if (start_accept) begin
        rounds_left <= 6'(sweeps * ROUNDS_PER_SWEEP);
      end else if (round_end) begin
        rounds_left <= rounds_left - 6'd1;
      end

      done <= round_end & (rounds_left == 6'd1);
      if (start_accept) begin
        busy <= 1'b1;
        lane_enable <= '1;
      end else if (round_end && rounds_left == 6'd1) begin
        busy <= 1'b0;
        lane_enable <= '0;
      end

      permute <= token[0][PERMUTE_AT - PERMUTE_DELAY - 1];
    end
  end

  assign clear_vectors = start_q;
  assign read_token = token[CONTROL_COPIES +: READ_COPIES];
  assign write_token = token[CONTROL_COPIES + READ_COPIES +: WRITE_COPIES];

  // SIGMA PER PAIR
  logic [PAIRS-1:0] sigma_positive;             // d = beta - alpha >= 0

  // PAIR ARITHMETIC
  // Each lane has one 23-bit adder for all its pairs. The round table gives every step its
  // cycle, and every operand choice below is a flop registered from the token one cycle ahead.
  // A pair's total register first holds d, from which the size step takes |d| and sigma,
  // and then alpha + beta + 1.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int COPY = lane % CONTROL_COPIES;
    localparam int LANE_PAIRS = (PAIRS - lane + LANES - 1) / LANES;

    logic [LANE_PAIRS-1:0]         pick_beta;          // A: beta, for d and the sum
    logic [LANE_PAIRS-1:0]         pick_total;         // A: the total register, for |d| and the diagonal
    logic [LANE_PAIRS-1:0]         total_invert;       // A: ones' complement of a negative d
    logic [LANE_PAIRS-1:0]         pick_size;          // A: |d|, for the half-angle operand
    logic [LANE_PAIRS-1:0]         pick_alpha;         // B: alpha
    logic [LANE_PAIRS-1:0]         alpha_invert;       // B: ones' complement of alpha, for d
    logic [LANE_PAIRS-1:0]         pick_radius;        // B: r
    logic [LANE_PAIRS-1:0]         radius_invert;      // B: ones' complement of r
    logic                          pick_magnitude;     // B: the lane's magnitude output
    logic                          carry;
    logic [LANE_PAIRS-1:0]         write_total;
    logic [LANE_PAIRS-1:0]         write_size;
    logic [LANE_PAIRS-1:0]         write_twice;
    logic [LANE_PAIRS-1:0]         write_radius;
    logic                          write_diag;
    logic [LANE_PAIRS-1:0]         lead_phase_x;
    logic [LANE_PAIRS-1:0]         lead_phase_y;
    logic [LANE_PAIRS-1:0]         lead_size_x;
    logic                          lead_double_y;
    logic                          lead_half_x;
    logic [LANE_PAIRS-1:0]         lead_twice_y;

    logic [LANE_PAIRS-1:0][20:0]   total;              // d, then alpha + beta + 1
    logic [LANE_PAIRS-1:0][19:0]   size;               // sat20(|d|)
    logic [LANE_PAIRS-1:0][19:0]   twice;              // sat20(2 |a_pq|)
    logic [LANE_PAIRS-1:0][19:0]   radius;             // r
    logic [LANE_PAIRS-1:0]         sigma;
    logic [LANE_PAIRS-1:0]         total_sign;

    // STEP SELECTS
    logic [LANE_PAIRS-1:0]         difference_step;
    logic [LANE_PAIRS-1:0]         size_step;
    logic [LANE_PAIRS-1:0]         sum_step;
    logic [LANE_PAIRS-1:0]         half_step;
    logic [LANE_PAIRS-1:0]         low_step;
    logic [LANE_PAIRS-1:0]         high_step;
    logic [LANE_PAIRS-1:0]         twice_step;
    logic [LANE_PAIRS-1:0]         phase_step;
    logic [LANE_PAIRS-1:0]         magnitude_step;

    for (genvar k = 0; k < LANE_PAIRS; k++) begin : g_step
      localparam int PAIR = lane + k * LANES;
      assign difference_step[k] = token[COPY][step_tap(PAIR, STEP_DIFFERENCE)];
      assign size_step[k] = token[COPY][step_tap(PAIR, STEP_SIZE)];
      assign sum_step[k] = token[COPY][step_tap(PAIR, STEP_SUM)];
      assign half_step[k] = token[COPY][step_tap(PAIR, STEP_HALF)];
      assign low_step[k] = token[COPY][step_tap(PAIR, STEP_LOW)];
      assign high_step[k] = token[COPY][step_tap(PAIR, STEP_HIGH)];
      assign twice_step[k] = token[COPY][phase_cycle(PAIR) + MAGNITUDE_OFFSET - 1];
      assign phase_step[k] = token[COPY][phase_cycle(PAIR) - LEADER_TOKEN];
      assign magnitude_step[k] = token[COPY][phase_cycle(PAIR) + MAGNITUDE_OFFSET - LEADER_TOKEN];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_beta <= '0;
        pick_total <= '0;
        total_invert <= '0;
        pick_size <= '0;
        pick_alpha <= '0;
        alpha_invert <= '0;
        pick_radius <= '0;
        radius_invert <= '0;
        pick_magnitude <= 1'b0;
        carry <= 1'b0;
        write_total <= '0;
        write_size <= '0;
        write_twice <= '0;
        write_radius <= '0;
        write_diag <= 1'b0;
        lead_phase_x <= '0;
        lead_phase_y <= '0;
        lead_size_x <= '0;
        lead_double_y <= 1'b0;
        lead_half_x <= 1'b0;
        lead_twice_y <= '0;
      end else begin
        pick_beta <= difference_step | sum_step;
        pick_total <= size_step | low_step | high_step;
        total_invert <= size_step & total_sign;
        pick_size <= half_step;
        pick_alpha <= difference_step | sum_step;
        alpha_invert <= difference_step;
        pick_radius <= low_step | high_step;
        radius_invert <= (low_step & sigma) | (high_step & ~sigma);
        pick_magnitude <= |half_step;
        carry <= |(difference_step | sum_step | (size_step & total_sign) | (low_step & sigma)
                   | (high_step & ~sigma));
        write_total <= difference_step | sum_step;
        write_size <= size_step;
        write_twice <= twice_step;
        write_radius <= half_step;
        write_diag <= |(low_step | high_step);
        lead_phase_x <= phase_step;
        lead_phase_y <= phase_step;
        lead_size_x <= magnitude_step;
        lead_double_y <= |magnitude_step;
        lead_half_x <= |half_step;
        lead_twice_y <= half_step;
      end
    end

    // ADDER
    logic [22:0]        operand_a;
    logic [22:0]        operand_b;
    logic signed [22:0] result;
    logic [19:0]        result_sat;

    always_comb begin
      operand_a = '0;
      operand_b = {23{pick_magnitude}} & 23'(signed'(lead_magnitude[lane]));
      for (int k = 0; k < LANE_PAIRS; k++) begin
        operand_a = operand_a
                  | ({23{pick_beta[k]}} & 23'(signed'(diag[(2 * (lane + k * LANES) + 1) * 20 +: 20])))
                  | ({23{pick_total[k]}} & (23'(signed'(total[k])) ^ {23{total_invert[k]}}))
                  | ({23{pick_size[k]}} & 23'(signed'(size[k])));
        operand_b = operand_b
                  | ({23{pick_alpha[k]}} & (23'(signed'(diag[2 * (lane + k * LANES) * 20 +: 20])) ^ {23{alpha_invert[k]}}))
                  | ({23{pick_radius[k]}} & (23'(signed'(radius[k])) ^ {23{radius_invert[k]}}));
      end
    end

    assign result = signed'(operand_a + operand_b + 23'(carry));
    assign result_sat = sat20(result);

    // PAIR STATE
    // Each register group is held by its own clock gate.
    for (genvar k = 0; k < LANE_PAIRS; k++) begin : g_pair
      logic total_clk;
      logic size_clk;
      logic twice_clk;
      logic radius_clk;

      fpe_clock_gate u_total_gate (
        .clk(clk),
        .enable(write_total[k]),
        .test_enable(scan_en),
        .gated_clk(total_clk)
      );

      fpe_clock_gate u_size_gate (
        .clk(clk),
        .enable(write_size[k]),
        .test_enable(scan_en),
        .gated_clk(size_clk)
      );

      fpe_clock_gate u_twice_gate (
        .clk(clk),
        .enable(write_twice[k]),
        .test_enable(scan_en),
        .gated_clk(twice_clk)
      );

      fpe_clock_gate u_radius_gate (
        .clk(clk),
        .enable(write_radius[k]),
        .test_enable(scan_en),
        .gated_clk(radius_clk)
      );

      logic [20:0] total_held;
      logic [19:0] size_held;
      logic [19:0] twice_held;
      logic [19:0] radius_held;
      logic        sigma_held;

      always_ff @(posedge total_clk) begin
        total_held <= result[20:0];
      end

      always_ff @(posedge size_clk) begin
        size_held <= result_sat;
        sigma_held <= ~total_held[20];
      end

      always_ff @(posedge twice_clk) begin
        twice_held <= lead_y[lane];
      end

      always_ff @(posedge radius_clk) begin
        radius_held <= lead_magnitude[lane];
      end

      assign total[k] = total_held;
      assign size[k] = size_held;
      assign twice[k] = twice_held;
      assign radius[k] = radius_held;
      assign sigma[k] = sigma_held;
      assign sigma_positive[lane + k * LANES] = sigma_held;
      assign total_sign[k] = total[k][20];
    end

    // DIAGONAL BUS
    always_ff @(posedge clk) begin
      diag_bus[lane] <= {20{write_diag}} & sat20(result >>> 1);
    end

    // LEADER OPERANDS
    logic [19:0] x_next;
    logic [19:0] y_next;

    always_comb begin
      x_next = {20{lead_half_x}} & result_sat;
      y_next = {20{lead_double_y}} & sat20(23'(signed'(lead_magnitude[lane])) <<< 1);
      for (int k = 0; k < LANE_PAIRS; k++) begin
        x_next = x_next
               | ({20{lead_phase_x[k]}} & pair_re[lane + k * LANES])
               | ({20{lead_size_x[k]}} & size[k]);
        y_next = y_next
               | ({20{lead_phase_y[k]}} & pair_im[lane + k * LANES])
               | ({20{lead_twice_y[k]}} & twice[k]);
      end
    end

    always_ff @(posedge clk) begin
      lead_x[lane] <= x_next;
      lead_y[lane] <= y_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= '0;
      lead_steer <= '0;
      lead_bank <= '0;
    end else begin
      lead_valid <= '0;
      lead_steer <= '0;
      lead_bank <= '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (token[(pair % LANES) % CONTROL_COPIES][phase_cycle(pair) - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
          lead_steer[pair % LANES] <= 1'b1;
          lead_bank[pair % LANES] <= {1'(pair / LANES), 1'b0};
        end
        if (token[(pair % LANES) % CONTROL_COPIES][phase_cycle(pair) + MAGNITUDE_OFFSET - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
        end
        if (token[(pair % LANES) % CONTROL_COPIES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
          lead_steer[pair % LANES] <= 1'b1;
          lead_bank[pair % LANES] <= {1'(pair / LANES), 1'b1};
        end
      end
    end
  end

  // FOLLOWER CONTROLS
  // An operation issued swapped, (y, x), rotates by the opposite angle, so its invert flag
  // is flipped. The taps of the operations whose flag is sigma, or its complement, are
  // joined before sigma, which keeps each sigma flop at a few loads.
  logic [LANES-1:0][2:0]         valid_next;
  logic [LANES-1:0][2:0][1:0]    bank_next;
  logic [LANES-1:0][2:0]         invert_next;
  logic [LANES-1:0][2:0]         invert_fixed;
  logic [PAIRS-1:0][2:0]         invert_sigma;
  logic [PAIRS-1:0][2:0]         invert_not_sigma;

  always_comb begin
    valid_next = '0;
    bank_next = '0;
    invert_fixed = '0;
    invert_sigma = '0;
    invert_not_sigma = '0;
    for (int op = 0; op < OPS; op++) begin
      if (token[(OP_PAIR[op] % LANES) % CONTROL_COPIES][op_cycle(op) - 1]) begin
        valid_next[OP_PAIR[op] % LANES][op_port(op)] = 1'b1;
        bank_next[OP_PAIR[op] % LANES][op_port(op)] = {1'(OP_PAIR[op] / LANES), 1'(OP_KIND[op])};
        if (OP_INVERT[op] == INVERT_SIGMA) begin
          if (op_swap(op) != 0) begin
            invert_not_sigma[OP_PAIR[op]][op_port(op)] = 1'b1;
          end else begin
            invert_sigma[OP_PAIR[op]][op_port(op)] = 1'b1;
          end
        end else if ((OP_INVERT[op] == INVERT_ALWAYS) != (op_swap(op) != 0)) begin
          invert_fixed[OP_PAIR[op] % LANES][op_port(op)] = 1'b1;
        end
      end
    end
    invert_next = invert_fixed;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int port = 0; port < 3; port++) begin
        invert_next[pair % LANES][port] |= (invert_sigma[pair][port] & sigma_positive[pair])
                                          | (invert_not_sigma[pair][port] & ~sigma_positive[pair]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_valid <= '0;
      follow_bank <= '0;
      follow_invert <= '0;
    end else begin
      follow_valid <= valid_next;
      follow_bank <= bank_next;
      follow_invert <= invert_next;
    end
  end

  // CHECKS
  // The round table was generated for the lane latency of the package it was built with.
  table_latency: assert property (
    @(posedge clk)
    TABLE_LANE_LATENCY == LANE_LATENCY
  );

  sweeps_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    start_accept |-> (sweeps >= 4'd1 && sweeps <= 4'd8)
  );

  leader_result_in_solve: assert property (
    @(posedge clk) disable iff (!rst_n)
    (lead_valid_out != '0) |-> busy
  );

endmodule
