// Row stage: places one operation of its row's banks a cycle into a level engine's input queue.
module crs_wheel_row_stage
  import crs_pkg::*;
#(
  parameter int         BANKS = 4,
  parameter logic [2:0] FIRST_BANK = 3'd0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // tick position from the dispatcher
  input  logic                     started,
  input  logic                     hold,
  input  logic [31:0]              position,
  // operations held by the row's fronts
  input  logic [BANKS-1:0]         offer_valid,
  input  logic [BANKS-1:0]         offer_unlink,
  input  logic [BANKS-1:0][7:0]    offer_local,
  input  logic [BANKS-1:0][31:0]   offer_word,
  input  logic [BANKS-1:0]         offer_dirty,
  output logic [BANKS-1:0]         offer_taken,
  // re-inserts that answer a cascade
  input  logic [BANKS-1:0]         reinsert_valid,
  input  logic [BANKS-1:0][7:0]    reinsert_local,
  input  logic [BANKS-1:0][31:0]   reinsert_tick,
  output logic [BANKS-1:0]         reinsert_taken,
  // engine input queues of this row, one credit per entry
  input  logic [3:0]               credit,
  output logic [3:0]               push_valid,
  output logic                     push_unlink,
  output logic [7:0]               push_slot,
  output logic [10:0]              push_handle,
  output logic [10:0]              push_prev,
  output logic [10:0]              push_next,
  output logic                     push_dirty,
  // inserts sent to an engine in this cycle and the last
  output logic [1:0]               pending_valid,
  output logic [1:0][10:0]         pending_handle,
  // release of an insert that is already due
  output logic                     due_valid,
  output logic [2:0]               due_bank,
  output logic [7:0]               due_local,
  input  logic                     due_ready
);

  localparam logic [1:0] CREDITS = 2'd2;

  // DISPATCHER STATE, REGISTERED AT THE ROW
  // The dispatcher holds the row stages for two cycles around each move of
  // the position, so this copy is never used while it trails.
  logic        started_q;
  logic        hold_q;
  logic [31:0] position_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      hold_q <= 1'b1;
    end else begin
      started_q <= started;
      hold_q <= hold;
    end
  end

  always_ff @(posedge clk) begin
    position_q <= position;
  end

  // CANDIDATES
  // A bank offers its re-insert ahead of the operation of its front.
  logic [BANKS-1:0]       candidate;
  logic [BANKS-1:0]       candidate_reinsert;
  logic [BANKS-1:0]       candidate_unlink;
  logic [BANKS-1:0][7:0]  candidate_local;
  logic [BANKS-1:0][31:0] candidate_word;
  logic [BANKS-1:0]       candidate_dirty;
  logic [BANKS-1:0][1:0]  candidate_level;
  logic [BANKS-1:0][7:0]  candidate_slot;
  logic [BANKS-1:0]       candidate_due;
  logic [BANKS-1:0]       eligible;
  logic [3:0][1:0]        credits;
  logic                   due_free;

  assign due_free = !due_valid || due_ready;

  // Due when the release tick is the position or at most 2**20 ticks before it,
  // as in the bank's check. The level is the highest byte in which the release
  // tick differs from the position.
  logic [BANKS-1:0][31:0] distance;
  logic [BANKS-1:0][23:0] difference;
  link_t [BANKS-1:0]      link;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      candidate[bank] = reinsert_valid[bank] || offer_valid[bank];
      candidate_reinsert[bank] = reinsert_valid[bank];
      candidate_unlink[bank] = !reinsert_valid[bank] && offer_unlink[bank];
      candidate_local[bank] = reinsert_valid[bank] ? reinsert_local[bank] : offer_local[bank];
      candidate_word[bank] = reinsert_valid[bank] ? reinsert_tick[bank] : offer_word[bank];
      candidate_dirty[bank] = !reinsert_valid[bank] && offer_dirty[bank];

      distance[bank] = candidate_word[bank] - position_q;
      difference[bank] = candidate_word[bank][31:8] ^ position_q[31:8];
      link[bank] = link_t'(candidate_word[bank]);

      if (candidate_unlink[bank]) begin
        candidate_level[bank] = link[bank].level;
      end else if (difference[bank][23:16] != 8'd0) begin
        candidate_level[bank] = 2'd3;
      end else if (difference[bank][15:8] != 8'd0) begin
        candidate_level[bank] = 2'd2;
      end else if (difference[bank][7:0] != 8'd0) begin
        candidate_level[bank] = 2'd1;
      end else begin
        candidate_level[bank] = 2'd0;
      end

      if (candidate_unlink[bank]) begin
        candidate_slot[bank] = link[bank].slot;
      end else begin
        candidate_slot[bank] = candidate_word[bank][8 * candidate_level[bank] +: 8];
      end

      candidate_due[bank] = !candidate_unlink[bank]
                            && ((distance[bank] == 32'd0) || (distance[bank][31:20] == 12'hFFF));

      if (candidate_due[bank]) begin
        eligible[bank] = candidate[bank] && due_free;
      end else begin
        eligible[bank] = candidate[bank] && (credits[candidate_level[bank]] != 2'd0);
      end
      if (!started_q || hold_q) begin
        eligible[bank] = 1'b0;
      end
    end
  end

  // ROUND ROBIN SELECTION
  // The lowest eligible bank above the pointer wins, and otherwise the lowest
  // of all, so the pointer's own bank comes last.
  logic [1:0] pointer;
  logic [1:0] choice;
  logic       select;

  always_comb begin
    choice = pointer;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (eligible[bank]) begin
        choice = 2'(bank);
      end
    end
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (eligible[bank] && 2'(bank) > pointer) begin
        choice = 2'(bank);
      end
    end
  end

  assign select = (eligible != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (select) begin
      pointer <= choice;
    end
  end

  logic       chosen_reinsert;
  logic       chosen_unlink;
  logic [7:0] chosen_local;
  logic [31:0] chosen_word;
  logic       chosen_dirty;
  logic [1:0] chosen_level;
  logic [7:0] chosen_slot;
  logic       chosen_due;

  always_comb begin
    chosen_reinsert = 1'b0;
    chosen_unlink = 1'b0;
    chosen_local = 8'd0;
    chosen_word = 32'd0;
    chosen_dirty = 1'b0;
    chosen_level = 2'd0;
    chosen_slot = 8'd0;
    chosen_due = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (choice == 2'(bank)) begin
        chosen_reinsert = candidate_reinsert[bank];
        chosen_unlink = candidate_unlink[bank];
        chosen_local = candidate_local[bank];
        chosen_word = candidate_word[bank];
        chosen_dirty = candidate_dirty[bank];
        chosen_level = candidate_level[bank];
        chosen_slot = candidate_slot[bank];
        chosen_due = candidate_due[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reinsert_taken[bank] = select && choice == 2'(bank) && chosen_reinsert;
      offer_taken[bank] = select && choice == 2'(bank) && !chosen_reinsert;
    end
  end

  // CREDITS
  logic [3:0] spend;

  always_comb begin
    spend = '0;
    spend[chosen_level] = select && !chosen_due;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int level = 0; level < 4; level++) begin
        credits[level] <= CREDITS;
      end
    end else begin
      for (int level = 0; level < 4; level++) begin
        credits[level] <= credits[level] - {1'b0, spend[level]} + {1'b0, credit[level]};
      end
    end
  end

  // TRANSFER REGISTER
  // The front has seen the writes that reached the element's port up to the
  // cycle before this one. The engine watches its own writes from then on.
  link_t      chosen_link;

  assign chosen_link = link_t'(chosen_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= spend;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      push_dirty <= chosen_dirty;
      push_unlink <= chosen_unlink;
      push_slot <= chosen_slot;
      push_handle <= {FIRST_BANK + 3'(choice), chosen_local};
      push_prev <= chosen_unlink ? chosen_link.prev : NULL_HANDLE;
      push_next <= chosen_unlink ? chosen_link.next : NULL_HANDLE;
    end
  end

  // An insert stays pending here for a cycle after it is pushed, because the
  // other half's engines answer a front's check a cycle late.
  assign pending_valid[0] = (push_valid != 4'd0) && !push_unlink;
  assign pending_handle[0] = push_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid[1] <= 1'b0;
    end else begin
      pending_valid[1] <= pending_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    pending_handle[1] <= push_handle;
  end

  // DUE RELEASE
  // A due insert leaves through a holding register, so that taking it from
  // its source never waits on the completion channel.
  logic due_load;

  assign due_load = select && chosen_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_valid <= 1'b0;
    end else if (due_load) begin
      due_valid <= 1'b1;
    end else if (due_ready) begin
      due_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (due_load) begin
      due_bank <= FIRST_BANK + 3'(choice);
      due_local <= chosen_local;
    end
  end

endmodule
