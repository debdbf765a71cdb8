// Tick to release through the block's ports for stop orders in the west and first banks of each row.
`timescale 1ns/1ps
module tb_top_latency;
  import crs_pkg::*;

  localparam int NUM_BANKS = 8;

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
  logic [63:0]  exchange_time = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  crs #(.NUM_BANKS(NUM_BANKS)) dut (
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
  // Edges are counted from the start. trade_edge is the edge that sampled
  // md_valid, rise_edge the first edge after it that left relN_valid high,
  // transfer_edge the edge that took that release.
  ack_t     acks [$];
  release_t releases [2][$];
  int edge_count = 0;
  int trade_edge = -1;
  int rise_edge [2] = '{-1, -1};
  int transfer_edge [2] = '{-1, -1};

  always @(posedge clk) begin
    edge_count++;
    if (md_valid) trade_edge = edge_count;
    if (rst_n && ack_valid && ack_ready) acks.push_back(ack_t'(ack_data));
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && rel_valid[lane] && rise_edge[lane] < 0) rise_edge[lane] = edge_count - 1;
      if (rst_n && rel_valid[lane] && rel_ready[lane]) begin
        releases[lane].push_back(release_t'(rel_data[lane]));
        if (transfer_edge[lane] < 0) transfer_edge[lane] = edge_count;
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

  task automatic register_write(input logic [15:0] addr, input logic [31:0] wdata);
    int cycles;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 500);
    if (!reg_ack) fail($sformatf("no reg_ack at %h", addr));
    #0.2;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic trade(input logic [7:0] instrument, input logic [31:0] price);
    @(posedge clk);
    #0.1;
    md_valid = 1'b1;
    md_data = {instrument, 24'h0, price};
    @(posedge clk);
    #0.1;
    md_valid = 1'b0;
  endtask

  function automatic logic [127:0] stop_request(input logic side, input logic [7:0] instrument,
                                                input logic [31:0] price, input logic [31:0] tag);
    add_req_t add;
    add = '0;
    add.opcode = OP_ADD;
    add.kind = KIND_STOP;
    add.side = side;
    add.has_price = 1'b1;
    add.instrument = instrument;
    add.price = price;
    add.quantity = 16'd250;
    add.client_tag = tag;
    return add;
  endfunction

  // One stop order that the earlier trade left uncrossed, then a crossing
  // trade with the lanes idle and ready. The interface specification puts
  // the transfer at M + 9, so relN_valid rises at M + 8.
  task automatic latency_case(input logic side, input logic [7:0] instrument, input logic [31:0] price,
                              input logic [31:0] crossing_price, input logic [31:0] tag);
    int lane;
    ack_t ack;
    release_t word;
    string name;
    lane = int'(instrument[7:5]) / (NUM_BANKS / 2);
    name = $sformatf("bank %0d %s stop", instrument[7:5], side ? string'("sell") : string'("buy"));
    acks.delete();
    send(stop_request(side, instrument, price, tag));
    repeat (40) @(posedge clk);
    if (acks.size() != 1) begin
      fail($sformatf("%s: %0d acks", name, acks.size()));
      return;
    end
    ack = acks[0];
    if (ack.ack_type != ACK_ADD || ack.client_tag != tag[18:0]) begin
      fail($sformatf("%s: add not accepted (type %b code %0d)", name, ack.ack_type, ack.code));
      return;
    end
    if (releases[lane].size() != 0 || rel_valid[lane]) fail($sformatf("%s: released before its trade", name));

    rise_edge[lane] = -1;
    transfer_edge[lane] = -1;
    trade(instrument, crossing_price);
    repeat (40) @(posedge clk);
    if (rise_edge[lane] < 0)
      $display("tick to release, %s: md_valid at edge 0, no release on lane %0d", name, lane);
    else
      $display("tick to release, %s: md_valid at edge 0, rel%0d_valid at edge %0d, transfer at edge %0d",
               name, lane, rise_edge[lane] - trade_edge, transfer_edge[lane] - trade_edge);
    if (rise_edge[lane] < 0 || rise_edge[lane] - trade_edge != 8) fail($sformatf("%s: rel%0d_valid not at edge 8", name, lane));
    if (transfer_edge[lane] < 0 || transfer_edge[lane] - trade_edge != 9) fail($sformatf("%s: tick to release not 9 cycles", name));
    if (releases[lane].size() != 1 || releases[1 - lane].size() != 0) begin
      fail($sformatf("%s: %0d and %0d releases on lanes %0d and %0d", name, releases[lane].size(),
                     releases[1 - lane].size(), lane, 1 - lane));
    end else begin
      word = releases[lane][0];
      if (word.reason != REASON_PRICE || word.kind != KIND_STOP || word.side != side || word.instrument != instrument
          || word.handle != ack.handle || word.generation != ack.generation || word.price != price
          || word.quantity != 16'd250 || word.zero != '0 || word.client_tag != tag)
        fail($sformatf("%s: release word %h", name, word));
    end
    releases[0].delete();
    releases[1].delete();
  endtask

  // SEQUENCE
  initial begin
    int cycles;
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

    // bands: base 1000, shift 4, on instrument 0 of banks 0 and 4
    register_write(16'h0100, 32'd1000);
    register_write(16'h0104, {16'h0, 8'h00, 3'b000, 1'b1, 4'd4});
    register_write(16'h0100, 32'd1000);
    register_write(16'h0104, {16'h0, 8'h80, 3'b000, 1'b1, 4'd4});

    // a first trade on each, crossing no level of the orders below
    trade(8'h00, 32'd1300);
    trade(8'h80, 32'd1300);
    repeat (20) @(posedge clk);

    // buy stop at level 25 crossed by 1450 (floor 28), sell stop at level 5 by 1070 (ceil 5)
    latency_case(1'b0, 8'h00, 32'd1400, 32'd1450, 32'h0000_0101);
    latency_case(1'b1, 8'h00, 32'd1080, 32'd1070, 32'h0000_0102);
    latency_case(1'b0, 8'h80, 32'd1400, 32'd1450, 32'h0000_0103);
    latency_case(1'b1, 8'h80, 32'd1080, 32'd1070, 32'h0000_0104);

    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
