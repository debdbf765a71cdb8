// Core side of the register port: registers, counters and band commits.
module crs_regfile
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Handshake from the register front end
  input  logic                 front_rst_n,
  input  logic                 xfer_req,
  input  logic                 xfer_write,
  input  logic [15:0]          xfer_addr,
  input  logic [31:0]          xfer_wdata,
  output logic                 xfer_ack,
  output logic [31:0]          xfer_rdata,

  // Core status
  input  logic                 init_done,

  // Band writes
  output logic [NUM_BANKS-1:0] band_valid,
  output band_write_t          band_write,
  input  logic [NUM_BANKS-1:0] band_done,
  input  logic [NUM_BANKS-1:0] band_refused,

  // Counter events
  input  logic                 add_accepted,
  input  logic                 cancel_accepted,
  input  logic                 rejected,
  input  logic [1:0]           price_release,
  input  logic [1:0]           time_release,
  input  logic                 md_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h4352_5300 + 32'(NUM_BANKS);
  localparam logic [31:0] COMMIT_MASK = 32'h0000_FF1F;

  // Register addresses, as indexes of the decode vector
  typedef enum int {
    REG_ID,
    REG_STATUS,
    REG_ADDS,
    REG_CANCELS,
    REG_REJECTS,
    REG_PRICE_RELEASES,
    REG_TIME_RELEASES,
    REG_PRICES_DROPPED,
    REG_BAND_REFUSED,
    REG_BAND_BASE,
    REG_BAND_COMMIT,
    REG_COUNT
  } register_t;

  localparam logic [REG_COUNT-1:0][15:0] REG_ADDRESS = {
    16'h0104,
    16'h0100,
    16'h0028,
    16'h0024,
    16'h0020,
    16'h001C,
    16'h0018,
    16'h0014,
    16'h0010,
    16'h0008,
    16'h0000
  };

  // FRONT END RESET AND REQUEST
  // The handshake clears while the front end is in reset, so an access that
  // has not started yet is dropped.
  logic front_alive;
  logic handshake_rst_n;
  logic request;

  crs_sync u_front_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (front_rst_n),
    .q     (front_alive)
  );

  assign handshake_rst_n = rst_n & front_alive;

  crs_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (xfer_req),
    .q     (request)
  );

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    BAND_WAIT,
    ACK
  } state_t;

  state_t state;
  logic aborted;
  logic command_write;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  logic [REG_COUNT-1:0] hit;
  logic [2:0] commit_bank;
  logic commit_present;
  logic band_commit;
  logic band_answer;

  assign commit_bank = command_wdata[15:13];
  assign commit_present = 32'(commit_bank) < NUM_BANKS;
  assign band_commit = command_write & hit[REG_BAND_COMMIT] & commit_present;
  assign band_answer = |band_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      aborted <= (state != IDLE) & (aborted | !front_alive);
      case (state)
        IDLE: begin
          if (request && init_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= band_commit ? BAND_WAIT : ACK;
        end
        BAND_WAIT: begin
          if (band_answer) begin
            state <= ACK;
          end
        end
        default: begin
          // An aborted access gets no ack, so that a later access cannot take it.
          if (aborted || !request) begin
            state <= IDLE;
            xfer_ack <= 1'b0;
          end else begin
            xfer_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // COMMAND CAPTURE AND DECODE
  // The front end holds address and data stable while its request is up.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && init_done) begin
      command_write <= xfer_write;
      command_addr <= xfer_addr;
      command_wdata <= xfer_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      for (int r = 0; r < REG_COUNT; r++) begin
        hit[r] <= command_addr == REG_ADDRESS[r];
      end
    end
  end

  // REGISTERS
  logic refused_status;
  logic [31:0] band_base;
  logic [31:0] band_commit_value;
  logic write_enable;

  assign write_enable = (state == EXECUTE) & command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_status <= 1'b0;
      band_base <= '0;
      band_commit_value <= '0;
    end else begin
      if (state == BAND_WAIT && |band_refused) begin
        refused_status <= 1'b1;
      end else if (write_enable && hit[REG_STATUS] && command_wdata[0]) begin
        refused_status <= 1'b0;
      end
      if (write_enable && hit[REG_BAND_BASE]) begin
        band_base <= command_wdata;
      end
      if (write_enable && hit[REG_BAND_COMMIT]) begin
        band_commit_value <= command_wdata & COMMIT_MASK;
      end
    end
  end

  // BAND COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        band_valid[b] <= (state == EXECUTE) & band_commit & (commit_bank == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && band_commit) begin
      band_write.index <= command_wdata[12:8];
      band_write.base <= band_base;
      band_write.shift <= command_wdata[3:0];
      band_write.enable <= command_wdata[4];
    end
  end

  // COUNTERS
  logic [31:0] adds;
  logic [31:0] cancels;
  logic [31:0] rejects;
  logic [31:0] price_releases;
  logic [31:0] time_releases;
  logic [31:0] prices_dropped;
  logic [31:0] bands_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adds <= '0;
      cancels <= '0;
      rejects <= '0;
      price_releases <= '0;
      time_releases <= '0;
      prices_dropped <= '0;
      bands_refused <= '0;
    end else begin
      adds <= adds + 32'(add_accepted);
      cancels <= cancels + 32'(cancel_accepted);
      rejects <= rejects + 32'(rejected);
      price_releases <= price_releases + 32'(price_release[0]) + 32'(price_release[1]);
      time_releases <= time_releases + 32'(time_release[0]) + 32'(time_release[1]);
      prices_dropped <= prices_dropped + 32'(md_dropped);
      bands_refused <= bands_refused + 32'(state == BAND_WAIT && |band_refused);
    end
  end

  // READ DATA
  // CONTROL and unlisted addresses read 0.
  logic [REG_COUNT-1:0][31:0] register_value;
  logic [31:0] read_value;

  always_comb begin
    register_value[REG_ID] = ID_VALUE;
    register_value[REG_STATUS] = {31'b0, refused_status};
    register_value[REG_ADDS] = adds;
    register_value[REG_CANCELS] = cancels;
    register_value[REG_REJECTS] = rejects;
    register_value[REG_PRICE_RELEASES] = price_releases;
    register_value[REG_TIME_RELEASES] = time_releases;
    register_value[REG_PRICES_DROPPED] = prices_dropped;
    register_value[REG_BAND_REFUSED] = bands_refused;
    register_value[REG_BAND_BASE] = band_base;
    register_value[REG_BAND_COMMIT] = band_commit_value;
    read_value = '0;
    for (int r = 0; r < REG_COUNT; r++) begin
      if (hit[r]) begin
        read_value = read_value | register_value[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
