// Completion channel of one bank, with its eight credits and the cascade room rule.
module crs_xbar_completion
  import crs_pkg::*;
#(
  parameter int SOURCES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SOURCES-1:0]      source_valid,
  input  logic [SOURCES-1:0][1:0] source_kind,
  input  logic [SOURCES-1:0][7:0] source_local,
  output logic [SOURCES-1:0]      source_ready,
  // re-insert buffer of this bank
  input  logic                    reinsert_arrival,
  input  logic                    reinsert_taken,
  // bank side
  output logic                    cpl_valid,
  output wheel_cpl_t              cpl,
  input  logic                    cpl_pop
);

  localparam logic [3:0] CREDITS = 4'd8;
  localparam logic [2:0] REINSERT_ROOM = 3'd2;
  localparam logic [3:0] ANSWER_ROOM = 4'd2;    // credits kept for unlink answers

  logic [3:0]         credits;
  logic [SOURCES-1:0] allowed;
  logic [SOURCES-1:0] grant;
  logic               send;
  wheel_cpl_t         selected;

  // CASCADES THAT MAY STILL BE ANSWERED BY A RE-INSERT
  // The bank pops a cascade in the cycle in which it answers it, and a
  // re-insert arrives with that pop, so the cascades not yet popped and the
  // re-inserts held here bound the re-inserts that can still arrive.
  logic [7:0] cascade_flag;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] cascades_held;
  logic [1:0] reinserts_held;
  logic [4:0] reserved;
  logic       cascade_allowed;
  logic       send_cascade;
  logic       pop_cascade;
  logic [SOURCES-1:0] answer;

  assign reserved = {1'b0, cascades_held} + {3'd0, reinserts_held};
  assign cascade_allowed = (reserved < {2'd0, REINSERT_ROOM});
  assign send_cascade = send && (selected.kind == WHEEL_CASCADE);
  assign pop_cascade = cpl_pop && cascade_flag[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      cascades_held <= 4'd0;
      reinserts_held <= 2'd0;
    end else begin
      if (send) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (cpl_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      cascades_held <= cascades_held + {3'd0, send_cascade} - {3'd0, pop_cascade};
      reinserts_held <= reinserts_held + {1'b0, reinsert_arrival} - {1'b0, reinsert_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cascade_flag[write_pointer] <= (selected.kind == WHEEL_CASCADE);
    end
  end

  // FIXED PRIORITY, SOURCE 0 FIRST
  // Time releases and cascades leave the last credits to unlink answers, so
  // that a sweep that fills the bank's queue never holds up an answer, and
  // the engine that gives it.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      answer[source] = (source_kind[source] == WHEEL_UNLINKED) || (source_kind[source] == WHEEL_NOT_LINKED);
      allowed[source] = source_valid[source]
                        && (cascade_allowed || source_kind[source] != WHEEL_CASCADE)
                        && (answer[source] || credits > ANSWER_ROOM);
    end
  end

  always_comb begin
    grant = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (allowed[source]) begin
        grant = '0;
        grant[source] = 1'b1;
      end
    end
    if (credits == 4'd0) begin
      grant = '0;
    end
  end

  assign source_ready = grant;
  assign send = (grant != '0);

  always_comb begin
    selected = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        selected.kind = source_kind[source];
        selected.local_handle = source_local[source];
      end
    end
  end

  // CREDITS AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      cpl_valid <= 1'b0;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, cpl_pop};
      cpl_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cpl <= selected;
    end
  end

  // CHECKS
  // A re-insert comes only with the pop of the cascade that it answers. The banks
  // leave reset an edge after this channel, so the check starts a few edges later.
`ifndef SYNTHESIS
  logic       reset_seen;
  logic [2:0] settled;

  initial begin
    reset_seen = 1'b0;
    settled = 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      settled <= 3'd0;
    end else if (reset_seen && settled != 3'd7) begin
      settled <= settled + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (settled == 3'd7 && rst_n && reinsert_arrival) begin
      assert (pop_cascade)
        else $error("re-insert without the pop of its cascade");
    end
  end
`endif

endmodule
