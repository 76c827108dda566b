`timescale 1ns / 1ps

module cfr_delay_tb;

  localparam int DEPTH = 47;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] y_i = '0;
  logic [15:0] y_q = '0;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;
  logic        filled;
  logic [7:0]  depth;

  always #6.667 clk = ~clk;

  cfr_delay dut (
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

  int          failures = 0;
  int          checked = 0;
  logic [31:0] history [$];

  // Cycle 0 is the first cycle out of reset. The sample driven in cycle c must leave in cycle
  // c + DEPTH, and filled must rise exactly then.
  task automatic stream(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [31:0] word;
      word = $urandom;
      y_i <= word[15:0];
      y_q <= word[31:16];
      history.push_back(word);
      #1;
      if (filled !== (cycle >= DEPTH)) begin
        $display("FAIL cycle %0d: filled %0d", cycle, filled);
        failures++;
      end
      if (cycle >= DEPTH) begin
        if ({delayed_q, delayed_i} !== history[cycle - DEPTH]) begin
          $display("FAIL cycle %0d: delayed %h, expected %h", cycle, {delayed_q, delayed_i}, history[cycle - DEPTH]);
          failures++;
        end
        checked++;
      end
      @(negedge clk);
    end
  endtask

  task automatic reset_now();
    rst_n <= 1'b0;
    repeat (2) @(negedge clk);
    if (filled !== 1'b0) begin
      $display("FAIL: filled during reset");
      failures++;
    end
    rst_n <= 1'b1;
    history.delete();
  endtask

  initial begin
    repeat (2) @(negedge clk);
    reset_now();
    stream(700);
    reset_now();
    stream(30);
    reset_now();
    stream(300);
    if (depth !== 8'(DEPTH)) begin
      $display("FAIL: depth %0d", depth);
      failures++;
    end
    $display("cfr_delay: DEPTH %0d, %0d samples checked, %0d failures", depth, checked, failures);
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
