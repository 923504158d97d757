// Unknown outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime ResetStart = 0.1ns;
  localparam realtime ResetLength = 10ns;
  localparam int      CheckCycles = 200;

  // Inputs without a qualifier are known, the rest start unknown
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         fab_rst_n = 1'bx;
  logic         rx_valid = 1'b0;
  logic         rx_sop = 1'bx;
  logic         rx_eop = 1'bx;
  logic [127:0] rx_data = 'x;
  logic [3:0]   rx_dw_en = 'x;
  logic         pt_ready = 1'b1;
  logic         err_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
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

  // Clocks at their periods
  always #0.588 core_clk = ~core_clk;
  always #1.25  fab_clk = ~fab_clk;

  // Control outputs that must be known at every sample
  function automatic bit controls_known();
    return !$isunknown({rx_ready, pt_valid, err_valid, ae_enable,
                        ahb_hreadyout, ahb_hresp, ahb_hresetn});
  endfunction

  // Payload of the plaintext and error outputs, known whenever offered
  function automatic bit offered_known();
    if (pt_valid && $isunknown({pt_sop, pt_eop, pt_data, pt_dw_en, pt_stream, pt_substream, pt_keyset})) begin
      return 1'b0;
    end
    if (err_valid && $isunknown(err_record)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int unknown_bits(logic [255:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count++;
      end
    end
    return count;
  endfunction

  bit checking = 1'b0;
  int samples = 0;
  int errors = 0;

  task automatic sample(string clock_name);
    if (!checking) begin
      return;
    end
    samples++;
    if (!controls_known() || !offered_known()) begin
      errors++;
      if (errors <= 5) begin
        $display("xcheck: unknown at %0t on %s: rx_ready=%b pt_valid=%b err_valid=%b ae_enable=%b hreadyout=%b hresp=%b hresetn=%b",
                 $realtime, clock_name, rx_ready, pt_valid, err_valid, ae_enable, ahb_hreadyout, ahb_hresp, ahb_hresetn);
      end
    end
  endtask

  // Sample between the edges of both clocks
  always @(negedge core_clk) sample("core_clk");
  always @(negedge fab_clk) sample("fab_clk");

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Assert both resets before the first clock edge
    #(ResetStart);
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    $display("xcheck: both resets low at %0t for the minimum length, %0t", $realtime, ResetLength);

    // Check the asynchronous clears before any clock edge
    #(ResetStart);
    if (rx_ready !== 1'b0 || pt_valid !== 1'b0 || err_valid !== 1'b0) begin
      errors++;
      $display("xcheck: not cleared at once by the reset at %0t: rx_ready=%b pt_valid=%b err_valid=%b",
               $realtime, rx_ready, pt_valid, err_valid);
    end
    #(ResetLength - ResetStart);
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;

    // Check from the release on, through both synchronizers
    checking = 1'b1;
    $display("xcheck: checking control outputs from the release for %0d core cycles", CheckCycles);
    repeat (CheckCycles) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    // Require the block to have left reset
    if (rx_ready !== 1'b1 || ahb_hresetn !== 1'b1 || ae_enable !== '0) begin
      errors++;
      $display("xcheck: not out of reset at %0t: rx_ready=%b hresetn=%b ae_enable=%b",
               $realtime, rx_ready, ahb_hresetn, ae_enable);
    end

    // Report outputs that may stay unknown while nothing is offered
    $display("xcheck: unknown bits left: pt_sop %0d, pt_eop %0d, pt_data %0d, pt_dw_en %0d, pt_stream %0d, pt_substream %0d, pt_keyset %0d",
             unknown_bits(pt_sop, 1), unknown_bits(pt_eop, 1), unknown_bits(pt_data, 128),
             unknown_bits(pt_dw_en, 4), unknown_bits(pt_stream, 3), unknown_bits(pt_substream, 2),
             unknown_bits(pt_keyset, 1));
    $display("xcheck: unknown bits left: err_record %0d, ahb_hrdata %0d, scan_out %0d",
             unknown_bits(err_record, 96), unknown_bits(ahb_hrdata, 32), unknown_bits(scan_out, 8));

    if (errors == 0) begin
      $display("xcheck: every control output known in %0d samples", samples);
      $display("BENCH PASS");
    end else begin
      $error("xcheck: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
