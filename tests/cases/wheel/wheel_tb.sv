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
  logic [7:0]  link_addr  [BANKS];
  logic [31:0] link_wdata [BANKS];
  logic [31:0] link_rdata [BANKS];
  logic        link_ce_held    [BANKS];
  logic        link_we_held    [BANKS];
  logic [7:0]  link_addr_held  [BANKS];
  logic [31:0] link_wdata_held [BANKS];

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
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata)
  );

  // The bank registers the link port at its pins, and the read data leave
  // straight from the RAM.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_link
    always_ff @(posedge clk) begin
      link_ce_held[bank] <= link_ce[bank];
      link_we_held[bank] <= link_we[bank];
      link_addr_held[bank] <= link_addr[bank];
      link_wdata_held[bank] <= link_wdata[bank];
    end

    crs_sram_256x32 u_link_ram (
      .clk   (clk),
      .ce    (link_ce_held[bank]),
      .we    (link_we_held[bank]),
      .addr  (link_addr_held[bank]),
      .wdata (link_wdata_held[bank]),
      .rdata (link_rdata[bank])
    );
  end

  always #0.476ns clk = !clk;

  // Copy of the link RAM contents for the structure check.
  logic [31:0] link_shadow [MAX_BANKS][256];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (link_ce_held[bank] && link_we_held[bank]) begin
        link_shadow[bank][link_addr_held[bank]] <= link_wdata_held[bank];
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
  bit          credit [MAX_BANKS];
  bit          pop_enable [MAX_BANKS];
  int          pop_pause [MAX_BANKS];
  bit          reinsert_when_due;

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

  // COMPLETION CHECKS
  task automatic take_completion(input int bank, input wheel_cpl_t cpl);
    int local_handle;
    local_handle = int'(cpl.local_handle);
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
  // A bank pops one completion per cycle, and after a cascade of a live order
  // it sends the re-insert before it pops the next completion. Requests leave
  // as one-cycle pulses: an insert or unlink spends the bank's one credit,
  // which the crossbar returns as a pulse, and a re-insert needs none.
  always @(posedge clk) begin
    cycle++;
    if (!tick_start.exists(current_tick)) begin
      tick_start[current_tick] = cycle;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (wheel_cpl_valid[bank]) begin
        completion_fifo[bank].push_back(wheel_cpl[bank]);
        if (completion_fifo[bank].size() > 8) begin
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
      if (reinsert_queue[bank].size() == 0 && completion_fifo[bank].size() != 0 && pop_enable[bank]
          && pop_pause[bank] == 0
          && ($urandom % 4 != 0)) begin
        take_completion(bank, completion_fifo[bank].pop_front());
        wheel_cpl_pop[bank] <= 1'b1;
        if (reinsert_queue[bank].size() != 0) begin
          reinsert_wait[bank] = 2 + int'($urandom % 4);
        end
      end
      if (reinsert_queue[bank].size() != 0 && reinsert_wait[bank] == 0) begin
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
        if (request_queue[bank].size() != 0 || reinsert_queue[bank].size() != 0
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
      credit[bank] = 1'b1;
      for (int local_handle = 0; local_handle < 256; local_handle++) begin
        state[bank][local_handle] = FREE;
      end
    end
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
    $display("releases %0d cascades %0d unlinked %0d not_linked %0d bank_released %0d worst_lateness %0d",
             releases, cascades, unlinked, not_linked, self_released, worst_lateness);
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
