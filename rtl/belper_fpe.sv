// Carrier-phase first-path estimator, top level.
module belper_fpe
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TONE STREAM
  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [7:0]  tone_header,
  input  logic [63:0] tone_data,

  // RESULT STREAM
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,       // chains are stitched in layout
  output logic [7:0]  scan_out
);

  // RESET
  logic reset_n;

  fpe_rst_sync u_rst_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(reset_n)
  );

  assign scan_out = '0;

  // PACKET DECODER
  logic              take_enable;
  logic              other_busy;
  logic [8:0]        fill_count;
  logic              tone_take;
  logic [63:0]       tone_word;
  logic [1:0]        tone_path;
  logic              end_take;
  logic              end_bad;
  logic [1:0]        setting_order;
  logic [3:0]        setting_sweeps;
  logic              setting_readout;
  logic [15:0]       setting_window_lo;
  logic [15:0]       setting_window_hi;
  logic [1:0]        cal_select;
  logic              cal_write;
  logic [7:0]        cal_address;
  logic [31:0]       cal_write_data;
  logic [1:0][31:0]  cal_read_data;

  fpe_pkt_dec u_pkt_dec (
    .clk(clk),
    .rst_n(reset_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_header(tone_header),
    .tone_data(tone_data),
    .take_enable(take_enable),
    .fill_count(fill_count),
    .other_busy(other_busy),
    .tone_take(tone_take),
    .tone_word(tone_word),
    .tone_path(tone_path),
    .end_take(end_take),
    .end_bad(end_bad),
    .setting_order(setting_order),
    .setting_sweeps(setting_sweeps),
    .setting_readout(setting_readout),
    .setting_window_lo(setting_window_lo),
    .setting_window_hi(setting_window_hi),
    .cal_select(cal_select),
    .cal_write(cal_write),
    .cal_address(cal_address),
    .cal_write_data(cal_write_data)
  );

  // CALIBRATION SRAMS
  fpe_sram_256x32 u_cal0 (
    .clk(clk),
    .select(cal_select[0]),
    .write(cal_write),
    .address(cal_address),
    .write_data(cal_write_data),
    .read_data(cal_read_data[0])
  );

  fpe_sram_256x32 u_cal1 (
    .clk(clk),
    .select(cal_select[1]),
    .write(cal_write),
    .address(cal_address),
    .write_data(cal_write_data),
    .read_data(cal_read_data[1])
  );

  // INGEST
  logic              fill_slot;
  logic              end_incomplete;
  logic              end_drained;
  logic [3:0]        ingest_raw_write;
  logic [7:0]        ingest_raw_address;
  logic [63:0]       ingest_raw_data;
  logic [3:0]        ingest_prod_write;
  logic [7:0]        ingest_prod_address;
  logic [31:0]       ingest_prod_data;

  fpe_ingest u_ingest (
    .clk(clk),
    .rst_n(reset_n),
    .tone_take(tone_take),
    .tone_word(tone_word),
    .tone_path(tone_path),
    .fill_slot(fill_slot),
    .end_take(end_take),
    .fill_count(fill_count),
    .end_incomplete(end_incomplete),
    .end_drained(end_drained),
    .cal_read_data(cal_read_data),
    .raw_write(ingest_raw_write),
    .raw_address(ingest_raw_address),
    .raw_write_data(ingest_raw_data),
    .prod_write(ingest_prod_write),
    .prod_address(ingest_prod_address),
    .prod_write_data(ingest_prod_data)
  );

  // RAW SRAMS
  // Ingest writes win. The readout only asks for a macro that ingest leaves idle in
  // that cycle, and retries the others itself.
  logic [3:0]        readout_select;
  logic [7:0]        readout_address;
  logic [3:0][63:0]  raw_read_data;
  logic [3:0]        raw_select;
  logic [3:0][7:0]   raw_address;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      raw_select[p] = ingest_raw_write[p] | readout_select[p];
      raw_address[p] = ingest_raw_write[p] ? ingest_raw_address : readout_address;
    end
  end

  fpe_sram_256x64 u_raw0 (
    .clk(clk),
    .select(raw_select[0]),
    .write(ingest_raw_write[0]),
    .address(raw_address[0]),
    .write_data(ingest_raw_data),
    .read_data(raw_read_data[0])
  );

  fpe_sram_256x64 u_raw1 (
    .clk(clk),
    .select(raw_select[1]),
    .write(ingest_raw_write[1]),
    .address(raw_address[1]),
    .write_data(ingest_raw_data),
    .read_data(raw_read_data[1])
  );

  fpe_sram_256x64 u_raw2 (
    .clk(clk),
    .select(raw_select[2]),
    .write(ingest_raw_write[2]),
    .address(raw_address[2]),
    .write_data(ingest_raw_data),
    .read_data(raw_read_data[2])
  );

  fpe_sram_256x64 u_raw3 (
    .clk(clk),
    .select(raw_select[3]),
    .write(ingest_raw_write[3]),
    .address(raw_address[3]),
    .write_data(ingest_raw_data),
    .read_data(raw_read_data[3])
  );

  // PRODUCT SRAMS
  logic [3:0]        cov_read_request;
  logic [3:0][7:0]   cov_read_address;
  logic [3:0]        cov_read_grant;
  logic [3:0][31:0]  prod_read_data;
  logic [3:0]        prod_select;
  logic [3:0][7:0]   prod_address;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cov_read_grant[p] = cov_read_request[p] & ~ingest_prod_write[p];
      prod_select[p] = ingest_prod_write[p] | cov_read_request[p];
      prod_address[p] = ingest_prod_write[p] ? ingest_prod_address : cov_read_address[p];
    end
  end

  fpe_sram_256x32 u_prod0 (
    .clk(clk),
    .select(prod_select[0]),
    .write(ingest_prod_write[0]),
    .address(prod_address[0]),
    .write_data(ingest_prod_data),
    .read_data(prod_read_data[0])
  );

  fpe_sram_256x32 u_prod1 (
    .clk(clk),
    .select(prod_select[1]),
    .write(ingest_prod_write[1]),
    .address(prod_address[1]),
    .write_data(ingest_prod_data),
    .read_data(prod_read_data[1])
  );

  fpe_sram_256x32 u_prod2 (
    .clk(clk),
    .select(prod_select[2]),
    .write(ingest_prod_write[2]),
    .address(prod_address[2]),
    .write_data(ingest_prod_data),
    .read_data(prod_read_data[2])
  );

  fpe_sram_256x32 u_prod3 (
    .clk(clk),
    .select(prod_select[3]),
    .write(ingest_prod_write[3]),
    .address(prod_address[3]),
    .write_data(ingest_prod_data),
    .read_data(prod_read_data[3])
  );

  // SOLVE CONTROL
  logic              cov_start;
  logic              cov_slot;
  logic              cov_done;
  logic              cov_zero;
  logic              solve_start;
  logic [3:0]        solve_sweeps;
  logic              solve_done;
  logic              solve_busy;
  logic              root_start;
  logic [1:0]        root_order;
  logic              root_busy;
  logic              root_done;
  logic [15:0]       window_lo;
  logic [15:0]       window_hi;
  logic              sel_done;
  logic              sel_found;
  logic [15:0]       sel_distance;
  logic [15:0]       sel_phase;
  logic [15:0]       sel_quality;
  logic [4:0]        sel_count;
  logic              report_valid;
  logic              report_slot;
  logic [63:0]       report_word;
  logic              report_readout;
  logic              report_take;
  logic              report_done;

  fpe_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .end_take(end_take),
    .end_bad(end_bad),
    .end_incomplete(end_incomplete),
    .end_drained(end_drained),
    .setting_order(setting_order),
    .setting_sweeps(setting_sweeps),
    .setting_readout(setting_readout),
    .setting_window_lo(setting_window_lo),
    .setting_window_hi(setting_window_hi),
    .fill_count(fill_count),
    .take_enable(take_enable),
    .fill_slot(fill_slot),
    .other_busy(other_busy),
    .cov_start(cov_start),
    .cov_slot(cov_slot),
    .cov_done(cov_done),
    .cov_zero(cov_zero),
    .solve_start(solve_start),
    .solve_sweeps(solve_sweeps),
    .solve_done(solve_done),
    .root_start(root_start),
    .root_order(root_order),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .sel_done(sel_done),
    .sel_found(sel_found),
    .sel_distance(sel_distance),
    .sel_phase(sel_phase),
    .sel_quality(sel_quality),
    .sel_count(sel_count),
    .report_valid(report_valid),
    .report_slot(report_slot),
    .report_word(report_word),
    .report_readout(report_readout),
    .report_done(report_done)
  );

  // COVARIANCE BUILDER
  logic              load_valid;
  logic [5:0]        load_index;
  logic [19:0]       load_re;
  logic [19:0]       load_im;

  fpe_cov u_cov (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(cov_start),
    .slot(cov_slot),
    .cov_done(cov_done),
    .cov_zero(cov_zero),
    .rd_req(cov_read_request),
    .rd_addr(cov_read_address),
    .rd_grant(cov_read_grant),
    .rd_data(prod_read_data),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im)
  );

  // JACOBI SOLVER
  logic [159:0]      eig_diag;
  logic              v_read;
  logic [5:0]        v_index;
  logic [39:0]       v_word;

  fpe_solver u_solver (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im),
    .start(solve_start),
    .sweeps(solve_sweeps),
    .done(solve_done),
    .busy(solve_busy),
    .eig_diag(eig_diag),
    .v_read(v_read),
    .v_index(v_index),
    .v_word(v_word)
  );

  // ROOTING ENGINE
  logic              seed_valid;
  logic [3:0]        seed_index;
  logic [19:0]       seed_re;
  logic [19:0]       seed_im;
  logic              seed_ok;

  fpe_root u_root (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(root_start),
    .order(root_order),
    .eig_diag(eig_diag),
    .v_read(v_read),
    .v_index(v_index),
    .v_word(v_word),
    .busy(root_busy),
    .done(root_done),
    .seed_valid(seed_valid),
    .seed_index(seed_index),
    .seed_re(seed_re),
    .seed_im(seed_im),
    .seed_ok(seed_ok)
  );

  // FIRST-PATH SELECTOR
  fpe_select u_select (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .seed_valid(seed_valid),
    .seed_index(seed_index),
    .seed_re(seed_re),
    .seed_im(seed_im),
    .seed_ok(seed_ok),
    .done(root_done),
    .window_lo(window_lo),
    .window_hi(window_hi),
    .sel_done(sel_done),
    .sel_found(sel_found),
    .sel_distance(sel_distance),
    .sel_phase(sel_phase),
    .sel_quality(sel_quality),
    .sel_count(sel_count)
  );

  // RESULT OUTPUT
  fpe_out u_out (
    .clk(clk),
    .rst_n(reset_n),
    .report_valid(report_valid),
    .report_slot(report_slot),
    .report_word(report_word),
    .report_readout(report_readout),
    .report_take(report_take),
    .report_done(report_done),
    .raw_busy(ingest_raw_write),
    .readout_select(readout_select),
    .readout_address(readout_address),
    .raw_read_data(raw_read_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

endmodule
