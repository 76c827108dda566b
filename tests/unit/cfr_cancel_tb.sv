`timescale 1ns / 1ps

module cfr_cancel_tb;

  localparam int FIELDS = 7;
  localparam int MAX_RECORDS = 4096;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] delayed_i = '0;
  logic [15:0] delayed_q = '0;
  logic        filled = 1'b0;
  logic [18:0] sum_i = '0;
  logic [18:0] sum_q = '0;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_valid;

  always #6.667 clk = ~clk;

  cfr_cancel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .delayed_i    (delayed_i),
    .delayed_q    (delayed_q),
    .filled       (filled),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid)
  );

  logic [31:0] vectors [MAX_RECORDS * FIELDS + 1];
  int          failures = 0;
  int          checked = 0;
  int          saturated = 0;

  function automatic logic [31:0] field(input int record, input int index);
    return vectors[1 + record * FIELDS + index];
  endfunction

  initial begin
    string path;
    int    records;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/cancel.hex"}, vectors);
    records = int'(vectors[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "bad vector file");
    end
    repeat (2) @(negedge clk);
    rst_n <= 1'b1;
    for (int cycle = 0; cycle < records + LATENCY; cycle++) begin
      int record;
      if (cycle < records) begin
        delayed_i <= field(cycle, 0)[15:0];
        delayed_q <= field(cycle, 1)[15:0];
        filled <= field(cycle, 2)[0];
        sum_i <= field(cycle, 3)[18:0];
        sum_q <= field(cycle, 4)[18:0];
      end
      record = cycle - LATENCY;
      if (record >= 0) begin
        if (sample_valid !== field(record, 2)[0]) begin
          $display("FAIL cycle %0d: sample_valid %0d", cycle, sample_valid);
          failures++;
        end
        if (sample_i !== field(record, 5)[15:0] || sample_q !== field(record, 6)[15:0]) begin
          $display("FAIL cycle %0d: sample (%0d, %0d), expected (%0d, %0d)", cycle, $signed(sample_i),
                   $signed(sample_q), $signed(field(record, 5)[15:0]), $signed(field(record, 6)[15:0]));
          failures++;
        end
        checked++;
        saturated += int'(sample_i == 16'h7fff || sample_i == 16'h8000);
      end else if (sample_valid !== 1'b0) begin
        $display("FAIL cycle %0d: valid right after reset", cycle);
        failures++;
      end
      @(negedge clk);
    end
    $display("cfr_cancel: %0d samples checked, %0d saturated, %0d failures", checked, saturated, failures);
    if (failures == 0 && checked > 0 && saturated > 0) begin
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
