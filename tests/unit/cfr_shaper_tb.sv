`timescale 1ns / 1ps

module cfr_shaper_tb;

  localparam int MAX_RECORDS = 4096;
  localparam int FIRST_SAMPLE = 5;   // cycle of y[0] after reset, with the first slot strobe in cycle 1

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [383:0] taps = '0;
  logic         symbol_strobe = 1'b0;
  logic [9:0]   symbol_i = '0;
  logic [9:0]   symbol_q = '0;
  logic [1:0]   symbol_ring = '0;
  logic [15:0]  y_i;
  logic [15:0]  y_q;
  logic [1:0]   y_ring;

  always #6.667 clk = ~clk;

  cfr_shaper dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .taps          (taps),
    .symbol_strobe (symbol_strobe),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .symbol_ring   (symbol_ring),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_ring        (y_ring)
  );

  logic [31:0] tap_words [25];
  logic [31:0] symbols [3 * MAX_RECORDS + 1];
  logic [31:0] samples [3 * MAX_RECORDS + 1];
  int          failures = 0;
  int          checked = 0;

  task automatic run(input string path, input int index);
    int symbol_count;
    int sample_count;
    $readmemh($sformatf("%s/shaper_taps_%0d.hex", path, index), tap_words);
    $readmemh($sformatf("%s/shaper_symbols_%0d.hex", path, index), symbols);
    $readmemh($sformatf("%s/shaper_samples_%0d.hex", path, index), samples);
    symbol_count = int'(symbols[0]);
    sample_count = int'(samples[0]);
    if (symbol_count <= 0 || symbol_count > MAX_RECORDS / 4 || sample_count != 4 * symbol_count) begin
      $fatal(1, "bad vector files");
    end

    // Reset lands in the middle of the previous run's stream, with random symbols offered.
    rst_n <= 1'b0;
    for (int cycle = 0; cycle < 3; cycle++) begin
      symbol_strobe <= 1'($urandom);
      symbol_i <= 10'($urandom);
      symbol_q <= 10'($urandom);
      @(negedge clk);
    end
    for (int k = 0; k < 24; k++) begin
      taps[16*k +: 16] <= tap_words[1 + k][15:0];
    end
    rst_n <= 1'b1;

    for (int cycle = 0; cycle < FIRST_SAMPLE + sample_count; cycle++) begin
      int slot;
      int sample;
      slot = (cycle - 1) / 4;
      symbol_strobe <= (cycle % 4 == 1) && slot < symbol_count;
      if (cycle % 4 == 1 && slot < symbol_count) begin
        symbol_i <= symbols[1 + 3 * slot][9:0];
        symbol_q <= symbols[2 + 3 * slot][9:0];
        symbol_ring <= symbols[3 + 3 * slot][1:0];
      end else begin
        symbol_i <= 10'($urandom);
        symbol_q <= 10'($urandom);
        symbol_ring <= 2'($urandom);
      end
      sample = cycle - FIRST_SAMPLE;
      if (sample < 0) begin
        if (y_i !== 16'd0 || y_q !== 16'd0 || y_ring !== 2'd0) begin
          $display("FAIL run %0d cycle %0d: output before the first sample", index, cycle);
          failures++;
        end
      end else if (y_i !== samples[1 + 3 * sample][15:0] || y_q !== samples[2 + 3 * sample][15:0]
                   || y_ring !== samples[3 + 3 * sample][1:0]) begin
        $display("FAIL run %0d sample %0d: (%0d, %0d, ring %0d), expected (%0d, %0d, ring %0d)", index, sample,
                 $signed(y_i), $signed(y_q), y_ring, $signed(samples[1 + 3 * sample][15:0]),
                 $signed(samples[2 + 3 * sample][15:0]), samples[3 + 3 * sample][1:0]);
        failures++;
      end else begin
        checked++;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    repeat (2) @(negedge clk);
    run(path, 0);
    run(path, 1);
    $display("cfr_shaper: %0d samples checked, %0d failures", checked, failures);
    if (failures == 0 && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
