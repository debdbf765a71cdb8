// Top of the conditional order release scheduler.
module crs
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Requests and acks
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [47:0]  ack_data,

  // Releases
  output logic         rel0_valid,
  input  logic         rel0_ready,
  output logic [127:0] rel0_data,
  output logic         rel1_valid,
  input  logic         rel1_ready,
  output logic [127:0] rel1_data,

  // Market data and time base
  input  logic         md_valid,
  input  logic [63:0]  md_data,
  input  logic [63:0]  exchange_time,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic front_rst_n;

  crs_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  crs_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (front_rst_n)
  );

  // SCAN
  // Chain 3b+i is chain i of bank b, wired straight through; the top's own chains
  // follow and are stitched after placement.
  logic [3*MAX_BANKS-1:0] bank_scan_out;

  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, bank_scan_out};

  // INGRESS
  logic                        ingress_ready;
  logic [NUM_BANKS-1:0]        bank_req_valid;
  logic [NUM_BANKS-1:0]        bank_req_ready;
  logic [127:0]                bank_req_data;
  logic [NUM_BANKS-1:0]        bank_req_target;
  logic                        reject_valid;
  logic                        reject_ready;
  logic [47:0]                 reject_data;
  logic                        order_valid;
  logic [3:0]                  order_source;
  logic                        order_pop;
  logic                        bank_md_valid;
  logic [63:0]                 bank_md_data;
  logic [NUM_BANKS-1:0]        bank_md_select;
  logic                        md_dropped;
  logic [NUM_BANKS-1:0]        bank_init_done;
  logic                        wheel_init_done;
  logic                        init_done;

  crs_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (ingress_ready),
    .req_data        (req_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_ready  (bank_req_ready),
    .bank_req_data   (bank_req_data),
    .bank_req_target (bank_req_target),
    .reject_valid    (reject_valid),
    .reject_ready    (reject_ready),
    .reject_data     (reject_data),
    .order_valid     (order_valid),
    .order_source    (order_source),
    .order_pop       (order_pop),
    .md_valid        (md_valid),
    .md_data         (md_data),
    .bank_md_valid   (bank_md_valid),
    .bank_md_data    (bank_md_data),
    .bank_md_select  (bank_md_select),
    .md_dropped      (md_dropped),
    .bank_init_done  (bank_init_done),
    .wheel_init_done (wheel_init_done),
    .init_done       (init_done)
  );

  // The pin cuts req_ready at once, so no request is taken on the edge at
  // which the synchronized reset acts.
  assign req_ready = ingress_ready & rst_n;

  // BANKS
  logic [NUM_BANKS-1:0]         bank_ack_valid;
  logic [NUM_BANKS-1:0][47:0]   bank_ack_data;
  logic [NUM_BANKS-1:0]         bank_ack_credit;
  logic [NUM_BANKS-1:0]         bank_rel_valid;
  logic [NUM_BANKS-1:0][127:0]  bank_rel_data;
  logic [NUM_BANKS-1:0]         bank_rel_credit;
  logic [NUM_BANKS-1:0]         band_valid;
  band_write_t                  band_write;
  logic [NUM_BANKS-1:0]         band_done;
  logic [NUM_BANKS-1:0]         band_refused;
  logic [31:0]                  current_tick;
  logic [NUM_BANKS-1:0]         bank_wake;

  logic                         wheel_req_valid [NUM_BANKS];
  wheel_req_t                   wheel_req [NUM_BANKS];
  logic                         wheel_req_credit [NUM_BANKS];
  logic                         wheel_cpl_valid [NUM_BANKS];
  wheel_cpl_t                   wheel_cpl [NUM_BANKS];
  logic                         wheel_cpl_pop [NUM_BANKS];
  logic                         link_ce [NUM_BANKS];
  logic                         link_we [NUM_BANKS];
  logic [1:0]                   link_keep [NUM_BANKS];
  logic [7:0]                   link_addr [NUM_BANKS];
  logic [31:0]                  link_wdata [NUM_BANKS];
  logic [31:0]                  link_rdata [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    // The bank registers its wake with its other inputs, so it covers everything that
    // the top drives towards the bank in this cycle. Every term is a flop, so no port
    // input reaches the bank's clock gate in the cycle it arrives. A request that
    // waits on the order FIFO wakes the bank without reaching it.
    assign bank_wake[b] = bank_md_select[b] || bank_req_target[b] || band_valid[b]
                          || wheel_cpl_valid[b] || bank_ack_credit[b] || bank_rel_credit[b]
                          || wheel_req_credit[b];

    crs_bank u_bank (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .bank_id          (3'(b)),
      .wake             (bank_wake[b]),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in[3*b +: 3]),
      .scan_out         (bank_scan_out[3*b +: 3]),
      .req_valid        (bank_req_valid[b]),
      .req_ready        (bank_req_ready[b]),
      .req_data         (bank_req_data),
      .ack_valid        (bank_ack_valid[b]),
      .ack_data         (bank_ack_data[b]),
      .ack_credit       (bank_ack_credit[b]),
      .md_valid         (bank_md_valid),
      .md_data          ({bank_md_data[63:56], bank_md_data[31:0]}),
      .rel_valid        (bank_rel_valid[b]),
      .rel_data         (bank_rel_data[b]),
      .rel_credit       (bank_rel_credit[b]),
      .current_tick     (current_tick),
      .wheel_req_valid  (wheel_req_valid[b]),
      .wheel_req        (wheel_req[b]),
      .wheel_req_credit (wheel_req_credit[b]),
      .wheel_cpl_valid  (wheel_cpl_valid[b]),
      .wheel_cpl        (wheel_cpl[b]),
      .wheel_cpl_pop    (wheel_cpl_pop[b]),
      .link_ce          (link_ce[b]),
      .link_we          (link_we[b]),
      .link_keep        (link_keep[b]),
      .link_addr        (link_addr[b]),
      .link_wdata       (link_wdata[b]),
      .link_rdata       (link_rdata[b]),
      .band_valid       (band_valid[b]),
      .band_write       (band_write),
      .band_done        (band_done[b]),
      .band_refused     (band_refused[b]),
      .init_done        (bank_init_done[b])
    );
  end

  for (genvar b = NUM_BANKS; b < MAX_BANKS; b++) begin : g_no_bank
    assign bank_scan_out[3*b +: 3] = 3'd0;
  end

  // CROSSBAR AND WHEEL
  crs_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .exchange_time   (exchange_time),
    .current_tick    (current_tick),
    .init_done       (wheel_init_done),
    .wheel_req_valid  (wheel_req_valid),
    .wheel_req        (wheel_req),
    .wheel_req_credit (wheel_req_credit),
    .wheel_cpl_valid (wheel_cpl_valid),
    .wheel_cpl       (wheel_cpl),
    .wheel_cpl_pop   (wheel_cpl_pop),
    .link_ce         (link_ce),
    .link_we         (link_we),
    .link_keep       (link_keep),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata)
  );

  // ACK MERGE
  logic add_accepted;
  logic cancel_accepted;
  logic rejected;

  crs_ack_merge #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ack_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bank_ack_valid  (bank_ack_valid),
    .bank_ack_data   (bank_ack_data),
    .bank_ack_credit (bank_ack_credit),
    .reject_valid    (reject_valid),
    .reject_ready    (reject_ready),
    .reject_data     (reject_data),
    .order_valid     (order_valid),
    .order_source    (order_source),
    .order_pop       (order_pop),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_data        (ack_data),
    .add_accepted    (add_accepted),
    .cancel_accepted (cancel_accepted),
    .rejected        (rejected)
  );

  // EGRESS
  logic [1:0] price_release;
  logic [1:0] time_release;

  crs_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_rel_valid  (bank_rel_valid),
    .bank_rel_data   (bank_rel_data),
    .bank_rel_credit (bank_rel_credit),
    .rel0_valid     (rel0_valid),
    .rel0_ready     (rel0_ready),
    .rel0_data      (rel0_data),
    .rel1_valid     (rel1_valid),
    .rel1_ready     (rel1_ready),
    .rel1_data      (rel1_data),
    .price_release  (price_release),
    .time_release   (time_release)
  );

  // REGISTER PORT
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  crs_reg_front u_reg_front (
    .reg_clk      (reg_clk),
    .rst_n        (front_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .xfer_req     (xfer_req),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .core_reset_n (rst_n),
    .core_ready   (init_done)
  );

  crs_regfile #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .front_rst_n     (front_rst_n),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .init_done       (init_done),
    .band_valid      (band_valid),
    .band_write      (band_write),
    .band_done       (band_done),
    .band_refused    (band_refused),
    .add_accepted    (add_accepted),
    .cancel_accepted (cancel_accepted),
    .rejected        (rejected),
    .price_release   (price_release),
    .time_release    (time_release),
    .md_dropped      (md_dropped)
  );

endmodule
