// Arbiter of one bank's wheel link RAM port, whose registers stand at the bank's pins.
module crs_xbar_link_port #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  // initialization writes
  input  logic                     init_valid,
  input  logic [7:0]               init_addr,
  input  logic [31:0]              init_wdata,
  // level engines
  input  logic [ENGINES-1:0]       engine_valid,
  input  logic [ENGINES-1:0]       engine_we,
  input  logic [ENGINES-1:0][1:0]  engine_keep,             // fields of the old word that a write keeps
  input  logic [ENGINES-1:0][7:0]  engine_addr,
  input  logic [ENGINES-1:0][31:0] engine_wdata,
  output logic [ENGINES-1:0]       engine_grant,
  // front stage of this bank (reads only)
  input  logic                     front_valid,
  input  logic [7:0]               front_addr,
  output logic                     front_grant,
  // RAM port, registered in the bank
  output logic                     link_ce,
  output logic                     link_we,
  output logic [1:0]               link_keep,
  output logic [7:0]               link_addr,
  output logic [31:0]              link_wdata,
  input  logic [31:0]              link_rdata,
  // copy of the bank's port registers, for the writes that make a read stale
  output logic                     port_write,
  output logic [7:0]               port_addr,
  // engine reads whose data the RAM drives in this cycle
  output logic [ENGINES-1:0]       engine_data_valid,
  // read return of the front
  output logic                     front_return,
  output logic [31:0]              return_data
);

  localparam int LANES = ENGINES + 1;

  logic [LANES-1:0] request;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] issued_read;
  logic [LANES-1:0] ram_read;
  logic [LANES-1:0] data_ready;
  logic             returned;
  logic             selected_we;
  logic [1:0]       selected_keep;
  logic             updating;
  logic [7:0]       selected_addr;
  logic [31:0]      selected_wdata;

  // ROTATING PRIORITY AMONG THE ENGINES, THE FRONT LAST
  // The engine that comes first moves on every cycle, so that no level waits
  // behind the others' bursts. No lane is granted while the initialization
  // writes run.
  logic [1:0] first_engine;

  assign request = {front_valid, engine_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_engine <= 2'd0;
    end else begin
      first_engine <= (first_engine == 2'(ENGINES - 1)) ? 2'd0 : first_engine + 2'd1;
    end
  end

  // A write that keeps fields of the old word is merged by the bank, which reads the
  // word in the cycle after its pins take it and writes it in the next. The port
  // grants nothing in the cycle after such a write, so that the bank's RAM is free
  // for the merged word.
  always_comb begin
    grant = '0;
    if (!init_valid && !updating) begin
      grant[ENGINES] = request[ENGINES];
      for (int offset = ENGINES - 1; offset >= 0; offset--) begin
        if (request[(int'(first_engine) + offset) % ENGINES]) begin
          grant = '0;
          grant[(int'(first_engine) + offset) % ENGINES] = 1'b1;
        end
      end
    end
  end

  assign engine_grant = grant[ENGINES-1:0];
  assign front_grant = grant[ENGINES];

  always_comb begin
    selected_we = init_valid;
    selected_keep = 2'b00;
    selected_addr = init_addr;
    selected_wdata = init_wdata;
    for (int lane = 0; lane < ENGINES; lane++) begin
      if (grant[lane]) begin
        selected_we = engine_we[lane];
        selected_keep = engine_we[lane] ? engine_keep[lane] : 2'b00;
        selected_addr = engine_addr[lane];
        selected_wdata = engine_wdata[lane];
      end
    end
    if (grant[ENGINES]) begin
      selected_we = 1'b0;
      selected_addr = front_addr;
    end
  end

  // PORT
  // The bank registers these at its pins, so the RAM sees them an edge later as from a
  // register here. The copy below holds what the RAM sees in that cycle, and for a
  // field update the read that comes a cycle ahead of its write.
  assign link_ce = init_valid || (grant != '0);
  assign link_we = selected_we;
  assign link_keep = selected_keep;
  assign link_addr = selected_addr;
  assign link_wdata = selected_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      updating <= 1'b0;
    end else begin
      port_write <= link_ce && selected_we;
      updating <= link_ce && selected_we && (selected_keep != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= selected_addr;
  end

  // READ RETURN PIPELINE
  always_comb begin
    issued_read = grant;
    if (selected_we) begin
      issued_read = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= '0;
      data_ready <= '0;
      returned <= '0;
    end else begin
      ram_read <= issued_read;
      data_ready <= ram_read;
      returned <= data_ready[ENGINES];
    end
  end

  // The front's copy of the RAM output is taken every cycle, and its flag
  // says when it counts. Engine reads are selected and registered by the row.
  always_ff @(posedge clk) begin
    return_data <= link_rdata;
  end

  assign engine_data_valid = data_ready[ENGINES-1:0];
  assign front_return = returned;

endmodule
