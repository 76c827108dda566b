// Subtraction of the summed cancellation pulses from the delayed stream.
module cfr_cancel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] delayed_i,
  input  logic [15:0] delayed_q,
  input  logic        filled,
  input  logic [18:0] sum_i,
  input  logic [18:0] sum_q,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_valid
);

  // DIFFERENCE
  // Until the delay line is filled both the delayed sample and the sum are taken as zero.
  logic [19:0] difference_i;
  logic [19:0] difference_q;
  logic        difference_valid;

  always_ff @(posedge clk) begin
    if (filled) begin
      difference_i <= {{4{delayed_i[15]}}, delayed_i} - {sum_i[18], sum_i};
      difference_q <= {{4{delayed_q[15]}}, delayed_q} - {sum_q[18], sum_q};
    end else begin
      difference_i <= '0;
      difference_q <= '0;
    end
  end

  // SATURATE
  function automatic logic [15:0] saturate(input logic [19:0] value);
    logic [15:0] result;
    if (value[19:15] == {5{value[19]}}) begin
      result = value[15:0];
    end else begin
      result = {value[19], {15{~value[19]}}};
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    sample_i <= saturate(difference_i);
    sample_q <= saturate(difference_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      difference_valid <= filled;
      sample_valid <= difference_valid;
    end
  end

endmodule
