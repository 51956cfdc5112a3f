// Covariance builder: lag sums of the calibrated products, normalisation and matrix load.
module fpe_cov (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CONTROL
  input  logic              start,            // pulse
  input  logic              slot,
  output logic              cov_done,         // pulse
  output logic              cov_zero,         // trace is zero, valid with cov_done

  // PRODUCT SRAM READS
  output logic [3:0]        rd_req,
  output logic [3:0][7:0]   rd_addr,
  input  logic [3:0]        rd_grant,
  input  logic [3:0][31:0]  rd_data,          // two cycles after a granted request

  // MATRIX LOAD
  output logic              load_valid,
  output logic [5:0]        load_index,
  output logic [19:0]       load_re,
  output logic [19:0]       load_im
);

  localparam int COLUMNS = 9;
  localparam int HISTORY = 8;
  localparam int LAST_CHANNEL = 71;
  localparam int LAST_ENTRY = 35;

  localparam int COMPLEX_COLUMNS = 7;

  // Phase p of a group serves nine accumulators. Columns 0 to 6 take lag p + 1 from the low
  // multiplier, or the lag that the high multiplier forms in that phase (7, 6 and 5 in
  // phases 1 to 3). Columns 7 and 8 hold the diagonal entries (p, p) and (7 - p, 7 - p) and
  // take the lag 0 product, which the high multiplier forms in phase 0. Columns 2q and
  // 2q + 1 hold forward-backward partners, and column 6 an entry that is its own partner.
  // An entry (i, j) takes the product of group m (the newest channel) while j <= m <= j + 64.
  localparam logic [8:0] HIGH_COLUMNS [4] = '{
    9'b000000000,
    9'b001000000,
    9'b000110000,
    9'b001110000
  };
  localparam logic [2:0] WINDOW_START [4][COLUMNS] = '{
    '{3'd1, 3'd7, 3'd2, 3'd6, 3'd3, 3'd5, 3'd4, 3'd0, 3'd7},
    '{3'd2, 3'd7, 3'd3, 3'd6, 3'd4, 3'd5, 3'd7, 3'd1, 3'd6},
    '{3'd3, 3'd7, 3'd4, 3'd6, 3'd6, 3'd7, 3'd5, 3'd2, 3'd5},
    '{3'd4, 3'd7, 3'd5, 3'd6, 3'd5, 3'd7, 3'd6, 3'd3, 3'd4}
  };

  typedef enum logic [2:0] {
    IDLE,
    ACCUMULATE,
    TRACE,
    SCALE,
    LOAD,
    FINISH
  } state_t;

  state_t      state;
  logic        slot_q;
  logic        run_start;

  // READS
  logic [1:0]  read_path;
  logic [6:0]  read_channel;
  logic        read_left;
  logic [3:0]  request;
  logic        granted;
  logic [1:0]  reserved;                       // granted words not yet taken by a group
  logic [1:0]  reserved_next;
  logic        request_next;
  logic        granted_d1;
  logic        granted_d2;
  logic [1:0]  path_d1;
  logic [1:0]  path_d2;

  // PREFETCH
  logic [31:0] fifo_word [2];
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_push_slot;

  // GROUP ISSUE
  logic        active;
  logic [1:0]  phase;
  logic        group_start;
  logic [6:0]  group_channel;
  logic [6:0]  next_channel;
  logic [1:0]  next_path;
  logic        groups_left;
  logic        history_clk;
  logic [31:0] history [HISTORY];
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [7:0]  window;

  // MULTIPLIER OPERANDS
  logic [15:0] low_re;
  logic [15:0] low_im;
  logic [16:0] low_sum;
  logic [15:0] high_re;
  logic [15:0] high_im;
  logic [16:0] high_sum;
  logic [15:0] common_re;
  logic [16:0] common_sum;
  logic [16:0] common_diff;
  logic [32:0] low_product_re;
  logic [32:0] low_product_im;
  logic [32:0] high_product_re;
  logic [32:0] high_product_im;

  // PIPELINE TAGS
  logic        e0_valid;
  logic [1:0]  e0_phase;
  logic [7:0]  e0_window;
  logic        e1_valid;
  logic [1:0]  e1_phase;
  logic [7:0]  e1_window;
  logic        e2_valid;
  logic [1:0]  e2_phase;
  logic [COLUMNS-1:0] take_low;
  logic [COLUMNS-1:0] take_high;
  logic [32:0] square_hold;                    // lag 0 product of the group
  logic [32:0] square_term;

  // ACCUMULATOR RING
  logic        ring_step;
  logic [1:0]  head_phase;
  logic        clearing;
  logic [1:0]  clear_count;
  logic [39:0] head_re [COLUMNS];
  logic [39:0] head_im [COLUMNS];

  // READOUT
  logic [1:0]  trace_count;
  logic        scale_wait;
  logic [5:0]  entry;
  logic        entry_imag;                     // real part picked, imaginary part next
  logic        entries_issued;
  logic [4:0]  entry_pick;
  logic [4:0]  next_pick;
  logic        at_phase;
  logic        entry_ready;
  logic        load_step;
  logic [2:0]  pick_pair;
  logic        pick_imag;
  logic [39:0] even_part;
  logic [39:0] odd_part;
  logic        pair_valid;
  logic        pair_trace;
  logic        pair_first;
  logic        pair_imag;
  logic [5:0]  pair_index;
  logic [40:0] pair_sum;
  logic [41:0] half_trace;                     // T / 2
  logic [5:0]  scale_shift;
  logic        norm_valid;
  logic        norm_imag;
  logic [5:0]  norm_index;
  logic [19:0] part;
  logic [19:0] real_part;

  // SEQUENCE
  assign run_start = (state == IDLE) && start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_q <= 1'b0;
      trace_count <= 2'd0;
      scale_wait <= 1'b0;
      cov_done <= 1'b0;
      cov_zero <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCUMULATE;
            slot_q <= slot;
            cov_zero <= 1'b0;
          end
        end
        ACCUMULATE: begin
          if (!groups_left && !active && !e0_valid && !e1_valid && !e2_valid) begin
            state <= TRACE;
            trace_count <= 2'd0;
          end
        end
        TRACE: begin
          trace_count <= trace_count + 2'd1;
          if (trace_count == 2'd3) begin
            state <= SCALE;
            scale_wait <= 1'b1;
          end
        end
        SCALE: begin
          scale_wait <= 1'b0;
          if (!scale_wait) begin
            if (half_trace == '0) begin
              state <= FINISH;
              cov_zero <= 1'b1;
            end else begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          if (entries_issued && !pair_valid && !norm_valid && !load_valid) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          cov_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // READ REQUESTS
  // A request is registered and held until it is granted. The cycle after a grant never
  // requests, so each product SRAM is read at most every second cycle.
  assign granted = |(request & rd_grant);
  assign reserved_next = reserved + {1'b0, granted} - {1'b0, group_start};
  assign request_next = (state == ACCUMULATE) && read_left && !granted && (reserved_next < 2'd2);
  assign rd_req = request;

  for (genvar p = 0; p < 4; p++) begin : g_address
    assign rd_addr[p] = {slot_q, read_channel};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_path <= 2'd0;
      read_channel <= 7'd0;
      read_left <= 1'b0;
      request <= 4'd0;
      reserved <= 2'd0;
      granted_d1 <= 1'b0;
      granted_d2 <= 1'b0;
      path_d1 <= 2'd0;
      path_d2 <= 2'd0;
    end else begin
      granted_d1 <= granted;
      granted_d2 <= granted_d1;
      path_d1 <= read_path;
      path_d2 <= path_d1;
      if (run_start) begin
        read_path <= 2'd0;
        read_channel <= 7'd0;
        read_left <= 1'b1;
        request <= 4'd0;
        reserved <= 2'd0;
      end else begin
        reserved <= reserved_next;
        request <= {4{request_next}} & (4'd1 << read_path);
        if (granted) begin
          if (read_channel == 7'(LAST_CHANNEL)) begin
            read_channel <= 7'd0;
            read_path <= read_path + 2'd1;
            if (read_path == 2'd3) begin
              read_left <= 1'b0;
            end
          end else begin
            read_channel <= read_channel + 7'd1;
          end
        end
      end
    end
  end

  // PREFETCH
  assign fifo_push = granted_d2;
  assign fifo_push_slot = (fifo_count == 2'd2) || (fifo_count == 2'd1 && !group_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else if (run_start) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, group_start};
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      fifo_word[0] <= fifo_word[1];
    end
    if (fifo_push) begin
      fifo_word[fifo_push_slot] <= rd_data[path_d2];
    end
  end

  // GROUP ISSUE
  // A group takes the newest channel m and issues x[m - k] * conj(x[m]) for k = p and
  // k = 7 - p in phase p. History words left over from the previous path are issued too,
  // but no accumulator window takes them.
  assign group_start = (state == ACCUMULATE) && groups_left && (fifo_count != 2'd0)
                       && (!active || phase == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      group_channel <= 7'd0;
      next_channel <= 7'd0;
      next_path <= 2'd0;
      groups_left <= 1'b0;
    end else if (run_start) begin
      active <= 1'b0;
      phase <= 2'd0;
      next_channel <= 7'd0;
      next_path <= 2'd0;
      groups_left <= 1'b1;
    end else if (group_start) begin
      active <= 1'b1;
      phase <= 2'd0;
      group_channel <= next_channel;
      if (next_channel == 7'(LAST_CHANNEL)) begin
        next_channel <= 7'd0;
        next_path <= next_path + 2'd1;
        if (next_path == 2'd3) begin
          groups_left <= 1'b0;
        end
      end else begin
        next_channel <= next_channel + 7'd1;
      end
    end else if (active) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        active <= 1'b0;
      end
    end
  end

  // The history shifts once per group, so it sits behind a clock gate of its own.
  fpe_clock_gate u_history_gate (
    .clk(clk),
    .enable(group_start),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= fifo_word[0];
    for (int k = 1; k < HISTORY; k++) begin
      history[k] <= history[k-1];
    end
  end

  // MULTIPLIER OPERANDS
  assign low_word = history[{1'b0, phase} + 3'd1];
  assign high_word = history[3'd0 - {1'b0, phase}];             // lags 0, 7, 6 and 5

  for (genvar j = 0; j < 8; j++) begin : g_window
    assign window[j] = (group_channel >= 7'(j)) && (group_channel <= 7'(j + 64));
  end

  always_ff @(posedge clk) begin
    low_re <= low_word[15:0];
    low_im <= low_word[31:16];
    low_sum <= $signed(low_word[15:0]) + $signed(low_word[31:16]);
    high_re <= high_word[15:0];
    high_im <= high_word[31:16];
    high_sum <= $signed(high_word[15:0]) + $signed(high_word[31:16]);
    common_re <= history[0][15:0];
    common_sum <= $signed(history[0][15:0]) + $signed(history[0][31:16]);
    common_diff <= $signed(history[0][15:0]) - $signed(history[0][31:16]);
  end

  fpe_cov_mul u_mul_low (
    .clk(clk),
    .a_re(low_re),
    .a_im(low_im),
    .a_sum(low_sum),
    .b_re(common_re),
    .b_sum(common_sum),
    .b_diff(common_diff),
    .product_re(low_product_re),
    .product_im(low_product_im)
  );

  fpe_cov_mul u_mul_high (
    .clk(clk),
    .a_re(high_re),
    .a_im(high_im),
    .a_sum(high_sum),
    .b_re(common_re),
    .b_sum(common_sum),
    .b_diff(common_diff),
    .product_re(high_product_re),
    .product_im(high_product_im)
  );

  // PIPELINE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_phase <= 2'd0;
      e0_window <= 8'd0;
      e1_valid <= 1'b0;
      e1_phase <= 2'd0;
      e1_window <= 8'd0;
      e2_valid <= 1'b0;
      e2_phase <= 2'd0;
      take_low <= '0;
      take_high <= '0;
    end else begin
      e0_valid <= active;
      e0_phase <= phase;
      e0_window <= window;
      e1_valid <= e0_valid;
      e1_phase <= e0_phase;
      e1_window <= e0_window;
      e2_valid <= e1_valid;
      e2_phase <= e1_phase;
      for (int s = 0; s < COLUMNS; s++) begin
        take_low[s] <= e1_valid && !HIGH_COLUMNS[e1_phase][s] && e1_window[WINDOW_START[e1_phase][s]];
        take_high[s] <= e1_valid && HIGH_COLUMNS[e1_phase][s] && e1_window[WINDOW_START[e1_phase][s]];
      end
    end
  end

  // ACCUMULATOR RING
  // The ring turns once per valid product, four times to clear at the start, and on demand
  // while the entries are read out. head_phase names the accumulators at the adders.
  assign ring_step = e2_valid || clearing || load_step || (state == TRACE);
  assign square_term = (e2_phase == 2'd0) ? high_product_re : square_hold;

  always_ff @(posedge clk) begin
    if (e2_valid && e2_phase == 2'd0) begin
      square_hold <= high_product_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= 2'd0;
      clearing <= 1'b0;
      clear_count <= 2'd0;
    end else if (run_start) begin
      head_phase <= 2'd0;
      clearing <= 1'b1;
      clear_count <= 2'd0;
    end else begin
      if (ring_step) begin
        head_phase <= head_phase + 2'd1;
      end
      if (clearing) begin
        clear_count <= clear_count + 2'd1;
        if (clear_count == 2'd3) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < COMPLEX_COLUMNS; s++) begin : g_column
    fpe_cov_column u_column (
      .clk(clk),
      .scan_en(scan_en),
      .step(ring_step),
      .clear(clearing),
      .take_a(take_low[s]),
      .take_b(take_high[s]),
      .term_a_re(low_product_re),
      .term_a_im(low_product_im),
      .term_b_re(high_product_re),
      .term_b_im(high_product_im),
      .head_re(head_re[s]),
      .head_im(head_im[s])
    );
  end

  for (genvar s = COMPLEX_COLUMNS; s < COLUMNS; s++) begin : g_diagonal
    fpe_cov_column #(
      .IMAGINARY(1'b0)
    ) u_column (
      .clk(clk),
      .scan_en(scan_en),
      .step(ring_step),
      .clear(clearing),
      .take_a(take_low[s]),
      .take_b(1'b0),
      .term_a_re(square_term),
      .term_a_im(33'd0),
      .term_b_re(33'd0),
      .term_b_im(33'd0),
      .head_re(head_re[s]),
      .head_im(head_im[s])
    );
  end

  // ENTRY ORDER
  // Phase and column pair of every entry, in load_index order. Pair 3 is column 6 taken
  // twice, and pair 4 the diagonal columns 7 and 8.
  function automatic logic [4:0] pick_of(input logic [5:0] index);
    case (index)
      6'd0: pick_of = {2'd0, 3'd4};
      6'd1: pick_of = {2'd0, 3'd0};
      6'd2: pick_of = {2'd1, 3'd0};
      6'd3: pick_of = {2'd2, 3'd0};
      6'd4: pick_of = {2'd3, 3'd0};
      6'd5: pick_of = {2'd3, 3'd2};
      6'd6: pick_of = {2'd2, 3'd2};
      6'd7: pick_of = {2'd1, 3'd3};
      6'd8: pick_of = {2'd1, 3'd4};
      6'd9: pick_of = {2'd0, 3'd1};
      6'd10: pick_of = {2'd1, 3'd1};
      6'd11: pick_of = {2'd2, 3'd1};
      6'd12: pick_of = {2'd3, 3'd1};
      6'd13: pick_of = {2'd3, 3'd3};
      6'd14: pick_of = {2'd2, 3'd2};
      6'd15: pick_of = {2'd2, 3'd4};
      6'd16: pick_of = {2'd0, 3'd2};
      6'd17: pick_of = {2'd1, 3'd2};
      6'd18: pick_of = {2'd2, 3'd3};
      6'd19: pick_of = {2'd3, 3'd1};
      6'd20: pick_of = {2'd3, 3'd2};
      6'd21: pick_of = {2'd3, 3'd4};
      6'd22: pick_of = {2'd0, 3'd3};
      6'd23: pick_of = {2'd1, 3'd2};
      6'd24: pick_of = {2'd2, 3'd1};
      6'd25: pick_of = {2'd3, 3'd0};
      6'd26: pick_of = {2'd3, 3'd4};
      6'd27: pick_of = {2'd0, 3'd2};
      6'd28: pick_of = {2'd1, 3'd1};
      6'd29: pick_of = {2'd2, 3'd0};
      6'd30: pick_of = {2'd2, 3'd4};
      6'd31: pick_of = {2'd0, 3'd1};
      6'd32: pick_of = {2'd1, 3'd0};
      6'd33: pick_of = {2'd1, 3'd4};
      6'd34: pick_of = {2'd0, 3'd0};
      default: pick_of = {2'd0, 3'd4};
    endcase
  endfunction

  // READOUT CONTROL
  // The ring only turns forward, so an entry waits until its phase reaches the adders. The
  // real and imaginary sums of an entry are picked in two cycles, and the ring holds still
  // between them.
  assign entry_pick = pick_of(entry);
  assign next_pick = pick_of(entry + 6'd1);
  assign at_phase = (head_phase == entry_pick[4:3]);
  assign entry_ready = (state == LOAD) && !entries_issued && at_phase;
  assign load_step = (state == LOAD) && !entries_issued
                     && (!at_phase || (entry_imag && entry != 6'(LAST_ENTRY) && next_pick[4:3] != head_phase));
  assign pick_pair = (state == TRACE) ? 3'd4 : entry_pick[2:0];
  assign pick_imag = (state == LOAD) && entry_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 6'd0;
      entry_imag <= 1'b0;
      entries_issued <= 1'b0;
    end else if (state != LOAD) begin
      entry <= 6'd0;
      entry_imag <= 1'b0;
      entries_issued <= 1'b0;
    end else if (entry_ready) begin
      entry_imag <= !entry_imag;
      if (entry_imag) begin
        entry <= entry + 6'd1;
        if (entry == 6'(LAST_ENTRY)) begin
          entries_issued <= 1'b1;
        end
      end
    end
  end

  // FORWARD-BACKWARD SUM
  always_comb begin
    even_part = pick_imag ? '0 : head_re[7];
    odd_part = pick_imag ? '0 : head_re[8];
    if (pick_pair == 3'd3) begin
      even_part = pick_imag ? head_im[6] : head_re[6];
      odd_part = even_part;
    end
    for (int q = 0; q < 3; q++) begin
      if (pick_pair == 3'(q)) begin
        even_part = pick_imag ? head_im[2*q] : head_re[2*q];
        odd_part = pick_imag ? head_im[2*q+1] : head_re[2*q+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_trace <= 1'b0;
      pair_first <= 1'b0;
      pair_imag <= 1'b0;
      pair_index <= 6'd0;
    end else begin
      pair_valid <= entry_ready;
      pair_trace <= (state == TRACE);
      pair_first <= (state == TRACE) && (trace_count == 2'd0);
      pair_imag <= pick_imag;
      pair_index <= entry;
    end
  end

  always_ff @(posedge clk) begin
    pair_sum <= $signed(even_part) + $signed(odd_part);
  end

  // TRACE
  // Diagonal sums are never negative. The ring turns once through the diagonal pairs, so
  // their sum is half the trace, and the leading one of that sum is the shift s + 15.
  function automatic logic [5:0] leading_one(input logic [41:0] value);
    leading_one = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (value[b]) begin
        leading_one = 6'(b);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (pair_trace) begin
      half_trace <= (pair_first ? 42'd0 : half_trace) + {1'b0, pair_sum};
    end
    if (state == SCALE) begin
      scale_shift <= leading_one(half_trace);
    end
  end

  // NORMALISE AND LOAD
  fpe_cov_norm u_norm (
    .clk(clk),
    .sum(pair_sum),
    .shift(scale_shift),
    .part(part)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_imag <= 1'b0;
      norm_index <= 6'd0;
      load_valid <= 1'b0;
      load_index <= 6'd0;
    end else begin
      norm_valid <= pair_valid;
      norm_imag <= pair_imag;
      norm_index <= pair_index;
      load_valid <= norm_valid && norm_imag;
      if (norm_valid && norm_imag) begin
        load_index <= norm_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid && !norm_imag) begin
      real_part <= part;
    end
    if (norm_valid && norm_imag) begin
      load_re <= real_part;
      load_im <= part;
    end
  end

  // CHECKS
  a_clear_before_terms: assert property (@(posedge clk) disable iff (!rst_n) !(clearing && e2_valid));
  a_term_aligned: assert property (@(posedge clk) disable iff (!rst_n) e2_valid |-> (e2_phase == head_phase));
  a_phase_aligned: assert property (@(posedge clk) disable iff (!rst_n) (state == TRACE) |-> (head_phase == trace_count));
  a_reads_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(fifo_push && fifo_count == 2'd2 && !group_start));

endmodule
