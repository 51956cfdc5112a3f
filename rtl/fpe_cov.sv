// Covariance builder: lag sums of the calibrated products in two passes, normalisation and matrix load.
module fpe_cov #(
  // A path of the next procedure writes its macro at most 72 times, and a run of those writes
  // refuses every read. The first read after the run reaches a frame three cycles later, so
  // 19 words cover the frames of those 75 cycles and the run costs nothing. With fewer words
  // the frames wait once the prefetch is used up, about one cycle for each refused read.
  parameter int PREFETCH_DEPTH = fpe_pkg::PREFETCH_DEPTH
) (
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

  localparam int COLUMNS = 4;
  localparam int HISTORY = 8;
  localparam int LAST_CHANNEL = 71;
  localparam int COUNT_W = $clog2(PREFETCH_DEPTH + 1);
  localparam int INDEX_W = $clog2(PREFETCH_DEPTH);

  // Pair adder inputs of one read
  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_PAIR01 = 3'd1;    // partners in columns 0 and 1
  localparam logic [2:0] READ_PAIR23 = 3'd2;
  localparam logic [2:0] READ_SELF0 = 3'd3;     // own partner in column 0, doubled
  localparam logic [2:0] READ_SELF1 = 3'd4;
  localparam logic [2:0] READ_DIAG2 = 3'd5;     // two diagonal sums in column 2, re + im
  localparam logic [2:0] READ_DIAG3 = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    PASS_A,
    TRACE,
    LOAD_A,
    PASS_B,
    LOAD_B,
    FINISH
  } state_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [5:0] first_index;
    logic [5:0] second_index;
    logic       twice;                        // loaded at both partner indices
    logic       step;                         // last value at its ring place
    logic       last;
  } value_t;

  state_t      state;
  logic        slot_q;
  logic        run_start;
  logic        pass_begin;
  logic        pass_b;

  // READS
  logic [1:0]  read_path;
  logic [6:0]  read_channel;
  logic        read_second;                   // reading for pass B
  logic        read_left;
  logic [3:0]  request;
  logic        granted;
  logic [COUNT_W-1:0] reserved;                // granted words not yet taken by a frame
  logic [COUNT_W-1:0] reserved_next;
  logic        request_next;
  logic        granted_d1;
  logic        granted_d2;
  logic [1:0]  path_d1;
  logic [1:0]  path_d2;

  // PREFETCH
  logic [31:0] prefetch [PREFETCH_DEPTH];
  logic [31:0] prefetch_head;
  logic [COUNT_W-1:0] fifo_count;
  logic [INDEX_W-1:0] fifo_head;               // word that the next frame takes
  logic [INDEX_W-1:0] fifo_tail;               // word that the next read fills
  logic        fifo_push;

  // FRAME ISSUE
  logic        active;
  logic [1:0]  phase;
  logic        frame_start;
  logic        word_take;
  logic        frame_flush;
  logic [6:0]  frame_channel;
  logic [6:0]  next_channel;
  logic [1:0]  next_path;
  logic        next_flush;
  logic        frames_left;
  logic        history_clk;
  logic [31:0] history [HISTORY];
  logic [31:0] a_word;
  logic [7:0]  window;

  // MULTIPLIER OPERANDS
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [16:0] a_sum;
  logic [15:0] b_re;
  logic [16:0] b_sum;
  logic [16:0] b_diff;
  logic [3:0][32:0] product_re;
  logic [3:0][32:0] product_im;

  // PIPELINE TAGS
  logic        e0_valid;
  logic [1:0]  e0_phase;
  logic [7:0]  e0_window;
  logic        e0_square;
  logic        e1_valid;
  logic [1:0]  e1_phase;
  logic [7:0]  e1_window;
  logic        e1_square;
  logic [7:0]  held_window [4];                // window bits of each product register
  logic [7:0]  next_window [4];
  logic [COLUMNS-1:0][1:0] take_re;            // one-hot of the column's two registers
  logic [COLUMNS-1:0][1:0] take_im;
  logic [COLUMNS-1:0][1:0] take_re_next;
  logic [COLUMNS-1:0][1:0] take_im_next;
  logic        clearing;

  // ACCUMULATOR RING
  logic        ring_step;
  logic [1:0]  head_phase;
  logic [39:0] head_re [COLUMNS];
  logic [39:0] head_im [COLUMNS];

  // READOUT
  logic [3:0]  trace_count;
  logic        trace_step;
  logic [3:0]  value;
  logic        value_imag;                    // real part read, imaginary part next
  logic        reads_done;
  value_t      value_entry;
  logic        reading;
  logic        load_step;
  logic [2:0]  read_kind;
  logic        read_imag;
  logic [39:0] even_part;
  logic [39:0] odd_part;
  logic        pair_valid;
  logic        pair_imag;
  logic        pair_pass;
  logic [3:0]  pair_value;
  logic [41:0] sum_left;
  logic [41:0] pair_sum;                       // T / 2 at the end of the trace reads
  logic [5:0]  scale_shift;
  logic        norm_valid;
  logic        norm_imag;
  logic        norm_pass;
  logic [3:0]  norm_value;
  value_t      norm_entry;
  logic [19:0] part;
  logic [19:0] real_part;
  logic        real_clk;
  logic        load_clk;
  logic        second_pending;
  logic [5:0]  second_index;

  // LAG TABLE
  // Each frame forms four lag products of the newest channel m, x[m - k] * conj(x[m]), one
  // a cycle. Forward-backward partners share a lag, so every entry lives in one pass. The
  // phases are chosen so that columns 0 and 1 only read product registers 0 and 1, and
  // columns 2 and 3 only registers 2 and 3.
  function automatic logic [2:0] lag_of(input logic pass, input logic [1:0] frame_phase);
    case ({pass, frame_phase})
      3'b000: lag_of = 3'd1;
      3'b001: lag_of = 3'd7;
      3'b010: lag_of = 3'd4;
      3'b011: lag_of = 3'd0;
      3'b100: lag_of = 3'd3;
      3'b101: lag_of = 3'd5;
      3'b110: lag_of = 3'd2;
      default: lag_of = 3'd6;
    endcase
  endfunction

  // SLOT TABLE
  // Product register and window bits of the real and imaginary sum of the slot at ring place
  // (pass, position, column). The window bit of entry (i, j) is j, because it takes the
  // product of channel m while j <= m <= j + 64. A diagonal slot holds (i, i) in its real
  // half and (7 - i, 7 - i) in its imaginary half.
  function automatic logic [7:0] slot_of(input logic pass, input logic [1:0] position,
                                         input logic [1:0] column);
    case ({pass, position, column})
      5'b00000: slot_of = {2'd0, 3'd1, 3'd1};             // (0, 1)
      5'b00001: slot_of = {2'd0, 3'd7, 3'd7};             // (6, 7)
      5'b00010: slot_of = {2'd3, 3'd0, 3'd7};             // (0, 0) and (7, 7)
      5'b00011: slot_of = {2'd3, 3'd1, 3'd6};             // (1, 1) and (6, 6)
      5'b00100: slot_of = {2'd0, 3'd2, 3'd2};             // (1, 2)
      5'b00101: slot_of = {2'd0, 3'd6, 3'd6};             // (5, 6)
      5'b00110: slot_of = {2'd3, 3'd2, 3'd5};             // (2, 2) and (5, 5)
      5'b00111: slot_of = {2'd3, 3'd3, 3'd4};             // (3, 3) and (4, 4)
      5'b01000: slot_of = {2'd0, 3'd3, 3'd3};             // (2, 3)
      5'b01001: slot_of = {2'd0, 3'd5, 3'd5};             // (4, 5)
      5'b01010: slot_of = {2'd2, 3'd4, 3'd4};             // (0, 4)
      5'b01011: slot_of = {2'd2, 3'd7, 3'd7};             // (3, 7)
      5'b01100: slot_of = {2'd0, 3'd4, 3'd4};             // (3, 4)
      5'b01101: slot_of = {2'd1, 3'd7, 3'd7};             // (0, 7)
      5'b01110: slot_of = {2'd2, 3'd5, 3'd5};             // (1, 5)
      5'b01111: slot_of = {2'd2, 3'd6, 3'd6};             // (2, 6)
      5'b10000: slot_of = {2'd0, 3'd3, 3'd3};             // (0, 3)
      5'b10001: slot_of = {2'd0, 3'd7, 3'd7};             // (4, 7)
      5'b10010: slot_of = {2'd2, 3'd2, 3'd2};             // (0, 2)
      5'b10011: slot_of = {2'd2, 3'd7, 3'd7};             // (5, 7)
      5'b10100: slot_of = {2'd0, 3'd4, 3'd4};             // (1, 4)
      5'b10101: slot_of = {2'd0, 3'd6, 3'd6};             // (3, 6)
      5'b10110: slot_of = {2'd2, 3'd3, 3'd3};             // (1, 3)
      5'b10111: slot_of = {2'd2, 3'd6, 3'd6};             // (4, 6)
      5'b11000: slot_of = {2'd1, 3'd5, 3'd5};             // (0, 5)
      5'b11001: slot_of = {2'd1, 3'd7, 3'd7};             // (2, 7)
      5'b11010: slot_of = {2'd2, 3'd4, 3'd4};             // (2, 4)
      5'b11011: slot_of = {2'd2, 3'd5, 3'd5};             // (3, 5)
      5'b11100: slot_of = {2'd0, 3'd5, 3'd5};             // (2, 5)
      5'b11101: slot_of = {2'd1, 3'd6, 3'd6};             // (1, 6)
      5'b11110: slot_of = {2'd3, 3'd6, 3'd6};             // (0, 6)
      default: slot_of = {2'd3, 3'd7, 3'd7};              // (1, 7)
    endcase
  endfunction

  // VALUE TABLE
  // Values in ring order, each with the load indices of its entries.
  function automatic value_t value_of(input logic pass, input logic [3:0] number);
    case ({pass, number})
      5'h00: value_of = '{READ_PAIR01, 6'd1, 6'd34, 1'b1, 1'b0, 1'b0};
      5'h01: value_of = '{READ_DIAG2, 6'd0, 6'd35, 1'b1, 1'b0, 1'b0};
      5'h02: value_of = '{READ_DIAG3, 6'd8, 6'd33, 1'b1, 1'b1, 1'b0};
      5'h03: value_of = '{READ_PAIR01, 6'd9, 6'd31, 1'b1, 1'b0, 1'b0};
      5'h04: value_of = '{READ_DIAG2, 6'd15, 6'd30, 1'b1, 1'b0, 1'b0};
      5'h05: value_of = '{READ_DIAG3, 6'd21, 6'd26, 1'b1, 1'b1, 1'b0};
      5'h06: value_of = '{READ_PAIR01, 6'd16, 6'd27, 1'b1, 1'b0, 1'b0};
      5'h07: value_of = '{READ_PAIR23, 6'd4, 6'd25, 1'b1, 1'b1, 1'b0};
      5'h08: value_of = '{READ_SELF0, 6'd22, 6'd22, 1'b0, 1'b0, 1'b0};
      5'h09: value_of = '{READ_SELF1, 6'd7, 6'd7, 1'b0, 1'b0, 1'b0};
      5'h0a: value_of = '{READ_PAIR23, 6'd12, 6'd19, 1'b1, 1'b1, 1'b1};
      5'h10: value_of = '{READ_PAIR01, 6'd3, 6'd29, 1'b1, 1'b0, 1'b0};
      5'h11: value_of = '{READ_PAIR23, 6'd2, 6'd32, 1'b1, 1'b1, 1'b0};
      5'h12: value_of = '{READ_PAIR01, 6'd11, 6'd24, 1'b1, 1'b0, 1'b0};
      5'h13: value_of = '{READ_PAIR23, 6'd10, 6'd28, 1'b1, 1'b1, 1'b0};
      5'h14: value_of = '{READ_PAIR01, 6'd5, 6'd20, 1'b1, 1'b0, 1'b0};
      5'h15: value_of = '{READ_PAIR23, 6'd17, 6'd23, 1'b1, 1'b1, 1'b0};
      5'h16: value_of = '{READ_SELF0, 6'd18, 6'd18, 1'b0, 1'b0, 1'b0};
      5'h17: value_of = '{READ_SELF1, 6'd13, 6'd13, 1'b0, 1'b0, 1'b0};
      5'h18: value_of = '{READ_PAIR23, 6'd6, 6'd14, 1'b1, 1'b1, 1'b1};
      default: value_of = '{READ_NONE, 6'd0, 6'd0, 1'b0, 1'b1, 1'b1};
    endcase
  endfunction

  // SEQUENCE
  assign run_start = (state == IDLE) && start;
  assign pass_begin = run_start
                      || (state == TRACE && trace_count == 4'd9 && pair_sum == '0)
                      || (state == LOAD_A && reading && value_imag && value_entry.last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot_q <= 1'b0;
      pass_b <= 1'b0;
      trace_count <= 4'd0;
      cov_done <= 1'b0;
      cov_zero <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PASS_A;
            slot_q <= slot;
            pass_b <= 1'b0;
            cov_zero <= 1'b0;
          end
        end
        PASS_A: begin
          if (!frames_left && !active && !e0_valid && !e1_valid) begin
            state <= TRACE;
            trace_count <= 4'd0;
          end
        end
        TRACE: begin
          trace_count <= trace_count + 4'd1;
          if (trace_count == 4'd9) begin
            if (pair_sum == '0) begin
              state <= PASS_B;
              pass_b <= 1'b1;
              cov_zero <= 1'b1;
            end else begin
              state <= LOAD_A;
            end
          end
        end
        LOAD_A: begin
          if (pass_begin) begin
            state <= PASS_B;
            pass_b <= 1'b1;
          end
        end
        PASS_B: begin
          if (!frames_left && !active && !e0_valid && !e1_valid) begin
            state <= cov_zero ? FINISH : LOAD_B;
          end
        end
        LOAD_B: begin
          if (reads_done && !pair_valid && !norm_valid && !load_valid && !second_pending) begin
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
  // requests, so each product SRAM is read at most every second cycle. The words of pass B
  // are read as soon as the prefetch has room, so pass B starts without a refill.
  assign granted = |(request & rd_grant);
  assign reserved_next = reserved + COUNT_W'(granted) - COUNT_W'(word_take);
  assign request_next = (state != IDLE) && read_left && !granted
                        && (reserved_next < COUNT_W'(PREFETCH_DEPTH));
  assign rd_req = request;

  for (genvar p = 0; p < 4; p++) begin : g_address
    assign rd_addr[p] = {slot_q, read_channel};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_path <= 2'd0;
      read_channel <= 7'd0;
      read_second <= 1'b0;
      read_left <= 1'b0;
      request <= 4'd0;
      reserved <= '0;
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
        read_second <= 1'b0;
        read_left <= 1'b1;
        request <= 4'd0;
        reserved <= '0;
      end else begin
        reserved <= reserved_next;
        request <= {4{request_next}} & (4'd1 << read_path);
        if (granted) begin
          if (read_channel == 7'(LAST_CHANNEL)) begin
            read_channel <= 7'd0;
            read_path <= read_path + 2'd1;
            if (read_path == 2'd3) begin
              read_second <= 1'b1;
              read_left <= !read_second;
            end
          end else begin
            read_channel <= read_channel + 7'd1;
          end
        end
      end
    end
  end

  // PREFETCH
  // A circular buffer of clock-gated words. Each read fills the word at the tail, and each
  // frame takes the word at the head.
  assign fifo_push = granted_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      if (run_start) begin
        fifo_count <= '0;
      end else begin
        fifo_count <= fifo_count + COUNT_W'(fifo_push) - COUNT_W'(word_take);
      end
      if (fifo_push) begin
        fifo_tail <= (fifo_tail == INDEX_W'(PREFETCH_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (word_take) begin
        fifo_head <= (fifo_head == INDEX_W'(PREFETCH_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
    end
  end

  for (genvar w = 0; w < PREFETCH_DEPTH; w++) begin : g_prefetch
    logic        word_clk;
    logic [31:0] word;

    fpe_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_push && fifo_tail == INDEX_W'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= rd_data[path_d2];
    end

    assign prefetch[w] = word;
  end

  // The head is chosen by compare, so a depth that is not a power of two reads no word
  // past the end.
  always_comb begin
    prefetch_head = '0;
    for (int w = 0; w < PREFETCH_DEPTH; w++) begin
      if (fifo_head == INDEX_W'(w)) begin
        prefetch_head = prefetch[w];
      end
    end
  end

  // FRAME ISSUE
  // A pass is 288 frames, one for each path and channel, and a flush frame whose products
  // no window takes. The flush lets every slot take the last product and leaves the window
  // bits of all four product registers clear for the next pass. History words left over
  // from the previous path are issued too, but no window takes them either.
  assign frame_start = (state == PASS_A || state == PASS_B) && frames_left
                       && (next_flush || fifo_count != '0) && (!active || phase == 2'd3);
  assign word_take = frame_start && !next_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 2'd0;
      frame_flush <= 1'b0;
      frame_channel <= 7'd0;
      next_channel <= 7'd0;
      next_path <= 2'd0;
      next_flush <= 1'b0;
      frames_left <= 1'b0;
    end else if (pass_begin) begin
      active <= 1'b0;
      phase <= 2'd0;
      next_channel <= 7'd0;
      next_path <= 2'd0;
      next_flush <= 1'b0;
      frames_left <= 1'b1;
    end else if (frame_start) begin
      active <= 1'b1;
      phase <= 2'd0;
      frame_flush <= next_flush;
      frame_channel <= next_channel;
      if (next_flush) begin
        next_flush <= 1'b0;
        frames_left <= 1'b0;
      end else if (next_channel == 7'(LAST_CHANNEL)) begin
        next_channel <= 7'd0;
        next_path <= next_path + 2'd1;
        next_flush <= (next_path == 2'd3);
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

  // The history shifts once per frame, so it sits behind a clock gate of its own.
  fpe_clock_gate u_history_gate (
    .clk(clk),
    .enable(word_take),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= prefetch_head;
    for (int k = 1; k < HISTORY; k++) begin
      history[k] <= history[k-1];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_window
    assign window[j] = !frame_flush && (frame_channel >= 7'(j)) && (frame_channel <= 7'(j + 64));
  end

  // MULTIPLIER OPERANDS
  assign a_word = history[lag_of(pass_b, phase)];

  always_ff @(posedge clk) begin
    a_re <= a_word[15:0];
    a_im <= a_word[31:16];
    a_sum <= $signed(a_word[15:0]) + $signed(a_word[31:16]);
    b_re <= history[0][15:0];
    b_sum <= $signed(history[0][15:0]) + $signed(history[0][31:16]);
    b_diff <= $signed(history[0][15:0]) - $signed(history[0][31:16]);
  end

  fpe_cov_mul u_mul (
    .clk(clk),
    .scan_en(scan_en),
    .a_re(a_re),
    .a_im(a_im),
    .a_sum(a_sum),
    .b_re(b_re),
    .b_sum(b_sum),
    .b_diff(b_diff),
    .square(e1_square),
    .write(e1_valid),
    .write_phase(e1_phase),
    .product_re(product_re),
    .product_im(product_im)
  );

  // PIPELINE TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_phase <= 2'd0;
      e0_window <= 8'd0;
      e0_square <= 1'b0;
      e1_valid <= 1'b0;
      e1_phase <= 2'd0;
      e1_window <= 8'd0;
      e1_square <= 1'b0;
    end else begin
      e0_valid <= active;
      e0_phase <= phase;
      e0_window <= window;
      e0_square <= !pass_b && phase == 2'd3;
      e1_valid <= e0_valid;
      e1_phase <= e0_phase;
      e1_window <= e0_window;
      e1_square <= e0_square;
    end
  end

  // TERM SELECTION
  // Product register r is rewritten when its phase comes round, and the slot at the adders
  // in that cycle reads the registers as they were. A slot therefore takes the product of
  // the current frame from a register of an earlier phase and the previous frame's from the
  // others. Either way it meets every product exactly once, and the window bits held with
  // the product decide whether it is taken. Take bits are registered one product ahead.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      next_window[r] = (e1_phase == 2'(r)) ? e1_window : held_window[r];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      logic [7:0] place;
      place = slot_of(pass_b, e1_phase + 2'd1, 2'(c));
      take_re_next[c] = (2'd1 << place[6]) & {2{next_window[place[7:6]][place[5:3]]}};
      take_im_next[c] = (2'd1 << place[6]) & {2{next_window[place[7:6]][place[2:0]]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        held_window[r] <= 8'd0;
      end
      take_re <= '0;
      take_im <= '0;
      clearing <= 1'b0;
    end else begin
      if (e1_valid) begin
        held_window[e1_phase] <= e1_window;
        take_re <= take_re_next;
        take_im <= take_im_next;
      end
      // The first frame of a pass starts every slot from zero.
      if (pass_begin) begin
        clearing <= 1'b1;
      end else if (e1_valid && e1_phase == 2'd3) begin
        clearing <= 1'b0;
      end
    end
  end

  // ACCUMULATOR RING
  // The ring turns once per product, and on demand while the sums are read out.
  // head_phase names the slots at the adders.
  assign ring_step = e1_valid || trace_step || load_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= 2'd0;
    end else if (run_start) begin
      head_phase <= 2'd0;
    end else if (ring_step) begin
      head_phase <= head_phase + 2'd1;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    fpe_cov_column u_column (
      .clk(clk),
      .scan_en(scan_en),
      .step(ring_step),
      .clear(clearing),
      .take_re(take_re[c]),
      .take_im(take_im[c]),
      .term_re(product_re[2*(c/2) +: 2]),
      .term_im(product_im[2*(c/2) +: 2]),
      .head_re(head_re[c]),
      .head_im(head_im[c])
    );
  end

  // TRACE READS
  // The diagonal slots stand in columns 2 and 3 at the first two ring places. The pair
  // adder sums their eight parts into half the trace, one a cycle, and the ring then turns
  // on to its start.
  assign trace_step = (state == TRACE) && (trace_count[1:0] == 2'd3 || trace_count[3]);

  // VALUE READS
  // Every value takes two reads, the real and then the imaginary part. A diagonal value is
  // real, and its second read adds nothing. The ring turns after the last value at a place.
  assign value_entry = value_of(pass_b, value);
  assign reading = (state == LOAD_A || state == LOAD_B) && !reads_done;
  assign load_step = reading && value_imag && value_entry.step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 4'd0;
      value_imag <= 1'b0;
      reads_done <= 1'b0;
    end else if (!(state == LOAD_A || state == LOAD_B)) begin
      value <= 4'd0;
      value_imag <= 1'b0;
      reads_done <= 1'b0;
    end else if (reading) begin
      value_imag <= !value_imag;
      if (value_imag) begin
        value <= value + 4'd1;
        reads_done <= value_entry.last;
      end
    end
  end

  always_comb begin
    if (reading) begin
      read_kind = value_entry.kind;
      read_imag = value_imag;
    end else begin
      read_kind = READ_NONE;
      read_imag = 1'b0;
    end
  end

  // FORWARD-BACKWARD SUM
  always_comb begin
    even_part = '0;
    odd_part = '0;
    case (read_kind)
      READ_PAIR01: begin
        even_part = read_imag ? head_im[0] : head_re[0];
        odd_part = read_imag ? head_im[1] : head_re[1];
      end
      READ_PAIR23: begin
        even_part = read_imag ? head_im[2] : head_re[2];
        odd_part = read_imag ? head_im[3] : head_re[3];
      end
      READ_SELF0: begin
        even_part = read_imag ? head_im[0] : head_re[0];
        odd_part = even_part;
      end
      READ_SELF1: begin
        even_part = read_imag ? head_im[1] : head_re[1];
        odd_part = even_part;
      end
      READ_DIAG2: begin
        if (!read_imag) begin
          even_part = head_re[2];
          odd_part = head_im[2];
        end
      end
      READ_DIAG3: begin
        if (!read_imag) begin
          even_part = head_re[3];
          odd_part = head_im[3];
        end
      end
      default: begin
      end
    endcase
    sum_left = 42'($signed(even_part));
    if (state == TRACE) begin
      sum_left = (trace_count == 4'd0) ? '0 : pair_sum;
      odd_part = '0;
      if (!trace_count[3]) begin
        odd_part = trace_count[1] ? (trace_count[0] ? head_im[3] : head_re[3])
                                  : (trace_count[0] ? head_im[2] : head_re[2]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_imag <= 1'b0;
      pair_pass <= 1'b0;
      pair_value <= 4'd0;
    end else begin
      pair_valid <= reading;
      pair_imag <= read_imag;
      pair_pass <= pass_b;
      pair_value <= value;
    end
  end

  always_ff @(posedge clk) begin
    pair_sum <= sum_left + 42'($signed(odd_part));
  end

  // SHIFT
  // Diagonal sums are never negative, and the leading one of half the trace is the shift
  // s + 15.
  function automatic logic [5:0] leading_one(input logic [41:0] number);
    leading_one = 6'd0;
    for (int b = 0; b < 42; b++) begin
      if (number[b]) begin
        leading_one = 6'(b);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (state == TRACE && trace_count == 4'd9) begin
      scale_shift <= leading_one(pair_sum);
    end
  end

  // NORMALISE AND LOAD
  // A value is loaded at its first index with its imaginary part, and at the partner's
  // index in the next cycle. Values come two cycles apart, so the loads never meet.
  fpe_cov_norm u_norm (
    .clk(clk),
    .sum(pair_sum[40:0]),
    .shift(scale_shift),
    .part(part)
  );

  assign norm_entry = value_of(norm_pass, norm_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_imag <= 1'b0;
      norm_pass <= 1'b0;
      norm_value <= 4'd0;
      load_valid <= 1'b0;
      load_index <= 6'd0;
      second_pending <= 1'b0;
      second_index <= 6'd0;
    end else begin
      norm_valid <= pair_valid;
      norm_imag <= pair_imag;
      norm_pass <= pair_pass;
      norm_value <= pair_value;
      if (norm_valid && norm_imag) begin
        load_valid <= 1'b1;
        load_index <= norm_entry.first_index;
        second_pending <= norm_entry.twice;
        second_index <= norm_entry.second_index;
      end else begin
        load_valid <= second_pending;
        second_pending <= 1'b0;
        if (second_pending) begin
          load_index <= second_index;
        end
      end
    end
  end

  fpe_clock_gate u_real_gate (
    .clk(clk),
    .enable(norm_valid && !norm_imag),
    .test_enable(scan_en),
    .gated_clk(real_clk)
  );

  fpe_clock_gate u_load_gate (
    .clk(clk),
    .enable(norm_valid && norm_imag),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= part;
  end

  always_ff @(posedge load_clk) begin
    load_re <= real_part;
    load_im <= part;
  end

  // CHECKS
  a_term_aligned: assert property (@(posedge clk) disable iff (!rst_n) e1_valid |-> (e1_phase == head_phase));
  a_ring_shared: assert property (@(posedge clk) disable iff (!rst_n) !(e1_valid && (trace_step || load_step)));
  a_trace_aligned: assert property (@(posedge clk) disable iff (!rst_n)
                                    (state == TRACE && trace_count == 4'd4) |-> (head_phase == 2'd1));
  a_loads_apart: assert property (@(posedge clk) disable iff (!rst_n) !(norm_valid && norm_imag && second_pending));
  a_reads_bounded: assert property (@(posedge clk) disable iff (!rst_n)
                                    (reserved <= COUNT_W'(PREFETCH_DEPTH)) && (fifo_count <= reserved));
  a_prefetch_room: assert property (@(posedge clk) disable iff (!rst_n)
                                    !(fifo_push && fifo_count == COUNT_W'(PREFETCH_DEPTH) && !word_take));

endmodule
