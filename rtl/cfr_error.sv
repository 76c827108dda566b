// Clip error of a peak from a vectoring CORDIC and a rotator of T/K that follows its directions.
module cfr_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        peak,
  input  logic [15:0] peak_i,
  input  logic [15:0] peak_q,
  input  logic [16:0] peak_tk,
  input  logic [2:0]  peak_phase,   // one cycle after peak
  output logic        pulse_start,
  output logic [2:0]  pulse_phase,
  output logic [15:0] error_i,      // two cycles after pulse_start
  output logic [15:0] error_q
);

  localparam int WIDTH = 22;
  localparam int LAST = 7;          // last stage that still carries the vector

  typedef logic signed [WIDTH-1:0] word_t;

  // ONE ITERATION
  function automatic logic [2*WIDTH-1:0] vector_step(input word_t x, input word_t y, input int shift);
    word_t x_next;
    word_t y_next;
    if (y[WIDTH-1]) begin
      x_next = x - (y >>> shift);
      y_next = y + (x >>> shift);
    end else begin
      x_next = x + (y >>> shift);
      y_next = y - (x >>> shift);
    end
    return {x_next, y_next};
  endfunction

  function automatic word_t vector_y_step(input word_t x, input word_t y, input int shift);
    word_t y_next;
    if (y[WIDTH-1]) begin
      y_next = y + (x >>> shift);
    end else begin
      y_next = y - (x >>> shift);
    end
    return y_next;
  endfunction

  // The rotator turns the other way round for the same direction bit, so it follows +angle(x).
  function automatic logic [2*WIDTH-1:0] rotate_step(input word_t u, input word_t v, input logic positive,
                                                     input int shift);
    word_t u_next;
    word_t v_next;
    if (positive) begin
      u_next = u - (v >>> shift);
      v_next = v + (u >>> shift);
    end else begin
      u_next = u + (v >>> shift);
      v_next = v - (u >>> shift);
    end
    return {u_next, v_next};
  endfunction

  // PIPELINE REGISTERS
  word_t       x_stage [1:LAST];
  word_t       y_stage [1:LAST];
  word_t       u_stage [1:LAST+1];
  word_t       v_stage [1:LAST+1];
  logic [15:0] i_stage [1:LAST+1];
  logic [15:0] q_stage [1:LAST+1];
  logic        fold_stage [1:LAST+1];
  logic [2:0]  phase_stage [2:LAST];
  logic [LAST:1] valid_stage;

  // FOLD AND ITERATIONS 0, 1
  // Iteration 0 is merged with the fold. After it x and y are sums of I and Q with signs set by the
  // fold and the first direction, so one adder replaces the negation and the first add.
  logic        fold;
  logic        q_zero;
  logic        first_positive;
  logic        x_negate_i;
  logic        x_negate_q;
  logic        y_negate_i;
  logic        y_negate_q;
  logic [19:0] i_wide;
  logic [19:0] q_wide;
  logic [19:0] x_first_sum;
  logic [19:0] y_first_sum;
  word_t       x_first;
  word_t       y_first;
  word_t       u_first;
  word_t       v_first;
  logic        second_positive;

  assign fold = peak_i[15];
  assign q_zero = (peak_q == 16'd0);
  assign first_positive = fold ? (peak_q[15] | q_zero) : ~peak_q[15];

  assign x_negate_i = fold;
  assign x_negate_q = ~(fold ^ first_positive);
  assign y_negate_i = fold ^ first_positive;
  assign y_negate_q = fold;

  assign i_wide = {{4{peak_i[15]}}, peak_i};
  assign q_wide = {{4{peak_q[15]}}, peak_q};

  assign x_first_sum = (i_wide ^ {20{x_negate_i}}) + (q_wide ^ {20{x_negate_q}})
                     + {18'd0, x_negate_i & x_negate_q, x_negate_i ^ x_negate_q};
  assign y_first_sum = (i_wide ^ {20{y_negate_i}}) + (q_wide ^ {20{y_negate_q}})
                     + {18'd0, y_negate_i & y_negate_q, y_negate_i ^ y_negate_q};

  assign x_first = {x_first_sum, 2'b00};
  assign y_first = {y_first_sum, 2'b00};
  assign u_first = {3'd0, peak_tk, 2'b00};
  assign v_first = first_positive ? u_first : -u_first;
  assign second_positive = ~y_first[WIDTH-1];

  always_ff @(posedge clk) begin
    {x_stage[1], y_stage[1]} <= vector_step(x_first, y_first, 1);
    {u_stage[1], v_stage[1]} <= rotate_step(u_first, v_first, second_positive, 1);
    i_stage[1] <= peak_i;
    q_stage[1] <= peak_q;
    fold_stage[1] <= fold;
  end

  // The phase comes one cycle after the peak, so it joins at stage 2.
  always_ff @(posedge clk) begin
    phase_stage[2] <= peak_phase;
  end

  // ITERATIONS 2 TO 13
  for (genvar stage = 2; stage <= LAST; stage++) begin : g_stage
    localparam int FIRST_SHIFT = 2 * stage - 2;

    word_t x_middle;
    word_t y_middle;
    word_t u_middle;
    word_t v_middle;

    assign {x_middle, y_middle} = vector_step(x_stage[stage-1], y_stage[stage-1], FIRST_SHIFT);
    assign {u_middle, v_middle} = rotate_step(u_stage[stage-1], v_stage[stage-1], ~y_stage[stage-1][WIDTH-1],
                                              FIRST_SHIFT);

    always_ff @(posedge clk) begin
      {x_stage[stage], y_stage[stage]} <= vector_step(x_middle, y_middle, FIRST_SHIFT + 1);
      {u_stage[stage], v_stage[stage]} <= rotate_step(u_middle, v_middle, ~y_middle[WIDTH-1], FIRST_SHIFT + 1);
      i_stage[stage] <= i_stage[stage-1];
      q_stage[stage] <= q_stage[stage-1];
      fold_stage[stage] <= fold_stage[stage-1];
    end

    if (stage > 2) begin : g_phase
      always_ff @(posedge clk) begin
        phase_stage[stage] <= phase_stage[stage-1];
      end
    end
  end

  // ITERATIONS 14, 15
  // Only the direction of iteration 15 is needed from the vector, not its x or y.
  word_t y_last;
  word_t u_last;
  word_t v_last;

  assign y_last = vector_y_step(x_stage[LAST], y_stage[LAST], 2 * LAST);
  assign {u_last, v_last} = rotate_step(u_stage[LAST], v_stage[LAST], ~y_stage[LAST][WIDTH-1], 2 * LAST);

  always_ff @(posedge clk) begin
    {u_stage[LAST+1], v_stage[LAST+1]} <= rotate_step(u_last, v_last, ~y_last[WIDTH-1], 2 * LAST + 1);
    i_stage[LAST+1] <= i_stage[LAST];
    q_stage[LAST+1] <= q_stage[LAST];
    fold_stage[LAST+1] <= fold_stage[LAST];
  end

  // UNFOLD AND SUBTRACT
  // e = x - ((+-R + 2) >>> 2) is taken as (4x + 1 +- R) >>> 2, the rounding and the fold folded into
  // the low bits of 4x and the complement of R, so a single adder is left.
  logic [22:0] i_scaled;
  logic [22:0] q_scaled;
  logic [22:0] u_term;
  logic [22:0] v_term;
  logic [20:0] error_i_full;
  logic [20:0] error_q_full;
  logic [1:0]  unused_i_fraction;
  logic [1:0]  unused_q_fraction;
  logic        unfold;

  assign unfold = fold_stage[LAST+1];
  assign i_scaled = {{5{i_stage[LAST+1][15]}}, i_stage[LAST+1], ~unfold, unfold};
  assign q_scaled = {{5{q_stage[LAST+1][15]}}, q_stage[LAST+1], ~unfold, unfold};
  assign u_term = {u_stage[LAST+1][WIDTH-1], u_stage[LAST+1]} ^ {23{~unfold}};
  assign v_term = {v_stage[LAST+1][WIDTH-1], v_stage[LAST+1]} ^ {23{~unfold}};
  assign {error_i_full, unused_i_fraction} = i_scaled + u_term;
  assign {error_q_full, unused_q_fraction} = q_scaled + v_term;

  function automatic logic [15:0] saturate(input logic [20:0] value);
    logic [15:0] result;
    if (value[20:15] == {6{value[20]}}) begin
      result = value[15:0];
    end else begin
      result = {value[20], {15{~value[20]}}};
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    error_i <= saturate(error_i_full);
    error_q <= saturate(error_q_full);
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:1], peak};
    end
  end

  assign pulse_start = valid_stage[LAST];
  assign pulse_phase = phase_stage[LAST];

endmodule
