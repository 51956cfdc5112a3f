// Tone stream input buffer, word decoder, settings and calibration SRAM port.
module fpe_pkt_dec
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TONE STREAM
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [7:0]  tone_header,
  input  logic [63:0] tone_data,

  // SLOT CONTROL
  input  logic        take_enable,
  input  logic [8:0]  fill_count,       // distinct tones of the filling slot
  input  logic        other_busy,       // the other slot is queued or solving

  // TONE TO INGEST
  output logic        tone_take,
  output logic [63:0] tone_word,
  output logic [1:0]  tone_path,

  // PROCEDURE END
  output logic        end_take,
  output logic        end_bad,

  // SETTINGS
  output logic [1:0]  setting_order,
  output logic [3:0]  setting_sweeps,
  output logic        setting_readout,
  output logic [15:0] setting_window_lo,
  output logic [15:0] setting_window_hi,

  // CALIBRATION SRAMS
  output logic [1:0]  cal_select,
  output logic        cal_write,
  output logic [7:0]  cal_address,
  output logic [31:0] cal_write_data
);

  localparam logic [3:0] CONFIG_PHASOR = 4'd0;
  localparam logic [3:0] CONFIG_SETTINGS = 4'd1;
  localparam logic [3:0] CONFIG_WINDOW = 4'd2;
  localparam logic [6:0] LAST_CHANNEL = 7'd71;
  localparam logic [31:0] PHASOR_ONE = 32'h0000_7FFF;

  // SKID BUFFER
  logic        head_valid;
  logic [7:0]  head_header;
  logic [63:0] head_data;
  logic        spare_valid;
  logic [7:0]  spare_header;
  logic [63:0] spare_data;
  logic        accept;
  logic        pop;
  logic        head_load;
  logic        spare_load;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic        init_active;

  assign accept = tone_valid & tone_ready;
  assign pop = head_valid & take_enable;

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    head_load = 1'b0;
    spare_load = 1'b0;
    if (pop) begin
      if (spare_valid) begin
        head_load = 1'b1;
        spare_valid_next = accept;
        spare_load = accept;
      end else begin
        head_valid_next = accept;
        head_load = accept;
      end
    end else if (!head_valid) begin
      head_valid_next = accept;
      head_load = accept;
    end else if (!spare_valid) begin
      spare_valid_next = accept;
      spare_load = accept;
    end
  end

  // R1 HOLD AT THE PORT
  // Ready also falls once the distinct tones of the filling slot reach 287 while the
  // other slot is queued or solving, so the 288th tone passes the port only when the
  // solver can take this slot and the solve bound holds from that word. Every buffered
  // word, and a word that may arrive now, counts as a possible new tone, which keeps
  // tone_valid out of this logic.
  logic [1:0] held_words;
  logic [9:0] tone_estimate;
  logic       last_tone_hold;

  assign held_words = 2'(head_valid) + 2'(spare_valid) + 2'(tone_ready) - 2'(pop);

  always_comb begin
    tone_estimate = 10'(held_words);
    if (!end_take) begin
      tone_estimate = tone_estimate + 10'(fill_count) + 10'(tone_take);
    end
  end

  assign last_tone_hold = other_busy && (tone_estimate >= 10'(TONES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      tone_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      tone_ready <= !spare_valid_next && !init_active && !last_tone_hold;
    end
  end

  // The head loads from the spare only when a word leaves while both are full.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_header <= spare_valid ? spare_header : tone_header;
      head_data <= spare_valid ? spare_data : tone_data;
    end
    if (spare_load) begin
      spare_header <= tone_header;
      spare_data <= tone_data;
    end
  end

  // WORD DECODE
  logic [1:0]  kind;
  logic [3:0]  config_type;
  logic [3:0]  tone_tag;
  logic        tone_channel_ok;
  logic        phasor_channel_ok;
  logic        settings_ok;
  logic        is_tone;
  logic        is_phasor;
  logic        is_settings;
  logic        is_window;
  logic        is_end;
  logic        is_bad;

  assign kind = head_header[1:0];
  assign config_type = head_header[7:4];
  assign tone_tag = head_header[7:4];
  assign tone_channel_ok = head_data[54:48] <= LAST_CHANNEL;
  assign phasor_channel_ok = head_data[38:32] <= LAST_CHANNEL;
  assign settings_ok = (head_data[1:0] != 2'd0) && (head_data[7:4] != 4'd0) && (head_data[7:4] <= 4'd8);

  // A tagged tone was captured while the antenna switch settled, and is a bad word.
  assign is_tone = (kind == KIND_TONE) && tone_channel_ok && (tone_tag == 4'd0);
  assign is_phasor = (kind == KIND_CONFIG) && (config_type == CONFIG_PHASOR) && phasor_channel_ok;
  assign is_settings = (kind == KIND_CONFIG) && (config_type == CONFIG_SETTINGS) && settings_ok;
  assign is_window = (kind == KIND_CONFIG) && (config_type == CONFIG_WINDOW);
  assign is_end = (kind == KIND_END);
  assign is_bad = !(is_tone || is_phasor || is_settings || is_window || is_end);

  assign tone_take = pop && is_tone;
  assign tone_word = head_data;
  assign tone_path = head_header[3:2];
  assign end_take = pop && is_end;

  // SETTINGS AND BAD-WORD FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setting_order <= 2'd1;
      setting_sweeps <= 4'd8;
      setting_readout <= 1'b0;
      setting_window_lo <= 16'd12288;
      setting_window_hi <= 16'd21791;
      end_bad <= 1'b0;
    end else begin
      if (pop && is_settings) begin
        setting_order <= head_data[1:0];
        setting_sweeps <= head_data[7:4];
        setting_readout <= head_data[8];
      end
      if (pop && is_window) begin
        setting_window_lo <= head_data[15:0];
        setting_window_hi <= head_data[31:16];
      end
      if (pop && is_end) begin
        end_bad <= 1'b0;
      end else if (pop && is_bad) begin
        end_bad <= 1'b1;
      end
    end
  end

  // CALIBRATION SRAM PORT
  // Phasor writes and the phasor reads of tones leave here in stream order, one per
  // cycle, so a tone always reads the phasor written by the last write ahead of it.
  logic [7:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
      cal_select <= 2'b00;
      cal_write <= 1'b0;
    end else begin
      if (init_active) begin
        cal_select <= 2'b11;
        cal_write <= 1'b1;
        init_address <= init_address + 8'd1;
        if (init_address == 8'd255) begin
          init_active <= 1'b0;
        end
      end else if (pop && is_tone) begin
        cal_select <= tone_path[1] ? 2'b10 : 2'b01;
        cal_write <= 1'b0;
      end else if (pop && is_phasor) begin
        cal_select <= head_data[41] ? 2'b10 : 2'b01;
        cal_write <= 1'b1;
      end else begin
        cal_select <= 2'b00;
        cal_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      cal_address <= init_address;
      cal_write_data <= PHASOR_ONE;
    end else if (pop && is_tone) begin
      cal_address <= {tone_path[0], head_data[54:48]};
    end else if (pop && is_phasor) begin
      cal_address <= {head_data[40], head_data[38:32]};
      cal_write_data <= head_data[31:0];
    end
  end

endmodule
