// Four-state bench that checks the control outputs for unknown values after reset.
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 0.476;       // 1.05 GHz
  localparam realtime REGISTER_HALF = 2.0;     // 250 MHz
  localparam int RESET_CYCLES = 32;            // over 16 clk and 4 reg_clk cycles
  localparam int TRAFFIC_CYCLES = 1200;        // 300 of initialization, then traffic
  localparam int HANDSHAKE_LIMIT = 200;        // reg_clk cycles
  localparam int BANKS = 8;
  localparam int SCAN_CHAINS = 31;             // three a bank, then the top's seven

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         ack_valid;
  logic         ack_ready = 1'b0;
  logic [47:0]  ack_data;
  logic         rel0_valid;
  logic         rel0_ready = 1'b0;
  logic [127:0] rel0_data;
  logic         rel1_valid;
  logic         rel1_ready = 1'b0;
  logic [127:0] rel1_data;
  logic         md_valid = 1'b0;
  logic [63:0]  md_data = '0;
  logic [63:0]  exchange_time = 64'd34_200_000_000_000;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  crs dut (.*);

  always #(CORE_HALF) clk = ~clk;
  always #(REGISTER_HALF) reg_clk = ~reg_clk;

  // X CHECK
  // From the end of reset on, every control output is sampled on each
  // falling edge of either clock.
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  task automatic check_controls(string clock_name);
    logic [4:0] controls;
    controls = {req_ready, ack_valid, rel0_valid, rel1_valid, reg_ack};
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("XPROP: unknown control output at %0t (%s): req_ready %b ack_valid %b rel0_valid %b rel1_valid %b reg_ack %b",
               $realtime, clock_name, req_ready, ack_valid, rel0_valid, rel1_valid, reg_ack);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_controls("clk");
      checked_cycles++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check_controls("reg_clk");
    end
  end

  // TRAFFIC SOURCE
  logic [31:0] random_state = 32'hC0FF_EE01;

  function automatic logic [31:0] next_random();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return random_state;
  endfunction

  logic [10:0] last_handle = '0;
  logic [11:0] last_generation = '0;
  int request_count = 0;
  int ack_count = 0;
  int release_count = 0;

  function automatic logic [127:0] make_request(logic [31:0] draw);
    logic [127:0] request;
    logic [7:0] instrument;
    request = '0;
    instrument = {draw[10:8], draw[4:0] & 5'h3};
    case (draw[13:12])
      2'd0, 2'd1: begin
        request[127:126] = 2'b01;
        request[125:124] = draw[13] ? 2'd2 : 2'd1;
        request[123] = draw[14];
        request[122] = draw[15];
        request[121] = 1'b1;
        request[120:113] = instrument;
        request[112:81] = 32'd1000 + 32'(draw[18:16]) * 32'd4;
        request[80:49] = 32'd3_420_000_000 + 32'(draw[22:20]);
        request[48:33] = 16'(draw[31:24]);
      end
      2'd2: begin
        request[127:126] = 2'b10;
        request[120:110] = last_handle;
        request[109:98] = last_generation;
      end
      default: begin
        request[127:126] = draw[15] ? 2'b11 : 2'b00;
      end
    endcase
    request[31:0] = 32'(request_count);
    return request;
  endfunction

  // Inputs change at the falling edge and transfers are sampled just before
  // the rising edge, when both sides are settled.
  task automatic drive_core_cycle();
    logic [31:0] draw;
    bit taken;
    draw = next_random();
    if (!req_valid && draw[0]) begin
      req_valid = 1'b1;
      req_data = make_request(next_random());
    end
    ack_ready = draw[1] | draw[2];
    rel0_ready = draw[3] | draw[4];
    rel1_ready = draw[5] | draw[6];
    md_valid = draw[7];
    md_data = {draw[10:8], 3'd0, draw[12:11], 24'd0, 32'd996 + 32'(draw[16:13]) * 32'd2};
    exchange_time = exchange_time + 64'd1000;

    #(CORE_HALF - 0.010);
    taken = req_valid && req_ready;
    if (ack_valid && ack_ready) begin
      ack_count++;
      if (ack_data[47:46] == 2'b01) begin
        last_handle = ack_data[41:31];
        last_generation = ack_data[30:19];
      end
    end
    release_count += int'(rel0_valid && rel0_ready) + int'(rel1_valid && rel1_ready);

    @(negedge clk);
    if (taken) begin
      request_count++;
      req_valid = 1'b0;
    end
  endtask

  // REGISTER PORT
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= HANDSHAKE_LIMIT) begin
      $error("XPROP: register access to 0x%04h was not acknowledged in %0d reg_clk cycles", address, HANDSHAKE_LIMIT);
    end
  endtask

  // Bands for instruments 0 to 3 of every bank, then counter reads.
  initial begin
    wait (checking);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 4; index++) begin
        register_access(1'b1, 16'h0100, 32'd1000);
        register_access(1'b1, 16'h0104, {16'd0, 3'(bank), 5'(index), 3'd0, 1'b1, 4'd2});
      end
    end
    forever begin
      register_access(1'b0, 16'h0000, '0);
      register_access(1'b0, 16'h0010, '0);
      register_access(1'b0, 16'h0018, '0);
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (TRAFFIC_CYCLES) drive_core_cycle();

    if (unknown_count > 0) begin
      $display("XPROP FAIL: %0d samples with an unknown control output in %0d cycles after reset",
               unknown_count, checked_cycles);
      $fatal(1, "unknown control outputs");
    end
    $display("XPROP PASS: req_ready, ack_valid, rel0_valid, rel1_valid and reg_ack known in %0d cycles after reset (%0d requests, %0d acks, %0d releases)",
             checked_cycles, request_count, ack_count, release_count);
    $finish;
  end

endmodule
