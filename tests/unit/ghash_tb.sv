// GHASH unit testbench

`timescale 1ns/1ps

module ghash_tb;

  localparam logic [1:0] KIND_AAD  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_LEN  = 2'd2;
  localparam logic [1:0] KIND_MAC  = 2'd3;

  localparam int MAX_LATENCY = 12;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic         first;
    logic [127:0] data;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
  } block_t;

  typedef struct packed {
    logic         hload;
    logic [127:0] key;
    logic [63:0]  counter;
  } token_t;

  typedef struct packed {
    logic         pass;
    logic [3:0]   reason;
    logic [2:0]   stream;
    logic [1:0]   sub;
    logic         keyset;
    logic [63:0]  counter;
    logic         check_latency;
  } verdict_t;

  typedef struct packed {
    int           due;
    logic [127:0] mask;
  } mask_t;

  // Clock and reset
  real  period_ns = 1.176;
  logic clk = 1'b0;
  logic rst = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Device under test
  logic         gh_valid = 1'b0;
  logic         gh_ready;
  logic [1:0]   gh_kind = '0;
  logic         gh_last = 1'b0;
  logic [127:0] gh_data = '0;
  logic [2:0]   gh_stream = '0;
  logic [1:0]   gh_sub = '0;
  logic         gh_keyset = 1'b0;
  logic         gh_first = 1'b0;
  logic         tok_valid = 1'b0;
  logic         tok_ready;
  logic         tok_hload = 1'b0;
  logic [127:0] tok_h = '0;
  logic [63:0]  tok_counter = '0;
  logic         tm_valid = 1'b0;
  logic         tm_ready;
  logic [127:0] tm_data = '0;
  logic         j0_credit = 1'b0;
  logic         vd_valid;
  logic         vd_pass;
  logic [3:0]   vd_reason;
  logic [2:0]   vd_stream;
  logic [1:0]   vd_sub;
  logic         vd_keyset;
  logic [63:0]  vd_counter;

  ghash_unit dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  // Random numbers, the same stream in every simulator
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(input int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Reference multiply in GF(2^128), bit by bit as in SP 800-38D, algorithm 1
  function automatic logic [127:0] gf_mult(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z = z ^ v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'b0}) : (v >> 1);
    end
    return z;
  endfunction

  // Test Case 16 of McGrew and Viega, "The Galois/Counter Mode of Operation
  // (GCM)", appendix B: H, A, C, E(K, Y0), GHASH(H, A, C) and T
  localparam logic [127:0] TC16_H     = 128'hacbef20579b4b8ebce889bac8732dad7;
  localparam logic [127:0] TC16_A0    = 128'hfeedfacedeadbeeffeedfacedeadbeef;
  localparam logic [127:0] TC16_A1    = 128'habaddad2000000000000000000000000;
  localparam logic [127:0] TC16_C0    = 128'h522dc1f099567d07f47f37a32a84427d;
  localparam logic [127:0] TC16_C1    = 128'h643a8cdcbfe5c0c97598a2bd2555d1aa;
  localparam logic [127:0] TC16_C2    = 128'h8cb08e48590dbb3da7b08b1056828838;
  localparam logic [127:0] TC16_C3    = 128'hc5f61e6393ba7a0abcc9f66200000000;
  localparam logic [127:0] TC16_EKY0  = 128'hfd2caa16a5832e76aa132c1453eeda7e;
  localparam logic [127:0] TC16_GHASH = 128'h8bd0c4d8aacd391e67cca447e8c38f65;
  localparam logic [127:0] TC16_TAG   = 128'h76fc6ece0f4e1768cddf8853bb2d551b;

  // Stimulus queues and traffic settings
  block_t   block_queue[$];
  token_t   token_queue[$];
  verdict_t verdict_queue[$];
  logic [127:0] mask_values[$];
  int       credit_due[$];
  mask_t    mask_due[$];
  int       last_pop_cycles[$];
  int       len_pop_cycles[$];
  int       block_pop_cycles[$];

  int  block_gap_percent   = 0;
  int  token_gap_percent   = 0;
  int  credit_delay_max    = 0;
  int  mask_delay_min      = 9;
  int  mask_delay_max      = 9;
  bit  record_rate         = 1'b0;
  bit  check_latency_phase = 1'b1;

  logic [127:0] current_key;
  int  tlps_queued = 0;
  int  cycle = 0;
  int  errors = 0;
  int  verdicts_seen = 0;
  int  tokens_taken = 0;
  int  tlps_started = 0;
  int  credits_given = 0;
  int  last_pops = 0;
  int  max_latency = 0;
  int  latency_checked = 0;
  int  last_credit_due = 0;
  int  credit_waits = 0;
  int  mask_waits = 0;

  // Queue one TLP with its token, tag mask and expected verdict
  task automatic add_tlp(input logic hload, input logic [127:0] key,
                         input logic [127:0] aad[$], input logic [127:0] data[$],
                         input logic [63:0] aad_bits, input logic [63:0] data_bits,
                         input logic [127:0] mask, input logic [127:0] mac,
                         input logic length_error);
    block_t   block;
    token_t   token;
    verdict_t verdict;
    logic [127:0] hash;
    logic [127:0] length_block;
    logic         match;

    if (hload) current_key = key;
    token.hload   = hload;
    token.key     = hload ? key : rand128();
    token.counter = {rand32(), rand32()};
    token_queue.push_back(token);

    block.stream = 3'(rand32());
    block.sub    = 2'(rand32());
    block.keyset = rand32() % 2 == 1;

    hash = '0;
    length_block = {aad_bits, data_bits};
    for (int i = 0; i < aad.size() + data.size() + 2; i++) begin
      block.first = i == 0;
      if (i < aad.size()) begin
        block.kind = KIND_AAD;
        block.data = aad[i];
        block.last = data.size() == 0 && i == aad.size() - 1;
      end else if (i < aad.size() + data.size()) begin
        block.kind = KIND_DATA;
        block.data = data[i - aad.size()];
        block.last = i == aad.size() + data.size() - 1;
      end else if (i == aad.size() + data.size()) begin
        block.kind = KIND_LEN;
        block.data = length_block;
        block.last = 1'b0;
      end else begin
        block.kind = KIND_MAC;
        block.data = {mac[127:32], 31'(rand32()), length_error};
        block.last = 1'b0;
      end
      if (block.kind != KIND_MAC) hash = gf_mult(hash ^ block.data, current_key);
      block_queue.push_back(block);
    end

    match = (hash[127:32] ^ mask[127:32]) == mac[127:32];
    verdict.pass          = match && !length_error;
    verdict.reason        = length_error ? 4'd9 : (match ? 4'd0 : 4'd8);
    verdict.stream        = block.stream;
    verdict.sub           = block.sub;
    verdict.keyset        = block.keyset;
    verdict.counter       = token.counter;
    verdict.check_latency = check_latency_phase;
    verdict_queue.push_back(verdict);
    mask_values.push_back(mask);
    tlps_queued++;
  endtask

  // Queue a random TLP, its MAC right, wrong or wrong only in the unchecked bits
  task automatic add_random_tlp(input int data_max);
    logic [127:0] aad[$];
    logic [127:0] data[$];
    logic [127:0] key;
    logic [127:0] mask;
    logic [127:0] hash;
    logic [127:0] mac;
    logic         hload;
    int           aad_bytes;
    int           data_bytes;
    int           tail;
    int           bit_index;

    hload = chance(70) || tlps_queued == 0;
    key   = hload ? rand128() : current_key;
    aad_bytes  = rand_range(1, 32);
    data_bytes = (data_max == 0 || chance(15)) ? 0 : rand_range(1, 16 * data_max);
    for (int i = 0; i < (aad_bytes + 15) / 16; i++) aad.push_back(rand128());
    for (int i = 0; i < (data_bytes + 15) / 16; i++) data.push_back(rand128());

    // Zero the padding of the final partial blocks
    tail = aad_bytes % 16;
    if (tail != 0) aad[aad.size() - 1] = aad[aad.size() - 1] & ~({128{1'b1}} >> (8 * tail));
    tail = data_bytes % 16;
    if (tail != 0) data[data.size() - 1] = data[data.size() - 1] & ~({128{1'b1}} >> (8 * tail));

    hash = '0;
    foreach (aad[i]) hash = gf_mult(hash ^ aad[i], key);
    foreach (data[i]) hash = gf_mult(hash ^ data[i], key);
    hash = gf_mult(hash ^ {64'(aad_bytes * 8), 64'(data_bytes * 8)}, key);

    mask = rand128();
    mac  = hash ^ mask;
    if (chance(25)) bit_index = 32 + rand_range(0, 95);
    else if (chance(15)) bit_index = rand_range(0, 31);
    else bit_index = -1;
    if (bit_index >= 0) mac[bit_index] = !mac[bit_index];

    add_tlp(hload, key, aad, data, 64'(aad_bytes * 8), 64'(data_bytes * 8),
            mask, mac, chance(10));
  endtask

  // Ciphertext FIFO read port
  always @(posedge clk) begin
    if (gh_valid && gh_ready) begin
      if (gh_kind != KIND_MAC) begin
        if (record_rate) block_pop_cycles.push_back(cycle);
        if (gh_first) begin
          if (tokens_taken <= tlps_started) begin
            $display("ERROR cycle %0d: first block popped before its token", cycle);
            errors++;
          end
          tlps_started++;
        end
        if (gh_kind == KIND_LEN) len_pop_cycles.push_back(cycle);
        if (gh_last) begin
          if (credits_given <= last_pops) begin
            $display("ERROR cycle %0d: last block popped without a credit", cycle);
            errors++;
          end
          last_pops++;
          last_pop_cycles.push_back(cycle);
        end
      end
    end

    if (!gh_valid || gh_ready) begin
      if (block_queue.size() != 0 && !chance(block_gap_percent)) begin
        gh_valid  <= 1'b1;
        gh_kind   <= block_queue[0].kind;
        gh_last   <= block_queue[0].last;
        gh_first  <= block_queue[0].first;
        gh_data   <= block_queue[0].data;
        gh_stream <= block_queue[0].stream;
        gh_sub    <= block_queue[0].sub;
        gh_keyset <= block_queue[0].keyset;
        void'(block_queue.pop_front());
      end else begin
        gh_valid <= 1'b0;
        gh_kind  <= 2'(rand32());
        gh_last  <= 1'(rand32());
        gh_data  <= rand128();
      end
    end
  end

  // Token source
  always @(posedge clk) begin
    if (tok_valid && tok_ready) begin
      tokens_taken <= tokens_taken + 1;
      schedule_credit(cycle + 1 + rand_range(0, credit_delay_max));
    end

    if (!tok_valid || tok_ready) begin
      if (token_queue.size() != 0 && !chance(token_gap_percent)) begin
        tok_valid   <= 1'b1;
        tok_hload   <= token_queue[0].hload;
        tok_h       <= token_queue[0].key;
        tok_counter <= token_queue[0].counter;
        void'(token_queue.pop_front());
      end else begin
        tok_valid <= 1'b0;
        tok_h     <= rand128();
      end
    end
  end

  // Credits in TLP order, each followed by its tag mask
  function automatic void schedule_credit(input int due);
    if (due <= last_credit_due) due = last_credit_due + 1;
    last_credit_due = due;
    credit_due.push_back(due);
  endfunction

  always @(posedge clk) begin
    mask_t entry;

    if (j0_credit) credits_given <= credits_given + 1;

    if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
      j0_credit   <= 1'b1;
      entry.due  = cycle + 1 + rand_range(mask_delay_min, mask_delay_max);
      entry.mask = mask_values.pop_front();
      mask_due.push_back(entry);
      void'(credit_due.pop_front());
    end else begin
      j0_credit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    logic take;

    take = tm_valid && tm_ready;
    if (take) void'(mask_due.pop_front());
    if (!tm_valid && len_pop_cycles.size() != 0 && cycle >= len_pop_cycles[0] + 5) mask_waits++;

    if (mask_due.size() != 0 && mask_due[0].due <= cycle + 1 && (take || !tm_valid)) begin
      tm_valid <= 1'b1;
      tm_data  <= mask_due[0].mask;
    end else if (take || !tm_valid) begin
      tm_valid <= 1'b0;
      tm_data  <= rand128();
    end
  end

  // Cycle count and verdict checks
  always @(posedge clk) begin
    verdict_t expected;
    int       latency;

    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: %0d verdicts after %0d cycles", verdicts_seen, cycle);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end

    if (gh_valid && gh_last && credits_given <= last_pops) credit_waits++;

    if (!rst && vd_valid) begin
      if (verdict_queue.size() == 0 || last_pop_cycles.size() == 0) begin
        $display("ERROR cycle %0d: verdict with no TLP outstanding", cycle);
        errors++;
      end else begin
        expected = verdict_queue.pop_front();
        latency  = cycle - last_pop_cycles.pop_front();
        if (len_pop_cycles.size() != 0) void'(len_pop_cycles.pop_front());
        if (vd_pass !== expected.pass || vd_reason !== expected.reason
            || vd_stream !== expected.stream || vd_sub !== expected.sub
            || vd_keyset !== expected.keyset || vd_counter !== expected.counter) begin
          $display("ERROR cycle %0d: verdict %0d pass %b reason %0d stream %0d sub %0d keyset %b counter %h, expected pass %b reason %0d stream %0d sub %0d keyset %b counter %h",
                   cycle, verdicts_seen, vd_pass, vd_reason, vd_stream, vd_sub, vd_keyset, vd_counter,
                   expected.pass, expected.reason, expected.stream, expected.sub, expected.keyset,
                   expected.counter);
          errors++;
        end
        if (expected.check_latency) begin
          latency_checked++;
          if (latency > max_latency) max_latency = latency;
          if (latency > MAX_LATENCY) begin
            $display("ERROR cycle %0d: verdict %0d came %0d cycles after the last block",
                     cycle, verdicts_seen, latency);
            errors++;
          end
        end
      end
      verdicts_seen++;
    end
  end

  // Wait until every queued TLP has its verdict
  task automatic drain(input string name);
    int start;
    start = cycle;
    while (verdicts_seen < tlps_queued) @(posedge clk);
    repeat (30) @(posedge clk);
    $display("phase %s: %0d verdicts so far, %0d cycles, %0d credit-wait and %0d mask-wait cycles so far, %0d errors",
             name, verdicts_seen, cycle - start, credit_waits, mask_waits, errors);
    $display("phase %s: datapath clock %0d edges for %0d blocks so far, %0d missing, %0d without a block",
             name, gate_edges, gate_blocks, gate_misses, gate_extras);
  endtask

  // Datapath clock against the blocks taken
  // A block clocks the datapath in its pop cycle and in its four digit
  // cycles, and the next pop may share the last of them. A LEN block may
  // hold its last digit with the clock stopped until the previous tag has
  // its mask, so that one edge may come late. Every other edge is a gate
  // left open.
  int  datapath_edges = 0;
  int  edges_judged = 0;
  int  gate_edges = 0;
  int  gate_blocks = 0;
  int  gate_misses = 0;
  int  gate_extras = 0;
  int  work_left = 0;
  bit  len_running = 1'b0;
  bit  len_owed = 1'b0;
  bit  edge_in_reset = 1'b1;
  bit  reset_before_edge = 1'b1;
  bit  block_taken = 1'b0;
  bit  len_taken = 1'b0;

  always @(posedge dut.datapath_clk) datapath_edges++;

  always @(posedge clk) begin
    block_taken   = gh_valid && gh_ready && gh_kind != KIND_MAC;
    len_taken     = gh_kind == KIND_LEN;
  end

  always @(negedge clk) begin
    bit clocked;

    // Take the reset from the falling edge, where it is settled in every
    // simulator, and judge the rising edge with the value before it.
    clocked = datapath_edges != edges_judged;
    edges_judged = datapath_edges;
    edge_in_reset = reset_before_edge;
    reset_before_edge = rst;
    if (edge_in_reset) begin
      work_left   = 0;
      len_running = 1'b0;
      len_owed    = 1'b0;
    end else begin
      if (clocked) gate_edges++;
      if (block_taken) begin
        gate_blocks++;
        len_owed    = 1'b0;
        work_left   = len_taken ? 4 : 5;
        len_running = len_taken;
      end
      if (work_left > 0) begin
        if (!clocked) begin
          gate_misses++;
          if (gate_misses <= 5) $display("ERROR cycle %0d: datapath clock stopped with a block in flight", cycle);
        end
        work_left--;
        if (work_left == 0 && len_running) begin
          len_owed    = 1'b1;
          len_running = 1'b0;
        end
      end else if (clocked && len_owed) begin
        len_owed = 1'b0;
      end else if (clocked) begin
        gate_extras++;
        if (gate_extras <= 5) $display("ERROR cycle %0d: datapath clock ran without a block", cycle);
      end
    end
  end

  initial begin
    logic [127:0] aad[$];
    logic [127:0] data[$];
    logic [127:0] flipped;
    int           seed;
    int           gaps;
    real          cycles_per_block;

    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ longint'(seed) * 64'h2545f4914f6cdd1d;
    $display("seed state %h", rng_state);

    // Check the reference against the published hash
    aad.push_back(TC16_A0);
    aad.push_back(TC16_A1);
    data.push_back(TC16_C0);
    data.push_back(TC16_C1);
    data.push_back(TC16_C2);
    data.push_back(TC16_C3);
    flipped = '0;
    foreach (aad[i]) flipped = gf_mult(flipped ^ aad[i], TC16_H);
    foreach (data[i]) flipped = gf_mult(flipped ^ data[i], TC16_H);
    flipped = gf_mult(flipped ^ {64'd160, 64'd480}, TC16_H);
    if (flipped !== TC16_GHASH || (TC16_GHASH ^ TC16_EKY0) !== TC16_TAG) begin
      $display("ERROR reference GHASH %h, published %h", flipped, TC16_GHASH);
      errors++;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Published vector, then its hash alone, then a bad MAC and length errors
    $display("phase known: Test Case 16");
    add_tlp(1'b1, TC16_H, aad, data, 64'd160, 64'd480, TC16_EKY0, TC16_TAG, 1'b0);
    add_tlp(1'b0, '0, aad, data, 64'd160, 64'd480, '0, TC16_GHASH, 1'b0);
    flipped = TC16_TAG;
    flipped[127] ^= 1'b1;
    add_tlp(1'b0, '0, aad, data, 64'd160, 64'd480, TC16_EKY0, flipped, 1'b0);
    flipped = TC16_TAG;
    flipped[0] ^= 1'b1;
    add_tlp(1'b1, TC16_H, aad, data, 64'd160, 64'd480, TC16_EKY0, flipped, 1'b0);
    add_tlp(1'b0, '0, aad, data, 64'd160, 64'd480, TC16_EKY0, TC16_TAG, 1'b1);
    flipped = TC16_TAG;
    flipped[32] ^= 1'b1;
    add_tlp(1'b0, '0, aad, data, 64'd160, 64'd480, TC16_EKY0, flipped, 1'b1);
    drain("known");

    // Back to back with everything at hand: rate and latency
    $display("phase saturated");
    record_rate = 1'b1;
    for (int i = 0; i < 60; i++) add_random_tlp(i == 20 ? 256 : 12);
    drain("saturated");
    record_rate = 1'b0;

    // Late credits with worst-case tag masks and a full FIFO: latency holds
    $display("phase late credits");
    credit_delay_max = 40;
    for (int i = 0; i < 30; i++) add_random_tlp(6);
    drain("late credits");

    // Short TLPs with masks later than promised: a LEN waits for the previous verdict
    $display("phase late masks");
    check_latency_phase = 1'b0;
    credit_delay_max    = 0;
    mask_delay_min      = 15;
    mask_delay_max      = 40;
    for (int i = 0; i < 30; i++) add_random_tlp(i % 3);
    drain("late masks");

    // Gaps everywhere and masks later than promised: verdicts only
    $display("phase random gaps");
    block_gap_percent   = 30;
    token_gap_percent   = 60;
    credit_delay_max    = 20;
    mask_delay_min      = 0;
    mask_delay_max      = 40;
    for (int i = 0; i < 60; i++) add_random_tlp(8);
    drain("random gaps");

    // Rate over the saturated phase
    gaps = 0;
    for (int i = 1; i < block_pop_cycles.size(); i++) begin
      if (block_pop_cycles[i] - block_pop_cycles[i - 1] != 4) gaps++;
    end
    cycles_per_block = real'(block_pop_cycles[block_pop_cycles.size() - 1] - block_pop_cycles[0])
                       / real'(block_pop_cycles.size() - 1);
    if (gaps != 0) begin
      $display("ERROR %0d block starts were not 4 cycles after the previous one", gaps);
      errors++;
    end
    if (credit_waits == 0 || mask_waits == 0) begin
      $display("ERROR no credit wait (%0d) or tag-mask wait (%0d) was exercised", credit_waits,
               mask_waits);
      errors++;
    end
    if (gate_misses != 0 || gate_extras != 0) begin
      $display("ERROR datapath clock: %0d cycles stopped with a block in flight, %0d edges without a block",
               gate_misses, gate_extras);
      errors++;
    end
    if (verdicts_seen != tlps_queued || tokens_taken != tlps_queued || last_pops != tlps_queued) begin
      $display("ERROR %0d TLPs, %0d verdicts, %0d tokens, %0d last blocks", tlps_queued,
               verdicts_seen, tokens_taken, last_pops);
      errors++;
    end

    $display("%0d TLPs, %0d blocks timed, %0d credit-wait cycles, %0d mask-wait cycles",
             tlps_queued, block_pop_cycles.size(), credit_waits, mask_waits);
    $display("datapath clock: %0d edges for %0d blocks, %0d missing, %0d without a block", gate_edges,
             gate_blocks, gate_misses, gate_extras);
    $display("FIGURE ghash_cycles_per_block %0.2f", cycles_per_block);
    $display("FIGURE verdict_latency_cycles %0d", max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
