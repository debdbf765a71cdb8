// Release lanes with every position of a row releasing in one cycle into a busy lane, and the bypass latency of each position.
`timescale 1ns/1ps
module tb_egress_row;
  import crs_pkg::*;

  localparam int NUM_BANKS = 8;
  localparam int LANE_BANKS = NUM_BANKS / 2;
  localparam int MAX_SEQUENCE = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  logic [NUM_BANKS-1:0]        bank_rel_valid;
  logic [NUM_BANKS-1:0]        bank_rel_credit;
  logic [NUM_BANKS-1:0][127:0] bank_rel_data;
  logic                        rel_valid [2];
  logic                        rel_ready [2];
  logic [127:0]                rel_data [2];
  logic [1:0]                  price_release;
  logic [1:0]                  time_release;

  crs_egress #(.NUM_BANKS(NUM_BANKS)) u_egress (
    .clk(clk), .rst_n(rst_n), .bank_rel_valid(bank_rel_valid), .bank_rel_credit(bank_rel_credit),
    .bank_rel_data(bank_rel_data), .rel0_valid(rel_valid[0]), .rel0_ready(rel_ready[0]), .rel0_data(rel_data[0]),
    .rel1_valid(rel_valid[1]), .rel1_ready(rel_ready[1]), .rel1_data(rel_data[1]),
    .price_release(price_release), .time_release(time_release));

  int errors = 0;
  int failures [string];

  // The first three failures of each check are printed, and every check
  // that failed is counted at the end.
  task automatic fail(input string check, input string message);
    errors++;
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    if (failures[check] <= 3) $display("ERROR %0t: %s: %s", $time, check, message);
  endtask

  function automatic int lane_of(input int bank);
    return bank / LANE_BANKS;
  endfunction

  // RELEASE WORDS
  // The tag names bank and sequence number, and the rest is a hash of both,
  // so a word ORed with another one or taken from the wrong entry shows.
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] release_word(input int bank, input int sequence_number);
    logic [63:0] high;
    logic [63:0] low;
    high = mix({32'(bank), 32'(sequence_number)});
    low = mix(high);
    return {high, low[63:32], 8'(bank), 24'(sequence_number)};
  endfunction

  // MODEL BANKS
  // Each bank holds one credit from reset and sends a release as a one-cycle
  // pulse on it. A returned credit is spent two edges after the bank samples
  // it at the earliest, as at the real bank's pins.
  typedef enum int {FIRE_NONE, FIRE_TOGETHER, FIRE_EAGER} fire_t;

  fire_t fire_mode = FIRE_NONE;
  logic [NUM_BANKS-1:0] fire_group = '0;
  int   fire_budget [NUM_BANKS];
  int   offer_percent = 50;
  logic [NUM_BANKS-1:0] pulse_request = '0;

  int sent [NUM_BANKS];
  int credits [NUM_BANKS];
  bit credit [NUM_BANKS];
  bit credit_sampled [NUM_BANKS];
  bit credit_arriving [NUM_BANKS];
  int together_edge = -1;
  int edge_count = 0;

  always @(posedge clk) begin
    bit all_hold;
    edge_count++;
    if (!rst_n) begin
      bank_rel_valid <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        sent[b] = 0;
        credits[b] = 0;
        credit[b] = 1'b1;
        credit_sampled[b] = 1'b0;
        credit_arriving[b] = 1'b0;
      end
    end else begin
      // credit return
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (credit_arriving[b]) credit[b] = 1'b1;
        credit_arriving[b] = credit_sampled[b];
        credit_sampled[b] = bank_rel_credit[b] === 1'b1;
        if (bank_rel_credit[b] === 1'b1) begin
          credits[b]++;
          if (credit[b] || credit_arriving[b])
            fail("credit held", $sformatf("bank %0d got a credit while it holds one (%0d releases, %0d credits)", b, sent[b], credits[b]));
          if (credits[b] > sent[b])
            fail("credit count", $sformatf("bank %0d got credit %0d for %0d releases", b, credits[b], sent[b]));
        end
      end

      // release pulses
      all_hold = fire_group != '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (fire_group[b] && !(credit[b] && fire_budget[b] > 0)) all_hold = 1'b0;
      end
      if (fire_mode == FIRE_TOGETHER && all_hold) together_edge = edge_count;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit fire;
        fire = pulse_request[b];
        if (fire_group[b] && credit[b] && fire_budget[b] > 0) begin
          if (fire_mode == FIRE_TOGETHER && all_hold) fire = 1'b1;
          if (fire_mode == FIRE_EAGER && $urandom_range(0, 99) < offer_percent) fire = 1'b1;
        end
        bank_rel_valid[b] <= 1'b0;
        if (fire) begin
          if (!credit[b]) begin
            fail("no credit", $sformatf("bank %0d asked to release without a credit", b));
          end else begin
            bank_rel_valid[b] <= 1'b1;
            bank_rel_data[b] <= release_word(b, sent[b]);
            credit[b] = 1'b0;
            sent[b]++;
            if (fire_group[b]) fire_budget[b]--;
          end
        end
      end
    end
  end

  // SCOREBOARD
  // A release counts only at an edge with valid and ready high. It must be
  // one that its bank sent, once, intact and in its bank's order, and a word
  // offered with ready low must stay offered and unchanged.
  int  left [NUM_BANKS];
  int  next_expected [NUM_BANKS];
  bit  seen [NUM_BANKS][MAX_SEQUENCE];
  bit  held [2];
  logic [127:0] held_data [2];

  task automatic check_release(input int lane, input logic [127:0] data);
    int bank;
    int sequence_number;
    bank = int'(data[31:24]);
    sequence_number = int'(data[23:0]);
    if (bank >= NUM_BANKS || lane_of(bank) != lane) begin
      fail("wrong lane", $sformatf("lane %0d: release names bank %0d (word %h)", lane, bank, data));
    end else if (sequence_number >= sent[bank]) begin
      fail("never sent", $sformatf("lane %0d: bank %0d release %0d was never sent (word %h)", lane, bank, sequence_number, data));
    end else if (seen[bank][sequence_number]) begin
      fail("left twice", $sformatf("lane %0d: bank %0d release %0d left twice", lane, bank, sequence_number));
    end else begin
      seen[bank][sequence_number] = 1'b1;
      left[bank]++;
      if (sequence_number != next_expected[bank])
        fail("bank order", $sformatf("lane %0d: bank %0d release %0d left out of order, %0d expected", lane, bank, sequence_number, next_expected[bank]));
      next_expected[bank] = sequence_number + 1;
      if (data !== release_word(bank, sequence_number))
        fail("data", $sformatf("lane %0d: bank %0d release %0d data changed: %h, sent %h", lane, bank, sequence_number, data, release_word(bank, sequence_number)));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (held[lane] && (rel_valid[lane] !== 1'b1 || rel_data[lane] !== held_data[lane]))
          fail("held with ready low", $sformatf("lane %0d: word %h withdrawn or changed with ready low", lane, held_data[lane]));
        if (rel_valid[lane] === 1'b1 && rel_ready[lane]) check_release(lane, rel_data[lane]);
        held[lane] = rel_valid[lane] === 1'b1 && !rel_ready[lane];
        held_data[lane] = rel_data[lane];
      end
    end else begin
      held[0] = 1'b0;
      held[1] = 1'b0;
    end
  end

  // PHASE CONTROL
  typedef enum int {READY_LONG_LOW, READY_TOGGLE, READY_TOGGLE_LATE, READY_NEXT, READY_RANDOM} pattern_t;

  function automatic bit ready_after(input pattern_t pattern, input int k, input int lane);
    case (pattern)
      READY_LONG_LOW:    return k >= 40;
      READY_TOGGLE:      return k % 2 == 1;
      READY_TOGGLE_LATE: return k % 2 == 0 && k > 0;
      READY_NEXT:        return k >= 1;
      default:           return $urandom_range(0, 99) < 40;
    endcase
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int b = 0; b < NUM_BANKS; b++) count += (sent[b] - left[b]) + (sent[b] - credits[b]);
    return count;
  endfunction

  task automatic report_outstanding(input string name);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (left[b] != sent[b]) fail("left once", $sformatf("%s: bank %0d sent %0d releases, %0d left", name, b, sent[b], left[b]));
      if (credits[b] != sent[b]) fail("credit per release", $sformatf("%s: bank %0d sent %0d releases, got %0d credits", name, b, sent[b], credits[b]));
    end
  endtask

  // Drain with both lanes ready; a release or credit still missing after
  // 200 cycles is an error.
  task automatic drain(input string name);
    int cycles;
    fire_mode = FIRE_NONE;
    fire_group = '0;
    rel_ready[0] = 1'b1;
    rel_ready[1] = 1'b1;
    cycles = 0;
    while (outstanding() != 0 && cycles < 200) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    repeat (4) @(posedge clk);
    #0.1;
    report_outstanding(name);
    for (int b = 0; b < NUM_BANKS; b++) if (!credit[b]) fail("credit home", $sformatf("%s: bank %0d holds no credit after the drain", name, b));
  endtask

  // One row phase: ready low on the group's lanes, an optional prefill of
  // the lane with ready low, then every bank of the group releases in the
  // same cycle, and again each time all of them hold their credit, for
  // `rounds` rounds, while ready follows the pattern from the first burst.
  task automatic row_phase(input logic [NUM_BANKS-1:0] group, input int prefill, input pattern_t pattern, input int rounds);
    string name;
    bit lanes [2];
    int k;
    int burst_edge;
    name = $sformatf("banks %b, prefill %0d, %s", group, prefill, pattern.name());
    lanes[0] = group[LANE_BANKS-1:0] != '0;
    lanes[1] = group[NUM_BANKS-1:LANE_BANKS] != '0;
    for (int lane = 0; lane < 2; lane++) if (lanes[lane]) rel_ready[lane] = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;

    // prefill: releases spaced three cycles apart, one per bank
    for (int p = 0; p < prefill; p++) begin
      for (int lane = 0; lane < 2; lane++) if (lanes[lane]) pulse_request[lane * LANE_BANKS + p] = 1'b1;
      @(posedge clk);
      #0.1;
      pulse_request = '0;
      repeat (2) @(posedge clk);
      #0.1;
    end
    k = 0;
    while (k < 20 && !(credit[0] && credit[1] && credit[2] && credit[3] && credit[4] && credit[5] && credit[6] && credit[7])) begin
      @(posedge clk);
      #0.1;
      k++;
    end
    if (k == 20) fail("prefill", $sformatf("%s: prefill of an idle lane with ready low held a credit", name));

    // bursts
    for (int b = 0; b < NUM_BANKS; b++) fire_budget[b] = group[b] ? rounds : 0;
    together_edge = -1;
    fire_group = group;
    fire_mode = FIRE_TOGETHER;
    @(posedge clk);
    #0.1;
    burst_edge = edge_count;
    if (together_edge != burst_edge || (bank_rel_valid & group) != group)
      fail("one cycle", $sformatf("%s: the group did not release in one cycle", name));

    // ready pattern, counted from the edge at which the lane samples the burst
    k = 0;
    while (k < 400 && (outstanding() != 0 || fire_budget.sum() != 0 || k < 45)) begin
      @(posedge clk);
      #0.1;
      k++;
      for (int lane = 0; lane < 2; lane++) if (lanes[lane]) rel_ready[lane] = ready_after(pattern, k, lane);
    end
    for (int b = 0; b < NUM_BANKS; b++)
      if (fire_budget[b] != 0) fail("rounds", $sformatf("%s: bank %0d sent only %0d of %0d rounds", name, b, rounds - fire_budget[b], rounds));
    drain(name);
    $display("%s: %0d rounds, done %0d cycles after the first burst", name, rounds, k);
  endtask

  // BYPASS LATENCY
  // With its lane idle, a release that leaves the bank's release register at
  // edge 7 must be in the lane output register at edge 8.
  task automatic latency_probe(input int bank, input bit ready);
    int lane;
    lane = lane_of(bank);
    rel_ready[lane] = ready;
    repeat (4) @(posedge clk);
    #0.1;
    pulse_request[bank] = 1'b1;
    @(posedge clk);
    #0.1;
    pulse_request = '0;
    if (bank_rel_valid[bank] !== 1'b1) fail("no credit", $sformatf("bank %0d did not release", bank));
    if (rel_valid[lane] !== 1'b0) fail("idle lane", $sformatf("lane %0d not idle before bank %0d released", lane, bank));
    @(posedge clk);
    #0.1;
    if (rel_valid[lane] !== 1'b1 || rel_data[lane] !== release_word(bank, sent[bank] - 1))
      fail("bypass latency", $sformatf("bank %0d, ready %0d: release register at edge 7, lane %0d output register not loaded at edge 8", bank, ready, lane));
    else
      $display("bank %0d, ready %0d: release register at edge 7, rel%0d_valid at edge 8", bank, ready, lane);
    drain($sformatf("latency bank %0d", bank));
  endtask

  // SEQUENCE
  initial begin
    pattern_t patterns [4] = '{READY_LONG_LOW, READY_TOGGLE, READY_TOGGLE_LATE, READY_NEXT};
    int prefills [3] = '{0, 1, 3};
    logic [NUM_BANKS-1:0] groups [3] = '{8'h0F, 8'hF0, 8'hFF};
    int total;
    rel_ready[0] = 1'b1;
    rel_ready[1] = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      left[b] = 0;
      next_expected[b] = 0;
      fire_budget[b] = 0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;

    for (int b = 0; b < NUM_BANKS; b++) latency_probe(b, 1'b1);
    latency_probe(0, 1'b0);
    latency_probe(4, 1'b0);

    foreach (groups[g]) foreach (prefills[p]) foreach (patterns[r]) row_phase(groups[g], prefills[p], patterns[r], 6);

    // random ready with random offers on all eight banks
    for (int b = 0; b < NUM_BANKS; b++) fire_budget[b] = 300;
    fire_group = '1;
    offer_percent = 70;
    fire_mode = FIRE_EAGER;
    total = 0;
    while (total < 20000 && fire_budget.sum() != 0) begin
      @(posedge clk);
      #0.1;
      rel_ready[0] = ready_after(READY_RANDOM, 0, 0);
      rel_ready[1] = ready_after(READY_RANDOM, 0, 1);
      total++;
    end
    if (fire_budget.sum() != 0) fail("rounds", "random: banks still had releases to send");
    drain("random");

    total = 0;
    for (int b = 0; b < NUM_BANKS; b++) total += left[b];
    $display("releases checked: %0d", total);
    foreach (failures[check]) $display("check %s: %0d failures", check, failures[check]);
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
