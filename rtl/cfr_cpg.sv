// Cancellation pulse generator that scales one stored pulse by the clip error of a peak.
module cfr_cpg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  start_phase,
  input  logic [15:0] error_i,        // two cycles after start
  input  logic [15:0] error_q,
  input  logic [15:0] table_tap,
  output logic        free,
  output logic        active,
  output logic        table_read,
  output logic [8:0]  table_address,
  output logic [16:0] contribution_i,
  output logic [16:0] contribution_q
);

  // CLOCK GATE
  // The generator idles between peaks. Its clock runs from the start until the last product has
  // left, which the product valid flag covers after the reads end. It also runs during reset,
  // because a simulation that starts from random flop values with the reset already low sees no
  // reset edge, and only a clock edge then clears the flops behind a closed gate.
  logic gated_clk;
  logic product_valid;
  logic clock_enable;

  assign clock_enable = start | active | product_valid | ~rst_n;

  cfr_clock_gate u_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // TAP SEQUENCE
  // One tap is read per cycle. The generator is free again in the cycle of its last read, so a
  // peak 64 samples after the one it serves can take it.
  logic [5:0] tap;
  logic [2:0] phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tap <= 6'd0;
      phase <= 3'd0;
    end else if (start) begin
      active <= 1'b1;
      tap <= 6'd0;
      phase <= start_phase;
    end else if (active) begin
      tap <= tap + 6'd1;
      active <= (tap != 6'd63);
    end
  end

  assign free = ~active | (tap == 6'd63);
  assign table_read = active;
  assign table_address = {phase, tap};

  // ERROR LOAD
  // The error arrives two cycles after the start, in the cycle before the first tap returns.
  logic [1:0]         load_delay;
  logic signed [15:0] scale_i;
  logic signed [15:0] scale_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 2'b00;
    end else begin
      load_delay <= {load_delay[0], start};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_delay[1]) begin
      scale_i <= error_i;
      scale_q <= error_q;
    end
  end

  // PRODUCTS
  // The rounding constant rides in the multiplier, so the product flops hold c[tap] in bits 31:15.
  logic [1:0]         read_valid;
  logic signed [15:0] tap_value;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [14:0]        unused_product_i;
  logic [14:0]        unused_product_q;
  logic [16:0]        rounded_i;
  logic [16:0]        rounded_q;

  assign tap_value = table_tap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      product_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], active};
      product_valid <= read_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    product_i <= scale_i * tap_value + 32'sd16384;
    product_q <= scale_q * tap_value + 32'sd16384;
  end

  assign {rounded_i, unused_product_i} = product_i;
  assign {rounded_q, unused_product_q} = product_q;

  // The product flops keep stale values while the clock is off, so the outputs are masked.
  assign contribution_i = rounded_i & {17{product_valid}};
  assign contribution_q = rounded_q & {17{product_valid}};

endmodule
