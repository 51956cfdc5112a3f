// Rotator lane with one vectoring leader and three rotating followers.
module fpe_lane
  import fpe_pkg::*;
#(
  parameter int BANKS = 2 * CONTEXTS                 // {context, kind}
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,           // lane clock gate
  input  logic             scan_en,          // clock gate test enable

  // LEADER
  input  logic             lead_valid,
  input  logic [19:0]      lead_x,
  input  logic [19:0]      lead_y,
  input  logic             lead_steer,
  input  logic [1:0]       lead_bank,

  // FOLLOWERS
  input  logic [2:0]       follow_valid,
  input  logic [2:0][19:0] follow_x,         // follower k in follow_x[k]
  input  logic [2:0][19:0] follow_y,
  input  logic [2:0][1:0]  follow_bank,
  input  logic [2:0]       follow_invert,

  // RESULTS
  output logic             lead_valid_out,
  output logic [19:0]      lead_magnitude,
  output logic [2:0]       follow_valid_out,
  output logic [2:0][19:0] follow_x_out,
  output logic [2:0][19:0] follow_y_out
);

  localparam int DIRECTIONS = 1 + MICRO_ROTATIONS;

  // CLOCK GATE
  // The lane clock also runs while any operand is in flight, so a falling enable never
  // strands a result in the pipeline.
  logic                             gated_clk;
  logic                             gate_enable;
  logic                             lead_busy;
  logic [2:0]                       follow_busy;

  assign gate_enable = enable | lead_busy | (|follow_busy);

  fpe_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // LEADER
  logic [DIRECTIONS-1:0]            steer_write;
  logic [DIRECTIONS-1:0][1:0]       steer_bank;
  logic [DIRECTIONS-1:0]            steer_direction;
  logic [OPW-1:0]                   lead_unused_y;

  fpe_cordic #(
    .LEADER(1'b1),
    .BANKS(BANKS)
  ) u_lead (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(lead_valid),
    .in_x(lead_x),
    .in_y(lead_y),
    .in_steer(lead_steer),
    .in_bank(lead_bank),
    .in_invert(1'b0),
    .steer_write(steer_write),
    .steer_bank(steer_bank),
    .steer_direction(steer_direction),
    .leader_write('0),
    .leader_bank('0),
    .leader_direction('0),
    .out_valid(lead_valid_out),
    .out_x(lead_magnitude),
    .out_y(lead_unused_y),
    .busy(lead_busy)
  );

  // FOLLOWERS
  for (genvar f = 0; f < 3; f++) begin : g_follow
    logic [DIRECTIONS-1:0]          unused_write;
    logic [DIRECTIONS-1:0][1:0]     unused_bank;
    logic [DIRECTIONS-1:0]          unused_direction;

    fpe_cordic #(
      .LEADER(1'b0),
      .BANKS(BANKS)
    ) u_follow (
      .clk(gated_clk),
      .rst_n(rst_n),
      .in_valid(follow_valid[f]),
      .in_x(follow_x[f]),
      .in_y(follow_y[f]),
      .in_steer(1'b0),
      .in_bank(follow_bank[f]),
      .in_invert(follow_invert[f]),
      .steer_write(unused_write),
      .steer_bank(unused_bank),
      .steer_direction(unused_direction),
      .leader_write(steer_write),
      .leader_bank(steer_bank),
      .leader_direction(steer_direction),
      .out_valid(follow_valid_out[f]),
      .out_x(follow_x_out[f]),
      .out_y(follow_y_out[f]),
      .busy(follow_busy[f])
    );
  end

  // CHECKS
  // Every operand leaves exactly LANE_LATENCY cycles after it entered. A reset flop counts
  // the edges since reset release, and the latency checks look back only once LANE_LATENCY
  // edges of known history exist. Before that the sampled past still holds the start state,
  // and no result may leave the lane.
  logic [3:0] history;                  // edges since reset release, up to LANE_LATENCY
  logic       known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (!known) begin
      history <= history + 1'b1;
    end
  end

  assign known = (history == 4'(LANE_LATENCY));

  lead_issued: assert property (
    @(posedge clk) disable iff (!rst_n)
    known && $past(lead_valid, LANE_LATENCY) |-> lead_valid_out
  );

  lead_returned: assert property (
    @(posedge clk) disable iff (!rst_n)
    lead_valid_out |-> known && $past(lead_valid, LANE_LATENCY)
  );

  for (genvar f = 0; f < 3; f++) begin : g_check
    follow_issued: assert property (
      @(posedge clk) disable iff (!rst_n)
      known && $past(follow_valid[f], LANE_LATENCY) |-> follow_valid_out[f]
    );

    follow_returned: assert property (
      @(posedge clk) disable iff (!rst_n)
      follow_valid_out[f] |-> known && $past(follow_valid[f], LANE_LATENCY)
    );
  end

  // The clock gate opens for the edge that follows an enabled cycle only.
  operand_enabled: assert property (
    @(posedge clk) disable iff (!rst_n)
    (lead_valid | (|follow_valid)) |-> enable
  );

  // With one context the context bit of a bank is not stored.
  if (BANKS == 2) begin : g_one_context
    lead_context: assert property (
      @(posedge clk) disable iff (!rst_n)
      lead_valid |-> !lead_bank[1]
    );

    for (genvar f = 0; f < 3; f++) begin : g_follow_context
      follow_context: assert property (
        @(posedge clk) disable iff (!rst_n)
        follow_valid[f] |-> !follow_bank[f][1]
      );
    end
  end

endmodule
