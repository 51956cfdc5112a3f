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
  // The stage loads every cycle, because raw_write already strobes only new tones. The
  // channel of the address is read back from the word itself.
  logic [1:0]  a_path;
  logic        a_slot;
  logic [63:0] a_word;
  logic [7:0]  a_address;

  always_ff @(posedge clk) begin
    a_path <= tone_path;
    a_slot <= fill_slot;
    a_word <= tone_word;
  end

  assign a_address = {a_slot, a_word[54:48]};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      raw_write[p] = stage_valid[0] && (a_path == 2'(p));
    end
  end

  assign raw_address = a_address;
  assign raw_write_data = a_word;

  // CONJUGATE PRODUCT
  // Three multipliers, k1 = Li*(Rq - Ri), k2 = Rq*(Li + Lq) and k3 = Ri*(Lq - Li), give
  // Pr = k2 - k1 and Pi = k3 - k1 exactly.
  logic signed [11:0] local_i;
  logic signed [11:0] local_q;
  logic signed [11:0] remote_i;
  logic signed [11:0] remote_q;
  logic signed [12:0] b_remote_difference;    // Rq - Ri
  logic signed [12:0] b_local_sum;            // Li + Lq
  logic signed [12:0] b_local_difference;     // Lq - Li
  logic signed [11:0] b_local_i;
  logic signed [11:0] b_remote_i;
  logic signed [11:0] b_remote_q;
  logic [1:0]         b_path;
  logic [7:0]         b_address;

  assign local_i = a_word[11:0];
  assign local_q = a_word[23:12];
  assign remote_i = a_word[35:24];
  assign remote_q = a_word[47:36];

  always_ff @(posedge clk) begin
    b_remote_difference <= 13'(remote_q) - 13'(remote_i);
    b_local_sum <= 13'(local_i) + 13'(local_q);
    b_local_difference <= 13'(local_q) - 13'(local_i);
    b_local_i <= local_i;
    b_remote_i <= remote_i;
    b_remote_q <= remote_q;
    b_path <= a_path;
    b_address <= a_address;
  end

  logic signed [23:0] c_k1;
  logic signed [24:0] c_k2;                   // reaches 2^23
  logic signed [23:0] c_k3;
  logic [1:0]         c_path;
  logic [7:0]         c_address;

  always_ff @(posedge clk) begin
    c_k1 <= b_local_i * b_remote_difference;
    c_k2 <= b_remote_q * b_local_sum;
    c_k3 <= b_remote_i * b_local_difference;
    c_path <= b_path;
    c_address <= b_address;
  end

  // CALIBRATION PRODUCT
  // Three multipliers on Pi, -(Pr + Pi) and Pi - Pr, which all lie in [-2^23, 2^23), so
  // each takes 24 bits where Pr and Pr + Pi would need 25.
  logic [31:0]        phasor;
  logic signed [23:0] d_imaginary;            // Pi
  logic signed [23:0] d_sum_negated;          // -(Pr + Pi)
  logic signed [23:0] d_difference;           // Pi - Pr
  logic signed [16:0] d_phasor_sum;           // Ci + Cq
  logic signed [15:0] d_phasor_i;
  logic signed [15:0] d_phasor_q;
  logic [1:0]         d_path;
  logic [7:0]         d_address;

  assign phasor = cal_read_data[c_path[1]];

  always_ff @(posedge clk) begin
    d_imaginary <= c_k3 - c_k1;
    d_sum_negated <= (c_k1 <<< 1) - 24'(c_k2) - c_k3;
    d_difference <= c_k3 - 24'(c_k2);
    d_phasor_sum <= 17'($signed(phasor[15:0])) + 17'($signed(phasor[31:16]));
    d_phasor_i <= phasor[15:0];
    d_phasor_q <= phasor[31:16];
    d_path <= c_path;
    d_address <= c_address;
  end

  // Qr = -(Ci*(-(Pr + Pi)) + Pi*(Ci + Cq)) and Qi = Pi*(Ci + Cq) - Cq*(Pi - Pr). The
  // rounding constants ride in the second and third products, so that the real part
  // comes out inverted: Qr + 2^23 = ~(e_second + e_first).
  localparam logic signed [39:0] ROUND_REAL = -(40'sd1 <<< 23) - 40'sd1;
  localparam logic signed [39:0] ROUND_IMAGINARY = -(40'sd1 <<< 23);

  // Each 24-bit operand is multiplied by the high and the low byte of its partner in this
  // stage, and the two halves are added in the next, because a whole 24x17 product does not
  // fit one cycle at the slow corner.
  logic signed [32:0] e_first_high;           // Pi*(Ci + Cq)[16:8]
  logic signed [32:0] e_first_low;            // Pi*(Ci + Cq)[7:0]
  logic signed [32:0] e_second_high;          // -(Pr + Pi)*Ci[15:8]
  logic signed [32:0] e_second_low;           // -(Pr + Pi)*Ci[7:0] - 2^23 - 1
  logic signed [32:0] e_third_high;           // (Pi - Pr)*Cq[15:8]
  logic signed [32:0] e_third_low;            // (Pi - Pr)*Cq[7:0] - 2^23
  logic [1:0]         e_path;
  logic [7:0]         e_address;

  always_ff @(posedge clk) begin
    e_first_high <= d_imaginary * $signed(d_phasor_sum[16:8]);
    e_first_low <= d_imaginary * $signed({1'b0, d_phasor_sum[7:0]});
    e_second_high <= d_sum_negated * $signed(d_phasor_i[15:8]);
    e_second_low <= d_sum_negated * $signed({1'b0, d_phasor_i[7:0]}) + ROUND_REAL;
    e_third_high <= d_difference * $signed(d_phasor_q[15:8]);
    e_third_low <= d_difference * $signed({1'b0, d_phasor_q[7:0]}) + ROUND_IMAGINARY;
    e_path <= d_path;
    e_address <= d_address;
  end

  // SUM, SATURATE AND WRITE
  // |Q| < 2^38.5, so 41-bit sums are exact and sat16 sees the model's value.
  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [40:0] e_first;
  logic signed [40:0] e_second;
  logic signed [40:0] e_third;
  logic signed [40:0] e_real_inverted;
  logic signed [40:0] e_imaginary;
  logic signed [16:0] e_xr;                   // rnd(Qr, 24)
  logic signed [16:0] e_xi;                   // rnd(Qi, 24)
  logic [1:0]         f_path;

  assign e_first = (41'(e_first_high) <<< 8) + 41'(e_first_low);
  assign e_second = (41'(e_second_high) <<< 8) + 41'(e_second_low);
  assign e_third = (41'(e_third_high) <<< 8) + 41'(e_third_low);
  assign e_real_inverted = 41'(e_second) + 41'(e_first);
  assign e_imaginary = 41'(e_first) - 41'(e_third);
  assign e_xr = ~e_real_inverted[40:24];
  assign e_xi = e_imaginary[40:24];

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
