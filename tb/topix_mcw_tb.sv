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

  task automatic check_config(input string where);
    reg_expect(ADDR_ID, where);
    reg_expect(ADDR_ADMIT_THRESHOLD, where);
    reg_expect(ADDR_BALANCE_LIMIT, where);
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
    unmapped = '{12'h014, 12'h020, 12'h03C, 12'h078, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, err);
      if (!err) fail($sformatf("errors: read of unmapped address 0x%03x ended without pslverr", unmapped[i]));
      apb_write(unmapped[i], 32'hFFFF_FFFF, err);
      if (!err) fail($sformatf("errors: write of unmapped address 0x%03x ended without pslverr", unmapped[i]));
    end
    check_config("errors: after unmapped accesses");
    apb_write(ADDR_ID, 32'h0, err);
    if (err) fail("errors: write of the read-only ID ended with pslverr");
    apb_write(ADDR_FREE_CELLS, 32'h0, err);
    if (err) fail("errors: write of the read-only FREE_CELLS ended with pslverr");
    apb_write(ADDR_STATUS, 32'h0, err);
    if (err) fail("errors: write of the read-only STATUS ended with pslverr");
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
      default:    fail($sformatf("unknown test %s", bench.test_name));
    endcase
    finish_bench();
  end

endmodule
