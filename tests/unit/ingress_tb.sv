// Ingress classifier testbench

`timescale 1ns/1ps

module ingress_tb;

  localparam logic [1:0] KIND_AAD  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_LEN  = 2'd2;
  localparam logic [1:0] KIND_MAC  = 2'd3;

  localparam int MAX_LATENCY     = 2;
  localparam int DRAIN_CYCLES    = 200000;
  localparam int SIDE_WAIT_LIMIT = 400;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [63:0] ALL_ONES = 64'hFFFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [127:0] data;
    logic [3:0]   dw_en;
    int           gap;
  } beat_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic         first;
    logic         last;
    logic [3:0]   dw_en;
    logic [127:0] data;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    int           beat;
    int           seen;
  } entry_t;

  typedef struct packed {
    logic         keyset;
    logic [3:0]   ssidx;
    logic [63:0]  counter;
    logic [8:0]   blocks;
  } desc_t;

  typedef struct packed {
    logic         drop;
    logic [3:0]   reason;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    logic [63:0]  counter;
  } verdict_t;

  // A TLP as it goes on the wire
  typedef struct packed {
    logic [7:0]   ptype;
    logic [7:0]   sid;
    logic [3:0]   sub;
    logic         keyset;
    logic         mac_bit;
    logic         four_dw;
    logic         has_data;
    logic [9:0]   len10;
    int           delta;
    int           cut_beats;
    logic         no_eop;
    logic [3:0]   last_dw_en;
    int           gap;
  } tlp_t;

  typedef struct packed {
    logic         we;
    logic [6:0]   addr;
    logic [63:0]  wdata;
  } side_op_t;

  // Clock and reset
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n_async;
  logic rst;
  int   cycle = 0;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL: ingress_tb, watchdog at cycle %0d, %0d errors before", cycle, errors);
      $fatal(1);
    end
  end

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n_async)
  );

  assign rst = !rst_n_async;

  // Device under test
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [127:0] rx_data = '0;
  logic [3:0]   rx_dw_en = '0;
  logic [4:0]   stream_valid = '0;
  logic [39:0]  stream_id = '0;
  logic [4:0]   stream_locked = '0;
  logic [29:0]  key_valid = '0;
  logic         ctr_ce;
  logic         ctr_we;
  logic [6:0]   ctr_addr;
  logic [63:0]  ctr_wdata;
  logic [63:0]  ctr_rdata;
  logic         stx_req = 1'b0;
  logic         stx_we = 1'b0;
  logic [6:0]   stx_addr = '0;
  logic [63:0]  stx_wdata = '0;
  logic         stx_gnt;
  logic         fwx_req = 1'b0;
  logic         fwx_pre = 1'b0;
  logic         fwx_we = 1'b0;
  logic [6:0]   fwx_addr = '0;
  logic [63:0]  fwx_wdata = '0;
  logic         fwx_gnt;
  logic [63:0]  aux_rdata;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic         desc_keyset;
  logic [3:0]   desc_ssidx;
  logic [63:0]  desc_counter;
  logic [8:0]   desc_blocks;
  logic         gh_valid;
  logic         gh_ready = 1'b0;
  logic [1:0]   gh_kind;
  logic         gh_last;
  logic [127:0] gh_data;
  logic [2:0]   gh_stream;
  logic [1:0]   gh_sub;
  logic         gh_keyset;
  logic         dc_valid;
  logic         dc_ready = 1'b0;
  logic [1:0]   dc_kind;
  logic         dc_first;
  logic         dc_last;
  logic [3:0]   dc_dw_en;
  logic [127:0] dc_data;
  logic [2:0]   dc_stream;
  logic [1:0]   dc_sub;
  logic         dc_keyset;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic         ev_drop;
  logic [3:0]   ev_reason;
  logic [2:0]   ev_stream;
  logic [1:0]   ev_sub;
  logic         ev_keyset;
  logic [63:0]  ev_counter;

  ide_ingress u_dut (
    .clk           (clk),
    .rst           (rst),
    .rst_n_async   (rst_n_async),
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

  sram_128x64 u_ram (
    .clk   (clk),
    .ce    (ctr_ce),
    .we    (ctr_we),
    .addr  (ctr_addr),
    .wdata (ctr_wdata),
    .rdata (ctr_rdata)
  );

  // Scoreboard
  int errors = 0;
  int checks = 0;

  beat_t    rx_beats[$];
  int       take_cycle[$];
  entry_t   gh_expect[$];
  entry_t   dc_expect[$];
  desc_t    desc_expect[$];
  verdict_t ev_expect[$];
  int       desc_beat[$];
  int       ev_beat[$];

  logic [63:0] model_counter [30];
  logic [63:0] shadow [128];

  int tlps_passed = 0;
  int tlps_failed = 0;
  int tlps_dropped = 0;
  int tlps_mismatched = 0;
  int gh_pops = 0;
  int dc_pops = 0;
  int latency_max = 0;
  int latency_phase_max = 0;
  int latency_count = 0;
  int latency_free_max = 0;
  int latency_free_count = 0;
  int desc_latency_min = 1 << 30;
  int desc_latency_max = 0;
  int ev_latency_min = 1 << 30;
  int ev_latency_max = 0;
  bit check_latency = 1'b0;
  bit measure_results = 1'b0;
  bit in_reset = 1'b1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // Reference model of the classifier
  function automatic logic [3:0] natural_dw_en(input int count);
    case (count)
      1:       return 4'b1000;
      2:       return 4'b1100;
      3:       return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [127:0] mask_of(input logic [3:0] dw_en);
    return {{32{dw_en[3]}}, {32{dw_en[2]}}, {32{dw_en[1]}}, {32{dw_en[0]}}};
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Both read ports see every entry
  function automatic void expect_entry(input entry_t entry);
    gh_expect.push_back(entry);
    dc_expect.push_back(entry);
  endfunction

  function automatic int payload_dws(input tlp_t t);
    if (!t.has_data) return 0;
    return (t.len10 == 10'd0) ? 1024 : int'(t.len10);
  endfunction

  task automatic send(input tlp_t t);
    logic [31:0] dws[$];
    logic [31:0] prefix;
    logic [31:0] h0;
    beat_t       beats[$];
    logic [31:0] stream_dws[$];
    int          length;
    int          header;
    int          total;
    int          expected_beats;
    logic [3:0]  expected_dw_en;
    int          base;
    int          stream;
    int          slot;
    bit          known;
    verdict_t    verdict;

    // Build the DWs: prefix, header, payload, MAC
    length = payload_dws(t);
    header = t.four_dw ? 4 : 3;
    prefix = {t.ptype, t.mac_bit, t.keyset, 2'($urandom()), t.sub, t.sid, 8'($urandom())};
    h0 = $urandom();
    h0[30] = t.has_data;
    h0[29] = t.four_dw;
    h0[9:0] = t.len10;
    dws.push_back(prefix);
    dws.push_back(h0);
    for (int i = 1; i < header; i++) dws.push_back($urandom());
    for (int i = 0; i < length + t.delta; i++) dws.push_back($urandom());
    for (int i = 0; i < 3; i++) dws.push_back($urandom());

    // Cut into beats, with junk in the unused DWs of the last one
    for (int start = 0; start < dws.size(); start += 4) begin
      beat_t beat;
      int    count;
      count = (dws.size() - start < 4) ? dws.size() - start : 4;
      beat.data = random_128();
      for (int k = 0; k < count; k++) beat.data[127 - 32 * k -: 32] = dws[start + k];
      beat.sop = start == 0;
      beat.eop = start + 4 >= dws.size();
      beat.dw_en = beat.eop ? natural_dw_en(count) : 4'b1111;
      beat.gap = (start == 0) ? t.gap : 0;
      beats.push_back(beat);
    end
    if (t.cut_beats > 0 && t.cut_beats < beats.size()) begin
      while (beats.size() > t.cut_beats) void'(beats.pop_back());
      beats[beats.size() - 1].eop = 1'b1;
      beats[beats.size() - 1].dw_en = 4'b1111;
    end
    if (t.last_dw_en != 4'd0) beats[beats.size() - 1].dw_en = t.last_dw_en;
    if (t.no_eop) beats[beats.size() - 1].eop = 1'b0;

    base = rx_beats.size();
    foreach (beats[i]) begin
      rx_beats.push_back(beats[i]);
      take_cycle.push_back(-1);
    end

    // Beat-0 checks in the specified order
    verdict = '0;
    known = 1'b0;
    stream = 7;
    for (int i = 4; i >= 0; i--) begin
      if (stream_valid[i] && stream_id[8 * i +: 8] == t.sid) begin
        known = 1'b1;
        stream = i;
      end
    end
    if (t.ptype != 8'h92) begin
      verdict.reason = 4'd1;
      verdict.stream = 3'd7;
      verdict.sub = 2'd3;
      verdict.keyset = 1'b0;
    end else if (t.sub > 4'd2) begin
      verdict.reason = 4'd2;
      verdict.stream = 3'(stream);
      verdict.sub = 2'd3;
      verdict.keyset = t.keyset;
    end else begin
      verdict.stream = 3'(stream);
      verdict.sub = t.sub[1:0];
      verdict.keyset = t.keyset;
      slot = 2 * (3 * stream + int'(t.sub)) + int'(t.keyset);
      if (!known) begin
        verdict.reason = 4'd3;
      end else if (stream_locked[stream]) begin
        verdict.drop = 1'b1;
      end else if (!t.mac_bit) begin
        verdict.reason = 4'd4;
      end else if (!key_valid[slot]) begin
        verdict.reason = 4'd5;
      end else if (model_counter[slot] == ALL_ONES) begin
        verdict.reason = 4'd6;
        verdict.counter = ALL_ONES;
      end
    end
    if (verdict.drop || verdict.reason != 4'd0) begin
      ev_expect.push_back(verdict);
      ev_beat.push_back(base);
      if (verdict.drop) tlps_dropped++;
      else tlps_failed++;
      return;
    end

    // Descriptor, and the counter moves on
    desc_expect.push_back({t.keyset, 4'(3 * stream + int'(t.sub)), model_counter[slot],
                           9'((length + 3) / 4)});
    desc_beat.push_back(base);
    model_counter[slot] = model_counter[slot] + 64'd1;
    tlps_passed++;

    // DW stream as received, zero beyond the valid DWs of an eop beat and beyond the end
    total = 1 + header + length + 3;
    foreach (beats[j]) begin
      for (int k = 0; k < 4; k++) begin
        if (beats[j].eop && !beats[j].dw_en[3 - k]) stream_dws.push_back(32'd0);
        else stream_dws.push_back(beats[j].data[127 - 32 * k -: 32]);
      end
    end
    while (stream_dws.size() < total) stream_dws.push_back(32'd0);

    expected_beats = (total + 3) / 4;
    expected_dw_en = natural_dw_en(total - 4 * (expected_beats - 1));

    begin
      entry_t entry;
      int     data_start;
      int     blocks;
      bit     mismatch;

      entry = '0;
      entry.stream = 3'(stream);
      entry.sub = t.sub[1:0];
      entry.keyset = t.keyset;
      entry.seen = -1;

      // AAD blocks
      entry.kind = KIND_AAD;
      entry.first = 1'b1;
      entry.last = !t.four_dw && length == 0;
      entry.dw_en = 4'b1111;
      entry.data = {stream_dws[0], stream_dws[1], stream_dws[2], stream_dws[3]};
      entry.beat = base;
      expect_entry(entry);
      entry.first = 1'b0;
      if (t.four_dw) begin
        entry.last = length == 0;
        entry.dw_en = 4'b1000;
        entry.data = {stream_dws[4], 96'd0};
        entry.beat = (beats.size() > 1) ? base + 1 : -1;
        expect_entry(entry);
      end

      // Payload blocks, zero beyond the length
      data_start = 1 + header;
      blocks = (length + 3) / 4;
      for (int i = 0; i < blocks; i++) begin
        int valid;
        int end_dw;
        valid = (length - 4 * i < 4) ? length - 4 * i : 4;
        end_dw = data_start + 4 * i + valid - 1;
        entry.kind = KIND_DATA;
        entry.last = i == blocks - 1;
        entry.dw_en = natural_dw_en(valid);
        entry.data = '0;
        for (int k = 0; k < valid; k++) entry.data[127 - 32 * k -: 32] = stream_dws[data_start + 4 * i + k];
        entry.beat = (end_dw / 4 < beats.size()) ? base + end_dw / 4 : -1;
        expect_entry(entry);
      end

      // Length block and MAC
      mismatch = beats.size() != expected_beats || !beats[beats.size() - 1].eop
                 || beats[beats.size() - 1].dw_en != expected_dw_en;
      if (mismatch) tlps_mismatched++;
      entry.kind = KIND_LEN;
      entry.last = 1'b0;
      entry.dw_en = 4'b1111;
      entry.data = {t.four_dw ? 64'd160 : 64'd128, 64'(32 * length)};
      entry.beat = ((total - 1) / 4 < beats.size()) ? base + (total - 1) / 4 : -1;
      expect_entry(entry);
      entry.kind = KIND_MAC;
      entry.data = {stream_dws[data_start + length], stream_dws[data_start + length + 1],
                    stream_dws[data_start + length + 2], 31'd0, mismatch};
      expect_entry(entry);
    end

  endtask

  // A well-formed TLP of a configured stream
  function automatic tlp_t good_tlp(input int stream, input int sub, input int keyset,
                                    input bit four_dw, input int length);
    tlp_t t;
    t = '0;
    t.ptype = 8'h92;
    t.sid = stream_id[8 * stream +: 8];
    t.sub = 4'(sub);
    t.keyset = keyset[0];
    t.mac_bit = 1'b1;
    t.four_dw = four_dw;
    t.has_data = length != 0;
    t.len10 = 10'(length);
    return t;
  endfunction

  // Link driver
  int  rx_next = 0;
  int  rx_wait = 0;
  int  rx_wait_for = -1;
  int  rx_extra_gap = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      take_cycle[rx_next] = cycle;
      rx_next++;
    end
  end

  always @(negedge clk) begin
    rx_valid = 1'b0;
    if (rx_next < rx_beats.size()) begin
      if (rx_wait_for != rx_next) begin
        rx_wait_for = rx_next;
        rx_wait = rx_beats[rx_next].gap;
        if (rx_extra_gap > 0 && $urandom_range(99) < 30) rx_wait += $urandom_range(rx_extra_gap);
      end
      if (rx_wait > 0) begin
        rx_wait--;
      end else begin
        rx_valid = 1'b1;
        rx_sop   = rx_beats[rx_next].sop;
        rx_eop   = rx_beats[rx_next].eop;
        rx_data  = rx_beats[rx_next].data;
        rx_dw_en = rx_beats[rx_next].dw_en;
      end
    end
  end

  // Takers, each at its own rate
  int gh_rate = 100;
  int dc_rate = 100;
  int desc_rate = 100;
  int ev_rate = 100;

  always @(negedge clk) begin
    gh_ready   = $urandom_range(99) < gh_rate;
    dc_ready   = $urandom_range(99) < dc_rate;
    desc_ready = $urandom_range(99) < desc_rate;
    ev_ready   = $urandom_range(99) < ev_rate;
  end

  // Stamp the entries that can be popped now
  function automatic int visible(input logic [4:0] read_ptr);
    int count;
    count = int'(5'(u_dut.u_fifo.write_ptr - read_ptr));
    if (u_dut.kill && count > 0) count--;
    return count;
  endfunction

  function automatic void take_latency(input entry_t entry);
    int latency;
    if (entry.beat < 0 || entry.seen < 0) return;
    latency = entry.seen - take_cycle[entry.beat];
    latency_count++;
    if (latency > latency_max) latency_max = latency;
    if (latency > latency_phase_max) latency_phase_max = latency;
    if (check_latency) begin
      latency_free_count++;
      if (latency > latency_free_max) latency_free_max = latency;
      check(latency <= MAX_LATENCY,
            $sformatf("block of beat %0d poppable %0d cycles after the beat", entry.beat, latency));
    end
  endfunction

  function automatic bit entry_matches(input entry_t want, input logic [1:0] kind, input logic first,
                                       input logic last, input logic [3:0] dw_en, input logic [127:0] data,
                                       input logic [2:0] stream, input logic [1:0] sub, input logic keyset,
                                       input bit with_first);
    return want.kind == kind && want.last == last && want.data == data && want.stream == stream
           && want.sub == sub && want.keyset == keyset
           && (!with_first || (want.first == first && want.dw_en == dw_en));
  endfunction

  // Check both FIFO ports
  logic         gh_held = 1'b0;
  logic [136:0] gh_held_value;
  logic         dc_held = 1'b0;
  logic [141:0] dc_held_value;

  always @(posedge clk) begin
    if (!in_reset) begin
      for (int k = 0; k < visible(u_dut.u_fifo.read_ptr_a) && k < gh_expect.size(); k++) begin
        if (gh_expect[k].seen < 0) gh_expect[k].seen = cycle;
      end
      for (int k = 0; k < visible(u_dut.u_fifo.read_ptr_b) && k < dc_expect.size(); k++) begin
        if (dc_expect[k].seen < 0) dc_expect[k].seen = cycle;
      end

      // hold steady until popped
      if (gh_held) begin
        check(gh_valid && {gh_kind, gh_last, gh_data, gh_stream, gh_sub, gh_keyset} == gh_held_value,
              "gh entry changed before it was popped");
      end
      gh_held = gh_valid && !gh_ready;
      gh_held_value = {gh_kind, gh_last, gh_data, gh_stream, gh_sub, gh_keyset};
      if (dc_held) begin
        check(dc_valid && {dc_kind, dc_first, dc_last, dc_dw_en, dc_data, dc_stream, dc_sub, dc_keyset}
                          == dc_held_value, "dc entry changed before it was popped");
      end
      dc_held = dc_valid && !dc_ready;
      dc_held_value = {dc_kind, dc_first, dc_last, dc_dw_en, dc_data, dc_stream, dc_sub, dc_keyset};

      if (gh_valid && gh_ready) begin
        if (gh_expect.size() == 0) begin
          fail($sformatf("unexpected gh entry, kind %0d data %032x", gh_kind, gh_data));
        end else begin
          entry_t want;
          want = gh_expect.pop_front();
          check(entry_matches(want, gh_kind, 1'b0, gh_last, 4'd0, gh_data, gh_stream, gh_sub,
                              gh_keyset, 1'b0),
                $sformatf("gh entry %0d: got kind %0d last %0d data %032x tags %0d/%0d/%0d, want kind %0d last %0d data %032x tags %0d/%0d/%0d",
                          gh_pops, gh_kind, gh_last, gh_data, gh_stream, gh_sub, gh_keyset,
                          want.kind, want.last, want.data, want.stream, want.sub, want.keyset));
          take_latency(want);
        end
        gh_pops++;
      end

      if (dc_valid && dc_ready) begin
        if (dc_expect.size() == 0) begin
          fail($sformatf("unexpected dc entry, kind %0d data %032x", dc_kind, dc_data));
        end else begin
          entry_t want;
          want = dc_expect.pop_front();
          check(entry_matches(want, dc_kind, dc_first, dc_last, dc_dw_en, dc_data, dc_stream, dc_sub,
                              dc_keyset, 1'b1),
                $sformatf("dc entry %0d: got kind %0d first %0d last %0d dw_en %b data %032x, want kind %0d first %0d last %0d dw_en %b data %032x",
                          dc_pops, dc_kind, dc_first, dc_last, dc_dw_en, dc_data,
                          want.kind, want.first, want.last, want.dw_en, want.data));
          take_latency(want);
        end
        dc_pops++;
      end
    end
  end

  // Check descriptors and early verdicts
  logic     desc_held = 1'b0;
  desc_t    desc_held_value;
  logic     ev_held = 1'b0;
  verdict_t ev_held_value;

  // Cycles from beat 0 taken to the result first offered, with every taker ready
  function automatic void result_latency(input int beat, inout int low, inout int high);
    int latency;
    latency = cycle - take_cycle[beat];
    if (!measure_results) return;
    if (latency < low) low = latency;
    if (latency > high) high = latency;
  endfunction

  always @(posedge clk) begin
    if (!in_reset) begin
      if (desc_valid && !desc_held && desc_beat.size() != 0) begin
        result_latency(desc_beat[0], desc_latency_min, desc_latency_max);
      end
      if (ev_valid && !ev_held && ev_beat.size() != 0) begin
        result_latency(ev_beat[0], ev_latency_min, ev_latency_max);
      end

      if (desc_held) begin
        check(desc_valid && {desc_keyset, desc_ssidx, desc_counter, desc_blocks} == desc_held_value,
              "descriptor changed before it was taken");
      end
      desc_held = desc_valid && !desc_ready;
      desc_held_value = {desc_keyset, desc_ssidx, desc_counter, desc_blocks};
      if (desc_valid && desc_ready) begin
        if (desc_expect.size() == 0) begin
          fail("unexpected descriptor");
        end else begin
          desc_t want;
          want = desc_expect.pop_front();
          void'(desc_beat.pop_front());
          check({desc_keyset, desc_ssidx, desc_counter, desc_blocks} == want,
                $sformatf("descriptor: got keyset %0d ssidx %0d counter %016x blocks %0d, want %0d %0d %016x %0d",
                          desc_keyset, desc_ssidx, desc_counter, desc_blocks,
                          want.keyset, want.ssidx, want.counter, want.blocks));
        end
      end

      if (ev_held) begin
        check(ev_valid && {ev_drop, ev_reason, ev_stream, ev_sub, ev_keyset, ev_counter} == ev_held_value,
              "early verdict changed before it was taken");
      end
      ev_held = ev_valid && !ev_ready;
      ev_held_value = {ev_drop, ev_reason, ev_stream, ev_sub, ev_keyset, ev_counter};
      if (ev_valid && ev_ready) begin
        if (ev_expect.size() == 0) begin
          fail($sformatf("unexpected early verdict, reason %0d", ev_reason));
        end else begin
          verdict_t want;
          want = ev_expect.pop_front();
          void'(ev_beat.pop_front());
          check({ev_drop, ev_reason, ev_stream, ev_sub, ev_keyset, ev_counter} == want,
                $sformatf("early verdict: got drop %0d reason %0d stream %0d sub %0d keyset %0d counter %016x, want %0d %0d %0d %0d %0d %016x",
                          ev_drop, ev_reason, ev_stream, ev_sub, ev_keyset, ev_counter,
                          want.drop, want.reason, want.stream, want.sub, want.keyset, want.counter));
        end
      end
    end
  end

  // Side ports: requests from a queue of operations, or at random
  side_op_t stx_ops[$];
  side_op_t fwx_ops[$];
  int       side_rate = 0;
  int       stx_grants = 0;
  int       fwx_grants = 0;
  int       stx_wait = 0;
  int       fwx_wait = 0;
  int       side_wait_max = 0;
  bit       stx_done = 1'b0;
  bit       fwx_done = 1'b0;
  bit       read_due = 1'b0;
  logic [63:0] read_expect;
  int       last_lookup = -10;
  int       race_hits = 0;
  bit       race_armed = 1'b0;
  bit       race_fire = 1'b0;
  int       race_delay = 0;
  int       race_slot = 0;
  logic [63:0] race_value;

  function automatic side_op_t random_side_op(input bit firmware);
    side_op_t op;
    op.we = 1'($urandom_range(1));
    op.wdata = {$urandom(), $urandom()};
    // status words, and for firmware also the slots of stream 4, which carry no traffic
    if (firmware && $urandom_range(1) != 0) op.addr = 7'(24 + $urandom_range(5));
    else op.addr = 7'(32 + $urandom_range(4));
    return op;
  endfunction

  always @(posedge clk) begin
    if (!in_reset) begin
      // read data the cycle after the grant
      if (read_due) check(aux_rdata == read_expect, $sformatf("side read: got %016x, want %016x",
                                                             aux_rdata, read_expect));
      read_due = 1'b0;

      check(!(stx_gnt && !stx_req) && !(fwx_gnt && !fwx_req) && !(stx_gnt && fwx_gnt),
            "grant without a request, or two grants");
      check(!(fwx_gnt && stx_req && fwx_wait < 8), "firmware granted over a status request before waiting 8 cycles");
      check(!(fwx_gnt && fwx_wait > 10), "firmware granted after more than 10 waiting cycles");

      if (stx_req && stx_gnt) begin
        check(ctr_ce && ctr_we == stx_we && ctr_addr == stx_addr && (!stx_we || ctr_wdata == stx_wdata),
              "status access not on the SRAM port");
        if (!stx_we) begin
          read_due = 1'b1;
          read_expect = shadow[stx_addr];
        end
        stx_grants++;
        stx_done = 1'b1;
      end else if (stx_req) begin
        stx_wait++;
        if (stx_wait > side_wait_max) side_wait_max = stx_wait;
        check(ctr_ce, "status request waits on an idle port");
      end

      if (fwx_req && fwx_gnt) begin
        check(ctr_ce && ctr_we == fwx_we && ctr_addr == fwx_addr && (!fwx_we || ctr_wdata == fwx_wdata),
              "firmware access not on the SRAM port");
        if (!fwx_we) begin
          read_due = 1'b1;
          read_expect = shadow[fwx_addr];
        end else if (fwx_addr < 7'd30) begin
          model_counter[fwx_addr[4:0]] = fwx_wdata;
        end
        fwx_grants++;
        fwx_done = 1'b1;
      end else if (fwx_req) begin
        fwx_wait++;
        if (fwx_wait > side_wait_max) side_wait_max = fwx_wait;
        check(ctr_ce, "firmware request waits on an idle port");
      end

      // classifier reads come two cycles apart at the closest
      if (ctr_ce && !ctr_we && !stx_gnt && !fwx_gnt) begin
        check(cycle - last_lookup >= 2, "classifier reads in consecutive cycles");
        last_lookup = cycle;
      end

      // a preset in the lookup cycle of its own slot
      if (fwx_gnt && fwx_we && u_dut.lookup_valid && fwx_addr == {2'b00, u_dut.lookup_slot}) race_hits++;

      // every write lands in the shadow of the SRAM
      if (ctr_ce && ctr_we) shadow[ctr_addr] = ctr_wdata;

      // classifier reads of the race slot arm the firmware preset
      if (race_armed && ctr_ce && !ctr_we && !stx_gnt && !fwx_gnt && ctr_addr == 7'(race_slot)) begin
        race_armed = 1'b0;
        race_fire = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (in_reset) begin
      stx_req = 1'b0;
      fwx_req = 1'b0;
      stx_done = 1'b0;
      fwx_done = 1'b0;
    end else begin
      if (stx_done || !stx_req) begin
        stx_done = 1'b0;
        stx_req = 1'b0;
        stx_wait = 0;
        if (stx_ops.size() == 0 && side_rate > 0 && $urandom_range(99) < side_rate) begin
          stx_ops.push_back(random_side_op(1'b0));
        end
        if (stx_ops.size() > 0) begin
          side_op_t op;
          op = stx_ops.pop_front();
          {stx_we, stx_addr, stx_wdata} = op;
          stx_req = 1'b1;
        end
      end

      if (fwx_done || !fwx_req) begin
        fwx_done = 1'b0;
        fwx_req = 1'b0;
        fwx_wait = 0;
        if (race_fire) begin
          if (race_delay == 0) begin
            // the key goes invalid and the preset follows in the lookup cycle
            race_fire = 1'b0;
            key_valid[race_slot] = 1'b0;
            fwx_ops.push_front({1'b1, 7'(race_slot), race_value});
          end else begin
            race_delay--;
          end
        end else if (fwx_ops.size() == 0 && side_rate > 0 && $urandom_range(99) < side_rate) begin
          fwx_ops.push_back(random_side_op(1'b1));
        end
        if (fwx_ops.size() > 0) begin
          side_op_t op;
          op = fwx_ops.pop_front();
          {fwx_we, fwx_addr, fwx_wdata} = op;
          fwx_req = 1'b1;
        end
      end

      if (stx_req) check(stx_wait < SIDE_WAIT_LIMIT, "status request starved");
      if (fwx_req) check(fwx_wait < SIDE_WAIT_LIMIT, "firmware request starved");
    end
  end

  // Phase control
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string phase);
    int waited;
    int rate;
    waited = 0;
    rate = side_rate;

    // side traffic goes on while the link sends
    while (rx_next < rx_beats.size() && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    side_rate = 0;
    while ((rx_next < rx_beats.size() || gh_expect.size() != 0 || dc_expect.size() != 0
            || desc_expect.size() != 0 || ev_expect.size() != 0 || stx_req || fwx_req
            || stx_ops.size() != 0 || fwx_ops.size() != 0) && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    side_rate = rate;
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("%s: not drained, %0d beats left, %0d gh, %0d dc, %0d desc, %0d ev expected",
                     phase, rx_beats.size() - rx_next, gh_expect.size(), dc_expect.size(),
                     desc_expect.size(), ev_expect.size()));
      gh_expect.delete();
      dc_expect.delete();
      desc_expect.delete();
      ev_expect.delete();
      desc_beat.delete();
      ev_beat.delete();
      rx_next = rx_beats.size();
    end
    check(!gh_valid && !dc_valid && !desc_valid && !ev_valid, {phase, ": output left valid"});
    $display("%s: done at cycle %0d, %0d errors so far, largest latency %0d",
             phase, cycle, errors, latency_phase_max);
    latency_phase_max = 0;
  endtask

  // Write counters through the firmware port while the slots are invalid
  task automatic preset(input int slot, input logic [63:0] value);
    fwx_ops.push_back({1'b1, 7'(slot), value});
    model_counter[slot] = value;
  endtask

  function automatic int random_length();
    case ($urandom_range(19))
      0, 1:    return 0;
      2, 3, 4: return $urandom_range(1, 8);
      5, 6:    return $urandom_range(9, 40);
      7:       return $urandom_range(41, 1023);
      8:       return 1024;
      default: return $urandom_range(1, 16);
    endcase
  endfunction

  function automatic tlp_t random_tlp();
    tlp_t t;
    t = good_tlp($urandom_range(3), $urandom_range(2), $urandom_range(1), 1'($urandom_range(1)),
                 random_length());
    t.gap = $urandom_range(3) == 0 ? $urandom_range(4) : 0;
    case ($urandom_range(39))
      0: t.ptype = 8'($urandom_range(255));
      1: t.sub = 4'($urandom_range(3, 15));
      2: t.sid = 8'hEE;
      3: t.mac_bit = 1'b0;
      4: t.sid = stream_id[8 * 4 +: 8];
      5: t.delta = -$urandom_range(1, 6);
      6: t.delta = $urandom_range(1, 9);
      7: t.cut_beats = $urandom_range(1, 3);
      8: t.last_dw_en = 4'($urandom_range(1, 15));
      default: ;
    endcase
    return t;
  endfunction

  // Reset the core side and check that rx_ready drops with it
  task automatic core_reset();
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    #(period_ns * 0.05);
    check(!rx_ready, "rx_ready still high after the reset was asserted");
    in_reset = 1'b1;
    gh_expect.delete();
    dc_expect.delete();
    desc_expect.delete();
    ev_expect.delete();
    desc_beat.delete();
    ev_beat.delete();
    stx_ops.delete();
    fwx_ops.delete();
    key_valid = '0;
    gh_held = 1'b0;
    dc_held = 1'b0;
    desc_held = 1'b0;
    ev_held = 1'b0;
    read_due = 1'b0;
    // the other outputs clear at the first edge
    @(posedge clk);
    check(!rx_ready, "rx_ready high in reset");
    repeat (9) begin
      @(posedge clk);
      check(!rx_ready && !gh_valid && !dc_valid && !desc_valid && !ev_valid, "output high in reset");
    end
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    in_reset = 1'b0;
  endtask

  int basic_lengths[14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 13, 64, 1024};
  int gh_rates[4]   = '{25, 90, 100, 60};
  int dc_rates[4]   = '{90, 20, 100, 60};
  int desc_rates[4] = '{70, 100, 100, 40};
  int ev_rates[4]   = '{50, 100, 100, 30};

  initial begin
    int phase_start;
    int first_take;
    int last_take;
    int beats_sent;

    $display("ingress_tb: reset");
    for (int i = 0; i < 128; i++) shadow[i] = 'x;
    stream_valid = 5'b11111;
    stream_id = {8'h55, 8'h44, 8'h33, 8'h22, 8'h11};
    repeat (10) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    in_reset = 1'b0;

    // Counters and status words start from firmware presets
    for (int s = 0; s < 30; s++) preset(s, {$urandom_range(255), $urandom()});
    for (int w = 32; w < 37; w++) fwx_ops.push_back({1'b1, 7'(w), 64'd0});
    drain("preset");
    key_valid = 30'h00FF_FFFF;

    // Every header and length on one slot, blocks checked for latency
    $display("phase basic: 3DW and 4DW, payload 0 to 13, 64 and 1024 DWs");
    check_latency = 1'b1;
    measure_results = 1'b1;
    for (int four = 0; four < 2; four++) begin
      foreach (basic_lengths[i]) begin
        tlp_t t;
        t = good_tlp(0, 0, 0, four[0], basic_lengths[i]);
        t.gap = 12;
        send(t);
      end
    end
    drain("basic");
    check_latency = 1'b0;
    measure_results = 1'b0;

    // Back to back on one slot: counters must follow one another
    $display("phase back-to-back: one slot, no gaps");
    for (int i = 0; i < 24; i++) send(good_tlp(1, 2, 1, i % 3 == 0, i % 5));
    for (int i = 0; i < 8; i++) send(good_tlp(2, i % 3, 0, 1'b0, 0));
    drain("back-to-back");

    // Each beat-0 failure, spaced so that the result latencies show
    $display("phase checks: reasons 1 to 6 and the locked drop");
    measure_results = 1'b1;
    begin
      tlp_t t;
      t = good_tlp(0, 1, 0, 1'b0, 4); t.ptype = 8'h91; send(t);
      t = good_tlp(0, 1, 1, 1'b1, 4); t.sub = 4'd3; send(t);
      t = good_tlp(0, 1, 1, 1'b1, 4); t.sub = 4'd9; t.sid = 8'hEE; send(t);
      t = good_tlp(0, 1, 1, 1'b0, 4); t.sid = 8'hEE; send(t);
      t = good_tlp(0, 2, 1, 1'b0, 4); t.mac_bit = 1'b0; send(t);
      send(good_tlp(4, 0, 0, 1'b0, 4));
      send(good_tlp(0, 0, 1, 1'b0, 2));
    end
    drain("checks, part 1");
    stream_locked = 5'b01000;
    begin
      tlp_t t;
      send(good_tlp(3, 0, 0, 1'b0, 3));
      t = good_tlp(3, 0, 0, 1'b1, 3); t.mac_bit = 1'b0; send(t);
      send(good_tlp(1, 0, 0, 1'b0, 3));
    end
    drain("checks, locked");
    stream_locked = '0;

    // Counter exhausted: from a preset, and reached by forwarding
    key_valid[8:6] = 3'b000;
    preset(6, ALL_ONES);
    preset(7, ALL_ONES - 64'd1);
    preset(8, ALL_ONES - 64'd2);
    drain("exhaust preset");
    key_valid[8:6] = 3'b111;
    send(good_tlp(1, 0, 0, 1'b0, 0));
    send(good_tlp(1, 0, 0, 1'b1, 8));
    send(good_tlp(1, 0, 1, 1'b0, 0));
    send(good_tlp(1, 0, 1, 1'b0, 0));
    send(good_tlp(1, 0, 1, 1'b1, 0));
    send(good_tlp(1, 1, 0, 1'b0, 1));
    send(good_tlp(1, 1, 0, 1'b0, 1));
    send(good_tlp(1, 1, 0, 1'b0, 1));
    begin
      tlp_t t;
      t = good_tlp(1, 0, 0, 1'b0, 12); t.cut_beats = 1; send(t);
      t = good_tlp(1, 0, 0, 1'b1, 12); t.no_eop = 1'b1; t.cut_beats = 1; send(t);
    end
    send(good_tlp(0, 0, 0, 1'b0, 5));
    for (int i = 0; i < 6; i++) send(good_tlp(1, 1, 0, i[0], 0));
    drain("checks, exhausted");
    measure_results = 1'b0;

    // Length mismatches: short, long, wrong dw_en, missing eop
    $display("phase length: early and late eop");
    for (int four = 0; four < 2; four++) begin
      for (int length = 0; length < 9; length++) begin
        tlp_t t;
        for (int delta = -3; delta <= 5; delta++) begin
          if (delta == 0 || length + delta < 0) continue;
          t = good_tlp(2, 1, 0, four[0], length);
          t.delta = delta;
          t.gap = 3;
          send(t);
        end
        t = good_tlp(2, 1, 0, four[0], length); t.cut_beats = 1; send(t);
        t = good_tlp(2, 1, 0, four[0], length); t.last_dw_en = 4'b1111; send(t);
        t = good_tlp(2, 1, 0, four[0], length); t.last_dw_en = 4'b1000; send(t);
        t = good_tlp(2, 1, 0, four[0], length); t.no_eop = 1'b1; send(t);
        t = good_tlp(2, 1, 0, four[0], length); t.delta = 4; t.no_eop = 1'b1; send(t);
        t = good_tlp(2, 1, 0, four[0], length); t.delta = -2; t.no_eop = 1'b1; send(t);
        send(good_tlp(2, 1, 0, four[0], length));
      end
    end
    begin
      tlp_t t;
      t = good_tlp(2, 2, 0, 1'b1, 1024); t.cut_beats = 2; send(t);
      t = good_tlp(2, 2, 0, 1'b0, 300); t.delta = 40; send(t);
      send(good_tlp(2, 2, 0, 1'b0, 3));
    end
    drain("length");

    // Throughput with every taker ready
    $display("phase throughput: long TLPs back to back");
    check_latency = 1'b1;
    phase_start = rx_beats.size();
    for (int i = 0; i < 6; i++) send(good_tlp(0, 1, 1, i[0], 256));
    for (int i = 0; i < 4; i++) send(good_tlp(0, 1, 1, 1'b0, 0));
    beats_sent = rx_beats.size() - phase_start;
    drain("throughput");
    check_latency = 1'b0;
    first_take = take_cycle[phase_start];
    last_take = take_cycle[rx_beats.size() - 1];
    $display("throughput: %0d beats taken in %0d cycles", beats_sent, last_take - first_take + 1);
    check(last_take - first_take + 1 == beats_sent, "beats were held back with room in the FIFO");

    // Random traffic with the ports at different speeds and side traffic
    $display("phase random: mixed traffic, slow and fast takers, side ports busy");
    side_rate = 30;
    rx_extra_gap = 3;
    foreach (gh_rates[round]) begin
      gh_rate = gh_rates[round];
      dc_rate = dc_rates[round];
      desc_rate = desc_rates[round];
      ev_rate = ev_rates[round];
      for (int i = 0; i < 150; i++) send(random_tlp());
      drain($sformatf("random, gh %0d%% dc %0d%%", gh_rate, dc_rate));
    end
    side_rate = 0;
    rx_extra_gap = 0;
    gh_rate = 100;
    dc_rate = 100;
    desc_rate = 100;
    ev_rate = 100;

    // A firmware preset lands while the slot's update is still in flight
    $display("phase preset race: preset against the write-back");
    for (int delay = 0; delay < 3; delay++) begin
      race_slot = 10;
      race_value = 64'h0123_4567_0000_0000 + 64'(delay);
      race_delay = delay;
      race_armed = 1'b1;
      send(good_tlp(1, 2, 0, 1'b0, 4));
      drain("preset race");
      check(!race_armed && !race_fire, "preset race did not fire");
      model_counter[10] = race_value;
      check(u_ram.u_macro.mem[10] == race_value,
            $sformatf("preset race, delay %0d: slot holds %016x, want %016x",
                      delay, u_ram.u_macro.mem[10], race_value));
      key_valid[10] = 1'b1;
      send(good_tlp(1, 2, 0, 1'b0, 4));
      drain("after preset race");
    end

    // Reset in the middle of a TLP
    $display("phase reset: core reset during a long TLP");
    send(good_tlp(0, 2, 0, 1'b0, 200));
    send(good_tlp(0, 2, 0, 1'b0, 200));
    while (rx_next < rx_beats.size() - 40) @(negedge clk);
    core_reset();
    for (int s = 0; s < 24; s++) preset(s, {$urandom(), $urandom()});
    drain("re-preset");
    key_valid = 30'h00FF_FFFF;
    for (int i = 0; i < 12; i++) send(good_tlp(0, 2, 0, i[0], 6));
    drain("reset");

    check(race_hits >= 1, "no preset met its slot's lookup");
    $display("ingress_tb: %0d presets in the lookup cycle of their slot", race_hits);

    // The SRAM ends with the model's counters
    for (int s = 0; s < 30; s++) begin
      check(u_ram.u_macro.mem[s] == model_counter[s],
            $sformatf("slot %0d holds %016x, want %016x", s, u_ram.u_macro.mem[s], model_counter[s]));
    end

    $display("ingress_tb: %0d TLPs passed beat 0 (%0d with a length mismatch), %0d failed, %0d dropped",
             tlps_passed, tlps_mismatched, tlps_failed, tlps_dropped);
    $display("ingress_tb: %0d gh and %0d dc pops, %0d status and %0d firmware grants, longest side wait %0d",
             gh_pops, dc_pops, stx_grants, fwx_grants, side_wait_max);
    $display("ingress_tb: beat taken to block poppable, at most %0d cycles over %0d blocks with room in the FIFO, %0d under back-pressure",
             latency_free_max, latency_free_count, latency_max);
    $display("ingress_tb: with every taker ready, beat 0 taken to descriptor %0d to %0d cycles, to early verdict %0d to %0d",
             desc_latency_min, desc_latency_max, ev_latency_min, ev_latency_max);
    if (errors == 0) begin
      $display("PASS: ingress_tb, %0d checks", checks);
    end else begin
      $display("FAIL: ingress_tb, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
