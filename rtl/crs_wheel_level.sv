// Level engine: one list operation at a time on the slot lists of one wheel level.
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

  typedef enum logic [4:0] {
    CLEAR,
    IDLE,
    INSERT_SLOT,
    INSERT_WRITE,
    INSERT_LINK_TAIL,
    UNLINK_REREAD,
    UNLINK_REREAD_WAIT,
    UNLINK_START,
    UNLINK_WRITE_PREV,
    UNLINK_WRITE_NEXT,
    UNLINK_WRITE_SELF,
    UNLINK_ANSWER,
    UNLINK_NOT_LINKED,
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
  logic        head_dirty;
  logic        head_taken;
  logic        head_one_end;
  state_t      head_first;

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

  // CURRENT OPERATION
  state_t      state;
  logic [7:0]  clear_count;
  logic [10:0] handle;
  logic [7:0]  slot;
  logic [10:0] prev;
  logic [10:0] next;
  logic [10:0] prev_link;                   // previous element's own prev
  logic [9:0]  prev_place;                  // and its level and slot
  logic [10:0] next_link;                   // next element's own next
  logic [9:0]  next_place;
  logic [10:0] slot_keep;                   // the end of the slot that stays
  logic        slot_capture;
  logic        wait_prev;
  logic        wait_next;

  logic        pop;
  logic        pop_allowed;
  logic        start_sweep;
  logic        resume_sweep;
  logic        one_end;
  logic        slot_read;
  state_t      unlink_first;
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

  // The rows take turns when both have an operation.
  assign pop_row = (row_eligible == 2'b11) ? turn : row_eligible[1];
  assign head = {pop_row, queue_read[pop_row]};

  assign pop = (state == IDLE) && !resume_sweep && !start_sweep && pop_allowed && (row_eligible != 2'b00)
               && !(insert_settling && settling_flight);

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

  // UNLINK STEPS
  // A slot word is read only when the element is at exactly one end of its list;
  // at both ends the slot simply becomes empty.
  assign head_dirty = queue_dirty[head];
  assign head_taken = (queue_next[head] == queue_handle[head]);       // a sweep's self-link
  assign head_one_end = (queue_prev[head] == NULL_HANDLE) != (queue_next[head] == NULL_HANDLE);
  assign one_end = (prev == NULL_HANDLE) != (next == NULL_HANDLE);

  // The neighbours' words are updated in their single fields at their ports,
  // so an unlink reads nothing once its own word is current.
  always_comb begin
    if (queue_prev[head] != NULL_HANDLE) begin
      head_first = UNLINK_WRITE_PREV;
    end else if (queue_next[head] != NULL_HANDLE) begin
      head_first = UNLINK_WRITE_NEXT;
    end else begin
      head_first = UNLINK_WRITE_SELF;
    end
  end

  always_comb begin
    if (prev != NULL_HANDLE) begin
      unlink_first = UNLINK_WRITE_PREV;
    end else if (next != NULL_HANDLE) begin
      unlink_first = UNLINK_WRITE_NEXT;
    end else begin
      unlink_first = UNLINK_WRITE_SELF;
    end
  end

  assign read_word = link_t'(lane_data);
  assign reads_done = !wait_next && (!wait_prev || lane_return);
  assign ahead_next = (lane_return && wait_prev) ? read_word.next : prev_link;
  assign ahead_place = (lane_return && wait_prev) ? {read_word.level, read_word.slot} : prev_place;
  assign sweeping = (state == SWEEP_READ_AHEAD) || (state == SWEEP_WRITE_NEXT)
                    || (state == SWEEP_WRITE_HEAD) || (state == SWEEP_COMPLETE);
  assign slot_old = slot_t'(slot_rdata);
  assign self_word = '{prev: handle, next: handle, level: 2'd0, slot: 8'd0};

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
            state <= IDLE;
          end
        end
        IDLE: begin
          if (resume_sweep || start_sweep) begin
            state <= SWEEP_SLOT;
          end else if (pop) begin
            if (!queue_unlink[head]) begin
              state <= INSERT_SLOT;
            end else if (head_dirty) begin
              state <= UNLINK_REREAD;
            end else begin
              state <= head_taken ? UNLINK_NOT_LINKED : head_first;
            end
          end
        end
        INSERT_SLOT: begin
          state <= INSERT_WRITE;
        end
        INSERT_WRITE: begin
          if (lane_grant) begin
            state <= (prev == NULL_HANDLE) ? IDLE : INSERT_LINK_TAIL;
          end
        end
        INSERT_LINK_TAIL: begin
          if (lane_grant) begin
            state <= IDLE;
          end
        end
        UNLINK_REREAD: begin
          if (lane_grant) begin
            state <= UNLINK_REREAD_WAIT;
          end
        end
        UNLINK_REREAD_WAIT: begin
          if (lane_return) begin
            state <= (read_word.next == handle) ? UNLINK_NOT_LINKED : UNLINK_START;
          end
        end
        UNLINK_START: begin
          state <= unlink_first;
        end
        UNLINK_WRITE_PREV: begin
          if (lane_grant) begin
            state <= (next != NULL_HANDLE) ? UNLINK_WRITE_NEXT : UNLINK_WRITE_SELF;
          end
        end
        UNLINK_WRITE_NEXT: begin
          if (lane_grant) begin
            state <= UNLINK_WRITE_SELF;
          end
        end
        UNLINK_WRITE_SELF: begin
          if (lane_grant) begin
            state <= UNLINK_ANSWER;
          end
        end
        UNLINK_ANSWER, UNLINK_NOT_LINKED: begin
          if (cpl_ready) begin
            state <= IDLE;
          end
        end
        SWEEP_SLOT: begin
          state <= (slot_old.head == NULL_HANDLE) ? IDLE : SWEEP_READ_HEAD;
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
          if (cpl_ready) begin
            if (next == NULL_HANDLE) begin
              state <= IDLE;
            end else if (next_link == NULL_HANDLE) begin
              state <= SWEEP_WRITE_HEAD;
            end else if (ahead_next == NULL_HANDLE) begin
              state <= SWEEP_WRITE_NEXT;
            end else begin
              state <= SWEEP_READ_AHEAD;
            end
          end else if (queued && reads_done && !cpl_blocked) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SWEEP STATE
  assign sweep_done = (state == SWEEP_SLOT && slot_old.head == NULL_HANDLE)
                      || (state == SWEEP_COMPLETE && cpl_ready && next == NULL_HANDLE)
                      || (state == IDLE && sweep_paused && cpl_ready && sweep_last);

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
      end else if (state == IDLE && start_sweep) begin
        sweep_active <= 1'b1;
      end
      if (state == SWEEP_COMPLETE && !cpl_ready && queued && reads_done && !cpl_blocked) begin
        sweep_paused <= 1'b1;
      end else if (state == IDLE && cpl_ready) begin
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
      IDLE: begin
        handle <= queue_handle[head];
        slot <= queue_slot[head];
        prev <= queue_prev[head];
        next <= queue_next[head];
      end
      INSERT_SLOT: begin
        prev <= slot_old.tail;
      end
      UNLINK_REREAD_WAIT: begin
        prev <= read_word.prev;
        next <= read_word.next;
        slot <= read_word.slot;
      end
      SWEEP_SLOT: begin
        handle <= slot_old.head;
      end
      SWEEP_WAIT_HEAD: begin
        next <= read_word.next;
      end
      SWEEP_COMPLETE: begin
        if (cpl_ready) begin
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
  // Reads come back in the order they were granted, and an unlink reads its
  // previous element before its next one.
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
    end else if (state == SWEEP_COMPLETE && cpl_ready) begin
      next_link <= ahead_next;
      next_place <= ahead_place;
    end
  end

  // SLOT RAM
  always_comb begin
    slot_read = 1'b0;
    if (state == IDLE) begin
      if (resume_sweep || start_sweep) begin
        slot_read = 1'b1;
      end else if (pop) begin
        slot_read = !queue_unlink[head] || (!head_dirty && !head_taken && head_one_end);
      end
    end
    if (state == UNLINK_START) begin
      slot_read = one_end;
    end
  end

  always_comb begin
    slot_ce = slot_read;
    slot_we = 1'b0;
    slot_addr = slot;
    slot_wdata = EMPTY_SLOT;
    if (state == IDLE) begin
      slot_addr = (resume_sweep || start_sweep) ? sweep_target : queue_slot[head];
    end
    case (state)
      CLEAR: begin
        slot_ce = 1'b1;
        slot_we = 1'b1;
        slot_addr = clear_count;
      end
      INSERT_SLOT: begin
        slot_ce = 1'b1;
        slot_we = 1'b1;
        slot_wdata = slot_t'{zero: 10'd0,
                             head: (slot_old.head == NULL_HANDLE) ? handle : slot_old.head,
                             tail: handle};
      end
      UNLINK_WRITE_SELF: begin
        slot_ce = (prev == NULL_HANDLE) || (next == NULL_HANDLE);
        slot_we = 1'b1;
        slot_wdata = slot_t'{zero: 10'd0,
                             head: (prev == NULL_HANDLE) ? next : slot_keep,
                             tail: (next == NULL_HANDLE) ? prev : slot_keep};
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
      slot_capture <= 1'b0;
    end else begin
      slot_capture <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_capture) begin
      slot_keep <= (prev == NULL_HANDLE) ? slot_old.tail : slot_old.head;
    end
  end

  // LINK RAM LANE
  always_comb begin
    lane_valid = 1'b0;
    lane_we = 1'b0;
    lane_keep = 2'b00;
    lane_handle = handle;
    lane_wdata = self_word;
    case (state)
      INSERT_WRITE: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
        lane_wdata = link_t'{prev: prev, next: NULL_HANDLE, level: LEVEL, slot: slot};
      end
      INSERT_LINK_TAIL: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
        lane_keep = 2'b10;
        lane_handle = prev;
        lane_wdata = link_t'{prev: NULL_HANDLE, next: handle, level: 2'd0, slot: 8'd0};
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
      UNLINK_WRITE_SELF, SWEEP_WRITE_HEAD: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
      end
      UNLINK_WRITE_PREV: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
        lane_keep = 2'b10;
        lane_handle = prev;
        lane_wdata = link_t'{prev: NULL_HANDLE, next: next, level: 2'd0, slot: 8'd0};
      end
      UNLINK_WRITE_NEXT: begin
        lane_valid = 1'b1;
        lane_we = 1'b1;
        lane_keep = 2'b01;
        lane_handle = next;
        lane_wdata = link_t'{prev: prev, next: NULL_HANDLE, level: 2'd0, slot: 8'd0};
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
    pending_insert[4] = (state == INSERT_SLOT) || (state == INSERT_WRITE)
                        || insert_settling;
    pending_handle[4] = insert_settling ? settling_handle : handle;
  end

  // An element word written to the other row stays pending until it reaches
  // its port, so that an unlink of the same handle cannot read ahead of it.
  // The next operation waits for that, since it may be another insert.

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
    end else if (state == INSERT_WRITE && lane_grant) begin
      insert_settling <= 1'b1;
    end else if (!settling_flight) begin
      insert_settling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == INSERT_WRITE && lane_grant) begin
      settling_handle <= handle;
    end
  end

  // COMPLETIONS
  // A paused sweep offers its completion whenever the engine is idle, and a
  // sweep's completion waits for its read ahead. No completion leaves while a
  // write of its element is on its way to the other row, because the bank may
  // reuse or insert the handle again through another engine.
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
    case (state)
      UNLINK_ANSWER: begin
        cpl_valid = 1'b1;
        cpl_kind = WHEEL_UNLINKED;
      end
      UNLINK_NOT_LINKED: begin
        cpl_valid = 1'b1;
        cpl_kind = WHEEL_NOT_LINKED;
      end
      SWEEP_COMPLETE: begin
        cpl_valid = reads_done;
      end
      IDLE: begin
        cpl_valid = sweep_paused;
        cpl_bank = sweep_handle[10:8];
        cpl_local = sweep_handle[7:0];
      end
      default: begin
      end
    endcase
    if (cpl_blocked) begin
      cpl_valid = 1'b0;
    end
  end

endmodule
