// Output register with two skid entries behind it, so that ready only enables flops.
module crs_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [1:0]       held,      // words in the output register and skid entries
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The sender keeps to the room that held shows and never offers a word
  // into a full buffer, so there is no in_ready.
  logic [1:0] skid_count;
  logic       read_pointer;
  logic       write_pointer;
  logic [WIDTH-1:0] skid_data [2];
  logic out_free;
  logic skid_empty;
  logic skid_read;
  logic skid_write;

  assign out_free = out_ready | !out_valid;
  assign skid_empty = skid_count == 2'd0;
  assign skid_read = out_free & !skid_empty;
  assign skid_write = in_valid & !(out_free & skid_empty);
  assign held = skid_count + 2'(out_valid);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= !skid_empty | in_valid;
      end
      if (skid_read) begin
        read_pointer <= !read_pointer;
      end
      if (skid_write) begin
        write_pointer <= !write_pointer;
      end
      skid_count <= skid_count + 2'(skid_write) - 2'(skid_read);
    end
  end

  // DATA
  // The entry at the write pointer is free unless both are taken, so it loads
  // every cycle and keeps the late input off its enable.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_empty ? in_data : skid_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (skid_count != 2'd2) begin
      skid_data[write_pointer] <= in_data;
    end
  end

endmodule
