// Two-entry skid buffer on the ingress stream
//
// Cells are written into two entries in turn and read out in the same order, so in_ready can be a
// register: it is high whenever an entry is free after the current edge. Each entry's registers hang
// below leaf clock gates, opened only by a cell that is written into the entry.
module mcw_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_bytes,
  input  logic [15:0]  in_bitmap,
  output logic         cell_valid,
  input  logic         cell_ready,
  output logic [511:0] cell_data,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [5:0]   cell_bytes,
  output logic [15:0]  cell_bitmap
);

  logic [1:0]   entry_valid;
  logic         write_pointer;
  logic         read_pointer;
  logic         ready;

  logic         accept;
  logic         pop;

  assign accept = in_valid & in_ready;
  assign pop    = cell_valid & cell_ready;

  // entry storage
  //
  // The registers of an entry hang below leaf gates, one for each cluster of at most CLUSTER
  // registers, each beside its cluster and driving it with no buffer below it, so that the gate's
  // clock pin is reached close to the registers' own clock. in_valid reaches the gates' enables
  // through a buffer tree and one AND with a select made of registers; the reset opens the gates
  // through their test enable, so that no OR stands between the pin and the enable.
  localparam int WIDTH   = 536;
  localparam int CLUSTER = 18;
  localparam int GATES   = (WIDTH + CLUSTER - 1) / CLUSTER;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry [2];
  logic             gate_open;

  assign incoming  = {in_data, in_sop, in_eop, in_bytes, in_bitmap};
  assign gate_open = scan_en | rst;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic selected;

    // the entry that the next accepted cell is written into, from registers only
    assign selected = ready & (write_pointer == index);

    for (genvar leaf = 0; leaf < GATES; leaf++) begin : g_leaf
      localparam int LOW  = leaf * CLUSTER;
      localparam int HIGH = (LOW + CLUSTER < WIDTH) ? (LOW + CLUSTER - 1) : (WIDTH - 1);

      logic                leaf_clk;
      logic [HIGH:LOW]     part;

      mcw_clock_gate #(
        .DRIVE (4)
      ) u_leaf_gate (
        .clk     (clk),
        .enable  (in_valid & selected),
        .scan_en (gate_open),
        .gclk    (leaf_clk)
      );

      always_ff @(posedge leaf_clk) begin
        part <= incoming[HIGH:LOW];
      end

      assign entry[index][HIGH:LOW] = part;
    end
  end

  // pointers and ready
  logic [1:0]   valid_next;

  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ready         <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      ready         <= ~&valid_next;
    end
  end

  assign in_ready = ready & ~rst;

  // head entry
  assign cell_valid = entry_valid[read_pointer];
  assign {cell_data, cell_sop, cell_eop, cell_bytes, cell_bitmap} = entry[read_pointer];

endmodule
