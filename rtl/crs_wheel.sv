// Timing wheel: tick tracker, bank fronts, dispatcher and four level engines.
module crs_wheel
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [63:0]                     exchange_time,
  output logic [31:0]                     current_tick,
  output logic                            ready,
  input  logic                            start,
  // requests from the banks
  input  logic [NUM_BANKS-1:0]            request_valid,
  output logic [NUM_BANKS-1:0]            request_ready,
  input  wheel_req_t [NUM_BANKS-1:0]      request,
  // re-inserts that answer a cascade
  input  logic [NUM_BANKS-1:0]            reinsert_valid,
  input  logic [NUM_BANKS-1:0][7:0]       reinsert_local,
  input  logic [NUM_BANKS-1:0][31:0]      reinsert_tick,
  output logic [NUM_BANKS-1:0]            reinsert_taken,
  input  logic [NUM_BANKS-1:0][1:0]       reinsert_held_valid,
  input  logic [NUM_BANKS-1:0][1:0][7:0]  reinsert_held_local,
  // front reads, each on its own bank's link RAM
  output logic [NUM_BANKS-1:0]            front_read_valid,
  output logic [NUM_BANKS-1:0][7:0]       front_read_addr,
  input  logic [NUM_BANKS-1:0]            front_read_grant,
  input  logic [NUM_BANKS-1:0]            front_return,
  input  logic [NUM_BANKS-1:0][31:0]      port_return_data,
  // engine lanes to any link RAM
  output logic [3:0]                      lane_valid,
  output logic [3:0]                      lane_we,
  output logic [3:0][10:0]                lane_handle,
  output logic [3:0][31:0]                lane_wdata,
  input  logic [3:0]                      lane_grant,
  input  logic [3:0]                      lane_return,
  input  logic [3:0][31:0]                lane_data,
  // registered accesses at the link RAM ports
  input  logic [NUM_BANKS-1:0]            port_write,
  input  logic [NUM_BANKS-1:0][7:0]       port_addr,
  // completion sources
  output logic [NUM_BANKS-1:0]            answer_valid,
  output logic [NUM_BANKS-1:0][7:0]       answer_local,
  input  logic [NUM_BANKS-1:0]            answer_ready,
  output logic                            due_valid,
  output logic [2:0]                      due_bank,
  output logic [7:0]                      due_local,
  input  logic                            due_ready,
  output logic [3:0]                      cpl_valid,
  output logic [3:0][2:0]                 cpl_bank,
  output logic [3:0][1:0]                 cpl_kind,
  output logic [3:0][7:0]                 cpl_local,
  input  logic [3:0]                      cpl_ready,
  // link accesses of each engine not yet performed
  input  logic [3:0]                      lane_busy
);

  logic                       tick_valid;
  logic [3:0]                 level_ready;
  logic [MAX_BANKS-1:0]       snoop_write;
  logic [MAX_BANKS-1:0][7:0]  snoop_addr;

  logic [NUM_BANKS-1:0]       offer_valid;
  logic [NUM_BANKS-1:0]       offer_unlink;
  logic [NUM_BANKS-1:0][7:0]  offer_local;
  logic [NUM_BANKS-1:0][31:0] offer_word;
  logic [NUM_BANKS-1:0]       offer_dirty;
  logic [NUM_BANKS-1:0]       offer_taken;

  logic [3:0]                 queue_room;
  logic [3:0]                 push_valid;
  logic                       push_unlink;
  logic [7:0]                 push_slot;
  logic [3:0]                 sweep_free;
  logic [3:0]                 sweep_valid;
  logic [3:0][7:0]            sweep_slot;
  logic [10:0]                push_handle;
  logic [10:0]                push_prev;
  logic [10:0]                push_next;
  logic                       push_dirty;
  logic [3:0][2:0]            pending_insert;
  logic [3:0][2:0][10:0]      pending_handle;
  logic [11:0]                engine_insert_valid;
  logic [11:0][10:0]          engine_insert_handle;

  assign ready = tick_valid && (level_ready == 4'hF);

  // link port writes, padded to eight banks
  always_comb begin
    snoop_write = '0;
    snoop_addr = '0;
    snoop_write[NUM_BANKS-1:0] = port_write;
    snoop_addr[NUM_BANKS-1:0] = port_addr;
  end

  // INSERTS NOT YET WRITTEN
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int entry = 0; entry < 3; entry++) begin
        engine_insert_valid[3 * level + entry] = pending_insert[level][entry];
        engine_insert_handle[3 * level + entry] = pending_handle[level][entry];
      end
    end
  end

  // TICK TRACKER
  crs_wheel_tick u_tick (
    .clk           (clk),
    .rst_n         (rst_n),
    .exchange_time (exchange_time),
    .current_tick  (current_tick),
    .tick_valid    (tick_valid)
  );

  // BANK FRONTS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_front
    logic [13:0]       insert_valid;
    logic [13:0][10:0] insert_handle;

    assign insert_valid = {reinsert_held_valid[bank], engine_insert_valid};
    assign insert_handle = {{3'(bank), reinsert_held_local[bank][1]},
                            {3'(bank), reinsert_held_local[bank][0]},
                            engine_insert_handle};

    crs_wheel_front #(
      .BANK_ID (3'(bank)),
      .INSERTS (14)
    ) u_front (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid[bank]),
      .request_ready (request_ready[bank]),
      .request       (request[bank]),
      .insert_valid  (insert_valid),
      .insert_handle (insert_handle),
      .read_valid    (front_read_valid[bank]),
      .read_addr     (front_read_addr[bank]),
      .read_grant    (front_read_grant[bank]),
      .read_return   (front_return[bank]),
      .return_data   (port_return_data[bank]),
      .port_write    (port_write[bank]),
      .port_addr     (port_addr[bank]),
      .offer_valid   (offer_valid[bank]),
      .offer_unlink  (offer_unlink[bank]),
      .offer_local   (offer_local[bank]),
      .offer_word    (offer_word[bank]),
      .offer_dirty   (offer_dirty[bank]),
      .offer_taken   (offer_taken[bank]),
      .answer_valid  (answer_valid[bank]),
      .answer_local  (answer_local[bank]),
      .answer_ready  (answer_ready[bank])
    );
  end

  // DISPATCHER
  crs_wheel_dispatch #(
    .NUM_BANKS (NUM_BANKS)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .current_tick   (current_tick),
    .offer_valid    (offer_valid),
    .offer_unlink   (offer_unlink),
    .offer_local    (offer_local),
    .offer_word     (offer_word),
    .offer_dirty    (offer_dirty),
    .offer_taken    (offer_taken),
    .reinsert_valid (reinsert_valid),
    .reinsert_local (reinsert_local),
    .reinsert_tick  (reinsert_tick),
    .reinsert_taken (reinsert_taken),
    .port_write     (snoop_write),
    .port_addr      (snoop_addr),
    .queue_room     (queue_room),
    .push_valid     (push_valid),
    .push_unlink    (push_unlink),
    .push_slot      (push_slot),
    .push_handle    (push_handle),
    .push_prev      (push_prev),
    .push_next      (push_next),
    .push_dirty     (push_dirty),
    .sweep_free     (sweep_free),
    .sweep_valid    (sweep_valid),
    .sweep_slot     (sweep_slot),
    .due_valid      (due_valid),
    .due_bank       (due_bank),
    .due_local      (due_local),
    .due_ready      (due_ready)
  );

  // LEVEL ENGINES AND SLOT RAMS
  for (genvar level = 0; level < 4; level++) begin : g_level
    logic        slot_ce;
    logic        slot_we;
    logic [7:0]  slot_addr;
    logic [31:0] slot_wdata;
    logic [31:0] slot_rdata;

    crs_wheel_level #(
      .LEVEL (2'(level))
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_done      (level_ready[level]),
      .push_valid     (push_valid[level]),
      .push_unlink    (push_unlink),
      .push_slot      (push_slot),
      .push_handle    (push_handle),
      .push_prev      (push_prev),
      .push_next      (push_next),
      .push_dirty     (push_dirty),
      .room           (queue_room[level]),
      .sweep_valid    (sweep_valid[level]),
      .sweep_slot     (sweep_slot[level]),
      .sweep_free     (sweep_free[level]),
      .port_write     (snoop_write),
      .port_addr      (snoop_addr),
      .slot_ce        (slot_ce),
      .slot_we        (slot_we),
      .slot_addr      (slot_addr),
      .slot_wdata     (slot_wdata),
      .slot_rdata     (slot_rdata),
      .lane_valid     (lane_valid[level]),
      .lane_we        (lane_we[level]),
      .lane_handle    (lane_handle[level]),
      .lane_wdata     (lane_wdata[level]),
      .lane_grant     (lane_grant[level]),
      .lane_return    (lane_return[level]),
      .lane_data      (lane_data[level]),
      .lane_busy      (lane_busy[level]),
      .cpl_valid      (cpl_valid[level]),
      .cpl_bank       (cpl_bank[level]),
      .cpl_kind       (cpl_kind[level]),
      .cpl_local      (cpl_local[level]),
      .cpl_ready      (cpl_ready[level]),
      .pending_insert (pending_insert[level]),
      .pending_handle (pending_handle[level])
    );

    crs_sram_256x32 u_slot_ram (
      .clk   (clk),
      .ce    (slot_ce),
      .we    (slot_we),
      .addr  (slot_addr),
      .wdata (slot_wdata),
      .rdata (slot_rdata)
    );
  end

endmodule
