// Gate and report

module gate_report (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic         ev_drop,
  input  logic [3:0]   ev_reason,
  input  logic [2:0]   ev_stream,
  input  logic [1:0]   ev_sub,
  input  logic         ev_keyset,
  input  logic [63:0]  ev_counter,

  input  logic         vd_valid,
  input  logic         vd_pass,
  input  logic [3:0]   vd_reason,
  input  logic [2:0]   vd_stream,
  input  logic [1:0]   vd_sub,
  input  logic         vd_keyset,
  input  logic [63:0]  vd_counter,

  output logic         rel_valid,
  output logic         rel_pass,

  input  logic [15:0]  bind_valid,
  input  logic [47:0]  bind_stream,
  input  logic         ae_set,
  input  logic         ae_clear,
  input  logic [15:0]  ae_mask,
  input  logic         unlock,
  input  logic [4:0]   unlock_mask,
  input  logic [4:0]   stream_busy,
  input  logic         err_clear,
  output logic [4:0]   stream_locked,
  output logic         err_overflow,
  output logic [15:0]  err_dropped,

  output logic         stx_req,
  output logic         stx_we,
  output logic [6:0]   stx_addr,
  output logic [63:0]  stx_wdata,
  input  logic         stx_gnt,
  input  logic [63:0]  aux_rdata,

  output logic [15:0]  ae_enable,
  output logic         err_valid,
  input  logic         err_ready,
  output logic [95:0]  err_record
);

  localparam int FUNCTIONS   = 16;
  localparam int ERR_ENTRIES = 4;

  function automatic logic [4:0] stream_bit(input logic [2:0] stream);
    return stream < 3'd5 ? 5'(1 << stream) : 5'd0;
  endfunction

  // One verdict a cycle, the GHASH verdict first
  logic        early;
  logic        late;
  logic [2:0]  stream;
  logic [4:0]  stream_hit;
  logic [4:0]  late_locked;
  logic        late_drop;
  logic        fail;
  logic        dropped;

  assign ev_ready   = !vd_valid;
  assign early      = ev_valid && !vd_valid;
  assign late       = vd_valid;
  assign stream     = late ? vd_stream : ev_stream;
  assign stream_hit = stream_bit(stream);
  assign late_drop  = |(late_locked & stream_hit);
  assign fail       = late ? !vd_pass && !late_drop : early && !ev_drop;
  assign dropped    = late ? late_drop : early && ev_drop;

  // Release decision for the holding buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_pass  <= 1'b0;
    end else begin
      rel_valid <= vd_valid;
      rel_pass  <= vd_valid && vd_pass && !late_drop;
    end
  end

  // Locks, where a failure wins over an unlock in the same cycle. An unlock
  // waits until no TLP of the stream awaits its verdict, so that the TLPs
  // queued behind a late failure are dropped however early firmware unlocks.
  logic [4:0] fail_hit;
  logic [4:0] unlocked;
  logic [4:0] unlock_pending;
  logic [4:0] unlock_apply;

  assign fail_hit     = fail ? stream_hit : 5'd0;
  assign unlocked     = unlock ? unlock_mask : 5'd0;
  assign unlock_apply = unlock_pending & ~stream_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_locked  <= '0;
      late_locked    <= '0;
      unlock_pending <= '0;
    end else begin
      stream_locked  <= (stream_locked & ~unlock_apply) | fail_hit;
      late_locked    <= (late_locked & ~unlock_apply) | (late ? fail_hit : 5'd0);
      unlock_pending <= (unlock_pending | unlocked) & ~unlock_apply & ~fail_hit;
    end
  end

  // Access enables, where a failure wins over ae_set
  logic [FUNCTIONS-1:0] fail_clears;
  logic [FUNCTIONS-1:0] set_bits;
  logic [FUNCTIONS-1:0] clear_bits;

  always_comb begin
    for (int f = 0; f < FUNCTIONS; f++) begin
      fail_clears[f] = |fail_hit && bind_valid[f] && bind_stream[3 * f +: 3] == stream;
    end
  end

  assign set_bits   = ae_set ? ae_mask : '0;
  assign clear_bits = (ae_clear ? ae_mask : '0) | fail_clears;

  always_ff @(posedge clk) begin
    if (rst) begin
      ae_enable <= '0;
    end else begin
      ae_enable <= (ae_enable | set_bits) & ~clear_bits;
    end
  end

  // Form the record, without its zero bits
  logic [73:0] record;

  always_comb begin
    if (late) begin
      record = {vd_stream, vd_sub, vd_keyset, vd_reason, vd_counter};
    end else begin
      record = {ev_stream, ev_sub, ev_keyset, ev_reason, ev_counter};
    end
  end

  // Record queue, entry 0 drives the port
  logic [73:0]            queue [ERR_ENTRIES];
  logic                   queue_head_valid;
  logic [ERR_ENTRIES-1:1] queue_tail_valid;
  logic [ERR_ENTRIES-1:0] queue_valid;
  logic [ERR_ENTRIES:0]   shifted;
  logic [ERR_ENTRIES-1:0] kept;
  logic [ERR_ENTRIES-1:0] load;
  logic                   pop;
  logic                   lost;

  assign queue_valid = {queue_tail_valid, queue_head_valid};
  assign pop         = queue_head_valid && err_ready;
  assign shifted     = {1'b0, queue_valid};

  always_comb begin
    for (int i = 0; i < ERR_ENTRIES; i++) begin
      kept[i] = pop ? shifted[i + 1] : queue_valid[i];
    end
    for (int i = 0; i < ERR_ENTRIES; i++) begin
      load[i] = fail && !kept[i] && (i == 0 || kept[i - 1]);
    end
  end

  assign lost = fail && kept[ERR_ENTRIES-1];

  // err_valid falls as soon as the reset is asserted
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      queue_head_valid <= 1'b0;
    end else begin
      queue_head_valid <= kept[0] || load[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail_valid <= '0;
    end else begin
      queue_tail_valid <= kept[ERR_ENTRIES-1:1] | load[ERR_ENTRIES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ERR_ENTRIES; i++) begin
      if (load[i]) begin
        queue[i] <= record;
      end else if (pop && i < ERR_ENTRIES - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  assign err_valid  = queue_head_valid;
  assign err_record = {queue[0][73:64], 22'd0, queue[0][63:0]};

  // Count lost records, where a loss in the clearing cycle counts after the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      err_overflow <= 1'b0;
      err_dropped  <= '0;
    end else if (err_clear) begin
      err_overflow <= lost;
      err_dropped  <= 16'(lost);
    end else if (lost) begin
      err_overflow <= 1'b1;
      if (err_dropped != '1) begin
        err_dropped <= err_dropped + 16'd1;
      end
    end
  end

  // Status words
  gate_status u_status (
    .clk          (clk),
    .rst          (rst),
    .count_valid  ((fail || dropped) && stream_hit != 5'd0),
    .count_failed (fail),
    .count_stream (stream),
    .stx_req      (stx_req),
    .stx_we       (stx_we),
    .stx_addr     (stx_addr),
    .stx_wdata    (stx_wdata),
    .stx_gnt      (stx_gnt),
    .aux_rdata    (aux_rdata)
  );

endmodule
