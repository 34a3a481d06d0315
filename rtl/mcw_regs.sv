// Configuration, status and event counters in the core clock
//
// An access is taken when the synchronized request is high and the acknowledge low, and is carried out
// in the next cycle, in which the read value goes into the read-data register, a write changes its
// register and bus_ack rises. The acknowledge falls again after the request. Events are registered on
// entry, so an access and the events of the cycle in which it was taken meet at the same edge, and a
// write to a counter wins over them.
//
// FREE_CELLS_MIN (from release 1.1) holds the lowest free count of each bank since the core reset or
// the last write to it. A read returns the lower of the held value and the count of the access cycle,
// and the register takes that lower value at every edge, or the count of the cycle on a write.
//
// From release 2.3 a write to a read-only word (ID, FREE_CELLS, STATUS) ends with an error, as an
// unmapped one does, and still changes nothing.
module mcw_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // register bus from the APB clock
  input  logic        bus_req,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic        bus_write,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_err,

  // configuration
  output logic [9:0]  admit_threshold,
  output logic [8:0]  balance_limit,

  // status
  input  logic [8:0]  pool_count [2],
  input  logic [5:0]  desc_credits,
  input  logic [2:0]  desc_fifo_level,
  input  logic [2:0]  discard_level,
  input  logic        writer_in_packet,

  // counted events
  input  logic        ev_cell_written,
  input  logic        ev_cell_read,
  input  logic        ev_packet_written,
  input  logic        ev_packet_dropped,
  input  logic        ev_zero_bitmap,
  input  logic        ev_no_sop,
  input  logic        ev_sop_in_packet,
  input  logic        ev_too_long,
  input  logic        ev_cell_dropped,
  input  logic        ev_clear_clear,
  input  logic [1:0]  ev_free_refused,
  input  logic        ev_discard,
  input  logic        ev_discard_merged,
  input  logic        ev_claim,
  input  logic [15:0] ev_request,
  input  logic [15:0] ev_overflow,
  input  logic [15:0] ev_served
);

  localparam logic [23:0] BLOCK_NAME        = 24'h4D_4357;
  localparam logic [7:0]  REVISION          = 8'h02;
  localparam logic [9:0]  THRESHOLD_DEFAULT = 10'd192;
  localparam logic [8:0]  BALANCE_DEFAULT   = 9'd64;

  // Counter i sits at word 16 + i for the 14 global counters and at word 50 + i for the 48 port
  // counters, so the port counters start at word 64 (byte 0x100).
  localparam int GLOBALS     = 14;
  localparam int COUNTERS    = GLOBALS + 48;
  localparam int REFUSED     = 10;
  localparam int GLOBAL_WORD = 16;
  localparam int PORT_WORD   = 64;

  // request synchronizer
  logic request_sync;

  mcw_sync_bit u_request_sync (
    .clk (clk),
    .d   (bus_req),
    .q   (request_sync)
  );

  // handshake
  logic access;

  always_ff @(posedge clk) begin
    if (rst) begin
      access  <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      access <= request_sync & ~bus_ack & ~access;

      if (access) begin
        bus_ack <= 1'b1;
      end else if (!request_sync) begin
        bus_ack <= 1'b0;
      end
    end
  end

  // address decode
  logic [9:0] word;
  logic       config_select;
  logic       global_select;
  logic       port_select;
  logic       mapped;
  logic       read_only;
  logic       write;

  assign word          = bus_addr[11:2];
  assign config_select = (word <= 10'd5);
  assign global_select = (word >= 10'(GLOBAL_WORD)) && (word < 10'(GLOBAL_WORD + GLOBALS));
  assign port_select   = (word >= 10'(PORT_WORD)) && (word < 10'(PORT_WORD + 48));
  assign mapped        = config_select | global_select | port_select;
  assign read_only     = (word == 10'd0) || (word == 10'd3) || (word == 10'd4);
  assign write         = access & bus_write;

  // event registers
  logic [COUNTERS-1:0] event_q;
  logic                refused_both_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q        <= '0;
      refused_both_q <= 1'b0;
    end else begin
      event_q        <= {ev_overflow,
                         ev_request,
                         ev_served,
                         ev_claim,
                         ev_discard_merged,
                         ev_discard,
                         ev_free_refused[0] | ev_free_refused[1],
                         ev_clear_clear,
                         ev_cell_dropped,
                         ev_too_long,
                         ev_sop_in_packet,
                         ev_no_sop,
                         ev_zero_bitmap,
                         ev_packet_dropped,
                         ev_packet_written,
                         ev_cell_read,
                         ev_cell_written};
      refused_both_q <= ev_free_refused[0] & ev_free_refused[1];
    end
  end

  // counter and configuration clock, shut when no event, access or reset is due
  logic count_clk;

  mcw_clock_gate u_count_gate (
    .clk     (clk),
    .enable  ((|event_q) | access | rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  // Configuration: each register in a clock of its own below count_clk, running only in reset and on
  // a write to it, so that the gate's enable is the register's load condition (release 2.4).
  logic threshold_clk;
  logic balance_clk;

  mcw_clock_gate #(
    .DRIVE (4)
  ) u_threshold_gate (
    .clk     (count_clk),
    .enable  ((write && (word == 10'd1)) | rst),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  mcw_clock_gate #(
    .DRIVE (4)
  ) u_balance_gate (
    .clk     (count_clk),
    .enable  ((write && (word == 10'd2)) | rst),
    .scan_en (scan_en),
    .gclk    (balance_clk)
  );

  always_ff @(posedge threshold_clk) begin
    admit_threshold <= rst ? THRESHOLD_DEFAULT : bus_wdata[9:0];
  end

  always_ff @(posedge balance_clk) begin
    balance_limit <= rst ? BALANCE_DEFAULT : bus_wdata[8:0];
  end

  // Counters: each in a clock of its own below count_clk (release 2.4), running on its event, on a
  // write to it and in reset. The enable is the counter's load condition, so a counter whose clock
  // runs always steps on.
  logic [31:0] count [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    localparam int ADDRESS = (i < GLOBALS) ? GLOBAL_WORD + i : PORT_WORD - GLOBALS + i;

    logic [31:0] value;
    logic [1:0]  step;
    logic        clear;
    logic        counter_clk;

    // both free pools can refuse in one cycle, and the counter then steps by two
    if (i == REFUSED) begin : g_refused
      assign step = {refused_both_q, ~refused_both_q};
    end else begin : g_single
      assign step = 2'd1;
    end

    assign clear = write && (word == 10'(ADDRESS));

    mcw_clock_gate u_counter_gate (
      .clk     (count_clk),
      .enable  (event_q[i] | clear | rst),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= (rst || clear) ? 32'd0 : (value + 32'(step));
    end

    assign count[i] = value;
  end

  // lowest free counts, in a clock of their own that runs only while a field falls, on a write to
  // the register and in reset
  logic [8:0] free_min [2];
  logic [8:0] free_low [2];
  logic [1:0] free_falls;
  logic       min_write;
  logic       min_clk;

  for (genvar b = 0; b < 2; b++) begin : g_free_low
    assign free_falls[b] = pool_count[b] < free_min[b];
    assign free_low[b]   = free_falls[b] ? pool_count[b] : free_min[b];
  end

  assign min_write = write && (word == 10'd5);

  mcw_clock_gate u_min_gate (
    .clk     (clk),
    .enable  ((|free_falls) | min_write | rst),
    .scan_en (scan_en),
    .gclk    (min_clk)
  );

  always_ff @(posedge min_clk) begin
    if (rst) begin
      free_min[0] <= 9'd256;
      free_min[1] <= 9'd256;
    end else if (min_write) begin
      free_min[0] <= pool_count[0];
      free_min[1] <= pool_count[1];
    end else begin
      free_min[0] <= free_low[0];
      free_min[1] <= free_low[1];
    end
  end

  // ID register: the block's name and its revision field, one tie cell a bit
  logic [7:0] revision;

  mcw_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // read value
  logic [31:0] config_value;
  logic [31:0] read_value;
  logic [5:0]  counter_index;
  logic [31:0] counter_value [64];

  // padded to 64 entries to keep the read index in range
  for (genvar i = 0; i < 64; i++) begin : g_counter_value
    if (i < COUNTERS) begin : g_used
      assign counter_value[i] = count[i];
    end else begin : g_unused
      assign counter_value[i] = 32'd0;
    end
  end

  always_comb begin
    case (word[2:0])
      3'd0:    config_value = {BLOCK_NAME, revision};
      3'd1:    config_value = {22'd0, admit_threshold};
      3'd2:    config_value = {23'd0, balance_limit};
      3'd3:    config_value = {7'd0, pool_count[1], 7'd0, pool_count[0]};
      3'd4:    config_value = {15'd0, writer_in_packet, 1'b0, discard_level, 1'b0, desc_fifo_level,
                               2'd0, desc_credits};
      3'd5:    config_value = {7'd0, free_low[1], 7'd0, free_low[0]};
      default: config_value = 32'd0;
    endcase
  end

  assign counter_index = global_select ? 6'(word - 10'(GLOBAL_WORD))
                                       : 6'(word - 10'(PORT_WORD - GLOBALS));

  always_comb begin
    if (config_select) begin
      read_value = config_value;
    end else if (global_select || port_select) begin
      read_value = counter_value[counter_index];
    end else begin
      read_value = 32'd0;
    end
  end

  // read-data register, held while bus_ack is high
  logic read_clk;

  mcw_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bus_rdata <= read_value;
    bus_err   <= ~mapped | (bus_write & read_only);
  end

endmodule
