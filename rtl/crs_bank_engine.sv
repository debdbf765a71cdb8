// Bank engine that runs one request or wheel completion at a time over the record and head RAMs.
module crs_bank_engine
  import crs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  input  logic         init_done,
  // request queue head and its checks
  input  logic         request_valid,
  input  logic [127:0] request_data,
  input  logic         check_valid,
  input  logic [3:0]   check_code,
  input  logic [4:0]   check_level,
  input  logic         check_due,
  input  logic         check_wait,
  output logic         request_active,
  output logic         request_pop,
  // wheel completions
  input  logic         completion_valid,
  input  wheel_cpl_t   completion,
  output logic         completion_pop,
  // handle state
  output logic [7:0]   state_handle,
  input  logic         state_live,
  output logic         set_live,
  output logic         clear_live,
  output logic         set_skip,
  output logic         set_unlink,
  output logic         clear_unlink,
  output logic         toggle_time,
  input  logic         candidate_ready,
  input  logic         candidate_found,
  input  logic [7:0]   candidate,
  output logic         allocate,
  // walker
  input  logic         walker_start,
  input  logic         walker_active,
  input  logic [5:0]   walker_row,
  input  logic [31:0]  walker_mask,
  input  logic         walker_data,
  input  logic         walker_head_write,
  input  logic         walker_record_want,
  output logic         idle,
  output logic         record_free,
  output logic         head_busy,
  // trigger state test of an add
  output logic [5:0]   query_row,
  output logic [4:0]   query_level,
  input  logic         query_hold,
  input  logic         query_crossed,
  input  logic         query_touched,
  // resting priced orders
  output logic         count_change,
  output logic         count_increment,
  output logic [4:0]   count_index,
  input  logic         band_write_pending,
  // band read for release prices
  output logic         band_request,
  output logic [4:0]   band_index,
  input  logic [31:0]  band_base,
  input  logic [3:0]   band_shift,
  // record RAM
  output logic         record_ce,
  output logic         record_we,
  output logic [7:0]   record_addr,
  output logic [127:0] record_wdata,
  input  logic [127:0] record_rdata,
  // head RAM
  output logic         head_ce,
  output logic         head_we,
  output logic [5:0]   head_addr,
  output logic [4:0]   head_level,
  output logic [7:0]   head_value,
  input  logic [255:0] head_rdata,
  // wheel requests
  input  logic [31:0]  current_tick,
  input  logic [2:0]   wheel_count,
  output logic         wheel_push,
  output wheel_req_t   wheel_push_data,
  output logic         reinsert_push,
  output wheel_req_t   reinsert_data,
  // acks
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [47:0]  ack_data,
  // releases
  input  logic         release_free,
  output logic         release_want,
  output logic         release_load,
  output logic [127:0] release_data,
  output logic         busy
);

  typedef enum logic [4:0] {
    IDLE,
    ADD_FIRST,
    ADD_TAIL,
    ADD_LINK_HEAD,
    ADD_LINK_TAIL,
    ADD_RECORD,
    ADD_RELEASE,
    CANCEL_CHECK,
    TIME_READ,
    TIME_DECIDE,
    TIME_RELEASE,
    UNLINK_HEAD_READ,
    UNLINK_HEAD_WRITE,
    UNLINK_WRITE_NEXT
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;

  add_req_t    add;
  cancel_req_t cancel;
  record_t     record;
  record_t     buffer;

  assign add = add_req_t'(request_data);

  assign cancel = cancel_req_t'(request_data);

  assign record = record_t'(record_rdata);

  // OPERATION REGISTERS
  logic [7:0]  handle;
  logic [4:0]  level;
  logic [5:0]  row;
  logic        link;
  logic        insert;
  logic [1:0]  reason;
  logic [11:0] generation;
  logic [7:0]  first;
  logic [7:0]  tail;
  logic        single;
  logic [7:0]  prev;
  logic [7:0]  next;
  logic        alone;
  logic        pair;
  logic        unlink_list;
  logic        cascade;
  logic [3:0]  shift;
  logic [31:0] base;
  logic [31:0] price;
  logic        read_last;

  // DISPATCH
  logic       live;
  logic       drained_record;
  logic       drained_buffer;
  logic [3:0] add_code;
  logic       price_crossed;
  logic       add_link;
  logic       add_insert;
  logic       resources;
  logic       take_completion;
  logic       take_request;
  logic       take_add;
  logic       take_reject;
  logic       take_cancel;
  logic       completion_needs_record;
  logic [31:0] distance;
  logic       due;
  logic       query_fresh;
  logic       hold;
  logic       crossed;

  // The walker updates handle state only in its DATA cycle, in which the engine takes no
  // completion and changes no state, so the two never decide on a handle in one cycle.
  assign live = state_live;

  assign query_row = {add.instrument[4:0], add.side};

  assign query_level = check_level;

  assign price_crossed = add.has_price && crossed;

  // A priced add that the last trade crosses leaves at once by price, before a due time.
  assign add_link = add.has_price && !price_crossed && !check_due;

  // The trigger state test of the queue head is registered. It is fresh when the head,
  // its checks and the trigger state of its side stayed as they were in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_fresh <= 1'b0;
    end else begin
      query_fresh <= request_valid && check_valid && !request_pop && !query_touched
                     && !walker_start;
    end
  end

  always_ff @(posedge clk) begin
    hold <= query_hold;
    crossed <= query_crossed;
  end

  assign add_insert = check_wait && !price_crossed;

  always_comb begin
    add_code = check_code;
    if (check_code == REJ_NONE && !candidate_found) begin
      add_code = REJ_FULL;
    end
  end

  assign completion_needs_record = (completion.kind == WHEEL_TIME_RELEASE
                                    || completion.kind == WHEEL_CASCADE) && live;

  assign take_completion = state == IDLE && init_done && completion_valid && !walker_start
                           && !walker_data && !(completion_needs_record && walker_record_want);

  // Every request reserves a wheel request slot and the ack register before it starts,
  // so nothing waits on the wheel or the ack merge in the middle of an operation. Cancels
  // need no checks. The ack register drives the bank's ack data pins, so a reject, which
  // loads it at once, also waits for the cycle in which the last ack is sent.
  assign resources = init_done && (!ack_valid || ack_ready) && wheel_count <= 3'd2 && !walker_start
                     && !walker_record_want && !walker_head_write && !completion_valid;

  always_comb begin
    take_request = 1'b0;
    if (state == IDLE && request_valid && resources) begin
      if (add.opcode != OP_ADD) begin
        take_request = 1'b1;
      end else if (!check_valid) begin
        take_request = 1'b0;
      end else if (check_code != REJ_NONE) begin
        take_request = !ack_valid;
      end else if (!candidate_found) begin
        take_request = candidate_ready && !ack_valid;
      end else if (candidate_ready && (!add.has_price || (query_fresh && !hold))) begin
        take_request = 1'b1;
      end
    end
  end

  assign take_cancel = take_request && add.opcode != OP_ADD;

  assign take_reject = take_request && add.opcode == OP_ADD && add_code != REJ_NONE;

  // No add starts while a band write waits, so the commit sees every add that links.
  assign take_add = take_request && add.opcode == OP_ADD && add_code == REJ_NONE
                    && !band_write_pending;

  // The list named by a cancel's record is tested against the walker's range directly
  // from the RAM output; a time release tests it from the record buffer.
  assign drained_record = walker_active && walker_row == {record.index, record.side}
                          && walker_mask[record.level];

  assign drained_buffer = walker_active && walker_row == {buffer.index, buffer.side}
                          && walker_mask[buffer.level];

  // A cascaded order that is due by now leaves at once instead of going back in. The
  // test is registered from the RAM output.
  assign distance = record.release_tick - current_tick;

  always_ff @(posedge clk) begin
    if (state == TIME_READ) begin
      due <= distance == 32'd0 || distance[31];
    end
  end

  // ADD AND CANCEL DECISIONS ON THE RAM OUTPUTS
  logic [7:0] first_now;
  logic       extend;
  logic       cancel_accept;
  logic       cancel_unlink;

  assign first_now = head_rdata[8*level +: 8];

  assign extend = link && first_now != NULL_LOCAL;

  assign cancel_accept = live && record.generation == cancel.generation;

  assign cancel_unlink = cancel_accept && record.has_price && !drained_record;

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_completion) begin
          if (completion_needs_record) begin
            state_next = TIME_READ;
          end
        end else if (take_cancel) begin
          state_next = CANCEL_CHECK;
        end else if (take_add) begin
          state_next = ADD_FIRST;
        end
      end
      ADD_FIRST: begin
        if (extend) begin
          state_next = ADD_TAIL;
        end else if (reason != 2'b00) begin
          state_next = ADD_RELEASE;
        end else begin
          state_next = IDLE;
        end
      end
      ADD_TAIL: begin
        state_next = ADD_LINK_HEAD;
      end
      ADD_LINK_HEAD: begin
        state_next = single ? ADD_RECORD : ADD_LINK_TAIL;
      end
      ADD_LINK_TAIL: begin
        state_next = ADD_RECORD;
      end
      ADD_RECORD: begin
        state_next = IDLE;
      end
      ADD_RELEASE: begin
        if (release_free) begin
          state_next = IDLE;
        end
      end
      CANCEL_CHECK: begin
        state_next = cancel_unlink ? UNLINK_HEAD_READ : IDLE;
      end
      TIME_READ: begin
        state_next = TIME_DECIDE;
      end
      TIME_DECIDE: begin
        state_next = live && (!cascade || due) ? TIME_RELEASE : IDLE;
      end
      TIME_RELEASE: begin
        if (release_free) begin
          state_next = unlink_list ? UNLINK_HEAD_READ : IDLE;
        end
      end
      UNLINK_HEAD_READ: begin
        if (!walker_head_write) begin
          state_next = UNLINK_HEAD_WRITE;
        end
      end
      UNLINK_HEAD_WRITE: begin
        state_next = alone || pair ? IDLE : UNLINK_WRITE_NEXT;
      end
      UNLINK_WRITE_NEXT: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (take_completion) begin
        handle <= completion.local_handle;
        cascade <= completion.kind == WHEEL_CASCADE;
      end else begin
        handle <= add.opcode == OP_ADD ? candidate : cancel.handle[7:0];
        level <= check_level;
        row <= query_row;
        link <= add_link;
        insert <= add_insert;
        if (price_crossed) begin
          reason <= REASON_PRICE;
        end else if (add.has_time && check_due) begin
          reason <= REASON_TIME;
        end else begin
          reason <= 2'b00;
        end
      end
    end
    if (state == ADD_FIRST) begin
      generation <= record.generation + 12'd1;
      first <= first_now;
    end
    if (state == ADD_TAIL) begin
      tail <= record.prev;
      single <= record.prev == first;
    end
    if (state == CANCEL_CHECK) begin
      prev <= record.prev;
      next <= record.next;
      level <= record.level;
      row <= {record.index, record.side};
      alone <= record.next == handle;
      pair <= record.prev == record.next;
    end
    if (state == TIME_DECIDE) begin
      prev <= buffer.prev;
      next <= buffer.next;
      level <= buffer.level;
      row <= {buffer.index, buffer.side};
      alone <= buffer.next == handle;
      pair <= buffer.prev == buffer.next;
      unlink_list <= buffer.has_price && !drained_buffer;
    end
    if (state == TIME_DECIDE) begin
      shift <= band_shift;
      base <= band_base;
    end
  end

  // RECORD BUFFER
  // Holds the word read in the previous cycle, for the write that changes one link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= record_ce && !record_we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      buffer <= record;
    end
  end

  // RECORD RAM
  // An add that does not extend a list writes its record in ADD_FIRST, with the
  // generation read in the cycle before.
  record_t     new_record;
  record_t     write_word;
  logic [11:0] new_generation;

  assign new_generation = state == ADD_FIRST ? record.generation + 12'd1 : generation;

  always_comb begin
    new_record.spare = 5'd0;
    new_record.prev = state == ADD_RECORD ? tail : handle;
    new_record.next = state == ADD_RECORD ? first : handle;
    new_record.level = level;
    new_record.side = add.side;
    new_record.kind = add.kind;
    new_record.has_price = link;
    new_record.has_time = insert;
    new_record.index = add.instrument[4:0];
    new_record.release_tick = add.release_tick;
    new_record.generation = new_generation;
    new_record.quantity = add.quantity;
    new_record.client_tag = add.client_tag;
  end

  assign record_wdata = write_word;

  always_comb begin
    record_ce = 1'b0;
    record_we = 1'b0;
    record_addr = handle;
    write_word = buffer;
    case (state)
      IDLE: begin
        if (take_completion && completion_needs_record) begin
          record_ce = 1'b1;
          record_addr = completion.local_handle;
        end else if (take_cancel) begin
          record_ce = 1'b1;
          record_addr = cancel.handle[7:0];
        end else if (take_add) begin
          record_ce = 1'b1;
          record_addr = candidate;
        end
      end
      ADD_FIRST: begin
        record_ce = 1'b1;
        if (extend) begin
          record_addr = first_now;
        end else begin
          record_we = 1'b1;
          write_word = new_record;
        end
      end
      ADD_TAIL: begin
        if (record.prev != first) begin
          record_ce = 1'b1;
          record_addr = record.prev;
        end
      end
      ADD_LINK_HEAD: begin
        record_ce = 1'b1;
        record_we = 1'b1;
        record_addr = first;
        write_word.prev = handle;
        if (single) begin
          write_word.next = handle;
        end
      end
      ADD_LINK_TAIL: begin
        record_ce = 1'b1;
        record_we = 1'b1;
        record_addr = tail;
        write_word.next = handle;
      end
      ADD_RECORD: begin
        record_ce = 1'b1;
        record_we = 1'b1;
        write_word = new_record;
      end
      CANCEL_CHECK: begin
        if (cancel_unlink && record.next != handle) begin
          record_ce = 1'b1;
          record_addr = record.prev;
        end
      end
      TIME_RELEASE: begin
        if (release_free && unlink_list && !alone) begin
          record_ce = 1'b1;
          record_addr = prev;
        end
      end
      UNLINK_HEAD_READ: begin
        if (!walker_head_write && !alone && !pair) begin
          record_ce = 1'b1;
          record_addr = next;
        end
      end
      UNLINK_HEAD_WRITE: begin
        if (!alone) begin
          record_ce = 1'b1;
          record_we = 1'b1;
          record_addr = prev;
          write_word.next = next;
          if (pair) begin
            write_word.prev = next;
          end
        end
      end
      UNLINK_WRITE_NEXT: begin
        record_ce = 1'b1;
        record_we = 1'b1;
        record_addr = next;
        write_word.prev = prev;
      end
      default: begin
      end
    endcase
  end

  assign record_free = state == IDLE || state == TIME_DECIDE || state == ADD_RELEASE;

  // HEAD RAM
  // A write replaces the head of one level in the row read in the cycle before.
  assign head_level = level;

  assign head_value = state == ADD_FIRST ? handle : (alone ? NULL_LOCAL : next);

  always_comb begin
    head_ce = 1'b0;
    head_we = 1'b0;
    head_addr = row;
    case (state)
      IDLE: begin
        if (!take_completion && take_add && add_link) begin
          head_ce = 1'b1;
          head_addr = query_row;
        end
      end
      ADD_FIRST: begin
        if (link && first_now == NULL_LOCAL) begin
          head_ce = 1'b1;
          head_we = 1'b1;
        end
      end
      UNLINK_HEAD_READ: begin
        if (!walker_head_write) begin
          head_ce = 1'b1;
        end
      end
      UNLINK_HEAD_WRITE: begin
        if (head_rdata[8*level +: 8] == handle) begin
          head_ce = 1'b1;
          head_we = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // The walker reads the head RAM only in a cycle that this read-modify-write leaves free.
  assign head_busy = head_ce || state == ADD_FIRST || state == UNLINK_HEAD_WRITE;

  // HANDLE STATE
  assign state_handle = state == IDLE ? completion.local_handle : handle;

  assign allocate = state == IDLE && !take_completion && take_add;

  always_comb begin
    set_live = 1'b0;
    clear_live = 1'b0;
    set_skip = 1'b0;
    set_unlink = 1'b0;
    clear_unlink = 1'b0;
    toggle_time = 1'b0;
    case (state)
      IDLE: begin
        if (take_completion) begin
          case (completion.kind)
            WHEEL_UNLINKED: begin
              clear_unlink = 1'b1;
            end
            WHEEL_NOT_LINKED: begin
              clear_unlink = 1'b1;
              toggle_time = 1'b1;
            end
            default: begin
              toggle_time = !live;
            end
          endcase
        end
      end
      ADD_FIRST: begin
        set_live = link || insert;
      end
      CANCEL_CHECK: begin
        if (cancel_accept) begin
          clear_live = 1'b1;
          set_unlink = record.has_time;
          set_skip = record.has_price && drained_record;
        end
      end
      TIME_DECIDE: begin
        if (!live) begin
          toggle_time = 1'b1;
        end else if (!cascade || due) begin
          clear_live = 1'b1;
          set_skip = buffer.has_price && drained_buffer;
        end
      end
      default: begin
      end
    endcase
  end

  // RESTING COUNTS
  // A linking add counts in ADD_FIRST.
  always_comb begin
    count_change = 1'b0;
    count_increment = 1'b0;
    count_index = add.instrument[4:0];
    if (state == ADD_FIRST) begin
      count_change = link;
      count_increment = 1'b1;
    end
    if (state == CANCEL_CHECK) begin
      count_change = cancel_accept && record.has_price;
      count_index = record.index;
    end
    if (state == TIME_DECIDE) begin
      count_change = live && (!cascade || due) && buffer.has_price;
      count_index = buffer.index;
    end
  end

  assign band_request = state == TIME_DECIDE;

  assign band_index = buffer.index;

  // WHEEL REQUESTS
  always_comb begin
    wheel_push = 1'b0;
    wheel_push_data = '{op: WHEEL_INSERT, reinsert: 1'b0, local_handle: handle,
                        release_tick: add.release_tick};
    if ((state == ADD_FIRST && !extend) || state == ADD_RECORD) begin
      wheel_push = insert;
    end
    if (state == CANCEL_CHECK) begin
      wheel_push = cancel_accept && record.has_time;
      wheel_push_data = '{op: WHEEL_UNLINK, reinsert: 1'b0, local_handle: handle,
                          release_tick: 32'd0};
    end
  end

  // The crossbar takes a re-insert whatever its ready says, so it bypasses the FIFO.
  assign reinsert_push = state == TIME_DECIDE && live && cascade && !due;

  assign reinsert_data = '{op: WHEEL_INSERT, reinsert: 1'b1, local_handle: handle,
                           release_tick: buffer.release_tick};

  // ACKS
  ack_t ack_next;
  logic ack_emit;

  always_comb begin
    ack_emit = 1'b0;
    ack_next = '{ack_type: ACK_REJECT, code: add_code, handle: 11'd0, generation: 12'd0,
                 client_tag: add.client_tag[18:0]};
    case (state)
      IDLE: begin
        ack_emit = !take_completion && take_reject;
      end
      ADD_FIRST, ADD_RECORD: begin
        ack_emit = state == ADD_RECORD || !extend;
        ack_next = '{ack_type: ACK_ADD, code: REJ_NONE, handle: {bank_id, handle},
                     generation: new_generation, client_tag: add.client_tag[18:0]};
      end
      CANCEL_CHECK: begin
        ack_emit = 1'b1;
        ack_next = '{ack_type: ACK_CANCEL, code: REJ_NONE, handle: cancel.handle,
                     generation: cancel.generation, client_tag: cancel.client_tag[18:0]};
        if (!live) begin
          ack_next.ack_type = ACK_REJECT;
          ack_next.code = REJ_NOT_LIVE;
        end else if (record.generation != cancel.generation) begin
          ack_next.ack_type = ACK_REJECT;
          ack_next.code = REJ_STALE;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else if (ack_emit) begin
      ack_valid <= 1'b1;
    end else if (ack_ready) begin
      ack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_emit) begin
      ack_data <= ack_next;
    end
  end

  // RELEASES
  release_t message;

  assign price = base + 32'(20'(level) << shift);

  always_comb begin
    if (state == TIME_RELEASE) begin
      message.reason = REASON_TIME;
      message.kind = buffer.kind;
      message.side = buffer.side;
      message.instrument = {bank_id, buffer.index};
      message.handle = {bank_id, handle};
      message.generation = buffer.generation;
      message.price = buffer.has_price ? price : 32'd0;
      message.quantity = buffer.quantity;
      message.zero = 12'd0;
      message.client_tag = buffer.client_tag;
    end else begin
      message.reason = reason;
      message.kind = add.kind;
      message.side = add.side;
      message.instrument = add.instrument;
      message.handle = {bank_id, handle};
      message.generation = generation;
      message.price = add.has_price ? add.price : 32'd0;
      message.quantity = add.quantity;
      message.zero = 12'd0;
      message.client_tag = add.client_tag;
    end
  end

  assign release_want = state == ADD_RELEASE || state == TIME_RELEASE;

  assign release_load = release_want && release_free;

  assign release_data = message;

  // QUEUE AND COMPLETION FIFO
  assign request_pop = (state == IDLE && !take_completion && take_reject)
                       || (state == ADD_FIRST && !extend && reason == 2'b00)
                       || state == ADD_RECORD
                       || (state == ADD_RELEASE && release_free)
                       || state == CANCEL_CHECK;

  assign request_active = state inside {ADD_FIRST, ADD_TAIL, ADD_LINK_HEAD, ADD_LINK_TAIL,
                                        ADD_RECORD, ADD_RELEASE, CANCEL_CHECK};

  // A cascade that is read is popped when it is answered, in the cycle in which a
  // re-insert leaves, so that the crossbar counts its room without a gap.
  assign completion_pop = (take_completion && !(completion_needs_record
                                                && completion.kind == WHEEL_CASCADE))
                          || (state == TIME_DECIDE && cascade);

  assign idle = state == IDLE;

  assign busy = state != IDLE || ack_valid;

endmodule
