// Release egress: lane 0 serves the south row of banks and lane 1 the north row.
module crs_egress #(
  parameter int NUM_BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Bank releases, one-cycle pulses on one credit per bank
  input  logic [NUM_BANKS-1:0]        bank_rel_valid,
  input  logic [NUM_BANKS-1:0][127:0] bank_rel_data,
  output logic [NUM_BANKS-1:0]        bank_rel_credit,

  // Lane ports
  output logic                        rel0_valid,
  input  logic                        rel0_ready,
  output logic [127:0]                rel0_data,
  output logic                        rel1_valid,
  input  logic                        rel1_ready,
  output logic [127:0]                rel1_data,

  // Counter events, one bit per lane
  output logic [1:0]                  price_release,
  output logic [1:0]                  time_release
);

  localparam int LANE_BANKS = NUM_BANKS / 2;
  localparam int LANE1_BANKS = NUM_BANKS - LANE_BANKS;

  // LANE 0
  crs_egress_lane #(
    .PORTS (LANE_BANKS)
  ) u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_valid    (bank_rel_valid[LANE_BANKS-1:0]),
    .bank_data     (bank_rel_data[LANE_BANKS-1:0]),
    .bank_credit   (bank_rel_credit[LANE_BANKS-1:0]),
    .lane_valid    (rel0_valid),
    .lane_ready    (rel0_ready),
    .lane_data     (rel0_data),
    .price_release (price_release[0]),
    .time_release  (time_release[0])
  );

  // LANE 1
  crs_egress_lane #(
    .PORTS (LANE1_BANKS)
  ) u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_valid    (bank_rel_valid[NUM_BANKS-1:LANE_BANKS]),
    .bank_data     (bank_rel_data[NUM_BANKS-1:LANE_BANKS]),
    .bank_credit   (bank_rel_credit[NUM_BANKS-1:LANE_BANKS]),
    .lane_valid    (rel1_valid),
    .lane_ready    (rel1_ready),
    .lane_data     (rel1_data),
    .price_release (price_release[1]),
    .time_release  (time_release[1])
  );

endmodule
