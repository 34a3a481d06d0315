`timescale 1ns/1ps

// Testbench state shared by the core clock monitor and the runs
package mcw_bench_pkg;

  import mcw_ref_pkg::*;
  import mcw_traffic_pkg::*;

  // outputs of the block as sampled at a core clock edge
  typedef struct packed {
    logic         in_ready;
    logic [15:0]  req_credit;
    logic         clr_ready;
    logic         desc_valid;
    logic [8:0]   desc_head;
    logic [15:0]  desc_length;
    logic [9:0]   desc_seq;
    logic [15:0]  desc_bitmap;
    logic         desc_error;
    logic         rd_valid;
    logic [511:0] rd_data;
    logic [15:0]  rd_mask;
    logic         rd_eop;
  } core_outputs_t;

  // inputs of the block in one core cycle
  typedef struct packed {
    logic         in_valid;
    logic [511:0] in_data;
    logic         in_sop;
    logic         in_eop;
    logic [5:0]   in_bytes;
    logic [15:0]  in_bitmap;
    logic [15:0]  req_valid;
    logic [143:0] req_head;
    logic [143:0] req_cells;
    logic [159:0] req_seq;
    logic         clr_valid;
    logic [8:0]   clr_head;
    logic [8:0]   clr_cells;
    logic [9:0]   clr_seq;
    logic [15:0]  clr_mask;
    logic         desc_credit;
  } core_inputs_t;

  class mcw_bench;
    string            test_name;
    int               seed;
    mcw_random        rng;
    mcw_ref_model     model;
    mcw_source        source;
    mcw_scheduler     sched;
    mcw_queue_manager qm;
    descriptor_t      desc_log [$];
    bit [15:0]        planned [int unsigned];

    int               req_depth;
    longint           cycle;
    longint           max_cycles;
    bit               core_in_reset;
    int               sched_release_delay;
    int               qm_start_delay;
    bit               probe_armed;
    realtime          probe_release_time;
    bit               probe_now;
    bit               probe_seen;
    bit               stop;
    bit               hold_inputs;
    core_inputs_t     drive;

    longint           window_start;
    longint           window_end;
    longint           window_reads;
    longint           window_discards;
    longint           window_stalls;
    mcw_packet        window_cells [$];
    bit               record_reads;
    longint           read_cycles [$];

    function new(string test_name, int seed);
      this.test_name      = test_name;
      this.seed           = seed;
      rng                 = new(64'(seed));
      model               = new();
      source              = new(rng);
      sched               = new(rng);
      qm                  = new(rng);
      cycle               = 0;
      max_cycles          = 200000;
      core_in_reset       = 1;
      sched_release_delay = 0;
      qm_start_delay      = CREDIT_START + rng.range(-9, 4);
      probe_armed         = 0;
      probe_release_time  = 0;
      probe_now           = 0;
      probe_seen          = 0;
      stop                = 0;
      hold_inputs         = 0;
      window_start        = -1;
      window_end          = -1;
      window_reads        = 0;
      window_discards     = 0;
      window_stalls       = 0;
      req_depth           = 0;
      record_reads        = 0;
      drive_idle();
    endfunction

    function void fail(string message);
      model.error(message);
    endfunction

    // ---------------------------------------------------------------------------------------------
    // inputs

    function void drive_idle();
      drive = '0;
    endfunction

    // Data inputs whose valid is low keep the values of the cycle before
    function void hold_data(core_inputs_t last);
      if (!drive.in_valid) begin
        drive.in_data   = last.in_data;
        drive.in_sop    = last.in_sop;
        drive.in_eop    = last.in_eop;
        drive.in_bytes  = last.in_bytes;
        drive.in_bitmap = last.in_bitmap;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!drive.req_valid[p]) begin
          drive.req_head[9*p +: 9]  = last.req_head[9*p +: 9];
          drive.req_cells[9*p +: 9] = last.req_cells[9*p +: 9];
          drive.req_seq[10*p +: 10] = last.req_seq[10*p +: 10];
        end
      end
      if (!drive.clr_valid) begin
        drive.clr_head  = last.clr_head;
        drive.clr_cells = last.clr_cells;
        drive.clr_seq   = last.clr_seq;
        drive.clr_mask  = last.clr_mask;
      end
    endfunction

    // A cell, a discard and requests on every port, presented in the first cycle after the core reset
    function void drive_probe();
      drive.in_valid  = 1'b1;
      drive.in_data   = rng.cell_data();
      drive.in_sop    = 1'b1;
      drive.in_eop    = 1'b1;
      drive.in_bytes  = 6'd5;
      drive.in_bitmap = 16'h0001;
      drive.req_valid = 16'hFFFF;
      drive.req_head  = '0;
      drive.req_cells = {16{9'd1}};
      drive.req_seq   = '0;
      drive.clr_valid = 1'b1;
      drive.clr_head  = 9'd0;
      drive.clr_cells = 9'd1;
      drive.clr_seq   = 10'd0;
      drive.clr_mask  = 16'h0001;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // output checks

    function void check_reset_outputs(core_outputs_t o, string where);
      if ({o.in_ready, o.clr_ready, o.req_credit, o.desc_valid, o.rd_valid} !== '0) begin
        fail($sformatf("resets: in_ready %b clr_ready %b req_credit %h desc_valid %b rd_valid %b %s, expected 0",
                       o.in_ready, o.clr_ready, o.req_credit, o.desc_valid, o.rd_valid, where));
      end
    endfunction

    function void check_outputs_known(core_outputs_t o);
      if ($isunknown({o.in_ready, o.clr_ready, o.req_credit, o.desc_valid, o.rd_valid})) begin
        fail($sformatf("outputs: control output unknown: in_ready %b clr_ready %b req_credit %h desc_valid %b rd_valid %b",
                       o.in_ready, o.clr_ready, o.req_credit, o.desc_valid, o.rd_valid));
      end
      if (o.rd_valid === 1'b1 && $isunknown({o.rd_data, o.rd_mask, o.rd_eop})) begin
        fail("outputs: rd_data, rd_mask or rd_eop unknown with rd_valid");
      end
      if (o.desc_valid === 1'b1 && $isunknown({o.desc_head, o.desc_length, o.desc_seq, o.desc_bitmap, o.desc_error})) begin
        fail("outputs: descriptor field unknown with desc_valid");
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // one core clock edge: monitors first, then the inputs of the next cycle

    function bit measuring();
      return cycle >= window_start && cycle < window_end;
    endfunction

    // Returns the inputs of the next cycle
    function core_inputs_t clock_edge(core_outputs_t o, logic rst_n, realtime now, real period_ns);
      descriptor_t desc;
      mcw_packet   pkt;
      bit          first_cycle;
      bit          valid;
      cell_t       offered;
      bit [15:0]   request_valid;
      bit [143:0]  request_head;
      bit [143:0]  request_cells;
      bit [159:0]  request_seq;
      bit          discard_valid;
      discard_t    discard;
      core_inputs_t last;

      cycle++;
      model.cycle = cycle;
      if (cycle == max_cycles) begin
        fail($sformatf("watchdog: run %s reached %0d cycles", test_name, max_cycles));
        stop = 1;
      end
      if (model.errors > 60) stop = 1;

      if (rst_n !== 1'b1) begin
        check_reset_outputs(o, "during the core reset");
        if (!core_in_reset) begin
          core_in_reset = 1;
          model.core_reset();
          source.reset();
          sched.reset();
          qm.reset();
        end
        drive_idle();
        probe_now = 0;
        if (probe_armed && now + period_ns > probe_release_time) begin
          drive_probe();
          probe_now   = 1;
          probe_armed = 0;
        end
        return drive;
      end

      first_cycle = core_in_reset;
      if (core_in_reset) begin
        core_in_reset = 0;
        model.core_release(cycle);
        sched.start_at(cycle + sched_release_delay);
        qm.start_at(cycle + qm_start_delay);
      end

      check_outputs_known(o);
      if (first_cycle) begin
        if ({o.in_ready, o.clr_ready, o.req_credit} !== '0) begin
          fail($sformatf("resets: in_ready %b clr_ready %b req_credit %h in the first cycle after the core reset, expected 0",
                         o.in_ready, o.clr_ready, o.req_credit));
        end
        if (probe_now) probe_seen = 1;
      end

      // ingress
      if (drive.in_valid && !o.in_ready && measuring()) window_stalls++;
      if (drive.in_valid && o.in_ready) begin
        model.on_cell(drive.in_data, drive.in_sop, drive.in_eop, drive.in_bytes, drive.in_bitmap);
        if (!probe_now) source.take();
        if (measuring()) window_cells.push_back(model.last_cell_packet);
      end

      // discards
      if (drive.clr_valid && o.clr_ready) begin
        model.on_discard(drive.clr_head, drive.clr_cells, drive.clr_seq, drive.clr_mask);
        if (!probe_now) sched.discard_taken();
        if (measuring()) window_discards++;
      end

      // requests; the block is still in reset in the first cycle after it
      if (!first_cycle) begin
        for (int p = 0; p < PORTS; p++) begin
          if (drive.req_valid[p]) begin
            model.on_request(p, drive.req_head[9*p +: 9], drive.req_cells[9*p +: 9], drive.req_seq[10*p +: 10]);
          end
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (o.req_credit[p]) begin
          model.on_credit(p);
          sched.credit(cycle, p);
        end
      end

      // descriptors
      if (o.desc_valid) begin
        pkt = model.on_desc(o.desc_head, o.desc_length, o.desc_seq, o.desc_bitmap, o.desc_error);
        qm.descriptor();
        desc.head   = o.desc_head;
        desc.length = o.desc_length;
        desc.seq    = o.desc_seq;
        desc.bitmap = o.desc_bitmap;
        desc.error  = o.desc_error;
        desc.cycle  = cycle;
        desc_log.push_back(desc);
        if (pkt != null) planned[pkt.id] = sched.descriptor(cycle, desc);
      end
      if (drive.desc_credit) model.on_desc_credit();

      // egress bus
      if (o.rd_valid) begin
        if (record_reads) read_cycles.push_back(cycle);
        model.on_read(o.rd_data, o.rd_mask, o.rd_eop);
        if (measuring()) window_reads++;
      end else begin
        model.on_no_read();
      end

      // inputs of the next cycle
      probe_now = 0;
      last      = drive;
      source.step(valid, offered);
      drive.in_valid  = valid;
      drive.in_data   = offered.data;
      drive.in_sop    = offered.sop;
      drive.in_eop    = offered.eop;
      drive.in_bytes  = offered.bytes;
      drive.in_bitmap = offered.bitmap;

      sched.step(cycle, request_valid, request_head, request_cells, request_seq, discard_valid, discard);
      drive.req_valid = request_valid;
      drive.req_head  = request_head;
      drive.req_cells = request_cells;
      drive.req_seq   = request_seq;
      drive.clr_valid = discard_valid;
      drive.clr_head  = discard.head;
      drive.clr_cells = discard.cells;
      drive.clr_seq   = discard.seq;
      drive.clr_mask  = discard.mask;

      drive.desc_credit = qm.step(cycle);

      // Held inputs take the same random draws as the default and then drop those of idle fields, so
      // both runs of one seed see the same traffic. The draw of the first cycle after the core reset
      // stands for the last transfer before it.
      if (hold_inputs && !first_cycle) hold_data(last);
      return drive;
    endfunction

    // ---------------------------------------------------------------------------------------------
    // traffic state

    function bit quiet();
      return source.pending() == 0 && !sched.busy() && model.idle() && model.descriptors_done();
    endfunction

    function void report_not_quiet(string where, int limit);
      fail($sformatf("%s: traffic did not finish within %0d cycles (source %0d cells, scheduler busy %0d, walkers idle %0d, descriptors done %0d)",
                     where, limit, source.pending(), sched.busy(), model.idle(), model.descriptors_done()));
    endfunction

    // ---------------------------------------------------------------------------------------------
    // register checks

    function void register_error(string where, string what, bit [11:0] addr);
      fail($sformatf("%s: %s %s", where, what, mcw_registers::name(addr)));
    endfunction

    function void check_register(bit [11:0] addr, bit [31:0] value, string where);
      bit [31:0] expected;
      if (model.expected(addr, expected) && value !== expected) begin
        fail($sformatf("%s: %s reads %0d (0x%08x), expected %0d", where, mcw_registers::name(addr), value, value,
                       expected));
      end
    endfunction

    // A counter read while traffic runs lies between the model's counts at the start and the end
    function void check_register_live(bit [11:0] addr, bit [31:0] value, bit [31:0] low, bit [31:0] high,
                                      string where);
      if (value < low || value > high) begin
        fail($sformatf("%s: %s reads %0d during traffic, expected %0d to %0d", where, mcw_registers::name(addr),
                       value, low, high));
      end
    endfunction

    function void check_free_unused(bit [31:0] value, string where);
      if (value[15:9] != 0 || value[31:25] != 0) fail($sformatf("%s: FREE_CELLS 0x%08x has unused bits set", where, value));
    endfunction

    function bit free_matches(int bank0, int bank1);
      int total;
      int low [2];
      int high [2];
      model.free_bounds(total, low, high);
      return (bank0 + bank1 == total) && bank0 >= low[0] && bank0 <= high[0] && bank1 >= low[1]
             && bank1 <= high[1];
    endfunction

    function void report_free(int bank0, int bank1, string where);
      int total;
      int low [2];
      int high [2];
      model.free_bounds(total, low, high);
      fail($sformatf("%s: FREE_CELLS reads %0d and %0d, expected %0d in all (bank 0 %0d to %0d, bank 1 %0d to %0d)",
                     where, bank0, bank1, total, low[0], high[0], low[1], high[1]));
    endfunction

    function void check_status_value(bit [31:0] value, string where);
      if (int'(value[5:0]) != model.desc_credits) begin
        fail($sformatf("%s: STATUS credits %0d, expected %0d", where, value[5:0], model.desc_credits));
      end
      if (value[10:8] != 0 || value[14:12] != 0) begin
        fail($sformatf("%s: STATUS descriptor FIFO %0d, discard queue %0d, expected 0 and 0", where, value[10:8],
                       value[14:12]));
      end
      if (value[16] != (model.open_packet != null)) begin
        fail($sformatf("%s: STATUS packet open %0d, expected %0d", where, value[16], model.open_packet != null));
      end
      if (value[7:6] != 0 || value[11] != 0 || value[15] != 0 || value[31:17] != 0) begin
        fail($sformatf("%s: STATUS 0x%08x has unused bits set", where, value));
      end
    endfunction

    // Every taken request has returned its credit once traffic has stopped
    function void check_credit_totals(string where);
      for (int p = 0; p < PORTS; p++) begin
        if (model.credit_pulses[p] != model.req_depth + model.accepted[p]) begin
          fail($sformatf("%s: port %0d saw %0d credit pulses, expected %0d initial and %0d returned", where, p,
                         model.credit_pulses[p], model.req_depth, model.accepted[p]));
        end
      end
    endfunction

    // The initial credits after a core reset: REQ_DEPTH pulses a port on consecutive cycles
    function void check_initial_credits(string where);
      for (int p = 0; p < PORTS; p++) begin
        model.req_depth = req_depth;
        if (model.credit_pulses[p] - model.accepted[p] != model.req_depth) begin
          fail($sformatf("%s: port %0d got %0d initial credits, expected %0d", where, p,
                         model.credit_pulses[p] - model.accepted[p], model.req_depth));
        end
        if (model.accepted[p] == 0
            && model.last_credit_cycle[p] - model.first_credit_cycle[p] + 1 != model.credit_pulses[p]) begin
          fail($sformatf("%s: initial credits of port %0d not on consecutive cycles (%0d to %0d)", where, p,
                         model.first_credit_cycle[p], model.last_credit_cycle[p]));
        end
        if (model.first_credit_cycle[p] - model.release_cycle > CREDIT_START + model.reset_sync_cycles + 2) begin
          fail($sformatf("%s: first credit of port %0d came %0d cycles after rst_n rose, expected %0d or %0d", where,
                         p, model.first_credit_cycle[p] - model.release_cycle, CREDIT_START + 2, CREDIT_START + 3));
        end
        if (sched.early_credits[p] != 0) begin
          fail($sformatf("%s: port %0d pulsed %0d credits before the scheduler left reset", where, p,
                         sched.early_credits[p]));
        end
      end
    endfunction

    // ---------------------------------------------------------------------------------------------
    // traffic plans

    function void add_random_packets(int cells, int min_cells, int max_cells, int single_percent);
      int total;
      int count;
      total = 0;
      while (total < cells) begin
        count = rng.chance(single_percent) ? 1 : rng.range(min_cells, max_cells);
        source.add_packet(count, rng.bitmap_of(rng.range(1, PORTS)));
        total += count;
      end
    endfunction

    function void set_delays(int spread, int group_lag);
      for (int p = 0; p < PORTS; p++) sched.delay[p] = ((p >= 8) ? group_lag : 0) + spread * (p % 8);
    endfunction

    function void open_window(int from, int length);
      window_start    = cycle + from;
      window_end      = cycle + from + length;
      window_reads    = 0;
      window_discards = 0;
      window_stalls   = 0;
      window_cells.delete();
    endfunction

    function real window_write_rate();
      int written;
      written = 0;
      // a packet still without its descriptor counts when the model is sure that it is admitted
      foreach (window_cells[i]) begin
        if (window_cells[i] != null && !window_cells[i].dropped && (window_cells[i].written || !window_cells[i].maybe)) written++;
      end
      return real'(written) / real'(window_end - window_start);
    endfunction

    function real window_read_rate();
      return real'(window_reads) / real'(window_end - window_start);
    endfunction

    function real window_discard_rate();
      return real'(window_discards) / real'(window_end - window_start);
    endfunction

    function mcw_packet packet_of(descriptor_t desc);
      return model.find_packet(desc.head, cells_of(desc.length), desc.seq);
    endfunction

    // ports that the bench has already sent a request or discard for
    function bit [15:0] planned_of(mcw_packet pkt);
      return planned.exists(pkt.id) ? planned[pkt.id] : 16'h0000;
    endfunction

    function void plan_request(int p, descriptor_t desc, longint ready, bit no_credit = 0);
      mcw_packet pkt;
      pkt = packet_of(desc);
      sched.request(p, request_of(desc, ready, no_credit));
      if (pkt != null && !no_credit) planned[pkt.id] = planned_of(pkt) | (16'd1 << p);
    endfunction

    function void plan_requests(bit [15:0] ports, descriptor_t desc, longint ready);
      for (int p = 0; p < PORTS; p++) if (ports[p]) plan_request(p, desc, ready);
    endfunction

    function void plan_discard(descriptor_t desc, bit [15:0] mask, longint ready);
      mcw_packet pkt;
      pkt = packet_of(desc);
      sched.discard(discard_of(desc, mask, ready));
      if (pkt != null) planned[pkt.id] = planned_of(pkt) | mask;
    endfunction

    // Request every described packet on the given ports that own it and have no request or discard yet
    function void request_all(bit [15:0] ports, int from_index = 0);
      mcw_packet pkt;
      bit [15:0] mask;
      for (int i = from_index; i < desc_log.size(); i++) begin
        pkt = packet_of(desc_log[i]);
        if (pkt == null) continue;
        mask = ports & pkt.bitmap & ~planned_of(pkt);
        for (int p = 0; p < PORTS; p++) if (mask[p]) sched.request(p, request_of(desc_log[i], cycle + 2));
        planned[pkt.id] = planned_of(pkt) | mask;
      end
    endfunction

    // Request on port p every described packet of p with its head in one bank; returns how many
    function int request_in_bank(int p, bit bank, int from_index);
      mcw_packet pkt;
      bit [15:0] ports;
      int        count;
      count = 0;
      for (int i = from_index; i < desc_log.size(); i++) begin
        pkt = packet_of(desc_log[i]);
        if (pkt == null) continue;
        ports = planned_of(pkt);
        if (!pkt.bitmap[p] || ports[p] || desc_log[i].head[8] != bank) continue;
        plan_request(p, desc_log[i], cycle + 2);
        count++;
      end
      return count;
    endfunction

    function void discard_all(bit [15:0] ports, int from_index = 0);
      mcw_packet pkt;
      bit [15:0] mask;
      for (int i = from_index; i < desc_log.size(); i++) begin
        pkt = packet_of(desc_log[i]);
        if (pkt == null) continue;
        mask = ports & pkt.bitmap & ~planned_of(pkt);
        if (mask != 0) sched.discard(discard_of(desc_log[i], mask, cycle + 2));
        planned[pkt.id] = planned_of(pkt) | mask;
      end
    endfunction

    // The cycles of a lone request's reads: the first cell READ_LATENCY cycles after the request (up to
    // 'allowed' more), the rest on consecutive cycles. Returns the worst latency of the ports.
    function int check_lone(bit [15:0] ports, mcw_packet pkt, int allowed, string where);
      int        cells;
      int        latency;
      longint    taken;
      latency = 0;
      if (pkt == null) begin
        fail($sformatf("%s: the requested packet is unknown", where));
        return 0;
      end
      cells = pkt.cells();
      for (int p = 0; p < PORTS; p++) begin
        if (!ports[p]) continue;
        if (pkt.first_read[p] < 0) begin
          fail($sformatf("%s: port %0d never read %s", where, p, pkt.name()));
          continue;
        end
        taken = pkt.first_read[p] - pkt.request_cycle[p];
        if (taken > latency) latency = int'(taken);
        if (taken < READ_LATENCY || taken > READ_LATENCY + allowed) begin
          fail($sformatf("%s: port %0d requested %s in cycle %0d and read its first cell in cycle %0d, %0d cycles later, expected %0d",
                         where, p, pkt.name(), pkt.request_cycle[p], pkt.first_read[p], taken, READ_LATENCY));
        end
        if (pkt.last_read[p] - pkt.first_read[p] != cells - 1) begin
          fail($sformatf("%s: port %0d read the %0d cells of %s in cycles %0d to %0d, not on consecutive cycles",
                         where, p, cells, pkt.name(), pkt.first_read[p], pkt.last_read[p]));
        end
      end
      return latency;
    endfunction
  endclass

endpackage
