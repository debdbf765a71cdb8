`timescale 1ns / 1ps

module crs_tb;

  import crs_pkg::*;
  import crs_model_pkg::*;
  import crs_tb_probe_pkg::*;

  typedef enum int {
    PHASE_RESET,
    PHASE_INIT,
    PHASE_RUN
  } phase_e;

  // PORTS
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [127:0] req_data;
  logic ack_valid;
  logic ack_ready;
  logic [47:0] ack_data;
  logic rel0_valid;
  logic rel0_ready;
  logic [127:0] rel0_data;
  logic rel1_valid;
  logic rel1_ready;
  logic [127:0] rel1_data;
  logic md_valid;
  logic [63:0] md_data;
  logic [63:0] exchange_time;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  crs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .rel0_valid    (rel0_valid),
    .rel0_ready    (rel0_ready),
    .rel0_data     (rel0_data),
    .rel1_valid    (rel1_valid),
    .rel1_ready    (rel1_ready),
    .rel1_data     (rel1_data),
    .md_valid      (md_valid),
    .md_data       (md_data),
    .exchange_time (exchange_time),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  crs_model model;
  int num_banks;
  bit trace;
  bit judged;                  // outputs count once the first reset has acted
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint max_cycles;
  phase_e core_phase;
  longint reset_rise_cycle;
  longint run_cycle;
  int core_reset_edges;

  bit [127:0] req_queue [$];
  bit [64:0] md_queue [$];
  longint time_ns;
  longint time_step;
  int ack_ready_percent;
  int lane_ready_percent [2];
  bit lane_hold [2];
  bit ack_hold;

  longint requests_taken;
  longint offered_cycles;
  longint last_release_cycle;
  longint last_activity_cycle;
  longint release_count;
  int unsigned tag_counter;
  int dropped_certain;
  int dropped_unsure;
  longint init_md_cycles [$];

  // Stall windows: a ready is low at every edge in [from, to), and with a period also at
  // every edge whose remainder is the phase. An armed window (offset at or above 0) opens
  // that many edges after the next trade (lanes) or the next request taken (acks).
  longint lane_stall_from [2];
  longint lane_stall_to [2];
  int lane_stall_period [2];
  int lane_stall_phase [2];
  int lane_stall_offset [2];
  int lane_stall_length [2];
  longint ack_stall_from;
  longint ack_stall_to;
  int ack_stall_period;
  int ack_stall_phase;
  int ack_stall_offset;
  int ack_stall_length;

  // link RAM reads of several banks at one edge
  longint link_multi_cycles;
  longint link_pair_cycles [MAX_BANKS][MAX_BANKS] = '{default: '{default: 0}};
  int link_most_banks;

  // releases per handle and generation since the last core reset
  int release_ledger [int];
  longint ledger_duplicates;

  // latency probe
  bit probe_armed;
  longint probe_md_cycle;
  longint probe_release_cycle;

  // previous cycle for the hold checks
  bit ack_waiting;
  bit [47:0] ack_previous;
  bit lane_waiting [2];
  bit [127:0] lane_previous [2];

  // CLOCKS
  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd phase so that its edges drift against clk.
  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  // ERRORS AND END
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d cycles, %0d requests, %0d acks, %0d releases", test_name, cycle, requests_taken,
             model.acks_seen, model.releases_seen);
    if (model.errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // DRIVERS AND MONITORS
  always @(posedge clk) begin
    bit request_taken;
    bit [64:0] md_entry;
    cycle++;
    model.now = cycle;

    // requests
    request_taken = req_valid && req_ready;
    if (req_valid) begin
      offered_cycles++;
    end
    if (request_taken) begin
      if (!rst_n) begin
        fail("request taken while rst_n is low");
      end
      model.request_sent(req_data, cycle);
      if (ack_stall_offset >= 0) begin
        ack_stall_from = cycle + ack_stall_offset;
        ack_stall_to = ack_stall_from + ack_stall_length;
        ack_stall_offset = -1;
      end
      if (trace) begin
        $display("%0d request %h", cycle, req_data);
      end
      requests_taken++;
    end
    if (!rst_n && req_ready) begin
      fail("req_ready high while rst_n is low");
    end

    // acks
    if (ack_waiting && rst_n && core_reset_edges == 0) begin
      if (!ack_valid || ack_data != ack_previous) begin
        fail($sformatf("ack_valid or ack_data changed before the transfer (%h to %b %h)", ack_previous, ack_valid,
                       ack_data));
      end
    end
    if (ack_valid && ack_ready && judged) begin
      if (trace) begin
        $display("%0d ack %s", cycle, model.ack_text(ack_data));
      end
      model.ack(ack_data, cycle);
    end
    ack_waiting = ack_valid && !ack_ready && judged;
    ack_previous = ack_data;

    // releases
    check_lane(0, rel0_valid, rel0_ready, rel0_data);
    check_lane(1, rel1_valid, rel1_ready, rel1_data);

    // resets: outputs fall once the reset has reached the core
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 4 && (ack_valid || rel0_valid || rel1_valid)) begin
        fail($sformatf("ack_valid %b rel0_valid %b rel1_valid %b still high %0d edges into the core reset", ack_valid,
                       rel0_valid, rel1_valid, core_reset_edges));
      end
    end else begin
      core_reset_edges = 0;
    end
    if (rst_n && core_reset_edges == 0 && cycle - reset_rise_cycle > 4 &&
        $isunknown({req_ready, ack_valid, rel0_valid, rel1_valid})) begin
      fail($sformatf("unknown control output after reset: req_ready %b ack_valid %b rel0_valid %b rel1_valid %b",
                     req_ready, ack_valid, rel0_valid, rel1_valid));
    end
    if (ack_valid === 1'b1 && $isunknown(ack_data)) begin
      fail("ack_data unknown while ack_valid is high");
    end
    if ((rel0_valid === 1'b1 && $isunknown(rel0_data)) || (rel1_valid === 1'b1 && $isunknown(rel1_data))) begin
      fail("release data unknown while its valid is high");
    end
    if (core_phase == PHASE_INIT && req_ready) begin
      core_phase = PHASE_RUN;
      run_cycle = cycle;
      enter_run();
    end

    // market data
    if (md_valid === 1'b1 || request_taken || (ack_valid && ack_ready) || rel0_valid || rel1_valid) begin
      last_activity_cycle = cycle;
    end
    if (md_valid === 1'b1) begin
      if (trace) begin
        $display("%0d price inst %02h %0d", cycle, md_data[63:56], md_data[31:0]);
      end
      if (probe_armed && probe_md_cycle == 0) begin
        probe_md_cycle = cycle;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_stall_offset[lane] >= 0) begin
          lane_stall_from[lane] = cycle + lane_stall_offset[lane];
          lane_stall_to[lane] = lane_stall_from[lane] + lane_stall_length[lane];
          lane_stall_offset[lane] = -1;
        end
      end
      if (core_phase == PHASE_RUN) begin
        model.trade(md_data[63:56], md_data[31:0], cycle);
      end else if (core_phase == PHASE_INIT) begin
        init_md_cycles.push_back(cycle);
      end
    end
    if (probe_armed && probe_md_cycle != 0 && probe_release_cycle == 0 && (rel0_valid || rel1_valid)) begin
      probe_release_cycle = cycle;
    end

    // time
    if (core_phase == PHASE_RUN) begin
      model.tick_driven_to(longint'(exchange_time / TICK_NS), cycle);
      // A release may leave before the ack of its add, and then waits in the model, with
      // every later release behind it. The overdue check skips such spells, and the
      // release's own lateness is checked when it is matched.
      if (cycle % 64 == 0 && model.unmatched.size() == 0) begin
        model.check_overdue(cycle);
      end
    end

    // watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run past %0d cycles", max_cycles));
      finish_run();
    end
    if (model.errors > model.max_errors) begin
      finish_run();
    end

    // DRIVE
    if (!req_valid || request_taken) begin
      if (req_queue.size() > 0) begin
        req_data <= req_queue.pop_front();
        req_valid <= 1'b1;
      end else begin
        req_valid <= 1'b0;
      end
    end
    if (md_queue.size() > 0) begin
      md_entry = md_queue.pop_front();
      md_valid <= md_entry[64];
      md_data <= md_entry[63:0];
    end else begin
      md_valid <= 1'b0;
    end
    time_ns = time_ns + time_step;
    exchange_time <= time_ns;
    ack_ready <= !ack_hold && ($urandom_range(0, 99) < ack_ready_percent) &&
                 !stalled(ack_stall_from, ack_stall_to, ack_stall_period, ack_stall_phase, cycle + 1);
    rel0_ready <= !lane_hold[0] && ($urandom_range(0, 99) < lane_ready_percent[0]) &&
                  !stalled(lane_stall_from[0], lane_stall_to[0], lane_stall_period[0], lane_stall_phase[0], cycle + 1);
    rel1_ready <= !lane_hold[1] && ($urandom_range(0, 99) < lane_ready_percent[1]) &&
                  !stalled(lane_stall_from[1], lane_stall_to[1], lane_stall_period[1], lane_stall_phase[1], cycle + 1);
  end

  function automatic bit stalled(longint from, longint to, int period, int phase, longint edge_number);
    return (edge_number >= from && edge_number < to) || (period > 0 && edge_number % period == phase);
  endfunction

  // Banks whose link RAM read at the last edge
  always @(negedge clk) begin
    int count;
    count = 0;
    for (int b = 0; b < MAX_BANKS; b++) begin
      count += link_read_now[b];
    end
    if (count >= 2) begin
      link_multi_cycles++;
      for (int a = 0; a < MAX_BANKS; a++) begin
        for (int b = a + 1; b < MAX_BANKS; b++) begin
          if (link_read_now[a] && link_read_now[b]) begin
            link_pair_cycles[a][b]++;
          end
        end
      end
    end
    if (count > link_most_banks) begin
      link_most_banks = count;
    end
    for (int b = 0; b < MAX_BANKS; b++) begin
      link_read_now[b] = 0;
    end
  end

  task automatic check_lane(int lane, logic valid, logic ready, logic [127:0] data);
    if (lane_waiting[lane] && rst_n && core_reset_edges == 0) begin
      if (!valid || data != lane_previous[lane]) begin
        fail($sformatf("rel%0d_valid or rel%0d_data changed before the transfer", lane, lane));
      end
    end
    if (valid && ready && judged) begin
      if (trace) begin
        $display("%0d release lane %0d reason %b handle %03h gen %0d tag %08h", cycle, lane, data[127:126],
                 data[114:104], data[103:92], data[31:0]);
      end
      ledger_release(data);
      model.release_seen(lane, data, cycle);
      last_release_cycle = cycle;
      release_count++;
    end
    lane_waiting[lane] = valid && !ready && judged;
    lane_previous[lane] = data;
  endtask

  // Initialization is over: prices taken well inside it are counted as dropped.
  function automatic void enter_run();
    foreach (init_md_cycles[i]) begin
      if (init_md_cycles[i] > reset_rise_cycle + 4 && init_md_cycles[i] < run_cycle - 4) begin
        dropped_certain++;
      end else begin
        dropped_unsure++;
      end
    end
    init_md_cycles.delete();
    model.core_running(cycle, longint'(exchange_time / TICK_NS));
    if (run_cycle - reset_rise_cycle < INIT_CYCLES) begin
      fail($sformatf("req_ready rose %0d cycles after the reset, before the %0d of initialization",
                     run_cycle - reset_rise_cycle, INIT_CYCLES));
    end
  endfunction

  // REGISTER PORT MONITOR
  bit reg_req_seen;
  bit reg_ack_seen;
  int reg_quiet_edges;

  always @(posedge reg_clk) begin
    if (!reg_rst_n || !rst_n || core_phase != PHASE_RUN) begin
      reg_quiet_edges++;
    end else begin
      reg_quiet_edges = 0;
    end
    if (reg_ack && reg_quiet_edges >= 4 && (!reg_rst_n || !rst_n)) begin
      fail("reg_ack high during a reset");
    end
    if (reg_ack === 1'b1 && core_phase == PHASE_INIT && cycle - reset_rise_cycle > 16) begin
      fail("reg_ack high while the core initializes");
    end
    if (reg_rst_n && rst_n && reg_quiet_edges == 0 && $isunknown(reg_ack)) begin
      fail("reg_ack unknown after reset");
    end
    if (reg_rst_n && rst_n && reg_quiet_edges == 0) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && reg_ack_seen && reg_req_seen) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
  end

  // REGISTER HOST
  // One process carries out every register access in order, and tests queue them.
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
  } register_job_t;

  register_job_t register_jobs [$];
  bit [31:0] register_results [int];
  int register_issued;
  int register_finished;
  bit reg_abort;

  initial begin : register_host
    register_job_t job;
    bit [31:0] read_data;
    forever begin
      @(negedge reg_clk);
      if (register_jobs.size() > 0) begin
        job = register_jobs.pop_front();
        register_transfer(job, read_data);
        register_results[register_finished + 1] = read_data;
        register_finished++;
      end
    end
  end

  task automatic register_transfer(register_job_t job, output bit [31:0] read_data);
    int waited;
    read_data = 0;
    while (reg_ack === 1'b1) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = job.write;
    reg_addr = job.address;
    reg_wdata = job.data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && !reg_abort && waited < 4000);
    if (reg_abort) begin
      return;
    end
    if (waited >= 4000) begin
      fail($sformatf("register access to %04h got no reg_ack", job.address));
      @(negedge reg_clk);
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack === 1'b1 && waited < 4000);
    if (waited >= 4000) begin
      fail($sformatf("reg_ack stayed high after the access to %04h", job.address));
    end
    if (job.write) begin
      register_written(job.address, job.data);
    end
  endtask

  function automatic int register_queue(bit write, bit [15:0] address, bit [31:0] data);
    register_job_t job;
    job.write = write;
    job.address = address;
    job.data = data;
    register_jobs.push_back(job);
    register_issued++;
    return register_issued;
  endfunction

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int ticket;
    ticket = register_queue(write, address, data);
    while (register_finished < ticket) begin
      @(negedge clk);
    end
    read_data = register_results[ticket];
    register_results.delete(ticket);
  endtask

  function automatic void register_written(bit [15:0] address, bit [31:0] data);
    case (address)
      16'h0008: begin
        if (data[0]) begin
          model.status_refused = 0;
        end
      end
      16'h0100: model.staged_base = data;
      16'h0104: model.band_commit(data);
      default: ;
    endcase
  endfunction

  task automatic reg_write32(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read32(bit [15:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect_work(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read32(address, value);
    if (value !== expected) begin
      fail($sformatf("register %04h (%s) reads %0d (%h), expected %0d (%h)", address, what, value, value, expected,
                     expected));
    end
  endtask

  task automatic set_band_work(int instrument, bit [31:0] base, int shift, bit enable);
    reg_write32(16'h0100, base);
    reg_write32(16'h0104, {16'd0, instrument[7:0], 3'd0, enable, shift[3:0]});
  endtask

  task automatic check_counters_work();
    bit [15:0] addresses [9];
    string names [9];
    bit [31:0] value;
    addresses = '{16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0028};
    names = '{"ID", "CONTROL", "STATUS", "ADDS", "CANCELS", "REJECTS", "PRICE_RELEASES", "TIME_RELEASES",
              "BAND_REFUSED"};
    foreach (addresses[i]) begin
      reg_expect_work(addresses[i], model.register_value(addresses[i]), names[i]);
    end
    reg_read32(16'h0024, value);
    if (value < dropped_certain || value > dropped_certain + dropped_unsure) begin
      fail($sformatf("PRICES_DROPPED reads %0d, expected %0d to %0d", value, dropped_certain,
                     dropped_certain + dropped_unsure));
    end
  endtask

  // REQUESTS
  function automatic bit [31:0] new_tag();
    tag_counter++;
    return {13'($urandom), tag_counter[18:0]};
  endfunction

  function automatic bit [127:0] add_request(bit [1:0] kind, bit side, bit has_price, bit has_time,
                                             bit [7:0] instrument, bit [31:0] price, bit [31:0] tick,
                                             bit [31:0] tag);
    add_req_t a;
    a = '0;
    a.opcode = OP_ADD;
    a.kind = kind;
    a.side = side;
    a.has_price = has_price;
    a.has_time = has_time;
    a.instrument = instrument;
    a.price = price;
    a.release_tick = tick;
    a.quantity = 16'($urandom);
    a.reserved = 1'($urandom);
    a.client_tag = tag;
    return a;
  endfunction

  function automatic bit [127:0] cancel_request(bit [10:0] handle, bit [11:0] generation, bit [31:0] tag);
    cancel_req_t c;
    c.opcode = OP_CANCEL;
    c.ignored_high = 5'($urandom);
    c.handle = handle;
    c.generation = generation;
    c.ignored_low = {2'($urandom), 32'($urandom), 32'($urandom)};
    c.client_tag = tag;
    return c;
  endfunction

  function automatic bit [31:0] level_price(int instrument, int level);
    return model.bands[instrument].base + (32'(level) << model.bands[instrument].shift);
  endfunction

  function automatic bit [31:0] top_price(int instrument);
    return level_price(instrument, 31);
  endfunction

  function automatic longint current_tick();
    return time_ns / TICK_NS;
  endfunction

  function automatic bit [31:0] send_add(bit [1:0] kind, bit side, bit has_price, bit has_time, int instrument,
                                         bit [31:0] price, longint tick);
    bit [31:0] tag;
    tag = new_tag();
    req_queue.push_back(add_request(kind, side, has_price, has_time, instrument[7:0], price, tick[31:0], tag));
    return tag;
  endfunction

  function automatic bit [31:0] send_stop(int instrument, bit side, int level);
    return send_add(KIND_STOP, side, 1, 0, instrument, level_price(instrument, level), 0);
  endfunction

  function automatic bit [31:0] send_timed_stop(int instrument, bit side, int level, longint tick);
    return send_add(KIND_STOP, side, 1, 1, instrument, level_price(instrument, level), tick);
  endfunction

  function automatic bit [31:0] send_gat(int instrument, longint tick);
    return send_add(KIND_GAT, 1'($urandom), 0, 1, instrument, $urandom, tick);
  endfunction

  function automatic void send_cancel(bit [10:0] handle, bit [11:0] generation);
    req_queue.push_back(cancel_request(handle, generation, new_tag()));
  endfunction

  function automatic void cancel_tag(bit [31:0] tag);
    crs_order o;
    if (!model.by_tag.exists(tag)) begin
      return;
    end
    o = model.by_tag[tag];
    send_cancel(o.handle(), o.generation[11:0]);
  endfunction

  function automatic crs_order order_of(bit [31:0] tag);
    if (!model.by_tag.exists(tag)) begin
      return null;
    end
    return model.by_tag[tag];
  endfunction

  function automatic void send_price(int instrument, bit [31:0] price);
    md_queue.push_back({1'b1, instrument[7:0], 24'($urandom), price});
  endfunction

  function automatic void send_idle_md(int cycles);
    repeat (cycles) md_queue.push_back('0);
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_acks_work(int limit);
    longint start;
    start = cycle;
    while (req_queue.size() > 0 || req_valid || model.outstanding() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests queued, %0d acks outstanding after %0d cycles", req_queue.size(),
                       model.outstanding(), limit));
        finish_run();
      end
    end
  endtask

  // No release for idle cycles in a row, with every ack back.
  task automatic wait_quiet_work(int idle, int limit);
    longint start;
    start = cycle;
    wait_acks_work(limit);
    while (cycle - last_activity_cycle < idle || md_queue.size() > 0 || md_valid || rel0_valid || rel1_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("releases still leaving after %0d cycles", limit));
        finish_run();
      end
    end
    model.process_releases();
  endtask

  task automatic wait_release_count(longint count, int limit);
    longint start;
    start = cycle;
    while (release_count < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d releases after %0d cycles", release_count, count, limit));
        return;
      end
    end
  endtask

  // Quiet point: everything due has left, retired handles are free again.
  task automatic checkpoint_work(bit counters);
    lane_hold[0] = 0;
    lane_hold[1] = 0;
    ack_hold = 0;
    wait_quiet_work(200, 200000);
    if (req_ready !== 1'b1) begin
      fail("req_ready low with the block idle");
    end
    model.quiet_check(cycle);
    model.settle();
    if (counters) begin
      check_counters_work();
    end
    model.lateness_on = 1;
    $display("checkpoint at cycle %0d, %0d requests and %0d releases so far", cycle, requests_taken, release_count);
  endtask

  // SERVICES
  // Long helpers run in one process and tests call them through it, so that the
  // simulator compiles each of them once instead of at every call.
  typedef enum int {
    SERVICE_NONE,
    SERVICE_EXPECT,
    SERVICE_BAND,
    SERVICE_COUNTERS,
    SERVICE_ACKS,
    SERVICE_QUIET,
    SERVICE_CHECKPOINT
  } service_e;

  service_e service_request;
  longint service_arguments [4];
  string service_text;

  initial begin : service_process
    service_request = SERVICE_NONE;
    forever begin
      @(negedge clk);
      case (service_request)
        SERVICE_EXPECT: reg_expect_work(service_arguments[0][15:0], service_arguments[1][31:0], service_text);
        SERVICE_BAND: set_band_work(int'(service_arguments[0]), service_arguments[1][31:0], int'(service_arguments[2]),
                                    service_arguments[3][0]);
        SERVICE_COUNTERS: check_counters_work();
        SERVICE_ACKS: wait_acks_work(int'(service_arguments[0]));
        SERVICE_QUIET: wait_quiet_work(int'(service_arguments[0]), int'(service_arguments[1]));
        SERVICE_CHECKPOINT: checkpoint_work(service_arguments[0][0]);
        default: ;
      endcase
      service_request = SERVICE_NONE;
    end
  end

  task automatic service(service_e request, longint a0 = 0, longint a1 = 0, longint a2 = 0, longint a3 = 0);
    service_arguments[0] = a0;
    service_arguments[1] = a1;
    service_arguments[2] = a2;
    service_arguments[3] = a3;
    service_request = request;
    while (service_request != SERVICE_NONE) begin
      @(negedge clk);
    end
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    service_text = what;
    service(SERVICE_EXPECT, address, expected);
  endtask

  task automatic set_band(int instrument, bit [31:0] base, int shift, bit enable);
    service(SERVICE_BAND, instrument, base, shift, enable);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS);
  endtask

  task automatic wait_acks(int limit = 20000);
    service(SERVICE_ACKS, limit);
  endtask

  task automatic wait_quiet(int idle = 200, int limit = 200000);
    service(SERVICE_QUIET, idle, limit);
  endtask

  task automatic checkpoint(bit counters = 1);
    service(SERVICE_CHECKPOINT, counters);
  endtask

  task automatic all_ready();
    ack_ready_percent = 100;
    lane_ready_percent[0] = 100;
    lane_ready_percent[1] = 100;
    lane_hold[0] = 0;
    lane_hold[1] = 0;
    ack_hold = 0;
    no_stalls();
  endtask

  function automatic void no_stalls();
    for (int lane = 0; lane < 2; lane++) begin
      lane_stall_from[lane] = 0;
      lane_stall_to[lane] = 0;
      lane_stall_period[lane] = 0;
      lane_stall_phase[lane] = 0;
      lane_stall_offset[lane] = -1;
      lane_stall_length[lane] = 0;
    end
    ack_stall_from = 0;
    ack_stall_to = 0;
    ack_stall_period = 0;
    ack_stall_phase = 0;
    ack_stall_offset = -1;
    ack_stall_length = 0;
  endfunction

  // EXACTLY ONE RELEASE
  function automatic void ledger_release(bit [127:0] data);
    int key;
    key = {data[114:104], data[103:92]};
    if (release_ledger.exists(key)) begin
      release_ledger[key]++;
      ledger_duplicates++;
      fail($sformatf("handle %03h gen %0d tag %08h released %0d times", data[114:104], data[103:92], data[31:0],
                     release_ledger[key]));
    end else begin
      release_ledger[key] = 1;
    end
  endfunction

  // Every accepted add since the last core reset has left once, or was cancelled, or still
  // rests where the model allows it to.
  function automatic void ledger_check();
    int accepted;
    int released;
    int cancelled;
    int resting;
    accepted = 0;
    released = 0;
    cancelled = 0;
    resting = 0;
    model.quiet_check(cycle);
    foreach (model.orders[key]) begin
      crs_order o;
      int count;
      o = model.orders[key];
      count = release_ledger.exists(key) ? release_ledger[key] : 0;
      accepted++;
      if (o.released) begin
        released++;
        if (count != 1) begin
          fail($sformatf("ledger: order %03h gen %0d tag %08h released %0d times", o.handle(), o.generation,
                         o.request.client_tag, count));
        end
      end else if (o.cancelled) begin
        cancelled++;
        if (count != 0) begin
          fail($sformatf("ledger: cancelled order %03h gen %0d tag %08h released %0d times", o.handle(),
                         o.generation, o.request.client_tag, count));
        end
      end else begin
        resting++;
        if (count != 0) begin
          fail($sformatf("ledger: resting order %03h gen %0d tag %08h released %0d times", o.handle(),
                         o.generation, o.request.client_tag, count));
        end
      end
    end
    foreach (release_ledger[key]) begin
      if (!model.orders.exists(key)) begin
        fail($sformatf("ledger: release of handle %03h gen %0d matches no accepted add", key[22:12], key[11:0]));
      end
    end
    $display("ledger: %0d adds accepted since the last core reset, %0d released once, %0d cancelled, %0d resting, %0d duplicate releases in the run",
             accepted, released, cancelled, resting, ledger_duplicates);
  endfunction

  // CLOCK GATES
  // With the block idle and scan_en low, no bank's gated clock may run. The head and record
  // RAMs run on that clock, and their models count its edges in the probe package. A bank
  // whose RAMs have not recorded themselves fails, so the check cannot pass by finding nothing.
  task automatic gate_check();
    longint unsigned start_edges [MAX_BANKS][2];
    string names [3];
    bit stopped;
    names = '{"head", "record", "link"};
    for (int b = 0; b < num_banks; b++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (probes[b][kind] == 0) begin
          fail($sformatf("clock gate: no probe found on the %s RAM of bank %0d", names[kind], b));
        end
      end
      if (clock_edges[b][PROBE_HEAD] == 0 || clock_edges[b][PROBE_RECORD] == 0) begin
        fail($sformatf("clock gate: the gated clock of bank %0d never ran", b));
      end
    end
    time_step = 0;
    wait_quiet(100);
    cycles(32);
    if (scan_en !== 1'b0) begin
      fail("clock gate: scan_en is not low");
    end
    for (int b = 0; b < num_banks; b++) begin
      start_edges[b][0] = clock_edges[b][PROBE_HEAD];
      start_edges[b][1] = clock_edges[b][PROBE_RECORD];
    end
    cycles(64);
    stopped = 1;
    for (int b = 0; b < num_banks; b++) begin
      longint unsigned ran;
      ran = clock_edges[b][PROBE_HEAD] - start_edges[b][0];
      if (clock_edges[b][PROBE_RECORD] - start_edges[b][1] > ran) begin
        ran = clock_edges[b][PROBE_RECORD] - start_edges[b][1];
      end
      if (ran != 0) begin
        fail($sformatf("clock gate: the gated clock of bank %0d ran %0d edges in 64 idle cycles with scan_en low",
                       b, ran));
        stopped = 0;
      end
    end
    if (stopped) begin
      $display("clock gates: %0d banks idle for 64 cycles, every gated clock stopped", num_banks);
    end
  endtask

  // RESETS
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_phase = PHASE_RESET;
    #0.01;
    if (req_ready !== 1'b0) begin
      fail("req_ready did not fall with rst_n");
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    judged = 1;
    core_phase = PHASE_INIT;
    reset_rise_cycle = cycle;
    model.reset_core(cycle, current_tick());
    release_ledger.delete();
    dropped_certain = 0;
    dropped_unsure = 0;
    init_md_cycles.delete();
    probe_armed = 0;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_abort = 1;
    reg_req = 1'b0;
  endtask

  task automatic release_reg_reset();
    reg_rst_n = 1'b1;
    reg_abort = 0;
  endtask

  task automatic wait_running(int limit = 5000);
    longint start;
    start = cycle;
    while (core_phase != PHASE_RUN) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("req_ready still low %0d cycles after the reset", limit));
        finish_run();
      end
    end
  endtask

  // Both resets for longer than their minimum, then initialization.
  task automatic start_core(longint start_ns);
    time_ns = start_ns;
    time_step = 0;
    assert_core_reset();
    assert_reg_reset();
    cycles(24);
    release_reg_reset();
    release_core_reset();
    wait_running();
    discover_banks();
  endtask

  // The ID register gives the bank count; the bench adapts to it.
  task automatic discover_banks();
    bit [31:0] id;
    reg_read32(16'h0000, id);
    if (id[31:8] != 24'h435253 || id[7:0] < 4 || id[7:0] > MAX_BANKS) begin
      fail($sformatf("ID reads %h, expected 435253 and a bank count of 4 to 8", id));
      id[7:0] = 4;
    end
    num_banks = id[7:0];
    model.num_banks = num_banks;
    $display("crs_tb: %0d banks", num_banks);
  endtask

  task automatic standard_bands(int per_bank);
    for (int b = 0; b < num_banks; b++) begin
      for (int j = 0; j < per_bank; j++) begin
        set_band(b * 32 + j, 10000 + 1000 * (b * 4 + j), 4, 1);
      end
    end
  endtask

  // WORKLOAD
  int workload_adds;

  function automatic bit [31:0] workload_add(int bank);
    int instrument;
    int level;
    bit side;
    longint distance;
    instrument = bank * 32 + $urandom_range(0, 1);
    workload_adds++;
    side = 1'($urandom);
    level = side ? $urandom_range(0, 11) : $urandom_range(20, 31);
    if (workload_adds % 2 == 0) begin
      return send_stop(instrument, side, level);
    end
    distance = timed_distance(workload_adds / 2);
    return send_timed_stop(instrument, side, level, current_tick() + distance);
  endfunction

  // Release distances spread evenly over the four wheel levels, none due within a run.
  function automatic longint timed_distance(int index);
    case (index % 4)
      0: return $urandom_range(40, 250);
      1: return $urandom_range(300, 60000);
      2: return $urandom_range(70000, 16000000);
      default: return $urandom_range(17000000, 2000000000);
    endcase
  endfunction

  function automatic void neutral_price(int index);
    int instrument;
    instrument = (index % num_banks) * 32 + (index / num_banks) % 2;
    send_price(instrument, level_price(instrument, 12) + $urandom_range(0, 7 * 16));
  endfunction

  // The mix at three times of the trading day, and the lowest rate: 09:30:00, and the minutes at which its
  // distances put the most on level 3 (14:38:00) and on level 2 (15:48:00).
  task automatic test_workload();
    longint starts [3];
    real rate;
    real lowest;
    starts = '{64'd34200, 64'd52680, 64'd56880};
    lowest = 2.0;
    foreach (starts[i]) begin
      workload_at(starts[i] * 64'd1000000000, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE requests_per_cycle %.3f", lowest);
  endtask

  task automatic workload_at(longint start_ns, output real rate);
    bit [31:0] pool [MAX_BANKS][$];
    int bank_step [MAX_BANKS];
    int total;
    int warm;
    int sent;
    int prices;
    longint prefill;
    longint start_cycle;
    longint start_taken;
    longint end_cycle;
    longint end_taken;
    longint start_offered;
    longint end_offered;
    start_core(start_ns);
    standard_bands(2);
    time_step = 39;
    for (int i = 0; i < num_banks * 127; i++) begin
      pool[i % num_banks].push_back(workload_add(i % num_banks));
    end
    wait_acks();
    prefill = requests_taken;
    total = 4000;
    warm = 500;
    sent = 0;
    prices = 0;
    start_cycle = 0;
    end_cycle = 0;
    while (sent < total || req_queue.size() > 0) begin
      @(negedge clk);
      if (md_queue.size() < 2) begin
        neutral_price(prices);
        prices++;
      end
      if (start_cycle == 0 && requests_taken >= prefill + warm) begin
        start_cycle = cycle;
        start_taken = requests_taken;
        start_offered = offered_cycles;
      end
      if (end_cycle == 0 && requests_taken >= prefill + total - 4) begin
        end_cycle = cycle;
        end_taken = requests_taken;
        end_offered = offered_cycles;
      end
      if (sent < total && req_queue.size() < 2) begin
        int bank;
        bank = sent % num_banks;
        if (bank_step[bank] % 2 == 0) begin
          pool[bank].push_back(workload_add(bank));
        end else begin
          bit [31:0] tag;
          crs_order o;
          tag = pool[bank].pop_front();
          o = order_of(tag);
          if (o == null || o.done()) begin
            fail($sformatf("workload: order %08h of bank %0d is not live for its cancel", tag, bank));
          end else begin
            send_cancel(o.handle(), o.generation[11:0]);
          end
        end
        bank_step[bank]++;
        sent++;
      end
    end
    while (end_cycle == 0) begin
      @(negedge clk);
      if (requests_taken >= prefill + total - 4) begin
        end_cycle = cycle;
        end_taken = requests_taken;
        end_offered = offered_cycles;
      end
    end
    time_step = 0;
    checkpoint();
    rate = real'(end_taken - start_taken) / real'(end_cycle - start_cycle);
    $display("workload from %0d s: %0d requests taken in %0d cycles of the window, a request offered in %0d of them, %.3f a cycle",
             start_ns / 64'd1000000000, end_taken - start_taken, end_cycle - start_cycle, end_offered - start_offered, rate);
  endtask

  // DRAIN
  task automatic test_drain();
    int per_bank;
    real figure;
    longint base_count;
    longint multi_start;
    per_bank = 128;
    start_core(5 * TICK_NS);
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32, 10000 + 1000 * b, 4, 1);
    end
    for (int i = 0; i < per_bank; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        // one release tick for every timed order, as market-on-close orders have
        if (i % 2 == 1) begin
          void'(send_timed_stop(b * 32, 0, i / 16, current_tick() + 100000));
        end else begin
          void'(send_stop(b * 32, 0, i / 16));
        end
      end
    end
    wait_acks();
    wait_quiet(50);
    model.level_order_start();
    base_count = release_count;
    probe_md_cycle = 0;
    probe_release_cycle = 0;
    probe_armed = 1;
    multi_start = link_multi_cycles;
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, top_price(b * 32));
    end
    wait_release_count(base_count + num_banks * per_bank, 40000);
    probe_armed = 0;
    $display("drain: %0d edges with link RAM reads in two or more banks", link_multi_cycles - multi_start);
    figure = real'(last_release_cycle - probe_md_cycle) / real'(per_bank);
    $display("drain: %0d orders in %0d cycles", num_banks * per_bank, last_release_cycle - probe_md_cycle);
    $display("FIGURE drain_cycles_per_order %.3f", figure);
    model.level_order_stop();
    checkpoint();
    drain_cancels();
    spike_watermark();
    checkpoint();
    every_row();
    checkpoint();
    full_list_cancel();
    checkpoint();
    pending_marks();
    checkpoint();
  endtask

  // Trades on every instrument side of every bank while the walkers still drain a long
  // list: each side waits for its walk, and every crossed order leaves.
  task automatic every_row();
    for (int index = 1; index < 32; index++) begin
      for (int b = 0; b < num_banks; b++) begin
        set_band(b * 32 + index, 20000 + 64 * index, 1, 1);
      end
    end
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, level_price(b * 32, 0) - 1);
    end
    cycles(8);
    for (int i = 0; i < 48; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        void'(send_stop(b * 32, 0, i / 8));
      end
    end
    for (int index = 1; index < 32; index++) begin
      for (int b = 0; b < num_banks; b++) begin
        void'(send_stop(b * 32 + index, 0, 28));
        void'(send_stop(b * 32 + index, 1, 3));
      end
    end
    wait_acks();
    cycles(10);
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, top_price(b * 32));
    end
    for (int index = 1; index < 32; index++) begin
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32 + index, top_price(b * 32 + index) + 1);
      end
    end
    for (int index = 1; index < 32; index++) begin
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32 + index, level_price(b * 32 + index, 0) - 1);
      end
    end
    wait_quiet(100);
  endtask

  // A cancel for each position of a list while the walker drains it.
  task automatic drain_cancels();
    int instrument;
    bit [31:0] tags [16];
    instrument = 2 * 32;
    for (int position = 0; position < 8; position++) begin
      send_price(instrument, level_price(instrument, 0) - 1);
      cycles(8);
      for (int i = 0; i < 16; i++) begin
        tags[i] = send_stop(instrument, 0, 5 + i / 8);
      end
      wait_acks();
      cycles(10);
      send_price(instrument, top_price(instrument));
      cycles(2 + 8 * position + position % 3);
      cancel_tag(tags[position]);
      cancel_tag(tags[15 - position]);
      wait_quiet(60);
    end
    // all of one list at once while it drains
    send_price(instrument, level_price(instrument, 0) - 1);
    cycles(8);
    for (int i = 0; i < 16; i++) begin
      tags[i] = send_stop(instrument, 0, 5 + i / 8);
    end
    wait_acks();
    cycles(10);
    send_price(instrument, top_price(instrument));
    cycles(6);
    for (int i = 0; i < 16; i++) begin
      cancel_tag(tags[i]);
    end
    wait_quiet(60);
  endtask

  // Every handle of a bank in one list, and a cancel of the last order soon after the trade
  // that drains it: the cancel is accepted and every order ahead of it leaves. The second
  // round starts the list half a bank further on, so that each handle rests well ahead of
  // the cancelled order in one of the rounds.
  task automatic full_list_cancel();
    for (int round = 0; round < 2; round++) begin
      bit [31:0] last_tags [MAX_BANKS];
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32, level_price(b * 32, 0) - 1);
      end
      if (round == 1) begin
        for (int i = 0; i < 128; i++) begin
          for (int b = 0; b < num_banks; b++) begin
            void'(send_gat(b * 32 + 11, current_tick() + 100000 + i));
          end
        end
        wait_acks(40000);
        for (int b = 0; b < num_banks; b++) begin
          clear_bank(b);
        end
      end
      cycles(8);
      for (int i = 0; i < 255; i++) begin
        for (int b = 0; b < num_banks; b++) begin
          if (model.live_count(b) + i < 255) begin
            last_tags[b] = send_stop(b * 32, 0, 5);
          end
        end
      end
      wait_acks(40000);
      cycles(10);
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32, level_price(b * 32, 5));
      end
      cycles(12);
      for (int b = 0; b < num_banks; b++) begin
        cancel_tag(last_tags[b]);
      end
      wait_quiet(100);
      model.settle();
    end
  endtask

  // A trade that waits for the busy walker leaves a mark on its side. A trade of another
  // instrument that follows must be walked to its own crossing only, so the stop at level
  // 12 rests.
  task automatic pending_marks();
    bit [31:0] resting [MAX_BANKS];
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, level_price(b * 32, 0) - 1);
      send_price(b * 32 + 21, level_price(b * 32 + 21, 0) - 1);
    end
    cycles(8);
    for (int i = 0; i < 64; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        void'(send_stop(b * 32, 0, i / 8));
      end
    end
    for (int b = 0; b < num_banks; b++) begin
      void'(send_stop(b * 32 + 21, 0, 2));
      resting[b] = send_stop(b * 32 + 21, 0, 12);
    end
    wait_acks();
    cycles(10);
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, top_price(b * 32));
    end
    cycles(20);
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32 + 20, top_price(b * 32 + 20) + 1);
    end
    cycles(10);
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32 + 21, level_price(b * 32 + 21, 3));
    end
    wait_quiet(100);
    model.settle();
    for (int b = 0; b < num_banks; b++) begin
      crs_order o;
      o = order_of(resting[b]);
      if (o == null || o.done()) begin
        fail($sformatf("pending marks: the stop at level 12 of bank %0d did not rest", b));
      end
      cancel_tag(resting[b]);
    end
    wait_acks();
  endtask

  // After a spike the price falls back; stops added while the walker drains must rest.
  task automatic spike_watermark();
    int instrument;
    bit [31:0] late [$];
    instrument = (num_banks - 1) * 32;
    send_price(instrument, level_price(instrument, 0) - 1);
    cycles(8);
    for (int i = 0; i < 64; i++) begin
      void'(send_stop(instrument, 0, i / 8));
    end
    wait_acks();
    cycles(10);
    send_price(instrument, top_price(instrument));
    send_price(instrument, level_price(instrument, 0) - 1);
    cycles(20);
    late.push_back(send_stop(instrument, 0, 3));
    late.push_back(send_stop(instrument, 0, 5));
    late.push_back(send_stop(instrument, 0, 7));
    late.push_back(send_timed_stop(instrument, 0, 6, current_tick() + 5000));
    wait_quiet(100);
    foreach (late[i]) begin
      crs_order o;
      o = order_of(late[i]);
      if (o == null || o.released) begin
        fail($sformatf("stop %08h added after the spike did not rest", late[i]));
      end
      cancel_tag(late[i]);
    end
    wait_acks();
    // an add to a level that the last trade crossed leaves at once
    send_price(instrument, level_price(instrument, 10));
    cycles(20);
    void'(send_stop(instrument, 0, 4));
    void'(send_stop(instrument, 1, 12));
    late.delete();
    late.push_back(send_stop(instrument, 0, 20));
    late.push_back(send_stop(instrument, 1, 3));
    wait_quiet(60);
    foreach (late[i]) begin
      cancel_tag(late[i]);
    end
    wait_acks();
  endtask

  // LATENCY, BANDS AND REGISTERS
  task automatic test_latency();
    int worst;
    start_core(5 * TICK_NS);
    register_basics();
    set_band(0, 20000, 4, 1);
    set_band((num_banks - 1) * 32 + 1, 30000, 2, 1);
    worst = 0;
    // each lane and side, after an earlier trade and after none
    set_band((num_banks - 1) * 32 + 2, 40000, 3, 1);
    set_band(2, 50000, 3, 1);
    for (int trial = 0; trial < 6; trial++) begin
      int instrument;
      int latency;
      bit side;
      bit [31:0] tag;
      instrument = trial < 2 ? 0 : trial < 4 ? (num_banks - 1) * 32 + 1 : trial == 4 ? (num_banks - 1) * 32 + 2 : 2;
      side = trial[0];
      if (trial < 4) begin
        send_price(instrument, side ? top_price(instrument) + 1 : level_price(instrument, 0) - 1);
        cycles(4);
      end
      tag = send_stop(instrument, side, side ? 28 : 3);
      wait_acks();
      wait_quiet(40);
      probe_md_cycle = 0;
      probe_release_cycle = 0;
      probe_armed = 1;
      send_price(instrument, level_price(instrument, 16));
      wait_quiet(40);
      probe_armed = 0;
      latency = int'(probe_release_cycle - probe_md_cycle) - 1;
      $display("latency: bank %0d %s stop, md sampled at edge %0d, relN_valid seen at edge %0d: %0d edges",
               instrument / 32, side ? "sell" : "buy", probe_md_cycle, probe_release_cycle, latency);
      if (probe_release_cycle == 0) begin
        fail("latency: no release");
      end
      if (latency > worst) begin
        worst = latency;
      end
    end
    // a trade 0 to 3 cycles after a release of the same bank has left, so that the release
    // credit has only just come back
    for (int k = 0; k < 4; k++) begin
      int first;
      int second;
      int latency;
      longint count;
      first = (k % num_banks) * 32 + 7;
      second = first + 1;
      set_band(first, 70000, 2, 1);
      set_band(second, 80000, 1, 1);
      send_price(first, level_price(first, 0) - 1);
      send_price(second, level_price(second, 0) - 1);
      cycles(4);
      void'(send_stop(first, 0, 3));
      void'(send_stop(second, 0, 3));
      wait_acks();
      wait_quiet(40);
      count = release_count;
      send_price(first, level_price(first, 16));
      wait_release_count(count + 1, 200);
      cycles(k);
      probe_md_cycle = 0;
      probe_release_cycle = 0;
      probe_armed = 1;
      send_price(second, level_price(second, 16));
      wait_quiet(40);
      probe_armed = 0;
      latency = int'(probe_release_cycle - probe_md_cycle) - 1;
      $display("latency: bank %0d buy stop %0d cycles after a release of the bank: %0d edges", first / 32, k,
               latency);
      if (probe_release_cycle == 0) begin
        fail("latency: no release");
      end
      if (latency > worst) begin
        worst = latency;
      end
    end
    if (worst > 9) begin
      fail($sformatf("latency: %0d edges from a trade to its first release, over the 9 that the specification allows",
                     worst));
    end
    $display("FIGURE tick_to_release_cycles %0d", worst);
    checkpoint();
    band_boundaries(1);
    checkpoint();
    band_boundaries(0);
    checkpoint();
    band_staging();
    checkpoint();
    refused_first_instrument();
    checkpoint();
    second_side_retrade();
    checkpoint();
    second_side_commit();
    checkpoint();
    crossed_odd_instrument();
    checkpoint();
    marked_neighbour();
    checkpoint();
  endtask

  task automatic register_basics();
    reg_expect(16'h0000, 32'h4352_5300 + num_banks, "ID");
    reg_write32(16'h0004, 32'hFFFF_FFFF);
    reg_expect(16'h0004, 32'd0, "CONTROL after writing ones");
    reg_expect(16'h000C, 32'd0, "unlisted address");
    reg_write32(16'h0200, 32'h1234_5678);
    reg_expect(16'h0200, 32'd0, "unlisted address after a write");
    reg_write32(16'h0100, 32'hA5A5_0001);
    reg_expect(16'h0100, 32'hA5A5_0001, "BAND_BASE");
    reg_expect(16'h0008, 32'd0, "STATUS");
    check_counters();
  endtask

  // Trades on, beside and between level boundaries, and outside the band.
  task automatic band_boundaries(int bank);
    int buy_instrument;
    int sell_instrument;
    bit [31:0] bases [3];
    int shifts [3];
    int levels [3];
    buy_instrument = bank * 32 + 3;
    sell_instrument = bank * 32 + 4;
    bases = '{32'd5000, 32'd3, 32'h0010_0000};
    shifts = '{4, 0, 15};
    levels = '{0, 15, 31};
    for (int v = 0; v < 3; v++) begin
      longint step;
      set_band(buy_instrument, bases[v], shifts[v], 1);
      set_band(sell_instrument, bases[v], shifts[v], 1);
      step = longint'(1) << shifts[v];
      foreach (levels[k]) begin
        longint deltas [$];
        deltas = '{-1, 0, 1};
        if (step > 2) begin
          deltas.push_back(step / 2);
        end
        foreach (deltas[d]) begin
          boundary_trial(buy_instrument, sell_instrument, levels[k],
                         32'(longint'(level_price(buy_instrument, levels[k])) + deltas[d]));
        end
      end
      boundary_trial(buy_instrument, sell_instrument, 15, bases[v] - 1);
      boundary_trial(buy_instrument, sell_instrument, 15, top_price(buy_instrument) + 1);
      boundary_trial(buy_instrument, sell_instrument, 0, 32'd0);
      boundary_trial(buy_instrument, sell_instrument, 31, 32'hFFFF_FFFF);
    end
  endtask

  task automatic boundary_trial(int buy_instrument, int sell_instrument, int level, bit [31:0] price);
    bit [31:0] tags [$];
    send_price(buy_instrument, level_price(buy_instrument, 0) - 1);
    send_price(sell_instrument, top_price(sell_instrument) + 1);
    cycles(6);
    for (int l = level - 1; l <= level + 1; l++) begin
      if (l >= 0 && l <= 31) begin
        tags.push_back(send_stop(buy_instrument, 0, l));
        tags.push_back(send_stop(sell_instrument, 1, l));
      end
    end
    wait_acks();
    cycles(4);
    send_price(buy_instrument, price);
    send_price(sell_instrument, price);
    cycles(12);
    wait_quiet(30);
    foreach (tags[i]) begin
      crs_order o;
      o = order_of(tags[i]);
      if (o != null && !o.done()) begin
        cancel_tag(tags[i]);
      end
    end
    wait_acks();
  endtask

  // Staged band: a trade and an add between the two writes see the old band.
  task automatic band_staging();
    int instrument;
    bit [31:0] resting;
    bit [31:0] second;
    instrument = 3 * 32 + 6;
    set_band(instrument, 2000, 4, 1);
    reg_write32(16'h0100, 3000);
    send_price(instrument, 2000 + 5 * 16);
    cycles(10);
    resting = send_stop(instrument, 0, 10);
    wait_acks();
    reg_write32(16'h0104, {16'd0, instrument[7:0], 8'h14});
    reg_expect(16'h0008, 32'd1, "STATUS after a refused commit");
    reg_expect(16'h0028, model.band_refused, "BAND_REFUSED");
    reg_expect(16'h0100, 32'd3000, "BAND_BASE after a refused commit");
    second = send_stop(instrument, 0, 11);
    void'(send_add(KIND_STOP, 0, 1, 0, instrument, 3016, 0));
    wait_acks();
    send_price(instrument, 2000 + 11 * 16);
    wait_quiet(40);
    reg_write32(16'h0104, {16'd0, instrument[7:0], 8'h14});
    void'(send_add(KIND_STOP, 0, 1, 0, instrument, 3016, 0));
    void'(send_add(KIND_STOP, 0, 1, 0, instrument, 2032, 0));
    void'(send_add(KIND_MOC, 1, 1, 1, instrument, 3000 + 31 * 16, current_tick() + 300));
    wait_acks();
    reg_write32(16'h0008, 32'd1);
    reg_expect(16'h0008, 32'd0, "STATUS after writing 1");
    // a band write that turns the band off, then adds with and without a price
    send_price(instrument, 2999);
    wait_quiet(40);
    for (int i = 0; i < 4; i++) begin
      crs_order o;
      o = model.resting_priced(instrument) > 0 ? model.instrument_orders[instrument][0] : null;
      if (o != null && !o.done()) begin
        send_cancel(o.handle(), o.generation[11:0]);
        wait_acks();
      end
    end
    set_band(instrument, 3000, 4, 0);
    void'(send_add(KIND_STOP, 0, 1, 0, instrument, 3016, 0));
    void'(send_add(KIND_GAT, 0, 0, 1, instrument, 3016, current_tick() + 2));
    void'(send_add(2'd3, 0, 0, 1, instrument, 0, current_tick() + 2));
    void'(send_add(KIND_GAT, 0, 0, 0, instrument, 0, 0));
    req_queue.push_back({2'b00, 94'($urandom), new_tag()});
    req_queue.push_back({2'b11, 94'($urandom), new_tag()});
    send_cancel({3'd4, 8'hFF}, 12'd7);
    send_cancel({3'd4, 8'd17}, 12'd0);
    time_step = 2000;
    cycles(40);
    time_step = 0;
    wait_quiet(60);
  endtask

  // A commit to the first instrument of a bank that has a resting stop is refused like
  // any other.
  task automatic refused_first_instrument();
    bit [31:0] tag;
    send_price(0, level_price(0, 0) - 1);
    cycles(8);
    tag = send_stop(0, 0, 3);
    wait_acks();
    reg_write32(16'h0104, {16'd0, 8'd0, 8'h14});
    reg_expect(16'h0008, 32'd1, "STATUS after a refused commit to instrument 0");
    reg_expect(16'h0028, model.band_refused, "BAND_REFUSED");
    reg_write32(16'h0008, 32'd1);
    cancel_tag(tag);
    wait_acks();
  endtask

  // The first trade after a commit crosses both sides, and a second trade on the same
  // instrument follows it by one or two cycles, below the band. The sell side must then
  // be walked to the second trade's crossing, so the stop at level 5 leaves too.
  task automatic second_side_retrade();
    int instrument;
    bit [31:0] sells [2];
    bit [31:0] buy;
    instrument = 9;
    for (int gap = 0; gap < 2; gap++) begin
      set_band(instrument, 40000, 2, 1);
      sells[0] = send_stop(instrument, 1, 5);
      sells[1] = send_stop(instrument, 1, 20);
      buy = send_stop(instrument, 0, 25);
      wait_acks();
      cycles(10);
      send_price(instrument, level_price(instrument, 16));
      send_idle_md(gap);
      send_price(instrument, level_price(instrument, 0) - 1);
      wait_quiet(60);
      foreach (sells[i]) begin
        crs_order o;
        o = order_of(sells[i]);
        if (o == null || !o.released) begin
          fail($sformatf("second side: sell stop %08h not released by a trade %0d cycles after the first", sells[i],
                         gap + 1));
        end
      end
      cancel_tag(buy);
      wait_acks();
    end
  endtask

  // A commit to another instrument of the bank lands while the first trade after a commit
  // crosses both sides. The sell side still leaves within the 9 cycles. The commit's
  // arrival is swept over the cycles of the trade.
  task automatic second_side_commit();
    int instrument;
    int other;
    int worst;
    instrument = 11;
    other = 12;
    worst = 0;
    for (int delay = 0; delay < 40; delay++) begin
      int latency;
      set_band(instrument, 40000, 2, 1);
      void'(send_stop(instrument, 1, 20));
      wait_acks();
      cycles(10);
      // same phase of reg_clk in every trial, so the sweep moves the commit one cycle at a time
      @(posedge reg_clk);
      @(negedge clk);
      background_register(1, 16'h0104, {16'd0, 8'(other), 8'h12});
      cycles(delay);
      probe_md_cycle = 0;
      probe_release_cycle = 0;
      probe_armed = 1;
      send_price(instrument, level_price(instrument, 16));
      wait_quiet(40);
      probe_armed = 0;
      wait_background();
      latency = int'(probe_release_cycle - probe_md_cycle) - 1;
      if (probe_release_cycle == 0 || latency > 9) begin
        fail($sformatf("second side: sell stop left %0d edges after the trade, with a commit %0d cycles after it was sent",
                       latency, delay));
      end
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("latency: sell side with a commit to another instrument: at most %0d edges", worst);
  endtask

  // An add to a level that the last trade crossed leaves at once, also on an instrument
  // whose rows are odd pairs.
  task automatic crossed_odd_instrument();
    int instrument;
    bit [31:0] tag;
    instrument = 13;
    set_band(instrument, 60000, 2, 1);
    void'(send_stop(instrument, 0, 3));
    wait_acks();
    cycles(10);
    send_price(instrument, level_price(instrument, 10));
    wait_quiet(40);
    tag = send_stop(instrument, 0, 5);
    wait_acks();
    wait_quiet(40);
    if (order_of(tag) == null || !order_of(tag).released) begin
      fail("crossed level: a stop added at a crossed level did not leave");
    end
  endtask

  // A trade that finds the walker busy for a cycle leaves a mark on its side, and a trade
  // on the next instrument starts a walk in the following cycle. The first trade's stop
  // must still leave. The busy cycle comes from an empty walk of a third instrument, and
  // its distance is swept.
  task automatic marked_neighbour();
    int first;
    int marked;
    int started;
    bit [31:0] tag;
    first = 14;
    marked = 26;
    started = 27;
    set_band(first, 70000, 2, 1);
    set_band(marked, 70000, 2, 1);
    set_band(started, 70000, 2, 1);
    for (int gap = 0; gap < 4; gap++) begin
      crs_order o;
      send_price(first, level_price(first, 0) - 1);
      send_price(marked, level_price(marked, 0) - 1);
      send_price(started, level_price(started, 0) - 1);
      cycles(8);
      tag = send_stop(marked, 0, 3);
      wait_acks();
      wait_quiet(40);
      send_price(first, level_price(first, 10));
      send_idle_md(gap);
      send_price(marked, level_price(marked, 10));
      send_price(started, level_price(started, 10));
      wait_quiet(60);
      o = order_of(tag);
      if (o == null || !o.released) begin
        fail($sformatf("marked side: buy stop %08h not released, trades %0d cycles apart", tag, gap + 1));
      end
    end
  endtask

  // WHEEL
  task automatic test_wheel();
    start_core(5 * TICK_NS);
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32 + 5, 10000 + 1000 * b, 4, 1);
    end
    adjacent_unlinks(0, 0);
    adjacent_unlinks(1, 0);
    adjacent_unlinks(2, 0);
    checkpoint();
    adjacent_unlinks(0, 1);
    adjacent_unlinks(2, 1);
    checkpoint();
    insert_race();
    checkpoint();
    cascade_race();
    checkpoint();
  endtask

  task automatic advance_ticks(longint ticks, int cycles_per_tick);
    for (longint t = 0; t < ticks; t++) begin
      time_ns = (current_tick() + 1) * TICK_NS;
      cycles(cycles_per_tick);
    end
  endtask

  // Wheel unlinks of neighbours in one slot, back to back, in a slot of level 0 or 1.
  task automatic adjacent_unlinks(int variant, int level);
    bit [31:0] tags [$];
    longint release_tick;
    int count;
    int instrument;
    count = 16;
    release_tick = level == 0 ? current_tick() + 30 : (current_tick() / 256 + 2) * 256 + 30;
    for (int i = 0; i < count; i++) begin
      instrument = (variant == 1 ? 3 : i % num_banks) * 32 + 5;
      if (variant == 2) begin
        tags.push_back(send_timed_stop(instrument, 0, 10 + i % 4, release_tick));
      end else begin
        tags.push_back(send_gat(instrument, release_tick));
      end
    end
    wait_acks();
    cycles(20);
    if (variant == 2) begin
      // price releases of some orders while their neighbours are cancelled
      send_price(1 * 32 + 5, level_price(1 * 32 + 5, 10));
      send_price(2 * 32 + 5, level_price(2 * 32 + 5, 11));
      cancel_tag(tags[0]);
      cancel_tag(tags[8]);
      cancel_tag(tags[10]);
      cancel_tag(tags[3]);
      cancel_tag(tags[4]);
    end else begin
      cancel_tag(tags[1]);
      cancel_tag(tags[2]);
      cancel_tag(tags[5]);
      cancel_tag(tags[6]);
      cancel_tag(tags[7]);
      cancel_tag(tags[0]);
      cancel_tag(tags[15]);
      tags.push_back(send_gat((variant == 1 ? 3 : num_banks - 1) * 32 + 5, release_tick));
      cancel_tag(tags[14]);
      cancel_tag(tags[13]);
    end
    wait_acks();
    advance_ticks(release_tick + 2 - current_tick(), level == 0 ? 24 : 4);
    wait_quiet(100);
  endtask

  // Inserts that race the walk of their own slot, at ordinary ticks and at a level wrap.
  task automatic insert_race();
    longint wrap;
    longint probe;
    bit [31:0] probe_tag;
    wrap = (current_tick() / 256 + 1) * 256;
    // orders that the wrap moves down a level
    for (int i = 0; i < 8; i++) begin
      void'(send_gat(i * 32 + 7, wrap + 3 + i * 20));
    end
    wait_acks();
    time_ns = (wrap - 14) * TICK_NS;
    probe_tag = send_gat((num_banks - 1) * 32 + 9, wrap - 14);
    wait_order_released(probe_tag, 100000);
    for (int n = 0; n < 24; n++) begin
      longint next;
      int offset;
      next = current_tick() + 1;
      offset = n % 12;
      for (int c = 0; c < 48; c++) begin
        if (c == 20) begin
          time_ns = next * TICK_NS;
        end
        if (c == 12 + offset) begin
          void'(send_gat((n % num_banks) * 32 + 8, next));
          void'(send_gat(((n + 3) % num_banks) * 32 + 8, next));
          void'(send_gat(((n + 5) % num_banks) * 32 + 8, next + 1));
        end
        cycles(1);
      end
    end
    advance_ticks(wrap + 200 - current_tick(), 2);
    wait_quiet(200);
  endtask

  task automatic wait_order_released(bit [31:0] tag, int limit);
    longint start;
    crs_order o;
    start = cycle;
    wait_acks();
    o = order_of(tag);
    if (o == null) begin
      fail($sformatf("probe order %08h was not accepted", tag));
      return;
    end
    while (!o.released) begin
      @(negedge clk);
      model.process_releases();
      if (cycle - start > limit) begin
        fail($sformatf("probe order %08h (tick %0d) not released after %0d cycles", tag, o.request.release_tick,
                       limit));
        finish_run();
      end
    end
  endtask

  // Cancels and price releases timed into each cycle of a cascade, in a nearly full bank.
  task automatic cascade_race();
    int bank;
    int instrument;
    bank = 3;
    instrument = bank * 32 + 5;
    for (int i = 0; i < 250; i++) begin
      void'(send_gat(bank * 32 + 10 + i % 8, current_tick() + 200000 + i));
    end
    wait_acks();
    for (int offset = 0; offset < 40; offset++) begin
      longint wrap;
      bit [31:0] tags [4];
      bit [31:0] probe_tag;
      // the next level-0 wrap far enough ahead that the orders below go to level 1
      wrap = (current_tick() / 256 + 1) * 256;
      if (wrap - current_tick() < 64) begin
        wrap = wrap + 256;
      end
      if (current_tick() < wrap - 255) begin
        time_ns = (wrap - 255) * TICK_NS;
        probe_tag = send_gat((num_banks - 1) * 32 + 9, wrap - 255);
        wait_order_released(probe_tag, 100000);
      end
      send_price(instrument, level_price(instrument, 0) - 1);
      cycles(4);
      tags[0] = send_timed_stop(instrument, 0, 25, wrap + 5);
      tags[1] = send_timed_stop(instrument, 0, 5, wrap + 5);
      tags[2] = send_timed_stop(instrument, 0, 26, wrap + 5);
      tags[3] = send_timed_stop(instrument, 0, 27, wrap + 6);
      wait_acks();
      time_ns = (wrap - 2) * TICK_NS;
      probe_tag = send_gat((num_banks - 1) * 32 + 9, wrap - 2);
      wait_order_released(probe_tag, 100000);
      time_ns = (wrap - 1) * TICK_NS;
      cycles(40);
      time_ns = wrap * TICK_NS;
      cycles(offset);
      cancel_tag(tags[0]);
      send_price(instrument, level_price(instrument, 5));
      cycles(60);
      advance_ticks(7, 30);
      wait_quiet(60);
    end
  endtask

  // A full slot cascaded at a wrap of two levels, with lateness measured.
  task automatic test_wrap();
    longint wrap;
    bit [31:0] probe_tag;
    longint drive_cycle;
    longint count;
    wrap = 64'h1_0000;
    start_core((wrap - 160) * TICK_NS);
    probe_tag = send_gat(0, wrap - 160);
    wait_order_released(probe_tag, 2000000);
    wait_quiet(50);
    model.settle();
    for (int i = 0; i < 255; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        void'(send_gat(b * 32 + i % 32, i < 128 ? wrap : wrap + 8'h80));
      end
    end
    wait_acks(100000);
    for (int b = 0; b < num_banks; b++) begin
      if (model.live_count(b) != 255) begin
        fail($sformatf("wrap: bank %0d holds %0d orders, expected 255", b, model.live_count(b)));
      end
    end
    count = release_count;
    advance_ticks(wrap - 1 - current_tick(), 4);
    time_ns = wrap * TICK_NS;
    cycles(1);
    drive_cycle = cycle;
    advance_ticks(8'h81, 20);
    wait_release_count(count + 255 * num_banks, 400000);
    $display("wrap: %0d releases, last %0d cycles after the wrap tick (one tick bound %0d cycles)",
             release_count - count, last_release_cycle - drive_cycle,
             TICK_BASE_CYCLES + TICK_ORDER_CYCLES * 255 * num_banks);
    $display("wrap: worst time release relative to its bound: %0d cycles", model.worst_lateness);
    checkpoint();
  endtask

  // HANDLES
  task automatic test_handles();
    start_core(5 * TICK_NS);
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32, 10000 + 1000 * b, 4, 1);
      set_band(b * 32 + 1, 50000 + 1000 * b, 0, 1);
    end
    rotation_groups();
    checkpoint();
    full_banks();
    checkpoint();
    stale_cancels();
    checkpoint();
    handle_leak();
    checkpoint();
    // one bank on each lane
    held_release(0);
    checkpoint();
    clear_bank(num_banks / 2);
    held_release(num_banks / 2);
    checkpoint();
    unlink_races();
    checkpoint();
  endtask

  // Full banks with one free handle in each group of 16, at a different offset in every
  // group: the refill must take them in rotation, so no add passes over a free handle.
  task automatic rotation_groups();
    for (int i = 0; i < 255; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        if (i % 2 == 0) begin
          void'(send_stop(b * 32, 0, 31));
        end else begin
          void'(send_gat(b * 32 + 2, current_tick() + 100000 + i));
        end
      end
    end
    wait_acks(40000);
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < num_banks; b++) begin
        for (int group = 0; group < 16; group++) begin
          int offset;
          crs_order o;
          offset = round == 0 ? group : 15 - group;
          if (group * 16 + offset == 255) begin
            offset = 14;
          end
          o = model.current[b][group * 16 + offset];
          if (o == null || o.done()) begin
            fail($sformatf("rotation: handle %0d of bank %0d is not live", group * 16 + offset, b));
          end else begin
            send_cancel(o.handle(), o.generation[11:0]);
          end
        end
      end
      wait_quiet(100);
      model.settle();
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < num_banks; b++) begin
          void'(send_gat(b * 32 + 2, current_tick() + 100000 + i));
        end
      end
      wait_acks();
      for (int b = 0; b < num_banks; b++) begin
        if (model.live_count(b) != 255) begin
          fail($sformatf("rotation round %0d: bank %0d holds %0d orders after the refill, expected 255", round, b,
                         model.live_count(b)));
        end
      end
    end
    for (int b = 0; b < num_banks; b++) begin
      clear_bank(b);
    end
  endtask

  // Wheel unlinks that meet an insert of the same order, in every bank. The tick stays
  // short of the orders' release times, so a cancelled handle can only come back through
  // its unlink.
  task automatic unlink_races();
    // the adds that follow the cancels rest on buy level 31
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, level_price(b * 32, 0) - 1);
      clear_bank(b);
    end
    // each bank runs two of the four cases of each race, and each case runs in half of the banks
    for (int target = 0; target < num_banks; target++) begin
      insert_unlink_race(target, 0, target % 2);
      insert_unlink_race(target, 1, (target / 2) % 2);
      reinsert_unlink_race(target, 3 + target % 4);
      reinsert_unlink_race(target, 3 + (target + 2) % 4);
      clear_bank(target);
    end
  endtask

  // GATs far ahead until the bank holds count orders
  function automatic void fill_far(int bank, int count);
    for (int i = model.live_count(bank); i < count; i++) begin
      void'(send_gat(bank * 32 + 11, current_tick() + 100000 + i));
    end
  endfunction

  // Cancels until the bank holds count orders.
  task automatic trim_bank(int bank, int count);
    int live;
    live = model.live_count(bank);
    for (int l = 0; l < 255 && live > count; l++) begin
      crs_order o;
      o = model.current[bank][l];
      if (o != null && !o.done()) begin
        send_cancel(o.handle(), o.generation[11:0]);
        live--;
      end
    end
    wait_quiet(100);
    model.settle();
  endtask

  // The wheel has reached the tick once an order due then has left.
  task automatic reach_tick(int bank, longint tick);
    bit [31:0] probe_tag;
    time_ns = tick * TICK_NS;
    probe_tag = send_gat(bank * 32 + 9, tick);
    wait_order_released(probe_tag, 100000);
  endtask

  // Every cancelled handle must be free again: the bank takes orders up to all of its
  // 255 handles.
  task automatic expect_refill(int bank, string what);
    wait_quiet(100);
    model.settle();
    fill_far(bank, 255);
    wait_acks();
    if (model.live_count(bank) != 255) begin
      fail($sformatf("%s: bank %0d holds %0d orders after the refill, expected 255", what, bank,
                     model.live_count(bank)));
    end
  endtask

  // A cancel of a timed order whose insert waits behind the sweep of a full slot of the
  // same wheel level (0 or 1). The slot holds orders of the other banks, due when swept.
  // A round with one more order in the slot shifts the insert's place in the level's queue.
  task automatic insert_unlink_race(int target, int level, int extra);
    longint sweep_tick;
    longint count;
    bit [31:0] tag;
    int other;
    other = (target + 1) % num_banks;
    trim_bank(target, 253);
    fill_far(target, 253);
    if (level == 0) begin
      if (current_tick() % 256 > 200) begin
        reach_tick(other, (current_tick() / 256 + 1) * 256);
      end
      sweep_tick = current_tick() + 10;
    end else begin
      sweep_tick = (current_tick() / 256 + 1) * 256;
      if (sweep_tick % 65536 == 0) begin
        sweep_tick = sweep_tick + 256;
      end
    end
    for (int i = 0; i < 60 + extra; i++) begin
      void'(send_gat(((target + 1 + i % (num_banks - 1)) % num_banks) * 32 + 12, sweep_tick));
    end
    wait_acks();
    if (level == 1) begin
      reach_tick(other, sweep_tick - 1);
    end
    count = release_count;
    time_ns = sweep_tick * TICK_NS;
    wait_release_count(count + 1, 4000);
    tag = send_gat(target * 32 + 13, sweep_tick + (level == 0 ? 5 : 261));
    wait_acks();
    cancel_tag(tag);
    expect_refill(target, $sformatf("cancel behind a wheel insert at level %0d", level));
  endtask

  // Frees handles 193 to 200 of a full bank, with handle 201 allocated last, so that the
  // next eight adds take them in order and the races below reach the top group of handles.
  task automatic free_top_handles(int bank);
    fill_far(bank, 255);
    wait_acks();
    cancel_local(bank, 201);
    wait_quiet(100);
    model.settle();
    fill_far(bank, 255);
    wait_acks();
    if (model.last_allocated[bank] != 201) begin
      fail($sformatf("bank %0d took handle %0d, expected 201, the only free one", bank, model.last_allocated[bank]));
    end
    for (int l = 193; l <= 200; l++) begin
      cancel_local(bank, l);
    end
    wait_quiet(100);
    model.settle();
  endtask

  function automatic void cancel_local(int bank, int local_handle);
    crs_order o;
    o = model.current[bank][local_handle];
    if (o != null && !o.done()) begin
      send_cancel(o.handle(), o.generation[11:0]);
    end
  endfunction

  // Cancels of orders that a level-1 sweep moves down while the sweep of a full slot holds
  // level 0, so that their re-inserts wait. The slot of level 1 holds, in this order,
  // orders of the other banks for the next tick, one order due at once whose release shows
  // where the sweep is, and eight orders of the target bank. While level 0 is held, two
  // neighbours among these are cancelled, the later one first. Over the rounds the cancels
  // meet an order taken out of the slot but not yet handed to its bank, and re-inserts that
  // wait. Adds follow that may take a freed handle.
  task automatic reinsert_unlink_race(int target, int first);
    longint wrap;
    bit [31:0] tags [$];
    bit [31:0] marker_tag;
    int other;
    other = (target + 1) % num_banks;
    wrap = (current_tick() / 256 + 1) * 256;
    if (wrap % 65536 == 0) begin
      wrap = wrap + 256;
    end
    free_top_handles(target);
    for (int i = 0; i < 60; i++) begin
      void'(send_gat(((target + 1 + i % (num_banks - 1)) % num_banks) * 32 + 12, wrap + 1));
    end
    wait_acks();
    cycles(40);
    marker_tag = send_gat(other * 32 + 13, wrap);
    wait_acks();
    cycles(40);
    for (int i = 0; i < 8; i++) begin
      tags.push_back(send_gat(target * 32 + 14, wrap + 3));
    end
    wait_acks();
    reach_tick(other, wrap - 1);
    time_ns = wrap * TICK_NS;
    wait_order_released(marker_tag, 4000);
    time_ns = (wrap + 1) * TICK_NS;
    cycles(60);
    cancel_tag(tags[first]);
    cancel_tag(tags[first - 1]);
    cycles(40);
    for (int i = 0; i < 3; i++) begin
      void'(send_stop(target * 32, 0, 31));
    end
    expect_refill(target, "cancel during a cascade");
    reach_tick(other, wrap + 4);
    wait_quiet(100);
    model.settle();
  endtask

  function automatic void fill_bank(int bank, int count);
    for (int i = 0; i < count; i++) begin
      if (i % 2 == 0) begin
        void'(send_stop(bank * 32, 0, 31));
      end else begin
        void'(send_gat(bank * 32 + 2, current_tick() + 100000 + i));
      end
    end
  endfunction

  task automatic full_banks();
    bit [31:0] tag;
    crs_order o;
    int last;
    last = num_banks - 1;
    // bank 1 and the last bank fill together, requests interleaved
    for (int i = 0; i < 255; i++) begin
      void'(send_stop(1 * 32, 0, 31));
      void'(send_gat(last * 32 + 3, current_tick() + 70000 + i));
    end
    wait_acks(40000);
    tag = send_stop(1 * 32, 0, 30);
    void'(send_gat(last * 32 + 3, current_tick() + 5));
    wait_acks();
    if (model.live_count(1) != 255 || model.live_count(last) != 255) begin
      fail($sformatf("full banks hold %0d and %0d orders", model.live_count(1), model.live_count(last)));
    end
    // one cancel frees exactly one handle, and the next add takes it
    o = model.current[1][77];
    send_cancel(o.handle(), o.generation[11:0]);
    wait_quiet(100);
    model.settle();
    tag = send_stop(1 * 32, 1, 0);
    void'(send_stop(1 * 32, 1, 0));
    wait_acks();
    o = order_of(tag);
    if (o == null || o.local_handle != 77) begin
      fail("full bank: the add after a cancel did not take the freed handle 77");
    end
    // burst of cancels to one bank, then refill with orders due soon
    for (int l = 0; l < 255; l += 3) begin
      o = model.current[last][l];
      send_cancel(o.handle(), o.generation[11:0]);
    end
    wait_quiet(100);
    model.settle();
    for (int i = 0; i < 90; i++) begin
      void'(send_gat(last * 32 + 4, current_tick() + 3 + i % 5));
    end
    wait_acks();
    advance_ticks(8, 40);
    clear_bank(1);
    clear_bank(last);
  endtask

  // Cancel every live order of a bank and wait until its handles are free.
  task automatic clear_bank(int bank);
    for (int l = 0; l < 255; l++) begin
      crs_order o;
      o = model.current[bank][l];
      if (o != null && !o.done()) begin
        send_cancel(o.handle(), o.generation[11:0]);
      end
    end
    wait_quiet(100);
    model.settle();
  endtask

  // Cancel after release and reuse of the handle; one handle reused many times.
  task automatic stale_cancels();
    int bank;
    bit [31:0] tag;
    crs_order first;
    crs_order o;
    bank = 2;
    time_step = 0;
    fill_bank(bank, 250);
    wait_acks();
    tag = send_stop(bank * 32, 0, 3);
    wait_acks();
    first = order_of(tag);
    send_price(bank * 32, level_price(bank * 32, 3));
    wait_quiet(50);
    model.settle();
    for (int i = 0; i < 6; i++) begin
      void'(send_gat(bank * 32 + 4, current_tick() + 90000));
    end
    wait_acks();
    if (model.current[bank][first.local_handle] == first) begin
      fail("stale: the released handle was not reused");
    end
    send_cancel(first.handle(), first.generation[11:0]);
    o = model.current[bank][first.local_handle];
    // every bit of the generation counts
    for (int b = 0; b < 12; b++) begin
      send_cancel(o.handle(), o.generation[11:0] ^ (12'd1 << b));
    end
    send_cancel(o.handle(), o.generation[11:0]);
    wait_quiet(50);
    model.settle();
    // the bank now has one free handle: every add reuses it with the next generation
    for (int i = 0; i < 12; i++) begin
      crs_order previous;
      previous = model.current[bank][first.local_handle];
      tag = send_gat(bank * 32 + 4, current_tick());
      wait_acks();
      send_cancel(previous.handle(), previous.generation[11:0]);
      wait_quiet(30);
      model.settle();
      o = order_of(tag);
      if (o != null) begin
        send_cancel(o.handle(), o.generation[11:0]);
      end
      wait_acks();
    end
  endtask

  // Orders with a price and a time, released by both indexes at once: no handle may leak.
  task automatic handle_leak();
    int bank;
    bank = num_banks - 1;
    for (int round = 0; round < 3; round++) begin
      longint release_tick;
      release_tick = current_tick() + 3;
      send_price(bank * 32, level_price(bank * 32, 0) - 1);
      cycles(6);
      for (int i = 0; i < 255; i++) begin
        void'(send_timed_stop(bank * 32, 0, i % 32, release_tick));
      end
      wait_acks(40000);
      if (model.live_count(bank) != 255) begin
        fail($sformatf("leak round %0d: bank %0d took %0d orders, expected 255", round, bank, model.live_count(bank)));
      end
      time_ns = (release_tick - 1) * TICK_NS;
      cycles(60);
      time_ns = release_tick * TICK_NS;
      cycles(round * 6);
      send_price(bank * 32, round == 2 ? level_price(bank * 32, 15) : top_price(bank * 32));
      // the wheel answers the unlinks of a whole bank well after the last release leaves
      wait_quiet(4000);
      model.settle();
    end
    fill_bank(bank, 255);
    wait_acks(40000);
    if (model.live_count(bank) != 255) begin
      fail($sformatf("leak: refill of bank %0d took %0d orders, expected 255", bank, model.live_count(bank)));
    end
  endtask

  // A time release held back by its lane must not release a reused handle.
  task automatic held_release(int bank);
    int lane;
    longint release_tick;
    crs_order o;
    lane = bank >= num_banks / 2 ? 1 : 0;
    release_tick = current_tick() + 3;
    fill_bank(bank, 55);
    for (int i = 0; i < 200; i++) begin
      void'(send_gat(bank * 32 + 9, release_tick));
    end
    wait_acks(40000);
    model.lateness_on = 0;
    lane_hold[lane] = 1;
    time_ns = (release_tick + 1) * TICK_NS;
    cycles(400);
    for (int l = 0; l < 255; l += 4) begin
      o = model.current[bank][l];
      if (o != null && !o.done() && o.request.has_time && o.request.release_tick == release_tick[31:0]) begin
        send_cancel(o.handle(), o.generation[11:0]);
      end
    end
    // the bank may hold its requests while the lane is held, so nothing waits for acks here
    cycles(300);
    for (int i = 0; i < 40; i++) begin
      void'(send_gat(bank * 32 + 9, current_tick() + 50000));
    end
    cycles(100);
    for (int l = 0; l < 255; l += 4) begin
      o = model.current[bank][l];
      if (o != null) begin
        send_cancel(o.handle(), 12'(o.generation - 1));
      end
    end
    cycles(200);
    lane_hold[lane] = 0;
    wait_quiet(200);
  endtask

  // RESET TESTS
  real reset_min_ns;
  int background_ticket;

  // A register access that runs beside the test, for resets to hit.
  function automatic void background_register(bit write, bit [15:0] address, bit [31:0] data);
    background_ticket = register_queue(write, address, data);
  endfunction

  function automatic bit background_done();
    return register_finished >= background_ticket;
  endfunction

  task automatic wait_background();
    while (!background_done()) begin
      @(negedge clk);
    end
    register_results.delete(background_ticket);
  endtask

  task automatic test_resets();
    reset_min_ns = 16.0 * period_ns;
    if (reset_min_ns < 16.0) begin
      reset_min_ns = 16.0;
    end
    reset_min_ns = reset_min_ns + 0.01;
    // first reset at its minimum length, from whatever state the flops start in
    time_ns = 5 * TICK_NS;
    assert_core_reset();
    assert_reg_reset();
    #(reset_min_ns);
    release_reg_reset();
    release_core_reset();
    wait_running();
    discover_banks();
    standard_bands(1);
    dropped_prices();
    checkpoint();
    request_phases();
    register_phases();
    mid_traffic_resets();
    streaming_reset();
    checkpoint();
  endtask

  // Prices during reset are ignored, and during initialization counted as dropped.
  task automatic dropped_prices();
    bit [31:0] tag;
    assert_core_reset();
    for (int i = 0; i < 12; i++) begin
      send_price(3 * 32, 32'd1);
    end
    cycles(24);
    release_core_reset();
    cycles(12);
    for (int i = 0; i < 40; i++) begin
      send_price(3 * 32, 32'hFFFF_FF00);
    end
    wait_running();
    check_counters();
    standard_bands(1);
    tag = send_stop(3 * 32, 0, 20);
    wait_quiet(60);
    cancel_tag(tag);
    wait_acks();
  endtask

  function automatic void some_requests(int count);
    for (int i = 0; i < count; i++) begin
      int bank;
      bank = $urandom_range(0, num_banks - 1);
      if (i % 3 == 2) begin
        void'(send_gat(bank * 32 + 1, current_tick() + $urandom_range(1, 4)));
      end else begin
        void'(send_stop(bank * 32, 1'($urandom), $urandom_range(0, 31)));
      end
    end
  endfunction

  // Core reset in each phase of a request transfer, alone and with the register reset.
  task automatic request_phases();
    real offsets [6];
    offsets = '{0.1, 0.5, 0.9, 1.1, 2.5, 6.5};
    for (int both = 0; both < 2; both++) begin
      foreach (offsets[i]) begin
        some_requests(12);
        for (int b = 0; b < num_banks; b++) begin
          send_price(b * 32, level_price(b * 32, $urandom_range(0, 31)));
        end
        @(posedge clk);
        while (!(req_valid && req_ready)) begin
          @(posedge clk);
        end
        #(offsets[i] * period_ns);
        assert_core_reset();
        if (both) begin
          assert_reg_reset();
        end
        #(reset_min_ns);
        release_reg_reset();
        release_core_reset();
        wait_running();
        standard_bands(1);
        checkpoint();
        req_queue.delete();
      end
    end
  endtask

  // Resets just before each register clock edge of a register write.
  task automatic register_phases();
    for (int which = 0; which < 3; which++) begin
      for (int edge_index = 0; edge_index < 10; edge_index++) begin
        bit [31:0] old_base;
        bit [31:0] value;
        bit [31:0] written;
        bit status_before;
        bit [31:0] commit_before;
        written = 32'h5A00_0001 + (edge_index << 8) + (which << 16);
        old_base = model.staged_base;
        status_before = model.status_refused;
        commit_before = model.commit_word;
        background_register(1, 16'h0100, written);
        @(posedge reg_clk);
        repeat (edge_index + 1) @(posedge reg_clk);
        #(4.0 - 0.05);
        if (which != 1) begin
          assert_core_reset();
        end
        if (which != 0) begin
          assert_reg_reset();
        end
        #(reset_min_ns);
        release_reg_reset();
        if (which != 1) begin
          release_core_reset();
        end
        // an access in the first register cycle after the reset
        @(posedge reg_clk);
        reg_read32(16'h0000, value);
        if (value !== 32'h4352_5300 + num_banks) begin
          fail($sformatf("register phase %0d/%0d: ID reads %h", which, edge_index, value));
        end
        wait_background();
        wait_running();
        reg_read32(16'h0100, value);
        if (which == 1) begin
          if (value != old_base && value != written) begin
            fail($sformatf("register reset at edge %0d: BAND_BASE %h, expected %h or %h", edge_index, value, old_base,
                           written));
          end
          reg_expect(16'h0008, {31'd0, status_before}, "STATUS after a register reset");
          reg_expect(16'h0104, commit_before, "BAND_COMMIT after a register reset");
        end else begin
          if (value != 0 && value != written) begin
            fail($sformatf("core reset at edge %0d: BAND_BASE %h, expected 0 or %h", edge_index, value, written));
          end
        end
        model.staged_base = value;
        if (which != 1) begin
          standard_bands(1);
        end
      end
    end
    checkpoint();
  endtask

  // Each reset alone in the middle of traffic, at its minimum length.
  task automatic mid_traffic_resets();
    for (int round = 0; round < 4; round++) begin
      time_step = 39;
      for (int c = 0; c < 300; c++) begin
        if (req_queue.size() < 2) begin
          some_requests(1);
        end
        if (c % 3 == 0) begin
          int b;
          b = $urandom_range(0, num_banks - 1);
          send_price(b * 32, level_price(b * 32, $urandom_range(0, 31)));
        end
        if (c % 50 == 10 && background_done()) begin
          background_register(0, 16'h0010, 0);
        end
        cycles(1);
      end
      #(period_ns * $urandom_range(0, 99) / 100.0);
      if (round % 2 == 0) begin
        assert_core_reset();
        #(reset_min_ns);
        release_core_reset();
        req_queue.delete();
        wait_background();
        wait_running();
        standard_bands(1);
      end else begin
        assert_reg_reset();
        #(reset_min_ns);
        release_reg_reset();
        wait_background();
        req_queue.delete();
        // the core keeps its orders: they still cancel
        wait_quiet(60);
        for (int b = 0; b < num_banks; b++) begin
          for (int l = 0; l < 255; l++) begin
            crs_order o;
            o = model.current[b][l];
            if (o != null && !o.done() && o.request.has_price && !o.may_price) begin
              send_cancel(o.handle(), o.generation[11:0]);
            end
          end
        end
        wait_acks();
      end
      time_step = 0;
      checkpoint();
    end
  endtask

  // Core reset while releases are held on both lanes.
  task automatic streaming_reset();
    for (int round = 0; round < 3; round++) begin
      for (int b = 0; b < num_banks; b++) begin
        for (int i = 0; i < 8; i++) begin
          void'(send_stop(b * 32, 0, i));
        end
      end
      wait_acks();
      model.lateness_on = 0;
      lane_ready_percent[0] = 30;
      lane_ready_percent[1] = 30;
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32, top_price(b * 32));
      end
      cycles(40 + round * 17);
      #(period_ns * (0.2 + 0.3 * round));
      assert_core_reset();
      #(reset_min_ns);
      release_core_reset();
      all_ready();
      wait_running();
      if (rel0_valid || rel1_valid || ack_valid) begin
        fail("valid output high after the core reset");
      end
      standard_bands(1);
      checkpoint();
    end
  endtask

  // CREDITS
  // Releases, acks and wheel requests leave a bank on credits. Each case below makes a bank
  // hold the next item while the receiver is stalled, so that the item leaves in the first
  // cycle after the credit comes back, and moves the stall over the cycles around a transfer.
  task automatic test_credits();
    start_core(5 * TICK_NS);
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32, 10000 + 1000 * b, 4, 1);
      set_band(b * 32 + 1, 60000 + 1000 * b, 2, 1);
    end
    lane_stall_sweep();
    checkpoint();
    ack_stall_sweep();
    checkpoint();
    periodic_stalls();
    checkpoint();
    wheel_front_sweep();
    checkpoint();
    link_read_pairs();
    checkpoint();
    refill_all("credits");
    checkpoint();
  endtask

  // No handle was lost or freed twice: every bank takes orders up to all of its 255 handles
  // again. The banks fill and empty side by side.
  task automatic refill_all(string what);
    int missing [MAX_BANKS];
    int most;
    wait_quiet(100);
    model.settle();
    most = 0;
    for (int b = 0; b < num_banks; b++) begin
      missing[b] = 255 - model.live_count(b);
      if (missing[b] > most) begin
        most = missing[b];
      end
    end
    // stops on buy level 31 under a trade below the band, which keep the wheel out of it
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, level_price(b * 32, 0) - 1);
    end
    cycles(8);
    for (int i = 0; i < most; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        if (i < missing[b]) begin
          void'(send_stop(b * 32, 0, 31));
        end
      end
    end
    wait_acks(40000);
    for (int b = 0; b < num_banks; b++) begin
      if (model.live_count(b) != 255) begin
        fail($sformatf("%s: bank %0d holds %0d orders after the refill, expected 255", what, b, model.live_count(b)));
      end
    end
    for (int l = 0; l < 255; l++) begin
      for (int b = 0; b < num_banks; b++) begin
        crs_order o;
        o = model.current[b][l];
        if (o != null && !o.done()) begin
          send_cancel(o.handle(), o.generation[11:0]);
        end
      end
    end
    wait_quiet(100);
    model.settle();
  endtask

  // One lane stalled for 1 to 6 edges, starting 5 to 14 edges after the trade, so that the
  // stall begins before, at and after the first release and meets releases of two banks.
  task automatic lane_stall_sweep();
    int lengths [5];
    int iteration;
    lengths = '{1, 2, 3, 4, 6};
    iteration = 0;
    for (int lane = 0; lane < 2; lane++) begin
      int first;
      int half;
      half = num_banks / 2;
      first = lane == 0 ? 0 : half;
      for (int offset = 5; offset <= 14; offset++) begin
        foreach (lengths[k]) begin
          int a;
          int b;
          a = first + iteration % half;
          b = first + (iteration + 1) % half;
          iteration++;
          send_price(a * 32, level_price(a * 32, 0) - 1);
          send_price(b * 32, level_price(b * 32, 0) - 1);
          cycles(4);
          for (int i = 0; i < 3; i++) begin
            void'(send_stop(a * 32, 0, 2));
          end
          void'(send_timed_stop(a * 32, 0, 3, current_tick() + 50000));
          void'(send_stop(b * 32, 0, 4));
          void'(send_timed_stop(b * 32, 0, 4, current_tick() + 300));
          wait_acks();
          cycles(4);
          lane_stall_offset[lane] = offset;
          lane_stall_length[lane] = lengths[k];
          send_price(a * 32, level_price(a * 32, 6));
          send_price(b * 32, level_price(b * 32, 6));
          wait_quiet(30);
        end
      end
    end
    no_stalls();
  endtask

  // The ack port stalled for 1 to 8 edges, starting 1 to 12 edges after the first request of
  // a burst is taken. The burst mixes adds to two banks, cancels of the last burst's orders
  // and an ingress reject, so that acks of several banks wait behind the stall.
  task automatic ack_stall_sweep();
    int lengths [5];
    int iteration;
    bit [31:0] last [$];
    lengths = '{1, 2, 3, 5, 8};
    iteration = 0;
    for (int offset = 1; offset <= 12; offset++) begin
      foreach (lengths[k]) begin
        int a;
        int b;
        bit [31:0] made [$];
        a = iteration % num_banks;
        b = (iteration + 3) % num_banks;
        iteration++;
        ack_stall_offset = offset;
        ack_stall_length = lengths[k];
        made.push_back(send_gat(a * 32 + 2, current_tick() + 100000 + iteration));
        made.push_back(send_gat(b * 32 + 2, current_tick() + 200 + iteration));
        foreach (last[i]) begin
          cancel_tag(last[i]);
        end
        made.push_back(send_gat(a * 32 + 3, current_tick() + 70000));
        req_queue.push_back({2'b00, 94'($urandom), new_tag()});
        made.push_back(send_stop(b * 32 + 1, 1'($urandom), 20));
        wait_acks();
        last = made;
      end
    end
    foreach (last[i]) begin
      cancel_tag(last[i]);
    end
    wait_acks();
    no_stalls();
  endtask

  // Both lanes and the ack port low at every edge of one phase of a period of 2, 3 or 4,
  // while every bank drains and requests keep coming: each phase of the credit loop meets a
  // stall.
  task automatic periodic_stalls();
    for (int period = 2; period <= 4; period++) begin
      for (int phase = 0; phase < period; phase++) begin
        for (int b = 0; b < num_banks; b++) begin
          send_price(b * 32, level_price(b * 32, 0) - 1);
        end
        cycles(4);
        for (int i = 0; i < 12; i++) begin
          for (int b = 0; b < num_banks; b++) begin
            if (i % 2 == 1) begin
              void'(send_timed_stop(b * 32, 0, i % 8, current_tick() + 1000 + i));
            end else begin
              void'(send_stop(b * 32, 0, i % 8));
            end
          end
        end
        wait_acks();
        lane_stall_period[0] = period;
        lane_stall_phase[0] = phase;
        lane_stall_period[1] = period;
        lane_stall_phase[1] = (phase + 1) % period;
        ack_stall_period = period;
        ack_stall_phase = phase;
        for (int b = 0; b < num_banks; b++) begin
          send_price(b * 32, top_price(b * 32));
        end
        for (int i = 0; i < 2 * num_banks; i++) begin
          void'(send_gat((i % num_banks) * 32 + 2, current_tick() + 400000 + i));
        end
        wait_quiet(40);
        no_stalls();
        for (int b = 0; b < num_banks; b++) begin
          for (int l = 0; l < 255; l++) begin
            crs_order o;
            o = model.current[b][l];
            if (o != null && !o.done() && !o.request.has_price) begin
              send_cancel(o.handle(), o.generation[11:0]);
            end
          end
        end
        wait_acks();
      end
    end
  endtask

  // The wheel front stage of a bank stalls while the level-0 engine sweeps a slot of 2, 6 or
  // 12 orders of the other banks. A burst of wheel requests of the target bank (unlinks of
  // its level-0 orders and inserts) starts 6 edges before to 14 edges after the tick that
  // starts the sweep.
  task automatic wheel_front_sweep();
    int sizes [3];
    int iteration;
    sizes = '{2, 6, 12};
    iteration = 0;
    foreach (sizes[k]) begin
      for (int offset = -6; offset <= 14; offset += 2) begin
        longint sweep_tick;
        bit [31:0] tags [4];
        int target;
        target = iteration % num_banks;
        iteration++;
        sweep_tick = current_tick() + 3;
        for (int i = 0; i < sizes[k]; i++) begin
          void'(send_gat(((target + 1 + i % (num_banks - 1)) % num_banks) * 32 + 12, sweep_tick));
        end
        for (int i = 0; i < 4; i++) begin
          tags[i] = send_gat(target * 32 + 13, sweep_tick + 20 + i);
        end
        wait_acks();
        time_ns = (sweep_tick - 1) * TICK_NS;
        cycles(40);
        if (offset < 0) begin
          wheel_burst(target, tags, sweep_tick);
          cycles(-offset);
          time_ns = sweep_tick * TICK_NS;
        end else begin
          time_ns = sweep_tick * TICK_NS;
          cycles(offset);
          wheel_burst(target, tags, sweep_tick);
        end
        wait_quiet(60);
      end
    end
    advance_ticks(40, 30);
    wait_quiet(60);
  endtask

  function automatic void wheel_burst(int target, bit [31:0] tags [4], longint sweep_tick);
    cancel_tag(tags[0]);
    cancel_tag(tags[2]);
    void'(send_gat(target * 32 + 14, sweep_tick + 30));
    cancel_tag(tags[1]);
    void'(send_timed_stop(target * 32, 0, 31, sweep_tick + 31));
  endfunction

  // Link RAMs of two banks read at the same edge. The cancel of a timed order of one bank
  // and the price release of a timed order of the other each make one front stage read, a
  // fixed number of edges after the request or the trade. Moving the trade from 12 edges
  // before to 12 edges after the cancel puts the two reads on one edge in some step.
  task automatic link_read_pairs();
    int pairs [4][2];
    longint start_edges [4];
    pairs = '{'{0, 1}, '{2, num_banks - 2}, '{3, num_banks / 2}, '{num_banks / 2 + 1, num_banks - 1}};
    foreach (pairs[p]) begin
      int a;
      int b;
      a = pairs[p][0];
      b = pairs[p][1];
      start_edges[p] = link_pair_cycles[a][b];
      for (int shift = -12; shift <= 12; shift++) begin
        longint release_tick;
        bit [31:0] cancelled;
        release_tick = current_tick() + 70000 + shift;
        send_price(b * 32, level_price(b * 32, 0) - 1);
        cycles(4);
        cancelled = send_gat(a * 32 + 15, release_tick);
        void'(send_gat(b * 32 + 15, release_tick));
        void'(send_timed_stop(b * 32, 0, 3, release_tick));
        void'(send_gat(a * 32 + 15, release_tick));
        wait_acks();
        cycles(10);
        if (shift < 0) begin
          send_price(b * 32, level_price(b * 32, 8));
          cycles(-shift);
          cancel_tag(cancelled);
        end else begin
          cancel_tag(cancelled);
          cycles(shift);
          send_price(b * 32, level_price(b * 32, 8));
        end
        wait_quiet(40);
      end
      $display("link RAMs: banks %0d and %0d read at the same edge %0d times", a, b,
               link_pair_cycles[a][b] - start_edges[p]);
      if (link_pair_cycles[a][b] == start_edges[p]) begin
        fail($sformatf("link RAMs: banks %0d and %0d never read at the same edge", a, b));
      end
    end
    // the timed orders left behind
    for (int b = 0; b < num_banks; b++) begin
      for (int l = 0; l < 255; l++) begin
        crs_order o;
        o = model.current[b][l];
        if (o != null && !o.done() && o.request.instrument[4:0] == 15) begin
          send_cancel(o.handle(), o.generation[11:0]);
        end
      end
    end
    wait_acks();
  endtask

  // STRESS
  task automatic test_stress();
    start_core(5 * TICK_NS);
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32, 10000 + 1000 * b, 4, 1);
      set_band(b * 32 + 1, 32'hFFFF_0000, 15, 1);
      set_band(b * 32 + 2, 0, 0, 1);
    end
    odd_base_and_other_instrument();
    handle_cases(0, 178, num_banks - 3, 96, num_banks - 2);
    engine_and_walker_release(num_banks - 1);
    checkpoint();
    band_edges();
    checkpoint();
    held_outputs();
    checkpoint();
    one_level_burst();
    checkpoint();
    full_drain();
    checkpoint();
    late_cascade_reuse(2);
    checkpoint();
  endtask

  // Bands at the ends of the price range, both sides.
  task automatic band_edges();
    bit [31:0] trades [6];
    // an accepted commit forgets the last trade: stops rest until the next trade
    set_band(3, 4000, 4, 1);
    send_price(3, 4000 + 20 * 16);
    cycles(20);
    set_band(3, 4000, 4, 1);
    void'(send_stop(3, 0, 5));
    void'(send_stop(3, 1, 25));
    wait_quiet(60);
    send_price(3, 4000 + 20 * 16);
    wait_quiet(60);
    trades = '{32'hFFFF_FFFF, 32'hFFFF_8000, 32'hFFFF_7FFF, 32'hFFFF_0000, 32'hFFFE_FFFF, 32'd0};
    foreach (trades[t]) begin
      bit [31:0] tags [$];
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32 + 1, b[0] ? 32'd0 : 32'hFFFF_FFFF);
      end
      cycles(4);
      for (int b = 0; b < num_banks; b++) begin
        bit side;
        side = !b[0];
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 1, 32'hFFFF_0000, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 1, 32'hFFFF_8000, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 1, 32'hFFFF_8001, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 1, 32'h0000_8000, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 2, 32'd0, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 2, 32'd31, 0));
        tags.push_back(send_add(KIND_STOP, side, 1, 0, b * 32 + 2, 32'd32, 0));
      end
      wait_acks();
      for (int b = 0; b < num_banks; b++) begin
        send_price(b * 32 + 1, trades[t]);
        send_price(b * 32 + 2, trades[t] % 40);
      end
      wait_quiet(60);
      foreach (tags[i]) begin
        crs_order o;
        o = order_of(tags[i]);
        if (o != null && !o.done()) begin
          cancel_tag(tags[i]);
        end
      end
      wait_acks();
    end
  endtask

  // Both lanes and the ack port held at once while requests, prices and due orders keep coming.
  task automatic held_outputs();
    model.lateness_on = 0;
    for (int round = 0; round < 3; round++) begin
      lane_hold[0] = 1;
      lane_hold[1] = 1;
      ack_hold = 1;
      for (int c = 0; c < 400; c++) begin
        if (req_queue.size() < 2) begin
          int b;
          b = c % 40 < 20 ? 0 : $urandom_range(0, num_banks - 1);
          case (c % 3)
            0: void'(send_stop(b * 32, 1'($urandom), $urandom_range(0, 31)));
            1: void'(send_gat(b * 32 + 3, current_tick()));
            default: cancel_random_live(b);
          endcase
        end
        if (c % 4 == 0) begin
          int b;
          b = $urandom_range(0, num_banks - 1);
          send_price(b * 32, level_price(b * 32, $urandom_range(0, 31)));
        end
        cycles(1);
      end
      if (req_ready) begin
        fail("req_ready still high with the ack port held for 400 cycles");
      end
      lane_hold[round % 2] = 0;
      cycles(100);
      ack_hold = 0;
      cycles(100);
      all_ready();
      wait_quiet(100);
    end
    model.lateness_on = 1;
  endtask

  function automatic void cancel_random_live(int bank);
    for (int tries = 0; tries < 8; tries++) begin
      crs_order o;
      o = model.current[bank][$urandom_range(0, 254)];
      if (o != null && !o.done()) begin
        send_cancel(o.handle(), o.generation[11:0]);
        return;
      end
    end
    send_cancel({bank[2:0], 8'($urandom_range(0, 254))}, 12'd0);
  endfunction

  // Many orders in one slot of one wheel level, moved down and released together.
  task automatic one_level_burst();
    longint release_tick;
    release_tick = (current_tick() / 256 + 2) * 256 + 17;
    for (int i = 0; i < 200; i++) begin
      void'(send_gat((i % num_banks) * 32 + 3, release_tick));
    end
    for (int i = 0; i < 40; i++) begin
      void'(send_gat(0 * 32 + 4, release_tick + 1));
    end
    wait_acks();
    time_ns = (release_tick - 20) * TICK_NS;
    cycles(400);
    advance_ticks(25, 40);
    wait_quiet(100);
  endtask

  // Every bank full of stops, all crossed at once while the lanes stall now and then.
  task automatic full_drain();
    for (int i = 0; i < 255; i++) begin
      for (int b = 0; b < num_banks; b++) begin
        if (i % 3 == 0) begin
          void'(send_timed_stop(b * 32, i % 2, i % 32, current_tick() + 1000 + i));
        end else begin
          void'(send_stop(b * 32, i % 2, i % 32));
        end
      end
    end
    wait_acks(40000);
    send_price(0, level_price(0, 16));
    wait_quiet(60);
    lane_ready_percent[0] = 40;
    lane_ready_percent[1] = 60;
    ack_ready_percent = 70;
    model.lateness_on = 0;
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32, level_price(b * 32, 0) - 1);
      send_price(b * 32, top_price(b * 32) + 1);
    end
    for (int i = 0; i < 60; i++) begin
      cancel_random_live(i % num_banks);
    end
    wait_quiet(100);
    all_ready();
  endtask

  // SINGLE CASES
  // An odd band base keeps its lowest bit, in the price check of an add and in the
  // levels of a trade. A second trade then walks the sides of its own instrument only:
  // stops on both sides of another instrument of the bank stay.
  task automatic odd_base_and_other_instrument();
    bit [31:0] tags [$];
    for (int b = 0; b < num_banks; b++) begin
      set_band(b * 32 + 7, 32'h1235 + 2 * b, 2, 1);
      set_band(b * 32 + 18, 32'h2000 + 64 * b, 3, 1);
    end
    for (int b = 0; b < num_banks; b++) begin
      void'(send_stop(b * 32 + 7, 0, 3));
      void'(send_stop(b * 32 + 7, 1, 20));
      tags.push_back(send_stop(b * 32 + 18, 0, 0));
      tags.push_back(send_stop(b * 32 + 18, 1, 31));
    end
    wait_acks();
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32 + 7, level_price(b * 32 + 7, 3));
    end
    wait_quiet(60);
    for (int b = 0; b < num_banks; b++) begin
      send_price(b * 32 + 7, level_price(b * 32 + 7, 12));
    end
    wait_quiet(60);
    foreach (tags[i]) begin
      cancel_tag(tags[i]);
    end
    wait_quiet(60);
    model.settle();
  endtask

  // Handles from the one after the last allocated up to the one before the target
  function automatic int rotation_distance(int bank, int target);
    return ((target - 1 - model.last_allocated[bank]) % 255 + 255) % 255;
  endfunction

  // Moves the rotation of an empty bank on by count handles.
  task automatic advance_rotation(int bank, int count);
    bit [31:0] tags [$];
    for (int i = 0; i < count; i++) begin
      tags.push_back(send_gat(bank * 32 + 11, current_tick() + 100000));
    end
    wait_acks();
    foreach (tags[i]) begin
      cancel_tag(tags[i]);
    end
    wait_quiet(100);
    model.settle();
  endtask

  // Three empty banks fill side by side. The unlink bank takes orders up to the handle
  // before its target, the drain bank two lists of one side with its target at the end
  // of level 1, and the generation bank all but one handle.
  task automatic handle_cases(int unlink_bank, int unlink_target, int drain_bank, int drain_target,
                              int generation_bank);
    int unlink_count;
    int position;
    int free_handle;
    int cleanup;
    bit [31:0] unlink_tags [$];
    bit [31:0] tag;
    crs_order o;
    if (rotation_distance(unlink_bank, unlink_target) < 3) begin
      advance_rotation(unlink_bank, 8);
    end
    if (rotation_distance(drain_bank, drain_target) > 200) begin
      advance_rotation(drain_bank, 100);
    end
    unlink_count = rotation_distance(unlink_bank, unlink_target);
    position = rotation_distance(drain_bank, drain_target);
    free_handle = model.last_allocated[generation_bank];
    for (int i = 0; i < 255; i++) begin
      if (i < unlink_count) begin
        unlink_tags.push_back(send_gat(unlink_bank * 32 + 11, current_tick() + 100000 + i));
      end
      void'(send_stop(drain_bank * 32, 0, i <= position ? 1 : 0));
      if (i < 254) begin
        void'(send_stop(generation_bank * 32, 0, 31));
      end
    end
    wait_acks(40000);
    send_price(generation_bank * 32 + 2, 31);

    // Wheel unlinks in flight hold only their own handles: an add right behind the
    // cancels takes the free handle that the rotation reaches next.
    if (model.last_allocated[unlink_bank] != unlink_target - 1) begin
      fail($sformatf("bank %0d allocated up to handle %0d, expected %0d", unlink_bank,
                     model.last_allocated[unlink_bank], unlink_target - 1));
    end
    for (int i = 0; i < 3; i++) begin
      cancel_tag(unlink_tags[i]);
    end
    unlink_tags.push_back(send_gat(unlink_bank * 32 + 11, current_tick() + 100000));
    wait_acks();
    if (model.last_allocated[unlink_bank] != unlink_target) begin
      fail($sformatf("bank %0d took handle %0d behind the unlinks, expected %0d", unlink_bank,
                     model.last_allocated[unlink_bank], unlink_target));
    end

    // The walker drains level 0 while the drain target waits at the end of level 1, right
    // where the rotation comes next. The target is cancelled, and a second cancel of it
    // is refused. The add that follows must not leave with the walk, whichever handle it
    // takes.
    o = model.current[drain_bank][drain_target];
    if (o == null || o.done() || o.level != 1) begin
      fail($sformatf("bank %0d: handle %0d holds no stop of level 1", drain_bank, drain_target));
      return;
    end
    send_price(drain_bank * 32, level_price(drain_bank * 32, 1));
    cycles(40);
    send_cancel(o.handle(), o.generation[11:0]);
    send_cancel(o.handle(), o.generation[11:0]);
    tag = send_gat(drain_bank * 32 + 11, current_tick() + 100000);

    // The one free handle of the generation bank is reused by adds that leave at once,
    // until its generation has passed 128, so that the upper generation bits cross the
    // lane. The unlink bank empties meanwhile.
    cleanup = 3;
    for (int round = 0; round < 20; round++) begin
      int generation;
      generation = model.last_generation[generation_bank][free_handle];
      if (generation >= 130 && generation < 4095) begin
        break;
      end
      for (int i = 0; i < 20; i++) begin
        void'(send_stop(generation_bank * 32 + 2, 0, 0));
        if (cleanup < unlink_tags.size()) begin
          cancel_tag(unlink_tags[cleanup]);
          cleanup++;
        end
      end
      wait_acks();
    end
    if (model.last_generation[generation_bank][free_handle] < 130) begin
      fail($sformatf("bank %0d: handle %0d reached generation %0d only", generation_bank, free_handle,
                     model.last_generation[generation_bank][free_handle]));
    end
    while (cleanup < unlink_tags.size()) begin
      cancel_tag(unlink_tags[cleanup]);
      cleanup++;
    end
    send_price(generation_bank * 32, top_price(generation_bank * 32));
    wait_quiet(100);
    cancel_tag(tag);
    wait_quiet(60);
    model.settle();
  endtask

  // The engine and the walker wait for the same release credit, with the lane held: the
  // engine's release takes it and the walker's waits for the next one. The lane then
  // takes one release, which frees the bank's credit while the lane is full again.
  task automatic engine_and_walker_release(int bank);
    int lane;
    int instrument;
    lane = bank >= num_banks / 2 ? 1 : 0;
    instrument = bank * 32;
    send_price(instrument + 2, 31);
    for (int i = 0; i < 12; i++) begin
      void'(send_stop(instrument, 0, 0));
    end
    wait_quiet(60);
    lane_hold[lane] = 1;
    send_price(instrument, level_price(instrument, 0));
    cycles(100);
    void'(send_stop(instrument + 2, 0, 0));
    cycles(60);
    lane_hold[lane] = 0;
    cycles(1);
    lane_hold[lane] = 1;
    cycles(60);
    lane_hold[lane] = 0;
    wait_quiet(60);
    model.settle();
  endtask

  // A cancel that the wheel answers as not linked while the order's cascade still waits.
  // The level-1 slot of a wrap holds orders of a bank on the other lane due at the wrap,
  // then four orders of the target bank and the target order. With that lane held, the
  // sweep stops in the first group, and level 0 is given a long slot for the tick after
  // the wrap. Once the lane runs again, the four cascades of the target bank fill the
  // level-0 queue and its re-insert entries while level 0 sweeps, so the target waits out
  // of its slot for cascade room, and its cancel is answered as not linked. The target's
  // handle (198, in the top group) stays retired until its cascade arrives: the add to
  // the otherwise full bank that follows must not take that handle and then leave by time.
  task automatic late_cascade_reuse(int bank);
    int lane;
    int stall_lane;
    int stall_bank;
    int load_banks [$];
    longint wrap;
    bit [31:0] stall_tags [$];
    bit [31:0] tags [$];
    crs_order target;
    lane = bank >= num_banks / 2 ? 1 : 0;
    stall_lane = 1 - lane;
    stall_bank = stall_lane == 1 ? num_banks / 2 : 0;
    for (int b = 0; b < num_banks; b++) begin
      if (b != bank && (b >= num_banks / 2 ? 1 : 0) == lane) begin
        load_banks.push_back(b);
      end
    end
    wrap = (current_tick() / 256 + 1) * 256;
    if (wrap % 65536 == 0) begin
      wrap = wrap + 256;
    end
    send_price(bank * 32, level_price(bank * 32, 0) - 1);
    free_top_handles(bank);
    for (int i = 0; i < 16; i++) begin
      stall_tags.push_back(send_gat(stall_bank * 32 + 15, wrap));
    end
    wait_acks();
    cycles(40);

    // handles 193 to 200 in order, the target on 198
    void'(send_gat(bank * 32 + 11, current_tick() + 100000));
    for (int i = 0; i < 5; i++) begin
      tags.push_back(send_gat(bank * 32 + 15, wrap + 50));
    end
    wait_acks();
    fill_far(bank, 255);
    wait_acks();
    target = order_of(tags[4]);
    if (target == null || target.local_handle != 198 || model.live_count(bank) != 255) begin
      fail($sformatf("late cascade: bank %0d holds %0d orders, the target not on handle 198", bank,
                     model.live_count(bank)));
    end
    reach_tick(load_banks[0], wrap - 1);

    // the sweep of the wrap stops on the stall bank's credits
    model.lateness_on = 0;
    lane_hold[stall_lane] = 1;
    time_ns = wrap * TICK_NS;
    cycles(300);
    for (int i = 0; i < 150; i++) begin
      void'(send_gat(load_banks[i % load_banks.size()] * 32 + 15, wrap + 1));
    end
    wait_acks();
    time_ns = (wrap + 1) * TICK_NS;
    cycles(20);
    lane_hold[stall_lane] = 0;
    wait_order_released(stall_tags[stall_tags.size() - 1], 4000);

    // The target is out of its slot, its cascade waiting for room, from about 10 to 450
    // cycles after the last stall release.
    cycles(100);
    cancel_tag(tags[4]);
    wait_acks();
    cycles(20);
    void'(send_stop(bank * 32, 0, 31));
    wait_acks();
    advance_ticks(wrap + 52 - current_tick(), 40);
    wait_quiet(100);
    model.settle();
    clear_bank(bank);
  endtask

  // RANDOM
  bit [31:0] random_tags [$];
  int burst_bank;
  int burst_left;

  function automatic bit [127:0] random_request();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 55) begin
      return random_add();
    end
    if (choice < 85 && random_tags.size() > 0) begin
      bit [31:0] tag;
      crs_order o;
      tag = random_tags[$urandom_range(0, random_tags.size() - 1)];
      o = order_of(tag);
      if (o != null) begin
        bit [11:0] generation;
        generation = o.generation[11:0];
        if ($urandom_range(0, 9) == 0) begin
          generation = generation ^ (12'd1 << $urandom_range(0, 11));
        end
        return cancel_request(o.handle(), generation, new_tag());
      end
    end
    if (choice < 93) begin
      return cancel_request({3'($urandom), ($urandom_range(0, 20) == 0) ? 8'hFF : 8'($urandom)}, 12'($urandom_range(0, 2)),
                            new_tag());
    end
    case ($urandom_range(0, 2))
      0: return {2'b00, 94'($urandom), new_tag()};
      1: return {2'b11, 94'($urandom), new_tag()};
      default: return add_request(2'd3, 0, 1, 1, 0, 0, 0, new_tag());
    endcase
  endfunction

  function automatic bit [127:0] random_add();
    int bank;
    int instrument;
    int shape;
    bit has_price;
    bit has_time;
    bit [31:0] price;
    longint tick;
    bit [31:0] tag;
    int pick;
    if (burst_left > 0) begin
      bank = burst_bank;
      burst_left--;
    end else begin
      bank = $urandom_range(0, num_banks - 1);
      if (num_banks < MAX_BANKS && $urandom_range(0, 49) == 0) begin
        bank = $urandom_range(num_banks, MAX_BANKS - 1);
      end
      if ($urandom_range(0, 199) == 0) begin
        burst_bank = bank;
        burst_left = 40;
      end
    end
    instrument = bank * 32 + $urandom_range(0, 2);
    shape = $urandom_range(0, 9);
    has_price = shape < 7;
    has_time = shape >= 4;
    pick = $urandom_range(0, 99);
    if (pick < 85) begin
      price = level_price(instrument, $urandom_range(0, 31));
    end else if (pick < 95) begin
      price = level_price(instrument, $urandom_range(0, 31)) + 1;
    end else begin
      price = $urandom;
    end
    pick = $urandom_range(0, 99);
    if (pick < 80) begin
      tick = current_tick() + $urandom_range(1, 12);
    end else if (pick < 86) begin
      tick = current_tick();
    end else if (pick < 90) begin
      tick = current_tick() - $urandom_range(1, 1000);
    end else if (pick < 94) begin
      tick = current_tick() + 64'h8000_0000 + $urandom_range(0, 1000);
    end else begin
      tick = current_tick() + $urandom_range(300, 100000);
    end
    tag = new_tag();
    random_tags.push_back(tag);
    if (random_tags.size() > 300) begin
      void'(random_tags.pop_front());
    end
    return add_request(2'($urandom_range(0, 2)), 1'($urandom), has_price, has_time, instrument[7:0], price,
                       tick[31:0], tag);
  endfunction

  task automatic test_random();
    int length;
    bit pressure;
    bit jumps;
    length = 24000;
    pressure = seed % 3 == 2;
    jumps = seed % 3 == 0;
    start_core(5 * TICK_NS);
    standard_bands(2);
    for (int round = 0; round < 4; round++) begin
      if (pressure) begin
        ack_ready_percent = 60;
        lane_ready_percent[0] = 50;
        lane_ready_percent[1] = 70;
        model.lateness_on = 0;
      end else begin
        ack_ready_percent = 85;
      end
      time_step = 60;
      for (int c = 0; c < length / 4; c++) begin
        if (req_queue.size() < 2 && $urandom_range(0, 99) < 80) begin
          req_queue.push_back(random_request());
        end
        if ($urandom_range(0, 99) < 25) begin
          int instrument;
          int pick;
          instrument = $urandom_range(0, num_banks - 1) * 32 + $urandom_range(0, 1);
          pick = $urandom_range(0, 99);
          if (pick < 90) begin
            send_price(instrument, 32'(longint'(level_price(instrument, $urandom_range(0, 31))) +
                                        $urandom_range(0, 20) - 10));
          end else if (pick < 93) begin
            send_price(instrument, level_price(instrument, 0) - 1);
          end else if (pick < 95) begin
            send_price($urandom_range(num_banks * 32, 255), $urandom);
          end else begin
            send_price(instrument, top_price(instrument) + 1);
          end
        end
        if (pressure && c % 500 == 250) begin
          lane_hold[c % 1000 == 250 ? 0 : 1] = 1;
          ack_hold = 1;
        end
        if (pressure && c % 500 == 330) begin
          lane_hold[0] = 0;
          lane_hold[1] = 0;
          ack_hold = 0;
        end
        if (c == length / 8 || (jumps && c % 1500 == 700)) begin
          time_ns = time_ns + $urandom_range(2, 60) * TICK_NS;
        end
        if (jumps && c % 1500 == 1200) begin
          time_ns = time_ns - $urandom_range(1, 5) * TICK_NS;
        end
        if (jumps && c % 2000 == 100) begin
          burst_bank = $urandom_range(0, num_banks - 1);
          burst_left = 60;
        end
        cycles(1);
      end
      time_step = 0;
      all_ready();
      checkpoint();
      // a band change where nothing rests, and one refused
      set_band(round * 32 + 1, 20000 + 100 * round, round, 1);
      set_band(round * 32 + 2, 30000, 3, round % 2);
    end
    checkpoint();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    ack_ready = 1'b1;
    rel0_ready = 1'b1;
    rel1_ready = 1'b1;
    md_valid = 1'b0;
    md_data = '0;
    exchange_time = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    judged = 0;
    core_phase = PHASE_RESET;
    reset_rise_cycle = 0;
    run_cycle = 0;
    core_reset_edges = 0;
    requests_taken = 0;
    offered_cycles = 0;
    last_release_cycle = 0;
    last_activity_cycle = 0;
    release_count = 0;
    tag_counter = 0;
    dropped_certain = 0;
    dropped_unsure = 0;
    probe_armed = 0;
    probe_md_cycle = 0;
    probe_release_cycle = 0;
    ack_waiting = 0;
    lane_waiting[0] = 0;
    lane_waiting[1] = 0;
    reg_req_seen = 0;
    reg_ack_seen = 0;
    reg_quiet_edges = 0;
    reg_abort = 0;
    register_issued = 0;
    register_finished = 0;
    background_ticket = 0;
    burst_left = 0;
    burst_bank = 0;
    link_multi_cycles = 0;
    link_most_banks = 0;
    ledger_duplicates = 0;
    workload_adds = 0;
    time_ns = 0;
    time_step = 0;
    all_ready();
    model = new();
    num_banks = MAX_BANKS;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", model.max_errors));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("crs_tb: test %s seed %0d clock %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "drain": test_drain();
      "latency": test_latency();
      "wheel": test_wheel();
      "wrap": test_wrap();
      "handles": test_handles();
      "resets": test_resets();
      "random": test_random();
      "stress": test_stress();
      "credits": test_credits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    all_ready();
    ledger_check();
    gate_check();
    if (link_multi_cycles > 0) begin
      $display("link RAMs: %0d edges with reads in two or more banks, at most %0d banks at one edge",
               link_multi_cycles, link_most_banks);
    end
    finish_run();
  end

endmodule

