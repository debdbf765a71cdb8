// Directed unit test of one price bank with a simple wheel in place of the crossbar.
module bank_tb;
  import crs_pkg::*;

  localparam logic [2:0] BANK = 3'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         ack_valid;
  logic         ack_ready = 1'b1;
  logic         ack_credit = 1'b0;
  logic [47:0]  ack_data;
  logic         md_valid = 1'b0;
  logic [39:0]  md_data = '0;
  logic         band_valid = 1'b0;
  band_write_t  band_write = '0;
  logic         band_done;
  logic         band_refused;
  logic [31:0]  current_tick = 32'd1000;
  logic         wheel_req_valid;
  logic         wheel_req_ready = 1'b1;
  logic         wheel_req_credit = 1'b0;
  wheel_req_t   wheel_req;
  logic         wheel_cpl_valid = 1'b0;
  wheel_cpl_t   wheel_cpl = '0;
  logic         wheel_cpl_pop;
  logic         link_ce = 1'b0;
  logic         link_we = 1'b0;
  logic [1:0]   link_keep = '0;
  logic [7:0]   link_addr = '0;
  logic [31:0]  link_wdata = '0;
  logic [31:0]  link_rdata;
  logic         rel_valid;
  logic         rel_ready = 1'b1;
  logic         rel_credit = 1'b0;
  logic [127:0] rel_data;
  logic         init_done;
  logic         wake;
  logic [2:0]   scan_out;

  // The top wakes the bank for everything that it drives towards it.
  assign wake = (md_valid && md_data[39:37] == BANK) || req_valid || band_valid || wheel_cpl_valid
                || ack_credit || rel_credit || wheel_req_credit;

  crs_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_id         (BANK),
    .wake            (wake),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (3'd0),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .ack_valid       (ack_valid),
    .ack_credit      (ack_credit),
    .ack_data        (ack_data),
    .md_valid        (md_valid),
    .md_data         (md_data),
    .band_valid      (band_valid),
    .band_write      (band_write),
    .band_done       (band_done),
    .band_refused    (band_refused),
    .current_tick    (current_tick),
    .wheel_req_valid (wheel_req_valid),
    .wheel_req_credit (wheel_req_credit),
    .wheel_req       (wheel_req),
    .wheel_cpl_valid (wheel_cpl_valid),
    .wheel_cpl       (wheel_cpl),
    .wheel_cpl_pop   (wheel_cpl_pop),
    .link_ce         (link_ce),
    .link_we         (link_we),
    .link_keep       (link_keep),
    .link_addr       (link_addr),
    .link_wdata      (link_wdata),
    .link_rdata      (link_rdata),
    .rel_valid       (rel_valid),
    .rel_credit      (rel_credit),
    .rel_data        (rel_data),
    .init_done       (init_done)
  );

  always #0.5 clk = ~clk;

  // COUNTERS AND RECORDERS
  bit workload_on = 1'b0;
  bit wheel_on = 1'b0;
  int unsigned cycle = 0;
  int errors = 0;
  int checks = 0;
  int unsigned ready_low_cycles = 0;
  logic count_ready_low = 1'b0;

  ack_t     acks[$];
  release_t releases[$];
  int unsigned release_cycles[$];

  bit trace = 1'b0;

  int queue_peak = 0;
  int gated_off_cycles = 0;

  always @(posedge clk) begin
    if (init_done && !dut.gate_enable) begin
      gated_off_cycles++;
    end
  end
  // No control output is unknown once the reset has acted (seen in a four-state run).
  always @(posedge clk) begin
    if (rst_n && init_done && $isunknown({req_ready, ack_valid, rel_valid, wheel_req_valid,
                                          wheel_cpl_pop, band_done, init_done})) begin
      errors++;
      $display("FAIL at cycle %0d: unknown control output", cycle);
    end
    if (workload_on && dut.u_queue.count > queue_peak) begin
      queue_peak = dut.u_queue.count;
    end
    cycle <= cycle + 1;
    if (trace && rel_valid) begin
      $display("cycle %0d release handle %0d reason %0d price %0d", cycle,
               rel_data[111:104], rel_data[127:126], rel_data[91:60]);
    end
    if (ack_valid) begin
      acks.push_back(ack_t'(ack_data));
    end
    if (rel_valid) begin
      releases.push_back(release_t'(rel_data));
      release_cycles.push_back(cycle);
    end
    if (count_ready_low && !req_ready) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
  end

  // CREDITS
  // Acks, releases and wheel requests come as one-cycle pulses on one credit each.
  // The receiver returns the credit as a pulse while its ready is high, so a low
  // ready holds the bank back.
  bit ack_owed = 1'b0;
  bit release_owed = 1'b0;
  bit wheel_owed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_owed = 1'b0;
      release_owed = 1'b0;
      wheel_owed = 1'b0;
    end
    if (rst_n && ack_valid && ack_owed) begin
      errors++;
      $display("FAIL at cycle %0d: ack without its credit", cycle);
    end
    if (rst_n && rel_valid && release_owed) begin
      errors++;
      $display("FAIL at cycle %0d: release without its credit", cycle);
    end
    if (rst_n && wheel_req_valid && !wheel_req.reinsert && wheel_owed) begin
      errors++;
      $display("FAIL at cycle %0d: wheel request without its credit", cycle);
    end
    ack_owed = ack_owed || (rst_n && ack_valid);
    release_owed = release_owed || (rst_n && rel_valid);
    wheel_owed = wheel_owed || (rst_n && wheel_req_valid && !wheel_req.reinsert);
    ack_credit <= ack_owed && ack_ready;
    rel_credit <= release_owed && rel_ready;
    wheel_req_credit <= wheel_owed && wheel_req_ready;
    ack_owed = ack_owed && !ack_ready;
    release_owed = release_owed && !rel_ready;
    wheel_owed = wheel_owed && !wheel_req_ready;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // WHEEL STUB
  bit          in_wheel [256];
  logic [31:0] wheel_tick [256];
  bit          answer_not_linked [256];
  wheel_cpl_t  completions[$];
  wheel_cpl_t  deferred[$];
  bit          defer_answers = 1'b0;
  int          credits = 8;
  int          inserts = 0;
  int          reinserts = 0;
  int          unlinks = 0;
  wheel_req_t  last_request;
  logic [7:0]  unlink_handles[$];
  int unsigned unlink_cycles[$];

  always @(posedge clk) begin
    wheel_cpl_t answer;
    if (wheel_cpl_pop) begin
      credits = credits + 1;
    end
    if (wheel_cpl_valid) begin
      credits = credits - 1;
    end
    if (wheel_req_valid) begin
      last_request = wheel_req;
      if (wheel_req.op == WHEEL_INSERT) begin
        if (wheel_req.reinsert) begin
          reinserts++;
        end else begin
          inserts++;
        end
        in_wheel[wheel_req.local_handle] = 1'b1;
        wheel_tick[wheel_req.local_handle] = wheel_req.release_tick;
      end else begin
        unlinks++;
        unlink_handles.push_back(wheel_req.local_handle);
        unlink_cycles.push_back(cycle);
        answer.local_handle = wheel_req.local_handle;
        if (in_wheel[wheel_req.local_handle] && !answer_not_linked[wheel_req.local_handle]) begin
          answer.kind = WHEEL_UNLINKED;
          in_wheel[wheel_req.local_handle] = 1'b0;
        end else begin
          answer.kind = WHEEL_NOT_LINKED;
        end
        if (defer_answers) begin
          deferred.push_back(answer);
        end else begin
          completions.push_back(answer);
        end
      end
    end
  end

  always @(negedge clk) begin
    wheel_cpl_valid <= 1'b0;
    if (completions.size() > 0 && credits > 0) begin
      wheel_cpl_valid <= 1'b1;
      wheel_cpl <= completions.pop_front();
    end
  end

  task automatic wheel_time_release(input logic [7:0] handle, input bit hold);
    wheel_cpl_t answer;
    in_wheel[handle] = 1'b0;
    answer.kind = WHEEL_TIME_RELEASE;
    answer.local_handle = handle;
    if (hold) begin
      deferred.push_back(answer);
    end else begin
      completions.push_back(answer);
    end
  endtask

  task automatic wheel_cascade(input logic [7:0] handle);
    wheel_cpl_t answer;
    in_wheel[handle] = 1'b0;
    answer.kind = WHEEL_CASCADE;
    answer.local_handle = handle;
    completions.push_back(answer);
  endtask

  task automatic release_deferred(input int position);
    completions.push_back(deferred[position]);
    deferred.delete(position);
  endtask

  // LINK RAM DRIVERS
  // Every link input but link_ce carries noise in a cycle without an access.
  task automatic link_idle();
    link_ce = 1'b0;
    link_we = 1'($urandom());
    link_keep = 2'($urandom());
    link_addr = 8'($urandom());
    link_wdata = $urandom();
  endtask

  // The cycle after a write is left idle, as the crossbar must after a field update.
  task automatic link_write(input logic [7:0] address, input logic [1:0] keep, input logic [31:0] data);
    @(negedge clk);
    link_ce = 1'b1;
    link_we = 1'b1;
    link_keep = keep;
    link_addr = address;
    link_wdata = data;
    @(negedge clk);
    link_idle();
  endtask

  task automatic link_read(input logic [7:0] address, input logic [1:0] keep, output logic [31:0] data);
    @(negedge clk);
    link_ce = 1'b1;
    link_we = 1'b0;
    link_keep = keep;
    link_addr = address;
    link_wdata = $urandom();
    @(negedge clk);
    link_idle();
    @(negedge clk);
    data = link_rdata;
  endtask

  function automatic logic [31:0] link_merge(input logic [31:0] old_word, input logic [1:0] keep,
                                             input logic [31:0] data);
    link_t merged;
    link_t update;
    merged = link_t'(old_word);
    update = link_t'(data);
    if (!keep[1]) begin
      merged.prev = update.prev;
    end
    if (!keep[0]) begin
      merged.next = update.next;
    end
    return merged;
  endfunction

  // DRIVERS
  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Inputs change and ready is sampled at the falling edge; the rising edge between
  // takes the request.
  task automatic send(input logic [127:0] data);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = data;
    while (!req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_acks(input int count);
    int guard = 0;
    while (acks.size() < count && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    #0.1;
  endtask

  task automatic wait_releases(input int count);
    int guard = 0;
    while (releases.size() < count && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    #0.1;
  endtask

  function automatic logic [127:0] add_request(input logic side, input bit has_price,
                                               input bit has_time, input logic [4:0] index,
                                               input logic [31:0] price,
                                               input logic [31:0] release_tick,
                                               input logic [31:0] tag);
    add_req_t request;
    request.opcode = OP_ADD;
    request.kind = has_price ? KIND_STOP : KIND_GAT;
    request.side = side;
    request.has_price = has_price;
    request.has_time = has_time;
    request.instrument = {BANK, index};
    request.price = price;
    request.release_tick = release_tick;
    request.quantity = 16'(tag + 100);
    request.reserved = 1'b0;
    request.client_tag = tag;
    return request;
  endfunction

  function automatic logic [127:0] cancel_request(input logic [7:0] handle,
                                                  input logic [11:0] generation,
                                                  input logic [31:0] tag);
    cancel_req_t request;
    request = '0;
    request.opcode = OP_CANCEL;
    request.handle = {BANK, handle};
    request.generation = generation;
    request.client_tag = tag;
    return request;
  endfunction

  // Adds and returns the ack.
  task automatic add_order(input logic side, input bit has_price, input bit has_time,
                           input logic [4:0] index, input logic [31:0] price,
                           input logic [31:0] release_tick, input logic [31:0] tag,
                           output ack_t ack);
    int previous;
    previous = acks.size();
    send(add_request(side, has_price, has_time, index, price, release_tick, tag));
    wait_acks(previous + 1);
    ack = acks[previous];
  endtask

  task automatic cancel_order(input logic [7:0] handle, input logic [11:0] generation,
                              input logic [31:0] tag, output ack_t ack);
    int previous;
    previous = acks.size();
    send(cancel_request(handle, generation, tag));
    wait_acks(previous + 1);
    ack = acks[previous];
  endtask

  task automatic set_band(input logic [4:0] index, input logic [31:0] base,
                          input logic [3:0] shift, input bit enable, output bit refused);
    @(negedge clk);
    band_valid = 1'b1;
    band_write = '{index: index, base: base, shift: shift, enable: enable};
    @(negedge clk);
    band_valid = 1'b0;
    for (int i = 0; i < 9; i++) begin
      if (band_done) begin
        break;
      end
      @(negedge clk);
    end
    check(band_done, "band_done within 8 cycles");
    refused = band_refused;
  endtask

  int unsigned trade_cycle;

  task automatic trade(input logic [4:0] index, input logic [31:0] price);
    @(negedge clk);
    md_valid = 1'b1;
    md_data = {BANK, index, price};
    @(posedge clk);
    trade_cycle = cycle;
    @(negedge clk);
    md_valid = 1'b0;
  endtask

  function automatic bit released(input logic [7:0] handle, input logic [11:0] generation);
    foreach (releases[i]) begin
      if (releases[i].handle == {BANK, handle} && releases[i].generation == generation) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int release_count(input logic [7:0] handle, input logic [11:0] generation);
    int count;
    count = 0;
    foreach (releases[i]) begin
      if (releases[i].handle == {BANK, handle} && releases[i].generation == generation) begin
        count++;
      end
    end
    return count;
  endfunction

  // OTHER BANKS' MARKET DATA
  initial begin
    wait (init_done);
    repeat (3000) begin
      @(negedge clk);
    end
  end

  // WORKLOAD
  // One request every 8 cycles, adds and cancels alternating, a price every cycle over
  // all banks, timed orders released and cascaded by the wheel stub, egress stalls.
  typedef struct {
    logic [7:0]  handle;
    logic [11:0] generation;
    bit          acked;
    bit          accepted;
    bit          has_price;
    bit          has_time;
    logic [31:0] price;
    int          cancel_state;   // 0 none, 1 accepted, 2 rejected
  } order_t;

  order_t orders[$];
  int sent_order[$];
  bit sent_add[$];
  int acks_seen = 0;
  int workload_ack_base = 0;
  int level_now [8];
  logic [31:0] band_base_of [8];
  logic [3:0] band_shift_of [8];

  always @(negedge clk) begin
    if (workload_on) begin
      int index;
      int bank;
      logic [31:0] price;
      index = $urandom_range(0, 7);
      bank = $urandom_range(0, 7);
      if ($urandom_range(0, 3) == 0) begin
        level_now[index] = level_now[index] + $urandom_range(0, 6) - 3;
        if (level_now[index] < -3) level_now[index] = -3;
        if (level_now[index] > 34) level_now[index] = 34;
      end
      price = band_base_of[index] + 32'(level_now[index] * (1 << int'(band_shift_of[index])))
              + 32'($urandom_range(0, (1 << int'(band_shift_of[index])) - 1));
      md_valid <= 1'b1;
      md_data <= {3'(bank), 5'(index), price};
      rel_ready <= $urandom_range(0, 9) != 0;
    end
  end

  // Timed orders leave when their tick comes, one per 16 cycles at most (the wheel
  // takes about 24 per order), and some far ones are cascaded first.
  int wheel_pace = 0;

  always @(negedge clk) begin
    if (wheel_on) begin
      wheel_pace = wheel_pace + 1;
      for (int h = 0; h < 255; h++) begin
        if (wheel_pace >= 16 && in_wheel[h]
            && wheel_tick[h] - current_tick - 1 >= 32'h8000_0000) begin
          wheel_time_release(8'(h), 1'b0);
          wheel_pace = 0;
          break;
        end
      end
      if ($urandom_range(0, 63) == 0) begin
        int h;
        h = $urandom_range(0, 254);
        if (in_wheel[h]) begin
          wheel_cascade(8'(h));
        end
      end
    end
  end

  // Acks come back in request order.
  task automatic match_acks();
    while (workload_ack_base + acks_seen < acks.size() && acks_seen < sent_order.size()) begin
      ack_t ack;
      int which;
      ack = acks[workload_ack_base + acks_seen];
      which = sent_order[acks_seen];
      if (sent_add[acks_seen]) begin
        orders[which].acked = 1'b1;
        orders[which].accepted = ack.ack_type == ACK_ADD;
        orders[which].handle = ack.handle[7:0];
        orders[which].generation = ack.generation;
      end else begin
        if (ack.ack_type == ACK_CANCEL) begin
          check(orders[which].cancel_state != 1, "no second accepted cancel of one order");
          orders[which].cancel_state = 1;
        end else if (orders[which].cancel_state == 0) begin
          orders[which].cancel_state = 2;
        end
      end
      acks_seen++;
    end
  endtask

  int request_gap = 8;

  task automatic workload();
    int requests = 0;
    int ready_low = 0;
    int release_base;
    int start_cycle;
    bit refused;
    for (int i = 0; i < 8; i++) begin
      band_base_of[i] = 32'(10000 * (i + 1));
      band_shift_of[i] = 4'(i % 4);
      level_now[i] = 16;
      set_band(5'(i), band_base_of[i], band_shift_of[i], 1'b1, refused);
    end
    release_base = releases.size();
    workload_on = 1'b1;
    wheel_on = 1'b1;
    start_cycle = cycle;
    workload_ack_base = acks.size();
    for (int n = 0; n < 1200; n++) begin
      logic [127:0] request;
      int candidates[$];
      match_acks();
      candidates.delete();
      for (int i = (orders.size() > 60 ? orders.size() - 60 : 0); i < orders.size(); i++) begin
        if (orders[i].acked && orders[i].accepted && orders[i].cancel_state != 1) begin
          candidates.push_back(i);
        end
      end
      if (n % 2 == 0 || candidates.size() == 0) begin
        order_t order;
        int index;
        int level;
        bit side;
        index = $urandom_range(0, 7);
        level = level_now[index] + $urandom_range(0, 10) - 5;
        if (level < 0) level = 0;
        if (level > 31) level = 31;
        side = $urandom_range(0, 1);
        order.has_price = $urandom_range(0, 3) != 0;
        order.has_time = !order.has_price || $urandom_range(0, 1) == 1;
        order.price = band_base_of[index] + 32'(level << band_shift_of[index]);
        order.cancel_state = 0;
        order.acked = 1'b0;
        order.accepted = 1'b0;
        request = add_request(side, order.has_price, order.has_time, 5'(index), order.price,
                              current_tick + 32'($urandom_range(1, 40)), 32'(n));
        sent_add.push_back(1'b1);
        sent_order.push_back(orders.size());
        orders.push_back(order);
      end else begin
        int pick;
        pick = candidates[$urandom_range(0, candidates.size() - 1)];
        request = cancel_request(orders[pick].handle, orders[pick].generation, 32'(n));
        sent_add.push_back(1'b0);
        sent_order.push_back(pick);
      end
      @(negedge clk);
      req_valid = 1'b1;
      req_data = request;
      if (!req_ready) begin
        ready_low++;
      end
      while (!req_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      req_valid = 1'b0;
      repeat (request_gap - 2) @(negedge clk);
      if (n % 20 == 0) begin
        current_tick = current_tick + 1;
      end
      requests++;
    end
    $display("workload: %0d requests every %0d cycles in %0d cycles, %0d found the queue full, peak occupancy %0d",
             requests, request_gap, cycle - start_cycle, ready_low, queue_peak);
    $display("FIGURE requests_per_cycle_bank %0.3f",
             real'(requests * request_gap) / real'(cycle - start_cycle));
    check(ready_low == 0, "one request per 8 cycles never fills the queue");
    workload_on = 1'b0;
    @(negedge clk);
    md_valid = 1'b0;
    rel_ready = 1'b1;
    current_tick = current_tick + 100;
    tick(3000);
    match_acks();
    wheel_on = 1'b0;
    check(acks_seen == sent_order.size(), "every workload request acked");
    check_workload(release_base);
  endtask

  task automatic check_workload(input int release_base);
    int released_by_price = 0;
    int released_by_time = 0;
    int resting = 0;
    int cancelled = 0;
    int count [256][4096];
    release_t by_handle [256][4096];
    for (int i = release_base; i < releases.size(); i++) begin
      count[releases[i].handle[7:0]][releases[i].generation]++;
      by_handle[releases[i].handle[7:0]][releases[i].generation] = releases[i];
    end
    foreach (orders[i]) begin
      int n;
      release_t message;
      if (!orders[i].accepted) begin
        continue;
      end
      n = count[orders[i].handle][orders[i].generation];
      message = by_handle[orders[i].handle][orders[i].generation];
      if (orders[i].cancel_state == 1) begin
        cancelled++;
        check(n == 0, $sformatf("order %0d: no release after an accepted cancel", i));
      end else if (orders[i].cancel_state == 2) begin
        check(n == 1, $sformatf("order %0d: NOT_LIVE cancel only after its release", i));
      end else if (n == 0) begin
        resting++;
        check(!orders[i].has_time, $sformatf("order %0d: timed order released by now", i));
      end else begin
        check(n == 1, $sformatf("order %0d: released exactly once (%0d)", i, n));
        if (message.reason == REASON_PRICE) begin
          released_by_price++;
          check(orders[i].has_price && message.price == orders[i].price,
                $sformatf("order %0d: price release carries its trigger price", i));
        end else begin
          released_by_time++;
          check(orders[i].has_time && message.price == (orders[i].has_price ? orders[i].price : 0),
                $sformatf("order %0d: time release fields", i));
        end
      end
    end
    $display("workload orders %0d: price %0d time %0d cancelled %0d resting %0d", orders.size(),
             released_by_price, released_by_time, cancelled, resting);
  endtask
  // SEQUENCE
  localparam logic [31:0] BASE = 32'd1000;
  localparam int STEP = 16;

  ack_t ack;
  ack_t ack_list[$];
  bit refused;
  int first_release;
  int buy_handles[$];
  logic [11:0] buy_generations[$];

  initial begin
    for (int i = 0; i < 256; i++) begin
      in_wheel[i] = 1'b0;
      answer_not_linked[i] = 1'b0;
    end
    void'($value$plusargs("gap=%d", request_gap));
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);
    tick(2);
    $display("init done at cycle %0d", cycle);

    // LINK RAM PORT: read data two edges after the port inputs, which the bank registers
    @(negedge clk);
    link_ce = 1'b1;
    link_we = 1'b1;
    link_addr = 8'd7;
    link_wdata = 32'hCAFE_0007;
    @(negedge clk);
    link_we = 1'b0;
    link_ce = 1'b1;
    @(negedge clk);
    link_ce = 1'b0;
    check(link_rdata != 32'hCAFE_0007, "link RAM read not yet out one edge after the access");
    @(negedge clk);
    check(link_rdata == 32'hCAFE_0007, "link RAM read two edges after the access");

    // LINK FIELD UPDATES
    begin
      logic [31:0] word;
      logic [31:0] expected;
      logic [31:0] first;
      first = link_t'{prev: 11'h2A5, next: 11'h15A, level: 2'd2, slot: 8'hC3};
      link_write(8'd40, 2'b00, first);
      link_read(8'd40, 2'b00, word);
      check(word == first, "plain write then read");
      expected = link_merge(first, 2'b10, 32'h5A5A_A5A5);
      link_write(8'd40, 2'b10, 32'h5A5A_A5A5);
      link_read(8'd40, 2'b00, word);
      check(word == expected && word[31:21] == first[31:21] && word[20:10] == 11'(32'h5A5A_A5A5 >> 10)
            && word[9:0] == first[9:0],
            $sformatf("update keeping prev writes next only (%h, expected %h)", word, expected));
      expected = link_merge(expected, 2'b01, 32'hC33C_3CC3);
      link_write(8'd40, 2'b01, 32'hC33C_3CC3);
      link_read(8'd40, 2'b00, word);
      check(word == expected && word[31:21] == 11'(32'hC33C_3CC3 >> 21)
            && word[20:10] == 11'(32'h5A5A_A5A5 >> 10) && word[9:0] == first[9:0],
            $sformatf("update keeping next writes prev only (%h, expected %h)", word, expected));
      link_write(8'd40, 2'b11, 32'hFFFF_FFFF);
      link_read(8'd40, 2'b00, word);
      check(word == expected, $sformatf("update keeping both fields changes nothing (%h)", word));
      link_write(8'd40, 2'b00, 32'h0123_4567);
      link_read(8'd40, 2'b00, word);
      check(word == 32'h0123_4567, $sformatf("plain write replaces the whole word (%h)", word));
      link_read(8'd40, 2'b11, word);
      check(word == 32'h0123_4567, $sformatf("link_keep ignored on a read (%h)", word));
      link_read(8'd40, 2'b01, word);
      check(word == 32'h0123_4567, $sformatf("read with link_keep writes nothing (%h)", word));

      // an update leaves the word beside it alone
      link_write(8'd41, 2'b00, 32'h89AB_CDEF);
      link_write(8'd40, 2'b10, 32'hFEDC_BA98);
      link_read(8'd41, 2'b00, word);
      check(word == 32'h89AB_CDEF, $sformatf("update of one word leaves the next word (%h)", word));
      link_read(8'd40, 2'b00, word);
      expected = link_merge(32'h0123_4567, 2'b10, 32'hFEDC_BA98);
      check(word == expected, $sformatf("update after a plain write to another word (%h, expected %h)",
                                        word, expected));

      // an update right behind a plain write of its word merges with that write
      @(negedge clk);
      link_ce = 1'b1;
      link_we = 1'b1;
      link_keep = 2'b00;
      link_addr = 8'd42;
      link_wdata = 32'h3333_3333;
      @(negedge clk);
      link_keep = 2'b01;
      link_wdata = 32'hCCCC_CCCC;
      @(negedge clk);
      link_idle();
      link_read(8'd42, 2'b00, word);
      expected = link_merge(32'h3333_3333, 2'b01, 32'hCCCC_CCCC);
      check(word == expected, $sformatf("update merges the plain write just before it (%h, expected %h)",
                                        word, expected));
    end

    // BANDS AND REJECTS
    set_band(5'd3, BASE, 4'd4, 1'b1, refused);
    check(!refused, "band commit on an empty instrument");
    add_order(1'b0, 1'b1, 1'b0, 5'd4, BASE, 32'd0, 32'd1, ack);
    check(ack.ack_type == ACK_REJECT && ack.code == REJ_BAND_OFF, "BAND_OFF");
    add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + 1, 32'd0, 32'd2, ack);
    check(ack.ack_type == ACK_REJECT && ack.code == REJ_BAD_PRICE, "BAD_PRICE off level");
    add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE - STEP, 32'd0, 32'd3, ack);
    check(ack.code == REJ_BAD_PRICE, "BAD_PRICE below band");
    add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + 32 * STEP, 32'd0, 32'd4, ack);
    check(ack.code == REJ_BAD_PRICE, "BAD_PRICE above level 31");
    add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + 31 * STEP, 32'd0, 32'd5, ack);
    check(ack.ack_type == ACK_ADD && ack.handle == {BANK, 8'd0} && ack.generation == 12'd0,
          "first add gets handle 0 generation 0 at level 31");
    add_order(1'b0, 1'b0, 1'b1, 5'd3, 32'd0, current_tick + 32'h8000_0000, 32'd6, ack);
    check(ack.code == REJ_BAD_TIME, "BAD_TIME far ahead");
    add_order(1'b0, 1'b0, 1'b1, 5'd3, 32'd0, current_tick - 32'h0010_0001, 32'd7, ack);
    check(ack.code == REJ_BAD_TIME, "BAD_TIME too far past");
    check(ack.client_tag == 19'd7, "ack carries the client tag");

    // LIST LINKING: buy stops at levels 5, 5, 5, 2, 7, 5
    begin
      static int levels[6] = '{5, 5, 5, 2, 7, 5};
      foreach (levels[i]) begin
        add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + levels[i] * STEP, 32'd0, 32'(10 + i), ack);
        check(ack.ack_type == ACK_ADD && ack.handle == {BANK, 8'(i + 1)}, "handles in rotation");
        buy_handles.push_back(i + 1);
        buy_generations.push_back(ack.generation);
      end
    end

    // CANCELS
    cancel_order(8'd2, 12'd0, 32'd20, ack);
    check(ack.ack_type == ACK_CANCEL && ack.code == 0, "cancel of a middle order accepted");
    cancel_order(8'd2, 12'd0, 32'd21, ack);
    check(ack.ack_type == ACK_REJECT && ack.code == REJ_NOT_LIVE, "second cancel NOT_LIVE");
    cancel_order(8'd3, 12'd1, 32'd22, ack);
    check(ack.ack_type == ACK_REJECT && ack.code == REJ_STALE, "STALE generation");
    cancel_order(8'd200, 12'd0, 32'd23, ack);
    check(ack.code == REJ_NOT_LIVE, "cancel of a free handle");
    cancel_order(8'd1, 12'd0, 32'd24, ack);
    check(ack.ack_type == ACK_CANCEL, "cancel of the level head accepted");

    // PRICE CROSSING: trade at level 6 crosses buy levels 0 to 6
    first_release = releases.size();
    trade(5'd3, BASE + 6 * STEP);
    wait_releases(first_release + 3);
    tick(20);
    check(releases.size() == first_release + 3, "three orders released by the trade");
    if (releases.size() >= first_release + 3) begin
      check(release_cycles[first_release] - 1 - trade_cycle == 6,
            $sformatf("tick to release at the bank is 6 cycles after the input register (got %0d)",
                      release_cycles[first_release] - trade_cycle));
      check(releases[first_release].handle == {BANK, 8'd4}, "level 2 leaves first");
      check(releases[first_release + 1].handle == {BANK, 8'd3}, "then level 5 in add order");
      check(releases[first_release + 2].handle == {BANK, 8'd6}, "then the last order of level 5");
      check(releases[first_release].reason == REASON_PRICE, "reason price");
      check(releases[first_release].price == BASE + 2 * STEP, "trigger price from the level");
      check(releases[first_release].quantity == 16'd113, "quantity from the record");
      check(releases[first_release].client_tag == 32'd13, "client tag from the record");
      check(releases[first_release].instrument == {BANK, 5'd3}, "instrument");
    end

    // ADD TO A CROSSED LEVEL: released at once after the ack
    first_release = releases.size();
    add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + 4 * STEP, 32'd0, 32'd30, ack);
    check(ack.ack_type == ACK_ADD, "add to a crossed level accepted");
    wait_releases(first_release + 1);
    check(releases.size() == first_release + 1 && releases[first_release].handle == ack.handle,
          "add to a crossed level released at once");
    // level 7 is not crossed and stays
    cancel_order(8'd5, buy_generations[4], 32'd31, ack);
    check(ack.ack_type == ACK_CANCEL, "level 7 order still resting");

    // SELL SIDE: a trade at level 31 releases the buy at 31 and crosses sell level 31 only
    first_release = releases.size();
    trade(5'd3, BASE + 31 * STEP);
    wait_releases(first_release + 1);
    tick(10);
    check(releases.size() == first_release + 1 && releases[first_release].handle == {BANK, 8'd0},
          "trade at level 31 releases the buy stop at level 31");
    begin
      ack_t sell[4];
      add_order(1'b1, 1'b1, 1'b0, 5'd3, BASE + 20 * STEP, 32'd0, 32'd40, sell[0]);
      add_order(1'b1, 1'b1, 1'b0, 5'd3, BASE + 25 * STEP, 32'd0, 32'd41, sell[1]);
      add_order(1'b1, 1'b1, 1'b0, 5'd3, BASE + 28 * STEP, 32'd0, 32'd42, sell[2]);
      first_release = releases.size();
      add_order(1'b1, 1'b1, 1'b0, 5'd3, BASE + 31 * STEP, 32'd0, 32'd43, sell[3]);
      wait_releases(first_release + 1);
      check(releases.size() == first_release + 1 && releases[first_release].handle == sell[3].handle,
            "sell at level 31 released at once");
      first_release = releases.size();
      trade(5'd3, BASE + 22 * STEP + 3);
      wait_releases(first_release + 2);
      tick(20);
      check(releases.size() == first_release + 2, "sell trade releases two orders");
      if (releases.size() >= first_release + 2) begin
        check(releases[first_release].handle == sell[2].handle, "sell level 28 first");
        check(releases[first_release + 1].handle == sell[1].handle, "then sell level 25");
        check(release_cycles[first_release] - 1 - trade_cycle == 6, "sell tick to release 6 cycles");
      end
      cancel_order(sell[0].handle[7:0], sell[0].generation, 32'd44, ack);
      check(ack.ack_type == ACK_CANCEL, "sell level 20 still resting");
    end

    // DRAIN WITH CANCELS: 4 orders at level 3 and 12 at level 10 of instrument 5
    set_band(5'd5, 32'd5000, 4'd0, 1'b1, refused);
    begin
      ack_t drain[16];
      ack_t cancels[4];
      int drain_release;
      static int cancel_position[4] = '{15, 13, 9, 0};
      for (int i = 0; i < 16; i++) begin
        add_order(1'b0, 1'b1, 1'b0, 5'd5, 32'd5000 + (i < 4 ? 3 : 10), 32'd0, 32'(100 + i),
                  drain[i]);
      end
      drain_release = releases.size();
      rel_ready = 1'b0;
      trade(5'd5, 32'd5012);
      tick(12);
      rel_ready = 1'b1;
      tick(3);
      rel_ready = 1'b0;
      for (int i = 0; i < 4; i++) begin
        cancel_order(drain[cancel_position[i]].handle[7:0], drain[cancel_position[i]].generation,
                     32'(200 + i), cancels[i]);
      end
      rel_ready = 1'b1;
      tick(100);
      check(cancels[3].code == REJ_NOT_LIVE, "cancel of the first drained order is NOT_LIVE");
      check(cancels[0].ack_type == ACK_CANCEL && cancels[1].ack_type == ACK_CANCEL
            && cancels[2].ack_type == ACK_CANCEL, "cancels of orders not yet drained accepted");
      trace = 1'b0;
      for (int i = 0; i < 4; i++) begin
        int position;
        int count;
        position = cancel_position[i];
        count = release_count(drain[position].handle[7:0], drain[position].generation);
        if (cancels[i].ack_type == ACK_CANCEL) begin
          check(count == 0, $sformatf("cancelled order %0d during a drain is not released", position));
        end else begin
          check(cancels[i].code == REJ_NOT_LIVE && count == 1,
                $sformatf("cancel of order %0d after its release is NOT_LIVE", position));
        end
      end
      for (int i = 0; i < 16; i++) begin
        bit cancelled;
        cancelled = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (cancel_position[j] == i && cancels[j].ack_type == ACK_CANCEL) begin
            cancelled = 1'b1;
          end
        end
        if (!cancelled) begin
          check(release_count(drain[i].handle[7:0], drain[i].generation) == 1,
                $sformatf("drained order %0d released once", i));
        end
      end
      check(releases.size() - drain_release >= 12, "drain released the orders");
      $display("drain: %0d released, cancels %0d %0d %0d %0d", releases.size() - drain_release,
               cancels[0].ack_type, cancels[1].ack_type, cancels[2].ack_type, cancels[3].ack_type);
    end

    // DRAIN RATE: 40 orders at one level, egress always ready
    begin
      ack_t rate[40];
      int rate_release;
      trade(5'd5, 32'd5031);
      tick(10);
      for (int i = 0; i < 40; i++) begin
        add_order(1'b1, 1'b1, 1'b0, 5'd5, 32'd5020, 32'd0, 32'(300 + i), rate[i]);
      end
      rate_release = releases.size();
      trade(5'd5, 32'd5019);
      wait_releases(rate_release + 40);
      check(releases.size() == rate_release + 40, "forty orders drained");
      if (releases.size() == rate_release + 40) begin
        $display("FIGURE drain_cycles_per_order %0.2f",
                 real'(release_cycles[rate_release + 39] - release_cycles[rate_release]) / 39.0);
        // Each release waits for the credit of the one before, which takes four
        // cycles round the bank's pins and the receiver's register.
        check(release_cycles[rate_release + 39] - release_cycles[rate_release] <= 39 * 4,
              "drain at four cycles per order or better");
      end
    end

    // HOLD: adds to a side being drained wait and are then tested against the last trade
    trade(5'd5, 32'd5000);
    tick(10);
    begin
      ack_t held[12];
      ack_t after[2];
      ack_t probe;
      int hold_release;
      for (int i = 0; i < 12; i++) begin
        add_order(1'b0, 1'b1, 1'b0, 5'd5, 32'd5025, 32'd0, 32'(400 + i), held[i]);
      end
      hold_release = releases.size();
      rel_ready = 1'b0;
      trade(5'd5, 32'd5028);
      tick(8);
      // the market falls back to level 2 while the drain is held up
      trade(5'd5, 32'd5002);
      send(add_request(1'b0, 1'b1, 1'b0, 5'd5, 32'd5008, 32'd0, 32'd450));
      send(add_request(1'b0, 1'b1, 1'b0, 5'd5, 32'd5001, 32'd0, 32'd451));
      tick(30);
      rel_ready = 1'b1;
      wait_releases(hold_release + 13);
      tick(30);
      after[0] = acks[acks.size() - 2];
      after[1] = acks[acks.size() - 1];
      check(after[0].ack_type == ACK_ADD && after[1].ack_type == ACK_ADD, "held adds accepted");
      check(release_count(after[0].handle[7:0], after[0].generation) == 0,
            "add at level 8 after the spike is not released by the earlier trade");
      check(release_count(after[1].handle[7:0], after[1].generation) == 1,
            "add at level 1 is crossed by the last trade and released");
      check(releases.size() == hold_release + 13, "twelve drained and one released at once");
      cancel_order(after[0].handle[7:0], after[0].generation, 32'd452, probe);
      check(probe.ack_type == ACK_CANCEL, "held add rests after the drain");
    end

    // TIME RELEASES
    begin
      ack_t timed;
      ack_t both;
      ack_t due;
      ack_t probe;
      int time_release;
      int inserts_before;
      inserts_before = inserts;
      add_order(1'b0, 1'b0, 1'b1, 5'd9, 32'd0, current_tick + 5, 32'd500, timed);
      tick(5);
      check(inserts == inserts_before + 1 && in_wheel[timed.handle[7:0]]
            && wheel_tick[timed.handle[7:0]] == current_tick + 5, "insert with the release tick");
      time_release = releases.size();
      wheel_time_release(timed.handle[7:0], 1'b0);
      wait_releases(time_release + 1);
      check(releases.size() == time_release + 1 && releases[time_release].reason == REASON_TIME
            && releases[time_release].price == 0 && releases[time_release].handle == timed.handle,
            "time release of a timed order");
      tick(3);
      check(dut.u_handles.free[timed.handle[7:0]], "handle free after its time release");
      cancel_order(timed.handle[7:0], timed.generation, 32'd501, probe);
      check(probe.code == REJ_NOT_LIVE, "cancel after a time release is NOT_LIVE");

      time_release = releases.size();
      add_order(1'b1, 1'b0, 1'b1, 5'd9, 32'd0, current_tick, 32'd502, due);
      wait_releases(time_release + 1);
      check(releases.size() == time_release + 1 && releases[time_release].reason == REASON_TIME
            && releases[time_release].handle == due.handle, "due add released at once");
      add_order(1'b1, 1'b0, 1'b1, 5'd9, 32'd0, current_tick - 100, 32'd503, due);
      wait_releases(time_release + 2);
      check(releases.size() == time_release + 2, "add due in the past released at once");

      // a stop with a time leaves by time with its trigger price and leaves its list
      add_order(1'b0, 1'b1, 1'b1, 5'd5, 32'd5030, current_tick + 50, 32'd504, both);
      time_release = releases.size();
      wheel_time_release(both.handle[7:0], 1'b0);
      wait_releases(time_release + 1);
      check(releases.size() == time_release + 1 && releases[time_release].reason == REASON_TIME
            && releases[time_release].price == 32'd5030, "time release carries the trigger price");
      trade(5'd5, 32'd5031);
      tick(30);
      check(releases.size() == time_release + 1, "time-released stop left its price list");
    end

    // TIME RELEASE AND NOT-LINKED ANSWER IN EITHER ORDER
    begin
      ack_t order;
      ack_t probe;
      int before_release;
      before_release = releases.size();
      // not-linked answer first
      add_order(1'b1, 1'b1, 1'b1, 5'd5, 32'd5020, current_tick + 40, 32'd600, order);
      wheel_time_release(order.handle[7:0], 1'b1);
      cancel_order(order.handle[7:0], order.generation, 32'd601, probe);
      check(probe.ack_type == ACK_CANCEL, "cancel accepted while the wheel holds the time release");
      tick(10);
      check(!dut.u_handles.free[order.handle[7:0]], "handle retiring until the time release comes");
      release_deferred(0);
      tick(10);
      check(dut.u_handles.free[order.handle[7:0]], "handle free after not-linked then time release");
      // time release first
      add_order(1'b1, 1'b1, 1'b1, 5'd5, 32'd5021, current_tick + 40, 32'd602, order);
      wheel_time_release(order.handle[7:0], 1'b1);
      defer_answers = 1'b1;
      cancel_order(order.handle[7:0], order.generation, 32'd603, probe);
      tick(10);
      defer_answers = 1'b0;
      check(deferred.size() == 2 && deferred[0].kind == WHEEL_TIME_RELEASE
            && deferred[1].kind == WHEEL_NOT_LINKED, "time release held, not-linked answer held");
      release_deferred(0);
      tick(10);
      check(!dut.u_handles.free[order.handle[7:0]], "handle retiring until the not-linked answer");
      release_deferred(0);
      tick(10);
      check(dut.u_handles.free[order.handle[7:0]], "handle free after time release then not-linked");
      check(releases.size() == before_release, "no release after an accepted cancel");

      // price release of an order that the wheel has already taken out
      add_order(1'b1, 1'b1, 1'b1, 5'd5, 32'd5010, current_tick + 40, 32'd604, order);
      wheel_time_release(order.handle[7:0], 1'b1);
      trade(5'd5, 32'd5009);
      wait_releases(before_release + 1);
      tick(10);
      check(releases.size() == before_release + 1 && releases[before_release].reason == REASON_PRICE,
            "price release wins over the held time release");
      check(!dut.u_handles.free[order.handle[7:0]], "released handle retiring");
      release_deferred(0);
      tick(10);
      check(dut.u_handles.free[order.handle[7:0]], "handle free after the dropped time release");
      check(releases.size() == before_release + 1, "time release dropped");

      // price release of an order still in the wheel
      trade(5'd5, 32'd5031);
      tick(10);
      add_order(1'b1, 1'b1, 1'b1, 5'd5, 32'd5011, current_tick + 40, 32'd605, order);
      tick(5);
      check(in_wheel[order.handle[7:0]], "stop with a time is in the wheel");
      trade(5'd5, 32'd5010);
      wait_releases(before_release + 2);
      tick(10);
      check(!in_wheel[order.handle[7:0]] && dut.u_handles.free[order.handle[7:0]],
            "unlinked from the wheel and freed");
    end

    // CASCADE
    begin
      ack_t order;
      ack_t probe;
      int before_release;
      int reinserts_before;
      reinserts_before = reinserts;
      add_order(1'b0, 1'b0, 1'b1, 5'd9, 32'd0, current_tick + 300, 32'd700, order);
      tick(5);
      wheel_cascade(order.handle[7:0]);
      tick(10);
      check(reinserts == reinserts_before + 1 && last_request.reinsert
            && last_request.release_tick == current_tick + 300, "cascade answered by a re-insert");
      before_release = releases.size();
      current_tick = current_tick + 300;
      wheel_cascade(order.handle[7:0]);
      wait_releases(before_release + 1);
      check(releases.size() == before_release + 1 && releases[before_release].reason == REASON_TIME,
            "cascade of a due order releases it");
      // cascade of a retiring handle counts as its time release
      add_order(1'b0, 1'b0, 1'b1, 5'd9, 32'd0, current_tick + 300, 32'd701, order);
      tick(5);
      in_wheel[order.handle[7:0]] = 1'b0;
      cancel_order(order.handle[7:0], order.generation, 32'd702, probe);
      tick(10);
      check(!dut.u_handles.free[order.handle[7:0]], "waiting for the cascade");
      wheel_cascade(order.handle[7:0]);
      tick(10);
      check(dut.u_handles.free[order.handle[7:0]], "cascade of a retiring handle frees it");
      check(releases.size() == before_release + 1 && reinserts == reinserts_before + 1,
            "no release and no re-insert for a retiring handle");
    end

    // BAND REFUSAL
    begin
      ack_t resting;
      add_order(1'b1, 1'b1, 1'b0, 5'd3, BASE + 20 * STEP, 32'd0, 32'd799, resting);
      check(resting.ack_type == ACK_ADD, "sell stop at level 20 rests");
    end
    set_band(5'd3, 32'd2000, 4'd2, 1'b1, refused);
    check(refused, "band commit refused with a resting priced order");
    begin
      ack_t probe;
      ack_t order;
      add_order(1'b0, 1'b1, 1'b0, 5'd3, BASE + 32, 32'd0, 32'd800, order);
      check(order.ack_type == ACK_ADD, "old band still in use");
      cancel_order(order.handle[7:0], order.generation, 32'd801, probe);
    end
    set_band(5'd3, 32'd2000, 4'd2, 1'b1, refused);
    check(refused, "still refused: the sell stop at level 20 rests");
    begin
      ack_t probe;
      // handle of the sell at level 20 is the first sell add
      for (int h = 0; h < 255; h++) begin
        if (dut.u_handles.live_bits[h]) begin
          cancel_order(8'(h), 12'd0, 32'd802, probe);
        end
      end
    end
    set_band(5'd3, 32'd2000, 4'd2, 1'b1, refused);
    check(!refused, "band commit accepted once no priced order rests");
    // OWED UNLINKS
    // Forty timed buy stops at one level, on handles across the wrap of the
    // rotation. The wheel credit is withheld with inserts queued ahead, so
    // every unlink of the drain is owed when the trade crosses the level.
    begin
      localparam int OWED = 40;
      ack_t        order;
      ack_t        owed[OWED];
      bit          reallocated[OWED];
      bit          unlinked_before[OWED];
      int          release_base;
      int          unlink_base;
      int          deferred_base;
      int          unlink_count;
      int          position;
      int          guard;
      int unsigned last_release;
      int unsigned released_at[OWED];
      set_band(5'd12, 32'd8000, 4'd0, 1'b1, refused);
      check(!refused, "band of the owed-unlink instrument");
      trade(5'd12, 32'd8000);

      // filler stops at level 20 take the rotation near its end
      guard = 0;
      do begin
        add_order(1'b0, 1'b1, 1'b0, 5'd12, 32'd8020, 32'd0, 32'(1100 + guard), order);
        guard++;
      end while (order.ack_type == ACK_ADD && order.handle[7:0] < 8'd230 && guard < 255);
      check(order.ack_type == ACK_ADD && order.handle[7:0] >= 8'd230, "rotation taken near its end");

      for (int i = 0; i < OWED; i++) begin
        add_order(1'b0, 1'b1, 1'b1, 5'd12, 32'd8010, current_tick + 5000, 32'(1400 + i), owed[i]);
        check(owed[i].ack_type == ACK_ADD, "timed stop accepted");
      end
      tick(20);
      for (int i = 0; i < OWED; i++) begin
        check(in_wheel[owed[i].handle[7:0]], "timed stop inserted");
      end
      check(owed[OWED - 1].handle[7:0] < owed[0].handle[7:0], "owed handles wrap round the rotation");

      // The first insert spends the credit and three wait in the queue, which is
      // as full as the engine fills it.
      wheel_req_ready = 1'b0;
      for (int i = 0; i < 4; i++) begin
        add_order(1'b1, 1'b0, 1'b1, 5'd9, 32'd0, current_tick + 5000, 32'(1450 + i), order);
      end
      tick(10);
      check(dut.wheel_count == 3'd3, $sformatf("wheel request queue holds 3 (%0d)", dut.wheel_count));

      release_base = releases.size();
      unlink_base = unlink_handles.size();
      trade(5'd12, 32'd8015);
      wait_releases(release_base + OWED);
      tick(20);
      check(releases.size() == release_base + OWED,
            $sformatf("all %0d stops released with the wheel credit withheld (%0d)", OWED,
                      releases.size() - release_base));
      if (releases.size() >= release_base + OWED) begin
        last_release = release_cycles[release_base + OWED - 1];
        $display("FIGURE owed_drain_cycles %0d for %0d timed orders", last_release - trade_cycle, OWED);
        check(last_release - trade_cycle <= 8 * OWED,
              $sformatf("timed stops released within 8 cycles an order (%0d cycles)", last_release - trade_cycle));
        for (int i = 0; i < OWED; i++) begin
          check(releases[release_base + i].handle == owed[i].handle
                && releases[release_base + i].reason == REASON_PRICE,
                $sformatf("price release %0d in add order", i));
        end
      end
      for (int i = 0; i < OWED; i++) begin
        check(!dut.u_handles.free[owed[i].handle[7:0]], "released timed stop retiring while its unlink is owed");
      end

      // credits back, answers held
      deferred_base = deferred.size();
      defer_answers = 1'b1;
      wheel_req_ready = 1'b1;
      guard = 0;
      while (unlink_handles.size() < unlink_base + OWED && guard < 50 * OWED) begin
        tick(1);
        guard++;
      end
      tick(50);
      unlink_count = unlink_handles.size() - unlink_base;
      check(unlink_count == OWED, $sformatf("exactly %0d unlinks after the drain (%0d)", OWED, unlink_count));
      for (int i = 0; i < OWED; i++) begin
        unlinked_before[i] = 1'b0;
        released_at[i] = '1;
        for (int j = release_base; j < releases.size(); j++) begin
          if (releases[j].handle == owed[i].handle && releases[j].generation == owed[i].generation) begin
            released_at[i] = release_cycles[j];
          end
        end
      end
      for (int k = 0; k < unlink_count; k++) begin
        logic [7:0] handle;
        handle = unlink_handles[unlink_base + k];
        position = -1;
        for (int i = 0; i < OWED; i++) begin
          if (owed[i].handle[7:0] == handle) begin
            position = i;
          end
        end
        check(position >= 0, $sformatf("unlink of handle %0d is for a released stop", handle));
        if (position < 0) begin
          continue;
        end
        check(!unlinked_before[position], $sformatf("one unlink of handle %0d", handle));
        for (int i = 0; i < OWED; i++) begin
          check(unlinked_before[i] || released_at[i] >= unlink_cycles[unlink_base + k]
                || owed[i].handle[7:0] >= handle,
                $sformatf("unlink of handle %0d sent while handle %0d waits", handle, owed[i].handle[7:0]));
        end
        unlinked_before[position] = 1'b1;
      end
      for (int i = 0; i < OWED; i++) begin
        check(!dut.u_handles.free[owed[i].handle[7:0]], "handle retiring until its unlink is answered");
      end
      check(deferred.size() == deferred_base + OWED, "every owed unlink answered unlinked");
      defer_answers = 1'b0;
      while (deferred.size() > deferred_base) begin
        check(deferred[deferred_base].kind == WHEEL_UNLINKED, "owed unlink answered unlinked");
        release_deferred(deferred_base);
      end
      guard = 0;
      while ((completions.size() != 0 || credits != 8) && guard < 50 * OWED) begin
        tick(1);
        guard++;
      end
      tick(5);
      for (int i = 0; i < OWED; i++) begin
        check(dut.u_handles.free[owed[i].handle[7:0]],
              $sformatf("handle %0d free after its unlink is answered", owed[i].handle[7:0]));
      end

      // a fill of the bank takes every one of them again
      for (int i = 0; i < OWED; i++) begin
        reallocated[i] = 1'b0;
      end
      guard = 0;
      do begin
        add_order(1'b0, 1'b1, 1'b0, 5'd12, 32'd8020, 32'd0, 32'(1500 + guard), order);
        for (int i = 0; i < OWED; i++) begin
          if (order.ack_type == ACK_ADD && order.handle == owed[i].handle) begin
            reallocated[i] = 1'b1;
          end
        end
        guard++;
      end while (order.ack_type == ACK_ADD && guard < 256);
      check(order.code == REJ_FULL, "bank filled up to FULL");
      for (int i = 0; i < OWED; i++) begin
        check(reallocated[i], $sformatf("handle %0d of a drained timed stop given again", owed[i].handle[7:0]));
      end
      cancel_order(owed[0].handle[7:0], owed[0].generation + 12'd1, 32'd1799, order);
      check(order.ack_type == ACK_CANCEL, "room for the next add");
    end

    // RESET IN MID-TRAFFIC, THEN FULL AT 255 HANDLES
    rel_ready = 1'b0;
    send(add_request(1'b0, 1'b0, 1'b1, 5'd9, 32'd0, current_tick + 10, 32'd900));
    @(negedge clk);
    rst_n = 1'b0;
    rel_ready = 1'b1;
    tick(16);
    for (int i = 0; i < 256; i++) begin
      in_wheel[i] = 1'b0;
    end
    completions.delete();
    deferred.delete();
    credits = 8;
    rst_n = 1'b1;
    check(!req_ready && !ack_valid && !rel_valid, "outputs low after reset");
    wait (init_done);
    tick(2);
    acks.delete();
    releases.delete();
    release_cycles.delete();
    begin
      int accepted;
      bit full_seen;
      ack_t order;
      accepted = 0;
      full_seen = 1'b0;
      for (int i = 0; i < 256; i++) begin
        add_order(1'b0, 1'b0, 1'b1, 5'd1, 32'd0, current_tick + 1000, 32'(i), order);
        if (order.ack_type == ACK_ADD) begin
          accepted++;
          check(order.handle[7:0] == 8'(i) && order.generation == 12'd0,
                "after reset handles are given from 0 with generation 0");
        end else begin
          check(order.code == REJ_FULL && i == 255, "FULL only when 255 handles are in use");
          full_seen = 1'b1;
        end
      end
      check(accepted == 255 && full_seen, "255 handles then FULL");
      cancel_order(8'd7, 12'd0, 32'd999, order);
      check(order.ack_type == ACK_CANCEL, "cancel in a full bank");
      tick(10);
      add_order(1'b0, 1'b0, 1'b1, 5'd1, 32'd0, current_tick + 1000, 32'd1000, order);
      check(order.ack_type == ACK_ADD && order.handle[7:0] == 8'd7 && order.generation == 12'd1,
            "freed handle reused with the next generation");
      // free everything through the wheel
      for (int h = 0; h < 255; h++) begin
        wheel_time_release(8'(h), 1'b0);
      end
      wait_releases(255);
      tick(20);
      check(releases.size() == 255, "every timed order released once");
      check(dut.u_handles.free == {1'b0, {255{1'b1}}}, "every handle free again");
    end

    // SUSTAINED WORKLOAD
    workload();
    $display("clock gate off in %0d of %0d cycles", gated_off_cycles, cycle);
    check(gated_off_cycles > 0, "the bank clock is gated while idle");
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
