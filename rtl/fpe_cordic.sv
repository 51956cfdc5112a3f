// Pipelined CORDIC of a rotator lane, built as the vectoring leader or a rotating follower.
module fpe_cordic
  import fpe_pkg::*;
#(
  parameter bit LEADER = 1'b0,
  parameter int BANKS = 2 * CONTEXTS,
  localparam int DIRECTIONS = 1 + MICRO_ROTATIONS    // quadrant bit, then d_0 to d_17
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // OPERAND
  input  logic                          in_valid,
  input  logic [OPW-1:0]                in_x,
  input  logic [OPW-1:0]                in_y,
  input  logic                          in_steer,          // leader only
  input  logic [1:0]                    in_bank,
  input  logic                          in_invert,         // follower only

  // DIRECTION BITS FROM THE LEADER
  output logic [DIRECTIONS-1:0]         steer_write,
  output logic [DIRECTIONS-1:0][1:0]    steer_bank,
  output logic [DIRECTIONS-1:0]         steer_direction,

  // DIRECTION BITS INTO A FOLLOWER
  input  logic [DIRECTIONS-1:0]         leader_write,
  input  logic [DIRECTIONS-1:0][1:0]    leader_bank,
  input  logic [DIRECTIONS-1:0]         leader_direction,

  // RESULT
  output logic                          out_valid,
  output logic [OPW-1:0]                out_x,
  output logic [OPW-1:0]                out_y,
  output logic                          busy               // an operand is in flight
);

  localparam int W = CORDIC_W;
  localparam int GUARD = CORDIC_W - OPW;             // guard bits below the operand LSB
  localparam int SHIFT = 16 + GUARD;                 // gain product scale
  localparam int PAIR_STAGES = MICRO_ROTATIONS / 2;
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1;
  localparam int HIGH_W = W + 9;                     // x * 311
  localparam int LOW_W = W + 4;                      // 2^(SHIFT-1) - 11 * x
  localparam int SUM_W = HIGH_W + 7;                 // x * 39797 + 2^(SHIFT-1)

  // Rank 0 is the input register and rank 1 follows the quadrant step. Ranks 2 to 10
  // follow the micro-rotation pairs, rank 11 holds the gain partial sums and the output
  // register is rank 12.
  localparam int RANKS = PAIR_STAGES + 3;

  // Add/subtract mask from two direction copies
  function automatic logic [W-1:0] spread(input logic [1:0] direction);
    return {{(W - W / 2){direction[1]}}, {(W / 2){direction[0]}}};
  endfunction

  // CONTROL
  // Steer, bank and invert are needed up to the last micro-rotation pair only.
  localparam int STEERED = PAIR_STAGES + 1;

  logic [RANKS-1:0]                 valid;
  logic [STEERED-1:0]               steer;
  logic [STEERED-1:0][1:0]          bank;
  logic [STEERED-1:0]               invert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[RANKS-2:0], in_valid};
      out_valid <= valid[RANKS-1];
    end
  end

  assign busy = (|valid) | out_valid;

  always_ff @(posedge clk) begin
    bank <= {bank[STEERED-2:0], in_bank};
  end

  if (LEADER) begin : g_steer
    always_ff @(posedge clk) begin
      steer <= {steer[STEERED-2:0], in_steer};
    end

    assign invert = '0;
  end else begin : g_invert
    always_ff @(posedge clk) begin
      invert <= {invert[STEERED-2:0], in_invert};
    end

    assign steer = '0;
  end

  // Direction bit write strobes
  logic [DIRECTIONS-1:0]            write_rank;
  logic [DIRECTIONS-1:0][1:0]       bank_rank;

  always_comb begin
    write_rank[0] = valid[0] & steer[0];
    bank_rank[0] = bank[0];
    for (int i = 0; i < MICRO_ROTATIONS; i++) begin
      write_rank[1 + i] = valid[1 + i / 2] & steer[1 + i / 2];
      bank_rank[1 + i] = bank[1 + i / 2];
    end
  end

  // HELD DIRECTION BITS
  // Followers keep one copy of every bank for the x adders and one for the y adders, so
  // each held bit steers a single 22-bit add/subtract. A follower reads a stage's bits in
  // the cycle after the leader wrote them there, so an operand issued together with a
  // steer still rotates by the previous bits of that bank.
  logic [DIRECTIONS-1:0]            held_x [BANKS];
  logic [DIRECTIONS-1:0]            held_y [BANKS];

  if (!LEADER) begin : g_held
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        for (int j = 0; j < DIRECTIONS; j++) begin
          if (leader_write[j] && leader_bank[j][BANK_BITS-1:0] == BANK_BITS'(b)) begin
            held_x[b][j] <= leader_direction[j];
            held_y[b][j] <= leader_direction[j];
          end
        end
      end
    end
  end else begin : g_no_held
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign held_x[b] = '0;
      assign held_y[b] = '0;
    end
  end

  // INPUT REGISTER
  logic signed [W-1:0]              x_rank [RANKS-1];
  logic signed [W-1:0]              y_rank [RANKS-1];
  logic [STEERED-1:0][1:0]          sign_x;            // leader: y sign for the x adder halves
  logic [STEERED-1:0][1:0]          sign_y;            // for the y adder halves
  logic [STEERED-1:0]               sign_held;         // for the followers' held bits

  always_ff @(posedge clk) begin
    x_rank[0] <= {in_x, GUARD'(0)};
    y_rank[0] <= {in_y, GUARD'(0)};
  end

  // The leader registers every direction bit in five copies, one for each half of the x
  // and y adders and one for the followers, to keep each copy near 11 loads.
  if (LEADER) begin : g_sign_input
    always_ff @(posedge clk) begin
      sign_x[0] <= {2{in_x[OPW-1]}};
      sign_y[0] <= {2{in_x[OPW-1]}};
      sign_held[0] <= in_x[OPW-1];
    end
  end else begin : g_no_sign
    assign sign_x = '0;
    assign sign_y = '0;
    assign sign_held = '0;
  end

  // QUADRANT STEP
  logic [1:0]                       turn_x;
  logic [1:0]                       turn_y;
  logic signed [W-1:0]              x_turned;
  logic signed [W-1:0]              y_turned;

  if (LEADER) begin : g_leader_quadrant
    assign turn_x = sign_x[0];
    assign turn_y = sign_y[0];
  end else begin : g_follower_quadrant
    assign turn_x = {2{held_x[bank[0][BANK_BITS-1:0]][0]}};
    assign turn_y = {2{held_y[bank[0][BANK_BITS-1:0]][0]}};
  end

  assign x_turned = (x_rank[0] ^ spread(turn_x)) + W'(turn_x[0]);
  assign y_turned = (y_rank[0] ^ spread(turn_y)) + W'(turn_y[0]);

  always_ff @(posedge clk) begin
    x_rank[1] <= x_turned;
    y_rank[1] <= y_turned;
  end

  if (LEADER) begin : g_sign_quadrant
    always_ff @(posedge clk) begin
      sign_x[1] <= {2{y_turned[W-1]}};
      sign_y[1] <= {2{y_turned[W-1]}};
      sign_held[1] <= y_turned[W-1];
    end
  end

  assign steer_write[0] = write_rank[0];
  assign steer_bank[0] = bank_rank[0];
  assign steer_direction[0] = sign_held[0];

  // MICRO-ROTATION PAIRS
  for (genvar p = 0; p < PAIR_STAGES; p++) begin : g_pair
    localparam int I = 2 * p;                        // first micro-rotation of the stage
    localparam int R = p + 1;                        // rank feeding the stage
    localparam bit FINAL = (p == PAIR_STAGES - 1);

    logic [1:0]                     first_x;
    logic [1:0]                     first_y;
    logic [1:0]                     second_x;
    logic [1:0]                     second_y;
    logic signed [W-1:0]            x_mid;
    logic signed [W-1:0]            y_mid;
    logic signed [W-1:0]            x_next;
    logic signed [W-1:0]            y_next;

    if (LEADER) begin : g_vector
      assign first_x = sign_x[R];
      assign first_y = sign_y[R];
      assign second_x = {2{y_mid[W-1]}};
      assign second_y = {2{y_mid[W-1]}};
    end else begin : g_rotate
      assign first_x = {2{held_x[bank[R][BANK_BITS-1:0]][1 + I] ^ invert[R]}};
      assign first_y = {2{held_y[bank[R][BANK_BITS-1:0]][1 + I] ^ invert[R]}};
      assign second_x = {2{held_x[bank[R][BANK_BITS-1:0]][2 + I] ^ invert[R]}};
      assign second_y = {2{held_y[bank[R][BANK_BITS-1:0]][2 + I] ^ invert[R]}};
    end

    // Direction 1 turns by +atan(2^-i): x - (y >>> i), y + (x >>> i).
    logic [1:0]                     first_y_down;
    logic [1:0]                     second_y_down;

    // The shifts sit apart from the sums, which are unsigned and would make them logical.
    logic signed [W-1:0]            y_first_shift;
    logic signed [W-1:0]            x_first_shift;
    logic signed [W-1:0]            y_second_shift;
    logic signed [W-1:0]            x_second_shift;

    assign first_y_down = ~first_y;
    assign second_y_down = ~second_y;
    assign y_first_shift = y_rank[R] >>> I;
    assign x_first_shift = x_rank[R] >>> I;
    assign x_mid = x_rank[R] + (y_first_shift ^ spread(first_x)) + W'(first_x[0]);
    assign y_mid = y_rank[R] + (x_first_shift ^ spread(first_y_down)) + W'(first_y_down[0]);
    assign y_second_shift = y_mid >>> (I + 1);
    assign x_second_shift = x_mid >>> (I + 1);
    assign x_next = x_mid + (y_second_shift ^ spread(second_x)) + W'(second_x[0]);
    assign y_next = y_mid + (x_second_shift ^ spread(second_y_down)) + W'(second_y_down[0]);

    always_ff @(posedge clk) begin
      x_rank[R + 1] <= x_next;
    end

    // The leader's last y only gives the sign for d_17.
    if (!(LEADER && FINAL)) begin : g_keep_y
      always_ff @(posedge clk) begin
        y_rank[R + 1] <= y_next;
      end
    end else begin : g_drop_y
      assign y_rank[R + 1] = '0;
    end

    if (LEADER && !FINAL) begin : g_sign
      always_ff @(posedge clk) begin
        sign_x[R + 1] <= {2{y_next[W-1]}};
        sign_y[R + 1] <= {2{y_next[W-1]}};
        sign_held[R + 1] <= y_next[W-1];
      end
    end

    assign steer_write[1 + I] = write_rank[1 + I];
    assign steer_bank[1 + I] = bank_rank[1 + I];
    assign steer_direction[1 + I] = sign_held[R];
    assign steer_write[2 + I] = write_rank[2 + I];
    assign steer_bank[2 + I] = bank_rank[2 + I];
    assign steer_direction[2 + I] = LEADER ? y_mid[W-1] : 1'b0;
  end

  // GAIN COMPENSATION
  // x * 636752 / 2^22 is taken as (x * 39797 + 2^17) >>> 18, with 39797 written as
  // 2^7 * (2^8 + 2^6 - 2^3 - 1) + (2^15 - 11) and the two parts registered apart. The
  // datapath carries the operand times 4, so the result comes back on the operand's scale.
  localparam int LAST = RANKS - 2;
  localparam logic signed [W-1:0] OUT_MAX = W'(524287);
  localparam logic signed [W-1:0] OUT_MIN = -W'(524288);
  localparam int PARTS = LEADER ? 1 : 2;

  if (16 * (128 * 311 - 11) != GAIN_INV) begin : g_gain_check
    $error("the gain decomposition does not give fpe_pkg::GAIN_INV");
  end

  logic signed [W-1:0]              gain_in [2];
  logic signed [HIGH_W-1:0]         part_high [2];
  logic signed [LOW_W-1:0]          part_low [2];
  logic signed [SUM_W-1:0]          product [2];
  logic signed [W-1:0]              scaled [2];
  logic [OPW-1:0]                   compensated [2];

  assign gain_in[0] = x_rank[LAST];
  assign gain_in[1] = y_rank[LAST];

  for (genvar c = 0; c < PARTS; c++) begin : g_gain
    logic signed [HIGH_W-1:0]       wide;
    logic signed [LOW_W-1:0]        narrow;
    logic signed [HIGH_W-1:0]       high;
    logic signed [LOW_W-1:0]        low;

    assign wide = HIGH_W'(gain_in[c]);
    assign narrow = LOW_W'(gain_in[c]);
    assign high = (wide <<< 8) + (wide <<< 6) - (wide <<< 3) - wide;
    assign low = LOW_W'(1 << (SHIFT - 1)) - (narrow <<< 3) - (narrow <<< 1) - narrow;

    always_ff @(posedge clk) begin
      part_high[c] <= high;
      part_low[c] <= low;
    end

    assign product[c] = (SUM_W'(part_high[c]) <<< 7) + SUM_W'(part_low[c]);
    assign scaled[c] = W'($signed(product[c][SUM_W-1:SHIFT]));

    // Saturate to 20 bits
    always_comb begin
      if (scaled[c] > OUT_MAX) begin
        compensated[c] = 20'h7FFFF;
      end else if (scaled[c] < OUT_MIN) begin
        compensated[c] = 20'h80000;
      end else begin
        compensated[c] = scaled[c][OPW-1:0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_x <= compensated[0];
  end

  if (LEADER) begin : g_no_y
    assign part_high[1] = '0;
    assign part_low[1] = '0;
    assign product[1] = '0;
    assign scaled[1] = '0;
    assign compensated[1] = '0;
    assign out_y = '0;
  end else begin : g_out_y
    always_ff @(posedge clk) begin
      out_y <= compensated[1];
    end
  end

endmodule
