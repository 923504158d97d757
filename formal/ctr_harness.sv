// Counter pipeline proof harnesses

// Classifier with every port free
module ingress_harness (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_dw_en,
  input  logic [4:0]   stream_valid,
  input  logic [39:0]  stream_id,
  input  logic [4:0]   stream_locked,
  input  logic [29:0]  key_valid,
  input  logic [63:0]  ctr_rdata,
  input  logic         stx_req,
  input  logic         stx_we,
  input  logic [6:0]   stx_addr,
  input  logic [63:0]  stx_wdata,
  input  logic         fwx_req,
  input  logic         fwx_pre,
  input  logic         fwx_we,
  input  logic [6:0]   fwx_addr,
  input  logic [63:0]  fwx_wdata,
  input  logic         desc_ready,
  input  logic         gh_ready,
  input  logic         dc_ready,
  input  logic         ev_ready
);

  // Start from a reset, and check from the edge after it
  logic first = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) armed <= 1'b1;
  end

  always_comb if (first) assume (rst);

  ide_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_async  (1'b1),
    .rx_valid     (rx_valid),
    .rx_ready     (),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_data      (rx_data),
    .rx_dw_en     (rx_dw_en),
    .stream_valid (stream_valid),
    .stream_id    (stream_id),
    .stream_locked(stream_locked),
    .key_valid    (key_valid),
    .ctr_ce       (),
    .ctr_we       (),
    .ctr_addr     (),
    .ctr_wdata    (),
    .ctr_rdata    (ctr_rdata),
    .stx_req      (stx_req),
    .stx_we       (stx_we),
    .stx_addr     (stx_addr),
    .stx_wdata    (stx_wdata),
    .stx_gnt      (),
    .fwx_req      (fwx_req),
    .fwx_pre      (fwx_pre),
    .fwx_we       (fwx_we),
    .fwx_addr     (fwx_addr),
    .fwx_wdata    (fwx_wdata),
    .fwx_gnt      (),
    .aux_rdata    (),
    .desc_valid   (),
    .desc_ready   (desc_ready),
    .desc_keyset  (),
    .desc_ssidx   (),
    .desc_counter (),
    .desc_blocks  (),
    .gh_valid     (),
    .gh_ready     (gh_ready),
    .gh_kind      (),
    .gh_last      (),
    .gh_data      (),
    .gh_stream    (),
    .gh_sub       (),
    .gh_keyset    (),
    .dc_valid     (),
    .dc_ready     (dc_ready),
    .dc_kind      (),
    .dc_first     (),
    .dc_last      (),
    .dc_dw_en     (),
    .dc_data      (),
    .dc_stream    (),
    .dc_sub       (),
    .dc_keyset    (),
    .ev_valid     (),
    .ev_ready     (ev_ready),
    .ev_drop      (),
    .ev_reason    (),
    .ev_stream    (),
    .ev_sub       (),
    .ev_keyset    (),
    .ev_counter   ()
  );

  // A preset in the lookup cycle of its own slot
  logic meet;

  assign meet = u_ingress.lookup_valid && u_ingress.u_ctr.preset
                && u_ingress.u_ctr.fwx_addr == {2'b00, u_ingress.lookup_slot};

  always_comb begin
    if (armed) begin
      no_update_behind_write_back: assert (!(u_ingress.u_ctr.wb_keep && u_ingress.u_ctr.update));
      meet_reached: cover (meet && !u_ingress.lookup_exhausted);
    end
  end

endmodule

// Classifier with the firmware registers on its side port. The register
// crossing, status updates and key slots stay free.
module firmware_harness (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_dw_en,
  input  logic [4:0]   stream_locked,
  input  logic [29:0]  key_valid,
  input  logic [63:0]  ctr_rdata,
  input  logic         stx_req,
  input  logic         stx_we,
  input  logic [6:0]   stx_addr,
  input  logic [63:0]  stx_wdata,
  input  logic         desc_ready,
  input  logic         gh_ready,
  input  logic         dc_ready,
  input  logic         ev_ready,
  input  logic         creq,
  input  logic         cnote,
  input  logic         cwrite,
  input  logic [9:0]   caddr,
  input  logic [31:0]  cwdata,
  input  logic         kx_busy,
  input  logic [1:0]   kx_result,
  input  logic [15:0]  ae_enable,
  input  logic         err_overflow,
  input  logic [15:0]  err_dropped
);

  // Start from a reset, and check from the edge after it. NO_RESET checks
  // from any state instead, which the invariants below must not survive.
`ifdef NO_RESET
  logic first = 1'b1;
  logic armed = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;
`else
  logic first = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) armed <= 1'b1;
  end

  always_comb if (first) assume (rst);
`endif

  // Hold key slots that no install raises
`ifdef NO_INSTALL
  logic [29:0] key_valid_last;

  always_ff @(posedge clk) key_valid_last <= key_valid;
  always_comb if (!first) assume ((key_valid & ~key_valid_last) == '0);
`endif

  logic [4:0]  stream_valid;
  logic [39:0] stream_id;
  logic        fwx_req;
  logic        fwx_pre;
  logic        fwx_we;
  logic [6:0]  fwx_addr;
  logic [63:0] fwx_wdata;
  logic        fwx_gnt;
  logic [63:0] aux_rdata;

  core_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .creq          (creq),
    .cnote         (cnote),
    .cack          (),
    .cwrite        (cwrite),
    .caddr         (caddr),
    .cwdata        (cwdata),
    .crdata        (),
    .cerror        (),
    .stream_valid  (stream_valid),
    .stream_id     (stream_id),
    .bind_valid    (),
    .bind_stream   (),
    .ae_set        (),
    .ae_clear      (),
    .ae_mask       (),
    .ae_enable     (ae_enable),
    .unlock        (),
    .unlock_mask   (),
    .stream_locked (stream_locked),
    .err_clear     (),
    .err_overflow  (err_overflow),
    .err_dropped   (err_dropped),
    .kx_key        (),
    .kx_install    (),
    .kx_invalidate (),
    .kx_keyset     (),
    .kx_ssidx      (),
    .kx_busy       (kx_busy),
    .kx_result     (kx_result),
    .key_valid     (key_valid),
    .fwx_req       (fwx_req),
    .fwx_pre       (fwx_pre),
    .fwx_we        (fwx_we),
    .fwx_addr      (fwx_addr),
    .fwx_wdata     (fwx_wdata),
    .fwx_gnt       (fwx_gnt),
    .aux_rdata     (aux_rdata)
  );

  ide_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_n_async  (1'b1),
    .rx_valid     (rx_valid),
    .rx_ready     (),
    .rx_sop       (rx_sop),
    .rx_eop       (rx_eop),
    .rx_data      (rx_data),
    .rx_dw_en     (rx_dw_en),
    .stream_valid (stream_valid),
    .stream_id    (stream_id),
    .stream_locked(stream_locked),
    .key_valid    (key_valid),
    .ctr_ce       (),
    .ctr_we       (),
    .ctr_addr     (),
    .ctr_wdata    (),
    .ctr_rdata    (ctr_rdata),
    .stx_req      (stx_req),
    .stx_we       (stx_we),
    .stx_addr     (stx_addr),
    .stx_wdata    (stx_wdata),
    .stx_gnt      (),
    .fwx_req      (fwx_req),
    .fwx_pre      (fwx_pre),
    .fwx_we       (fwx_we),
    .fwx_addr     (fwx_addr),
    .fwx_wdata    (fwx_wdata),
    .fwx_gnt      (fwx_gnt),
    .aux_rdata    (aux_rdata),
    .desc_valid   (),
    .desc_ready   (desc_ready),
    .desc_keyset  (),
    .desc_ssidx   (),
    .desc_counter (),
    .desc_blocks  (),
    .gh_valid     (),
    .gh_ready     (gh_ready),
    .gh_kind      (),
    .gh_last      (),
    .gh_data      (),
    .gh_stream    (),
    .gh_sub       (),
    .gh_keyset    (),
    .dc_valid     (),
    .dc_ready     (dc_ready),
    .dc_kind      (),
    .dc_first     (),
    .dc_last      (),
    .dc_dw_en     (),
    .dc_data      (),
    .dc_stream    (),
    .dc_sub       (),
    .dc_keyset    (),
    .ev_valid     (),
    .ev_ready     (ev_ready),
    .ev_drop      (),
    .ev_reason    (),
    .ev_stream    (),
    .ev_sub       (),
    .ev_keyset    (),
    .ev_counter   ()
  );

  // A waiting preset keeps the address it was decoded with, which was then
  // not the slot of a valid key
  logic meet;

  assign meet = u_ingress.lookup_valid && fwx_gnt && fwx_we
                && fwx_addr == {2'b00, u_ingress.lookup_slot};

  always_comb begin
    if (armed) begin
      no_update_behind_write_back: assert (!(u_ingress.u_ctr.wb_keep && u_ingress.u_ctr.update));
      meet_never: assert (!meet);
      regs_state_known: assert (u_regs.state <= 3'd4);
      request_held_in_counter: assert (!fwx_req || u_regs.state == 3'd2);
      preset_slot_invalid: assert (!(fwx_req && fwx_we) || fwx_addr >= 7'd32
                                   || (fwx_addr < 7'd30 && !key_valid[fwx_addr[4:0]]));
    end
  end

endmodule

// Counter port with no classifier in front, so reads may come in any cycle
module unpaced_harness (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_req,
  input  logic [4:0]  read_slot,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_slot,
  input  logic [63:0] ctr_rdata,
  input  logic        stx_req,
  input  logic        stx_we,
  input  logic [6:0]  stx_addr,
  input  logic [63:0] stx_wdata,
  input  logic        fwx_req,
  input  logic        fwx_pre,
  input  logic        fwx_we,
  input  logic [6:0]  fwx_addr,
  input  logic [63:0] fwx_wdata
);

  // Start from a reset, and check from the edge after it
  logic first = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) armed <= 1'b1;
  end

  always_comb if (first) assume (rst);

  ingress_ctr u_ctr (
    .clk              (clk),
    .rst              (rst),
    .read_req         (read_req),
    .read_slot        (read_slot),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_counter   (),
    .lookup_exhausted (),
    .ctr_ce           (),
    .ctr_we           (),
    .ctr_addr         (),
    .ctr_wdata        (),
    .ctr_rdata        (ctr_rdata),
    .stx_req          (stx_req),
    .stx_we           (stx_we),
    .stx_addr         (stx_addr),
    .stx_wdata        (stx_wdata),
    .stx_gnt          (),
    .fwx_req          (fwx_req),
    .fwx_pre          (fwx_pre),
    .fwx_we           (fwx_we),
    .fwx_addr         (fwx_addr),
    .fwx_wdata        (fwx_wdata),
    .fwx_gnt          (),
    .aux_rdata        ()
  );


  always_comb begin
    if (armed) begin
      no_update_behind_write_back: assert (!(u_ctr.wb_keep && u_ctr.update));
    end
  end

endmodule
