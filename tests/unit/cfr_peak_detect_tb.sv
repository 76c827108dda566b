`timescale 1ns / 1ps

module cfr_peak_detect_tb;

  localparam int FIELDS = 7;
  localparam int MAX_RECORDS = 16384;
  localparam int PEAK_DELAY = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  y_i = '0;
  logic [15:0]  y_q = '0;
  logic [1:0]   y_ring = '0;
  logic [127:0] ring_t2 = '0;
  logic [67:0]  ring_tk = '0;
  logic         peak;
  logic [15:0]  peak_i;
  logic [15:0]  peak_q;
  logic [16:0]  peak_tk;
  logic [2:0]   peak_phase;

  always #6.667 clk = ~clk;

  cfr_peak_detect dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_ring     (y_ring),
    .ring_t2    (ring_t2),
    .ring_tk    (ring_tk),
    .peak       (peak),
    .peak_i     (peak_i),
    .peak_q     (peak_q),
    .peak_tk    (peak_tk),
    .peak_phase (peak_phase)
  );

  logic [31:0] vectors [MAX_RECORDS * FIELDS + 1];
  logic [31:0] tables [2 * 4 * 2 + 1];
  int          records;
  longint      cycle = 0;
  longint      first_cycle = -1;
  int          failures = 0;
  int          peaks_seen = 0;
  int          phase_seen [8];
  logic        phase_due = 1'b0;
  logic [2:0]  phase_expected;

  function automatic int field(input longint sample, input int index);
    return int'(vectors[1 + sample * FIELDS + index]);
  endfunction

  // CHECKER
  always @(negedge clk) begin
    longint sample;
    cycle <= cycle + 1;
    if (phase_due) begin
      if (peak_phase !== phase_expected) begin
        $display("FAIL cycle %0d: phase %0d, expected %0d", cycle, peak_phase, phase_expected);
        failures++;
      end
      phase_seen[phase_expected]++;
      phase_due = 1'b0;
    end
    sample = cycle - first_cycle - PEAK_DELAY;
    if (first_cycle >= 0 && sample >= 0 && sample < records) begin
      if (peak !== field(sample, 4)) begin
        $display("FAIL cycle %0d: sample %0d peak %0d, expected %0d", cycle, sample, peak, field(sample, 4));
        failures++;
      end else if (peak) begin
        peaks_seen++;
        if (peak_i !== 16'(field(sample, 0)) || peak_q !== 16'(field(sample, 1))
            || peak_tk !== 17'(field(sample, 5))) begin
          $display("FAIL cycle %0d: sample %0d peak data", cycle, sample);
          failures++;
        end
        phase_expected = 3'(field(sample, 6));
        phase_due = 1'b1;
      end
    end else if (rst_n && peak) begin
      $display("FAIL cycle %0d: peak outside the stream", cycle);
      failures++;
    end
  end

  task automatic set_tables(input int version);
    for (int ring = 0; ring < 4; ring++) begin
      ring_t2[32*ring +: 32] <= tables[1 + 2 * (4 * version + ring)];
      ring_tk[17*ring +: 17] <= 17'(tables[2 + 2 * (4 * version + ring)]);
    end
  endtask

  // STIMULUS
  // The inputs are random during reset, so the pipeline holds random values when the stream starts in
  // the first cycle out of reset. Sample 0 is a large sample whose predecessor is unknown to the
  // detector, and it must not be taken as a peak.
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/peak_detect.hex"}, vectors);
    $readmemh({path, "/peak_detect_tables.hex"}, tables);
    records = int'(vectors[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "bad vector file");
    end
    set_tables(0);
    repeat (3) begin
      y_i <= 16'($urandom);
      y_q <= 16'($urandom);
      @(negedge clk);
    end
    rst_n <= 1'b1;
    first_cycle = cycle;
    for (int sample = 0; sample < records; sample++) begin
      y_i <= 16'(field(sample, 0));
      y_q <= 16'(field(sample, 1));
      y_ring <= 2'(field(sample, 2));
      set_tables(field(sample, 3));
      @(negedge clk);
    end
    y_i <= '0;
    y_q <= '0;
    repeat (8) @(negedge clk);

    $display("cfr_peak_detect: %0d samples, %0d peaks, phases %p, %0d failures", records, peaks_seen,
             phase_seen, failures);
    if (failures == 0 && peaks_seen > 0) begin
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
