// Result stream output: result words, raw readout and the res_* handshake.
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

  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [6:0] LAST_CHANNEL = 7'd71;

  // Every word takes a credit when it is started and returns it when it leaves the queue
  // for the output register, so the queue never overflows however long the readout
  // pipeline is.
  logic [COUNT_W-1:0] credits;
  logic [COUNT_W-1:0] in_flight;               // readout words not yet queued
  logic               credit_return;
  logic               queue_push_report;
  logic               queue_push_raw;

  // READOUT SEQUENCE
  logic       reading;
  logic       read_slot;
  logic [1:0] read_path;
  logic [6:0] read_channel;
  logic       request_valid;
  logic       request_slot;
  logic [1:0] request_path;
  logic [6:0] request_channel;
  logic       request_last;
  logic       request_grant;
  logic       request_load;
  logic       read_last_word;

  assign read_last_word = (read_path == 2'd3) && (read_channel == LAST_CHANNEL);
  assign request_grant = request_valid && !raw_busy[request_path];
  assign request_load = reading && (credits != '0) && (!request_valid || request_grant);
  assign report_take = !reading && report_valid && (credits != '0) && (in_flight == '0);
  assign queue_push_report = report_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_path <= 2'd0;
      read_channel <= 7'd0;
      request_valid <= 1'b0;
    end else begin
      if (report_take) begin
        reading <= report_readout;
        read_path <= 2'd0;
        read_channel <= 7'd0;
      end else if (request_load) begin
        if (read_channel == LAST_CHANNEL) begin
          read_channel <= 7'd0;
          read_path <= read_path + 2'd1;
        end else begin
          read_channel <= read_channel + 7'd1;
        end
        if (read_last_word) begin
          reading <= 1'b0;
        end
      end

      if (request_load) begin
        request_valid <= 1'b1;
      end else if (request_grant) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_take) begin
      read_slot <= report_slot;
    end
    if (request_load) begin
      request_slot <= read_slot;
      request_path <= read_path;
      request_channel <= read_channel;
      request_last <= read_last_word;
    end
  end

  // A refused request stays in place and is presented again in the next cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      readout_select[p] = request_grant && (request_path == 2'(p));
    end
  end

  assign readout_address = {request_slot, request_channel};

  // READ RETURN
  // The data crosses to the west edge through two registers: the return register and
  // the queue.
  logic       read_valid_1;
  logic       read_valid_2;
  logic [1:0] read_path_1;
  logic [1:0] read_path_2;
  logic       read_last_1;
  logic       read_last_2;
  logic        return_valid;
  logic        return_last;
  logic [63:0] return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_valid_1 <= request_grant;
      read_valid_2 <= read_valid_1;
      return_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_path_1 <= request_path;
    read_last_1 <= request_last;
    read_path_2 <= read_path_1;
    read_last_2 <= read_last_1;
    return_data <= raw_read_data[read_path_2];
    return_last <= read_last_2;
  end

  assign queue_push_raw = return_valid;

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_W'(QUEUE_DEPTH);
      in_flight <= '0;
    end else begin
      credits <= credits - COUNT_W'(report_take || request_load) + COUNT_W'(credit_return);
      in_flight <= in_flight + COUNT_W'(request_load) - COUNT_W'(queue_push_raw);
    end
  end

  // WORD QUEUE
  // The pointers carry one extra bit so that full and empty differ. res_ready reaches
  // only the read pointer's enable.
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [POINTER_W:0]           write_pointer;
  logic [POINTER_W:0]           read_pointer;
  logic                         queue_empty;
  logic                         queue_push;
  logic                         queue_pop;

  // No raw word is in flight when a report word is started, so the two never meet.
  assign queue_push = queue_push_report || queue_push_raw;
  assign queue_empty = (write_pointer == read_pointer);
  assign queue_pop = !queue_empty && (!res_valid || res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + (POINTER_W + 1)'(1);
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + (POINTER_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[write_pointer[POINTER_W-1:0]] <= queue_push_raw ? return_data : report_word;
      queue_last[write_pointer[POINTER_W-1:0]] <= queue_push_raw ? return_last : !report_readout;
    end
  end

  // OUTPUT REGISTER
  logic res_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      credit_return <= 1'b0;
      report_done <= 1'b0;
    end else begin
      if (!res_valid || res_ready) begin
        res_valid <= !queue_empty;
      end
      credit_return <= queue_pop;
      report_done <= res_valid && res_ready && res_last;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      res_data <= queue_data[read_pointer[POINTER_W-1:0]];
      res_last <= queue_last[read_pointer[POINTER_W-1:0]];
    end
  end

endmodule
