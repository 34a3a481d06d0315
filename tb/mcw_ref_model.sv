`timescale 1ns/1ps

// Transaction-level reference model of the multicast cell writer
package mcw_ref_pkg;

  localparam int PORTS            = 16;
  localparam int BANK_CELLS       = 256;
  localparam int BUFFER_CELLS     = 512;
  localparam int PACKET_CELLS_MAX = 256;
  localparam int READ_LATENCY     = 6;
  localparam int STARVATION_LIMIT = 1024;
  localparam int CREDIT_START     = 16;
  localparam int DESC_CREDITS_MAX = 63;

  // register map
  localparam bit [11:0] ADDR_ID                  = 12'h000;
  localparam bit [11:0] ADDR_ADMIT_THRESHOLD     = 12'h004;
  localparam bit [11:0] ADDR_BALANCE_LIMIT       = 12'h008;
  localparam bit [11:0] ADDR_FREE_CELLS          = 12'h00C;
  localparam bit [11:0] ADDR_STATUS              = 12'h010;
  localparam bit [11:0] ADDR_FREE_CELLS_MIN      = 12'h014;
  localparam bit [11:0] ADDR_CELLS_WRITTEN       = 12'h040;
  localparam bit [11:0] ADDR_CELLS_READ          = 12'h044;
  localparam bit [11:0] ADDR_PACKETS_WRITTEN     = 12'h048;
  localparam bit [11:0] ADDR_PACKETS_DROPPED     = 12'h04C;
  localparam bit [11:0] ADDR_PACKETS_ZERO_BITMAP = 12'h050;
  localparam bit [11:0] ADDR_CELLS_NO_SOP        = 12'h054;
  localparam bit [11:0] ADDR_ERR_SOP_IN_PACKET   = 12'h058;
  localparam bit [11:0] ADDR_ERR_TOO_LONG        = 12'h05C;
  localparam bit [11:0] ADDR_CELLS_DROPPED       = 12'h060;
  localparam bit [11:0] ADDR_ERR_CLEAR_CLEAR     = 12'h064;
  localparam bit [11:0] ADDR_ERR_FREE_REFUSED    = 12'h068;
  localparam bit [11:0] ADDR_DISCARDS            = 12'h06C;
  localparam bit [11:0] ADDR_DISCARDS_MERGED     = 12'h070;
  localparam bit [11:0] ADDR_WRITER_CLAIMS       = 12'h074;
  localparam bit [11:0] ADDR_PORT_CELLS_READ     = 12'h100;
  localparam bit [11:0] ADDR_PORT_REQUESTS       = 12'h140;
  localparam bit [11:0] ADDR_REQ_OVERFLOW        = 12'h180;

  // ID: block name and revision field
  localparam bit [23:0] ID_NAME           = 24'h4D4357;
  localparam bit [7:0]  ID_REVISION       = 8'h02;
  localparam bit [31:0] ID_VALUE          = {ID_NAME, ID_REVISION};
  localparam int        ADMIT_DEFAULT     = 192;
  localparam int        BALANCE_DEFAULT   = 64;

  typedef enum int {END_OPEN, END_EOP, END_SOP, END_TOO_LONG} packet_end_e;

  // Register map helpers
  class mcw_registers;

    static function string name(bit [11:0] addr);
      case (addr)
        ADDR_ID:                  return "ID";
        ADDR_ADMIT_THRESHOLD:     return "ADMIT_THRESHOLD";
        ADDR_BALANCE_LIMIT:       return "BALANCE_LIMIT";
        ADDR_FREE_CELLS:          return "FREE_CELLS";
        ADDR_STATUS:              return "STATUS";
        ADDR_FREE_CELLS_MIN:      return "FREE_CELLS_MIN";
        ADDR_CELLS_WRITTEN:       return "CELLS_WRITTEN";
        ADDR_CELLS_READ:          return "CELLS_READ";
        ADDR_PACKETS_WRITTEN:     return "PACKETS_WRITTEN";
        ADDR_PACKETS_DROPPED:     return "PACKETS_DROPPED";
        ADDR_PACKETS_ZERO_BITMAP: return "PACKETS_ZERO_BITMAP";
        ADDR_CELLS_NO_SOP:        return "CELLS_NO_SOP";
        ADDR_ERR_SOP_IN_PACKET:   return "ERR_SOP_IN_PACKET";
        ADDR_ERR_TOO_LONG:        return "ERR_TOO_LONG";
        ADDR_CELLS_DROPPED:       return "CELLS_DROPPED";
        ADDR_ERR_CLEAR_CLEAR:     return "ERR_CLEAR_CLEAR";
        ADDR_ERR_FREE_REFUSED:    return "ERR_FREE_REFUSED";
        ADDR_DISCARDS:            return "DISCARDS";
        ADDR_DISCARDS_MERGED:     return "DISCARDS_MERGED";
        ADDR_WRITER_CLAIMS:       return "WRITER_CLAIMS";
        default: begin
          if (addr >= ADDR_PORT_CELLS_READ && addr < ADDR_PORT_CELLS_READ + 64) begin
            return $sformatf("PORT_CELLS_READ[%0d]", (addr - ADDR_PORT_CELLS_READ) / 4);
          end
          if (addr >= ADDR_PORT_REQUESTS && addr < ADDR_PORT_REQUESTS + 64) begin
            return $sformatf("PORT_REQUESTS[%0d]", (addr - ADDR_PORT_REQUESTS) / 4);
          end
          if (addr >= ADDR_REQ_OVERFLOW && addr < ADDR_REQ_OVERFLOW + 64) begin
            return $sformatf("REQ_OVERFLOW[%0d]", (addr - ADDR_REQ_OVERFLOW) / 4);
          end
          return $sformatf("unmapped 0x%03x", addr);
        end
      endcase
    endfunction

    // Addresses that the register map lists
    static function bit mapped(bit [11:0] addr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word <= ADDR_FREE_CELLS_MIN) return 1;
      if (word >= ADDR_CELLS_WRITTEN && word <= ADDR_WRITER_CLAIMS) return 1;
      if (word >= ADDR_PORT_CELLS_READ && word < ADDR_REQ_OVERFLOW + 64) return 1;
      return 0;
    endfunction

    // FREE_CELLS_MIN, which a write loads with the current free counts
    static function bit loadable(bit [11:0] addr);
      return {addr[11:2], 2'b00} == ADDR_FREE_CELLS_MIN;
    endfunction

    // ID, FREE_CELLS and STATUS, whose writes end with pslverr from release 2.3
    static function bit read_only(bit [11:0] addr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      return word == ADDR_ID || word == ADDR_FREE_CELLS || word == ADDR_STATUS;
    endfunction

    // Counters, which a write clears
    static function bit counter(bit [11:0] addr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      if (word >= ADDR_CELLS_WRITTEN && word <= ADDR_WRITER_CLAIMS) return 1;
      if (word >= ADDR_PORT_CELLS_READ && word < ADDR_REQ_OVERFLOW + 64) return 1;
      return 0;
    endfunction

  endclass

  // xorshift generator, so that a run repeats from its seed in every simulator
  class mcw_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'd1;
    endfunction

    function bit [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction

    function bit [511:0] cell_data();
      bit [511:0] data;
      for (int i = 0; i < 16; i++) data[32*i +: 32] = next32();
      return data;
    endfunction

    function bit [15:0] bitmap_of(int fanout);
      bit [15:0] bitmap;
      int        port;
      bitmap = '0;
      if (fanout >= PORTS) return 16'hFFFF;
      while ($countones(bitmap) < fanout) begin
        port = range(0, PORTS - 1);
        bitmap[port] = 1'b1;
      end
      return bitmap;
    endfunction
  endclass

  // One packet as the ingress delivered it, and the state of its cells in the buffer
  class mcw_packet;
    int unsigned  id;
    bit [15:0]    bitmap;
    bit [511:0]   data [$];
    bit [15:0]    remain [$];
    int           reads [$];
    int           last_bytes;
    int           extra_cells;
    packet_end_e  end_reason;
    bit           closed;
    bit           maybe;
    bit           written;
    bit           dropped;
    bit           stale;
    longint       start_cycle;
    longint       close_cycle;
    longint       desc_cycle;
    longint       seq;
    int           head;
    bit [15:0]    requested;
    bit [15:0]    discarded;
    bit [15:0]    pending_discard;
    int           discards_taken;
    longint       request_cycle [PORTS];
    longint       first_read [PORTS];
    longint       last_read [PORTS];

    function new(int unsigned id, bit [15:0] bitmap, longint cycle);
      this.id          = id;
      this.bitmap      = bitmap;
      this.start_cycle = cycle;
      last_bytes       = 0;
      extra_cells      = 0;
      end_reason       = END_OPEN;
      closed           = 0;
      maybe            = 0;
      written          = 0;
      dropped          = 0;
      stale            = 0;
      close_cycle      = -1;
      desc_cycle       = -1;
      seq              = -1;
      head             = -1;
      requested        = '0;
      discarded        = '0;
      pending_discard  = '0;
      discards_taken   = 0;
      for (int p = 0; p < PORTS; p++) begin
        request_cycle[p] = -1;
        first_read[p]    = -1;
        last_read[p]     = -1;
      end
    endfunction

    function int cells();
      return data.size();
    endfunction

    function bit error();
      return end_reason == END_SOP || end_reason == END_TOO_LONG;
    endfunction

    function int length_bytes();
      if (error()) return 64 * cells();
      return 64 * (cells() - 1) + ((last_bytes == 0) ? 64 : last_bytes);
    endfunction

    function int live_cells();
      int count;
      count = 0;
      foreach (remain[i]) if (remain[i] != 0) count++;
      return count;
    endfunction

    function string name();
      return $sformatf("packet %0d (seq %0d, head %0d, %0d cells, bitmap 0x%04x)", id, seq, head,
                       cells(), bitmap);
    endfunction
  endclass

  class mcw_ref_model;
    int          errors;
    int          error_limit;
    longint      cycle;
    int          req_depth;
    int          admit_threshold;
    int          balance_limit;
    int          admit_margin;
    bit          check_bubbles;
    bit          check_single_read;
    int          double_reads;

    // ingress
    mcw_packet   open_packet;
    mcw_packet   drop_packet;
    mcw_packet   last_cell_packet;
    bit          dropping;
    mcw_packet   awaiting [$];
    mcw_packet   live [$];
    mcw_packet   stale [$];
    mcw_packet   by_head [int];
    longint      next_seq;
    int unsigned packet_count;
    int          desc_credits;

    // request queues and walkers
    mcw_packet   queue_pkt  [PORTS][$];
    longint      queue_time [PORTS][$];
    mcw_packet   walk_pkt   [PORTS];
    int          walk_idx   [PORTS];
    longint      walk_done  [PORTS];
    longint      wait_since [PORTS];
    bit          starved    [PORTS];
    int          accepted   [PORTS];
    int          overflowed [PORTS];
    int          credit_pulses [PORTS];
    longint      release_cycle;
    int          reset_sync_cycles;
    longint      first_credit_cycle [PORTS];
    longint      last_credit_cycle [PORTS];

    // counters as the registers should read them
    bit [31:0]   counter [bit [11:0]];
    bit          known   [bit [11:0]];
    longint      reads_total;
    longint      discards_total;

    // FREE_CELLS_MIN. The model cannot follow the free counts cycle by cycle, so it keeps bounds on each
    // field: the field never rises between loads, so every read of FREE_CELLS or FREE_CELLS_MIN since
    // the last load bounds it from above, and it falls by at most one for each cell taken at the ingress
    // since a load whose value the model knows.
    int          min_high [2];
    int          min_base [2];
    bit          min_base_known;
    bit          min_load_quiet;
    longint      min_cells_taken;
    longint      cells_taken;

    function new();
      errors        = 0;
      error_limit   = 40;
      cycle         = 0;
      req_depth     = 0;
      admit_margin  = 6;
      next_seq      = 0;
      packet_count  = 0;
      check_bubbles = 0;
      check_single_read = 0;
      double_reads  = 0;
      reads_total   = 0;
      discards_total = 0;
      release_cycle = 0;
      reset_sync_cycles = 2;
      cells_taken   = 0;
      core_reset();
      stale.delete();
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    function void count(bit [11:0] addr, int amount = 1);
      counter[addr] = counter[addr] + amount;
    endfunction

    function void unknown(bit [11:0] addr);
      known[addr] = 0;
    endfunction

    function void clear_counters();
      bit [11:0] addr;
      for (addr = ADDR_CELLS_WRITTEN; addr <= ADDR_WRITER_CLAIMS; addr += 4) begin
        counter[addr] = 0;
        known[addr]   = 1;
      end
      for (addr = ADDR_PORT_CELLS_READ; addr < ADDR_REQ_OVERFLOW + 64; addr += 4) begin
        counter[addr] = 0;
        known[addr]   = 1;
      end
    endfunction

    // Core reset: the buffer, queues, walkers and counters empty; the bitmap memory keeps its contents
    function void core_reset();
      // A discard still queued is lost with the reset, and one in its walk may have cleared some cells.
      foreach (live[i]) begin
        if (live[i].written) begin
          live[i].stale           = 1;
          live[i].pending_discard = '0;
          stale.push_back(live[i]);
        end
      end
      foreach (stale[i]) stale[i].pending_discard = '0;
      while (stale.size() > 64) void'(stale.pop_front());
      live.delete();
      awaiting.delete();
      by_head.delete();
      open_packet = null;
      drop_packet = null;
      dropping    = 0;
      for (int p = 0; p < PORTS; p++) begin
        queue_pkt[p].delete();
        queue_time[p].delete();
        walk_pkt[p]      = null;
        walk_idx[p]      = 0;
        walk_done[p]     = -100;
        wait_since[p]    = -1;
        starved[p]       = 0;
        accepted[p]      = 0;
        overflowed[p]    = 0;
        credit_pulses[p] = 0;
        first_credit_cycle[p]     = -1;
        last_credit_cycle[p]      = -1;
      end
      desc_credits    = 0;
      admit_threshold = ADMIT_DEFAULT;
      balance_limit   = BALANCE_DEFAULT;
      next_seq        = ((next_seq / 1024) + 2) * 1024;
      clear_counters();
      min_reset();
    endfunction

    function void core_release(longint at);
      release_cycle = at;
    endfunction

    // Whether walkers, queues and the ingress have nothing left that the model waits for
    function bit idle();
      if (open_packet != null || dropping) return 0;
      for (int p = 0; p < PORTS; p++) begin
        if (walk_pkt[p] != null || queue_pkt[p].size() != 0) return 0;
      end
      return 1;
    endfunction

    function bit descriptors_done();
      foreach (awaiting[i]) if (!awaiting[i].maybe) return 0;
      return 1;
    endfunction

    function int live_cells();
      int total;
      total = 0;
      foreach (live[i]) total += live[i].live_cells();
      return total;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // ingress

    function void close_packet(mcw_packet pkt, packet_end_e reason);
      pkt.closed      = 1;
      pkt.end_reason  = reason;
      pkt.close_cycle = cycle;
    endfunction

    function void on_cell(bit [511:0] data, bit sop, bit eop, bit [5:0] bytes, bit [15:0] bitmap);
      mcw_packet pkt;
      int        free_low;

      last_cell_packet = null;
      cells_taken++;
      if (open_packet != null) begin
        if (!sop && open_packet.cells() == PACKET_CELLS_MAX) begin
          close_packet(open_packet, END_TOO_LONG);
          drop_packet = open_packet;
          open_packet = null;
          drop_packet.extra_cells++;
          count(ADDR_CELLS_DROPPED);
          dropping = !eop;
          return;
        end
        if (!sop) begin
          last_cell_packet = open_packet;
          open_packet.data.push_back(data);
          open_packet.remain.push_back(open_packet.bitmap);
          open_packet.reads.push_back(0);
          if (eop) begin
            open_packet.last_bytes = bytes;
            close_packet(open_packet, END_EOP);
            open_packet = null;
          end
          return;
        end
        close_packet(open_packet, END_SOP);
        open_packet = null;
      end else if (dropping) begin
        if (!sop) begin
          drop_packet.extra_cells++;
          count(ADDR_CELLS_DROPPED);
          if (eop) dropping = 0;
          return;
        end
        dropping = 0;
      end

      if (!sop) begin
        count(ADDR_CELLS_NO_SOP);
        count(ADDR_CELLS_DROPPED);
        return;
      end

      pkt = new(packet_count, bitmap, cycle);
      packet_count++;

      if (bitmap == 0) begin
        pkt.dropped = 1;
        count(ADDR_PACKETS_ZERO_BITMAP);
        count(ADDR_CELLS_DROPPED);
        drop_packet = pkt;
        dropping    = !eop;
        return;
      end

      // The block decides at its own cycle; only a clear margin makes the outcome certain.
      if (admit_threshold > BUFFER_CELLS) begin
        pkt.dropped = 1;
        count(ADDR_PACKETS_DROPPED);
        count(ADDR_CELLS_DROPPED);
        drop_packet = pkt;
        dropping    = !eop;
        return;
      end
      free_low  = BUFFER_CELLS - live_cells();
      pkt.maybe = (free_low - admit_margin) < admit_threshold;
      if (pkt.maybe) begin
        unknown(ADDR_PACKETS_DROPPED);
        unknown(ADDR_CELLS_DROPPED);
      end
      unknown(ADDR_WRITER_CLAIMS);

      last_cell_packet = pkt;
      pkt.data.push_back(data);
      pkt.remain.push_back(bitmap);
      pkt.reads.push_back(0);
      live.push_back(pkt);
      awaiting.push_back(pkt);
      if (eop) begin
        pkt.last_bytes = bytes;
        close_packet(pkt, END_EOP);
      end else begin
        open_packet = pkt;
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // descriptors

    function void resolve_dropped(mcw_packet pkt);
      pkt.dropped = 1;
      pkt.maybe   = 0;
      foreach (live[i]) begin
        if (live[i] == pkt) begin
          live.delete(i);
          break;
        end
      end
      count(ADDR_PACKETS_DROPPED);
      count(ADDR_CELLS_DROPPED, pkt.cells());
    endfunction

    function mcw_packet on_desc(bit [8:0] head, bit [15:0] length, bit [9:0] seq, bit [15:0] bitmap,
                                bit err);
      mcw_packet pkt;
      mcw_packet owner;

      if (desc_credits <= 0) begin
        error($sformatf("descriptors: desc_valid without a descriptor credit (head %0d)", head));
      end else begin
        desc_credits--;
      end

      pkt = null;
      while (awaiting.size() > 0) begin
        if (awaiting[0].closed && awaiting[0].length_bytes() == length && awaiting[0].bitmap == bitmap
            && awaiting[0].error() == err) begin
          pkt = awaiting.pop_front();
          break;
        end
        if (awaiting[0].maybe && awaiting[0].closed) begin
          resolve_dropped(awaiting.pop_front());
          continue;
        end
        if (!awaiting[0].closed) begin
          error($sformatf("descriptors: descriptor (length %0d, bitmap 0x%04x) before the end of %s",
                          length, bitmap, awaiting[0].name()));
        end else begin
          error($sformatf("descriptors: got length %0d bitmap 0x%04x error %0d, expected length %0d bitmap 0x%04x error %0d for %s",
                          length, bitmap, err, awaiting[0].length_bytes(), awaiting[0].bitmap,
                          awaiting[0].error(), awaiting[0].name()));
        end
        return null;
      end
      if (pkt == null) begin
        error($sformatf("descriptors: descriptor (head %0d, length %0d) with no packet written", head,
                        length));
        return null;
      end

      pkt.written    = 1;
      pkt.maybe      = 0;
      pkt.seq        = next_seq;
      pkt.head       = head;
      pkt.desc_cycle = cycle;
      next_seq      += pkt.cells();
      if (seq != pkt.seq[9:0]) begin
        error($sformatf("descriptors: desc_seq %0d, expected %0d for %s", seq, pkt.seq[9:0], pkt.name()));
      end
      if (by_head.exists(head)) begin
        owner = by_head[head];
        if (owner.remain.size() > 0 && (owner.remain[0] & ~owner.pending_discard) != 0
            && !owner.dropped) begin
          error($sformatf("descriptors: head cell %0d of %s still belongs to %s", head, pkt.name(),
                          owner.name()));
        end
      end
      by_head[head] = pkt;

      count(ADDR_PACKETS_WRITTEN);
      count(ADDR_CELLS_WRITTEN, pkt.cells());
      if (pkt.end_reason == END_SOP) count(ADDR_ERR_SOP_IN_PACKET);
      if (pkt.end_reason == END_TOO_LONG) count(ADDR_ERR_TOO_LONG);
      return pkt;
    endfunction

    function void on_desc_credit();
      desc_credits++;
      if (desc_credits > DESC_CREDITS_MAX) begin
        error("descriptors: the queue manager model holds more than 63 credits out");
      end
    endfunction

    // Packets still without a descriptor once the traffic has stopped were refused at admission
    function void resolve_all();
      while (awaiting.size() > 0) begin
        if (awaiting[0].maybe && awaiting[0].closed) begin
          resolve_dropped(awaiting.pop_front());
        end else begin
          error($sformatf("descriptors: no descriptor for %s", awaiting[0].name()));
          void'(awaiting.pop_front());
        end
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // requests, credits and discards

    function mcw_packet find_packet(bit [8:0] head, bit [8:0] cells, bit [9:0] seq);
      mcw_packet pkt;
      if (by_head.exists(head)) begin
        pkt = by_head[head];
        if (pkt.seq[9:0] == seq && pkt.cells() == cells) return pkt;
      end
      for (int i = stale.size() - 1; i >= 0; i--) begin
        pkt = stale[i];
        if (pkt.head == head && pkt.seq[9:0] == seq && pkt.cells() == cells) return pkt;
      end
      return null;
    endfunction

    function void on_request(int p, bit [8:0] head, bit [8:0] cells, bit [9:0] seq);
      mcw_packet pkt;
      int        returned;

      pkt = find_packet(head, cells, seq);
      if (pkt == null) begin
        error($sformatf("bench: port %0d requested head %0d seq %0d cells %0d, which names no packet", p,
                        head, seq, cells));
        return;
      end
      returned = credit_pulses[p] - req_depth;
      if (returned < 0) returned = 0;
      if (req_depth > 0 && accepted[p] - returned >= req_depth) begin
        overflowed[p]++;
        count(ADDR_REQ_OVERFLOW + 12'(4 * p));
        return;
      end
      accepted[p]++;
      count(ADDR_PORT_REQUESTS + 12'(4 * p));
      if (!pkt.stale && (pkt.requested[p] || pkt.discarded[p])) begin
        error($sformatf("bench: port %0d requested %s twice or after discarding it", p, pkt.name()));
      end
      pkt.requested[p]     = 1'b1;
      pkt.request_cycle[p] = cycle;
      queue_pkt[p].push_back(pkt);
      queue_time[p].push_back(cycle);
    endfunction

    function void on_credit(int p);
      credit_pulses[p]++;
      last_credit_cycle[p] = cycle;
      if (first_credit_cycle[p] < 0) begin
        first_credit_cycle[p] = cycle;
        // the block leaves reset two cycles after rst_n at the earliest and waits sixteen more
        if (cycle - release_cycle < CREDIT_START + reset_sync_cycles) begin
          error($sformatf("credits: first req_credit[%0d] %0d cycles after rst_n rose, before %0d",
                          p, cycle - release_cycle, CREDIT_START + reset_sync_cycles));
        end
      end
      if (req_depth > 0 && credit_pulses[p] - req_depth > accepted[p]) begin
        error($sformatf("credits: req_credit[%0d] returned more credits (%0d) than requests taken (%0d)",
                        p, credit_pulses[p] - req_depth, accepted[p]));
      end
    endfunction

    function void on_discard(bit [8:0] head, bit [8:0] cells, bit [9:0] seq, bit [15:0] mask);
      mcw_packet pkt;
      pkt = find_packet(head, cells, seq);
      count(ADDR_DISCARDS);
      discards_total++;
      if (pkt == null) begin
        error($sformatf("bench: discard of head %0d seq %0d names no packet", head, seq));
        return;
      end
      if (pkt.discards_taken > 0) unknown(ADDR_DISCARDS_MERGED);
      pkt.discards_taken++;
      if (!pkt.stale && ((mask & ~pkt.bitmap) != 0 || (mask & (pkt.requested | pkt.discarded)) != 0)) begin
        error($sformatf("bench: discard mask 0x%04x breaks the port rules for %s", mask, pkt.name()));
      end
      pkt.discarded       |= mask;
      pkt.pending_discard |= mask;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // walkers

    // The arbiter compares 10-bit sequence numbers modulo 1024
    function bit older(longint a, longint b);
      bit [9:0] difference;
      difference = 10'(b - a);
      return difference >= 10'd1 && difference <= 10'd511;
    endfunction

    function longint earliest(int p);
      longint from_request;
      from_request = queue_time[p][0] + READ_LATENCY;
      return (walk_done[p] + 1 > from_request) ? walk_done[p] + 1 : from_request;
    endfunction

    // The cell that port p's walker stands on in this cycle, and whether the specification makes it sure
    function bit current(int p, output mcw_packet pkt, output int idx, output bit definite);
      pkt      = null;
      idx      = 0;
      definite = 0;
      if (walk_pkt[p] != null) begin
        pkt      = walk_pkt[p];
        idx      = walk_idx[p];
        definite = 1;
        return 1;
      end
      if (queue_pkt[p].size() == 0) return 0;
      pkt      = queue_pkt[p][0];
      definite = cycle >= earliest(p);
      return 1;
    endfunction

    function void track_waits(bit [15:0] served);
      mcw_packet pkt;
      int        idx;
      bit        definite;
      for (int p = 0; p < PORTS; p++) begin
        if (served[p] || !current(p, pkt, idx, definite) || !definite || pkt.stale) begin
          wait_since[p] = -1;
        end else if (wait_since[p] < 0) begin
          wait_since[p] = cycle;
        end else if (cycle - wait_since[p] == STARVATION_LIMIT + PACKET_CELLS_MAX + 32) begin
          error($sformatf("arbitration: port %0d waited over %0d cycles on cell %0d of %s", p,
                          STARVATION_LIMIT + PACKET_CELLS_MAX + 32, idx, pkt.name()));
        end
      end
    endfunction

    function void on_no_read();
      mcw_packet pkt;
      int        idx;
      bit        definite;
      if (check_bubbles) begin
        for (int p = 0; p < PORTS; p++) begin
          if (current(p, pkt, idx, definite) && definite) begin
            error($sformatf("read: no read although port %0d stands on cell %0d of %s", p, idx,
                            pkt.name()));
            break;
          end
        end
      end
      track_waits('0);
    endfunction

    // Whether the cells of the ports that surely stand on one form a cycle of the age order (no port
    // older than or level with every other), the lowest such port, and whether any port's walker is
    // unsure (a request that may or may not have reached it yet)
    function bit age_order_cycle(bit has_of [PORTS], bit sure_of [PORTS], mcw_packet pkt_of [PORTS],
                                 int idx_of [PORTS], output bit unsure, output int lowest);
      longint seq_of [PORTS];
      bit     top;
      bit     any_top;
      int     count;
      unsure  = 0;
      lowest  = -1;
      any_top = 0;
      count   = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (!has_of[p] || pkt_of[p].stale) continue;
        if (!sure_of[p]) begin
          unsure = 1;
          continue;
        end
        seq_of[p] = pkt_of[p].seq + idx_of[p];
        if (lowest < 0) lowest = p;
        count++;
      end
      if (count < 2) return 0;
      for (int a = 0; a < PORTS; a++) begin
        if (!has_of[a] || pkt_of[a].stale || !sure_of[a]) continue;
        top = 1;
        for (int b = 0; b < PORTS; b++) begin
          if (b == a || !has_of[b] || pkt_of[b].stale || !sure_of[b]) continue;
          if (older(seq_of[b], seq_of[a])) top = 0;
          else if (!older(seq_of[a], seq_of[b]) && b < a) top = 0;
        end
        if (top) any_top = 1;
      end
      return !any_top;
    endfunction

    function bit discard_in_flight();
      foreach (live[i]) if (live[i].pending_discard != 0) return 1;
      foreach (stale[i]) if (stale[i].pending_discard != 0) return 1;
      return 0;
    endfunction

    function void clear_cell(mcw_packet pkt, int idx, bit [15:0] mask);
      bit [15:0] old;
      old = pkt.remain[idx];
      if ((mask & ~old) != 0) count(ADDR_ERR_CLEAR_CLEAR);
      pkt.remain[idx] = old & ~mask;
      if (old != 0 && pkt.remain[idx] == 0 && pkt.stale) count(ADDR_ERR_FREE_REFUSED);
    endfunction

    function void on_read(bit [511:0] data, bit [15:0] mask, bit eop);
      mcw_packet pkt_of  [PORTS];
      int        idx_of  [PORTS];
      bit        sure_of [PORTS];
      bit        has_of  [PORTS];
      mcw_packet winner;
      int        widx;
      longint    wseq;
      int        first;
      bit        favoured;
      bit        age_cycle;
      bit        unsure;
      int        lowest;

      reads_total++;
      count(ADDR_CELLS_READ);
      for (int p = 0; p < PORTS; p++) begin
        has_of[p] = current(p, pkt_of[p], idx_of[p], sure_of[p]);
        if (mask[p]) count(ADDR_PORT_CELLS_READ + 12'(4 * p));
      end

      if (mask == 0) begin
        error("read: rd_valid with an empty rd_mask");
        track_waits('0);
        return;
      end

      // every served port stands on one cell
      winner = null;
      widx   = 0;
      first  = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p]) continue;
        if (!has_of[p]) begin
          error($sformatf("read: rd_mask bit %0d set, but port %0d has no request", p, p));
          continue;
        end
        if (walk_pkt[p] == null && !sure_of[p]) begin
          error($sformatf("read: port %0d served in cycle %0d, before its request of cycle %0d can be (earliest %0d)",
                          p, cycle, queue_time[p][0], earliest(p)));
        end
        if (winner == null) begin
          winner = pkt_of[p];
          widx   = idx_of[p];
          first  = p;
        end else if (pkt_of[p] != winner || idx_of[p] != widx) begin
          error($sformatf("read: ports %0d and %0d served together but stand on cell %0d of %s and cell %0d of %s",
                          first, p, widx, winner.name(), idx_of[p], pkt_of[p].name()));
        end
      end
      if (winner == null) begin
        track_waits('0);
        return;
      end
      wseq = winner.seq + widx;

      // data, end of packet
      if (!winner.stale && data !== winner.data[widx]) begin
        for (int w = 0; w < 16; w++) begin
          if (data[32*w +: 32] !== winner.data[widx][32*w +: 32]) begin
            error($sformatf("read: rd_data of cell %0d of %s, mask 0x%04x: word %0d is 0x%08x, expected 0x%08x",
                            widx, winner.name(), mask, w, data[32*w +: 32], winner.data[widx][32*w +: 32]));
            break;
          end
        end
      end
      if (eop != (widx == winner.cells() - 1)) begin
        error($sformatf("read: rd_eop %0d on cell %0d of %s", eop, widx, winner.name()));
      end

      // Same-cell merge and oldest-first order. A walker near the starvation limit may win out of order,
      // and keeps its priority until its packet ends.
      favoured = 0;
      for (int q = 0; q < PORTS; q++) begin
        if (wait_since[q] >= 0 && cycle - wait_since[q] >= STARVATION_LIMIT - 32) starved[q] = 1;
        if (starved[q]) favoured = 1;
      end
      // Cells more than 511 apart can form a cycle of the age order, in which no port is older than
      // every other (numbers 512 apart go to the lower port). The lowest port is then served. The
      // choice is held to that only where every port's walker is known and no discard is in flight,
      // since the discard walker competes too.
      age_cycle = age_order_cycle(has_of, sure_of, pkt_of, idx_of, unsure, lowest);
      if (age_cycle && !favoured && !unsure && !winner.stale && lowest >= 0 && !discard_in_flight() && !mask[lowest]) begin
        error($sformatf("arbitration: the ports' cells form a cycle of the age order, and port %0d was not served first (rd_mask 0x%04x)",
                        lowest, mask));
      end
      for (int q = 0; q < PORTS; q++) begin
        if (mask[q] || !has_of[q] || !sure_of[q] || pkt_of[q].stale || winner.stale) continue;
        if (pkt_of[q] == winner && idx_of[q] == widx) begin
          error($sformatf("read: port %0d stands on cell %0d of %s but is not in rd_mask 0x%04x", q, widx,
                          winner.name(), mask));
        end else if (!favoured && !age_cycle && older(pkt_of[q].seq + idx_of[q], wseq)) begin
          error($sformatf("arbitration: read cell seq %0d (%s) while port %0d stands on older seq %0d (%s)",
                          wseq, winner.name(), q, pkt_of[q].seq + idx_of[q], pkt_of[q].name()));
        end
      end

      // bitmap, walker progress
      winner.reads[widx]++;
      if (winner.reads[widx] > 1) begin
        double_reads++;
        if (check_single_read) begin
          error($sformatf("read: cell %0d of %s read a second time (mask 0x%04x)", widx, winner.name(), mask));
        end
      end
      if (!winner.stale && (mask & ~winner.remain[widx]) != 0) begin
        error($sformatf("bench: ports 0x%04x read cell %0d of %s, which they no longer own", mask, widx,
                        winner.name()));
      end
      clear_cell(winner, widx, mask);
      for (int p = 0; p < PORTS; p++) begin
        if (!mask[p] || !has_of[p] || pkt_of[p] != winner) continue;
        if (walk_pkt[p] == null) begin
          walk_pkt[p] = queue_pkt[p].pop_front();
          void'(queue_time[p].pop_front());
          walk_idx[p] = 0;
          winner.first_read[p] = cycle;
        end
        walk_idx[p]++;
        winner.last_read[p] = cycle;
        if (walk_idx[p] == winner.cells()) begin
          starved[p]   = 0;
          walk_pkt[p]  = null;
          walk_idx[p]  = 0;
          walk_done[p] = cycle;
        end
      end
      track_waits(mask);
      release_freed();
    endfunction

    // Packets whose every cell has no owner left leave the buffer
    function void release_freed();
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].written && live[i].live_cells() == 0) live.delete(i);
      end
    endfunction

    // Discards are walked out of sight; once traffic has stopped, their clears are applied
    function void settle();
      foreach (live[i]) begin
        if (live[i].pending_discard != 0) begin
          for (int c = 0; c < live[i].cells(); c++) clear_cell(live[i], c, live[i].pending_discard);
          live[i].pending_discard = '0;
        end
      end
      foreach (stale[i]) begin
        if (stale[i].pending_discard != 0) begin
          for (int c = 0; c < stale[i].cells(); c++) clear_cell(stale[i], c, stale[i].pending_discard);
          stale[i].pending_discard = '0;
        end
      end
      release_freed();
    endfunction

    // ---------------------------------------------------------------------------------------------
    // registers

    function void counter_written(bit [11:0] addr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      if (mcw_registers::counter(word)) begin
        counter[word] = 0;
        known[word]   = 1;
      end
    endfunction

    // The core reset sets both fields to 256, and the counts are 256 too.
    function void min_reset();
      for (int b = 0; b < 2; b++) begin
        min_high[b] = BANK_CELLS;
        min_base[b] = BANK_CELLS;
      end
      min_base_known  = 1;
      min_load_quiet  = 0;
      min_cells_taken = cells_taken;
    endfunction

    // A write loads the counts of its own cycle. With traffic running the model does not know them, and
    // the next read of FREE_CELLS gives only a bound. With no cell in flight and no traffic the counts
    // hold still, so that read gives the loaded value.
    function void min_written(bit quiet);
      for (int b = 0; b < 2; b++) min_high[b] = BANK_CELLS;
      min_base_known  = 0;
      min_load_quiet  = quiet;
      min_cells_taken = cells_taken;
    endfunction

    // A read of FREE_CELLS returns c_b(t), and from the next cycle on the field is at most that.
    function void free_cells_read(int bank0, int bank1);
      if (min_load_quiet && cells_taken == min_cells_taken) begin
        min_base[0]    = bank0;
        min_base[1]    = bank1;
        min_base_known = 1;
      end
      min_load_quiet = 0;
      if (bank0 < min_high[0]) min_high[0] = bank0;
      if (bank1 < min_high[1]) min_high[1] = bank1;
    endfunction

    // The bounds of field b: exact while no cell has been taken since a known load
    function void free_min_bounds(int b, output int low, output int high);
      longint taken;
      taken = cells_taken - min_cells_taken;
      high  = min_high[b];
      low   = 0;
      if (min_base_known) begin
        low = (taken >= min_base[b]) ? 0 : min_base[b] - int'(taken);
        if (min_base[b] < high) high = min_base[b];
      end
    endfunction

    function void check_free_min(bit [31:0] value, string where);
      int field [2];
      int low;
      int high;
      field[0] = int'(value[8:0]);
      field[1] = int'(value[24:16]);
      if (value[15:9] != 0 || value[31:25] != 0) begin
        error($sformatf("%s: FREE_CELLS_MIN 0x%08x has unused bits set", where, value));
      end
      for (int b = 0; b < 2; b++) begin
        free_min_bounds(b, low, high);
        if (field[b] < low || field[b] > high) begin
          error($sformatf("%s: FREE_CELLS_MIN bank %0d reads %0d, expected %0d to %0d", where, b, field[b], low,
                          high));
        end
        if (field[b] < min_high[b]) min_high[b] = field[b];
      end
    endfunction

    function bit expected(bit [11:0] addr, output bit [31:0] value);
      bit [11:0] word;
      word  = {addr[11:2], 2'b00};
      value = '0;
      case (word)
        ADDR_ID:              value = ID_VALUE;
        ADDR_ADMIT_THRESHOLD: value = 32'(admit_threshold);
        ADDR_BALANCE_LIMIT:   value = 32'(balance_limit);
        default: begin
          if (!mcw_registers::counter(word)) return 0;
          if (!known[word]) return 0;
          value = counter[word];
        end
      endcase
      return 1;
    endfunction

    // Free cells that each bank may hold, from the cells whose bank the heads show
    function void free_bounds(output int total, output int low [2], output int high [2]);
      int known_bank [2];
      int unknown_bank;
      known_bank[0] = 0;
      known_bank[1] = 0;
      unknown_bank  = 0;
      foreach (live[i]) begin
        for (int c = 0; c < live[i].cells(); c++) begin
          if (live[i].remain[c] == 0) continue;
          if (c == 0 && live[i].head >= 0) known_bank[live[i].head / BANK_CELLS]++;
          else unknown_bank++;
        end
      end
      total = BUFFER_CELLS - known_bank[0] - known_bank[1] - unknown_bank;
      for (int b = 0; b < 2; b++) begin
        high[b] = BANK_CELLS - known_bank[b];
        low[b]  = BANK_CELLS - known_bank[b] - unknown_bank;
        if (low[b] < 0) low[b] = 0;
      end
    endfunction
  endclass

endpackage
