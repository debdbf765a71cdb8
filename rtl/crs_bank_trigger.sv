// Market data pipeline and trigger state of a bank, with its walk requests.
module crs_bank_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  // bank input register
  input  logic        trade_valid,
  input  logic [4:0]  trade_index,
  input  logic [31:0] trade_price,
  input  logic [31:0] band_base,
  input  logic [3:0]  band_shift,
  input  logic        band_enable,
  // band commits and the initialization forget the last trade
  input  logic        clear,
  input  logic [4:0]  clear_index,
  // walk request, taken by the walker
  output logic        start_valid,
  output logic [5:0]  start_row,
  output logic [5:0]  start_count,
  input  logic        start_take,
  // sell side of a trade that also started the buy side
  output logic        second_valid,
  output logic [5:0]  second_row,
  output logic [5:0]  second_count,
  output logic        second_ready,
  input  logic        second_take,
  // walker in progress
  input  logic        walker_active,
  input  logic [5:0]  walker_row,
  input  logic [31:0] walker_mask,
  // test of an add against the trigger state
  input  logic [5:0]  query_row,
  input  logic [4:0]  query_level,
  output logic        query_hold,
  output logic        query_crossed,
  output logic        query_touched,
  output logic        busy
);

  localparam int SIDES = 64;

  // A count is a number of crossed levels. A buy count n crosses the levels below n, a
  // sell count n the top n levels, and zero crosses nothing. The counts have no reset,
  // because the initialization clears them one instrument per cycle.
  logic [5:0] last_count [SIDES];
  logic [5:0] mark_count [SIDES];
  logic [SIDES-1:0] pending;

  // EDGE 2: BAND LOOKUP AND SUBTRACT
  logic        subtract_valid;
  logic [4:0]  subtract_index;
  logic [32:0] subtract_difference;
  logic [3:0]  subtract_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= trade_valid && band_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (trade_valid) begin
      subtract_index <= trade_index;
      subtract_difference <= {1'b0, trade_price} - {1'b0, band_base};
      subtract_shift <= band_shift;
    end
  end

  // EDGE 3: FLOOR AND CEILING LEVELS
  logic [31:0] quotient;
  logic [31:0] remainder_mask;
  logic        remainder_nonzero;
  logic        below;
  logic        floor_high;
  logic [5:0]  ceiling;
  logic [5:0]  buy_count;
  logic [5:0]  sell_count;

  assign quotient = subtract_difference[31:0] >> subtract_shift;

  assign remainder_mask = ~(32'hFFFF_FFFF << subtract_shift);

  assign remainder_nonzero = |(subtract_difference[31:0] & remainder_mask);

  assign below = subtract_difference[32];

  assign floor_high = |quotient[31:5];

  assign ceiling = {1'b0, quotient[4:0]} + 6'(remainder_nonzero);

  always_comb begin
    if (below) begin
      buy_count = 6'd0;
    end else if (floor_high) begin
      buy_count = 6'd32;
    end else begin
      buy_count = {1'b0, quotient[4:0]} + 6'd1;
    end
  end

  always_comb begin
    if (below) begin
      sell_count = 6'd32;
    end else if (floor_high || ceiling[5]) begin
      sell_count = 6'd0;
    end else begin
      sell_count = 6'd32 - ceiling;
    end
  end

  logic       level_valid;
  logic [4:0] level_index;
  logic [5:0] level_buy_count;
  logic [5:0] level_sell_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= subtract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (subtract_valid) begin
      level_index <= subtract_index;
      level_buy_count <= buy_count;
      level_sell_count <= sell_count;
    end
  end

  // TRIGGER STATE UPDATE
  // A trade that crosses no more than the last one needs no walk. The levels that the
  // last trade crossed are empty once its walk ends, and adds to them leave at once.
  logic [5:0] buy_row;
  logic [5:0] sell_row;
  logic       buy_new;
  logic       sell_new;
  logic [5:0] buy_mark;
  logic [5:0] sell_mark;

  assign buy_row = {level_index, 1'b0};

  assign sell_row = {level_index, 1'b1};

  // The state of the traded instrument is read one stage early, as it will be after the
  // coming edge, so the test that starts a walk compares registers only.
  logic [5:0] state_buy_row;
  logic [5:0] state_sell_row;
  logic       state_cleared;
  logic       state_follows;
  logic [5:0] state_last_buy_next;
  logic [5:0] state_last_sell_next;
  logic [5:0] state_mark_buy_next;
  logic [5:0] state_mark_sell_next;
  logic [5:0] state_last_buy;
  logic [5:0] state_last_sell;
  logic [5:0] state_mark_buy;
  logic [5:0] state_mark_sell;

  assign state_buy_row = {subtract_index, 1'b0};

  assign state_sell_row = {subtract_index, 1'b1};

  assign state_cleared = clear && clear_index == subtract_index;

  assign state_follows = level_valid && level_index == subtract_index;

  always_comb begin
    state_last_buy_next = last_count[state_buy_row];
    state_last_sell_next = last_count[state_sell_row];
    state_mark_buy_next = mark_count[state_buy_row];
    state_mark_sell_next = mark_count[state_sell_row];
    if (state_follows) begin
      state_last_buy_next = level_buy_count;
      state_last_sell_next = level_sell_count;
      if (buy_new) begin
        state_mark_buy_next = buy_mark;
      end
      if (sell_new) begin
        state_mark_sell_next = sell_mark;
      end
    end
    if ((start_take && start_row == state_buy_row)
        || (second_take && second_row == state_buy_row)) begin
      state_mark_buy_next = 6'd0;
    end
    if ((start_take && start_row == state_sell_row)
        || (second_take && second_row == state_sell_row)) begin
      state_mark_sell_next = 6'd0;
    end
    if (state_cleared) begin
      state_last_buy_next = 6'd0;
      state_last_sell_next = 6'd0;
      state_mark_buy_next = 6'd0;
      state_mark_sell_next = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (subtract_valid) begin
      state_last_buy <= state_last_buy_next;
      state_last_sell <= state_last_sell_next;
      state_mark_buy <= state_mark_buy_next;
      state_mark_sell <= state_mark_sell_next;
    end
  end

  assign buy_new = level_valid && level_buy_count > state_last_buy;

  assign sell_new = level_valid && level_sell_count > state_last_sell;

  assign buy_mark = level_buy_count > state_mark_buy ? level_buy_count : state_mark_buy;

  assign sell_mark = level_sell_count > state_mark_sell ? level_sell_count : state_mark_sell;

  // WALK REQUEST
  // Sides already waiting go first, so a stream of trades cannot starve them. The pick
  // among them is registered, and held off while the initialization clears the marks.
  // The walk takes the side's mark as it is when it starts, which a band commit may
  // have cleared, and then finds nothing.
  logic       pending_found_next;
  logic [5:0] pending_row_next;
  logic       pending_found;
  logic [5:0] pending_row;
  logic [5:0] pending_mark;

  crs_bank_find_first #(
    .WIDTH      (SIDES),
    .INDEX_BITS (6)
  ) u_pending_first (
    .bits   (pending),
    .found  (pending_found_next),
    .lowest (),
    .index  (pending_row_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_found <= 1'b0;
    end else begin
      pending_found <= pending_found_next && !start_take && !second_take && init_done;
    end
  end

  always_ff @(posedge clk) begin
    pending_row <= pending_row_next;
  end

  assign pending_mark = mark_count[pending_row];

  always_comb begin
    start_valid = 1'b1;
    start_row = pending_row;
    start_count = pending_mark;
    if (pending_found) begin
      if (buy_new && pending_row == buy_row) begin
        start_count = buy_mark;
      end
      if (sell_new && pending_row == sell_row) begin
        start_count = sell_mark;
      end
    end else if (buy_new) begin
      start_row = buy_row;
      start_count = buy_mark;
    end else if (sell_new) begin
      start_row = sell_row;
      start_count = sell_mark;
    end else begin
      start_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDES; i++) begin
      if (clear && clear_index == 5'(i >> 1)) begin
        last_count[i] <= 6'd0;
        mark_count[i] <= 6'd0;
      end else begin
        if (level_valid && buy_row == 6'(i)) begin
          last_count[i] <= level_buy_count;
        end
        if (level_valid && sell_row == 6'(i)) begin
          last_count[i] <= level_sell_count;
        end
        if ((start_take && start_row == 6'(i)) || (second_take && second_row == 6'(i))) begin
          mark_count[i] <= 6'd0;
        end else if (buy_new && buy_row == 6'(i)) begin
          mark_count[i] <= buy_mark;
        end else if (sell_new && sell_row == 6'(i)) begin
          mark_count[i] <= sell_mark;
        end
      end
    end
  end

  // SECOND SIDE
  // Only the first trade after a band commit can cross both sides, and the buy side then
  // starts. The walker reads the sell row meanwhile and takes the sell side straight
  // after a buy row with nothing to release, without a new pick. It may do so only while
  // no later trade or commit on the instrument has changed the sell mark.
  logic second_kept;
  logic second_touched;

  assign second_touched = (level_valid && level_index == second_row[5:1])
                          || (clear && clear_index == second_row[5:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_kept <= 1'b0;
    end else begin
      second_valid <= start_take && !pending_found && buy_new && sell_new
                      && !(clear && clear_index == level_index);
      second_kept <= second_valid && !second_touched;
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      second_row <= sell_row;
      second_count <= sell_mark;
    end
  end

  assign second_ready = second_kept && !second_touched;

  always_comb begin
    for (int i = 0; i < SIDES; i++) begin
      pending[i] = mark_count[i] != 6'd0;
    end
  end

  // ADD TEST
  // An add waits while its level is in a range that a trade has crossed and that is not
  // yet drained; it is then tested against the last trade. Other levels of the side link
  // at once, because the walker reads only the lists in its range.
  logic [5:0] query_last;
  logic [5:0] query_mark;

  assign query_last = last_count[query_row];

  assign query_mark = mark_count[query_row];

  assign query_hold = (query_row[0] ? ({1'b0, query_level} + query_mark >= 6'd32)
                                    : ({1'b0, query_level} < query_mark))
                      || (walker_active && walker_row == query_row && walker_mask[query_level]);

  assign query_crossed = query_row[0] ? ({1'b0, query_level} + query_last >= 6'd32)
                                      : ({1'b0, query_level} < query_last);

  // A trade on the queried instrument changes its state at the next edge.
  assign query_touched = level_valid && level_index == query_row[5:1];

  assign busy = subtract_valid || level_valid || pending_found || pending != '0;

endmodule
