// Bank crossbar: request and completion channels, link RAM ports and the wheel.
module crs_xbar
  import crs_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] exchange_time,
  output logic [31:0] current_tick,
  output logic        init_done,
  // requests from the banks, one-cycle pulses on one credit per bank
  input  logic        wheel_req_valid  [NUM_BANKS],
  input  wheel_req_t  wheel_req        [NUM_BANKS],
  output logic        wheel_req_credit [NUM_BANKS],
  // completions to the banks
  output logic        wheel_cpl_valid [NUM_BANKS],
  output wheel_cpl_t  wheel_cpl       [NUM_BANKS],
  input  logic        wheel_cpl_pop   [NUM_BANKS],
  // link RAM ports, registered at the bank pins
  output logic        link_ce    [NUM_BANKS],
  output logic        link_we    [NUM_BANKS],
  output logic [1:0]  link_keep  [NUM_BANKS],
  output logic [7:0]  link_addr  [NUM_BANKS],
  output logic [31:0] link_wdata [NUM_BANKS],
  input  logic [31:0] link_rdata [NUM_BANKS]
);

  localparam int ENGINES = 4;
  localparam int ANSWERS = ENGINES + 2;       // first source of the far engines' answers
  localparam int SOURCES = ANSWERS + ENGINES;

  // Banks below SOUTH_BANKS form the south row. Engines 0 and 1 stand in the
  // south half of the spine and 2 and 3 in the north half.
  localparam int SOUTH_BANKS = (NUM_BANKS + 1) / 2;

  function automatic logic bank_row(input int bank);
    return (bank >= SOUTH_BANKS);
  endfunction

  function automatic logic engine_row(input int engine);
    return (engine >= 2);
  endfunction

  logic [63:0]                time_q;
  logic                       wheel_ready;
  logic [8:0]                 init_count;
  logic                       link_cleared;

  logic [NUM_BANKS-1:0]       request_valid;
  logic [NUM_BANKS-1:0]       request_ready;
  wheel_req_t [NUM_BANKS-1:0] request;
  logic [NUM_BANKS-1:0]       reinsert_arrival;
  logic [NUM_BANKS-1:0]       reinsert_valid;
  logic [NUM_BANKS-1:0][7:0]  reinsert_local;
  logic [NUM_BANKS-1:0][31:0] reinsert_tick;
  logic [NUM_BANKS-1:0][1:0]  reinsert_held_valid;
  logic [NUM_BANKS-1:0][1:0][7:0] reinsert_held_local;
  logic [NUM_BANKS-1:0]       reinsert_taken;

  logic [NUM_BANKS-1:0]        front_read_valid;
  logic [NUM_BANKS-1:0][7:0]   front_read_addr;
  logic [NUM_BANKS-1:0]        front_read_grant;
  logic [NUM_BANKS-1:0]        front_return;
  logic [NUM_BANKS-1:0][31:0]  port_return_data;
  logic [NUM_BANKS-1:0]        port_write;
  logic [NUM_BANKS-1:0][7:0]   port_addr;
  logic [NUM_BANKS-1:0][ENGINES-1:0] port_engine_grant;
  logic [NUM_BANKS-1:0][ENGINES-1:0] port_data_valid;

  logic [ENGINES-1:0]          lane_valid;
  logic [ENGINES-1:0]          lane_we;
  logic [ENGINES-1:0][1:0]     lane_keep;
  logic [ENGINES-1:0][10:0]    lane_handle;
  logic [ENGINES-1:0][31:0]    lane_wdata;
  logic [ENGINES-1:0]          lane_grant;
  logic [ENGINES-1:0]          lane_return;
  logic [ENGINES-1:0][31:0]    lane_data;
  logic [ENGINES-1:0][1:0]     flight_write;
  logic [ENGINES-1:0][1:0]     flight_open;
  logic [ENGINES-1:0][1:0][10:0] flight_handle;

  // engine accesses as each row sees them
  logic [1:0][ENGINES-1:0]        row_valid;
  logic [1:0][ENGINES-1:0]        row_we;
  logic [1:0][ENGINES-1:0][1:0]   row_keep;
  logic [1:0][ENGINES-1:0][10:0]  row_handle;
  logic [1:0][ENGINES-1:0][31:0]  row_wdata;
  logic [1:0][ENGINES-1:0]        row_grant;
  logic [1:0][ENGINES-1:0]        row_return_valid;
  logic [1:0][ENGINES-1:0][31:0]  row_return_data;
  logic [1:0][ENGINES-1:0]        row_credit;
  logic [ENGINES-1:0]             far_valid;
  logic [ENGINES-1:0][45:0]       far_request;
  logic [ENGINES-1:0]             near_valid;

  logic [NUM_BANKS-1:0]        answer_valid;
  logic [NUM_BANKS-1:0][7:0]   answer_local;
  logic [NUM_BANKS-1:0]        answer_ready;
  logic [1:0]                  due_valid;
  logic [1:0][2:0]             due_bank;
  logic [1:0][7:0]             due_local;
  logic [1:0]                  due_ready;
  logic [ENGINES-1:0]          cpl_valid;
  logic [ENGINES-1:0][2:0]     cpl_bank;
  logic [ENGINES-1:0][1:0]     cpl_kind;
  logic [ENGINES-1:0][7:0]     cpl_local;
  logic [ENGINES-1:0]          cpl_ready;
  logic [ENGINES-1:0]          cpl_far;
  logic [ENGINES-1:0]          cpl_far_ready;
  logic [ENGINES-1:0]          cpl_answer;
  logic [ENGINES-1:0]          cpl_launch_valid;
  logic [ENGINES-1:0][12:0]    cpl_launch;
  logic [1:0][ENGINES-1:0]     cpl_landing_valid;
  logic [1:0][ENGINES-1:0][12:0] cpl_landing;
  logic [1:0][ENGINES-1:0]     cpl_landing_taken;
  logic [1:0][ENGINES-1:0]     cpl_credit;
  logic [ENGINES-1:0]          answer_far_ready;
  logic [ENGINES-1:0]          answer_launch_valid;
  logic [ENGINES-1:0][12:0]    answer_launch;
  logic [1:0][ENGINES-1:0]     answer_landing_valid;
  logic [1:0][ENGINES-1:0][12:0] answer_landing;
  logic [1:0][ENGINES-1:0]     answer_landing_taken;
  logic [1:0][ENGINES-1:0]     answer_credit;
  logic [NUM_BANKS-1:0][SOURCES-1:0] source_ready;

  // TIME BASE REGISTER
  always_ff @(posedge clk) begin
    time_q <= exchange_time;
  end

  // LINK RAM INITIALIZATION
  // Every handle starts in no list, so its word points to itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 9'd0;
      link_cleared <= 1'b0;
      init_done <= 1'b0;
    end else begin
      if (!link_cleared) begin
        init_count <= init_count + 9'd1;
        link_cleared <= (init_count == 9'd255);
      end
      init_done <= link_cleared && wheel_ready;
    end
  end

  // WHEEL
  crs_wheel #(
    .NUM_BANKS (NUM_BANKS)
  ) u_wheel (
    .clk                 (clk),
    .rst_n               (rst_n),
    .exchange_time       (time_q),
    .current_tick        (current_tick),
    .ready               (wheel_ready),
    .start               (init_done),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request             (request),
    .reinsert_valid      (reinsert_valid),
    .reinsert_local      (reinsert_local),
    .reinsert_tick       (reinsert_tick),
    .reinsert_taken      (reinsert_taken),
    .reinsert_held_valid (reinsert_held_valid),
    .reinsert_held_local (reinsert_held_local),
    .front_read_valid    (front_read_valid),
    .front_read_addr     (front_read_addr),
    .front_read_grant    (front_read_grant),
    .front_return        (front_return),
    .port_return_data    (port_return_data),
    .lane_valid          (lane_valid),
    .lane_we             (lane_we),
    .lane_keep           (lane_keep),
    .lane_handle         (lane_handle),
    .lane_wdata          (lane_wdata),
    .lane_grant          (lane_grant),
    .lane_return         (lane_return),
    .lane_data           (lane_data),
    .port_write          (port_write),
    .port_addr           (port_addr),
    .answer_valid        (answer_valid),
    .answer_local        (answer_local),
    .answer_ready        (answer_ready),
    .due_valid           (due_valid),
    .due_bank            (due_bank),
    .due_local           (due_local),
    .due_ready           (due_ready),
    .cpl_valid           (cpl_valid),
    .cpl_bank            (cpl_bank),
    .cpl_kind            (cpl_kind),
    .cpl_local           (cpl_local),
    .cpl_ready           (cpl_ready),
    .flight_write        (flight_write),
    .flight_open         (flight_open),
    .flight_handle       (flight_handle)
  );

  // ENGINE LINK LANES
  // Each engine reaches its own row's ports directly and the other row's
  // through a launch register and a landing queue in that row.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam logic HOME = engine_row(engine);

    crs_xbar_engine_link #(
      .SOUTH_BANKS (SOUTH_BANKS),
      .HOME_ROW    (HOME)
    ) u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .lane_valid  (lane_valid[engine]),
      .lane_we     (lane_we[engine]),
      .lane_keep   (lane_keep[engine]),
      .lane_handle (lane_handle[engine]),
      .lane_wdata  (lane_wdata[engine]),
      .lane_grant  (lane_grant[engine]),
      .lane_return (lane_return[engine]),
      .lane_data   (lane_data[engine]),
      .flight_write  (flight_write[engine]),
      .flight_open   (flight_open[engine]),
      .flight_handle (flight_handle[engine]),
      .near_valid  (near_valid[engine]),
      .near_grant  (row_grant[HOME][engine]),
      .near_return (row_return_valid[HOME][engine]),
      .near_data   (row_return_data[HOME][engine]),
      .far_valid   (far_valid[engine]),
      .far_request (far_request[engine]),
      .far_credit  (row_credit[!HOME][engine]),
      .far_return  (row_return_valid[!HOME][engine]),
      .far_data    (row_return_data[!HOME][engine])
    );

    assign row_valid[HOME][engine] = near_valid[engine];
    assign row_we[HOME][engine] = lane_we[engine];
    assign row_keep[HOME][engine] = lane_keep[engine];
    assign row_handle[HOME][engine] = lane_handle[engine];
    assign row_wdata[HOME][engine] = lane_wdata[engine];
    assign row_credit[HOME][engine] = 1'b0;

    // completions to the other row
    // Unlink answers cross on a launch and landing of their own, so that none waits
    // behind a cascade that the bank's channel holds back for re-insert room.
    logic far_ready;

    assign cpl_far[engine] = (bank_row(int'(cpl_bank[engine])) != HOME);

    assign cpl_answer[engine] = (cpl_kind[engine] == WHEEL_UNLINKED)
                                || (cpl_kind[engine] == WHEEL_NOT_LINKED);

    crs_xbar_launch #(
      .WIDTH   (13),
      .CREDITS (2)
    ) u_cpl_launch (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cpl_valid[engine] && cpl_far[engine] && !cpl_answer[engine]),
      .in_ready  (far_ready),
      .in_data   ({cpl_bank[engine], cpl_kind[engine], cpl_local[engine]}),
      .out_valid (cpl_launch_valid[engine]),
      .out_data  (cpl_launch[engine]),
      .credit    (cpl_credit[!HOME][engine])
    );

    crs_xbar_launch #(
      .WIDTH   (13),
      .CREDITS (2)
    ) u_answer_launch (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cpl_valid[engine] && cpl_far[engine] && cpl_answer[engine]),
      .in_ready  (answer_far_ready[engine]),
      .in_data   ({cpl_bank[engine], cpl_kind[engine], cpl_local[engine]}),
      .out_valid (answer_launch_valid[engine]),
      .out_data  (answer_launch[engine]),
      .credit    (answer_credit[!HOME][engine])
    );

    assign cpl_far_ready[engine] = cpl_answer[engine] ? answer_far_ready[engine] : far_ready;

    assign cpl_landing_valid[HOME][engine] = 1'b0;
    assign cpl_landing[HOME][engine] = '0;
    assign cpl_credit[HOME][engine] = 1'b0;
    assign answer_landing_valid[HOME][engine] = 1'b0;
    assign answer_landing[HOME][engine] = '0;
    assign answer_credit[HOME][engine] = 1'b0;
  end

  // ROWS
  for (genvar row = 0; row < 2; row++) begin : g_row
    localparam int FIRST = row * SOUTH_BANKS;
    localparam int COUNT = (row == 0) ? SOUTH_BANKS : NUM_BANKS - SOUTH_BANKS;

    logic [SOUTH_BANKS-1:0][ENGINES-1:0] data_valid;
    logic [SOUTH_BANKS-1:0][31:0]        rdata;

    // landings of the other half's engines
    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_far
      if (engine_row(engine) != row) begin : g_landing
        logic [45:0] request;

        crs_xbar_landing #(
          .WIDTH (46)
        ) u_landing (
          .clk       (clk),
          .rst_n     (rst_n),
          .in_valid  (far_valid[engine]),
          .in_data   (far_request[engine]),
          .out_valid (row_valid[row][engine]),
          .out_data  (request),
          .out_taken (row_grant[row][engine]),
          .credit    (row_credit[row][engine])
        );

        assign row_keep[row][engine] = request[45:44];
        assign row_we[row][engine] = request[43];
        assign row_handle[row][engine] = request[42:32];
        assign row_wdata[row][engine] = request[31:0];

        crs_xbar_landing #(
          .WIDTH (13)
        ) u_cpl_landing (
          .clk       (clk),
          .rst_n     (rst_n),
          .in_valid  (cpl_launch_valid[engine]),
          .in_data   (cpl_launch[engine]),
          .out_valid (cpl_landing_valid[row][engine]),
          .out_data  (cpl_landing[row][engine]),
          .out_taken (cpl_landing_taken[row][engine]),
          .credit    (cpl_credit[row][engine])
        );

        crs_xbar_landing #(
          .WIDTH (13)
        ) u_answer_landing (
          .clk       (clk),
          .rst_n     (rst_n),
          .in_valid  (answer_launch_valid[engine]),
          .in_data   (answer_launch[engine]),
          .out_valid (answer_landing_valid[row][engine]),
          .out_data  (answer_landing[row][engine]),
          .out_taken (answer_landing_taken[row][engine]),
          .credit    (answer_credit[row][engine])
        );
      end
    end

    // grants and returns of the row
    logic [ENGINES-1:0] grant;
    logic [ENGINES-1:0] cpl_taken;
    logic [ENGINES-1:0] answer_taken;

    always_comb begin
      grant = '0;
      cpl_taken = '0;
      answer_taken = '0;
      for (int bank = FIRST; bank < FIRST + COUNT; bank++) begin
        grant = grant | port_engine_grant[bank];
        for (int engine = 0; engine < ENGINES; engine++) begin
          cpl_taken[engine] = cpl_taken[engine] || source_ready[bank][engine];
          answer_taken[engine] = answer_taken[engine] || source_ready[bank][ANSWERS + engine];
        end
      end
    end

    assign row_grant[row] = grant;
    assign cpl_landing_taken[row] = cpl_taken;
    assign answer_landing_taken[row] = answer_taken;

    always_comb begin
      data_valid = '0;
      rdata = '0;
      for (int index = 0; index < COUNT; index++) begin
        data_valid[index] = port_data_valid[FIRST + index];
        rdata[index] = link_rdata[FIRST + index];
      end
    end

    crs_xbar_return_select #(
      .BANKS   (SOUTH_BANKS),
      .ENGINES (ENGINES)
    ) u_return_select (
      .clk          (clk),
      .rst_n        (rst_n),
      .data_valid   (data_valid),
      .link_rdata   (rdata),
      .return_valid (row_return_valid[row]),
      .return_data  (row_return_data[row])
    );
  end

  // COMPLETION AND DUE READIES
  always_comb begin
    due_ready = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      cpl_ready[engine] = cpl_valid[engine] && cpl_far[engine] && cpl_far_ready[engine];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!cpl_far[engine] && cpl_bank[engine] == 3'(bank)) begin
          cpl_ready[engine] = source_ready[bank][engine];
        end
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (due_bank[bank_row(bank)] == 3'(bank)) begin
        due_ready[bank_row(bank)] = source_ready[bank][ENGINES];
      end
    end
  end

  // PER BANK CHANNELS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [ENGINES-1:0]         engine_valid;
    logic [SOURCES-1:0]         source_valid;
    logic [SOURCES-1:0][1:0]    source_kind;
    logic [SOURCES-1:0][7:0]    source_local;

    // request entry
    // A bank sends a request only with the credit of this entry. The front takes it
    // straight from the pins when it is ready, or from the entry later, and the credit
    // goes back as a registered pulse.
    logic       arrival;
    logic       entry_valid;
    wheel_req_t entry;
    logic       request_taken;

    assign arrival = wheel_req_valid[bank] && !wheel_req[bank].reinsert;
    assign request_valid[bank] = entry_valid || arrival;
    assign request[bank] = entry_valid ? entry : wheel_req[bank];
    assign request_taken = request_valid[bank] && request_ready[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
        wheel_req_credit[bank] <= 1'b0;
      end else begin
        entry_valid <= request_valid[bank] && !request_ready[bank];
        wheel_req_credit[bank] <= request_taken;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival && !entry_valid) begin
        entry <= wheel_req[bank];
      end
    end

    // re-insert buffer
    // A re-insert needs no credit and is taken at once; the cascade room rule of the
    // completion channel keeps this buffer from overflowing.
    assign reinsert_arrival[bank] = wheel_req_valid[bank] && wheel_req[bank].reinsert;

    crs_xbar_reinsert_queue u_reinsert_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (reinsert_arrival[bank]),
      .in_local   (wheel_req[bank].local_handle),
      .in_tick    (wheel_req[bank].release_tick),
      .out_valid  (reinsert_valid[bank]),
      .out_local  (reinsert_local[bank]),
      .out_tick   (reinsert_tick[bank]),
      .out_taken  (reinsert_taken[bank]),
      .held_valid (reinsert_held_valid[bank]),
      .held_local (reinsert_held_local[bank])
    );

    // link RAM port
    localparam logic ROW = bank_row(bank);

    logic [ENGINES-1:0]       engine_we;
    logic [ENGINES-1:0][1:0]  engine_keep;
    logic [ENGINES-1:0][7:0]  engine_addr;
    logic [ENGINES-1:0][31:0] engine_wdata;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_lane
      assign engine_valid[engine] = row_valid[ROW][engine] && (row_handle[ROW][engine][10:8] == 3'(bank));
      assign engine_we[engine] = row_we[ROW][engine];
      assign engine_keep[engine] = row_keep[ROW][engine];
      assign engine_addr[engine] = row_handle[ROW][engine][7:0];
      assign engine_wdata[engine] = row_wdata[ROW][engine];
    end

    crs_xbar_link_port #(
      .ENGINES (ENGINES)
    ) u_link_port (
      .clk           (clk),
      .rst_n         (rst_n),
      .init_valid    (!link_cleared),
      .init_addr     (init_count[7:0]),
      .init_wdata    ({3'(bank), init_count[7:0], 3'(bank), init_count[7:0], 10'd0}),
      .engine_valid  (engine_valid),
      .engine_we     (engine_we),
      .engine_keep   (engine_keep),
      .engine_addr   (engine_addr),
      .engine_wdata  (engine_wdata),
      .engine_grant  (port_engine_grant[bank]),
      .front_valid   (front_read_valid[bank]),
      .front_addr    (front_read_addr[bank]),
      .front_grant   (front_read_grant[bank]),
      .link_ce       (link_ce[bank]),
      .link_we       (link_we[bank]),
      .link_keep     (link_keep[bank]),
      .link_addr     (link_addr[bank]),
      .link_wdata    (link_wdata[bank]),
      .link_rdata    (link_rdata[bank]),
      .port_write    (port_write[bank]),
      .port_addr     (port_addr[bank]),
      .engine_data_valid (port_data_valid[bank]),
      .front_return  (front_return[bank]),
      .return_data   (port_return_data[bank])
    );


    // completion channel: engines, then due inserts, then the front, then the far
    // engines' answers
    always_comb begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_row(engine) == ROW) begin
          source_valid[engine] = cpl_valid[engine] && !cpl_far[engine] && (cpl_bank[engine] == 3'(bank));
          source_kind[engine] = cpl_kind[engine];
          source_local[engine] = cpl_local[engine];
          source_valid[ANSWERS + engine] = 1'b0;
          source_kind[ANSWERS + engine] = WHEEL_UNLINKED;
          source_local[ANSWERS + engine] = 8'd0;
        end else begin
          source_valid[engine] = cpl_landing_valid[ROW][engine] && (cpl_landing[ROW][engine][12:10] == 3'(bank));
          source_kind[engine] = cpl_landing[ROW][engine][9:8];
          source_local[engine] = cpl_landing[ROW][engine][7:0];
          source_valid[ANSWERS + engine] = answer_landing_valid[ROW][engine]
                                           && (answer_landing[ROW][engine][12:10] == 3'(bank));
          source_kind[ANSWERS + engine] = answer_landing[ROW][engine][9:8];
          source_local[ANSWERS + engine] = answer_landing[ROW][engine][7:0];
        end
      end
      source_valid[ENGINES] = due_valid[ROW] && (due_bank[ROW] == 3'(bank));
      source_kind[ENGINES] = WHEEL_TIME_RELEASE;
      source_local[ENGINES] = due_local[ROW];
      source_valid[ENGINES + 1] = answer_valid[bank];
      source_kind[ENGINES + 1] = WHEEL_NOT_LINKED;
      source_local[ENGINES + 1] = answer_local[bank];
    end

    assign answer_ready[bank] = source_ready[bank][ENGINES + 1];

    crs_xbar_completion #(
      .SOURCES (SOURCES)
    ) u_completion (
      .clk              (clk),
      .rst_n            (rst_n),
      .source_valid     (source_valid),
      .source_kind      (source_kind),
      .source_local     (source_local),
      .source_ready     (source_ready[bank]),
      .reinsert_arrival (reinsert_arrival[bank]),
      .reinsert_taken   (reinsert_taken[bank]),
      .cpl_valid        (wheel_cpl_valid[bank]),
      .cpl              (wheel_cpl[bank]),
      .cpl_pop          (wheel_cpl_pop[bank])
    );
  end

endmodule
