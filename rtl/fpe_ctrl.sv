// Slot states and the solve sequence: covariance, solver, rooting, selection, output.
module fpe_ctrl
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PROCEDURE END
  input  logic        end_take,
  input  logic        end_bad,
  input  logic        end_incomplete,
  input  logic        end_drained,
  input  logic [1:0]  setting_order,
  input  logic [3:0]  setting_sweeps,
  input  logic        setting_readout,
  input  logic [15:0] setting_window_lo,
  input  logic [15:0] setting_window_hi,

  // INGEST
  input  logic [8:0]  fill_count,
  output logic        take_enable,
  output logic        fill_slot,
  output logic        other_busy,       // the slot not filling is queued or solving

  // COVARIANCE BUILDER
  output logic        cov_start,
  output logic        cov_slot,
  input  logic        cov_done,
  input  logic        cov_zero,

  // SOLVER
  output logic        solve_start,
  output logic [3:0]  solve_sweeps,
  input  logic        solve_done,

  // ROOTING AND SELECTION
  output logic        root_start,
  output logic [1:0]  root_order,
  output logic [15:0] window_lo,
  output logic [15:0] window_hi,
  input  logic        sel_done,
  input  logic        sel_found,
  input  logic [15:0] sel_distance,
  input  logic [15:0] sel_phase,
  input  logic [15:0] sel_quality,
  input  logic [4:0]  sel_count,

  // RESULT OUTPUT
  output logic        report_valid,
  output logic        report_slot,
  output logic [63:0] report_word,
  output logic        report_readout,
  input  logic        report_done
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_QUEUED,
    SLOT_SOLVING,
    SLOT_REPORTING
  } slot_state_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_COV,
    SEQ_SOLVE,
    SEQ_ROOT,
    SEQ_FINISH
  } sequence_state_t;

  // SLOT RECORDS
  slot_state_t       slot_state [2];
  logic [1:0]        slot_drained;
  logic [1:0]        slot_incomplete;
  logic [1:0]        slot_bad;
  logic [1:0]        slot_readout;
  logic [1:0][1:0]   slot_order;
  logic [1:0][3:0]   slot_sweeps;
  logic [1:0][15:0]  slot_window_lo;
  logic [1:0][15:0]  slot_window_hi;
  logic [1:0][1:0]   slot_number;
  logic [1:0][63:0]  slot_result;

  // Procedures take the slots in turn, so three pointers follow them through the stages.
  // report_slot also names the slot to free, because it moves on only at report_done.
  logic              drain_slot;
  logic              solve_slot;
  logic [1:0]        procedure_number;

  sequence_state_t   sequence_state;
  logic              solve_take;
  logic              result_capture;
  logic              result_write;             // slot becomes REPORTING
  logic [63:0]       result_word;

  // FILL AND R1 HOLD
  // The last distinct tone of a procedure waits while the other slot is queued or
  // solving, so that every procedure is solved within the bound counted from its last
  // tone.
  logic fill_active;

  assign fill_active = (slot_state[0] == SLOT_FILLING) || (slot_state[1] == SLOT_FILLING);
  assign fill_slot = (slot_state[1] == SLOT_FILLING);
  assign other_busy = (slot_state[!fill_slot] == SLOT_QUEUED) || (slot_state[!fill_slot] == SLOT_SOLVING);
  assign take_enable = fill_active && !((fill_count == 9'(TONES - 1)) && other_busy);

  // SLOT STATES
  // A closed slot is solved only after its last product write has left the ingest
  // pipeline (end_drained).
  assign solve_take = (sequence_state == SEQ_IDLE) && (slot_state[solve_slot] == SLOT_QUEUED) && slot_drained[solve_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FILLING;
      slot_state[1] <= SLOT_FREE;
      slot_drained <= 2'b00;
      drain_slot <= 1'b0;
      report_slot <= 1'b0;
      procedure_number <= 2'd0;
    end else begin
      if (end_take) begin
        slot_state[fill_slot] <= SLOT_QUEUED;
        if (slot_state[!fill_slot] == SLOT_FREE) begin
          slot_state[!fill_slot] <= SLOT_FILLING;
        end
        procedure_number <= procedure_number + 2'd1;
      end

      if (end_drained) begin
        slot_drained[drain_slot] <= 1'b1;
        drain_slot <= !drain_slot;
      end

      if (solve_take) begin
        slot_state[solve_slot] <= SLOT_SOLVING;
        slot_drained[solve_slot] <= 1'b0;
      end

      if (result_write) begin
        slot_state[solve_slot] <= SLOT_REPORTING;
      end

      // A freed slot refills at once unless the other slot is filling.
      if (report_done) begin
        report_slot <= !report_slot;
        if (slot_state[!report_slot] == SLOT_FILLING && !end_take) begin
          slot_state[report_slot] <= SLOT_FREE;
        end else begin
          slot_state[report_slot] <= SLOT_FILLING;
        end
      end
    end
  end

  // Settings bind when the end word is taken.
  always_ff @(posedge clk) begin
    if (end_take) begin
      slot_incomplete[fill_slot] <= end_incomplete;
      slot_bad[fill_slot] <= end_bad;
      slot_readout[fill_slot] <= setting_readout;
      slot_order[fill_slot] <= setting_order;
      slot_sweeps[fill_slot] <= setting_sweeps;
      slot_window_lo[fill_slot] <= setting_window_lo;
      slot_window_hi[fill_slot] <= setting_window_hi;
      slot_number[fill_slot] <= procedure_number;
    end
  end

  // SOLVE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      solve_slot <= 1'b0;
      cov_start <= 1'b0;
      solve_start <= 1'b0;
      root_start <= 1'b0;
      result_write <= 1'b0;
    end else begin
      cov_start <= 1'b0;
      solve_start <= 1'b0;
      root_start <= 1'b0;
      result_write <= result_capture;
      case (sequence_state)
        SEQ_IDLE: begin
          if (solve_take) begin
            cov_start <= !slot_incomplete[solve_slot];
            sequence_state <= slot_incomplete[solve_slot] ? SEQ_FINISH : SEQ_COV;
          end
        end
        SEQ_COV: begin
          if (cov_done) begin
            solve_start <= !cov_zero;
            sequence_state <= cov_zero ? SEQ_FINISH : SEQ_SOLVE;
          end
        end
        SEQ_SOLVE: begin
          if (solve_done) begin
            root_start <= 1'b1;
            sequence_state <= SEQ_ROOT;
          end
        end
        SEQ_ROOT: begin
          if (sel_done) begin
            sequence_state <= SEQ_FINISH;
          end
        end
        default: begin
          solve_slot <= !solve_slot;
          sequence_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign cov_slot = solve_slot;
  assign solve_sweeps = slot_sweeps[solve_slot];
  assign root_order = slot_order[solve_slot];
  assign window_lo = slot_window_lo[solve_slot];
  assign window_hi = slot_window_hi[solve_slot];

  // RESULT WORD
  logic [3:0] result_status;

  always_comb begin
    result_capture = 1'b0;
    result_status = STATUS_OK;
    case (sequence_state)
      SEQ_IDLE: begin
        result_capture = solve_take && slot_incomplete[solve_slot];
        result_status = STATUS_INCOMPLETE;
      end
      SEQ_COV: begin
        result_capture = cov_done && cov_zero;
        result_status = STATUS_ZERO_COV;
      end
      SEQ_ROOT: begin
        result_capture = sel_done;
        result_status = sel_found ? STATUS_OK : STATUS_NO_PATH;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    result_word = '0;
    result_word[63:62] = slot_number[solve_slot];
    result_word[61] = slot_readout[solve_slot] && (result_status != STATUS_INCOMPLETE);
    result_word[60] = slot_bad[solve_slot];
    result_word[59:56] = result_status;
    result_word[55:53] = {1'b0, slot_order[solve_slot]};
    if (result_status == STATUS_OK) begin
      result_word[52:48] = sel_count;
      result_word[47:32] = sel_quality;
      result_word[31:16] = sel_phase;
      result_word[15:0] = sel_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (result_capture) begin
      slot_result[solve_slot] <= result_word;
    end
  end

  // REPORT OFFER
  // The offer, word, readout flag and slot stay in place until report_done, because the
  // output may read any word of the report again until its last word has left. The
  // output takes a report once, and again only after report_done.
  assign report_valid = (slot_state[report_slot] == SLOT_REPORTING);
  assign report_word = slot_result[report_slot];
  assign report_readout = slot_result[report_slot][61];

endmodule
