// Result stream output: result words, raw readout with replay, and the res_* handshake.
module fpe_out
  import fpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // REPORTS
  input  logic             report_valid,
  input  logic             report_slot,
  input  logic [63:0]      report_word,
  input  logic             report_readout,
  output logic             report_take,
  output logic             report_done,      // last word of the report accepted

  // RAW SRAM READS
  input  logic [3:0]       raw_busy,         // ingest writes this macro now
  output logic [3:0]       readout_select,
  output logic [7:0]       readout_address,
  input  logic [3:0][63:0] raw_read_data,

  // RESULT STREAM
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data
);

  // Every word of a report carries its index: 0 for the result word, 1 + 72 p + n for the
  // raw word of path p and channel n. The output stage takes only the index that it
  // expects next, and returns that index to the read side every cycle.
  localparam logic [8:0] LAST_INDEX = 9'(TONES);
  localparam logic [8:0] WINDOW = 9'd8;      // words read ahead of the returned index

  // REPORT
  // The report word and slot stay in place from report_take to report_done, so the result
  // word and any raw word can be read again until the last word has left.
  logic reporting;

  assign report_take = report_valid && !reporting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reporting <= 1'b0;
    end else if (report_take) begin
      reporting <= 1'b1;
    end else if (report_done) begin
      reporting <= 1'b0;
    end
  end

  // RETURN FROM THE OUTPUT STAGE
  logic [8:0] back_expected;
  logic       back_rewind;
  logic       back_spare_held;
  logic       back_spare_filled;

  // READ SEQUENCE
  logic       reading;                       // raw words left to request
  logic [8:0] next_index;
  logic [8:0] window_used;
  logic [8:0] raw_position;
  logic [1:0] next_path;
  logic [6:0] next_channel;
  logic       request_valid;
  logic [8:0] request_index;
  logic [1:0] request_path;
  logic [6:0] request_channel;
  logic       request_last;
  logic       request_grant;
  logic       request_load;

  assign window_used = next_index - back_expected;
  assign request_grant = request_valid && !raw_busy[request_path];

  // The read side waits while the spare word is full and res_data is held, so that a
  // long res_ready stall costs one replay instead of a stream of refused reads. It also
  // leaves out one cycle each time the spare word fills, because a full spare word
  // drains only through a gap in the words arriving, and while it is full the next
  // one-cycle stall would cost a replay.
  assign request_load = reading && (window_used < WINDOW) && !back_spare_held && !back_spare_filled
                        && !back_rewind && (!request_valid || request_grant);

  always_comb begin
    raw_position = next_index - 9'd1;
    if (raw_position >= 9'(3 * CHANNELS)) begin
      next_path = 2'd3;
      raw_position = raw_position - 9'(3 * CHANNELS);
    end else if (raw_position >= 9'(2 * CHANNELS)) begin
      next_path = 2'd2;
      raw_position = raw_position - 9'(2 * CHANNELS);
    end else if (raw_position >= 9'(CHANNELS)) begin
      next_path = 2'd1;
      raw_position = raw_position - 9'(CHANNELS);
    end else begin
      next_path = 2'd0;
    end
    next_channel = raw_position[6:0];
  end

  // A rewind names the first word that the output stage could not hold, and the sequence
  // starts again from there. Words still in flight carry later indices and are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      next_index <= 9'd0;
      request_valid <= 1'b0;
    end else begin
      if (report_take) begin
        reading <= report_readout;
        next_index <= 9'd1;
      end else if (back_rewind) begin
        reading <= 1'b1;
        next_index <= back_expected;
      end else if (request_load) begin
        reading <= (next_index != LAST_INDEX);
        next_index <= next_index + 9'd1;
      end

      if (back_rewind) begin
        request_valid <= 1'b0;
      end else if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_grant) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_index <= next_index;
      request_path <= next_path;
      request_channel <= next_channel;
      request_last <= (next_index == LAST_INDEX);
    end
  end

  // A refused request stays in place and is presented again in the next cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      readout_select[p] = request_grant && (request_path == 2'(p));
    end
  end

  assign readout_address = {report_slot, request_channel};

  // READ PIPELINE
  logic       read_valid_1;
  logic       read_valid_2;
  logic [8:0] read_index_1;
  logic [8:0] read_index_2;
  logic [1:0] read_path_1;
  logic [1:0] read_path_2;
  logic       read_last_1;
  logic       read_last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= request_grant;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_index_1 <= request_index;
    read_path_1 <= request_path;
    read_last_1 <= request_last;
    read_index_2 <= read_index_1;
    read_path_2 <= read_path_1;
    read_last_2 <= read_last_1;
  end

  // RETURN TO THE WEST EDGE
  // The return register stays by the raw SRAMs, and two plain register stages carry the
  // word to the output stage: one at the west end of the raw channel, one halfway down
  // the west side. The result word enters at the return register, where no raw word of
  // the report can be in flight yet.
  logic        return_valid;
  logic [8:0]  return_index;
  logic        return_last;
  logic [63:0] return_data;
  logic        readout_west_valid;
  logic [8:0]  readout_west_index;
  logic        readout_west_last;
  logic [63:0] readout_west_data;
  logic        readout_hop_valid;
  logic [8:0]  readout_hop_index;
  logic        readout_hop_last;
  logic [63:0] readout_hop_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      readout_west_valid <= 1'b0;
      readout_hop_valid <= 1'b0;
    end else begin
      return_valid <= report_take || read_valid_2;
      readout_west_valid <= return_valid;
      readout_hop_valid <= readout_west_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (report_take) begin
      return_index <= 9'd0;
      return_last <= !report_readout;
      return_data <= report_word;
    end else begin
      return_index <= read_index_2;
      return_last <= read_last_2;
      return_data <= raw_read_data[read_path_2];
    end
    readout_west_index <= return_index;
    readout_west_last <= return_last;
    readout_west_data <= return_data;
    readout_hop_index <= readout_west_index;
    readout_hop_last <= readout_west_last;
    readout_hop_data <= readout_west_data;
  end

  // OUTPUT STAGE
  // res_data is the word on the port and the spare word the one behind it. The expected
  // word is taken when either has room; otherwise the stage asks for a rewind. The
  // stage's registers are named res_ and spare_, so that the floorplan keeps them by the
  // result pins. Each data register holds only while its word waits, and loads whatever
  // comes otherwise, so res_ready steers the load enables without the index compare.
  logic [8:0]  res_expected_index;
  logic        expected_arrival;
  logic        arrival_take;
  logic        arrival_refused;
  logic        res_rewind;
  logic        res_last;
  logic        res_load;
  logic        spare_valid;
  logic        spare_held;                   // full while res_data waits
  logic        spare_filled;                 // filled in the cycle before
  logic        spare_last;
  logic        spare_load;
  logic [63:0] spare_data;

  assign expected_arrival = readout_hop_valid && (readout_hop_index == res_expected_index);
  assign arrival_refused = expected_arrival && res_valid && !res_ready && spare_valid;
  assign arrival_take = expected_arrival && !arrival_refused;
  assign res_load = !res_valid || res_ready;
  assign spare_load = !spare_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_held <= 1'b0;
      spare_filled <= 1'b0;
      res_expected_index <= 9'd0;
      res_rewind <= 1'b0;
      report_done <= 1'b0;
    end else begin
      if (!res_valid || res_ready) begin
        res_valid <= spare_valid || arrival_take;
        spare_valid <= spare_valid && arrival_take;
      end else begin
        spare_valid <= spare_valid || arrival_take;
      end
      if (arrival_take) begin
        res_expected_index <= readout_hop_last ? 9'd0 : res_expected_index + 9'd1;
      end
      spare_held <= spare_valid && !res_ready;
      spare_filled <= !spare_valid && res_valid && !res_ready && arrival_take;
      res_rewind <= arrival_refused;
      report_done <= res_valid && res_ready && res_last;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_data <= spare_valid ? spare_data : readout_hop_data;
      res_last <= spare_valid ? spare_last : readout_hop_last;
    end
    if (spare_load) begin
      spare_data <= readout_hop_data;
      spare_last <= readout_hop_last;
    end
  end

  // RETURN TO THE READ SIDE
  // The return path has a register at each end only, the stage's own flops by the pins
  // and these by the raw SRAMs. A hop on the way would stretch the round trip to nine
  // cycles, past the eight-word window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_expected <= 9'd0;
      back_rewind <= 1'b0;
      back_spare_held <= 1'b0;
      back_spare_filled <= 1'b0;
    end else begin
      back_expected <= res_expected_index;
      back_rewind <= res_rewind;
      back_spare_held <= spare_held;
      back_spare_filled <= spare_filled;
    end
  end

  // CHECKS
  // The result word meets an empty output stage, so it is never refused, and a report
  // starts only when nothing of the one before is left in flight.
  a_result_not_refused: assert property (@(posedge clk) disable iff (!rst_n) !(arrival_refused && res_expected_index == 9'd0));
  a_report_alone: assert property (@(posedge clk) disable iff (!rst_n) report_take |-> !(request_valid || read_valid_1 || read_valid_2 || return_valid || readout_west_valid || readout_hop_valid));

endmodule
