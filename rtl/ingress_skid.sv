// Ingress input register

module ingress_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_dw_en,

  output logic         head_valid,
  input  logic         head_pop,
  output logic         head_sop,
  output logic         head_eop,
  output logic [127:0] head_data,
  output logic [3:0]   head_dw_en
);

  logic         skid_valid;
  logic         skid_sop;
  logic         skid_eop;
  logic [127:0] skid_data;
  logic [3:0]   skid_dw_en;

  logic take;
  logic head_from_rx;
  logic head_from_skid;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  // rx_ready is low whenever the skid entry is full, so a take never meets a full skid
  assign take           = rx_valid && rx_ready;
  assign head_from_skid = head_pop && skid_valid;
  assign head_from_rx   = take && (!head_valid || head_pop);
  assign skid_load      = take && head_valid && !head_pop;

  assign head_valid_next = skid_valid || (head_valid && !head_pop) || take;
  assign skid_valid_next = (skid_valid && !head_pop) || skid_load;

  // Beat registers
  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_sop   <= skid_sop;
      head_eop   <= skid_eop;
      head_data  <= skid_data;
      head_dw_en <= skid_dw_en;
    end else if (head_from_rx) begin
      head_sop   <= rx_sop;
      head_eop   <= rx_eop;
      head_data  <= rx_data;
      head_dw_en <= rx_dw_en;
    end
    if (skid_load) begin
      skid_sop   <= rx_sop;
      skid_eop   <= rx_eop;
      skid_data  <= rx_data;
      skid_dw_en <= rx_dw_en;
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Ready drops with the reset at once, not at the next edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      rx_ready <= 1'b0;
    end else if (rst) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= !skid_valid_next;
    end
  end

endmodule
