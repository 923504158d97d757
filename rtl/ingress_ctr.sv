// Counter SRAM port and write-back

module ingress_ctr (
  input  logic        clk,
  input  logic        rst,

  // classifier read, and its data one cycle later
  input  logic        read_req,
  input  logic [4:0]  read_slot,
  input  logic        lookup_valid,
  input  logic [4:0]  lookup_slot,
  output logic [63:0] lookup_counter,
  output logic        lookup_exhausted,

  // counter SRAM
  output logic        ctr_ce,
  output logic        ctr_we,
  output logic [6:0]  ctr_addr,
  output logic [63:0] ctr_wdata,
  input  logic [63:0] ctr_rdata,

  // side ports, granted in the cycle of the access
  input  logic        stx_req,
  input  logic        stx_we,
  input  logic [6:0]  stx_addr,
  input  logic [63:0] stx_wdata,
  output logic        stx_gnt,
  input  logic        fwx_req,
  input  logic        fwx_pre,
  input  logic        fwx_we,
  input  logic [6:0]  fwx_addr,
  input  logic [63:0] fwx_wdata,
  output logic        fwx_gnt,
  output logic [63:0] aux_rdata,

  // holds beat 0 off while firmware takes its overdue cycle
  output logic        read_hold
);

  // In-flight update. Beat 0s are at least two cycles apart, so the write-back
  // has reached the SRAM before the next update arrives.
  logic        wb_valid;
  logic [4:0]  wb_slot;
  logic [63:0] wb_count;

  // Count the cycles that firmware has waited, from its request or from the announcement of a
  // CTR_HI write whose request is still crossing. After 8 the registered flag holds beat 0 and
  // the status updates off the port, so firmware gets it once the write-back has drained.
  logic [3:0] fw_waited;
  logic       fw_first;

  assign fw_first  = fw_waited[3];
  assign read_hold = fw_first;

  always_ff @(posedge clk) begin
    if (rst || !(fwx_req || fwx_pre) || fwx_gnt) begin
      fw_waited <= '0;
    end else if (!fw_first) begin
      fw_waited <= fw_waited + 4'd1;
    end
  end

  // Arbitrate the port
  logic wb_write;
  logic preset;

  assign wb_write = wb_valid && !read_req;
  assign stx_gnt  = stx_req && !read_req && !wb_valid && !fw_first;
  assign fwx_gnt  = fwx_req && !read_req && !wb_valid && (!stx_req || fw_first);
  assign preset   = fwx_gnt && fwx_we;

  always_comb begin
    ctr_ce    = 1'b1;
    ctr_we    = 1'b0;
    ctr_addr  = {2'b00, read_slot};
    ctr_wdata = '0;
    if (read_req) begin
      ctr_we = 1'b0;
    end else if (wb_valid) begin
      ctr_we    = 1'b1;
      ctr_addr  = {2'b00, wb_slot};
      ctr_wdata = wb_count;
    end else if (stx_req && !fw_first) begin
      ctr_we    = stx_we;
      ctr_addr  = stx_addr;
      ctr_wdata = stx_wdata;
    end else if (fwx_req) begin
      ctr_we    = fwx_we;
      ctr_addr  = fwx_addr;
      ctr_wdata = fwx_wdata;
    end else begin
      ctr_ce   = 1'b0;
      ctr_addr = '0;
    end
  end

  assign aux_rdata = ctr_rdata;

  // Forward the in-flight update of the slot over the SRAM data
  logic hit_wb;

  assign hit_wb = wb_valid && wb_slot == lookup_slot;

  always_comb begin
    if (hit_wb) begin
      lookup_counter   = wb_count;
      lookup_exhausted = &wb_count;
    end else begin
      lookup_counter   = ctr_rdata;
      lookup_exhausted = &ctr_rdata;
    end
  end

  // Increment each source, then select
  logic [63:0] next_count;

  always_comb begin
    if (hit_wb) begin
      next_count = wb_count + 64'd1;
    end else begin
      next_count = ctr_rdata + 64'd1;
    end
  end

  // A firmware preset wins over an update of the same slot that has not reached the SRAM.
  // This happens only when an install makes the slot valid while a CTR_HI write to it waits
  // for the port, and since the write-back goes ahead of firmware, only in the lookup cycle.
  logic update;
  logic wb_keep;

  assign update  = lookup_valid && !lookup_exhausted
                   && !(preset && fwx_addr == {2'b00, lookup_slot});
  assign wb_keep = wb_valid && !wb_write && !(preset && fwx_addr == {2'b00, wb_slot});

  // A kept write-back and a new update never meet, because a held write-back
  // means a read in this cycle and so no lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_keep || update;
    end
  end

  // Load data without waiting for the exhausted check, which only steers the valid bit
  always_ff @(posedge clk) begin
    if (!wb_keep) begin
      wb_slot  <= lookup_slot;
      wb_count <= next_count;
    end
  end

endmodule
