// Unit testbench that streams model vectors through the tone ingest.
`timescale 1ns / 1ps

module ingest_tb;

  localparam int RAW_LATENCY = 1;
  localparam int PRODUCT_LATENCY = 6;
  localparam int PHASOR_LATENCY = 3;          // calibration read register, as the decoder gives it
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic             tone_take = 1'b0;
  logic [63:0]      tone_word = '0;
  logic [1:0]       tone_path = '0;
  logic             fill_slot = 1'b0;
  logic             end_take = 1'b0;
  logic [8:0]       fill_count;
  logic             end_incomplete;
  logic             end_drained;
  logic [1:0][31:0] cal_read_data = 'x;
  logic [3:0]       raw_write;
  logic [7:0]       raw_address;
  logic [63:0]      raw_write_data;
  logic [3:0]       prod_write;
  logic [7:0]       prod_address;
  logic [31:0]      prod_write_data;

  fpe_ingest dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_take(tone_take),
    .tone_word(tone_word),
    .tone_path(tone_path),
    .fill_slot(fill_slot),
    .end_take(end_take),
    .fill_count(fill_count),
    .end_incomplete(end_incomplete),
    .end_drained(end_drained),
    .cal_read_data(cal_read_data),
    .raw_write(raw_write),
    .raw_address(raw_address),
    .raw_write_data(raw_write_data),
    .prod_write(prod_write),
    .prod_address(prod_address),
    .prod_write_data(prod_write_data)
  );

  // VECTORS
  typedef struct {
    logic        take;
    logic        finish;
    logic [1:0]  path;
    logic        slot;
    logic [63:0] word;
    logic [31:0] phasor;
    logic        fresh;
    logic [31:0] product;
    logic [8:0]  fill_count;
    logic        incomplete;
  } line_t;

  line_t lines [$];
  int    errors = 0;
  int    products = 0;
  int    raw_writes = 0;
  int    drained = 0;

  task automatic load(input string name);
    int    file;
    int    fields;
    string text;
    line_t entry;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while (!$feof(file)) begin
      if ($fgets(text, file) == 0) begin
        break;
      end
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h", entry.take, entry.finish, entry.path,
                       entry.slot, entry.word, entry.phasor, entry.fresh, entry.product,
                       entry.fill_count, entry.incomplete);
      if (fields != 10) begin
        $fatal(1, "bad vector line: %s", text);
      end
      lines.push_back(entry);
    end
    $fclose(file);
  endtask

  task automatic mismatch(input int cycle, input string what);
    errors++;
    if (errors <= REPORTED) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [3:0] strobe(input logic enable, input logic [1:0] path);
    return enable ? 4'(1 << path) : 4'd0;
  endfunction

  // CHECKS
  // Every output is compared in every cycle, so a write in a wrong cycle is a mismatch.
  task automatic check(input int cycle);
    line_t raw;
    line_t tone;
    line_t now;
    logic  raw_expected;
    logic  product_expected;
    logic  drain_expected;
    raw = cycle >= RAW_LATENCY ? lines[cycle - RAW_LATENCY] : '{default: '0};
    tone = cycle >= PRODUCT_LATENCY ? lines[cycle - PRODUCT_LATENCY] : '{default: '0};
    now = lines[cycle];
    raw_expected = raw.take && raw.fresh;
    product_expected = tone.take && tone.fresh;
    drain_expected = tone.finish;

    if (fill_count !== now.fill_count) begin
      mismatch(cycle, $sformatf("fill_count %0d, expected %0d", fill_count, now.fill_count));
    end
    if (now.finish && end_incomplete !== now.incomplete) begin
      mismatch(cycle, $sformatf("end_incomplete %b, expected %b", end_incomplete, now.incomplete));
    end
    if (end_drained !== drain_expected) begin
      mismatch(cycle, $sformatf("end_drained %b, expected %b", end_drained, drain_expected));
    end
    drained += int'(drain_expected);

    if (raw_write !== strobe(raw_expected, raw.path)) begin
      mismatch(cycle, $sformatf("raw_write %b, expected %b", raw_write, strobe(raw_expected, raw.path)));
    end
    if (raw_expected) begin
      raw_writes++;
      if (raw_address !== {raw.slot, raw.word[54:48]} || raw_write_data !== raw.word) begin
        mismatch(cycle, $sformatf("raw write %h at %h, expected %h at %h", raw_write_data, raw_address,
                                  raw.word, {raw.slot, raw.word[54:48]}));
      end
    end

    if (prod_write !== strobe(product_expected, tone.path)) begin
      mismatch(cycle, $sformatf("prod_write %b, expected %b", prod_write, strobe(product_expected, tone.path)));
    end
    if (product_expected) begin
      products++;
      if (prod_address !== {tone.slot, tone.word[54:48]} || prod_write_data !== tone.product) begin
        mismatch(cycle, $sformatf("product %h at %h, expected %h at %h (word %h, phasor %h)", prod_write_data,
                                  prod_address, tone.product, {tone.slot, tone.word[54:48]}, tone.word,
                                  tone.phasor));
      end
    end
  endtask

  // STIMULUS
  // The phasor read is driven only in the cycle in which the ingest must use it, and is
  // unknown otherwise, so a read in a wrong stage shows up as a wrong product.
  initial begin
    string name;
    line_t phasor_line;
    if (!$value$plusargs("vectors=%s", name)) begin
      $fatal(1, "no +vectors");
    end
    load(name);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int cycle = 0; cycle < lines.size(); cycle++) begin
      @(negedge clk);
      tone_take = lines[cycle].take;
      end_take = lines[cycle].finish;
      tone_path = lines[cycle].path;
      fill_slot = lines[cycle].slot;
      tone_word = lines[cycle].take ? lines[cycle].word : 64'(cycle) << 40;
      cal_read_data = 'x;
      if (cycle >= PHASOR_LATENCY && lines[cycle - PHASOR_LATENCY].take) begin
        phasor_line = lines[cycle - PHASOR_LATENCY];
        cal_read_data[phasor_line.path[1]] = phasor_line.phasor;
      end
      check(cycle);
    end

    $display("%0d cycles, %0d raw writes, %0d products, %0d ends drained compared, %0d mismatches",
             lines.size(), raw_writes, products, drained, errors);
    if (errors == 0 && products > 0) begin
      $display("PASSED");
    end else begin
      $error("FAILED");
    end
    $finish;
  end

endmodule
