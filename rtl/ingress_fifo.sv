// Ciphertext FIFO with two read ports

module ingress_fifo #(
  parameter int WIDTH = 142
) (
  input  logic             clk,
  input  logic             rst,

  // store up to three entries at the write pointer, and advance it
  input  logic [1:0]       store_count,
  input  logic [1:0]       write_count,
  input  logic [WIDTH-1:0] write_entry0,
  input  logic [WIDTH-1:0] write_entry1,
  input  logic [WIDTH-1:0] write_entry2,
  output logic [4:0]       write_ptr,
  output logic [4:0]       free,
  output logic             full,

  // take back the entries from rewind_ptr on; the writes of this cycle are lost
  // and the entry at rewind_ptr stays hidden from both ports
  input  logic             rewind,
  input  logic [4:0]       rewind_ptr,

  // read port A (GHASH)
  output logic             a_valid,
  input  logic             a_ready,
  output logic [WIDTH-1:0] a_entry,

  // read port B (decrypt)
  output logic             b_valid,
  input  logic             b_ready,
  output logic [WIDTH-1:0] b_entry
);

  localparam int DEPTH = 16;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [4:0]       read_ptr_a;
  logic [4:0]       read_ptr_b;

  // Store entries
  logic [3:0] slot1;
  logic [3:0] slot2;

  assign slot1 = write_ptr[3:0] + 4'd1;
  assign slot2 = write_ptr[3:0] + 4'd2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store_count != 2'd0 && 4'(i) == write_ptr[3:0]) begin
        entries[i] <= write_entry0;
      end else if (store_count >= 2'd2 && 4'(i) == slot1) begin
        entries[i] <= write_entry1;
      end else if (store_count == 2'd3 && 4'(i) == slot2) begin
        entries[i] <= write_entry2;
      end
    end
  end

  // An entry is free once both ports have passed it. The count is registered and leaves out
  // this cycle's pops and rewind, so it can be low by a cycle's worth, never high.
  logic [4:0] written;
  logic [4:0] used_a;
  logic [4:0] used_b;

  assign written = write_ptr + 5'(write_count);
  assign used_a  = written - read_ptr_a;
  assign used_b  = written - read_ptr_b;
  assign full    = free == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 5'(DEPTH);
    end else begin
      free <= 5'(DEPTH) - ((used_a > used_b) ? used_a : used_b);
    end
  end

  // Read ports, with rewind arriving late in the cycle
  assign a_valid = read_ptr_a != write_ptr && !(rewind && read_ptr_a == rewind_ptr);
  assign b_valid = read_ptr_b != write_ptr && !(rewind && read_ptr_b == rewind_ptr);
  assign a_entry = entries[read_ptr_a[3:0]];
  assign b_entry = entries[read_ptr_b[3:0]];

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr_a <= '0;
      read_ptr_b <= '0;
    end else begin
      write_ptr <= rewind ? rewind_ptr : write_ptr + 5'(write_count);
      if (a_valid && a_ready) read_ptr_a <= read_ptr_a + 5'd1;
      if (b_valid && b_ready) read_ptr_b <= read_ptr_b + 5'd1;
    end
  end

endmodule
