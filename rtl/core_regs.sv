// Firmware registers, core side

module core_regs (
  input  logic         clk,
  input  logic         rst,

  // request from the fab side
  input  logic         creq,
  input  logic         cnote,
  output logic         cack,
  input  logic         cwrite,
  input  logic [9:0]   caddr,
  input  logic [31:0]  cwdata,
  output logic [31:0]  crdata,
  output logic         cerror,

  // stream and binding tables
  output logic [4:0]   stream_valid,
  output logic [39:0]  stream_id,
  output logic [15:0]  bind_valid,
  output logic [47:0]  bind_stream,

  // access enables, locks and error status
  output logic         ae_set,
  output logic         ae_clear,
  output logic [15:0]  ae_mask,
  input  logic [15:0]  ae_enable,
  output logic         unlock,
  output logic [4:0]   unlock_mask,
  input  logic [4:0]   stream_locked,
  output logic         err_clear,
  input  logic         err_overflow,
  input  logic [15:0]  err_dropped,

  // key install
  output logic [255:0] kx_key,
  output logic         kx_install,
  output logic         kx_invalidate,
  output logic         kx_keyset,
  output logic [3:0]   kx_ssidx,
  input  logic         kx_busy,
  input  logic [1:0]   kx_result,
  input  logic [29:0]  key_valid,

  // counter SRAM side port
  output logic         fwx_req,
  output logic         fwx_pre,
  output logic         fwx_we,
  output logic [6:0]   fwx_addr,
  output logic [63:0]  fwx_wdata,
  input  logic         fwx_gnt,
  input  logic [63:0]  aux_rdata
);

  localparam logic [9:0] KeyFirst      = 10'd4;
  localparam logic [9:0] KeyLast       = 10'd11;
  localparam logic [9:0] KeyInstall    = 10'd12;
  localparam logic [9:0] KeyInvalidate = 10'd13;
  localparam logic [9:0] KeyStatus     = 10'd14;
  localparam logic [9:0] KeyValid      = 10'd15;
  localparam logic [9:0] StreamFirst   = 10'd16;
  localparam logic [9:0] StreamLast    = 10'd20;
  localparam logic [9:0] BindFirst     = 10'd24;
  localparam logic [9:0] BindLast      = 10'd39;
  localparam logic [9:0] AeEnable      = 10'd40;
  localparam logic [9:0] AeSet         = 10'd41;
  localparam logic [9:0] AeClear       = 10'd42;
  localparam logic [9:0] Lock          = 10'd43;
  localparam logic [9:0] CtrAddr       = 10'd44;
  localparam logic [9:0] CtrLo         = 10'd45;
  localparam logic [9:0] CtrHi         = 10'd46;
  localparam logic [9:0] ErrStatus     = 10'd48;

  typedef enum logic [2:0] {
    Drain,
    Idle,
    Counter,
    CounterData,
    Acknowledge
  } state_t;

  // Synchronize the request
  logic request;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (creq),
    .q   (request)
  );

  // Synchronize the notice of a write, which comes one fab edge ahead of its
  // request
  logic notice;

  sync_2ff u_note_sync (
    .clk (clk),
    .d   (cnote),
    .q   (notice)
  );

  // Decode the request. Nothing else reads caddr, cwrite or cwdata, and
  // this only while the synchronized request is high, or caddr and cwrite
  // while the synchronized notice is high (below).
  state_t state;
  logic   start;

  assign start = (state == Idle) && request;

  logic [2:0] stream_index;
  logic [3:0] function_index;
  logic [2:0] key_word;

  assign stream_index   = 3'(caddr - StreamFirst);
  assign function_index = 4'(caddr - BindFirst);
  assign key_word       = 3'(caddr - KeyFirst);

  // Key expansion reads the staged key while it runs, so key writes and a
  // second install are refused until it is done
  logic key_refused;

  assign key_refused = (caddr >= KeyFirst && caddr <= KeyLast) || caddr == KeyInstall;

  logic [6:0]  ctr_addr;
  logic [31:0] ctr_low;
  logic [31:0] ctr_high;
  logic [31:0] ctr_kept;
  logic        ctr_refused;

  assign ctr_refused = (ctr_addr == 7'd30) || (ctr_addr == 7'd31) || (ctr_addr > 7'd36)
                    || (ctr_addr < 7'd30 && key_valid[ctr_addr[4:0]]);

  // Read data of the registers that answer at once
  logic [7:0]  stream_valid_read;
  logic [63:0] stream_id_read;
  logic [31:0] read_value;

  assign stream_valid_read = {3'd0, stream_valid};
  assign stream_id_read    = {24'd0, stream_id};

  always_comb begin
    read_value = '0;
    if (caddr >= StreamFirst && caddr <= StreamLast) begin
      read_value = {stream_valid_read[stream_index], 23'd0, stream_id_read[8 * stream_index +: 8]};
    end else if (caddr >= BindFirst && caddr <= BindLast) begin
      read_value = {bind_valid[function_index], 28'd0, bind_stream[3 * function_index +: 3]};
    end else begin
      case (caddr)
        KeyStatus: read_value = {26'd0, kx_result, 3'd0, kx_busy};
        KeyValid:  read_value = {2'd0, key_valid};
        AeEnable:  read_value = {16'd0, ae_enable};
        Lock:      read_value = {27'd0, stream_locked};
        CtrAddr:   read_value = {25'd0, ctr_addr};
        CtrHi:     read_value = ctr_kept;
        ErrStatus: read_value = {err_dropped, 15'd0, err_overflow};
        default:   read_value = '0;
      endcase
    end
  end

  // Sequence the access and the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= Drain;
      cack    <= 1'b0;
      fwx_req <= 1'b0;
    end else begin
      case (state)
        Drain: begin
          if (!request) begin
            state <= Idle;
          end
        end

        Idle: begin
          if (request) begin
            if (caddr == CtrLo && !cwrite) begin
              fwx_req <= 1'b1;
              state   <= Counter;
            end else if (caddr == CtrHi && cwrite && !ctr_refused) begin
              fwx_req <= 1'b1;
              state   <= Counter;
            end else begin
              cack  <= 1'b1;
              state <= Acknowledge;
            end
          end
        end

        // An abandoned request (fab reset) drops the port request unless it
        // was granted, and never raises the acknowledge.
        Counter: begin
          if (fwx_gnt) begin
            fwx_req <= 1'b0;
            if (!fwx_we) begin
              state <= CounterData;
            end else if (request) begin
              cack  <= 1'b1;
              state <= Acknowledge;
            end else begin
              state <= Idle;
            end
          end else if (!request) begin
            fwx_req <= 1'b0;
            state   <= Idle;
          end
        end

        CounterData: begin
          if (request) begin
            cack  <= 1'b1;
            state <= Acknowledge;
          end else begin
            state <= Idle;
          end
        end

        Acknowledge: begin
          if (!request) begin
            cack  <= 1'b0;
            state <= Idle;
          end
        end

        default: state <= Drain;
      endcase
    end
  end

  // Answer the fab side. crdata and cerror are not reset, so that a core
  // reset cannot change them while the fab side may still be sampling.
  always_ff @(posedge clk) begin
    if (start) begin
      crdata <= cwrite ? '0 : read_value;
      cerror <= cwrite && ((key_refused && kx_busy) || (caddr == CtrHi && ctr_refused));
    end else if (state == CounterData) begin
      crdata <= aux_rdata[31:0];
    end
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid  <= '0;
      stream_id     <= '0;
      bind_valid    <= '0;
      bind_stream   <= '0;
      ae_set        <= 1'b0;
      ae_clear      <= 1'b0;
      ae_mask       <= '0;
      unlock        <= 1'b0;
      unlock_mask   <= '0;
      err_clear     <= 1'b0;
      kx_key        <= '0;
      kx_install    <= 1'b0;
      kx_invalidate <= 1'b0;
      kx_keyset     <= 1'b0;
      kx_ssidx      <= '0;
      ctr_addr      <= '0;
      ctr_kept      <= '0;
    end else begin
      ae_set        <= 1'b0;
      ae_clear      <= 1'b0;
      unlock        <= 1'b0;
      err_clear     <= 1'b0;
      kx_install    <= 1'b0;
      kx_invalidate <= 1'b0;

      if (start && cwrite) begin
        // Write fields by constant slices: a part-select at a variable
        // offset is read wrongly by the open synthesis front end that
        // sign-off's mutation run uses
        for (int i = 0; i < 8; i++) begin
          if (caddr >= KeyFirst && caddr <= KeyLast && !kx_busy && key_word == 3'(i)) begin
            kx_key[255 - 32 * i -: 32] <= cwdata;
          end
        end

        for (int i = 0; i < 5; i++) begin
          if (caddr >= StreamFirst && caddr <= StreamLast && stream_index == 3'(i)) begin
            stream_valid[i]       <= cwdata[31];
            stream_id[8 * i +: 8] <= cwdata[7:0];
          end
        end

        for (int i = 0; i < 16; i++) begin
          if (caddr >= BindFirst && caddr <= BindLast && function_index == 4'(i)) begin
            bind_valid[i]           <= cwdata[31];
            bind_stream[3 * i +: 3] <= cwdata[2:0];
          end
        end

        case (caddr)
          KeyInstall: begin
            if (!kx_busy) begin
              kx_install <= 1'b1;
              kx_keyset  <= cwdata[8];
              kx_ssidx   <= cwdata[3:0];
            end
          end
          KeyInvalidate: begin
            kx_invalidate <= 1'b1;
            kx_keyset     <= cwdata[8];
            kx_ssidx      <= cwdata[3:0];
          end
          AeSet: begin
            ae_set  <= 1'b1;
            ae_mask <= cwdata[15:0];
          end
          AeClear: begin
            ae_clear <= 1'b1;
            ae_mask  <= cwdata[15:0];
          end
          Lock: begin
            unlock      <= 1'b1;
            unlock_mask <= cwdata[4:0];
          end
          CtrAddr:   ctr_addr <= cwdata[6:0];
          ErrStatus: err_clear <= cwdata[0];
          default: ;
        endcase
      end

      if (state == CounterData) begin
        ctr_kept <= aux_rdata[63:32];
      end
    end
  end

  // The reset one edge later
  logic rst_late;

  always_ff @(posedge clk) begin
    rst_late <= rst;
  end

  // Stage the counter halves and drive the counter port from registers only.
  // These registers give the counter SRAM a write's address and data, and a
  // core reset keeps the SRAM's words, so their next state does not read the
  // reset: it is asserted asynchronously and can reach registers at
  // different times around one edge. At that edge they all load as if there
  // were no reset, so a write that fwx_req still makes at the next edge is
  // one whole CTR_HI write. From then on the reset holds fwx_req low, and the
  // reset one edge later clears these registers, unless a load comes first.
  always_ff @(posedge clk) begin
    if (start && cwrite && caddr == CtrLo) begin
      ctr_low <= cwdata;
    end else if (rst_late) begin
      ctr_low <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && cwrite && caddr == CtrHi && !ctr_refused) begin
      ctr_high <= cwdata;
    end else if (rst_late) begin
      ctr_high <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fwx_we   <= cwrite;
      fwx_addr <= ctr_addr;
    end else if (rst_late) begin
      fwx_we   <= 1'b0;
      fwx_addr <= '0;
    end
  end

  assign fwx_wdata = {ctr_high, ctr_low};

  // Announce a CTR_HI write to the counter port while its request crosses.
  // The port counts the cycles that firmware waits from here, as it did
  // when the request came with the notice, but grants only fwx_req; this
  // writes nothing. It falls when the access starts, with fwx_req rising
  // at the same edge, or when the notice falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      fwx_pre <= 1'b0;
    end else begin
      fwx_pre <= (state == Idle) && !request && notice && cwrite && caddr == CtrHi;
    end
  end

endmodule
