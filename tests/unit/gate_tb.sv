// Gate and report testbench

`timescale 1ns/1ps

module gate_tb;

  localparam int MAX_FAIL_LATENCY  = 3;
  localparam int MAX_EARLY_LATENCY = 2;
  localparam int PENDING_MAX       = 63;

  // Clock
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n_async = 1'b0;
  wire  rst = !rst_n_async;

  initial begin
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test
  logic         ev_valid = 1'b0;
  logic         ev_ready;
  logic         ev_drop = 1'b0;
  logic [3:0]   ev_reason = '0;
  logic [2:0]   ev_stream = '0;
  logic [1:0]   ev_sub = '0;
  logic         ev_keyset = 1'b0;
  logic [63:0]  ev_counter = '0;
  logic         vd_valid = 1'b0;
  logic         vd_pass = 1'b0;
  logic [3:0]   vd_reason = '0;
  logic [2:0]   vd_stream = '0;
  logic [1:0]   vd_sub = '0;
  logic         vd_keyset = 1'b0;
  logic [63:0]  vd_counter = '0;
  logic         rel_valid;
  logic         rel_pass;
  logic [15:0]  bind_valid = '0;
  logic [47:0]  bind_stream = '0;
  logic         ae_set = 1'b0;
  logic         ae_clear = 1'b0;
  logic [15:0]  ae_mask = '0;
  logic         unlock = 1'b0;
  logic [4:0]   unlock_mask = '0;
  logic [4:0]   stream_busy = '0;
  logic         err_clear = 1'b0;
  logic [4:0]   stream_locked;
  logic         err_overflow;
  logic [15:0]  err_dropped;
  logic         stx_req;
  logic         stx_we;
  logic [6:0]   stx_addr;
  logic [63:0]  stx_wdata;
  logic         stx_gnt;
  logic [63:0]  aux_rdata;
  logic [15:0]  ae_enable;
  logic         err_valid;
  logic         err_ready = 1'b0;
  logic [95:0]  err_record;

  gate_report dut (.*);

  // Counter SRAM behind an arbiter that gives other users the port first
  logic        port_busy = 1'b0;
  logic [6:0]  other_addr = '0;
  logic        ctr_ce;
  logic        ctr_we;
  logic [6:0]  ctr_addr;
  logic [63:0] ctr_wdata;

  assign stx_gnt   = stx_req && !port_busy;
  assign ctr_ce    = port_busy || stx_req;
  assign ctr_we    = !port_busy && stx_req && stx_we;
  assign ctr_addr  = port_busy ? other_addr : stx_addr;
  assign ctr_wdata = stx_wdata;

  sram_128x64 u_ctr_ram (
    .clk   (clk),
    .ce    (ctr_ce),
    .we    (ctr_we),
    .addr  (ctr_addr),
    .wdata (ctr_wdata),
    .rdata (aux_rdata)
  );

  // Random numbers, the same in every simulator
  longint unsigned rng_state = 64'hc2b2_ae3d_27d4_eb4f;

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

  // Planned inputs for the next cycle
  logic        plan_vd = 1'b0;
  logic        plan_vd_pass;
  logic [3:0]  plan_vd_reason;
  logic [2:0]  plan_vd_stream;
  logic [63:0] plan_vd_counter;
  logic        plan_ev = 1'b0;
  logic        plan_ev_drop;
  logic [3:0]  plan_ev_reason;
  logic [2:0]  plan_ev_stream;
  logic [1:0]  plan_ev_sub;
  logic [63:0] plan_ev_counter;
  logic        plan_ae_set = 1'b0;
  logic        plan_ae_clear = 1'b0;
  logic [15:0] plan_ae_mask = '0;
  logic        plan_unlock = 1'b0;
  logic [4:0]  plan_unlock_mask = '0;
  logic        plan_err_clear = 1'b0;
  logic        want_err_ready = 1'b1;
  logic        want_busy = 1'b0;
  logic [15:0] want_bind_valid = '0;
  logic [47:0] want_bind_stream = '0;

  // Random traffic settings
  bit    random_traffic = 1'b0;
  int    vd_percent = 20;
  int    ev_percent = 20;
  int    ready_percent = 80;
  int    busy_percent = 30;
  string phase = "reset";

  // Reference model
  logic [4:0]  model_locked = '0;
  logic [4:0]  model_late = '0;
  logic [4:0]  model_pending = '0;
  logic [4:0]  want_stream_busy = '0;
  logic [4:0]  unlock_apply;
  logic [15:0] model_ae = '0;
  logic [95:0] model_queue [$];
  logic        model_overflow = 1'b0;
  logic [15:0] model_dropped = '0;
  logic        model_rel_valid = 1'b0;
  logic        model_rel_pass = 1'b0;
  logic [31:0] status_failed [5];
  logic [31:0] status_dropped [5];
  int          pending_dropped [5];
  bit          model_saturates = 1'b0;

  // Figures
  longint cycle = 0;
  int     errors = 0;
  int     late_fails = 0;
  int     early_fails = 0;
  int     drops = 0;
  int     lost_records = 0;
  int     both_cycles = 0;
  int     records_out = 0;
  int     flushes = 0;
  int     fail_latency = 0;
  int     early_latency = 0;
  int     latency_samples = 0;
  longint fail_start = -1;
  bit     fail_start_late = 1'b0;
  logic [95:0] fail_watch;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d phase %s: %s", cycle, phase, what);
  endtask

  function automatic logic [95:0] make_record(input logic [2:0] stream, input logic [1:0] sub,
                                              input logic keyset, input logic [3:0] reason,
                                              input logic [63:0] counter);
    return {stream, sub, keyset, reason, 22'd0, counter};
  endfunction

  // Drive the inputs for this cycle
  logic ev_taken = 1'b0;

  task automatic drive();
    if (ev_taken) begin
      ev_valid = 1'b0;
      ev_taken = 1'b0;
    end
    if (random_traffic) begin
      if (chance(vd_percent)) begin
        plan_vd         = 1'b1;
        plan_vd_pass    = chance(60);
        plan_vd_reason  = plan_vd_pass ? 4'd0 : (chance(50) ? 4'd8 : 4'd9);
        plan_vd_stream  = 3'(below(5));
        plan_vd_counter = rand64();
      end
      if (!ev_valid && chance(ev_percent)) begin
        plan_ev        = 1'b1;
        plan_ev_drop   = chance(25);
        plan_ev_reason = plan_ev_drop ? 4'd0 : 4'(1 + below(6));
        plan_ev_stream = (plan_ev_drop || chance(60)) ? 3'(below(5)) : 3'd7;
        plan_ev_sub    = plan_ev_stream == 3'd7 ? 2'd3 : 2'(below(3));
        plan_ev_counter = plan_ev_reason == 4'd6 ? 64'hffff_ffff_ffff_ffff : 64'd0;
      end
      if (chance(2)) begin
        plan_ae_set  = 1'b1;
        plan_ae_mask = 16'(rand64());
      end else if (chance(1)) begin
        plan_ae_clear = 1'b1;
        plan_ae_mask  = 16'(rand64());
      end
      if (chance(1)) begin
        plan_unlock      = 1'b1;
        plan_unlock_mask = 5'(rand64());
      end
      if (chance(1)) plan_err_clear = 1'b1;
      err_ready  = chance(ready_percent);
      port_busy  = chance(busy_percent);
      stream_busy = chance(30) ? 5'(rand64()) : 5'd0;
      other_addr = 7'(below(30));
    end else begin
      err_ready = want_err_ready;
      port_busy = want_busy;
      stream_busy = want_stream_busy;
    end
    bind_valid  = want_bind_valid;
    bind_stream = want_bind_stream;

    vd_valid = plan_vd;
    if (plan_vd) begin
      vd_pass    = plan_vd_pass;
      vd_reason  = plan_vd_reason;
      vd_stream  = plan_vd_stream;
      vd_sub     = 2'(below(3));
      vd_keyset  = 1'(below(2));
      vd_counter = plan_vd_counter;
    end else begin
      vd_pass    = 'x;
      vd_reason  = 'x;
      vd_stream  = 'x;
      vd_sub     = 'x;
      vd_keyset  = 'x;
      vd_counter = 'x;
    end
    plan_vd = 1'b0;

    if (plan_ev && !ev_valid) begin
      ev_valid   = 1'b1;
      ev_drop    = plan_ev_drop;
      ev_reason  = plan_ev_reason;
      ev_stream  = plan_ev_stream;
      ev_sub     = plan_ev_sub;
      ev_keyset  = plan_ev_stream == 3'd7 ? 1'b0 : 1'(below(2));
      ev_counter = plan_ev_counter;
      plan_ev    = 1'b0;
    end

    ae_set      = plan_ae_set;
    ae_clear    = plan_ae_clear;
    ae_mask     = plan_ae_mask;
    unlock      = plan_unlock;
    unlock_mask = plan_unlock_mask;
    err_clear   = plan_err_clear;
    plan_ae_set    = 1'b0;
    plan_ae_clear  = 1'b0;
    plan_unlock    = 1'b0;
    plan_err_clear = 1'b0;
  endtask

  // Compare with the model, then apply what the next edge does
  task automatic fail_model(input logic [2:0] stream, input logic late, input logic [95:0] record,
                            inout logic [4:0] set_locked, inout logic [4:0] set_late,
                            inout logic [15:0] clears, inout bit lost);
    if (model_queue.size() < 4) begin
      model_queue.push_back(record);
      if (model_queue.size() == 1 && err_ready) begin
        fail_start      = cycle;
        fail_start_late = late;
        fail_watch      = record;
      end
    end else begin
      lost = 1'b1;
      lost_records++;
    end
    if (stream < 3'd5) begin
      set_locked[stream] = 1'b1;
      if (late) set_late[stream] = 1'b1;
      for (int f = 0; f < 16; f++) begin
        if (bind_valid[f] && bind_stream[3 * f +: 3] == stream) clears[f] = 1'b1;
      end
      status_failed[stream] = status_failed[stream] + 32'd1;
    end
  endtask

  task automatic count_drop(input logic [2:0] stream);
    drops++;
    if (stream < 3'd5) begin
      if (model_saturates) begin
        if (pending_dropped[stream] < PENDING_MAX) begin
          pending_dropped[stream]++;
          status_dropped[stream] = status_dropped[stream] + 32'd1;
        end
      end else begin
        status_dropped[stream] = status_dropped[stream] + 32'd1;
      end
    end
  endtask

  task automatic observe();
    logic [4:0]  set_locked;
    logic [4:0]  set_late;
    logic [15:0] clears;
    bit          lost;
    logic [2:0]  stream;

    // Registered outputs against the model
    if (stream_locked !== model_locked) fail_check($sformatf("stream_locked %b, want %b", stream_locked, model_locked));
    if (ae_enable !== model_ae) fail_check($sformatf("ae_enable %h, want %h", ae_enable, model_ae));
    if (rel_valid !== model_rel_valid || (model_rel_valid && rel_pass !== model_rel_pass)) begin
      fail_check($sformatf("rel_valid %b rel_pass %b, want %b %b", rel_valid, rel_pass, model_rel_valid, model_rel_pass));
    end
    if (err_valid !== (model_queue.size() != 0)) fail_check($sformatf("err_valid %b, want %0d queued", err_valid, model_queue.size()));
    if (model_queue.size() != 0 && err_record !== model_queue[0]) begin
      fail_check($sformatf("err_record %h, want %h", err_record, model_queue[0]));
    end
    if (err_overflow !== model_overflow || err_dropped !== model_dropped) begin
      fail_check($sformatf("overflow %b dropped %0d, want %b %0d", err_overflow, err_dropped, model_overflow, model_dropped));
    end
    if (ev_ready !== !vd_valid) fail_check("ev_ready not the inverse of vd_valid");
    if ($isunknown({stx_req, rel_valid, err_valid})) fail_check("control output unknown");
    if (stx_req && $isunknown({stx_we, stx_addr})) fail_check("stx request unknown");
    if (stx_gnt && stx_we) flushes++;

    // Latency of a record into an empty queue
    if (fail_start >= 0 && err_valid === 1'b1 && err_record === fail_watch) begin
      latency_samples++;
      if (fail_start_late && cycle - fail_start > longint'(fail_latency)) fail_latency = int'(cycle - fail_start);
      if (!fail_start_late && cycle - fail_start > longint'(early_latency)) early_latency = int'(cycle - fail_start);
      fail_start = -1;
    end

    // Records leave
    if (err_valid === 1'b1 && err_ready) begin
      void'(model_queue.pop_front());
      records_out++;
    end

    // One verdict, the GHASH one first
    set_locked = '0;
    set_late   = '0;
    clears     = '0;
    lost       = 1'b0;
    model_rel_valid = vd_valid;
    model_rel_pass  = 1'b0;
    if (vd_valid && ev_valid) both_cycles++;
    if (vd_valid) begin
      stream = vd_stream;
      if (model_late[stream]) begin
        count_drop(stream);
      end else if (!vd_pass) begin
        late_fails++;
        fail_model(stream, 1'b1, make_record(vd_stream, vd_sub, vd_keyset, vd_reason, vd_counter),
                   set_locked, set_late, clears, lost);
      end else begin
        model_rel_pass = 1'b1;
      end
    end else if (ev_valid) begin
      stream = ev_stream;
      if (ev_drop) begin
        count_drop(stream);
      end else begin
        early_fails++;
        fail_model(stream, 1'b0, make_record(ev_stream, ev_sub, ev_keyset, ev_reason, ev_counter),
                   set_locked, set_late, clears, lost);
      end
      ev_taken = 1'b1;
    end

    // Register block pulses; an unlock waits while its stream has TLPs in flight
    unlock_apply  = model_pending & ~stream_busy;
    model_locked  = model_locked & ~unlock_apply;
    model_late    = model_late & ~unlock_apply;
    model_pending = (model_pending | (unlock ? unlock_mask : 5'd0)) & ~unlock_apply & ~set_locked;
    model_locked  = model_locked | set_locked;
    model_late    = model_late | set_late;
    if (ae_set) model_ae = model_ae | ae_mask;
    if (ae_clear) model_ae = model_ae & ~ae_mask;
    model_ae = model_ae & ~clears;
    if (err_clear) begin
      model_overflow = lost;
      model_dropped  = 16'(lost);
    end else if (lost) begin
      model_overflow = 1'b1;
      if (model_dropped != 16'hffff) model_dropped++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #(period_ns / 4.0);
    observe();
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) step();
  endtask

  task automatic plan_late(input logic pass, input logic [2:0] stream, input logic [3:0] reason);
    plan_vd         = 1'b1;
    plan_vd_pass    = pass;
    plan_vd_reason  = reason;
    plan_vd_stream  = stream;
    plan_vd_counter = rand64();
  endtask

  task automatic plan_early(input logic drop, input logic [2:0] stream, input logic [3:0] reason);
    plan_ev         = 1'b1;
    plan_ev_drop    = drop;
    plan_ev_reason  = reason;
    plan_ev_stream  = stream;
    plan_ev_sub     = stream == 3'd7 ? 2'd3 : 2'd1;
    plan_ev_counter = 64'd0;
  endtask

  // Let the status counts reach the SRAM and compare the words
  task automatic check_status();
    int waited = 0;
    logic [63:0] word;
    want_busy = 1'b0;
    step();
    while ((dut.u_status.state != 2'd0 || dut.u_status.waiting != 5'd0) && waited < 1000) begin
      step();
      waited++;
    end
    if (waited >= 1000) fail_check("status counts never flushed");
    for (int s = 0; s < 5; s++) begin
      word = u_ctr_ram.u_macro.mem[32 + s];
      if (word !== {status_failed[s], status_dropped[s]}) begin
        fail_check($sformatf("status word %0d is %h, want %h", s, word, {status_failed[s], status_dropped[s]}));
      end
    end
  endtask

  task automatic report_phase();
    $display("phase %s done at cycle %0d: %0d late and %0d early failures, %0d drops, %0d records out, %0d lost, %0d errors",
             phase, cycle, late_fails, early_fails, drops, records_out, lost_records, errors);
  endtask

  initial begin
    int seed;
    logic [95:0] first_record;

    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    $display("seed state %h", rng_state);

    // Status words start near the wrap
    for (int s = 0; s < 5; s++) begin
      status_failed[s]  = 32'hffff_fff0 + 32'(below(16));
      status_dropped[s] = 32'(rand64());
      u_ctr_ram.u_macro.mem[32 + s] = {status_failed[s], status_dropped[s]};
      pending_dropped[s] = 0;
    end

    repeat (4) @(negedge clk);
    rst_n_async = 1'b1;
    want_err_ready = 1'b1;
    idle(4);

    // A GHASH and an early verdict in one cycle: the GHASH one goes first
    phase = "both";
    plan_early(1'b0, 3'd1, 4'd5);
    plan_late(1'b0, 3'd2, 4'd8);
    want_err_ready = 1'b0;
    step();
    if (ev_taken !== 1'b0) fail_check("early verdict taken beside a GHASH verdict");
    step();
    if (ev_taken !== 1'b1) fail_check("early verdict not taken in the next cycle");
    step();
    first_record = err_record;
    if (first_record[89:86] !== 4'd8) fail_check("GHASH record not first");
    want_err_ready = 1'b1;
    step();
    step();
    if (err_record[89:86] !== 4'd5 || err_valid !== 1'b1) fail_check("early record not second");
    idle(4);
    if (stream_locked !== 5'b00110) fail_check("streams 1 and 2 not locked");
    report_phase();

    // A late failure drops the TLPs behind it, an early one does not
    phase = "locks";
    plan_unlock = 1'b1;
    plan_unlock_mask = 5'b11111;
    step();
    step();
    plan_late(1'b0, 3'd0, 4'd9);
    step();
    plan_late(1'b1, 3'd0, 4'd0);
    step();
    if (rel_pass !== 1'b0) fail_check("failing TLP released");
    plan_late(1'b1, 3'd0, 4'd0);
    step();
    if (rel_valid !== 1'b1 || rel_pass !== 1'b0) fail_check("TLP behind a late failure released");
    plan_early(1'b0, 3'd3, 4'd4);
    step();
    if (rel_valid !== 1'b1 || rel_pass !== 1'b0) fail_check("second TLP behind a late failure released");
    plan_late(1'b1, 3'd3, 4'd0);
    step();
    step();
    if (rel_valid !== 1'b1 || rel_pass !== 1'b1) fail_check("TLP behind an early failure dropped");
    if (stream_locked !== 5'b01001) fail_check("streams 0 and 3 not locked");
    plan_unlock = 1'b1;
    plan_unlock_mask = 5'b00001;
    step();
    step();
    plan_late(1'b1, 3'd0, 4'd0);
    step();
    step();
    if (rel_valid !== 1'b1 || rel_pass !== 1'b1) fail_check("TLP after an unlock dropped");
    idle(4);

    // An unlock waits while the stream still has TLPs awaiting verdicts
    plan_late(1'b0, 3'd0, 4'd8);
    step();
    want_stream_busy = 5'b00001;
    plan_unlock = 1'b1;
    plan_unlock_mask = 5'b00001;
    step();
    plan_late(1'b1, 3'd0, 4'd0);
    step();
    step();
    if (rel_valid !== 1'b1 || rel_pass !== 1'b0) fail_check("TLP awaiting its verdict released by an early unlock");
    idle(4);
    if (stream_locked[0] !== 1'b1) fail_check("unlock applied while the stream was busy");
    want_stream_busy = 5'b00000;
    idle(2);
    if (stream_locked[0] !== 1'b0) fail_check("pending unlock not applied once the stream was idle");
    report_phase();

    // A failure clears the enables of its functions and wins over ae_set
    phase = "enables";
    want_bind_valid  = 16'b0000_0000_0110_1001;
    want_bind_stream = '0;
    want_bind_stream[3 * 0 +: 3] = 3'd2;
    want_bind_stream[3 * 3 +: 3] = 3'd2;
    want_bind_stream[3 * 5 +: 3] = 3'd3;
    want_bind_stream[3 * 6 +: 3] = 3'd4;
    want_bind_stream[3 * 7 +: 3] = 3'd2;
    plan_ae_set  = 1'b1;
    plan_ae_mask = 16'hffff;
    step();
    plan_late(1'b0, 3'd2, 4'd8);
    plan_ae_set  = 1'b1;
    plan_ae_mask = 16'hffff;
    step();
    step();
    if (ae_enable !== 16'hfff6) fail_check($sformatf("ae_enable %h after a stream 2 failure", ae_enable));
    plan_early(1'b0, 3'd7, 4'd1);
    step();
    step();
    if (ae_enable !== 16'hfff6) fail_check("a failure without a stream cleared enables");
    plan_early(1'b0, 3'd4, 4'd2);
    step();
    step();
    if (ae_enable !== 16'hffb6) fail_check($sformatf("ae_enable %h after a stream 4 failure", ae_enable));
    idle(4);
    report_phase();

    // Records beyond the queue are lost and counted while err_ready is low
    phase = "overflow";
    want_err_ready = 1'b0;
    for (int i = 0; i < 10; i++) begin
      plan_early(1'b0, 3'd7, 4'd3);
      step();
    end
    idle(2);
    if (err_dropped !== 16'd6 || err_overflow !== 1'b1) fail_check($sformatf("%0d records counted as lost", err_dropped));
    plan_err_clear = 1'b1;
    step();
    step();
    if (err_dropped !== 16'd0 || err_overflow !== 1'b0) fail_check("err_clear did not clear");
    want_err_ready = 1'b1;
    idle(8);
    if (err_valid !== 1'b0) fail_check("queue not drained");
    check_status();
    report_phase();

    // Drops while the port is held for others: the pending count saturates
    phase = "saturate";
    model_saturates = 1'b1;
    want_busy = 1'b1;
    for (int i = 0; i < PENDING_MAX + 20; i++) begin
      plan_early(1'b1, 3'd4, 4'd0);
      step();
      step();
    end
    check_status();
    model_saturates = 1'b0;
    report_phase();

    // Random traffic
    phase = "random";
    plan_unlock = 1'b1;
    plan_unlock_mask = 5'b11111;
    step();
    random_traffic = 1'b1;
    for (int round = 0; round < 10; round++) begin
      want_bind_valid = 16'(rand64());
      for (int f = 0; f < 16; f++) want_bind_stream[3 * f +: 3] = 3'(below(5));
      ready_percent = round % 3 == 2 ? 5 : 80;
      busy_percent  = 10 + below(40);
      idle(2000);
    end
    random_traffic = 1'b0;
    want_err_ready = 1'b1;
    idle(10);
    check_status();
    report_phase();

    // A reset with records waiting: err_valid falls at once and the state clears
    phase = "reset";
    want_err_ready = 1'b0;
    plan_early(1'b0, 3'd2, 4'd4);
    step();
    check_status();
    if (err_valid !== 1'b1) fail_check("no record waiting before the reset");
    rst_n_async = 1'b0;
    #(period_ns / 8.0);
    if (err_valid !== 1'b0) fail_check("err_valid still high after the reset was asserted");
    ev_valid = 1'b0;
    ev_taken = 1'b0;
    repeat (9) @(negedge clk);
    if (ae_enable !== 16'd0 || stream_locked !== 5'd0 || err_dropped !== 16'd0) fail_check("state not cleared by the reset");
    rst_n_async = 1'b1;
    model_queue.delete();
    model_locked    = '0;
    model_late      = '0;
    model_pending   = '0;
    model_ae        = '0;
    model_overflow  = 1'b0;
    model_dropped   = '0;
    model_rel_valid = 1'b0;
    want_err_ready  = 1'b1;
    plan_late(1'b0, 3'd1, 4'd8);
    idle(4);
    check_status();
    report_phase();

    if (both_cycles < 10) fail_check("few cycles with both verdicts");
    if (latency_samples < 10) fail_check("few latency samples");
    if (fail_latency > MAX_FAIL_LATENCY) fail_check($sformatf("GHASH failure to err_valid %0d cycles", fail_latency));
    if (early_latency > MAX_EARLY_LATENCY) fail_check($sformatf("early failure to err_valid %0d cycles", early_latency));

    $display("FIGURE gate_fail_latency_cycles %0d", fail_latency);
    $display("FIGURE gate_early_latency_cycles %0d", early_latency);
    $display("FIGURE gate_both_verdict_cycles %0d", both_cycles);
    $display("FIGURE gate_lost_records %0d", lost_records);
    $display("FIGURE gate_status_flushes %0d", flushes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
