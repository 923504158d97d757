// Counter stress testbench

module stress_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ide_ref_pkg::*;

  localparam int SLOTS = 30;
  localparam int STALL_CYCLES = 300;
  localparam int DRAIN_LIMIT = 60000;

  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_KEY0 = 12'h010;
  localparam logic [11:0] A_KEY_INSTALL = 12'h030;
  localparam logic [11:0] A_KEY_STATUS = 12'h038;
  localparam logic [11:0] A_STREAM0 = 12'h040;
  localparam logic [11:0] A_CTR_ADDR = 12'h0B0;
  localparam logic [11:0] A_CTR_LO = 12'h0B4;
  localparam logic [11:0] A_CTR_HI = 12'h0B8;

  // Drive inputs this long after the rising edge, sample at the falling edge
  localparam realtime DRIVE = 0.05;

  // clocks, resets and the design

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic rx_valid = 1'b0;
  logic rx_ready;
  logic rx_sop = 1'b0;
  logic rx_eop = 1'b0;
  logic [127:0] rx_data = '0;
  logic [3:0] rx_dw_en = '0;
  logic pt_valid;
  logic pt_ready = 1'b0;
  logic pt_sop;
  logic pt_eop;
  logic [127:0] pt_data;
  logic [3:0] pt_dw_en;
  logic [2:0] pt_stream;
  logic [1:0] pt_substream;
  logic pt_keyset;
  logic [15:0] ae_enable;
  logic err_valid;
  logic err_ready = 1'b1;
  logic [95:0] err_record;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_hresetn;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  emory_ide dut (.*);

  always #0.588 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // bookkeeping

  int errors = 0;
  longint cycle = 0;

  // take the capacities from the counters' widths
  int flight_capacity = (1 << $bits(dut.u_sched.in_flight[0])) - 1;
  int credit_capacity = (1 << $bits(dut.u_ghash.credits)) - 1;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  logic [31:0] rng = 32'h2F6E_2B1D;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // watch the counters

  int flight_peak = 0;
  int flight_peak_slot = 0;
  int credit_peak = 0;
  int phase_flight_peak = 0;
  int phase_credit_peak = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (int'(dut.u_sched.in_flight[s]) > phase_flight_peak) phase_flight_peak = int'(dut.u_sched.in_flight[s]);
        if (int'(dut.u_sched.in_flight[s]) > flight_peak) begin
          flight_peak = int'(dut.u_sched.in_flight[s]);
          flight_peak_slot = s;
        end
      end
      if (int'(dut.u_ghash.credits) > phase_credit_peak) phase_credit_peak = int'(dut.u_ghash.credits);
      if (int'(dut.u_ghash.credits) > credit_peak) credit_peak = int'(dut.u_ghash.credits);
    end
  end

  // AHB-Lite master, one transfer at a time

  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(negedge fab_clk); while (ahb_hready !== 1'b1);
    @(posedge fab_clk);
    #(DRIVE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      @(negedge fab_clk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waited > 2000) begin
        fail($sformatf("AHB transfer to %h never completed", addr));
        break;
      end
    end
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB %s %h answered ERROR", write ? "write to" : "read of", addr));
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb(1'b1, addr, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb(1'b0, addr, '0, data);
  endtask

  // firmware steps

  round_keys_t slot_keys [SLOTS];
  logic [63:0] slot_counter [SLOTS];

  function automatic int slot_of(int stream, int substream, int keyset);
    return 2 * (3 * stream + substream) + keyset;
  endfunction

  task automatic reset_both();
    logic [31:0] status;
    int tries = 0;
    #0.2;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait (ahb_hresetn === 1'b1);
    do begin
      ahb_read(A_STATUS, status);
      if (++tries > 200) begin
        fail("core never left reset");
        break;
      end
    end while (status[0] !== 1'b0);
    ahb_write(A_STATUS, 32'h2);
  endtask

  task automatic install(int stream, int substream, int keyset, logic [255:0] key);
    int slot = slot_of(stream, substream, keyset);
    logic [31:0] status;
    int tries = 0;
    ahb_write(A_CTR_ADDR, 32'(slot));
    ahb_write(A_CTR_LO, 32'h0);
    ahb_write(A_CTR_HI, 32'h0);
    for (int i = 0; i < 8; i++) ahb_write(A_KEY0 + 12'(4 * i), key[255 - 32 * i -: 32]);
    ahb_write(A_KEY_INSTALL, {23'h0, 1'(keyset), 4'h0, 4'(3 * stream + substream)});
    do begin
      ahb_read(A_KEY_STATUS, status);
      if (++tries > 400) begin
        fail("key install never completed");
        break;
      end
    end while (status[0] !== 1'b0);
    if (status[5:4] !== 2'd0) fail($sformatf("install into slot %0d ended with result %0d", slot, status[5:4]));
    slot_keys[slot] = expand_key(key);
    slot_counter[slot] = '0;
  endtask

  // traffic

  typedef struct {
    logic [127:0] data;
    logic sop;
    logic eop;
    logic [3:0] dw_en;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic sop;
    logic eop;
    logic [3:0] dw_en;
    logic [2:0] stream;
    logic [1:0] substream;
    logic keyset;
  } pt_beat_t;

  beat_t rx_queue [$];
  pt_beat_t pt_expect [$];
  int pt_beats = 0;
  int tlps_sent = 0;

  // Queue one passing TLP of stream index 0 (ID 8'h11) with length DWs of payload
  function automatic void send(int substream, int keyset, int length);
    int slot = slot_of(0, substream, keyset);
    logic [31:0] aad [$];
    logic [31:0] plain [$];
    logic [31:0] cipher [$];
    logic [31:0] on_link [$];
    logic [95:0] mac;
    logic [63:0] counter;
    logic [31:0] noise;
    pt_beat_t expected;

    noise = rand32();
    aad.push_back({8'h92, 1'b1, 1'(keyset), 2'b00, 4'(substream), 8'h11, 8'h00});
    aad.push_back({1'b0, length > 0, 1'b0, noise[28:10], 10'(length)});
    aad.push_back(rand32());
    aad.push_back(rand32());
    for (int i = 0; i < length; i++) plain.push_back(rand32());
    counter = slot_counter[slot];
    slot_counter[slot] = counter + 1;
    gcm_tlp(slot_keys[slot], counter, aad, plain, 1'b0, cipher, mac);

    // lay out the link beats
    foreach (aad[i]) on_link.push_back(aad[i]);
    foreach (cipher[i]) on_link.push_back(cipher[i]);
    on_link.push_back(mac[95:64]);
    on_link.push_back(mac[63:32]);
    on_link.push_back(mac[31:0]);
    for (int start = 0; start < on_link.size(); start += 4) begin
      beat_t beat;
      int valid = (on_link.size() - start) < 4 ? on_link.size() - start : 4;
      beat.data = '0;
      for (int i = 0; i < valid; i++) beat.data[127 - 32 * i -: 32] = on_link[start + i];
      beat.sop = start == 0;
      beat.eop = start + 4 >= on_link.size();
      beat.dw_en = 4'b1111 << (4 - valid);
      rx_queue.push_back(beat);
    end

    // expect the header and the plaintext
    expected.stream = 3'd0;
    expected.substream = 2'(substream);
    expected.keyset = 1'(keyset);
    expected.data = {aad[0], aad[1], aad[2], aad[3]};
    expected.sop = 1'b1;
    expected.eop = length == 0;
    expected.dw_en = 4'b1111;
    pt_expect.push_back(expected);
    if (length > 0) begin
      expected.data = '0;
      for (int i = 0; i < length; i++) expected.data[127 - 32 * i -: 32] = plain[i];
      expected.sop = 1'b0;
      expected.eop = 1'b1;
      expected.dw_en = 4'b1111 << (4 - length);
      pt_expect.push_back(expected);
    end
    tlps_sent++;
  endfunction

  // link driver, back to back
  initial begin
    bit taken;
    forever begin
      @(negedge core_clk);
      taken = rx_valid === 1'b1 && rx_ready === 1'b1;
      @(posedge core_clk);
      #(DRIVE);
      if (taken) begin
        void'(rx_queue.pop_front());
        rx_valid = 1'b0;
      end
      if (!rx_valid && rx_queue.size() > 0) begin
        rx_valid = 1'b1;
        rx_data = rx_queue[0].data;
        rx_sop = rx_queue[0].sop;
        rx_eop = rx_queue[0].eop;
        rx_dw_en = rx_queue[0].dw_en;
      end
    end
  end

  // check every plaintext beat and expect no error record
  always @(negedge core_clk) begin
    pt_beat_t actual;
    pt_beat_t expected;
    if (core_rst_n === 1'b1 && pt_valid === 1'b1 && pt_ready === 1'b1) begin
      actual = {pt_data, pt_sop, pt_eop, pt_dw_en, pt_stream, pt_substream, pt_keyset};
      pt_beats++;
      if (pt_expect.size() == 0) begin
        fail($sformatf("unexpected pt beat %h", pt_data));
      end else begin
        expected = pt_expect.pop_front();
        if (actual !== expected) fail($sformatf("pt beat %0d: got %h, expected %h", pt_beats, actual, expected));
      end
    end
    if (core_rst_n === 1'b1 && err_valid === 1'b1 && err_ready === 1'b1) begin
      fail($sformatf("unexpected error record %h", err_record));
    end
  end

  // phases

  task automatic drain(string name);
    int waited = 0;
    while (rx_queue.size() > 0 || pt_expect.size() > 0) begin
      @(negedge core_clk);
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("%s did not drain: %0d link beats and %0d pt beats left", name, rx_queue.size(),
                       pt_expect.size()));
        return;
      end
    end
    repeat (40) @(negedge core_clk);
  endtask

  // wait until the link has stalled for a while
  task automatic wait_stall(string name);
    int stalled = 0;
    int waited = 0;
    while (stalled < STALL_CYCLES) begin
      @(negedge core_clk);
      stalled = (rx_valid === 1'b1 && rx_ready === 1'b0) ? stalled + 1 : 0;
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: rx_ready never fell with pt_ready low", name));
        break;
      end
    end
  endtask

  function automatic void report(string name);
    $display("[%0d] %s: in_flight peak %0d of %0d, credits peak %0d of %0d, %0d TLPs, %0d pt beats so far",
             cycle, name, phase_flight_peak, flight_capacity, phase_credit_peak, credit_capacity, tlps_sent,
             pt_beats);
    phase_flight_peak = 0;
    phase_credit_peak = 0;
  endfunction

  task automatic set_output(logic ready);
    @(posedge core_clk);
    #(DRIVE);
    pt_ready = ready;
  endtask

  initial begin
    reset_both();
    ahb_write(A_STREAM0, {1'b1, 23'h0, 8'h11});
    install(0, 0, 0, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
    install(0, 0, 1, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
    install(0, 1, 0, {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()});
    $display("[%0d] keys installed", cycle);

    // header-only and one-block TLPs flowing freely
    set_output(1'b1);
    for (int i = 0; i < 400; i++) send(0, 0, (i % 2) ? 4 : 0);
    drain("free flow");
    report("free flow");

    // one-block TLPs only, three GHASH blocks each, so that the hash lags the lanes
    for (int i = 0; i < 400; i++) send(0, 0, 1 + i % 4);
    drain("one block");
    report("free flow, one block");

    // header-only TLPs into a stalled output
    set_output(1'b0);
    for (int i = 0; i < 700; i++) send(0, 0, 0);
    wait_stall("header only");
    report("stalled, header only");
    set_output(1'b1);
    drain("header only");
    report("released, header only");

    // header-only and one-block TLPs into a stalled output
    set_output(1'b0);
    for (int i = 0; i < 600; i++) send(0, 0, (i % 3 == 2) ? 1 + i % 4 : 0);
    wait_stall("mixed");
    report("stalled, mixed sizes");
    set_output(1'b1);
    drain("mixed");
    report("released, mixed sizes");

    // three slots in turn, so that key changes split the groups
    set_output(1'b0);
    for (int i = 0; i < 600; i++) send(i % 3 == 2, i % 3 == 1, (i % 2) ? 4 : 0);
    wait_stall("three slots");
    report("stalled, three slots");
    set_output(1'b1);
    drain("three slots");
    report("released, three slots");

    $display("in_flight peak %0d of %0d (slot %0d), credits peak %0d of %0d", flight_peak, flight_capacity,
             flight_peak_slot, credit_peak, credit_capacity);
    if (flight_peak >= flight_capacity) fail("a TLP count reached the capacity of in_flight");
    if (credit_peak >= credit_capacity) fail("the J0 credits reached the capacity of credits");
    if (pt_expect.size() != 0) fail($sformatf("%0d pt beats never arrived", pt_expect.size()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000.0;
    $display("BENCH FAIL, timed out");
    $finish;
  end

endmodule
