// Jacobi eigensolver: sweep scheduler, matrix register file and rotator lanes.
module fpe_solver
  import fpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // LOAD FROM THE COVARIANCE BUILDER
  input  logic                load_valid,
  input  logic [5:0]          load_index,     // row-major upper triangle, 0 to 35
  input  logic [19:0]         load_re,
  input  logic [19:0]         load_im,

  // SOLVE CONTROL
  input  logic                start,
  input  logic [3:0]          sweeps,         // 1 to 8
  output logic                done,
  output logic                busy,

  // RESULTS
  output logic [8*20-1:0]     eig_diag,       // a[s] in [s*20 +: 20]
  input  logic                v_read,         // while idle after the last round
  input  logic [5:0]          v_index,        // r*8+s
  output logic [39:0]         v_word          // {V[r][s].re, V[r][s].im}, two cycles after v_read
);

  logic [LANES-1:0]            lane_enable;
  logic [LANES-1:0]            lead_valid;
  logic [LANES-1:0][19:0]      lead_x;
  logic [LANES-1:0][19:0]      lead_y;
  logic [LANES-1:0]            lead_steer;
  logic [LANES-1:0][1:0]       lead_bank;
  logic [LANES-1:0]            lead_valid_out;
  logic [LANES-1:0][19:0]      lead_magnitude;
  logic [LANES-1:0][2:0]       follow_valid;
  logic [LANES-1:0][2:0][19:0] follow_x;
  logic [LANES-1:0][2:0][19:0] follow_y;
  logic [LANES-1:0][2:0][1:0]  follow_bank;
  logic [LANES-1:0][2:0]       follow_invert;
  logic [LANES-1:0][2:0]       follow_valid_out;
  logic [LANES-1:0][2:0][19:0] follow_x_out;
  logic [LANES-1:0][2:0][19:0] follow_y_out;

  logic                                                          permute;
  logic                                                          clear_vectors;
  logic [LANES-1:0][19:0]                                        diag_bus;
  logic [PAIRS-1:0][19:0]                                        pair_re;
  logic [PAIRS-1:0][19:0]                                        pair_im;
  logic [fpe_sched_table::READ_COPIES-1:0][fpe_sched_table::PERMUTE_CYCLE:0]  read_token;
  logic [fpe_sched_table::WRITE_COPIES-1:0][fpe_sched_table::PERMUTE_CYCLE:0] write_token;

  fpe_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sweeps(sweeps),
    .done(done),
    .busy(busy),
    .lane_enable(lane_enable),
    .lead_valid(lead_valid),
    .lead_x(lead_x),
    .lead_y(lead_y),
    .lead_steer(lead_steer),
    .lead_bank(lead_bank),
    .lead_valid_out(lead_valid_out),
    .lead_magnitude(lead_magnitude),
    .follow_valid(follow_valid),
    .follow_bank(follow_bank),
    .follow_invert(follow_invert),
    .diag(eig_diag),
    .pair_re(pair_re),
    .pair_im(pair_im),
    .permute(permute),
    .clear_vectors(clear_vectors),
    .diag_bus(diag_bus),
    .read_token(read_token),
    .write_token(write_token)
  );

  fpe_mrf u_mrf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im),
    .permute(permute),
    .clear_vectors(clear_vectors),
    .diag_bus(diag_bus),
    .read_token(read_token),
    .write_token(write_token),
    .pair_re(pair_re),
    .pair_im(pair_im),
    .follow_x(follow_x),
    .follow_y(follow_y),
    .follow_x_out(follow_x_out),
    .follow_y_out(follow_y_out),
    .eig_diag(eig_diag),
    .v_read(v_read),
    .v_index(v_index),
    .v_word(v_word)
  );

  // ROTATOR LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fpe_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .enable(lane_enable[lane]),
      .scan_en(scan_en),
      .lead_valid(lead_valid[lane]),
      .lead_x(lead_x[lane]),
      .lead_y(lead_y[lane]),
      .lead_steer(lead_steer[lane]),
      .lead_bank(lead_bank[lane]),
      .follow_valid(follow_valid[lane]),
      .follow_x(follow_x[lane]),
      .follow_y(follow_y[lane]),
      .follow_bank(follow_bank[lane]),
      .follow_invert(follow_invert[lane]),
      .lead_valid_out(lead_valid_out[lane]),
      .lead_magnitude(lead_magnitude[lane]),
      .follow_valid_out(follow_valid_out[lane]),
      .follow_x_out(follow_x_out[lane]),
      .follow_y_out(follow_y_out[lane])
    );
  end

  // CHECKS
  // A write strobe must meet a valid follower result, or the round table and the lane
  // latency disagree.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    for (genvar port = 0; port < fpe_sched_table::FOLLOWERS; port++) begin : g_port
      logic expected;

      always_comb begin
        expected = 1'b0;
        for (int op = 0; op < fpe_sched_table::OPS; op++) begin
          if (fpe_sched_table::OP_PAIR[op] % LANES == lane && fpe_sched_table::op_port(op) == port) begin
            expected = expected
                     | write_token[lane % fpe_sched_table::WRITE_COPIES][fpe_sched_table::op_write_cycle(op)];
          end
        end
      end

      write_meets_result: assert property (
        @(posedge clk) disable iff (!rst_n)
        expected == follow_valid_out[lane][port]
      );
    end
  end

  read_port_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    v_read |-> !busy
  );

endmodule
