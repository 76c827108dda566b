// Four-phase level handshake that carries one register access from clk_reg to clk_core.
module cfr_reg_bridge (
  // register side (clk_reg)
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        start,               // taken only while ready is high
  input  logic        start_we,
  input  logic [11:0] start_address,
  input  logic [31:0] start_wdata,
  output logic        ready,
  output logic        done,                // the access is complete in this cycle
  output logic [31:0] done_rdata,          // stable while done is high
  // core side (clk_core)
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        access,              // an access is pending
  output logic        access_we,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,         // the core performed the access in this cycle
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        held_we;                    // no reset
  logic [11:0] held_address;               // no reset
  logic [31:0] held_wdata;                 // no reset
  logic        acknowledge_seen;
  logic        core_active_seen;

  logic        request_seen;
  logic        acknowledge;
  logic        core_active;
  logic [31:0] held_rdata;                 // no reset

  // REGISTER SIDE
  // The acknowledge synchronizer resets high: after a register-side reset no new access starts
  // until the core side is seen to have dropped the acknowledge of the access that was cut off.
  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_core_active (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_active),
    .q     (core_active_seen)
  );

  assign ready = ~request & ~acknowledge_seen;
  assign done = request & acknowledge_seen & core_active_seen;
  assign done_rdata = held_rdata;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
    end else if (start && ready) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start && ready) begin
      held_we      <= start_we;
      held_address <= start_address;
      held_wdata   <= start_wdata;
    end
  end

  // CORE SIDE
  cfr_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen & ~acknowledge;
  assign access_we = held_we;
  assign access_address = held_address;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
      if (access && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (access && access_done) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
