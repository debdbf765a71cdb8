// Reset synchronizer that times both edges of the reset to the clock.
module crs_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  // Plain flops, so assertion reaches the logic on a clock edge as release
  // does and every reset path is timed. Test mode takes the pin directly.
  logic meta;
  logic synced;

  always_ff @(posedge clk) begin
    meta <= arst_n;
    synced <= meta;
  end

  assign rst_n = test_mode ? arst_n : synced;

endmodule
