// Due adds in every bank of both rows at the block's pins, with lane 1 ready and lane 0 held low.
`timescale 1ns/1ps
module tb_top_due;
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
  logic         rel_ready [2];
  logic [127:0] rel_data [2];
  logic         md_valid = 1'b0;
  logic [63:0]  md_data = '0;
  logic [63:0]  exchange_time = 64'd50_000;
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // PORT MONITORS
  ack_t     acks [$];
  release_t releases [2][$];
  int       transfer_edges [2][$];
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && ack_valid && ack_ready) acks.push_back(ack_t'(ack_data));
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && rel_valid[lane] && rel_ready[lane]) begin
        releases[lane].push_back(release_t'(rel_data[lane]));
        transfer_edges[lane].push_back(edge_count);
      end
    end
  end

  // HOST TASKS
  task automatic send(input logic [127:0] request);
    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_data = request;
    do @(posedge clk); while (!req_ready);
    #0.1;
    req_valid = 1'b0;
  endtask

  function automatic logic [127:0] time_request(input logic [2:0] bank, input logic [31:0] tick,
                                                input logic [31:0] tag);
    add_req_t add;
    add = '0;
    add.opcode = OP_ADD;
    add.kind = KIND_GAT;
    add.side = tag[0];
    add.has_time = 1'b1;
    add.instrument = {bank, 5'd3};
    add.release_tick = tick;
    add.quantity = 16'(tag);
    add.client_tag = tag;
    return add;
  endfunction

  // The add's accepted ack, or none after a short wait.
  task automatic accepted(input string name, input logic [31:0] tag, output ack_t ack, output logic ok);
    int cycles;
    cycles = 0;
    while (acks.size() == 0 && cycles < 60) begin
      @(posedge clk);
      cycles++;
    end
    ok = 1'b0;
    ack = '0;
    if (acks.size() == 0) begin
      fail($sformatf("%s: no ack", name));
      return;
    end
    ack = acks.pop_front();
    if (ack.ack_type != ACK_ADD || ack.client_tag != tag[18:0]) begin
      fail($sformatf("%s: add not accepted (type %b code %0d)", name, ack.ack_type, ack.code));
      return;
    end
    ok = 1'b1;
  endtask

  function automatic logic release_matches(input release_t word, input ack_t ack, input logic [31:0] tag);
    return word.reason == REASON_TIME && word.kind == KIND_GAT && word.side == tag[0]
           && word.instrument[4:0] == 5'd3 && word.instrument[7:5] == ack.handle[10:8]
           && word.handle == ack.handle && word.generation == ack.generation && word.price == '0
           && word.quantity == 16'(tag) && word.zero == '0 && word.client_tag == tag;
  endfunction

  // NORTH ROW DUE ADDS
  // Each add is due when the bank checks it, so it must leave on lane 1 once
  // and at once. Banks 5 and 7 go first and twice, with their row neighbours
  // between them, and some adds name a tick already past.
  task automatic north_row_case();
    logic [2:0] banks [8] = '{3'd5, 3'd7, 3'd4, 3'd6, 3'd5, 3'd7, 3'd5, 3'd7};
    logic [31:0] ticks [8] = '{32'd5, 32'd4, 32'd5, 32'd3, 32'd5, 32'd5, 32'hFFFF_FFFF, 32'd1};
    ack_t ack;
    logic ok;
    logic [31:0] tag;
    string name;
    for (int i = 0; i < 8; i++) begin
      tag = 32'h0000_0500 + 32'(i);
      name = $sformatf("north add %0d, bank %0d tick %0d", i, banks[i], $signed(ticks[i]));
      acks.delete();
      releases[1].delete();
      send(time_request(banks[i], ticks[i], tag));
      accepted(name, tag, ack, ok);
      if (!ok) continue;
      repeat (150) @(posedge clk);
      if (releases[1].size() != 1 || releases[0].size() != 0) begin
        fail($sformatf("%s: %0d releases on lane 1 and %0d on lane 0, expected one on lane 1", name,
                       releases[1].size(), releases[0].size()));
      end else if (!release_matches(releases[1][0], ack, tag)) begin
        fail($sformatf("%s: release word %h", name, releases[1][0]));
      end
      releases[0].delete();
    end
    $display("north row: 8 due adds in banks 4 to 7, %0d errors so far", errors);
  endtask

  // STALLED LANE 0
  // One due add in each bank of the south row while rel0_ready is low. The
  // lane keeps its output register and both skid entries full behind a low
  // ready, and the fourth release waits in its bank's entry, so the four
  // must transfer at four successive edges once the ready rises.
  task automatic south_stall_case();
    ack_t acks_seen [4];
    logic ok;
    logic [31:0] tag;
    int first;
    rel_ready[0] = 1'b0;
    acks.delete();
    releases[0].delete();
    releases[1].delete();
    transfer_edges[0].delete();
    for (int bank = 0; bank < 4; bank++) begin
      tag = 32'h0000_0600 + 32'(bank);
      send(time_request(3'(bank), 32'd5, tag));
    end
    for (int bank = 0; bank < 4; bank++) begin
      tag = 32'h0000_0600 + 32'(bank);
      accepted($sformatf("south add, bank %0d", bank), tag, acks_seen[bank], ok);
    end
    repeat (200) @(posedge clk);
    if (!rel_valid[0]) fail("stalled lane 0: rel0_valid low with four releases due");
    if (releases[0].size() != 0) fail("stalled lane 0: transfer with rel0_ready low");

    @(posedge clk);
    #0.1;
    rel_ready[0] = 1'b1;
    repeat (40) @(posedge clk);
    if (releases[0].size() != 4) begin
      fail($sformatf("stalled lane 0: %0d releases after the ready rose", releases[0].size()));
      return;
    end
    first = transfer_edges[0][0];
    $display("stalled lane 0: transfers at edges %0d %0d %0d %0d after the ready rose", 0,
             transfer_edges[0][1] - first, transfer_edges[0][2] - first, transfer_edges[0][3] - first);
    for (int i = 1; i < 4; i++) begin
      if (transfer_edges[0][i] != first + i) fail($sformatf("stalled lane 0: release %0d not at edge %0d", i, i));
    end
    for (int bank = 0; bank < 4; bank++) begin
      ok = 1'b0;
      tag = 32'h0000_0600 + 32'(bank);
      foreach (releases[0][i]) begin
        if (release_matches(releases[0][i], acks_seen[bank], tag)) ok = 1'b1;
      end
      if (!ok) fail($sformatf("stalled lane 0: no release of the add in bank %0d", bank));
    end
    if (releases[1].size() != 0) fail("stalled lane 0: release on lane 1");
  endtask

  // NORTH ROW CASCADE
  // Orders on tick 256 rest on level 1 while the time is in tick 5. The time
  // then jumps to tick 256, the wheel walks every tick up to it, and each order
  // must leave once with reason time within the bound of its tick.
  task automatic north_cascade_case();
    logic [2:0] banks [4] = '{3'd5, 3'd7, 3'd4, 3'd6};
    ack_t acks_seen [4];
    logic ok;
    logic [31:0] tag;
    int count;
    acks.delete();
    releases[0].delete();
    releases[1].delete();
    for (int i = 0; i < 4; i++) begin
      tag = 32'h0000_0700 + 32'(i);
      send(time_request(banks[i], 32'd256, tag));
    end
    for (int i = 0; i < 4; i++) begin
      tag = 32'h0000_0700 + 32'(i);
      accepted($sformatf("cascade add, bank %0d", banks[i]), tag, acks_seen[i], ok);
    end
    repeat (100) @(posedge clk);
    if (releases[1].size() != 0) fail("north cascade: released before its tick");

    @(posedge clk);
    #0.1;
    exchange_time = 64'd2_560_000;
    repeat (3000) @(posedge clk);
    $display("north cascade: %0d releases on lane 1 after the jump to tick 256", releases[1].size());
    if (releases[1].size() != 4 || releases[0].size() != 0)
      fail($sformatf("north cascade: %0d releases on lane 1 and %0d on lane 0, expected 4 on lane 1",
                     releases[1].size(), releases[0].size()));
    for (int i = 0; i < 4; i++) begin
      count = 0;
      tag = 32'h0000_0700 + 32'(i);
      foreach (releases[1][j]) begin
        if (release_matches(releases[1][j], acks_seen[i], tag)) count++;
      end
      if (count != 1) fail($sformatf("north cascade: %0d releases of the order in bank %0d", count, banks[i]));
    end
  endtask

  // NORTH ROW TICK RACE
  // Each add names the next tick, and the time moves into that tick a few
  // cycles after the add transfers, so the bank may find it waiting while the
  // wheel finds it due. Either way it must leave once, with reason time.
  task automatic north_race_case(input logic [2:0] bank, inout logic [31:0] tick);
    ack_t ack;
    logic ok;
    logic [31:0] tag;
    int count;
    int late;
    late = 0;
    for (int delay = 0; delay < 40; delay++) begin
      tag = {16'h0800, 5'(bank), 11'(delay)};
      acks.delete();
      releases[0].delete();
      releases[1].delete();
      fork
        send(time_request(bank, tick + 32'd1, tag));
        begin
          @(posedge clk);
          repeat (delay) @(posedge clk);
          #0.2;
          exchange_time = 64'(tick + 32'd1) * 64'd10_000;
        end
      join
      tick = tick + 32'd1;
      accepted($sformatf("race add, bank %0d delay %0d", bank, delay), tag, ack, ok);
      if (!ok) continue;
      repeat (300) @(posedge clk);
      count = 0;
      foreach (releases[1][i]) begin
        if (release_matches(releases[1][i], ack, tag)) count++;
      end
      if (count != 1 || releases[1].size() != 1 || releases[0].size() != 0) begin
        late++;
        fail($sformatf("race add, bank %0d delay %0d: %0d matching of %0d releases on lane 1, %0d on lane 0", bank,
                       delay, count, releases[1].size(), releases[0].size()));
      end
    end
    $display("north race, bank %0d: 40 adds, %0d not released once", bank, late);
  endtask

  // SEQUENCE
  // exchange_time stays in tick 5 until the cascade case, then steps by one
  // tick. +case=north or +case=south runs the cases of one row alone.
  initial begin
    int cycles;
    logic [31:0] tick;
    string name;
    rel_ready[0] = 1'b1;
    rel_ready[1] = 1'b1;
    #20;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    cycles = 0;
    while (!req_ready && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (!req_ready) fail("req_ready never rose");
    repeat (20) @(posedge clk);

    if (!$value$plusargs("case=%s", name)) name = "all";
    if (name == "all" || name == "north") north_row_case();
    if (name == "all" || name == "south") south_stall_case();
    if (name == "all" || name == "north") begin
      north_cascade_case();
      tick = 32'd256;
      north_race_case(3'd5, tick);
      north_race_case(3'd7, tick);
    end

    if (errors == 0) begin
      $display("PASS");
      $display("BENCH PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #80000;
    $display("FAIL (timeout)");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
