// Repeated cancel of a time order while its level-1 slot cascades and a trade drains the slot's stops.
`timescale 1ns/1ps
module tb_cancel_cascade #(
  parameter int NUM_BANKS = 8
);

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
  logic [30:0]  scan_out;

  crs #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_data(ack_data),
    .rel0_valid(rel_valid[0]), .rel0_ready(rel_ready[0]), .rel0_data(rel_data[0]),
    .rel1_valid(rel_valid[1]), .rel1_ready(rel_ready[1]), .rel1_data(rel_data[1]),
    .md_valid(md_valid), .md_data(md_data), .exchange_time(exchange_time),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out));

  // SETTINGS
  localparam int ORDERS = 40;
  localparam int CANCELLED = 10;
  localparam int LEVEL_BITS = 2;
  localparam logic [31:0] BASE = 32'd1000;
  localparam int WAIT_LIMIT = 20000;    // cycles, for any ack, release or req_ready

  int bank;
  int trade_at;
  int cancel_from;
  int cancel_to;
  int cancel_gap;
  int advance_at;
  longint start_tick;
  bit keep_going;

  logic [7:0] price_instrument;
  logic [7:0] time_instrument;

  int errors = 0;
  int trial_errors;
  longint edge_count = 0;
  longint boundary_edge = -1;           // T, the first edge in the slot's tick

  string first_error = "";

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    trial_errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  // PORT MONITORS
  // Both the bench's inputs and the block's outputs are settled at the falling
  // edge, so a transfer seen there happens at the next rising edge.
  typedef struct {
    longint      at;
    logic [47:0] data;
  } ack_seen_t;

  typedef struct {
    longint       at;
    int           lane;
    logic [127:0] data;
  } release_seen_t;

  ack_seen_t     acks [$];
  release_seen_t releases [$];
  longint        ready_low_since = -1;

  always @(posedge clk) edge_count++;

  always @(negedge clk) begin
    if (ack_valid && ack_ready) acks.push_back('{edge_count + 1, ack_data});
    for (int lane = 0; lane < 2; lane++) begin
      if (rel_valid[lane] && rel_ready[lane]) releases.push_back('{edge_count + 1, lane, rel_data[lane]});
    end
    if (req_ready) ready_low_since = -1;
    else if (ready_low_since < 0) ready_low_since = edge_count + 1;
  end

  // Returns just after rising edge number target, or at once if it has passed.
  task automatic wait_edge(input longint target);
    while (edge_count < target) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_edge(edge_count + count);
  endtask

  // REQUESTS AND EXPECTED ACKS
  typedef struct {
    string       name;
    logic [1:0]  ack_type;
    logic [3:0]  code;
    logic [10:0] handle;
    logic [11:0] generation;
    logic [31:0] tag;
    longint      sent_at;
  } expected_ack_t;

  expected_ack_t expected [$];
  int            acks_checked;

  function automatic logic [127:0] add_request(input logic [1:0] kind, input logic has_price, input logic has_time,
                                               input logic [7:0] instrument, input logic [31:0] price,
                                               input logic [31:0] tick, input logic [15:0] quantity,
                                               input logic [31:0] tag);
    return {2'b01, kind, 1'b0, has_price, has_time, instrument, price, tick, quantity, 1'b0, tag};
  endfunction

  function automatic logic [127:0] cancel_request(input logic [10:0] handle, input logic [11:0] generation,
                                                  input logic [31:0] tag);
    return {2'b10, 5'd0, handle, generation, 66'd0, tag};
  endfunction

  function automatic expected_ack_t answer(input string name, input logic [1:0] ack_type, input logic [3:0] code,
                                           input logic [10:0] handle, input logic [31:0] tag);
    expected_ack_t item;
    item.name = name;
    item.ack_type = ack_type;
    item.code = code;
    item.handle = handle;
    item.generation = '0;
    item.tag = tag;
    item.sent_at = -1;
    return item;
  endfunction

  // Offers the request until it transfers and returns just after that edge.
  // The caller must be just after a rising edge.
  task automatic send(input logic [127:0] request, input expected_ack_t item, output logic sent);
    int waited;
    waited = 0;
    sent = 1'b0;
    req_valid = 1'b1;
    req_data = request;
    forever begin
      @(negedge clk);
      if (req_ready) break;
      waited++;
      if (waited >= WAIT_LIMIT) begin
        #0.1;
        req_valid = 1'b0;
        fail($sformatf("%s never transferred: req_ready low since %s", item.name, edge_name(ready_low_since)));
        return;
      end
    end
    @(posedge clk);
    #0.1;
    req_valid = 1'b0;
    item.sent_at = edge_count;
    expected.push_back(item);
    sent = 1'b1;
  endtask

  task automatic check_acks();
    expected_ack_t item;
    logic [47:0] data;
    while (acks_checked < acks.size() && acks_checked < expected.size()) begin
      item = expected[acks_checked];
      data = acks[acks_checked].data;
      if (data[47:46] != item.ack_type || data[45:42] != item.code || data[41:31] != item.handle
          || data[30:19] != item.generation || data[18:0] != item.tag[18:0]) begin
        fail($sformatf("%s: ack type %b code %0d handle %h generation %0d tag %h, expected type %b code %0d handle %h",
                       item.name, data[47:46], data[45:42], data[41:31], data[30:19], data[18:0], item.ack_type,
                       item.code, item.handle));
      end
      acks_checked++;
    end
    if (acks.size() > expected.size()) fail($sformatf("%0d acks for %0d requests", acks.size(), expected.size()));
  endtask

  function automatic string edge_name(input longint at);
    if (boundary_edge >= 0) return $sformatf("T%s%0d", at < boundary_edge ? "" : "+", at - boundary_edge);
    return $sformatf("edge %0d", at);
  endfunction

  task automatic wait_acks(input string step, output logic complete);
    int waited;
    waited = 0;
    while (acks.size() < expected.size() && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    check_acks();
    complete = acks.size() >= expected.size();
    if (!complete) begin
      fail($sformatf("timeout %s: no ack in %0d cycles for %s (sent at %s), %0d of %0d requests acked, req_ready %s",
                     step, WAIT_LIMIT, expected[acks.size()].name, edge_name(expected[acks.size()].sent_at),
                     acks.size(), expected.size(), req_ready ? "high" : $sformatf("low since %s",
                     edge_name(ready_low_since))));
    end
  endtask

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 4000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail($sformatf("register %04h: no reg_ack", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 4000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack === 1'b1) fail($sformatf("register %04h: reg_ack stayed high", address));
    @(posedge clk);
    #0.1;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    register_access(1'b0, address, '0, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // MARKET DATA AND TIME
  task automatic trade(input logic [7:0] instrument, input logic [31:0] price);
    md_valid = 1'b1;
    md_data = {instrument, 24'd0, price};
    wait_cycles(1);
    md_valid = 1'b0;
  endtask

  task automatic set_tick(input longint tick);
    exchange_time = 64'(tick) * 64'd10_000;
  endtask

  // ORDERS OF THE SLOT
  // Even orders are time orders on the second instrument, odd ones buy stops
  // on the banded instrument that also carry a release tick.
  function automatic logic [10:0] handle_of(input int order);
    return {3'(bank), 8'(order)};
  endfunction

  function automatic logic [31:0] order_tag(input int trial, input int order);
    return 32'hCC00_0000 | (32'(trial) << 12) | 32'(order);
  endfunction

  function automatic int order_level(input int order);
    return 1 + order % 11;
  endfunction

  function automatic logic [127:0] order_request(input int trial, input int order, input longint boundary);
    logic [31:0] tick;
    tick = 32'(boundary + order % 3);
    if (order % 2 == 0) return add_request(2'd1, 1'b0, 1'b1, time_instrument, '0, tick, 16'(100 + order),
                                           order_tag(trial, order));
    return add_request(2'd0, 1'b1, 1'b1, price_instrument, BASE + (32'(order_level(order)) << LEVEL_BITS), tick,
                       16'(100 + order), order_tag(trial, order));
  endfunction

  // Checks one release of an order of the slot.
  function automatic string release_fault(input int trial, input int order, input release_seen_t seen,
                                          input int lane);
    logic [127:0] word;
    logic         priced;
    word = seen.data;
    priced = order % 2 == 1;
    if (seen.lane != lane) return $sformatf("on lane %0d", seen.lane);
    if (word[103:92] != 12'd0) return $sformatf("generation %0d", word[103:92]);
    if (!priced && word[127:126] != 2'b10) return $sformatf("reason %b for a time order", word[127:126]);
    if (priced && word[127:126] != 2'b01 && word[127:126] != 2'b10) return $sformatf("reason %b", word[127:126]);
    if (word[125:124] != (priced ? 2'd0 : 2'd1) || word[123] != 1'b0) return "kind or side";
    if (word[122:115] != (priced ? price_instrument : time_instrument)) return $sformatf("instrument %0d", word[122:115]);
    if (word[91:60] != (priced ? BASE + (32'(order_level(order)) << LEVEL_BITS) : 32'd0))
      return $sformatf("price %0d", word[91:60]);
    if (word[59:44] != 16'(100 + order) || word[43:32] != 12'd0) return "quantity or zero field";
    if (word[31:0] != order_tag(trial, order)) return $sformatf("tag %h", word[31:0]);
    return "";
  endfunction

  // Orders of the slot that have neither left nor been cancelled.
  function automatic int orders_open();
    int count;
    count = 0;
    for (int order = 0; order < ORDERS; order++) begin
      if (order == CANCELLED) continue;
      count++;
      foreach (releases[i]) begin
        if (releases[i].data[114:104] == handle_of(order)) begin
          count--;
          break;
        end
      end
    end
    return count;
  endfunction

  // RESET
  task automatic start_core();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = 1'b0;
    md_valid = 1'b0;
    reg_req = 1'b0;
    set_tick(start_tick);
    repeat (40) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    acks.delete();
    releases.delete();
    expected.delete();
    acks_checked = 0;
    for (int waited = 0; !req_ready && waited < 5000; waited++) wait_cycles(1);
    if (!req_ready) fail("req_ready low 5000 cycles after the reset");
    register_expect(16'h0000, 32'h4352_5300 + NUM_BANKS, "ID");
  endtask

  // ONE TRIAL
  task automatic run_trial(input int trial, input int first_cancel, input int second_cancel, output logic passed);
    longint boundary;
    longint t;
    longint cancel_edges [2];
    logic sent;
    logic complete;
    int open;
    int lane;
    int count;
    string fault;
    logic [31:0] tag;
    logic [10:0] spare_handle;

    trial_errors = 0;
    passed = 1'b0;
    boundary_edge = -1;
    lane = bank < NUM_BANKS / 2 ? 0 : 1;
    start_core();
    if (trial_errors != 0) return;

    // band and a trade at level 0
    register_write(16'h0100, BASE);
    register_write(16'h0104, {16'd0, price_instrument, 3'd0, 1'b1, 4'(LEVEL_BITS)});
    register_expect(16'h0008, 32'd0, "STATUS after the band commit");
    trade(price_instrument, BASE);
    wait_cycles(20);

    // into the tick 16 before a level-1 boundary
    boundary = (start_tick / 256 + 1) * 256;
    set_tick(boundary - 16);
    wait_cycles(900);

    // forty adds into one level-1 slot
    for (int order = 0; order < ORDERS; order++) begin
      tag = order_tag(trial, order);
      send(order_request(trial, order, boundary),
           answer($sformatf("add %0d", order), 2'b01, 4'd0, handle_of(order), tag), sent);
      if (!sent) return;
    end
    wait_acks("on the adds", complete);
    if (!complete) return;
    if (releases.size() != 0) fail($sformatf("%0d releases before the slot's boundary", releases.size()));

    // the slot's boundary, the trade and the two cancels
    set_tick(boundary - 1);
    wait_cycles(100);
    t = edge_count + 1;
    boundary_edge = t;
    set_tick(boundary);

    wait_edge(t + trade_at - 1);
    trade(price_instrument, BASE + (32'd11 << LEVEL_BITS));

    wait_edge(t + first_cancel - 1);
    tag = order_tag(trial, 100);
    send(cancel_request(handle_of(CANCELLED), '0, tag),
         answer("first cancel", 2'b10, 4'd0, handle_of(CANCELLED), tag), sent);
    if (!sent) return;
    cancel_edges[0] = edge_count - t;

    wait_edge(t + second_cancel - 1);
    tag = order_tag(trial, 101);
    send(cancel_request(handle_of(CANCELLED), '0, tag),
         answer("second cancel", 2'b11, 4'd8, handle_of(CANCELLED), tag), sent);
    if (!sent) return;
    cancel_edges[1] = edge_count - t;

    // past every release tick of the slot
    wait_edge(t + advance_at - 1);
    set_tick(boundary + 3);

    wait_acks("on the cancels", complete);
    for (int waited = 0; orders_open() != 0 && waited < WAIT_LIMIT; waited += 16) wait_cycles(16);
    open = orders_open();
    if (open != 0) begin
      fail($sformatf("timeout: %0d orders of the slot neither released nor cancelled %0d cycles after the time passed their ticks",
                     open, WAIT_LIMIT));
    end

    // later requests must still be served
    tag = order_tag(trial, 102);
    send(cancel_request(handle_of(CANCELLED), '0, tag),
         answer("third cancel", 2'b11, 4'd8, handle_of(CANCELLED), tag), sent);
    if (sent) begin
      tag = order_tag(trial, 103);
      send(cancel_request(handle_of(11), '0, tag), answer("cancel of released order 11", 2'b11, 4'd8,
           handle_of(11), tag), sent);
    end
    spare_handle = handle_of(ORDERS);
    if (sent) begin
      tag = order_tag(trial, 104);
      send(add_request(2'd1, 1'b0, 1'b1, time_instrument, '0, 32'(boundary + 20), 16'd7, tag),
           answer("add after the slot", 2'b01, 4'd0, spare_handle, tag), sent);
    end
    if (sent) begin
      tag = order_tag(trial, 105);
      send(cancel_request(spare_handle, '0, tag), answer("cancel of the add after the slot", 2'b10, 4'd0,
           spare_handle, tag), sent);
    end
    if (sent) begin
      tag = order_tag(trial, 106);
      send(add_request(2'd1, 1'b0, 1'b1, 8'd3, '0, 32'(boundary + 3), 16'd9, tag),
           answer("due add in bank 0", 2'b01, 4'd0, 11'd0, tag), sent);
    end
    wait_acks("on the later requests", complete);
    wait_cycles(400);

    // every order of the slot once, the cancelled one and the spare never
    for (int order = 0; order < ORDERS; order++) begin
      count = 0;
      foreach (releases[i]) begin
        if (releases[i].data[114:104] != handle_of(order)) continue;
        count++;
        fault = release_fault(trial, order, releases[i], lane);
        if (fault != "") fail($sformatf("release of order %0d: %s", order, fault));
      end
      if (order == CANCELLED && count != 0) fail($sformatf("cancelled order %0d released %0d times", order, count));
      if (order != CANCELLED && count > 1) fail($sformatf("order %0d released %0d times", order, count));
    end
    count = 0;
    foreach (releases[i]) begin
      if (releases[i].data[114:104] == spare_handle) fail("the cancelled add after the slot was released");
      if (releases[i].data[114:104] == 11'd0 && releases[i].data[31:0] == order_tag(trial, 106)) begin
        count++;
        if (releases[i].lane != 0 || releases[i].data[127:126] != 2'b10)
          fail("due add in bank 0: wrong lane or reason");
      end
    end
    if (count != 1) fail($sformatf("due add in bank 0 released %0d times", count));
    // the slot less the cancelled order, and the due add
    if (releases.size() != ORDERS) fail($sformatf("%0d releases, expected %0d", releases.size(), ORDERS));

    $display("trial %0d: trade at T+%0d, cancels at T+%0d and T+%0d, %0d releases, %0d acks, %0d errors", trial,
             trade_at, cancel_edges[0], cancel_edges[1], releases.size(), acks.size(), trial_errors);
    passed = trial_errors == 0;
  endtask

  // SWEEP
  // One trial per first-cancel offset, each from its own reset, the second
  // cancel cancel_gap edges after the first. The time starts four ticks
  // before boundary - 16, so that the jump is walked long before the adds.
  // From a tick much further back the walk is still going at T, and the
  // window of the hang moves by up to a hundred edges.
  initial begin
    logic passed;
    int trials;
    int failed;
    string failed_offsets;

    if (!$value$plusargs("bank=%d", bank)) bank = NUM_BANKS - 2;
    if (!$value$plusargs("trade_at=%d", trade_at)) trade_at = 8;
    if (!$value$plusargs("cancel_from=%d", cancel_from)) cancel_from = 40;
    if (!$value$plusargs("cancel_to=%d", cancel_to)) cancel_to = 200;
    if (!$value$plusargs("cancel_gap=%d", cancel_gap)) cancel_gap = 2;
    if (!$value$plusargs("advance_at=%d", advance_at)) advance_at = 600;
    if (!$value$plusargs("start_tick=%d", start_tick)) start_tick = 236;
    keep_going = $test$plusargs("keep_going");
    if (bank < 1 || bank >= NUM_BANKS) begin
      $display("FAIL (bank %0d: the slot needs a bank from 1 to %0d, bank 0 takes the due add)", bank, NUM_BANKS - 1);
      $finish;
    end
    price_instrument = 8'(bank * 32);
    time_instrument = 8'(bank * 32 + 5);
    $display("tb_cancel_cascade: %0d banks, bank %0d, start tick %0d, trade at T+%0d, first cancel T+%0d to T+%0d, gap %0d",
             NUM_BANKS, bank, start_tick, trade_at, cancel_from, cancel_to, cancel_gap);

    // A trial takes about 3,000 cycles when it passes and at most about
    // 100,000 when it times out.
    fork
      begin
        #(real'(cancel_to - cancel_from + 1) * 200_000.0);
        $display("FAIL (timeout of the whole run)");
        $finish;
      end
    join_none

    trials = 0;
    failed = 0;
    failed_offsets = "";
    for (int offset = cancel_from; offset <= cancel_to; offset++) begin
      run_trial(trials, offset, offset + cancel_gap, passed);
      trials++;
      if (!passed) begin
        failed++;
        failed_offsets = {failed_offsets, $sformatf(" T+%0d", offset)};
        $display("trial %0d: first cancel at T+%0d failed", trials - 1, offset);
        if (!keep_going) break;
      end
    end

    if (errors == 0 && trials > 0) begin
      $display("PASS (%0d trials, first cancel T+%0d to T+%0d)", trials, cancel_from, cancel_to);
    end else begin
      $display("FAIL (%0d of %0d trials failed, first cancel at%s, %0d errors, first: %s)", failed, trials,
               failed_offsets, errors, first_error);
    end
    $finish;
  end

endmodule
