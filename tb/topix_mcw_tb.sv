`timescale 1ns/1ps

// Self-checking top-level testbench of Topix-MCW
module topix_mcw_tb;

  import mcw_ref_pkg::*;
  import mcw_traffic_pkg::*;
  import mcw_bench_pkg::*;

  // request queue depth of the specification, the default of the block
  localparam int REQ_DEPTH = 17;

  // clocks and resets
  real           period_ns;
  real           pclk_phase_ns;
  logic          clk;
  logic          pclk;
  logic          rst_n;
  logic          presetn;

  // core interfaces
  core_inputs_t  core_in;
  core_outputs_t core_out;

  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_bytes;
  logic [15:0]  in_bitmap;
  logic [15:0]  req_valid;
  logic [143:0] req_head;
  logic [143:0] req_cells;
  logic [159:0] req_seq;
  logic [15:0]  req_credit;
  logic         clr_valid;
  logic         clr_ready;
  logic [8:0]   clr_head;
  logic [8:0]   clr_cells;
  logic [9:0]   clr_seq;
  logic [15:0]  clr_mask;
  logic         desc_valid;
  logic [8:0]   desc_head;
  logic [15:0]  desc_length;
  logic [9:0]   desc_seq;
  logic [15:0]  desc_bitmap;
  logic         desc_error;
  logic         desc_credit;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_mask;
  logic         rd_eop;

  assign in_valid    = core_in.in_valid;
  assign in_data     = core_in.in_data;
  assign in_sop      = core_in.in_sop;
  assign in_eop      = core_in.in_eop;
  assign in_bytes    = core_in.in_bytes;
  assign in_bitmap   = core_in.in_bitmap;
  assign req_valid   = core_in.req_valid;
  assign req_head    = core_in.req_head;
  assign req_cells   = core_in.req_cells;
  assign req_seq     = core_in.req_seq;
  assign clr_valid   = core_in.clr_valid;
  assign clr_head    = core_in.clr_head;
  assign clr_cells   = core_in.clr_cells;
  assign clr_seq     = core_in.clr_seq;
  assign clr_mask    = core_in.clr_mask;
  assign desc_credit = core_in.desc_credit;

  assign core_out.in_ready    = in_ready;
  assign core_out.req_credit  = req_credit;
  assign core_out.clr_ready   = clr_ready;
  assign core_out.desc_valid  = desc_valid;
  assign core_out.desc_head   = desc_head;
  assign core_out.desc_length = desc_length;
  assign core_out.desc_seq    = desc_seq;
  assign core_out.desc_bitmap = desc_bitmap;
  assign core_out.desc_error  = desc_error;
  assign core_out.rd_valid    = rd_valid;
  assign core_out.rd_data     = rd_data;
  assign core_out.rd_mask     = rd_mask;
  assign core_out.rd_eop      = rd_eop;

  // APB
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // test
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  topix_mcw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_bytes    (in_bytes),
    .in_bitmap   (in_bitmap),
    .req_valid   (req_valid),
    .req_head    (req_head),
    .req_cells   (req_cells),
    .req_seq     (req_seq),
    .req_credit  (req_credit),
    .clr_valid   (clr_valid),
    .clr_ready   (clr_ready),
    .clr_head    (clr_head),
    .clr_cells   (clr_cells),
    .clr_seq     (clr_seq),
    .clr_mask    (clr_mask),
    .desc_valid  (desc_valid),
    .desc_head   (desc_head),
    .desc_length (desc_length),
    .desc_seq    (desc_seq),
    .desc_bitmap (desc_bitmap),
    .desc_error  (desc_error),
    .desc_credit (desc_credit),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_mask     (rd_mask),
    .rd_eop      (rd_eop),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  mcw_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // bench state; the handles below are the bench's own objects
  mcw_bench         bench;
  mcw_ref_model     model;
  mcw_source        source;
  mcw_scheduler     sched;
  mcw_queue_manager qm;

  // ---------------------------------------------------------------------------------------------
  // clocks

  initial begin
    string test_name;
    string idle_inputs;
    int    seed;
    period_ns   = 1.0;
    seed        = 1;
    test_name   = "workload";
    idle_inputs = "random";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("idle_inputs=%s", idle_inputs));

    bench  = new(test_name, seed);
    bench.req_depth = REQ_DEPTH;
    bench.model.req_depth = REQ_DEPTH;
    model  = bench.model;
    source = bench.source;
    sched  = bench.sched;
    qm     = bench.qm;

    // Data inputs whose valid is low are random by default, or held with +idle_inputs=held.
    bench.hold_inputs = (idle_inputs == "held");
    if (idle_inputs != "held" && idle_inputs != "random") fail($sformatf("unknown idle_inputs %s", idle_inputs));

    // An odd phase keeps the APB clock edges away from the core clock edges.
    pclk_phase_ns = 3.37 + 0.002 * (seed % 50);

    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    core_in   = '0;

    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------------------------
  // checks and end of run

  function automatic void fail(string message);
    model.error(message);
  endfunction

  task automatic finish_bench();
    int total;
    total = model.errors + apb.errors;
    $display("run %s seed %0d: %0d cycles, %0d cells read, %0d descriptors, %0d discards, %0d packets refused",
             bench.test_name, bench.seed, bench.cycle, model.reads_total, bench.desc_log.size(),
             model.discards_total, model.counter[ADDR_PACKETS_DROPPED]);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      // the error also sets the exit status of the four-state simulator
      $display("BENCH FAIL: %0d errors", total);
      $error("testbench found %0d errors", total);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    core_in <= bench.clock_edge(core_out, rst_n, $realtime, period_ns);
    if (bench.stop || apb.errors > 20) finish_bench();
  end

  // watchdog on simulated time, behind the cycle count of each run
  initial begin
    #2000000.0;
    fail("watchdog: simulated time ran past 2 ms");
    finish_bench();
  end

  always @(negedge rst_n) begin
    #0.1;
    if (!rst_n) bench.check_reset_outputs(core_out, "0.1 ns after rst_n fell");
  end

  // ---------------------------------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet(string where, int limit = 30000);
    int waited;
    waited = 0;
    while (!bench.quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench.report_not_quiet(where, limit);
        break;
      end
    end
  endtask

  task automatic wait_window_end();
    while (bench.cycle < bench.window_end) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // register access

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    bit aborted;
    int waits;
    apb.access(1'b0, addr, '0, 1'b0, data, err, aborted, waits);
    if (aborted) bench.register_error("apb", "read abandoned without an APB reset:", addr);
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
    bit [31:0] rdata;
    bit        aborted;
    int        waits;
    apb.access(1'b1, addr, data, 1'b0, rdata, err, aborted, waits);
    if (aborted) bench.register_error("apb", "write abandoned without an APB reset:", addr);
  endtask

  // Read a mapped register and expect no error
  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, input string where);
    bit err;
    apb_read(addr, data, err);
    if (err) bench.register_error(where, "pslverr on a read of", addr);
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input string where);
    bit err;
    apb_write(addr, data, err);
    if (err) bench.register_error(where, "pslverr on a write of", addr);
    if (addr == ADDR_ADMIT_THRESHOLD) model.admit_threshold = int'(data[9:0]);
    if (addr == ADDR_BALANCE_LIMIT) model.balance_limit = int'(data[8:0]);
    if (mcw_registers::loadable(addr)) model.min_written(0);
    model.counter_written(addr);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input string where);
    bit [31:0] value;
    reg_read(addr, value, where);
    bench.check_register(addr, value, where);
  endtask

  task automatic reg_expect_live(input bit [11:0] addr, input string where);
    bit [31:0] value;
    bit [31:0] low;
    low = model.counter[addr];
    reg_read(addr, value, where);
    bench.check_register_live(addr, value, low, model.counter[addr], where);
  endtask

  task automatic read_free_cells(output int bank0, output int bank1, input string where);
    bit [31:0] value;
    reg_read(ADDR_FREE_CELLS, value, where);
    bank0 = int'(value[8:0]);
    bank1 = int'(value[24:16]);
    bench.check_free_unused(value, where);
    model.free_cells_read(bank0, bank1);
  endtask

  // FREE_CELLS_MIN within the model's bounds, or equal to the model where it knows the value
  task automatic check_free_min(input string where);
    bit [31:0] value;
    reg_read(ADDR_FREE_CELLS_MIN, value, where);
    model.check_free_min(value, where);
  endtask

  // With no traffic and no cell in flight, a write of any value loads the counts that FREE_CELLS reads
  task automatic load_free_min(input string where);
    int bank0;
    int bank1;
    reg_write(ADDR_FREE_CELLS_MIN, bench.rng.next32(), where);
    model.min_written(bench.quiet());
    read_free_cells(bank0, bank1, where);
    check_free_min($sformatf("%s, after a write of FREE_CELLS_MIN", where));
  endtask

  // FREE_CELLS against the cells that the model holds, waiting a little for frees in flight
  task automatic check_free_cells(input string where);
    int bank0;
    int bank1;
    int attempt;
    attempt = 0;
    read_free_cells(bank0, bank1, where);
    while (!bench.free_matches(bank0, bank1) && attempt < 8) begin
      wait_cycles(100);
      read_free_cells(bank0, bank1, where);
      attempt++;
    end
    if (!bench.free_matches(bank0, bank1)) bench.report_free(bank0, bank1, where);
  endtask

  task automatic check_status(input string where);
    bit [31:0] value;
    reg_read(ADDR_STATUS, value, where);
    bench.check_status_value(value, where);
  endtask

  task automatic check_counters(input string where, input bit per_port = 1);
    bit [11:0] addr;
    bit [11:0] last;
    last = per_port ? (ADDR_REQ_OVERFLOW + 12'd60) : ADDR_WRITER_CLAIMS;
    addr = ADDR_CELLS_WRITTEN;
    while (addr <= last) begin
      reg_expect(addr, where);
      addr = (addr == ADDR_WRITER_CLAIMS) ? ADDR_PORT_CELLS_READ : addr + 12'd4;
    end
  endtask

  // The whole ID word, with the revision field named apart
  task automatic check_id(input string where);
    bit [31:0] value;
    reg_read(ADDR_ID, value, where);
    if (value !== ID_VALUE) begin
      fail($sformatf("%s: ID reads 0x%08x (name 0x%06x, revision 0x%02x), expected 0x%08x (name 0x%06x, revision 0x%02x)",
                     where, value, value[31:8], value[7:0], ID_VALUE, ID_NAME, ID_REVISION));
    end
    $display("%s: ID 0x%08x, revision 0x%02x", where, value, value[7:0]);
  endtask

  task automatic check_config(input string where);
    reg_expect(ADDR_ID, where);
    reg_expect(ADDR_ADMIT_THRESHOLD, where);
    reg_expect(ADDR_BALANCE_LIMIT, where);
    check_free_min(where);
  endtask

  // Wait for the traffic and the discard walks to end, then hold every register to the model
  task automatic settle_and_check(input string where, input bit per_port = 1);
    bit [31:0] status;
    int        attempt;
    wait_quiet(where);
    wait_cycles(40);
    attempt = 0;
    reg_read(ADDR_STATUS, status, where);
    while ((status[14:12] != 0 || status[10:8] != 0) && attempt < 40) begin
      wait_cycles(50);
      reg_read(ADDR_STATUS, status, where);
      attempt++;
    end
    wait_cycles(model.discards_total > 0 ? 400 : 20);
    model.resolve_all();
    model.settle();
    check_free_cells(where);
    check_status(where);
    check_config(where);
    check_counters(where, per_port);
    bench.check_credit_totals(where);
    load_free_min(where);
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic reset_pulse(input bit core, input bit apb_side, input real length_ns, input bit probe);
    if (core) begin
      bench.probe_release_time = $realtime + length_ns;
      bench.probe_seen         = 0;
      bench.probe_armed        = probe;
      rst_n                    = 1'b0;
    end
    if (apb_side) presetn = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (apb_side) presetn = 1'b1;
  endtask

  task automatic check_initial_credits(input string where);
    wait_cycles(CREDIT_START + 40);
    bench.check_initial_credits(where);
  endtask

  // Both resets fall after time 0 so that their asynchronous assertion acts from any start state.
  task automatic start_bench();
    #0.2;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(50.1);
    presetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    check_initial_credits("start");
    $display("run %s seed %0d: REQ_DEPTH %0d, first credit %0d cycles after rst_n rose", bench.test_name,
             bench.seed, model.req_depth, model.first_credit_cycle[0] - model.release_cycle);
  endtask

  // Request one packet on the given ports in one cycle and check the cycles of its reads
  task automatic lone_request(input bit [15:0] ports, input descriptor_t desc, input int allowed,
                              output int latency, input string where);
    mcw_packet pkt;
    pkt = bench.packet_of(desc);
    bench.plan_requests(ports, desc, bench.cycle + 2);
    wait_cycles(READ_LATENCY + int'(cells_of(desc.length)) + 6);
    latency = bench.check_lone(ports, pkt, allowed, where);
  endtask

  int first_access_errors = 0;
  int first_access_served = 0;

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // runs

  // Sustained traffic with fan-outs 1 to 16 and ports that start each packet in different cycles
  task automatic test_workload();
    real write_rate;
    real read_rate;
    bench.max_cycles = 40000;
    bench.set_delays(1, 16);
    qm.target = 32;
    bench.add_random_packets(4400, 2, 8, 25);
    bench.open_window(1200, 2500);
    wait_cycles(2000);
    reg_expect_live(ADDR_CELLS_READ, "workload");
    reg_expect_live(ADDR_PORT_CELLS_READ + 12'd36, "workload");
    wait_window_end();
    write_rate = bench.window_write_rate();
    read_rate  = bench.window_read_rate();
    $display("FIGURE steady_start_ns %0d", longint'(real'(bench.window_start) * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(real'(bench.window_end) * period_ns));
    settle_and_check("workload");
    $display("workload: %0d of %0d reads were of a cell read before; in_ready low in %0d cycles of the window",
             model.double_reads, model.reads_total, bench.window_stalls);
    $display("workload: %0d cells taken in the window", bench.window_cells.size());
    $display("FIGURE write_cells_per_cycle %0.3f", write_rate);
    $display("FIGURE read_cells_per_cycle %0.3f", read_rate);
  endtask

  // Clocks running, reset done, no traffic
  task automatic test_idle();
    bench.max_cycles = 20000;
    qm.target = 8;
    wait_cycles(100);
    reg_expect(ADDR_ID, "idle");
    check_free_cells("idle");
    check_status("idle");
    if (bench.hold_inputs) $display("idle: data inputs held while their valid is low");
    else $display("idle: data inputs random while their valid is low");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    reg_expect(ADDR_CELLS_WRITTEN, "idle");
    reg_expect(ADDR_CELLS_READ, "idle");
    check_free_cells("idle");
    check_id("idle");
  endtask

  // Ports 0 to 4 read one 256-cell packet in turn, so that the older cells keep winning for 1280
  // cycles, while port 9 waits on a younger packet. Port 9 must be served first once it has lost
  // 1024 cycles in a row.
  task automatic starvation_check();
    int          base;
    longint      start;
    longint      taken;
    longint      expected;
    descriptor_t older;
    descriptor_t younger;
    mcw_packet   waiting;
    mcw_packet   walked;

    base = bench.desc_log.size();
    source.add_packet(PACKET_CELLS_MAX, 16'h001F);
    source.add_packet(4, 16'h0200);
    wait_quiet("starvation");
    older   = bench.desc_log[base];
    younger = bench.desc_log[base + 1];
    if (younger.seq != older.seq + 10'(PACKET_CELLS_MAX)) begin
      fail($sformatf("starvation: desc_seq %0d after a 256-cell packet at %0d", younger.seq, older.seq));
    end

    model.check_bubbles = 1;
    start = bench.cycle + 4;
    bench.plan_request(9, younger, start);
    for (int p = 0; p < 5; p++) bench.plan_request(p, older, start + PACKET_CELLS_MAX * p);
    wait_quiet("starvation", 2000);
    model.check_bubbles = 0;

    // The request is first arbitrated one cycle after it is presented and loses in every cycle from
    // then on, since every port before it reads an older cell.
    waiting  = bench.packet_of(younger);
    walked   = bench.packet_of(older);
    expected = READ_LATENCY + STARVATION_LIMIT;
    taken    = waiting.first_read[9] - waiting.request_cycle[9];
    $display("starvation: port 9 read its first cell %0d cycles after its request, port 4 ended in cycle %0d",
             taken, walked.last_read[4] - start);
    if (taken < expected - 1 || taken > expected + 1) begin
      fail($sformatf("starvation: port 9 waited %0d cycles for its first cell behind older cells, expected %0d",
                     taken, expected));
    end
    if (waiting.last_read[9] - waiting.first_read[9] != waiting.cells() - 1) begin
      fail($sformatf("starvation: port 9 read its %0d cells in cycles %0d to %0d, not on consecutive cycles",
                     waiting.cells(), waiting.first_read[9], waiting.last_read[9]));
    end
    if (walked.first_read[4] <= waiting.last_read[9]) begin
      fail($sformatf("starvation: port 4 read older cells in cycle %0d, before the starved port ended in cycle %0d",
                     walked.first_read[4], waiting.last_read[9]));
    end
    settle_and_check("starvation");
  endtask

  // Cells more than 511 sequence numbers apart form a cycle of the age order. One packet of AGE_CELLS
  // cells on each of 'walkers' ports (the first also on the next port, whose walker stands on the same
  // cells), each written 'spacing' sequence numbers after the last (one-cell
  // packets of port 14, read back at once, fill the gaps, so that fewer than 256 cells are live and the
  // writer never claims a slot), and the ports request them in one cycle with their walkers idle. The
  // interface's Read arbitration serves the lowest port while no port is older than every other: a read
  // in every cycle from the sixth after the requests, each packet on consecutive cycles, in the order
  // that the rule gives (worked out below, cycle by cycle).
  localparam int AGE_CELLS = 53;

  // With 'claims' set, the writer streams one-cell packets of port 13 while the ports read, with
  // BALANCE_LIMIT at 0, so that it claims slots in the bank of the served walker's cell. Reads then
  // move by a cycle where a claim meets them, so the case checks every read against the model, the
  // rule's order of the packets, and that claims were made, instead of the cycles of the reads.
  localparam int AGE_STREAM = 100;

  task automatic age_cycle_case(input int walkers, input int spacing, input bit claims = 0);
    descriptor_t desc [4];
    mcw_packet   pkt [4];
    bit [9:0]    next_seq;
    bit [9:0]    target;
    bit [9:0]    pos [4];
    int          left [4];
    longint      expect_first [4];
    longint      expect_last [4];
    longint      start;
    int          base;
    int          gap;
    int          count;
    int          winner;
    bit          top;
    longint      step;
    bit [31:0]   claims_before;
    bit [31:0]   claims_after;
    int          stream_base;
    string       where;
    where = $sformatf("age cycle: %0d walkers %0d apart", walkers, spacing);
    if (claims) where = {where, ", writer claims"};

    for (int w = 0; w < walkers; w++) begin
      if (w > 0) begin
        // advance the sequence number to the next packet's with one-cell packets of port 14
        target = desc[0].seq + 10'(spacing * w);
        while (next_seq != target) begin
          gap   = int'(10'(target - next_seq));
          count = (gap > 32) ? 32 : gap;
          base  = bench.desc_log.size();
          for (int i = 0; i < count; i++) source.add_packet(1, 16'h4000);
          wait_quiet(where);
          bench.request_all(16'h4000, base);
          wait_quiet(where);
          next_seq = next_seq + 10'(count);
        end
      end
      base = bench.desc_log.size();
      // the first packet also goes to the port after the walkers, which walks it beside port 0
      source.add_packet(AGE_CELLS, (w == 0) ? 16'((1 << w) | (1 << walkers)) : 16'(1 << w));
      wait_quiet(where);
      if (bench.desc_log.size() != base + 1) fail($sformatf("%s: %0d descriptors for one packet", where, bench.desc_log.size() - base));
      desc[w] = bench.desc_log[base];
      pkt[w]  = bench.packet_of(desc[w]);
      if (w > 0 && desc[w].seq != target) begin
        fail($sformatf("%s: packet %0d has desc_seq %0d, expected %0d", where, w, desc[w].seq, target));
      end
      next_seq = desc[w].seq + 10'(AGE_CELLS);
    end

    // the order that the rule gives: the walker older than or level with every other (level goes to the
    // lower port), else the lowest walker
    for (int w = 0; w < walkers; w++) begin
      pos[w]          = desc[w].seq;
      left[w]         = AGE_CELLS;
      expect_first[w] = -1;
    end
    for (step = 0; step < walkers * AGE_CELLS; step++) begin
      winner = -1;
      for (int a = 0; a < walkers && winner < 0; a++) begin
        if (left[a] == 0) continue;
        top = 1;
        for (int b = 0; b < walkers; b++) begin
          if (b == a || left[b] == 0) continue;
          if (model.older(pos[b], pos[a]) || (!model.older(pos[a], pos[b]) && b < a)) top = 0;
        end
        if (top) winner = a;
      end
      for (int a = 0; a < walkers && winner < 0; a++) if (left[a] != 0) winner = a;
      if (expect_first[winner] < 0) expect_first[winner] = step;
      expect_last[winner] = step;
      pos[winner]++;
      left[winner]--;
    end

    if (claims) begin
      reg_write(ADDR_BALANCE_LIMIT, 32'd0, where);
      reg_read(ADDR_WRITER_CLAIMS, claims_before, where);
      stream_base = bench.desc_log.size();
      for (int i = 0; i < AGE_STREAM; i++) source.add_packet(1, 16'h2000);
      wait_cycles(8);
    end
    model.check_bubbles = !claims;
    start = bench.cycle + 2;
    for (int w = 0; w < walkers; w++) bench.plan_request(w, desc[w], start);
    bench.plan_request(walkers, desc[0], start);
    wait_cycles(READ_LATENCY + walkers * AGE_CELLS + (claims ? AGE_STREAM : 10));
    model.check_bubbles = 0;

    if (claims) begin
      wait_quiet(where);
      reg_read(ADDR_WRITER_CLAIMS, claims_after, where);
      reg_write(ADDR_BALANCE_LIMIT, 32'd511, where);
      bench.request_all(16'h2000, stream_base);
      for (int w = 0; w < walkers; w++) begin
        if (pkt[w] == null || pkt[w].first_read[w] < 0 || pkt[w].last_read[w] - pkt[w].first_read[w] < AGE_CELLS - 1) begin
          fail($sformatf("%s: port %0d did not read its %0d cells (%s, reads in cycles %0d to %0d)", where, w, AGE_CELLS,
                         pkt[w] == null ? "unknown packet" : pkt[w].name(), pkt[w] == null ? -1 : pkt[w].first_read[w],
                         pkt[w] == null ? -1 : pkt[w].last_read[w]));
        end else if (w > 0 && pkt[w].first_read[w] <= pkt[w - 1].last_read[w - 1]) begin
          fail($sformatf("%s: port %0d began in cycle %0d, before port %0d ended in cycle %0d", where, w,
                         pkt[w].first_read[w], w - 1, pkt[w - 1].last_read[w - 1]));
        end
      end
      $display("%s: %0d writer claims while the ports read, reads in cycles %0d to %0d after the requests", where,
               claims_after - claims_before, pkt[0] == null ? -1 : pkt[0].first_read[0] - start,
               pkt[walkers - 1] == null ? -1 : pkt[walkers - 1].last_read[walkers - 1] - start);
      if (claims_after - claims_before < 4) fail($sformatf("%s: %0d writer claims", where, claims_after - claims_before));
      settle_and_check(where);
      return;
    end

    for (int w = 0; w < walkers; w++) begin
      if (pkt[w] == null || pkt[w].first_read[w] < 0) begin
        fail($sformatf("%s: port %0d never read its packet", where, w));
        continue;
      end
      if (pkt[w].request_cycle[w] != pkt[0].request_cycle[0]) begin
        fail($sformatf("%s: port %0d requested in cycle %0d, port 0 in cycle %0d", where, w, pkt[w].request_cycle[w],
                       pkt[0].request_cycle[0]));
      end
      if (pkt[w].first_read[w] - pkt[0].request_cycle[0] != READ_LATENCY + expect_first[w]
          || pkt[w].last_read[w] - pkt[0].request_cycle[0] != READ_LATENCY + expect_last[w]) begin
        fail($sformatf("%s: port %0d read its %0d cells %0d to %0d cycles after the requests, expected %0d to %0d",
                       where, w, AGE_CELLS, pkt[w].first_read[w] - pkt[0].request_cycle[0],
                       pkt[w].last_read[w] - pkt[0].request_cycle[0], READ_LATENCY + expect_first[w],
                       READ_LATENCY + expect_last[w]));
      end
    end
    if (pkt[0] != null && (pkt[0].first_read[walkers] != pkt[0].first_read[0]
                           || pkt[0].last_read[walkers] != pkt[0].last_read[0])) begin
      fail($sformatf("%s: port %0d read the packet of port 0 in cycles %0d to %0d, port 0 in cycles %0d to %0d", where,
                     walkers, pkt[0].first_read[walkers], pkt[0].last_read[walkers], pkt[0].first_read[0],
                     pkt[0].last_read[0]));
    end
    for (int w = 0; w < walkers; w++) begin
      $display("%s: port %0d read cycles %0d to %0d after the requests", where, w,
               pkt[w] == null ? -1 : pkt[w].first_read[w] - pkt[0].request_cycle[0],
               pkt[w] == null ? -1 : pkt[w].last_read[w] - pkt[0].request_cycle[0]);
    end
    settle_and_check(where);
  endtask

  task automatic age_cycle_check();
    reg_write(ADDR_BALANCE_LIMIT, 32'd511, "age cycle");
    age_cycle_case(3, 341);
    age_cycle_case(4, 256);
    age_cycle_case(3, 341, 1);
  endtask

  // Lone requests checked cycle by cycle
  task automatic test_latency();
    int          latency;
    int          worst;
    int          busy_worst;
    int          bank_index [2];
    bit [31:0]   claims_before;
    bit [31:0]   claims_after;
    mcw_packet   first;
    mcw_packet   second;
    descriptor_t pending [$];

    bench.max_cycles = 40000;
    sched.automatic_requests = 0;
    qm.target = 16;
    source.add_packet(1, 16'h0008);
    source.add_packet(4, 16'h0021);
    source.add_packet(16, 16'h0080);
    source.add_packet(1, 16'hFFFF);
    source.add_packet(3, 16'h0004);
    source.add_packet(2, 16'h0004);
    for (int i = 0; i < 12; i++) source.add_packet(1 + i % 3, 16'h0200);
    wait_quiet("latency");
    if (bench.desc_log.size() != 18) fail($sformatf("latency: %0d descriptors, expected 18", bench.desc_log.size()));
    wait_cycles(20);

    model.check_bubbles = 1;
    worst = 0;
    lone_request(16'h0008, bench.desc_log[0], 0, latency, "latency: one cell");
    worst = max_of(worst, latency);
    lone_request(16'h0021, bench.desc_log[1], 0, latency, "latency: four cells to two ports");
    worst = max_of(worst, latency);
    lone_request(16'h0080, bench.desc_log[2], 0, latency, "latency: sixteen cells");
    worst = max_of(worst, latency);
    lone_request(16'hFFFF, bench.desc_log[3], 0, latency, "latency: one cell to every port");
    worst = max_of(worst, latency);

    // two requests of one port in back-to-back cycles
    bench.plan_request(2, bench.desc_log[4], bench.cycle + 2);
    bench.plan_request(2, bench.desc_log[5], bench.cycle + 3);
    wait_cycles(24);
    first  = bench.packet_of(bench.desc_log[4]);
    second = bench.packet_of(bench.desc_log[5]);
    if (first.first_read[2] - first.request_cycle[2] != READ_LATENCY) begin
      fail($sformatf("latency: back-to-back requests: first packet read %0d cycles after its request",
                     first.first_read[2] - first.request_cycle[2]));
    end
    if (second.first_read[2] != first.last_read[2] + 1 || second.last_read[2] != second.first_read[2] + 1) begin
      fail($sformatf("latency: back-to-back requests: second packet read in cycles %0d to %0d, first ended in %0d",
                     second.first_read[2], second.last_read[2], first.last_read[2]));
    end
    worst = max_of(worst, int'(first.first_read[2] - first.request_cycle[2]));

    // a lone request in each bank
    bank_index[0] = -1;
    bank_index[1] = -1;
    for (int i = 6; i < 18; i++) begin
      if (bank_index[bench.desc_log[i].head[8]] < 0) bank_index[bench.desc_log[i].head[8]] = i;
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_index[b] < 0) begin
        $display("latency: note: no packet of port 9 has its head in bank %0d", b);
        continue;
      end
      lone_request(16'h0200, bench.desc_log[bank_index[b]], 0, latency, $sformatf("latency: bank %0d", b));
      worst = max_of(worst, latency);
    end
    model.check_bubbles = 0;
    $display("FIGURE read_latency_cycles %0d", worst);

    // lone requests while the writer streams one-cell packets of a port that never reads them
    for (int i = 6; i < 18; i++) begin
      if (i != bank_index[0] && i != bank_index[1]) pending.push_back(bench.desc_log[i]);
    end
    reg_read(ADDR_WRITER_CLAIMS, claims_before, "latency");
    for (int i = 0; i < 240; i++) source.add_packet(1, 16'h1000, i % 64);
    wait_cycles(30);
    busy_worst = 0;
    foreach (pending[i]) begin
      lone_request(16'h0200, pending[i], 1, latency, "latency: writer busy");
      busy_worst = max_of(busy_worst, latency);
      wait_cycles(5);
    end
    wait_quiet("latency");
    reg_read(ADDR_WRITER_CLAIMS, claims_after, "latency");
    $display("latency: with the writer busy the worst lone request took %0d cycles, %0d writer claims", busy_worst,
             claims_after - claims_before);
    if (busy_worst > READ_LATENCY && claims_after == claims_before) begin
      fail($sformatf("latency: a lone request took %0d cycles while the writer claimed no slot", busy_worst));
    end
    bench.discard_all(16'h1000);
    settle_and_check("latency");
    starvation_check();
    age_cycle_check();
  endtask

  // Clears of one cell in every cycle, of two cells of one bitmap word, merged discards, discards at load
  task automatic test_clears();
    int          base;
    int          latency;
    bit          found;
    descriptor_t cell_a;
    descriptor_t cell_b;
    descriptor_t long_packet;
    descriptor_t short_packets [5];
    descriptor_t multi;
    mcw_packet   pkt;
    bit [31:0]   status;
    real         write_rate;
    real         read_rate;
    real         discard_rate;

    bench.max_cycles = 60000;
    sched.automatic_requests = 0;
    qm.target = 32;

    // one cell cleared by a different port in every cycle
    source.add_packet(1, 16'hFFFF);
    source.add_packet(4, 16'hFFFF);
    wait_quiet("clears");
    model.check_bubbles = 1;
    for (int p = 0; p < PORTS; p++) bench.plan_request(p, bench.desc_log[0], bench.cycle + 2 + p);
    wait_cycles(PORTS + 12);
    pkt = bench.packet_of(bench.desc_log[0]);
    for (int p = 0; p < PORTS; p++) begin
      if (pkt.first_read[p] - pkt.request_cycle[p] != READ_LATENCY || pkt.request_cycle[p] != pkt.request_cycle[0] + p) begin
        fail($sformatf("clears: same cell: port %0d requested in cycle %0d and read in cycle %0d", p,
                       pkt.request_cycle[p], pkt.first_read[p]));
      end
    end
    for (int p = 0; p < PORTS; p++) bench.plan_request(p, bench.desc_log[1], bench.cycle + 2 + p);
    wait_cycles(PORTS + 20);
    model.check_bubbles = 0;
    settle_and_check("clears: same cell", 0);

    // two cells of one bitmap word, cleared in turn
    base = bench.desc_log.size();
    for (int i = 0; i < 12; i++) source.add_packet(1, 16'hFFFF, i + 1);
    wait_quiet("clears");
    found = 0;
    for (int i = base; i < bench.desc_log.size() && !found; i++) begin
      for (int j = i + 1; j < bench.desc_log.size() && !found; j++) begin
        if (bench.desc_log[i].head[8:2] == bench.desc_log[j].head[8:2]) begin
          cell_a = bench.desc_log[i];
          cell_b = bench.desc_log[j];
          found  = 1;
        end
      end
    end
    if (!found) begin
      $display("clears: note: no two of twelve heads share a bitmap word");
    end else begin
      $display("clears: cells %0d and %0d share bitmap word %0d", cell_a.head, cell_b.head, cell_a.head[8:2]);
      model.check_bubbles = 1;
      for (int k = 0; k < PORTS; k++) bench.plan_request(k, (k % 2 == 0) ? cell_a : cell_b, bench.cycle + 2 + k);
      wait_cycles(PORTS + 12);
      for (int k = 0; k < PORTS; k++) bench.plan_request(k, (k % 2 == 0) ? cell_b : cell_a, bench.cycle + 2 + k);
      wait_cycles(PORTS + 12);
      model.check_bubbles = 0;
      for (int k = 0; k < PORTS; k++) begin
        pkt = bench.packet_of(cell_a);
        if (pkt.first_read[k] - pkt.request_cycle[k] != READ_LATENCY) begin
          fail($sformatf("clears: one word: port %0d read cell %0d %0d cycles after its request", k, cell_a.head,
                         pkt.first_read[k] - pkt.request_cycle[k]));
        end
        pkt = bench.packet_of(cell_b);
        if (pkt.first_read[k] - pkt.request_cycle[k] != READ_LATENCY) begin
          fail($sformatf("clears: one word: port %0d read cell %0d %0d cycles after its request", k, cell_b.head,
                         pkt.first_read[k] - pkt.request_cycle[k]));
        end
      end
    end
    bench.request_all(16'hFFFF, base);
    settle_and_check("clears: one bitmap word", 0);

    // discards merged by head, and a discard of a packet whose walk has started
    base = bench.desc_log.size();
    source.add_packet(256, 16'h0007);
    for (int i = 0; i < 5; i++) source.add_packet(1, 16'h00FF, i + 3);
    source.add_packet(8, 16'h0003);
    wait_quiet("clears");
    long_packet = bench.desc_log[base];
    for (int i = 0; i < 5; i++) short_packets[i] = bench.desc_log[base + 1 + i];
    multi = bench.desc_log[base + 6];
    bench.plan_discard(long_packet, 16'h0001, bench.cycle + 2);
    wait_cycles(20);
    bench.plan_discard(long_packet, 16'h0002, bench.cycle + 2);
    bench.plan_discard(short_packets[0], 16'h0002, bench.cycle + 2);
    bench.plan_discard(short_packets[1], 16'h0002, bench.cycle + 2);
    bench.plan_discard(short_packets[1], 16'h0004, bench.cycle + 2);
    bench.plan_discard(short_packets[2], 16'h0002, bench.cycle + 2);
    bench.plan_discard(short_packets[3], 16'h0002, bench.cycle + 2);
    bench.plan_discard(short_packets[4], 16'h0002, bench.cycle + 2);
    wait_cycles(40);
    if (!sched.clr_presented || sched.clr_current.head != short_packets[3].head) begin
      fail("clears: a discard was taken while four discards were queued");
    end
    reg_read(ADDR_STATUS, status, "clears");
    if (status[14:12] != 3'd4) fail($sformatf("clears: STATUS discard queue level %0d, expected 4 (full)", status[14:12]));
    while (sched.busy()) @(negedge clk);
    model.counter[ADDR_DISCARDS_MERGED] = 1;
    model.known[ADDR_DISCARDS_MERGED]   = 1;

    // a read and a discard on the same cells
    bench.plan_request(0, multi, bench.cycle + 2);
    bench.plan_discard(multi, 16'h0002, bench.cycle + 2);
    bench.request_all(16'h00FD, base);
    settle_and_check("clears: discard merge");

    // discards at full load
    sched.automatic_requests = 1;
    sched.discard_percent    = 35;
    sched.discard_delay      = 30;
    bench.set_delays(0, 0);
    bench.add_random_packets(3000, 2, 8, 25);
    bench.open_window(800, 1500);
    wait_window_end();
    write_rate   = bench.window_write_rate();
    read_rate    = bench.window_read_rate();
    discard_rate = real'(bench.window_discards) / real'(bench.window_end - bench.window_start);
    $display("clears: discards at full load: %0.3f cells written, %0.3f cells read, %0.3f discards taken a cycle",
             write_rate, read_rate, discard_rate);
    settle_and_check("clears: discards at full load");
    queued_merge_check();
  endtask

  // Second discards that merge into queued ones. A 256-cell packet holds the discard walker while the
  // discards of four two-cell packets fill the queue, and a second discard of each packet, with other
  // ports, merges into its waiting entry: entries 0 to 2 while the queue is held, and the fourth packet's
  // once the first pop has made room. Ports 3, 4 and 11 stay out of every discard, so they keep their
  // cells until they read them, and a discard that cleared port 11 as well would free the first and
  // third packets early.
  task automatic queued_merge_check();
    int          base;
    int          attempt;
    int          full_level;
    bit [31:0]   status;
    bit [31:0]   merged;
    bit [15:0]   bitmaps [4];
    descriptor_t long_packet;
    descriptor_t held [4];
    string       where;

    where = "clears: queued merge";
    sched.automatic_requests = 0;
    sched.discard_percent    = 0;
    bitmaps = '{16'h0806, 16'h001E, 16'h0806, 16'h0816};
    base = bench.desc_log.size();
    source.add_packet(PACKET_CELLS_MAX, 16'h0001);
    foreach (bitmaps[i]) source.add_packet(2, bitmaps[i]);
    wait_quiet(where);
    if (bench.desc_log.size() != base + 5) begin
      fail($sformatf("%s: %0d descriptors, expected 5", where, bench.desc_log.size() - base));
      return;
    end
    long_packet = bench.desc_log[base];
    foreach (held[i]) held[i] = bench.desc_log[base + 1 + i];
    reg_write(ADDR_DISCARDS_MERGED, 32'h0, where);

    // the walker takes the long packet, and the queue fills behind it
    bench.plan_discard(long_packet, 16'h0001, bench.cycle + 2);
    wait_cycles(10);
    for (int i = 0; i < 3; i++) bench.plan_discard(held[i], 16'h0002, bench.cycle + 2);
    for (int i = 0; i < 3; i++) bench.plan_discard(held[i], 16'h0004, bench.cycle + 2);
    bench.plan_discard(held[3], 16'h0002, bench.cycle + 2);
    bench.plan_discard(held[3], 16'h0004, bench.cycle + 2);
    wait_cycles(40);
    reg_read(ADDR_STATUS, status, where);
    full_level = int'(status[14:12]);
    if (full_level != 4) fail($sformatf("%s: STATUS discard queue level %0d, expected 4 (full)", where, full_level));
    if (!sched.clr_presented || sched.clr_current.head != held[3].head || sched.clr_current.mask != 16'h0004) begin
      fail($sformatf("%s: the last discard was taken while the queue was full", where));
    end

    // every second discard merged, and the queue drains
    while (sched.busy()) @(negedge clk);
    attempt = 0;
    reg_read(ADDR_STATUS, status, where);
    while (status[14:12] != 0 && attempt < 40) begin
      wait_cycles(50);
      reg_read(ADDR_STATUS, status, where);
      attempt++;
    end
    reg_read(ADDR_DISCARDS_MERGED, merged, where);
    $display("%s: DISCARDS_MERGED %0d, discard queue level %0d while held", where, merged, full_level);
    if (merged != 32'd4) fail($sformatf("%s: DISCARDS_MERGED reads %0d, expected 4", where, merged));
    model.counter[ADDR_DISCARDS_MERGED] = 32'd4;
    model.known[ADDR_DISCARDS_MERGED]   = 1;

    // ports 3, 4 and 11 still own their cells, and read them
    settle_and_check($sformatf("%s: discards walked", where), 0);
    bench.request_all(16'h0818, base);
    settle_and_check($sformatf("%s: remaining ports read", where), 0);
  endtask

  // With bank 0 full, a long packet in bank 1 is read while one cell arrives. The writer can write
  // only into the read bank, so it waits 8 slots and then claims one, which costs the packet one
  // read. Without a waiting cell the packet is read without a gap.
  task automatic patience_check();
    int          base;
    int          bank0;
    int          bank1;
    int          latency;
    int          gap;
    int          before_gap;
    longint      start;
    longint      taken;
    bit [31:0]   claims_before;
    bit [31:0]   claims_after;
    descriptor_t quiet_packet;
    descriptor_t busy_packet;
    mcw_packet   walked;
    mcw_packet   arrived;

    base = bench.desc_log.size();
    source.add_packet(48, 16'h0020);
    source.add_packet(48, 16'h0020);
    wait_quiet("patience");
    read_free_cells(bank0, bank1, "patience");
    quiet_packet = bench.desc_log[base];
    busy_packet  = bench.desc_log[base + 1];
    if (bank0 != 0 || quiet_packet.head[8] != 1'b1 || busy_packet.head[8] != 1'b1) begin
      fail($sformatf("patience: heads %0d and %0d with %0d free cells in bank 0, expected bank 1 and none",
                     quiet_packet.head, busy_packet.head, bank0));
    end

    // no waiting cell, no gap
    reg_read(ADDR_WRITER_CLAIMS, claims_before, "patience");
    lone_request(16'h0020, quiet_packet, 0, latency, "patience: long read with the writer idle");
    reg_read(ADDR_WRITER_CLAIMS, claims_after, "patience");
    if (claims_after != claims_before) begin
      fail($sformatf("patience: %0d writer claims with no cell waiting", claims_after - claims_before));
    end

    // one cell arrives in mid-read
    claims_before = claims_after;
    bench.read_cycles.delete();
    bench.record_reads = 1;
    start = bench.cycle + 2;
    bench.plan_request(5, busy_packet, start);
    while (bench.cycle < start + 16) @(negedge clk);
    base = bench.desc_log.size();
    source.add_packet(1, 16'h0800, 9);
    wait_cycles(60);
    bench.record_reads = 0;
    reg_read(ADDR_WRITER_CLAIMS, claims_after, "patience");

    walked = bench.packet_of(busy_packet);
    gap    = -1;
    for (int i = 1; i < bench.read_cycles.size(); i++) begin
      if (bench.read_cycles[i] > walked.last_read[5]) break;
      if (gap < 0 && bench.read_cycles[i] != bench.read_cycles[i - 1] + 1) gap = i;
    end
    if (bench.desc_log.size() != base + 1) begin
      fail("patience: the cell that arrived in mid-read has no descriptor");
    end else begin
      arrived    = bench.packet_of(bench.desc_log[base]);
      taken      = arrived.start_cycle;
      // The cell passes the input register, the skid buffer and the staging register before its first
      // waited slot, and a slot shows on the egress bus three cycles later.
      before_gap = 0;
      if (gap > 0) begin
        for (int i = 0; i < gap; i++) if (bench.read_cycles[i] > taken + 3) before_gap++;
      end
      $display("patience: cell taken in cycle %0d of the read, %0d reads between it and the gap, %0d claims",
               taken - start, before_gap, claims_after - claims_before);
      if (bench.desc_log[base].head[8] != 1'b1) fail("patience: the waiting cell was written into the full bank");
      if (gap < 0 || bench.desc_log[base].cycle > walked.last_read[5]) begin
        fail($sformatf("patience: the cell taken in cycle %0d was written only after the read ended in cycle %0d",
                       taken, walked.last_read[5]));
      end else if (before_gap < 8 || before_gap > 8 + 3) begin
        fail($sformatf("patience: %0d reads between the cell and the claimed slot, expected 8 waited slots and up to 3 more",
                       before_gap));
      end
    end
    if (walked.last_read[5] - walked.first_read[5] != walked.cells()) begin
      fail($sformatf("patience: %0d cells read in cycles %0d to %0d, expected one gap for the claim", walked.cells(),
                     walked.first_read[5], walked.last_read[5]));
    end
    if (claims_after - claims_before != 1) begin
      fail($sformatf("patience: %0d writer claims for one waiting cell, expected 1", claims_after - claims_before));
    end
  endtask

  // The buffer is filled a second time after every cell has been taken and freed once. Each bank's
  // free pool has then run dry and taken all of its cells back, so the second fill must write every
  // one of the 512 cells again. A freed cell that FREE_CELLS counts but the writer never gets shows
  // here as a missing cell and in_ready low with cells counted free.
  task automatic refill_check();
    int        base;
    int        bank0;
    int        bank1;
    int        head;
    int        missing [2];
    int        first_missing;
    int        repeated;
    int        held [2];
    longint    taken;
    bit        written [BUFFER_CELLS];
    mcw_packet pkt;

    read_free_cells(bank0, bank1, "full: refill");
    if (bank0 != BANK_CELLS || bank1 != BANK_CELLS) begin
      fail($sformatf("full: refill starts with FREE_CELLS %0d and %0d, expected %0d and %0d", bank0, bank1,
                     BANK_CELLS, BANK_CELLS));
    end

    // one-cell packets, eight more than the buffer holds
    sched.automatic_requests = 0;
    base = bench.desc_log.size();
    for (int i = 0; i < BUFFER_CELLS + 8; i++) source.add_packet(1, 16'h0001, 1 + i % 63);
    for (int i = 0; i < 3000 && bench.desc_log.size() < base + BUFFER_CELLS; i++) @(negedge clk);
    wait_cycles(100);
    if (bench.desc_log.size() != base + BUFFER_CELLS) begin
      fail($sformatf("full: refill: %0d descriptors after the emptied buffer was filled again, expected %0d",
                     bench.desc_log.size() - base, BUFFER_CELLS));
    end

    // every cell written once
    foreach (written[i]) written[i] = 0;
    repeated = 0;
    for (int i = base; i < bench.desc_log.size(); i++) begin
      head = int'(bench.desc_log[i].head);
      if (written[head]) repeated++;
      written[head] = 1;
    end
    missing[0]    = 0;
    missing[1]    = 0;
    first_missing = -1;
    for (int i = 0; i < BUFFER_CELLS; i++) begin
      if (written[i]) continue;
      missing[i / BANK_CELLS]++;
      if (first_missing < 0) first_missing = i;
    end
    if (missing[0] + missing[1] != 0) begin
      fail($sformatf("full: refill: %0d cells of bank 0 and %0d of bank 1 not written again, the first cell %0d",
                     missing[0], missing[1], first_missing));
    end
    if (repeated != 0) fail($sformatf("full: refill: %0d cells written twice with no cell freed", repeated));
    $display("full: refill wrote %0d cells, %0d missing in bank 0 and %0d in bank 1", bench.desc_log.size() - base,
             missing[0], missing[1]);

    // the writer holds the waiting cells only while both banks have no free cell
    taken = source.taken;
    wait_cycles(100);
    read_free_cells(bank0, bank1, "full: refill");
    if (source.taken != taken || in_ready !== 1'b0) begin
      fail("full: refill: in_ready high or a cell taken while no cell is free");
    end
    if (bank0 != 0 || bank1 != 0) begin
      fail($sformatf("full: refill: FREE_CELLS %0d and %0d with %0d cells waiting at the ingress, expected 0 and 0",
                     bank0, bank1, source.pending()));
    end

    // FREE_CELLS against the described cells that the model holds in each bank. The cells taken at the
    // ingress but not yet written have no bank, so the model's own bounds do not apply while they wait.
    held[0] = 0;
    held[1] = 0;
    for (int i = base; i < bench.desc_log.size(); i++) begin
      pkt = bench.packet_of(bench.desc_log[i]);
      if (pkt != null && pkt.remain[0] != 0) held[bench.desc_log[i].head[8]]++;
    end
    if (bank0 != BANK_CELLS - held[0] || bank1 != BANK_CELLS - held[1]) begin
      fail($sformatf("full: refill: FREE_CELLS %0d and %0d, expected %0d and %0d from the cells that the model holds",
                     bank0, bank1, BANK_CELLS - held[0], BANK_CELLS - held[1]));
    end

    sched.automatic_requests = 1;
    bench.request_all(16'h0001, base);
    settle_and_check("full: refill", 0);
  endtask

  // A full buffer, a full bank and a stalled port
  task automatic test_full();
    int          count;
    int          latency;
    int          worst;
    int          bank0;
    int          bank1;
    int          base;
    longint      taken;
    bit [31:0]   claims_before;
    bit [31:0]   claims_after;
    descriptor_t target;
    real         write_rate;
    real         read_rate;

    bench.max_cycles = 80000;
    sched.automatic_requests = 0;
    qm.target = 63;

    // every cell of the buffer taken
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd0, "full");
    for (int i = 0; i < 520; i++) source.add_packet(1, 16'h0001, 1 + i % 63);
    for (int i = 0; i < 3000 && bench.desc_log.size() < BUFFER_CELLS; i++) @(negedge clk);
    wait_cycles(100);
    if (bench.desc_log.size() != BUFFER_CELLS) begin
      fail($sformatf("full: %0d descriptors with every cell written, expected %0d", bench.desc_log.size(), BUFFER_CELLS));
    end
    taken = source.taken;
    wait_cycles(100);
    if (source.taken != taken || in_ready !== 1'b0) fail("full: in_ready high or a cell taken while no cell is free");
    read_free_cells(bank0, bank1, "full");
    if (bank0 != 0 || bank1 != 0) fail($sformatf("full: FREE_CELLS %0d and %0d with the buffer full", bank0, bank1));
    reg_read(ADDR_WRITER_CLAIMS, claims_before, "full");
    worst = 0;
    for (int k = 0; k < 4; k++) begin
      target = bench.desc_log[100 + 97 * k];
      count  = bench.desc_log.size();
      lone_request(16'h0001, target, 1, latency, "full: lone request with the buffer full");
      worst = max_of(worst, latency);
      wait_cycles(40);
      if (bench.desc_log.size() != count + 1) begin
        fail($sformatf("full: %0d cells written after a cell was freed in a full buffer, expected 1",
                       bench.desc_log.size() - count));
      end else if (bench.desc_log[count].head != target.head) begin
        fail($sformatf("full: the writer took cell %0d, but only cell %0d was free", bench.desc_log[count].head,
                       target.head));
      end
    end
    reg_read(ADDR_WRITER_CLAIMS, claims_after, "full");
    $display("full: lone requests with the buffer full took %0d cycles, %0d writer claims", worst,
             claims_after - claims_before);
    if (worst > READ_LATENCY && claims_after == claims_before) begin
      fail($sformatf("full: a lone request took %0d cycles while the writer claimed no slot", worst));
    end
    sched.automatic_requests = 1;
    bench.request_all(16'h0001);
    settle_and_check("full: buffer", 0);
    refill_check();
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd160, "full");

    // one-cell packets alternate between a stalled port (4) and a live port (11)
    sched.stalled[4] = 1;
    base = bench.desc_log.size();
    for (int i = 0; i < 700; i++) source.add_packet(1, (i % 2 == 0) ? 16'h0010 : 16'h0800, 1 + i % 63);
    bench.open_window(100, 500);
    wait_cycles(300);
    read_free_cells(bank0, bank1, "full");
    $display("full: stalled port, balance limit %0d: free cells %0d and %0d", model.balance_limit, bank0, bank1);
    if (bank0 - bank1 > model.balance_limit + 32 || bank1 - bank0 > model.balance_limit + 32) begin
      fail($sformatf("full: free cells of the banks differ by %0d with a balance limit of %0d",
                     (bank0 > bank1) ? bank0 - bank1 : bank1 - bank0, model.balance_limit));
    end
    wait_window_end();
    write_rate = bench.window_write_rate();
    read_rate  = bench.window_read_rate();
    $display("full: stalled port with balance claims: %0.3f cells written, %0.3f cells read a cycle", write_rate,
             read_rate);
    wait_quiet("full");
    sched.stalled[4] = 0;
    bench.request_all(16'h0010, base);
    settle_and_check("full: stalled port", 0);

    // One bank full of cells of a stalled port. Reads of the port's cells in bank 1 send the cells that
    // arrive meanwhile to bank 0, until bank 0 has no free cell. Admission is off, and so are balance
    // claims, which would undo the fill.
    reg_write(ADDR_BALANCE_LIMIT, 32'd511, "full");
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd0, "full");
    sched.stalled[4]  = 1;
    sched.stalled[5]  = 1;
    sched.stalled[11] = 1;
    base = bench.desc_log.size();
    for (int i = 0; i < BANK_CELLS; i++) source.add_packet(1, 16'h0010, 1 + i % 63);
    wait_quiet("full");
    for (int round = 0; round < 8; round++) begin
      read_free_cells(bank0, bank1, "full");
      if (bank0 == 0) break;
      count = bench.request_in_bank(4, 1, base);
      for (int i = 0; i < count && i < bank0; i++) source.add_packet(1, 16'h0010, 1 + i % 63);
      wait_quiet("full");
    end
    read_free_cells(bank0, bank1, "full");
    $display("full: free cells %0d and %0d after the stalled port filled bank 0", bank0, bank1);
    if (bank0 != 0) fail($sformatf("full: bank 0 still has %0d free cells; the full-bank case was not reached", bank0));

    // a lone request in bank 1 while the writer can write only into bank 1
    count = bench.desc_log.size();
    source.add_packet(1, 16'h0020, 7);
    wait_quiet("full");
    target = bench.desc_log[count];
    if (target.head[8] != 1'b1) fail($sformatf("full: cell %0d written into the full bank", target.head));
    for (int i = 0; i < 60; i++) source.add_packet(1, 16'h0800, 1 + i % 63);
    wait_cycles(10);
    reg_read(ADDR_WRITER_CLAIMS, claims_before, "full");
    lone_request(16'h0020, target, 1, latency, "full: lone request with one bank full");
    wait_quiet("full: writer progress with one bank full", 400);
    reg_read(ADDR_WRITER_CLAIMS, claims_after, "full");
    $display("full: lone request in bank 1 with bank 0 full took %0d cycles, %0d writer claims", latency,
             claims_after - claims_before);
    if (latency > READ_LATENCY && claims_after == claims_before) begin
      fail($sformatf("full: a lone request took %0d cycles while the writer claimed no slot", latency));
    end
    patience_check();
    sched.stalled[11] = 0;
    bench.request_all(16'h0800, base);
    wait_quiet("full");

    // one-cell packets of the stalled port and a live port alternate, from one full bank, first without
    // balance claims and then with them
    for (int i = 0; i < 200; i++) source.add_packet(1, (i % 2 == 0) ? 16'h0010 : 16'h0800, 1 + i % 63);
    bench.open_window(20, 160);
    wait_window_end();
    write_rate = bench.window_write_rate();
    read_rate  = bench.window_read_rate();
    $display("full: stalled port from one full bank, no balance claims: %0.3f cells written, %0.3f cells read a cycle",
             write_rate, read_rate);
    wait_quiet("full");
    reg_write(ADDR_BALANCE_LIMIT, 32'd64, "full");
    for (int i = 0; i < 200; i++) source.add_packet(1, (i % 2 == 0) ? 16'h0010 : 16'h0800, 1 + i % 63);
    bench.open_window(20, 160);
    wait_window_end();
    write_rate = bench.window_write_rate();
    read_rate  = bench.window_read_rate();
    $display("full: stalled port from one full bank, balance limit 64: %0.3f cells written, %0.3f cells read a cycle",
             write_rate, read_rate);
    wait_quiet("full");

    reg_write(ADDR_ADMIT_THRESHOLD, 32'd160, "full");
    sched.stalled[4]  = 0;
    sched.stalled[5]  = 0;
    bench.request_all(16'h0830, base);
    settle_and_check("full: one bank full");
  endtask

  // Protocol errors on every interface
  task automatic test_errors();
    int          base;
    int          credits;
    bit [31:0]   value;
    bit          err;
    bit [11:0]   unmapped [8];
    bit [11:0]   addr;
    int          held;
    string       empty;

    bench.max_cycles = 80000;
    sched.automatic_requests = 0;
    qm.target = 16;

    // ingress: no sop, sop inside a packet, too long, zero bitmap; the packets are read as they come
    // because together they need more cells than the buffer holds
    sched.automatic_requests = 1;
    source.add_packet(1, 16'h0001, -1, 0, 0);
    source.add_packet(1, 16'h0001, -1, 1, 0);
    source.add_packet(3, 16'h0003, -1, 0);
    source.add_packet(2, 16'h0003, 9);
    source.add_packet(260, 16'h0004, 33);
    source.add_packet(256, 16'h0004, 17);
    source.add_packet(2, 16'h0000);
    source.add_packet(1, 16'h0000);
    source.add_packet(1, 16'h0010, 0);
    wait_quiet("errors");
    if (bench.desc_log.size() != 5) fail($sformatf("errors: %0d descriptors, expected 5", bench.desc_log.size()));
    settle_and_check("errors: ingress", 0);
    sched.automatic_requests = 0;

    // admission refused
    reg_write(ADDR_ADMIT_THRESHOLD, 32'hFFFF_FFFF, "errors");
    reg_expect(ADDR_ADMIT_THRESHOLD, "errors");
    base = bench.desc_log.size();
    source.add_packet(3, 16'h0001);
    source.add_packet(1, 16'h0002);
    wait_quiet("errors");
    wait_cycles(60);
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd160, "errors");
    check_counters("errors: admission", 0);

    // register map
    unmapped = '{12'h018, 12'h020, 12'h03C, 12'h078, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, err);
      if (!err) fail($sformatf("errors: read of unmapped address 0x%03x ended without pslverr", unmapped[i]));
      apb_write(unmapped[i], 32'hFFFF_FFFF, err);
      if (!err) fail($sformatf("errors: write of unmapped address 0x%03x ended without pslverr", unmapped[i]));
    end
    check_config("errors: after unmapped accesses");
    apb_write(ADDR_ID, 32'h0, err);
    if (!err) fail("errors: write of the read-only ID ended without pslverr");
    apb_write(ADDR_FREE_CELLS, 32'h0, err);
    if (!err) fail("errors: write of the read-only FREE_CELLS ended without pslverr");
    apb_write(ADDR_STATUS, 32'h0, err);
    if (!err) fail("errors: write of the read-only STATUS ended without pslverr");
    apb_read(ADDR_FREE_CELLS_MIN | 12'h003, value, err);
    if (err) fail("errors: read of 0x017 (FREE_CELLS_MIN) ended with pslverr");
    model.check_free_min(value, "errors: read of 0x017");
    check_config("errors: after writes to read-only registers");
    check_free_cells("errors: after writes to read-only registers");
    check_status("errors: after writes to read-only registers");
    apb_read(ADDR_ADMIT_THRESHOLD | 12'h003, value, err);
    if (err || value != 32'(model.admit_threshold)) begin
      fail($sformatf("errors: read of 0x007 gave %0d (pslverr %0d), expected ADMIT_THRESHOLD %0d", value, err,
                     model.admit_threshold));
    end
    reg_write(ADDR_BALANCE_LIMIT, 32'hFFFF_FFFF, "errors");
    reg_expect(ADDR_BALANCE_LIMIT, "errors");
    reg_write(ADDR_BALANCE_LIMIT, 32'd64, "errors");
    reg_write(ADDR_CELLS_READ, 32'h1234_5678, "errors");
    reg_write(ADDR_PORT_CELLS_READ + 12'd8, 32'h1, "errors");
    reg_write(ADDR_ERR_SOP_IN_PACKET, 32'h0, "errors");
    check_counters("errors: counters cleared by writes");

    // a packet left open shows in STATUS
    base = bench.desc_log.size();
    source.add_packet(3, 16'h0001, -1, 0);
    wait_cycles(60);
    reg_read(ADDR_STATUS, value, "errors");
    if (!value[16]) fail("errors: STATUS does not show the open packet");
    source.add_packet(1, 16'h0000, 20, 1, 0);
    wait_quiet("errors");
    bench.request_all(16'h0001, base);
    settle_and_check("errors: open packet", 0);

    // request overflow: the walker is busy and the queue holds REQ_DEPTH requests
    base = bench.desc_log.size();
    source.add_packet(200, 16'h0008);
    for (int i = 0; i < model.req_depth + 2; i++) source.add_packet(1, 16'h0008, i + 1);
    wait_quiet("errors");
    bench.plan_request(3, bench.desc_log[base], bench.cycle + 2);
    wait_cycles(12);
    for (int i = 0; i < model.req_depth; i++) bench.plan_request(3, bench.desc_log[base + 1 + i], bench.cycle + 2 + i);
    wait_cycles(model.req_depth + 10);
    bench.plan_request(3, bench.desc_log[base + model.req_depth + 1], bench.cycle + 2, 1);
    bench.plan_request(3, bench.desc_log[base + model.req_depth + 2], bench.cycle + 3, 1);
    wait_cycles(10);
    if (model.overflowed[3] != 2) fail($sformatf("errors: %0d requests over the queue depth, expected 2", model.overflowed[3]));
    reg_expect(ADDR_REQ_OVERFLOW + 12'd12, "errors: request overflow");
    wait_quiet("errors");
    bench.request_all(16'h0008, base);
    settle_and_check("errors: request overflow");

    // the descriptor FIFO fills while the queue manager grants no credit
    qm.target = 0;
    wait_cycles(10);
    credits = model.desc_credits;
    base    = bench.desc_log.size();
    for (int i = 0; i < credits + 6; i++) source.add_packet(1, 16'h0001, i % 63 + 1);
    wait_cycles(300);
    reg_read(ADDR_STATUS, value, "errors");
    if (value[5:0] != 0 || value[10:8] != 3'd4) begin
      fail($sformatf("errors: STATUS credits %0d FIFO %0d with no credit left, expected 0 and 4", value[5:0],
                     value[10:8]));
    end
    if (bench.desc_log.size() - base != credits) begin
      fail($sformatf("errors: %0d descriptors sent with %0d credits", bench.desc_log.size() - base, credits));
    end
    qm.target = 16;
    wait_quiet("errors");
    bench.request_all(16'h0001, base);
    settle_and_check("errors: descriptor FIFO", 0);

    // stale clears of cells that a core reset freed
    reset_pulse(1, 0, 40.0, 0);
    check_initial_credits("errors: core reset");
    base = bench.desc_log.size();
    source.add_packet(1, 16'h0003);
    source.add_packet(1, 16'h0001);
    source.add_packet(2, 16'h0005);
    source.add_packet(1, 16'h0002);
    wait_quiet("errors");
    bench.plan_request(0, bench.desc_log[base], bench.cycle + 2);
    wait_quiet("errors");
    wait_cycles(20);
    reset_pulse(1, 0, 40.0, 0);
    check_initial_credits("errors: core reset");
    sched.discard(discard_of(bench.desc_log[base], 16'h0002, bench.cycle + 2));
    wait_cycles(60);
    model.settle();
    sched.discard(discard_of(bench.desc_log[base], 16'h0001, bench.cycle + 2));
    wait_cycles(60);
    model.settle();
    sched.discard(discard_of(bench.desc_log[base + 1], 16'h0001, bench.cycle + 2));
    wait_cycles(60);
    model.settle();
    sched.discard(discard_of(bench.desc_log[base + 2], 16'h0005, bench.cycle + 2));
    wait_cycles(60);
    model.settle();
    sched.request(0, request_of(bench.desc_log[base + 3], bench.cycle + 2));
    wait_cycles(60);
    $display("errors: stale clears expect ERR_FREE_REFUSED %0d and ERR_CLEAR_CLEAR %0d",
             model.counter[ADDR_ERR_FREE_REFUSED], model.counter[ADDR_ERR_CLEAR_CLEAR]);
    reg_expect(ADDR_ERR_FREE_REFUSED, "errors: stale clears");
    reg_expect(ADDR_ERR_CLEAR_CLEAR, "errors: stale clears");
    check_free_cells("errors: stale clears");

    // the buffer still works
    sched.automatic_requests = 1;
    bench.add_random_packets(400, 1, 6, 30);
    settle_and_check("errors: after stale clears");

    // each counter cleared by a write to its own address and by no other, most of them holding a count
    reg_write(ADDR_ADMIT_THRESHOLD, 32'hFFFF_FFFF, "errors: counter sweep");
    source.add_packet(2, 16'h0001);
    wait_quiet("errors");
    wait_cycles(60);
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd160, "errors: counter sweep");
    source.add_packet(1, 16'h0001, -1, 1, 0);
    source.add_packet(2, 16'h0002, -1, 0);
    source.add_packet(1, 16'h0002, 5);
    source.add_packet(1, 16'h0000);
    source.add_packet(PACKET_CELLS_MAX + 1, 16'h0004, 7);
    settle_and_check("errors: before the counter sweep");
    held = 0;
    addr = ADDR_CELLS_WRITTEN;
    while (addr <= ADDR_REQ_OVERFLOW + 12'd60) begin
      reg_read(addr, value, "errors: counter sweep");
      bench.check_register(addr, value, "errors: counter sweep, before its own write");
      if (value != 0) held++;
      else empty = {empty, " ", mcw_registers::name(addr)};
      reg_write(addr, 32'hFFFF_FFFF, "errors: counter sweep");
      reg_expect(addr, "errors: counter sweep, after its own write");
      addr = (addr == ADDR_WRITER_CLAIMS) ? ADDR_PORT_CELLS_READ : addr + 12'd4;
    end
    $display("errors: counter sweep cleared %0d counters that held a count; empty:%s", held, empty);
    test_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Release 2.3: the ID, the reset value of ADMIT_THRESHOLD, and writes to the read-only registers,
  // also where they meet a core reset

  localparam int WRITE_CASES = 8;

  // one register of each kind: the read-only ones, the configuration, FREE_CELLS_MIN, a counter and an
  // unmapped word
  function automatic bit [11:0] write_case_addr(int i);
    case (i)
      0:       return ADDR_ID;
      1:       return ADDR_FREE_CELLS;
      2:       return ADDR_STATUS;
      3:       return ADDR_ADMIT_THRESHOLD;
      4:       return ADDR_BALANCE_LIMIT;
      5:       return ADDR_FREE_CELLS_MIN;
      6:       return ADDR_CELLS_WRITTEN;
      default: return 12'h018;
    endcase
  endfunction

  function automatic bit write_ends_in_error(bit [11:0] addr);
    return mcw_registers::read_only(addr) || !mcw_registers::mapped(addr);
  endfunction

  // write data: for the configuration a value other than the register's own, else any
  function automatic bit [31:0] write_case_data(bit [11:0] addr);
    if (addr == ADDR_ADMIT_THRESHOLD) return (model.admit_threshold == 300) ? 32'd310 : 32'd300;
    if (addr == ADDR_BALANCE_LIMIT) return (model.balance_limit == 100) ? 32'd110 : 32'd100;
    return bench.rng.next32();
  endfunction

  function automatic void write_taken(bit [11:0] addr, bit [31:0] data);
    if (addr == ADDR_ADMIT_THRESHOLD) model.admit_threshold = int'(data[9:0]);
    if (addr == ADDR_BALANCE_LIMIT) model.balance_limit = int'(data[8:0]);
    if (mcw_registers::loadable(addr)) model.min_written(bench.quiet());
    model.counter_written(addr);
  endfunction

  // the written register against the model
  task automatic check_write_case(input bit [11:0] addr, input string where);
    bit [31:0] value;
    bit        err;
    int        bank0;
    int        bank1;
    if (addr == ADDR_FREE_CELLS) begin
      check_free_cells(where);
    end else if (addr == ADDR_STATUS) begin
      check_status(where);
    end else if (mcw_registers::loadable(addr)) begin
      read_free_cells(bank0, bank1, where);
      check_free_min(where);
    end else if (mcw_registers::mapped(addr)) begin
      reg_expect(addr, where);
    end else begin
      apb_read(addr, value, err);
      if (!err) fail($sformatf("%s: read of unmapped address 0x%03x ended without pslverr", where, addr));
    end
  endtask

  // Each write with no reset near it. Cells are held in the buffer and descriptor credits are out, so
  // FREE_CELLS, STATUS and the counter are not at their reset values.
  task automatic writes_outside_resets(input string where);
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    int        base;
    base = bench.desc_log.size();
    sched.automatic_requests = 0;
    for (int i = 0; i < 12; i++) source.add_packet(1 + i % 3, 16'h0041, i + 1);
    wait_quiet(where);
    for (int i = 0; i <= WRITE_CASES; i++) begin
      // the last write reaches STATUS with the byte bits of its address set
      addr = (i < WRITE_CASES) ? write_case_addr(i) : (ADDR_STATUS | 12'h003);
      data = write_case_data(addr);
      apb.access(1'b1, addr, data, 1'b0, rdata, err, aborted, waits);
      if (aborted) bench.register_error(where, "write abandoned without an APB reset:", addr);
      if (err != write_ends_in_error(addr)) begin
        fail($sformatf("%s: write of 0x%08x to 0x%03x (%s) ended with pslverr %0d", where, data, addr,
                       mcw_registers::name({addr[11:2], 2'b00}), err));
      end
      if (!err) write_taken(addr, data);
      check_write_case({addr[11:2], 2'b00}, where);
      check_config(where);
    end
    check_counters(where, 0);
    sched.automatic_requests = 1;
    bench.request_all(16'h0041, base);
    settle_and_check(where, 0);
  endtask

  // One write whose access meets a core reset that begins offset_ns after the access starts, or before
  // it for a negative offset. The outcome is 0 for pslverr without wait states, 1 for pslverr after the
  // crossing and 2 for an end without error.
  task automatic write_meets_core_reset(input bit [11:0] addr, input real offset_ns, output int outcome);
    bit [31:0] data;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    realtime   access_end;
    realtime   reset_start;
    string     where;
    where = $sformatf("registers: core reset %0.1f ns into a write of %s", offset_ns, mcw_registers::name(addr));
    data  = write_case_data(addr);
    @(posedge pclk);
    #0.5;
    fork
      begin
        if (offset_ns < 0.0) #(-offset_ns);
        apb.access(1'b1, addr, data, 1'b1, rdata, err, aborted, waits);
        access_end = $realtime;
      end
      begin
        if (offset_ns > 0.0) #(offset_ns);
        reset_start = $realtime;
        reset_pulse(1, 0, 40.0, 0);
      end
    join
    outcome = err ? ((waits == 1) ? 0 : 1) : 2;
    if (aborted) fail($sformatf("%s: abandoned without an APB reset", where));
    if (write_ends_in_error(addr) && !err) fail($sformatf("%s: ended without pslverr", where));
    if (!err && reset_start < access_end - 30.0) begin
      fail($sformatf("%s: ended without pslverr %0.1f ns after the reset began", where, access_end - reset_start));
    end
    if (offset_ns <= -20.0 && outcome != 0) begin
      fail($sformatf("%s: an access 20 ns or more into the core reset ended after %0d cycles with pslverr %0d", where,
                     waits, err));
    end

    // the core reset leaves the register at its reset value, whatever the write did before it
    check_initial_credits(where);
    check_write_case(addr, where);
    if (addr != ADDR_ADMIT_THRESHOLD) reg_expect(ADDR_ADMIT_THRESHOLD, where);
  endtask

  // The reset swept across the write in steps of 1 ns, so that it begins in the core cycle in which the
  // write reaches the core, and in each cycle around it
  task automatic writes_meet_core_reset(input bit [11:0] addr);
    int outcome;
    int seen [3];
    seen = '{0, 0, 0};
    write_meets_core_reset(addr, -30.0, outcome);
    seen[outcome]++;
    write_meets_core_reset(addr, -20.0, outcome);
    seen[outcome]++;
    for (int offset = 0; offset <= 30; offset++) begin
      write_meets_core_reset(addr, real'(offset), outcome);
      seen[outcome]++;
    end
    write_meets_core_reset(addr, 40.0, outcome);
    seen[outcome]++;
    $display("registers: writes of %s across a core reset: %0d refused at once, %0d with pslverr after the crossing, %0d without error",
             mcw_registers::name(addr), seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0) begin
      fail($sformatf("registers: case not reached: a write of %s refused, and one in flight ended by the core reset",
                     mcw_registers::name(addr)));
    end
    if (!write_ends_in_error(addr) && seen[2] == 0) begin
      fail($sformatf("registers: case not reached: a write of %s answered before the core reset", mcw_registers::name(addr)));
    end
  endtask

  // One write that starts delay_ns after rst_n rises. While the APB side still sees the core reset, the
  // write ends with pslverr without wait states; after that it is served as with no reset near it.
  task automatic write_after_core_reset(input bit [11:0] addr, input real delay_ns, output bit served);
    bit [31:0] data;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    string     where;
    where = $sformatf("registers: write of %s %0.1f ns after the core reset", mcw_registers::name(addr), delay_ns);
    @(posedge pclk);
    #0.5;
    reset_pulse(1, 0, 40.0, 0);
    #(delay_ns);
    data = write_case_data(addr);
    apb.access(1'b1, addr, data, 1'b1, rdata, err, aborted, waits);
    served = !(err && waits == 1);
    if (aborted) fail($sformatf("%s: abandoned without an APB reset", where));
    if (served && err != write_ends_in_error(addr)) fail($sformatf("%s: served, and ended with pslverr %0d", where, err));
    if (served && !err) write_taken(addr, data);
    check_initial_credits(where);
    check_write_case(addr, where);
  endtask

  task automatic writes_after_core_reset(input bit [11:0] addr);
    bit served;
    int refused_count;
    int served_count;
    refused_count = 0;
    served_count  = 0;
    for (int step = 0; step <= 12; step++) begin
      write_after_core_reset(addr, 2.5 * step, served);
      if (served) served_count++;
      else refused_count++;
    end
    $display("registers: writes of %s just after a core reset: %0d refused, %0d served", mcw_registers::name(addr),
             refused_count, served_count);
    if (refused_count == 0 || served_count == 0) begin
      fail($sformatf("registers: case not reached: a write of %s refused and one served after the core reset",
                     mcw_registers::name(addr)));
    end
  endtask

  // ADMIT_THRESHOLD after each reset alone and both together: the core reset sets it, the APB reset
  // leaves it
  task automatic threshold_after_reset(input bit core, input bit apb_side);
    bit [31:0] value;
    bit [31:0] expected;
    string     where;
    where = "registers: ADMIT_THRESHOLD after both resets";
    if (!core) where = "registers: ADMIT_THRESHOLD after the APB reset";
    if (!apb_side) where = "registers: ADMIT_THRESHOLD after the core reset";
    reg_write(ADDR_ADMIT_THRESHOLD, 32'd300, where);
    @(posedge pclk);
    #0.5;
    reset_pulse(core, apb_side, 40.0, 0);
    if (core) check_initial_credits(where);
    reg_read(ADDR_ADMIT_THRESHOLD, value, where);
    expected = core ? 32'(ADMIT_DEFAULT) : 32'd300;
    if (value !== expected) fail($sformatf("%s: reads %0d, expected %0d", where, value, expected));
    model.admit_threshold = int'(expected);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bench.max_cycles = bench.cycle + 300000;
    sched.automatic_requests = 1;
    qm.target = 16;

    reg_read(ADDR_ID, value, "registers");
    if (value !== ID_VALUE) fail($sformatf("registers: ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));
    threshold_after_reset(1, 0);
    threshold_after_reset(0, 1);
    threshold_after_reset(1, 1);

    writes_outside_resets("registers: writes");
    for (int i = 0; i < WRITE_CASES; i++) writes_meet_core_reset(write_case_addr(i));
    for (int i = 0; i < WRITE_CASES; i++) writes_after_core_reset(write_case_addr(i));
    bench.add_random_packets(300, 1, 6, 30);
    settle_and_check("registers: traffic after the writes");
  endtask

  // One access across the crossing with a reset that starts a given time after the access
  task automatic reset_during_access(input int kind, input bit write, input real offset_ns);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] rdata;
    bit [31:0] after_value;
    bit        err;
    bit        aborted;
    bit        after_err;
    bit        after_aborted;
    int        waits;
    realtime   access_end;
    realtime   reset_start;
    realtime   reset_end;
    bit        core;
    bit        apb_side;
    string     where;
    string     kind_name;
    string     op_name;

    core      = (kind != 1);
    apb_side  = (kind != 0);
    kind_name = "core and APB";
    if (kind == 0) kind_name = "core";
    if (kind == 1) kind_name = "APB";
    op_name   = write ? "write" : "read";
    where     = $sformatf("resets: %s reset %0.1f ns into an APB %s", kind_name, offset_ns, op_name);
    old_value = 32'(model.admit_threshold);
    new_value = (old_value == 32'd150) ? 32'd170 : 32'd150;
    @(posedge pclk);
    #0.5;
    fork
      begin
        apb.access(write, ADDR_ADMIT_THRESHOLD, new_value, 1'b1, rdata, err, aborted, waits);
        access_end = $realtime;
      end
      begin
        #(offset_ns);
        reset_start = $realtime;
        reset_pulse(core, apb_side, 40.0, 0);
        reset_end = $realtime;
      end
    join
    if (reset_end < access_end) begin
      $display("%s: note: the access ended %0.1f ns after the reset", where, access_end - reset_end);
    end

    // the first access after the reset ends
    apb.access(1'b0, ADDR_ADMIT_THRESHOLD, '0, !apb.busy, after_value, after_err, after_aborted, waits);

    // An access in flight when a core reset begins ends with pslverr. The reset reaches the APB side
    // through a synchronizer, so an access that ends less than three pclk periods after the reset
    // began may still end normally.
    if (core && !aborted && reset_start < access_end - 30.0 && !err) begin
      fail($sformatf("%s: the access in flight ended without pslverr %0.1f ns after the reset began", where,
                     access_end - reset_start));
    end
    if (!core && !aborted && reset_start < access_end) begin
      fail($sformatf("%s: the access ended although the APB reset began before its end", where));
    end
    if (!core && !write && !aborted && !err && rdata != old_value) begin
      fail($sformatf("%s: read %0d, expected %0d", where, rdata, old_value));
    end

    if (core) begin
      if (after_err) first_access_errors++;
      else first_access_served++;
      if (!after_err && after_value != 32'(ADMIT_DEFAULT)) begin
        fail($sformatf("%s: ADMIT_THRESHOLD reads %0d after the core reset, expected %0d", where, after_value,
                       ADMIT_DEFAULT));
      end
      model.admit_threshold = ADMIT_DEFAULT;
      if (after_err) reg_expect(ADDR_ADMIT_THRESHOLD, where);
    end else begin
      if (after_err) fail($sformatf("%s: the first access after the APB reset ended with pslverr", where));
      if (after_value != old_value && !(write && after_value == new_value)) begin
        fail($sformatf("%s: ADMIT_THRESHOLD reads %0d, expected %0d%s", where, after_value, old_value,
                       write ? $sformatf(" or %0d", new_value) : ""));
      end
      model.admit_threshold = int'(after_value);
    end
    if (core) check_initial_credits(where);
  endtask

  // Core and APB resets, alone and together, at their minimum length
  task automatic test_resets();
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    int        read_cycles;
    int        write_cycles;
    realtime   access_start;
    realtime   access_end;
    realtime   reset_start;
    real       step_ns;
    real       access_delay;
    real       reset_delay;

    bench.max_cycles = 400000;
    sched.automatic_requests = 1;
    sched.discard_percent    = 15;
    sched.discard_delay      = 20;
    bench.set_delays(2, 8);
    qm.target = 24;

    // core reset alone in mid-traffic, from random points, with a probe in the first cycle after it
    for (int i = 0; i < 3; i++) begin
      reg_write(ADDR_ADMIT_THRESHOLD, 32'd150, "resets");
      bench.add_random_packets(1500, 1, 6, 30);
      wait_cycles(bench.rng.range(150, 600));
      // The scheduler may leave reset up to twelve cycles after the block, which leaves reset two or
      // three cycles after rst_n; the queue manager up to twelve cycles before the block.
      bench.sched_release_delay = (i == 0) ? 14 : bench.rng.range(0, 12);
      bench.qm_start_delay      = (i == 1) ? CREDIT_START - 9 : CREDIT_START + bench.rng.range(-9, 6);
      #(0.13 + 0.1 * bench.rng.range(0, 9));
      access_delay = 10.0 * bench.rng.range(0, 4) + 0.7;
      reset_delay  = 10.0 * bench.rng.range(1, 4);
      fork
        begin
          #(access_delay);
          access_start = $realtime;
          apb.access(1'b1, ADDR_ADMIT_THRESHOLD, 32'd170, 1'b0, rdata, err, aborted, waits);
          access_end = $realtime;
        end
        begin
          #(reset_delay);
          reset_start = $realtime;
          reset_pulse(1, 0, 40.0, 1);
        end
      join
      if (reset_start < access_end - 30.0 && access_end < reset_start + 40.0 && !err) begin
        fail("resets: core reset in mid-traffic: an access in flight or during the reset ended without pslverr");
      end
      model.admit_threshold = ADMIT_DEFAULT;
      check_initial_credits($sformatf("resets: core reset %0d", i));
      if (!bench.probe_seen) fail("resets: the probe was not presented in the first cycle after the core reset");
      check_config("resets: after core reset");
      check_free_cells("resets: after core reset");
      check_counters("resets: after core reset");
      bench.sched_release_delay = 0;
    end
    bench.add_random_packets(600, 1, 6, 30);
    settle_and_check("resets: core reset in mid-traffic");

    // APB reset alone in mid-traffic: the traffic goes on undisturbed
    bench.add_random_packets(1500, 1, 6, 30);
    wait_cycles(300);
    reset_during_access(1, 1, 10.0 * bench.rng.range(0, 3) + 3.3);
    wait_cycles(200);
    reset_during_access(1, 0, 10.0 * bench.rng.range(0, 3) + 6.1);
    settle_and_check("resets: APB reset in mid-traffic");

    // both resets together in mid-traffic
    bench.add_random_packets(1500, 1, 6, 30);
    wait_cycles(bench.rng.range(200, 500));
    reset_during_access(2, 1, 10.0 * bench.rng.range(0, 3) + 4.7);
    bench.add_random_packets(300, 1, 6, 30);
    settle_and_check("resets: both resets in mid-traffic");

    // each reset swept across the cycles of an APB read and an APB write
    @(posedge pclk);
    access_start = $realtime;
    apb.access(1'b0, ADDR_ID, '0, 1'b0, rdata, err, aborted, read_cycles);
    apb.access(1'b1, ADDR_ADMIT_THRESHOLD, 32'(model.admit_threshold), 1'b0, rdata, err, aborted, write_cycles);
    $display("resets: an APB read takes %0d and a write %0d wait states", read_cycles, write_cycles);
    step_ns = 2.5;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (real offset = 0.0; offset <= 10.0 * (((write != 0) ? write_cycles : read_cycles) + 3); offset += step_ns) begin
          if (kind != 1) bench.add_random_packets(30, 1, 4, 50);
          reset_during_access(kind, write != 0, offset);
        end
      end
    end
    $display("resets: the first access after a core reset ended with pslverr %0d times and was served %0d times",
             first_access_errors, first_access_served);
    settle_and_check("resets: sweep");

    // the reset synchronizers bypassed in test mode
    fork
      reset_pulse(1, 1, 40.0, 0);
      begin
        #20.0;
        test_mode = 1'b1;
        model.reset_sync_cycles = 0;
      end
    join
    check_initial_credits("resets: test mode");
    bench.add_random_packets(400, 1, 6, 30);
    settle_and_check("resets: test mode");
    fork
      reset_pulse(1, 1, 40.0, 0);
      begin
        #20.0;
        test_mode = 1'b0;
        model.reset_sync_cycles = 2;
      end
    join
    check_initial_credits("resets: after test mode");
    bench.add_random_packets(300, 1, 6, 30);
    settle_and_check("resets: after test mode");
  endtask

  // Arbitration order: A is 100 cells to port 0, then B is 10 cells to ports 0 and 1
  task automatic test_order();
    real write_rate;
    real read_rate;
    bench.max_cycles = 40000;
    bench.set_delays(0, 0);
    qm.target = 32;
    model.check_single_read = 1;
    for (int i = 0; i < 22; i++) begin
      source.add_packet(100, 16'h0001);
      source.add_packet(10, 16'h0003);
    end
    bench.open_window(700, 1500);
    wait_window_end();
    write_rate = bench.window_write_rate();
    read_rate  = bench.window_read_rate();
    settle_and_check("order");
    if (model.reads_total != 22 * 110) begin
      fail($sformatf("order: %0d reads for %0d cells", model.reads_total, 22 * 110));
    end
    $display("order: %0.3f cells written and %0.3f cells read a cycle, %0d cells read twice", write_rate, read_rate,
             model.double_reads);
  endtask

  // Random traffic: gaps, a slow queue manager, discards and a port stalled for a while. The seed picks
  // one of three mixes: long packets near a high admission threshold, long packets at the default
  // threshold, or short packets of which most owners discard.
  task automatic test_random();
    int        count;
    int        total;
    int        bytes;
    int        mix;
    int        stalled_port;
    bit [15:0] bitmap;

    bench.max_cycles = 120000;
    mix = bench.seed % 3;
    for (int p = 0; p < PORTS; p++) sched.delay[p] = bench.rng.range(0, 40);
    sched.discard_percent = (mix == 2) ? 70 : 20;
    sched.discard_delay   = 60;
    qm.target             = (mix == 2) ? 12 : 3;
    qm.grant_percent      = 40;
    source.valid_percent  = 80;
    if (mix == 0) reg_write(ADDR_ADMIT_THRESHOLD, 32'd400, "random");
    total = 0;
    while (total < 3500) begin
      if (mix == 2) count = bench.rng.chance(40) ? 1 : bench.rng.range(2, 4);
      else count = bench.rng.chance(5) ? bench.rng.range(30, 256) : (bench.rng.chance(30) ? 1 : bench.rng.range(2, 16));
      // one draw a statement, because simulators may evaluate arguments in any order
      bitmap = bench.rng.bitmap_of(bench.rng.range(1, PORTS));
      bytes  = bench.rng.range(0, 63);
      source.add_packet(count, bitmap, bytes);
      total += count;
    end
    wait_cycles(400);
    stalled_port = bench.rng.range(0, PORTS - 1);
    sched.stalled[stalled_port] = 1;
    reg_expect_live(ADDR_CELLS_READ, "random");
    wait_cycles(800);
    qm.target        = 40;
    qm.grant_percent = 100;
    reg_expect_live(ADDR_PORT_CELLS_READ + 12'(4 * stalled_port), "random");
    wait_cycles(600);
    sched.stalled[stalled_port] = 0;
    bench.request_all(16'd1 << stalled_port);
    settle_and_check("random");
  endtask

  // ---------------------------------------------------------------------------------------------
  // FREE_CELLS_MIN

  // FREE_CELLS_MIN is checked at the ports alone. A read of FREE_CELLS that reaches the core in cycle t
  // returns c_b(t), and the block and the testbench are deterministic. The window below therefore runs
  // once for each step of a sweep, each time after a core reset, with its traffic started one core cycle
  // later against an access that starts at a fixed pclk edge. Reads of FREE_CELLS across the sweep give
  // c_b in every cycle of the window, m_b follows from them, and reads and writes of FREE_CELLS_MIN at
  // the same steps are held to that. We take a read and a write that start at one pclk edge to reach
  // the core in the same cycle, since the crossing does not depend on the address or direction.
  localparam int MIN_FIRST_CELLS  = 16;
  localparam int MIN_FIRST_FREED  = 4;
  localparam int MIN_WINDOW_CELLS = 16;
  localparam int MIN_ACCESS_EDGES = 4;
  localparam int MIN_READ_DELAY   = 4;
  localparam int MIN_OFFSET_LOW   = 16;
  localparam int MIN_OFFSET_HIGH  = 99;
  localparam int MIN_STEPS        = MIN_OFFSET_HIGH - MIN_OFFSET_LOW + 1;
  localparam int MIN_MARGIN       = 3;

  descriptor_t min_kept [$];
  int          min_first_bank [2];
  int          min_kept_bank [2];
  int          min_window_base;

  // Sixteen one-cell packets of port 0 after a core reset, and four of those in bank 1 read back. All
  // sixteen are written before the first read, so each field holds 256 less the cells of its bank.
  task automatic min_prepare(input string where);
    int          base;
    int          freed;
    descriptor_t kept_bank0 [$];
    reset_pulse(1, 0, 40.0, 0);
    wait_cycles(4);
    base = bench.desc_log.size();
    for (int i = 0; i < MIN_FIRST_CELLS; i++) source.add_packet(1, 16'h0001, i + 1);
    wait_quiet(where);
    min_kept.delete();
    min_first_bank = '{0, 0};
    min_kept_bank  = '{0, 0};
    freed          = 0;
    kept_bank0.delete();
    for (int i = base; i < bench.desc_log.size(); i++) begin
      min_first_bank[bench.desc_log[i].head[8]]++;
      if (!bench.desc_log[i].head[8]) begin
        kept_bank0.push_back(bench.desc_log[i]);
      end else if (freed < MIN_FIRST_FREED) begin
        bench.plan_request(0, bench.desc_log[i], bench.cycle + 2);
        freed++;
      end else begin
        min_kept.push_back(bench.desc_log[i]);
      end
    end

    // the window reads the kept cells of bank 1 first, then those of bank 0
    min_kept_bank[1] = min_kept.size();
    min_kept_bank[0] = kept_bank0.size();
    foreach (kept_bank0[i]) min_kept.push_back(kept_bank0[i]);
    wait_quiet(where);
    wait_cycles(10);
  endtask

  // The window: sixteen one-cell packets of port 1, which are never read, and reads of the kept cells one
  // a cycle, each of which frees its cell
  task automatic min_window_start();
    min_window_base = bench.desc_log.size();
    for (int i = 0; i < MIN_WINDOW_CELLS; i++) source.add_packet(1, 16'h0002, i + 1);
    foreach (min_kept[i]) bench.plan_request(0, min_kept[i], bench.cycle + 1 + MIN_READ_DELAY);
  endtask

  // One step of the sweep. Kind 0 reads FREE_CELLS, kind 1 reads FREE_CELLS_MIN and kind 2 writes
  // FREE_CELLS_MIN in the aligned access. After kinds 1 and 2, FREE_CELLS_MIN is read again once the
  // window has ended. The task also returns the core cycles in which the access started and ended, the
  // first transfer or request of the window, its last descriptor, and its cells in each bank.
  task automatic min_step(input int kind, input int offset, output bit [31:0] aligned, output bit [31:0] after,
                          output longint access_start, output longint access_end, output longint first_event,
                          output longint last_desc, output int window_bank [2]);
    longint    start;
    bit [31:0] rdata;
    bit        err;
    bit        aborted;
    int        waits;
    mcw_packet pkt;
    string     where;
    string     kind_name [3];
    kind_name = '{"read of FREE_CELLS", "read of FREE_CELLS_MIN", "write of FREE_CELLS_MIN"};
    where     = $sformatf("free_min: %s at offset %0d", kind_name[kind], offset);
    min_prepare(where);
    @(posedge pclk);
    #0.5;
    start = bench.cycle;
    fork
      begin
        repeat (MIN_ACCESS_EDGES) @(posedge pclk);
        #0.5;
        access_start = bench.cycle;
        apb.access(kind == 2, (kind == 0) ? ADDR_FREE_CELLS : ADDR_FREE_CELLS_MIN, bench.rng.next32(), 1'b1, rdata,
                   err, aborted, waits);
        access_end = bench.cycle;
        if (err || aborted) fail($sformatf("%s: pslverr %0d, abandoned %0d", where, err, aborted));
      end
      begin
        @(negedge clk);
        while (bench.cycle < start + offset) @(negedge clk);
        min_window_start();
      end
    join
    aligned = (kind == 2) ? 32'd0 : rdata;
    after   = 32'd0;
    if (kind == 0) begin
      bench.check_free_unused(rdata, where);
      model.free_cells_read(int'(rdata[8:0]), int'(rdata[24:16]));
    end
    if (kind == 1) model.check_free_min(rdata, where);
    if (kind == 2) model.min_written(0);
    wait_quiet(where);
    if (kind != 0) begin
      wait_cycles(20);
      reg_read(ADDR_FREE_CELLS_MIN, after, where);
      model.check_free_min(after, where);
    end

    // the window's events as the ports show them
    first_event = 64'h7FFF_FFFF_FFFF_FFFF;
    last_desc   = 0;
    window_bank = '{0, 0};
    for (int i = min_window_base; i < bench.desc_log.size(); i++) begin
      pkt = bench.packet_of(bench.desc_log[i]);
      if (pkt != null && pkt.start_cycle < first_event) first_event = pkt.start_cycle;
      if (bench.desc_log[i].cycle > last_desc) last_desc = bench.desc_log[i].cycle;
      window_bank[bench.desc_log[i].head[8]]++;
    end
    foreach (min_kept[i]) begin
      pkt = bench.packet_of(min_kept[i]);
      if (pkt != null && pkt.request_cycle[0] >= 0 && pkt.request_cycle[0] < first_event) first_event = pkt.request_cycle[0];
    end
  endtask

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic bit [31:0] min_fields(int bank0, int bank1);
    return {7'd0, 9'(bank1), 7'd0, 9'(bank0)};
  endfunction

  task automatic test_free_min();
    bit [31:0] value;
    bit [31:0] after;
    bit [31:0] expected;
    bit        err;
    bit        aborted;
    int        waits;
    int        tries;
    longint    access_start;
    longint    access_end;
    longint    first_event;
    longint    last_desc;
    int        window_bank [2];
    int        first_window_bank [2];
    int        count [MIN_STEPS][2];
    int        field [MIN_STEPS][2];
    int        lowest [MIN_STEPS][2];
    int        step;
    int        change;
    int        falls [2];
    int        rises [2];
    int        both [2];
    int        run [2];
    int        longest_run [2];
    int        first_change;
    int        last_change;
    int        low;
    int        high;
    int        write_alloc [2];
    int        write_free [2];
    int        write_other [2];
    int        read_below [2];
    int        read_fresh [2];
    string     where;

    bench.max_cycles = 120000;
    sched.automatic_requests = 0;
    qm.target = 32;

    // reset value
    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: reset value");
    if (value !== min_fields(256, 256)) fail($sformatf("free_min: reads 0x%08x after the core reset, expected 256 and 256", value));
    model.check_free_min(value, "free_min: reset value");

    // a burst of allocations, then frees: each field holds the lowest count
    min_prepare("free_min: burst");
    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: burst");
    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1]);
    if (value !== expected) begin
      fail($sformatf("free_min: after %0d and %0d cells and %0d freed in bank 1 reads %0d and %0d, expected %0d and %0d",
                     min_first_bank[0], min_first_bank[1], MIN_FIRST_FREED, value[8:0], value[24:16], expected[8:0],
                     expected[24:16]));
    end
    model.check_free_min(value, "free_min: burst");
    reg_read(ADDR_FREE_CELLS, value, "free_min: burst");
    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1] + MIN_FIRST_FREED);
    if (value !== expected) begin
      fail($sformatf("free_min: FREE_CELLS reads %0d and %0d after the burst, expected %0d and %0d", value[8:0],
                     value[24:16], expected[8:0], expected[24:16]));
    end
    model.free_cells_read(int'(value[8:0]), int'(value[24:16]));
    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: burst");
    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1]);
    if (value !== expected) begin
      fail($sformatf("free_min: a second read after the burst gave %0d and %0d, expected %0d and %0d", value[8:0],
                     value[24:16], expected[8:0], expected[24:16]));
    end
    model.check_free_min(value, "free_min: burst");

    // c_b in every cycle of the window
    for (int offset = MIN_OFFSET_HIGH; offset >= MIN_OFFSET_LOW; offset--) begin
      step = MIN_OFFSET_HIGH - offset;
      min_step(0, offset, value, after, access_start, access_end, first_event, last_desc, window_bank);
      count[step][0] = int'(value[8:0]);
      count[step][1] = int'(value[24:16]);
      if (step == 0) begin
        first_window_bank = window_bank;
        // the first step's access ends before the window's first transfer or request
        if (access_end + 2 > first_event) begin
          fail($sformatf("free_min: the first step's access ended in cycle %0d, after the window began in cycle %0d",
                         access_end, first_event));
        end
      end
      if (window_bank != first_window_bank) begin
        fail($sformatf("free_min: step %0d wrote %0d and %0d cells into the banks, the first step %0d and %0d", step,
                       window_bank[0], window_bank[1], first_window_bank[0], first_window_bank[1]));
      end
      // the last step's access starts after the window's last descriptor, so every allocation is before it
      if (step == MIN_STEPS - 1 && access_start < last_desc + 2) begin
        fail($sformatf("free_min: the last step's access started in cycle %0d, before the window's last descriptor in cycle %0d",
                       access_start, last_desc));
      end
    end

    // the ends of the sweep: before the window, and after it with every kept cell freed
    for (int b = 0; b < 2; b++) begin
      if (count[0][b] != 256 - min_first_bank[b] + ((b == 1) ? MIN_FIRST_FREED : 0)) begin
        fail($sformatf("free_min: bank %0d count %0d before the window, expected %0d", b, count[0][b],
                       256 - min_first_bank[b] + ((b == 1) ? MIN_FIRST_FREED : 0)));
      end
      if (count[MIN_STEPS - 1][b] != 256 - first_window_bank[b]) begin
        fail($sformatf("free_min: bank %0d count %0d after the window, expected %0d", b, count[MIN_STEPS - 1][b],
                       256 - first_window_bank[b]));
      end
    end

    // Each cycle moves a count by one at most. An allocation and a free of one bank in one cycle leave the
    // count still, and the totals show how many such cycles there were.
    falls       = '{0, 0};
    rises       = '{0, 0};
    run         = '{0, 0};
    longest_run = '{0, 0};
    first_change = MIN_STEPS;
    last_change  = -1;
    for (int j = 0; j + 1 < MIN_STEPS; j++) begin
      for (int b = 0; b < 2; b++) begin
        change = count[j + 1][b] - count[j][b];
        if (change < -1 || change > 1) fail($sformatf("free_min: bank %0d count moves from %0d to %0d in one cycle", b,
                                                      count[j][b], count[j + 1][b]));
        if (change < 0) falls[b]++;
        if (change > 0) rises[b]++;
        run[b] = (change < 0) ? run[b] + 1 : 0;
        if (run[b] > longest_run[b]) longest_run[b] = run[b];
        if (change != 0 && j < first_change) first_change = j;
        if (change != 0) last_change = j;
      end
    end
    for (int b = 0; b < 2; b++) begin
      both[b] = first_window_bank[b] - falls[b];
      if (both[b] < 0 || both[b] != min_kept_bank[b] - rises[b]) begin
        fail($sformatf("free_min: bank %0d: %0d allocations and %0d frees, but the count fell %0d and rose %0d times", b,
                       first_window_bank[b], min_kept_bank[b], falls[b], rises[b]));
      end
    end
    $display("free_min: window: bank 0 %0d allocations, %0d frees; bank 1 %0d allocations, %0d frees; counts change in steps %0d to %0d",
             first_window_bank[0], min_kept_bank[0], first_window_bank[1], min_kept_bank[1], first_change, last_change);
    $display("free_min: falls %0d and %0d, rises %0d and %0d, cycles with an allocation and a free of one bank %0d and %0d",
             falls[0], falls[1], rises[0], rises[1], both[0], both[1]);

    // m_b before the window is the lowest count of the burst, and m_b(t+1) = min(m_b(t), c_b(t)).
    // lowest[j] is the lowest count from step j to the end of the window.
    for (int b = 0; b < 2; b++) begin
      field[0][b] = 256 - min_first_bank[b];
      for (int j = 0; j + 1 < MIN_STEPS; j++) field[j + 1][b] = min_of(field[j][b], count[j][b]);
      lowest[MIN_STEPS - 1][b] = count[MIN_STEPS - 1][b];
      for (int j = MIN_STEPS - 2; j >= 0; j--) lowest[j][b] = min_of(lowest[j + 1][b], count[j][b]);
    end

    // reads and writes of FREE_CELLS_MIN in every cycle around the window's events
    write_alloc = '{0, 0};
    write_free  = '{0, 0};
    write_other = '{0, 0};
    read_below  = '{0, 0};
    read_fresh  = '{0, 0};
    low  = (first_change - MIN_MARGIN < 0) ? 0 : first_change - MIN_MARGIN;
    high = (last_change + 1 + MIN_MARGIN > MIN_STEPS - 1) ? MIN_STEPS - 1 : last_change + 1 + MIN_MARGIN;
    for (int j = low; j <= high; j++) begin
      where = $sformatf("free_min: step %0d (counts %0d and %0d, field %0d and %0d)", j, count[j][0], count[j][1],
                        field[j][0], field[j][1]);

      // a read returns min(m_b(t), c_b(t)), never more than FREE_CELLS in the same cycle
      min_step(1, MIN_OFFSET_HIGH - j, value, after, access_start, access_end, first_event, last_desc, window_bank);
      expected = min_fields(min_of(field[j][0], count[j][0]), min_of(field[j][1], count[j][1]));
      if (value !== expected) begin
        fail($sformatf("%s: read of FREE_CELLS_MIN gave %0d and %0d, expected %0d and %0d", where, value[8:0],
                       value[24:16], expected[8:0], expected[24:16]));
      end
      for (int b = 0; b < 2; b++) begin
        if (field[j][b] < count[j][b]) read_below[b]++;
        if (count[j][b] < field[j][b]) read_fresh[b]++;
      end

      // a read loads nothing, so the fields end at the lowest count since the burst
      expected = min_fields(min_of(field[0][0], lowest[0][0]), min_of(field[0][1], lowest[0][1]));
      if (after !== expected) begin
        fail($sformatf("%s: after a read in this cycle, FREE_CELLS_MIN reads %0d and %0d, expected %0d and %0d", where,
                       after[8:0], after[24:16], expected[8:0], expected[24:16]));
      end

      // a write loads c_b(t), so a read once the window has ended returns the lowest count from t on
      min_step(2, MIN_OFFSET_HIGH - j, value, after, access_start, access_end, first_event, last_desc, window_bank);
      expected = min_fields(lowest[j][0], lowest[j][1]);
      if (after !== expected) begin
        fail($sformatf("%s: after a write in this cycle, FREE_CELLS_MIN reads %0d and %0d, expected %0d and %0d", where,
                       after[8:0], after[24:16], expected[8:0], expected[24:16]));
      end
      if (j + 1 < MIN_STEPS) begin
        for (int b = 0; b < 2; b++) begin
          change = count[j + 1][b] - count[j][b];
          if (change < 0) write_alloc[b]++;
          if (change > 0) write_free[b]++;
          if (change == 0 && count[j + 1][1 - b] != count[j][1 - b]) write_other[b]++;
        end
      end
    end
    $display("free_min: writes in steps %0d to %0d: with an allocation of bank 0 %0d, bank 1 %0d; with a free of bank 0 %0d, bank 1 %0d",
             low, high, write_alloc[0], write_alloc[1], write_free[0], write_free[1]);
    $display("free_min: writes with only the other bank moving: field 0 %0d, field 1 %0d; reads with the field below the count %0d and %0d, with the count below the field %0d and %0d",
             write_other[0], write_other[1], read_below[0], read_below[1], read_fresh[0], read_fresh[1]);

    // each case of the table reached
    for (int b = 0; b < 2; b++) begin
      if (longest_run[b] < 3) fail($sformatf("free_min: case not reached: a burst of allocations of bank %0d", b));
      if (write_alloc[b] == 0) fail($sformatf("free_min: case not reached: a write with an allocation of bank %0d", b));
      if (write_free[b] == 0) fail($sformatf("free_min: case not reached: a write with a free of bank %0d", b));
      if (write_other[b] == 0) fail($sformatf("free_min: case not reached: a write while only bank %0d moves", 1 - b));
      if (read_below[b] == 0) fail($sformatf("free_min: case not reached: field %0d held below a rising count", b));
      if (read_fresh[b] == 0) fail($sformatf("free_min: case not reached: a read just after bank %0d fell", b));
    end
    if (both[0] + both[1] == 0) fail("free_min: case not reached: an allocation and a free of one bank in one cycle");

    // A core reset with both fields low, and a write during it. An access cannot reach the core in the
    // first cycle after the reset (the crossing's synchronizers), so the first access that the block serves
    // reads the fields. No cell is taken before it, so they still hold their values of that first cycle.
    fork
      reset_pulse(1, 0, 40.0, 1);
      begin
        #5.0;
        apb.access(1'b1, ADDR_FREE_CELLS_MIN, 32'h0, 1'b1, value, err, aborted, waits);
        if (!err) fail("free_min: a write of FREE_CELLS_MIN during the core reset ended without pslverr");
      end
    join
    tries = 0;
    err   = 1;
    while (err && tries < 20) begin
      apb.access(1'b0, ADDR_FREE_CELLS_MIN, 32'h0, 1'b0, value, err, aborted, waits);
      tries++;
    end
    $display("free_min: first read served after the core reset: attempt %0d, %0d ns after rst_n rose", tries,
             longint'($realtime) - longint'(bench.probe_release_time));
    if (err || value !== min_fields(256, 256)) begin
      fail($sformatf("free_min: first read after the core reset gave %0d and %0d (pslverr %0d), expected 256 and 256",
                     value[8:0], value[24:16], err));
    end
    model.check_free_min(value, "free_min: after a core reset");
    if (!bench.probe_seen) fail("free_min: the probe was not presented in the first cycle after the core reset");
    check_initial_credits("free_min: after a core reset");

    // the register in ordinary traffic
    sched.automatic_requests = 1;
    bench.add_random_packets(300, 1, 6, 30);
    settle_and_check("free_min: traffic");
  endtask

  initial begin
    start_bench();
    case (bench.test_name)
      "workload": test_workload();
      "idle":     test_idle();
      "latency":  test_latency();
      "clears":   test_clears();
      "full":     test_full();
      "errors":   test_errors();
      "resets":   test_resets();
      "order":    test_order();
      "random":   test_random();
      "free_min": test_free_min();
      "registers": test_registers();
      default:    fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_bench();
  end

endmodule
