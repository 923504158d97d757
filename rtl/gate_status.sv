// Stream status word counts

module gate_status #(
  parameter int PENDING_BITS = 6
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        count_valid,
  input  logic        count_failed,
  input  logic [2:0]  count_stream,

  output logic        stx_req,
  output logic        stx_we,
  output logic [6:0]  stx_addr,
  output logic [63:0] stx_wdata,
  input  logic        stx_gnt,
  input  logic [63:0] aux_rdata
);

  localparam int STREAMS = 5;
  localparam logic [6:0] STATUS_BASE = 7'd32;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ADD,
    WRITE
  } state_t;

  state_t                  state;
  logic [2:0]              current;
  logic [PENDING_BITS-1:0] pending_failed  [STREAMS];
  logic [PENDING_BITS-1:0] pending_dropped [STREAMS];
  logic [PENDING_BITS-1:0] taken_failed;
  logic [PENDING_BITS-1:0] taken_dropped;
  logic [STREAMS-1:0]      waiting;

  // Pick the next stream with counts, after the one flushed last
  logic               any_waiting;
  logic [STREAMS-1:0] later;
  logic [STREAMS-1:0] candidates;
  logic [2:0]         next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      waiting[s] = pending_failed[s] != '0 || pending_dropped[s] != '0;
      later[s]   = 3'(s) > current;
    end
    any_waiting = |waiting;
    candidates  = (waiting & later) != '0 ? waiting & later : waiting;
    next = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (candidates[s]) next = 3'(s);
    end
  end

  // Read, add, write back
  logic read_granted;
  logic write_granted;
  logic start;

  assign read_granted  = state == READ && stx_gnt;
  assign write_granted = state == WRITE && stx_gnt;
  assign start         = (state == IDLE || write_granted) && any_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= READ;
        READ:    if (stx_gnt) state <= ADD;
        ADD:     state <= WRITE;
        WRITE:   if (stx_gnt) state <= start ? READ : IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // The stream flushed last gives the status word's address. A core reset
  // keeps the counter SRAM's words, so its next state does not read the
  // reset, which is asserted asynchronously and can reach registers at
  // different times around one edge: a write that the state still makes at
  // the next edge goes whole to the word it was read from. The reset one
  // edge later clears it, once the reset holds the state in IDLE.
  logic rst_late;

  always_ff @(posedge clk) begin
    rst_late <= rst;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current <= next;
    end else if (rst_late) begin
      current <= '0;
    end
  end

  assign stx_req  = state == READ || state == WRITE;
  assign stx_we   = state == WRITE;
  assign stx_addr = STATUS_BASE + 7'(current);

  logic [PENDING_BITS-1:0] current_failed;
  logic [PENDING_BITS-1:0] current_dropped;

  always_comb begin
    current_failed  = '0;
    current_dropped = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (current == 3'(s)) begin
        current_failed  = pending_failed[s];
        current_dropped = pending_dropped[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      taken_failed  <= current_failed;
      taken_dropped <= current_dropped;
    end
    if (state == ADD) begin
      stx_wdata[63:32] <= aux_rdata[63:32] + 32'(taken_failed);
      stx_wdata[31:0]  <= aux_rdata[31:0] + 32'(taken_dropped);
    end
  end

  // Count per stream until the flush takes the counts. A count that would pass the
  // maximum is lost, and so are the counts held here at a core reset, so the status
  // word then reads low by that many.
  logic [PENDING_BITS-1:0] failed_base  [STREAMS];
  logic [PENDING_BITS-1:0] dropped_base [STREAMS];
  logic [STREAMS-1:0]      add_failed;
  logic [STREAMS-1:0]      add_dropped;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      failed_base[s]  = (read_granted && current == 3'(s)) ? '0 : pending_failed[s];
      dropped_base[s] = (read_granted && current == 3'(s)) ? '0 : pending_dropped[s];
      add_failed[s]   = count_valid && count_stream == 3'(s) && count_failed
                        && failed_base[s] != '1;
      add_dropped[s]  = count_valid && count_stream == 3'(s) && !count_failed
                        && dropped_base[s] != '1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rst) begin
        pending_failed[s]  <= '0;
        pending_dropped[s] <= '0;
      end else begin
        pending_failed[s]  <= failed_base[s] + PENDING_BITS'(add_failed[s]);
        pending_dropped[s] <= dropped_base[s] + PENDING_BITS'(add_dropped[s]);
      end
    end
  end

endmodule
