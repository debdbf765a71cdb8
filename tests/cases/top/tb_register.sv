// Register front end and register file across the two clocks: registers, counters, band commits and resets.
`timescale 1ns/1ps
module tb_register;
  import crs_pkg::*;

  localparam int NUM_BANKS = 6;
  localparam int ACK_TIMEOUT = 400;       // reg_clk cycles, longer than initialization
  localparam realtime RESET_LENGTH = 17.0; // ns: 16 clk cycles and 4 reg_clk cycles

  // Time from a reset pin to the third reg_clk edge after it
  localparam realtime ACK_WINDOW = 3 * 4.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin = 1'b0;
  logic reg_rst_pin = 1'b0;
  always #0.476 clk = !clk;
  initial begin
    #1.3;
    forever #2.0 reg_clk = !reg_clk;
  end

  // DUT
  logic        core_rst_n;
  logic        front_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        init_done;
  logic [NUM_BANKS-1:0] band_valid;
  band_write_t band_write;
  logic [NUM_BANKS-1:0] band_done;
  logic [NUM_BANKS-1:0] band_refused;
  logic add_accepted;
  logic cancel_accepted;
  logic rejected;
  logic [1:0] price_release;
  logic [1:0] time_release;
  logic md_dropped;

  crs_reset_sync u_core_reset (.clk(clk), .arst_n(rst_pin), .test_mode(1'b0), .rst_n(core_rst_n));
  crs_reset_sync u_reg_reset (.clk(reg_clk), .arst_n(reg_rst_pin), .test_mode(1'b0), .rst_n(front_rst_n));

  crs_reg_front u_reg_front (
    .reg_clk(reg_clk), .rst_n(front_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .xfer_req(xfer_req), .xfer_write(xfer_write), .xfer_addr(xfer_addr), .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack), .xfer_rdata(xfer_rdata), .core_reset_n(rst_pin), .core_ready(init_done));

  crs_regfile #(.NUM_BANKS(NUM_BANKS)) u_regfile (
    .clk(clk), .rst_n(core_rst_n), .front_rst_n(front_rst_n), .xfer_req(xfer_req),
    .xfer_write(xfer_write), .xfer_addr(xfer_addr), .xfer_wdata(xfer_wdata), .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata), .init_done(init_done), .band_valid(band_valid), .band_write(band_write),
    .band_done(band_done), .band_refused(band_refused), .add_accepted(add_accepted),
    .cancel_accepted(cancel_accepted), .rejected(rejected), .price_release(price_release),
    .time_release(time_release), .md_dropped(md_dropped));

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
  endtask

  // CORE INITIALIZATION MODEL (as the ingress: 300 cycles after reset)
  int init_count;
  realtime init_time;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else begin
      if (init_count < INIT_CYCLES) init_count <= init_count + 1;
      if (init_count == INIT_CYCLES - 1 && !init_done) init_time = $realtime;
      init_done <= init_count >= INIT_CYCLES - 1;
    end
  end

  // MODEL BANKS: answer a band write after 1 to 8 cycles
  logic [31:0] refuse_index;  // instruments (index) that have resting priced orders
  int band_countdown [NUM_BANKS];
  logic [NUM_BANKS-1:0] band_pending_refuse;
  int band_writes [NUM_BANKS];
  band_write_t last_band [NUM_BANKS];
  realtime band_done_time;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      band_done <= '0;
      band_refused <= '0;
      for (int b = 0; b < NUM_BANKS; b++) band_countdown[b] = 0;
    end else begin
      band_done <= '0;
      band_refused <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (band_valid[b]) begin
          if (band_countdown[b] != 0) fail("band write while the bank is busy");
          band_countdown[b] = $urandom_range(1, 8);
          band_pending_refuse[b] = refuse_index[band_write.index];
          last_band[b] = band_write;
          band_writes[b]++;
        end else if (band_countdown[b] > 0) begin
          band_countdown[b]--;
          if (band_countdown[b] == 0) begin
            band_done[b] <= 1'b1;
            band_refused[b] <= band_pending_refuse[b];
            band_done_time = $realtime;
          end
        end
      end
    end
  end

  // COUNTER EVENTS
  logic events_on = 1'b0;
  int count_adds, count_cancels, count_rejects, count_price, count_time, count_dropped;
  always @(posedge clk) begin
    if (!core_rst_n) begin
      {add_accepted, cancel_accepted, rejected, md_dropped} <= '0;
      price_release <= '0;
      time_release <= '0;
      {count_adds, count_cancels, count_rejects, count_price, count_time, count_dropped} = '0;
    end else begin
      count_adds += int'(add_accepted);
      count_cancels += int'(cancel_accepted);
      count_rejects += int'(rejected);
      count_price += int'(price_release[0]) + int'(price_release[1]);
      count_time += int'(time_release[0]) + int'(time_release[1]);
      count_dropped += int'(md_dropped);
      if (events_on) begin
        automatic int kind = $urandom_range(0, 3);
        add_accepted <= kind == 1;
        cancel_accepted <= kind == 2;
        rejected <= kind == 3;
        price_release <= 2'($urandom);
        time_release <= 2'($urandom);
        md_dropped <= 1'($urandom);
      end else begin
        {add_accepted, cancel_accepted, rejected, md_dropped} <= '0;
        price_release <= '0;
        time_release <= '0;
      end
    end
  end

  // RESET WATCH
  // reg_ack must be low from the third reg_clk edge after either reset pin
  // falls (two synchronizer flops and the reg_ack flop), and while the core
  // initializes.
  realtime core_fall = 0;
  int reset_edges = 0;
  always @(negedge rst_pin) core_fall = $realtime;
  always @(posedge reg_clk) begin
    reset_edges = (!rst_pin || !reg_rst_pin) ? reset_edges + 1 : 0;
    #0.1;
    if (reg_ack) begin
      if (reset_edges >= 3) fail("reg_ack high during a reset");
      if (rst_pin && !init_done && $realtime - core_fall > ACK_WINDOW) fail("reg_ack high during initialization");
    end
  end

  // HOST
  logic host_abort = 1'b0;
  realtime ack_time;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic done);
    int wait_cycles;
    done = 1'b0;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && !host_abort && wait_cycles < ACK_TIMEOUT);
    if (host_abort) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
      reg_req = 1'b0;
      return;
    end
    ack_time = $realtime;
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 20);
    if (reg_ack) fail("reg_ack stuck high");
    done = 1'b1;
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic done;
    access(1'b0, addr, '0, value, done);
    if (done && value !== expected) fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic done;
    access(1'b1, addr, value, unused, done);
  endtask

  task automatic core_reset_pulse();
    rst_pin = 1'b0;
    #(RESET_LENGTH);
    rst_pin = 1'b1;
  endtask

  task automatic reg_reset_pulse();
    reg_rst_pin = 1'b0;
    #(RESET_LENGTH);
    reg_rst_pin = 1'b1;
  endtask

  task automatic wait_init();
    wait (init_done);
    repeat (4) @(posedge reg_clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic done;
    int writes_to_bank;
    int writes_before;
    realtime fall;
    reg_req = 1'b0;
    refuse_index = 32'hAAAA_AAAA;
    for (int b = 0; b < NUM_BANKS; b++) band_writes[b] = 0;
    #30;
    rst_pin = 1'b1;
    reg_rst_pin = 1'b1;

    // FIRST ACCESS WAITS FOR INITIALIZATION
    access(1'b0, 16'h0000, '0, value, done);
    if (!done || value !== 32'h4352_5300 + NUM_BANKS) fail($sformatf("ID read %h", value));
    if (ack_time < init_time) fail("first access acked before initialization ended");

    // REGISTERS
    read_expect(16'h0004, 32'h0, "CONTROL");
    write(16'h0004, 32'hFFFF_FFFF);
    read_expect(16'h0004, 32'h0, "CONTROL after write");
    read_expect(16'h0008, 32'h0, "STATUS");
    read_expect(16'h000C, 32'h0, "unlisted 000C");
    read_expect(16'h0200, 32'h0, "unlisted 0200");
    write(16'h0200, 32'h1234_5678);
    write(16'h0100, 32'hDEAD_BEEF);
    read_expect(16'h0100, 32'hDEAD_BEEF, "BAND_BASE");
    for (int r = 'h10; r <= 'h28; r += 4) read_expect(16'(r), 32'h0, "counter after reset");

    // BAND COMMITS
    for (int i = 0; i < 24; i++) begin
      logic [7:0] instrument;
      logic [31:0] base;
      int bank;
      logic refuse;
      instrument = 8'($urandom_range(0, NUM_BANKS * 32 - 1));
      base = $urandom;
      bank = int'(instrument[7:5]);
      refuse = refuse_index[instrument[4:0]];
      writes_to_bank = band_writes[bank];
      write(16'h0100, base);
      band_done_time = 0;
      write(16'h0104, {16'hABCD, instrument, 3'b111, 1'(i % 2), 4'(i)});
      if (band_writes[bank] != writes_to_bank + 1) fail("band write not sent to its bank");
      else if (last_band[bank].index != instrument[4:0] || last_band[bank].base != base ||
               last_band[bank].shift != 4'(i) || last_band[bank].enable != 1'(i % 2))
        fail("band write fields");
      if (band_done_time == 0 || ack_time < band_done_time) fail("band commit acked before the bank answered");
      read_expect(16'h0104, {16'h0, instrument, 3'b000, 1'(i % 2), 4'(i)}, "BAND_COMMIT");
      read_expect(16'h0008, {31'h0, refuse}, "STATUS after commit");
      if (refuse) begin
        write(16'h0008, 32'h0);
        read_expect(16'h0008, 32'h1, "STATUS after writing 0");
        write(16'h0008, 32'h1);
        read_expect(16'h0008, 32'h0, "STATUS after writing 1");
      end
    end
    // COMMIT TO AN ABSENT BANK: acked, nothing sent
    writes_before = 0;
    for (int b = 0; b < NUM_BANKS; b++) writes_before += band_writes[b];
    write(16'h0104, {16'h0, 3'(NUM_BANKS), 5'd1, 8'h10});
    value = 0;
    for (int b = 0; b < NUM_BANKS; b++) value += band_writes[b];
    if (value != writes_before) fail("band write sent for an absent bank");

    // COUNTERS
    events_on = 1'b1;
    repeat (3000) @(posedge clk);
    events_on = 1'b0;
    repeat (5) @(posedge clk);
    read_expect(16'h0010, count_adds, "ADDS");
    read_expect(16'h0014, count_cancels, "CANCELS");
    read_expect(16'h0018, count_rejects, "REJECTS");
    read_expect(16'h001C, count_price, "PRICE_RELEASES");
    read_expect(16'h0020, count_time, "TIME_RELEASES");
    read_expect(16'h0024, count_dropped, "PRICES_DROPPED");
    $display("counters: adds %0d cancels %0d rejects %0d price %0d time %0d dropped %0d",
             count_adds, count_cancels, count_rejects, count_price, count_time, count_dropped);

    // CORE RESET AT EACH POINT OF A WRITE
    // Sweep the reset across the whole transfer in steps shorter than a core cycle.
    for (int step = 0; step < 140; step++) begin
      logic [31:0] written;
      realtime offset;
      written = 32'h5000_0000 + step;
      offset = 0.37 * step;
      fork
        begin
          access(1'b1, 16'h0100, written, value, done);
        end
        begin
          @(posedge reg_clk);
          #(0.2 + offset);
          fall = $realtime;
          core_reset_pulse();
        end
      join
      if (!done) fail($sformatf("write not acked around core reset, step %0d", step));
      wait_init();
      read_expect(16'h0100, (ack_time < fall + ACK_WINDOW) ? 32'h0 : written, $sformatf("BAND_BASE after core reset, step %0d", step));
    end

    // REGISTER RESET AT EACH POINT OF A WRITE
    // The host is reset with the port, so it drops its request. Either the
    // write took effect or it was dropped; the next access right after the
    // reset must complete.
    write(16'h0100, 32'h0);
    for (int step = 0; step < 140; step++) begin
      logic [31:0] written;
      realtime offset;
      written = 32'h6000_0000 + step;
      offset = 0.37 * step;
      read_expect(16'h0100, 32'h0, "BAND_BASE");
      host_abort = 1'b0;
      fork
        begin
          access(1'b1, 16'h0100, written, value, done);
        end
        begin
          @(posedge reg_clk);
          #(0.2 + offset);
          reg_rst_pin = 1'b0;
          host_abort = 1'b1;
          #(RESET_LENGTH);
          reg_rst_pin = 1'b1;
        end
      join
      host_abort = 1'b0;
      // first reg_clk edge after the reset ends
      access(1'b0, 16'h0100, '0, value, done);
      if (!done || (value !== 32'h0 && value !== written)) fail($sformatf("BAND_BASE %h after register reset, step %0d", value, step));
      write(16'h0100, 32'h0);
    end

    // REGISTER RESET DURING A REFUSED BAND COMMIT: the refusal is still counted
    read_expect(16'h0028, 32'h0, "BAND_REFUSED before");
    fork
      begin
        host_abort = 1'b0;
        access(1'b1, 16'h0104, {16'h0, 8'h07, 8'h15}, value, done);
      end
      begin
        wait (|band_valid);
        reg_rst_pin = 1'b0;
        host_abort = 1'b1;
        #(RESET_LENGTH);
        reg_rst_pin = 1'b1;
      end
    join
    host_abort = 1'b0;
    read_expect(16'h0008, 32'h1, "STATUS after aborted refused commit");
    read_expect(16'h0028, 32'h1, "BAND_REFUSED after aborted refused commit");

    // BOTH RESETS TOGETHER, THEN AN ACCESS AT ONCE
    write(16'h0100, 32'h1111_2222);
    fork
      core_reset_pulse();
      reg_reset_pulse();
    join
    read_expect(16'h0100, 32'h0, "BAND_BASE after both resets");
    read_expect(16'h0008, 32'h0, "STATUS after both resets");
    read_expect(16'h0028, 32'h0, "BAND_REFUSED after both resets");

    // CORE RESET ALONE, THEN AN ACCESS AT ONCE (waits for initialization)
    write(16'h0100, 32'h3333_4444);
    core_reset_pulse();
    read_expect(16'h0100, 32'h0, "BAND_BASE after core reset");
    if (ack_time < init_time) fail("access after core reset acked before initialization");

    // REGISTER RESET ALONE: core registers stay
    write(16'h0100, 32'h5555_6666);
    reg_reset_pulse();
    read_expect(16'h0100, 32'h5555_6666, "BAND_BASE after register reset");

    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
