// Cancel of the order that follows the head of a level-1 slot while the slot's cascade waits on stalled lanes.
`timescale 1ns/1ps
module tb_sweep_unlink;
  import crs_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.476 clk = !clk;
  initial begin
    #0.9;
    forever #2.0 reg_clk = !reg_clk;
  end

  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         ack_valid;
  logic         ack_ready = 1'b1;
  logic [47:0]  ack_data;
  logic         rel_valid [2];
  logic         rel_ready [2] = '{1'b1, 1'b1};
  logic [127:0] rel_data [2];
  logic         md_valid = 1'b0;
  logic [63:0]  md_data = '0;
  logic [63:0]  exchange_time = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  crs dut (
    .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_data(ack_data),
    .rel0_valid(rel_valid[0]), .rel0_ready(rel_ready[0]), .rel0_data(rel_data[0]),
    .rel1_valid(rel_valid[1]), .rel1_ready(rel_ready[1]), .rel1_data(rel_data[1]),
    .md_valid(md_valid), .md_data(md_data), .exchange_time(exchange_time),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out));

  // SETTINGS
  // The slot is level-1 slot 3, swept at tick 768, and its partner slot 131
  // differs from it in bit 7 alone. Bank 5 waits for lane 1 and bank 1 for
  // lane 0. Each order that may be cancelled sits in a bank that releases
  // nothing before the cancel, so that its bank is free to take it.
  localparam int SLOT = 3;
  localparam longint BOUNDARY = SLOT * 256;
  localparam longint PARTNER = (SLOT + 128) * 256;
  localparam logic [2:0] NORTH_BANK = 3'd5;
  localparam logic [2:0] SOUTH_BANK = 3'd1;
  localparam logic [2:0] SPARE_BANK = 3'd6;
  localparam int WAIT_LIMIT = 4000;           // cycles, for an ack or an outstanding release
  localparam int WALK_LIMIT = 400_000;        // cycles, for the walk to the partner slot

  int errors = 0;
  int trial_errors;
  string first_error = "";

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    trial_errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  // PORT MONITORS
  // Inputs change just after a rising edge and outputs are settled at the
  // falling edge, so a transfer seen there happens at the next rising edge.
  typedef struct {
    longint   at;
    int       lane;
    release_t word;
  } release_seen_t;

  ack_t          acks [$];
  release_seen_t releases [$];
  longint        edge_count = 0;

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    if (rst_n && ack_valid && ack_ready) acks.push_back(ack_t'(ack_data));
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && rel_valid[lane] && rel_ready[lane]) begin
        releases.push_back('{edge_count + 1, lane, release_t'(rel_data[lane])});
      end
    end
  end

  task automatic wait_edge(input longint target);
    while (edge_count < target) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_edge(edge_count + count);
  endtask

  // TIME
  // Each change of exchange_time is kept with the first edge that samples it.
  longint tick_edges [$];
  longint tick_values [$];

  task automatic set_tick(input longint tick);
    exchange_time = 64'(tick) * 64'd10_000;
    tick_edges.push_back(edge_count + 1);
    tick_values.push_back(tick);
  endtask

  function automatic longint tick_at(input longint at);
    longint tick;
    tick = -1;
    foreach (tick_edges[i]) begin
      if (tick_edges[i] <= at) tick = tick_values[i];
    end
    return tick;
  endfunction

  function automatic longint tick_start(input longint tick);
    foreach (tick_values[i]) begin
      if (tick_values[i] == tick) return tick_edges[i];
    end
    return -1;
  endfunction

  // ORDERS
  typedef struct {
    string       name;
    logic [2:0]  bank;
    longint      tick;
    logic [31:0] tag;
    logic [10:0] handle;
    logic [11:0] generation;
    logic        cancelled;
    longint      due_since;                // edge after which its bound runs, -1 for none
    int          bound;
  } order_t;

  order_t orders [$];

  function automatic logic [127:0] time_request(input logic [2:0] bank, input longint tick, input logic [31:0] tag);
    add_req_t add;
    add = '0;
    add.opcode = OP_ADD;
    add.kind = KIND_GAT;
    add.side = tag[0];
    add.has_time = 1'b1;
    add.instrument = {bank, 5'd9};
    add.release_tick = 32'(tick);
    add.quantity = 16'(tag);
    add.client_tag = tag;
    return add;
  endfunction

  function automatic logic [127:0] cancel_request(input logic [10:0] handle, input logic [11:0] generation,
                                                  input logic [31:0] tag);
    cancel_req_t cancel;
    cancel = '0;
    cancel.opcode = OP_CANCEL;
    cancel.handle = handle;
    cancel.generation = generation;
    cancel.client_tag = tag;
    return cancel;
  endfunction

  // Offers the request until it transfers, then waits for its ack.
  task automatic send(input string name, input logic [127:0] request, input logic [31:0] tag, output ack_t ack,
                      output logic answered);
    int waited;
    answered = 1'b0;
    ack = '0;
    acks.delete();
    req_valid = 1'b1;
    req_data = request;
    waited = 0;
    forever begin
      @(negedge clk);
      if (req_ready) break;
      if (++waited >= WAIT_LIMIT) begin
        #0.1;
        req_valid = 1'b0;
        fail($sformatf("%s: req_ready low for %0d cycles", name, WAIT_LIMIT));
        return;
      end
    end
    @(posedge clk);
    #0.1;
    req_valid = 1'b0;
    for (waited = 0; acks.size() == 0 && waited < WAIT_LIMIT; waited++) wait_cycles(1);
    if (acks.size() == 0) begin
      fail($sformatf("%s: no ack in %0d cycles", name, WAIT_LIMIT));
      return;
    end
    ack = acks.pop_front();
    if (ack.client_tag != tag[18:0]) begin
      fail($sformatf("%s: ack carries tag %h", name, ack.client_tag));
      return;
    end
    answered = 1'b1;
  endtask

  task automatic add_order(input string name, input logic [2:0] bank, input longint tick, output logic ok);
    order_t order;
    ack_t ack;
    logic answered;
    order.name = name;
    order.bank = bank;
    order.tick = tick;
    order.tag = 32'h5A00_0000 | (32'(orders.size()) << 8) | 32'(bank);
    order.cancelled = 1'b0;
    order.due_since = -1;
    order.bound = 0;
    ok = 1'b0;
    send(name, time_request(bank, tick, order.tag), order.tag, ack, answered);
    if (!answered) return;
    if (ack.ack_type != ACK_ADD || ack.code != REJ_NONE || ack.handle[10:8] != bank) begin
      fail($sformatf("%s: ack type %b code %0d handle %h", name, ack.ack_type, ack.code, ack.handle));
      return;
    end
    order.handle = ack.handle;
    order.generation = ack.generation;
    orders.push_back(order);
    ok = 1'b1;
  endtask

  // RESET
  task automatic start_core();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = 1'b0;
    rel_ready[0] = 1'b1;
    rel_ready[1] = 1'b1;
    tick_edges.delete();
    tick_values.delete();
    set_tick(BOUNDARY - 16);
    repeat (40) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    acks.delete();
    releases.delete();
    orders.delete();
    for (int waited = 0; !req_ready && waited < 5000; waited++) wait_cycles(1);
    if (!req_ready) fail("req_ready low 5000 cycles after the reset");
    wait_cycles(20);
  endtask

  // RELEASE CHECKS
  function automatic string release_fault(input order_t order, input release_seen_t seen);
    release_t word;
    word = seen.word;
    if (seen.lane != (order.bank < 3'd4 ? 0 : 1)) return $sformatf("on lane %0d", seen.lane);
    if (word.reason != REASON_TIME || word.kind != KIND_GAT || word.side != order.tag[0])
      return $sformatf("reason %b kind %0d side %b", word.reason, word.kind, word.side);
    if (word.instrument != {order.bank, 5'd9} || word.generation != order.generation)
      return $sformatf("instrument %0d generation %0d", word.instrument, word.generation);
    if (word.price != '0 || word.quantity != 16'(order.tag) || word.zero != '0 || word.client_tag != order.tag)
      return "price, quantity or tag";
    if (tick_at(seen.at) < order.tick) return $sformatf("early, in tick %0d", tick_at(seen.at));
    if (order.due_since >= 0 && seen.at > order.due_since + order.bound)
      return $sformatf("%0d cycles after its tick began, bound %0d", seen.at - order.due_since, order.bound);
    return "";
  endfunction

  function automatic int releases_of(input order_t order);
    int count;
    count = 0;
    foreach (releases[i]) begin
      if (releases[i].word.handle == order.handle) count++;
    end
    return count;
  endfunction

  // Orders whose tick has come and that have neither left nor been cancelled.
  function automatic int orders_open();
    int count;
    count = 0;
    foreach (orders[i]) begin
      if (!orders[i].cancelled && orders[i].tick <= tick_at(edge_count) && releases_of(orders[i]) == 0) count++;
    end
    return count;
  endfunction

  task automatic wait_released(input string step, input int limit);
    int waited;
    for (waited = 0; orders_open() != 0 && waited < limit; waited += 8) wait_cycles(8);
    if (orders_open() != 0) fail($sformatf("%0d orders not released %0d cycles %s", orders_open(), limit, step));
  endtask

  task automatic check_releases();
    string fault;
    int count;
    logic known;
    foreach (orders[i]) begin
      count = 0;
      foreach (releases[j]) begin
        if (releases[j].word.handle != orders[i].handle) continue;
        count++;
        fault = release_fault(orders[i], releases[j]);
        if (fault != "") fail($sformatf("release of %s: %s", orders[i].name, fault));
      end
      if (orders[i].cancelled && count != 0) fail($sformatf("cancelled %s released %0d times", orders[i].name, count));
      if (!orders[i].cancelled && count != 1) fail($sformatf("%s released %0d times", orders[i].name, count));
    end
    foreach (releases[j]) begin
      known = 1'b0;
      foreach (orders[i]) begin
        if (releases[j].word.handle == orders[i].handle) known = 1'b1;
      end
      if (!known) fail($sformatf("release of unknown handle %h", releases[j].word.handle));
    end
  endtask

  // Orders of one tick that leave with both lanes ready get the bound of
  // that tick, which counts them all.
  task automatic enter_tick(input longint tick);
    int count;
    set_tick(tick);
    count = 0;
    foreach (orders[i]) begin
      if (orders[i].tick == tick && !orders[i].cancelled) count++;
    end
    foreach (orders[i]) begin
      if (orders[i].tick == tick) begin
        orders[i].due_since = edge_count + 1;
        orders[i].bound = 64 + 24 * count;
      end
    end
  endtask

  // ONE TRIAL
  // With both lanes low, north orders lead the slot and fill bank 5's room
  // in the crossbar, and south orders then do the same for bank 1, where the
  // sweep waits. Lane 0 rises, the waiting order completes late, and the
  // sweep goes on into north orders until one of them must wait again. The
  // order behind that one is the slot's head with a rewritten link word, and
  // when it is the one picked, it is cancelled while the sweep waits, so
  // that its unlink runs in the pause. Lane 1 rises later, and the remaining
  // ticks are entered with both lanes ready.
  int accepted_cancels;

  task automatic run_trial(input int trial, input int north, input int south, input int pick, input int cancel_at,
                           input logic partner, output logic passed);
    longint t;
    int target;
    int marker;
    logic ok;
    logic answered;
    ack_t ack;
    logic [31:0] tag;

    trial_errors = 0;
    passed = 1'b0;
    start_core();
    if (trial_errors != 0) return;

    // the partner slot and an order that marks the walk's arrival next to it
    if (partner) begin
      add_order("partner 0", 3'd0, PARTNER, ok);
      if (ok) add_order("partner 1", SPARE_BANK, PARTNER, ok);
      if (ok) add_order("partner 2", SOUTH_BANK, PARTNER + 1, ok);
      if (ok) add_order("partner 3", 3'd4, PARTNER, ok);
      marker = orders.size();
      if (ok) add_order("marker", 3'd3, PARTNER - 1, ok);
      if (!ok) return;
    end

    // the slot, filled with both lanes held low
    rel_ready[0] = 1'b0;
    rel_ready[1] = 1'b0;
    for (int i = 0; i < north; i++) begin
      add_order($sformatf("north %0d", i), NORTH_BANK, BOUNDARY, ok);
      if (!ok) return;
    end
    for (int i = 0; i < south; i++) begin
      add_order($sformatf("south %0d", i), SOUTH_BANK, BOUNDARY, ok);
      if (!ok) return;
    end
    target = orders.size() + pick;
    add_order("next 0", NORTH_BANK, BOUNDARY, ok);
    if (ok) add_order("next 1", SPARE_BANK, BOUNDARY, ok);
    if (ok) add_order("next 2", 3'd7, BOUNDARY, ok);
    if (ok) add_order("next 3", 3'd2, BOUNDARY, ok);
    if (ok) add_order("later 0", 3'd4, BOUNDARY + 1, ok);
    if (ok) add_order("later 1", SPARE_BANK, BOUNDARY + 2, ok);
    if (ok) add_order("later 2", SOUTH_BANK, BOUNDARY + 1, ok);
    if (ok) add_order("later 3", 3'd3, BOUNDARY, ok);
    if (ok) add_order("later 4", 3'd0, BOUNDARY + 3, ok);
    if (!ok) return;
    if (releases.size() != 0) fail($sformatf("%0d releases before the slot's tick", releases.size()));

    // the slot's tick, lane 0 and the cancel
    set_tick(BOUNDARY - 1);
    wait_cycles(300);
    t = edge_count + 1;
    set_tick(BOUNDARY);
    wait_edge(t + 200);
    rel_ready[0] = 1'b1;
    wait_edge(t + 200 + cancel_at - 1);
    tag = 32'hC000_0000 | 32'(trial);
    send("cancel", cancel_request(orders[target].handle, orders[target].generation, tag), tag, ack, answered);
    if (!answered) return;
    if (ack.ack_type == ACK_CANCEL && ack.code == REJ_NONE && ack.handle == orders[target].handle
        && ack.generation == orders[target].generation) begin
      orders[target].cancelled = 1'b1;
      accepted_cancels++;
    end else if (ack.ack_type != ACK_REJECT || ack.code != REJ_NOT_LIVE || ack.handle != orders[target].handle) begin
      fail($sformatf("cancel: ack type %b code %0d handle %h", ack.ack_type, ack.code, ack.handle));
    end
    wait_cycles(200);

    // lane 1 and the slot's later ticks
    rel_ready[1] = 1'b1;
    wait_cycles(300);
    for (longint tick = BOUNDARY + 1; tick <= BOUNDARY + 3; tick++) begin
      enter_tick(tick);
      wait_cycles(300);
    end
    wait_released("after both lanes rose and the slot's ticks passed", WAIT_LIMIT);

    // the walk to the partner slot, which a misplaced unlink would hit
    if (partner) begin
      set_tick(PARTNER - 1);
      for (int waited = 0; releases_of(orders[marker]) == 0 && waited < WALK_LIMIT; waited += 64) wait_cycles(64);
      if (releases_of(orders[marker]) == 0) fail($sformatf("the marker was not released in %0d cycles", WALK_LIMIT));
      wait_cycles(300);
      enter_tick(PARTNER);
      wait_cycles(300);
      enter_tick(PARTNER + 1);
      wait_cycles(300);
      wait_released("after the partner slot's ticks passed", WAIT_LIMIT);
    end

    check_releases();
    $display("trial %0d: %0d north and %0d south ahead, cancel of %s at T+200+%0d %s, %0d releases, %0d errors",
             trial, north, south, orders[target].name, cancel_at, orders[target].cancelled ? "accepted" : "not live",
             releases.size(), trial_errors);
    passed = trial_errors == 0;
  endtask

  // SEQUENCE
  // +case=sweep runs one trial from its own reset for each count of north
  // and south orders ahead, each order picked and each cancel time, and
  // +case=partner one trial that also walks to the partner slot.
  initial begin
    string name;
    logic passed;
    int trials;
    int failed;

    if (!$value$plusargs("case=%s", name)) name = "all";
    accepted_cancels = 0;
    trials = 0;
    failed = 0;
    if (name == "all" || name == "sweep") begin
      for (int north = 6; north <= 9; north++) begin
        for (int south = 7; south <= 8; south++) begin
          for (int pick = 1; pick <= 3; pick++) begin
            for (int cancel_at = 40; cancel_at <= 100; cancel_at += 60) begin
              run_trial(trials, north, south, pick, cancel_at, 1'b0, passed);
              trials++;
              if (!passed) failed++;
            end
          end
        end
      end
    end
    if (name == "all" || name == "partner") begin
      run_trial(trials, 8, 8, 2, 100, 1'b1, passed);
      trials++;
      if (!passed) failed++;
    end

    // every trial may legally see the cancel lose, but then the case is not built
    if (trials == 0) fail($sformatf("no trial for +case=%s", name));
    else if (accepted_cancels == 0) fail("no cancel was accepted, so no unlink met the waiting sweep");
    if (errors == 0) begin
      $display("PASS (%0d trials, %0d cancels accepted)", trials, accepted_cancels);
      $display("BENCH PASS");
    end else begin
      $display("FAIL (%0d of %0d trials failed, %0d errors, first: %s)", failed, trials, errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL (timeout of the whole run)");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
