// Link RAM read returns of one row, one registered bus for each level engine.
module crs_xbar_return_select #(
  parameter int BANKS = 4,
  parameter int ENGINES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  // read data of the row's link RAMs, straight from the RAMs
  input  logic [BANKS-1:0][ENGINES-1:0] data_valid,
  input  logic [BANKS-1:0][31:0]        link_rdata,
  // return buses
  output logic [ENGINES-1:0]            return_valid,
  output logic [ENGINES-1:0][31:0]      return_data
);

  logic [ENGINES-1:0]       selected_valid;
  logic [ENGINES-1:0][31:0] selected_data;

  always_comb begin
    selected_valid = '0;
    selected_data = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (data_valid[bank][engine]) begin
          selected_valid[engine] = 1'b1;
          selected_data[engine] = selected_data[engine] | link_rdata[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= selected_data;
  end

  // CHECKS
  // Two returns for one engine in a cycle would merge on its bus and one would be
  // lost, since returns are never refused.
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

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_check
    logic [BANKS-1:0] returning;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign returning[bank] = data_valid[bank][engine];
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ($onehot0(returning))
          else $error("two link returns for engine %0d in one cycle: %b", engine, returning);
      end
    end
  end
`endif

endmodule
