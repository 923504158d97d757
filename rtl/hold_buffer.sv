// Decrypt and holding buffer

module hold_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,

  input  logic         dc_valid,
  output logic         dc_ready,
  input  logic [1:0]   dc_kind,
  input  logic         dc_first,
  input  logic         dc_last,
  input  logic [3:0]   dc_dw_en,
  input  logic [127:0] dc_data,
  input  logic [2:0]   dc_stream,
  input  logic [1:0]   dc_sub,
  input  logic         dc_keyset,

  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,

  input  logic         rel_valid,
  input  logic         rel_pass,

  output logic         hr0_ce,
  output logic         hr0_we,
  output logic [7:0]   hr0_addr,
  output logic [127:0] hr0_wdata,
  input  logic [127:0] hr0_rdata,
  output logic         hr1_ce,
  output logic         hr1_we,
  output logic [7:0]   hr1_addr,
  output logic [127:0] hr1_wdata,
  input  logic [127:0] hr1_rdata,

  output logic         pt_valid,
  input  logic         pt_ready,
  output logic         pt_sop,
  output logic         pt_eop,
  output logic [127:0] pt_data,
  output logic [3:0]   pt_dw_en,
  output logic [2:0]   pt_stream,
  output logic [1:0]   pt_substream,
  output logic         pt_keyset
);

  localparam logic [1:0] KIND_AAD  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;

  localparam int BLOCKS      = 512;
  localparam int RECORDS     = 16;
  localparam int VERDICTS    = 32;
  localparam int OUT_ENTRIES = 3;

  typedef struct packed {
    logic [8:0] count;
    logic       four_dw;
    logic [3:0] last_dw_en;
    logic [2:0] stream;
    logic [1:0] sub;
    logic       keyset;
  } record_t;

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [3:0] dw_en;
    logic [2:0] stream;
    logic [1:0] sub;
    logic       keyset;
  } tags_t;

  typedef struct packed {
    tags_t        tags;
    logic [127:0] data;
  } beat_t;

  function automatic logic [127:0] dw_mask(input logic [3:0] dw_en);
    return {{32{dw_en[3]}}, {32{dw_en[2]}}, {32{dw_en[1]}}, {32{dw_en[0]}}};
  endfunction

  // Buffer pointers, with a wrap bit
  logic [9:0] write_ptr;
  logic [9:0] free_ptr;
  logic [9:0] used;
  logic       space;

  assign used  = write_ptr - free_ptr;
  assign space = used != 10'(BLOCKS);

  // Completed TLPs, oldest first
  record_t    records [RECORDS];
  logic [4:0] record_wr;
  logic [4:0] record_rd;
  logic [4:0] record_count;
  record_t    head;

  assign record_count = record_wr - record_rd;
  assign head         = records[record_rd[3:0]];

  // Verdicts in TLP order. A verdict can come before its TLP is written, because GHASH
  // reads up to 16 FIFO entries ahead of this port while the buffer is full, so a TLP
  // is released only once its last block has been taken.
  logic [VERDICTS-1:0] verdicts;
  logic [5:0]          verdict_wr;
  logic [5:0]          verdict_rd;
  logic [5:0]          verdict_count;

  assign verdict_count = verdict_wr - verdict_rd;

  // TLP being written
  logic       writing;
  logic [8:0] write_count;
  logic       write_four_dw;

  // Pop the decrypt port
  logic is_block;
  logic record_room;
  logic block_ok;
  logic take;
  logic take_last;

  assign is_block    = !dc_kind[1];
  assign record_room = 6'(record_count) + 6'(writing) < 6'(RECORDS);
  assign block_ok    = space && (!dc_first || record_room) && (dc_kind == KIND_AAD || ks_valid);
  assign dc_ready    = !is_block || block_ok;
  assign ks_ready    = dc_valid && dc_kind == KIND_DATA && space;
  assign take        = dc_valid && is_block && block_ok;
  assign take_last   = take && dc_last;

  // Register the write, so the bank it takes is known early in the next cycle
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_bank <= write_ptr[0];
      write_row  <= write_ptr[8:1];
      write_data <= dc_kind == KIND_AAD ? dc_data : (dc_data ^ ks_data) & dw_mask(dc_dw_en);
    end
  end

  // Track the TLP being written
  record_t new_record;

  assign new_record.count      = dc_first ? 9'd1 : write_count + 9'd1;
  assign new_record.four_dw    = !dc_first && (write_four_dw || dc_kind == KIND_AAD);
  assign new_record.last_dw_en = dc_dw_en;
  assign new_record.stream     = dc_stream;
  assign new_record.sub        = dc_sub;
  assign new_record.keyset     = dc_keyset;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
    end else if (take) begin
      writing <= !dc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_count   <= new_record.count;
      write_four_dw <= new_record.four_dw;
    end
    if (take_last) begin
      records[record_wr[3:0]] <= new_record;
    end
  end

  // Release the oldest TLP once it is complete and judged
  logic       judged;
  logic       head_pass;
  logic       drop;
  logic [8:0] position;
  logic       head_last;
  logic       read_bank;
  logic       bank_busy;
  logic [1:0] out_count;
  logic       read_pending;
  logic       out_room;
  logic       issue;
  logic       retire;

  assign judged    = record_count != 5'd0 && verdict_count != 6'd0;
  assign head_pass = verdicts[verdict_rd[4:0]];
  assign drop      = judged && !head_pass;
  assign head_last = position + 9'd1 == head.count;
  assign read_bank = free_ptr[0];
  assign bank_busy = write_valid && write_bank == read_bank;
  assign out_room  = 3'(out_count) + 3'(read_pending) < 3'(OUT_ENTRIES);
  assign issue     = judged && head_pass && out_room && !bank_busy;
  assign retire    = drop || (issue && head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      free_ptr   <= '0;
      record_wr  <= '0;
      record_rd  <= '0;
      verdict_wr <= '0;
      verdict_rd <= '0;
      position   <= '0;
    end else begin
      write_ptr <= write_ptr + 10'(take);
      if (drop) begin
        free_ptr <= free_ptr + 10'(head.count);
      end else if (issue) begin
        free_ptr <= free_ptr + 10'd1;
      end
      record_wr  <= record_wr + 5'(take_last);
      record_rd  <= record_rd + 5'(retire);
      verdict_wr <= verdict_wr + 6'(rel_valid);
      verdict_rd <= verdict_rd + 6'(retire);
      if (issue) begin
        position <= head_last ? 9'd0 : position + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rel_valid) begin
      verdicts[verdict_wr[4:0]] <= rel_pass;
    end
  end

  // Drive the banks, write first
  always_comb begin
    hr0_ce    = (write_valid && !write_bank) || (issue && !read_bank);
    hr0_we    = write_valid && !write_bank;
    hr0_addr  = hr0_we ? write_row : free_ptr[8:1];
    hr0_wdata = write_data;
    hr1_ce    = (write_valid && write_bank) || (issue && read_bank);
    hr1_we    = write_valid && write_bank;
    hr1_addr  = hr1_we ? write_row : free_ptr[8:1];
    hr1_wdata = write_data;
  end

  // Carry the beat's tags beside the read
  tags_t read_tags;
  beat_t read_beat;
  logic  read_from;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_from        <= read_bank;
      read_tags.sop    <= position == 9'd0;
      read_tags.eop    <= head_last;
      read_tags.dw_en  <= head_last ? head.last_dw_en
                          : (head.four_dw && position == 9'd1) ? 4'b1000 : 4'b1111;
      read_tags.stream <= head.stream;
      read_tags.sub    <= head.sub;
      read_tags.keyset <= head.keyset;
    end
  end

  always_comb begin
    read_beat.tags = read_tags;
    read_beat.data = read_from ? hr1_rdata : hr0_rdata;
  end

  // Output queue, entry 0 drives the port. Three entries cover the two cycles from
  // read to queue, so the read decision does not wait for pt_ready.
  beat_t                  out_beat [OUT_ENTRIES];
  logic                   out_head_valid;
  logic [OUT_ENTRIES-1:1] out_tail_valid;
  logic [OUT_ENTRIES-1:0] out_valid;
  logic [OUT_ENTRIES:0]   shifted;
  logic [OUT_ENTRIES-1:0] kept;
  logic [OUT_ENTRIES-1:0] load;
  logic                   pop;

  assign out_valid = {out_tail_valid, out_head_valid};
  assign pop       = out_head_valid && pt_ready;
  assign shifted   = {1'b0, out_valid};

  always_comb begin
    out_count = '0;
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      out_count = out_count + 2'(out_valid[i]);
      kept[i]   = pop ? shifted[i + 1] : out_valid[i];
    end
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      load[i] = read_pending && !kept[i] && (i == 0 || kept[i - 1]);
    end
  end

  // pt_valid falls as soon as the reset is asserted
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      out_head_valid <= 1'b0;
    end else begin
      out_head_valid <= kept[0] || load[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tail_valid <= '0;
    end else begin
      out_tail_valid <= kept[OUT_ENTRIES-1:1] | load[OUT_ENTRIES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_ENTRIES; i++) begin
      if (load[i]) begin
        out_beat[i] <= read_beat;
      end else if (pop && i < OUT_ENTRIES - 1) begin
        out_beat[i] <= out_beat[i + 1];
      end
    end
  end

  assign pt_valid     = out_head_valid;
  assign pt_sop       = out_beat[0].tags.sop;
  assign pt_eop       = out_beat[0].tags.eop;
  assign pt_data      = out_beat[0].data;
  assign pt_dw_en     = out_beat[0].tags.dw_en;
  assign pt_stream    = out_beat[0].tags.stream;
  assign pt_substream = out_beat[0].tags.sub;
  assign pt_keyset    = out_beat[0].tags.keyset;

endmodule
