// Level engine: the slot lists of one wheel level, one operation's link writes at a time, the next operation's slot word beside them.
module crs_wheel_level
  import crs_pkg::*;
#(
  parameter logic [1:0] LEVEL = 2'd0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      init_done,
  // operations from the two row stages, each into its own queue
  input  logic [1:0]                push_valid,
  input  logic [1:0]                push_unlink,
  input  logic [1:0][7:0]           push_slot,
  input  logic [1:0][10:0]          push_handle,
  input  logic [1:0][10:0]          push_prev,
  input  logic [1:0][10:0]          push_next,
  input  logic [1:0]                push_dirty,
  output logic [1:0]                credit,
  // sweep of one slot for a tick
  input  logic                      sweep_valid,
  input  logic [7:0]                sweep_slot,
  output logic                      sweep_free,
  // own writes to the other row, up to a cycle after their ports, and those not there yet
  input  logic [1:0]                flight_write,
  input  logic [1:0]                flight_open,
  input  logic [1:0][10:0]          flight_handle,
  // slot RAM of this level
  output logic                      slot_ce,
  output logic                      slot_we,
  output logic [7:0]                slot_addr,
  output logic [31:0]               slot_wdata,
  input  logic [31:0]               slot_rdata,
  // link RAM lane
  output logic                      lane_valid,
  output logic                      lane_we,
  output logic [1:0]                lane_keep,               // fields of the old word that a write keeps
  output logic [10:0]               lane_handle,
  output logic [31:0]               lane_wdata,
  input  logic                      lane_grant,
  input  logic                      lane_return,
  input  logic [31:0]               lane_data,
  // completion to the element's bank
  output logic                      cpl_valid,
  output logic [2:0]                cpl_bank,
  output logic [1:0]                cpl_kind,
  output logic [7:0]                cpl_local,
  input  logic                      cpl_ready,
  // inserts not yet written: the queue entries, two a row, and the current operation
  output logic [4:0]                pending_insert,
  output logic [4:0][10:0]          pending_handle
);

  localparam slot_t EMPTY_SLOT = '{zero: 10'd0, head: NULL_HANDLE, tail: NULL_HANDLE};
  localparam logic [1:0] SWEEP_KIND = (LEVEL == 2'd0) ? WHEEL_TIME_RELEASE : WHEEL_CASCADE;

  typedef enum logic [3:0] {
    CLEAR,
    RUN,
    UNLINK_REREAD,
    UNLINK_REREAD_WAIT,
    UNLINK_DECIDE,
    SWEEP_SLOT,
    SWEEP_READ_HEAD,
    SWEEP_WAIT_HEAD,
    SWEEP_READ_NEXT,
    SWEEP_WAIT_NEXT,
    SWEEP_READ_AHEAD,
    SWEEP_WRITE_NEXT,
    SWEEP_WRITE_HEAD,
    SWEEP_COMPLETE
  } state_t;

  // QUEUES
  // One queue of two entries for each row, entry {row, pointer}. Entries
  // marked before_sweep were queued ahead of the requested sweep and are
  // carried out before it starts.
  logic        queue_unlink [4];
  logic [7:0]  queue_slot [4];
  logic [10:0] queue_handle [4];
  logic [10:0] queue_prev [4];
  logic [10:0] queue_next [4];
  logic        queue_dirty [4];
  logic        queue_before_sweep [4];
  logic [3:0]  queue_valid;
  logic [1:0]  push_hit;
  logic        lane_writes;
  link_t       lane_word;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0][1:0] queue_count;
  logic [1:0]  row_valid;
  logic [1:0]  row_before;
  logic [1:0]  row_eligible;
  logic        pop_row;
  logic        turn;
  logic [1:0]  head;
  logic        queued;
  logic        queue_head_before;
  logic [1:0]  last_write;
  logic [1:0][10:0] last_handle;

  // HEAD OF THE QUEUES
  // The operation that pops next. Its slot word is read ahead and, once the
  // lane has asked for every write of the operation before it, its slot
  // word is written before it pops. From then on it is locked as the head.
  logic [10:0] head_handle;
  logic [7:0]  head_slot;
  logic        head_unlink;
  logic        head_hit;
  logic [10:0] head_prev;
  logic [10:0] head_next;
  logic        head_dirty;
  logic        head_taken;
  logic        head_clean;
  logic        head_step;                   // its slot word changes
  logic        head_data;                   // and needs the word as it is
  logic        head_read;                   // the slot RAM read the head's word last cycle
  logic        head_ready;
  logic        head_locked;
  logic        locked_row;
  logic [10:0] locked_tail;                 // an insert's old tail, once its slot is written
  slot_t       step_word;
  logic        step;
  logic        schedule;

  // LANE STAGE
  // The operation that pops holds only writes of link words, asked one a
  // cycle. The next operation pops in the cycle its last write is granted.
  // The writes of one operation touch different elements, so they may go in
  // any order: the own word goes first, and the field updates after it,
  // since a port grants nothing in the cycle after a field update.
  logic        op_valid;
  logic        op_insert;
  logic        write_prev;                  // previous element's next field
  logic        write_next;                  // next element's previous field
  logic        write_self;                  // the element's own word
  logic        write_tail;                  // an insert's old tail, its next field
  logic        op_last;
  logic        op_finish;
  logic        op_free;
  logic        settle_block;

  // ANSWERS
  // Unlink answers wait in a queue of two, in order, so that the engine goes
  // on while an answer waits for its write to reach the other row.
  logic [1:0]  answer_count;
  logic [10:0] answer_handle [2];
  logic        answer_kind [2];             // 1 for not linked
  logic        answer_room;
  logic        answer_any;
  logic        answer_push;
  logic        answer_push_kind;
  logic [10:0] answer_push_handle;
  logic        answer_pop;

  // SWEEP
  // A sweep takes the head of its slot one order at a time and leaves the
  // list whole after each order. While the completion of an order waits for
  // a credit or for cascade room, the sweep pauses and queued operations run,
  // because the re-inserts that free that room may need this engine.
  logic        sweep_requested;
  logic        sweep_active;
  logic [7:0]  sweep_target;
  logic [10:0] sweep_tail;
  logic        sweep_paused;
  logic [10:0] sweep_handle;
  logic        sweep_last;
  logic        sweep_done;
  logic        sweep_go;
  logic        sweep_taken;

  // CURRENT OPERATION
  state_t      state;
  logic [7:0]  clear_count;
  logic [10:0] handle;
  logic [7:0]  slot;
  logic [10:0] prev;
  logic [10:0] next;
  logic        not_linked;
  logic [10:0] prev_link;                   // previous element's own prev
  logic [9:0]  prev_place;                  // and its level and slot
  logic [10:0] next_link;                   // next element's own next
  logic [9:0]  next_place;
  logic        wait_prev;
  logic        wait_next;

  logic        pop;
  logic        pop_allowed;
  logic        start_sweep;
  logic        resume_sweep;
  logic        decide_one_end;
  logic        decide_data;
  slot_t       decide_word;
  link_t       read_word;
  slot_t       slot_old;
  link_t       self_word;
  logic        sweeping;
  logic [10:0] ahead_next;
  logic [9:0]  ahead_place;
  logic        reads_done;
  logic        insert_settling;
  logic        settling_flight;
  logic        cpl_blocked;
  logic [10:0] settling_handle;
  logic        read_valid;                  // the slot RAM read last cycle
  logic [7:0]  read_slot;                   // and at this address

  assign sweep_free = !sweep_requested;

  // SCHEDULING
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_valid[row] = (queue_count[row] != 2'd0);
      row_before[row] = row_valid[row] && queue_before_sweep[{1'(row), queue_read[row]}];
    end
  end

  assign queued = (row_valid != 2'b00);
  assign queue_head_before = (row_before != 2'b00);
  assign resume_sweep = sweep_active && !sweep_paused;
  assign start_sweep = sweep_requested && !sweep_active && !queue_head_before;

  always_comb begin
    if (!sweep_requested) begin
      pop_allowed = 1'b1;
      row_eligible = row_valid;
    end else if (!sweep_active) begin
      pop_allowed = queue_head_before;
      row_eligible = row_before;
    end else begin
      pop_allowed = sweep_paused;
      row_eligible = row_valid;
    end
  end

  // The rows take turns when both have an operation, except that a locked head stays the head.
  assign pop_row = head_locked ? locked_row : ((row_eligible == 2'b11) ? turn : row_eligible[1]);
  assign head = {pop_row, queue_read[pop_row]};

  // QUEUE STORAGE
  // Every write to a queued element's word is this engine's own. A queued
  // word takes each of them from the cycle it is asked for: the engine
  // waits for its grant, and taking it again is harmless. A word pushed now
  // has seen the writes that reached its port until its front passed it on,
  // so it is marked stale, and read again before use, if a write of its
  // element is asked for now, was granted in the last two cycles or is still
  // on its way to the other row.
  assign lane_writes = lane_valid && lane_we;
  assign lane_word = link_t'(lane_wdata);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      push_hit[row] = (last_write[0] && last_handle[0] == push_handle[row])
                      || (last_write[1] && last_handle[1] == push_handle[row])
                      || (lane_writes && lane_handle == push_handle[row]);
      for (int flight = 0; flight < 2; flight++) begin
        if (flight_write[flight] && flight_handle[flight] == push_handle[row]) begin
          push_hit[row] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write <= 2'b00;
    end else begin
      last_write <= {last_write[0], lane_valid && lane_we && lane_grant};
    end
  end

  always_ff @(posedge clk) begin
    last_handle <= {last_handle[0], lane_handle};
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    localparam int ROW = entry / 2;
    logic written;

    assign written = push_valid[ROW] && queue_write[ROW] == 1'(entry % 2);
    assign queue_valid[entry] = (queue_count[ROW] == 2'd2)
                                || (queue_count[ROW] == 2'd1 && queue_read[ROW] == 1'(entry % 2));

    always_ff @(posedge clk) begin
      if (written) begin
        queue_unlink[entry] <= push_unlink[ROW];
        queue_slot[entry] <= push_slot[ROW];
        queue_handle[entry] <= push_handle[ROW];
        queue_prev[entry] <= push_prev[ROW];
        queue_next[entry] <= push_next[ROW];
        queue_dirty[entry] <= push_dirty[ROW] || push_hit[ROW];
      end else if (lane_writes && lane_handle == queue_handle[entry]) begin
        if (!lane_keep[1]) begin
          queue_prev[entry] <= lane_word.prev;
        end
        if (!lane_keep[0]) begin
          queue_next[entry] <= lane_word.next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_before_sweep[entry] <= 1'b0;
      end else if (sweep_valid) begin
        queue_before_sweep[entry] <= 1'b1;
      end else if (written) begin
        queue_before_sweep[entry] <= 1'b0;
      end else if (pop && head == 2'(entry)) begin
        queue_before_sweep[entry] <= 1'b0;
      end
    end
  end

  // One credit goes back to a row stage for each entry popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      turn <= 1'b0;
      credit <= '0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        if (push_valid[row]) begin
          queue_write[row] <= !queue_write[row];
        end
        if (pop && pop_row == 1'(row)) begin
          queue_read[row] <= !queue_read[row];
        end
        queue_count[row] <= queue_count[row] + {1'b0, push_valid[row]} - {1'b0, pop && pop_row == 1'(row)};
        credit[row] <= pop && pop_row == 1'(row);
      end
      if (pop) begin
        turn <= !pop_row;
      end
    end
  end

  // HEAD DECISIONS
  // The head's word takes the write that the lane asks for now. An unlink
  // decides its slot word only once the lane asks for the last write of the
  // operation before it, since an earlier one may change its neighbours.
  assign slot_old = slot_t'(slot_rdata);
  assign head_handle = queue_handle[head];
  assign head_slot = queue_slot[head];
  assign head_unlink = queue_unlink[head];
  assign head_hit = lane_writes && (lane_handle == head_handle);
  assign head_prev = (head_hit && !lane_keep[1]) ? lane_word.prev : queue_prev[head];
  assign head_next = (head_hit && !lane_keep[0]) ? lane_word.next : queue_next[head];
  assign head_dirty = queue_dirty[head];
  assign head_taken = (head_next == head_handle);                    // a sweep's self-link
  assign head_clean = head_unlink && !head_dirty && !head_taken;
  // A slot word is read only when the element is at exactly one end of its
  // list; at both ends the slot simply becomes empty.
  assign head_step = !head_unlink || (head_clean && ((head_prev == NULL_HANDLE) || (head_next == NULL_HANDLE)));
  assign head_data = !head_unlink || (head_clean && ((head_prev == NULL_HANDLE) != (head_next == NULL_HANDLE)));
  assign head_read = read_valid && (read_slot == head_slot);

  always_comb begin
    if (!head_unlink) begin
      step_word = slot_t'{zero: 10'd0,
                          head: (slot_old.head == NULL_HANDLE) ? head_handle : slot_old.head,
                          tail: head_handle};
    end else begin
      step_word = slot_t'{zero: 10'd0,
                          head: (head_prev == NULL_HANDLE) ? head_next : slot_old.head,
                          tail: (head_next == NULL_HANDLE) ? head_prev : slot_old.tail};
    end
  end

  // A locked head pops even if a sweep waits to resume, since its slot word is written.
  assign schedule = (state == RUN)
                    && (head_locked || (!resume_sweep && !start_sweep && pop_allowed && (row_eligible != 2'b00)));
  assign step = schedule && !head_locked && head_step && (!head_data || head_read)
                && (!head_unlink || !op_valid || (op_last && lane_valid));

  // An insert waits while the own word of the insert before it is on its way
  // to the other row, because the two would share one pending entry.
  assign settle_block = (insert_settling && settling_flight)
                        || (state == RUN && op_valid && op_insert && write_self && lane_grant);

  always_comb begin
    if (!head_unlink) begin
      head_ready = (head_locked || step) && !settle_block;
    end else if (head_dirty) begin
      head_ready = 1'b1;
    end else if (head_taken) begin
      head_ready = !op_valid && answer_room;
    end else begin
      head_ready = !head_step || head_locked || step;
    end
  end

  assign pop = schedule && op_free && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_locked <= 1'b0;
    end else if (pop) begin
      head_locked <= 1'b0;
    end else if (step) begin
      head_locked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      locked_row <= pop_row;
      locked_tail <= slot_old.tail;
    end
  end

  // LANE STAGE STATE
  assign op_last = ({2'd0, write_prev} + {2'd0, write_next} + {2'd0, write_self} + {2'd0, write_tail}) == 3'd1;
  assign op_finish = (state == RUN) && op_valid && op_last && lane_grant;
  assign op_free = !op_valid || op_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (pop && (!head_unlink || (!head_dirty && !head_taken))) begin
      op_valid <= 1'b1;
    end else if (state == UNLINK_DECIDE && !not_linked && !(decide_one_end && !decide_data)) begin
      op_valid <= 1'b1;
    end else if (op_finish) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      op_insert <= !head_unlink;
      write_prev <= head_unlink && (head_prev != NULL_HANDLE);
      write_next <= head_unlink && (head_next != NULL_HANDLE);
      write_self <= 1'b1;
      write_tail <= !head_unlink && ((head_locked ? locked_tail : slot_old.tail) != NULL_HANDLE);
    end else if (state == UNLINK_DECIDE) begin
      op_insert <= 1'b0;
      write_prev <= (prev != NULL_HANDLE);
      write_next <= (next != NULL_HANDLE);
      write_self <= 1'b1;
      write_tail <= 1'b0;
    end else if (state == RUN && op_valid && lane_grant) begin
      if (write_self) begin
        write_self <= 1'b0;
      end else if (write_tail) begin
        write_tail <= 1'b0;
      end else if (write_prev) begin
        write_prev <= 1'b0;
      end else begin
        write_next <= 1'b0;
      end
    end
  end

  // ANSWER QUEUE
  always_comb begin
    answer_push = 1'b0;
    answer_push_kind = 1'b0;
    answer_push_handle = handle;
    if (op_finish && !op_insert) begin
      answer_push = 1'b1;
    end else if (pop && head_unlink && !head_dirty && head_taken) begin
      answer_push = 1'b1;
      answer_push_kind = 1'b1;
      answer_push_handle = head_handle;
    end else if (state == UNLINK_DECIDE && not_linked && answer_room) begin
      answer_push = 1'b1;
      answer_push_kind = 1'b1;
    end
  end

  assign answer_room = (answer_count != 2'd2);
  assign answer_any = (answer_count != 2'd0);
  assign answer_pop = answer_any && cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_count <= 2'd0;
    end else begin
      answer_count <= answer_count + {1'b0, answer_push} - {1'b0, answer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (answer_pop) begin
      answer_handle[0] <= answer_handle[1];
      answer_kind[0] <= answer_kind[1];
    end
    if (answer_push) begin
      if (answer_count == 2'd0 || (answer_count == 2'd1 && answer_pop)) begin
        answer_handle[0] <= answer_push_handle;
        answer_kind[0] <= answer_push_kind;
      end else begin
        answer_handle[1] <= answer_push_handle;
        answer_kind[1] <= answer_push_kind;
      end
    end
  end

  // SWEEP AND REREAD STEPS
  assign read_word = link_t'(lane_data);
  assign reads_done = !wait_next && (!wait_prev || lane_return);
  assign ahead_next = (lane_return && wait_prev) ? read_word.next : prev_link;
  assign ahead_place = (lane_return && wait_prev) ? {read_word.level, read_word.slot} : prev_place;
  assign sweeping = (state == SWEEP_READ_AHEAD) || (state == SWEEP_WRITE_NEXT)
                    || (state == SWEEP_WRITE_HEAD) || (state == SWEEP_COMPLETE);
  assign self_word = '{prev: handle, next: handle, level: 2'd0, slot: 8'd0};
  assign sweep_go = (state == RUN) && !op_valid && !head_locked && (resume_sweep || start_sweep);
  assign sweep_taken = cpl_ready && !answer_any;

  // An unlink read again decides its slot word as a head does.
  assign decide_one_end = (prev == NULL_HANDLE) != (next == NULL_HANDLE);
  assign decide_data = read_valid && (read_slot == slot);
  assign decide_word = slot_t'{zero: 10'd0,
                               head: (prev == NULL_HANDLE) ? next : slot_old.head,
                               tail: (next == NULL_HANDLE) ? prev : slot_old.tail};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_count <= 8'd0;
      init_done <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 8'd1;
          if (clear_count == 8'd255) begin
            init_done <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (sweep_go) begin
            state <= SWEEP_SLOT;
          end else if (pop && head_unlink && head_dirty) begin
            state <= UNLINK_REREAD;
          end
        end
        UNLINK_REREAD: begin
          if (lane_grant) begin
            state <= UNLINK_REREAD_WAIT;
          end
        end
        UNLINK_REREAD_WAIT: begin
          if (lane_return) begin
            state <= UNLINK_DECIDE;
          end
        end
        UNLINK_DECIDE: begin
          if (not_linked ? answer_room : !(decide_one_end && !decide_data)) begin
            state <= RUN;
          end
        end
        SWEEP_SLOT: begin
          state <= (slot_old.head == NULL_HANDLE) ? RUN : SWEEP_READ_HEAD;
        end
        SWEEP_READ_HEAD: begin
          if (lane_grant) begin
            state <= SWEEP_WAIT_HEAD;
          end
        end
        SWEEP_WAIT_HEAD: begin
          if (lane_return) begin
            state <= (read_word.next == NULL_HANDLE) ? SWEEP_WRITE_HEAD : SWEEP_READ_NEXT;
          end
        end
        SWEEP_READ_NEXT: begin
          if (lane_grant) begin
            state <= SWEEP_WAIT_NEXT;
          end
        end
        SWEEP_WAIT_NEXT: begin
          if (lane_return) begin
            state <= (read_word.next == NULL_HANDLE) ? SWEEP_WRITE_NEXT : SWEEP_READ_AHEAD;
          end
        end
        SWEEP_READ_AHEAD: begin
          if (lane_grant) begin
            state <= SWEEP_WRITE_NEXT;
          end
        end
        SWEEP_WRITE_NEXT: begin
          if (lane_grant) begin
            state <= SWEEP_WRITE_HEAD;
          end
        end
        SWEEP_WRITE_HEAD: begin
          if (lane_grant) begin
            state <= SWEEP_COMPLETE;
          end
        end
        SWEEP_COMPLETE: begin
          if (sweep_taken) begin
            if (next == NULL_HANDLE) begin
              state <= RUN;
            end else if (next_link == NULL_HANDLE) begin
              state <= SWEEP_WRITE_HEAD;
            end else if (ahead_next == NULL_HANDLE) begin
              state <= SWEEP_WRITE_NEXT;
            end else begin
              state <= SWEEP_READ_AHEAD;
            end
          end else if (queued && reads_done && !cpl_blocked) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  // SWEEP STATE
  assign sweep_done = (state == SWEEP_SLOT && slot_old.head == NULL_HANDLE)
                      || (state == SWEEP_COMPLETE && sweep_taken && next == NULL_HANDLE)
                      || (state == RUN && sweep_paused && sweep_taken && sweep_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_requested <= 1'b0;
      sweep_active <= 1'b0;
      sweep_paused <= 1'b0;
    end else begin
      if (sweep_valid) begin
        sweep_requested <= 1'b1;
      end else if (sweep_done) begin
        sweep_requested <= 1'b0;
      end
      if (sweep_done) begin
        sweep_active <= 1'b0;
      end else if (sweep_go && start_sweep) begin
        sweep_active <= 1'b1;
      end
      if (state == SWEEP_COMPLETE && !sweep_taken && queued && reads_done && !cpl_blocked) begin
        sweep_paused <= 1'b1;
      end else if (state == RUN && sweep_taken) begin
        sweep_paused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_valid) begin
      sweep_target <= sweep_slot;
    end
    if (state == SWEEP_SLOT) begin
      sweep_tail <= slot_old.tail;
    end
    if (state == SWEEP_COMPLETE) begin
      sweep_handle <= handle;
      sweep_last <= (next == NULL_HANDLE);
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    case (state)
      RUN: begin
        if (pop) begin
          handle <= head_handle;
          slot <= head_slot;
          prev <= !head_unlink ? (head_locked ? locked_tail : slot_old.tail) : head_prev;
          next <= !head_unlink ? NULL_HANDLE : head_next;
        end
      end
      UNLINK_REREAD_WAIT: begin
        if (lane_return) begin
          prev <= read_word.prev;
          next <= read_word.next;
          slot <= read_word.slot;
          not_linked <= (read_word.next == handle);
        end
      end
      SWEEP_SLOT: begin
        handle <= slot_old.head;
      end
      SWEEP_WAIT_HEAD: begin
        next <= read_word.next;
      end
      SWEEP_COMPLETE: begin
        if (sweep_taken) begin
          handle <= next;
          next <= next_link;
        end
      end
      default: begin
      end
    endcase
  end

  // The read ahead of a sweep returns by the cycle its order completes, so
  // the next order's word moves over then, from the lane or the prev registers.

  // READ RETURNS
  // Reads come back in the order they were granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_prev <= 1'b0;
      wait_next <= 1'b0;
    end else begin
      if (lane_return) begin
        if (wait_prev) begin
          wait_prev <= 1'b0;
        end else begin
          wait_next <= 1'b0;
        end
      end
      if (lane_grant && !lane_we) begin
        if (state == SWEEP_READ_AHEAD) begin
          wait_prev <= 1'b1;
        end else begin
          wait_next <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_return && wait_prev) begin
      prev_link <= sweeping ? read_word.next : read_word.prev;
      prev_place <= {read_word.level, read_word.slot};
    end
    if (lane_return && !wait_prev) begin
      next_link <= read_word.next;
      next_place <= {read_word.level, read_word.slot};
    end else if (state == SWEEP_COMPLETE && sweep_taken) begin
      next_link <= ahead_next;
      next_place <= ahead_place;
    end
  end

  // SLOT RAM
  // Each cycle the RAM is not written, it reads the word that the head or
  // a reread unlink needs next; a word read is used only in the cycle after.
  always_comb begin
    slot_ce = 1'b0;
    slot_we = 1'b0;
    slot_addr = head_slot;
    slot_wdata = EMPTY_SLOT;
    case (state)
      CLEAR: begin
        slot_ce = 1'b1;
        slot_we = 1'b1;
        slot_addr = clear_count;
      end
      RUN: begin
        if (sweep_go) begin
          slot_ce = 1'b1;
          slot_addr = sweep_target;
        end else if (step) begin
          slot_ce = 1'b1;
          slot_we = 1'b1;
          slot_wdata = step_word;
        end else begin
          slot_ce = (row_eligible != 2'b00) && !head_locked && head_data;
        end
      end
      UNLINK_DECIDE: begin
        slot_addr = slot;
        if (!not_linked) begin
          if (decide_one_end && !decide_data) begin
            slot_ce = 1'b1;
          end else if ((prev == NULL_HANDLE) || (next == NULL_HANDLE)) begin
            slot_ce = 1'b1;
            slot_we = 1'b1;
            slot_wdata = decide_word;
          end
        end
      end
      SWEEP_WRITE_HEAD: begin
        slot_ce = 1'b1;
        slot_we = 1'b1;
        slot_addr = sweep_target;
        slot_wdata = slot_t'{zero: 10'd0,
                             head: next,
                             tail: (next == NULL_HANDLE) ? NULL_HANDLE : sweep_tail};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_ce && !slot_we;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot_addr;
  end

  // LINK RAM LANE
  always_comb begin
    lane_valid = 1'b0;
    lane_we = 1'b0;
    lane_keep = 2'b00;
    lane_handle = handle;
    lane_wdata = self_word;
    case (state)
      RUN: begin
        // An unlink's last write waits for room for its answer.
        if (op_valid) begin
          lane_valid = op_insert || !op_last || answer_room;
          lane_we = 1'b1;
          if (write_self) begin
            if (op_insert) begin
              lane_wdata = link_t'{prev: prev, next: NULL_HANDLE, level: LEVEL, slot: slot};
            end
          end else if (write_tail) begin
            lane_keep = 2'b10;
            lane_handle = prev;
            lane_wdata = link_t'{prev: NULL_HANDLE, next: handle, level: 2'd0, slot: 8'd0};
          end else if (write_prev) begin
            lane_keep = 2'b10;
            lane_handle = prev;
            lane_wdata = link_t'{prev: NULL_HANDLE, next: next, level: 2'd0, slot: 8'd0};
          end else begin
            lane_keep = 2'b01;
            lane_handle = next;
            lane_wdata = link_t'{prev: prev, next: NULL_HANDLE, level: 2'd0, slot: 8'd0};
          end
        end
      end
      UNLINK_REREAD, SWEEP_READ_HEAD: begin
        lane_valid = 1'b1;
      end
      SWEEP_READ_NEXT: begin
        lane_valid = 1'b1;
        lane_handle = next;
      end
      SWEEP_READ_AHEAD: begin
        lane_valid = 1'b1;
        lane_handle = next_link;
      end
      SWEEP_WRITE_HEAD: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
      end
      SWEEP_WRITE_NEXT: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
        lane_handle = next;
        lane_wdata = {NULL_HANDLE, next_link, next_place};
      end
      default: begin
      end
    endcase
  end

  // PENDING INSERTS
  // An unlink of the same handle waits until its element word is written.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      pending_insert[entry] = !queue_unlink[entry] && queue_valid[entry];
      pending_handle[entry] = queue_handle[entry];
    end
    pending_insert[4] = (op_valid && op_insert && write_self) || insert_settling;
    pending_handle[4] = insert_settling ? settling_handle : handle;
  end

  // An element word written to the other row stays pending until it reaches
  // its port, so that an unlink of the same handle cannot read ahead of it.

  always_comb begin
    settling_flight = 1'b0;
    for (int flight = 0; flight < 2; flight++) begin
      if (flight_open[flight] && flight_handle[flight] == settling_handle) begin
        settling_flight = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_settling <= 1'b0;
    end else if (state == RUN && op_valid && op_insert && write_self && lane_grant) begin
      insert_settling <= 1'b1;
    end else if (!settling_flight) begin
      insert_settling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN && op_valid && op_insert && write_self && lane_grant) begin
      settling_handle <= handle;
    end
  end

  // COMPLETIONS
  // Answers go first. A paused sweep offers its completion whenever the
  // engine runs operations, and a sweep's completion waits for its read
  // ahead. No completion leaves while a write of its element is on its way
  // to the other row, because the bank may reuse or insert the handle again
  // through another engine.
  always_comb begin
    cpl_blocked = 1'b0;
    for (int flight = 0; flight < 2; flight++) begin
      if (flight_open[flight] && flight_handle[flight] == {cpl_bank, cpl_local}) begin
        cpl_blocked = 1'b1;
      end
    end
  end

  always_comb begin
    cpl_valid = 1'b0;
    cpl_bank = handle[10:8];
    cpl_local = handle[7:0];
    cpl_kind = SWEEP_KIND;
    if (answer_any) begin
      cpl_valid = 1'b1;
      cpl_bank = answer_handle[0][10:8];
      cpl_local = answer_handle[0][7:0];
      cpl_kind = answer_kind[0] ? WHEEL_NOT_LINKED : WHEEL_UNLINKED;
    end else begin
      case (state)
        SWEEP_COMPLETE: begin
          cpl_valid = reads_done;
        end
        RUN: begin
          cpl_valid = sweep_paused;
          cpl_bank = sweep_handle[10:8];
          cpl_local = sweep_handle[7:0];
        end
        default: begin
        end
      endcase
    end
    if (cpl_blocked) begin
      cpl_valid = 1'b0;
    end
  end

endmodule
