// Holding buffer testbench

`timescale 1ns/1ps

module hold_tb;

  localparam logic [1:0] KIND_AAD  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_LEN  = 2'd2;
  localparam logic [1:0] KIND_MAC  = 2'd3;

  localparam int FIFO_DEPTH       = 16;
  localparam int MAX_PASS_LATENCY = 4;
  localparam int WATCHDOG_CYCLES  = 400000;

  typedef struct packed {
    logic [1:0]   kind;
    logic         first;
    logic         last;
    logic [3:0]   dw_en;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    logic [127:0] data;
  } entry_t;

  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [3:0]   dw_en;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    logic [127:0] data;
    int           tlp;
  } beat_t;

  typedef struct packed {
    longint due;
    logic   pass;
  } verdict_t;

  // Clock
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n_async = 1'b0;
  wire  rst = !rst_n_async;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test and its banks
  logic         dc_valid = 1'b0;
  logic         dc_ready;
  logic [1:0]   dc_kind = '0;
  logic         dc_first = 1'b0;
  logic         dc_last = 1'b0;
  logic [3:0]   dc_dw_en = '0;
  logic [127:0] dc_data = '0;
  logic [2:0]   dc_stream = '0;
  logic [1:0]   dc_sub = '0;
  logic         dc_keyset = 1'b0;
  logic         ks_valid = 1'b0;
  logic         ks_ready;
  logic [127:0] ks_data = '0;
  logic         rel_valid = 1'b0;
  logic         rel_pass = 1'b0;
  logic         hr0_ce, hr0_we, hr1_ce, hr1_we;
  logic [7:0]   hr0_addr, hr1_addr;
  logic [127:0] hr0_wdata, hr0_rdata, hr1_wdata, hr1_rdata;
  logic         pt_valid;
  logic         pt_ready = 1'b0;
  logic         pt_sop, pt_eop;
  logic [127:0] pt_data;
  logic [3:0]   pt_dw_en;
  logic [2:0]   pt_stream;
  logic [1:0]   pt_substream;
  logic         pt_keyset;

  hold_buffer dut (.*);

  sram_256x128 u_hold_ram0 (
    .clk   (clk),
    .ce    (hr0_ce),
    .we    (hr0_we),
    .addr  (hr0_addr),
    .wdata (hr0_wdata),
    .rdata (hr0_rdata)
  );

  sram_256x128 u_hold_ram1 (
    .clk   (clk),
    .ce    (hr1_ce),
    .we    (hr1_we),
    .addr  (hr1_addr),
    .wdata (hr1_wdata),
    .rdata (hr1_rdata)
  );

  // Random numbers, the same in every simulator
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int below(int limit);
    return int'(rand64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Draw in a fixed order, since operands and arguments may be evaluated in any order
  function automatic logic [127:0] rand128();
    logic [63:0] high;
    high = rand64();
    return {high, rand64()};
  endfunction

  function automatic void draw_tlp(output bit four_dw, output int length, output bit pass, input int pass_percent);
    four_dw = 1'(below(2));
    length  = random_length();
    pass    = chance(pass_percent);
  endfunction

  function automatic logic [127:0] dw_mask(input logic [3:0] dw_en);
    return {{32{dw_en[3]}}, {32{dw_en[2]}}, {32{dw_en[1]}}, {32{dw_en[0]}}};
  endfunction

  // Traffic settings of the running phase
  int    in_percent = 80;
  int    hash_percent = 30;
  int    ks_percent = 80;
  int    pt_percent = 70;
  int    pt_stall_period = 0;
  int    verdict_delay_min = 3;
  int    verdict_delay_max = 12;
  string phase = "reset";

  // Stimulus and expectations
  entry_t   source [$];
  entry_t   fifo [$];
  int       ghash_index = 0;
  int       decrypt_index = 0;
  logic [127:0] keystream [$];
  logic     keystream_shown = 1'b0;
  logic     tlp_pass [$];
  verdict_t verdicts [$];
  beat_t    expected [$];
  longint   last_due = 0;

  // Counters
  longint cycle = 0;
  int     errors = 0;
  int     tlps_made = 0;
  int     tlps_passed = 0;
  int     tlps_written = 0;
  int     verdicts_sent = 0;
  int     beats_out = 0;
  int     early_verdicts = 0;
  int     full_cycles = 0;
  int     full_discards = 0;
  int     record_full_cycles = 0;
  int     bank_waits = 0;
  int     bank_pairs = 0;
  int     max_used = 0;
  int     max_latency = 0;
  int     latency_samples = 0;
  longint latency_start = -1;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d phase %s: %s", cycle, phase, what);
  endtask

  // Build one TLP as it leaves the ciphertext FIFO
  task automatic make_tlp(input bit four_dw, input int length, input bit pass);
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    int           blocks;
    entry_t       entry;
    beat_t        beat;
    logic [127:0] key;

    stream = 3'(below(5));
    sub    = 2'(below(3));
    keyset = 1'(below(2));
    blocks = (length + 3) / 4;

    entry.stream = stream;
    entry.sub    = sub;
    entry.keyset = keyset;
    beat.stream  = stream;
    beat.sub     = sub;
    beat.keyset  = keyset;
    beat.tlp     = tlps_made;

    entry.kind  = KIND_AAD;
    entry.first = 1'b1;
    entry.last  = !four_dw && blocks == 0;
    entry.dw_en = 4'b1111;
    entry.data  = rand128();
    source.push_back(entry);
    beat.sop   = 1'b1;
    beat.eop   = entry.last;
    beat.dw_en = 4'b1111;
    beat.data  = entry.data;
    if (pass) expected.push_back(beat);

    if (four_dw) begin
      entry.first = 1'b0;
      entry.last  = blocks == 0;
      entry.dw_en = 4'b1000;
      entry.data  = {rand64() & 64'hffff_ffff_0000_0000, 64'd0};
      source.push_back(entry);
      beat.sop   = 1'b0;
      beat.eop   = entry.last;
      beat.dw_en = 4'b1000;
      beat.data  = entry.data;
      if (pass) expected.push_back(beat);
    end

    for (int i = 0; i < blocks; i++) begin
      entry.kind  = KIND_DATA;
      entry.first = 1'b0;
      entry.last  = i == blocks - 1;
      entry.dw_en = (entry.last && length % 4 != 0) ? 4'({4'b1110, 4'b1100, 4'b1000} >> (4 * (length % 4 - 1)))
                                                    : 4'b1111;
      entry.data  = rand128() & dw_mask(entry.dw_en);
      key         = rand128();
      keystream.push_back(key);
      source.push_back(entry);
      beat.sop   = 1'b0;
      beat.eop   = entry.last;
      beat.dw_en = entry.dw_en;
      beat.data  = (entry.data ^ key) & dw_mask(entry.dw_en);
      if (pass) expected.push_back(beat);
    end

    entry.kind  = KIND_LEN;
    entry.first = 1'b0;
    entry.last  = 1'b0;
    entry.dw_en = 4'b1111;
    entry.data  = rand128();
    source.push_back(entry);
    entry.kind = KIND_MAC;
    entry.data = rand128();
    source.push_back(entry);

    tlp_pass.push_back(pass);
    tlps_made++;
    if (pass) tlps_passed++;
  endtask

  function automatic int random_length();
    int pick = below(100);
    if (pick < 10) return 0;
    if (pick < 70) return 1 + below(16);
    if (pick < 92) return 17 + below(112);
    return 129 + below(896);
  endfunction

  // Drive the inputs for this cycle
  task automatic drive();
    entry_t entry;

    if (decrypt_index < fifo.size()) begin
      entry     = fifo[decrypt_index];
      dc_valid  = 1'b1;
      dc_kind   = entry.kind;
      dc_first  = entry.first;
      dc_last   = entry.last;
      dc_dw_en  = entry.dw_en;
      dc_data   = entry.data;
      dc_stream = entry.stream;
      dc_sub    = entry.sub;
      dc_keyset = entry.keyset;
    end else begin
      dc_valid  = 1'b0;
      dc_kind   = 'x;
      dc_first  = 'x;
      dc_last   = 'x;
      dc_dw_en  = 'x;
      dc_data   = 'x;
      dc_stream = 'x;
      dc_sub    = 'x;
      dc_keyset = 'x;
    end

    if (keystream.size() != 0 && (keystream_shown || chance(ks_percent))) begin
      ks_valid        = 1'b1;
      ks_data         = keystream[0];
      keystream_shown = 1'b1;
    end else begin
      ks_valid = 1'b0;
      ks_data  = 'x;
    end

    if (verdicts.size() != 0 && verdicts[0].due <= cycle) begin
      rel_valid = 1'b1;
      rel_pass  = verdicts[0].pass;
    end else begin
      rel_valid = 1'b0;
      rel_pass  = 'x;
    end

    if (pt_stall_period != 0) begin
      pt_ready = (cycle / longint'(pt_stall_period)) % 2 == 1 && chance(pt_percent);
    end else begin
      pt_ready = chance(pt_percent);
    end
  endtask

  // Take what moves at the next edge, check it and advance the models
  logic  held_valid = 1'b0;
  beat_t held_beat;

  task automatic observe();
    entry_t entry;
    beat_t  beat;
    beat_t  want;
    int     free_entries;
    int     count;
    bit     taken;

    // Output port
    if ($isunknown(pt_valid)) fail_check("pt_valid unknown");
    beat.sop    = pt_sop;
    beat.eop    = pt_eop;
    beat.dw_en  = pt_dw_en;
    beat.stream = pt_stream;
    beat.sub    = pt_substream;
    beat.keyset = pt_keyset;
    beat.data   = pt_data;
    beat.tlp    = 0;
    if (held_valid && !(pt_valid === 1'b1 && beat == held_beat)) begin
      fail_check("pt_ changed while not taken");
    end
    if (pt_valid === 1'b1) begin
      if ($isunknown({pt_sop, pt_eop, pt_dw_en, pt_stream, pt_substream, pt_keyset, pt_data})) begin
        fail_check("pt_ beat has unknown bits");
      end
      if (pt_sop && latency_start >= 0) begin
        latency_samples++;
        if (cycle - latency_start > longint'(max_latency)) max_latency = int'(cycle - latency_start);
        latency_start = -1;
      end
      if (pt_ready) begin
        if (expected.size() == 0) begin
          fail_check("beat with none expected");
        end else begin
          want = expected.pop_front();
          beat.tlp = want.tlp;
          if (beat != want) begin
            fail_check($sformatf("TLP %0d beat: got sop %b eop %b dw_en %b tags %0d/%0d/%0d data %h, want sop %b eop %b dw_en %b tags %0d/%0d/%0d data %h",
                                 want.tlp, beat.sop, beat.eop, beat.dw_en, beat.stream, beat.sub, beat.keyset,
                                 beat.data, want.sop, want.eop, want.dw_en, want.stream, want.sub,
                                 want.keyset, want.data));
          end
        end
        beats_out++;
      end
    end
    held_valid = pt_valid === 1'b1 && pt_ready === 1'b0;
    held_beat  = beat;
    held_beat.tlp = 0;

    // Verdict
    if (rel_valid) begin
      if (verdicts_sent >= tlps_written) early_verdicts++;
      verdicts_sent++;
      void'(verdicts.pop_front());
    end

    // Decrypt port and keystream
    free_entries = FIFO_DEPTH - fifo.size();
    taken = dc_valid && dc_ready === 1'b1;
    if ((dc_valid && $isunknown(dc_ready)) || (ks_valid && $isunknown(ks_ready))) fail_check("ready unknown");
    if (ks_valid && ks_ready === 1'b1) begin
      if (!(taken && dc_kind == KIND_DATA)) fail_check("keystream taken without a payload block");
      void'(keystream.pop_front());
      keystream_shown = 1'b0;
    end else if (taken && dc_kind == KIND_DATA) begin
      fail_check("payload block taken without keystream");
    end
    if (taken) begin
      entry = fifo[decrypt_index];
      decrypt_index++;
      if (!entry.kind[1] && entry.last) tlps_written++;
      if (entry.kind[1] && dut.used == 10'd512) full_discards++;
    end

    // GHASH side of the FIFO, whose verdicts follow in order
    if (ghash_index < fifo.size() && chance(hash_percent)) begin
      entry = fifo[ghash_index];
      ghash_index++;
      if (entry.kind == KIND_MAC) begin
        verdict_t verdict;
        verdict.pass = tlp_pass.pop_front();
        verdict.due  = cycle + longint'(verdict_delay_min) + longint'(below(verdict_delay_max - verdict_delay_min + 1));
        if (verdict.due <= last_due) verdict.due = last_due + 1;
        last_due     = verdict.due;
        verdicts.push_back(verdict);
      end
    end
    while (ghash_index > 0 && decrypt_index > 0) begin
      void'(fifo.pop_front());
      ghash_index--;
      decrypt_index--;
    end

    // Classifier side
    if (source.size() != 0 && chance(in_percent)) begin
      count = 1 + below(3);
      while (count > 0 && free_entries > 0 && source.size() != 0) begin
        fifo.push_back(source.pop_front());
        count--;
        free_entries--;
      end
    end

    // Coverage
    if (dut.used == 10'd512) full_cycles++;
    if (int'(dut.used) > max_used) max_used = int'(dut.used);
    if (dut.record_count + 5'(dut.writing) == 5'd16) record_full_cycles++;
    if (dut.judged && dut.head_pass && dut.out_room && dut.bank_busy) bank_waits++;
    if (hr0_ce && hr1_ce && hr0_we != hr1_we) bank_pairs++;
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #(period_ns / 4.0);
    observe();
    cycle++;
    if (cycle > longint'(WATCHDOG_CYCLES)) begin
      fail_check("watchdog");
      finish_bench();
    end
  endtask

  function automatic bit drained();
    return source.size() == 0 && fifo.size() == 0 && verdicts.size() == 0 && expected.size() == 0
           && tlp_pass.size() == 0;
  endfunction

  task automatic drain(input int limit);
    int waited = 0;
    while (!drained() && waited < limit) begin
      step();
      waited++;
    end
    for (int i = 0; i < 8; i++) step();
    if (!drained()) begin
      fail_check($sformatf("not drained: %0d source, %0d fifo, %0d verdicts, %0d beats left",
                           source.size(), fifo.size(), verdicts.size(), expected.size()));
    end
    if (pt_valid !== 1'b0 || dut.used != 10'd0 || dut.record_count != 5'd0 || dut.verdict_count != 6'd0) begin
      fail_check("buffer not empty after the phase");
    end
  endtask

  task automatic report_phase();
    $display("phase %s done at cycle %0d: %0d TLPs, %0d passed, %0d beats out, %0d errors",
             phase, cycle, tlps_made, tlps_passed, beats_out, errors);
  endtask

  task automatic finish_bench();
    $display("FIGURE hold_pass_latency_cycles %0d", max_latency);
    $display("FIGURE hold_max_used_blocks %0d", max_used);
    $display("FIGURE hold_full_cycles %0d", full_cycles);
    $display("FIGURE hold_full_discards %0d", full_discards);
    $display("FIGURE hold_record_full_cycles %0d", record_full_cycles);
    $display("FIGURE hold_early_verdicts %0d", early_verdicts);
    $display("FIGURE hold_bank_waits %0d", bank_waits);
    $display("FIGURE hold_bank_pairs %0d", bank_pairs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    bit  four_dw;
    int  length;
    bit  pass;
    int  seed;
    int  start_beats;
    longint start_cycle;
    real rate;

    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    $display("seed state %h", rng_state);

    // Reset
    repeat (4) @(negedge clk);
    rst_n_async = 1'b1;

    // Random TLPs, verdicts and pt_ready
    phase = "random";
    for (int i = 0; i < 300; i++) begin
      in_percent   = 50 + below(50);
      hash_percent = 20 + below(80);
      draw_tlp(four_dw, length, pass, 70);
      make_tlp(four_dw, length, pass);
      while (source.size() > 40) step();
    end
    drain(100000);
    report_phase();

    // Fill the buffer exactly, so LEN and MAC arrive while it is full. The output
    // queue takes 3 blocks of the first TLP, so the fifth TLP has 3 blocks.
    phase = "full";
    in_percent = 100;
    hash_percent = 100;
    pt_percent = 0;
    for (int i = 0; i < 4; i++) make_tlp(1'b0, 508, 1'b1);
    make_tlp(1'b0, 8, 1'b1);
    make_tlp(1'b1, 508, 1'b1);
    for (int i = 0; i < 2000; i++) step();
    pt_percent = 100;
    drain(10000);
    report_phase();

    // Long pt_ready stalls: the record limit, then a full buffer
    phase = "stall";
    pt_stall_period = 1500;
    in_percent = 100;
    hash_percent = 100;
    pt_percent = 90;
    for (int i = 0; i < 72; i++) begin
      draw_tlp(four_dw, length, pass, 80);
      make_tlp(four_dw, i < 60 ? length % 9 : 512 + length % 513, pass);
    end
    drain(100000);
    report_phase();
    pt_stall_period = 0;

    // Maximum TLPs back to back at full rate
    phase = "max";
    in_percent = 100;
    hash_percent = 100;
    ks_percent = 100;
    pt_percent = 100;
    verdict_delay_min = 12;
    verdict_delay_max = 12;
    start_beats = beats_out;
    for (int i = 0; i < 10; i++) make_tlp(1'b1, 1024, 1'b1);
    while (!(pt_valid === 1'b1)) step();
    start_cycle = cycle;
    drain(20000);
    rate = real'(beats_out - start_beats) / real'(cycle - start_cycle - 8);
    report_phase();
    $display("FIGURE hold_max_tlp_beats_per_cycle %0.3f", rate);
    if (rate < 0.95) fail_check($sformatf("maximum TLPs left at %0.3f beats a cycle", rate));

    // Latency from an idle buffer
    phase = "latency";
    verdict_delay_min = 40;
    verdict_delay_max = 40;
    for (int i = 0; i < 20; i++) begin
      draw_tlp(four_dw, length, pass, 100);
      make_tlp(four_dw, length % 40, 1'b1);
      while (!(verdicts.size() != 0 && verdicts[0].due == cycle)) step();
      if (tlps_written != tlps_made || dut.used == 10'd0) fail_check("TLP not written before its verdict");
      latency_start = cycle - 1;
      drain(1000);
      if (latency_start >= 0) fail_check("no pt_sop after the verdict");
    end
    report_phase();
    if (latency_samples != 20) fail_check("latency not measured");
    if (max_latency > MAX_PASS_LATENCY) fail_check($sformatf("pass latency %0d cycles", max_latency));

    // A reset while a TLP waits on pt_: pt_valid falls at once, and the buffer restarts empty
    phase = "reset";
    pt_percent = 0;
    for (int i = 0; i < 3; i++) make_tlp(1'b0, 20, 1'b1);
    while (!(pt_valid === 1'b1)) step();
    step();
    rst_n_async = 1'b0;
    #(period_ns / 8.0);
    if (pt_valid !== 1'b0) fail_check("pt_valid still high after the reset was asserted");
    dc_valid  = 1'b0;
    ks_valid  = 1'b0;
    rel_valid = 1'b0;
    repeat (9) @(negedge clk);
    rst_n_async = 1'b1;
    source.delete();
    fifo.delete();
    keystream.delete();
    tlp_pass.delete();
    verdicts.delete();
    expected.delete();
    ghash_index     = 0;
    decrypt_index   = 0;
    keystream_shown = 1'b0;
    held_valid      = 1'b0;
    tlps_written    = tlps_made;
    verdicts_sent   = tlps_made;
    last_due        = cycle;
    pt_percent      = 70;
    verdict_delay_min = 3;
    verdict_delay_max = 12;
    for (int i = 0; i < 20; i++) begin
      draw_tlp(four_dw, length, pass, 70);
      make_tlp(four_dw, length % 100, pass);
    end
    drain(10000);
    report_phase();

    // Coverage that the bench promises
    if (full_cycles == 0) fail_check("buffer never full");
    if (full_discards == 0) fail_check("no LEN or MAC discarded while full");
    if (record_full_cycles == 0) fail_check("record limit never reached");
    if (early_verdicts == 0) fail_check("no verdict before its TLP was written");
    if (bank_waits == 0) fail_check("no read waited for a write");
    if (bank_pairs == 0) fail_check("no read and write in one cycle");
    if (max_used <= 258) fail_check("no TLP streamed in behind a maximum TLP");
    finish_bench();
  end

endmodule
