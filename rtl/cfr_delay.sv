// Delay line that holds the shaper output until the corrections for it are summed.
module cfr_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic [15:0] delayed_i,
  output logic [15:0] delayed_q,
  output logic        filled,
  output logic [7:0]  depth
);

  // DEPTH is the detection path (15 cycles from the shaper output to the first correction) plus the
  // 32 samples that the pulse reaches ahead of its peak.
  localparam int DEPTH = 47;
  localparam int LOOKAHEAD = 3;     // write register and two-cycle read
  localparam logic [7:0] READ_START = 8'(256 - (DEPTH - LOOKAHEAD));

  assign depth = 8'(DEPTH);

  // WRITE SIDE
  logic [31:0] write_data;
  logic [7:0]  write_address;

  always_ff @(posedge clk) begin
    write_data <= {y_q, y_i};
  end

  // READ SIDE
  // Both addresses count every cycle, READ_START apart, so the row written in cycle c is read in
  // cycle c + DEPTH - 3 and leaves the read register DEPTH cycles after its sample came in.
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] unused_write_port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address <= READ_START;
    end else begin
      write_address <= write_address + 8'd1;
      read_address <= read_address + 8'd1;
    end
  end

  cfr_sram_256x32 u_line (
    .clk0   (clk),
    .scan_en(scan_en),
    .en0    (1'b1),
    .we0    (1'b1),
    .addr0  (write_address),
    .wdata0 (write_data),
    .rdata0 (unused_write_port_data),
    .clk1   (clk),
    .en1    (1'b1),
    .addr1  (read_address),
    .rdata1 (read_data)
  );

  assign delayed_i = read_data[15:0];
  assign delayed_q = read_data[31:16];

  // FILL COUNTER
  // After reset the rows hold old or random words. filled rises with the first delayed sample that
  // was written after reset.
  logic [5:0] fill_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 6'd0;
      filled <= 1'b0;
    end else if (!filled) begin
      fill_count <= fill_count + 6'd1;
      filled <= (fill_count == 6'(DEPTH - 1));
    end
  end

endmodule
