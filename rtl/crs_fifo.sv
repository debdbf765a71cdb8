// First-word-fall-through FIFO whose head entry is held in its own register.
module crs_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head register holds one entry, so the store holds DEPTH - 1.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(STORE - 1);

  logic [WIDTH-1:0] store [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] stored_next;
  logic head_free;
  logic store_empty;
  logic store_read;
  logic bypass;
  logic store_write;

  // HEAD AND STORE CONTROL
  assign head_free = pop | !head_valid;
  assign store_empty = stored == '0;
  assign store_read = head_free & !store_empty;
  assign bypass = head_free & store_empty & push;
  assign store_write = push & !bypass;
  assign stored_next = stored + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      full <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= !store_empty | push;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
      full <= stored_next == COUNT_BITS'(STORE);
    end
  end

  // DATA
  // The store is read by a compare on each entry, because a pointer as wide as a
  // depth that is not a power of two could pass its end.
  logic [WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      head_data <= store_head;
    end else if (bypass) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_data;
    end
  end

endmodule
