// APB slave in the pclk domain and its crossing to the register block
//
// An access is held in registers without reset and offered to the core by the level bus_req. The core
// answers with the level bus_ack, and the access ends with pready once the synchronized acknowledge is
// seen. The handshake is four-phase, so a new access waits until the acknowledge of the last one has
// fallen, also after an APB reset that abandoned it. While the synchronized core reset is high every
// access ends at once with pslverr, an access in flight included.
//
// The held registers load at the edge that starts an access, and bus_req rises from the register
// launch one edge later. The APB reset asserts asynchronously and may reach the hold gate and launch
// differently at the edge at which it arrives; at the next edge it is settled and keeps bus_req low,
// so the core never sees a request whose held registers missed their load or took part of it.
module mcw_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_rst,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_write,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err
);

  // APB reset
  logic apb_rst;

  mcw_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // synchronizers from the core clock
  logic ack_sync;
  logic core_reset_sync;

  mcw_sync_bit u_ack_sync (
    .clk (pclk),
    .d   (bus_ack),
    .q   (ack_sync)
  );

  mcw_sync_bit u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_reset_sync)
  );

  // access control
  logic ready_q;
  logic error_q;
  logic launch;
  logic waiting;
  logic start;
  logic refuse;
  logic finish;
  logic respond;

  // An access is taken on psel alone, so that one whose setup phase fell into the APB reset is still
  // served in its access phase.
  assign waiting = psel & ~launch & ~bus_req & ~ready_q;
  assign start   = waiting & ~core_reset_sync & ~ack_sync & ~apb_rst;
  assign refuse  = waiting & core_reset_sync;
  assign finish  = bus_req & (ack_sync | core_reset_sync);
  assign respond = refuse | finish;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      launch  <= 1'b0;
      bus_req <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      launch <= start;

      if (launch) begin
        bus_req <= 1'b1;
      end else if (finish) begin
        bus_req <= 1'b0;
      end

      if (respond) begin
        ready_q <= 1'b1;
        error_q <= core_reset_sync | bus_err;
      end else begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
      end
    end
  end

  assign pready  = ready_q & ~apb_rst;
  assign pslverr = error_q & ~apb_rst;

  // held access
  logic       hold_clk;
  logic [9:0] hold_word;

  mcw_clock_gate u_hold_gate (
    .clk     (pclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= paddr[11:2];
    bus_wdata <= pwdata;
    bus_write <= pwrite;
  end

  assign bus_addr = {hold_word, 2'b00};

  // read data
  logic read_clk;

  mcw_clock_gate u_read_gate (
    .clk     (pclk),
    .enable  (respond),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // The core may be loading bus_rdata when its reset ends an access, so the reset forces zero.
  always_ff @(posedge read_clk) begin
    prdata <= core_reset_sync ? 32'd0 : bus_rdata;
  end

endmodule
