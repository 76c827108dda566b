// Capture of the last 2,048 output samples for readback on clk_reg.
module cfr_capture (
  // write side (clk_core)
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             capture_run,
  input  logic             capture_clear,  // CAPTURE_RUN written from 0 to 1
  input  logic [31:0]      sample_data,
  input  logic             sample_valid,
  output logic [10:0]      pointer,        // next entry to be written
  output logic             wrapped,
  // read side (clk_reg)
  input  logic             clk_reg,
  input  logic             rst_reg_n,
  input  logic [3:0]       read_select,    // one buffer, one cycle
  input  logic [8:0]       read_row,
  output logic [3:0][31:0] read_data,
  output logic             stopped         // capture seen stopped on clk_reg
);

  logic [3:0]  write_select;
  logic [8:0]  write_row;
  logic [31:0] write_data;
  logic        write_now;
  logic        run_seen;
  logic [10:0] entry;                      // entry of a sample offered now

  // WRITE POINTER
  // The clear comes in the first cycle of a run, which can also offer a sample: that sample
  // goes to entry 0.
  assign write_now = capture_run & enable & sample_valid;
  assign entry = capture_clear ? 11'd0 : pointer;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pointer <= 11'd0;
      wrapped <= 1'b0;
    end else if (write_now) begin
      pointer <= entry + 11'd1;
      wrapped <= (wrapped & ~capture_clear) | (entry == 11'h7FF);
    end else if (capture_clear) begin
      pointer <= 11'd0;
      wrapped <= 1'b0;
    end
  end

  // WRITE PORT REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_select <= 4'd0;
    end else begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        write_select[buffer] <= write_now & (entry[10:9] == 2'(buffer));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_now) begin
      write_row  <= entry[8:0];
      write_data <= sample_data;
    end
  end

  // BUFFERS
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    cfr_sram_512x32 u_sram (
      .clk0    (clk_core),
      .scan_en (scan_en),
      .en0     (write_select[buffer]),
      .we0     (1'b1),
      .addr0   (write_row),
      .wdata0  (write_data),
      .rdata0  (),
      .clk1    (clk_reg),
      .en1     (read_select[buffer]),
      .addr1   (read_row),
      .rdata1  (read_data[buffer])
    );
  end

  // STOPPED FLAG TO CLK_REG
  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_run (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (capture_run),
    .q     (run_seen)
  );

  assign stopped = ~run_seen;

endmodule
