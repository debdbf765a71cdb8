`timescale 1ns / 1ps
// Directed test of band writes at the pins of one price bank.
module bank_pins_tb;
  import crs_pkg::*;

  localparam logic [2:0] BANK = 3'd5;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int RESET_CYCLES = 16;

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
  logic [31:0]  current_tick = 32'd5000;
  logic         wheel_req_valid;
  wheel_req_t   wheel_req;
  logic         wheel_req_credit = 1'b0;
  logic         wheel_cpl_valid = 1'b0;
  wheel_cpl_t   wheel_cpl = '0;
  logic         wheel_cpl_pop;
  logic         link_ce = 1'b0;
  logic         link_we = 1'b0;
  logic [7:0]   link_addr = '0;
  logic [31:0]  link_wdata = '0;
  logic [31:0]  link_rdata;
  logic         band_valid = 1'b0;
  band_write_t  band_write = '0;
  logic         band_done;
  logic         band_refused;
  logic         init_done;

  // The block raises wake for everything that it drives towards the bank.
  assign wake = req_valid || (md_valid && md_data[39:37] == BANK) || band_valid || wheel_cpl_valid
                || ack_credit || rel_credit || wheel_req_credit;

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
    .wheel_req_credit (wheel_req_credit),
    .wheel_cpl_valid  (wheel_cpl_valid),
    .wheel_cpl        (wheel_cpl),
    .wheel_cpl_pop    (wheel_cpl_pop),
    .link_ce          (link_ce),
    .link_we          (link_we),
    .link_addr        (link_addr),
    .link_wdata       (link_wdata),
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

  // Rising edges since the start. An output read at a falling edge is the value that the
  // last rising edge gave it.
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
  // Acks and releases leave as one-cycle pulses on one credit each, which the bank holds
  // out of reset. A credit sampled at edge E can be spent at edge E + 2 at the earliest.
  bit           monitor_on = 1'b0;
  ack_t         acks[$];
  release_t     releases[$];
  int unsigned  band_answers = 0;
  int unsigned  band_done_edge = 0;
  bit           band_done_refused = 1'b0;
  int unsigned  init_done_edge = 0;
  bit           ack_owed = 1'b0;
  bit           release_owed = 1'b0;
  bit           wheel_owed = 1'b0;
  int unsigned  ack_credit_edge = 0;
  int unsigned  release_credit_edge = 0;
  int unsigned  wheel_credit_edge = 0;
  int unsigned  ack_return_edge = 0;
  int unsigned  release_return_edge = 0;
  int unsigned  wheel_return_edge = 0;

  always @(negedge clk) begin
    ack_credit <= 1'b0;
    rel_credit <= 1'b0;
    wheel_req_credit <= 1'b0;
    if (monitor_on) begin
      if ($isunknown({req_ready, ack_valid, rel_valid, wheel_req_valid, wheel_cpl_pop, band_done,
                      band_refused, init_done})) begin
        check(1'b0, "no control output unknown after reset");
      end
      if (init_done && init_done_edge == 0) begin
        init_done_edge = edges;
      end
      if (band_done) begin
        band_answers++;
        band_done_edge = edges;
        band_done_refused = band_refused;
      end else if (band_refused) begin
        check(1'b0, "band_refused only with band_done");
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
      if (wheel_req_valid && !wheel_req.reinsert) begin
        check(!wheel_owed && edges >= wheel_credit_edge + 2, "wheel request sent only on a credit");
        wheel_owed = 1'b1;
        wheel_return_edge = edges + 1 + $urandom_range(0, 3);
      end
      check(!wheel_cpl_pop, "no completion taken out, since none was sent");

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
      if (wheel_owed && edges >= wheel_return_edge) begin
        wheel_req_credit <= 1'b1;
        wheel_owed = 1'b0;
        wheel_credit_edge = edges + 1;
      end
    end
  end

  // NOISE
  // Data inputs count only with their valid, so they change every cycle in which it is
  // low. The band write in particular changes in the cycle after each beat.
  function automatic band_write_t band_noise();
    band_write_t value;
    value.index = 5'($urandom_range(0, 31));
    value.base = $urandom();
    value.shift = 4'($urandom_range(0, 15));
    value.enable = 1'($urandom_range(0, 1));
    return value;
  endfunction

  // One cycle of the main sequence, with noise on every idle data input.
  task automatic step();
    @(negedge clk);
    band_valid = 1'b0;
    band_write = band_noise();
    if (!req_valid) begin
      req_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    if (!md_valid) begin
      md_data = {8'($urandom()), $urandom()};
    end
    wheel_cpl = wheel_cpl_t'(10'($urandom()));
    link_we = 1'($urandom());
    link_addr = 8'($urandom());
    link_wdata = $urandom();
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // EXPECTED BANDS
  // Kept from the beats that the bench sends and from the rules of the interface
  // specification, sections "Price bands and levels" and "Band writes".
  bit          band_on [32];
  logic [31:0] band_base [32];
  logic [3:0]  band_shift [32];
  bit          band_written [32];
  int          resting [32];

  function automatic bit on_level(input logic [4:0] index, input logic [31:0] price);
    logic [32:0] offset;
    offset = {1'b0, price} - {1'b0, band_base[index]};
    if (price < band_base[index]) begin
      return 1'b0;
    end
    if ((offset & ((33'd1 << band_shift[index]) - 33'd1)) != 33'd0) begin
      return 1'b0;
    end
    return (offset >> band_shift[index]) <= 33'd31;
  endfunction

  function automatic logic [3:0] expected_code(input logic [4:0] index, input logic [31:0] price);
    if (!band_on[index]) begin
      return REJ_BAND_OFF;
    end
    if (!on_level(index, price)) begin
      return REJ_BAD_PRICE;
    end
    return REJ_NONE;
  endfunction

  function automatic logic [31:0] level_price(input logic [4:0] index, input int level);
    return band_base[index] + (32'(level) << band_shift[index]);
  endfunction

  // BAND WRITES
  // One beat of band_valid, then noise until the answer, which comes at edge E + 2 for a
  // beat sampled at edge E once init_done is high.
  task automatic band_beat(input logic [4:0] index, input logic [31:0] base, input logic [3:0] shift,
                           input bit enable);
    int unsigned beat_edge;
    int unsigned answers;
    bit refused;
    answers = band_answers;
    @(negedge clk);
    band_valid = 1'b1;
    band_write = '{index: index, base: base, shift: shift, enable: enable};
    beat_edge = edges + 1;
    for (int i = 0; i < 400 && band_answers == answers; i++) begin
      step();
    end
    refused = resting[index] != 0;
    check(band_answers == answers + 1, $sformatf("band write %0d answered once", index));
    if (init_done_edge != 0 && init_done_edge < beat_edge) begin
      check(band_done_edge == beat_edge + 2, $sformatf("band write %0d answered at E + 2", index));
    end else begin
      check(band_done_edge == ((init_done_edge + 1 > beat_edge + 2) ? init_done_edge + 1 : beat_edge + 2),
            $sformatf("band write %0d in initialization answered after init_done", index));
    end
    check(band_done_refused == refused,
          $sformatf("band write %0d refused %0d, expected %0d", index, band_done_refused, refused));
    if (!refused) begin
      band_on[index] = enable;
      band_base[index] = base;
      band_shift[index] = shift;
    end
    band_written[index] = 1'b1;
  endtask

  // REQUESTS
  int unsigned tag = 1;
  bit last_accepted = 1'b0;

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

  // Adds a stop order and checks its ack against the expected band. Returns the handle and
  // generation of an accepted add.
  task automatic add(input logic [4:0] index, input logic [31:0] price, input bit side,
                     output logic [7:0] handle, output logic [11:0] generation);
    add_req_t request;
    ack_t ack;
    logic [3:0] code;
    request.opcode = OP_ADD;
    request.kind = KIND_STOP;
    request.side = side;
    request.has_price = 1'b1;
    request.has_time = 1'b0;
    request.instrument = {BANK, index};
    request.price = price;
    request.release_tick = $urandom();
    request.quantity = 16'(tag);
    request.reserved = 1'($urandom());
    request.client_tag = tag;
    code = expected_code(index, price);
    send(request);
    next_ack(ack);
    check(ack.client_tag == 19'(tag), $sformatf("ack of add tag %0d in request order", tag));
    if (code == REJ_NONE) begin
      check(ack.ack_type == ACK_ADD && ack.code == REJ_NONE && ack.handle[10:8] == BANK,
            $sformatf("add %0d price %0d accepted (type %0d code %0d)", index, price, ack.ack_type,
                      ack.code));
    end else begin
      check(ack.ack_type == ACK_REJECT && ack.code == code && ack.handle == '0 && ack.generation == '0,
            $sformatf("add %0d price %0d rejected with %0d (type %0d code %0d)", index, price, code,
                      ack.ack_type, ack.code));
    end
    last_accepted = ack.ack_type == ACK_ADD;
    if (last_accepted) begin
      resting[index]++;
    end
    handle = ack.handle[7:0];
    generation = ack.generation;
    tag++;
  endtask

  task automatic cancel(input logic [4:0] index, input logic [7:0] handle,
                        input logic [11:0] generation);
    cancel_req_t request;
    ack_t ack;
    request = cancel_req_t'({$urandom(), $urandom(), $urandom(), $urandom()});
    request.opcode = OP_CANCEL;
    request.handle = {BANK, handle};
    request.generation = generation;
    request.client_tag = tag;
    send(request);
    next_ack(ack);
    check(ack.client_tag == 19'(tag), $sformatf("ack of cancel tag %0d in request order", tag));
    check(ack.ack_type == ACK_CANCEL && ack.code == REJ_NONE && ack.handle == {BANK, handle}
          && ack.generation == generation,
          $sformatf("cancel of handle %0d accepted", handle));
    resting[index]--;
    tag++;
  endtask

  // Probes one instrument's band: the first and last levels and one between are taken,
  // and prices below, between and above the levels are rejected.
  task automatic probe_band(input logic [4:0] index);
    logic [7:0] handle;
    logic [11:0] generation;
    logic [32:0] above;
    int level;
    level = $urandom_range(1, 30);
    if (!band_on[index]) begin
      add(index, $urandom(), 1'($urandom()), handle, generation);
      return;
    end
    for (int k = 0; k < 3; k++) begin
      add(index, level_price(index, k == 0 ? 0 : k == 1 ? 31 : level), 1'($urandom()), handle,
          generation);
      if (last_accepted) begin
        cancel(index, handle, generation);
      end
    end
    if (band_base[index] != 0) begin
      add(index, band_base[index] - 32'd1, 1'b0, handle, generation);
    end
    if (band_shift[index] != 0) begin
      add(index, level_price(index, level) + 32'd1, 1'b1, handle, generation);
    end
    above = {1'b0, band_base[index]} + (33'd32 << band_shift[index]);
    if (above[32] == 1'b0) begin
      add(index, above[31:0], 1'b0, handle, generation);
    end
  endtask

  // TRADES
  task automatic trade(input logic [4:0] index, input logic [31:0] price);
    @(negedge clk);
    md_valid = 1'b1;
    md_data = {BANK, index, price};
    step();
    md_valid = 1'b0;
  endtask

  // SEQUENCE
  logic [7:0]  held_handle [2];
  logic [11:0] held_generation [2];

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < 32; i++) begin
      band_on[i] = 1'b0;
      band_base[i] = '0;
      band_shift[i] = '0;
      band_written[i] = 1'b0;
      resting[i] = 0;
    end

    // RESET
    steps(4);
    monitor_on = 1'b1;
    steps(RESET_CYCLES - 4);
    rst_n = 1'b1;
    steps(4);
    check(!init_done, "initialization runs after reset");

    // A beat during initialization is answered after init_done rises.
    band_beat(5'd2, 32'd3000, 4'd3, 1'b1);
    check(init_done, "initialization over");

    // Beats in successive answers, with the next beat one cycle after each answer.
    band_beat(5'd7, 32'h0001_0000, 4'd0, 1'b1);
    band_beat(5'd31, 32'hFFFF_0000, 4'd7, 1'b1);
    band_beat(5'd0, 32'd123456, 4'd15, 1'b1);
    band_beat(5'd19, 32'd77, 4'd1, 1'b1);
    steps(3);
    foreach (band_written[i]) begin
      if (band_written[i]) begin
        probe_band(5'(i));
      end
    end

    // A new band moves the levels, and a disabled band refuses every priced add.
    band_beat(5'd7, 32'h0002_0000, 4'd2, 1'b1);
    probe_band(5'd7);
    begin
      logic [7:0] handle;
      logic [11:0] generation;
      add(5'd7, 32'h0001_0000, 1'b0, handle, generation);
    end
    band_beat(5'd19, 32'd500, 4'd4, 1'b0);
    probe_band(5'd19);

    // A commit to an instrument with a resting order is refused and leaves the old band.
    begin
      logic [7:0] handle;
      logic [11:0] generation;
      add(5'd2, level_price(5'd2, 5), 1'b0, held_handle[0], held_generation[0]);
      band_beat(5'd2, 32'd9999, 4'd1, 1'b1);
      add(5'd2, 32'd9999, 1'b0, handle, generation);
      add(5'd2, level_price(5'd2, 6), 1'b1, held_handle[1], held_generation[1]);
      cancel(5'd2, held_handle[0], held_generation[0]);
      band_beat(5'd2, 32'd9999, 4'd1, 1'b1);
      check(resting[2] == 1, "one order still rests on instrument 2");
      cancel(5'd2, held_handle[1], held_generation[1]);
      band_beat(5'd2, 32'd9999, 4'd1, 1'b1);
      probe_band(5'd2);
    end

    // The trade mapping uses the committed band: a buy stop at level 3 is crossed at its
    // price and not one below.
    begin
      logic [7:0] handle;
      logic [11:0] generation;
      int first_release;
      int unsigned add_tag;
      add_tag = tag;
      add(5'd0, level_price(5'd0, 3), 1'b0, handle, generation);
      first_release = releases.size();
      trade(5'd0, level_price(5'd0, 3) - 32'd1);
      steps(40);
      check(releases.size() == first_release, "no release for a trade below the level");
      trade(5'd0, level_price(5'd0, 3));
      for (int i = 0; i < 60 && releases.size() == first_release; i++) begin
        step();
      end
      check(releases.size() == first_release + 1, "one release for a trade at the level");
      if (releases.size() == first_release + 1) begin
        release_t message;
        message = releases[first_release];
        check(message.reason == REASON_PRICE && message.kind == KIND_STOP && message.side == 1'b0
              && message.instrument == {BANK, 5'd0} && message.handle == {BANK, handle}
              && message.generation == generation && message.price == level_price(5'd0, 3)
              && message.quantity == 16'(add_tag) && message.client_tag == add_tag
              && message.zero == '0,
              "release fields of the crossed buy stop");
      end
      resting[0]--;
    end

    // Every instrument that no beat named has no band.
    for (int i = 0; i < 32; i++) begin
      if (!band_written[i]) begin
        logic [7:0] handle;
        logic [11:0] generation;
        add(5'(i), $urandom(), 1'($urandom()), handle, generation);
      end
    end

    steps(20);
    check(acks.size() == 0, "no ack beyond one per request");
    check(releases.size() == 1, "no release but the crossed buy stop");
    $display("bank_pins_tb: %0d checks, %0d errors, %0d band writes, %0d requests", checks, errors,
             band_answers, tag - 1);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
