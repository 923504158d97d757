// Fab reset skew testbench

`timescale 1ns/1ps

package reset_skew_fab_pkg;

  localparam logic [7:0] EventAeSet      = 8'd1;
  localparam logic [7:0] EventAeClear    = 8'd2;
  localparam logic [7:0] EventUnlock     = 8'd3;
  localparam logic [7:0] EventInstall    = 8'd4;
  localparam logic [7:0] EventInvalidate = 8'd5;
  localparam logic [7:0] EventErrClear   = 8'd6;
  localparam logic [7:0] EventCounter    = 8'd7;

  typedef struct packed {
    logic [255:0] kx_key;
    logic [4:0]   stream_valid;
    logic [39:0]  stream_id;
    logic [15:0]  bind_valid;
    logic [47:0]  bind_stream;
    logic [6:0]   ctr_addr;
    logic [31:0]  ctr_low;
    logic [31:0]  ctr_high;
    logic [15:0]  ae_mask;
    logic [4:0]   unlock_mask;
    logic         kx_keyset;
    logic [3:0]   kx_ssidx;
  } core_state_t;

endpackage

// One copy of the register block
module reset_skew_fab_copy
  import reset_skew_fab_pkg::*;
(
  input  logic        fab_clk,
  input  logic        core_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_n_sync,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresetn
);

  reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (ahb_hresetn)
  );

  // Fab side and crossing
  logic        creq;
`ifndef RESET_SKEW_WITHOUT_NOTICE
  logic        cnote;
`endif
  logic        cack;
  logic        cwrite;
  logic [9:0]  caddr;
  logic [31:0] cwdata;
  logic [31:0] crdata;
  logic        cerror;

  ahb_regs u_ahb_regs (
    .clk             (fab_clk),
    .rst             (~ahb_hresetn),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .creq            (creq),
`ifndef RESET_SKEW_WITHOUT_NOTICE
    .cnote           (cnote),
`endif
    .cack            (cack),
    .cwrite          (cwrite),
    .caddr           (caddr),
    .cwdata          (cwdata),
    .crdata          (crdata),
    .cerror          (cerror)
  );

  // Core side, quiet peers, instant grants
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

  assign fwx_gnt = fwx_req;

  core_regs u_core_regs (
    .clk           (core_clk),
    .rst           (~core_rst_n_sync),
    .creq          (creq),
`ifndef RESET_SKEW_WITHOUT_NOTICE
    .cnote         (cnote),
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
    .aux_rdata     (64'd0)
  );

  // Log commands on every core edge
  logic [79:0] events [$];

  always @(posedge core_clk) begin
    if (ae_set === 1'b1)        events.push_back({EventAeSet, 56'd0, ae_mask});
    if (ae_clear === 1'b1)      events.push_back({EventAeClear, 56'd0, ae_mask});
    if (unlock === 1'b1)        events.push_back({EventUnlock, 67'd0, unlock_mask});
    if (kx_install === 1'b1)    events.push_back({EventInstall, 67'd0, kx_keyset, kx_ssidx});
    if (kx_invalidate === 1'b1) events.push_back({EventInvalidate, 67'd0, kx_keyset, kx_ssidx});
    if (err_clear === 1'b1)     events.push_back({EventErrClear, 72'd0});
    if (fwx_req === 1'b1 && fwx_gnt === 1'b1 && fwx_we === 1'b1) begin
      events.push_back({EventCounter, 1'b0, fwx_addr, fwx_wdata});
    end
  end

endmodule

module reset_skew_fab_tb;

  import reset_skew_fab_pkg::*;

  localparam logic [9:0] WordKey0          = 10'd4;
  localparam logic [9:0] WordKeyInstall    = 10'd12;
  localparam logic [9:0] WordKeyInvalidate = 10'd13;
  localparam logic [9:0] WordStream0       = 10'd16;
  localparam logic [9:0] WordBind0         = 10'd24;
  localparam logic [9:0] WordAeSet         = 10'd41;
  localparam logic [9:0] WordAeClear       = 10'd42;
  localparam logic [9:0] WordLock          = 10'd43;
  localparam logic [9:0] WordCtrAddr       = 10'd44;
  localparam logic [9:0] WordCtrLo         = 10'd45;
  localparam logic [9:0] WordCtrHi         = 10'd46;
  localparam logic [9:0] WordErrStatus     = 10'd48;

  localparam int ResultOkay    = 0;
  localparam int ResultError   = 1;
  localparam int ResultAborted = 2;

  localparam int GroupSize = 50;

  // Crossing of the RTL under test
`ifdef RESET_SKEW_WITHOUT_NOTICE
  localparam bit WriteHolds = 1'b0;
  localparam int StateBits  = 2;
`else
  localparam bit WriteHolds = 1'b1;
  localparam int StateBits  = 3;
`endif

  // Random numbers for the stimulus
  logic [63:0] rng_state = 64'hC2B2_AE3D_27D4_EB4F;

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

  // Clocks and plusargs
  real   core_period = 1.176;
  real   fab_period  = 2.5;
  real   fab_phase   = 0.31;
  real   reset_ns    = 10.0;
  int    seed        = 1;
  int    trials      = 400;
  string wdata_mode  = "either";
  logic  core_clk    = 1'b0;
  logic  fab_clk     = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin end
    if ($value$plusargs("fab_period=%f", fab_period)) begin end
    if ($value$plusargs("fab_phase=%f", fab_phase)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("trials=%d", trials)) begin end
    if ($value$plusargs("wdata=%s", wdata_mode)) begin end
    if (wdata_mode != "kept" && wdata_mode != "cleared" && wdata_mode != "either") begin
      $display("BENCH FAIL: +wdata=%s is none of kept, cleared and either", wdata_mode);
      $fatal(1, "bad plusarg");
    end
    rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

    reset_ns = 10.0;
    if (8.5 * core_period > reset_ns) reset_ns = 8.5 * core_period;
    if (4.5 * fab_period > reset_ns) reset_ns = 4.5 * fab_period;
    $display("reset_skew_fab_tb: core %.3f ns, fab %.3f ns, phase %.3f ns, reset %.2f ns, seed %0d, %0d trials",
             core_period, fab_period, fab_phase, reset_ns, seed, trials);
    $display("reset_skew_fab_tb: write data %s by the master at a fab reset, RTL %s the Hold state",
             wdata_mode == "either" ? "kept or cleared" : wdata_mode, WriteHolds ? "with" : "without");

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join
  end

  // Resets, the fab one per copy
  logic fab_rst_n_a = 1'b0;
  logic fab_rst_n_b = 1'b0;
  logic core_rst_n  = 1'b0;
  logic core_rst_n_sync;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // Bus into both copies
  // The master follows the base copy; both copies answer alike until the split edge.
  int          base = 0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hresp;
  logic        hresetn;
  logic        hreadyout_a;
  logic        hreadyout_b;
  logic        hresp_a;
  logic        hresp_b;
  logic [31:0] hrdata_a;
  logic [31:0] hrdata_b;
  logic        hresetn_a;
  logic        hresetn_b;

  assign hready  = base == 0 ? hreadyout_a : hreadyout_b;
  assign hresp   = base == 0 ? hresp_a : hresp_b;
  assign hresetn = base == 0 ? hresetn_a : hresetn_b;

  reset_skew_fab_copy copy_a (
    .fab_clk         (fab_clk),
    .core_clk        (core_clk),
    .fab_rst_n       (fab_rst_n_a),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hready),
    .ahb_hreadyout   (hreadyout_a),
    .ahb_hresp       (hresp_a),
    .ahb_hrdata      (hrdata_a),
    .ahb_hresetn     (hresetn_a)
  );

  reset_skew_fab_copy copy_b (
    .fab_clk         (fab_clk),
    .core_clk        (core_clk),
    .fab_rst_n       (fab_rst_n_b),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (hsel),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hready),
    .ahb_hreadyout   (hreadyout_b),
    .ahb_hresp       (hresp_b),
    .ahb_hrdata      (hrdata_b),
    .ahb_hresetn     (hresetn_b)
  );

  // AHB-Lite master, reset by ahb_hresetn
  typedef struct packed {
    int          id;
    logic [9:0]  word;
    logic [31:0] data;
    int          gap;
  } transfer_t;

  transfer_t queue[$];
  transfer_t aphase;
  transfer_t dphase;
  bit        aphase_valid = 1'b0;
  bit        dphase_valid = 1'b0;
  int        waited = 0;
  int        next_id = 0;
  int        done_count = 0;
  int        result [int];

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  task automatic drive_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    haddr  <= 12'(rnd());
    hwrite <= coin();
    hsize  <= 3'b010;
  endtask

  always @(posedge fab_clk) begin
    if (hresetn !== 1'b1) begin
      if (aphase_valid) begin
        result[aphase.id] = ResultAborted;
        done_count++;
      end
      if (dphase_valid) begin
        result[dphase.id] = ResultAborted;
        done_count++;
      end
      aphase_valid = 1'b0;
      dphase_valid = 1'b0;
      waited = 0;
      drive_idle();
    end else if (hready) begin
      if (dphase_valid) begin
        result[dphase.id] = hresp ? ResultError : ResultOkay;
        done_count++;
      end
      hwdata <= aphase_valid ? aphase.data : rnd();
      dphase       = aphase;
      dphase_valid = aphase_valid;
      aphase_valid = 1'b0;

      if (queue.size() > 0 && waited >= queue[0].gap) begin
        aphase       = queue.pop_front();
        aphase_valid = 1'b1;
        waited       = 0;
        hsel   <= 1'b1;
        htrans <= 2'b10;
        haddr  <= {aphase.word, 2'b00};
        hwrite <= 1'b1;
        hsize  <= 3'b010;
      end else begin
        if (queue.size() > 0) waited++;
        drive_idle();
      end
    end
  end

  // Clear write-data bits as the master's reset reaches them
  task automatic clear_write_data(logic [31:0] bits);
    hwdata = hwdata & ~bits;
  endtask

  function automatic int queue_write(logic [9:0] word, logic [31:0] data, int gap);
    transfer_t item;
    item.id   = next_id++;
    item.word = word;
    item.data = data;
    item.gap  = gap;
    queue.push_back(item);
    return item.id;
  endfunction

  task automatic wait_done();
    int cycles;
    cycles = 0;
    while (done_count != next_id && cycles < 400) begin
      @(posedge fab_clk);
      cycles++;
    end
    if (done_count != next_id) fail("bus transfers never completed");
  endtask

  // Read the core registers
  function automatic core_state_t read_state(int which);
    core_state_t state;
    if (which == 0) begin
      state.kx_key       = copy_a.u_core_regs.kx_key;
      state.stream_valid = copy_a.u_core_regs.stream_valid;
      state.stream_id    = copy_a.u_core_regs.stream_id;
      state.bind_valid   = copy_a.u_core_regs.bind_valid;
      state.bind_stream  = copy_a.u_core_regs.bind_stream;
      state.ctr_addr     = copy_a.u_core_regs.ctr_addr;
      state.ctr_low      = copy_a.u_core_regs.ctr_low;
      state.ctr_high     = copy_a.u_core_regs.ctr_high;
      state.ae_mask      = copy_a.u_core_regs.ae_mask;
      state.unlock_mask  = copy_a.u_core_regs.unlock_mask;
      state.kx_keyset    = copy_a.u_core_regs.kx_keyset;
      state.kx_ssidx     = copy_a.u_core_regs.kx_ssidx;
    end else begin
      state.kx_key       = copy_b.u_core_regs.kx_key;
      state.stream_valid = copy_b.u_core_regs.stream_valid;
      state.stream_id    = copy_b.u_core_regs.stream_id;
      state.bind_valid   = copy_b.u_core_regs.bind_valid;
      state.bind_stream  = copy_b.u_core_regs.bind_stream;
      state.ctr_addr     = copy_b.u_core_regs.ctr_addr;
      state.ctr_low      = copy_b.u_core_regs.ctr_low;
      state.ctr_high     = copy_b.u_core_regs.ctr_high;
      state.ae_mask      = copy_b.u_core_regs.ae_mask;
      state.unlock_mask  = copy_b.u_core_regs.unlock_mask;
      state.kx_keyset    = copy_b.u_core_regs.kx_keyset;
      state.kx_ssidx     = copy_b.u_core_regs.kx_ssidx;
    end
    return state;
  endfunction

  function automatic bit core_quiet(int which);
    if (which == 0) begin
      return copy_a.creq === 1'b0 && copy_a.cack === 1'b0 && copy_a.u_core_regs.request === 1'b0;
    end
    return copy_b.creq === 1'b0 && copy_b.cack === 1'b0 && copy_b.u_core_regs.request === 1'b0;
  endfunction

  // Wait for the handshake to settle
  task automatic settle();
    int cycles;
    cycles = 0;
    repeat (3) @(posedge fab_clk);
    while (!core_quiet(base) && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!core_quiet(base)) fail("handshake never went idle");
    repeat (8) @(posedge core_clk);
  endtask

  // Model a write's effect on the core
  function automatic bit counter_refused(logic [6:0] address);
    return address == 7'd30 || address == 7'd31 || address > 7'd36;
  endfunction

  function automatic void apply_write(inout core_state_t state, inout logic [79:0] expected[$],
                                      input logic [9:0] word, input logic [31:0] data, output bit error);
    int index;
    error = 1'b0;
    if (word >= WordKey0 && word < WordKey0 + 10'd8) begin
      index = int'(word) - int'(WordKey0);
      state.kx_key[255 - 32 * index -: 32] = data;
    end else if (word >= WordStream0 && word < WordStream0 + 10'd5) begin
      index = int'(word) - int'(WordStream0);
      state.stream_valid[index]       = data[31];
      state.stream_id[8 * index +: 8] = data[7:0];
    end else if (word >= WordBind0 && word < WordBind0 + 10'd16) begin
      index = int'(word) - int'(WordBind0);
      state.bind_valid[index]          = data[31];
      state.bind_stream[3 * index +: 3] = data[2:0];
    end else begin
      case (word)
        WordKeyInstall: begin
          state.kx_keyset = data[8];
          state.kx_ssidx  = data[3:0];
          expected.push_back({EventInstall, 67'd0, data[8], data[3:0]});
        end
        WordKeyInvalidate: begin
          state.kx_keyset = data[8];
          state.kx_ssidx  = data[3:0];
          expected.push_back({EventInvalidate, 67'd0, data[8], data[3:0]});
        end
        WordAeSet: begin
          state.ae_mask = data[15:0];
          expected.push_back({EventAeSet, 56'd0, data[15:0]});
        end
        WordAeClear: begin
          state.ae_mask = data[15:0];
          expected.push_back({EventAeClear, 56'd0, data[15:0]});
        end
        WordLock: begin
          state.unlock_mask = data[4:0];
          expected.push_back({EventUnlock, 67'd0, data[4:0]});
        end
        WordCtrAddr: state.ctr_addr = data[6:0];
        WordCtrLo:   state.ctr_low  = data;
        WordCtrHi: begin
          if (counter_refused(state.ctr_addr)) begin
            error = 1'b1;
          end else begin
            state.ctr_high = data;
            expected.push_back({EventCounter, 1'b0, state.ctr_addr, data, state.ctr_low});
          end
        end
        WordErrStatus: if (data[0]) expected.push_back({EventErrClear, 72'd0});
        default: ;
      endcase
    end
  endfunction

  // Names for the report
  function automatic string word_name(logic [9:0] word);
    if (word >= WordKey0 && word < WordKey0 + 10'd8) return $sformatf("KEY%0d", word - WordKey0);
    if (word >= WordStream0 && word < WordStream0 + 10'd5) return $sformatf("STREAM%0d", word - WordStream0);
    if (word >= WordBind0 && word < WordBind0 + 10'd16) return $sformatf("BIND%0d", word - WordBind0);
    case (word)
      WordKeyInstall:    return "KEY_INSTALL";
      WordKeyInvalidate: return "KEY_INVALIDATE";
      WordAeSet:         return "AE_SET";
      WordAeClear:       return "AE_CLEAR";
      WordLock:          return "LOCK";
      WordCtrAddr:       return "CTR_ADDR";
      WordCtrLo:         return "CTR_LO";
      WordCtrHi:         return "CTR_HI";
      WordErrStatus:     return "ERR_STATUS";
      default:           return $sformatf("word %0d", word);
    endcase
  endfunction

  function automatic string event_text(logic [79:0] item);
    case (item[79:72])
      EventAeSet:      return $sformatf("ae_set mask %04h", item[15:0]);
      EventAeClear:    return $sformatf("ae_clear mask %04h", item[15:0]);
      EventUnlock:     return $sformatf("unlock mask %02h", item[4:0]);
      EventInstall:    return $sformatf("kx_install set %0d ssidx %0d", item[4], item[3:0]);
      EventInvalidate: return $sformatf("kx_invalidate set %0d ssidx %0d", item[4], item[3:0]);
      EventErrClear:   return "err_clear";
      EventCounter:    return $sformatf("counter word %0d <= %016h", item[70:64], item[63:0]);
      default:         return $sformatf("unknown %020h", item);
    endcase
  endfunction

  function automatic bit same_events(logic [79:0] got[$], logic [79:0] expected[$]);
    if (got.size() != expected.size()) return 1'b0;
    foreach (got[i]) if (got[i] !== expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Report fields changed by the trial
  task automatic report_field(string name, logic [255:0] got, logic [255:0] unchanged, logic [255:0] changed);
    if (got !== unchanged) begin
      $display("  %s: %0h, before the cut write %0h, after it alone %0h", name, got, unchanged, changed);
    end
  endtask

  task automatic report_state(core_state_t got, core_state_t unchanged, core_state_t changed);
    for (int i = 0; i < 8; i++) begin
      report_field($sformatf("KEY%0d (kx_key)", i), 256'(got.kx_key[255 - 32 * i -: 32]),
                   256'(unchanged.kx_key[255 - 32 * i -: 32]), 256'(changed.kx_key[255 - 32 * i -: 32]));
    end
    report_field("stream_valid", 256'(got.stream_valid), 256'(unchanged.stream_valid), 256'(changed.stream_valid));
    report_field("stream_id", 256'(got.stream_id), 256'(unchanged.stream_id), 256'(changed.stream_id));
    report_field("bind_valid", 256'(got.bind_valid), 256'(unchanged.bind_valid), 256'(changed.bind_valid));
    report_field("bind_stream", 256'(got.bind_stream), 256'(unchanged.bind_stream), 256'(changed.bind_stream));
    report_field("ctr_addr", 256'(got.ctr_addr), 256'(unchanged.ctr_addr), 256'(changed.ctr_addr));
    report_field("ctr_low", 256'(got.ctr_low), 256'(unchanged.ctr_low), 256'(changed.ctr_low));
    report_field("ctr_high", 256'(got.ctr_high), 256'(unchanged.ctr_high), 256'(changed.ctr_high));
    report_field("ae_mask", 256'(got.ae_mask), 256'(unchanged.ae_mask), 256'(changed.ae_mask));
    report_field("unlock_mask", 256'(got.unlock_mask), 256'(unchanged.unlock_mask), 256'(changed.unlock_mask));
    report_field("kx_keyset", 256'(got.kx_keyset), 256'(unchanged.kx_keyset), 256'(changed.kx_keyset));
    report_field("kx_ssidx", 256'(got.kx_ssidx), 256'(unchanged.kx_ssidx), 256'(changed.kx_ssidx));
  endtask

  // Mix the registers split by the skewed reset. A bit-select of a variable
  // cannot be forced, so each register is forced whole to its per-bit mix and
  // released at once; it keeps the mix until its own process writes it again.
  logic [255:0] mask;
  logic [255:0] mixed [14];
  string        mix_trace;

  `define RESET_SKEW_MIX(path, width, slot) \
    begin \
      mask = next_mask(); \
      mixed[slot] = '0; \
      mixed[slot][width-1:0] = (copy_a.u_ahb_regs.path & ~mask[width-1:0]) | (copy_b.u_ahb_regs.path & mask[width-1:0]); \
      mix_trace = {mix_trace, $sformatf(" %s %0h|%0h>%0h", `"path`", copy_a.u_ahb_regs.path, \
                                        copy_b.u_ahb_regs.path, mixed[slot][width-1:0])}; \
      if (base == 0) force copy_a.u_ahb_regs.path = {>>{mixed[slot][width-1:0]}}; \
      else force copy_b.u_ahb_regs.path = {>>{mixed[slot][width-1:0]}}; \
    end

  `define RESET_SKEW_RELEASE(path) \
    if (base == 0) release copy_a.u_ahb_regs.path; \
    else release copy_b.u_ahb_regs.path;

  // Force the enum state with raw bits, as a split flop would leave it
  /* verilator lint_off ENUMVALUE */
  task automatic mix_registers();
    mix_trace = "";
    `RESET_SKEW_MIX(state, StateBits, 0)
    `RESET_SKEW_MIX(status_write, 1, 1)
    `RESET_SKEW_MIX(ahb_hreadyout, 1, 2)
    `RESET_SKEW_MIX(ahb_hresp, 1, 3)
    `RESET_SKEW_MIX(ahb_hrdata, 32, 4)
    `RESET_SKEW_MIX(reset_seen, 1, 5)
    `RESET_SKEW_MIX(creq, 1, 6)
    `RESET_SKEW_MIX(pend_write, 1, 7)
    `RESET_SKEW_MIX(pend_word, 10, 8)
    `RESET_SKEW_MIX(cwrite, 1, 9)
    `RESET_SKEW_MIX(caddr, 10, 10)
    `RESET_SKEW_MIX(cwdata, 32, 11)
`ifndef RESET_SKEW_WITHOUT_NOTICE
    `RESET_SKEW_MIX(cnote, 1, 12)
    `RESET_SKEW_MIX(pend_wdata, 32, 13)
`endif
    #1ps;
    `RESET_SKEW_RELEASE(state)
    `RESET_SKEW_RELEASE(status_write)
    `RESET_SKEW_RELEASE(ahb_hreadyout)
    `RESET_SKEW_RELEASE(ahb_hresp)
    `RESET_SKEW_RELEASE(ahb_hrdata)
    `RESET_SKEW_RELEASE(reset_seen)
    `RESET_SKEW_RELEASE(creq)
    `RESET_SKEW_RELEASE(pend_write)
    `RESET_SKEW_RELEASE(pend_word)
    `RESET_SKEW_RELEASE(cwrite)
    `RESET_SKEW_RELEASE(caddr)
    `RESET_SKEW_RELEASE(cwdata)
`ifndef RESET_SKEW_WITHOUT_NOTICE
    `RESET_SKEW_RELEASE(cnote)
    `RESET_SKEW_RELEASE(pend_wdata)
`endif
  endtask
  /* verilator lint_on ENUMVALUE */

  // Check the copies agree before the split
  task automatic check_in_step(int trial);
    logic [StateBits + 93:0] fab_a;
    logic [StateBits + 93:0] fab_b;
    fab_a = {copy_a.u_ahb_regs.state, copy_a.u_ahb_regs.status_write, copy_a.u_ahb_regs.ahb_hreadyout,
             copy_a.u_ahb_regs.ahb_hresp, copy_a.u_ahb_regs.ahb_hrdata, copy_a.u_ahb_regs.reset_seen,
             copy_a.u_ahb_regs.creq, copy_a.u_ahb_regs.pend_write, copy_a.u_ahb_regs.pend_word,
             copy_a.u_ahb_regs.cwrite, copy_a.u_ahb_regs.caddr, copy_a.u_ahb_regs.cwdata,
             copy_a.cack, copy_a.cerror, hresetn_a};
    fab_b = {copy_b.u_ahb_regs.state, copy_b.u_ahb_regs.status_write, copy_b.u_ahb_regs.ahb_hreadyout,
             copy_b.u_ahb_regs.ahb_hresp, copy_b.u_ahb_regs.ahb_hrdata, copy_b.u_ahb_regs.reset_seen,
             copy_b.u_ahb_regs.creq, copy_b.u_ahb_regs.pend_write, copy_b.u_ahb_regs.pend_word,
             copy_b.u_ahb_regs.cwrite, copy_b.u_ahb_regs.caddr, copy_b.u_ahb_regs.cwdata,
             copy_b.cack, copy_b.cerror, hresetn_b};
    if (fab_a !== fab_b) fail($sformatf("trial %0d: copies out of step before the split edge", trial));
`ifndef RESET_SKEW_WITHOUT_NOTICE
    if ({copy_a.u_ahb_regs.cnote, copy_a.u_ahb_regs.pend_wdata}
        !== {copy_b.u_ahb_regs.cnote, copy_b.u_ahb_regs.pend_wdata}) begin
      fail($sformatf("trial %0d: notice or held write data out of step before the split edge", trial));
    end
`endif
  endtask

  // Pairs of writes
  // The first write completes; the fab reset cuts the second.
  localparam int PairKey        = 0;
  localparam int PairLock       = 1;
  localparam int PairEnable     = 2;
  localparam int PairCounter    = 3;
  localparam int PairTable      = 4;
  localparam int PairUnlock     = 5;
  localparam int PairCounterLow = 6;
  localparam int PairRandom     = 7;
  localparam int PairKinds      = 8;

  logic [9:0] writable [35];

  initial begin
    int count;
    count = 0;
    for (int word = 4; word <= 13; word++) writable[count++] = 10'(word);
    for (int word = 16; word <= 20; word++) writable[count++] = 10'(word);
    for (int word = 24; word <= 39; word++) writable[count++] = 10'(word);
    for (int word = 41; word <= 44; word++) writable[count++] = 10'(word);
  end

  function automatic logic [9:0] random_word();
    case (pick(5))
      0: return WordCtrLo;
      1: return WordCtrHi;
      2: return WordErrStatus;
      default: return writable[pick(35)];
    endcase
  endfunction

  task automatic choose_pair(int kind, output logic [9:0] first_word, output logic [31:0] first_data,
                             output logic [9:0] second_word, output logic [31:0] second_data);
    case (kind)
      PairKey: begin
        first_word  = WordKey0 + 10'(pick(8));
        second_word = coin() ? WordKey0 + 10'((int'(first_word) - int'(WordKey0) + 1) % 8) : WordKey0 + 10'(pick(8));
        first_data  = coin() ? 32'hAAAA_AAAA : rnd();
        second_data = coin() ? ~first_data : rnd();
      end
      PairLock: begin
        first_word  = WordLock;
        second_word = WordCtrAddr;
        if (pick(4) == 0) {first_word, second_word} = {WordCtrAddr, WordLock};
        first_data  = rnd();
        second_data = rnd();
      end
      PairEnable: begin
        first_word  = coin() ? WordAeSet : WordAeClear;
        second_word = pick(4) == 0 ? first_word : (first_word == WordAeSet ? WordAeClear : WordAeSet);
        first_data  = rnd();
        second_data = rnd();
      end
      PairCounter: begin
        first_word  = WordCtrLo;
        second_word = WordCtrHi;
        if (pick(4) == 0) first_word = coin() ? WordCtrHi : WordCtrAddr;
        first_data  = rnd();
        second_data = rnd();
      end
      PairTable: begin
        first_word  = coin() ? WordStream0 + 10'(pick(5)) : WordBind0 + 10'(pick(16));
        second_word = coin() ? WordStream0 + 10'(pick(5)) : WordBind0 + 10'(pick(16));
        first_data  = rnd();
        second_data = coin() ? ~first_data : rnd();
      end
      PairUnlock: begin
        first_word  = coin() ? WordCtrAddr : random_word();
        second_word = WordLock;
        first_data  = rnd();
        second_data = rnd();
      end
      PairCounterLow: begin
        first_word  = coin() ? WordCtrHi : WordCtrLo;
        second_word = WordCtrLo;
        first_data  = rnd();
        second_data = coin() ? ~first_data : rnd();
      end
      default: begin
        first_word  = random_word();
        second_word = random_word();
        first_data  = rnd();
        second_data = rnd();
      end
    endcase
  endtask

  // Edges of the cut write
  localparam int EdgeTake    = 0;
  localparam int EdgeLaunch  = 1;
  localparam int EdgeHold    = 2;
  localparam int EdgeRequest = 3;
  localparam int EdgeKinds   = 4;
  localparam int RaiseEdge   = WriteHolds ? EdgeHold : EdgeLaunch;

  function automatic string edge_name(int kind);
    case (kind)
      EdgeTake:   return "at the take edge";
      EdgeLaunch: return "at the end of Launch";
      EdgeHold:   return "at the end of Hold";
      default:    return "in Request";
    endcase
  endfunction

  function automatic string base_state();
    return base == 0 ? copy_a.u_ahb_regs.state.name() : copy_b.u_ahb_regs.state.name();
  endfunction

  function automatic logic base_ack();
    return base == 0 ? copy_a.u_ahb_regs.ack : copy_b.u_ahb_regs.ack;
  endfunction

  function automatic logic base_creq();
    return base == 0 ? copy_a.u_ahb_regs.creq : copy_b.u_ahb_regs.creq;
  endfunction

  // Find the split edge
  // The edge that ends Launch takes HWDATA. A write leaves Launch at once where the
  // RTL has the Hold state, and otherwise only once the previous acknowledge has
  // fallen; the edge that ends Hold raises creq.
  task automatic find_edge(int kind, int second_id, output bit found, output realtime edge_time);
    int      cycles;
    bit      hit;
    bit      in_data;
    realtime last_edge;
    found  = 1'b0;
    cycles = 0;
    while (!found && cycles < 200) begin
      @(posedge fab_clk);
      last_edge = $realtime;
      #1ps;
      cycles++;
      in_data = dphase_valid && dphase.id == second_id;
      case (kind)
        EdgeTake:   hit = aphase_valid && aphase.id == second_id && hready === 1'b1;
        EdgeLaunch: hit = in_data && base_state() == "Launch" && (WriteHolds || base_ack() === 1'b0);
        EdgeHold:   hit = in_data && base_state() == "Hold" && base_ack() === 1'b0;
        default:    hit = in_data && base_creq() === 1'b1;
      endcase
      if (hit) begin
        found     = 1'b1;
        edge_time = last_edge + fab_period;
      end
    end
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Outcome counts
  int took_effect [EdgeKinds] = '{default: 0};
  int no_effect [EdgeKinds] = '{default: 0};
  int cleared_trials = 0;
  int replayed_trials = 0;
  int group_took = 0;
  int group_none = 0;
  int group_errors = 0;

  task automatic run_trial(int trial);
    int           kind;
    int           edge_kind;
    int           first_id;
    int           second_id;
    int           first_gap;
    int           second_gap;
    logic [9:0]   first_word;
    logic [9:0]   second_word;
    logic [31:0]  first_data;
    logic [31:0]  second_data;
    logic [6:0]   counter_address;
    core_state_t  start_state;
    core_state_t  after_first;
    core_state_t  after_second;
    core_state_t  final_state;
    logic [79:0]  expected_first[$];
    logic [79:0]  expected_second[$];
    logic [79:0]  got[$];
    bit           first_error;
    bit           second_error;
    bit           cleared;
    bit           replay;
    bit           found;
    realtime      edge_time;
    realtime      early;
    realtime      late;
    realtime      early_clear;
    realtime      late_clear;
    logic [31:0]  early_bits;
    int           errors_before;
    string        label;

    errors_before = errors;
    base = pick(2);
    kind = pick(PairKinds);
    choose_pair(kind, first_word, first_data, second_word, second_data);
    case (wdata_mode)
      "kept":    cleared = 1'b0;
      "cleared": cleared = 1'b1;
      default:   cleared = coin();
    endcase

    // Choose the split edge
    if (cleared) begin
      case (pick(4))
        0:       edge_kind = EdgeHold;
        1:       edge_kind = EdgeRequest;
        default: edge_kind = EdgeLaunch;
      endcase
    end else begin
      case (pick(8))
        0:       edge_kind = EdgeTake;
        1:       edge_kind = EdgeRequest;
        2, 3, 4: edge_kind = EdgeHold;
        default: edge_kind = EdgeLaunch;
      endcase
    end
    if (edge_kind == EdgeHold && !WriteHolds) edge_kind = EdgeLaunch;

    // Spread the pair over the phases of the two clocks
    // Each trial starts on a core edge, and a 1.1 ns fab clock against a 2.3 ns core
    // clock repeats its phases only every 23 fab cycles. A second write that waits
    // long enough finds the previous acknowledge fallen, so its request does not
    // rise in step with the core clock.
    first_gap  = pick(24);
    second_gap = pick(3) == 0 ? pick(24) : 0;

    // Time the resets and the master's clearing
    // Copy A's reset stands for fab_rst_n falling; the master clears the early bits
    // of HWDATA before the edge and the rest after it.
    early       = fab_period * (0.02 + 0.38 * real'(pick(1000)) / 1000.0);
    late        = fab_period * (0.02 + 0.38 * real'(pick(1000)) / 1000.0);
    early_bits  = pick(8) == 0 ? '1 : rnd();
    early_clear = early * (0.1 + 0.8 * real'(pick(1000)) / 1000.0);
    late_clear  = late * (0.1 + 1.4 * real'(pick(1000)) / 1000.0);

    // Replay the release 1.7 case now and then
    // Every slave register sees the reset 20 ps after the edge, so nothing is mixed.
    replay = cleared && kind == PairKey && edge_kind == EdgeLaunch && pick(4) == 0;
    if (replay) begin
      base        = 1;
      first_word  = WordKey0 + 10'd2;
      first_data  = 32'hAAAA_AAAA;
      second_word = WordKey0 + 10'd3;
      second_data = 32'h5555_5555;
      early       = 0.130;
      late        = 0.020;
      early_bits  = 32'h0000_FFFF;
      early_clear = 0.100;
      late_clear  = 0.050;
    end

    // Point CTR_ADDR at a word
    // This also brings the copies' ctr_addr back in step, which decides whether a
    // CTR_HI write is refused.
    counter_address = pick(8) == 0 ? 7'(30 + pick(2)) : (pick(4) == 0 ? 7'(32 + pick(5)) : 7'(pick(30)));
    void'(queue_write(WordCtrAddr, 32'(counter_address), 0));
    wait_done();
    settle();

    // Work out both allowed outcomes
    start_state = read_state(base);
    copy_a.events.delete();
    copy_b.events.delete();
    after_first = start_state;
    apply_write(after_first, expected_first, first_word, first_data, first_error);
    after_second = after_first;
    expected_second = expected_first;
    apply_write(after_second, expected_second, second_word, second_data, second_error);

    first_id  = queue_write(first_word, first_data, first_gap);
    second_id = queue_write(second_word, second_data, second_gap);
    label = $sformatf("trial %0d: %s = %08h, then %s = %08h split %s, base %s", trial,
                      word_name(first_word), first_data, word_name(second_word), second_data,
                      edge_name(edge_kind), base == 0 ? "A" : "B");
    if (cleared) label = {label, $sformatf(", HWDATA bits %08h cleared before the edge", early_bits)};
    if (replay) label = {label, ", the release 1.7 case"};

    find_edge(edge_kind, second_id, found, edge_time);
    if (!found) begin
      fail({label, ": edge not found"});
      fab_rst_n_a = 1'b0;
      fab_rst_n_b = 1'b0;
      #(reset_ns);
    end else begin
      check_in_step(trial);

      // Reset copy A before the edge
      wait_until(edge_time - early);
      fab_rst_n_a = 1'b0;
      if (cleared) begin
        #(early_clear);
        clear_write_data(early_bits);
      end
      @(posedge fab_clk);
      #1ps;
      if ($realtime - edge_time > 0.002 || edge_time - $realtime > 0.002) fail({label, ": edge missed"});
      if (!replay) mix_registers();

      // Reset copy B and clear the rest of HWDATA after the edge
      fork
        begin
          wait_until(edge_time + late);
          fab_rst_n_b = 1'b0;
        end
        if (cleared) begin
          wait_until(edge_time + late_clear);
          clear_write_data(~early_bits);
        end
      join
      #(reset_ns);
    end
    fab_rst_n_a = 1'b1;
    fab_rst_n_b = 1'b1;

    // Release the reset and settle
    wait_done();
    settle();

    // Accept an aborted first write at the take edge, which also ends the first
    // write's data phase
    if (result[first_id] != (first_error ? ResultError : ResultOkay)
        && !(edge_kind == EdgeTake && result[first_id] == ResultAborted)) begin
      fail($sformatf("%s: first write answered %0d", label, result[first_id]));
    end

    final_state = read_state(base);
    got         = base == 0 ? copy_a.events : copy_b.events;
    if (final_state === after_first && same_events(got, expected_first)) begin
      no_effect[edge_kind]++;
      group_none++;
    end else if (final_state === after_second && same_events(got, expected_second)) begin
      took_effect[edge_kind]++;
      group_took++;
    end else begin
      fail({label, ": core side neither unchanged nor changed by the cut write alone"});
      report_state(final_state, after_first, after_second);
      foreach (got[i]) $display("  seen %s", event_text(got[i]));
      foreach (expected_second[i]) $display("  the two writes alone give %s", event_text(expected_second[i]));
      $display("  mixed (A|B>mix):%s", replay ? " none" : mix_trace);
    end
    if (cleared) cleared_trials++;
    if (replay) replayed_trials++;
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
    core_rst_n  = 1'b1;
    fab_rst_n_a = 1'b1;
    fab_rst_n_b = 1'b1;
    wait (hresetn_a === 1'b1 && hresetn_b === 1'b1 && core_rst_n_sync === 1'b1);
    repeat (4) @(posedge fab_clk);

    for (int trial = 1; trial <= trials; trial++) begin
      run_trial(trial);
      if (trial % GroupSize == 0 || trial == trials) begin
        $display("reset_skew_fab_tb: trials to %0d: %0d took effect, %0d had none, %0d failed",
                 trial, group_took, group_none, group_errors);
        group_took   = 0;
        group_none   = 0;
        group_errors = 0;
      end
    end

    // Report the outcomes by edge
    // Where the RTL holds a write, creq rises at the end of Hold, otherwise at the
    // end of Launch; splits there must give both outcomes.
    $display("FIGURE cut writes: %0d took effect, %0d had none", took_effect.sum(), no_effect.sum());
    for (int kind = 0; kind < EdgeKinds; kind++) begin
      $display("FIGURE cut writes %s: %0d took effect, %0d had none", edge_name(kind), took_effect[kind],
               no_effect[kind]);
    end
    $display("FIGURE write data cleared by the master: %0d trials, %0d of them the release 1.7 case",
             cleared_trials, replayed_trials);
    if (errors == 0 && (took_effect[RaiseEdge] == 0 || no_effect[RaiseEdge] == 0)) begin
      fail($sformatf("splits %s did not give both outcomes", edge_name(RaiseEdge)));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "reset_skew_fab_tb failed");
    end
  end

endmodule
