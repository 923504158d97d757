// Firmware bus slave, fab side

module ahb_regs (
  input  logic        clk,
  input  logic        rst,

  // core reset, seen from the fab side
  input  logic        core_clk,
  input  logic        core_rst_n_sync,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request to the core side
  output logic        creq,
  output logic        cnote,
  input  logic        cack,
  output logic        cwrite,
  output logic [9:0]  caddr,
  output logic [31:0] cwdata,
  input  logic [31:0] crdata,
  input  logic        cerror
);

  localparam logic [31:0] IdValue = 32'h1DEC_0100;

  typedef enum logic [2:0] {
    Ready,
    ErrorFirst,
    Launch,
    Hold,
    Request
  } state_t;

  // Only HTRANS[1] matters, and the crossing needs no core clock here
  logic [1:0] unused_inputs;
  assign unused_inputs = {core_clk, ahb_htrans[0]};

  // Synchronize the acknowledge and the core reset
  logic ack;
  logic core_up;
  logic core_in_reset;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (cack),
    .q   (ack)
  );

  sync_2ff u_core_rst_sync (
    .clk (clk),
    .d   (core_rst_n_sync),
    .q   (core_up)
  );

  assign core_in_reset = !core_up;

  // Decode the address phase
  logic       take;
  logic       unsupported;
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_core;

  assign take       = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign unsupported = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign word       = ahb_haddr[11:2];
  assign is_id      = (word == 10'd0);
  assign is_status  = (word == 10'd1);
  assign is_core    = (word >= 10'd4 && word <= 10'd20)
                   || (word >= 10'd24 && word <= 10'd46)
                   || (word == 10'd48);

  // Clear CORE_RESET_SEEN in the data phase of a STATUS write
  logic status_write;
  logic reset_seen;
  logic reset_seen_next;

  assign reset_seen_next = core_in_reset
                        || (reset_seen && !(status_write && ahb_hwdata[1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= reset_seen_next;
    end
  end

  // Run the data phase and the handshake
  state_t     state;
  logic       pend_write;
  logic [9:0] pend_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= Ready;
      status_write  <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      creq          <= 1'b0;
      cnote         <= 1'b0;
    end else begin
      status_write <= 1'b0;

      case (state)
        Ready: begin
          ahb_hresp  <= 1'b0;
          ahb_hrdata <= '0;
          if (take) begin
            if (unsupported || (is_core && core_in_reset)) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ErrorFirst;
            end else if (is_core) begin
              ahb_hreadyout <= 1'b0;
              state         <= Launch;
            end else if (ahb_hwrite) begin
              status_write <= is_status;
            end else if (is_id) begin
              ahb_hrdata <= IdValue;
            end else if (is_status) begin
              ahb_hrdata <= {30'd0, reset_seen_next, core_in_reset};
            end
          end
        end

        ErrorFirst: begin
          ahb_hreadyout <= 1'b1;
          state         <= Ready;
        end

        // A read raises the request at the edge that ends Launch. A write
        // takes HWDATA at that edge and raises the request one edge later at
        // the earliest, so that a fab reset which reaches the master's write
        // data before that edge has reached this state register by the next
        // one. The notice tells the core side one edge ahead that a write
        // follows; it carries no data and writes nothing.
        Launch: begin
          if (core_in_reset) begin
            ahb_hresp <= 1'b1;
            state     <= ErrorFirst;
          end else if (pend_write) begin
            cnote <= !ack;
            state <= Hold;
          end else if (!ack) begin
            creq  <= 1'b1;
            state <= Request;
          end
        end

        Hold: begin
          if (core_in_reset) begin
            cnote     <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= ErrorFirst;
          end else if (!ack) begin
            creq  <= 1'b1;
            cnote <= 1'b1;
            state <= Request;
          end
        end

        Request: begin
          if (core_in_reset) begin
            creq      <= 1'b0;
            cnote     <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= ErrorFirst;
          end else if (ack) begin
            creq  <= 1'b0;
            cnote <= 1'b0;
            if (cerror) begin
              ahb_hresp <= 1'b1;
              state     <= ErrorFirst;
            end else begin
              ahb_hreadyout <= 1'b1;
              ahb_hrdata    <= crdata;
              state         <= Ready;
            end
          end
        end

        default: state <= Ready;
      endcase
    end
  end

  // Hold the address phase of a core access
  always_ff @(posedge clk) begin
    if (take && is_core) begin
      pend_write <= ahb_hwrite;
      pend_word  <= word;
    end
  end

  // A write's data is taken where it is first valid, at the edge that ends
  // Launch, which never raises a request
  logic [31:0] pend_wdata;

  always_ff @(posedge clk) begin
    if (state == Launch && pend_write) begin
      pend_wdata <= ahb_hwdata;
    end
  end

  // The crossing data is not reset, and its load does not read the reset.
  // It loads from registers alone, and only once the acknowledge of the
  // previous request has fallen, at the edge where the request or the notice
  // rises; no register loads from a port at an edge where the request can
  // rise. A fab reset that reaches the registers of the crossing at
  // different times around that edge leaves all of them on one transfer,
  // whether or not the request rises.
  always_ff @(posedge clk) begin
    if ((state == Launch || state == Hold) && !core_in_reset && !ack) begin
      cwrite <= pend_write;
      caddr  <= pend_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Hold && !core_in_reset && !ack) begin
      cwdata <= pend_wdata;
    end
  end

endmodule
