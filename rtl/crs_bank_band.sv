// Price band table of a bank with its commits and the count of resting priced orders.
module crs_bank_band
  import crs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic [4:0]  init_index,
  // staged band write, held until taken
  input  logic        write_pending,
  input  band_write_t write_data,
  output logic        write_take,
  output logic        commit,
  output logic [4:0]  commit_index,
  output logic        band_done,
  output logic        band_refused,
  // read port of market data
  input  logic [4:0]  trade_index,
  output logic [31:0] trade_base,
  output logic [3:0]  trade_shift,
  output logic        trade_enable,
  // read port shared by release prices and request checks
  input  logic [4:0]  read_index,
  output logic [31:0] read_base,
  output logic [3:0]  read_shift,
  output logic        read_enable,
  // resting priced orders, one change per cycle
  input  logic        count_change,
  input  logic        count_increment,
  input  logic [4:0]  count_index,
  output logic        busy
);

  logic [31:0] base [INSTRUMENTS_PER_BANK];
  logic [3:0] shift [INSTRUMENTS_PER_BANK];
  logic [INSTRUMENTS_PER_BANK-1:0] enable;
  logic [7:0] resting [INSTRUMENTS_PER_BANK];
  logic resting_zero;

  // READ PORTS
  assign trade_base = base[trade_index];

  assign trade_shift = shift[trade_index];

  assign trade_enable = enable[trade_index];

  assign read_base = base[read_index];

  assign read_shift = shift[read_index];

  assign read_enable = enable[read_index];

  // COMMIT
  // An add that is counted in this cycle rests, so the commit is refused. The engine
  // starts no add while a write waits.
  assign resting_zero = resting[write_data.index] == 8'd0
                        && !(count_change && count_increment && count_index == write_data.index);

  assign write_take = write_pending && init_done;

  assign commit = write_take && resting_zero;

  assign commit_index = write_data.index;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTRUMENTS_PER_BANK; i++) begin
      if (commit && write_data.index == 5'(i)) begin
        base[i] <= write_data.base;
        shift[i] <= write_data.shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      band_done <= 1'b0;
      band_refused <= 1'b0;
    end else begin
      if (commit) begin
        enable[write_data.index] <= write_data.enable;
      end
      band_done <= write_take;
      band_refused <= write_take && !resting_zero;
    end
  end

  // RESTING COUNTS
  // The counts have no reset, because the initialization clears one instrument per cycle.
  logic [7:0] count_next;

  assign count_next = count_increment ? resting[count_index] + 8'd1 : resting[count_index] - 8'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSTRUMENTS_PER_BANK; i++) begin
      if (!init_done && init_index == 5'(i)) begin
        resting[i] <= 8'd0;
      end else if (count_change && count_index == 5'(i)) begin
        resting[i] <= count_next;
      end
    end
  end

  assign busy = band_done;

endmodule
