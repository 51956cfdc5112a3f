// Matrix register file of the Jacobi solver: covariance triangle and eigenvectors in flops.
module fpe_mrf
  import fpe_pkg::*;
  import fpe_sched_table::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // LOAD
  input  logic                                    load_valid,
  input  logic [5:0]                              load_index,
  input  logic [19:0]                             load_re,
  input  logic [19:0]                             load_im,

  // SWEEP CONTROL
  input  logic                                    permute,         // applied PERMUTE_DELAY cycles later
  input  logic                                    clear_vectors,   // identity written two cycles later
  input  logic [LANES-1:0][19:0]                  diag_bus,
  input  logic [READ_COPIES-1:0][PERMUTE_CYCLE:0] read_token,
  input  logic [WRITE_COPIES-1:0][PERMUTE_CYCLE:0] write_token,

  // LANE OPERANDS AND RESULTS
  output logic [PAIRS-1:0][19:0]                  pair_re,         // a[2L][2L+1]
  output logic [PAIRS-1:0][19:0]                  pair_im,
  output logic [LANES-1:0][2:0][19:0]             follow_x,
  output logic [LANES-1:0][2:0][19:0]             follow_y,
  input  logic [LANES-1:0][2:0][19:0]             follow_x_out,
  input  logic [LANES-1:0][2:0][19:0]             follow_y_out,

  // RESULTS
  output logic [8*20-1:0]                         eig_diag,
  input  logic                                    v_read,
  input  logic [5:0]                              v_index,         // r*8+s
  output logic [39:0]                             v_word           // {V[r][s].re, V[r][s].im}, two cycles later
);

  localparam int SIZE = 8;
  localparam int ENTRIES = 36;
  localparam int BUSES = LANES * FOLLOWERS * 2;
  localparam int GROUPS = 8;                    // permute strobe copies, PARTS / GROUPS parts each
  localparam int GROUP_PARTS = PARTS / GROUPS;
  localparam int INDEX_COPIES = 3;
  localparam int PERMUTATION [SIZE] = '{0, 2, 4, 1, 6, 3, 7, 5};

  // Position of (s, t), s < t, in row-major order of the strict upper triangle.
  function automatic int upper_position(input int s, input int t);
    return s * (2 * SIZE - s - 1) / 2 + (t - s - 1);
  endfunction

  // Row s of the upper-triangle position.
  function automatic int upper_row(input int position);
    int row;
    row = 0;
    while (upper_position(row + 1, row + 2) <= position && row < SIZE - 2) begin
      row++;
    end
    return row;
  endfunction

  // Load index of (i, j), i <= j.
  function automatic int entry_of(input int i, input int j);
    return i * (2 * SIZE - i + 1) / 2 + (j - i);
  endfunction

  // Load index of an upper part, or -1 for a diagonal or eigenvector part.
  function automatic int part_entry(input int index);
    int position;
    int s;
    if (index < UPPER_BASE || index >= V_BASE) begin
      return -1;
    end
    position = (index - UPPER_BASE) / 2;
    s = upper_row(position);
    return entry_of(s, position - upper_position(s, s + 1) + s + 1);
  endfunction

  // Bus of the real part of V[r][s], whose imaginary part is on the other role of its port.
  function automatic int vector_bus(input int element);
    return part_bus((V_BASE + 2 * element) * 2) / BUS_SLOTS;
  endfunction

  logic [PARTS-1:0][19:0] part;

  // LOAD PIPELINE
  // The load data is zero outside the cycle in which it is written, so it joins each
  // part's sources by OR.
  logic [4:0]                        load_valid_q;  // strobes, strobes, buses, real, imaginary
  logic [INDEX_COPIES-1:0][5:0]      load_index_q;
  logic [19:0]                       load_re_q;
  logic [19:0]                       load_im_q;
  logic [19:0]                       load_re_d;
  logic [19:0]                       load_im_d;
  logic [ENTRIES-1:0]                load_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= '0;
      load_strobe <= '0;
    end else begin
      load_valid_q <= {5{load_valid}};
      for (int entry = 0; entry < ENTRIES; entry++) begin
        load_strobe[entry] <= load_valid_q[entry * 2 / ENTRIES]
                              & (load_index_q[entry * INDEX_COPIES / ENTRIES] == 6'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    load_index_q <= {INDEX_COPIES{load_index}};
    load_re_q <= load_re;
    load_im_q <= load_im;
    load_re_d <= {20{load_valid_q[3]}} & load_re_q;
    load_im_d <= {20{load_valid_q[4]}} & load_im_q;
  end

  // PERMUTE AND IDENTITY STROBES
  // Every part has its own permute strobe flop, which drives its 20 source gates and its
  // clock gate. The identity strobe has one copy per row of V.
  logic [GROUPS-1:0]                 permute_q;
  logic [PARTS-1:0]                  permute_strobe;
  logic [SIZE-1:0]                   identity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permute_q <= '0;
      permute_strobe <= '0;
      identity <= '0;
    end else begin
      permute_q <= {GROUPS{permute}};
      for (int index = 0; index < PARTS; index++) begin
        permute_strobe[index] <= permute_q[index / GROUP_PARTS];
      end
      identity <= {SIZE{clear_vectors}};
    end
  end

  // WRITE BUSES
  // Bus (lane * FOLLOWERS + port) * 2 + role carries the lane's x (role 0) or y output to its
  // parts, or the load data. It is held at zero in the permutation and identity cycles.
  logic [BUSES-1:0]                  bus_lane;
  logic [BUSES-1:0]                  bus_load_re;
  logic [BUSES-1:0]                  bus_load_im;
  logic [BUSES-1:0]                  load_re_here;
  logic [BUSES-1:0]                  load_im_here;
  logic [BUSES-1:0][19:0]            bus;

  // A part that both lanes write loads on its first bus.
  for (genvar number = 0; number < BUSES; number++) begin : g_load_bus
    logic [BUS_SLOTS-1:0] re_hit;
    logic [BUS_SLOTS-1:0] im_hit;

    for (genvar slot = 0; slot < BUS_SLOTS; slot++) begin : g_slot
      localparam int POSITION = number * BUS_SLOTS + slot;
      localparam int INDEX = bus_part(POSITION);
      localparam int ENTRY = (INDEX >= 0) ? part_entry(INDEX) : -1;
      if (ENTRY >= 0 && part_bus(INDEX * 2) == POSITION) begin : g_load
        logic hit;
        assign hit = load_index_q[ENTRY * INDEX_COPIES / ENTRIES] == 6'(ENTRY);
        assign re_hit[slot] = ((INDEX - UPPER_BASE) % 2 == 0) & hit;
        assign im_hit[slot] = ((INDEX - UPPER_BASE) % 2 == 1) & hit;
      end else begin : g_none
        assign re_hit[slot] = 1'b0;
        assign im_hit[slot] = 1'b0;
      end
    end

    assign load_re_here[number] = |re_hit;
    assign load_im_here[number] = |im_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_lane <= '0;
      bus_load_re <= '0;
      bus_load_im <= '0;
    end else begin
      bus_lane <= {BUSES{~(load_valid_q[2] | clear_vectors | permute_q[0])}};
      bus_load_re <= {BUSES{load_valid_q[2]}} & load_re_here;
      bus_load_im <= {BUSES{load_valid_q[2]}} & load_im_here;
    end
  end

  for (genvar number = 0; number < BUSES; number++) begin : g_bus
    localparam int LANE = number / (2 * FOLLOWERS);
    localparam int PORT = (number / 2) % FOLLOWERS;
    logic [19:0] lane_value;

    if (number % 2 == 0) begin : g_x
      assign lane_value = follow_x_out[LANE][PORT];
    end else begin : g_y
      assign lane_value = follow_y_out[LANE][PORT];
    end

    assign bus[number] = ({20{bus_lane[number]}} & lane_value)
                       | ({20{bus_load_re[number]}} & load_re_d)
                       | ({20{bus_load_im[number]}} & load_im_d);
  end

  // REGISTER PARTS
  for (genvar index = 0; index < PARTS; index++) begin : g_part
    localparam int FIRST = part_bus(index * 2);
    localparam int SECOND = part_bus(index * 2 + 1);
    logic [19:0] value;
    logic [19:0] permute_value;
    logic [19:0] source;
    logic        write;
    logic        enable;
    logic        gated_clk;

    // Write strobes: the token taps of the cycles in which a lane output reaches the part
    always_comb begin
      write = 1'b0;
      for (int k = 0; k < 2; k++) begin
        automatic int position = part_bus(index * 2 + k);
        if (position >= 0) begin
          for (int tap = 0; tap < BUS_TAPS; tap++) begin
            automatic int op = bus_op(position * BUS_TAPS + tap);
            if (op >= 0) begin
              write |= write_token[(position / BUS_SLOTS / (2 * FOLLOWERS)) % WRITE_COPIES][op_write_cycle(op)];
            end
          end
        end
      end
    end

    // Permuted source and the part's own source
    if (index < UPPER_BASE) begin : g_diag
      localparam int S = index - DIAG_BASE;
      localparam int PAIR = S / 2;
      localparam int LANE = PAIR % LANES;
      localparam int WRITE_CYCLE = adder_cycle(PAIR * 6 + 4 + S % 2) + DIAG_DELAY;
      assign permute_value = part[DIAG_BASE + PERMUTATION[S]];
      assign source = diag_bus[LANE] | load_re_d;
      assign enable = permute_strobe[index] | load_strobe[entry_of(S, S)]
                    | write_token[LANE % WRITE_COPIES][WRITE_CYCLE];
    end else if (index < V_BASE) begin : g_upper
      localparam int POSITION = (index - UPPER_BASE) / 2;
      localparam int IMAG = (index - UPPER_BASE) % 2;
      localparam int S = upper_row(POSITION);
      localparam int T = POSITION - upper_position(S, S + 1) + S + 1;
      localparam int SOURCE_S = PERMUTATION[S];
      localparam int SOURCE_T = PERMUTATION[T];
      if (SOURCE_S < SOURCE_T) begin : g_direct
        assign permute_value = part[UPPER_BASE + 2 * upper_position(SOURCE_S, SOURCE_T) + IMAG];
      end else if (IMAG == 0) begin : g_mirror_re
        assign permute_value = part[UPPER_BASE + 2 * upper_position(SOURCE_T, SOURCE_S)];
      end else begin : g_mirror_im
        assign permute_value = -part[UPPER_BASE + 2 * upper_position(SOURCE_T, SOURCE_S) + 1];
      end

      if (T == S + 1 && S % 2 == 0) begin : g_pair
        // Zeroed with the pair's new a[2L], as no lane writes it
        localparam int PAIR = S / 2;
        localparam int CLEAR_CYCLE = adder_cycle(PAIR * 6 + 4) + DIAG_DELAY;
        assign source = (IMAG == 0) ? load_re_d : load_im_d;
        assign enable = permute_strobe[index] | load_strobe[entry_of(S, T)]
                      | write_token[(PAIR % LANES) % WRITE_COPIES][CLEAR_CYCLE];
      end else if (SECOND >= 0) begin : g_two
        // Written by both lanes: the bus choice is registered a cycle ahead from the token,
        // once for each bus to keep each flop at 20 loads.
        logic first;
        logic second;
        logic second_next;

        always_comb begin
          second_next = 1'b0;
          for (int tap = 0; tap < BUS_TAPS; tap++) begin
            automatic int op = bus_op(SECOND * BUS_TAPS + tap);
            if (op >= 0) begin
              second_next |= write_token[(SECOND / BUS_SLOTS / (2 * FOLLOWERS)) % WRITE_COPIES][op_write_cycle(op) - 1];
            end
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            first <= 1'b0;
            second <= 1'b0;
          end else begin
            first <= ~second_next;
            second <= second_next;
          end
        end

        assign source = ({20{first}} & bus[FIRST / BUS_SLOTS]) | ({20{second}} & bus[SECOND / BUS_SLOTS]);
        assign enable = permute_strobe[index] | load_strobe[entry_of(S, T)] | write;

        // The lanes take turns on the part, and the registered choice meets each write.
        logic first_write;
        logic second_write;

        always_comb begin
          first_write = 1'b0;
          second_write = 1'b0;
          for (int tap = 0; tap < BUS_TAPS; tap++) begin
            if (bus_op(FIRST * BUS_TAPS + tap) >= 0) begin
              first_write |= write_token[(FIRST / BUS_SLOTS / (2 * FOLLOWERS)) % WRITE_COPIES]
                                        [op_write_cycle(bus_op(FIRST * BUS_TAPS + tap))];
            end
            if (bus_op(SECOND * BUS_TAPS + tap) >= 0) begin
              second_write |= write_token[(SECOND / BUS_SLOTS / (2 * FOLLOWERS)) % WRITE_COPIES]
                                         [op_write_cycle(bus_op(SECOND * BUS_TAPS + tap))];
            end
          end
        end

        lanes_take_turns: assert property (
          @(posedge clk) disable iff (!rst_n)
          !(first_write && second_write) && second == second_write
        );
      end else begin : g_one
        assign source = bus[FIRST / BUS_SLOTS];
        assign enable = permute_strobe[index] | load_strobe[entry_of(S, T)] | write;
      end
    end else begin : g_vector
      localparam int ELEMENT = (index - V_BASE) / 2;
      localparam int IMAG = (index - V_BASE) % 2;
      localparam int ROW = ELEMENT / SIZE;
      localparam int COLUMN = ELEMENT % SIZE;
      assign permute_value = part[V_BASE + 2 * (ROW * SIZE + PERMUTATION[COLUMN]) + IMAG];
      if (IMAG == 0 && ROW == COLUMN) begin : g_one
        // The bus is zero in the identity cycle, so only the bit of 1.0 is added.
        assign source = bus[FIRST / BUS_SLOTS] | (20'(ONE_Q18) & {20{identity[ROW]}});
      end else begin : g_zero
        assign source = bus[FIRST / BUS_SLOTS];
      end
      assign enable = permute_strobe[index] | identity[ROW] | write;
    end

    fpe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // Every other source is zero in the permutation cycle, so the part's clock gate and
    // one AND-OR stage replace the multiplexer.
    always_ff @(posedge gated_clk) begin
      value <= ({20{permute_strobe[index]}} & permute_value) | source;
    end

    assign part[index] = value;
  end

  // LANE OPERANDS
  // One strobe per part and bus, registered from the token beside the multiplexer it
  // steers, selects the part. The operand is registered at the multiplexer, so the wire to
  // the lane has a cycle of its own. A read of the port below sets the strobes of V[r][s].
  logic [BUSES-1:0][19:0] operand;

  for (genvar number = 0; number < BUSES; number++) begin : g_read
    localparam int COPY = (number / (2 * FOLLOWERS)) % READ_COPIES;
    logic [BUS_SLOTS-1:0] strobe;
    logic [19:0]          selected;

    for (genvar slot = 0; slot < BUS_SLOTS; slot++) begin : g_slot
      localparam int POSITION = number * BUS_SLOTS + slot;
      localparam int INDEX = bus_part(POSITION);
      if (INDEX < 0) begin : g_none
        assign strobe[slot] = 1'b0;
      end else begin : g_strobe
        logic next;

        always_comb begin
          next = 1'b0;
          for (int tap = 0; tap < BUS_TAPS; tap++) begin
            automatic int op = bus_op(POSITION * BUS_TAPS + tap);
            if (op >= 0) begin
              next |= read_token[COPY][op_cycle(op) - READ_DELAY - 1];
            end
          end
          if (INDEX >= V_BASE) begin
            next |= v_read && v_index == 6'((INDEX - V_BASE) / 2);
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            strobe[slot] <= 1'b0;
          end else begin
            strobe[slot] <= next;
          end
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < BUS_SLOTS; slot++) begin
        if (bus_part(number * BUS_SLOTS + slot) >= 0) begin
          selected |= {20{strobe[slot]}} & part[bus_part(number * BUS_SLOTS + slot)];
        end
      end
    end

    always_ff @(posedge clk) begin
      operand[number] <= selected;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar port = 0; port < FOLLOWERS; port++) begin : g_port
      assign follow_x[lane][port] = operand[(lane * FOLLOWERS + port) * 2];
      assign follow_y[lane][port] = operand[(lane * FOLLOWERS + port) * 2 + 1];
    end
  end

  // EIGENVECTOR READ PORT
  // The port and role of the requested element follow the request by two registers, to
  // meet its operands at the output of the read multiplexers.
  localparam int BUS_BITS = $clog2(BUSES);
  logic [BUS_BITS-1:0]           v_bus_next;
  logic [1:0][BUS_BITS-1:0]      v_bus;

  always_comb begin
    v_bus_next = '0;
    for (int element = 0; element < SIZE * SIZE; element++) begin
      if (v_index == 6'(element)) begin
        v_bus_next = BUS_BITS'(vector_bus(element));
      end
    end
  end

  always_ff @(posedge clk) begin
    v_bus[0] <= v_bus_next;
    v_bus[1] <= v_bus[0];
  end

  always_comb begin
    v_word = '0;
    for (int number = 0; number < BUSES; number += 2) begin
      if (v_bus[1] == BUS_BITS'(number)) begin
        v_word = {operand[number], operand[number + 1]};
      end
      if (v_bus[1] == BUS_BITS'(number + 1)) begin
        v_word = {operand[number + 1], operand[number]};
      end
    end
  end

  // LEADER OPERANDS AND RESULTS
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_out
    assign pair_re[pair] = part[UPPER_BASE + 2 * upper_position(2 * pair, 2 * pair + 1)];
    assign pair_im[pair] = part[UPPER_BASE + 2 * upper_position(2 * pair, 2 * pair + 1) + 1];
  end

  for (genvar s = 0; s < SIZE; s++) begin : g_diag_out
    assign eig_diag[s*20 +: 20] = part[DIAG_BASE + s];
  end

  // CHECKS
  // One operand register stands between the multiplexers and the lanes.
  table_read_delay: assert property (
    @(posedge clk)
    READ_DELAY == 1 && LOAD_DELAY == 2 && PERMUTE_DELAY == 2
  );

  // The port is read only while no round runs, so its strobes never meet a lane's.
  read_port_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    v_read |-> (read_token == '0 && write_token == '0)
  );

  // A load lands outside a solve and never with the identity.
  load_outside_solve: assert property (
    @(posedge clk) disable iff (!rst_n)
    (load_strobe != '0) |-> (write_token == '0 && identity == '0 && permute_strobe == '0)
  );

  for (genvar index = UPPER_BASE; index < PARTS; index++) begin : g_check
    // A part takes one source at a time.
    one_source: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(permute_strobe[index] && g_part[index].write)
    );
  end

endmodule
