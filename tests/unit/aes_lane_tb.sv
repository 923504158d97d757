// AES lane testbench

`timescale 1ns / 1ps

module aes_lane_tb;

  localparam int Groups = 40;
  localparam int Cycles = Groups * 24 + 64;

  logic         clk = 1'b0;
  logic         rst;
  logic         active;
  logic [3:0]   step;
  logic [127:0] round_key;
  logic [127:0] block;
  logic [127:0] keystream;

  logic [7:0]   sbox_in;
  logic [7:0]   sbox_out;

  int errors = 0;
  int checks = 0;

  aes_lane u_lane (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .active    (active),
    .step      (step),
    .round_key (round_key),
    .block     (block),
    .keystream (keystream)
  );

  aes_sbox u_sbox (
    .in  (sbox_in),
    .out (sbox_out)
  );

  always #5 clk = ~clk;

  // reference arithmetic in GF(2^8)
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] a);
    for (int b = 1; b < 256; b++) begin
      if (gf_mul(a, 8'(b)) == 8'h01) return 8'(b);
    end
    return 8'h00;
  endfunction

  logic [7:0] sbox_table [256];

  function automatic logic [7:0] rotate(logic [7:0] value, int shift);
    return 8'((value << shift) | (value >> (8 - shift)));
  endfunction

  function automatic void build_sbox();
    for (int a = 0; a < 256; a++) begin
      logic [7:0] b = gf_inverse(8'(a));
      sbox_table[a] = b ^ rotate(b, 1) ^ rotate(b, 2) ^ rotate(b, 3) ^ rotate(b, 4) ^ 8'h63;
    end
  endfunction

  // reference AES-256, byte i at bits [127 - 8i -: 8]
  function automatic logic [7:0] byte_of(logic [127:0] value, int index);
    return value[127 - 8 * index -: 8];
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox_table[word[31:24]], sbox_table[word[23:16]],
            sbox_table[word[15:8]], sbox_table[word[7:0]]};
  endfunction

  logic [127:0] round_keys [15];

  function automatic void expand_key(logic [255:0] key);
    logic [31:0] words [60];
    logic [31:0] temp;
    logic [7:0]  rcon = 8'h01;
    for (int i = 0; i < 8; i++) words[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = gf_mul(rcon, 8'h02);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++) begin
      round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    end
  endfunction

  function automatic logic [127:0] encrypt(logic [127:0] plain);
    logic [7:0] state [16];
    logic [7:0] next [16];
    for (int i = 0; i < 16; i++) state[i] = byte_of(plain ^ round_keys[0], i);
    for (int r = 1; r < 15; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 4; row++) begin
          next[4 * c + row] = sbox_table[state[4 * ((c + row) % 4) + row]];
        end
      end
      for (int c = 0; c < 4; c++) begin
        logic [7:0] s0 = next[4 * c], s1 = next[4 * c + 1];
        logic [7:0] s2 = next[4 * c + 2], s3 = next[4 * c + 3];
        if (r < 14) begin
          next[4 * c]     = gf_mul(s0, 2) ^ gf_mul(s1, 3) ^ s2 ^ s3;
          next[4 * c + 1] = s0 ^ gf_mul(s1, 2) ^ gf_mul(s2, 3) ^ s3;
          next[4 * c + 2] = s0 ^ s1 ^ gf_mul(s2, 2) ^ gf_mul(s3, 3);
          next[4 * c + 3] = gf_mul(s0, 3) ^ s1 ^ s2 ^ gf_mul(s3, 2);
        end
      end
      for (int i = 0; i < 16; i++) state[i] = next[i] ^ byte_of(round_keys[r], i);
    end
    return {state[0], state[1], state[2], state[3], state[4], state[5], state[6], state[7],
            state[8], state[9], state[10], state[11], state[12], state[13], state[14], state[15]};
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // cycle plan: what is driven in each cycle and what keystream must show
  logic         plan_active [Cycles];
  logic [3:0]   plan_step   [Cycles];
  logic [127:0] plan_key    [Cycles];
  logic [127:0] plan_block  [Cycles];
  logic         plan_check  [Cycles];
  logic [127:0] plan_expect [Cycles];
  int           plan_length;

  function automatic void plan_idle(int cycle);
    plan_active[cycle] = 1'b0;
    plan_step[cycle]   = 4'($urandom);
    plan_key[cycle]    = random_128();
    plan_block[cycle]  = random_128();
  endfunction

  // Plan groups back to back or with idle gaps in which step, key and block
  // change at random. The result must stay on keystream from the group's
  // start + 16 until the next group's start + 1.
  function automatic void make_plan();
    int cycle = 0;
    int start = -1;
    logic [127:0] result;

    for (int n = 0; n < Cycles; n++) begin
      plan_check[n] = 1'b0;
      plan_idle(n);
    end

    for (int g = 0; g < Groups; g++) begin
      logic [255:0] key;
      logic [127:0] plain;

      if (g == 0) begin
        key   = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
        plain = 128'h00112233445566778899aabbccddeeff;
      end else begin
        key   = {random_128(), random_128()};
        plain = random_128();
      end
      expand_key(key);

      if (g % 3 == 2) cycle += 1 + $urandom_range(0, 5);

      // mark the previous result until this group's step 0 reaches the state
      if (start >= 0) begin
        for (int n = start + 16; n <= cycle + 1; n++) begin
          plan_check[n]  = 1'b1;
          plan_expect[n] = result;
        end
      end

      start = cycle;
      for (int s = 0; s < 16; s++) begin
        plan_active[cycle] = 1'b1;
        plan_step[cycle]   = 4'(s);
        plan_key[cycle]    = (s < 15) ? round_keys[s] : random_128();
        plan_block[cycle]  = (s == 0) ? plain : random_128();
        cycle++;
      end

      result = encrypt(plain);
      if (g == 0 && result != 128'h8ea2b7ca516745bfeafc49904b496089) begin
        $display("FAIL: reference model misses the FIPS-197 C.3 vector");
        $fatal(1);
      end
    end

    for (int n = start + 16; n <= start + 24; n++) begin
      plan_check[n]  = 1'b1;
      plan_expect[n] = result;
    end
    plan_length = start + 25;
  endfunction

  initial begin
    $display("building the reference S-box");
    build_sbox();

    // check the S-box exhaustively
    for (int a = 0; a < 256; a++) begin
      sbox_in = 8'(a);
      #1;
      checks++;
      if (sbox_out !== sbox_table[a]) begin
        errors++;
        if (errors < 10) $display("S-box mismatch: in %02x, got %02x, want %02x", a, sbox_out, sbox_table[a]);
      end
    end
    $display("S-box: 256 inputs checked, %0d errors", errors);

    make_plan();
    $display("lane: %0d groups over %0d cycles", Groups, plan_length);

    // reset with the lane active, then idle
    rst       = 1'b1;
    active    = 1'b1;
    step      = 4'd3;
    round_key = random_128();
    block     = random_128();
    repeat (4) @(negedge clk);
    rst    = 1'b0;
    active = 1'b0;
    repeat (2) @(negedge clk);

    // run the plan, checking before each drive
    for (int n = 0; n < plan_length; n++) begin
      if (plan_check[n]) begin
        checks++;
        if (keystream !== plan_expect[n]) begin
          errors++;
          if (errors < 10) begin
            $display("lane mismatch in cycle %0d: got %032x, want %032x",
                     n, keystream, plan_expect[n]);
          end
        end
      end
      active    = plan_active[n];
      step      = plan_step[n];
      round_key = plan_key[n];
      block     = plan_block[n];
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS: aes_lane_tb, %0d checks", checks);
    end else begin
      $display("FAIL: aes_lane_tb, %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
    $finish;
  end

endmodule
