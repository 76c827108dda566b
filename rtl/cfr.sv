// Crest-factor reduction block: shaper, peak cancellation, output FIFO, capture and registers.
module cfr #(
  parameter int N_CPG = 5
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_dac,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_dac_n,
  input  logic        rst_reg_n,
  // symbol port (clk_core)
  input  logic [9:0]  sym_i,
  input  logic [9:0]  sym_q,
  input  logic [1:0]  sym_ring,
  input  logic        sym_valid,
  output logic        sym_ready,
  // predistorter port (clk_dac)
  output logic [31:0] pd_data,
  output logic        pd_valid,
  // register port (clk_reg)
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst_core_sync_n;
  logic rst_dac_sync_n;
  logic rst_reg_sync_n;

  // CLK_CORE LEAF CLOCKS
  logic clk_control;
  logic clk_taps;
  logic clk_ring;
  logic clk_symbol_in;
  logic clk_shaper;
  logic clk_peak_detect;
  logic clk_error;
  logic clk_cpg_pool;
  logic clk_delay;
  logic clk_cancel;
  logic clk_fifo;
  logic clk_capture;

  // CLK_REG LEAF CLOCK
  logic clk_reg_file;

  // CONTROL
  logic          ctrl_enable;
  logic          ctrl_cancel_enable;
  logic          ctrl_capture_run;
  logic          capture_clear;
  logic          taps_write;
  logic          ring_write;
  logic          scratch_write;
  logic [383:0]  taps;
  logic [127:0]  ring_t2;
  logic [67:0]   ring_tk;
  logic          table_write;
  logic [8:0]    table_address;
  logic [31:0]   table_data;

  // DATAPATH
  logic          symbol_strobe;
  logic [9:0]    symbol_i;
  logic [9:0]    symbol_q;
  logic [1:0]    symbol_ring;
  logic          underrun;
  logic [15:0]   y_i;
  logic [15:0]   y_q;
  logic [1:0]    y_ring;
  logic          peak;
  logic [15:0]   peak_i;
  logic [15:0]   peak_q;
  logic [16:0]   peak_tk;
  logic [2:0]    peak_phase;
  logic          pulse_start;
  logic [2:0]    pulse_phase;
  logic [15:0]   error_i;
  logic [15:0]   error_q;
  logic [18:0]   sum_i;
  logic [18:0]   sum_q;
  logic          cpg_idle;
  logic          peak_started;
  logic          peak_dropped;
  logic [15:0]   delayed_i;
  logic [15:0]   delayed_q;
  logic          delay_filled;
  logic [7:0]    delay_depth;
  logic [15:0]   sample_i;
  logic [15:0]   sample_q;
  logic          sample_valid;

  // FIFO AND CAPTURE
  logic          fifo_discard;
  logic          fifo_overflow;
  logic          fifo_underflow;
  logic          fifo_running;
  logic [10:0]   capture_pointer;
  logic          capture_wrapped;
  logic [3:0]    capture_select;
  logic [8:0]    capture_row;
  logic [3:0][31:0] capture_data;
  logic          capture_stopped;

  // REGISTER BRIDGE
  logic          core_start;
  logic          core_ready;
  logic          core_done;
  logic [31:0]   core_rdata;
  logic          access;
  logic          access_we;
  logic [11:0]   access_address;
  logic [31:0]   access_wdata;
  logic          access_done;
  logic [31:0]   access_rdata;

  // Scan chains are stitched after placement, so the scan outputs are tied low here.
  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  cfr_reset_sync u_reset_core (
    .clk         (clk_control),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_sync_n)
  );

  cfr_reset_sync u_reset_dac (
    .clk         (clk_dac),
    .rst_async_n (rst_dac_n),
    .test_mode   (test_mode),
    .rst_n       (rst_dac_sync_n)
  );

  cfr_reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (rst_reg_sync_n)
  );

  // CLK_CORE GATES
  // Every clk_core leaf group sits below exactly one gate, so that gated and free groups see the
  // same insertion delay. Groups without an enable get a gate that is always enabled.
  cfr_clock_gate u_cg_control (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_control)
  );

  cfr_clock_gate u_cg_taps (
    .clk     (clk_core),
    .enable  (taps_write),
    .scan_en (scan_en),
    .gclk    (clk_taps)
  );

  cfr_clock_gate u_cg_ring (
    .clk     (clk_core),
    .enable  (ring_write),
    .scan_en (scan_en),
    .gclk    (clk_ring)
  );

  cfr_clock_gate u_cg_symbol_in (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_symbol_in)
  );

  cfr_clock_gate u_cg_shaper (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_shaper)
  );

  cfr_clock_gate u_cg_peak_detect (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_peak_detect)
  );

  cfr_clock_gate u_cg_error (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_error)
  );

  cfr_clock_gate u_cg_cpg_pool (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_cpg_pool)
  );

  cfr_clock_gate u_cg_delay (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_delay)
  );

  cfr_clock_gate u_cg_cancel (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_cancel)
  );

  cfr_clock_gate u_cg_fifo (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_fifo)
  );

  cfr_clock_gate u_cg_capture (
    .clk     (clk_core),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (clk_capture)
  );

  // CLK_REG GATE
  cfr_clock_gate u_cg_reg_file (
    .clk     (clk_reg),
    .enable  (scratch_write),
    .scan_en (scan_en),
    .gclk    (clk_reg_file)
  );

  // SYMBOL INPUT AND SHAPER
  cfr_symbol_in u_symbol_in (
    .clk           (clk_symbol_in),
    .rst_n         (rst_core_sync_n),
    .enable        (ctrl_enable),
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
    .clk           (clk_shaper),
    .rst_n         (rst_core_sync_n),
    .taps          (taps),
    .symbol_strobe (symbol_strobe),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q),
    .symbol_ring   (symbol_ring),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_ring        (y_ring)
  );

  // DETECTION PATH
  cfr_peak_detect u_peak_detect (
    .clk        (clk_peak_detect),
    .rst_n      (rst_core_sync_n),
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
    .clk         (clk_error),
    .rst_n       (rst_core_sync_n),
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
    .clk           (clk_cpg_pool),
    .clk_ungated   (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .cancel_enable (ctrl_cancel_enable),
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

  // STREAM PATH
  cfr_delay u_delay (
    .clk       (clk_delay),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .y_i       (y_i),
    .y_q       (y_q),
    .delayed_i (delayed_i),
    .delayed_q (delayed_q),
    .filled    (delay_filled),
    .depth     (delay_depth)
  );

  cfr_cancel u_cancel (
    .clk          (clk_cancel),
    .rst_n        (rst_core_sync_n),
    .delayed_i    (delayed_i),
    .delayed_q    (delayed_q),
    .filled       (delay_filled),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid)
  );

  // OUTPUT FIFO
  cfr_out_fifo u_out_fifo (
    .clk_core     (clk_fifo),
    .rst_core_n   (rst_core_sync_n),
    .enable       (ctrl_enable),
    .sample_data  ({sample_q, sample_i}),
    .sample_valid (sample_valid),
    .discard      (fifo_discard),
    .overflow     (fifo_overflow),
    .underflow    (fifo_underflow),
    .running      (fifo_running),
    .clk_dac      (clk_dac),
    .rst_dac_n    (rst_dac_sync_n),
    .pd_data      (pd_data),
    .pd_valid     (pd_valid)
  );

  // CAPTURE
  cfr_capture u_capture (
    .clk_core      (clk_capture),
    .rst_core_n    (rst_core_sync_n),
    .scan_en       (scan_en),
    .enable        (ctrl_enable),
    .capture_run   (ctrl_capture_run),
    .capture_clear (capture_clear),
    .sample_data   ({sample_q, sample_i}),
    .sample_valid  (sample_valid),
    .pointer       (capture_pointer),
    .wrapped       (capture_wrapped),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_sync_n),
    .read_select   (capture_select),
    .read_row      (capture_row),
    .read_data     (capture_data),
    .stopped       (capture_stopped)
  );

  // REGISTERS
  cfr_regs u_regs (
    .clk_reg         (clk_reg),
    .clk_reg_file    (clk_reg_file),
    .rst_n           (rst_reg_sync_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .scratch_write   (scratch_write),
    .core_start      (core_start),
    .core_ready      (core_ready),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .capture_select  (capture_select),
    .capture_row     (capture_row),
    .capture_data    (capture_data),
    .capture_stopped (capture_stopped)
  );

  cfr_reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_sync_n),
    .start          (core_start),
    .start_we       (reg_we),
    .start_address  (reg_addr),
    .start_wdata    (reg_wdata),
    .ready          (core_ready),
    .done           (core_done),
    .done_rdata     (core_rdata),
    .clk_core       (clk_control),
    .rst_core_n     (rst_core_sync_n),
    .access         (access),
    .access_we      (access_we),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  cfr_core_regs u_core_regs (
    .clk_core        (clk_control),
    .clk_taps        (clk_taps),
    .clk_ring        (clk_ring),
    .rst_n           (rst_core_sync_n),
    .access          (access),
    .access_we       (access_we),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .taps_write      (taps_write),
    .ring_write      (ring_write),
    .enable          (ctrl_enable),
    .cancel_enable   (ctrl_cancel_enable),
    .capture_run     (ctrl_capture_run),
    .capture_clear   (capture_clear),
    .taps            (taps),
    .ring_t2         (ring_t2),
    .ring_tk         (ring_tk),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .cpg_idle        (cpg_idle),
    .underrun        (underrun),
    .peak_started    (peak_started),
    .peak_dropped    (peak_dropped),
    .fifo_discard    (fifo_discard),
    .fifo_overflow   (fifo_overflow),
    .fifo_underflow  (fifo_underflow),
    .fifo_running    (fifo_running),
    .capture_wrapped (capture_wrapped),
    .capture_pointer (capture_pointer),
    .delay_filled    (delay_filled),
    .delay_depth     (delay_depth)
  );

endmodule
