// Multi-push FIFO

module aes_fifo #(
  parameter int WIDTH  = 128,
  parameter int DEPTH  = 8,
  parameter int PUSHES = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [PUSHES-1:0]              push,
  input  logic [PUSHES-1:0][WIDTH-1:0]   push_data,
  input  logic                           pop,
  output logic                           out_valid,
  output logic [WIDTH-1:0]               out_data,
  output logic [$clog2(DEPTH):0]         count
);

  localparam int PtrBits = $clog2(DEPTH);
  localparam int SumBits = PtrBits + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PtrBits-1:0]          write_ptr;
  logic [PtrBits-1:0]          read_ptr;
  logic [SumBits-1:0]          push_count;

  // wrap a pointer sum that is below twice the depth
  function automatic logic [PtrBits-1:0] wrap(logic [SumBits:0] sum);
    return (sum >= (SumBits + 1)'(DEPTH)) ? PtrBits'(sum - (SumBits + 1)'(DEPTH))
                                          : PtrBits'(sum);
  endfunction

  // place each push after the ones below it
  logic [PUSHES-1:0][PtrBits-1:0] slot;

  always_comb begin
    push_count = '0;
    for (int i = 0; i < PUSHES; i++) begin
      slot[i]    = wrap({2'b00, write_ptr} + {1'b0, push_count});
      push_count = push_count + SumBits'(push[i]);
    end
  end

  // write the pushed words, at most one into each entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < PUSHES; i++) begin
        if (push[i] && slot[i] == PtrBits'(e)) begin
          entry[e] <= push_data[i];
        end
      end
    end
  end

  // move the pointers
  logic popped;

  assign popped = pop && out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= wrap({2'b00, write_ptr} + {1'b0, push_count});
      read_ptr  <= wrap({2'b00, read_ptr} + (SumBits + 1)'(popped));
      count     <= count + push_count - SumBits'(popped);
    end
  end

  assign out_valid = (count != '0);
  assign out_data  = entry[read_ptr];

endmodule
