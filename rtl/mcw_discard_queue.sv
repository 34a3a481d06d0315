// Discard queue of four packets, merged by head
//
// A taken discard waits one cycle in the input register, where its head is compared with the
// queued discards. On a match its mask is ORed into the queued entry, otherwise it joins the tail.
// The entries shift towards entry 0, which the discard walker sees. An entry that the walker takes
// at the same edge is no longer a merge target, because its walk has started.
module mcw_discard_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clr_valid,
  output logic        clr_ready,
  input  logic [8:0]  clr_head,
  input  logic [8:0]  clr_cells,
  input  logic [9:0]  clr_seq,
  input  logic [15:0] clr_mask,
  output logic        head_valid,
  output logic [8:0]  head_head,
  output logic [8:0]  head_cells,
  output logic [9:0]  head_seq,
  output logic [15:0] head_mask,
  input  logic        head_pop,
  output logic [2:0]  level,
  output logic        accepted,
  output logic        merged
);

  localparam int ENTRIES = 4;

  // input register
  logic        ready;
  logic        transfer;
  logic        discard_valid;
  logic [8:0]  discard_head;
  logic [8:0]  discard_cells;
  logic [9:0]  discard_seq;
  logic [15:0] discard_mask;

  assign transfer = clr_valid & clr_ready;

  // The input register hangs below three leaf gates, each beside its third of the register and
  // driving it with no buffer below it. clr_valid reaches their enables through one AND with the
  // ready register; the reset opens them through their test enable.
  localparam int WIDTH   = 44;
  localparam int CLUSTER = 15;
  localparam int GATES   = (WIDTH + CLUSTER - 1) / CLUSTER;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] discard;
  logic             gate_open;

  assign incoming  = {clr_head, clr_cells, clr_seq, clr_mask};
  assign gate_open = scan_en | rst;

  for (genvar leaf = 0; leaf < GATES; leaf++) begin : g_leaf
    localparam int LOW  = leaf * CLUSTER;
    localparam int HIGH = (LOW + CLUSTER < WIDTH) ? (LOW + CLUSTER - 1) : (WIDTH - 1);

    logic            discard_clk;
    logic [HIGH:LOW] part;

    mcw_clock_gate #(
      .DRIVE (4)
    ) u_discard_gate (
      .clk     (clk),
      .enable  (clr_valid & ready),
      .scan_en (gate_open),
      .gclk    (discard_clk)
    );

    always_ff @(posedge discard_clk) begin
      part <= incoming[HIGH:LOW];
    end

    assign discard[HIGH:LOW] = part;
  end

  assign {discard_head, discard_cells, discard_seq, discard_mask} = discard;

  // queue state, valid entries packed from entry 0
  logic [8:0]         entry_head  [ENTRIES];
  logic [8:0]         entry_cells [ENTRIES];
  logic [9:0]         entry_seq   [ENTRIES];
  logic [15:0]        entry_mask  [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         count;

  // merge by head
  logic [ENTRIES-1:0] match;
  logic               merge;
  logic               push;
  logic               pop;
  logic [2:0]         count_next;
  logic [2:0]         tail;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = discard_valid & entry_valid[i] & (entry_head[i] == discard_head);
    end
    match[0] = match[0] & ~head_pop;
  end

  assign merge      = |match;
  assign push       = discard_valid & ~merge;
  assign pop        = head_pop & entry_valid[0];
  assign tail       = count - 3'(pop);
  assign count_next = tail + 3'(push);

  // entries after the shift, with the merged mask
  logic [8:0]         shifted_head  [ENTRIES];
  logic [8:0]         shifted_cells [ENTRIES];
  logic [9:0]         shifted_seq   [ENTRIES];
  logic [15:0]        shifted_mask  [ENTRIES];
  logic [ENTRIES-1:0] shifted_valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [1:0] source;
      source = (pop && (i < ENTRIES - 1)) ? 2'(i + 1) : 2'(i);
      shifted_head[i]  = entry_head[source];
      shifted_cells[i] = entry_cells[source];
      shifted_seq[i]   = entry_seq[source];
      shifted_mask[i]  = entry_mask[source] | (match[source] ? discard_mask : 16'd0);
      shifted_valid[i] = entry_valid[source] & ~(pop && (i == ENTRIES - 1));
    end
  end

  // storage
  logic storage_clk;

  mcw_clock_gate u_storage_gate (
    .clk     (clk),
    .enable  (discard_valid | pop | rst),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && (tail == 3'(i))) begin
        entry_head[i]  <= discard_head;
        entry_cells[i] <= discard_cells;
        entry_seq[i]   <= discard_seq;
        entry_mask[i]  <= discard_mask;
      end else begin
        entry_head[i]  <= shifted_head[i];
        entry_cells[i] <= shifted_cells[i];
        entry_seq[i]   <= shifted_seq[i];
        entry_mask[i]  <= shifted_mask[i];
      end
    end
  end

  always_ff @(posedge storage_clk) begin
    if (rst) begin
      entry_valid <= '0;
      count       <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= shifted_valid[i] | (push && (tail == 3'(i)));
      end
      count <= count_next;
    end
  end

  // The input register counts as an entry, so a discard is taken only while the queue and the
  // input register together will hold at most three after this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_valid <= 1'b0;
      ready         <= 1'b0;
      merged        <= 1'b0;
    end else begin
      discard_valid <= transfer;
      ready         <= (count_next + 3'(transfer)) <= 3'd3;
      merged        <= discard_valid & merge;
    end
  end

  assign clr_ready = ready & ~rst;

  // head
  assign head_valid = entry_valid[0];
  assign head_head  = entry_head[0];
  assign head_cells = entry_cells[0];
  assign head_seq   = entry_seq[0];
  assign head_mask  = entry_mask[0];

  assign level    = count + 3'(discard_valid);
  assign accepted = discard_valid;

endmodule
