// Release output register of a bank, shared by the walker and the engine.
module crs_bank_release (
  input  logic         clk,
  input  logic         rst_n,
  // engine, which loads from its own registers
  input  logic         engine_want,
  input  logic         engine_load,
  input  logic [127:0] engine_data,
  output logic         engine_free,
  // walker, which reserves the register when it reads the record
  input  logic         walker_reserve,
  input  logic         walker_load,
  input  logic [127:0] walker_data,
  output logic         walker_free,
  // egress
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,
  output logic         busy
);

  logic reserved;

  // The walker's record read comes back a cycle later and goes straight into the
  // register, so the register must be empty by then and nothing else may load it.
  assign engine_free = !reserved && (!rel_valid || rel_ready);

  assign walker_free = engine_free && !engine_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      reserved <= walker_reserve;
      if (engine_load || walker_load) begin
        rel_valid <= 1'b1;
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      rel_data <= engine_data;
    end else if (walker_load) begin
      rel_data <= walker_data;
    end
  end

  assign busy = reserved || rel_valid;

endmodule
