`timescale 1ns / 1ps
// Directed test of trades at and beyond the edges of a band, at the pins of one price bank.
module bank_band_edge_tb;
  import crs_pkg::*;

  localparam logic [2:0] BANK = 3'd3;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_WAIT_CYCLES = 600;
  localparam int QUIET_CYCLES = 80;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wake;
  logic [2:0]   scan_out;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         ack_valid;
  logic [47:0]  ack_data;
  logic         ack_credit = 1'b0;
  logic         md_valid = 1'b0;
  logic [39:0]  md_data = '0;
  logic         rel_valid;
  logic [127:0] rel_data;
  logic         rel_credit = 1'b0;
  logic [31:0]  current_tick = 32'd700;
  logic         wheel_req_valid;
  wheel_req_t   wheel_req;
  logic         wheel_cpl_pop;
  logic [31:0]  link_rdata;
  logic         band_valid = 1'b0;
  band_write_t  band_write = '0;
  logic         band_done;
  logic         band_refused;
  logic         init_done;

  assign wake = req_valid || (md_valid && md_data[39:37] == BANK) || band_valid || ack_credit
                || rel_credit;

  // Every order of this bench is priced only, so the wheel side stays idle and the
  // link RAM port is never used.
  crs_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bank_id          (BANK),
    .wake             (wake),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (3'd0),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .ack_credit       (ack_credit),
    .md_valid         (md_valid),
    .md_data          (md_data),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .rel_credit       (rel_credit),
    .current_tick     (current_tick),
    .wheel_req_valid  (wheel_req_valid),
    .wheel_req        (wheel_req),
    .wheel_req_credit (1'b0),
    .wheel_cpl_valid  (1'b0),
    .wheel_cpl        ('0),
    .wheel_cpl_pop    (wheel_cpl_pop),
    .link_ce          (1'b0),
    .link_we          (1'b0),
    .link_keep        (2'b00),
    .link_addr        (8'd0),
    .link_wdata       (32'd0),
    .link_rdata       (link_rdata),
    .band_valid       (band_valid),
    .band_write       (band_write),
    .band_done        (band_done),
    .band_refused     (band_refused),
    .init_done        (init_done)
  );

  // CLOCK
  real period_ns = 0.952;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at edge %0d: %s", edges, what);
    end
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog: run past %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // OUTPUT MONITORS
  // Acks and releases are taken at the falling edge and their credits returned one to
  // four cycles later. A credit sampled at edge E can be spent at edge E + 2 at the earliest.
  bit           monitor_on = 1'b0;
  ack_t         acks[$];
  release_t     releases[$];
  int unsigned  band_answers = 0;
  bit           band_answer_refused = 1'b0;
  bit           ack_owed = 1'b0;
  bit           release_owed = 1'b0;
  int unsigned  ack_credit_edge = 0;
  int unsigned  release_credit_edge = 0;
  int unsigned  ack_return_edge = 0;
  int unsigned  release_return_edge = 0;

  always @(negedge clk) begin
    ack_credit <= 1'b0;
    rel_credit <= 1'b0;
    if (monitor_on) begin
      if ($isunknown({req_ready, ack_valid, rel_valid, wheel_req_valid, wheel_cpl_pop, band_done,
                      band_refused, init_done})) begin
        check(1'b0, "no control output unknown after reset");
      end
      if (band_done) begin
        band_answers++;
        band_answer_refused = band_refused;
      end
      if (ack_valid) begin
        check(!ack_owed && edges >= ack_credit_edge + 2, "ack sent only on a credit");
        acks.push_back(ack_t'(ack_data));
        ack_owed = 1'b1;
        ack_return_edge = edges + 1 + $urandom_range(0, 3);
      end
      if (rel_valid) begin
        check(!release_owed && edges >= release_credit_edge + 2, "release sent only on a credit");
        releases.push_back(release_t'(rel_data));
        release_owed = 1'b1;
        release_return_edge = edges + 1 + $urandom_range(0, 3);
      end
      if (wheel_req_valid || wheel_cpl_pop) begin
        check(1'b0, "no wheel request or completion pop for priced orders");
      end

      // CREDIT RETURNS
      if (ack_owed && edges >= ack_return_edge) begin
        ack_credit <= 1'b1;
        ack_owed = 1'b0;
        ack_credit_edge = edges + 1;
      end
      if (release_owed && edges >= release_return_edge) begin
        rel_credit <= 1'b1;
        release_owed = 1'b0;
        release_credit_edge = edges + 1;
      end
    end
  end

  // One cycle of the sequence, with noise on the idle data inputs.
  task automatic step();
    @(negedge clk);
    band_valid = 1'b0;
    band_write = band_write_t'({$urandom(), $urandom()});
    if (!req_valid) begin
      req_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    if (!md_valid) begin
      md_data = {8'($urandom()), $urandom()};
    end
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // EXPECTED CROSSINGS
  // The mapping of a trade to levels follows the interface specification, section
  // "Price bands and levels", in 33-bit arithmetic.
  function automatic bit crosses(input bit side, input int level, input logic [31:0] base,
                                 input logic [3:0] shift, input logic [31:0] price);
    logic [32:0] difference;
    logic [32:0] floor_level;
    logic [32:0] ceiling_level;
    bit below;
    bit above;
    below = price < base;
    above = {1'b0, price} > {1'b0, base} + (33'd31 << shift);
    difference = {1'b0, price} - {1'b0, base};
    floor_level = difference >> shift;
    ceiling_level = (difference + (33'd1 << shift) - 33'd1) >> shift;
    if (side == 1'b0) begin
      return !below && 33'(level) <= floor_level;
    end
    return below || (!above && 33'(level) >= ceiling_level);
  endfunction

  // ORDERS
  typedef struct {
    logic [4:0]  index;
    bit          side;
    int          level;
    logic [31:0] price;
    int unsigned tag;
    logic [7:0]  handle;
    logic [11:0] generation;
    bit          accepted;
    bit          crossed;
  } order_t;

  localparam int EDGE_LEVELS[4] = '{0, 1, 30, 31};

  function automatic string side_name(input bit side);
    string name;
    name = side ? "sell" : "buy";
    return name;
  endfunction

  int unsigned tag = 1;
  int orders_checked = 0;
  int orders_released = 0;
  int orders_kept = 0;
  int trades = 0;

  task automatic send(input logic [127:0] data);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = data;
    while (!req_ready) begin
      step();
    end
    step();
    req_valid = 1'b0;
  endtask

  task automatic next_ack(output ack_t ack);
    for (int i = 0; i < 200 && acks.size() == 0; i++) begin
      step();
    end
    check(acks.size() > 0, "ack within 200 cycles");
    ack = acks.size() > 0 ? acks.pop_front() : ack_t'('0);
  endtask

  // BAND WRITES
  task automatic band_beat(input logic [4:0] index, input logic [31:0] base, input logic [3:0] shift);
    int unsigned answers;
    answers = band_answers;
    @(negedge clk);
    band_valid = 1'b1;
    band_write = '{index: index, base: base, shift: shift, enable: 1'b1};
    for (int i = 0; i < 400 && band_answers == answers; i++) begin
      step();
    end
    check(band_answers == answers + 1 && !band_answer_refused,
          $sformatf("band write of instrument %0d taken", index));
  endtask

  task automatic add(input logic [4:0] index, input bit side, input int level,
                     input logic [31:0] base, input logic [3:0] shift, inout order_t orders[$]);
    add_req_t request;
    ack_t ack;
    order_t order;
    order.index = index;
    order.side = side;
    order.level = level;
    order.price = base + (32'(level) << shift);
    order.tag = tag;
    order.crossed = 1'b0;
    request.opcode = OP_ADD;
    request.kind = KIND_STOP;
    request.side = side;
    request.has_price = 1'b1;
    request.has_time = 1'b0;
    request.instrument = {BANK, index};
    request.price = order.price;
    request.release_tick = $urandom();
    request.quantity = 16'(tag);
    request.reserved = 1'($urandom());
    request.client_tag = tag;
    send(request);
    next_ack(ack);
    order.accepted = ack.ack_type == ACK_ADD && ack.code == REJ_NONE && ack.handle[10:8] == BANK
                     && ack.client_tag == 19'(tag);
    check(order.accepted, $sformatf("add of instrument %0d side %0d level %0d accepted (type %0d code %0d)",
                                    index, side, level, ack.ack_type, ack.code));
    order.handle = ack.handle[7:0];
    order.generation = ack.generation;
    orders.push_back(order);
    tag++;
  endtask

  // Buy and sell stops on the edge levels of one instrument.
  task automatic add_edges(input logic [4:0] index, input logic [31:0] base, input logic [3:0] shift,
                           output order_t orders[$]);
    orders = {};
    for (int side = 0; side < 2; side++) begin
      foreach (EDGE_LEVELS[k]) begin
        add(index, 1'(side), EDGE_LEVELS[k], base, shift, orders);
      end
    end
  endtask

  task automatic trade(input logic [4:0] index, input logic [31:0] price);
    @(negedge clk);
    md_valid = 1'b1;
    md_data = {BANK, index, price};
    step();
    md_valid = 1'b0;
    trades++;
  endtask

  // RELEASE CHECKS
  // Waits for the expected releases, then a quiet spell for any extra one, and matches
  // them to the orders by client tag. The level order is checked only for a trade's
  // walk, since adds on crossed levels leave in the order of their adds.
  task automatic check_releases(inout order_t orders[$], input logic [31:0] trade_price,
                                input bit walk_order, input string what);
    int expected;
    int last_buy_level;
    int last_sell_level;
    bit seen[$];
    expected = 0;
    foreach (orders[i]) begin
      seen.push_back(1'b0);
      if (orders[i].crossed) begin
        expected++;
      end
    end
    for (int i = 0; i < RELEASE_WAIT_CYCLES && releases.size() < expected; i++) begin
      step();
    end
    steps(QUIET_CYCLES);
    last_buy_level = -1;
    last_sell_level = 32;
    foreach (releases[r]) begin
      release_t message;
      int match;
      message = releases[r];
      match = -1;
      foreach (orders[i]) begin
        if (message.client_tag == orders[i].tag) begin
          match = i;
        end
      end
      check(match >= 0, $sformatf("%s: release of tag %0d belongs to an order of this batch", what,
                                  message.client_tag));
      if (match >= 0) begin
        order_t order;
        order = orders[match];
        check(!seen[match], $sformatf("%s: tag %0d released once", what, order.tag));
        seen[match] = 1'b1;
        check(order.crossed,
              $sformatf("%s: trade %0d leaves %s level %0d resting, but it was released", what,
                        trade_price, side_name(order.side), order.level));
        check(message.reason == REASON_PRICE && message.kind == KIND_STOP && message.side == order.side
              && message.instrument == {BANK, order.index} && message.handle == {BANK, order.handle}
              && message.generation == order.generation && message.price == order.price
              && message.quantity == 16'(order.tag) && message.zero == '0,
              $sformatf("%s: release fields of tag %0d", what, order.tag));
        if (walk_order && order.side == 1'b0) begin
          check(order.level > last_buy_level,
                $sformatf("%s: buy level %0d leaves after level %0d", what, order.level, last_buy_level));
          last_buy_level = order.level;
        end
        if (walk_order && order.side == 1'b1) begin
          check(order.level < last_sell_level,
                $sformatf("%s: sell level %0d leaves after level %0d", what, order.level, last_sell_level));
          last_sell_level = order.level;
        end
      end
    end
    foreach (orders[i]) begin
      if (orders[i].crossed) begin
        check(seen[i], $sformatf("%s: trade %0d crosses %s level %0d, but it was not released", what,
                                 trade_price, side_name(orders[i].side), orders[i].level));
      end
    end
    releases = {};
  endtask

  // Cancels every order of a batch. A crossed order is gone and its cancel gets NOT_LIVE,
  // and every other one is still resting and its cancel is accepted. No add comes between
  // the release and the cancel, so the freed handle cannot have been taken again.
  task automatic cancel_all(input order_t orders[$], input string what);
    foreach (orders[i]) begin
      cancel_req_t request;
      ack_t ack;
      request = cancel_req_t'({$urandom(), $urandom(), $urandom(), $urandom()});
      request.opcode = OP_CANCEL;
      request.handle = {BANK, orders[i].handle};
      request.generation = orders[i].generation;
      request.client_tag = tag;
      send(request);
      next_ack(ack);
      check(ack.client_tag == 19'(tag) && ack.handle == {BANK, orders[i].handle},
            $sformatf("%s: ack of the cancel of tag %0d", what, orders[i].tag));
      if (orders[i].crossed) begin
        check(ack.ack_type == ACK_REJECT && ack.code == REJ_NOT_LIVE,
              $sformatf("%s: cancel of released %s level %0d gets NOT_LIVE (type %0d code %0d)", what,
                        side_name(orders[i].side), orders[i].level, ack.ack_type, ack.code));
        orders_released++;
      end else begin
        check(ack.ack_type == ACK_CANCEL && ack.code == REJ_NONE
              && ack.generation == orders[i].generation,
              $sformatf("%s: cancel of resting %s level %0d accepted (type %0d code %0d)", what,
                        side_name(orders[i].side), orders[i].level, ack.ack_type, ack.code));
        orders_kept++;
      end
      orders_checked++;
      tag++;
    end
    steps(QUIET_CYCLES);
    check(releases.size() == 0, $sformatf("%s: no release after the cancels", what));
    releases = {};
  endtask

  // CASES
  // A fresh band on its own instrument, stops on the edge levels, and one trade. The same
  // stops are then added again, and those on levels that the last trade crossed must leave
  // at once.
  task automatic trade_case(input logic [4:0] index, input logic [31:0] base, input logic [3:0] shift,
                            input logic [31:0] price, input string name);
    order_t orders[$];
    string what;
    what = $sformatf("%s (instrument %0d base %0d shift %0d trade %0d)", name, index, base, shift, price);
    band_beat(index, base, shift);

    add_edges(index, base, shift, orders);
    steps(QUIET_CYCLES);
    check(releases.size() == 0, $sformatf("%s: no release before the trade", what));
    releases = {};
    foreach (orders[i]) begin
      orders[i].crossed = crosses(orders[i].side, orders[i].level, base, shift, price);
    end
    trade(index, price);
    check_releases(orders, price, 1'b1, {what, " walk"});
    cancel_all(orders, {what, " walk"});

    add_edges(index, base, shift, orders);
    foreach (orders[i]) begin
      orders[i].crossed = crosses(orders[i].side, orders[i].level, base, shift, price);
    end
    check_releases(orders, price, 1'b0, {what, " add after"});
    cancel_all(orders, {what, " add after"});
  endtask

  // SEQUENCE
  initial begin
    int seed;
    logic [31:0] base;
    logic [3:0]  shift;
    logic [31:0] unit;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // RESET
    steps(4);
    monitor_on = 1'b1;
    steps(RESET_CYCLES - 4);
    rst_n = 1'b1;
    for (int i = 0; i < 400 && !init_done; i++) begin
      step();
    end
    check(init_done, "initialization over");
    steps(2);

    // One band of the seed's choosing, far enough below the top of the price range that
    // 1,025 levels up is still a price.
    shift = 4'($urandom_range(1, 15));
    base = 32'($urandom_range(1, 32'h4000_0000));
    unit = 32'd1 << shift;

    // Above the band, at and past the first level beyond it
    trade_case(5'd0, base, shift, base + 32 * unit, "at level 32");
    trade_case(5'd1, base, shift, base + 33 * unit, "at level 33");
    trade_case(5'd2, base, shift, base + 62 * unit, "at level 62");
    trade_case(5'd3, base, shift, base + 63 * unit, "at level 63");
    trade_case(5'd4, base, shift, base + 64 * unit + 1, "just above level 64");
    trade_case(5'd5, base, shift, base + 1025 * unit + unit / 2, "between levels 1025 and 1026");
    trade_case(5'd6, base, shift, 32'hFFFF_FFFF, "at the top of the price range");

    // Between level 31 and level 32, above the band but on no level
    trade_case(5'd7, base, shift, base + 31 * unit + 1, "just above level 31");
    trade_case(5'd8, base, shift, base + 32 * unit - 1, "just below level 32");

    // Inside the band
    trade_case(5'd9, base, shift, base + 31 * unit, "at level 31");
    trade_case(5'd10, base, shift, base + 30 * unit + 1, "just above level 30");
    trade_case(5'd11, base, shift, base + unit, "at level 1");
    trade_case(5'd12, base, shift, base, "at level 0");

    // Below the band
    trade_case(5'd13, base, shift, base - 1, "just below level 0");
    trade_case(5'd14, base, shift, 32'd0, "at price 0");

    // A band whose level 31 is the last price step, so level 32 lies past 2**32 and
    // every trade from level 31 up is above it only in 33 bits.
    trade_case(5'd15, 32'd0 - (32'd32 << shift), shift, 32'hFFFF_FFFF, "band at the top");

    steps(20);
    check(acks.size() == 0, "no ack beyond one per request");
    check(releases.size() == 0, "no release beyond the expected ones");
    $display("bank_band_edge_tb: %0d orders checked, %0d released, %0d kept, %0d trades, %0d checks, %0d errors",
             orders_checked, orders_released, orders_kept, trades, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
