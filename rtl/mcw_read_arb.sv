// Read arbiter with seventeen packet walkers
//
// Each port walker, and a seventeenth for discards, walks one packet at a time, and every cycle the
// walker whose current cell has the oldest sequence number wins the read. When the candidates' sequence
// numbers form a cycle of the age order, so that none is older than all the others, the lowest urgent
// walker wins, or else the lowest walker, in the same cycle. Every walker standing on
// the winner's cell is served by that read and moves on to the next cell, which the link macro
// returns in the next cycle. The winner depends only on the sequence numbers, which are all held in
// registers, so the link macro output reaches the link read address through a single 2:1 select and
// is otherwise used only for the same-cell compare.
module mcw_read_arb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] head_valid,
  input  logic [8:0]  head_head  [16],
  input  logic [8:0]  head_cells [16],
  input  logic [9:0]  head_seq   [16],
  output logic [15:0] head_pop,
  input  logic        discard_valid,
  input  logic [8:0]  discard_head,
  input  logic [8:0]  discard_cells,
  input  logic [9:0]  discard_seq,
  input  logic [15:0] discard_mask,
  output logic        discard_pop,
  input  logic        claim_valid,
  input  logic        claim_bank,
  output logic        link_rd_valid,
  output logic [8:0]  link_rd_cell,
  input  logic [8:0]  link_rd_next,
  output logic        win_valid,
  output logic [8:0]  win_cell,
  output logic [15:0] win_read_mask,
  output logic        win_discard,
  output logic [15:0] win_discard_mask,
  output logic        win_eop
);

  localparam int WALKERS = 17;
  localparam int DISCARD = 16;

  localparam logic [9:0] STARVED_LOSSES = 10'd1023;

  // Sequence compare modulo 1024: first is older when second - first lies in 1 to 511.
  function automatic logic is_older(input logic [9:0] first, input logic [9:0] second);
    logic low_equal;
    logic borrow;
    logic difference_top;
    low_equal      = (first[8:0] == second[8:0]);
    borrow         = (second[8:0] < first[8:0]);
    difference_top = first[9] ^ second[9] ^ borrow;
    return ~difference_top & ~low_equal;
  endfunction

  // queue heads, discard walker last
  logic [WALKERS-1:0] queue_valid;
  logic [8:0]         queue_head  [WALKERS];
  logic [8:0]         queue_cells [WALKERS];
  logic [9:0]         queue_seq   [WALKERS];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      queue_valid[w] = head_valid[w];
      queue_head[w]  = head_head[w];
      queue_cells[w] = head_cells[w];
      queue_seq[w]   = head_seq[w];
    end
    queue_valid[DISCARD] = discard_valid;
    queue_head[DISCARD]  = discard_head;
    queue_cells[DISCARD] = discard_cells;
    queue_seq[DISCARD]   = discard_seq;
  end

  // walker state
  logic [WALKERS-1:0] active;
  logic [WALKERS-1:0] moved;
  logic [WALKERS-1:0] urgent;
  logic [8:0]         position [WALKERS];
  logic [9:0]         seq      [WALKERS];
  logic [8:0]         left     [WALKERS];
  logic [15:0]        walk_mask;

  // candidates of this cycle
  logic [WALKERS-1:0] take;
  logic [WALKERS-1:0] candidate;
  logic [WALKERS-1:0] candidate_urgent;
  logic [WALKERS-1:0] last;
  logic [9:0]         candidate_seq  [WALKERS];
  logic [8:0]         candidate_left [WALKERS];
  logic [8:0]         held_cell      [WALKERS];

  // A walker that was served at the last edge stands on link_rd_next, the others on held_cell.
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      take[w]             = ~active[w] & queue_valid[w];
      candidate[w]        = active[w] | queue_valid[w];
      candidate_urgent[w] = active[w] & urgent[w];
      candidate_seq[w]    = active[w] ? seq[w] : queue_seq[w];
      candidate_left[w]   = active[w] ? left[w] : queue_cells[w];
      held_cell[w]        = active[w] ? position[w] : queue_head[w];
      last[w]             = (candidate_left[w][8:1] == 8'd0);
    end
  end

  // Walker i beats walker j when it alone is urgent, or when both are urgent or both are not and j
  // is not older. Equal sequence numbers, and numbers 512 apart, go to the lower index.
  logic [WALKERS-1:0] beats [WALKERS];

  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      beats[i][i] = 1'b1;
    end
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = i + 1; j < WALKERS; j++) begin
        if (candidate_urgent[i] != candidate_urgent[j]) begin
          beats[i][j] = candidate_urgent[i];
        end else begin
          beats[i][j] = ~is_older(candidate_seq[j], candidate_seq[i]);
        end
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  // Sequence numbers spread over more than half the space can form a cycle of the age order, in
  // which no walker beats all the others. The lowest urgent candidate, or with none urgent the
  // lowest candidate, then wins in the same cycle. That choice depends on registers alone, so it
  // is ready before the age compare.
  logic               any_urgent;
  logic [WALKERS-1:0] fallback_pool;
  logic [WALKERS-1:0] fallback;

  assign any_urgent    = |candidate_urgent;
  assign fallback_pool = any_urgent ? candidate_urgent : candidate;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      fallback[w] = fallback_pool[w];
      for (int v = 0; v < w; v++) begin
        fallback[w] = fallback[w] & ~fallback_pool[v];
      end
    end
  end

  // Cells met by each pair of walkers. Walkers served at the last edge all stand on link_rd_next,
  // so only the held cells need a compare with it, and the rest compare held cells.
  logic [WALKERS-1:0] next_hit;
  logic [WALKERS-1:0] meet [WALKERS];
  logic [WALKERS-1:0] conflict;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      next_hit[w] = (held_cell[w] == link_rd_next);
      conflict[w] = claim_valid & ((moved[w] ? link_rd_next[8] : held_cell[w][8]) == claim_bank);
    end
    for (int i = 0; i < WALKERS; i++) begin
      meet[i][i] = 1'b1;
      for (int j = i + 1; j < WALKERS; j++) begin
        case ({moved[i], moved[j]})
          2'b11:   meet[i][j] = 1'b1;
          2'b10:   meet[i][j] = next_hit[j];
          2'b01:   meet[i][j] = next_hit[i];
          default: meet[i][j] = (held_cell[i] == held_cell[j]);
        endcase
        meet[j][i] = meet[i][j];
      end
    end
  end

  // The fallback walker, taken from registers ahead of the age compare: its held cell, whether it
  // was served at the last edge, its end of packet, its bank conflict, and the walkers that stand
  // on its cell. Each walker compares its held cell with the fallback's once, so the fallback needs
  // no second pass over the meet matrix.
  logic [8:0]         fallback_held_cell;
  logic               fallback_moved;
  logic               fallback_last;
  logic               fallback_next_hit;
  logic               fallback_conflict;
  logic [WALKERS-1:0] fallback_meet;

  always_comb begin
    fallback_held_cell = '0;
    for (int w = 0; w < WALKERS; w++) begin
      fallback_held_cell = fallback_held_cell | (held_cell[w] & {9{fallback[w]}});
    end
  end

  assign fallback_moved    = |(fallback & moved);
  assign fallback_last     = |(fallback & last);
  assign fallback_next_hit = (fallback_held_cell == link_rd_next);
  assign fallback_conflict = claim_valid & ((fallback_moved ? link_rd_next[8] : fallback_held_cell[8]) == claim_bank);

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      case ({moved[w], fallback_moved})
        2'b11:   fallback_meet[w] = 1'b1;
        2'b10:   fallback_meet[w] = fallback_next_hit;
        2'b01:   fallback_meet[w] = next_hit[w];
        default: fallback_meet[w] = (held_cell[w] == fallback_held_cell);
      endcase
    end
  end

  // winner: the candidate that beats all the others, else the fallback. Each use of the winner is
  // taken from the oldest candidate and from the fallback side by side and chosen last by
  // none_oldest, which is ready no later than the oldest candidate's cell, so that the fallback adds
  // one gate level to the link hop and no select ahead of the winner's cell.
  logic [WALKERS-1:0] oldest;
  logic               none_oldest;
  logic               any_candidate;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      oldest[w] = candidate[w] & (&(beats[w] | ~candidate));
    end
  end

  assign none_oldest   = ~(|oldest);
  assign any_candidate = |candidate;

  // winner cell, link read and claim
  logic       winner_moved;
  logic [8:0] oldest_held_cell;
  logic [8:0] winner_held_cell;
  logic [8:0] winner_cell;
  logic       read;

  always_comb begin
    oldest_held_cell = '0;
    for (int w = 0; w < WALKERS; w++) begin
      oldest_held_cell = oldest_held_cell | (held_cell[w] & {9{oldest[w]}});
    end
  end

  // The claim test is taken per walker ahead of the winner, so that the winner selects it.
  assign winner_held_cell = oldest_held_cell | (fallback_held_cell & {9{none_oldest}});
  assign winner_moved     = (|(oldest & moved)) | (none_oldest & fallback_moved);
  assign winner_cell      = winner_moved ? link_rd_next : winner_held_cell;
  assign read             = (|(oldest & ~conflict)) | (none_oldest & any_candidate & ~fallback_conflict);

  assign link_rd_valid = read;
  assign link_rd_cell  = winner_cell;

  // served walkers
  logic [WALKERS-1:0] served;
  logic [8:0]         current_cell [WALKERS];

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      served[w]       = candidate[w] & ((|(oldest & meet[w] & ~conflict))
                                        | (none_oldest & fallback_meet[w] & ~fallback_conflict));
      current_cell[w] = moved[w] ? link_rd_next : held_cell[w];
    end
  end

  // An idle walker takes its head also in a cycle without a read, so the pops come from registers.
  assign head_pop    = take[15:0];
  assign discard_pop = take[DISCARD];

  // walker registers, each behind its own gate
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    logic       walker_clk;
    logic       walker_active;
    logic       walker_moved;
    logic       walker_urgent;
    logic [8:0] walker_cell;
    logic [9:0] walker_seq;
    logic [8:0] walker_left;
    logic [9:0] walker_losses;

    mcw_clock_gate u_walker_gate (
      .clk     (clk),
      .enable  (candidate[w] | rst),
      .scan_en (scan_en),
      .gclk    (walker_clk)
    );

    always_ff @(posedge walker_clk) begin
      if (rst) begin
        walker_active <= 1'b0;
        walker_moved  <= 1'b0;
        walker_urgent <= 1'b0;
        walker_losses <= '0;
      end else if (candidate[w]) begin
        walker_cell <= current_cell[w];
        walker_seq  <= served[w] ? (candidate_seq[w] + 1'b1) : candidate_seq[w];
        walker_left <= served[w] ? (candidate_left[w] - 1'b1) : candidate_left[w];

        if (served[w]) begin
          walker_active <= ~last[w];
          walker_moved  <= ~last[w];
          walker_losses <= '0;
          if (last[w]) begin
            walker_urgent <= 1'b0;
          end
        end else begin
          walker_active <= 1'b1;
          walker_moved  <= 1'b0;
          if (read) begin
            walker_losses <= walker_losses + 1'b1;
            walker_urgent <= walker_urgent | (walker_losses == STARVED_LOSSES);
          end
        end
      end
    end

    assign active[w]   = walker_active;
    assign moved[w]    = walker_moved;
    assign urgent[w]   = walker_urgent;
    assign position[w] = walker_cell;
    assign seq[w]      = walker_seq;
    assign left[w]     = walker_left;

    // mask of the discard walker
    if (w == DISCARD) begin : g_mask
      always_ff @(posedge walker_clk) begin
        if (take[DISCARD]) begin
          walk_mask <= discard_mask;
        end
      end
    end
  end

  // winner registers
  logic win_clk;

  mcw_clock_gate u_win_gate (
    .clk     (clk),
    .enable  (any_candidate | rst),
    .scan_en (scan_en),
    .gclk    (win_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= read;
    end
  end

  always_ff @(posedge win_clk) begin
    win_cell         <= winner_cell;
    win_read_mask    <= served[15:0];
    win_discard      <= served[DISCARD];
    win_discard_mask <= active[DISCARD] ? walk_mask : discard_mask;
    win_eop          <= (|(oldest & last)) | (none_oldest & fallback_last);
  end

endmodule
