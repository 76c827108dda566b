// Symbol port that takes one symbol per four-cycle slot and fills empty slots with zero.
module cfr_symbol_in (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [9:0] sym_i,
  input  logic [9:0] sym_q,
  input  logic [1:0] sym_ring,
  input  logic       sym_valid,
  output logic       sym_ready,
  output logic       symbol_strobe,
  output logic [9:0] symbol_i,
  output logic [9:0] symbol_q,
  output logic [1:0] symbol_ring,
  output logic       underrun
);

  logic [1:0] slot_phase;
  logic       transfer;

  assign transfer = sym_ready & sym_valid;

  // SLOT TIMING
  // Slot cycles have slot phase 0. sym_ready is a flop, so enable is taken one cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
      sym_ready <= 1'b0;
      symbol_strobe <= 1'b0;
      underrun <= 1'b0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
      sym_ready <= enable & (slot_phase == 2'd3);
      symbol_strobe <= (slot_phase == 2'd0);
      underrun <= sym_ready & ~sym_valid;
    end
  end

  // SYMBOL REGISTER
  // Loaded every cycle, but read by the shaper only with symbol_strobe. A slot without a transfer
  // leaves a zero symbol of ring 0.
  always_ff @(posedge clk) begin
    symbol_i <= sym_i & {10{transfer}};
    symbol_q <= sym_q & {10{transfer}};
    symbol_ring <= sym_ring & {2{transfer}};
  end

endmodule
