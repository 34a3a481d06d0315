// Free cells of one bank and the allocator that feeds the writer
//
// The free vector holds one bit for each cell of the bank, in sixteen groups of sixteen. The
// allocator moves the first group with a free cell out of the vector into a group register, and
// hands its cells out one a cycle into a two-entry prefetch, so the 256-bit search is split over
// two register stages. A freed cell sets its bit in the vector, unless it is already free there,
// in the group register or in the prefetch, or was taken at one of the last two edges, in which case
// the free is refused.
module mcw_free_pool (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       take,
  output logic       avail,
  output logic [7:0] index,
  output logic [8:0] count,
  input  logic       free_valid,
  input  logic [7:0] free_index,
  output logic       free_refused
);

  // lowest set bit of a group
  function automatic logic [15:0] lowest_set(input logic [15:0] bits);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = bits[i] & ~|(bits & ((16'd1 << i) - 16'd1));
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        result = result | i[3:0];
      end
    end
    return result;
  endfunction

  logic         pool_clk;
  logic         pool_enable;

  logic [255:0] free_cells;
  logic [15:0]  group_free;
  logic [15:0]  group_cells;
  logic [3:0]   group_index;
  logic [1:0]   prefetch_valid;
  logic [7:0]   prefetch [2];
  logic [8:0]   free_count;

  // first group with a free cell
  logic [15:0]  first_group_onehot;
  logic [3:0]   first_group;
  logic [15:0]  first_group_cells;

  assign first_group_onehot = lowest_set(group_free);
  assign first_group        = encode(first_group_onehot);

  always_comb begin
    first_group_cells = '0;
    for (int g = 0; g < 16; g++) begin
      first_group_cells = first_group_cells | (free_cells[16*g +: 16] & {16{first_group_onehot[g]}});
    end
  end

  // next cell of the group register into the prefetch
  logic [15:0]  cell_onehot;
  logic         push;
  logic [15:0]  cells_left;
  logic         refill;

  assign cell_onehot = lowest_set(group_cells);
  assign push        = ~prefetch_valid[1] & (|group_cells);
  assign cells_left  = push ? (group_cells & ~cell_onehot) : group_cells;
  assign refill      = ~(|cells_left) & (|group_free);

  // double-free guard
  logic [1:0]   recent_valid;
  logic [7:0]   recent [2];
  logic         in_vector;
  logic         in_group;
  logic         in_prefetch;
  logic         in_recent;
  logic         refused;
  logic         accept;

  assign in_vector   = free_cells[free_index];
  assign in_group    = (group_index == free_index[7:4]) & group_cells[free_index[3:0]];
  assign in_prefetch = (prefetch_valid[0] & (prefetch[0] == free_index))
                     | (prefetch_valid[1] & (prefetch[1] == free_index));
  assign in_recent   = (recent_valid[0] & (recent[0] == free_index))
                     | (recent_valid[1] & (recent[1] == free_index));
  assign refused     = free_valid & (in_vector | in_group | in_prefetch | in_recent);
  assign accept      = free_valid & ~refused;

  logic         taken;

  assign taken = take & prefetch_valid[0];

  // The pool state changes only on a take, a free, a push or a refill, so the gate opens for these.
  assign pool_enable = take
                     | free_valid
                     | (|recent_valid)
                     | ((|group_cells) & ~prefetch_valid[1])
                     | (~(|group_cells) & (|group_free));

  mcw_clock_gate u_pool_gate (
    .clk     (clk),
    .enable  (pool_enable | rst),
    .scan_en (scan_en),
    .gclk    (pool_clk)
  );

  // Free vector: each group of sixteen bits has a clock of its own below pool_clk that runs only in
  // reset and when the group is moved out or a freed cell of the group is accepted (release 2.4), so
  // that the gate's enable is the group's load condition. A group that is moved out in the cycle of
  // an accepted free of its own takes that cell alone. Each group judges a free into it from its own
  // sixteen bits, the same function as accept with the vector's 256-to-1 read cut to 16-to-1.
  logic [15:0]  group_accept;
  logic [15:0]  free_onehot;

  assign free_onehot = 16'd1 << free_index[3:0];

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] cells;
    logic        group_clk;

    assign group_accept[g] = free_valid & (free_index[7:4] == 4'(g))
                           & ~(cells[free_index[3:0]] | in_group | in_prefetch | in_recent);

    mcw_clock_gate #(
      .DRIVE (4)
    ) u_group_gate (
      .clk     (pool_clk),
      .enable  ((refill & first_group_onehot[g]) | group_accept[g] | rst),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        cells <= '1;
      end else if (refill & first_group_onehot[g]) begin
        cells <= group_accept[g] ? free_onehot : 16'd0;
      end else begin
        cells <= cells | free_onehot;
      end
    end

    assign free_cells[16*g +: 16] = cells;
  end

  // group register
  always_ff @(posedge pool_clk) begin
    if (rst) begin
      group_free  <= '1;
      group_cells <= '0;
      group_index <= '0;
    end else begin
      if (refill) begin
        group_cells <= first_group_cells;
        group_index <= first_group;
      end else begin
        group_cells <= cells_left;
      end

      group_free <= (group_free & ~(refill ? first_group_onehot : 16'd0))
                  | (accept ? (16'd1 << free_index[7:4]) : 16'd0);
    end
  end

  // prefetch
  always_ff @(posedge pool_clk) begin
    if (rst) begin
      prefetch_valid <= '0;
    end else begin
      if (taken) begin
        prefetch[0] <= prefetch[1];
      end

      if (push) begin
        if (prefetch_valid[0] & ~taken) begin
          prefetch[1] <= {group_index, encode(cell_onehot)};
        end else begin
          prefetch[0] <= {group_index, encode(cell_onehot)};
        end
      end

      case ({push, taken})
        2'b10:   prefetch_valid <= {prefetch_valid[0], 1'b1};
        2'b01:   prefetch_valid <= {1'b0, prefetch_valid[1]};
        default: prefetch_valid <= prefetch_valid;
      endcase
    end
  end

  // A clear can read the old bitmap of a cell just before the cell is taken again and its new bitmap
  // is written, and its free then arrives up to two edges after the take. Such a free is refused.
  always_ff @(posedge pool_clk) begin
    if (rst) begin
      recent_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[0], taken};
    end
    recent[0] <= prefetch[0];
    recent[1] <= recent[0];
  end

  // free count, prefetch included
  always_ff @(posedge pool_clk) begin
    if (rst) begin
      free_count <= 9'd256;
    end else if (taken != accept) begin
      free_count <= taken ? (free_count - 9'd1) : (free_count + 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    free_refused <= ~rst & refused;
  end

  assign avail = prefetch_valid[0];
  assign index = prefetch[0];
  assign count = free_count;

endmodule
