// Core reset skew testbench

`timescale 1ns/1ps

// One copy of the core side with its counter SRAM
module reset_skew_core_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        creq,
  input  logic        cwrite,
  input  logic [9:0]  caddr,
  input  logic [31:0] cwdata,
  output logic        cack,
  input  logic        count_valid,
  input  logic        count_failed,
  input  logic [2:0]  count_stream,
  input  logic        read_req,
  input  logic [4:0]  read_slot,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_slot
);

  logic rst_n_sync;
  logic rst;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Firmware registers, quiet peers
  logic [31:0]  crdata;
  logic         cerror;
  logic [4:0]   stream_valid;
  logic [39:0]  stream_id;
  logic [15:0]  bind_valid;
  logic [47:0]  bind_stream;
  logic         ae_set;
  logic         ae_clear;
  logic [15:0]  ae_mask;
  logic         unlock;
  logic [4:0]   unlock_mask;
  logic         err_clear;
  logic [255:0] kx_key;
  logic         kx_install;
  logic         kx_invalidate;
  logic         kx_keyset;
  logic [3:0]   kx_ssidx;
  logic         fwx_req;
`ifndef RESET_SKEW_WITHOUT_NOTICE
  logic         fwx_pre;
`endif
  logic         fwx_we;
  logic [6:0]   fwx_addr;
  logic [63:0]  fwx_wdata;
  logic         fwx_gnt;
  logic [63:0]  aux_rdata;

  core_regs u_core_regs (
    .clk           (clk),
    .rst           (rst),
    .creq          (creq),
`ifndef RESET_SKEW_WITHOUT_NOTICE
    .cnote         (creq),
`endif
    .cack          (cack),
    .cwrite        (cwrite),
    .caddr         (caddr),
    .cwdata        (cwdata),
    .crdata        (crdata),
    .cerror        (cerror),
    .stream_valid  (stream_valid),
    .stream_id     (stream_id),
    .bind_valid    (bind_valid),
    .bind_stream   (bind_stream),
    .ae_set        (ae_set),
    .ae_clear      (ae_clear),
    .ae_mask       (ae_mask),
    .ae_enable     (16'd0),
    .unlock        (unlock),
    .unlock_mask   (unlock_mask),
    .stream_locked (5'd0),
    .err_clear     (err_clear),
    .err_overflow  (1'b0),
    .err_dropped   (16'd0),
    .kx_key        (kx_key),
    .kx_install    (kx_install),
    .kx_invalidate (kx_invalidate),
    .kx_keyset     (kx_keyset),
    .kx_ssidx      (kx_ssidx),
    .kx_busy       (1'b0),
    .kx_result     (2'd0),
    .key_valid     (30'd0),
    .fwx_req       (fwx_req),
`ifndef RESET_SKEW_WITHOUT_NOTICE
    .fwx_pre       (fwx_pre),
`endif
    .fwx_we        (fwx_we),
    .fwx_addr      (fwx_addr),
    .fwx_wdata     (fwx_wdata),
    .fwx_gnt       (fwx_gnt),
    .aux_rdata     (aux_rdata)
  );

  // Stream status words
  logic        stx_req;
  logic        stx_we;
  logic [6:0]  stx_addr;
  logic [63:0] stx_wdata;
  logic        stx_gnt;

  gate_status u_status (
    .clk          (clk),
    .rst          (rst),
    .count_valid  (count_valid),
    .count_failed (count_failed),
    .count_stream (count_stream),
    .stx_req      (stx_req),
    .stx_we       (stx_we),
    .stx_addr     (stx_addr),
    .stx_wdata    (stx_wdata),
    .stx_gnt      (stx_gnt),
    .aux_rdata    (aux_rdata)
  );

  // Counter port and SRAM
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [63:0] lookup_counter;
  logic        lookup_exhausted;
  logic        read_hold;

  ingress_ctr u_ctr (
    .clk              (clk),
    .rst              (rst),
    .read_req         (read_req),
    .read_slot        (read_slot),
    .lookup_valid     (lookup_valid),
    .lookup_slot      (lookup_slot),
    .lookup_counter   (lookup_counter),
    .lookup_exhausted (lookup_exhausted),
    .ctr_ce           (ram_ce),
    .ctr_we           (ram_we),
    .ctr_addr         (ram_addr),
    .ctr_wdata        (ram_wdata),
    .ctr_rdata        (ram_rdata),
    .stx_req          (stx_req),
    .stx_we           (stx_we),
    .stx_addr         (stx_addr),
    .stx_wdata        (stx_wdata),
    .stx_gnt          (stx_gnt),
    .fwx_req          (fwx_req),
`ifndef RESET_SKEW_WITHOUT_NOTICE
    .fwx_pre          (fwx_pre),
`endif
    .fwx_we           (fwx_we),
    .fwx_addr         (fwx_addr),
    .fwx_wdata        (fwx_wdata),
    .fwx_gnt          (fwx_gnt),
    .aux_rdata        (aux_rdata),
    .read_hold        (read_hold)
  );

  sram_128x64 u_ctr_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule

module reset_skew_core_tb;

  localparam logic [9:0] WordCtrAddr = 10'd44;
  localparam logic [9:0] WordCtrLo   = 10'd45;
  localparam logic [9:0] WordCtrHi   = 10'd46;

  localparam int Streams   = 5;
  localparam int Slots     = 30;
  localparam int Words     = 128;
  localparam int GroupSize = 50;

  // Random numbers for the stimulus
  logic [63:0] rng_state = 64'h94D0_49BB_1331_11EB;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int pick(int range);
    return int'(rnd() % 32'(range));
  endfunction

  function automatic bit coin();
    return pick(2) == 1;
  endfunction

  function automatic logic [255:0] next_mask();
    return {rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
  endfunction

  // Count and report errors
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Clock and plusargs
  real  core_period = 1.176;
  real  reset_ns    = 10.0;
  int   seed        = 1;
  int   trials      = 400;
  logic clk         = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("trials=%d", trials)) begin end
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

    reset_ns = 10.0;
    if (8.5 * core_period > reset_ns) reset_ns = 8.5 * core_period;
    $display("reset_skew_core_tb: core %.3f ns, reset %.2f ns, seed %0d, %0d trials",
             core_period, reset_ns, seed, trials);

    forever #(core_period / 2.0) clk = ~clk;
  end

  // Stimulus into both copies
  logic        rst_n_a = 1'b0;
  logic        rst_n_b = 1'b0;
  logic        creq = 1'b0;
  logic        cwrite = 1'b0;
  logic [9:0]  caddr = '0;
  logic [31:0] cwdata = '0;
  logic        count_valid = 1'b0;
  logic        count_failed = 1'b0;
  logic [2:0]  count_stream = '0;
  logic        read_req = 1'b0;
  logic [4:0]  read_slot = '0;
  logic        lookup_valid = 1'b0;
  logic [4:0]  lookup_slot = '0;
  logic        cack_a;
  logic        cack_b;
  int          base = 0;

  reset_skew_core_copy copy_a (
    .clk          (clk),
    .rst_n        (rst_n_a),
    .creq         (creq),
    .cwrite       (cwrite),
    .caddr        (caddr),
    .cwdata       (cwdata),
    .cack         (cack_a),
    .count_valid  (count_valid),
    .count_failed (count_failed),
    .count_stream (count_stream),
    .read_req     (read_req),
    .read_slot    (read_slot),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot)
  );

  reset_skew_core_copy copy_b (
    .clk          (clk),
    .rst_n        (rst_n_b),
    .creq         (creq),
    .cwrite       (cwrite),
    .caddr        (caddr),
    .cwdata       (cwdata),
    .cack         (cack_b),
    .count_valid  (count_valid),
    .count_failed (count_failed),
    .count_stream (count_stream),
    .read_req     (read_req),
    .read_slot    (read_slot),
    .lookup_valid (lookup_valid),
    .lookup_slot  (lookup_slot)
  );

  // Trial settings
  bit active = 1'b0;
  bit halted = 1'b0;
  int count_percent = 0;
  int read_percent = 0;
  bit lookups_on = 1'b0;
  int target = 0;
  int halted_cycles = 0;
  int drop_delay = 1;

  // Counts offered before the reset
  int failed_offered [Streams];
  int dropped_offered [Streams];
  int lookups_offered [Slots];

  // Firmware requests, one at a time
  // In a reset, drop the request a few cycles later, as the fab side does once it
  // sees the core reset.
  typedef struct packed {
    logic        write;
    logic [9:0]  word;
    logic [31:0] data;
    int          gap;
  } request_t;

  request_t requests[$];
  request_t current;
  int       request_phase = 0;
  int       request_wait = 0;
  bit       high_started = 1'b0;

  function automatic logic base_cack();
    return base == 0 ? cack_a : cack_b;
  endfunction

  always @(posedge clk) begin
    if (halted) begin
      halted_cycles++;
      if (halted_cycles >= drop_delay) begin
        creq <= 1'b0;
        requests.delete();
        request_phase = 0;
      end
    end else begin
      case (request_phase)
        0: begin
          if (requests.size() > 0 && request_wait >= requests[0].gap) begin
            current = requests.pop_front();
            creq   <= 1'b1;
            cwrite <= current.write;
            caddr  <= current.word;
            cwdata <= current.data;
            high_started  = 1'b0;
            request_phase = 1;
          end else begin
            request_wait++;
          end
        end
        1: begin
          if (current.word == WordCtrHi && (base == 0 ? copy_a.fwx_req : copy_b.fwx_req) === 1'b1) begin
            high_started = 1'b1;
          end
          if (base_cack() === 1'b1) begin
            creq <= 1'b0;
            request_phase = 2;
          end
        end
        default: begin
          if (base_cack() === 1'b0) begin
            request_wait  = 0;
            request_phase = 0;
          end
        end
      endcase
    end
  end

  // Drive failed and dropped counts
  always @(posedge clk) begin
    if (active && !halted && pick(100) < count_percent) begin
      count_valid  <= 1'b1;
      count_failed <= coin();
      count_stream <= 3'(pick(Streams));
    end else begin
      count_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (count_valid && active) begin
      if (count_failed) failed_offered[count_stream]++;
      else dropped_offered[count_stream]++;
    end
  end

  // Drive classifier reads and lookups
  // Reads are at least two cycles apart, each lookup follows its read by one cycle,
  // and no lookup touches the CTR_HI word.
  always @(posedge clk) begin
    logic [4:0] slot;
    if (active && !halted && !read_req && pick(100) < read_percent) begin
      slot = 5'(pick(Slots - 1));
      if (slot >= 5'(target)) slot++;
      read_req  <= 1'b1;
      read_slot <= slot;
    end else begin
      read_req <= 1'b0;
    end
    lookup_valid <= active && !halted && lookups_on && read_req;
    lookup_slot  <= read_slot;
  end

  always @(posedge clk) begin
    if (lookup_valid && active) lookups_offered[lookup_slot]++;
  end

  // Kinds of split edge
  localparam int EdgeCounterStart  = 0;
  localparam int EdgeCounterWait   = 1;
  localparam int EdgeCounterGrant  = 2;
  localparam int EdgeStatusAdd     = 3;
  localparam int EdgeStatusWait    = 4;
  localparam int EdgeStatusGrant   = 5;
  localparam int EdgeAny           = 6;
  localparam int EdgeKinds         = 7;

  string edge_names [EdgeKinds] = '{
    "counter write starting", "counter write waiting", "counter write granted",
    "status write starting", "status write waiting", "status write granted", "any edge"
  };

  int edge_found [EdgeKinds];
  int edge_missed [EdgeKinds];

  // Classify the next edge from the port signals
  // A read granted at the last edge means that the next edge starts the status write.
  bit last_read_grant = 1'b0;

  always @(posedge clk) begin
    last_read_grant = (base == 0 ? copy_a.stx_req && !copy_a.stx_we && copy_a.stx_gnt
                                 : copy_b.stx_req && !copy_b.stx_we && copy_b.stx_gnt) === 1'b1;
  end

  function automatic bit next_edge_is(int kind);
    logic request;
    logic fwx_req;
    logic fwx_we;
    logic fwx_gnt;
    logic stx_req;
    logic stx_we;
    logic stx_gnt;
    if (base == 0) begin
      request = copy_a.u_core_regs.request;
      fwx_req = copy_a.fwx_req;
      fwx_we  = copy_a.fwx_we;
      fwx_gnt = copy_a.fwx_gnt;
      stx_req = copy_a.stx_req;
      stx_we  = copy_a.stx_we;
      stx_gnt = copy_a.stx_gnt;
    end else begin
      request = copy_b.u_core_regs.request;
      fwx_req = copy_b.fwx_req;
      fwx_we  = copy_b.fwx_we;
      fwx_gnt = copy_b.fwx_gnt;
      stx_req = copy_b.stx_req;
      stx_we  = copy_b.stx_we;
      stx_gnt = copy_b.stx_gnt;
    end
    case (kind)
      EdgeCounterStart: return request_phase == 1 && current.word == WordCtrHi && !high_started
                               && request === 1'b1 && fwx_req === 1'b0 && base_cack() === 1'b0;
      EdgeCounterWait:  return fwx_req === 1'b1 && fwx_we === 1'b1 && fwx_gnt === 1'b0;
      EdgeCounterGrant: return fwx_req === 1'b1 && fwx_we === 1'b1 && fwx_gnt === 1'b1;
      EdgeStatusAdd:    return last_read_grant;
      EdgeStatusWait:   return stx_req === 1'b1 && stx_we === 1'b1 && stx_gnt === 1'b0;
      EdgeStatusGrant:  return stx_req === 1'b1 && stx_we === 1'b1 && stx_gnt === 1'b1;
      default:          return 1'b1;
    endcase
  endfunction

  // Mix the registers split by the skewed reset. A bit-select of a variable
  // cannot be forced, so each register is forced whole to its per-bit mix and
  // released at once; it keeps the mix until its own process writes it again.
  logic [255:0] mask;
  logic [255:0] mixed [16];
  string        mix_trace;

  `define RESET_SKEW_MIX(path, width, slot) \
    begin \
      mask = next_mask(); \
      mixed[slot] = '0; \
      mixed[slot][width-1:0] = (copy_a.path & ~mask[width-1:0]) | (copy_b.path & mask[width-1:0]); \
      mix_trace = {mix_trace, $sformatf(" %s %0h|%0h>%0h", `"path`", copy_a.path, copy_b.path, \
                                        mixed[slot][width-1:0])}; \
      if (base == 0) force copy_a.path = {>>{mixed[slot][width-1:0]}}; \
      else force copy_b.path = {>>{mixed[slot][width-1:0]}}; \
    end

  `define RESET_SKEW_RELEASE(path) \
    if (base == 0) release copy_a.path; \
    else release copy_b.path;

  // Force the enum states with raw bits, as split flops would leave them
  /* verilator lint_off ENUMVALUE */
  task automatic mix_registers();
    mix_trace = "";
    `RESET_SKEW_MIX(u_core_regs.state, 3, 0)
    `RESET_SKEW_MIX(u_core_regs.cack, 1, 1)
    `RESET_SKEW_MIX(u_core_regs.fwx_req, 1, 2)
    `RESET_SKEW_MIX(u_core_regs.fwx_we, 1, 3)
    `RESET_SKEW_MIX(u_core_regs.fwx_addr, 7, 4)
    `RESET_SKEW_MIX(u_core_regs.ctr_addr, 7, 5)
    `RESET_SKEW_MIX(u_core_regs.ctr_low, 32, 6)
    `RESET_SKEW_MIX(u_core_regs.ctr_high, 32, 7)
    `RESET_SKEW_MIX(u_core_regs.ctr_kept, 32, 8)
    `RESET_SKEW_MIX(u_core_regs.crdata, 32, 9)
    `RESET_SKEW_MIX(u_core_regs.cerror, 1, 10)
    `RESET_SKEW_MIX(u_status.state, 2, 11)
    `RESET_SKEW_MIX(u_status.current, 3, 12)
    `RESET_SKEW_MIX(u_ctr.wb_valid, 1, 13)
    `RESET_SKEW_MIX(u_ctr.fw_waited, 4, 14)
    #1ps;
    `RESET_SKEW_RELEASE(u_core_regs.state)
    `RESET_SKEW_RELEASE(u_core_regs.cack)
    `RESET_SKEW_RELEASE(u_core_regs.fwx_req)
    `RESET_SKEW_RELEASE(u_core_regs.fwx_we)
    `RESET_SKEW_RELEASE(u_core_regs.fwx_addr)
    `RESET_SKEW_RELEASE(u_core_regs.ctr_addr)
    `RESET_SKEW_RELEASE(u_core_regs.ctr_low)
    `RESET_SKEW_RELEASE(u_core_regs.ctr_high)
    `RESET_SKEW_RELEASE(u_core_regs.ctr_kept)
    `RESET_SKEW_RELEASE(u_core_regs.crdata)
    `RESET_SKEW_RELEASE(u_core_regs.cerror)
    `RESET_SKEW_RELEASE(u_status.state)
    `RESET_SKEW_RELEASE(u_status.current)
    `RESET_SKEW_RELEASE(u_ctr.wb_valid)
    `RESET_SKEW_RELEASE(u_ctr.fw_waited)
  endtask
  /* verilator lint_on ENUMVALUE */

  // Check the copies agree before the split
  task automatic check_in_step(int trial);
    logic [158:0] registers_a;
    logic [158:0] registers_b;
    registers_a = {copy_a.u_core_regs.state, copy_a.u_core_regs.cack, copy_a.u_core_regs.fwx_req,
                   copy_a.u_core_regs.fwx_we, copy_a.u_core_regs.fwx_addr, copy_a.u_core_regs.ctr_addr,
                   copy_a.u_core_regs.ctr_low, copy_a.u_core_regs.ctr_high, copy_a.u_core_regs.ctr_kept,
                   copy_a.u_core_regs.crdata, copy_a.u_core_regs.cerror, copy_a.u_status.state,
                   copy_a.u_status.current, copy_a.u_ctr.wb_valid, copy_a.u_ctr.fw_waited};
    registers_b = {copy_b.u_core_regs.state, copy_b.u_core_regs.cack, copy_b.u_core_regs.fwx_req,
                   copy_b.u_core_regs.fwx_we, copy_b.u_core_regs.fwx_addr, copy_b.u_core_regs.ctr_addr,
                   copy_b.u_core_regs.ctr_low, copy_b.u_core_regs.ctr_high, copy_b.u_core_regs.ctr_kept,
                   copy_b.u_core_regs.crdata, copy_b.u_core_regs.cerror, copy_b.u_status.state,
                   copy_b.u_status.current, copy_b.u_ctr.wb_valid, copy_b.u_ctr.fw_waited};
    if (registers_a !== registers_b) fail($sformatf("trial %0d: copies out of step before the split edge", trial));
    for (int word = 0; word < Words; word++) begin
      if (copy_a.u_ctr_ram.u_macro.mem[word] !== copy_b.u_ctr_ram.u_macro.mem[word]) begin
        fail($sformatf("trial %0d: SRAM word %0d differs between the copies before the split edge", trial, word));
      end
    end
  endtask

  // SRAM backdoor
  logic [63:0] loaded [Words];

  task automatic load_words();
    for (int word = 0; word < Words; word++) begin
      loaded[word] = {rnd(), rnd()};
      copy_a.u_ctr_ram.u_macro.mem[word] = loaded[word];
      copy_b.u_ctr_ram.u_macro.mem[word] = loaded[word];
    end
  endtask

  function automatic logic [63:0] base_word(int word);
    return base == 0 ? copy_a.u_ctr_ram.u_macro.mem[word] : copy_b.u_ctr_ram.u_macro.mem[word];
  endfunction

  // Outcome counts
  int counter_written = 0;
  int status_written = 0;
  int group_counter = 0;
  int group_status = 0;
  int group_errors = 0;

  // Check every SRAM word
  // Each holds its loaded value or the whole value of a write in progress: the CTR_HI
  // write, a status word plus counts of its own stream, or a counter plus its lookups.
  task automatic check_words(string label, logic [63:0] counter_value);
    for (int word = 0; word < Words; word++) begin
      logic [63:0] value;
      logic [31:0] failed_added;
      logic [31:0] dropped_added;
      logic [63:0] updates;
      int          stream;
      value = base_word(word);
      if (value === loaded[word]) continue;

      if (word == target && value === counter_value) begin
        counter_written++;
        group_counter++;
        continue;
      end

      if (word >= 32 && word < 32 + Streams) begin
        stream        = word - 32;
        failed_added  = value[63:32] - loaded[word][63:32];
        dropped_added = value[31:0] - loaded[word][31:0];
        if (!$isunknown(value) && failed_added <= 32'(failed_offered[stream])
            && dropped_added <= 32'(dropped_offered[stream])) begin
          status_written++;
          group_status++;
          continue;
        end
      end

      if (word < Slots && word != target) begin
        updates = value - loaded[word];
        if (!$isunknown(value) && updates <= 64'(lookups_offered[word])) continue;
      end

      fail($sformatf("%s: SRAM word %0d holds %016h, loaded %016h, not a whole write in progress", label,
                     word, value, loaded[word]));
      $display("  CTR_HI write to word %0d of %016h; counts offered failed/dropped %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
               target, counter_value, failed_offered[0], dropped_offered[0], failed_offered[1],
               dropped_offered[1], failed_offered[2], dropped_offered[2], failed_offered[3],
               dropped_offered[3], failed_offered[4], dropped_offered[4]);
      if (word >= 32 && word < 32 + Streams) begin
        for (int other = 32; other < 32 + Streams; other++) begin
          $display("  status word %0d loaded %016h", other, loaded[other]);
        end
      end
      $display("  mixed (A|B>mix):%s", mix_trace);
    end
  endtask

  task automatic run_trial(int trial);
    int          kind;
    int          cycles;
    bit          found;
    logic [31:0] low;
    logic [31:0] high;
    realtime     edge_time;
    realtime     early;
    realtime     late;
    int          errors_before;
    string       name;
    string       label;
    request_t    item;

    errors_before = errors;
    base   = pick(2);
    kind   = pick(EdgeKinds);
    target = pick(Slots);
    low    = rnd();
    high   = rnd();
    load_words();
    for (int stream = 0; stream < Streams; stream++) begin
      failed_offered[stream]  = 0;
      dropped_offered[stream] = 0;
    end
    for (int slot = 0; slot < Slots; slot++) lookups_offered[slot] = 0;
    count_percent = 15 + pick(50);
    read_percent  = pick(4) == 0 ? 0 : pick(45);
    lookups_on    = pick(4) != 0;
    drop_delay    = 1 + pick(4);

    // Queue CTR_ADDR, CTR_LO and CTR_HI writes
    item = '{write: 1'b1, word: WordCtrAddr, data: 32'(target), gap: pick(4)};
    requests.push_back(item);
    item = '{write: 1'b1, word: WordCtrLo, data: low, gap: pick(6)};
    requests.push_back(item);
    item = '{write: 1'b1, word: WordCtrHi, data: high, gap: pick(12)};
    requests.push_back(item);
    request_wait = 0;
    active = 1'b1;

    // Find the split edge
    found  = 1'b0;
    cycles = 0;
    while (!found && cycles < 150) begin
      @(posedge clk);
      edge_time = $realtime + core_period;
      #1ps;
      cycles++;
      found = next_edge_is(kind) && (kind != EdgeAny || pick(40) == 0);
    end
    if (found) edge_found[kind]++;
    else edge_missed[kind]++;
    name = edge_names[kind];
    if (!found) name = {name, " not found"};
    label = $sformatf("trial %0d: %s, base %s", trial, name, base == 0 ? "A" : "B");
    halted        = 1'b1;
    halted_cycles = 0;
    check_in_step(trial);

    // Reset copy A before the edge, copy B after it
    early = core_period * (0.02 + 0.38 * real'(pick(1000)) / 1000.0);
    late  = core_period * (0.02 + 0.38 * real'(pick(1000)) / 1000.0);
    #(edge_time - early - $realtime);
    rst_n_a = 1'b0;
    @(posedge clk);
    #1ps;
    if ($realtime - edge_time > 0.002 || edge_time - $realtime > 0.002) fail({label, ": edge missed"});
    mix_registers();
    #(edge_time + late - $realtime);
    rst_n_b = 1'b0;
    #(reset_ns);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;

    // Release the reset and let the port go quiet
    repeat (30) @(posedge clk);
    active = 1'b0;
    halted = 1'b0;
    repeat (4) @(posedge clk);

    check_words(label, {high, low});
    if (errors != errors_before) group_errors++;
  endtask

  // Run the trials
  initial begin
    fork
      begin
        #(1ms);
        fail("watchdog expired");
        $fatal(1, "watchdog");
      end
    join_none

    #0.01;
    #(reset_ns);
    rst_n_a = 1'b1;
    rst_n_b = 1'b1;
    repeat (8) @(posedge clk);

    for (int trial = 1; trial <= trials; trial++) begin
      run_trial(trial);
      if (trial % GroupSize == 0 || trial == trials) begin
        $display("reset_skew_core_tb: trials to %0d: %0d counter and %0d status words written, %0d failed",
                 trial, group_counter, group_status, group_errors);
        group_counter = 0;
        group_status  = 0;
        group_errors  = 0;
      end
    end

    for (int kind = 0; kind < EdgeKinds; kind++) begin
      $display("FIGURE %s: %0d split, %0d not found", edge_names[kind], edge_found[kind], edge_missed[kind]);
      if (edge_found[kind] == 0) fail($sformatf("no split at a %s", edge_names[kind]));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "reset_skew_core_tb failed");
    end
  end

endmodule
