// Register port front end on reg_clk, with the four-phase handshake to the core.
module crs_reg_front (
  input  logic        reg_clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Handshake to the core, held stable while xfer_req is high
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,

  // Core status: the core reset pin and the end of initialization
  input  logic        core_reset_n,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE,
    RETRY
  } state_t;

  state_t state;
  logic request;
  logic ack_seen;
  logic core_alive_seen;
  logic core_init_seen;
  logic core_ready_seen;
  logic delivered;

  // SYNCHRONIZERS
  crs_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // The core reset pin is synchronized here as well, so that reg_ack falls
  // within three reg_clk edges of it. The end of initialization falls some
  // core cycles later, after the core reset synchronizer.
  crs_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_alive_seen)
  );

  crs_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_init_seen)
  );

  assign core_ready_seen = core_alive_seen & core_init_seen;

  // PORT HANDSHAKE
  // An ack counts only while the core is seen ready, since a core reset
  // clears the ack a few cycles late. When the core resets after an access
  // but before reg_ack has risen, the access is sent again, so that it takes
  // effect after initialization.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      state <= IDLE;
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
      delivered <= 1'b0;
    end else begin
      request <= reg_req;
      case (state)
        IDLE: begin
          if (request && !ack_seen) begin
            state <= BUSY;
            xfer_req <= 1'b1;
          end
        end
        BUSY: begin
          if (ack_seen && core_ready_seen) begin
            state <= DONE;
            xfer_req <= 1'b0;
          end
        end
        DONE: begin
          if (!request) begin
            state <= IDLE;
          end else if (!core_ready_seen && !delivered && !reg_ack) begin
            state <= RETRY;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= BUSY;
            xfer_req <= 1'b1;
          end
        end
      endcase
      reg_ack <= (state == DONE) & request & core_ready_seen;
      delivered <= (state == DONE) & (delivered | reg_ack);
    end
  end

  // ACCESS AND READ DATA
  // Address and data are taken from the pins, which the host holds while
  // reg_req is high.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && request && !ack_seen) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == BUSY && ack_seen && core_ready_seen) begin
      reg_rdata <= xfer_rdata;
    end
  end

endmodule
