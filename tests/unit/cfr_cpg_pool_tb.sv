`timescale 1ns / 1ps

module cfr_cpg_pool_tb #(
  parameter int N_CPG = 4
);

  localparam int FIELDS = 13;
  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cancel_enable = 1'b0;
  logic        pulse_start = 1'b0;
  logic [2:0]  pulse_phase = '0;
  logic [15:0] error_i = '0;
  logic [15:0] error_q = '0;
  logic        table_write = 1'b0;
  logic [8:0]  table_address = '0;
  logic [31:0] table_data = '0;
  logic [18:0] sum_i;
  logic [18:0] sum_q;
  logic        cpg_idle;
  logic        peak_started;
  logic        peak_dropped;

  always #6.667 clk = ~clk;

  cfr_cpg_pool #(
    .N_CPG (N_CPG)
  ) dut (
    .clk           (clk),
    .clk_ungated   (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cancel_enable (cancel_enable),
    .pulse_start   (pulse_start),
    .pulse_phase   (pulse_phase),
    .error_i       (error_i),
    .error_q       (error_q),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .sum_i         (sum_i),
    .sum_q         (sum_q),
    .cpg_idle      (cpg_idle),
    .peak_started  (peak_started),
    .peak_dropped  (peak_dropped)
  );

  logic [31:0] vectors [MAX_CYCLES * FIELDS + 1];
  int          failures = 0;
  int          started = 0;
  int          dropped = 0;
  int          nonzero = 0;

  function automatic logic [31:0] field(input int cycle, input int index);
    return vectors[1 + cycle * FIELDS + index];
  endfunction

  initial begin
    string path;
    int    cycles;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh($sformatf("%s/cpg_pool_%0d.hex", path, N_CPG), vectors);
    cycles = int'(vectors[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "bad vector file");
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // Cycle 0 is the first cycle out of reset. Sums before the first table load are not compared,
    // since the table rows are random until written.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pulse_start <= field(cycle, 0)[0];
      pulse_phase <= field(cycle, 1)[2:0];
      error_i <= field(cycle, 2)[15:0];
      error_q <= field(cycle, 3)[15:0];
      cancel_enable <= field(cycle, 4)[0];
      table_write <= field(cycle, 5)[0];
      table_address <= field(cycle, 6)[8:0];
      table_data <= field(cycle, 7);
      #1;
      if (sum_i !== field(cycle, 8)[18:0] || sum_q !== field(cycle, 9)[18:0]) begin
        if (cycle > 0) begin
          $display("FAIL cycle %0d: sum (%0d, %0d), expected (%0d, %0d)", cycle, $signed(sum_i), $signed(sum_q),
                   $signed(field(cycle, 8)[18:0]), $signed(field(cycle, 9)[18:0]));
          failures++;
        end
      end
      if (peak_started !== field(cycle, 10)[0] || peak_dropped !== field(cycle, 11)[0]) begin
        $display("FAIL cycle %0d: started %0d dropped %0d, expected %0d %0d", cycle, peak_started, peak_dropped,
                 field(cycle, 10)[0], field(cycle, 11)[0]);
        failures++;
      end
      if (cpg_idle !== field(cycle, 12)[0]) begin
        $display("FAIL cycle %0d: cpg_idle %0d, expected %0d", cycle, cpg_idle, field(cycle, 12)[0]);
        failures++;
      end
      if (table_write && !cpg_idle) begin
        $display("FAIL cycle %0d: table write while a generator reads", cycle);
        failures++;
      end
      started += int'(peak_started);
      dropped += int'(peak_dropped);
      nonzero += int'(sum_i != '0);
      @(negedge clk);
    end

    $display("cfr_cpg_pool N_CPG=%0d: %0d cycles, %0d started, %0d dropped, %0d nonzero sums, %0d failures", N_CPG,
             cycles, started, dropped, nonzero, failures);
    if (failures == 0 && started > 0 && dropped > 0 && nonzero > 0) begin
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
