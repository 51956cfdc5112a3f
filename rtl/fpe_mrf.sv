// Matrix register file of the Jacobi solver: covariance triangle and eigenvectors in flops.
module fpe_mrf
  import fpe_pkg::*;
  import fpe_sched_table::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // LOAD
  input  logic                        load_valid,
  input  logic [5:0]                  load_index,
  input  logic [19:0]                 load_re,
  input  logic [19:0]                 load_im,

  // SWEEP CONTROL
  input  logic                        permute,       // applied PERMUTE_DELAY cycles later
  input  logic [PAIRS-1:0]            pair_write,    // applied PAIR_DELAY cycles later
  input  logic [PAIRS-1:0][19:0]      pair_p_diag,   // new a[2L]
  input  logic [PAIRS-1:0][19:0]      pair_q_diag,   // new a[2L+1]
  input  logic [OPS-1:0]              issue,         // read strobes, one cycle ahead of the read
  input  logic [OPS-1:0]              write_x,       // write-back strobes
  input  logic [OPS-1:0]              write_y,

  // LANE OPERANDS AND RESULTS
  output logic [PAIRS-1:0][19:0]      pair_re,       // a[2L][2L+1]
  output logic [PAIRS-1:0][19:0]      pair_im,
  output logic [LANES-1:0][2:0][19:0] follow_x,
  output logic [LANES-1:0][2:0][19:0] follow_y,
  input  logic [LANES-1:0][2:0][19:0] follow_x_out,
  input  logic [LANES-1:0][2:0][19:0] follow_y_out,

  // RESULTS
  output logic [8*20-1:0]             eig_diag,
  output logic [64*20-1:0]            eig_v_re,
  output logic [64*20-1:0]            eig_v_im
);

  localparam int SIZE = 8;
  localparam int ENTRIES = 36;
  localparam int GROUPS = 8;                    // strobe copies, PARTS / GROUPS parts each
  localparam int GROUP_PARTS = PARTS / GROUPS;
  localparam int INDEX_COPIES = 3;
  localparam int DATA_COPIES = 2;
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

  logic [PARTS-1:0][19:0] part;

  // LOAD PIPELINE
  logic [GROUPS-1:0]                 load_valid_q;
  logic [INDEX_COPIES-1:0][5:0]      load_index_q;
  logic [19:0]                       load_re_q;
  logic [19:0]                       load_im_q;
  logic [DATA_COPIES-1:0][19:0]      load_re_d;
  logic [DATA_COPIES-1:0][19:0]      load_im_d;
  logic [PARTS-1:0]                  load_strobe;

  // PERMUTE AND PAIR STROBES
  logic [GROUPS-1:0]                 permute_q;
  logic [PARTS-1:0]                  permute_strobe;
  logic [PAIRS-1:0][3:0]             pair_strobe;   // a[2L], a[2L+1], a[2L][2L+1] re and im

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= '0;
      permute_q <= '0;
      pair_strobe <= '0;
    end else begin
      load_valid_q <= {GROUPS{load_valid}};
      permute_q <= {GROUPS{permute}};
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_strobe[pair] <= {4{pair_write[pair]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    load_index_q <= {INDEX_COPIES{load_index}};
    load_re_q <= load_re;
    load_im_q <= load_im;
    load_re_d <= {DATA_COPIES{load_re_q}};
    load_im_d <= {DATA_COPIES{load_im_q}};
  end

  // Every part has its own load and permute strobe flop, because one flop per part
  // keeps each strobe at 21 loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_strobe <= '0;
      permute_strobe <= '0;
    end else begin
      for (int index = 0; index < PARTS; index++) begin
        permute_strobe[index] <= permute_q[index / GROUP_PARTS];
      end

      for (int s = 0; s < SIZE; s++) begin
        load_strobe[DIAG_BASE + s] <= load_valid_q[(DIAG_BASE + s) / GROUP_PARTS]
                                      & (load_index_q[entry_of(s, s) * INDEX_COPIES / ENTRIES] == 6'(entry_of(s, s)));
      end
      for (int s = 0; s < SIZE; s++) begin
        for (int t = s + 1; t < SIZE; t++) begin
          for (int imag = 0; imag < 2; imag++) begin
            load_strobe[UPPER_BASE + 2 * upper_position(s, t) + imag]
              <= load_valid_q[(UPPER_BASE + 2 * upper_position(s, t) + imag) / GROUP_PARTS]
                 & (load_index_q[entry_of(s, t) * INDEX_COPIES / ENTRIES] == 6'(entry_of(s, t)));
          end
        end
      end
      for (int index = V_BASE; index < PARTS; index++) begin
        load_strobe[index] <= load_valid_q[index / GROUP_PARTS];
      end
    end
  end

  // REGISTER PARTS
  for (genvar index = 0; index < PARTS; index++) begin : g_part
    logic [19:0]             value;
    logic [19:0]             load_value;
    logic [19:0]             permute_value;
    logic [19:0]             pair_value;
    logic                    pair_enable;
    logic [WRITERS-1:0]      writer_enable;
    logic [WRITERS-1:0][19:0] writer_value;
    logic                    enable;
    logic [19:0]             next;
    logic                    gated_clk;

    // Load and permutation sources
    if (index < UPPER_BASE) begin : g_diag
      localparam int S = index - DIAG_BASE;
      localparam int PAIR = S / 2;
      assign load_value = load_re_d[entry_of(S, S) * DATA_COPIES / ENTRIES];
      assign permute_value = part[DIAG_BASE + PERMUTATION[S]];
      assign pair_enable = pair_strobe[PAIR][S % 2];
      assign pair_value = (S % 2 == 0) ? pair_p_diag[PAIR] : pair_q_diag[PAIR];
    end else if (index < V_BASE) begin : g_upper
      localparam int POSITION = (index - UPPER_BASE) / 2;
      localparam int IMAG = (index - UPPER_BASE) % 2;
      localparam int S = upper_row(POSITION);
      localparam int T = POSITION - upper_position(S, S + 1) + S + 1;
      localparam int SOURCE_S = PERMUTATION[S];
      localparam int SOURCE_T = PERMUTATION[T];
      localparam int ENTRY = entry_of(S, T);
      if (IMAG == 0) begin : g_re
        assign load_value = load_re_d[ENTRY * DATA_COPIES / ENTRIES];
      end else begin : g_im
        assign load_value = load_im_d[ENTRY * DATA_COPIES / ENTRIES];
      end
      if (SOURCE_S < SOURCE_T) begin : g_direct
        assign permute_value = part[UPPER_BASE + 2 * upper_position(SOURCE_S, SOURCE_T) + IMAG];
      end else if (IMAG == 0) begin : g_mirror_re
        assign permute_value = part[UPPER_BASE + 2 * upper_position(SOURCE_T, SOURCE_S)];
      end else begin : g_mirror_im
        assign permute_value = -part[UPPER_BASE + 2 * upper_position(SOURCE_T, SOURCE_S) + 1];
      end
      if (T == S + 1 && S % 2 == 0) begin : g_pair
        assign pair_enable = pair_strobe[S / 2][2 + IMAG];
      end else begin : g_other
        assign pair_enable = 1'b0;
      end
      assign pair_value = '0;
    end else begin : g_vector
      localparam int ELEMENT = (index - V_BASE) / 2;
      localparam int IMAG = (index - V_BASE) % 2;
      localparam int ROW = ELEMENT / SIZE;
      localparam int COLUMN = ELEMENT % SIZE;
      assign load_value = (IMAG == 0 && ROW == COLUMN) ? 20'(ONE_Q18) : '0;
      assign permute_value = part[V_BASE + 2 * (ROW * SIZE + PERMUTATION[COLUMN]) + IMAG];
      assign pair_enable = 1'b0;
      assign pair_value = '0;
    end

    // Follower write-back sources
    for (genvar slot = 0; slot < WRITERS; slot++) begin : g_writer
      localparam int OP = PART_WRITER_OP[index * WRITERS + slot];
      if (OP < 0) begin : g_none
        assign writer_enable[slot] = 1'b0;
        assign writer_value[slot] = '0;
      end else if (PART_WRITER_Y[index * WRITERS + slot] == 0) begin : g_x
        assign writer_enable[slot] = write_x[OP];
        assign writer_value[slot] = write_x[OP] ? follow_x_out[OP_PAIR[OP] % LANES][op_port(OP)] : '0;
      end else begin : g_y
        assign writer_enable[slot] = write_y[OP];
        assign writer_value[slot] = write_y[OP] ? follow_y_out[OP_PAIR[OP] % LANES][op_port(OP)] : '0;
      end
    end

    // The strobes are one-hot by construction of the round table, so the sources are
    // merged by OR and the part's own clock gate replaces the hold multiplexer.
    always_comb begin
      next = (load_strobe[index] ? load_value : '0)
           | (permute_strobe[index] ? permute_value : '0)
           | (pair_enable ? pair_value : '0);
      for (int slot = 0; slot < WRITERS; slot++) begin
        next = next | writer_value[slot];
      end
    end

    assign enable = load_strobe[index] | permute_strobe[index] | pair_enable | (|writer_enable);

    fpe_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign part[index] = value;
  end

  // LANE OPERANDS
  // The read strobes are copied beside the x and y multiplexers they steer, and each
  // operand is registered at its multiplexer. The wire to the lane then has a cycle of
  // its own, and the schedule counts the extra cycle as READ_DELAY.
  logic [OPS-1:0] read_x;
  logic [OPS-1:0] read_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_x <= '0;
      read_y <= '0;
    end else begin
      read_x <= issue;
      read_y <= issue;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar port = 0; port < FOLLOWERS; port++) begin : g_port
      logic [PORT_SLOTS-1:0][19:0] x_terms;
      logic [PORT_SLOTS-1:0][19:0] y_terms;

      for (genvar slot = 0; slot < PORT_SLOTS; slot++) begin : g_slot
        localparam int OP = port_op((lane * FOLLOWERS + port) * PORT_SLOTS + slot);
        if (OP < 0) begin : g_none
          assign x_terms[slot] = '0;
          assign y_terms[slot] = '0;
        end else begin : g_read
          assign x_terms[slot] = read_x[OP] ? part[OP_X_PART[OP]] : '0;
          assign y_terms[slot] = read_y[OP] ? part[OP_Y_PART[OP]] : '0;
        end
      end

      logic [19:0] x_read;
      logic [19:0] y_read;

      always_comb begin
        x_read = '0;
        y_read = '0;
        for (int slot = 0; slot < PORT_SLOTS; slot++) begin
          x_read = x_read | x_terms[slot];
          y_read = y_read | y_terms[slot];
        end
      end

      always_ff @(posedge clk) begin
        follow_x[lane][port] <= x_read;
        follow_y[lane][port] <= y_read;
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

  for (genvar element = 0; element < SIZE * SIZE; element++) begin : g_vector_out
    assign eig_v_re[element*20 +: 20] = part[V_BASE + 2 * element];
    assign eig_v_im[element*20 +: 20] = part[V_BASE + 2 * element + 1];
  end

  // CHECKS
  // One operand register stands between the multiplexers and the lanes.
  table_read_delay: assert property (
    @(posedge clk)
    READ_DELAY == 1
  );

endmodule
