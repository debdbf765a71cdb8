// Front stage of one bank: takes its requests in order and reads the link word of an unlink.
module crs_wheel_front
  import crs_pkg::*;
#(
  parameter logic [2:0] BANK_ID = 3'd0,
  parameter int INSERTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  // request from the bank
  input  logic        request_valid,
  output logic        request_ready,
  input  wheel_req_t  request,
  // inserts not yet written in this half of the wheel
  input  logic [INSERTS-1:0]       insert_valid,
  input  logic [INSERTS-1:0][10:0] insert_handle,
  // check of the unlink's handle by the other half's engines
  output logic [7:0]  far_local,
  input  logic        far_insert,
  // read of the bank's link RAM
  output logic        read_valid,
  output logic [7:0]  read_addr,
  input  logic        read_grant,
  input  logic        read_return,
  input  logic [31:0] return_data,
  // accesses seen at the bank's link RAM port
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  // operation offered to the dispatcher
  output logic        offer_valid,
  output logic        offer_unlink,
  output logic [7:0]  offer_local,
  output logic [31:0] offer_word,
  output logic        offer_dirty,
  input  logic        offer_taken,
  // answer for an element in no list
  output logic        answer_valid,
  output logic [7:0]  answer_local,
  input  logic        answer_ready
);

  typedef enum logic [2:0] {
    IDLE,
    SEND,
    CHECK,
    HOLD,
    READ,
    WAIT_DATA,
    OFFER,
    ANSWER
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        unlink;
  logic [7:0]  local_handle;
  logic [31:0] word;                        // release tick, or the link word read
  logic        dirty;
  logic        written;
  link_t       returned;
  logic        insert_pending;

  assign read_valid = (state == READ);
  assign read_addr = local_handle;
  assign offer_valid = (state == OFFER) && !(unlink && dirty);
  assign offer_unlink = unlink;
  assign offer_local = local_handle;
  assign offer_word = word;
  assign offer_dirty = dirty || written;
  assign answer_valid = (state == ANSWER);
  assign answer_local = local_handle;

  always_comb begin
    insert_pending = 1'b0;
    for (int entry = 0; entry < INSERTS; entry++) begin
      if (insert_valid[entry] && insert_handle[entry] == {BANK_ID, local_handle}) begin
        insert_pending = 1'b1;
      end
    end
  end

  // A write to the element after its read makes the copy stale.
  assign written = port_write && (port_addr == local_handle);
  assign returned = link_t'(return_data);

  // Copy of the handle beside the other half's engines, loaded from the
  // front's own register so that the crossing runs from flop to flop.
  always_ff @(posedge clk) begin
    far_local <= local_handle;
  end

  // SEQUENCE
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (request_valid && request_ready) begin
          next_state = (request.op == WHEEL_UNLINK) ? SEND : OFFER;
        end
      end
      // The copy of the handle loads at the end of SEND and the other half's
      // answer for it arrives after CHECK, so an unlink waits these two cycles.
      SEND: begin
        next_state = CHECK;
      end
      CHECK: begin
        next_state = HOLD;
      end
      // an earlier insert of the same handle must be written before the read
      HOLD: begin
        if (!insert_pending && !far_insert) begin
          next_state = READ;
        end
      end
      READ: begin
        if (read_grant) begin
          next_state = WAIT_DATA;
        end
      end
      WAIT_DATA: begin
        if (read_return) begin
          next_state = (returned.next == {BANK_ID, local_handle}) ? ANSWER : OFFER;
        end
      end
      // An unlink's word that a write made stale is read again.
      OFFER: begin
        if (unlink && dirty) begin
          next_state = READ;
        end else if (offer_taken) begin
          next_state = IDLE;
        end
      end
      ANSWER: begin
        if (answer_ready) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // The ready output comes straight from a flop, because the bank is far away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_ready <= 1'b0;
    end else begin
      state <= next_state;
      request_ready <= (next_state == IDLE);
    end
  end

  // HELD OPERATION
  always_ff @(posedge clk) begin
    if (request_valid && request_ready) begin
      unlink <= (request.op == WHEEL_UNLINK);
      local_handle <= request.local_handle;
      word <= request.release_tick;
    end
    if (state == WAIT_DATA && read_return) begin
      word <= return_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      dirty <= 1'b0;
    end else if (written) begin
      dirty <= 1'b1;
    end
  end

endmodule
