// Life cycle state of the 255 handles of a bank and the rotating search for a free one.
module crs_bank_handles (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,
  // one command and read port, shared by the engine and the walker
  input  logic [7:0] handle,
  input  logic       clear_all,
  input  logic       set_live,
  input  logic       clear_live,
  input  logic       set_skip,
  input  logic       clear_skip,
  input  logic       set_unlink,
  input  logic       clear_unlink,
  input  logic       toggle_time,
  output logic       live,
  output logic       skip,
  // allocation
  input  logic       allocate,
  output logic       candidate_ready,
  output logic       candidate_found,
  output logic [7:0] candidate,
  output logic       busy,
  // unlinks owed to the wheel
  output logic       owed_valid,
  output logic [7:0] owed_handle,
  input  logic       owed_take
);

  localparam int HANDLES = 256;
  localparam int GROUPS = 16;

  // A handle is free when no bit is set. Live marks an order that rests and can be
  // cancelled. Skip marks one in a list that the walker drains and must not release.
  // Unlink marks a wheel unlink that awaits its answer. Time toggles on the not-linked
  // answer and on the time release, which come in either order, so it is clear again
  // once both have come. The bits have no reset, because the initialization clears one
  // handle per cycle.
  logic [HANDLES-1:0] live_bits;
  logic [HANDLES-1:0] skip_bits;
  logic [HANDLES-1:0] unlink_bits;
  logic [HANDLES-1:0] time_bits;
  logic [HANDLES-1:0] free;

  // STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < HANDLES; i++) begin
      if (handle == 8'(i)) begin
        if (clear_all || set_live || clear_live) begin
          live_bits[i] <= set_live;
        end
        if (clear_all || set_skip || clear_skip) begin
          skip_bits[i] <= set_skip;
        end
        if (clear_all || set_unlink || clear_unlink) begin
          unlink_bits[i] <= set_unlink;
        end
        if (clear_all || toggle_time) begin
          time_bits[i] <= !clear_all && !time_bits[i];
        end
      end
      if (owed_take && owed_handle == 8'(i)) begin
        live_bits[i] <= 1'b0;
      end
    end
  end

  assign live = live_bits[handle] && !unlink_bits[handle];

  assign skip = skip_bits[handle];

  always_comb begin
    free = ~(live_bits | skip_bits | unlink_bits | time_bits);
    free[HANDLES-1] = 1'b0;
  end

  // SEARCH, STAGE 1: FIRST FREE HANDLE IN EACH GROUP OF 16
  logic [7:0] last;
  logic [7:0] start;
  logic [GROUPS-1:0] group_any_next;
  logic [3:0] group_first_next [GROUPS];
  logic [15:0] start_group_bits;
  logic start_any_next;
  logic [3:0] start_first_next;

  assign start = last + 8'd1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    crs_bank_find_first #(
      .WIDTH      (16),
      .INDEX_BITS (4)
    ) u_group_first (
      .bits  (free[16*g +: 16]),
      .found (group_any_next[g]),
      .lowest (),
      .index (group_first_next[g])
    );
  end

  assign start_group_bits = free[16*start[7:4] +: 16] & (16'hFFFF << start[3:0]);

  crs_bank_find_first #(
    .WIDTH      (16),
    .INDEX_BITS (4)
  ) u_start_first (
    .bits  (start_group_bits),
    .found (start_any_next),
    .lowest (),
    .index (start_first_next)
  );

  logic [GROUPS-1:0] group_any;
  logic [3:0] group_first [GROUPS];
  logic start_any;
  logic [3:0] start_first;
  logic [3:0] start_group;

  always_ff @(posedge clk) begin
    group_any <= group_any_next;
    group_first <= group_first_next;
    start_any <= start_any_next;
    start_first <= start_first_next;
    start_group <= start[7:4];
  end

  // SEARCH, STAGE 2: FIRST GROUP AFTER THE START, THEN WRAP
  logic [GROUPS-1:0] above_mask;
  logic above_found;
  logic [3:0] above_group;
  logic wrap_found;
  logic [3:0] wrap_group;

  assign above_mask = 16'hFFFE << start_group;

  crs_bank_find_first #(
    .WIDTH      (GROUPS),
    .INDEX_BITS (4)
  ) u_above_first (
    .bits  (group_any & above_mask),
    .found (above_found),
    .lowest (),
    .index (above_group)
  );

  crs_bank_find_first #(
    .WIDTH      (GROUPS),
    .INDEX_BITS (4)
  ) u_wrap_first (
    .bits  (group_any),
    .found (wrap_found),
    .lowest (),
    .index (wrap_group)
  );

  // The candidate lags the state by two cycles. A handle leaves the free set when the
  // engine marks it live, some cycles after its allocation, so the next allocation
  // waits two cycles after either event for the search to see it.
  logic [1:0] allocated_recently;

  always_ff @(posedge clk) begin
    if (start_any) begin
      candidate <= {start_group, start_first};
    end else if (above_found) begin
      candidate <= {above_group, group_first[above_group]};
    end else begin
      candidate <= {wrap_group, group_first[wrap_group]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 8'hFF;
      candidate_found <= 1'b0;
      allocated_recently <= 2'b11;
    end else begin
      if (allocate) begin
        last <= candidate;
      end
      candidate_found <= start_any || wrap_found;
      allocated_recently <= {allocated_recently[0], allocate || set_live || !init_done};
    end
  end

  assign candidate_ready = allocated_recently == 2'b00;

  // OWED UNLINKS
  // The walker releases a timed order without waiting for room in the wheel
  // request queue. It leaves the handle live and marks its unlink, and a handle
  // with both bits owes the wheel that unlink and is live to no reader. The
  // lowest such handle is sent once the queue has room, and its live bit is
  // cleared then. The search is registered, so a take waits one cycle after the
  // last one.
  logic [HANDLES-1:0] owed_bits;
  logic owed_any;
  logic [7:0] owed_first;
  logic owed_found;
  logic owed_recent;
  logic owed_set_recent;

  assign owed_bits = live_bits & unlink_bits;

  crs_bank_lowest #(
    .INDEX_BITS (8)
  ) u_owed_first (
    .bits  (owed_bits),
    .found (owed_any),
    .index (owed_first)
  );

  always_ff @(posedge clk) begin
    owed_handle <= owed_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_found <= 1'b0;
      owed_recent <= 1'b1;
      owed_set_recent <= 1'b0;
    end else begin
      owed_found <= owed_any && init_done;
      owed_recent <= owed_take || !init_done;
      owed_set_recent <= set_unlink && !clear_live;
    end
  end

  assign owed_valid = owed_found && !owed_recent;

  assign busy = allocated_recently != 2'b00 || owed_found || owed_recent || owed_set_recent;

endmodule
