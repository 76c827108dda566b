// Peak detector that finds local maxima of the sample power above the ring's clip target.
module cfr_peak_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  y_i,
  input  logic [15:0]  y_q,
  input  logic [1:0]   y_ring,
  input  logic [127:0] ring_t2,
  input  logic [67:0]  ring_tk,
  output logic         peak,
  output logic [15:0]  peak_i,
  output logic [15:0]  peak_q,
  output logic [16:0]  peak_tk,
  output logic [2:0]   peak_phase   // one cycle after peak
);

  // SQUARES AND RING TABLE
  // T2 and TK are taken from the same entry in the same cycle, so a peak always sees one table version.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [30:0]        square_i_next;
  logic [30:0]        square_q_next;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic [31:0]        target_t2;
  logic [16:0]        target_tk;
  logic [15:0]        next_i;
  logic [15:0]        next_q;

  assign sample_i = y_i;
  assign sample_q = y_q;
  assign square_i_next = sample_i * sample_i;
  assign square_q_next = sample_q * sample_q;

  always_ff @(posedge clk) begin
    square_i <= square_i_next;
    square_q <= square_q_next;
    target_t2 <= ring_t2[32*y_ring +: 32];
    target_tk <= ring_tk[17*y_ring +: 17];
    next_i <= y_i;
    next_q <= y_q;
  end

  // POWER AND COMPARISONS
  // Each comparison is written as one sum of the squares and the other operand, so the sum of the
  // squares is never finished before it is compared.
  logic [31:0] power_sum;
  logic signed [32:0] above_margin;
  logic signed [32:0] rising_margin;
  logic [32:0] slope_up;
  logic [31:0] slope_down;
  logic [34:0] curvature_sum;
  logic [31:0] power_current;
  logic [31:0] power_previous;
  logic        above_target;
  logic        rising;
  logic        candidate;
  logic [15:0] current_i;
  logic [15:0] current_q;
  logic [16:0] current_tk;

  assign power_sum = {1'b0, square_i} + {1'b0, square_q};
  assign above_margin = {2'b00, square_i} + {2'b00, square_q} + {1'b1, ~target_t2};
  assign rising_margin = {2'b00, square_i} + {2'b00, square_q} + {1'b1, ~power_current};
  assign slope_up = {2'b00, square_i} + {2'b00, square_q} - {1'b0, power_previous};
  assign slope_down = power_previous - {1'b0, square_i} - {1'b0, square_q};
  assign curvature_sum = {1'b0, power_current, 2'b00} - {2'b00, power_previous, 1'b0}
                       - {3'b000, square_i, 1'b0} - {3'b000, square_q, 1'b0};

  always_ff @(posedge clk) begin
    power_current <= power_sum;
    power_previous <= power_current;
    above_target <= (above_margin >= 0);
    rising <= (rising_margin >= 0);
    current_i <= next_i;
    current_q <= next_q;
    current_tk <= target_tk;
  end

  // PEAK DECISION
  // The registers hold the peak's sample until the next peak, so the error unit sees no new
  // values in between.
  logic [1:0]  settle_count;
  logic        settled;
  logic [31:0] slope_magnitude;
  logic        slope_negative;
  logic [34:0] curvature;

  assign settled = (settle_count == 2'd3);
  assign candidate = settled & above_target & rising & (rising_margin < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      peak <= 1'b0;
    end else begin
      settle_count <= settle_count + {1'b0, ~settled};
      peak <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate) begin
      peak_i <= current_i;
      peak_q <= current_q;
      peak_tk <= current_tk;
    end
    slope_magnitude <= slope_up[32] ? slope_down : slope_up[31:0];
    slope_negative <= slope_up[32];
    curvature <= curvature_sum;
  end

  // FRACTIONAL PHASE
  // The offset in eighths is the count of j in {1, 3, 5, 7} with 16|a| >= j b, which rounds 8|a|/b
  // half up. For a peak b is positive, so the four tests are nested and a priority encoder counts.
  logic [37:0] scaled_slope;
  logic [37:0] curvature_wide;
  logic signed [37:0] reach_1;
  logic signed [37:0] reach_3;
  logic signed [37:0] reach_5;
  logic signed [37:0] reach_7;
  logic [2:0]  offset;
  logic [2:0]  phase_next;

  assign scaled_slope = {2'b00, slope_magnitude, 4'b0000};
  assign curvature_wide = {{3{curvature[34]}}, curvature};
  assign reach_1 = scaled_slope - curvature_wide;
  assign reach_3 = scaled_slope - {curvature_wide[36:0], 1'b0} - curvature_wide;
  assign reach_5 = scaled_slope - {curvature_wide[35:0], 2'b00} - curvature_wide;
  assign reach_7 = scaled_slope - {curvature_wide[34:0], 3'b000} + curvature_wide;

  always_comb begin
    if (reach_7 >= 0) begin
      offset = 3'd4;
    end else if (reach_5 >= 0) begin
      offset = 3'd3;
    end else if (reach_3 >= 0) begin
      offset = 3'd2;
    end else if (reach_1 >= 0) begin
      offset = 3'd1;
    end else begin
      offset = 3'd0;
    end
  end

  // Phase 4 is on the sample. A half-sample offset after it is limited to +3/8.
  always_comb begin
    if (slope_negative) begin
      phase_next = 3'd4 - offset;
    end else if (offset == 3'd4) begin
      phase_next = 3'd7;
    end else begin
      phase_next = 3'd4 + offset;
    end
  end

  always_ff @(posedge clk) begin
    peak_phase <= phase_next;
  end

endmodule
