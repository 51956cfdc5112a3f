// First-path choice among the accepted Newton roots.
module fpe_select
  import fpe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           seed_valid,
  input  logic [3:0]     seed_index,
  input  logic [19:0]    seed_re,
  input  logic [19:0]    seed_im,
  input  logic           seed_ok,
  input  logic           done,
  input  logic [15:0]    window_lo,
  input  logic [15:0]    window_hi,
  output logic           sel_done,
  output logic           sel_found,
  output logic [15:0]    sel_distance,
  output logic [15:0]    sel_phase,
  output logic [15:0]    sel_quality,
  output logic [4:0]     sel_count
);

  localparam int W = CORDIC_W;
  localparam logic signed [20:0] GUARD = 21'sd32768;
  localparam logic signed [20:0] TURN = 21'sd1048576;
  localparam logic [19:0] HALF_TURN = 20'h80000;

  // Binary angle of atan(2^-i) in 2^-20 turn
  function automatic logic [19:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0:  return 20'd131072;
      5'd1:  return 20'd77376;
      5'd2:  return 20'd40884;
      5'd3:  return 20'd20753;
      5'd4:  return 20'd10417;
      5'd5:  return 20'd5213;
      5'd6:  return 20'd2607;
      5'd7:  return 20'd1304;
      5'd8:  return 20'd652;
      5'd9:  return 20'd326;
      5'd10: return 20'd163;
      5'd11: return 20'd81;
      5'd12: return 20'd41;
      5'd13: return 20'd20;
      5'd14: return 20'd10;
      5'd15: return 20'd5;
      5'd16: return 20'd3;
      default: return 20'd1;
    endcase
  endfunction

  // INPUT HOLD
  // Failed seeds are dropped here. A seed takes 35 cycles, and one more record can wait in
  // the rooting engine's output registers, which hold it until the next record. Records
  // come at least 56 cycles apart, so the waiting one always loads first. a_record_kept
  // checks it.
  logic        hold_valid;
  logic        engine_busy;
  logic        gain_phase;
  logic [4:0]  rotation;                 // micro-rotation, then gain bit less four
  logic        load;

  assign load = hold_valid && !engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (seed_valid && seed_ok) begin
      hold_valid <= 1'b1;
    end else if (load) begin
      hold_valid <= 1'b0;
    end
  end

  // VECTORING ROTATOR
  // One micro-rotation per cycle. The angle accumulator wraps modulo one turn. After the
  // last micro-rotation x moves to y, and the same x adder forms x * GAIN_INV by shift and
  // add, least significant bit first. The four low bits of the gain are zero and are
  // skipped, so x ends at the product >> 20 and the last bit shifted out is its bit 19.
  // The gain is padded to the 32 values of its 5-bit index, so that a read past bit 19 gives 0
  // and not x. Only the gain phase reads it, at indexes 4 to 19.
  localparam logic [31:0] GAIN = 32'(20'(GAIN_INV));

  logic signed [W-1:0] x;
  logic signed [W-1:0] y;
  logic [19:0]         angle;
  logic [3:0]          engine_index;
  logic                rounding_bit;
  logic signed [W-1:0] start_x;
  logic signed [W-1:0] start_y;
  logic signed [W-1:0] x_shifted;
  logic signed [W-1:0] y_shifted;
  logic signed [W-1:0] x_operand;
  logic                subtract;
  logic                gain_bit;
  logic signed [W-1:0] next_x;
  logic signed [W-1:0] next_y;
  logic [19:0]         next_angle;
  logic                last_rotation;
  logic                last_gain;

  assign start_x = W'($signed(seed_re));
  assign start_y = W'($signed(seed_im));
  assign x_shifted = x >>> rotation;
  assign y_shifted = y >>> rotation;
  assign gain_bit = GAIN[rotation + 5'd4];
  assign x_operand = gain_phase ? (gain_bit ? y : '0) : y_shifted;
  assign subtract = !gain_phase && y[W-1];
  assign next_x = subtract ? x - x_operand : x + x_operand;
  assign next_y = y[W-1] ? y + x_shifted : y - x_shifted;
  assign next_angle = y[W-1] ? angle - arctangent(rotation) : angle + arctangent(rotation);
  assign last_rotation = !gain_phase && (rotation == 5'(MICRO_ROTATIONS - 1));
  assign last_gain = gain_phase && (rotation == 5'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      gain_phase <= 1'b0;
      rotation <= '0;
    end else if (load) begin
      engine_busy <= 1'b1;
      gain_phase <= 1'b0;
      rotation <= '0;
    end else if (engine_busy) begin
      rotation <= last_rotation ? 5'd0 : rotation + 5'd1;
      if (last_rotation)
        gain_phase <= 1'b1;
      if (last_gain)
        engine_busy <= 1'b0;
    end
  end

  // The rotator's registers hold through clock gates: x through the gain as well, y and
  // the angle only while they rotate.
  logic x_clk;
  logic y_clk;
  logic index_clk;

  fpe_clock_gate u_x_gate (
    .clk(clk),
    .enable(load | engine_busy),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  fpe_clock_gate u_y_gate (
    .clk(clk),
    .enable(load | (engine_busy & !gain_phase)),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  fpe_clock_gate u_index_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge x_clk) begin
    if (load)
      x <= start_x[W-1] ? -start_x : start_x;
    else if (gain_phase)
      x <= next_x >>> 1;
    else if (last_rotation)
      x <= '0;
    else
      x <= next_x;
    rounding_bit <= next_x[0];
  end

  always_ff @(posedge y_clk) begin
    if (load) begin
      y <= start_x[W-1] ? -start_y : start_y;
      angle <= start_x[W-1] ? HALF_TURN : 20'd0;
    end else begin
      y <= last_rotation ? next_x : next_y;
      angle <= next_angle;
    end
  end

  always_ff @(posedge index_clk) begin
    engine_index <= seed_index;
  end

  // MAGNITUDE AND DELAY ANGLE
  // They are taken in the cycle after the last gain step, in which a held seed may load.
  logic                 finished;
  logic signed [W:0]    rounded;
  logic                 magnitude_valid;
  logic signed [19:0]   magnitude;
  logic signed [20:0]   wrapped;
  logic signed [20:0]   magnitude_delay;
  logic [19:0]          magnitude_angle;
  logic [3:0]           magnitude_index;

  assign rounded = (W + 1)'(x) + (W + 1)'(rounding_bit);
  assign wrapped = {1'b0, 20'(-angle)};

  always_ff @(posedge clk) begin
    if (rounded > (W + 1)'(524287))
      magnitude <= 20'sh7FFFF;
    else if (rounded < -(W + 1)'(524288))
      magnitude <= -20'sh80000;
    else
      magnitude <= rounded[19:0];
    magnitude_delay <= (wrapped >= TURN - GUARD) ? wrapped - TURN : wrapped;
    magnitude_angle <= angle;
    magnitude_index <= engine_index;
  end

  // QUALITY
  logic signed [20:0] quarter;
  logic               measure_valid;
  logic [15:0]        measure_quality;
  logic signed [20:0] measure_delay;
  logic [19:0]        measure_angle;
  logic [3:0]         measure_index;

  assign quarter = (21'(magnitude) + 21'sd8) >>> 4;

  always_ff @(posedge clk) begin
    measure_quality <= (quarter < 0) ? 16'd0 : (quarter > 21'sh0FFFF) ? 16'hFFFF : quarter[15:0];
    measure_delay <= magnitude_delay;
    measure_angle <= magnitude_angle;
    measure_index <= magnitude_index;
  end

  // EARLIEST PATH
  logic               in_window;
  logic               earlier;
  logic               best_valid;
  logic signed [20:0] best_delay;
  logic [19:0]        best_angle;
  logic [15:0]        best_quality;
  logic [3:0]         best_index;
  logic [4:0]         count;
  logic               done_pending;
  logic               drained;

  assign in_window = (measure_quality >= window_lo) && (measure_quality <= window_hi);
  assign earlier = !best_valid || (measure_delay < best_delay)
                || ((measure_delay == best_delay) && (measure_index < best_index));
  assign drained = done_pending && !hold_valid && !engine_busy && !finished && !magnitude_valid
                && !measure_valid;

  logic best_clk;

  fpe_clock_gate u_best_gate (
    .clk(clk),
    .enable(measure_valid & in_window & earlier),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_delay <= measure_delay;
    best_angle <= measure_angle;
    best_quality <= measure_quality;
    best_index <= measure_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      magnitude_valid <= 1'b0;
      measure_valid <= 1'b0;
      best_valid <= 1'b0;
      count <= '0;
      done_pending <= 1'b0;
    end else begin
      finished <= engine_busy && last_gain;
      magnitude_valid <= finished;
      measure_valid <= magnitude_valid;
      if (drained) begin
        best_valid <= 1'b0;
        count <= '0;
        done_pending <= 1'b0;
      end else begin
        if (measure_valid && in_window) begin
          best_valid <= best_valid || earlier;
          count <= count + 5'd1;
        end
        if (done)
          done_pending <= 1'b1;
      end
    end
  end

  // RESULT
  logic signed [20:0] phase_sum;
  logic signed [20:0] distance_sum;
  logic [16:0]        distance_scaled;

  assign phase_sum = 21'($signed(best_angle)) + 21'sd8;
  assign distance_sum = best_delay + 21'sd8;
  assign distance_scaled = 17'(distance_sum >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_done <= 1'b0;
      sel_found <= 1'b0;
      sel_count <= '0;
    end else begin
      sel_done <= drained;
      if (drained) begin
        sel_found <= best_valid;
        sel_count <= count;
      end
    end
  end

  logic result_clk;

  fpe_clock_gate u_result_gate (
    .clk(clk),
    .enable(drained),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!best_valid) begin
      sel_distance <= '0;
      sel_phase <= '0;
      sel_quality <= '0;
    end else begin
      sel_distance <= (best_delay <= 0) ? 16'd0 : distance_scaled[16] ? 16'hFFFF : distance_scaled[15:0];
      sel_phase <= 16'(phase_sum >>> 4);
      sel_quality <= best_quality;
    end
  end

  // CHECKS
  a_record_kept: assert property (@(posedge clk) disable iff (!rst_n) seed_valid |-> !hold_valid);

endmodule
