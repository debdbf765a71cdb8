// Simulation model of the fakeram_256x128 macro: read-first, whole-word writes.
module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [128-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [128-1:0] mem [256];

  // Output is unknown after a cycle without an access, as on the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
