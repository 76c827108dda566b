// Pool of cancellation pulse generators with their pulse-table copies and the sum of their outputs.
module cfr_cpg_pool #(
  parameter int N_CPG = 4
) (
  input  logic        clk,
  input  logic        clk_ungated,     // clk_core ahead of any gate, for the generator gates only
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cancel_enable,
  input  logic        pulse_start,
  input  logic [2:0]  pulse_phase,
  input  logic [15:0] error_i,
  input  logic [15:0] error_q,
  input  logic        table_write,     // only while every generator is idle
  input  logic [8:0]  table_address,
  input  logic [31:0] table_data,
  output logic [18:0] sum_i,
  output logic [18:0] sum_q,
  output logic        cpg_idle,
  output logic        peak_started,
  output logic        peak_dropped
);

  localparam int COPIES = (N_CPG + 1) / 2;

  // ALLOCATION
  // A peak takes the lowest-numbered free generator. With none free it is dropped.
  logic [N_CPG-1:0] free;
  logic [N_CPG-1:0] active;
  logic [N_CPG-1:0] start;
  logic             request;

  assign request = pulse_start & cancel_enable;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int k = 0; k < N_CPG; k++) begin
      start[k] = request & free[k] & ~taken;
      taken = taken | free[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_started <= 1'b0;
      peak_dropped <= 1'b0;
    end else begin
      peak_started <= request & (|free);
      peak_dropped <= request & ~(|free);
    end
  end

  // The table port is free for a write only when no generator reads it.
  assign cpg_idle = ~(|active);

  // GENERATORS
  // Each generator gates clk_ungated itself, so that its flops sit below one gate level like every
  // other clk_core group. The port arrays are rounded up to whole copies, and with an odd count the
  // last port 1 stays idle.
  localparam int PORTS = 2 * COPIES;

  logic [PORTS-1:0] table_read;
  logic [8:0]       read_address [PORTS];
  logic [15:0]      table_tap [PORTS];
  logic [15:0]      unused_table_high [PORTS];
  logic [16:0]      contribution_i [N_CPG];
  logic [16:0]      contribution_q [N_CPG];

  for (genvar k = 0; k < N_CPG; k++) begin : g_cpg
    cfr_cpg u_cpg (
      .clk            (clk_ungated),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (start[k]),
      .start_phase    (pulse_phase),
      .error_i        (error_i),
      .error_q        (error_q),
      .table_tap      (table_tap[k]),
      .free           (free[k]),
      .active         (active[k]),
      .table_read     (table_read[k]),
      .table_address  (read_address[k]),
      .contribution_i (contribution_i[k]),
      .contribution_q (contribution_q[k])
    );
  end

  for (genvar k = N_CPG; k < PORTS; k++) begin : g_idle_port
    assign table_read[k] = 1'b0;
    assign read_address[k] = 9'd0;
  end

  // PULSE TABLES
  // Copy c serves generator 2c on port 0 and generator 2c+1 on port 1. Port 0 also takes the table
  // writes, which go to every copy in the same cycle.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_table
    cfr_sram_512x32 u_table (
      .clk0    (clk),
      .scan_en (scan_en),
      .en0     (table_write | table_read[2*copy]),
      .we0     (table_write),
      .addr0   (table_write ? table_address : read_address[2*copy]),
      .wdata0  (table_data),
      .rdata0  ({unused_table_high[2*copy], table_tap[2*copy]}),
      .clk1    (clk),
      .en1     (table_read[2*copy+1]),
      .addr1   (read_address[2*copy+1]),
      .rdata1  ({unused_table_high[2*copy+1], table_tap[2*copy+1]})
    );
  end

  // SUM
  // The sum of five 17-bit contributions stays within 19 bits.
  logic [18:0] total_i;
  logic [18:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int k = 0; k < N_CPG; k++) begin
      total_i = total_i + {{2{contribution_i[k][16]}}, contribution_i[k]};
      total_q = total_q + {{2{contribution_q[k][16]}}, contribution_q[k]};
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
