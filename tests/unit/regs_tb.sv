// Register block testbench

`timescale 1ns/1ps

module regs_tb;

  localparam logic [31:0] IdValue = 32'h1DEC_0100;

  localparam logic [11:0] AddrId            = 12'h000;
  localparam logic [11:0] AddrStatus        = 12'h004;
  localparam logic [11:0] AddrKey0          = 12'h010;
  localparam logic [11:0] AddrKeyInstall    = 12'h030;
  localparam logic [11:0] AddrKeyInvalidate = 12'h034;
  localparam logic [11:0] AddrKeyStatus     = 12'h038;
  localparam logic [11:0] AddrKeyValid      = 12'h03C;
  localparam logic [11:0] AddrStream0       = 12'h040;
  localparam logic [11:0] AddrBind0         = 12'h060;
  localparam logic [11:0] AddrAeEnable      = 12'h0A0;
  localparam logic [11:0] AddrAeSet         = 12'h0A4;
  localparam logic [11:0] AddrAeClear       = 12'h0A8;
  localparam logic [11:0] AddrLock          = 12'h0AC;
  localparam logic [11:0] AddrCtrAddr       = 12'h0B0;
  localparam logic [11:0] AddrCtrLo         = 12'h0B4;
  localparam logic [11:0] AddrCtrHi         = 12'h0B8;
  localparam logic [11:0] AddrErrStatus     = 12'h0C0;

  localparam int StatusOkay    = 0;
  localparam int StatusError   = 1;
  localparam int StatusAborted = 2;

  localparam longint WatchdogNs = 64'd20_000_000;

  // Stimulus random numbers, identical in both simulators
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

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

  // Junk for the crossing outside its window, from a generator of its own
  logic [63:0] junk_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [63:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  // Error count and reporting
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Clocks, with periods and phase from plusargs
  real  core_period = 1.176;
  real  fab_period  = 2.5;
  real  fab_phase   = 0.31;
  real  reset_ns    = 10.0;
  int   seed        = 1;
  logic core_clk    = 1'b0;
  logic fab_clk     = 1'b0;

  initial begin
    if ($value$plusargs("core_period=%f", core_period)) begin end
    if ($value$plusargs("fab_period=%f", fab_period)) begin end
    if ($value$plusargs("fab_phase=%f", fab_phase)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    rng_state  = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    junk_state = junk_state ^ (64'(seed) << 7);

    // The specified minimum, or the cycles it stands for at slower clocks
    reset_ns = 10.0;
    if (8.5 * core_period > reset_ns) reset_ns = 8.5 * core_period;
    if (4.0 * fab_period > reset_ns) reset_ns = 4.0 * fab_period;
    $display("regs_tb: core %.3f ns, fab %.3f ns, phase %.3f ns, reset %.2f ns, seed %0d",
             core_period, fab_period, fab_phase, reset_ns, seed);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join
  end

  // Resets and their synchronizers, as in the top
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic core_rst_n_sync;
  logic ahb_hresetn;
  logic core_rst;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (ahb_hresetn)
  );

  assign core_rst = ~core_rst_n_sync;

  // Flops start at random in two-state runs, so checks wait for a first reset
  logic fab_started = 1'b0;
  logic core_started = 1'b0;
  logic both_started;

  always @(posedge fab_clk) if (ahb_hresetn === 1'b0) fab_started <= 1'b1;
  always @(posedge core_clk) if (core_rst === 1'b1) core_started <= 1'b1;

  assign both_started = fab_started && core_started;

  // Crossing checks start once both resets have been applied and released
  logic checks_on = 1'b0;

  always @(posedge fab_clk) begin
    if (both_started && ahb_hresetn === 1'b1 && core_rst === 1'b0) checks_on <= 1'b1;
  end

  // AHB-Lite bus with a second slave that inserts wait states
  logic        hsel_dut;
  logic        hsel_other;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        other_dphase;
  int          other_wait;

  assign hready = other_dphase ? (other_wait == 0) : ahb_hreadyout;

  // Crossing between the two halves, with junk outside the windows
  logic        creq;
  logic        cnote;
  logic        cack;
  logic        cwrite;
  logic [9:0]  caddr;
  logic [31:0] cwdata;
  logic [31:0] crdata;
  logic        cerror;
  logic        core_window;
  logic        fab_window;
  logic        core_cwrite;
  logic [9:0]  core_caddr;
  logic [31:0] core_cwdata;
  logic        fab_cerror;
  logic [31:0] fab_crdata;
  logic [42:0] core_junk;
  logic [32:0] fab_junk;

  logic        core_note_window;

  assign core_window      = u_core_regs.request;
  assign core_note_window = u_core_regs.request || u_core_regs.notice;
  assign fab_window  = u_ahb_regs.ack;

  always @(posedge core_clk) begin
    logic [63:0] value;
    value = junk();
    core_junk <= value[42:0];
  end

  always @(posedge fab_clk) begin
    logic [63:0] value;
    value = junk();
    fab_junk <= value[32:0];
  end

  assign {core_cwrite, core_caddr} = core_note_window ? {cwrite, caddr} : core_junk[42:32];
  assign core_cwdata               = core_window ? cwdata : core_junk[31:0];
  assign {fab_cerror, fab_crdata}               = fab_window ? {cerror, crdata} : fab_junk;

  // Devices under test
  logic [4:0]   stream_valid;
  logic [39:0]  stream_id;
  logic [15:0]  bind_valid;
  logic [47:0]  bind_stream;
  logic         ae_set;
  logic         ae_clear;
  logic [15:0]  ae_mask;
  logic [15:0]  ae_enable;
  logic         unlock;
  logic [4:0]   unlock_mask;
  logic [4:0]   stream_locked;
  logic         err_clear;
  logic         err_overflow;
  logic [15:0]  err_dropped;
  logic [255:0] kx_key;
  logic         kx_install;
  logic         kx_invalidate;
  logic         kx_keyset;
  logic [3:0]   kx_ssidx;
  logic         kx_busy;
  logic [1:0]   kx_result;
  logic [29:0]  key_valid;
  logic         fwx_req;
  logic         fwx_pre;
  logic         fwx_we;
  logic [6:0]   fwx_addr;
  logic [63:0]  fwx_wdata;
  logic         fwx_gnt;
  logic [63:0]  aux_rdata;

  ahb_regs u_ahb_regs (
    .clk             (fab_clk),
    .rst             (~ahb_hresetn),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .ahb_hsel        (hsel_dut),
    .ahb_haddr       (haddr),
    .ahb_htrans      (htrans),
    .ahb_hwrite      (hwrite),
    .ahb_hsize       (hsize),
    .ahb_hwdata      (hwdata),
    .ahb_hready      (hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .creq            (creq),
    .cnote           (cnote),
    .cack            (cack),
    .cwrite          (cwrite),
    .caddr           (caddr),
    .cwdata          (cwdata),
    .crdata          (fab_crdata),
    .cerror          (fab_cerror)
  );

  core_regs u_core_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .creq          (creq),
    .cnote         (cnote),
    .cack          (cack),
    .cwrite        (core_cwrite),
    .caddr         (core_caddr),
    .cwdata        (core_cwdata),
    .crdata        (crdata),
    .cerror        (cerror),
    .stream_valid  (stream_valid),
    .stream_id     (stream_id),
    .bind_valid    (bind_valid),
    .bind_stream   (bind_stream),
    .ae_set        (ae_set),
    .ae_clear      (ae_clear),
    .ae_mask       (ae_mask),
    .ae_enable     (ae_enable),
    .unlock        (unlock),
    .unlock_mask   (unlock_mask),
    .stream_locked (stream_locked),
    .err_clear     (err_clear),
    .err_overflow  (err_overflow),
    .err_dropped   (err_dropped),
    .kx_key        (kx_key),
    .kx_install    (kx_install),
    .kx_invalidate (kx_invalidate),
    .kx_keyset     (kx_keyset),
    .kx_ssidx      (kx_ssidx),
    .kx_busy       (kx_busy),
    .kx_result     (kx_result),
    .key_valid     (key_valid),
    .fwx_req       (fwx_req),
    .fwx_pre       (fwx_pre),
    .fwx_we        (fwx_we),
    .fwx_addr      (fwx_addr),
    .fwx_wdata     (fwx_wdata),
    .fwx_gnt       (fwx_gnt),
    .aux_rdata     (aux_rdata)
  );

  // Core-side peers: access enables, locks, error status
  logic [4:0]  lock_request;
  logic        lock_load = 1'b0;
  logic        err_load = 1'b0;
  logic        err_overflow_next;
  logic [15:0] err_dropped_next;
  int          ae_set_pulses = 0;
  int          install_pulses = 0;
  int          fwx_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst || !core_started) begin
      ae_enable     <= '0;
      stream_locked <= '0;
      err_overflow  <= 1'b0;
      err_dropped   <= '0;
    end else begin
      if (ae_set) begin
        ae_enable <= ae_enable | ae_mask;
        ae_set_pulses <= ae_set_pulses + 1;
      end else if (ae_clear) begin
        ae_enable <= ae_enable & ~ae_mask;
      end
      if (lock_load) begin
        stream_locked <= lock_request;
      end else if (unlock) begin
        stream_locked <= stream_locked & ~unlock_mask;
      end
      if (err_load) begin
        err_overflow <= err_overflow_next;
        err_dropped  <= err_dropped_next;
      end else if (err_clear) begin
        err_overflow <= 1'b0;
        err_dropped  <= '0;
      end
    end
  end

  // Core-side peer: key install, busy until the test releases it
  logic [255:0] install_key_expected;
  logic [4:0]   install_slot_expected;
  logic [29:0]  slot_in_flight = '0;
  logic         install_hold = 1'b0;
  logic         install_pending;
  logic [4:0]   install_slot;
  logic         valid_load = 1'b0;
  logic [29:0]  valid_request;

  always @(posedge core_clk) begin
    if (core_rst || !core_started) begin
      kx_busy         <= 1'b0;
      kx_result       <= 2'd0;
      key_valid       <= '0;
      install_pending <= 1'b0;
    end else begin
      if (valid_load) begin
        key_valid <= valid_request;
      end
      if (kx_invalidate && kx_ssidx <= 4'd14) begin
        key_valid[{kx_ssidx, kx_keyset}] <= 1'b0;
      end
      if (kx_install) begin
        install_pulses <= install_pulses + 1;
        if (kx_busy) fail("kx_install while busy");
        if (kx_key !== install_key_expected) fail("kx_key is not the staged key at install");
        if ({kx_ssidx, kx_keyset} !== install_slot_expected) fail("kx_ssidx or kx_keyset wrong at install");
        if (kx_ssidx > 4'd14) begin
          kx_result <= 2'd3;
        end else if (key_valid[{kx_ssidx, kx_keyset}]) begin
          kx_result <= 2'd1;
        end else if (slot_in_flight[{kx_ssidx, kx_keyset}]) begin
          kx_result <= 2'd2;
        end else begin
          kx_busy         <= 1'b1;
          install_pending <= 1'b1;
          install_slot    <= {kx_ssidx, kx_keyset};
        end
      end else if (install_pending && !install_hold) begin
        install_pending         <= 1'b0;
        kx_busy                 <= 1'b0;
        kx_result               <= 2'd0;
        key_valid[install_slot] <= 1'b1;
      end
    end
  end

  // Core-side peer: counter SRAM port with stalls and a load valid for one cycle
  logic [63:0] ctr_mem [128];
  int          stall_percent = 0;
  logic        stall_force = 1'b0;
  logic        stall_now;
  logic        read_next = 1'b0;
  logic [63:0] read_data;
  logic [63:0] read_junk;

  always @(posedge core_clk) stall_now <= stall_force || (pick(100) < stall_percent);

  assign fwx_gnt   = fwx_req && !stall_now;
  assign aux_rdata = read_next ? read_data : read_junk;

  always @(posedge core_clk) begin
    read_next <= fwx_gnt && !fwx_we;
    read_junk <= junk();
    if (fwx_gnt && !fwx_we) begin
      read_data <= ctr_mem[fwx_addr];
    end
    if (fwx_gnt && fwx_we && core_started) begin
      ctr_mem[fwx_addr] <= fwx_wdata;
      fwx_writes <= fwx_writes + 1;
    end
  end

  // Check the core side of the crossing
  logic [42:0] core_seen_data;
  logic        core_seen_window = 1'b0;
  logic        core_was_reset = 1'b0;
  logic        fwx_was_waiting = 1'b0;
  logic [71:0] fwx_was_command;
  logic [5:0]  pulses_before = '0;
  int          drain_exits = 0;

  always @(posedge core_clk) begin
    logic [5:0] pulses;
    pulses = {ae_set, ae_clear, unlock, err_clear, kx_install, kx_invalidate};

    // fab side holds the request data from the request's rise until the core lets go
    if (checks_on && (core_seen_window || u_core_regs.u_req_sync.meta === 1'b1)
        && {cwrite, caddr, cwdata} !== core_seen_data) begin
      fail("crossing request data changed inside the core's window");
    end
    core_seen_data   <= {cwrite, caddr, cwdata};
    core_seen_window <= core_window === 1'b1 || u_core_regs.u_req_sync.meta === 1'b1;

    if (checks_on && core_was_reset && (cack !== 1'b0 || fwx_req !== 1'b0 || pulses !== '0)) begin
      fail("core side active in reset");
    end
    core_was_reset <= core_rst;

    if (checks_on && (pulses & pulses_before) != '0) fail("command pulse longer than a cycle");
    pulses_before <= pulses;

    if (checks_on && fwx_was_waiting && fwx_req && {fwx_we, fwx_addr, fwx_wdata} !== fwx_was_command) begin
      fail("counter port request changed before its grant");
    end
    fwx_was_waiting <= fwx_req && !fwx_gnt;
    fwx_was_command <= {fwx_we, fwx_addr, fwx_wdata};

    if (checks_on && core_was_reset && !core_rst && core_window) drain_exits <= drain_exits + 1;
  end

  // Check the fab side of the crossing
  logic [32:0] fab_seen_data;
  logic        fab_seen_window = 1'b0;
  logic        creq_before = 1'b0;
  logic        cack_before = 1'b0;
  logic        fab_was_reset = 1'b0;
  logic        core_reset_seen_before = 1'b0;

  always @(posedge fab_clk) begin
    if (checks_on && (fab_seen_window || u_ahb_regs.u_ack_sync.meta === 1'b1)
        && {cerror, crdata} !== fab_seen_data) begin
      fail("crossing answer changed inside the fab side's window");
    end
    fab_seen_data   <= {cerror, crdata};
    fab_seen_window <= fab_window === 1'b1 || u_ahb_regs.u_ack_sync.meta === 1'b1;

    if (checks_on && creq === 1'b1 && !creq_before && cack_before) fail("request raised while the acknowledge is high");
    creq_before <= creq === 1'b1;
    cack_before <= cack !== 1'b0;

    if (checks_on && (fab_was_reset || core_reset_seen_before) && creq !== 1'b0) begin
      fail("request held through a fab reset or a core reset");
    end
    fab_was_reset          <= ahb_hresetn === 1'b0;
    core_reset_seen_before <= u_ahb_regs.core_in_reset === 1'b1;
  end

  // AHB-Lite protocol checks on the slave's outputs
  logic mon_reset = 1'b0;
  logic mon_core = 1'b0;
  logic mon_misaligned = 1'b0;
  logic mon_local = 1'b0;
  logic mon_error_first = 1'b0;
  logic mon_dphase = 1'b0;

  function automatic bit is_core_address(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return (word >= 10'd4 && word <= 10'd20) || (word >= 10'd24 && word <= 10'd46) || word == 10'd48;
  endfunction

  always @(posedge fab_clk) begin
    logic take;
    logic bad;
    if (ahb_hresetn !== 1'b1 || !fab_started) begin
      if (mon_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("HREADYOUT low or HRESP high in reset");
      end
      mon_reset       <= ahb_hresetn === 1'b0;
      mon_core        <= 1'b0;
      mon_misaligned  <= 1'b0;
      mon_local       <= 1'b0;
      mon_error_first <= 1'b0;
      mon_dphase      <= 1'b0;
    end else begin
      mon_reset <= 1'b0;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("HREADYOUT or HRESP unknown");
      if (mon_core && ahb_hreadyout) fail("HREADYOUT high in the first data-phase cycle of a core access");
      if (mon_misaligned && !(ahb_hresp && !ahb_hreadyout)) fail("no ERROR for a bad size or address");
      if (mon_local && !(ahb_hreadyout && !ahb_hresp)) fail("wait state or ERROR on a zero-wait register");
      if (mon_error_first && !(ahb_hreadyout && ahb_hresp)) fail("ERROR not two cycles");
      if (ahb_hresp && ahb_hreadyout && !mon_error_first) fail("ERROR without its first cycle");
      if (!mon_dphase && !mon_error_first && (!ahb_hreadyout || ahb_hresp)) begin
        fail("response outside a data phase");
      end

      take = hsel_dut && htrans[1] && hready;
      bad  = hsize != 3'b010 || haddr[1:0] != 2'b00;
      mon_core        <= take && !bad && is_core_address(haddr);
      mon_misaligned  <= take && bad;
      mon_local       <= take && !bad && !is_core_address(haddr);
      mon_error_first <= ahb_hresp && !ahb_hreadyout;
      mon_dphase      <= take || (mon_dphase && !hready);
    end
  end

  // AHB master: transfers go through a queue and are pipelined
  typedef struct packed {
    int          id;
    bit          ours;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] expect_data;
    bit          expect_error;
    bit          either;
    int          gap;
    bit          core;
  } xfer_t;

  xfer_t      pending[$];
  xfer_t      aphase;
  xfer_t      dphase;
  bit         aphase_valid = 1'b0;
  bit         dphase_valid = 1'b0;
  int         waited = 0;
  int         next_id = 0;
  int         done_count = 0;
  int         issued_count = 0;
  longint     fab_cycle = 0;
  longint     taken_cycle [int];
  int         result_status [int];
  logic [31:0] result_data [int];
  int         idle_hsel_percent = 30;
  int         first_cycle_offers = 0;

  // Data-phase lengths for the report
  int core_read_min = 1000, core_read_max = 0;
  int core_write_min = 1000, core_write_max = 0;
  int counter_min = 1000, counter_max = 0;

  task automatic finish_transfer(xfer_t item, int status, logic [31:0] data);
    int length;
    result_status[item.id] = status;
    result_data[item.id]    = data;
    done_count++;
    if (status == StatusAborted || !item.ours) return;

    if (!item.either && status != (item.expect_error ? StatusError : StatusOkay)) begin
      fail($sformatf("addr %03h %s: %s response, expected %s", item.addr, item.write ? "write" : "read",
                     status == StatusError ? "ERROR" : "OKAY", item.expect_error ? "ERROR" : "OKAY"));
    end
    if (status == StatusOkay && !item.write && item.check && data !== item.expect_data) begin
      fail($sformatf("addr %03h read %08h, expected %08h", item.addr, data, item.expect_data));
    end

    length = int'(fab_cycle - taken_cycle[item.id]);
    if (item.core && status == StatusOkay && item.gap >= 12) begin
      if ((item.addr == AddrCtrLo && !item.write) || (item.addr == AddrCtrHi && item.write)) begin
        if (length < counter_min) counter_min = length;
        if (length > counter_max) counter_max = length;
      end else if (item.write) begin
        if (length < core_write_min) core_write_min = length;
        if (length > core_write_max) core_write_max = length;
      end else begin
        if (length < core_read_min) core_read_min = length;
        if (length > core_read_max) core_read_max = length;
      end
    end
  endtask

  task automatic drive_idle();
    hsel_dut   <= pick(100) < idle_hsel_percent;
    hsel_other <= 1'b0;
    htrans     <= 2'b00;
    haddr      <= 12'(rnd());
    hwrite     <= coin();
    hsize      <= 3'b010;
  endtask

  task automatic drive_address(xfer_t item);
    hsel_dut   <= item.ours;
    hsel_other <= !item.ours;
    htrans     <= 2'b10;
    haddr      <= item.addr;
    hwrite     <= item.write;
    hsize      <= item.size;
  endtask

  initial begin
    hsel_dut   = 1'b0;
    hsel_other = 1'b0;
    htrans     = 2'b00;
    haddr      = '0;
    hwrite     = 1'b0;
    hsize      = 3'b010;
    hwdata     = '0;
  end

  always @(posedge fab_clk) begin
    logic leaving_reset;
    fab_cycle++;
    leaving_reset = fab_rst_n && u_fab_rst_sync.meta === 1'b1;

    if (ahb_hresetn !== 1'b1 || !fab_started) begin
      // The master is reset by ahb_hresetn; what was on the bus is lost
      if (aphase_valid) finish_transfer(aphase, StatusAborted, '0);
      if (dphase_valid) finish_transfer(dphase, StatusAborted, '0);
      aphase_valid = 1'b0;
      dphase_valid = 1'b0;
      waited = 0;
      drive_idle();
      hsel_dut <= 1'b0;

      // Offer the first transfer in the first cycle out of reset
      if (leaving_reset && pending.size() > 0 && pending[0].gap == 0) begin
        first_cycle_offers++;
        aphase = pending.pop_front();
        aphase_valid = 1'b1;
        drive_address(aphase);
      end
    end else if (hready) begin
      if (dphase_valid) finish_transfer(dphase, ahb_hresp ? StatusError : StatusOkay, ahb_hrdata);
      if (aphase_valid) begin
        taken_cycle[aphase.id] = fab_cycle;
        issued_count++;
        hwdata <= aphase.wdata;
      end else begin
        hwdata <= rnd();
      end
      dphase       = aphase;
      dphase_valid = aphase_valid;
      aphase_valid = 1'b0;

      if (pending.size() > 0 && waited >= pending[0].gap) begin
        aphase = pending.pop_front();
        aphase_valid = 1'b1;
        waited = 0;
        drive_address(aphase);
      end else begin
        if (pending.size() > 0) waited++;
        drive_idle();
      end
    end
  end

  // The other slave answers OKAY after zero to three wait states
  always @(posedge fab_clk) begin
    if (ahb_hresetn !== 1'b1 || !fab_started) begin
      other_dphase <= 1'b0;
      other_wait   <= 0;
    end else if (hready) begin
      other_dphase <= hsel_other && htrans[1];
      other_wait   <= pick(4);
    end else if (other_dphase && other_wait > 0) begin
      other_wait <= other_wait - 1;
    end
  end

  // Register shadow, updated as transfers are queued
  logic [4:0]   sh_stream_valid = '0;
  logic [39:0]  sh_stream_id = '0;
  logic [15:0]  sh_bind_valid = '0;
  logic [47:0]  sh_bind_stream = '0;
  logic [15:0]  sh_ae = '0;
  logic [4:0]   sh_lock = '0;
  logic         sh_overflow = 1'b0;
  logic [15:0]  sh_dropped = '0;
  logic [29:0]  sh_key_valid = '0;
  logic [255:0] sh_key = '0;
  logic [6:0]   sh_ctr_addr = '0;
  logic [31:0]  sh_ctr_low = '0;
  logic [31:0]  sh_ctr_kept = '0;
  logic [63:0]  sh_mem [128];
  logic         sh_reset_seen = 1'b0;
  logic         sh_busy = 1'b0;
  logic [1:0]   sh_result = '0;

  function automatic bit counter_refused(logic [6:0] address);
    return address == 7'd30 || address == 7'd31 || address > 7'd36
        || (address < 7'd30 && sh_key_valid[address[4:0]]);
  endfunction

  function automatic logic [31:0] shadow_read(logic [11:0] address);
    int index;
    if (address >= AddrStream0 && address <= AddrStream0 + 12'h10) begin
      index = int'((address - AddrStream0) >> 2);
      return {sh_stream_valid[index], 23'd0, sh_stream_id[8 * index +: 8]};
    end
    if (address >= AddrBind0 && address <= AddrBind0 + 12'h3C) begin
      index = int'((address - AddrBind0) >> 2);
      return {sh_bind_valid[index], 28'd0, sh_bind_stream[3 * index +: 3]};
    end
    case (address)
      AddrId:        return IdValue;
      AddrStatus:    return {30'd0, sh_reset_seen, 1'b0};
      AddrKeyStatus: return {26'd0, sh_result, 3'd0, sh_busy};
      AddrKeyValid:  return {2'd0, sh_key_valid};
      AddrAeEnable:  return {16'd0, sh_ae};
      AddrLock:      return {27'd0, sh_lock};
      AddrCtrAddr:   return {25'd0, sh_ctr_addr};
      AddrCtrLo: begin
        sh_ctr_kept = sh_mem[sh_ctr_addr][63:32];
        return sh_mem[sh_ctr_addr][31:0];
      end
      AddrCtrHi:     return sh_ctr_kept;
      AddrErrStatus: return {sh_dropped, 15'd0, sh_overflow};
      default:       return '0;
    endcase
  endfunction

  // Returns 1 where the write is answered with ERROR
  function automatic bit shadow_write(logic [11:0] address, logic [31:0] data);
    int index;
    if (address >= AddrKey0 && address <= AddrKey0 + 12'h1C) begin
      if (sh_busy) return 1'b1;
      index = int'((address - AddrKey0) >> 2);
      sh_key[255 - 32 * index -: 32] = data;
    end
    if (address >= AddrStream0 && address <= AddrStream0 + 12'h10) begin
      index = int'((address - AddrStream0) >> 2);
      sh_stream_valid[index] = data[31];
      sh_stream_id[8 * index +: 8] = data[7:0];
    end
    if (address >= AddrBind0 && address <= AddrBind0 + 12'h3C) begin
      index = int'((address - AddrBind0) >> 2);
      sh_bind_valid[index] = data[31];
      sh_bind_stream[3 * index +: 3] = data[2:0];
    end
    case (address)
      AddrStatus:  if (data[1]) sh_reset_seen = 1'b0;
      AddrKeyInstall: begin
        if (sh_busy) return 1'b1;
        install_key_expected  = sh_key;
        install_slot_expected = {data[3:0], data[8]};
      end
      AddrKeyInvalidate: if (data[3:0] <= 4'd14) sh_key_valid[{data[3:0], data[8]}] = 1'b0;
      AddrAeSet:     sh_ae = sh_ae | data[15:0];
      AddrAeClear:   sh_ae = sh_ae & ~data[15:0];
      AddrLock:      sh_lock = sh_lock & ~data[4:0];
      AddrCtrAddr:   sh_ctr_addr = data[6:0];
      AddrCtrLo:     sh_ctr_low = data;
      AddrCtrHi: begin
        if (counter_refused(sh_ctr_addr)) return 1'b1;
        sh_mem[sh_ctr_addr] = {data, sh_ctr_low};
      end
      AddrErrStatus: if (data[0]) {sh_overflow, sh_dropped} = '0;
      default: ;
    endcase
    return 1'b0;
  endfunction

  // Queue transfers
  function automatic int queue_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                        logic [2:0] size, int gap, bit check, bit either = 1'b0);
    xfer_t item;
    bit    misaligned;
    misaligned        = size != 3'b010 || address[1:0] != 2'b00;
    item.id           = next_id++;
    item.ours         = 1'b1;
    item.write        = write;
    item.addr         = address;
    item.size         = size;
    item.wdata        = data;
    item.check        = check && !misaligned;
    item.expect_data  = '0;
    item.expect_error = misaligned;
    item.either       = either;
    item.gap          = gap;
    item.core         = is_core_address(address);
    if (!misaligned) begin
      if (write) item.expect_error = shadow_write(address, data);
      else item.expect_data = shadow_read(address);
    end
    pending.push_back(item);
    return item.id;
  endfunction

  function automatic void queue_other(int gap);
    xfer_t item;
    item       = '0;
    item.id    = next_id++;
    item.ours  = 1'b0;
    item.write = coin();
    item.addr  = 12'(rnd()) & 12'hFFC;
    item.size  = 3'b010;
    item.wdata = rnd();
    item.gap   = gap;
    pending.push_back(item);
  endfunction

  task automatic wait_done();
    wait (done_count == next_id);
    repeat (2) @(posedge fab_clk);
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data);
    void'(queue_transfer(1'b1, address, data, 3'b010, 12, 1'b1));
    wait_done();
  endtask

  task automatic read_check(logic [11:0] address);
    void'(queue_transfer(1'b0, address, '0, 3'b010, 12, 1'b1));
    wait_done();
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data, output int status);
    int id;
    id = queue_transfer(1'b0, address, '0, 3'b010, 12, 1'b0, 1'b1);
    wait_done();
    data   = result_data[id];
    status = result_status[id];
  endtask

  // Peer state changes, made while the bus is quiet
  task automatic set_locks(logic [4:0] mask);
    @(posedge core_clk);
    lock_request <= mask;
    lock_load    <= 1'b1;
    @(posedge core_clk);
    lock_load    <= 1'b0;
    sh_lock = mask;
  endtask

  task automatic set_error_status(logic overflow, logic [15:0] dropped);
    @(posedge core_clk);
    err_overflow_next <= overflow;
    err_dropped_next  <= dropped;
    err_load          <= 1'b1;
    @(posedge core_clk);
    err_load          <= 1'b0;
    {sh_overflow, sh_dropped} = {overflow, dropped};
  endtask

  // Reset tasks
  task automatic shadow_core_reset();
    sh_stream_valid = '0;
    sh_stream_id    = '0;
    sh_bind_valid   = '0;
    sh_bind_stream  = '0;
    sh_ae           = '0;
    sh_lock         = '0;
    sh_overflow     = 1'b0;
    sh_dropped      = '0;
    sh_key_valid    = '0;
    sh_key          = '0;
    sh_ctr_addr     = '0;
    sh_ctr_low      = '0;
    sh_ctr_kept     = '0;
    sh_busy         = 1'b0;
    sh_result       = '0;
    sh_reset_seen   = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    shadow_core_reset();
  endtask

  task automatic wait_core_up();
    logic [31:0] data;
    int          status;
    int          polls;
    polls = 0;
    do begin
      read_value(AddrStatus, data, status);
      polls++;
      if (polls > 50) begin
        fail("core never left reset");
        return;
      end
    end while (data[0]);
  endtask

  // Clear CORE_RESET_SEEN and read it back in the very next transfer
  task automatic clear_reset_seen();
    sh_reset_seen = 1'b1;
    void'(queue_transfer(1'b1, AddrStatus, 32'h2, 3'b010, 4, 1'b1));
    void'(queue_transfer(1'b0, AddrStatus, '0, 3'b010, 0, 1'b1));
    wait_done();
  endtask

  // Directed tests
  logic [11:0] unlisted [8] = '{12'h008, 12'h00C, 12'h054, 12'h05C, 12'h0BC, 12'h0C4, 12'h800, 12'hFFC};

  task automatic load_key_valid(logic [29:0] bits);
    @(posedge core_clk);
    valid_request <= bits;
    valid_load    <= 1'b1;
    @(posedge core_clk);
    valid_load    <= 1'b0;
    sh_key_valid = bits;
  endtask

  task automatic test_reset_values();
    $display("regs_tb: reset values of all 1024 words");
    for (int word = 0; word < 1024; word++) begin
      if (word == 1) continue;
      void'(queue_transfer(1'b0, 12'(word * 4), '0, 3'b010, 0, 1'b1));
    end
    wait_done();
  endtask

  task automatic test_every_register();
    $display("regs_tb: every register");

    // identification and status
    read_check(AddrId);
    write_check(AddrId, 32'hFFFF_FFFF);
    read_check(AddrId);
    read_check(AddrStatus);

    // key staging and install
    for (int i = 0; i < 8; i++) write_check(AddrKey0 + 12'(4 * i), rnd());
    for (int i = 0; i < 8; i++) read_check(AddrKey0 + 12'(4 * i));
    if (kx_key !== sh_key) fail("kx_key does not hold the staged key");
    install_hold = 1'b1;
    write_check(AddrKeyInstall, 32'h0000_0105);
    sh_busy = 1'b1;
    read_check(AddrKeyStatus);
    write_check(AddrKey0 + 12'h1C, 32'h5555_AAAA);
    write_check(AddrKeyInstall, 32'h0000_0003);
    if (install_pulses != 1) fail("install refused while busy still pulsed kx_install");
    install_hold = 1'b0;
    sh_busy = 1'b0;
    sh_result = 2'd0;
    sh_key_valid[{4'd5, 1'b1}] = 1'b1;
    repeat (4) @(posedge core_clk);
    read_check(AddrKeyStatus);
    read_check(AddrKeyValid);

    // refused installs report through KEY_STATUS only
    write_check(AddrKeyInstall, 32'h0000_0105);
    sh_result = 2'd1;
    read_check(AddrKeyStatus);
    write_check(AddrKeyInstall, 32'h0000_000F);
    sh_result = 2'd3;
    read_check(AddrKeyStatus);
    slot_in_flight[{4'd2, 1'b0}] = 1'b1;
    write_check(AddrKeyInstall, 32'h0000_0002);
    sh_result = 2'd2;
    read_check(AddrKeyStatus);
    slot_in_flight = '0;
    if (install_pulses != 4) fail("kx_install pulse count");

    // a second key, then invalidate the first
    for (int i = 0; i < 8; i++) write_check(AddrKey0 + 12'(4 * i), rnd());
    write_check(AddrKeyInstall, 32'h0000_000E);
    sh_result = 2'd0;
    sh_key_valid[{4'd14, 1'b0}] = 1'b1;
    repeat (4) @(posedge core_clk);
    read_check(AddrKeyValid);
    write_check(AddrKeyInvalidate, 32'h0000_0105);
    read_check(AddrKeyValid);
    write_check(AddrKeyStatus, 32'hFFFF_FFFF);
    write_check(AddrKeyValid, 32'hFFFF_FFFF);
    read_check(AddrKeyValid);
    read_check(AddrKeyStatus);

    // streams and bindings
    for (int i = 0; i < 5; i++) write_check(AddrStream0 + 12'(4 * i), rnd());
    for (int i = 0; i < 5; i++) read_check(AddrStream0 + 12'(4 * i));
    for (int i = 0; i < 16; i++) write_check(AddrBind0 + 12'(4 * i), rnd());
    for (int i = 0; i < 16; i++) read_check(AddrBind0 + 12'(4 * i));
    if (stream_valid !== sh_stream_valid || stream_id !== sh_stream_id) fail("stream table outputs");
    if (bind_valid !== sh_bind_valid || bind_stream !== sh_bind_stream) fail("binding table outputs");

    // access enables
    write_check(AddrAeSet, 32'h0000_F0F3);
    read_check(AddrAeEnable);
    write_check(AddrAeClear, 32'h0000_3011);
    read_check(AddrAeEnable);
    write_check(AddrAeEnable, 32'hFFFF_FFFF);
    read_check(AddrAeEnable);

    // locks
    set_locks(5'b10110);
    read_check(AddrLock);
    write_check(AddrLock, 32'h0000_0006);
    read_check(AddrLock);

    // error status
    set_error_status(1'b1, 16'hBEEF);
    read_check(AddrErrStatus);
    write_check(AddrErrStatus, 32'hFFFF_FFFE);
    read_check(AddrErrStatus);
    write_check(AddrErrStatus, 32'h0000_0001);
    read_check(AddrErrStatus);

    // counters and stream status words, with the port stalling
    stall_percent = 40;
    foreach (sh_mem[i]) begin
      sh_mem[i]  = {rnd(), rnd()};
      ctr_mem[i] = sh_mem[i];
    end
    for (int address = 0; address < 40; address++) begin
      write_check(AddrCtrAddr, 32'(address));
      read_check(AddrCtrAddr);
      read_check(AddrCtrLo);
      read_check(AddrCtrHi);
      write_check(AddrCtrLo, rnd());
      write_check(AddrCtrHi, rnd());
      read_check(AddrCtrLo);
      read_check(AddrCtrHi);
    end
    write_check(AddrCtrAddr, 32'hFFFF_FF7F);
    read_check(AddrCtrAddr);
    write_check(AddrCtrHi, rnd());
    read_check(AddrCtrLo);
    read_check(AddrCtrHi);
    load_key_valid(sh_key_valid | 30'h200);
    write_check(AddrCtrAddr, 32'd9);
    write_check(AddrCtrHi, 32'h1234_5678);
    read_check(AddrCtrLo);
    read_check(AddrCtrHi);
    stall_percent = 0;

    // unlisted addresses read 0 and ignore writes
    foreach (unlisted[i]) begin
      write_check(unlisted[i], 32'hFFFF_FFFF);
      read_check(unlisted[i]);
    end

    // bad sizes and unaligned addresses, on every kind of register
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = (i < 2) ? 12'(4 * i) : (i < 4) ? AddrStream0 + 12'(4 * i) : unlisted[i];
      void'(queue_transfer(1'b1, address, 32'hFFFF_FFFF, 3'b000, 3, 1'b1));
      void'(queue_transfer(1'b1, address, 32'hFFFF_FFFF, 3'b001, 0, 1'b1));
      void'(queue_transfer(1'b1, address, 32'hFFFF_FFFF, 3'b011, 0, 1'b1));
      void'(queue_transfer(1'b1, address | 12'h1, 32'hFFFF_FFFF, 3'b010, 0, 1'b1));
      void'(queue_transfer(1'b0, address | 12'h2, 32'h0, 3'b010, 0, 1'b1));
      void'(queue_transfer(1'b0, address, 32'h0, 3'b001, 0, 1'b1));
      void'(queue_transfer(1'b0, address, 32'h0, 3'b010, 0, 1'b1));
    end
    wait_done();
  endtask

  // Pipelined mixes of zero-wait, core and other-slave transfers
  task automatic test_back_to_back();
    longint start;
    $display("regs_tb: back-to-back transfers");
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 16; i++) begin
        case (pick(6))
          0: void'(queue_transfer(1'b0, AddrId, '0, 3'b010, 0, 1'b1));
          1: void'(queue_transfer(1'b0, AddrStatus, '0, 3'b010, 0, 1'b1));
          2: void'(queue_transfer(1'b1, AddrStream0 + 12'(4 * pick(5)), rnd(), 3'b010, 0, 1'b1));
          3: void'(queue_transfer(1'b0, AddrStream0 + 12'(4 * pick(5)), '0, 3'b010, 0, 1'b1));
          4: queue_other(0);
          default: void'(queue_transfer(1'b0, unlisted[pick(8)], '0, 3'b010, 0, 1'b1));
        endcase
      end
      wait_done();
    end

    // rate of core writes one after another
    @(posedge fab_clk);
    start = fab_cycle;
    for (int i = 0; i < 32; i++) void'(queue_transfer(1'b1, AddrBind0 + 12'(4 * (i % 16)), rnd(), 3'b010, 0, 1'b1));
    wait (done_count == next_id);
    $display("FIGURE back-to-back core writes: %.2f fab cycles each", real'(fab_cycle - start) / 32.0);
    wait_done();
    for (int i = 0; i < 16; i++) read_check(AddrBind0 + 12'(4 * i));
  endtask

  // Core reset asserted in each fab cycle of a handshake
  task automatic test_core_reset_sweep();
    int id;
    int okay_count = 0;
    int error_count = 0;
    $display("regs_tb: core reset in each fab cycle of a handshake");
    for (int cycle = 0; cycle < 14; cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [31:0] value;
        value = {1'b1, 23'd0, 8'(rnd())};
        write_check(AddrStream0 + 12'h8, value);
        write_check(AddrCtrAddr, 32'd3);
        stall_force = kind == 2 && cycle % 2 == 1;
        @(posedge fab_clk);
        case (kind)
          0: id = queue_transfer(1'b0, AddrStream0 + 12'h8, '0, 3'b010, 0, 1'b1, 1'b1);
          1: id = queue_transfer(1'b1, AddrAeSet, 32'h0000_0001, 3'b010, 0, 1'b1, 1'b1);
          default: id = queue_transfer(1'b1, AddrCtrHi, rnd(), 3'b010, 0, 1'b1, 1'b1);
        endcase
        wait (issued_count == next_id);
        repeat (cycle) @(posedge fab_clk);
        #(fab_period * real'(pick(100)) / 100.0);
        pulse_core_reset();
        stall_force = 1'b0;
        wait_done();
        if (result_status[id] == StatusOkay) okay_count++;
        else error_count++;
        if (kind == 0 && result_status[id] == StatusOkay && result_data[id] !== value) begin
          fail($sformatf("read answered OKAY across a core reset with %08h", result_data[id]));
        end
        wait_core_up();
        read_check(AddrStream0 + 12'h8);
        read_check(AddrAeEnable);
        read_check(AddrKeyValid);
        clear_reset_seen();
        foreach (ctr_mem[i]) sh_mem[i] = ctr_mem[i];
      end
    end
    $display("FIGURE core reset sweep: %0d OKAY, %0d ERROR", okay_count, error_count);
  endtask

  // Accesses while the fab side sees the core in reset, and just after
  task automatic test_core_in_reset();
    logic [31:0] data;
    int          status;
    int          installs_before;
    int          sets_before;
    int          writes_before;
    int          id;
    int          first;
    int          okay_writes = 0;
    logic [7:0]  seen_value[$];
    $display("regs_tb: accesses while the core is in reset");
    core_rst_n = 1'b0;
    shadow_core_reset();
    repeat (4) @(posedge fab_clk);
    read_value(AddrStatus, data, status);
    if (data[1:0] !== 2'b11) fail($sformatf("STATUS %08h with the core in reset", data));
    installs_before = install_pulses;
    sets_before     = ae_set_pulses;
    writes_before   = fwx_writes;
    first = next_id;
    void'(queue_transfer(1'b1, AddrKeyInstall, 32'h1, 3'b010, 0, 1'b0));
    void'(queue_transfer(1'b1, AddrAeSet, 32'hFFFF, 3'b010, 0, 1'b0));
    void'(queue_transfer(1'b1, AddrCtrHi, 32'h1, 3'b010, 0, 1'b0));
    void'(queue_transfer(1'b0, AddrStream0, 32'h0, 3'b010, 1, 1'b0));
    void'(queue_transfer(1'b0, AddrId, 32'h0, 3'b010, 0, 1'b1));
    foreach (pending[i]) if (pending[i].id < first + 4) pending[i].expect_error = 1'b1;
    shadow_core_reset();
    foreach (ctr_mem[i]) sh_mem[i] = ctr_mem[i];
    wait_done();
    #(reset_ns);
    if (install_pulses != installs_before || ae_set_pulses != sets_before || fwx_writes != writes_before) begin
      fail("an access while the core was in reset had an effect");
    end

    // release, then write back to back while the synchronizer catches up
    first = next_id;
    stream1_seen.delete();
    core_rst_n = 1'b1;
    for (int i = 0; i < 12; i++) begin
      void'(queue_transfer(1'b1, AddrStream0 + 12'h4, 32'h8000_0000 | 32'(i + 1), 3'b010, 0, 1'b0, 1'b1));
    end
    wait_done();
    foreach (stream1_seen[i]) begin
      id = first + int'(stream1_seen[i]) - 1;
      if (result_status[id] != StatusOkay) begin
        fail($sformatf("write %0d after the core reset answered ERROR but took effect", stream1_seen[i]));
      end
    end
    for (int i = 0; i < 12; i++) begin
      if (result_status[first + i] == StatusOkay) okay_writes++;
      seen_value = stream1_seen.find_first with (int'(item) == i + 1);
      if (result_status[first + i] == StatusOkay && seen_value.size() == 0) begin
        fail($sformatf("write %0d after the core reset answered OKAY but did not take effect", i + 1));
      end
    end
    if (okay_writes == 0 || okay_writes == 12) fail("writes after the core reset did not cross the release");
    $display("FIGURE writes answered ERROR after the core reset: %0d of 12", 12 - okay_writes);
    sh_stream_valid[1] = 1'b1;
    sh_stream_id[15:8] = 8'd12;
    wait_core_up();
    read_check(AddrStream0 + 12'h4);
    clear_reset_seen();
  endtask

  // Values taken by STREAM1's ID, in order
  logic [7:0] stream1_seen[$];

  always @(posedge core_clk) begin
    if (checks_on && stream_id[15:8] != 8'd0 && (stream1_seen.size() == 0 || stream1_seen[$] != stream_id[15:8])) begin
      stream1_seen.push_back(stream_id[15:8]);
    end
  end

  // Fab reset asserted in each fab cycle of a handshake
  task automatic test_fab_reset_sweep();
    logic [31:0] data;
    int          id;
    int          first_id;
    int          sets_before;
    int          writes_before;
    int          cut_count = 0;
    realtime     start;
    $display("regs_tb: fab reset in each fab cycle of a handshake");
    for (int cycle = 0; cycle < 14; cycle++) begin
      for (int kind = 0; kind < 3; kind++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = {1'b1, 23'd0, 8'(rnd())};
        new_value = {1'b1, 23'd0, 8'(rnd() | 32'h1)} ^ old_value ^ 32'h8000_0000;
        write_check(AddrStream0 + 12'hC, old_value);
        write_check(AddrCtrAddr, 32'd4);
        sets_before   = ae_set_pulses;
        writes_before = fwx_writes;
        stall_force   = kind == 2 && cycle % 2 == 1;
        @(posedge fab_clk);
        case (kind)
          0: id = queue_transfer(1'b1, AddrStream0 + 12'hC, new_value, 3'b010, 0, 1'b1, 1'b1);
          1: id = queue_transfer(1'b1, AddrAeSet, 32'h0000_0100, 3'b010, 0, 1'b1, 1'b1);
          default: id = queue_transfer(1'b1, AddrCtrHi, new_value, 3'b010, 0, 1'b1, 1'b1);
        endcase
        wait (issued_count == next_id);
        repeat (cycle) @(posedge fab_clk);
        #(fab_period * real'(pick(100)) / 100.0);
        fab_rst_n = 1'b0;
        start = $realtime;
        sh_reset_seen = 1'b0;

        // queue the first transfer after reset while the master is held
        @(posedge fab_clk);
        first_id = queue_transfer(1'b0, AddrStream0 + 12'hC, '0, 3'b010, 0, 1'b0, 1'b1);
        #(start + reset_ns - $realtime);
        fab_rst_n = 1'b1;
        stall_force = 1'b0;
        wait_done();

        if (result_status[id] == StatusAborted) cut_count++;
        if (result_status[first_id] != StatusOkay) fail("first transfer after a fab reset not OKAY");
        data = result_data[first_id];
        if (kind == 0 && data !== old_value && data !== new_value) begin
          fail($sformatf("write cut by a fab reset left %08h", data));
        end
        if (kind != 0 && data !== old_value) fail("first read after a fab reset returned wrong data");
        if (ae_set_pulses - sets_before > 1) fail("write cut by a fab reset took effect twice");
        if (fwx_writes - writes_before > 1) fail("counter write cut by a fab reset took effect twice");
        sh_stream_valid[3] = data[31];
        sh_stream_id[31:24] = data[7:0];
        sh_ae = ae_enable;
        foreach (ctr_mem[i]) sh_mem[i] = ctr_mem[i];
        read_check(AddrStream0 + 12'hC);
        read_check(AddrAeEnable);
        read_check(AddrStatus);
      end
    end
    $display("FIGURE fab reset sweep: %0d of 42 transfers cut", cut_count);
  endtask

  // Both resets at once
  task automatic test_both_resets();
    logic [31:0] data;
    int          status;
    int          seen = 0;
    $display("regs_tb: both resets");
    for (int i = 0; i < 8; i++) begin
      write_check(AddrBind0 + 12'h4, 32'h8000_0005);
      void'(queue_transfer(1'b0, AddrBind0 + 12'h4, '0, 3'b010, 0, 1'b0, 1'b1));
      wait (issued_count == next_id);
      repeat (i) @(posedge fab_clk);
      fab_rst_n  = 1'b0;
      core_rst_n = 1'b0;
      shadow_core_reset();
      #(reset_ns);
      fab_rst_n  = 1'b1;
      core_rst_n = 1'b1;
      wait_done();
      wait_core_up();
      read_check(AddrBind0 + 12'h4);

      // CORE_RESET_SEEN depends on which synchronizer lets go first
      read_value(AddrStatus, data, status);
      seen += int'(data[1]);
      sh_reset_seen = 1'b1;
      write_check(AddrStatus, 32'h2);
      read_check(AddrStatus);
    end
    $display("FIGURE both resets: CORE_RESET_SEEN set after %0d of 8", seen);
  endtask

  // Random traffic against the shadow
  logic [11:0] random_addresses [23] = '{
    AddrId, AddrStatus, AddrKey0, AddrKey0 + 12'h14, AddrKeyInvalidate, AddrKeyValid, AddrKeyStatus,
    AddrStream0, AddrStream0 + 12'h10, AddrBind0, AddrBind0 + 12'h24, AddrBind0 + 12'h3C, AddrAeEnable,
    AddrAeSet, AddrAeClear, AddrLock, AddrCtrAddr, AddrCtrLo, AddrCtrHi, AddrErrStatus,
    12'h008, 12'h0C4, 12'h5A0
  };

  task automatic test_random(int count);
    $display("regs_tb: %0d random transfers", count);
    stall_percent = 30;
    for (int i = 0; i < count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [2:0]  size;
      int          gap;
      address = random_addresses[pick(23)];
      if (address == AddrCtrAddr) data = 32'(pick(40));
      else if (address == AddrKeyInvalidate) data = 32'(pick(2) << 8 | pick(16));
      else if (address == AddrStatus) data = 32'h0;
      else data = rnd();
      size = (pick(20) == 0) ? 3'(pick(4)) : 3'b010;
      if (pick(30) == 0) address = address | 12'(1 + pick(3));
      gap = (pick(3) == 0) ? pick(6) : 0;
      if (pick(5) == 0) queue_other(gap);
      else void'(queue_transfer(coin(), address, data, size, gap, 1'b1));
      if (pending.size() > 32) wait (pending.size() < 8);
    end
    wait_done();
    stall_percent = 0;
    if (kx_key !== sh_key) fail("kx_key differs from the staged key");
    if (ae_enable !== sh_ae) fail("ae_enable differs from the shadow");
  endtask

  // Run the tests
  initial begin
    fork
      begin
        #(WatchdogNs);
        fail("watchdog expired");
        $fatal(1, "watchdog");
      end
    join_none

    // let the clock process read its plusargs first
    #0.01;
    foreach (ctr_mem[i]) begin
      ctr_mem[i] = '0;
      sh_mem[i]  = '0;
    end
    lock_request      = '0;
    err_overflow_next = 1'b0;
    err_dropped_next  = '0;
    valid_request     = '0;

    // power on with both resets for the minimum length
    #(reset_ns);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait (ahb_hresetn === 1'b1);
    wait_core_up();
    sh_reset_seen = 1'b1;
    void'(queue_transfer(1'b1, AddrStatus, 32'h2, 3'b010, 0, 1'b0));
    wait_done();
    read_check(AddrStatus);

    test_reset_values();
    test_every_register();
    test_back_to_back();
    test_core_reset_sweep();
    test_core_in_reset();
    test_fab_reset_sweep();
    test_both_resets();
    test_random(3000);

    $display("FIGURE handshake data phase, core read: %0d to %0d fab cycles", core_read_min, core_read_max);
    $display("FIGURE handshake data phase, core write: %0d to %0d fab cycles", core_write_min, core_write_max);
    $display("FIGURE handshake data phase, counter SRAM access with stalls: %0d to %0d fab cycles",
             counter_min, counter_max);
    $display("FIGURE request already high as the core left reset: %0d times", drain_exits);
    $display("FIGURE transfers offered in the first cycle after a fab reset: %0d", first_cycle_offers);
    $display("FIGURE transfers: %0d", next_id);
    if (first_cycle_offers < 42) fail("too few transfers in the first cycle after a fab reset");
    if (core_read_max == 0 || core_write_max == 0) fail("no handshake was timed");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "regs_tb failed");
    end
  end

endmodule
