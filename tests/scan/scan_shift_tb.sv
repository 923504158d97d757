// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 1 << 16;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [127:0] rx_data = '0;
  logic [3:0]   rx_dw_en = '0;
  logic         pt_ready = 1'b1;
  logic         err_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;

  logic         rx_ready;
  logic         pt_valid;
  logic         pt_sop;
  logic         pt_eop;
  logic [127:0] pt_data;
  logic [3:0]   pt_dw_en;
  logic [2:0]   pt_stream;
  logic [1:0]   pt_substream;
  logic         pt_keyset;
  logic [15:0]  ae_enable;
  logic         err_valid;
  logic [95:0]  err_record;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresetn;
  logic [7:0]   scan_out;

  emory_ide dut (.*);

  // Both clocks at 100 MHz, fab_clk 3 ns behind
  initial forever #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 fab_clk = ~fab_clk;
  end

  // Read each chain's length, clock and polarity
  int length [CHAINS];
  bit on_fab [CHAINS];
  bit inverts [CHAINS];
  int cycles;

  initial begin
    int value;
    int longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_fab=%%d", chain), value)) begin
        $fatal(1, "scan: no length or clock given for chain %0d", chain);
      end
      on_fab[chain] = value != 0;
      if (!$value$plusargs($sformatf("chain%0d_inverting=%%d", chain), value)) begin
        $fatal(1, "scan: no count of inverting stages given for chain %0d", chain);
      end
      inverts[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + MARGIN;
  end

  // Drive and check one chain on its own clock
  // A bit driven before rising edge k leaves scan_out after edge k + length - 1,
  // inverted once for each inverting stage. Both are sampled on the falling edge.
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int finished = 0;

  task automatic run_chain(int chain);
    int edges = 0;
    logic expected;
    @(negedge core_clk);
    while (edges < cycles) begin
      if (on_fab[chain]) begin
        @(negedge fab_clk);
      end else begin
        @(negedge core_clk);
      end
      if (edges >= length[chain]) begin
        expected = pattern[chain][edges - length[chain]] ^ inverts[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("scan: chain %0d after edge %0d gave %b, expected %b", chain, edges, scan_out[chain], expected);
          end
        end
      end
      pattern[chain].push_back(1'($urandom() & 1));
      scan_in[chain] = pattern[chain][$];
      edges++;
    end
    finished++;
  endtask

  initial begin
    int failed;
    #1;
    $display("scan: shifting %0d cycles with scan_en high, resets held", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        run_chain(index);
      join_none
    end
    for (int step = 500; step < cycles; step += 500) begin
      repeat (500) @(posedge core_clk);
      $display("scan: %0d of %0d cycles", step, cycles);
    end
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %s, %0d bits checked, %0d wrong", chain,
               on_fab[chain] ? "fab_clk" : "core_clk", length[chain],
               inverts[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL");
      $error("scan: %0d chains failed", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Stop at twice the expected time
  initial begin
    #1;
    #(20.0 * (cycles + 100));
    $fatal(1, "scan: watchdog");
  end

endmodule
