// Price bank that holds the price lists, handles and releases of 32 instruments.
module crs_bank
  import crs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         wake,
  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,
  // requests and acks
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         ack_valid,
  output logic [47:0]  ack_data,
  input  logic         ack_credit,
  // market data
  input  logic         md_valid,
  input  logic [39:0]  md_data,
  // releases
  output logic         rel_valid,
  output logic [127:0] rel_data,
  input  logic         rel_credit,
  // wheel
  input  logic [31:0]  current_tick,
  output logic         wheel_req_valid,
  output wheel_req_t   wheel_req,
  input  logic         wheel_req_credit,
  input  logic         wheel_cpl_valid,
  input  wheel_cpl_t   wheel_cpl,
  output logic         wheel_cpl_pop,
  // wheel link RAM port
  input  logic         link_ce,
  input  logic         link_we,
  input  logic [1:0]   link_keep,                // fields of the old word that a write keeps
  input  logic [7:0]   link_addr,
  input  logic [31:0]  link_wdata,
  output logic [31:0]  link_rdata,
  // band writes
  input  logic         band_valid,
  input  band_write_t  band_write,
  output logic         band_done,
  output logic         band_refused,
  output logic         init_done
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTERS (EDGE 1)
  // Every input but the clock and the test pins lands in a flop next to its pin.
  // Valid and credit pins follow the top's reset, which acts one edge earlier. The wide
  // data registers load with their valid, which synthesis turns into a clock gate.
  logic         bank_rst_n;
  logic [2:0]   bank_number;
  logic         wake_held;
  logic         request_in_valid;
  logic         request_in_ready;
  logic [127:0] request_in_data;
  logic         md_in_valid;
  logic [39:0]  md_in_data;
  logic         band_in_valid;
  band_write_t  band_in_write;
  logic [31:0]  tick;
  logic         completion_in_valid;
  wheel_cpl_t   completion_in;
  logic         link_ce_held;
  logic         link_we_held;
  logic [1:0]   link_keep_held;
  logic [7:0]   link_addr_held;
  logic [31:0]  link_wdata_held;
  logic         ack_credit_in;
  logic         release_credit_in;
  logic         wheel_credit_in;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
    bank_number <= bank_id;
    wake_held <= wake;
    request_in_valid <= req_valid;
    request_in_ready <= req_ready;
    md_in_valid <= md_valid;
    band_in_valid <= band_valid;
    tick <= current_tick;
    completion_in_valid <= wheel_cpl_valid;
    completion_in <= wheel_cpl;
    link_ce_held <= link_ce;
    link_we_held <= link_we;
    link_keep_held <= link_keep;
    link_addr_held <= link_addr;
    link_wdata_held <= link_wdata;
    ack_credit_in <= ack_credit;
    release_credit_in <= rel_credit;
    wheel_credit_in <= wheel_req_credit;
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      request_in_data <= req_data;
    end
    if (md_valid) begin
      md_in_data <= md_data;
    end
    if (band_valid) begin
      band_in_write <= band_write;
    end
  end

  // CLOCK GATE
  // Input registers run on the free clock and everything else on the gated clock. The
  // enable is decoded from flops only (the registered wake from the top and the busy
  // state of each unit), so the latch in the gate has it a whole phase early.
  logic gated_clk;
  logic gate_enable;

  crs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MARKET DATA
  logic        trade_valid;
  logic [4:0]  trade_index;
  logic [31:0] trade_price;

  assign trade_valid = md_in_valid && md_in_data[39:37] == bank_number;

  assign trade_index = md_in_data[36:32];

  assign trade_price = md_in_data[31:0];

  // BAND WRITE
  // The register file sends the next band write only after band_done, so the input
  // register holds the write until the band table takes it.
  logic        band_pending;
  logic        band_take;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      band_pending <= 1'b0;
    end else if (band_in_valid) begin
      band_pending <= 1'b1;
    end else if (band_take) begin
      band_pending <= 1'b0;
    end
  end

  // REQUEST QUEUE
  logic         request_valid;
  logic [127:0] request_data;
  logic         request_next_valid;
  logic [127:0] request_next_data;
  logic         request_pop;
  logic         request_active;

  // A request offered while req_ready is high lands in the input register and is
  // pushed an edge later, so the room counts one more entry while req_ready is up.
  crs_bank_fifo #(
    .WIDTH      (128),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) u_queue (
    .write_clk        (clk),
    .read_clk         (gated_clk),
    .rst_n            (bank_rst_n),
    .in_flight        (req_ready),
    .push_first       (request_in_valid && request_in_ready),
    .push_first_data  (request_in_data),
    .push_second      (1'b0),
    .push_second_data (128'd0),
    .pop              (request_pop),
    .head_valid       (request_valid),
    .head_data        (request_data),
    .next_valid       (request_next_valid),
    .next_data        (request_next_data),
    .count            (),
    .room             (req_ready)
  );

  // COMPLETION FIFO
  // The engine takes a completion straight from the input register when none waits.
  (* keep *) logic completion_valid;   // a net of its own, which the cancel-wins change gates
  logic [9:0] completion_data;
  logic       completion_pop;
  logic       completion_queued;
  logic [9:0] completion_head;
  logic       completion_bypass;

  assign completion_valid = completion_queued || completion_in_valid;

  assign completion_data = completion_queued ? completion_head : completion_in;

  assign completion_bypass = completion_pop && !completion_queued;

  crs_bank_fifo #(
    .WIDTH      (10),
    .DEPTH      (8),
    .COUNT_BITS (4)
  ) u_completions (
    .write_clk        (clk),
    .read_clk         (gated_clk),
    .rst_n            (bank_rst_n),
    .in_flight        (1'b0),
    .push_first       (completion_in_valid && !completion_bypass),
    .push_first_data  (completion_in),
    .push_second      (1'b0),
    .push_second_data (10'd0),
    .pop              (completion_pop && completion_queued),
    .head_valid       (completion_queued),
    .head_data        (completion_head),
    .next_valid       (),
    .next_data        (),
    .count            (),
    .room             ()
  );

  always_ff @(posedge gated_clk) begin
    if (!bank_rst_n) begin
      wheel_cpl_pop <= 1'b0;
    end else begin
      wheel_cpl_pop <= completion_pop;
    end
  end

  // WHEEL REQUEST FIFO
  logic       owed_push;
  wheel_req_t owed_data;
  logic       engine_wheel_push;
  wheel_req_t engine_wheel_data;
  logic [2:0] wheel_count;
  logic       queued_valid;
  wheel_req_t queued_request;
  logic       reinsert_push;
  wheel_req_t reinsert_data;
  logic       wheel_send;
  logic       wheel_bypass;

  crs_bank_fifo #(
    .WIDTH      ($bits(wheel_req_t)),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) u_wheel_requests (
    .write_clk        (gated_clk),
    .read_clk         (gated_clk),
    .rst_n            (bank_rst_n),
    .in_flight        (1'b0),
    .push_first       (owed_push && !wheel_bypass),
    .push_first_data  (owed_data),
    .push_second      (engine_wheel_push && !(wheel_bypass && !owed_push)),
    .push_second_data (engine_wheel_data),
    .pop              (wheel_send),
    .head_valid       (queued_valid),
    .head_data        (queued_request),
    .next_valid       (),
    .next_data        (),
    .count            (wheel_count),
    .room             ()
  );

  // WHEEL REQUEST OUTPUT REGISTER
  // A queued request leaves only with the credit of the wheel's entry for this bank,
  // and a new one passes an empty queue. A re-insert answers a cascade, needs no credit
  // and goes ahead of the queued requests, because the wheel keeps room for it and
  // never refuses it.
  logic       wheel_credit;
  logic       wheel_credit_now;
  wheel_req_t wheel_bypass_data;

  // A credit counts from the cycle in which it stands in its input register.
  assign wheel_credit_now = wheel_credit || wheel_credit_in;

  assign wheel_send = queued_valid && wheel_credit_now && !reinsert_push;

  assign wheel_bypass = !queued_valid && wheel_credit_now && !reinsert_push
                        && (owed_push || engine_wheel_push);

  assign wheel_bypass_data = owed_push ? owed_data : engine_wheel_data;

  always_ff @(posedge gated_clk) begin
    if (!bank_rst_n) begin
      wheel_req_valid <= 1'b0;
      wheel_credit <= 1'b1;
    end else begin
      wheel_req_valid <= reinsert_push || wheel_send || wheel_bypass;
      wheel_credit <= wheel_credit_now && !wheel_send && !wheel_bypass;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reinsert_push) begin
      wheel_req <= reinsert_data;
    end else if (wheel_send) begin
      wheel_req <= queued_request;
    end else if (wheel_bypass) begin
      wheel_req <= wheel_bypass_data;
    end
  end

  // INITIALIZATION
  // Heads become null, and every record takes generation 4095 so that the first
  // allocation of each handle carries 0.
  logic [7:0] init_count;
  record_t    init_record;

  always_ff @(posedge gated_clk) begin
    if (!bank_rst_n) begin
      init_count <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'd255;
    end
  end

  always_comb begin
    init_record = '0;
    init_record.prev = NULL_LOCAL;
    init_record.next = NULL_LOCAL;
    init_record.generation = 12'hFFF;
  end

  // BAND TABLE
  // Market data has a read port of its own. The second port serves the engine's time
  // releases first, then the walker, and the request checks take the cycles left.
  logic [31:0] trade_base;
  logic [3:0]  trade_shift;
  logic        trade_enable;
  logic [4:0]  band_index;
  logic [31:0] band_base;
  logic [3:0]  band_shift;
  logic        band_enable;
  logic        commit;
  logic [4:0]  commit_index;
  logic        count_change;
  logic        count_increment;
  logic [4:0]  count_index;
  logic [5:0]  query_row;
  logic        band_busy;
  logic [4:0]  check_band_index;
  logic        engine_band_request;
  logic [4:0]  engine_band_index;
  logic        walker_band_request;
  logic [4:0]  walker_band_index;
  logic        walker_band_grant;
  logic        check_band_grant;

  assign walker_band_grant = !engine_band_request;

  assign check_band_grant = !engine_band_request && !walker_band_request;

  always_comb begin
    if (engine_band_request) begin
      band_index = engine_band_index;
    end else if (walker_band_request) begin
      band_index = walker_band_index;
    end else begin
      band_index = check_band_index;
    end
  end

  crs_bank_band u_band (
    .clk             (gated_clk),
    .rst_n           (bank_rst_n),
    .init_done       (init_done),
    .init_index      (init_count[4:0]),
    .write_pending   (band_pending),
    .write_data      (band_in_write),
    .write_take      (band_take),
    .commit          (commit),
    .commit_index    (commit_index),
    .band_done       (band_done),
    .band_refused    (band_refused),
    .trade_index     (trade_index),
    .trade_base      (trade_base),
    .trade_shift     (trade_shift),
    .trade_enable    (trade_enable),
    .read_index      (band_index),
    .read_base       (band_base),
    .read_shift      (band_shift),
    .read_enable     (band_enable),
    .count_change    (count_change),
    .count_increment (count_increment),
    .count_index     (count_index),
    .busy            (band_busy)
  );

  // TRIGGER STATE
  logic        start_valid;
  logic [5:0]  start_row;
  logic [5:0]  start_count;
  logic        start_take;
  logic        second_valid;
  logic [5:0]  second_row;
  logic [5:0]  second_count;
  logic        second_ready;
  logic        second_take;
  logic        walker_active;
  logic [5:0]  walker_row;
  logic [31:0] walker_mask;
  logic [4:0]  query_level;
  logic        query_hold;
  logic        query_crossed;
  logic        query_touched;
  logic        trigger_busy;

  crs_bank_trigger u_trigger (
    .clk           (gated_clk),
    .rst_n         (bank_rst_n),
    .init_done     (init_done),
    .trade_valid   (trade_valid),
    .trade_index   (trade_index),
    .trade_price   (trade_price),
    .band_base     (trade_base),
    .band_shift    (trade_shift),
    .band_enable   (trade_enable),
    .clear         (commit || !init_done),
    .clear_index   (init_done ? commit_index : init_count[4:0]),
    .start_valid   (start_valid),
    .start_row     (start_row),
    .start_count   (start_count),
    .start_take    (start_take),
    .second_valid  (second_valid),
    .second_row    (second_row),
    .second_count  (second_count),
    .second_ready  (second_ready),
    .second_take   (second_take),
    .walker_active (walker_active),
    .walker_row    (walker_row),
    .walker_mask   (walker_mask),
    .query_row     (query_row),
    .query_level   (query_level),
    .query_hold    (query_hold),
    .query_crossed (query_crossed),
    .query_touched (query_touched),
    .busy          (trigger_busy)
  );

  // REQUEST CHECKS
  logic       check_valid;
  logic [3:0] check_code;
  logic [4:0] check_level;
  logic       check_due;
  logic       check_wait;
  logic       check_busy;

  crs_bank_precheck u_precheck (
    .clk            (gated_clk),
    .rst_n          (bank_rst_n),
    .head_valid     (request_valid),
    .head_data      (request_data),
    .next_valid     (request_next_valid),
    .next_data      (request_next_data),
    .request_active (request_active),
    .pop            (request_pop),
    .commit         (commit),
    .current_tick   (tick),
    .band_port_free (check_band_grant),
    .band_index     (check_band_index),
    .band_base      (band_base),
    .band_shift     (band_shift),
    .band_enable    (band_enable),
    .check_valid    (check_valid),
    .check_code     (check_code),
    .check_level    (check_level),
    .check_due      (check_due),
    .check_wait     (check_wait),
    .busy           (check_busy)
  );

  // HANDLE STATE
  // The walker uses the one port in its DATA cycle and the engine in every other cycle.
  logic [7:0] state_handle;
  logic       state_live;
  logic       state_skip;
  logic [7:0] engine_state_handle;
  logic       engine_set_live;
  logic       engine_clear_live;
  logic       engine_set_skip;
  logic       engine_set_unlink;
  logic       engine_clear_unlink;
  logic       engine_toggle_time;
  logic       walker_data;
  logic [7:0] walker_state_handle;
  logic       walker_clear_live;
  logic       walker_set_unlink;
  logic       walker_clear_skip;
  logic       allocate;
  logic       candidate_ready;
  logic       candidate_found;
  logic [7:0] candidate;
  logic       handles_busy;
  logic       owed_valid;
  logic [7:0] owed_handle;

  always_comb begin
    if (!init_done) begin
      state_handle = init_count;
    end else if (walker_data) begin
      state_handle = walker_state_handle;
    end else begin
      state_handle = engine_state_handle;
    end
  end

  crs_bank_handles u_handles (
    .clk             (gated_clk),
    .rst_n           (bank_rst_n),
    .init_done       (init_done),
    .handle          (state_handle),
    .clear_all       (!init_done),
    .set_live        (!walker_data && engine_set_live),
    .clear_live      (walker_data ? walker_clear_live : engine_clear_live),
    .set_skip        (!walker_data && engine_set_skip),
    .clear_skip      (walker_data && walker_clear_skip),
    .set_unlink      (walker_data ? walker_set_unlink : engine_set_unlink),
    .clear_unlink    (!walker_data && engine_clear_unlink),
    .toggle_time     (!walker_data && engine_toggle_time),
    .live            (state_live),
    .skip            (state_skip),
    .allocate        (allocate),
    .candidate_ready (candidate_ready),
    .candidate_found (candidate_found),
    .candidate       (candidate),
    .busy            (handles_busy),
    .owed_valid      (owed_valid),
    .owed_handle     (owed_handle),
    .owed_take       (owed_push)
  );

  // OWED UNLINKS
  // One is sent only while the queue holds at most one request, so that the
  // engine, which takes a request that needs the wheel while the queue holds at
  // most two, always finds room for it.
  assign owed_push = owed_valid && wheel_count <= 3'd1;

  assign owed_data = '{op: WHEEL_UNLINK, reinsert: 1'b0, local_handle: owed_handle, release_tick: 32'd0};

  // RESTING COUNTS
  logic       engine_count_change;
  logic       engine_count_increment;
  logic [4:0] engine_count_index;
  logic       walker_count_down;
  logic [4:0] walker_count_index;

  assign count_change = walker_data ? walker_count_down : engine_count_change;

  assign count_increment = !walker_data && engine_count_increment;

  assign count_index = walker_data ? walker_count_index : engine_count_index;

  // RAMS
  logic         head_ce;
  logic         head_we;
  logic [5:0]   head_addr;
  logic [255:0] head_wdata;
  logic [255:0] head_rdata;
  logic         record_ce;
  logic         record_we;
  logic [7:0]   record_addr;
  logic [127:0] record_wdata;
  logic [127:0] record_rdata;

  crs_sram_64x256 u_head_ram (
    .clk   (gated_clk),
    .ce    (head_ce),
    .we    (head_we),
    .addr  (head_addr),
    .wdata (head_wdata),
    .rdata (head_rdata)
  );

  crs_sram_256x128 u_record_ram (
    .clk   (gated_clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_addr),
    .wdata (record_wdata),
    .rdata (record_rdata)
  );

  // The crossbar owns this port through the input registers, and its read data leave
  // straight from the RAM, one free-clock cycle after the registered link_ce.
  // A write that keeps a field of the old word reads the word first and writes the
  // merged word in the next cycle, in which the crossbar sends no access.
  logic        update_valid;
  logic [7:0]  update_addr;
  logic [1:0]  update_keep;
  logic [10:0] update_value;
  logic        link_ram_ce;
  logic        link_ram_we;
  logic [7:0]  link_ram_addr;
  logic [31:0] link_ram_wdata;
  link_t       link_old;
  link_t       link_new;
  link_t       link_merged;

  assign link_new = link_t'(link_wdata_held);

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= link_ce_held && link_we_held && link_keep_held != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    update_addr <= link_addr_held;
    update_keep <= link_keep_held;
    update_value <= link_keep_held[1] ? link_new.next : link_new.prev;
  end

  assign link_old = link_t'(link_rdata);

  always_comb begin
    link_merged = link_old;
    if (!update_keep[1]) begin
      link_merged.prev = update_value;
    end
    if (!update_keep[0]) begin
      link_merged.next = update_value;
    end
  end

  always_comb begin
    link_ram_ce = link_ce_held;
    link_ram_we = link_we_held && link_keep_held == 2'b00;
    link_ram_addr = link_addr_held;
    link_ram_wdata = link_wdata_held;
    if (update_valid) begin
      link_ram_ce = 1'b1;
      link_ram_we = 1'b1;
      link_ram_addr = update_addr;
      link_ram_wdata = link_merged;
    end
  end

  crs_sram_256x32 u_link_ram (
    .clk   (clk),
    .ce    (link_ram_ce),
    .we    (link_ram_we),
    .addr  (link_ram_addr),
    .wdata (link_ram_wdata),
    .rdata (link_rdata)
  );

  // WALKER
  logic         engine_idle;
  logic         engine_record_free;
  logic         engine_head_busy;
  logic         walker_head_ce;
  logic         walker_head_we;
  logic [5:0]   walker_head_addr;
  logic [4:0]   walker_level;
  logic         walker_head_write;
  logic         walker_record_want;
  logic         walker_record_ce;
  logic [7:0]   walker_record_addr;
  logic         walker_release_free;
  logic         walker_release_reserve;
  logic         walker_release_load;
  logic [127:0] walker_release_data;

  crs_bank_walker u_walker (
    .clk              (gated_clk),
    .rst_n            (bank_rst_n),
    .bank_id          (bank_number),
    .start_valid      (start_valid),
    .start_row        (start_row),
    .start_count      (start_count),
    .start_allowed    (engine_idle),
    .start_take       (start_take),
    .second_valid     (second_valid),
    .second_row       (second_row),
    .second_count     (second_count),
    .second_ready     (second_ready),
    .second_take      (second_take),
    .band_request     (walker_band_request),
    .band_index       (walker_band_index),
    .band_grant       (walker_band_grant),
    .band_base        (band_base),
    .band_shift       (band_shift),
    .active           (walker_active),
    .row              (walker_row),
    .mask             (walker_mask),
    .engine_head_busy (engine_head_busy),
    .head_ce          (walker_head_ce),
    .head_we          (walker_head_we),
    .head_addr        (walker_head_addr),
    .level            (walker_level),
    .head_rdata       (head_rdata),
    .head_write       (walker_head_write),
    .record_allowed   (engine_record_free),
    .record_want      (walker_record_want),
    .record_ce        (walker_record_ce),
    .record_addr      (walker_record_addr),
    .record_rdata     (record_rdata),
    .data             (walker_data),
    .state_handle     (walker_state_handle),
    .state_live       (state_live),
    .state_skip       (state_skip),
    .clear_live       (walker_clear_live),
    .set_unlink       (walker_set_unlink),
    .clear_skip       (walker_clear_skip),
    .release_free     (walker_release_free),
    .release_reserve  (walker_release_reserve),
    .release_load     (walker_release_load),
    .release_data     (walker_release_data),
    .count_down       (walker_count_down),
    .count_index      (walker_count_index)
  );

  // ENGINE
  logic         engine_head_ce;
  logic         engine_head_we;
  logic [5:0]   engine_head_addr;
  logic [4:0]   engine_level;
  logic [7:0]   engine_head_value;
  logic         engine_record_ce;
  logic         engine_record_we;
  logic [7:0]   engine_record_addr;
  logic [127:0] engine_record_wdata;
  logic         engine_release_free;
  logic         engine_release_want;
  logic         engine_release_load;
  logic [127:0] engine_release_data;
  logic         engine_busy;
  logic         engine_ack_valid;
  logic         ack_send;

  crs_bank_engine u_engine (
    .clk                (gated_clk),
    .rst_n              (bank_rst_n),
    .bank_id            (bank_number),
    .init_done          (init_done),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .check_valid        (check_valid),
    .check_code         (check_code),
    .check_level        (check_level),
    .check_due          (check_due),
    .check_wait         (check_wait),
    .request_active     (request_active),
    .request_pop        (request_pop),
    .completion_valid   (completion_valid),
    .completion         (completion_data),
    .completion_pop     (completion_pop),
    .state_handle       (engine_state_handle),
    .state_live         (state_live),
    .set_live           (engine_set_live),
    .clear_live         (engine_clear_live),
    .set_skip           (engine_set_skip),
    .set_unlink         (engine_set_unlink),
    .clear_unlink       (engine_clear_unlink),
    .toggle_time        (engine_toggle_time),
    .candidate_ready    (candidate_ready),
    .candidate_found    (candidate_found),
    .candidate          (candidate),
    .allocate           (allocate),
    .walker_start       (start_take || second_take),
    .walker_active      (walker_active),
    .walker_row         (walker_row),
    .walker_mask        (walker_mask),
    .walker_data        (walker_data),
    .walker_head_write  (walker_head_write),
    .walker_record_want (walker_record_want),
    .idle               (engine_idle),
    .record_free        (engine_record_free),
    .head_busy          (engine_head_busy),
    .query_row          (query_row),
    .query_level        (query_level),
    .query_hold         (query_hold),
    .query_crossed      (query_crossed),
    .query_touched      (query_touched),
    .count_change       (engine_count_change),
    .count_increment    (engine_count_increment),
    .count_index        (engine_count_index),
    .band_write_pending (band_pending),
    .band_request       (engine_band_request),
    .band_index         (engine_band_index),
    .band_base          (band_base),
    .band_shift         (band_shift),
    .record_ce          (engine_record_ce),
    .record_we          (engine_record_we),
    .record_addr        (engine_record_addr),
    .record_wdata       (engine_record_wdata),
    .record_rdata       (record_rdata),
    .head_ce            (engine_head_ce),
    .head_we            (engine_head_we),
    .head_addr          (engine_head_addr),
    .head_level         (engine_level),
    .head_value         (engine_head_value),
    .head_rdata         (head_rdata),
    .current_tick       (tick),
    .wheel_count        (wheel_count),
    .wheel_push         (engine_wheel_push),
    .wheel_push_data    (engine_wheel_data),
    .reinsert_push      (reinsert_push),
    .reinsert_data      (reinsert_data),
    .ack_valid          (engine_ack_valid),
    .ack_ready          (ack_send),
    .ack_data           (ack_data),
    .release_free       (engine_release_free),
    .release_want       (engine_release_want),
    .release_load       (engine_release_load),
    .release_data       (engine_release_data),
    .busy               (engine_busy)
  );

  // RAM PORTS
  // Every head write but the initialization replaces one level of the row read in the
  // cycle before. The walker clears a drained level, and the engine links or unlinks.
  logic [4:0]   head_level;
  logic [7:0]   head_value;
  logic [255:0] head_row;

  assign head_level = walker_head_write ? walker_level : engine_level;

  assign head_value = walker_head_write ? NULL_LOCAL : engine_head_value;

  // A constant select per level. A write to a part select at a variable offset becomes
  // a shift by a negative amount in synthesis, which the simulator reads as zero in the
  // written netlist.
  always_comb begin
    for (int entry = 0; entry < LEVELS; entry++) begin
      head_row[8*entry +: 8] = head_level == 5'(entry) ? head_value : head_rdata[8*entry +: 8];
    end
  end

  assign head_wdata = init_done ? head_row : '1;

  always_comb begin
    if (!init_done) begin
      head_ce = init_count < 8'd64;
      head_we = 1'b1;
      head_addr = init_count[5:0];
    end else if (walker_head_ce) begin
      head_ce = 1'b1;
      head_we = walker_head_we;
      head_addr = walker_head_addr;
    end else begin
      head_ce = engine_head_ce;
      head_we = engine_head_we;
      head_addr = engine_head_addr;
    end
  end

  assign record_wdata = init_done ? engine_record_wdata : init_record;

  always_comb begin
    if (!init_done) begin
      record_ce = 1'b1;
      record_we = 1'b1;
      record_addr = init_count;
    end else if (walker_record_ce) begin
      record_ce = 1'b1;
      record_we = 1'b0;
      record_addr = walker_record_addr;
    end else begin
      record_ce = engine_record_ce;
      record_we = engine_record_we;
      record_addr = engine_record_addr;
    end
  end

  // ACK OUTPUT
  // The engine's ack leaves as a one-cycle pulse when the ack merge's entry for this
  // bank is free, which its credit says. The data come from the engine's ack register,
  // which the engine does not load in the cycle in which it sends.
  logic ack_credit_held;
  logic ack_credit_now;

  assign ack_credit_now = ack_credit_held || ack_credit_in;

  assign ack_send = engine_ack_valid && ack_credit_now;

  always_ff @(posedge gated_clk) begin
    if (!bank_rst_n) begin
      ack_valid <= 1'b0;
      ack_credit_held <= 1'b1;
    end else begin
      ack_valid <= ack_send;
      ack_credit_held <= ack_credit_now && !ack_send;
    end
  end

  // RELEASES
  logic release_busy;

  crs_bank_release u_release (
    .clk            (gated_clk),
    .rst_n          (bank_rst_n),
    .engine_want    (engine_release_want),
    .engine_load    (engine_release_load),
    .engine_data    (engine_release_data),
    .engine_free    (engine_release_free),
    .walker_reserve (walker_release_reserve),
    .walker_load    (walker_release_load),
    .walker_data    (walker_release_data),
    .walker_free    (walker_release_free),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_credit     (release_credit_in),
    .busy           (release_busy)
  );

  // GATE ENABLE
  // The wake input covers what arrives at the input registers: market data, credits,
  // band writes, requests and completions.
  assign gate_enable = !bank_rst_n || wake_held || !init_done || band_pending || request_valid
                       || completion_valid || queued_valid || wheel_req_valid
                       || wheel_cpl_pop || engine_busy || ack_valid || walker_active
                       || release_busy || band_busy || trigger_busy || check_busy || handles_busy;

endmodule
