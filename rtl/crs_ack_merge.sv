// Merges the acks of the banks and of the ingress back into request order.
module crs_ack_merge
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Bank acks, one-cycle pulses on one credit per bank
  input  logic [NUM_BANKS-1:0]       bank_ack_valid,
  input  logic [NUM_BANKS-1:0][47:0] bank_ack_data,
  output logic [NUM_BANKS-1:0]       bank_ack_credit,

  // Ingress rejects
  input  logic                       reject_valid,
  output logic                       reject_ready,
  input  logic [47:0]                reject_data,

  // Order FIFO head, popped by a registered request
  input  logic                       order_valid,
  input  logic [3:0]                 order_source,
  output logic                       order_pop,

  // Ack port
  output logic                       ack_valid,
  input  logic                       ack_ready,
  output logic [47:0]                ack_data,

  // Counter events
  output logic                       add_accepted,
  output logic                       cancel_accepted,
  output logic                       rejected
);

  localparam int ROW_BANKS = NUM_BANKS / 2;
  localparam int SOURCES = MAX_BANKS + 1;
  localparam int INGRESS = MAX_BANKS;

  // BANK POSITIONS
  // Banks 0 to ROW_BANKS-1 form the south row and the rest the north row,
  // each chained from west to east.
  logic [SOURCES-1:0] grant_next;
  logic [SOURCES-1:0] entry_valid;
  logic [47:0]        chain_data [NUM_BANKS+1];

  assign chain_data[0] = '0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_stage
    logic [47:0] west_data;

    if (b == ROW_BANKS) begin : g_row_start
      assign west_data = '0;
    end else begin : g_row_next
      assign west_data = chain_data[b];
    end

    crs_ack_stage u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .bank_valid  (bank_ack_valid[b]),
      .bank_data   (bank_ack_data[b]),
      .bank_credit (bank_ack_credit[b]),
      .grant_next  (grant_next[b]),
      .entry_valid (entry_valid[b]),
      .west_data   (west_data),
      .east_data   (chain_data[b+1])
    );
  end

  for (genvar s = NUM_BANKS; s < MAX_BANKS; s++) begin : g_no_bank
    assign entry_valid[s] = 1'b0;
  end

  // INGRESS REJECTS
  // The count lets a reject follow another in the next cycle, since the one
  // behind the head is known to stand there once the head leaves.
  logic        reject_full;
  logic        reject_push;
  logic [47:0] reject_head;
  logic [2:0]  reject_count;
  logic [SOURCES-1:0] granted;              // copy of the positions' grants

  assign reject_push = reject_valid & !reject_full;

  crs_fifo #(
    .WIDTH (48),
    .DEPTH (4)
  ) u_reject_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (reject_push),
    .push_data  (reject_data),
    .full       (reject_full),
    .pop        (granted[INGRESS]),
    .head_valid (),
    .head_data  (reject_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_count <= 3'd0;
    end else begin
      reject_count <= reject_count + 3'(reject_push) - 3'(granted[INGRESS]);
    end
  end

  assign reject_ready = !reject_full;
  assign entry_valid[INGRESS] = reject_count > 3'(granted[INGRESS]);

  // ORDER QUEUE
  // The order FIFO at the ingress is popped by a register, so no choice made
  // here reaches back across the band in the same cycle. A pop finds the FIFO
  // empty at times and then takes nothing. The pop is raised only while this
  // queue has room for every source still on its way.
  logic       order_arrival;
  logic [1:0] order_held;
  logic       next_valid;
  logic [3:0] next_source;
  logic       go;

  assign order_arrival = order_valid & order_pop;

  crs_fifo #(
    .WIDTH (4),
    .DEPTH (3)
  ) u_order_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (order_arrival),
    .push_data  (order_source),
    .full       (),
    .pop        (go),
    .head_valid (next_valid),
    .head_data  (next_source)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_held <= 2'd0;
      order_pop <= 1'b0;
    end else begin
      order_held <= order_held + 2'(order_arrival) - 2'(go);
      order_pop <= (3'(order_held) + 3'(order_pop)) <= (3'd2 + 3'(go));
    end
  end

  // GRANT
  // The source that the order names next is granted a cycle ahead once its ack
  // stands in its entry, and the output buffer can take it with ack_ready low.
  logic [SOURCES-1:0] select;
  logic [SOURCES-1:0] available;
  logic [1:0]         held;
  logic               room;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      select[s] = next_valid & (next_source == 4'(s));
    end
  end

  always_comb begin
    available = entry_valid & ~granted;
    available[INGRESS] = entry_valid[INGRESS];
  end
  assign room = (held < 2'd2) | ((held == 2'd2) & !(|granted));
  assign go = room & |(select & available);
  assign grant_next = go ? select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant_next;
    end
  end

  // ROW MERGE
  logic        merge_valid;
  logic [47:0] merge_data;

  assign merge_valid = |granted;
  assign merge_data = chain_data[ROW_BANKS] | chain_data[NUM_BANKS] | (granted[INGRESS] ? reject_head : '0);

  // ACK OUTPUT REGISTER
  crs_skid_buffer #(
    .WIDTH (48)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_data   (merge_data),
    .held      (held),
    .out_valid (ack_valid),
    .out_ready (ack_ready),
    .out_data  (ack_data)
  );

  // COUNTER EVENTS
  // Counted as the ack leaves the port.
  ack_t sent;

  assign sent = ack_t'(ack_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_accepted <= 1'b0;
      cancel_accepted <= 1'b0;
      rejected <= 1'b0;
    end else begin
      add_accepted <= ack_valid & ack_ready & (sent.ack_type == ACK_ADD);
      cancel_accepted <= ack_valid & ack_ready & (sent.ack_type == ACK_CANCEL);
      rejected <= ack_valid & ack_ready & (sent.ack_type == ACK_REJECT);
    end
  end

endmodule
