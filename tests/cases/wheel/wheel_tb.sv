// Directed and random test of the crossbar and timing wheel against bank models.
module wheel_tb #(
  parameter int BANKS = 4
);
  import crs_pkg::*;

  localparam int HANDLES = 255;
  localparam longint TICK_NS = 10000;

  // HANDLE STATES IN THE BANK MODELS
  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int RETIRING = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] exchange_time = 64'd0;
  logic [31:0] current_tick;
  logic init_done;

  logic        wheel_req_valid  [BANKS];
  wheel_req_t  wheel_req        [BANKS];
  logic        wheel_req_credit [BANKS];
  logic        wheel_cpl_valid [BANKS];
  wheel_cpl_t  wheel_cpl       [BANKS];
  logic        wheel_cpl_pop   [BANKS];
  logic        link_ce    [BANKS];
  logic        link_we    [BANKS];
  logic [1:0]  link_keep  [BANKS];
  logic [7:0]  link_addr  [BANKS];
  logic [31:0] link_wdata [BANKS];
  logic [31:0] link_rdata [BANKS];
  logic        link_ce_held    [BANKS];
  logic        link_we_held    [BANKS];
  logic [1:0]  link_keep_held  [BANKS];
  logic [7:0]  link_addr_held  [BANKS];
  logic [31:0] link_wdata_held [BANKS];
  logic        link_ram_ce     [BANKS];
  logic        link_ram_we     [BANKS];
  logic [7:0]  link_ram_addr   [BANKS];
  logic [31:0] link_ram_wdata  [BANKS];
  logic [31:0] link_ram_rdata  [BANKS];

  crs_xbar #(
    .NUM_BANKS (BANKS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .exchange_time   (exchange_time),
    .current_tick    (current_tick),
    .init_done       (init_done),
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

  // The bank registers the link port at its pins, and the read data leave
  // straight from the RAM. A field update reads the word at the edge after
  // the pins take it and writes the merged word at the next edge. The read
  // data are scrambled in every cycle that does not follow a plain read, in
  // which the specification leaves them open.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_link
    logic        update;
    logic [1:0]  update_keep;
    logic [7:0]  update_addr;
    logic [31:0] update_wdata;
    logic        read_done;
    logic [31:0] noise;
    link_t       old_word;
    link_t       new_word;
    link_t       merged;

    always_ff @(posedge clk) begin
      link_ce_held[bank] <= link_ce[bank];
      link_we_held[bank] <= link_we[bank];
      link_keep_held[bank] <= link_keep[bank];
      link_addr_held[bank] <= link_addr[bank];
      link_wdata_held[bank] <= link_wdata[bank];
      update <= rst_n && link_ce_held[bank] && link_we_held[bank] && link_keep_held[bank] != 2'b00;
      update_keep <= link_keep_held[bank];
      update_addr <= link_addr_held[bank];
      update_wdata <= link_wdata_held[bank];
      read_done <= link_ce_held[bank] && !link_we_held[bank] && !update;
      noise <= $urandom();
    end

    assign old_word = link_t'(link_ram_rdata[bank]);
    assign new_word = link_t'(update_wdata);

    always_comb begin
      merged = old_word;
      if (!update_keep[1]) begin
        merged.prev = new_word.prev;
      end
      if (!update_keep[0]) begin
        merged.next = new_word.next;
      end
    end

    assign link_ram_ce[bank] = update || link_ce_held[bank];
    assign link_ram_we[bank] = update || (link_we_held[bank] && link_keep_held[bank] == 2'b00);
    assign link_ram_addr[bank] = update ? update_addr : link_addr_held[bank];
    assign link_ram_wdata[bank] = update ? 32'(merged) : link_wdata_held[bank];
    assign link_rdata[bank] = read_done ? link_ram_rdata[bank] : noise;

    crs_sram_256x32 u_link_ram (
      .clk   (clk),
      .ce    (link_ram_ce[bank]),
      .we    (link_ram_we[bank]),
      .addr  (link_ram_addr[bank]),
      .wdata (link_ram_wdata[bank]),
      .rdata (link_ram_rdata[bank])
    );
  end

  always #0.476ns clk = !clk;

  // Copy of the link RAM contents for the structure check.
  logic [31:0] link_shadow [MAX_BANKS][256];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (link_ram_ce[bank] && link_ram_we[bank]) begin
        link_shadow[bank][link_ram_addr[bank]] <= link_ram_wdata[bank];
      end
    end
  end

  // FIELD UPDATES AT THE BANK PINS
  // The bank's RAM is busy with the merged write at the edge after an update
  // is read, so the crossbar must leave the pins idle in the cycle after it.
  longint field_updates = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rst_n && link_ce[bank] && link_we[bank] && link_keep[bank] != 2'b00) begin
        field_updates++;
      end
      if (rst_n && link_ce_held[bank] && link_we_held[bank] && link_keep_held[bank] != 2'b00
          && link_ce[bank]) begin
        fail($sformatf("bank %0d link access in the cycle after a field update of word %0d",
                       bank, link_addr_held[bank]));
      end
    end
  end

  // BANK MODEL STATE
  // Sized for eight banks whatever BANKS is: the simulator mishandles an
  // array of queues whose size is not a power of two.
  int          state [MAX_BANKS][256];
  logic [31:0] release_at [MAX_BANKS][256];
  bit          not_linked_seen [MAX_BANKS][256];
  bit          wheel_done [MAX_BANKS][256];
  wheel_req_t  request_queue [MAX_BANKS][$];
  wheel_req_t  reinsert_queue [MAX_BANKS][$];
  wheel_cpl_t  completion_fifo [MAX_BANKS][$];
  int          reinsert_wait [MAX_BANKS];
  bit          cascade_open [MAX_BANKS];     // a cascade taken but not yet popped
  bit          credit [MAX_BANKS];
  bit          pop_enable [MAX_BANKS];
  int          pop_pause [MAX_BANKS];
  bit          reinsert_when_due;
  bit          eager;                        // pop every completion at once
  bit          strict_answers;               // every completion must be an unlinked answer
  int          answer_bank = -1;             // a handle inserted again as its unlinked answer is popped
  int          answer_local = -1;
  logic [31:0] answer_tick;

  longint cycle = 0;
  longint tick_start [logic [31:0]];
  longint releases = 0;
  longint cascades = 0;
  longint unlinked = 0;
  longint not_linked = 0;
  longint self_released = 0;
  longint worst_lateness = 0;
  int     errors = 0;
  int     seed = 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit is_due(input logic [31:0] tick, input logic [31:0] now);
    logic [31:0] d;
    d = tick - now;
    return (d == 32'd0) || d[31];
  endfunction

  // LINK PORT MONITORS
  // Two read returns for one engine on a row's return bus in one cycle would
  // merge, and one would be lost.
  localparam int SOUTH = (BANKS + 1) / 2;

  logic [45:0] far_pending [4][$];
  longint      held_far_updates = 0;
  longint      overtaking_writes = 0;
  longint      stale_rereads = 0;
  longint      watched_overtakes = 0;
  int          watch_bank = -1;              // the element of a directed case
  int          watch_local = -1;
  bit          front_copy [MAX_BANKS][256];
  bit          overtaken [MAX_BANKS][256];

  always @(posedge clk) begin
    int    returns;
    int    far_row;
    bit    other_access;
    link_t word;
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        far_pending[engine].delete();
      end
    end else begin
      for (int row = 0; row < 2; row++) begin
        for (int engine = 0; engine < 4; engine++) begin
          returns = 0;
          for (int bank = row * SOUTH; bank < ((row == 0) ? SOUTH : BANKS); bank++) begin
            if (dut.port_data_valid[bank][engine]) begin
              returns++;
            end
          end
          if (returns > 1) begin
            fail($sformatf("%0d link returns for engine %0d on row %0d in one cycle", returns, engine, row));
          end
        end
      end

      // a far field update held at its port while a later access of the same engine waits for another bank
      for (int engine = 0; engine < 4; engine++) begin
        far_row = (engine >= 2) ? 0 : 1;
        if (dut.far_valid[engine]) begin
          far_pending[engine].push_back(dut.far_request[engine]);
        end
        if (dut.row_valid[far_row][engine] && dut.row_we[far_row][engine]
            && dut.row_keep[far_row][engine] != 2'b00 && !dut.row_grant[far_row][engine]) begin
          other_access = 1'b0;
          for (int index = 1; index < far_pending[engine].size(); index++) begin
            if (far_pending[engine][index][42:40] != dut.row_handle[far_row][engine][10:8]) begin
              other_access = 1'b1;
            end
          end
          if (other_access) begin
            held_far_updates++;
          end
        end
        if (dut.row_valid[far_row][engine] && dut.row_grant[far_row][engine] && far_pending[engine].size() != 0) begin
          void'(far_pending[engine].pop_front());
        end
      end

      // writes that reach an element's port after its front read the element's word
      for (int bank = 0; bank < BANKS; bank++) begin
        if (dut.front_read_grant[bank]) begin
          front_copy[bank][dut.front_read_addr[bank]] = 1'b1;
          overtaken[bank][dut.front_read_addr[bank]] = 1'b0;
        end else if (link_ce[bank] && link_we[bank]) begin
          word = link_t'(link_wdata[bank]);
          if (front_copy[bank][link_addr[bank]]
              && (link_keep[bank][0] || word.next != 11'(bank * 256 + int'(link_addr[bank])))) begin
            overtaking_writes++;
            overtaken[bank][link_addr[bank]] = 1'b1;
            if (bank == watch_bank && int'(link_addr[bank]) == watch_local) begin
              watched_overtakes++;
            end
          end
        end else if (link_ce[bank] && overtaken[bank][link_addr[bank]]) begin
          stale_rereads++;
          overtaken[bank][link_addr[bank]] = 1'b0;
        end
      end
    end
  end

  // ANSWERS AHEAD OF THEIR SELF-LINK
  // The bank may reuse a handle, or insert it again through another engine,
  // as soon as its unlinked answer arrives. The element's self-link must
  // therefore be at the bank's link pins by the edge that delivers the answer.
  // Only the cases that set answer_watch make this check.
  bit     answer_watch;
  bit     self_seen [MAX_BANKS][256];
  longint watched_answers = 0;

  always @(posedge clk) begin
    link_t word;
    for (int bank = 0; bank < BANKS; bank++) begin
      word = link_t'(link_wdata[bank]);
      if (rst_n && link_ce[bank] && link_we[bank] && link_keep[bank] == 2'b00
          && word.prev == 11'(bank * 256 + int'(link_addr[bank]))
          && word.next == 11'(bank * 256 + int'(link_addr[bank]))) begin
        self_seen[bank][link_addr[bank]] = 1'b1;
      end
      if (answer_watch && wheel_cpl_valid[bank] && wheel_cpl[bank].kind == WHEEL_UNLINKED) begin
        watched_answers++;
        if (!self_seen[bank][wheel_cpl[bank].local_handle]) begin
          fail($sformatf("unlinked answer for %0d.%0d reached the bank before its self-link reached the link pins",
                         bank, wheel_cpl[bank].local_handle));
        end
      end
    end
  end

  // ENGINE EVENTS
  // Counted inside the engines, since the pins do not show when an
  // operation leaves its queue.
  longint engine_pops = 0;
  longint chained_pops = 0;                  // in the cycle the last write of the one before is granted
  longint early_steps = 0;                   // unlink slot words written beside the last write before
  longint forwarded_steps = 0;               // and that write was to the unlink's own word
  longint insert_steps = 0;                  // insert slot words written while the one before writes
  longint head_unlinks = 0;                  // unlinks of the first element of a list
  longint answers_full = 0;                  // cycles with both answer entries taken

  for (genvar level = 0; level < 4; level++) begin : g_engine_events
    always @(posedge clk) begin
      if (rst_n) begin
        if (dut.u_wheel.g_level[level].u_engine.pop) begin
          engine_pops++;
          if (dut.u_wheel.g_level[level].u_engine.op_valid) begin
            chained_pops++;
          end
          if (dut.u_wheel.g_level[level].u_engine.head_unlink
              && dut.u_wheel.g_level[level].u_engine.head_prev == NULL_HANDLE) begin
            head_unlinks++;
          end
        end
        if (dut.u_wheel.g_level[level].u_engine.step && dut.u_wheel.g_level[level].u_engine.op_valid) begin
          if (dut.u_wheel.g_level[level].u_engine.head_unlink) begin
            early_steps++;
            if (dut.u_wheel.g_level[level].u_engine.head_hit) begin
              forwarded_steps++;
            end
          end else begin
            insert_steps++;
          end
        end
        if (dut.u_wheel.g_level[level].u_engine.answer_count == 2'd2) begin
          answers_full++;
        end
      end
    end
  end

  // INSERT AGAIN ON THE UNLINKED ANSWER
  // A handle marked here is inserted again, at the tick given, by its bank in
  // the cycle it pops the handle's unlinked answer.
  bit          again_valid [MAX_BANKS][256];
  logic [31:0] again_tick [MAX_BANKS][256];
  longint      again_inserts = 0;

  // COMPLETION CHECKS
  task automatic take_completion(input int bank, input wheel_cpl_t cpl);
    int local_handle;
    local_handle = int'(cpl.local_handle);
    front_copy[bank][local_handle] = 1'b0;
    overtaken[bank][local_handle] = 1'b0;
    if (strict_answers && cpl.kind != WHEEL_UNLINKED) begin
      fail($sformatf("completion kind %0d for %0d.%0d where only an unlinked answer is right",
                     cpl.kind, bank, local_handle));
    end
    case (cpl.kind)
      WHEEL_TIME_RELEASE: begin
        if (state[bank][local_handle] == LIVE) begin
          if (!is_due(release_at[bank][local_handle], current_tick)) begin
            fail($sformatf("early release of %0d.%0d tick %0d now %0d", bank, local_handle,
                           release_at[bank][local_handle], current_tick));
          end
          if (tick_start.exists(release_at[bank][local_handle])) begin
            if (cycle - tick_start[release_at[bank][local_handle]] > worst_lateness) begin
              worst_lateness = cycle - tick_start[release_at[bank][local_handle]];
            end
          end
          releases++;
          state[bank][local_handle] = FREE;
        end else if (state[bank][local_handle] == RETIRING && !wheel_done[bank][local_handle]) begin
          wheel_done[bank][local_handle] = 1'b1;
          if (not_linked_seen[bank][local_handle]) begin
            state[bank][local_handle] = FREE;
          end
        end else begin
          fail($sformatf("time release of %0d.%0d in state %0d", bank, local_handle, state[bank][local_handle]));
        end
      end
      WHEEL_CASCADE: begin
        cascades++;
        if (state[bank][local_handle] == LIVE) begin
          if (is_due(release_at[bank][local_handle], current_tick) && !reinsert_when_due) begin
            self_released++;
            releases++;
            state[bank][local_handle] = FREE;
          end else begin
            reinsert_queue[bank].push_back('{op: WHEEL_INSERT, reinsert: 1'b1,
                                              local_handle: cpl.local_handle,
                                              release_tick: release_at[bank][local_handle]});
          end
        end else if (state[bank][local_handle] == RETIRING && !wheel_done[bank][local_handle]) begin
          wheel_done[bank][local_handle] = 1'b1;
          if (not_linked_seen[bank][local_handle]) begin
            state[bank][local_handle] = FREE;
          end
        end else begin
          fail($sformatf("cascade of %0d.%0d in state %0d", bank, local_handle, state[bank][local_handle]));
        end
      end
      WHEEL_UNLINKED: begin
        unlinked++;
        if (state[bank][local_handle] == RETIRING && !wheel_done[bank][local_handle]
            && !not_linked_seen[bank][local_handle]) begin
          state[bank][local_handle] = FREE;
        end else begin
          fail($sformatf("unlinked answer for %0d.%0d", bank, local_handle));
        end
      end
      default: begin
        not_linked++;
        if (state[bank][local_handle] == RETIRING && !not_linked_seen[bank][local_handle]) begin
          not_linked_seen[bank][local_handle] = 1'b1;
          if (wheel_done[bank][local_handle]) begin
            state[bank][local_handle] = FREE;
          end
        end else begin
          fail($sformatf("not linked answer for %0d.%0d", bank, local_handle));
        end
      end
    endcase
  endtask

  // BANK MODELS
  // A bank pops one completion per cycle. It pops a cascade two to five cycles
  // after it takes it, when it answers it, and sends the re-insert, if any, in
  // that cycle. Requests leave as one-cycle pulses: an insert or unlink spends
  // the bank's one credit, which the crossbar returns as a pulse, and a
  // re-insert needs none.
  always @(posedge clk) begin
    cycle++;
    if (!tick_start.exists(current_tick)) begin
      tick_start[current_tick] = cycle;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (wheel_cpl_valid[bank]) begin
        completion_fifo[bank].push_back(wheel_cpl[bank]);
        if (completion_fifo[bank].size() + int'(cascade_open[bank]) > 8) begin
          fail($sformatf("completion credits exceeded on bank %0d", bank));
        end
      end
      if (wheel_req_credit[bank]) begin
        if (credit[bank]) begin
          fail($sformatf("credit returned twice on bank %0d", bank));
        end
        credit[bank] = 1'b1;
      end
      wheel_cpl_pop[bank] <= 1'b0;
      if (pop_pause[bank] > 0) begin
        pop_pause[bank]--;
      end
      if (reinsert_wait[bank] > 0) begin
        reinsert_wait[bank]--;
      end
      if (cascade_open[bank]) begin
        if (reinsert_wait[bank] == 0) begin
          wheel_cpl_pop[bank] <= 1'b1;
          cascade_open[bank] = 1'b0;
        end
      end else if (completion_fifo[bank].size() != 0 && pop_enable[bank]
                   && pop_pause[bank] == 0
                   && (eager || ($urandom % 4 != 0))) begin
        wheel_cpl_t taken;
        taken = completion_fifo[bank].pop_front();
        take_completion(bank, taken);
        if (taken.kind == WHEEL_UNLINKED && bank == answer_bank && int'(taken.local_handle) == answer_local) begin
          answer_bank = -1;
          insert(bank, answer_local, answer_tick);
        end
        if (taken.kind == WHEEL_UNLINKED && again_valid[bank][taken.local_handle]) begin
          again_valid[bank][taken.local_handle] = 1'b0;
          again_inserts++;
          insert(bank, int'(taken.local_handle), again_tick[bank][taken.local_handle]);
        end
        if (taken.kind == WHEEL_CASCADE) begin
          cascade_open[bank] = 1'b1;
          reinsert_wait[bank] = 2 + int'($urandom % 4);
        end else begin
          wheel_cpl_pop[bank] <= 1'b1;
        end
      end
      if (reinsert_queue[bank].size() != 0 && !cascade_open[bank]) begin
        wheel_req_valid[bank] <= 1'b1;
        wheel_req[bank] <= reinsert_queue[bank].pop_front();
      end else if (request_queue[bank].size() != 0 && credit[bank]) begin
        wheel_req_valid[bank] <= 1'b1;
        wheel_req[bank] <= request_queue[bank].pop_front();
        credit[bank] = 1'b0;
      end else begin
        wheel_req_valid[bank] <= 1'b0;
      end
    end
  end

  // REQUEST HELPERS
  task automatic insert(input int bank, input int local_handle, input logic [31:0] tick);
    if (state[bank][local_handle] != FREE) begin
      fail($sformatf("test bug: insert of busy handle %0d.%0d", bank, local_handle));
    end
    state[bank][local_handle] = LIVE;
    release_at[bank][local_handle] = tick;
    not_linked_seen[bank][local_handle] = 1'b0;
    wheel_done[bank][local_handle] = 1'b0;
    request_queue[bank].push_back('{op: WHEEL_INSERT, reinsert: 1'b0, local_handle: 8'(local_handle),
                                    release_tick: tick});
  endtask

  task automatic cancel(input int bank, input int local_handle);
    if (state[bank][local_handle] == LIVE) begin
      state[bank][local_handle] = RETIRING;
      self_seen[bank][local_handle] = 1'b0;
      request_queue[bank].push_back('{op: WHEEL_UNLINK, reinsert: 1'b0, local_handle: 8'(local_handle),
                                      release_tick: 32'd0});
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_tick(input logic [31:0] tick, input longint offset);
    exchange_time <= (longint'(tick) * TICK_NS) + offset;
  endtask

  task automatic wait_tick(input logic [31:0] tick);
    int guard;
    guard = 0;
    while (current_tick != tick && guard < 2000000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 2000000) begin
      fail($sformatf("tick %0d never reached", tick));
    end
  endtask

  function automatic int count_state(input int wanted);
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < HANDLES; local_handle++) begin
        if (state[bank][local_handle] == wanted) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Waits until the wheel and the bank models are idle.
  task automatic settle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      quiet++;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (request_queue[bank].size() != 0 || reinsert_queue[bank].size() != 0 || cascade_open[bank]
            || completion_fifo[bank].size() != 0 || wheel_cpl_valid[bank] || !credit[bank]) begin
          quiet = 0;
        end
      end
    end
  endtask

  // Every slot empty and every free handle self-linked.
  task automatic check_structure();
    link_t word;
    slot_t slot_word;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < HANDLES; local_handle++) begin
        if (state[bank][local_handle] == FREE) begin
          word = link_t'(link_shadow[bank][local_handle]);
          if (word.prev != 11'(bank * 256 + local_handle) || word.next != 11'(bank * 256 + local_handle)) begin
            fail($sformatf("free handle %0d.%0d not self-linked: %h", bank, local_handle, word));
          end
        end
      end
    end
    if (count_state(LIVE) + count_state(RETIRING) == 0) begin
      for (int slot = 0; slot < 256; slot++) begin
        slot_word = slot_t'(dut.u_wheel.g_level[0].u_slot_ram.u_macro.mem[slot]);
        if (slot_word.head != NULL_HANDLE || slot_word.tail != NULL_HANDLE) begin
          fail($sformatf("level 0 slot %0d not empty", slot));
        end
        slot_word = slot_t'(dut.u_wheel.g_level[1].u_slot_ram.u_macro.mem[slot]);
        if (slot_word.head != NULL_HANDLE || slot_word.tail != NULL_HANDLE) begin
          fail($sformatf("level 1 slot %0d not empty", slot));
        end
        slot_word = slot_t'(dut.u_wheel.g_level[2].u_slot_ram.u_macro.mem[slot]);
        if (slot_word.head != NULL_HANDLE || slot_word.tail != NULL_HANDLE) begin
          fail($sformatf("level 2 slot %0d not empty", slot));
        end
        slot_word = slot_t'(dut.u_wheel.g_level[3].u_slot_ram.u_macro.mem[slot]);
        if (slot_word.head != NULL_HANDLE || slot_word.tail != NULL_HANDLE) begin
          fail($sformatf("level 3 slot %0d not empty", slot));
        end
      end
    end
  endtask

  // LIST WALK
  // Every slot list is walked from its slot word through the link RAM copy.
  // Each element must be live in its bank's model, placed at the level and
  // slot of its release tick, and listed once, with prev and next agreeing.
  bit          listed [MAX_BANKS][256];
  logic [10:0] walked [$];

  function automatic slot_t slot_word_of(input int level, input int slot);
    case (level)
      0: return slot_t'(dut.u_wheel.g_level[0].u_slot_ram.u_macro.mem[slot]);
      1: return slot_t'(dut.u_wheel.g_level[1].u_slot_ram.u_macro.mem[slot]);
      2: return slot_t'(dut.u_wheel.g_level[2].u_slot_ram.u_macro.mem[slot]);
      default: return slot_t'(dut.u_wheel.g_level[3].u_slot_ram.u_macro.mem[slot]);
    endcase
  endfunction

  // The level is the highest byte in which the tick differs from the time.
  function automatic int level_of(input logic [31:0] tick);
    logic [31:0] difference;
    difference = tick ^ current_tick;
    if (difference[31:24] != 8'd0) return 3;
    if (difference[23:16] != 8'd0) return 2;
    if (difference[15:8] != 8'd0) return 1;
    return 0;
  endfunction

  task automatic walk_slot(input int level, input int slot);
    slot_t       slot_word;
    link_t       word;
    logic [10:0] element;
    logic [10:0] previous;
    int          bank;
    int          local_handle;
    walked.delete();
    slot_word = slot_word_of(level, slot);
    if ((slot_word.head == NULL_HANDLE) != (slot_word.tail == NULL_HANDLE)) begin
      fail($sformatf("level %0d slot %0d: head %h tail %h", level, slot, slot_word.head, slot_word.tail));
      return;
    end
    element = slot_word.head;
    previous = NULL_HANDLE;
    while (element != NULL_HANDLE) begin
      bank = int'(element[10:8]);
      local_handle = int'(element[7:0]);
      if (bank >= BANKS || local_handle >= HANDLES) begin
        fail($sformatf("level %0d slot %0d: handle %h after %h", level, slot, element, previous));
        return;
      end
      if (listed[bank][local_handle]) begin
        fail($sformatf("level %0d slot %0d: %0d.%0d listed twice", level, slot, bank, local_handle));
        return;
      end
      listed[bank][local_handle] = 1'b1;
      walked.push_back(element);
      word = link_t'(link_shadow[bank][local_handle]);
      if (word.prev != previous) begin
        fail($sformatf("level %0d slot %0d: %0d.%0d prev %h, expected %h", level, slot, bank, local_handle,
                       word.prev, previous));
      end
      if (int'(word.level) != level || int'(word.slot) != slot) begin
        fail($sformatf("level %0d slot %0d: %0d.%0d says level %0d slot %0d", level, slot, bank, local_handle,
                       word.level, word.slot));
      end
      if (state[bank][local_handle] != LIVE) begin
        fail($sformatf("level %0d slot %0d: %0d.%0d listed in state %0d", level, slot, bank, local_handle,
                       state[bank][local_handle]));
      end else if (level_of(release_at[bank][local_handle]) != level
                   || int'(release_at[bank][local_handle][8 * level +: 8]) != slot) begin
        fail($sformatf("level %0d slot %0d: %0d.%0d has release tick %h", level, slot, bank, local_handle,
                       release_at[bank][local_handle]));
      end
      previous = element;
      element = word.next;
    end
    if (previous != slot_word.tail) begin
      fail($sformatf("level %0d slot %0d: list ends at %h, slot tail %h", level, slot, previous, slot_word.tail));
    end
  endtask

  // Every list whole, every live handle in one, every free handle self-linked.
  task automatic check_lists();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        listed[bank][local_handle] = 1'b0;
      end
    end
    for (int level = 0; level < 4; level++) begin
      for (int slot = 0; slot < 256; slot++) begin
        walk_slot(level, slot);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < HANDLES; local_handle++) begin
        if (state[bank][local_handle] == LIVE && !listed[bank][local_handle]) begin
          fail($sformatf("live handle %0d.%0d in no list", bank, local_handle));
        end
      end
    end
    check_structure();
  endtask

  // One slot list, in exactly the order given.
  task automatic check_order(input int level, input int slot, input logic [10:0] expected [$]);
    string seen;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        listed[bank][local_handle] = 1'b0;
      end
    end
    walk_slot(level, slot);
    if (walked != expected) begin
      seen = "";
      foreach (walked[index]) begin
        seen = {seen, $sformatf(" %0d.%0d", walked[index][10:8], walked[index][7:0])};
      end
      fail($sformatf("level %0d slot %0d holds%s, %0d elements expected", level, slot, seen, expected.size()));
    end
  endtask

  // Advances the time one tick at a time until every order has left.
  task automatic drain(input logic [31:0] until_tick);
    logic [31:0] tick;
    tick = current_tick;
    while (tick != until_tick) begin
      tick = tick + 32'd1;
      set_tick(tick, 5);
      wait_tick(tick);
      wait_cycles(20);
    end
    settle(200);
  endtask

  // RESTART AT A CHOSEN TICK
  task automatic restart(input logic [31:0] tick);
    rst_n <= 1'b0;
    set_tick(tick, 4321);
    wait_cycles(16);
    for (int bank = 0; bank < BANKS; bank++) begin
      request_queue[bank].delete();
      reinsert_queue[bank].delete();
      completion_fifo[bank].delete();
      reinsert_wait[bank] = 0;
      cascade_open[bank] = 1'b0;
      credit[bank] = 1'b1;
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        state[bank][local_handle] = FREE;
        front_copy[bank][local_handle] = 1'b0;
        overtaken[bank][local_handle] = 1'b0;
      end
    end
    eager = 1'b0;
    strict_answers = 1'b0;
    answer_bank = -1;
    tick_start.delete();
    releases = 0;
    cascades = 0;
    unlinked = 0;
    not_linked = 0;
    self_released = 0;
    rst_n <= 1'b1;
    wait_cycles(2);
    while (!init_done) begin
      @(posedge clk);
    end
    if (current_tick != tick) begin
      fail($sformatf("restart tick %0d, expected %0d", current_tick, tick));
    end
  endtask

  // Order i of a directed test goes to bank i mod BANKS.
  function automatic int bank_of(input int index);
    return index % BANKS;
  endfunction

  function automatic int local_of(input int index, input int first);
    return first + index / BANKS;
  endfunction

  // ONE ORDER PER LEVEL, THEN HEAD, MIDDLE AND TAIL UNLINKS
  task automatic test_levels();
    logic [31:0] base;
    int released_before;
    restart(32'h00FE_FFF0);
    base = current_tick;
    insert(bank_of(0), local_of(0, 1), base + 5);
    insert(bank_of(1), local_of(1, 1), base + 300);
    insert(bank_of(2), local_of(2, 1), base + 32'h8000);
    insert(bank_of(3), local_of(3, 1), 32'h0100_0007);
    insert(bank_of(4), local_of(4, 1), base + 1);
    // five orders in one level 1 slot, spread over banks
    for (int index = 0; index < 5; index++) begin
      insert(bank_of(index), local_of(index, 10), base + 600);
    end
    settle(100);
    cancel(bank_of(2), local_of(2, 10));
    settle(50);
    cancel(bank_of(0), local_of(0, 10));
    settle(50);
    cancel(bank_of(4), local_of(4, 10));
    settle(50);
    if (unlinked != 3) begin
      fail($sformatf("expected 3 unlinked answers, saw %0d", unlinked));
    end
    released_before = int'(releases);
    drain(base + 700);
    if (releases - released_before != 5) begin
      fail($sformatf("expected 5 releases by tick %0d, saw %0d", base + 700, releases - released_before));
    end
    // jump to the level 3 boundary
    set_tick(32'h0100_0008, 0);
    wait_tick(32'h0100_0008);
    settle(300);
    if (count_state(LIVE) != 0) begin
      fail("orders left after the level 3 boundary");
    end
    check_structure();
  endtask

  // NEIGHBOURS UNLINKED BACK TO BACK
  task automatic test_neighbours();
    logic [31:0] base;
    restart(32'd1000);
    base = current_tick;
    // A B C D in one slot: unlink B and C in the same cycle, from two banks
    for (int index = 1; index < 5; index++) begin
      insert(bank_of(index), local_of(index, 20), base + 9);
    end
    // E F G H from one bank: unlink F then G back to back
    for (int local_handle = 30; local_handle < 34; local_handle++) begin
      insert(bank_of(5), local_handle, base + 10);
    end
    // P Q R: unlink R then Q, the reverse of their order
    insert(bank_of(6), 40, base + 11);
    insert(bank_of(7), 41, base + 11);
    insert(bank_of(6), 42, base + 11);
    settle(100);
    cancel(bank_of(2), local_of(2, 20));
    cancel(bank_of(3), local_of(3, 20));
    cancel(bank_of(5), 31);
    cancel(bank_of(5), 32);
    cancel(bank_of(6), 42);
    cancel(bank_of(7), 41);
    settle(100);
    if (unlinked != 6) begin
      fail($sformatf("expected 6 unlinked answers, saw %0d", unlinked));
    end
    drain(base + 12);
    if (releases != 5) begin
      fail($sformatf("expected 5 releases, saw %0d", releases));
    end
    check_structure();
  endtask

  // INSERT AND UNLINK OF ONE HANDLE BACK TO BACK, AND NOT_LINKED AFTER A RELEASE
  task automatic test_not_linked();
    logic [31:0] base;
    restart(32'd5000);
    base = current_tick;
    insert(0, 7, base + 40);
    cancel(0, 7);
    insert(1, 7, base + 2);
    insert(1, 8, base + 2);
    insert(1, 9, base + 2);
    settle(100);
    pop_enable[1] = 1'b0;
    set_tick(base + 2, 0);
    wait_tick(base + 2);
    wait_cycles(100);
    cancel(1, 7);
    cancel(1, 8);
    cancel(1, 9);
    wait_cycles(100);
    pop_enable[1] = 1'b1;
    settle(100);
    if (not_linked != 3 || unlinked != 1) begin
      fail($sformatf("expected 3 not linked and 1 unlinked, saw %0d and %0d", not_linked, unlinked));
    end
    drain(base + 50);
    check_structure();
  endtask

  // UNLINK ANSWERS REACH A BANK THAT HOLDS ITS COMPLETIONS
  // A cancel-wins bank pops nothing while a cancel waits for its wheel
  // requests to drain, so a sweep of its own orders must leave room for the
  // answers to those requests. The bank is in the north row, so the answers
  // cross from the south half's engine.
  task automatic test_held_bank();
    logic [31:0] base;
    int bank;
    int answers;
    restart(32'd6000);
    base = current_tick;
    bank = BANKS - 1;
    for (int local_handle = 0; local_handle < 20; local_handle++) begin
      insert(bank, local_handle, base + 2);
    end
    insert(bank, 100, base + 40000);
    insert(bank, 101, base + 40000);
    settle(100);
    pop_enable[bank] = 1'b0;
    set_tick(base + 2, 0);
    wait_tick(base + 2);
    wait_cycles(200);
    cancel(bank, 100);
    cancel(bank, 101);
    wait_cycles(300);
    answers = 0;
    foreach (completion_fifo[bank][entry]) begin
      if (completion_fifo[bank][entry].kind == WHEEL_UNLINKED) begin
        answers++;
      end
    end
    if (answers != 2) begin
      fail($sformatf("held bank: %0d of 2 unlink answers arrived, %0d completions queued", answers,
                     completion_fifo[bank].size()));
    end
    pop_enable[bank] = 1'b1;
    settle(100);
    if (unlinked != 2 || releases != 20) begin
      fail($sformatf("held bank: expected 2 unlinked and 20 released, saw %0d and %0d", unlinked, releases));
    end
    check_structure();
  endtask

  // FULL SLOT AT A WRAP OF THREE LEVELS, WITH CANCELS DURING THE CASCADE
  task automatic test_full_slot(input bit with_cancels);
    logic [31:0] wrap;
    longint start_cycle;
    int count;
    restart(32'h00FF_FFF0);
    wrap = 32'h0100_0000;
    count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < HANDLES; local_handle++) begin
        if (local_handle % 2 == 0) begin
          insert(bank, local_handle, wrap);
        end else begin
          insert(bank, local_handle, wrap + ($urandom % 32'h0002_0000));
        end
        count++;
      end
    end
    settle(200);
    start_cycle = cycle;
    set_tick(wrap, 0);
    wait_tick(wrap);
    if (with_cancels) begin
      for (int step = 0; step < 400; step++) begin
        wait_cycles(3);
        cancel(int'($urandom % BANKS), int'($urandom % HANDLES));
      end
    end
    settle(500);
    $display("wrap of %0d orders: %0d cycles, %0d released", count, cycle - start_cycle, releases);
    if (count_state(LIVE) != 0 && !with_cancels) begin
      // orders due later are still in the wheel
    end
    drain(wrap + 300);
    set_tick(wrap + 32'h0002_0000, 0);
    wait_tick(wrap + 32'h0002_0000);
    settle(500);
    if (count_state(LIVE) + count_state(RETIRING) != 0) begin
      fail($sformatf("%0d orders never left", count_state(LIVE) + count_state(RETIRING)));
    end
    check_structure();
  endtask

  // TIME JUMPS FORWARD AND BACK
  task automatic test_jumps();
    logic [31:0] base;
    restart(32'd70000);
    base = current_tick;
    for (int step = 0; step < 200; step++) begin
      insert(step % BANKS, 50 + step / BANKS, base + 1 + 32'(step * 5));
    end
    settle(200);
    set_tick(base + 1500, 0);
    wait_tick(base + 1500);
    settle(500);
    if (releases != 200) begin
      fail($sformatf("expected 200 releases after the jump, saw %0d", releases));
    end
    set_tick(base + 1000, 0);
    wait_cycles(200);
    if (current_tick != base + 1500) begin
      fail("current tick moved backwards");
    end
    set_tick(base + 1501, 0);
    wait_tick(base + 1501);
    check_structure();
  endtask

  // RANDOM TRAFFIC ACROSS THE LEVEL BOUNDARIES
  task automatic test_random(input int operations);
    logic [31:0] base;
    logic [31:0] tick;
    longint time_ns;
    int bank;
    int local_handle;
    restart(32'h00FF_FD00);
    reinsert_when_due = 1'($urandom % 2);
    base = current_tick;
    time_ns = longint'(base) * TICK_NS;
    for (int step = 0; step < operations; step++) begin
      time_ns = time_ns + 250 + longint'($urandom % 200);
      exchange_time <= time_ns;
      @(posedge clk);
      bank = int'($urandom % BANKS);
      local_handle = int'($urandom % HANDLES);
      if (state[bank][local_handle] == FREE && request_queue[bank].size() < 4) begin
        case ($urandom % 4)
          0: tick = current_tick + 1 + ($urandom % 8);
          1: tick = current_tick + 1 + ($urandom % 300);
          2: tick = current_tick + 1 + ($urandom % 1000);
          default: tick = current_tick + 1 + ($urandom % 40);
        endcase
        insert(bank, local_handle, tick);
      end else if (state[bank][local_handle] == LIVE && ($urandom % 2 == 0)) begin
        cancel(bank, local_handle);
      end
      if ($urandom % 500 == 0) begin
        pop_pause[bank] = 100 + int'($urandom % 400);
      end
    end
    drain(current_tick + 1100);
    if (count_state(LIVE) + count_state(RETIRING) != 0) begin
      fail($sformatf("%0d orders never left", count_state(LIVE) + count_state(RETIRING)));
    end
    check_structure();
  endtask

  // SUSTAINED INSERTS AND UNLINKS OVER THE FOUR LEVELS
  // Every bank keeps two requests waiting; the time stands still.
  function automatic logic [31:0] level_distance(input int level);
    case (level)
      0: return 1 + ($urandom % 255);
      1: return 256 + ($urandom % 65280);
      2: return 65536 + ($urandom % 32'h00FF_0000);
      default: return 32'h0100_0000 + ($urandom % 32'h7E00_0000);
    endcase
  endfunction

  // SUSTAINED INSERTS AND UNLINKS SPREAD EVENLY OVER THE FOUR LEVELS
  // Every bank keeps two requests waiting and the time stands still.
  task automatic test_throughput(input int cycles);
    logic [31:0] base;
    longint accepted;
    longint start_cycle;
    real rate;
    int local_handle;
    restart(32'h1000_0000);
    base = current_tick;
    accepted = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 64; index++) begin
        insert(bank, index, base + level_distance(index % 4));
      end
    end
    settle(100);
    start_cycle = cycle;
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (wheel_req_credit[bank]) begin
          accepted++;
        end
        if (request_queue[bank].size() < 2) begin
          local_handle = int'($urandom % HANDLES);
          if (state[bank][local_handle] == FREE) begin
            insert(bank, local_handle, base + level_distance(int'($urandom % 4)));
          end else if (state[bank][local_handle] == LIVE) begin
            cancel(bank, local_handle);
          end
        end
      end
    end
    rate = real'(accepted) / real'(cycle - start_cycle);
    $display("FIGURE wheel_ops_per_cycle %0.3f", rate);
    settle(200);
    if (rate < 0.5) begin
      fail("wheel throughput below 0.5 operations per cycle");
    end
    check_structure();
  endtask

  // LATENESS OF A FULL LEVEL 0 SLOT AND OF A LEVEL 1 CASCADE
  // Measured from the cycle the time input crosses the boundary to the last
  // completion, against the specification's 64 + 24 * N cycles.
  task automatic test_lateness();
    logic [31:0] base;
    longint start_cycle;
    longint last_cycle;
    int count;
    restart(32'd2000);
    base = current_tick;
    count = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < 40; local_handle++) begin
        insert(bank, local_handle, base + 3);
        count++;
      end
    end
    settle(100);
    set_tick(base + 2, 0);
    wait_tick(base + 2);
    settle(50);
    set_tick(base + 3, 0);
    start_cycle = cycle;
    last_cycle = cycle;
    while (count_state(LIVE) != 0 && cycle - start_cycle < 100000) begin
      @(posedge clk);
      last_cycle = cycle;
    end
    $display("FIGURE level0_release_cycles %0d for %0d orders", last_cycle - start_cycle, count);
    if (last_cycle - start_cycle > 64 + 24 * count) begin
      fail("level 0 release later than 64 + 24 * N");
    end
    // orders that move from level 1 at the boundary and half of them leave at once
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 100; local_handle < 120; local_handle++) begin
        insert(bank, local_handle, (base & 32'hFFFF_FF00) + 32'h200 + ((local_handle % 2 == 0) ? 32'd0 : 32'd7));
      end
    end
    settle(100);
    set_tick((base & 32'hFFFF_FF00) + 32'h1FF, 0);
    wait_tick((base & 32'hFFFF_FF00) + 32'h1FF);
    settle(50);
    set_tick((base & 32'hFFFF_FF00) + 32'h200, 0);
    start_cycle = cycle;
    last_cycle = cycle;
    while (count_state(LIVE) > BANKS * 10 && cycle - start_cycle < 100000) begin
      @(posedge clk);
      last_cycle = cycle;
    end
    $display("FIGURE cascade_release_cycles %0d for %0d moved orders", last_cycle - start_cycle, BANKS * 20);
    if (last_cycle - start_cycle > 64 + 24 * BANKS * 20) begin
      fail("cascaded release later than 64 + 24 * N");
    end
    drain((base & 32'hFFFF_FF00) + 32'h208);
    check_structure();
  endtask

  // HAZARD CASES
  // The time stands still well before every release tick, so each cancel must
  // be answered unlinked, once, and the lists must end empty.
  localparam logic [31:0] HAZARD_TICK = 32'h0100_0010;

  function automatic logic [31:0] tick_for(input int level, input int slot);
    case (level)
      0: return {24'h01_0000, 8'(slot)};
      1: return {16'h0100, 8'(slot), 8'h05};
      2: return {8'h01, 8'(slot), 16'h0005};
      default: return {8'(slot), 24'h00_0005};
    endcase
  endfunction

  task automatic hazard_start();
    restart(HAZARD_TICK);
    eager = 1'b1;
    strict_answers = 1'b1;
  endtask

  // One at a time, so that a slot list takes the order given.
  task automatic insert_settled(input int bank, input int local_handle, input logic [31:0] tick);
    insert(bank, local_handle, tick);
    settle(20);
  endtask

  task automatic hazard_finish();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < HANDLES; local_handle++) begin
        cancel(bank, local_handle);
      end
    end
    settle(60);
    if (count_state(LIVE) + count_state(RETIRING) != 0) begin
      fail($sformatf("%0d orders left after cancelling all", count_state(LIVE) + count_state(RETIRING)));
    end
    check_structure();
    strict_answers = 1'b0;
    eager = 1'b0;
  endtask

  // PORT TRAFFIC
  // Two lists on the levels of the bank's own half, every second element in
  // the bank and the others in the row's banks around it. Unlinking the others
  // then reads and writes two neighbours in the bank each time.
  function automatic int presser_bank(input int bank, input int index);
    int first;
    first = (bank / SOUTH) * SOUTH;
    return first + ((bank - first + 1 + 2 * (index % 2)) % SOUTH);
  endfunction

  task automatic load_port(input int bank);
    int half_level;
    half_level = 2 * (bank / SOUTH);
    for (int index = 0; index < 6; index++) begin
      for (int offset = 0; offset < 2; offset++) begin
        insert_settled(bank, 20 + index + 10 * offset, tick_for(half_level + offset, 50));
        insert_settled(presser_bank(bank, index), 20 + index + 10 * offset, tick_for(half_level + offset, 50));
      end
    end
  endtask

  task automatic press_port(input int bank);
    for (int index = 0; index < 6; index++) begin
      for (int offset = 0; offset < 2; offset++) begin
        cancel(presser_bank(bank, index), 20 + index + 10 * offset);
      end
    end
  endtask

  // TWO FIELD UPDATES OF ONE ENGINE TO TWO BANKS OF THE OTHER ROW
  // P A N in one slot of an engine, with P and N in two banks of the other row.
  // The engines of that row keep P's port busy, so the update of P's next
  // waits there in some of the delays while the update of N's prev is already
  // on its way.
  task automatic test_far_returns();
    int  level;
    int  first;
    int  home;
    longint held_before;
    longint held;
    for (int far_row = 0; far_row < 2; far_row++) begin
      held = 0;
      level = (far_row == 1) ? 0 : 2;
      first = far_row * SOUTH;
      home = (1 - far_row) * SOUTH;
      for (int delay = 0; delay < 16; delay++) begin
        hazard_start();
        insert_settled(first + 1, 10, tick_for(level, 40));
        insert_settled(home + 1, 10, tick_for(level, 40));
        insert_settled(first + 2, 10, tick_for(level, 40));
        load_port(first + 1);
        held_before = held_far_updates;
        unlinked = 0;
        press_port(first + 1);
        wait_cycles(delay);
        cancel(home + 1, 10);
        settle(60);
        held += held_far_updates - held_before;
        if (unlinked != 13) begin
          fail($sformatf("far row %0d delay %0d: %0d unlinked answers, expected 13", far_row, delay, unlinked));
        end
        hazard_finish();
      end
      $display("far updates to row %0d: %0d cycles held at a port with a second access behind", far_row, held);
      if (held == 0) begin
        fail($sformatf("no far update to row %0d was held at its port", far_row));
      end
    end
  endtask

  // A LINK WRITE OVERTAKES AN OFFERED WORD
  // E's front reads E's word for a cancel while E's level engine writes E as
  // the neighbour of an unlink (X E Z, X cancelled) or of an insert behind it
  // (E, then Y). The engine stands in the other half, or in E's own. Three
  // more unlinks of E's row can fill the engine's queue for that row, so E's
  // word waits at its front or in a queue. With upper set, levels 1 and 3
  // take the places of levels 0 and 2, so every engine's writes are covered.
  task automatic test_stale_word(input int upper);
    int level;
    int first;
    int home;
    int element_bank;
    longint overtaking_before;
    for (int pass = 0; pass < 4; pass++) begin
      automatic int far_row = pass % 2;
      automatic bit same_half = (pass >= 2);
      level = (((far_row == 1) != same_half) ? 0 : 2) + upper;
      first = far_row * SOUTH;
      home = (1 - far_row) * SOUTH;
      element_bank = first + 1;
      watch_bank = element_bank;
      watch_local = 30;
      overtaking_before = watched_overtakes;
      for (int variant = 0; variant < 2; variant++) begin
        for (int fill = 0; fill < 2; fill++) begin
          for (int delay = 0; delay < 10; delay++) begin
            hazard_start();
            if (variant == 0) begin
              insert_settled(home + 2, 30, tick_for(level, 60));
            end
            insert_settled(element_bank, 30, tick_for(level, 60));
            if (variant == 0) begin
              insert_settled(first + 2, 30, tick_for(level, 60));
            end
            if (fill == 1) begin
              insert_settled(first + 0, 40, tick_for(level, 61));
              insert_settled(first + 2, 40, tick_for(level, 61));
              insert_settled(first + 3, 40, tick_for(level, 61));
              cancel(first + 0, 40);
              cancel(first + 2, 40);
              cancel(first + 3, 40);
            end
            if (variant == 0) begin
              cancel(home + 2, 30);
            end else begin
              insert(home + 2, 31, tick_for(level, 60));
            end
            wait_cycles(delay);
            cancel(element_bank, 30);
            settle(60);
            hazard_finish();
          end
        end
      end
      $display("element of row %0d overtaken by a write of level %0d after its front read: %0d of %0d cases",
               far_row, level, watched_overtakes - overtaking_before, 40);
      if (watched_overtakes == overtaking_before) begin
        fail($sformatf("no write of level %0d overtook a front's copy in row %0d", level, far_row));
      end
    end
    watch_bank = -1;
    $display("overtaken words read again: %0d", stale_rereads);
  endtask

  // INSERT AND UNLINK OF ONE HANDLE, THE UNLINK ON THE INSERT'S CREDIT
  // H's bank in either row and H's level engine in the same half or the
  // other. H goes into an empty slot, behind a tail in the other row, or
  // behind a tail in its own row whose port the other engines keep busy, so
  // that the tail's read and H's write can wait on their way. Two more inserts
  // of H's row may wait in the engine's queue ahead of H's. H's insert
  // follows the start of the port traffic by 0 to 12 cycles.
  task automatic test_insert_unlink();
    int bank;
    int row_first;
    int level;
    int tail_bank;
    int delay;
    int lead;
    int cases;
    cases = 0;
    for (int bank_row = 0; bank_row < 2; bank_row++) begin
      for (int far = 0; far < 2; far++) begin
        bank = bank_row * SOUTH + 1;
        row_first = bank_row * SOUTH;
        level = (far == bank_row) ? 0 : 2;
        for (int shape = 0; shape < 3; shape++) begin
          tail_bank = (shape == 1) ? (1 - bank_row) * SOUTH + 3 : row_first + 3;
          for (int fill = 0; fill < 2; fill++) begin
            for (int step = 0; step < ((shape == 2) ? 24 : 6); step++) begin
              delay = step % 6;
              lead = 4 * (step / 6);
              hazard_start();
              if (shape == 2) begin
                load_port(tail_bank);
              end
              if (shape != 0) begin
                insert_settled(tail_bank, 50, tick_for(level, 70));
              end
              if (fill == 1) begin
                insert(row_first + 0, 51, tick_for(level, 71));
                insert(row_first + 2, 51, tick_for(level, 72));
              end
              if (shape == 2) begin
                press_port(tail_bank);
                wait_cycles(lead);
              end
              unlinked = 0;
              insert(bank, 60, tick_for(level, 70));
              if (delay == 0) begin
                cancel(bank, 60);
              end else begin
                while (request_queue[bank].size() != 0) begin
                  @(posedge clk);
                end
                wait_cycles(delay - 1);
                cancel(bank, 60);
              end
              settle(60);
              if (state[bank][60] != FREE) begin
                fail($sformatf("bank %0d level %0d shape %0d fill %0d lead %0d delay %0d: handle 60 not unlinked",
                               bank, level, shape, fill, lead, delay));
              end
              hazard_finish();
              cases++;
            end
          end
        end
      end
    end
    $display("insert and unlink of one handle: %0d cases", cases);
  endtask

  // LEVEL 3 WRITES WAITING AT A BUSY PORT OF THE OTHER ROW
  // H sits in a south bank on level 3, whose engine is in the north half,
  // alone or between P and N of its own bank. Lists on levels 0 to 2 keep
  // H's port busy while H is cancelled, so the engine's writes wait on their
  // way. The bank inserts H again on level 1 in the cycle it pops the unlinked
  // answer, and that insert must stand: H must be answered unlinked once more
  // at the end. An extra level 3 insert in another bank of the row first
  // moves the engine's writes by one place in its list of writes in flight.
  task automatic test_far_settle();
    int bank;
    int cases;
    int errors_before;
    bank = 1;
    cases = 0;
    for (int shift = 0; shift < 2; shift++) begin
      for (int shape = 0; shape < 2; shape++) begin
        for (int lead = 0; lead < 60; lead++) begin
          hazard_start();
          if (shift == 1) begin
            insert_settled(bank + 1, 61, tick_for(3, 71));
          end
          if (shape == 1) begin
            insert_settled(bank, 62, tick_for(3, 70));
          end
          insert_settled(bank, 60, tick_for(3, 70));
          if (shape == 1) begin
            insert_settled(bank, 63, tick_for(3, 70));
          end

          // port traffic on the three lower levels
          for (int index = 0; index < 6; index++) begin
            for (int level = 0; level < 3; level++) begin
              insert_settled(bank, 20 + index + 10 * level, tick_for(level, 50));
              insert_settled(presser_bank(bank, index), 20 + index + 10 * level, tick_for(level, 50));
            end
          end
          unlinked = 0;
          for (int index = 0; index < 6; index++) begin
            for (int level = 0; level < 3; level++) begin
              cancel(presser_bank(bank, index), 20 + index + 10 * level);
            end
          end

          // cancel H, then insert it again on its answer
          wait_cycles(lead);
          answer_bank = bank;
          answer_local = 60;
          answer_tick = tick_for(1, 80);
          cancel(bank, 60);
          settle(60);
          answer_bank = -1;
          if (unlinked != 19 || state[bank][60] != LIVE) begin
            fail($sformatf("shift %0d shape %0d lead %0d: %0d unlinked answers of 19, handle 60 in state %0d",
                           shift, shape, lead, unlinked, state[bank][60]));
          end
          errors_before = errors;
          hazard_finish();
          if (errors != errors_before) begin
            fail($sformatf("shift %0d shape %0d lead %0d: the second insert of handle 60 did not stand",
                           shift, shape, lead));
          end
          cases++;
        end
      end
    end
    $display("level 3 writes held at a busy port: %0d cases", cases);
  endtask

  // ENGINE HEAD HAZARDS
  task automatic clear_again();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        again_valid[bank][local_handle] = 1'b0;
      end
    end
  endtask

  task automatic cancel_again(input int bank, input int local_handle, input logic [31:0] tick);
    again_valid[bank][local_handle] = 1'b1;
    again_tick[bank][local_handle] = tick;
    cancel(bank, local_handle);
  endtask

  // UNLINKS OF ONE LIST BACK TO BACK
  // A list in one slot, its elements alternating between the two rows or all
  // in the row across from the engine, is cancelled in list order, from the
  // tail, or from both ends in turn, one cancel every gap cycles. In list
  // order each element becomes the first only through the last field update
  // of the unlink before it, and its slot word is decided in the cycle that
  // update is asked for. The bank inserts every handle again at the other
  // half's level as it pops the answer, so a self-link that arrives after
  // the answer would cut the handle from its new list. A list of sixteen
  // keeps its last four, whose order is checked.
  function automatic int chain_bank(input int engine_row, input int shape, input int index);
    if (shape == 1) begin
      return (1 - engine_row) * SOUTH + index % SOUTH;
    end
    return (index % 2) * SOUTH + (index / 2) % SOUTH;
  endfunction

  task automatic test_unlink_chain();
    int          length;
    int          cancels;
    int          index;
    int          cases;
    int          bank;
    longint      unlinks;
    longint      pops_before;
    longint      chained_before;
    longint      early_before;
    longint      forwarded_before;
    longint      full_before;
    longint      pops;
    longint      chained;
    longint      early;
    longint      forwarded;
    longint      full;
    int          cancel_order [$];
    logic [10:0] chain [$];
    logic [10:0] expected [$];
    bit          gone [16];
    cases = 0;
    unlinks = 0;
    pops = 0;
    chained = 0;
    early = 0;
    forwarded = 0;
    full = 0;
    watched_answers = 0;
    again_inserts = 0;
    for (int level = 0; level < 4; level++) begin
      for (int shape = 0; shape < 4; shape++) begin
        length = (shape < 2) ? 16 : shape;
        cancels = (shape < 2) ? 12 : length;
        for (int order = 0; order < 3; order++) begin
          for (int gap = 0; gap < 3; gap++) begin
            hazard_start();
            clear_again();
            answer_watch = 1'b1;

            // the list, in a known order
            chain.delete();
            for (index = 0; index < length; index++) begin
              bank = chain_bank(level / 2, shape, index);
              insert_settled(bank, 100 + index, tick_for(level, 60));
              chain.push_back(11'(bank * 256 + 100 + index));
            end
            check_order(level, 60, chain);

            // cancels in the order of the pass
            cancel_order.delete();
            for (index = 0; index < length; index++) begin
              case (order)
                0: cancel_order.push_back(index);
                1: cancel_order.push_back(length - 1 - index);
                default: cancel_order.push_back((index % 2 == 0) ? index / 2 : length - 1 - index / 2);
              endcase
            end
            foreach (gone[index]) begin
              gone[index] = 1'b0;
            end
            unlinked = 0;
            pops_before = engine_pops;
            chained_before = chained_pops;
            early_before = early_steps;
            forwarded_before = forwarded_steps;
            full_before = answers_full;
            for (index = 0; index < cancels; index++) begin
              gone[cancel_order[index]] = 1'b1;
              cancel_again(int'(chain[cancel_order[index]][10:8]), int'(chain[cancel_order[index]][7:0]),
                           tick_for((level + 2) % 4, 90));
              wait_cycles(gap);
            end
            settle(60);
            pops += engine_pops - pops_before;
            chained += chained_pops - chained_before;
            early += early_steps - early_before;
            forwarded += forwarded_steps - forwarded_before;
            full += answers_full - full_before;
            unlinks += cancels;

            if (unlinked != cancels) begin
              fail($sformatf("level %0d shape %0d order %0d gap %0d: %0d unlinked answers, expected %0d",
                             level, shape, order, gap, unlinked, cancels));
            end
            expected.delete();
            for (index = 0; index < length; index++) begin
              if (!gone[index]) begin
                expected.push_back(chain[index]);
              end
            end
            check_order(level, 60, expected);
            check_lists();
            clear_again();
            hazard_finish();
            answer_watch = 1'b0;
            cases++;
          end
        end
      end
    end
    $display("unlink chains: %0d cases, %0d unlinks, %0d of %0d pops back to back, %0d unlink slot words beside the last write before (%0d forwarded), %0d cycles with two answers waiting, %0d answers after their self-link",
             cases, unlinks, chained, pops, early, forwarded, full, watched_answers);
    if (chained == 0 || forwarded == 0 || full == 0) begin
      fail("the unlink chains did not pop back to back, forward a write to a head or fill the answer queue");
    end
  endtask

  // INSERTS AND HEAD UNLINKS OF ONE SLOT BACK TO BACK
  // The eight banks in turn send a request every period cycles, more than
  // an engine can carry out: two of every three insert a new handle into one
  // slot, and the third cancels the oldest live element there, which is
  // first in the list or close to it. An insert then writes its slot word
  // while the operation before it still writes, and a head unlink decides
  // its slot word from the last write of the operation before it. Every
  // cancelled handle is inserted again at the other half's level.
  task automatic test_slot_stream();
    int          bank;
    int          cases;
    int          target;
    int          next_local [MAX_BANKS];
    longint      inserts;
    longint      unlinks;
    longint      pops_before;
    longint      chained_before;
    longint      early_before;
    longint      forwarded_before;
    longint      insert_before;
    longint      first_before;
    longint      pops;
    longint      chained;
    longint      early;
    longint      forwarded;
    longint      insert_early;
    longint      firsts;
    logic [10:0] issued [$];
    logic [10:0] element;
    cases = 0;
    inserts = 0;
    unlinks = 0;
    pops = 0;
    chained = 0;
    early = 0;
    forwarded = 0;
    insert_early = 0;
    firsts = 0;
    watched_answers = 0;
    again_inserts = 0;
    for (int level = 0; level < 4; level++) begin
      for (int period = 0; period < 4; period++) begin
        for (int phase = 0; phase < 3; phase++) begin
          hazard_start();
          clear_again();
          answer_watch = 1'b1;
          issued.delete();
          foreach (next_local[index]) begin
            next_local[index] = 100;
          end
          unlinked = 0;
          target = 0;
          pops_before = engine_pops;
          chained_before = chained_pops;
          early_before = early_steps;
          forwarded_before = forwarded_steps;
          insert_before = insert_steps;
          first_before = head_unlinks;
          for (int step = 0; step < 60; step++) begin
            bank = (step + phase) % BANKS;
            if ((step + phase) % 3 == 2 && issued.size() != 0) begin
              element = issued.pop_front();
              cancel_again(int'(element[10:8]), int'(element[7:0]), tick_for((level + 2) % 4, 90));
              target++;
              unlinks++;
            end else begin
              insert(bank, next_local[bank], tick_for(level, 60));
              issued.push_back(11'(bank * 256 + next_local[bank]));
              next_local[bank]++;
              inserts++;
            end
            wait_cycles(period);
          end
          settle(60);
          pops += engine_pops - pops_before;
          chained += chained_pops - chained_before;
          early += early_steps - early_before;
          forwarded += forwarded_steps - forwarded_before;
          insert_early += insert_steps - insert_before;
          firsts += head_unlinks - first_before;
          if (unlinked != target) begin
            fail($sformatf("level %0d period %0d phase %0d: %0d unlinked answers, expected %0d",
                           level, period, phase, unlinked, target));
          end
          check_lists();
          clear_again();
          hazard_finish();
          answer_watch = 1'b0;
          cases++;
        end
      end
    end
    $display("slot streams: %0d cases, %0d inserts, %0d unlinks (%0d of a first element), %0d of %0d pops back to back, slot words beside the writes before for %0d inserts and %0d unlinks (%0d forwarded), %0d answers after their self-link",
             cases, inserts, unlinks, firsts, chained, pops, insert_early, early, forwarded, watched_answers);
    if (chained == 0 || insert_early == 0 || early == 0) begin
      fail("the slot streams did not pop back to back or write a slot word beside the writes before");
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed": begin
        test_levels();
        test_neighbours();
        test_not_linked();
        test_held_bank();
        test_jumps();
        test_lateness();
      end
      "wrap": test_full_slot(1'b0);
      "wrap_cancel": test_full_slot(1'b1);
      "random": test_random(20000);
      "throughput": test_throughput(20000);
      "far_returns": test_far_returns();
      "stale_word": test_stale_word(0);
      "stale_word_upper": test_stale_word(1);
      "insert_unlink": test_insert_unlink();
      "far_settle": test_far_settle();
      "unlink_chain": test_unlink_chain();
      "slot_stream": test_slot_stream();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // MAIN
  initial begin
    string test_name;
    for (int bank = 0; bank < BANKS; bank++) begin
      wheel_req_valid[bank] = 1'b0;
      wheel_req[bank] = '0;
      wheel_cpl_pop[bank] = 1'b0;
      pop_enable[bank] = 1'b1;
      pop_pause[bank] = 0;
      reinsert_wait[bank] = 0;
      cascade_open[bank] = 1'b0;
      credit[bank] = 1'b1;
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        state[bank][local_handle] = FREE;
      end
    end
    reinsert_when_due = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    exchange_time = 64'd123456789;
    wait_cycles(20);
    rst_n <= 1'b1;
    wait_cycles(1);
    while (!init_done) begin
      @(posedge clk);
    end
    $display("init_done after %0d cycles, first tick %0d", cycle - 21, current_tick);
    if (current_tick != 32'd12345) begin
      fail("first tick wrong");
    end
    run_test(test_name);
    $display("releases %0d cascades %0d unlinked %0d not_linked %0d bank_released %0d worst_lateness %0d field_updates %0d",
             releases, cascades, unlinked, not_linked, self_released, worst_lateness, field_updates);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
