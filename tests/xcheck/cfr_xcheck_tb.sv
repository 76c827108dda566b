`timescale 1ns/1ps

module cfr_xcheck_tb;

  localparam real CORE_HALF = 6.6665;
  localparam real DAC_HALF  = 6.6665;
  localparam real REG_HALF  = 25.0;
  localparam real RESET_NS  = 250.0;   // above the 200 ns minimum of every reset

  logic        clk_core = 1'b0;
  logic        clk_dac  = 1'b0;
  logic        clk_reg  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_dac_n  = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic [9:0]  sym_i = '0;
  logic [9:0]  sym_q = '0;
  logic [1:0]  sym_ring = '0;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [31:0] pd_data;
  logic        pd_valid;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cfr dut (.*);

  // CLOCKS
  // clk_dac starts 3.1 ns late so that its edges never meet clk_core's.
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(DAC_HALF) clk_dac = ~clk_dac;
  end
  always #(REG_HALF) clk_reg = ~clk_reg;

  // CHECKERS
  bit checking = 1'b0;
  int x_count = 0;
  int pd_valid_cycles = 0;
  int ack_count = 0;

  task automatic report_x(input string name, input logic [31:0] value);
    x_count++;
    if (x_count <= 20) begin
      $error("XCHECK %s is %b at %t", name, value, $realtime);
    end
  endtask

  always @(sym_ready or pd_valid or reg_ack or scan_out) begin
    if (checking) begin
      if ($isunknown(sym_ready)) report_x("sym_ready", 32'(sym_ready));
      if ($isunknown(pd_valid)) report_x("pd_valid", 32'(pd_valid));
      if ($isunknown(reg_ack)) report_x("reg_ack", 32'(reg_ack));
      if ($isunknown(scan_out)) report_x("scan_out", 32'(scan_out));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({sym_ready, scan_out})) report_x("sym_ready/scan_out", 32'({sym_ready, scan_out}));
    end
  end

  always @(negedge clk_dac) begin
    if (checking) begin
      if ($isunknown(pd_valid)) report_x("pd_valid", 32'(pd_valid));
      if (pd_valid === 1'b1) begin
        pd_valid_cycles++;
        if ($isunknown(pd_data)) report_x("pd_data", pd_data);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) report_x("reg_ack", 32'(reg_ack));
      if (reg_ack === 1'b1) begin
        ack_count++;
        if ($isunknown(reg_rdata)) report_x($sformatf("reg_rdata of address %h", reg_addr), reg_rdata);
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1) begin
      $error("XCHECK no reg_ack for address %h", address);
      x_count++;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (4) @(negedge clk_reg);
  endtask

  // SYMBOL SOURCE
  // A defined, changing symbol is offered in every slot once the run is under way.
  bit offering = 1'b0;
  logic [15:0] lfsr = 16'hace1;

  always @(posedge clk_core) begin
    if (offering) begin
      sym_valid <= 1'b1;
      if (sym_ready === 1'b1) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        sym_i <= lfsr[9:0];
        sym_q <= lfsr[15:6];
        sym_ring <= lfsr[1:0];
      end
    end else begin
      sym_valid <= 1'b0;
    end
  end

  // RESET PULSES
  task automatic pulse_reset(input int domain);
    @(negedge clk_reg);
    case (domain)
      0: rst_core_n = 1'b0;
      1: rst_dac_n = 1'b0;
      2: rst_reg_n = 1'b0;
      default: begin
        rst_core_n = 1'b0;
        rst_dac_n = 1'b0;
        rst_reg_n = 1'b0;
      end
    endcase
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);
  endtask

  // Capture runs with the stream, so that the capture window holds written entries when it is read.
  task automatic enable_stream();
    reg_access(1'b1, 12'h000, 32'h0000_0005);
    reg_access(1'b0, 12'h000, 32'h0);
    reg_access(1'b0, 12'h001, 32'h0);
  endtask

  task automatic read_capture();
    reg_access(1'b0, 12'h800, 32'h0);
    reg_access(1'b1, 12'h000, 32'h0000_0001);
    for (int address = 12'h800; address <= 12'h803; address++) begin
      reg_access(1'b0, 12'(address), 32'h0);
    end
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 12);

    // Resets are released one domain at a time, each with every clock running.
    #(RESET_NS);
    rst_reg_n = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b1;
    #(RESET_NS);
    rst_dac_n = 1'b1;
    repeat (8) @(posedge clk_reg);
    checking = 1'b1;

    // Every readable register once at its reset value, then a write and a read back.
    for (int address = 12'h000; address <= 12'h009; address++) begin
      reg_access(1'b0, 12'(address), 32'h0);
    end
    for (int address = 12'h020; address <= 12'h023; address++) begin
      reg_access(1'b0, 12'(address), 32'h0);
    end
    for (int address = 12'h040; address <= 12'h057; address++) begin
      reg_access(1'b0, 12'(address), 32'h0);
    end
    reg_access(1'b1, 12'h009, 32'h5a5a_0ff0);
    reg_access(1'b0, 12'h009, 32'h0);
    offering = 1'b1;
    enable_stream();
    repeat (60) @(posedge clk_reg);
    read_capture();

    // Each reset alone in mid-traffic, then all together.
    pulse_reset(0);
    enable_stream();
    repeat (30) @(posedge clk_reg);
    pulse_reset(1);
    repeat (30) @(posedge clk_reg);
    pulse_reset(2);
    reg_access(1'b0, 12'h009, 32'h0);
    read_capture();
    repeat (30) @(posedge clk_reg);
    pulse_reset(3);
    enable_stream();
    repeat (40) @(posedge clk_reg);

    // VERDICT
    // A run that never saw valid data or an acknowledge has checked nothing, so it fails too.
    if (pd_valid_cycles < 100) begin
      $error("XCHECK pd_valid was high in only %0d clk_dac cycles", pd_valid_cycles);
      x_count++;
    end
    if (ack_count < 10) begin
      $error("XCHECK only %0d register acknowledges", ack_count);
      x_count++;
    end
    if (x_count == 0) begin
      $display("XCHECK PASS pd_valid cycles %0d, acknowledges %0d", pd_valid_cycles, ack_count);
    end else begin
      $display("XCHECK FAIL %0d findings", x_count);
    end
    $finish;
  end

  initial begin
    #400us;
    $error("XCHECK watchdog expired");
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
