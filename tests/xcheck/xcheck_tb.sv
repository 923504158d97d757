// Unknown outputs after reset

module xcheck_tb;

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

  // Control outputs that must be known after reset
  function automatic bit controls_known();
    return !$isunknown({rx_ready, pt_valid, err_valid, ae_enable,
                        ahb_hreadyout, ahb_hresp, ahb_hresetn});
  endfunction

  int errors = 0;

  initial begin
    $display("xcheck: resets low for the minimum length, 10 ns");
    #10;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;

    // Release is synchronized: allow both synchronizers to finish
    repeat (4) @(posedge fab_clk);
    $display("xcheck: checking control outputs for 200 core cycles after reset");
    repeat (200) begin
      @(negedge core_clk);
      if (!controls_known()) begin
        errors++;
        if (errors <= 5) begin
          $display("xcheck: unknown at %0t: rx_ready=%b pt_valid=%b err_valid=%b ae_enable=%b hreadyout=%b hresp=%b hresetn=%b",
                   $time, rx_ready, pt_valid, err_valid, ae_enable, ahb_hreadyout, ahb_hresp, ahb_hresetn);
        end
      end
    end

    if (errors == 0) begin
      $display("xcheck: every control output known");
      $display("BENCH PASS");
    end else begin
      $error("xcheck: %0d cycles with an unknown control output", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
