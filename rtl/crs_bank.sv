// Price bank that holds the price lists, handles and releases of 32 instruments.
module crs_bank
  import crs_pkg::*;
#(
  parameter logic [2:0] BANK_ID = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [47:0]  ack_data,
  input  logic         md_valid,
  input  logic [63:0]  md_data,
  input  logic         band_valid,
  input  band_write_t  band_write,
  output logic         band_done,
  output logic         band_refused,
  input  logic [31:0]  current_tick,
  output logic         wheel_req_valid,
  input  logic         wheel_req_ready,
  output wheel_req_t   wheel_req,
  input  logic         wheel_cpl_valid,
  input  wheel_cpl_t   wheel_cpl,
  output logic         wheel_cpl_pop,
  input  logic         link_ce,
  input  logic         link_we,
  input  logic [7:0]   link_addr,
  input  logic [31:0]  link_wdata,
  output logic [31:0]  link_rdata,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,
  output logic         init_done
);

  // CLOCK GATE
  // Input registers run on the free clock and everything else on the gated clock. The
  // enable is decoded from flops only (the input registers' valid bits and the busy
  // state of each unit), so the latch in the gate has it a whole phase early.
  logic gated_clk;
  logic gate_enable;

  crs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MARKET DATA INPUT REGISTER (EDGE 1)
  md_t         md;
  logic        trade_valid;
  logic [4:0]  trade_index;
  logic [31:0] trade_price;

  assign md = md_t'(md_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trade_valid <= 1'b0;
    end else begin
      trade_valid <= md_valid && md.instrument[7:5] == BANK_ID;
    end
  end

  always_ff @(posedge clk) begin
    if (md_valid) begin
      trade_index <= md.instrument[4:0];
      trade_price <= md.price;
    end
  end

  // BAND WRITE REGISTER
  logic        band_pending;
  band_write_t band_staged;
  logic        band_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_pending <= 1'b0;
    end else if (band_valid) begin
      band_pending <= 1'b1;
    end else if (band_take) begin
      band_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (band_valid) begin
      band_staged <= band_write;
    end
  end

  // REQUEST QUEUE
  logic         request_valid;
  logic [127:0] request_data;
  logic         request_next_valid;
  logic [127:0] request_next_data;
  logic         request_pop;
  logic         request_active;

  crs_bank_fifo #(
    .WIDTH      (128),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) u_queue (
    .write_clk        (clk),
    .read_clk         (gated_clk),
    .rst_n            (rst_n),
    .push_first       (req_valid && req_ready),
    .push_first_data  (req_data),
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
  logic       completion_valid;
  logic [9:0] completion_data;
  logic       completion_pop;

  crs_bank_fifo #(
    .WIDTH      (10),
    .DEPTH      (8),
    .COUNT_BITS (4)
  ) u_completions (
    .write_clk        (clk),
    .read_clk         (gated_clk),
    .rst_n            (rst_n),
    .push_first       (wheel_cpl_valid),
    .push_first_data  (wheel_cpl),
    .push_second      (1'b0),
    .push_second_data (10'd0),
    .pop              (completion_pop),
    .head_valid       (completion_valid),
    .head_data        (completion_data),
    .next_valid       (),
    .next_data        (),
    .count            (),
    .room             ()
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      wheel_cpl_pop <= 1'b0;
    end else begin
      wheel_cpl_pop <= completion_pop;
    end
  end

  // WHEEL REQUEST FIFO
  logic       walker_wheel_push;
  wheel_req_t walker_wheel_data;
  logic       engine_wheel_push;
  wheel_req_t engine_wheel_data;
  logic [2:0] wheel_count;
  logic       queued_valid;
  wheel_req_t queued_request;
  logic       reinsert_push;
  wheel_req_t reinsert_data;
  logic       reinsert_valid;
  wheel_req_t reinsert_request;

  crs_bank_fifo #(
    .WIDTH      ($bits(wheel_req_t)),
    .DEPTH      (4),
    .COUNT_BITS (3)
  ) u_wheel_requests (
    .write_clk        (gated_clk),
    .read_clk         (gated_clk),
    .rst_n            (rst_n),
    .push_first       (walker_wheel_push),
    .push_first_data  (walker_wheel_data),
    .push_second      (engine_wheel_push),
    .push_second_data (engine_wheel_data),
    .pop              (queued_valid && wheel_req_ready && !reinsert_valid),
    .head_valid       (queued_valid),
    .head_data        (queued_request),
    .next_valid       (),
    .next_data        (),
    .count            (wheel_count),
    .room             ()
  );

  // RE-INSERT REGISTER
  // A re-insert answers a cascade and is always taken at once, so it goes ahead of
  // the queued requests and never waits behind one.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reinsert_valid <= 1'b0;
    end else begin
      reinsert_valid <= reinsert_push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reinsert_push) begin
      reinsert_request <= reinsert_data;
    end
  end

  assign wheel_req_valid = reinsert_valid || queued_valid;

  assign wheel_req = reinsert_valid ? reinsert_request : queued_request;

  // INITIALIZATION
  // Heads become null, and every record takes generation 4095 so that the first
  // allocation of each handle carries 0.
  logic [7:0] init_count;
  record_t    init_record;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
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
    .rst_n           (rst_n),
    .init_done       (init_done),
    .init_index      (init_count[4:0]),
    .write_pending   (band_pending),
    .write_data      (band_staged),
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
    .rst_n         (rst_n),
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
    .rst_n          (rst_n),
    .head_valid     (request_valid),
    .head_data      (request_data),
    .next_valid     (request_next_valid),
    .next_data      (request_next_data),
    .request_active (request_active),
    .pop            (request_pop),
    .commit         (commit),
    .current_tick   (current_tick),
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
    .rst_n           (rst_n),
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
    .busy            (handles_busy)
  );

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

  // The crossbar owns this port and expects read data one free-clock cycle after link_ce.
  crs_sram_256x32 u_link_ram (
    .clk   (clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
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

  crs_bank_walker #(
    .BANK_ID (BANK_ID)
  ) u_walker (
    .clk              (gated_clk),
    .rst_n            (rst_n),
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
    .wheel_count      (wheel_count),
    .wheel_push       (walker_wheel_push),
    .wheel_push_data  (walker_wheel_data),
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

  crs_bank_engine #(
    .BANK_ID (BANK_ID)
  ) u_engine (
    .clk                (gated_clk),
    .rst_n              (rst_n),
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
    .current_tick       (current_tick),
    .wheel_count        (wheel_count),
    .wheel_push         (engine_wheel_push),
    .wheel_push_data    (engine_wheel_data),
    .reinsert_push      (reinsert_push),
    .reinsert_data      (reinsert_data),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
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
    for (int k = 0; k < LEVELS; k++) begin
      head_row[8*k +: 8] = head_level == 5'(k) ? head_value : head_rdata[8*k +: 8];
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

  // RELEASES
  logic release_busy;

  crs_bank_release u_release (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .engine_want    (engine_release_want),
    .engine_load    (engine_release_load),
    .engine_data    (engine_release_data),
    .engine_free    (engine_release_free),
    .walker_reserve (walker_release_reserve),
    .walker_load    (walker_release_load),
    .walker_data    (walker_release_data),
    .walker_free    (walker_release_free),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .busy           (release_busy)
  );

  // GATE ENABLE
  assign gate_enable = !rst_n || !init_done || trade_valid || band_pending || request_valid
                       || completion_valid || wheel_req_valid || wheel_cpl_pop || engine_busy
                       || walker_active || release_busy || band_busy || trigger_busy
                       || check_busy || handles_busy;

endmodule
