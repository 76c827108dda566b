`timescale 1ns / 1ps

module cfr_error_tb;

  localparam int FIELDS = 7;
  localparam int MAX_RECORDS = 8192;
  localparam int START_DELAY = 7;
  localparam int ERROR_DELAY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        peak = 1'b0;
  logic [15:0] peak_i = '0;
  logic [15:0] peak_q = '0;
  logic [16:0] peak_tk = '0;
  logic [2:0]  peak_phase = '0;
  logic        pulse_start;
  logic [2:0]  pulse_phase;
  logic [15:0] error_i;
  logic [15:0] error_q;

  always #6.667 clk = ~clk;

  cfr_error dut (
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

  // EXPECTED EVENTS
  typedef struct {
    longint     cycle;
    logic [2:0] phase;
    logic [15:0] error_i;
    logic [15:0] error_q;
  } event_t;

  event_t      start_queue [$];
  event_t      error_queue [$];
  logic [31:0] vectors [MAX_RECORDS * FIELDS + 1];
  longint      cycle = 0;
  int          failures = 0;
  int          checked = 0;
  logic [2:0]  next_phase = '0;
  logic        phase_due = 1'b0;

  // CHECKER
  // Outputs are sampled on the falling edge, where every flop has settled.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pulse_start) begin
      if (start_queue.size() == 0 || start_queue[0].cycle != cycle) begin
        $display("FAIL cycle %0d: unexpected pulse_start", cycle);
        failures++;
      end else begin
        if (pulse_phase !== start_queue[0].phase) begin
          $display("FAIL cycle %0d: phase %0d, expected %0d", cycle, pulse_phase, start_queue[0].phase);
          failures++;
        end
        error_queue.push_back('{cycle + ERROR_DELAY, start_queue[0].phase, start_queue[0].error_i,
                                start_queue[0].error_q});
        void'(start_queue.pop_front());
      end
    end else if (start_queue.size() != 0 && start_queue[0].cycle == cycle) begin
      $display("FAIL cycle %0d: pulse_start missing", cycle);
      failures++;
      void'(start_queue.pop_front());
    end
    if (error_queue.size() != 0 && error_queue[0].cycle == cycle) begin
      if (error_i !== error_queue[0].error_i || error_q !== error_queue[0].error_q) begin
        $display("FAIL cycle %0d: error (%0d, %0d), expected (%0d, %0d)", cycle, $signed(error_i),
                 $signed(error_q), $signed(error_queue[0].error_i), $signed(error_queue[0].error_q));
        failures++;
      end
      checked++;
      void'(error_queue.pop_front());
    end
  end

  // STIMULUS
  task automatic idle_cycle();
    peak <= 1'b0;
    peak_i <= 16'($urandom);
    peak_q <= 16'($urandom);
    peak_tk <= 17'($urandom);
    peak_phase <= phase_due ? next_phase : 3'($urandom);
    phase_due = 1'b0;
    @(negedge clk);
  endtask

  task automatic peak_cycle(input logic [15:0] x_i, input logic [15:0] x_q, input logic [16:0] tk,
                            input logic [2:0] phase, input logic [15:0] e_i, input logic [15:0] e_q);
    peak <= 1'b1;
    peak_i <= x_i;
    peak_q <= x_q;
    peak_tk <= tk;
    peak_phase <= phase_due ? next_phase : 3'($urandom);
    next_phase = phase;
    phase_due = 1'b1;
    start_queue.push_back('{cycle + START_DELAY, phase, e_i, e_q});
    @(negedge clk);
  endtask

  initial begin
    string path;
    int    records;
    int    base;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh({path, "/error.hex"}, vectors);
    records = int'(vectors[0]);
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "bad vector file");
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int record = 0; record < records; record++) begin
      base = 1 + record * FIELDS;
      peak_cycle(vectors[base+1][15:0], vectors[base+2][15:0], vectors[base+3][16:0], vectors[base+4][2:0],
                 vectors[base+5][15:0], vectors[base+6][15:0]);
      repeat (vectors[base]) idle_cycle();
    end
    repeat (12) idle_cycle();

    // RESET IN FLIGHT
    // Peaks still in the pipeline when reset is asserted must never start a pulse.
    peak_cycle(16'd20000, 16'd20000, 17'd1000, 3'd3, 16'd0, 16'd0);
    idle_cycle();
    idle_cycle();
    rst_n <= 1'b0;
    start_queue.delete();
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (12) idle_cycle();

    if (start_queue.size() != 0 || error_queue.size() != 0) begin
      $display("FAIL: %0d starts and %0d errors never seen", start_queue.size(), error_queue.size());
      failures++;
    end
    $display("cfr_error: %0d peaks checked, %0d failures", checked, failures);
    if (failures == 0 && checked == records) begin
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
