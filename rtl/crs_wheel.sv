// Timing wheel: tick tracker, bank fronts, row stages, dispatcher and four level engines.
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
  output logic [3:0][1:0]                 lane_keep,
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
  output logic [1:0]                      due_valid,
  output logic [1:0][2:0]                 due_bank,
  output logic [1:0][7:0]                 due_local,
  input  logic [1:0]                      due_ready,
  output logic [3:0]                      cpl_valid,
  output logic [3:0][2:0]                 cpl_bank,
  output logic [3:0][1:0]                 cpl_kind,
  output logic [3:0][7:0]                 cpl_local,
  input  logic [3:0]                      cpl_ready,
  // writes of each engine to the other row, up to a cycle after their ports, and those not there yet
  input  logic [3:0][1:0]                 flight_write,
  input  logic [3:0][1:0]                 flight_open,
  input  logic [3:0][1:0][10:0]           flight_handle
);

  // Banks below SOUTH_BANKS form the south row.
  localparam int SOUTH_BANKS = (NUM_BANKS + 1) / 2;

  logic                       tick_valid;
  logic [3:0]                 level_ready;
  logic                       started;
  logic                       hold;
  logic [31:0]                position;
  logic [31:0]                dispatch_tick;

  logic [NUM_BANKS-1:0]       offer_valid;
  logic [NUM_BANKS-1:0]       offer_unlink;
  logic [NUM_BANKS-1:0][7:0]  offer_local;
  logic [NUM_BANKS-1:0][31:0] offer_word;
  logic [NUM_BANKS-1:0]       offer_dirty;
  logic [NUM_BANKS-1:0]       offer_taken;

  logic [3:0]                 sweep_free;
  logic [3:0]                 sweep_valid;
  logic [3:0][7:0]            sweep_slot;

  // row stage transfers and the engines' credits, by row
  logic [1:0][3:0]            push_valid;
  logic [1:0]                 push_unlink;
  logic [1:0][7:0]            push_slot;
  logic [1:0][10:0]           push_handle;
  logic [1:0][10:0]           push_prev;
  logic [1:0][10:0]           push_next;
  logic [1:0]                 push_dirty;
  logic [1:0][1:0]            transfer_insert;
  logic [1:0][1:0][10:0]      transfer_handle;
  logic [1:0][3:0][2:0]       row_insert;
  logic [1:0][3:0][2:0][10:0] row_insert_handle;
  logic [3:0][1:0]            engine_credit;
  logic [1:0][3:0]            row_credit;
  logic [3:0][4:0]            pending_insert;
  logic [3:0][4:0][10:0]      pending_handle;

  assign ready = tick_valid && (level_ready == 4'hF);

  // TICK TRACKER
  crs_wheel_tick u_tick (
    .clk           (clk),
    .rst_n         (rst_n),
    .exchange_time (exchange_time),
    .current_tick  (current_tick),
    .dispatch_tick (dispatch_tick),
    .tick_valid    (tick_valid)
  );

  // BANK FRONTS
  // A front checks its unlink against the inserts not yet written that can
  // hold its handle: those of its own row in the queues of its own half's
  // engines and in its row stage, each of those engines' current insert,
  // and its bank's re-inserts. The other half's engines make the same check
  // against a copy of the handle, and only the result comes back.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_front
    localparam int ROW = (bank >= SOUTH_BANKS) ? 1 : 0;

    logic [9:0]       insert_valid;
    logic [9:0][10:0] insert_handle;
    logic [7:0]       far_local;
    logic             far_match;
    logic             far_insert;

    always_comb begin
      for (int near = 0; near < 2; near++) begin
        for (int entry = 0; entry < 3; entry++) begin
          insert_valid[3 * near + entry] = row_insert[ROW][2 * ROW + near][entry];
          insert_handle[3 * near + entry] = row_insert_handle[ROW][2 * ROW + near][entry];
        end
      end
      insert_valid[7:6] = transfer_insert[ROW];
      insert_handle[7:6] = transfer_handle[ROW];
      insert_valid[8] = reinsert_held_valid[bank][0];
      insert_handle[8] = {3'(bank), reinsert_held_local[bank][0]};
      insert_valid[9] = reinsert_held_valid[bank][1];
      insert_handle[9] = {3'(bank), reinsert_held_local[bank][1]};
    end

    // FAR CHECK
    // The result covers the other half's inserts as of the last cycle. The
    // row stage keeps its last transfer pending for the cycle this adds.
    always_comb begin
      far_match = 1'b0;
      for (int far = 0; far < 2; far++) begin
        for (int entry = 0; entry < 3; entry++) begin
          if (row_insert[ROW][2 * (1 - ROW) + far][entry]
              && row_insert_handle[ROW][2 * (1 - ROW) + far][entry] == {3'(bank), far_local}) begin
            far_match = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        far_insert <= 1'b0;
      end else begin
        far_insert <= far_match;
      end
    end

    crs_wheel_front #(
      .BANK_ID (3'(bank)),
      .INSERTS (10)
    ) u_front (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid[bank]),
      .request_ready (request_ready[bank]),
      .request       (request[bank]),
      .insert_valid  (insert_valid),
      .insert_handle (insert_handle),
      .far_local     (far_local),
      .far_insert    (far_insert),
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
  crs_wheel_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .current_tick (dispatch_tick),
    .started      (started),
    .hold         (hold),
    .position     (position),
    .sweep_free   (sweep_free),
    .sweep_valid  (sweep_valid),
    .sweep_slot   (sweep_slot)
  );

  // ROW STAGES
  for (genvar row = 0; row < 2; row++) begin : g_row
    localparam int FIRST = row * SOUTH_BANKS;
    localparam int COUNT = (row == 0) ? SOUTH_BANKS : NUM_BANKS - SOUTH_BANKS;

    crs_wheel_row_stage #(
      .BANKS      (COUNT),
      .FIRST_BANK (3'(FIRST))
    ) u_stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .started        (started),
      .hold           (hold),
      .position       (position),
      .offer_valid    (offer_valid[FIRST +: COUNT]),
      .offer_unlink   (offer_unlink[FIRST +: COUNT]),
      .offer_local    (offer_local[FIRST +: COUNT]),
      .offer_word     (offer_word[FIRST +: COUNT]),
      .offer_dirty    (offer_dirty[FIRST +: COUNT]),
      .offer_taken    (offer_taken[FIRST +: COUNT]),
      .reinsert_valid (reinsert_valid[FIRST +: COUNT]),
      .reinsert_local (reinsert_local[FIRST +: COUNT]),
      .reinsert_tick  (reinsert_tick[FIRST +: COUNT]),
      .reinsert_taken (reinsert_taken[FIRST +: COUNT]),
      .credit         (row_credit[row]),
      .push_valid     (push_valid[row]),
      .push_unlink    (push_unlink[row]),
      .push_slot      (push_slot[row]),
      .push_handle    (push_handle[row]),
      .push_prev      (push_prev[row]),
      .push_next      (push_next[row]),
      .push_dirty     (push_dirty[row]),
      .pending_valid  (transfer_insert[row]),
      .pending_handle (transfer_handle[row]),
      .due_valid      (due_valid[row]),
      .due_bank       (due_bank[row]),
      .due_local      (due_local[row]),
      .due_ready      (due_ready[row])
    );

    for (genvar level = 0; level < 4; level++) begin : g_credit
      assign row_credit[row][level] = engine_credit[level][row];
    end

    // Each engine shows this row the inserts of its queue for the row and its
    // current insert.
    for (genvar level = 0; level < 4; level++) begin : g_insert
      assign row_insert[row][level] = {pending_insert[level][4], pending_insert[level][2 * row + 1],
                                       pending_insert[level][2 * row]};
      assign row_insert_handle[row][level] = {pending_handle[level][4], pending_handle[level][2 * row + 1],
                                              pending_handle[level][2 * row]};
    end
  end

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
      .push_valid     ({push_valid[1][level], push_valid[0][level]}),
      .push_unlink    (push_unlink),
      .push_slot      (push_slot),
      .push_handle    (push_handle),
      .push_prev      (push_prev),
      .push_next      (push_next),
      .push_dirty     (push_dirty),
      .credit         (engine_credit[level]),
      .sweep_valid    (sweep_valid[level]),
      .sweep_slot     (sweep_slot[level]),
      .sweep_free     (sweep_free[level]),
      .flight_write   (flight_write[level]),
      .flight_open    (flight_open[level]),
      .flight_handle  (flight_handle[level]),
      .slot_ce        (slot_ce),
      .slot_we        (slot_we),
      .slot_addr      (slot_addr),
      .slot_wdata     (slot_wdata),
      .slot_rdata     (slot_rdata),
      .lane_valid     (lane_valid[level]),
      .lane_we        (lane_we[level]),
      .lane_keep      (lane_keep[level]),
      .lane_handle    (lane_handle[level]),
      .lane_wdata     (lane_wdata[level]),
      .lane_grant     (lane_grant[level]),
      .lane_return    (lane_return[level]),
      .lane_data      (lane_data[level]),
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

  // CHECKS
  // A front may read its unlink's link word only after every insert of the
  // same handle has been written. Whatever was pending anywhere in the cycle
  // that it decided must therefore have been seen by its delayed views.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check
    localparam int ROW = (bank >= SOUTH_BANKS) ? 1 : 0;

    logic pending;
    logic pending_q;
    logic reading_q;

    always_comb begin
      pending = transfer_insert[ROW][0] && transfer_handle[ROW][0] == {3'(bank), front_read_addr[bank]};
      for (int level = 0; level < 4; level++) begin
        for (int entry = 0; entry < 5; entry++) begin
          if (pending_insert[level][entry] && pending_handle[level][entry] == {3'(bank), front_read_addr[bank]}) begin
            pending = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      pending_q <= pending;
      reading_q <= front_read_valid[bank];
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && front_read_valid[bank] && !reading_q) begin
        assert (!pending_q)
          else $error("bank %0d read the word of handle %0d with an insert of it pending", bank, front_read_addr[bank]);
      end
    end
  end
`endif

endmodule
