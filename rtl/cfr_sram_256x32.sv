// Dual-port 256x32 SRAM with read data registered on both ports.
module cfr_sram_256x32 (
  input  logic        clk0,
  input  logic        scan_en,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic        select0;
  logic        select1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_pending;
  logic        read1_pending;

  // CHIP SELECTS
  // Both selects are held off during scan shift so that the macro contents and pins stay quiet.
  assign select0 = en0 & ~scan_en;
  assign select1 = en1 & ~scan_en;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~select0),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (~select1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // PORT 0 READ REGISTER
  // The macro drives dout after the falling edge and lets it go after the next rising edge, so the
  // data is taken at that rising edge and held until the next read.
  always_ff @(posedge clk0) begin
    read0_pending <= select0 & ~we0;
  end

  always_ff @(posedge clk0) begin
    if (read0_pending) begin
      rdata0 <= macro_dout0;
    end
  end

  // PORT 1 READ REGISTER
  always_ff @(posedge clk1) begin
    read1_pending <= select1;
  end

  always_ff @(posedge clk1) begin
    if (read1_pending) begin
      rdata1 <= macro_dout1;
    end
  end

endmodule
