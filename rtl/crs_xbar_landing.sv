// Two-entry queue where a crossing lands, returning a credit for each transfer it passes on.
module crs_xbar_landing #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_taken,
  output logic             credit
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             store;
  logic             release_entry;

  // An arrival to an empty queue is offered in its own cycle.
  assign out_valid = (count != 2'd0) || in_valid;
  assign out_data = (count != 2'd0) ? entry[read_pointer] : in_data;
  assign store = in_valid && !(count == 2'd0 && out_taken);
  assign release_entry = out_taken && (count != 2'd0);

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      credit <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= !write_pointer;
      end
      if (release_entry) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, store} - {1'b0, release_entry};
      credit <= out_valid && out_taken;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= in_data;
    end
  end

  // CHECKS
  // The sender holds one credit per entry, so an arrival always finds room.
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
    if (reset_seen && rst_n && store) begin
      assert (count != 2'd2 || release_entry);
    end
  end
`endif

endmodule
