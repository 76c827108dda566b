// Four-times polyphase root-raised-cosine interpolator over a six-symbol span.
module cfr_shaper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [383:0] taps,
  input  logic         symbol_strobe,
  input  logic [9:0]   symbol_i,
  input  logic [9:0]   symbol_q,
  input  logic [1:0]   symbol_ring,
  output logic [15:0]  y_i,
  output logic [15:0]  y_q,
  output logic [1:0]   y_ring
);

  localparam int SPAN = 6;
  localparam int PAIRS = SPAN / 2;

  // SYMBOL HISTORY
  // Entry k holds symbol M-k of the current slot M. The reset clears it, so the output starts from
  // zero symbols.
  logic signed [9:0] history_i [SPAN];
  logic signed [9:0] history_q [SPAN];
  logic [1:0]        history_ring [4];
  logic [1:0]        sample_phase;
  logic [1:0]        next_phase;

  assign next_phase = symbol_strobe ? 2'd0 : sample_phase + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_phase <= 2'd0;
      for (int k = 0; k < SPAN; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      for (int k = 0; k < 4; k++) begin
        history_ring[k] <= '0;
      end
    end else begin
      sample_phase <= next_phase;
      if (symbol_strobe) begin
        history_i[0] <= symbol_i;
        history_q[0] <= symbol_q;
        history_ring[0] <= symbol_ring;
        for (int k = 1; k < SPAN; k++) begin
          history_i[k] <= history_i[k-1];
          history_q[k] <= history_q[k-1];
        end
        for (int k = 1; k < 4; k++) begin
          history_ring[k] <= history_ring[k-1];
        end
      end
    end
  end

  // TAP SELECT
  // Taps of the coming sample phase are picked one cycle ahead, so the multipliers start from flops.
  logic signed [15:0] tap_select [SPAN];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SPAN; k++) begin
      tap_select[k] <= taps[16*(4*k + int'(next_phase)) +: 16];
    end
  end

  // PRODUCTS
  logic signed [25:0] product_i [SPAN];
  logic signed [25:0] product_q [SPAN];

  always_ff @(posedge clk) begin
    for (int k = 0; k < SPAN; k++) begin
      product_i[k] <= history_i[k] * tap_select[k];
      product_q[k] <= history_q[k] * tap_select[k];
    end
  end

  // PAIR SUMS
  logic signed [26:0] pair_i [PAIRS];
  logic signed [26:0] pair_q [PAIRS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_i[k] <= 27'(product_i[2*k]) + 27'(product_i[2*k+1]);
      pair_q[k] <= 27'(product_q[2*k]) + 27'(product_q[2*k+1]);
    end
  end

  // ROUND AND SATURATE
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;
  logic [18:0]        scaled_i;
  logic [18:0]        scaled_q;
  logic [9:0]         unused_fraction_i;
  logic [9:0]         unused_fraction_q;

  assign sum_i = 29'(pair_i[0]) + 29'(pair_i[1]) + 29'(pair_i[2]) + 29'sd512;
  assign sum_q = 29'(pair_q[0]) + 29'(pair_q[1]) + 29'(pair_q[2]) + 29'sd512;
  assign {scaled_i, unused_fraction_i} = sum_i;
  assign {scaled_q, unused_fraction_q} = sum_q;

  function automatic logic [15:0] saturate(input logic [18:0] value);
    logic [15:0] result;
    if (value[18:15] == {4{value[18]}}) begin
      result = value[15:0];
    end else begin
      result = {value[18], {15{~value[18]}}};
    end
    return result;
  endfunction

  // STARTUP
  // The product and sum flops have no reset. The output is held at zero until they have been
  // loaded from the cleared history, which takes three cycles.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      settle_count <= settle_count + {1'b0, ~settled};
      y_i <= settled ? saturate(scaled_i) : 16'd0;
      y_q <= settled ? saturate(scaled_q) : 16'd0;
    end
  end

  // RING OF THE NEAREST SYMBOL
  // Phases 0 and 1 are nearest to symbol M-3, phases 2 and 3 to symbol M-2 (the midpoint takes the
  // later symbol).
  logic [1:0] ring_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        ring_stage[k] <= '0;
      end
    end else begin
      ring_stage[0] <= sample_phase[1] ? history_ring[2] : history_ring[3];
      ring_stage[1] <= ring_stage[0];
      ring_stage[2] <= ring_stage[1];
    end
  end

  assign y_ring = ring_stage[2];

endmodule
