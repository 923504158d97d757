// AES-256 key install and expansion

module key_expand (
  input  logic         clk,
  input  logic         rst,

  // commands from the register block
  input  logic [255:0] kx_key,
  input  logic         kx_install,
  input  logic         kx_invalidate,
  input  logic         kx_keyset,
  input  logic [3:0]   kx_ssidx,
  output logic         kx_busy,
  output logic [1:0]   kx_result,
  output logic [29:0]  key_valid,

  // slots with descriptors in flight
  input  logic [29:0]  slot_busy,

  // accepted install, for the hash key tag
  output logic         accepted,

  // key SRAM writes, taken in free cycles
  output logic         write_request,
  output logic         write_keyset,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_grant,

  // one-block group that encrypts the zero block
  output logic         hash_request,
  output logic [3:0]   hash_ssidx,
  input  logic         hash_launch,
  input  logic         hash_done,
  input  logic [127:0] hash_value
);

  typedef enum logic [1:0] {
    Idle,
    Write,
    Hash,
    HashWait
  } state_t;

  localparam logic [1:0] ResultDone      = 2'd0;
  localparam logic [1:0] ResultValid     = 2'd1;
  localparam logic [1:0] ResultInFlight  = 2'd2;
  localparam logic [1:0] ResultBadSlot   = 2'd3;

  state_t       state;
  logic         keyset;
  logic [3:0]   ssidx;
  logic [3:0]   round;
  logic [7:0]   rcon;
  logic [127:0] current;
  logic [127:0] previous;

  // decode the command slot
  logic [4:0] command_slot;
  logic       command_in_range;

  assign command_slot     = {kx_ssidx, kx_keyset};
  assign command_in_range = (kx_ssidx <= 4'd14);

  // pad to 32 slots, so that ssidx 15 reads a defined zero
  logic [31:0] valid_slots;
  logic [31:0] busy_slots;
  logic        refuse_range;
  logic        refuse_valid;
  logic        refuse_busy;

  assign valid_slots  = {2'b00, key_valid};
  assign busy_slots   = {2'b00, slot_busy};
  assign refuse_range = !command_in_range;
  assign refuse_valid = command_in_range && valid_slots[command_slot];
  assign refuse_busy  = command_in_range && busy_slots[command_slot];

  assign accepted = (state == Idle) && kx_install
                 && !refuse_range && !refuse_valid && !refuse_busy;

  // substitute the last word of the previous round key
  logic [31:0] last_word;
  logic [31:0] sub_input;
  logic [31:0] sub_output;
  logic        next_even;

  assign last_word = current[31:0];
  assign next_even = round[0];
  assign sub_input = next_even ? {last_word[23:0], last_word[31:24]} : last_word;

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in  (sub_input[8 * i +: 8]),
      .out (sub_output[8 * i +: 8])
    );
  end

  // form the next round key from the two before it
  logic [31:0]  temp;
  logic [127:0] next_key;

  assign temp = next_even ? (sub_output ^ {rcon, 24'd0}) : sub_output;

  always_comb begin
    next_key[127:96] = previous[127:96] ^ temp;
    next_key[95:64]  = previous[95:64] ^ next_key[127:96];
    next_key[63:32]  = previous[63:32] ^ next_key[95:64];
    next_key[31:0]   = previous[31:0] ^ next_key[63:32];
  end

  // Round 1 is the low half of the key itself. The round counter holds the
  // number of the key in current, so next_even above refers to round + 1.
  logic [127:0] following_key;

  assign following_key = (round == 4'd0) ? kx_key[127:0] : next_key;

  // sequence the install
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= Idle;
      kx_busy   <= 1'b0;
      kx_result <= ResultDone;
      key_valid <= '0;
    end else begin
      if (kx_invalidate && command_in_range) begin
        key_valid[command_slot] <= 1'b0;
      end

      case (state)
        Idle: begin
          if (kx_install) begin
            if (refuse_range) begin
              kx_result <= ResultBadSlot;
            end else if (refuse_valid) begin
              kx_result <= ResultValid;
            end else if (refuse_busy) begin
              kx_result <= ResultInFlight;
            end else begin
              kx_busy <= 1'b1;
              state   <= Write;
            end
          end
        end

        Write: begin
          if (write_grant && round == 4'd14) begin
            state <= Hash;
          end else if (write_grant && round == 4'd15) begin
            key_valid[{ssidx, keyset}] <= 1'b1;
            kx_busy   <= 1'b0;
            kx_result <= ResultDone;
            state     <= Idle;
          end
        end

        Hash: begin
          if (hash_launch) begin
            state <= HashWait;
          end
        end

        HashWait: begin
          if (hash_done) begin
            state <= Write;
          end
        end

        default: state <= Idle;
      endcase
    end
  end

  // step the key registers
  always_ff @(posedge clk) begin
    if (accepted) begin
      keyset  <= kx_keyset;
      ssidx   <= kx_ssidx;
      round   <= 4'd0;
      rcon    <= 8'h01;
      current <= kx_key[255:128];
    end else if (state == Write && write_grant && round != 4'd14) begin
      round    <= round + 4'd1;
      previous <= current;
      current  <= following_key;
      if (next_even) begin
        rcon <= {rcon[6:0], 1'b0};
      end
    end else if (state == HashWait && hash_done) begin
      round   <= 4'd15;
      current <= hash_value;
    end
  end

  assign write_request = (state == Write);
  assign write_keyset  = keyset;
  assign write_addr    = {ssidx, round};
  assign write_data    = current;

  assign hash_request = (state == Hash);
  assign hash_ssidx   = ssidx;

endmodule
