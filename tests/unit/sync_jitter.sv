// Simulation stand-in for cfr_sync in which each bit may take one cycle more to cross.
module cfr_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] held;

  // A bit that changes is taken at once or, at random, one cycle later, as a first stage that
  // went metastable and settled to the old value would do.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      held         <= '0;
    end else begin
      late = WIDTH'($urandom);
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (d[bit_index] != first_stage[bit_index] && !held[bit_index] && late[bit_index]) begin
          held[bit_index] <= 1'b1;
        end else begin
          first_stage[bit_index] <= d[bit_index];
          held[bit_index]        <= 1'b0;
        end
      end
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
