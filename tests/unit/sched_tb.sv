// AES scheduler testbench

`timescale 1ns / 1ps

module sched_tb;

  parameter  int LANES         = 4;
  localparam int PHASE_TIMEOUT = 40000;
  localparam int INSTALL_LIMIT = 1200;
  localparam int MAX_ERRORS    = 20;

  // AES-256 reference

  byte unsigned sbox [256];

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    for (int i = 0; i < 8; i++) begin
      if (b[0]) product ^= a;
      a = (a[7]) ? ((a << 1) ^ 8'h1B) : (a << 1);
      b = b >> 1;
    end
    return product;
  endfunction

  function automatic byte unsigned rotl8(byte unsigned value, int shift);
    return (value << shift) | (value >> (8 - shift));
  endfunction

  function automatic void build_sbox();
    for (int a = 0; a < 256; a++) begin
      byte unsigned inverse = 0;
      for (int b = 1; b < 256; b++) begin
        if (gf_mul(8'(a), 8'(b)) == 8'd1) inverse = 8'(b);
      end
      sbox[a] = inverse ^ rotl8(inverse, 1) ^ rotl8(inverse, 2) ^ rotl8(inverse, 3)
              ^ rotl8(inverse, 4) ^ 8'h63;
    end
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox[word[31:24]], sbox[word[23:16]], sbox[word[15:8]], sbox[word[7:0]]};
  endfunction

  function automatic logic [127:0] aes256(logic [255:0] key, logic [127:0] block);
    logic [31:0]  words [60];
    logic [7:0]   rcon = 8'h01;
    byte unsigned state [16];
    byte unsigned shifted [16];

    // expand the key
    for (int i = 0; i < 8; i++) words[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      logic [31:0] temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'd0};
        rcon = gf_mul(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end

    for (int b = 0; b < 16; b++) begin
      state[b] = block[127 - 8 * b -: 8] ^ words[b / 4][31 - 8 * (b % 4) -: 8];
    end

    // run the rounds, the last one without MixColumns
    for (int r = 1; r <= 14; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[4 * c + row] = sbox[state[4 * ((c + row) % 4) + row]];
        end
      end
      for (int c = 0; c < 4; c++) begin
        byte unsigned s0 = shifted[4 * c];
        byte unsigned s1 = shifted[4 * c + 1];
        byte unsigned s2 = shifted[4 * c + 2];
        byte unsigned s3 = shifted[4 * c + 3];
        if (r != 14) begin
          shifted[4 * c]     = gf_mul(s0, 2) ^ gf_mul(s1, 3) ^ s2 ^ s3;
          shifted[4 * c + 1] = s0 ^ gf_mul(s1, 2) ^ gf_mul(s2, 3) ^ s3;
          shifted[4 * c + 2] = s0 ^ s1 ^ gf_mul(s2, 2) ^ gf_mul(s3, 3);
          shifted[4 * c + 3] = gf_mul(s0, 3) ^ s1 ^ s2 ^ gf_mul(s3, 2);
        end
      end
      for (int b = 0; b < 16; b++) begin
        state[b] = shifted[b] ^ words[4 * r + b / 4][31 - 8 * (b % 4) -: 8];
      end
    end

    for (int b = 0; b < 16; b++) aes256[127 - 8 * b -: 8] = state[b];
  endfunction

  function automatic logic [127:0] counter_block(logic [63:0] counter, int index);
    return {32'h8000_0000, counter, 32'(index)};
  endfunction

  // clock, reset and DUT

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_keyset = 1'b0;
  logic [3:0]   desc_ssidx = '0;
  logic [63:0]  desc_counter = '0;
  logic [8:0]   desc_blocks = '0;
  logic         kr0_ce, kr0_we, kr1_ce, kr1_we;
  logic [7:0]   kr0_addr, kr1_addr;
  logic [127:0] kr0_wdata, kr0_rdata, kr1_wdata, kr1_rdata;
  logic         ks_valid;
  logic         ks_ready = 1'b0;
  logic [127:0] ks_data;
  logic         tok_valid;
  logic         tok_ready = 1'b0;
  logic         tok_hload;
  logic [127:0] tok_h;
  logic [63:0]  tok_counter;
  logic         tm_valid;
  logic         tm_ready = 1'b0;
  logic [127:0] tm_data;
  logic         j0_credit;
  logic         vd_valid = 1'b0;
  logic [2:0]   vd_stream = '0;
  logic [1:0]   vd_sub = '0;
  logic         vd_keyset = 1'b0;
  logic [255:0] kx_key = '0;
  logic         kx_install = 1'b0;
  logic         kx_invalidate = 1'b0;
  logic         kx_keyset = 1'b0;
  logic [3:0]   kx_ssidx = '0;
  logic         kx_busy;
  logic [1:0]   kx_result;
  logic [29:0]  key_valid;
  logic [4:0]   stream_busy;

  aes_sched #(
    .LANES (LANES)
  ) u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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

  sram_256x128 u_key_ram0 (
    .clk   (clk),
    .ce    (kr0_ce),
    .we    (kr0_we),
    .addr  (kr0_addr),
    .wdata (kr0_wdata),
    .rdata (kr0_rdata)
  );

  sram_256x128 u_key_ram1 (
    .clk   (clk),
    .ce    (kr1_ce),
    .we    (kr1_we),
    .addr  (kr1_addr),
    .wdata (kr1_wdata),
    .rdata (kr1_rdata)
  );

  // bookkeeping

  typedef struct {
    logic        keyset;
    logic [3:0]  ssidx;
    logic [63:0] counter;
    int          blocks;
    int          take_cycle;
  } tlp_t;

  logic [255:0] slot_key [30];

  tlp_t       send_queue  [$];
  tlp_t       token_queue [$];
  tlp_t       mask_queue  [$];
  logic [4:0] verdict_queue [$];
  int         verdict_due   [$];
  logic [127:0] ks_expect [$];
  int         credit_cycle [$];
  int         tm_queued_cycle [$];

  int  cycle;
  int  errors;
  int  tlps_taken;
  int  tokens_popped;
  int  masks_popped;
  int  credits_seen;
  int  masks_pushed;
  int  groups;
  int  group_blocks;
  bit  hold_verdicts;
  int  ready_percent = 100;
  bit  random_gaps;
  bit  model_tag_valid;
  logic [4:0] model_tag;

  task automatic fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic bit ready_draw();
    return $urandom_range(0, 99) < ready_percent;
  endfunction

  // drive descriptors and consumers, check every output

  always @(posedge clk) begin
    tlp_t         tlp;
    logic [4:0]   slot;
    logic [127:0] expected;
    logic         expect_load;

    cycle <= cycle + 1;

    if (rst) begin
      desc_valid <= 1'b0;
      ks_ready   <= 1'b0;
      tok_ready  <= 1'b0;
      tm_ready   <= 1'b0;
      vd_valid   <= 1'b0;
    end else begin
      // take a descriptor
      if (desc_valid && desc_ready) begin
        tlp = send_queue.pop_front();
        tlp.take_cycle = cycle;
        token_queue.push_back(tlp);
        mask_queue.push_back(tlp);
        for (int b = 1; b <= tlp.blocks; b++) begin
          ks_expect.push_back(aes256(slot_key[{tlp.ssidx, tlp.keyset}],
                                     counter_block(tlp.counter, b + 1)));
        end
        tlps_taken++;
      end

      // check keystream
      if (ks_valid && ks_ready) begin
        if (ks_expect.size() == 0) begin
          fail("keystream without a payload block");
        end else begin
          expected = ks_expect.pop_front();
          if (ks_data !== expected) begin
            fail($sformatf("keystream %h, expected %h", ks_data, expected));
          end
        end
      end

      // check tokens against the H that GHASH would hold
      if (tok_valid && tok_ready) begin
        if (token_queue.size() == 0) begin
          fail("token without a TLP");
        end else begin
          tlp = token_queue.pop_front();
          slot = {tlp.ssidx, tlp.keyset};
          expect_load = !(model_tag_valid && model_tag == slot);
          if (tok_hload !== expect_load) begin
            fail($sformatf("token hload %b, expected %b (slot %0d)", tok_hload, expect_load,
                           slot));
          end
          if (tok_counter !== tlp.counter) begin
            fail($sformatf("token counter %h, expected %h", tok_counter, tlp.counter));
          end
          if (tok_hload && tok_h !== aes256(slot_key[slot], 128'd0)) begin
            fail($sformatf("token H %h wrong for slot %0d", tok_h, slot));
          end
          model_tag       <= slot;
          model_tag_valid <= 1'b1;
          tokens_popped++;
        end
      end

      // check tag masks, then send the verdict later
      if (tm_valid && tm_ready) begin
        if (mask_queue.size() == 0) begin
          fail("tag mask without a TLP");
        end else begin
          tlp = mask_queue.pop_front();
          slot = {tlp.ssidx, tlp.keyset};
          expected = aes256(slot_key[slot], counter_block(tlp.counter, 1));
          if (tm_data !== expected) begin
            fail($sformatf("tag mask %h, expected %h", tm_data, expected));
          end
          verdict_queue.push_back(slot);
          verdict_due.push_back(cycle + $urandom_range(1, 6));
          masks_popped++;
        end
      end

      // check the credit rule against the cycle each E(J0) entered the queue
      if (j0_credit) begin
        credit_cycle.push_back(cycle);
        credits_seen++;
      end
      for (int i = 0; i < $countones(u_dut.u_tm_fifo.push); i++) begin
        tm_queued_cycle.push_back(cycle + 1);
        masks_pushed++;
      end
      while (credit_cycle.size() != 0 && tm_queued_cycle.size() != 0) begin
        if (tm_queued_cycle[0] > credit_cycle[0] + 9) begin
          fail($sformatf("E(J0) queued in cycle %0d, credit in cycle %0d", tm_queued_cycle[0],
                         credit_cycle[0]));
        end
        void'(credit_cycle.pop_front());
        void'(tm_queued_cycle.pop_front());
      end
      if (tm_queued_cycle.size() != 0 && cycle > tm_queued_cycle[0] + 40) begin
        fail("E(J0) queued without a credit");
        void'(tm_queued_cycle.pop_front());
      end

      // count groups
      if (u_dut.desc_launch) begin
        groups++;
        group_blocks += int'(u_dut.fill_lanes);
      end

      // offer the next descriptor
      if (send_queue.size() != 0 && (!random_gaps || $urandom_range(0, 2) == 0)) begin
        desc_valid   <= 1'b1;
        desc_keyset  <= send_queue[0].keyset;
        desc_ssidx   <= send_queue[0].ssidx;
        desc_counter <= send_queue[0].counter;
        desc_blocks  <= 9'(send_queue[0].blocks);
      end else begin
        desc_valid <= 1'b0;
      end

      // pop tag masks only for TLPs whose token was taken, as GHASH does
      ks_ready  <= ready_draw();
      tok_ready <= ready_draw();
      tm_ready  <= (tokens_popped > masks_popped) && ready_draw();

      // send due verdicts, one a cycle
      vd_valid <= 1'b0;
      if (!hold_verdicts && verdict_queue.size() != 0 && verdict_due[0] <= cycle) begin
        slot = verdict_queue.pop_front();
        void'(verdict_due.pop_front());
        vd_valid  <= 1'b1;
        vd_keyset <= slot[0];
        vd_stream <= 3'(slot[4:1] / 3);
        vd_sub    <= 2'(slot[4:1] % 3);
      end
    end
  end

  // gated clock edges of every lane

  int lane_groups [LANES];
  int input_edges [LANES];
  int state_edges [LANES];
  int mark_groups [LANES];
  int mark_input  [LANES];
  int mark_state  [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_edge_count
    int input_count = 0;
    int state_count = 0;

    always @(posedge u_dut.g_lane[i].u_lane.input_clk) begin
      if (!rst) input_count++;
    end

    always @(posedge u_dut.g_lane[i].u_lane.state_clk) begin
      if (!rst) state_count++;
    end

    assign input_edges[i] = input_count;
    assign state_edges[i] = state_count;
  end

  // count the groups that hold each lane, hash groups included
  always @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LANES; i++) lane_groups[i] <= 0;
    end else if (u_dut.lane_valid && u_dut.lane_step == 4'd0) begin
      for (int i = 0; i < LANES; i++) lane_groups[i] <= lane_groups[i] + int'(u_dut.lane_mask[i]);
    end
  end

  function automatic void mark_edges();
    for (int i = 0; i < LANES; i++) begin
      mark_groups[i] = lane_groups[i];
      mark_input[i]  = input_edges[i];
      mark_state[i]  = state_edges[i];
    end
  endfunction

  // A lane in a group sees 16 input edges (steps 0 to 15) and 15 state
  // edges, because step 15 holds the state with its clock stopped. Every
  // other edge outside reset means a gate left open.
  task automatic check_edges(string name);
    string counts = "";
    for (int i = 0; i < LANES; i++) begin
      automatic int groups_in = lane_groups[i] - mark_groups[i];
      automatic int input_in  = input_edges[i] - mark_input[i];
      automatic int state_in  = state_edges[i] - mark_state[i];
      counts = {counts, $sformatf(" lane %0d %0d/%0d/%0d", i, groups_in, input_in, state_in)};
      if (input_in != 16 * groups_in) begin
        fail($sformatf("%s: lane %0d input clock had %0d edges for %0d groups, expected %0d",
                       name, i, input_in, groups_in, 16 * groups_in));
      end
      if (state_in != 15 * groups_in) begin
        fail($sformatf("%s: lane %0d state clock had %0d edges for %0d groups, expected %0d",
                       name, i, state_in, groups_in, 15 * groups_in));
      end
    end
    $display("[%0d] clock edges %s, groups/input/state:%s", cycle, name, counts);
    mark_edges();
  endtask

  // no lane holds a block, so no gated clock may tick
  task automatic check_idle(string name, int cycles);
    mark_edges();
    repeat (cycles) @(negedge clk);
    for (int i = 0; i < LANES; i++) begin
      if (input_edges[i] != mark_input[i] || state_edges[i] != mark_state[i]) begin
        fail($sformatf("%s: lane %0d had %0d input and %0d state edges in %0d idle cycles", name,
                       i, input_edges[i] - mark_input[i], state_edges[i] - mark_state[i], cycles));
      end
    end
    mark_edges();
  endtask

  // sequences

  task automatic send(logic keyset, logic [3:0] ssidx, int blocks);
    tlp_t tlp;
    tlp.keyset  = keyset;
    tlp.ssidx   = ssidx;
    tlp.counter = {$urandom(), $urandom()};
    tlp.blocks  = blocks;
    send_queue.push_back(tlp);
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && token_queue.size() == 0 && mask_queue.size() == 0
        && ks_expect.size() == 0 && verdict_queue.size() == 0 && !desc_valid;
  endfunction

  task automatic wait_drained(string name);
    int start = cycle;
    int start_groups = groups;
    int start_blocks = group_blocks;
    int first_launch = -1;
    int last_launch = -1;
    int last_groups = groups;
    while (!drained()) begin
      @(negedge clk);
      if (first_launch < 0 && groups != start_groups) first_launch = cycle;
      if (groups != last_groups) last_launch = cycle;
      last_groups = groups;
      if (cycle - start > PHASE_TIMEOUT) begin
        fail($sformatf("%s did not drain", name));
        return;
      end
    end
    check_edges(name);
    check_idle(name, 20);
    if (groups != start_groups) begin
      int span = last_launch - first_launch + 16;
      $display("[%0d] %s: %0d groups, %0d blocks, %.2f cycles per group, lane fill %.0f%%, lane utilisation %.0f%%",
               cycle, name, groups - start_groups, group_blocks - start_blocks,
               real'(span) / (groups - start_groups),
               100.0 * (group_blocks - start_blocks) / (LANES * (groups - start_groups)),
               100.0 * 16 * (group_blocks - start_blocks) / (LANES * span));
    end
  endtask

  task automatic install(logic keyset, logic [3:0] ssidx, logic [255:0] key,
                         logic [1:0] expect_result, output int cycles);
    logic [4:0] slot = {ssidx, keyset};
    @(negedge clk);
    kx_key     = key;
    kx_keyset  = keyset;
    kx_ssidx   = ssidx;
    kx_install = 1'b1;
    @(negedge clk);
    kx_install = 1'b0;
    cycles = 0;
    if (expect_result != 2'd0) begin
      if (kx_busy || kx_result !== expect_result) begin
        fail($sformatf("install slot %0d: busy %b result %0d, expected refusal %0d",
                       slot, kx_busy, kx_result, expect_result));
      end
      return;
    end
    if (!kx_busy) begin
      fail($sformatf("install slot %0d refused with %0d", slot, kx_result));
      return;
    end
    if (model_tag == slot) model_tag_valid <= 1'b0;
    while (kx_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        fail("install never finished");
        return;
      end
    end
    if (kx_result !== 2'd0 || !key_valid[slot]) begin
      fail($sformatf("install slot %0d ended with result %0d, valid %b", slot, kx_result,
                     key_valid[slot]));
    end
    slot_key[slot] = key;
  endtask

  task automatic invalidate(logic keyset, logic [3:0] ssidx);
    @(negedge clk);
    kx_keyset     = keyset;
    kx_ssidx      = ssidx;
    kx_invalidate = 1'b1;
    @(negedge clk);
    kx_invalidate = 1'b0;
    if (key_valid[{ssidx, keyset}]) begin
      fail("invalidate left the key valid");
    end
  endtask

  function automatic logic [255:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // measure one TLP sent to idle lanes
  task automatic measure(string name, logic keyset, logic [3:0] ssidx);
    int take = -1;
    int step0 = -1;
    int credit = -1;
    int queued = -1;
    send(keyset, ssidx, 1);
    while (take < 0 || step0 < 0 || credit < 0 || queued < 0) begin
      @(negedge clk);
      if (take < 0 && desc_valid && desc_ready) take = cycle;
      if (step0 < 0 && u_dut.lane_valid && u_dut.lane_step == 4'd0) step0 = cycle;
      if (credit < 0 && j0_credit) credit = cycle;
      if (queued < 0 && tm_valid) queued = cycle;
      if (cycle > 100000) return;
    end
    $display("[%0d] latency %s: step 0 after %0d, j0_credit after %0d, E(J0) queued after %0d cycles",
             cycle, name, step0 - take, credit - take, queued - take);
    wait_drained(name);
  endtask

  // Send TLPs of one size with the key set alternating, so that every group
  // holds one TLP on lanes 0 to blocks and leaves the others idle.
  task automatic narrow_groups(int blocks, int count);
    string name = $sformatf("alternating key sets, %0d blocks", blocks);
    int start_input [LANES];
    int start_state [LANES];
    int lanes_used;

    lanes_used = (blocks + 1 < LANES) ? blocks + 1 : LANES;
    for (int i = 0; i < LANES; i++) begin
      start_input[i] = input_edges[i];
      start_state[i] = state_edges[i];
    end
    for (int i = 0; i < count; i++) send(1'(i % 2), 4'd0, blocks);
    wait_drained(name);

    for (int i = 0; i < LANES; i++) begin
      automatic int expect_groups = (i < lanes_used) ? count : 0;
      automatic int input_in = input_edges[i] - start_input[i];
      automatic int state_in = state_edges[i] - start_state[i];
      if (input_in != 16 * expect_groups || state_in != 15 * expect_groups) begin
        fail($sformatf("%s: lane %0d had %0d input and %0d state edges, expected %0d and %0d",
                       name, i, input_in, state_in, 16 * expect_groups, 15 * expect_groups));
      end
    end
  endtask

  int install_cycles;
  int install_groups;
  logic [255:0] key;
  int   mixed_sizes   [6] = '{0, 1, 2, 5, 17, 256};
  logic mixed_keysets [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  logic [3:0] mixed_ssidxs [5] = '{4'd0, 4'd1, 4'd2, 4'd0, 4'd5};

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("sched_tb.vcd");
      $dumpvars(0, sched_tb);
    end

    // check the reference against FIPS-197 Appendix C.3
    build_sbox();
    if (aes256(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f,
               128'h00112233445566778899aabbccddeeff)
        !== 128'h8ea2b7ca516745bfeafc49904b496089) begin
      $fatal(1, "AES-256 reference fails FIPS-197 C.3");
    end
    $display("reference AES-256 matches FIPS-197 C.3");

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check_idle("after reset", 30);

    // refuse bad installs
    install(1'b0, 4'd15, random_key(), 2'd3, install_cycles);
    install(1'b0, 4'd0, random_key(), 2'd0, install_cycles);
    $display("[%0d] install on idle lanes took %0d cycles", cycle, install_cycles);
    install(1'b0, 4'd0, random_key(), 2'd1, install_cycles);
    for (int s = 1; s < 3; s++) install(1'b0, 4'(s), random_key(), 2'd0, install_cycles);
    install(1'b1, 4'd0, random_key(), 2'd0, install_cycles);
    install(1'b1, 4'd5, random_key(), 2'd0, install_cycles);
    install(1'b1, 4'd14, random_key(), 2'd0, install_cycles);
    $display("[%0d] installs and refusals checked", cycle);

    // uncontended latency, with and without an H load
    measure("new key", 1'b0, 4'd0);
    measure("same key", 1'b0, 4'd0);

    // same-key runs
    for (int i = 0; i < 6; i++) send(1'b0, 4'd1, 17);
    wait_drained("same key, 17 blocks");
    for (int i = 0; i < 12; i++) send(1'b1, 4'd5, 0);
    wait_drained("same key, no payload");
    for (int i = 0; i < 12; i++) send(1'b1, 4'd5, 1);
    wait_drained("same key, one block");
    for (int i = 0; i < 2; i++) send(1'b1, 4'd14, 256);
    wait_drained("same key, 256 blocks");

    // alternating keys
    for (int i = 0; i < 12; i++) send(1'(i % 2), 4'd0, 1);
    wait_drained("alternating key sets");
    for (int i = 0; i < 12; i++) send(1'b0, 4'(i % 2), 2);
    wait_drained("alternating sub-streams");

    // groups narrower than the lanes
    for (int blocks = 0; blocks < LANES - 1; blocks++) narrow_groups(blocks, 8);

    // mixed sizes with back-pressure and gaps
    ready_percent = 75;
    random_gaps   = 1'b1;
    for (int i = 0; i < 60; i++) begin
      automatic int pick = $urandom_range(0, 5);
      automatic int slot = $urandom_range(0, 4);
      send(mixed_keysets[slot], mixed_ssidxs[slot],
           (i % 10 == 9) ? mixed_sizes[pick] : mixed_sizes[pick % 5]);
    end
    wait_drained("mixed with back-pressure");
    ready_percent = 100;
    random_gaps   = 1'b0;

    // slow consumers, so that the output queues fill
    ready_percent = 10;
    for (int i = 0; i < 16; i++) send(1'b1, 4'd5, 0);
    for (int i = 0; i < 4; i++) send(1'b1, 4'd5, 9);
    wait_drained("slow consumers");
    ready_percent = 100;

    // refuse an install while the slot has a TLP in flight
    hold_verdicts = 1'b1;
    send(1'b1, 4'd5, 1);
    while (masks_popped != tlps_taken || tlps_taken == 0 || send_queue.size() != 0) @(negedge clk);
    invalidate(1'b1, 4'd5);
    install(1'b1, 4'd5, random_key(), 2'd2, install_cycles);
    hold_verdicts = 1'b0;
    wait_drained("held verdict");
    key = random_key();
    install(1'b1, 4'd5, key, 2'd0, install_cycles);
    for (int i = 0; i < 4; i++) send(1'b1, 4'd5, 1);
    wait_drained("reinstalled key");

    // install under one-block TLPs rotating over three sub-streams
    for (int i = 0; i < 300; i++) send(1'b0, 4'(i % 3), 1);
    repeat (40) @(negedge clk);
    install_groups = groups;
    install(1'b0, 4'd3, random_key(), 2'd0, install_cycles);
    install_groups = groups - install_groups;
    $display("[%0d] install under rotating TLPs took %0d cycles, %0d TLP groups in that time",
             cycle, install_cycles, install_groups);
    if (install_cycles > INSTALL_LIMIT) begin
      fail($sformatf("install took %0d cycles, limit %0d", install_cycles, INSTALL_LIMIT));
    end
    if (send_queue.size() == 0) begin
      fail("rotating stream ended before the install did");
    end
    wait_drained("rotating sub-streams");
    for (int i = 0; i < 4; i++) send(1'b0, 4'd3, 3);
    wait_drained("newly installed key");

    // every TLP gets one credit and one E(J0)
    if (credits_seen != tlps_taken || masks_pushed != tlps_taken) begin
      fail($sformatf("%0d TLPs, %0d credits, %0d tag masks", tlps_taken, credits_seen,
                     masks_pushed));
    end

    if (errors != 0) begin
      $fatal(1, "sched_tb FAILED with %0d errors", errors);
    end
    $display("sched_tb PASSED, %0d TLPs, %0d groups", tlps_taken, groups);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "sched_tb timed out");
  end

endmodule
