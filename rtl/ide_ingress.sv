// Ingress classifier

module ide_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,

  // TLP beats from the link controller
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_dw_en,

  // stream table, locks and key slots
  input  logic [4:0]   stream_valid,
  input  logic [39:0]  stream_id,
  input  logic [4:0]   stream_locked,
  input  logic [29:0]  key_valid,

  // counter SRAM and its side ports
  output logic         ctr_ce,
  output logic         ctr_we,
  output logic [6:0]   ctr_addr,
  output logic [63:0]  ctr_wdata,
  input  logic [63:0]  ctr_rdata,
  input  logic         stx_req,
  input  logic         stx_we,
  input  logic [6:0]   stx_addr,
  input  logic [63:0]  stx_wdata,
  output logic         stx_gnt,
  input  logic         fwx_req,
  input  logic         fwx_pre,
  input  logic         fwx_we,
  input  logic [6:0]   fwx_addr,
  input  logic [63:0]  fwx_wdata,
  output logic         fwx_gnt,
  output logic [63:0]  aux_rdata,

  // descriptors
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_keyset,
  output logic [3:0]   desc_ssidx,
  output logic [63:0]  desc_counter,
  output logic [8:0]   desc_blocks,

  // ciphertext FIFO, GHASH port
  output logic         gh_valid,
  input  logic         gh_ready,
  output logic [1:0]   gh_kind,
  output logic         gh_last,
  output logic [127:0] gh_data,
  output logic [2:0]   gh_stream,
  output logic [1:0]   gh_sub,
  output logic         gh_keyset,

  // ciphertext FIFO, decrypt port
  output logic         dc_valid,
  input  logic         dc_ready,
  output logic [1:0]   dc_kind,
  output logic         dc_first,
  output logic         dc_last,
  output logic [3:0]   dc_dw_en,
  output logic [127:0] dc_data,
  output logic [2:0]   dc_stream,
  output logic [1:0]   dc_sub,
  output logic         dc_keyset,

  // early verdicts
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic         ev_drop,
  output logic [3:0]   ev_reason,
  output logic [2:0]   ev_stream,
  output logic [1:0]   ev_sub,
  output logic         ev_keyset,
  output logic [63:0]  ev_counter
);

  localparam logic [7:0] PREFIX_TYPE = 8'h92;

  localparam logic [1:0] KIND_AAD  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_LEN  = 2'd2;
  localparam logic [1:0] KIND_MAC  = 2'd3;

  localparam logic [3:0] REASON_NONE      = 4'd0;
  localparam logic [3:0] REASON_PREFIX    = 4'd1;
  localparam logic [3:0] REASON_SUBSTREAM = 4'd2;
  localparam logic [3:0] REASON_STREAM    = 4'd3;
  localparam logic [3:0] REASON_NO_MAC    = 4'd4;
  localparam logic [3:0] REASON_KEY       = 4'd5;
  localparam logic [3:0] REASON_COUNTER   = 4'd6;

  localparam logic [2:0] UNKNOWN_STREAM = 3'd7;
  localparam logic [1:0] UNKNOWN_SUB    = 2'd3;

  // FIFO entry: kind, first, last, dw_en, stream, sub, keyset, data
  localparam int ENTRY_WIDTH = 142;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    FILL,
    DROP
  } state_t;

  function automatic logic [127:0] dw_mask(input logic [3:0] dw_en);
    return {{32{dw_en[3]}}, {32{dw_en[2]}}, {32{dw_en[1]}}, {32{dw_en[0]}}};
  endfunction

  // valid DWs of a block holding count + 1 DWs
  function automatic logic [3:0] dw_en_of(input logic [1:0] count);
    case (count)
      2'd0:    return 4'b1000;
      2'd1:    return 4'b1100;
      2'd2:    return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  // Input register
  logic         head_valid;
  logic         head_pop;
  logic         head_sop;
  logic         head_eop;
  logic [127:0] head_data;
  logic [3:0]   head_dw_en;

  ingress_skid u_skid (
    .clk         (clk),
    .rst         (rst),
    .rst_n_async (rst_n_async),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_data     (rx_data),
    .rx_dw_en    (rx_dw_en),
    .head_valid  (head_valid),
    .head_pop    (head_pop),
    .head_sop    (head_sop),
    .head_eop    (head_eop),
    .head_data   (head_data),
    .head_dw_en  (head_dw_en)
  );

  // Beat-0 fields
  logic [31:0] prefix;
  logic [31:0] h0;
  logic [3:0]  sub_field;
  logic        keyset_bit;

  assign prefix     = head_data[127:96];
  assign h0         = head_data[95:64];
  assign sub_field  = prefix[19:16];
  assign keyset_bit = prefix[22];

  // Look up the stream, lowest entry first
  logic [4:0] stream_hit;
  logic       stream_known;
  logic [2:0] stream_index;
  logic       stream_is_locked;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      stream_hit[i] = stream_valid[i] && stream_id[8 * i +: 8] == prefix[15:8];
    end
    stream_known = |stream_hit;
    stream_index = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (stream_hit[i]) stream_index = 3'(i);
    end
  end

  assign stream_is_locked = stream_locked[stream_index];

  // Counter slot and key
  logic [3:0] ssidx;
  logic [4:0] slot;
  logic       key_ok;

  assign ssidx  = 4'(3 * stream_index) + {2'b00, sub_field[1:0]};
  assign slot   = {ssidx, keyset_bit};
  assign key_ok = slot < 5'd30 && key_valid[slot];

  // Checks in the specified order
  logic       check_pass;
  logic       check_drop;
  logic [3:0] check_reason;

  always_comb begin
    check_pass   = 1'b0;
    check_drop   = 1'b0;
    check_reason = REASON_NONE;
    if (prefix[31:24] != PREFIX_TYPE) begin
      check_reason = REASON_PREFIX;
    end else if (sub_field > 4'd2) begin
      check_reason = REASON_SUBSTREAM;
    end else if (!stream_known) begin
      check_reason = REASON_STREAM;
    end else if (stream_is_locked) begin
      check_drop = 1'b1;
    end else if (!prefix[23]) begin
      check_reason = REASON_NO_MAC;
    end else if (!key_ok) begin
      check_reason = REASON_KEY;
    end else begin
      check_pass = 1'b1;
    end
  end

  // Tags of a failed beat 0
  logic [2:0] fail_stream;
  logic [1:0] fail_sub;
  logic       fail_keyset;
  logic       prefix_ok;

  assign prefix_ok   = prefix[31:24] == PREFIX_TYPE;
  assign fail_stream = (prefix_ok && stream_known) ? stream_index : UNKNOWN_STREAM;
  assign fail_sub    = (prefix_ok && sub_field <= 4'd2) ? sub_field[1:0] : UNKNOWN_SUB;
  assign fail_keyset = prefix_ok && keyset_bit;

  // TLP geometry from H0
  logic [10:0] length;
  logic [10:0] end_dw;
  logic [8:0]  blocks;
  logic        last_full;

  assign length    = !h0[30] ? 11'd0 : (h0[9:0] == 10'd0) ? 11'd1024 : {1'b0, h0[9:0]};
  assign blocks    = 9'((length + 11'd3) >> 2);
  assign last_full = length[1:0] == 2'd0;
  assign end_dw    = length + 11'd6 + {10'd0, h0[29]};

  // Parameters of the TLP being realigned
  logic        tlp_four_dw;
  logic [10:0] tlp_length;
  logic [8:0]  tlp_blocks;
  logic [3:0]  tlp_last_dw_en;
  logic        tlp_last_full;
  logic        tlp_short_last;
  logic [8:0]  tlp_data_end;
  logic [8:0]  tlp_last_beat;
  logic [1:0]  tlp_mac_end;
  logic [3:0]  tlp_final_dw_en;
  logic [2:0]  tlp_stream;
  logic [1:0]  tlp_sub;
  logic        tlp_keyset;

  // Realignment state
  state_t      state;
  logic [8:0]  beat_num;
  logic        mismatch;
  logic [95:0] carry;

  // Pipeline and queue state
  logic        lookup_valid;
  logic [4:0]  lookup_slot;
  logic [4:0]  first_ptr;
  logic [63:0] lookup_counter;
  logic        lookup_exhausted;
  logic        kill;
  logic [4:0]  write_ptr;
  logic [4:0]  fifo_free;
  logic        fifo_full;
  logic        desc_spare_valid;

  assign kill = lookup_valid && lookup_exhausted;

  // Start a TLP with room for every result, unless firmware is owed the counter SRAM.
  // A passing beat 0 holds the state in ACTIVE or FILL for at least one cycle, so beat 0s
  // are two cycles apart, which the counter forwarding relies on.
  logic begin_go;
  logic begin_pass;
  logic ctr_hold;

  assign begin_go = head_valid && head_sop && (state == IDLE || state == DROP)
                    && !ev_valid && !desc_spare_valid && !fifo_full && !ctr_hold;
  assign begin_pass = begin_go && check_pass;

  // Beat of the running TLP, or a zero beat once the TLP ended early
  logic         step_valid;
  logic         step_virtual;
  logic [127:0] step_data;

  assign step_valid   = state == FILL || (state == ACTIVE && head_valid);
  assign step_virtual = state == FILL || head_sop;
  assign step_data    = step_virtual ? '0 : head_eop ? head_data & dw_mask(head_dw_en) : head_data;

  // Blocks that this beat completes, decided a beat ahead
  logic       put_aad1;
  logic       put_data;
  logic       put_short;
  logic       put_tail;
  logic       data_is_last;
  logic [2:0] step_need;
  logic       step_go;

  assign step_need = 3'(put_aad1) + 3'(put_data) + 3'(put_short) + (put_tail ? 3'd2 : 3'd0);
  assign step_go   = step_valid && {2'b00, step_need} <= fifo_free;

  // The TLP ends before its length, or this beat should be its last
  logic ends_early;
  logic tail_mismatch;

  assign ends_early    = state == ACTIVE && !put_tail && (head_sop || head_eop);
  assign tail_mismatch = mismatch || step_virtual || !head_eop || head_dw_en != tlp_final_dw_en;

  // Take beats
  logic drop_go;

  assign drop_go  = head_valid && !head_sop && (state == IDLE || state == DROP);
  assign head_pop = begin_go || drop_go || (step_go && state == ACTIVE && !head_sop);

  // Entries
  logic [ENTRY_WIDTH-1:0] aad0_entry;
  logic [ENTRY_WIDTH-1:0] aad1_entry;
  logic [ENTRY_WIDTH-1:0] data_entry;
  logic [ENTRY_WIDTH-1:0] short_entry;
  logic [ENTRY_WIDTH-1:0] len_entry;
  logic [ENTRY_WIDTH-1:0] mac_entry;
  logic [5:0]             tlp_tags;
  logic [127:0]           data_block;
  logic [95:0]            mac_value;

  assign tlp_tags = {tlp_stream, tlp_sub, tlp_keyset};

  assign aad0_entry = {KIND_AAD, 1'b1, !h0[29] && blocks == 9'd0, 4'b1111,
                       stream_index, sub_field[1:0], keyset_bit, head_data};

  assign aad1_entry = {KIND_AAD, 1'b0, tlp_blocks == 9'd0, 4'b1000, tlp_tags,
                       step_data[127:96], 96'd0};

  // 4DW headers shift the payload by one DW
  assign data_block = tlp_four_dw ? {carry, step_data[127:96]} : step_data;

  assign data_entry = {KIND_DATA, 1'b0, data_is_last,
                       data_is_last ? tlp_last_dw_en : 4'b1111, tlp_tags,
                       data_is_last ? data_block & dw_mask(tlp_last_dw_en) : data_block};

  assign short_entry = {KIND_DATA, 1'b0, 1'b1, tlp_last_dw_en, tlp_tags,
                        {step_data[95:0], 32'd0} & dw_mask(tlp_last_dw_en)};

  assign len_entry = {KIND_LEN, 1'b0, 1'b0, 4'b1111, tlp_tags,
                      tlp_four_dw ? 64'd160 : 64'd128, 48'd0, tlp_length, 5'd0};

  // The MAC is the three DWs that end the expected last beat
  always_comb begin
    case (tlp_mac_end)
      2'd0:    mac_value = {carry[63:0], step_data[127:96]};
      2'd1:    mac_value = {carry[31:0], step_data[127:64]};
      2'd2:    mac_value = step_data[127:32];
      default: mac_value = step_data[95:0];
    endcase
  end

  assign mac_entry = {KIND_MAC, 1'b0, 1'b0, 4'b1111, tlp_tags, mac_value, 31'd0, tail_mismatch};

  // Pack this cycle's entries in TLP order. Beat 0 is stored before its checks are known,
  // and the write pointer moves only if they pass.
  logic [1:0]             store_count;
  logic [1:0]             write_count;
  logic [ENTRY_WIDTH-1:0] write_entry0;
  logic [ENTRY_WIDTH-1:0] write_entry1;

  always_comb begin
    if (begin_go) begin
      write_entry0 = aad0_entry;
    end else if (put_aad1) begin
      write_entry0 = aad1_entry;
    end else if (put_data) begin
      write_entry0 = data_entry;
    end else begin
      write_entry0 = len_entry;
    end

    if (!put_aad1 && !put_data) begin
      write_entry1 = mac_entry;
    end else if (put_short) begin
      write_entry1 = short_entry;
    end else begin
      write_entry1 = len_entry;
    end

    if (begin_go) begin
      store_count = 2'd1;
    end else if (step_go) begin
      store_count = step_need[1:0];
    end else begin
      store_count = 2'd0;
    end
    write_count = (begin_go && !check_pass) ? 2'd0 : store_count;
  end

  // Ciphertext FIFO
  logic [ENTRY_WIDTH-1:0] gh_entry;
  logic [ENTRY_WIDTH-1:0] dc_entry;

  ingress_fifo #(
    .WIDTH (ENTRY_WIDTH)
  ) u_fifo (
    .clk          (clk),
    .rst          (rst),
    .store_count  (store_count),
    .write_count  (write_count),
    .write_entry0 (write_entry0),
    .write_entry1 (write_entry1),
    .write_entry2 (mac_entry),
    .write_ptr    (write_ptr),
    .free         (fifo_free),
    .full         (fifo_full),
    .rewind       (kill),
    .rewind_ptr   (first_ptr),
    .a_valid      (gh_valid),
    .a_ready      (gh_ready),
    .a_entry      (gh_entry),
    .b_valid      (dc_valid),
    .b_ready      (dc_ready),
    .b_entry      (dc_entry)
  );

  assign {gh_kind, gh_last} = {gh_entry[141:140], gh_entry[138]};
  assign {gh_stream, gh_sub, gh_keyset, gh_data} = gh_entry[133:0];

  assign {dc_kind, dc_first, dc_last, dc_dw_en} = dc_entry[141:134];
  assign {dc_stream, dc_sub, dc_keyset, dc_data} = dc_entry[133:0];

  // Load the TLP parameters at beat 0
  always_ff @(posedge clk) begin
    if (begin_pass) begin
      tlp_four_dw     <= h0[29];
      tlp_length      <= length;
      tlp_blocks      <= blocks;
      tlp_last_dw_en  <= dw_en_of(length[1:0] - 2'd1);
      tlp_last_full   <= last_full;
      tlp_short_last  <= h0[29] && !last_full;
      tlp_data_end    <= (h0[29] && last_full) ? blocks + 9'd1 : blocks;
      tlp_last_beat   <= end_dw[10:2];
      tlp_mac_end     <= end_dw[1:0];
      tlp_final_dw_en <= dw_en_of(end_dw[1:0]);
      tlp_stream      <= stream_index;
      tlp_sub         <= sub_field[1:0];
      tlp_keyset      <= keyset_bit;
    end
  end

  // Decide the blocks of beat 1 from H0, and of each later beat from the TLP parameters
  logic [8:0] next_beat;

  assign next_beat = beat_num + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      put_aad1     <= 1'b0;
      put_data     <= 1'b0;
      put_short    <= 1'b0;
      put_tail     <= 1'b0;
      data_is_last <= 1'b0;
    end else if (begin_pass) begin
      put_aad1     <= h0[29];
      put_data     <= !h0[29] && blocks != 9'd0;
      put_short    <= h0[29] && !last_full && blocks == 9'd1;
      put_tail     <= end_dw[10:2] == 9'd1;
      data_is_last <= !h0[29] && blocks == 9'd1;
    end else if (step_go) begin
      put_aad1     <= 1'b0;
      put_data     <= next_beat <= tlp_data_end;
      put_short    <= tlp_short_last && next_beat == tlp_blocks;
      put_tail     <= next_beat == tlp_last_beat;
      data_is_last <= next_beat == tlp_data_end && (!tlp_four_dw || tlp_last_full);
    end
  end

  // Keep the last three DWs of every beat for the shifted payload and the MAC
  always_ff @(posedge clk) begin
    if (begin_pass) begin
      carry <= head_data[95:0];
    end else if (step_go) begin
      carry <= step_data[95:0];
    end
  end

  // Realignment state
  state_t state_next;

  always_comb begin
    state_next = state;
    if (begin_go) begin
      if (!check_pass) begin
        state_next = head_eop ? IDLE : DROP;
      end else begin
        state_next = head_eop ? FILL : ACTIVE;
      end
    end else if (drop_go && head_eop) begin
      state_next = IDLE;
    end else if (step_go) begin
      if (put_tail) begin
        state_next = (step_virtual || head_eop) ? IDLE : DROP;
      end else if (ends_early) begin
        state_next = FILL;
      end
    end

    // A TLP whose counter is exhausted stops here, and its remaining beats are dropped
    if (kill) begin
      if (state_next == ACTIVE) begin
        state_next = DROP;
      end else if (state_next == FILL) begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= IDLE;
      beat_num <= '0;
      mismatch <= 1'b0;
    end else begin
      state <= state_next;
      if (begin_pass) begin
        beat_num <= 9'd1;
        mismatch <= head_eop;
      end else if (step_go) begin
        beat_num <= next_beat;
        if (ends_early) mismatch <= 1'b1;
      end
    end
  end

  // Counter lookup, one cycle after beat 0
  logic [2:0] lookup_stream;
  logic [1:0] lookup_sub;
  logic       lookup_keyset;

  ingress_ctr u_ctr (
    .clk              (clk),
    .rst              (rst),
    .read_req         (begin_go),
    .read_slot        (slot),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_counter   (lookup_counter),
    .lookup_exhausted (lookup_exhausted),
    .ctr_ce           (ctr_ce),
    .ctr_we           (ctr_we),
    .ctr_addr         (ctr_addr),
    .ctr_wdata        (ctr_wdata),
    .ctr_rdata        (ctr_rdata),
    .stx_req          (stx_req),
    .stx_we           (stx_we),
    .stx_addr         (stx_addr),
    .stx_wdata        (stx_wdata),
    .stx_gnt          (stx_gnt),
    .fwx_req          (fwx_req),
    .fwx_pre          (fwx_pre),
    .fwx_we           (fwx_we),
    .fwx_addr         (fwx_addr),
    .fwx_wdata        (fwx_wdata),
    .fwx_gnt          (fwx_gnt),
    .aux_rdata        (aux_rdata),
    .read_hold        (ctr_hold)
  );

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      lookup_slot   <= slot;
      lookup_stream <= stream_index;
      lookup_sub    <= sub_field[1:0];
      lookup_keyset <= keyset_bit;
      first_ptr     <= write_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= begin_pass;
    end
  end

  // Descriptors, two deep so that a slow taker does not stall every TLP
  logic        desc_push;
  logic        desc_pop;
  logic        desc_spare_keyset;
  logic [3:0]  desc_spare_ssidx;
  logic [63:0] desc_spare_counter;
  logic [8:0]  desc_spare_blocks;
  logic        desc_load_out;
  logic        desc_load_spare;

  assign desc_push       = lookup_valid && !lookup_exhausted;
  assign desc_pop        = desc_valid && desc_ready;
  assign desc_load_out   = desc_push && (!desc_valid || (desc_pop && !desc_spare_valid));
  assign desc_load_spare = desc_push && desc_valid && (!desc_pop || desc_spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid       <= 1'b0;
      desc_spare_valid <= 1'b0;
    end else begin
      desc_valid       <= desc_push || desc_spare_valid || (desc_valid && !desc_pop);
      desc_spare_valid <= desc_load_spare || (desc_spare_valid && !desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop && desc_spare_valid) begin
      desc_keyset  <= desc_spare_keyset;
      desc_ssidx   <= desc_spare_ssidx;
      desc_counter <= desc_spare_counter;
      desc_blocks  <= desc_spare_blocks;
    end else if (desc_load_out) begin
      desc_keyset  <= lookup_keyset;
      desc_ssidx   <= lookup_slot[4:1];
      desc_counter <= lookup_counter;
      desc_blocks  <= tlp_blocks;
    end
    if (desc_load_spare) begin
      desc_spare_keyset  <= lookup_keyset;
      desc_spare_ssidx   <= lookup_slot[4:1];
      desc_spare_counter <= lookup_counter;
      desc_spare_blocks  <= tlp_blocks;
    end
  end

  // Early verdicts, held until taken
  logic ev_from_check;

  assign ev_from_check = begin_go && !check_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= ev_from_check || kill || (ev_valid && !ev_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (ev_from_check) begin
      ev_drop    <= check_drop;
      ev_reason  <= check_reason;
      ev_stream  <= fail_stream;
      ev_sub     <= fail_sub;
      ev_keyset  <= fail_keyset;
      ev_counter <= '0;
    end else if (kill) begin
      ev_drop    <= 1'b0;
      ev_reason  <= REASON_COUNTER;
      ev_stream  <= lookup_stream;
      ev_sub     <= lookup_sub;
      ev_keyset  <= lookup_keyset;
      ev_counter <= lookup_counter;
    end
  end

endmodule
