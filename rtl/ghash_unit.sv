// GHASH unit

module ghash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         gh_valid,
  output logic         gh_ready,
  input  logic [1:0]   gh_kind,
  input  logic         gh_last,
  input  logic [127:0] gh_data,
  input  logic [2:0]   gh_stream,
  input  logic [1:0]   gh_sub,
  input  logic         gh_keyset,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic         tok_hload,
  input  logic [127:0] tok_h,
  input  logic [63:0]  tok_counter,

  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,

  input  logic         j0_credit,

  output logic         vd_valid,
  output logic         vd_pass,
  output logic [3:0]   vd_reason,
  output logic [2:0]   vd_stream,
  output logic [1:0]   vd_sub,
  output logic         vd_keyset,
  output logic [63:0]  vd_counter
);

  localparam logic [1:0] KIND_LEN = 2'd2;
  localparam int CREDIT_BITS = 6;

  localparam logic [3:0] REASON_PASS         = 4'd0;
  localparam logic [3:0] REASON_MAC_MISMATCH = 4'd8;
  localparam logic [3:0] REASON_LENGTH       = 4'd9;

  // GCM keeps x^0 in the vector's top bit, the datapath keeps it in bit 0
  function automatic logic [127:0] reverse128(input logic [127:0] value);
    for (int i = 0; i < 128; i++) reverse128[i] = value[127 - i];
  endfunction

  function automatic logic [31:0] reverse32(input logic [31:0] value);
    for (int i = 0; i < 32; i++) reverse32[i] = value[31 - i];
  endfunction

  // Control state
  logic                   running;
  logic [1:0]             phase;
  logic                   block_is_len;
  logic                   tlp_start;
  logic                   mac_due;
  logic                   mac_held;
  logic                   token_held;
  logic                   tag_pending;
  logic [CREDIT_BITS-1:0] credits;

  // Datapath state
  logic [127:0] operand;
  logic [127:0] accum;
  logic [31:0]  digit;
  logic [127:0] hash_key;
  logic [127:0] hash_key_next;
  logic         hload_next;
  logic [63:0]  counter_next;
  logic [63:0]  tlp_counter;
  logic [95:0]  tag_hash;
  logic [63:0]  tag_counter;
  logic [95:0]  mac_value;
  logic         mac_length_error;
  logic [2:0]   mac_stream;
  logic [1:0]   mac_sub;
  logic         mac_keyset;
  logic [95:0]  mask_value;
  logic         mask_held;

  // Handshakes
  logic last_digit;
  logic verdict_fire;
  logic len_hold;
  logic step;
  logic slot_free;
  logic block_allowed;
  logic pop_block;
  logic pop_mac;
  logic take_token;
  logic len_done;

  assign last_digit   = running && phase == 2'd3;
  assign verdict_fire = tag_pending && mac_held && mask_held;

  // Hold a finished LEN block while the previous tag still waits for its mask
  assign len_hold  = last_digit && block_is_len && tag_pending && !verdict_fire;
  assign step      = running && !len_hold;
  assign slot_free = !running || (last_digit && !len_hold);
  assign len_done  = last_digit && block_is_len && !len_hold;

  // The block marked last may only go with a credit in hand, which bounds the tag-mask wait
  assign block_allowed = !mac_due && slot_free
                         && (!tlp_start || token_held)
                         && (!gh_last || credits != '0);

  assign gh_ready   = mac_due ? !mac_held : block_allowed;
  assign pop_block  = gh_valid && block_allowed;
  assign pop_mac    = gh_valid && mac_due && !mac_held;
  assign tok_ready  = !token_held || (pop_block && tlp_start);
  assign take_token = tok_valid && tok_ready;
  // Take the tag mask into a local register ahead of the compare, off the queue's read mux
  assign tm_ready   = !mask_held || verdict_fire;

  // Gate the datapath clock while no block is in flight
  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (step || pop_block || rst),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // One digit of the multiply
  logic [127:0] accum_in;
  logic [127:0] step_result;

  assign accum_in = (phase == 2'd0) ? '0 : accum;

  ghash_digit_step u_step (
    .operand (operand),
    .digit   (digit),
    .accum   (accum_in),
    .result  (step_result)
  );

  // Chain the previous hash into the next block unless a TLP starts
  logic [127:0] chain_value;
  logic [127:0] key_for_block;
  logic [1:0]   next_phase;

  assign chain_value   = tlp_start ? '0 : (running ? step_result : accum);
  assign key_for_block = (tlp_start && hload_next) ? hash_key_next : hash_key;
  assign next_phase    = phase + 2'd1;

  always_ff @(posedge datapath_clk) begin
    accum <= step_result;
    if (pop_block) begin
      operand <= reverse128(gh_data) ^ chain_value;
      digit   <= reverse32(key_for_block[31:0]);
    end else begin
      digit   <= reverse32(hash_key[32 * next_phase +: 32]);
    end
  end

  // Token and key registers
  always_ff @(posedge clk) begin
    if (take_token) begin
      hash_key_next <= tok_h;
      hload_next    <= tok_hload;
      counter_next  <= tok_counter;
    end
    if (pop_block && tlp_start) begin
      hash_key    <= key_for_block;
      tlp_counter <= counter_next;
    end
  end

  // Capture the hash and the received MAC
  logic [127:0] hash_vector;

  assign hash_vector = reverse128(step_result);

  always_ff @(posedge clk) begin
    if (len_done) begin
      tag_hash    <= hash_vector[127:32];
      tag_counter <= tlp_counter;
    end
    if (pop_mac) begin
      mac_value        <= gh_data[127:32];
      mac_length_error <= gh_data[0];
      mac_stream       <= gh_stream;
      mac_sub          <= gh_sub;
      mac_keyset       <= gh_keyset;
    end
  end

  // Compare the tag and report
  logic mac_match;

  assign mac_match = (tag_hash ^ mask_value) == mac_value;

  always_ff @(posedge clk) begin
    if (tm_valid && tm_ready) begin
      mask_value <= tm_data[127:32];
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_fire) begin
      vd_stream  <= mac_stream;
      vd_sub     <= mac_sub;
      vd_keyset  <= mac_keyset;
      vd_counter <= tag_counter;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid  <= 1'b0;
      vd_pass   <= 1'b0;
      vd_reason <= REASON_PASS;
    end else begin
      vd_valid <= verdict_fire;
      if (verdict_fire) begin
        vd_pass   <= mac_match && !mac_length_error;
        vd_reason <= mac_length_error ? REASON_LENGTH
                   : mac_match        ? REASON_PASS
                   :                    REASON_MAC_MISMATCH;
      end
    end
  end

  // Sequence blocks, tokens, MACs and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      phase        <= 2'd0;
      block_is_len <= 1'b0;
      tlp_start    <= 1'b1;
      mac_due      <= 1'b0;
      mac_held     <= 1'b0;
      token_held   <= 1'b0;
      tag_pending  <= 1'b0;
      credits      <= '0;
      mask_held    <= 1'b0;
    end else begin
      if (pop_block) begin
        running      <= 1'b1;
        phase        <= 2'd0;
        block_is_len <= gh_kind == KIND_LEN;
        tlp_start    <= gh_kind == KIND_LEN;
        mac_due      <= gh_kind == KIND_LEN;
      end else if (step) begin
        phase <= phase + 2'd1;
        if (phase == 2'd3) running <= 1'b0;
      end

      if (pop_mac) begin
        mac_due  <= 1'b0;
        mac_held <= 1'b1;
      end else if (verdict_fire) begin
        mac_held <= 1'b0;
      end

      if (tm_valid && tm_ready) mask_held <= 1'b1;
      else if (verdict_fire) mask_held <= 1'b0;

      if (take_token) token_held <= 1'b1;
      else if (pop_block && tlp_start) token_held <= 1'b0;

      if (len_done) tag_pending <= 1'b1;
      else if (verdict_fire) tag_pending <= 1'b0;

      credits <= credits + CREDIT_BITS'(j0_credit) - CREDIT_BITS'(pop_block && gh_last);
    end
  end

  // Check the credit count against its width
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(j0_credit && !(pop_block && gh_last) && credits == '1));
      assert (!(pop_block && gh_last && !j0_credit && credits == '0));
    end
  end

endmodule
