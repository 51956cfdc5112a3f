// Sweep scheduler of the Jacobi solver, driven by the static round table.
module fpe_sched
  import fpe_pkg::*;
  import fpe_sched_table::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SOLVE CONTROL
  input  logic                        start,
  input  logic [3:0]                  sweeps,
  output logic                        done,
  output logic                        busy,

  // LEADERS
  output logic [LANES-1:0]            lane_enable,
  output logic [LANES-1:0]            lead_valid,
  output logic [LANES-1:0][19:0]      lead_x,
  output logic [LANES-1:0][19:0]      lead_y,
  output logic [LANES-1:0]            lead_steer,
  output logic [LANES-1:0][1:0]       lead_bank,
  input  logic [LANES-1:0]            lead_valid_out,
  input  logic [LANES-1:0][19:0]      lead_magnitude,

  // FOLLOWERS
  output logic [LANES-1:0][2:0]       follow_valid,
  output logic [LANES-1:0][2:0][1:0]  follow_bank,
  output logic [LANES-1:0][2:0]       follow_invert,

  // REGISTER FILE
  input  logic [8*20-1:0]             diag,
  input  logic [PAIRS-1:0][19:0]      pair_re,
  input  logic [PAIRS-1:0][19:0]      pair_im,
  output logic                        permute,
  output logic [PAIRS-1:0]            pair_write,
  output logic [PAIRS-1:0][19:0]      pair_p_diag,
  output logic [PAIRS-1:0][19:0]      pair_q_diag,
  output logic [OPS-1:0]              issue,
  output logic [OPS-1:0]              write_x,
  output logic [OPS-1:0]              write_y
);

  localparam int PERMUTE_AT = PERMUTE_CYCLE;
  localparam int PERIOD = ROUND_PERIOD;
  localparam int CHAIN = PERMUTE_AT + 1;
  localparam int CONTROL = LANES;       // token copy of the round sequence
  localparam int ROUNDS_PER_SWEEP = 7;

  function automatic logic [19:0] sat20(input logic signed [22:0] value);
    if (value > 23'sd524287)
      return 20'h7FFFF;
    if (value < -23'sd524288)
      return 20'h80000;
    return value[19:0];
  endfunction

  // ROUND SEQUENCE
  logic                       start_accept;
  logic                       start_q;
  logic                       inject;
  logic                       round_end;
  logic [5:0]                 starts_left;   // rounds still to be started
  logic [5:0]                 rounds_left;   // rounds still to be finished
  logic [LANES:0][CHAIN-1:0]  token;         // one copy per lane, one for the sequence

  assign start_accept = start & ~busy;
  assign inject = start_q | (token[CONTROL][PERIOD-1] & (starts_left != 6'd0));
  assign round_end = token[CONTROL][PERMUTE_AT];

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
      for (int copy = 0; copy <= LANES; copy++) begin
        token[copy] <= {token[copy][CHAIN-2:0], inject};
      end

      if (start_accept) begin
        starts_left <= 6'(sweeps * ROUNDS_PER_SWEEP - 1);
      end else if (token[CONTROL][PERIOD-1] && starts_left != 6'd0) begin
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

      permute <= token[CONTROL][PERMUTE_AT - PERMUTE_DELAY - 1];
    end
  end

  // PAIR DATAPATH
  // Every select below is its own flop, registered from the token, and each drives one
  // half of a register ([0] the low ten bits, [1] the rest), so no select or token bit
  // reaches more than about 26 loads.
  logic [PAIRS-1:0]           select_phase_x;
  logic [PAIRS-1:0]           select_phase_y;
  logic [PAIRS-1:0][1:0]      select_difference;
  logic [PAIRS-1:0][1:0]      select_negated;
  logic [PAIRS-1:0][1:0]      select_sum;
  logic [PAIRS-1:0][1:0]      select_size;
  logic [PAIRS-1:0]           select_magnitude_x;
  logic [PAIRS-1:0]           select_magnitude_y;
  logic [PAIRS-1:0][1:0]      select_twice;
  logic [PAIRS-1:0]           select_half_x;
  logic [PAIRS-1:0]           select_half_y;
  logic [PAIRS-1:0][1:0]      select_radius;
  logic [PAIRS-1:0][1:0]      select_low;
  logic [PAIRS-1:0][1:0]      select_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_phase_x <= '0;
      select_phase_y <= '0;
      select_difference <= '0;
      select_negated <= '0;
      select_sum <= '0;
      select_size <= '0;
      select_magnitude_x <= '0;
      select_magnitude_y <= '0;
      select_twice <= '0;
      select_half_x <= '0;
      select_half_y <= '0;
      select_radius <= '0;
      select_low <= '0;
      select_high <= '0;
      pair_write <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        select_phase_x[pair] <= token[pair % LANES][phase_cycle(pair) - LEADER_TOKEN];
        select_phase_y[pair] <= token[pair % LANES][phase_cycle(pair) - LEADER_TOKEN];
        select_difference[pair] <= {2{token[pair % LANES][phase_cycle(pair) - LEADER_TOKEN]}};
        select_negated[pair] <= {2{token[pair % LANES][phase_cycle(pair) - LEADER_TOKEN]}};
        select_sum[pair] <= {2{token[pair % LANES][phase_cycle(pair) - 1]}};
        select_size[pair] <= {2{token[pair % LANES][phase_cycle(pair) - 1]}};
        select_magnitude_x[pair] <= token[pair % LANES][phase_cycle(pair) + MAGNITUDE_OFFSET - 2];
        select_magnitude_y[pair] <= token[pair % LANES][phase_cycle(pair) + MAGNITUDE_OFFSET - 2];
        select_twice[pair] <= {2{token[pair % LANES][phase_cycle(pair) + MAGNITUDE_OFFSET - 1]}};
        select_half_x[pair] <= token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 2];
        select_half_y[pair] <= token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 2];
        select_radius[pair] <= {2{token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 2]}};
        select_low[pair] <= {2{token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 1]}};
        select_high[pair] <= {2{token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 1]}};
        pair_write[pair] <= token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 1];
      end
    end
  end

  logic [PAIRS-1:0]           sigma_positive;   // d = beta - alpha >= 0, for the followers
  logic [PAIRS-1:0][1:0]      sigma_diag;       // the same, for the diagonal update, two copies
  logic [PAIRS-1:0][20:0]     difference;       // beta - alpha
  logic [PAIRS-1:0][20:0]     negated;          // alpha - beta
  logic [PAIRS-1:0][20:0]     sum;              // alpha + beta + 1
  logic [PAIRS-1:0][19:0]     size;             // sat20(|d|)
  logic [PAIRS-1:0][19:0]     twice;            // sat20(2 |a_pq|)
  logic [PAIRS-1:0][20:0]     radius;           // r, or its ones' complement when sigma is -1
  logic [PAIRS-1:0][22:0]     low_total;        // alpha + beta - sigma r + 1
  logic [PAIRS-1:0][22:0]     high_total;       // alpha + beta + sigma r + 1
  logic [PAIRS-1:0][20:0]     difference_next;
  logic [PAIRS-1:0][20:0]     negated_next;
  logic [PAIRS-1:0][20:0]     sum_next;
  logic [PAIRS-1:0][19:0]     size_next;
  logic [PAIRS-1:0][20:0]     radius_next;
  logic [PAIRS-1:0][22:0]     low_next;
  logic [PAIRS-1:0][22:0]     high_next;

  // Both differences are registered so that |d| needs no negation after a subtraction.
  // The radius keeps r XOR ~sigma, so sigma r = radius + 1 when sigma is -1, and the
  // diagonal sums are two-operand adds with a carry in.
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      difference_next[pair] = 21'(signed'(diag[(2*pair+1)*20 +: 20])) - 21'(signed'(diag[2*pair*20 +: 20]));
      negated_next[pair] = 21'(signed'(diag[2*pair*20 +: 20])) - 21'(signed'(diag[(2*pair+1)*20 +: 20]));
      sum_next[pair] = 21'(signed'(diag[2*pair*20 +: 20])) + 21'(signed'(diag[(2*pair+1)*20 +: 20])) + 21'sd1;
      size_next[pair] = sat20(23'(signed'(difference[pair][20] ? negated[pair] : difference[pair])));
      radius_next[pair] = 21'(signed'(lead_magnitude[pair % LANES])) ^ {{11{~sigma_diag[pair][1]}}, {10{~sigma_diag[pair][0]}}};
      low_next[pair] = 23'(signed'(sum[pair])) + 23'(signed'(~radius[pair])) + {22'd0, sigma_diag[pair][1]};
      high_next[pair] = 23'(signed'(sum[pair])) + 23'(signed'(radius[pair])) + {22'd0, ~sigma_diag[pair][1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (select_difference[pair][0]) begin
        difference[pair][9:0] <= difference_next[pair][9:0];
      end
      if (select_difference[pair][1]) begin
        difference[pair][20:10] <= difference_next[pair][20:10];
      end
      if (select_negated[pair][0]) begin
        negated[pair][9:0] <= negated_next[pair][9:0];
      end
      if (select_negated[pair][1]) begin
        negated[pair][20:10] <= negated_next[pair][20:10];
      end
      if (select_sum[pair][0]) begin
        sum[pair][9:0] <= sum_next[pair][9:0];
      end
      if (select_sum[pair][1]) begin
        sum[pair][20:10] <= sum_next[pair][20:10];
      end
      if (select_size[pair][0]) begin
        size[pair][9:0] <= size_next[pair][9:0];
      end
      if (select_size[pair][1]) begin
        size[pair][19:10] <= size_next[pair][19:10];
        sigma_positive[pair] <= ~difference[pair][20];
        sigma_diag[pair] <= {2{~difference[pair][20]}};
      end
      if (select_twice[pair][0]) begin
        twice[pair][9:0] <= lead_y[pair % LANES][9:0];
      end
      if (select_twice[pair][1]) begin
        twice[pair][19:10] <= lead_y[pair % LANES][19:10];
      end
      if (select_radius[pair][0]) begin
        radius[pair][9:0] <= radius_next[pair][9:0];
      end
      if (select_radius[pair][1]) begin
        radius[pair][20:10] <= radius_next[pair][20:10];
      end
      if (select_low[pair][0]) begin
        low_total[pair][9:0] <= low_next[pair][9:0];
      end
      if (select_low[pair][1]) begin
        low_total[pair][22:10] <= low_next[pair][22:10];
      end
      if (select_high[pair][0]) begin
        high_total[pair][9:0] <= high_next[pair][9:0];
      end
      if (select_high[pair][1]) begin
        high_total[pair][22:10] <= high_next[pair][22:10];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_p_diag[pair] = sat20(23'(signed'(low_total[pair]) >>> 1));
      pair_q_diag[pair] = sat20(23'(signed'(high_total[pair]) >>> 1));
    end
  end

  // LEADER OPERANDS
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (select_phase_x[pair]) begin
        lead_x[pair % LANES] <= pair_re[pair];
      end
      if (select_phase_y[pair]) begin
        lead_y[pair % LANES] <= pair_im[pair];
      end
      if (select_magnitude_x[pair]) begin
        lead_x[pair % LANES] <= size[pair];
      end
      if (select_magnitude_y[pair]) begin
        lead_y[pair % LANES] <= sat20(23'(signed'(lead_magnitude[pair % LANES])) <<< 1);
      end
      if (select_half_x[pair]) begin
        lead_x[pair % LANES] <= sat20(23'(signed'(size[pair])) + 23'(signed'(lead_magnitude[pair % LANES])));
      end
      if (select_half_y[pair]) begin
        lead_y[pair % LANES] <= twice[pair];
      end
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
        if (token[pair % LANES][phase_cycle(pair) - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
          lead_steer[pair % LANES] <= 1'b1;
          lead_bank[pair % LANES] <= {1'(pair / LANES), 1'b0};
        end
        if (token[pair % LANES][phase_cycle(pair) + MAGNITUDE_OFFSET - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
        end
        if (token[pair % LANES][phase_cycle(pair) + HALF_ANGLE_OFFSET - 1]) begin
          lead_valid[pair % LANES] <= 1'b1;
          lead_steer[pair % LANES] <= 1'b1;
          lead_bank[pair % LANES] <= {1'(pair / LANES), 1'b1};
        end
      end
    end
  end

  // FOLLOWER CONTROLS
  logic [LANES-1:0][2:0]      valid_next;
  logic [LANES-1:0][2:0][1:0] bank_next;
  logic [LANES-1:0][2:0]      invert_next;

  always_comb begin
    valid_next = '0;
    bank_next = '0;
    invert_next = '0;
    for (int op = 0; op < OPS; op++) begin
      if (token[OP_PAIR[op] % LANES][op_cycle(op) - 1]) begin
        valid_next[OP_PAIR[op] % LANES][op_port(op)] = 1'b1;
        bank_next[OP_PAIR[op] % LANES][op_port(op)] = {1'(OP_PAIR[op] / LANES), 1'(OP_KIND[op])};
        if (OP_INVERT[op] == INVERT_ALWAYS || (OP_INVERT[op] == INVERT_SIGMA && sigma_positive[OP_PAIR[op]])) begin
          invert_next[OP_PAIR[op] % LANES][op_port(op)] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_valid <= '0;
      follow_bank <= '0;
      follow_invert <= '0;
      issue <= '0;
      write_x <= '0;
      write_y <= '0;
    end else begin
      follow_valid <= valid_next;
      follow_bank <= bank_next;
      follow_invert <= invert_next;
      for (int op = 0; op < OPS; op++) begin
        issue[op] <= token[OP_PAIR[op] % LANES][op_cycle(op) - ISSUE_TOKEN];
        write_x[op] <= token[OP_PAIR[op] % LANES][op_write_cycle(op) - 1];
        write_y[op] <= token[OP_PAIR[op] % LANES][op_write_cycle(op) - 1];
      end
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
