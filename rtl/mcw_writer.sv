// Cell writer: admission, bank choice, chaining and descriptors
//
// Each cell waits in the staging register until the writer writes it into a free cell of the bank
// that the slot leaves free, drops it, or first closes the open packet with an error. A written cell
// is chained to the packet's previous cell and gets the packet's bitmap. A packet's descriptor passes
// a delay register, so that its last cell and bitmap are written before it can leave, and waits in a
// four-entry FIFO for a credit. After eight waited slots, or while the free counts of the banks drift
// apart, the writer claims a slot in one bank.
module mcw_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // cells from the ingress buffer
  input  logic         cell_valid,
  output logic         cell_ready,
  input  logic [511:0] cell_data,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [5:0]   cell_bytes,
  input  logic [15:0]  cell_bitmap,

  // slot
  input  logic         slot_read_valid,
  input  logic         slot_read_bank,
  output logic         claim_valid,
  output logic         claim_bank,

  // free pools
  input  logic [1:0]   pool_avail,
  input  logic [7:0]   pool_index [2],
  input  logic [8:0]   pool_count [2],
  output logic [1:0]   pool_take,

  // cell write, chain and bitmap
  output logic         wr_valid,
  output logic         wr_bank,
  output logic [7:0]   wr_addr,
  output logic [511:0] wr_data,
  output logic         link_wr_valid,
  output logic [8:0]   link_wr_cell,
  output logic [8:0]   link_wr_next,
  output logic         init_valid,
  output logic [8:0]   init_cell,
  output logic [15:0]  init_bitmap,

  // descriptors
  output logic         desc_valid,
  output logic [8:0]   desc_head,
  output logic [15:0]  desc_length,
  output logic [9:0]   desc_seq,
  output logic [15:0]  desc_bitmap,
  output logic         desc_error,
  input  logic         desc_credit,

  // configuration and status
  input  logic [9:0]   admit_threshold,
  input  logic [8:0]   balance_limit,
  output logic [5:0]   desc_credits,
  output logic [2:0]   desc_fifo_level,
  output logic         in_packet,

  // events
  output logic         ev_cell_written,
  output logic         ev_packet_written,
  output logic         ev_packet_dropped,
  output logic         ev_zero_bitmap,
  output logic         ev_no_sop,
  output logic         ev_sop_in_packet,
  output logic         ev_too_long,
  output logic         ev_cell_dropped,
  output logic         ev_claim
);

  logic         staged_valid;
  logic         take;
  logic         consume;

  assign take       = cell_valid & cell_ready;
  assign cell_ready = ~staged_valid | consume;

  // staging register
  logic         staging_clk;
  logic [511:0] staged_data;
  logic         staged_sop;
  logic         staged_eop;
  logic [5:0]   staged_bytes;
  logic [15:0]  staged_bitmap;
  logic         staged_zero;

  mcw_clock_gate u_staging_gate (
    .clk     (clk),
    .enable  (take | rst),
    .scan_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_data   <= cell_data;
    staged_sop    <= cell_sop;
    staged_eop    <= cell_eop;
    staged_bytes  <= cell_bytes;
    staged_bitmap <= cell_bitmap;
    staged_zero   <= cell_bitmap == 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= take | (staged_valid & ~consume);
    end
  end

  // packet state
  logic         packet_open;
  logic         dropping;
  logic [8:0]   packet_cells;
  logic [8:0]   packet_head;
  logic [8:0]   previous_cell;
  logic [9:0]   first_seq;
  logic [15:0]  packet_bitmap;
  logic [9:0]   write_seq;
  logic [2:0]   waited_slots;

  // Admission is registered to keep the adder off the write decision, so it sees the free counts of
  // the previous cycle.
  logic         admit;
  logic         any_free;

  always_ff @(posedge clk) begin
    admit <= ({1'b0, pool_count[0]} + {1'b0, pool_count[1]}) >= admit_threshold;
  end

  assign any_free = (pool_count[0] != 9'd0) | (pool_count[1] != 9'd0);

  // descriptor room, the delay register included
  logic         delay_valid;
  logic [2:0]   fifo_count;
  logic [2:0]   descriptor_level;
  logic         room;

  assign descriptor_level = fifo_count + {2'd0, delay_valid};
  assign room             = ~descriptor_level[2];

  // what becomes of the staged cell
  logic         starts;
  logic         sop_in_packet;
  logic         too_long;
  logic         continues;
  logic         zero_bitmap;
  logic         refused;
  logic         admitted;
  logic         outside;
  logic         ends_open;
  logic         needs_write;

  assign starts        = staged_sop & ~packet_open;
  assign sop_in_packet = staged_sop & packet_open;
  assign too_long      = ~staged_sop & packet_open & packet_cells[8];
  assign continues     = ~staged_sop & packet_open & ~packet_cells[8];
  assign zero_bitmap   = starts & staged_zero;
  assign refused       = starts & ~staged_zero & ~admit;
  assign admitted      = starts & ~staged_zero & admit;
  assign outside       = ~staged_sop & ~packet_open;
  assign ends_open     = packet_open & (staged_sop | packet_cells[8]);
  assign needs_write   = admitted | continues;

  // claim of the current slot, registered when the arbiter saw it
  logic         claim_slot;
  logic         claim_slot_bank;

  // bank choice
  logic         more_free_bank;
  logic         bank;
  logic         bank_ok;

  // The compare is registered to keep it off the path from the winner to the write address, so the
  // choice sees the free counts of the previous cycle.
  always_ff @(posedge clk) begin
    more_free_bank <= pool_count[1] > pool_count[0];
  end

  always_comb begin
    if (slot_read_valid) begin
      bank    = ~slot_read_bank;
      bank_ok = pool_avail[~slot_read_bank];
    end else if (claim_slot & pool_avail[claim_slot_bank]) begin
      bank    = claim_slot_bank;
      bank_ok = 1'b1;
    end else if (&pool_avail) begin
      bank    = more_free_bank;
      bank_ok = 1'b1;
    end else begin
      bank    = pool_avail[1];
      bank_ok = |pool_avail;
    end
  end

  logic [8:0]   new_cell;

  assign new_cell = {bank, pool_index[bank]};

  // decision
  logic         write;
  logic         drop;
  logic         close_error;
  logic         close;

  assign write       = staged_valid & needs_write & bank_ok & (room | ~staged_eop);
  assign drop        = staged_valid & any_free & (zero_bitmap | refused | outside | (too_long & room));
  assign close_error = staged_valid & room & (sop_in_packet | (too_long & any_free));
  assign close       = close_error | (write & staged_eop);
  assign consume     = write | drop;

  // Waited slots and claims. No claim follows a claim, so that a read loses one slot at most, and a
  // claim for waiting that falls right after another claim goes out in the next cycle.
  logic         wait_slot;
  logic         claim_patience;
  logic [9:0]   difference;
  logic         more_free_now;
  logic [8:0]   imbalance;
  logic         claim_balance;

  assign wait_slot      = staged_valid & needs_write & slot_read_valid
                        & pool_avail[slot_read_bank] & ~pool_avail[~slot_read_bank];
  assign claim_patience = wait_slot & (waited_slots == 3'd7);
  assign difference     = {1'b0, pool_count[0]} - {1'b0, pool_count[1]};
  assign more_free_now  = difference[9];
  assign imbalance      = more_free_now ? (pool_count[1] - pool_count[0]) : difference[8:0];
  assign claim_balance  = staged_valid & needs_write & (imbalance > balance_limit) & pool_avail[more_free_now];

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_valid     <= 1'b0;
      claim_bank      <= 1'b0;
      claim_slot      <= 1'b0;
      claim_slot_bank <= 1'b0;
    end else begin
      claim_valid     <= (claim_patience | claim_balance) & ~claim_valid;
      claim_bank      <= claim_patience ? slot_read_bank : more_free_now;
      claim_slot      <= claim_valid;
      claim_slot_bank <= claim_bank;
    end
  end

  // packet registers
  logic         packet_clk;

  mcw_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (staged_valid | rst),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (rst) begin
      packet_open  <= 1'b0;
      dropping     <= 1'b0;
      packet_cells <= '0;
      write_seq    <= '0;
      waited_slots <= '0;
    end else begin
      if (write) begin
        previous_cell <= new_cell;
        write_seq     <= write_seq + 10'd1;
        packet_open   <= ~staged_eop;
        dropping      <= 1'b0;
        if (admitted) begin
          packet_head   <= new_cell;
          first_seq     <= write_seq;
          packet_bitmap <= staged_bitmap;
          packet_cells  <= 9'd1;
        end else begin
          packet_cells  <= packet_cells + 9'd1;
        end
      end

      if (close_error) begin
        packet_open <= 1'b0;
      end

      if (drop) begin
        dropping <= ~staged_eop & (starts | too_long | dropping);
      end

      if (write) begin
        waited_slots <= '0;
      end else if (wait_slot & ~(claim_patience & claim_valid)) begin
        waited_slots <= waited_slots + 3'd1;
      end
    end
  end

  // writes into the data banks, the chain and the bitmaps
  assign pool_take     = {write & bank, write & ~bank};
  assign wr_valid      = write;
  assign wr_bank       = bank;
  assign wr_addr       = pool_index[bank];
  assign wr_data       = staged_data;
  assign link_wr_valid = write & continues;
  assign link_wr_cell  = previous_cell;
  assign link_wr_next  = new_cell;
  assign init_valid    = write;
  assign init_cell     = new_cell;
  assign init_bitmap   = starts ? staged_bitmap : packet_bitmap;

  // descriptor of the closing packet
  logic [8:0]   cells_before;
  logic [15:0]  close_length;
  logic [51:0]  close_record;

  assign cells_before = starts ? 9'd0 : packet_cells;

  always_comb begin
    if (ends_open) begin
      close_length = {1'b0, packet_cells, 6'd0};
    end else if (staged_bytes == 6'd0) begin
      close_length = {1'b0, cells_before + 9'd1, 6'd0};
    end else begin
      close_length = {1'b0, cells_before, staged_bytes};
    end
  end

  assign close_record = {
    starts ? new_cell : packet_head,
    close_length,
    starts ? write_seq : first_seq,
    starts ? staged_bitmap : packet_bitmap,
    ends_open
  };

  // delay register and FIFO
  logic         send;
  logic         descriptor_clk;
  logic [51:0]  delay_record;
  logic [51:0]  fifo_record [4];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [51:0]  send_record;

  assign send = (fifo_count != 3'd0) & (desc_credits != 6'd0);

  mcw_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (staged_valid | delay_valid | (fifo_count != 3'd0) | rst),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
      fifo_count  <= '0;
      fifo_write  <= '0;
      fifo_read   <= '0;
    end else begin
      delay_valid  <= close;
      delay_record <= close_record;

      if (delay_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end

      if (send) begin
        send_record <= fifo_record[fifo_read];
        fifo_read   <= fifo_read + 2'd1;
      end

      fifo_count <= fifo_count + {2'd0, delay_valid} - {2'd0, send};
    end
  end

  // FIFO entries: each has a clock of its own below descriptor_clk that runs only when a record is
  // written into it (release 2.4), so that the gate's enable is the entry's load condition. The
  // entries hold no reset state: an entry is read only after its next write.
  for (genvar e = 0; e < 4; e++) begin : g_fifo_entry
    logic [51:0] record;
    logic        entry_clk;

    mcw_clock_gate u_entry_gate (
      .clk     (descriptor_clk),
      .enable  (delay_valid & (fifo_write == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= delay_record;
    end

    assign fifo_record[e] = record;
  end

  assign {desc_head, desc_length, desc_seq, desc_bitmap, desc_error} = send_record;

  // credits and send
  logic         credit_in;
  logic         send_valid;
  logic [5:0]   credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in  <= 1'b0;
      send_valid <= 1'b0;
      credits    <= '0;
    end else begin
      credit_in  <= desc_credit;
      send_valid <= send;
      credits    <= credits + {5'd0, credit_in} - {5'd0, send};
    end
  end

  assign desc_valid      = send_valid & ~rst;
  assign desc_credits    = credits;
  assign desc_fifo_level = descriptor_level;
  assign in_packet       = packet_open;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_cell_written   <= 1'b0;
      ev_packet_written <= 1'b0;
      ev_packet_dropped <= 1'b0;
      ev_zero_bitmap    <= 1'b0;
      ev_no_sop         <= 1'b0;
      ev_sop_in_packet  <= 1'b0;
      ev_too_long       <= 1'b0;
      ev_cell_dropped   <= 1'b0;
    end else begin
      ev_cell_written   <= write;
      ev_packet_written <= close;
      ev_packet_dropped <= drop & refused;
      ev_zero_bitmap    <= drop & zero_bitmap;
      ev_no_sop         <= drop & outside & ~dropping;
      ev_sop_in_packet  <= close_error & sop_in_packet;
      ev_too_long       <= close_error & too_long;
      ev_cell_dropped   <= drop;
    end
  end

  assign ev_claim = claim_valid;

endmodule
