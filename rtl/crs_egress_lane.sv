// One release lane: a chain of bank positions along a row into an output skid register.
module crs_egress_lane
  import crs_pkg::*;
#(
  parameter int PORTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Bank releases from west to east, one-cycle pulses on one credit per bank
  input  logic [PORTS-1:0]        bank_valid,
  input  logic [PORTS-1:0][127:0] bank_data,
  output logic [PORTS-1:0]        bank_credit,

  // Lane port
  output logic                    lane_valid,
  input  logic                    lane_ready,
  output logic [127:0]            lane_data,

  // Counter events
  output logic                    price_release,
  output logic                    time_release
);

  // POSITIONS
  logic [PORTS-1:0] entry_valid;
  logic [PORTS-1:0] grant_next;
  logic             bypass_next;
  logic [PORTS:0]   chain_taken;
  logic [127:0]     chain_data [PORTS+1];

  assign chain_taken[0] = 1'b0;
  assign chain_data[0] = '0;

  for (genvar i = 0; i < PORTS; i++) begin : g_stage
    crs_egress_stage u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .bank_valid  (bank_valid[i]),
      .bank_data   (bank_data[i]),
      .bank_credit (bank_credit[i]),
      .grant_next  (grant_next[i]),
      .bypass_next (bypass_next),
      .entry_valid (entry_valid[i]),
      .west_taken  (chain_taken[i]),
      .west_data   (chain_data[i]),
      .east_taken  (chain_taken[i+1]),
      .east_data   (chain_data[i+1])
    );
  end

  // ROOM
  // Every choice for the next cycle is made from flops, with lane_ready taken
  // as low: the output buffer must then still hold what it has, what may
  // arrive in this cycle and one word more.
  logic [1:0]       held;
  logic [PORTS-1:0] granted;                // copy of the positions' grants
  logic             bypass;                 // copy of the positions' bypass bits
  logic             incoming;
  logic             room;

  assign incoming = (|granted) | bypass;
  assign room = (held < 2'd2) | ((held == 2'd2) & !incoming);

  // ROUND ROBIN
  // Entries are granted from their registered valid bits, leaving out the one
  // that drains in this cycle. after_last[i] is set for the positions that
  // follow the last one granted.
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] first_masked;
  logic [PORTS-1:0] first_any;
  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] after_pick;
  logic masked_seen;
  logic any_seen;
  logic pick_seen;

  assign waiting = entry_valid & ~granted;
  assign masked = waiting & after_last;

  always_comb begin
    masked_seen = 1'b0;
    any_seen = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      first_masked[i] = masked[i] & !masked_seen;
      first_any[i] = waiting[i] & !any_seen;
      masked_seen = masked_seen | masked[i];
      any_seen = any_seen | waiting[i];
    end
  end

  assign pick = masked_seen ? first_masked : first_any;

  always_comb begin
    pick_seen = 1'b0;
    for (int i = 0; i < PORTS; i++) begin
      after_pick[i] = pick_seen;
      pick_seen = pick_seen | pick[i];
    end
  end

  // BYPASS
  // The pins of the row may pass straight to the lane only in a cycle that
  // grants no entry and finds none waiting.
  assign grant_next = room ? pick : '0;
  assign bypass_next = room & !any_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      bypass <= 1'b0;
      after_last <= '0;
    end else begin
      granted <= grant_next;
      bypass <= bypass_next;
      if (room && any_seen) begin
        after_last <= after_pick;
      end
    end
  end

  // LANE OUTPUT REGISTER
  crs_skid_buffer #(
    .WIDTH (128)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (chain_taken[PORTS]),
    .in_data   (chain_data[PORTS]),
    .held      (held),
    .out_valid (lane_valid),
    .out_ready (lane_ready),
    .out_data  (lane_data)
  );

  // COUNTER EVENTS
  // Counted as the release leaves the port.
  release_t sent;

  assign sent = release_t'(lane_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      price_release <= 1'b0;
      time_release <= 1'b0;
    end else begin
      price_release <= lane_valid & lane_ready & (sent.reason == REASON_PRICE);
      time_release <= lane_valid & lane_ready & (sent.reason == REASON_TIME);
    end
  end

endmodule
