// AES scheduler, lanes and key expansion

module aes_sched #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // TLP descriptors from the classifier
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_keyset,
  input  logic [3:0]   desc_ssidx,
  input  logic [63:0]  desc_counter,
  input  logic [8:0]   desc_blocks,

  // key SRAMs
  output logic         kr0_ce,
  output logic         kr0_we,
  output logic [7:0]   kr0_addr,
  output logic [127:0] kr0_wdata,
  input  logic [127:0] kr0_rdata,
  output logic         kr1_ce,
  output logic         kr1_we,
  output logic [7:0]   kr1_addr,
  output logic [127:0] kr1_wdata,
  input  logic [127:0] kr1_rdata,

  // keystream toward decrypt
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [127:0] ks_data,

  // hash key tokens and tag masks toward GHASH
  output logic         tok_valid,
  input  logic         tok_ready,
  output logic         tok_hload,
  output logic [127:0] tok_h,
  output logic [63:0]  tok_counter,
  output logic         tm_valid,
  input  logic         tm_ready,
  output logic [127:0] tm_data,
  output logic         j0_credit,

  // verdicts, for the in-flight count
  input  logic         vd_valid,
  input  logic [2:0]   vd_stream,
  input  logic [1:0]   vd_sub,
  input  logic         vd_keyset,

  // key install
  input  logic [255:0] kx_key,
  input  logic         kx_install,
  input  logic         kx_invalidate,
  input  logic         kx_keyset,
  input  logic [3:0]   kx_ssidx,
  output logic         kx_busy,
  output logic [1:0]   kx_result,
  output logic [29:0]  key_valid,
  output logic [4:0]   stream_busy
);

  localparam int QueueDepth = 4;
  localparam int KsDepth    = 2 * LANES;
  localparam int TmDepth    = 4;
  localparam int TokDepth   = 2;
  localparam int SlotCount  = 30;
  localparam int FlightBits = 6;
  localparam int KsBits     = $clog2(KsDepth) + 1;
  localparam int TmBits     = $clog2(TmDepth) + 1;
  localparam int LaneBits   = $clog2(LANES) + 1;

  localparam logic [31:0] IvFixed = 32'h8000_0000;

  // descriptor queue, entry 0 is the oldest

  logic [QueueDepth-1:0] queue_valid;
  logic [QueueDepth-1:0] queue_token;
  logic                  queue_keyset  [QueueDepth];
  logic [3:0]            queue_ssidx   [QueueDepth];
  logic [63:0]           queue_counter [QueueDepth];
  logic [8:0]            queue_blocks  [QueueDepth];
  logic [8:0]            head_next;

  logic desc_take;

  assign desc_ready = !queue_valid[QueueDepth-1];
  assign desc_take  = desc_valid && desc_ready;

  // hash key tokens

  logic        hash_tag_valid;
  logic [4:0]  hash_tag;
  logic        h_pending;
  logic        h_pending_keyset;
  logic [2:0]  token_pos;
  logic        token_found;
  logic        token_keyset;
  logic [3:0]  token_ssidx;
  logic [63:0] token_counter;
  logic        token_need_h;
  logic        token_room;
  logic        token_plain;
  logic        token_push;
  logic        h_want;

  logic [$clog2(TokDepth):0] tok_count;

  // find the oldest TLP without a token
  always_comb begin
    token_pos     = 3'(QueueDepth);
    token_found   = 1'b0;
    token_keyset  = queue_keyset[0];
    token_ssidx   = queue_ssidx[0];
    token_counter = queue_counter[0];
    for (int j = QueueDepth - 1; j >= 0; j--) begin
      if (queue_valid[j] && !queue_token[j]) begin
        token_pos     = 3'(j);
        token_found   = 1'b1;
        token_keyset  = queue_keyset[j];
        token_ssidx   = queue_ssidx[j];
        token_counter = queue_counter[j];
      end
    end
  end

  assign token_need_h = !hash_tag_valid || hash_tag != {token_ssidx, token_keyset};
  assign token_room   = (tok_count != ($clog2(TokDepth) + 1)'(TokDepth));
  assign token_plain  = token_found && !h_pending && !token_need_h && token_room;
  assign h_want       = token_found && !h_pending && token_need_h && token_room;

  // The H read is granted below, and its word goes out with the token in
  // the next cycle, when this TLP is still the candidate.
  assign token_push = token_plain || h_pending;

  // group fill

  logic [KsBits-1:0]   ks_credit;
  logic [TmBits-1:0]   tm_credit;
  logic                fill_any;
  logic [LaneBits-1:0] fill_lanes;
  logic [LaneBits-1:0] fill_j0s;
  logic [2:0]          fill_pops;
  logic [8:0]          fill_head_next;
  logic [LANES-1:0]    fill_mask;
  logic [LANES-1:0]    fill_j0;
  logic [63:0]         fill_counter [LANES];
  logic [8:0]          fill_word    [LANES];

  always_comb begin
    logic       chain;
    logic [9:0] avail;
    logic [9:0] base;
    logic [9:0] count;
    logic [9:0] used;

    chain          = 1'b1;
    used           = '0;
    fill_j0s       = '0;
    fill_pops      = '0;
    fill_head_next = '0;
    count          = '0;
    fill_mask      = '0;
    fill_j0        = '0;
    for (int i = 0; i < LANES; i++) begin
      fill_counter[i] = queue_counter[0];
      fill_word[i]    = '0;
    end

    for (int j = 0; j < QueueDepth; j++) begin
      base  = (j == 0) ? {1'b0, head_next} : 10'd0;
      avail = {1'b0, queue_blocks[j]} + 10'd1 - base;

      // stop at a key change, a missing token, full lanes or no tag room
      chain = chain && queue_valid[j]
           && (queue_token[j] || (token_push && token_pos == 3'(j)))
           && queue_keyset[j] == queue_keyset[0]
           && queue_ssidx[j] == queue_ssidx[0]
           && used < 10'(LANES)
           && (base != 10'd0 || TmBits'(fill_j0s) < tm_credit);

      if (chain) begin
        count = (avail < 10'(LANES) - used) ? avail : 10'(LANES) - used;
        if (base == 10'd0) begin
          fill_j0s = fill_j0s + LaneBits'(1);
        end

        for (int i = 0; i < LANES; i++) begin
          if (10'(i) >= used && 10'(i) < used + count) begin
            fill_mask[i]    = 1'b1;
            fill_j0[i]      = (10'(i) == used) && (base == 10'd0);
            fill_counter[i] = queue_counter[j];
            fill_word[i]    = 9'(base + 10'(i) - used + 10'd1);
          end
        end

        if (count == avail) begin
          fill_pops = fill_pops + 3'd1;
        end else begin
          fill_head_next = 9'(base + count);
        end
        used = used + count;
      end
    end

    fill_lanes = LaneBits'(used);
    fill_any   = (used != 10'd0);
  end

  // launch

  logic             read_busy;
  logic [3:0]       read_step;
  logic             read_keyset;
  logic [3:0]       read_ssidx;
  logic [1:0]       starve;
  logic             hash_request;
  logic [3:0]       hash_ssidx;
  logic             hash_launch;
  logic             desc_launch;
  logic             launch;
  logic             launch_keyset;
  logic [3:0]       launch_ssidx;
  logic             write_request;
  logic             write_keyset;

  // An install's hash group goes ahead of TLP groups. A group waits while
  // its SRAM owes an expansion write the cycle it lost to an H read.
  assign hash_launch = !read_busy && hash_request && !starve[write_keyset];
  assign desc_launch = !read_busy && !hash_request && fill_any
                    && ks_credit >= KsBits'(LANES)
                    && !starve[queue_keyset[0]];
  assign launch      = hash_launch || desc_launch;

  assign launch_keyset = hash_request ? write_keyset : queue_keyset[0];
  assign launch_ssidx  = hash_request ? hash_ssidx : queue_ssidx[0];

  // key SRAM arbitration: lane reads, then H reads, then expansion writes

  logic [1:0]   lane_read;
  logic [1:0]   h_request;
  logic [1:0]   write_want;
  logic [1:0]   h_grant;
  logic [1:0]   write_grant;
  logic [7:0]   lane_addr;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [7:0]   sram_addr [2];

  assign lane_addr = read_busy ? {read_ssidx, read_step} : {launch_ssidx, 4'd0};

  for (genvar k = 0; k < 2; k++) begin : g_arbiter
    assign lane_read[k] = (read_busy && read_step != 4'd15 && read_keyset == 1'(k))
                       || (launch && launch_keyset == 1'(k));
    assign h_request[k]   = h_want && token_keyset == 1'(k);
    assign write_want[k]  = write_request && write_keyset == 1'(k);
    assign write_grant[k] = write_want[k] && !lane_read[k] && (starve[k] || !h_request[k]);
    assign h_grant[k]     = h_request[k] && !lane_read[k] && !(starve[k] && write_want[k]);

    assign sram_addr[k] = lane_read[k] ? lane_addr
                        : h_grant[k]   ? {token_ssidx, 4'd15}
                        : write_addr;

    always_ff @(posedge clk) begin
      if (rst) begin
        starve[k] <= 1'b0;
      end else if (write_grant[k]) begin
        starve[k] <= 1'b0;
      end else if (write_want[k] && h_grant[k]) begin
        starve[k] <= 1'b1;
      end
    end
  end

  assign kr0_ce    = lane_read[0] || h_grant[0] || write_grant[0];
  assign kr0_we    = write_grant[0];
  assign kr0_addr  = sram_addr[0];
  assign kr0_wdata = write_data;
  assign kr1_ce    = lane_read[1] || h_grant[1] || write_grant[1];
  assign kr1_we    = write_grant[1];
  assign kr1_addr  = sram_addr[1];
  assign kr1_wdata = write_data;

  // queue update

  logic [2:0] queue_fill;
  logic [2:0] queue_pops;

  always_comb begin
    queue_fill = '0;
    for (int j = 0; j < QueueDepth; j++) begin
      queue_fill = queue_fill + 3'(queue_valid[j]);
    end
  end

  assign queue_pops = desc_launch ? fill_pops : 3'd0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QueueDepth; e++) begin
      for (int p = 1; e + p < QueueDepth; p++) begin
        if (queue_pops == 3'(p)) begin
          queue_keyset[e]  <= queue_keyset[e + p];
          queue_ssidx[e]   <= queue_ssidx[e + p];
          queue_counter[e] <= queue_counter[e + p];
          queue_blocks[e]  <= queue_blocks[e + p];
        end
      end
      if (desc_take && 3'(e) == queue_fill - queue_pops) begin
        queue_keyset[e]  <= desc_keyset;
        queue_ssidx[e]   <= desc_ssidx;
        queue_counter[e] <= desc_counter;
        queue_blocks[e]  <= desc_blocks;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_token <= '0;
      head_next   <= '0;
    end else begin
      for (int e = 0; e < QueueDepth; e++) begin
        queue_valid[e] <= 1'b0;
        queue_token[e] <= 1'b0;
        for (int p = 0; e + p < QueueDepth; p++) begin
          if (queue_pops == 3'(p)) begin
            queue_valid[e] <= queue_valid[e + p];
            queue_token[e] <= queue_token[e + p] || (token_push && token_pos == 3'(e + p));
          end
        end
        if (desc_take && 3'(e) == queue_fill - queue_pops) begin
          queue_valid[e] <= 1'b1;
          queue_token[e] <= 1'b0;
        end
      end
      if (desc_launch) begin
        head_next <= fill_head_next;
      end
    end
  end

  // token queue and hash key tag

  logic accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_pending      <= 1'b0;
      hash_tag_valid <= 1'b0;
    end else begin
      h_pending <= |h_grant;
      if (accepted && hash_tag == {kx_ssidx, kx_keyset}) begin
        hash_tag_valid <= 1'b0;
      end
      if (h_pending) begin
        hash_tag_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|h_grant) begin
      h_pending_keyset <= token_keyset;
    end
    if (h_pending) begin
      hash_tag <= {token_ssidx, token_keyset};
    end
  end

  logic [127:0] h_word;

  assign h_word = h_pending_keyset ? kr1_rdata : kr0_rdata;

  aes_fifo #(
    .WIDTH  (1 + 128 + 64),
    .DEPTH  (TokDepth),
    .PUSHES (1)
  ) u_tok_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (token_push),
    .push_data ({h_pending, h_word, token_counter}),
    .pop       (tok_ready),
    .out_valid (tok_valid),
    .out_data  ({tok_hload, tok_h, tok_counter}),
    .count     (tok_count)
  );

  // read sequence, one round key a cycle from RK0 to RK14, then a free cycle

  logic              plan_hash;
  logic [LANES-1:0]  plan_mask;
  logic [LANES-1:0]  plan_j0;
  logic [63:0]       lane_counter [LANES];
  logic [8:0]        lane_word    [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_step <= '0;
    end else if (launch) begin
      read_busy <= 1'b1;
      read_step <= 4'd1;
    end else if (read_busy) begin
      read_busy <= (read_step != 4'd15);
      read_step <= read_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_keyset <= launch_keyset;
      read_ssidx  <= launch_ssidx;
    end
  end

  // hold the plan until the lanes sample it with step 0
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_hash <= 1'b0;
      plan_mask <= '0;
      plan_j0   <= '0;
    end else if (launch) begin
      plan_hash <= hash_launch;
      plan_mask <= hash_launch ? LANES'(1) : fill_mask;
      plan_j0   <= hash_launch ? '0 : fill_j0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int i = 0; i < LANES; i++) begin
        lane_counter[i] <= fill_counter[i];
        lane_word[i]    <= hash_launch ? 9'd0 : fill_word[i];
      end
    end
  end

  // broadcast round key, one register next to the SRAMs

  logic [127:0] round_key;

  always_ff @(posedge clk) begin
    round_key <= read_keyset ? kr1_rdata : kr0_rdata;
  end

  // lane control, two cycles behind the reads

  logic             issue_valid;
  logic [3:0]       issue_step;
  logic             lane_valid;
  logic [3:0]       lane_step;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] lane_j0;
  logic             lane_hash;
  logic [LANES-1:0] lane_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_step  <= '0;
      lane_valid  <= 1'b0;
      lane_step   <= 4'd15;
      lane_mask   <= '0;
      lane_j0     <= '0;
      lane_hash   <= 1'b0;
    end else begin
      issue_valid <= launch || read_busy;
      issue_step  <= read_busy ? read_step : 4'd0;
      lane_valid  <= issue_valid;
      lane_step   <= issue_step;
      if (issue_valid && issue_step == 4'd0) begin
        lane_mask <= plan_mask;
        lane_j0   <= plan_j0;
        lane_hash <= plan_hash;
      end
    end
  end

  assign lane_active = {LANES{lane_valid}} & lane_mask;

  // lanes

  logic [LANES-1:0][127:0] keystream;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [127:0] block;

    // The hash group encrypts the zero block, marked by word 0.
    assign block = (lane_word[i] == 9'd0) ? 128'd0
                 : {IvFixed, lane_counter[i], 23'd0, lane_word[i]};

    aes_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .active    (lane_active[i]),
      .step      (lane_step),
      .round_key (round_key),
      .block     (block),
      .keystream (keystream[i])
    );
  end

  // results, valid the cycle after step 15

  logic             out_valid;
  logic [LANES-1:0] out_j0;
  logic [LANES-1:0] out_payload;
  logic             out_hash;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      out_j0      <= '0;
      out_payload <= '0;
      out_hash    <= 1'b0;
    end else begin
      out_valid   <= lane_valid && lane_step == 4'd15;
      out_j0      <= lane_j0;
      out_payload <= lane_hash ? '0 : lane_mask & ~lane_j0;
      out_hash    <= lane_hash;
    end
  end

  aes_fifo #(
    .WIDTH  (128),
    .DEPTH  (KsDepth),
    .PUSHES (LANES)
  ) u_ks_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (out_valid ? out_payload : '0),
    .push_data (keystream),
    .pop       (ks_ready),
    .out_valid (ks_valid),
    .out_data  (ks_data),
    .count     ()
  );

  aes_fifo #(
    .WIDTH  (128),
    .DEPTH  (TmDepth),
    .PUSHES (LANES)
  ) u_tm_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (out_valid ? out_j0 : '0),
    .push_data (keystream),
    .pop       (tm_ready),
    .out_valid (tm_valid),
    .out_data  (tm_data),
    .count     ()
  );

  // reserve queue room at launch, return it on pop
  logic [LaneBits-1:0] launch_payload;
  logic [LaneBits-1:0] launch_j0s;

  assign launch_j0s     = desc_launch ? fill_j0s : '0;
  assign launch_payload = desc_launch ? fill_lanes - fill_j0s : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_credit <= KsBits'(KsDepth);
      tm_credit <= TmBits'(TmDepth);
    end else begin
      ks_credit <= ks_credit - KsBits'(launch_payload) + KsBits'(ks_valid && ks_ready);
      tm_credit <= tm_credit - TmBits'(launch_j0s) + TmBits'(tm_valid && tm_ready);
    end
  end

  // J0 credits, one a cycle from step 8, ten cycles before E(J0) is queued

  logic [LaneBits-1:0] credit_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_left <= '0;
    end else if (lane_valid && lane_step == 4'd7) begin
      credit_left <= LaneBits'($countones(lane_j0));
    end else if (credit_left != '0) begin
      credit_left <= credit_left - LaneBits'(1);
    end
  end

  assign j0_credit = (credit_left != '0);

  // TLPs in flight for each slot

  logic [FlightBits-1:0] in_flight [SlotCount];
  logic [SlotCount-1:0]  slot_busy;
  logic                  take_seen;
  logic                  verdict_seen;
  logic [4:0]            take_slot;
  logic [4:0]            verdict_slot;

  // Register both events first, to keep the ports off the counters. A take
  // still in this register counts as busy, so an install can never slip
  // in behind a descriptor.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_seen    <= 1'b0;
      verdict_seen <= 1'b0;
    end else begin
      take_seen    <= desc_take;
      verdict_seen <= vd_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_slot    <= {desc_ssidx, desc_keyset};
    verdict_slot <= {4'(vd_stream * 3) + 4'(vd_sub), vd_keyset};
  end

  for (genvar s = 0; s < SlotCount; s++) begin : g_flight
    logic up;
    logic down;

    assign up   = take_seen && take_slot == 5'(s);
    assign down = verdict_seen && verdict_slot == 5'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[s] <= '0;
      end else if (up && !down) begin
        in_flight[s] <= in_flight[s] + FlightBits'(1);
      end else if (down && !up) begin
        in_flight[s] <= in_flight[s] - FlightBits'(1);
      end
    end

    assign slot_busy[s] = (in_flight[s] != '0) || up;

    // check the count against its width
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(up && !down && in_flight[s] == '1));
        assert (!(down && !up && in_flight[s] == '0));
      end
    end
  end

  // Streams with TLPs awaiting their verdicts, for gate and report's unlock
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_busy <= '0;
    end else begin
      for (int s = 0; s < 5; s++) begin
        stream_busy[s] <= |slot_busy[6 * s +: 6];
      end
    end
  end

  // key install

  logic write_grant_any;

  assign write_grant_any = |write_grant;

  key_expand u_key_expand (
    .clk           (clk),
    .rst           (rst),
    .kx_key        (kx_key),
    .kx_install    (kx_install),
    .kx_invalidate (kx_invalidate),
    .kx_keyset     (kx_keyset),
    .kx_ssidx      (kx_ssidx),
    .kx_busy       (kx_busy),
    .kx_result     (kx_result),
    .key_valid     (key_valid),
    .slot_busy     (slot_busy),
    .accepted      (accepted),
    .write_request (write_request),
    .write_keyset  (write_keyset),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant_any),
    .hash_request  (hash_request),
    .hash_ssidx    (hash_ssidx),
    .hash_launch   (hash_launch),
    .hash_done     (out_valid && out_hash),
    .hash_value    (keystream[0])
  );

endmodule
