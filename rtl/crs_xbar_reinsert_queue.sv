// Two-entry buffer for the re-inserts of one bank, which are never refused.
module crs_xbar_reinsert_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_local,
  input  logic [31:0] in_tick,
  output logic        out_valid,
  output logic [7:0]  out_local,
  output logic [31:0] out_tick,
  input  logic        out_taken,
  // every entry held, for the unlinks that must wait for them
  output logic [1:0]      held_valid,
  output logic [1:0][7:0] held_local
);

  logic [7:0]  entry_local [2];
  logic [31:0] entry_tick [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;

  assign out_valid = (count != 2'd0);
  assign out_local = entry_local[read_pointer];
  assign out_tick = entry_tick[read_pointer];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      held_valid[entry] = (count == 2'd2) || (count == 2'd1 && read_pointer == 1'(entry));
      held_local[entry] = entry_local[entry];
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= !write_pointer;
      end
      if (out_taken) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, in_valid} - {1'b0, out_taken};
    end
  end

  // CHECKS
  // The cascade room rule of the completion channel keeps this from firing. The check
  // waits until a reset has been seen, because a random start state holds any count.
`ifndef SYNTHESIS
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && in_valid) begin
      assert (count != 2'd2 || out_taken);
    end
  end
`endif

  // STORAGE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_local[write_pointer] <= in_local;
      entry_tick[write_pointer] <= in_tick;
    end
  end

endmodule
