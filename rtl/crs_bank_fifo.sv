// Small first-in first-out buffer whose sides run on the free or the gated clock of a bank.
module crs_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = 3
) (
  input  logic                  write_clk,
  input  logic                  read_clk,
  input  logic                  rst_n,
  input  logic                  in_flight,
  input  logic                  push_first,
  input  logic [WIDTH-1:0]      push_first_data,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      push_second_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  next_valid,
  output logic [WIDTH-1:0]      next_data,
  output logic [COUNT_BITS-1:0] count,
  output logic                  room
);

  localparam int INDEX_BITS = COUNT_BITS - 1;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [COUNT_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] second_pointer;
  logic [COUNT_BITS-1:0] write_pointer_next;
  logic [COUNT_BITS-1:0] read_pointer_next;
  logic [COUNT_BITS-1:0] count_next;

  // POINTERS
  // in_flight counts one entry that the writer has taken but not yet pushed.
  assign second_pointer = write_pointer + COUNT_BITS'(push_first);

  assign write_pointer_next = write_pointer + COUNT_BITS'(push_first) + COUNT_BITS'(push_second);

  assign read_pointer_next = read_pointer + COUNT_BITS'(pop);

  assign count = write_pointer - read_pointer;

  assign count_next = write_pointer_next - read_pointer_next;

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      room <= count_next + COUNT_BITS'(in_flight) < COUNT_BITS'(DEPTH);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  // STORAGE
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_first && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        entries[i] <= push_first_data;
      end else if (push_second && second_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        entries[i] <= push_second_data;
      end
    end
  end

  // OUTPUTS
  assign head_valid = count != '0;

  assign head_data = entries[read_pointer[INDEX_BITS-1:0]];

  assign next_valid = count > COUNT_BITS'(1);

  assign next_data = entries[INDEX_BITS'(read_pointer[INDEX_BITS-1:0] + INDEX_BITS'(1))];

endmodule
