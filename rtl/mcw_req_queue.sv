// Packet request queue of one egress port
//
// The queue holds DEPTH requests, the oldest in a head register that the walker sees and the others
// in a FIFO behind it. Every request is first written into the input register. A request that finds
// the queue empty is shown as the head from the input register in the cycle after it arrives, so a
// lone request competes then; a registered flag selects it, and the head register takes it from the
// input register at the next edge unless it pops. Any other request waits one cycle in the input
// register and then joins the FIFO or the head. The head register loads only from the input register
// or the FIFO, and the pins reach only the input register and its leaf clock gates, and the D pins of
// the valid flags. Each pop returns one credit, and DEPTH initial credits follow sixteen cycles after
// the reset ends.
module mcw_req_queue #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       req_valid,
  input  logic [8:0] req_head,
  input  logic [8:0] req_cells,
  input  logic [9:0] req_seq,
  output logic       req_credit,
  output logic       head_valid,
  output logic [8:0] head_head,
  output logic [8:0] head_cells,
  output logic [9:0] head_seq,
  input  logic       head_pop,
  output logic       accepted,
  output logic       overflow
);

  localparam int ENTRIES      = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS   = 28;

  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT   = COUNT_BITS'(ENTRIES);
  localparam logic [COUNT_BITS-1:0]   CREDITS      = COUNT_BITS'(DEPTH);

  // queue state
  logic                    request_valid;
  logic                    shown;
  logic [ENTRY_BITS-1:0]   request;
  logic                    head_full;
  logic                    head_taken;
  logic [ENTRY_BITS-1:0]   head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    fifo_empty;
  logic                    full;

  // The head is taken while the head register holds it, or while the input register shows it.
  assign head_taken = head_full | shown;
  assign fifo_empty = (count == '0);
  assign full       = head_taken & (count == FULL_COUNT);

  // moves at this edge
  logic pop;
  logic vacant;
  logic taken;
  logic refill;
  logic to_head;
  logic store;
  logic direct;
  logic settle;

  // A full queue drops the input entry even when the head pops at the same edge, which happens
  // only when the credit rule is broken.
  assign pop     = head_pop & head_taken;
  assign vacant  = ~head_taken | pop;
  assign taken   = request_valid & ~full;
  assign refill  = pop & ~fifo_empty;
  assign to_head = taken & vacant & fifo_empty;
  assign store   = taken & ~(vacant & fifo_empty);
  assign direct  = req_valid & ~request_valid & vacant & fifo_empty;
  assign settle  = shown & ~pop;

  // input register, below two leaf gates of half the register each, beside their registers; the
  // reset opens them through their test enable, so that req_valid drives the enables alone
  localparam int HALF = ENTRY_BITS / 2;

  logic [ENTRY_BITS-1:0] incoming;
  logic                  gate_open;

  assign incoming  = {req_head, req_cells, req_seq};
  assign gate_open = scan_en | rst;

  for (genvar leaf = 0; leaf < 2; leaf++) begin : g_request
    logic                                request_clk;
    logic [leaf*HALF+HALF-1:leaf*HALF]   part;

    mcw_clock_gate #(
      .DRIVE (4)
    ) u_request_gate (
      .clk     (clk),
      .enable  (req_valid),
      .scan_en (gate_open),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      part <= incoming[leaf*HALF+HALF-1:leaf*HALF];
    end

    assign request[leaf*HALF+HALF-1:leaf*HALF] = part;
  end

  // Valid flags of the input register, on the free-running clock: their D pins are the only other
  // loads of req_valid. shown: the input register holds the head. request_valid: it holds a request
  // that is still to join the FIFO or the head.
  logic accepted_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid  <= 1'b0;
      shown          <= 1'b0;
      accepted_pulse <= 1'b0;
    end else begin
      request_valid  <= req_valid & ~direct;
      shown          <= direct;
      accepted_pulse <= taken | direct;
    end
  end

  // FIFO behind the head, each entry behind its own gate so that a write needs no select
  logic [ENTRY_BITS-1:0] storage [ENTRIES];

  // The entry gates hang below one store gate, so that an idle queue stops the whole FIFO subtree
  // at a single sink of the free-running tree.
  logic store_clk;

  mcw_clock_gate u_store_gate (
    .clk     (clk),
    .enable  (store | rst),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    mcw_clock_gate u_entry_gate (
      .clk     (store_clk),
      .enable  ((store & (write_pointer == POINTER_BITS'(i))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request;
    end

    assign storage[i] = entry;
  end

  // head register
  logic                  head_clk;
  logic [ENTRY_BITS-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        oldest = storage[i];
      end
    end
  end

  mcw_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (refill | to_head | settle | rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      head <= oldest;
    end else begin
      head <= request;
    end
  end

  // valid bits, pointers and count
  logic control_clk;

  mcw_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (head_full | shown | request_valid | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      head_full     <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      head_full     <= refill | to_head | settle | (head_full & ~pop);

      if (store) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : (write_pointer + 1'b1);
      end

      if (refill) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : (read_pointer + 1'b1);
      end

      if (store != refill) begin
        count <= store ? (count + 1'b1) : (count - 1'b1);
      end
    end
  end

  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry = shown ? request : head;
  assign head_valid = head_taken;
  assign head_head  = head_entry[27:19];
  assign head_cells = head_entry[18:10];
  assign head_seq   = head_entry[9:0];

  // credits
  logic [3:0]            start_count;
  logic                  start_credits;
  logic [COUNT_BITS-1:0] credits_owed;
  logic                  credit;
  logic                  overflow_pulse;

  // The initial credits are owed when the start count reaches 14, so that the first pulse is seen
  // in the 17th cycle with rst low.
  assign start_credits = (start_count == 4'd14);

  // The credit registers hold their value whenever this enable is low, so an idle queue with its
  // start count done and no credit owed keeps them off the free-running tree.
  logic credit_clk;
  logic credit_busy;

  assign credit_busy = (start_count != 4'd15) | (credits_owed != '0) | head_pop | credit
                     | overflow_pulse | request_valid;

  mcw_clock_gate u_credit_gate (
    .clk     (clk),
    .enable  (credit_busy | rst),
    .scan_en (scan_en),
    .gclk    (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      start_count    <= '0;
      credits_owed   <= '0;
      credit         <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      if (start_count != 4'd15) begin
        start_count <= start_count + 1'b1;
      end

      if (start_credits) begin
        credits_owed <= CREDITS;
      end else if (!pop && (credits_owed != '0)) begin
        credits_owed <= credits_owed - 1'b1;
      end

      credit         <= pop | (credits_owed != '0);
      overflow_pulse <= request_valid & full;
    end
  end

  assign req_credit = credit & ~rst;
  assign accepted   = accepted_pulse;
  assign overflow   = overflow_pulse;

endmodule
