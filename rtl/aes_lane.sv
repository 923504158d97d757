// AES-256 round lane

module aes_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         active,
  input  logic [3:0]   step,
  input  logic [127:0] round_key,
  input  logic [127:0] block,
  output logic [127:0] keystream
);

  localparam logic [3:0] StepLoad = 4'd0;
  localparam logic [3:0] StepLast = 4'd14;
  localparam logic [3:0] StepHold = 4'd15;

  logic         input_clk;
  logic         state_clk;
  logic         active_q;
  logic [3:0]   step_q;
  logic [127:0] rk_q;
  logic [127:0] block_q;
  logic [127:0] state;
  logic         state_enable;

  // gate the input registers
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (active | rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  // Keep active_q on the free-running clock. On the gated clock it could
  // never return to zero once active falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  always_ff @(posedge input_clk) begin
    if (rst) begin
      step_q <= StepHold;
    end else begin
      step_q <= step;
    end
  end

  always_ff @(posedge input_clk) begin
    rk_q    <= round_key;
    block_q <= block;
  end

  // Hold the state by gating its clock, also in step 15, which keeps the
  // hold mux out of the round path.
  assign state_enable = (active_q & (step_q != StepHold)) | rst;

  clock_gate u_state_gate (
    .clk     (clk),
    .enable  (state_enable),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  // substitute every byte
  logic [127:0] substituted;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in  (state[127 - 8 * i -: 8]),
      .out (substituted[127 - 8 * i -: 8])
    );
  end

  // shift rows, byte 4c + r takes byte 4((c + r) mod 4) + r
  logic [7:0] shifted [16];

  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[4 * c + r] = substituted[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
    end
  end

  // mix columns, add the round key, or load the block
  logic         load;
  logic         mix_enable;
  logic [127:0] loaded;
  logic [7:0]   base [16];
  logic [127:0] state_next;

  assign load       = (step_q == StepLoad);
  assign mix_enable = (step_q != StepLoad) && (step_q != StepLast);
  assign loaded     = block_q ^ rk_q;

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1B : 8'h00);
  endfunction

  // The column sum is written as byte r plus a term that mix_enable masks.
  // Byte r, the key and the step 0 mux all settle while the term is still
  // being summed, so only an AND and an XOR follow it.
  for (genvar c = 0; c < 4; c++) begin : g_mix
    for (genvar r = 0; r < 4; r++) begin : g_row
      logic [7:0] own, next, other, third;
      logic [7:0] mix_term;

      assign own   = shifted[4 * c + r];
      assign next  = shifted[4 * c + (r + 1) % 4];
      assign other = shifted[4 * c + (r + 2) % 4];
      assign third = shifted[4 * c + (r + 3) % 4];

      assign base[4 * c + r] = load ? loaded[127 - 8 * (4 * c + r) -: 8]
                                    : own ^ rk_q[127 - 8 * (4 * c + r) -: 8];
      assign mix_term = xtime(own ^ next) ^ own ^ next ^ other ^ third;

      assign state_next[127 - 8 * (4 * c + r) -: 8] =
        base[4 * c + r] ^ ({8{mix_enable}} & mix_term);
    end
  end

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  assign keystream = state;

endmodule
