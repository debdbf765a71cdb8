// Walker that drains the crossed levels of one instrument side and releases their orders.
module crs_bank_walker
  import crs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   bank_id,
  // walk request
  input  logic         start_valid,
  input  logic [5:0]   start_row,
  input  logic [5:0]   start_count,
  input  logic         start_allowed,
  output logic         start_take,
  // sell side of the same trade, read ahead while the buy row is scanned
  input  logic         second_valid,
  input  logic [5:0]   second_row,
  input  logic [5:0]   second_count,
  input  logic         second_ready,
  output logic         second_take,
  // shared band read port
  output logic         band_request,
  output logic [4:0]   band_index,
  input  logic         band_grant,
  input  logic [31:0]  band_base,
  input  logic [3:0]   band_shift,
  // drain in progress, for the engine and the trigger state
  output logic         active,
  output logic [5:0]   row,
  output logic [31:0]  mask,
  // head RAM
  input  logic         engine_head_busy,
  output logic         head_ce,
  output logic         head_we,
  output logic [5:0]   head_addr,
  output logic [4:0]   level,
  input  logic [255:0] head_rdata,
  output logic         head_write,
  // record RAM
  input  logic         record_allowed,
  output logic         record_want,
  output logic         record_ce,
  output logic [7:0]   record_addr,
  input  logic [127:0] record_rdata,
  // handle state, through the engine's port in the DATA cycle
  output logic         data,
  output logic [7:0]   state_handle,
  input  logic         state_live,
  input  logic         state_skip,
  output logic         clear_live,
  output logic         set_unlink,                 // the handle owes the wheel an unlink
  output logic         clear_skip,
  // release register
  input  logic         release_free,
  output logic         release_reserve,
  output logic         release_load,
  output logic [127:0] release_data,
  // resting priced orders, through the engine's port in the DATA cycle
  output logic         count_down,
  output logic [4:0]   count_index
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    READ,
    DATA,
    LEVEL_END
  } walk_state_t;

  walk_state_t state;
  logic        side;
  logic [31:0] base;
  logic [3:0]  shift;
  logic [7:0]  level_head;
  logic [7:0]  current;
  logic        first;
  logic        write_back;
  logic [31:0] price;
  logic        band_valid;
  logic [7:0]  read_handle;
  logic [4:0]  read_level;

  assign side = row[0];

  assign active = state != IDLE;

  // BAND
  // The base and shift for the release price are read after the start, in the SCAN
  // cycle or later when the engine holds the shared band port. The first record read
  // waits for them.
  assign band_request = active && !band_valid;

  assign band_index = row[5:1];

  // START
  // Buy stops cross from level 0 up, sell stops from level 31 down.
  function automatic logic [31:0] count_mask(input logic sell, input logic [5:0] count);
    logic [31:0] low_mask;
    logic [31:0] high_mask;
    low_mask = count[5] ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << count[4:0]);
    for (int k = 0; k < 32; k++) begin
      high_mask[k] = low_mask[31-k];
    end
    return sell ? high_mask : low_mask;
  endfunction

  logic [31:0] start_mask;

  assign start_mask = count_mask(start_row[0], start_count);

  assign start_take = state == IDLE && start_valid && start_allowed;

  // SECOND SIDE
  // The sell row is read in the first SCAN cycle of the buy side, when the engine leaves
  // the port free, and scanned in the READ cycle that follows. The buy side is then
  // known, and the sell side is taken only if the buy row holds no crossed order. Both
  // rows belong to one instrument, so the band already read stays valid.
  logic        second_fetch;
  logic        second_read;
  logic [5:0]  second_held_row;
  logic [31:0] second_mask;
  logic        found;

  assign second_fetch = state == SCAN && !write_back && second_valid && !engine_head_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_read <= 1'b0;
    end else begin
      second_read <= second_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (second_fetch) begin
      second_held_row <= second_row;
      second_mask <= count_mask(second_row[0], second_count);
    end
  end

  assign second_take = state == READ && first && !found && second_read && second_ready
                       && start_allowed;

  // SCAN OF THE HEAD ROW
  // The first candidate of each group of eight levels and its head are registered from
  // the RAM output; the read that follows picks the group. Sell groups and the levels
  // in them are searched from the top, by reversing the candidates.
  localparam int GROUPS = 4;

  logic [31:0] non_empty;
  logic        scan_side;
  logic [31:0] scan_mask;
  logic [31:0] candidates;
  logic [GROUPS-1:0] group_found_next;
  logic [2:0]  group_index_next [GROUPS];
  logic [7:0]  group_head_next [GROUPS];
  logic [GROUPS-1:0] group_found;
  logic [2:0]  group_index [GROUPS];
  logic [7:0]  group_head [GROUPS];

  always_comb begin
    for (int k = 0; k < LEVELS; k++) begin
      non_empty[k] = head_rdata[8*k +: 8] != NULL_LOCAL;
    end
  end

  assign scan_side = second_read ? second_held_row[0] : side;

  assign scan_mask = second_read ? second_mask : mask;

  assign candidates = non_empty & scan_mask & ~(write_back ? (32'd1 << level) : 32'd0);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] ordered;
    logic [7:0] lowest;
    logic [7:0] select;
    logic [2:0] position;

    logic [7:0] reversed;
    logic [7:0] lowest_reversed;

    // SELL ORDER
    for (genvar k = 0; k < 8; k++) begin : g_reverse
      assign reversed[k] = candidates[8*g + 7 - k];
      assign lowest_reversed[k] = lowest[7-k];
    end

    assign ordered = scan_side ? reversed : candidates[8*g +: 8];

    crs_bank_find_first #(
      .WIDTH      (8),
      .INDEX_BITS (3)
    ) u_level_first (
      .bits   (ordered),
      .found  (group_found_next[g]),
      .lowest (lowest),
      .index  (position)
    );

    assign select = scan_side ? lowest_reversed : lowest;

    assign group_index_next[g] = scan_side ? ~position : position;

    always_comb begin
      group_head_next[g] = 8'd0;
      for (int k = 0; k < 8; k++) begin
        group_head_next[g] = group_head_next[g] | ({8{select[k]}} & head_rdata[8*(8*g+k) +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN || second_take) begin
      group_found <= group_found_next;
      group_index <= group_index_next;
      group_head <= group_head_next;
    end
  end

  // Buy levels leave from level 0 up, sell levels from level 31 down.
  logic [1:0] found_group;
  logic [4:0] found_level;
  logic [7:0] found_head;

  always_comb begin
    found = 1'b0;
    found_group = 2'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[side ? GROUPS - 1 - g : g]) begin
        found = 1'b1;
        found_group = 2'(side ? GROUPS - 1 - g : g);
      end
    end
  end

  assign found_level = {found_group, group_index[found_group]};

  assign found_head = group_head[found_group];

  // RECORD READ
  record_t record;
  logic    record_issue;
  logic    releasing;

  assign record = record_t'(record_rdata);

  // The first read of a level takes its head from the scan registers.
  assign read_handle = first ? found_head : current;

  assign read_level = first ? found_level : level;

  assign record_want = state == READ && !(first && !found) && band_valid && release_free;

  assign record_issue = record_want && record_allowed;

  assign state_handle = current;

  assign data = state == DATA;

  assign releasing = data && state_live && !state_skip;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_back <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_take) begin
            state <= SCAN;
            write_back <= 1'b0;
          end
        end
        SCAN: begin
          state <= READ;
        end
        READ: begin
          if (first && !found) begin
            state <= second_take ? READ : IDLE;
          end else if (record_issue) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (record.next == level_head) begin
            state <= LEVEL_END;
          end else begin
            state <= READ;
          end
        end
        LEVEL_END: begin
          if (!engine_head_busy) begin
            state <= SCAN;
            write_back <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_take) begin
      band_valid <= 1'b0;
    end else if (band_request) begin
      band_valid <= band_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (band_request && band_grant) begin
      base <= band_base;
      shift <= band_shift;
    end
    if (start_take) begin
      row <= start_row;
      mask <= start_mask;
    end
    if (second_take) begin
      row <= second_held_row;
      mask <= second_mask;
    end
    if (state == SCAN) begin
      first <= 1'b1;
    end
    if (record_issue) begin
      first <= 1'b0;
      level <= read_level;
      current <= read_handle;
    end
    if (record_issue && first) begin
      level_head <= read_handle;
    end
    if (state == DATA) begin
      current <= record.next;
    end
  end

  // HEAD RAM
  // A finished level is cleared by a read and a write of the row in the next cycle, so
  // the engine, which waits for that write, always finds the row up to date.
  assign head_write = state == SCAN && write_back;

  always_comb begin
    head_ce = 1'b0;
    head_we = 1'b0;
    head_addr = row;
    if (start_take) begin
      head_ce = 1'b1;
      head_addr = start_row;
    end else if (head_write) begin
      head_ce = 1'b1;
      head_we = 1'b1;
    end else if (state == SCAN) begin
      head_ce = second_fetch;
      head_addr = second_row;
    end else if (state == LEVEL_END && !engine_head_busy) begin
      head_ce = 1'b1;
    end
  end

  // RECORD RAM
  assign record_ce = record_issue;

  assign record_addr = read_handle;

  // RELEASE
  release_t message;

  assign price = base + 32'(20'(level) << shift);

  always_comb begin
    message.reason = REASON_PRICE;
    message.kind = record.kind;
    message.side = record.side;
    message.instrument = {bank_id, record.index};
    message.handle = {bank_id, current};
    message.generation = record.generation;
    message.price = price;
    message.quantity = record.quantity;
    message.zero = 12'd0;
    message.client_tag = record.client_tag;
  end

  assign release_reserve = record_issue;

  assign release_load = releasing;

  assign release_data = message;

  // A timed order stays live with its unlink marked, which the handle state
  // reads as an unlink owed to the wheel.
  assign clear_live = releasing && !record.has_time;

  assign set_unlink = releasing && record.has_time;

  assign clear_skip = data && state_skip;

  assign count_down = releasing;

  assign count_index = row[5:1];

endmodule
