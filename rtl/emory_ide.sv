// emory-ide receive-side IDE checker

module emory_ide #(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // TLP ingress from the link controller
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_dw_en,

  // plaintext toward the compute fabric
  output logic         pt_valid,
  input  logic         pt_ready,
  output logic         pt_sop,
  output logic         pt_eop,
  output logic [127:0] pt_data,
  output logic [3:0]   pt_dw_en,
  output logic [2:0]   pt_stream,
  output logic [1:0]   pt_substream,
  output logic         pt_keyset,

  // access enables and error records
  output logic [15:0]  ae_enable,
  output logic         err_valid,
  input  logic         err_ready,
  output logic [95:0]  err_record,

  // firmware bus, AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresetn,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic core_rst;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_n_sync)
  );

  assign core_rst    = ~core_rst_n_sync;
  assign ahb_hresetn = fab_rst_n_sync;

  // Configuration from the register block
  logic [4:0]   stream_valid;
  logic [39:0]  stream_id;
  logic [15:0]  bind_valid;
  logic [47:0]  bind_stream;
  logic         ae_set;
  logic         ae_clear;
  logic [15:0]  ae_mask;
  logic         unlock;
  logic [4:0]   unlock_mask;
  logic         err_clear;
  logic [4:0]   stream_locked;
  logic [4:0]   stream_busy;
  logic         err_overflow;
  logic [15:0]  err_dropped;

  // Key install commands
  logic [255:0] kx_key;
  logic         kx_install;
  logic         kx_invalidate;
  logic         kx_keyset;
  logic [3:0]   kx_ssidx;
  logic         kx_busy;
  logic [1:0]   kx_result;
  logic [29:0]  key_valid;

  // Counter SRAM side ports
  logic         stx_req;
  logic         stx_we;
  logic [6:0]   stx_addr;
  logic [63:0]  stx_wdata;
  logic         stx_gnt;
  logic         fwx_req;
  logic         fwx_pre;
  logic         fwx_we;
  logic [6:0]   fwx_addr;
  logic [63:0]  fwx_wdata;
  logic         fwx_gnt;
  logic [63:0]  aux_rdata;

  // TLP descriptors toward the scheduler
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_keyset;
  logic [3:0]   desc_ssidx;
  logic [63:0]  desc_counter;
  logic [8:0]   desc_blocks;

  // Ciphertext FIFO, GHASH read port
  logic         gh_valid;
  logic         gh_ready;
  logic [1:0]   gh_kind;
  logic         gh_last;
  logic [127:0] gh_data;
  logic [2:0]   gh_stream;
  logic [1:0]   gh_sub;
  logic         gh_keyset;

  // Ciphertext FIFO, decrypt read port
  logic         dc_valid;
  logic         dc_ready;
  logic [1:0]   dc_kind;
  logic         dc_first;
  logic         dc_last;
  logic [3:0]   dc_dw_en;
  logic [127:0] dc_data;
  logic [2:0]   dc_stream;
  logic [1:0]   dc_sub;
  logic         dc_keyset;

  // Early verdicts from beat 0
  logic         ev_valid;
  logic         ev_ready;
  logic         ev_drop;
  logic [3:0]   ev_reason;
  logic [2:0]   ev_stream;
  logic [1:0]   ev_sub;
  logic         ev_keyset;
  logic [63:0]  ev_counter;

  // Keystream, hash key tokens and tag masks
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         tok_valid;
  logic         tok_ready;
  logic         tok_hload;
  logic [127:0] tok_h;
  logic [63:0]  tok_counter;
  logic         tm_valid;
  logic         tm_ready;
  logic [127:0] tm_data;
  logic         j0_credit;

  // GHASH verdicts
  logic         vd_valid;
  logic         vd_pass;
  logic [3:0]   vd_reason;
  logic [2:0]   vd_stream;
  logic [1:0]   vd_sub;
  logic         vd_keyset;
  logic [63:0]  vd_counter;

  // Release decisions toward the holding buffer
  logic         rel_valid;
  logic         rel_pass;

  // SRAM ports
  logic         kr0_ce, kr0_we;
  logic [7:0]   kr0_addr;
  logic [127:0] kr0_wdata, kr0_rdata;
  logic         kr1_ce, kr1_we;
  logic [7:0]   kr1_addr;
  logic [127:0] kr1_wdata, kr1_rdata;
  logic         hr0_ce, hr0_we;
  logic [7:0]   hr0_addr;
  logic [127:0] hr0_wdata, hr0_rdata;
  logic         hr1_ce, hr1_we;
  logic [7:0]   hr1_addr;
  logic [127:0] hr1_wdata, hr1_rdata;
  logic         ctr_ce, ctr_we;
  logic [6:0]   ctr_addr;
  logic [63:0]  ctr_wdata, ctr_rdata;

  // Ingress classifier
  ide_ingress u_ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_n_async   (core_rst_n_sync),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_data       (rx_data),
    .rx_dw_en      (rx_dw_en),
    .stream_valid  (stream_valid),
    .stream_id     (stream_id),
    .stream_locked (stream_locked),
    .key_valid     (key_valid),
    .ctr_ce        (ctr_ce),
    .ctr_we        (ctr_we),
    .ctr_addr      (ctr_addr),
    .ctr_wdata     (ctr_wdata),
    .ctr_rdata     (ctr_rdata),
    .stx_req       (stx_req),
    .stx_we        (stx_we),
    .stx_addr      (stx_addr),
    .stx_wdata     (stx_wdata),
    .stx_gnt       (stx_gnt),
    .fwx_req       (fwx_req),
    .fwx_pre       (fwx_pre),
    .fwx_we        (fwx_we),
    .fwx_addr      (fwx_addr),
    .fwx_wdata     (fwx_wdata),
    .fwx_gnt       (fwx_gnt),
    .aux_rdata     (aux_rdata),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_keyset   (desc_keyset),
    .desc_ssidx    (desc_ssidx),
    .desc_counter  (desc_counter),
    .desc_blocks   (desc_blocks),
    .gh_valid      (gh_valid),
    .gh_ready      (gh_ready),
    .gh_kind       (gh_kind),
    .gh_last       (gh_last),
    .gh_data       (gh_data),
    .gh_stream     (gh_stream),
    .gh_sub        (gh_sub),
    .gh_keyset     (gh_keyset),
    .dc_valid      (dc_valid),
    .dc_ready      (dc_ready),
    .dc_kind       (dc_kind),
    .dc_first      (dc_first),
    .dc_last       (dc_last),
    .dc_dw_en      (dc_dw_en),
    .dc_data       (dc_data),
    .dc_stream     (dc_stream),
    .dc_sub        (dc_sub),
    .dc_keyset     (dc_keyset),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_drop       (ev_drop),
    .ev_reason     (ev_reason),
    .ev_stream     (ev_stream),
    .ev_sub        (ev_sub),
    .ev_keyset     (ev_keyset),
    .ev_counter    (ev_counter)
  );

  // AES scheduler, lanes and key expansion
  aes_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_keyset   (desc_keyset),
    .desc_ssidx    (desc_ssidx),
    .desc_counter  (desc_counter),
    .desc_blocks   (desc_blocks),
    .kr0_ce        (kr0_ce),
    .kr0_we        (kr0_we),
    .kr0_addr      (kr0_addr),
    .kr0_wdata     (kr0_wdata),
    .kr0_rdata     (kr0_rdata),
    .kr1_ce        (kr1_ce),
    .kr1_we        (kr1_we),
    .kr1_addr      (kr1_addr),
    .kr1_wdata     (kr1_wdata),
    .kr1_rdata     (kr1_rdata),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .ks_data       (ks_data),
    .tok_valid     (tok_valid),
    .tok_ready     (tok_ready),
    .tok_hload     (tok_hload),
    .tok_h         (tok_h),
    .tok_counter   (tok_counter),
    .tm_valid      (tm_valid),
    .tm_ready      (tm_ready),
    .tm_data       (tm_data),
    .j0_credit     (j0_credit),
    .vd_valid      (vd_valid),
    .vd_stream     (vd_stream),
    .vd_sub        (vd_sub),
    .vd_keyset     (vd_keyset),
    .kx_key        (kx_key),
    .kx_install    (kx_install),
    .kx_invalidate (kx_invalidate),
    .kx_keyset     (kx_keyset),
    .kx_ssidx      (kx_ssidx),
    .kx_busy       (kx_busy),
    .kx_result     (kx_result),
    .key_valid     (key_valid),
    .stream_busy   (stream_busy)
  );

  // GHASH and MAC check
  ghash_unit u_ghash (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .gh_valid    (gh_valid),
    .gh_ready    (gh_ready),
    .gh_kind     (gh_kind),
    .gh_last     (gh_last),
    .gh_data     (gh_data),
    .gh_stream   (gh_stream),
    .gh_sub      (gh_sub),
    .gh_keyset   (gh_keyset),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_hload   (tok_hload),
    .tok_h       (tok_h),
    .tok_counter (tok_counter),
    .tm_valid    (tm_valid),
    .tm_ready    (tm_ready),
    .tm_data     (tm_data),
    .j0_credit   (j0_credit),
    .vd_valid    (vd_valid),
    .vd_pass     (vd_pass),
    .vd_reason   (vd_reason),
    .vd_stream   (vd_stream),
    .vd_sub      (vd_sub),
    .vd_keyset   (vd_keyset),
    .vd_counter  (vd_counter)
  );

  // Decrypt and holding buffer
  hold_buffer u_hold (
    .clk          (core_clk),
    .rst          (core_rst),
    .rst_n_async  (core_rst_n_sync),
    .dc_valid     (dc_valid),
    .dc_ready     (dc_ready),
    .dc_kind      (dc_kind),
    .dc_first     (dc_first),
    .dc_last      (dc_last),
    .dc_dw_en     (dc_dw_en),
    .dc_data      (dc_data),
    .dc_stream    (dc_stream),
    .dc_sub       (dc_sub),
    .dc_keyset    (dc_keyset),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .ks_data      (ks_data),
    .rel_valid    (rel_valid),
    .rel_pass     (rel_pass),
    .hr0_ce       (hr0_ce),
    .hr0_we       (hr0_we),
    .hr0_addr     (hr0_addr),
    .hr0_wdata    (hr0_wdata),
    .hr0_rdata    (hr0_rdata),
    .hr1_ce       (hr1_ce),
    .hr1_we       (hr1_we),
    .hr1_addr     (hr1_addr),
    .hr1_wdata    (hr1_wdata),
    .hr1_rdata    (hr1_rdata),
    .pt_valid     (pt_valid),
    .pt_ready     (pt_ready),
    .pt_sop       (pt_sop),
    .pt_eop       (pt_eop),
    .pt_data      (pt_data),
    .pt_dw_en     (pt_dw_en),
    .pt_stream    (pt_stream),
    .pt_substream (pt_substream),
    .pt_keyset    (pt_keyset)
  );

  // Gate and report
  gate_report u_gate (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_n_async   (core_rst_n_sync),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_drop       (ev_drop),
    .ev_reason     (ev_reason),
    .ev_stream     (ev_stream),
    .ev_sub        (ev_sub),
    .ev_keyset     (ev_keyset),
    .ev_counter    (ev_counter),
    .vd_valid      (vd_valid),
    .vd_pass       (vd_pass),
    .vd_reason     (vd_reason),
    .vd_stream     (vd_stream),
    .vd_sub        (vd_sub),
    .vd_keyset     (vd_keyset),
    .vd_counter    (vd_counter),
    .rel_valid     (rel_valid),
    .rel_pass      (rel_pass),
    .bind_valid    (bind_valid),
    .bind_stream   (bind_stream),
    .ae_set        (ae_set),
    .ae_clear      (ae_clear),
    .ae_mask       (ae_mask),
    .unlock        (unlock),
    .unlock_mask   (unlock_mask),
    .stream_busy   (stream_busy),
    .err_clear     (err_clear),
    .stream_locked (stream_locked),
    .err_overflow  (err_overflow),
    .err_dropped   (err_dropped),
    .stx_req       (stx_req),
    .stx_we        (stx_we),
    .stx_addr      (stx_addr),
    .stx_wdata     (stx_wdata),
    .stx_gnt       (stx_gnt),
    .aux_rdata     (aux_rdata),
    .ae_enable     (ae_enable),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_record    (err_record)
  );

  // Firmware registers, core side
  logic         creq;
  logic         cnote;
  logic         cack;
  logic         cwrite;
  logic [9:0]   caddr;
  logic [31:0]  cwdata;
  logic [31:0]  crdata;
  logic         cerror;

  core_regs u_core_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .creq          (creq),
    .cnote         (cnote),
    .cack          (cack),
    .cwrite        (cwrite),
    .caddr         (caddr),
    .cwdata        (cwdata),
    .crdata        (crdata),
    .cerror        (cerror),
    .stream_valid  (stream_valid),
    .stream_id     (stream_id),
    .bind_valid    (bind_valid),
    .bind_stream   (bind_stream),
    .ae_set        (ae_set),
    .ae_clear      (ae_clear),
    .ae_mask       (ae_mask),
    .ae_enable     (ae_enable),
    .unlock        (unlock),
    .unlock_mask   (unlock_mask),
    .stream_locked (stream_locked),
    .err_clear     (err_clear),
    .err_overflow  (err_overflow),
    .err_dropped   (err_dropped),
    .kx_key        (kx_key),
    .kx_install    (kx_install),
    .kx_invalidate (kx_invalidate),
    .kx_keyset     (kx_keyset),
    .kx_ssidx      (kx_ssidx),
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

  // Firmware bus, fab side and crossing
  ahb_regs u_ahb_regs (
    .clk             (fab_clk),
    .rst             (~fab_rst_n_sync),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .creq            (creq),
    .cnote           (cnote),
    .cack            (cack),
    .cwrite          (cwrite),
    .caddr           (caddr),
    .cwdata          (cwdata),
    .crdata          (crdata),
    .cerror          (cerror)
  );

  // Memories
  sram_256x128 u_key_ram0 (
    .clk   (core_clk),
    .ce    (kr0_ce),
    .we    (kr0_we),
    .addr  (kr0_addr),
    .wdata (kr0_wdata),
    .rdata (kr0_rdata)
  );

  sram_256x128 u_key_ram1 (
    .clk   (core_clk),
    .ce    (kr1_ce),
    .we    (kr1_we),
    .addr  (kr1_addr),
    .wdata (kr1_wdata),
    .rdata (kr1_rdata)
  );

  sram_256x128 u_hold_ram0 (
    .clk   (core_clk),
    .ce    (hr0_ce),
    .we    (hr0_we),
    .addr  (hr0_addr),
    .wdata (hr0_wdata),
    .rdata (hr0_rdata)
  );

  sram_256x128 u_hold_ram1 (
    .clk   (core_clk),
    .ce    (hr1_ce),
    .we    (hr1_we),
    .addr  (hr1_addr),
    .wdata (hr1_wdata),
    .rdata (hr1_rdata)
  );

  sram_128x64 u_ctr_ram (
    .clk   (core_clk),
    .ce    (ctr_ce),
    .we    (ctr_we),
    .addr  (ctr_addr),
    .wdata (ctr_wdata),
    .rdata (ctr_rdata)
  );

endmodule
