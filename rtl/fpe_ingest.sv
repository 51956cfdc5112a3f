// Tone ingest: repeat check, raw word store and calibrated product pipeline.
module fpe_ingest
  import fpe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // TONE FROM THE DECODER
  input  logic             tone_take,
  input  logic [63:0]      tone_word,
  input  logic [1:0]       tone_path,
  input  logic             fill_slot,
  input  logic             end_take,

  // PROCEDURE STATUS
  output logic [8:0]       fill_count,       // distinct tones of the filling slot
  output logic             end_incomplete,   // valid with end_take
  output logic             end_drained,      // last write of the closed slot done

  // CALIBRATION READ
  input  logic [1:0][31:0] cal_read_data,

  // SRAM WRITES
  output logic [3:0]       raw_write,
  output logic [7:0]       raw_address,
  output logic [63:0]      raw_write_data,
  output logic [3:0]       prod_write,
  output logic [7:0]       prod_address,
  output logic [31:0]      prod_write_data
);

  localparam int DEPTH = 6;                   // take to product write

  // SEEN BITMAP
  // Only the filling slot needs its bitmap, so one map is kept and cleared when the
  // slot closes.
  logic [3:0][71:0] seen;
  logic             repeat_seen;
  logic [6:0]       channel;
  logic             channel_ok;
  logic             repeat_tone;
  logic             new_tone;

  // The word on tone_word is read in every cycle, taken or not, so the bitmap read is
  // guarded to keep its index inside the 72 channels.
  assign channel = tone_word[54:48];
  assign channel_ok = channel < 7'(CHANNELS);
  assign repeat_tone = channel_ok && seen[tone_path][channel];
  assign new_tone = tone_take && !repeat_tone;
  assign end_incomplete = (fill_count != 9'(TONES)) || repeat_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      fill_count <= 9'd0;
      repeat_seen <= 1'b0;
    end else if (end_take) begin
      seen <= '0;
      fill_count <= 9'd0;
      repeat_seen <= 1'b0;
    end else if (tone_take) begin
      if (repeat_tone) begin
        repeat_seen <= 1'b1;
      end else begin
        seen[tone_path][channel] <= 1'b1;
        fill_count <= fill_count + 9'd1;
      end
    end
  end

  // STAGE VALIDS
  logic [DEPTH-1:0] stage_valid;
  logic [DEPTH-1:0] stage_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], new_tone};
      stage_end <= {stage_end[DEPTH-2:0], end_take};
    end
  end

  assign end_drained = stage_end[DEPTH-1];

  // RAW WORD
  logic [1:0]  a_path;
  logic [7:0]  a_address;
  logic [63:0] a_word;

  always_ff @(posedge clk) begin
    if (new_tone) begin
      a_path <= tone_path;
      a_address <= {fill_slot, channel};
      a_word <= tone_word;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      raw_write[p] = stage_valid[0] && (a_path == 2'(p));
    end
  end

  assign raw_address = a_address;
  assign raw_write_data = a_word;

  // CONJUGATE PRODUCT
  logic signed [11:0] local_i;
  logic signed [11:0] local_q;
  logic signed [11:0] remote_i;
  logic signed [11:0] remote_q;
  logic signed [23:0] b_ii;
  logic signed [23:0] b_qq;
  logic signed [23:0] b_qi;
  logic signed [23:0] b_iq;
  logic [1:0]         b_path;
  logic [7:0]         b_address;

  assign local_i = a_word[11:0];
  assign local_q = a_word[23:12];
  assign remote_i = a_word[35:24];
  assign remote_q = a_word[47:36];

  always_ff @(posedge clk) begin
    b_ii <= local_i * remote_i;
    b_qq <= local_q * remote_q;
    b_qi <= local_q * remote_i;
    b_iq <= local_i * remote_q;
    b_path <= a_path;
    b_address <= a_address;
  end

  // Each sum is held twice, one copy for each phasor half, because one register fed all
  // four multipliers (about 34 loads a bit) and missed setup after routing.
  logic signed [24:0] c_pr;
  logic signed [24:0] c_pi;
  logic signed [24:0] c_pr_copy;
  logic signed [24:0] c_pi_copy;
  logic [1:0]         c_path;
  logic [7:0]         c_address;

  always_ff @(posedge clk) begin
    c_pr <= 25'(b_ii) + 25'(b_qq);
    c_pi <= 25'(b_qi) - 25'(b_iq);
    c_pr_copy <= 25'(b_ii) + 25'(b_qq);
    c_pi_copy <= 25'(b_qi) - 25'(b_iq);
    c_path <= b_path;
    c_address <= b_address;
  end

  // CALIBRATION PRODUCT
  // Each 25x16 product is split on the phasor's low byte so a stage holds only a 25x8
  // multiply. The low byte is unsigned, the high byte carries the sign.
  logic [31:0]        phasor;
  logic signed [7:0]  ci_high;
  logic signed [8:0]  ci_low;
  logic signed [7:0]  cq_high;
  logic signed [8:0]  cq_low;
  logic signed [32:0] d_pr_ci_high;
  logic signed [32:0] d_pr_ci_low;
  logic signed [32:0] d_pi_cq_high;
  logic signed [32:0] d_pi_cq_low;
  logic signed [32:0] d_pr_cq_high;
  logic signed [32:0] d_pr_cq_low;
  logic signed [32:0] d_pi_ci_high;
  logic signed [32:0] d_pi_ci_low;
  logic [1:0]         d_path;
  logic [7:0]         d_address;

  assign phasor = cal_read_data[c_path[1]];
  assign ci_high = phasor[15:8];
  assign ci_low = {1'b0, phasor[7:0]};
  assign cq_high = phasor[31:24];
  assign cq_low = {1'b0, phasor[23:16]};

  always_ff @(posedge clk) begin
    d_pr_ci_high <= c_pr * ci_high;
    d_pr_ci_low <= c_pr * ci_low;
    d_pi_cq_high <= c_pi * cq_high;
    d_pi_cq_low <= c_pi * cq_low;
    d_pr_cq_high <= c_pr_copy * cq_high;
    d_pr_cq_low <= c_pr_copy * cq_low;
    d_pi_ci_high <= c_pi_copy * ci_high;
    d_pi_ci_low <= c_pi_copy * ci_low;
    d_path <= c_path;
    d_address <= c_address;
  end

  // SUM AND ROUND
  localparam logic signed [43:0] ROUND_HALF = 44'sd1 <<< 23;

  logic signed [43:0] d_qr;
  logic signed [43:0] d_qi;
  logic signed [19:0] e_xr;                   // rnd(Qr, 24) before saturation
  logic signed [19:0] e_xi;
  logic [1:0]         e_path;
  logic [7:0]         e_address;
  logic [1:0]         f_path;

  assign d_qr = (44'(d_pr_ci_high) <<< 8) + 44'(d_pr_ci_low) - (44'(d_pi_cq_high) <<< 8) - 44'(d_pi_cq_low) + ROUND_HALF;
  assign d_qi = (44'(d_pr_cq_high) <<< 8) + 44'(d_pr_cq_low) + (44'(d_pi_ci_high) <<< 8) + 44'(d_pi_ci_low) + ROUND_HALF;

  always_ff @(posedge clk) begin
    e_xr <= 20'(d_qr >>> 24);
    e_xi <= 20'(d_qi >>> 24);
    e_path <= d_path;
    e_address <= d_address;
  end

  // SATURATE AND WRITE
  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    prod_write_data <= {saturate16(e_xi), saturate16(e_xr)};
    prod_address <= e_address;
    f_path <= e_path;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      prod_write[p] = stage_valid[DEPTH-1] && (f_path == 2'(p));
    end
  end

endmodule
