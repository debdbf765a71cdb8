// Whole block smoke test: initialization, a band, adds, a reject, a trade and due times, counters and the reset cut of req_ready.
`timescale 1ns/1ps
module tb_top_smoke;
  import crs_pkg::*;

  localparam int NUM_BANKS = 4;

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
  logic         rel0_valid;
  logic         rel0_ready = 1'b1;
  logic [127:0] rel0_data;
  logic         rel1_valid;
  logic         rel1_ready = 1'b1;
  logic [127:0] rel1_data;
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
    .rel0_valid(rel0_valid), .rel0_ready(rel0_ready), .rel0_data(rel0_data),
    .rel1_valid(rel1_valid), .rel1_ready(rel1_ready), .rel1_data(rel1_data),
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
  ack_t acks [$];
  release_t releases [2][$];

  int cycle = 0;
  int trade_cycle = -1;
  int price_release_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (md_valid) trade_cycle = cycle;
    if (rel0_valid && rel0_data[127:126] == REASON_PRICE && price_release_cycle < 0) price_release_cycle = cycle - 1;
    // outputs count only once the reset has acted
    if (rst_n && ack_valid && ack_ready) acks.push_back(ack_t'(ack_data));
    if (rst_n && rel0_valid && rel0_ready) releases[0].push_back(release_t'(rel0_data));
    if (rst_n && rel1_valid && rel1_ready) releases[1].push_back(release_t'(rel1_data));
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

  task automatic register_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int cycles;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!reg_ack && cycles < 500);
    if (!reg_ack) fail($sformatf("no reg_ack at %h", addr));
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  function automatic logic [127:0] add_request(input logic [1:0] kind, input logic side, input logic has_price,
                                               input logic has_time, input logic [7:0] instrument,
                                               input logic [31:0] price, input logic [31:0] tick,
                                               input logic [31:0] tag);
    add_req_t add;
    add = '0;
    add.opcode = OP_ADD;
    add.kind = kind;
    add.side = side;
    add.has_price = has_price;
    add.has_time = has_time;
    add.instrument = instrument;
    add.price = price;
    add.release_tick = tick;
    add.quantity = 16'd100;
    add.client_tag = tag;
    return add;
  endfunction

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int ready_low_cycles;
    release_t word;
    ack_t ack;
    #20;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // initialization: req_ready stays low for at least INIT_CYCLES
    ready_low_cycles = 0;
    while (!req_ready && ready_low_cycles < 5000) begin
      @(posedge clk);
      ready_low_cycles++;
    end
    $display("req_ready rose %0d cycles after reset", ready_low_cycles);
    if (ready_low_cycles < INIT_CYCLES || !req_ready) fail("initialization length");

    register_access(1'b0, 16'h0000, '0, value);
    if (value !== 32'h4352_5300 + NUM_BANKS) fail($sformatf("ID %h", value));

    // band of instrument 0: base 1000, shift 4, enabled
    register_access(1'b1, 16'h0100, 32'd1000, value);
    register_access(1'b1, 16'h0104, {16'h0, 8'h00, 3'b000, 1'b1, 4'd4}, value);
    register_access(1'b0, 16'h0008, '0, value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after a commit to an empty instrument", value));

    // buy stop at level 3 of instrument 0
    send(add_request(KIND_STOP, 1'b0, 1'b1, 1'b0, 8'h00, 32'd1048, 32'd0, 32'h0000_1001));
    // good-after-time orders already due, in banks 1 and 3 (one on each lane)
    send(add_request(KIND_GAT, 1'b0, 1'b0, 1'b1, 8'h25, 32'd0, 32'd0, 32'h0000_1002));
    send(add_request(KIND_GAT, 1'b1, 1'b0, 1'b1, 8'h63, 32'd0, 32'd0, 32'h0000_1003));
    // bad opcode and bad kind
    send({2'b11, 126'h0} | 128'h1004);
    send(add_request(2'd3, 1'b0, 1'b1, 1'b0, 8'h00, 32'd1048, 32'd0, 32'h0000_1005));
    // trade at 1100 crosses the buy stop
    repeat (20) @(posedge clk);
    #0.1;
    md_valid = 1'b1;
    md_data = {8'h00, 24'h0, 32'd1100};
    @(posedge clk);
    #0.1;
    md_valid = 1'b0;
    repeat (100) @(posedge clk);

    // TICK TO RELEASE: edge 0 samples md_valid; the plan puts the lane register at edge 8
    $display("tick to release: %0d cycles", price_release_cycle - trade_cycle);
    if (price_release_cycle < 0 || price_release_cycle - trade_cycle > 8) fail("tick to release over 8 cycles");

    // ACKS IN ORDER
    if (acks.size() != 5) fail($sformatf("%0d acks", acks.size()));
    for (int i = 0; i < acks.size(); i++) begin
      ack = acks[i];
      $display("ack %0d: type %b code %0d handle %h generation %0d tag %h", i, ack.ack_type, ack.code, ack.handle, ack.generation, ack.client_tag);
      if (ack.client_tag != 19'(32'h1001 + i)) fail("ack order");
    end
    if (acks.size() == 5) begin
      if (acks[0].ack_type != ACK_ADD || acks[0].handle != 11'h000 || acks[0].generation != 0) fail("ack 0");
      if (acks[1].ack_type != ACK_ADD || acks[1].handle[10:8] != 3'd1) fail("ack 1");
      if (acks[2].ack_type != ACK_ADD || acks[2].handle[10:8] != 3'd3) fail("ack 2");
      if (acks[3].ack_type != ACK_REJECT || acks[3].code != REJ_BAD_OPCODE) fail("ack 3");
      if (acks[4].ack_type != ACK_REJECT || acks[4].code != REJ_BAD_KIND) fail("ack 4");
    end

    // RELEASES ON THEIR LANES
    for (int lane = 0; lane < 2; lane++) begin
      foreach (releases[lane][i]) begin
        word = releases[lane][i];
        $display("lane %0d: reason %b instrument %h handle %h tag %h", lane, word.reason, word.instrument, word.handle, word.client_tag);
      end
    end
    if (releases[0].size() != 2 || releases[1].size() != 1) fail("release count per lane");
    if (releases[1].size() == 1 && (releases[1][0].client_tag != 32'h1003 || releases[1][0].reason != REASON_TIME)) fail("lane 1 release");

    // COUNTERS
    register_access(1'b0, 16'h0010, '0, value);
    if (value != 3) fail($sformatf("ADDS %0d", value));
    register_access(1'b0, 16'h0018, '0, value);
    if (value != 2) fail($sformatf("REJECTS %0d", value));
    register_access(1'b0, 16'h001C, '0, value);
    if (value != 1) fail($sformatf("PRICE_RELEASES %0d", value));
    register_access(1'b0, 16'h0020, '0, value);
    if (value != 2) fail($sformatf("TIME_RELEASES %0d", value));

    // RESET CUTS req_ready AT ONCE
    @(posedge clk);
    #0.1;
    req_valid = 1'b1;
    req_data = add_request(KIND_GAT, 1'b0, 1'b0, 1'b1, 8'h41, 32'd0, 32'd5000, 32'h0000_2000);
    if (!req_ready) fail("req_ready low before the reset");
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (req_ready) fail("req_ready still high after rst_n fell");
    #20;
    req_valid = 1'b0;
    rst_n = 1'b1;
    acks.delete();
    repeat (400) @(posedge clk);
    if (acks.size() != 0) fail("ack after reset");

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
