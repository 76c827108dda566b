`timescale 1ns / 1ps

module cfr_symbol_in_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       enable = 1'b0;
  logic [9:0] sym_i = '0;
  logic [9:0] sym_q = '0;
  logic [1:0] sym_ring = '0;
  logic       sym_valid = 1'b0;
  logic       sym_ready;
  logic       symbol_strobe;
  logic [9:0] symbol_i;
  logic [9:0] symbol_q;
  logic [1:0] symbol_ring;
  logic       underrun;

  always #6.667 clk = ~clk;

  cfr_symbol_in dut (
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

  // REFERENCE
  // Cycle 0 is the first cycle with rst_n high; slot cycles are those with cycle % 4 == 0.
  int          failures = 0;
  int          transfers = 0;
  int          underruns = 0;
  int          zero_slots = 0;
  int          cycle;
  logic        last_enable;
  logic        last_ready;
  logic        last_valid;
  logic [21:0] last_symbol;

  task automatic expect_bit(input string name, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("FAIL cycle %0d: %s %0d, expected %0d", cycle, name, actual, expected);
      failures++;
    end
  endtask

  task automatic step(input int valid_percent, input int enable_percent);
    logic expected_ready;
    expected_ready = (cycle > 0) && (cycle % 4 == 0) && last_enable;
    expect_bit("sym_ready", sym_ready, expected_ready);
    expect_bit("symbol_strobe", symbol_strobe, cycle % 4 == 1);
    expect_bit("underrun", underrun, (cycle > 0) && last_ready && !last_valid);
    if (cycle % 4 == 1) begin
      if (last_ready && last_valid) begin
        if ({symbol_ring, symbol_q, symbol_i} !== last_symbol) begin
          $display("FAIL cycle %0d: symbol not passed on", cycle);
          failures++;
        end
        transfers++;
      end else begin
        if ({symbol_ring, symbol_q, symbol_i} !== 22'd0) begin
          $display("FAIL cycle %0d: empty slot not zero", cycle);
          failures++;
        end
        zero_slots++;
      end
    end
    if (underrun) begin
      underruns++;
    end
    if ($urandom_range(99) < enable_percent) begin
      enable = ~enable;
    end
    sym_valid = ($urandom_range(99) < valid_percent);
    sym_i = 10'($urandom);
    sym_q = 10'($urandom);
    sym_ring = 2'($urandom);
    last_enable = enable;
    last_ready = sym_ready;
    last_valid = sym_valid;
    last_symbol = {sym_ring, sym_q, sym_i};
    cycle++;
    @(negedge clk);
  endtask

  task automatic reset_now();
    rst_n <= 1'b0;
    @(negedge clk);
    #1;
    expect_bit("sym_ready in reset", sym_ready, 1'b0);
    expect_bit("underrun in reset", underrun, 1'b0);
    rst_n <= 1'b1;
    cycle = 0;
    last_enable = 1'b0;
    last_ready = 1'b0;
    last_valid = 1'b0;
  endtask

  initial begin
    repeat (2) @(negedge clk);
    reset_now();
    enable = 1'b1;
    repeat (400) step(80, 0);
    repeat (400) step(50, 3);
    repeat (6) step(100, 0);
    reset_now();
    repeat (400) step(90, 2);
    enable = 1'b1;
    repeat (101) step(100, 0);
    reset_now();
    repeat (200) step(30, 5);
    $display("cfr_symbol_in: %0d transfers, %0d underruns, %0d zero slots, %0d failures", transfers, underruns,
             zero_slots, failures);
    if (failures == 0 && transfers > 100 && underruns > 10) begin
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
