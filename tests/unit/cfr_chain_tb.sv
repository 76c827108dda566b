`timescale 1ns / 1ps

module cfr_chain_tb #(
  parameter int N_CPG = 4
);

  // Cycle 0 is the first cycle out of reset. Slot M is offered in cycle 4M, and sample n of the
  // model leaves the shaper in cycle n + 5 and the cancellation stage in cycle n + OUTPUT_CYCLE.
  localparam int OUTPUT_CYCLE = 54;
  localparam int COUNT_CYCLE = 16;
  localparam int TABLE_WRITES = 512;
  localparam int MAX_SLOTS = 2048;
  localparam int MAX_CYCLES = 4 * MAX_SLOTS + 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #6.667 clk = ~clk;

  // CHAIN
  logic         enable = 1'b0;
  logic         cancel_enable = 1'b0;
  logic [9:0]   sym_i = '0;
  logic [9:0]   sym_q = '0;
  logic [1:0]   sym_ring = '0;
  logic         sym_valid = 1'b0;
  logic         sym_ready;
  logic [383:0] taps = '0;
  logic [127:0] ring_t2 = '0;
  logic [67:0]  ring_tk = '0;
  logic         table_write = 1'b0;
  logic [8:0]   table_address = '0;
  logic [31:0]  table_data = '0;

  logic         symbol_strobe;
  logic [9:0]   symbol_i;
  logic [9:0]   symbol_q;
  logic [1:0]   symbol_ring;
  logic         underrun;
  logic [15:0]  y_i;
  logic [15:0]  y_q;
  logic [1:0]   y_ring;
  logic         peak;
  logic [15:0]  peak_i;
  logic [15:0]  peak_q;
  logic [16:0]  peak_tk;
  logic [2:0]   peak_phase;
  logic         pulse_start;
  logic [2:0]   pulse_phase;
  logic [15:0]  error_i;
  logic [15:0]  error_q;
  logic [18:0]  sum_i;
  logic [18:0]  sum_q;
  logic         cpg_idle;
  logic         peak_started;
  logic         peak_dropped;
  logic [15:0]  delayed_i;
  logic [15:0]  delayed_q;
  logic         filled;
  logic [7:0]   depth;
  logic [15:0]  sample_i;
  logic [15:0]  sample_q;
  logic         sample_valid;

  cfr_symbol_in u_symbol_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_ring      (sym_ring),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .symbol_strobe (symbol_strobe),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .symbol_ring   (symbol_ring),
    .underrun      (underrun)
  );

  cfr_shaper u_shaper (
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

  cfr_peak_detect u_peak_detect (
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

  cfr_error u_error (
    .clk         (clk),
    .rst_n       (rst_n),
    .peak        (peak),
    .peak_i      (peak_i),
    .peak_q      (peak_q),
    .peak_tk     (peak_tk),
    .peak_phase  (peak_phase),
    .pulse_start (pulse_start),
    .pulse_phase (pulse_phase),
    .error_i     (error_i),
    .error_q     (error_q)
  );

  cfr_cpg_pool #(
    .N_CPG (N_CPG)
  ) u_cpg_pool (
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

  cfr_delay u_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .y_i       (y_i),
    .y_q       (y_q),
    .delayed_i (delayed_i),
    .delayed_q (delayed_q),
    .filled    (filled),
    .depth     (depth)
  );

  cfr_cancel u_cancel (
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

  // VECTORS
  logic [31:0] slots [4 * MAX_SLOTS + 1];
  logic [31:0] controls [3 * MAX_CYCLES + 1];
  logic [31:0] pulse [513];
  logic [31:0] tap_words [49];
  logic [31:0] ring_words [17];
  logic [31:0] expected [4 * 4 * MAX_SLOTS + 1];
  int          slot_count;
  int          cycle_count;
  int          sample_count;

  function automatic logic [31:0] control(input int cycle, input int index);
    return controls[1 + 3 * ((cycle < cycle_count) ? cycle : cycle_count - 1) + index];
  endfunction

  // CHECKS
  int     failures = 0;
  int     compared = 0;
  int     started = 0;
  int     dropped = 0;
  int     underruns = 0;
  int     first_valid = -1;
  int     accepted_at [$];

  task automatic check(input int cycle);
    int n;
    if (sample_valid && first_valid < 0) begin
      first_valid = cycle;
    end
    n = cycle - OUTPUT_CYCLE;
    if (n >= 0 && n < sample_count - 64) begin
      if (!sample_valid || sample_i !== expected[1 + 4 * n][15:0] || sample_q !== expected[2 + 4 * n][15:0]) begin
        if (failures < 20) begin
          $display("FAIL sample %0d: (%0d, %0d) valid %0d, expected (%0d, %0d)", n, $signed(sample_i),
                   $signed(sample_q), sample_valid, $signed(expected[1 + 4 * n][15:0]),
                   $signed(expected[2 + 4 * n][15:0]));
        end
        failures++;
      end
      compared++;
    end else if (n < 0 && sample_valid && (sample_i !== 16'd0 || sample_q !== 16'd0)) begin
      $display("FAIL cycle %0d: output before sample 0 is not zero", cycle);
      failures++;
    end
    n = cycle - COUNT_CYCLE;
    if (n >= 0 && n < sample_count - 64) begin
      if (peak_started !== expected[3 + 4 * n][0] || peak_dropped !== expected[4 + 4 * n][0]) begin
        $display("FAIL sample %0d: started %0d dropped %0d, expected %0d %0d", n, peak_started, peak_dropped,
                 expected[3 + 4 * n][0], expected[4 + 4 * n][0]);
        failures++;
      end
    end
    started += int'(peak_started);
    dropped += int'(peak_dropped);
    underruns += int'(underrun);
    if (table_write && !cpg_idle) begin
      $display("FAIL cycle %0d: table write while a generator reads", cycle);
      failures++;
    end
  endtask

  // STIMULUS
  // Everything is driven on the falling edge for the cycle that follows it.
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/chain_slots.hex"}, slots);
    $readmemh({path, "/chain_controls.hex"}, controls);
    $readmemh({path, "/chain_pulse.hex"}, pulse);
    $readmemh({path, "/chain_taps.hex"}, tap_words);
    $readmemh({path, "/chain_rings.hex"}, ring_words);
    $readmemh($sformatf("%s/chain_expected_%0d.hex", path, N_CPG), expected);
    slot_count = int'(slots[0]);
    cycle_count = int'(controls[0]);
    sample_count = int'(expected[0]);
    if (slot_count <= 0 || slot_count > MAX_SLOTS || cycle_count > MAX_CYCLES || sample_count != 4 * slot_count) begin
      $fatal(1, "bad vector files");
    end

    enable = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cycle_count; c++) begin
      int slot;
      int tap_version;
      int ring_version;

      cancel_enable = control(c, 0)[0];
      ring_version = int'(control(c, 1));
      tap_version = int'(control(c, 2));
      for (int ring = 0; ring < 4; ring++) begin
        ring_t2[32*ring +: 32] = ring_words[1 + 2 * (4 * ring_version + ring)];
        ring_tk[17*ring +: 17] = 17'(ring_words[2 + 2 * (4 * ring_version + ring)]);
      end
      for (int k = 0; k < 24; k++) begin
        taps[16*k +: 16] = tap_words[1 + 24 * tap_version + k][15:0];
      end

      check(c);

      table_write = (c < TABLE_WRITES);
      table_address = 9'(c);
      table_data = pulse[1 + (c % TABLE_WRITES)];

      slot = c / 4;
      if (c % 4 == 0 && slot < slot_count) begin
        if (sym_ready !== (c > 0)) begin
          $display("FAIL cycle %0d: sym_ready %0d", c, sym_ready);
          failures++;
        end
        sym_valid = slots[1 + 4 * slot][0];
        sym_i = slots[2 + 4 * slot][9:0];
        sym_q = slots[3 + 4 * slot][9:0];
        sym_ring = slots[4 + 4 * slot][1:0];
        if (sym_valid && sym_ready) begin
          accepted_at.push_back(c);
        end
      end else if (c % 4 == 0) begin
        sym_valid = 1'b0;
      end else begin
        sym_valid = 1'($urandom);
        sym_i = 10'($urandom);
        sym_q = 10'($urandom);
        sym_ring = 2'($urandom);
      end
      @(negedge clk);
    end

    // The output of sample n = 4j + 12, the centre of the symbol accepted at the end of cycle 4j, is
    // loaded at the end of cycle n + OUTPUT_CYCLE - 1.
    $display("cfr_chain N_CPG=%0d: DEPTH %0d, first valid output in cycle %0d", N_CPG, depth, first_valid);
    $display("cfr_chain: latency from symbol acceptance to the cancellation output %0d cycles",
             12 + OUTPUT_CYCLE - 1);
    $display("cfr_chain: %0d samples compared, %0d pulses, %0d dropped, %0d underruns, %0d failures", compared,
             started, dropped, underruns, failures);
    if (failures == 0 && compared > 4000 && started > 0 && dropped > 0 && accepted_at.size() > 1000) begin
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
