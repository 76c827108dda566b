// Register port on clk_reg: request decode, local registers, capture reads and the bridge.
module cfr_regs (
  input  logic             clk_reg,
  input  logic             clk_reg_file,   // gated by scratch_write
  input  logic             rst_n,
  // register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_ack,
  // clock gate enable
  output logic             scratch_write,
  // bridge
  output logic             core_start,
  input  logic             core_ready,
  input  logic             core_done,
  input  logic [31:0]      core_rdata,
  // capture read
  output logic [3:0]       capture_select,
  output logic [8:0]       capture_row,
  input  logic [3:0][31:0] capture_data,
  input  logic             capture_stopped
);

  localparam logic [31:0] ID_VALUE = 32'h0CF2_0001;
  localparam logic [11:0] ID_ADDRESS = 12'h008;
  localparam logic [11:0] SCRATCH_ADDRESS = 12'h009;

  typedef enum logic [2:0] {
    PORT_START,
    PORT_IDLE,
    PORT_CORE,
    PORT_CAPTURE_ADDRESS,
    PORT_CAPTURE_READ,
    PORT_CAPTURE_TAKE,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic [1:0]  start_count;
  logic        core_region;
  logic        capture_region;
  logic        accept;
  logic [1:0]  capture_buffer;
  logic        capture_valid;
  logic [31:0] scratch;

  // ADDRESS DECODE
  assign core_region = (reg_addr[11:3] == 9'h000)
                      | (reg_addr[11:2] == 10'h008)
                      | ((reg_addr[11:5] == 7'h02) & (reg_addr[4:0] < 5'd24))
                      | (reg_addr[11:9] == 3'b001);
  assign capture_region = reg_addr[11];

  assign accept        = (port_state == PORT_IDLE) & reg_req;
  assign core_start    = accept & core_region & core_ready;
  assign scratch_write = accept & reg_we & (reg_addr == SCRATCH_ADDRESS);

  // PORT STATE MACHINE
  // After reset the port waits until the capture state has crossed its synchronizer, so that
  // a read in the first cycles after reset does not see the synchronizer's reset value.
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      port_state     <= PORT_START;
      start_count    <= 2'd0;
      reg_ack        <= 1'b0;
      reg_rdata      <= 32'd0;
      capture_select <= 4'd0;
      capture_buffer <= 2'd0;
      capture_valid  <= 1'b0;
    end else begin
      reg_ack        <= 1'b0;
      capture_select <= 4'd0;
      case (port_state)
        PORT_START: begin
          start_count <= start_count + 2'd1;
          if (start_count == 2'd3) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_IDLE: begin
          if (reg_req) begin
            if (core_region) begin
              if (core_ready) begin
                port_state <= PORT_CORE;
              end
            end else if (capture_region && !reg_we) begin
              // CAPTURE_RUN and the bridge acknowledge change on the same core edge and cross
              // through equal synchronizers, and a new request is taken two cycles after an
              // acknowledge at the earliest, so a stop acknowledged earlier is seen here.
              port_state     <= PORT_CAPTURE_ADDRESS;
              capture_select <= 4'b0001 << reg_addr[10:9];
              capture_buffer <= reg_addr[10:9];
              capture_valid  <= capture_stopped;
            end else begin
              port_state <= PORT_ACK;
              reg_ack    <= 1'b1;
              if (!reg_we && reg_addr == ID_ADDRESS) begin
                reg_rdata <= ID_VALUE;
              end else if (!reg_we && reg_addr == SCRATCH_ADDRESS) begin
                reg_rdata <= scratch;
              end else begin
                reg_rdata <= 32'd0;
              end
            end
          end
        end
        PORT_CORE: begin
          if (core_done) begin
            port_state <= PORT_ACK;
            reg_ack    <= 1'b1;
            reg_rdata  <= core_rdata;
          end
        end
        PORT_CAPTURE_ADDRESS: begin
          port_state <= PORT_CAPTURE_READ;
        end
        PORT_CAPTURE_READ: begin
          port_state <= PORT_CAPTURE_TAKE;
        end
        PORT_CAPTURE_TAKE: begin
          port_state <= PORT_ACK;
          reg_ack    <= 1'b1;
          reg_rdata  <= capture_valid ? capture_data[capture_buffer] : 32'd0;
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // CAPTURE ROW
  always_ff @(posedge clk_reg) begin
    if (accept && capture_region) begin
      capture_row <= reg_addr[8:0];
    end
  end

  // SCRATCH
  always_ff @(posedge clk_reg_file or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= reg_wdata;
    end
  end

endmodule
