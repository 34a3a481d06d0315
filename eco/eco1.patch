--- a/rtl/mcw_regs.sv
+++ b/rtl/mcw_regs.sv
@@ -5,6 +5,10 @@
 // register and bus_ack rises. The acknowledge falls again after the request. Events are registered on
 // entry, so an access and the events of the cycle in which it was taken meet at the same edge, and a
 // write to a counter wins over them.
+//
+// FREE_CELLS_MIN (from release 1.1) holds the lowest free count of each bank since the core reset or
+// the last write to it. A read returns the lower of the held value and the count of the access cycle,
+// and the register takes that lower value at every edge, or the count of the cycle on a write.
 module mcw_regs (
   input  logic        clk,
   input  logic        rst,
@@ -98,7 +102,7 @@
   logic       write;
 
   assign word          = bus_addr[11:2];
-  assign config_select = (word <= 10'd4);
+  assign config_select = (word <= 10'd5);
   assign global_select = (word >= 10'(GLOBAL_WORD)) && (word < 10'(GLOBAL_WORD + GLOBALS));
   assign port_select   = (word >= 10'(PORT_WORD)) && (word < 10'(PORT_WORD + 48));
   assign mapped        = config_select | global_select | port_select;
@@ -186,6 +190,41 @@
     end
   end
 
+  // lowest free counts, in a clock of their own that runs only while a field falls, on a write to
+  // the register and in reset
+  logic [8:0] free_min [2];
+  logic [8:0] free_low [2];
+  logic [1:0] free_falls;
+  logic       min_write;
+  logic       min_clk;
+
+  for (genvar b = 0; b < 2; b++) begin : g_free_low
+    assign free_falls[b] = pool_count[b] < free_min[b];
+    assign free_low[b]   = free_falls[b] ? pool_count[b] : free_min[b];
+  end
+
+  assign min_write = write && (word == 10'd5);
+
+  mcw_clock_gate u_min_gate (
+    .clk     (clk),
+    .enable  ((|free_falls) | min_write | rst),
+    .scan_en (scan_en),
+    .gclk    (min_clk)
+  );
+
+  always_ff @(posedge min_clk) begin
+    if (rst) begin
+      free_min[0] <= 9'd256;
+      free_min[1] <= 9'd256;
+    end else if (min_write) begin
+      free_min[0] <= pool_count[0];
+      free_min[1] <= pool_count[1];
+    end else begin
+      free_min[0] <= free_low[0];
+      free_min[1] <= free_low[1];
+    end
+  end
+
   // read value
   logic [31:0] config_value;
   logic [31:0] read_value;
@@ -209,6 +248,7 @@
       3'd3:    config_value = {7'd0, pool_count[1], 7'd0, pool_count[0]};
       3'd4:    config_value = {15'd0, writer_in_packet, 1'b0, discard_level, 1'b0, desc_fifo_level,
                                2'd0, desc_credits};
+      3'd5:    config_value = {7'd0, free_low[1], 7'd0, free_low[0]};
       default: config_value = 32'd0;
     endcase
   end
--- a/tb/mcw_ref_model.sv
+++ b/tb/mcw_ref_model.sv
@@ -18,6 +18,7 @@
   localparam bit [11:0] ADDR_BALANCE_LIMIT       = 12'h008;
   localparam bit [11:0] ADDR_FREE_CELLS          = 12'h00C;
   localparam bit [11:0] ADDR_STATUS              = 12'h010;
+  localparam bit [11:0] ADDR_FREE_CELLS_MIN      = 12'h014;
   localparam bit [11:0] ADDR_CELLS_WRITTEN       = 12'h040;
   localparam bit [11:0] ADDR_CELLS_READ          = 12'h044;
   localparam bit [11:0] ADDR_PACKETS_WRITTEN     = 12'h048;
@@ -52,6 +53,7 @@
         ADDR_BALANCE_LIMIT:       return "BALANCE_LIMIT";
         ADDR_FREE_CELLS:          return "FREE_CELLS";
         ADDR_STATUS:              return "STATUS";
+        ADDR_FREE_CELLS_MIN:      return "FREE_CELLS_MIN";
         ADDR_CELLS_WRITTEN:       return "CELLS_WRITTEN";
         ADDR_CELLS_READ:          return "CELLS_READ";
         ADDR_PACKETS_WRITTEN:     return "PACKETS_WRITTEN";
@@ -85,12 +87,17 @@
     static function bit mapped(bit [11:0] addr);
       bit [11:0] word;
       word = {addr[11:2], 2'b00};
-      if (word <= ADDR_STATUS) return 1;
+      if (word <= ADDR_FREE_CELLS_MIN) return 1;
       if (word >= ADDR_CELLS_WRITTEN && word <= ADDR_WRITER_CLAIMS) return 1;
       if (word >= ADDR_PORT_CELLS_READ && word < ADDR_REQ_OVERFLOW + 64) return 1;
       return 0;
     endfunction
 
+    // FREE_CELLS_MIN, which a write loads with the current free counts
+    static function bit loadable(bit [11:0] addr);
+      return {addr[11:2], 2'b00} == ADDR_FREE_CELLS_MIN;
+    endfunction
+
     // Counters, which a write clears
     static function bit counter(bit [11:0] addr);
       bit [11:0] word;
@@ -274,6 +281,17 @@
     longint      reads_total;
     longint      discards_total;
 
+    // FREE_CELLS_MIN. The model cannot follow the free counts cycle by cycle, so it keeps bounds on each
+    // field: the field never rises between loads, so every read of FREE_CELLS or FREE_CELLS_MIN since
+    // the last load bounds it from above, and it falls by at most one for each cell taken at the ingress
+    // since a load whose value the model knows.
+    int          min_high [2];
+    int          min_base [2];
+    bit          min_base_known;
+    bit          min_load_quiet;
+    longint      min_cells_taken;
+    longint      cells_taken;
+
     function new();
       errors        = 0;
       error_limit   = 40;
@@ -289,6 +307,7 @@
       discards_total = 0;
       release_cycle = 0;
       reset_sync_cycles = 2;
+      cells_taken   = 0;
       core_reset();
       stale.delete();
     endfunction
@@ -355,6 +374,7 @@
       balance_limit   = BALANCE_DEFAULT;
       next_seq        = ((next_seq / 1024) + 2) * 1024;
       clear_counters();
+      min_reset();
     endfunction
 
     function void core_release(longint at);
@@ -396,6 +416,7 @@
       int        free_low;
 
       last_cell_packet = null;
+      cells_taken++;
       if (open_packet != null) begin
         if (!sop && open_packet.cells() == PACKET_CELLS_MAX) begin
           close_packet(open_packet, END_TOO_LONG);
@@ -885,6 +906,70 @@
       end
     endfunction
 
+    // The core reset sets both fields to 256, and the counts are 256 too.
+    function void min_reset();
+      for (int b = 0; b < 2; b++) begin
+        min_high[b] = BANK_CELLS;
+        min_base[b] = BANK_CELLS;
+      end
+      min_base_known  = 1;
+      min_load_quiet  = 0;
+      min_cells_taken = cells_taken;
+    endfunction
+
+    // A write loads the counts of its own cycle. With traffic running the model does not know them, and
+    // the next read of FREE_CELLS gives only a bound. With no cell in flight and no traffic the counts
+    // hold still, so that read gives the loaded value.
+    function void min_written(bit quiet);
+      for (int b = 0; b < 2; b++) min_high[b] = BANK_CELLS;
+      min_base_known  = 0;
+      min_load_quiet  = quiet;
+      min_cells_taken = cells_taken;
+    endfunction
+
+    // A read of FREE_CELLS returns c_b(t), and from the next cycle on the field is at most that.
+    function void free_cells_read(int bank0, int bank1);
+      if (min_load_quiet && cells_taken == min_cells_taken) begin
+        min_base[0]    = bank0;
+        min_base[1]    = bank1;
+        min_base_known = 1;
+      end
+      min_load_quiet = 0;
+      if (bank0 < min_high[0]) min_high[0] = bank0;
+      if (bank1 < min_high[1]) min_high[1] = bank1;
+    endfunction
+
+    // The bounds of field b: exact while no cell has been taken since a known load
+    function void free_min_bounds(int b, output int low, output int high);
+      longint taken;
+      taken = cells_taken - min_cells_taken;
+      high  = min_high[b];
+      low   = 0;
+      if (min_base_known) begin
+        low = (taken >= min_base[b]) ? 0 : min_base[b] - int'(taken);
+        if (min_base[b] < high) high = min_base[b];
+      end
+    endfunction
+
+    function void check_free_min(bit [31:0] value, string where);
+      int field [2];
+      int low;
+      int high;
+      field[0] = int'(value[8:0]);
+      field[1] = int'(value[24:16]);
+      if (value[15:9] != 0 || value[31:25] != 0) begin
+        error($sformatf("%s: FREE_CELLS_MIN 0x%08x has unused bits set", where, value));
+      end
+      for (int b = 0; b < 2; b++) begin
+        free_min_bounds(b, low, high);
+        if (field[b] < low || field[b] > high) begin
+          error($sformatf("%s: FREE_CELLS_MIN bank %0d reads %0d, expected %0d to %0d", where, b, field[b], low,
+                          high));
+        end
+        if (field[b] < min_high[b]) min_high[b] = field[b];
+      end
+    endfunction
+
     function bit expected(bit [11:0] addr, output bit [31:0] value);
       bit [11:0] word;
       word  = {addr[11:2], 2'b00};
--- a/tb/topix_mcw_tb.sv
+++ b/tb/topix_mcw_tb.sv
@@ -310,6 +310,7 @@
     if (err) bench.register_error(where, "pslverr on a write of", addr);
     if (addr == ADDR_ADMIT_THRESHOLD) model.admit_threshold = int'(data[9:0]);
     if (addr == ADDR_BALANCE_LIMIT) model.balance_limit = int'(data[8:0]);
+    if (mcw_registers::loadable(addr)) model.min_written(0);
     model.counter_written(addr);
   endtask
 
@@ -333,6 +334,24 @@
     bank0 = int'(value[8:0]);
     bank1 = int'(value[24:16]);
     bench.check_free_unused(value, where);
+    model.free_cells_read(bank0, bank1);
+  endtask
+
+  // FREE_CELLS_MIN within the model's bounds, or equal to the model where it knows the value
+  task automatic check_free_min(input string where);
+    bit [31:0] value;
+    reg_read(ADDR_FREE_CELLS_MIN, value, where);
+    model.check_free_min(value, where);
+  endtask
+
+  // With no traffic and no cell in flight, a write of any value loads the counts that FREE_CELLS reads
+  task automatic load_free_min(input string where);
+    int bank0;
+    int bank1;
+    reg_write(ADDR_FREE_CELLS_MIN, bench.rng.next32(), where);
+    model.min_written(bench.quiet());
+    read_free_cells(bank0, bank1, where);
+    check_free_min($sformatf("%s, after a write of FREE_CELLS_MIN", where));
   endtask
 
   // FREE_CELLS against the cells that the model holds, waiting a little for frees in flight
@@ -371,6 +390,7 @@
     reg_expect(ADDR_ID, where);
     reg_expect(ADDR_ADMIT_THRESHOLD, where);
     reg_expect(ADDR_BALANCE_LIMIT, where);
+    check_free_min(where);
   endtask
 
   // Wait for the traffic and the discard walks to end, then hold every register to the model
@@ -394,6 +414,7 @@
     check_config(where);
     check_counters(where, per_port);
     bench.check_credit_totals(where);
+    load_free_min(where);
   endtask
 
   // ---------------------------------------------------------------------------------------------
@@ -1056,7 +1077,7 @@
     check_counters("errors: admission", 0);
 
     // register map
-    unmapped = '{12'h014, 12'h020, 12'h03C, 12'h078, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC};
+    unmapped = '{12'h018, 12'h020, 12'h03C, 12'h078, 12'h0FC, 12'h1C0, 12'h200, 12'hFFC};
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], value, err);
       if (!err) fail($sformatf("errors: read of unmapped address 0x%03x ended without pslverr", unmapped[i]));
@@ -1070,6 +1091,9 @@
     if (err) fail("errors: write of the read-only FREE_CELLS ended with pslverr");
     apb_write(ADDR_STATUS, 32'h0, err);
     if (err) fail("errors: write of the read-only STATUS ended with pslverr");
+    apb_read(ADDR_FREE_CELLS_MIN | 12'h003, value, err);
+    if (err) fail("errors: read of 0x017 (FREE_CELLS_MIN) ended with pslverr");
+    model.check_free_min(value, "errors: read of 0x017");
     check_config("errors: after writes to read-only registers");
     check_free_cells("errors: after writes to read-only registers");
     check_status("errors: after writes to read-only registers");
@@ -1472,6 +1496,395 @@
     settle_and_check("random");
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // FREE_CELLS_MIN
+
+  // FREE_CELLS_MIN is checked at the ports alone. A read of FREE_CELLS that reaches the core in cycle t
+  // returns c_b(t), and the block and the testbench are deterministic. The window below therefore runs
+  // once for each step of a sweep, each time after a core reset, with its traffic started one core cycle
+  // later against an access that starts at a fixed pclk edge. Reads of FREE_CELLS across the sweep give
+  // c_b in every cycle of the window, m_b follows from them, and reads and writes of FREE_CELLS_MIN at
+  // the same steps are held to that. We take a read and a write that start at one pclk edge to reach
+  // the core in the same cycle, since the crossing does not depend on the address or direction.
+  localparam int MIN_FIRST_CELLS  = 16;
+  localparam int MIN_FIRST_FREED  = 4;
+  localparam int MIN_WINDOW_CELLS = 16;
+  localparam int MIN_ACCESS_EDGES = 4;
+  localparam int MIN_READ_DELAY   = 4;
+  localparam int MIN_OFFSET_LOW   = 16;
+  localparam int MIN_OFFSET_HIGH  = 89;
+  localparam int MIN_STEPS        = MIN_OFFSET_HIGH - MIN_OFFSET_LOW + 1;
+  localparam int MIN_MARGIN       = 3;
+
+  descriptor_t min_kept [$];
+  int          min_first_bank [2];
+  int          min_kept_bank [2];
+  int          min_window_base;
+
+  // Sixteen one-cell packets of port 0 after a core reset, and four of those in bank 1 read back. All
+  // sixteen are written before the first read, so each field holds 256 less the cells of its bank.
+  task automatic min_prepare(input string where);
+    int          base;
+    int          freed;
+    descriptor_t kept_bank0 [$];
+    reset_pulse(1, 0, 40.0, 0);
+    wait_cycles(4);
+    base = bench.desc_log.size();
+    for (int i = 0; i < MIN_FIRST_CELLS; i++) source.add_packet(1, 16'h0001, i + 1);
+    wait_quiet(where);
+    min_kept.delete();
+    min_first_bank = '{0, 0};
+    min_kept_bank  = '{0, 0};
+    freed          = 0;
+    kept_bank0.delete();
+    for (int i = base; i < bench.desc_log.size(); i++) begin
+      min_first_bank[bench.desc_log[i].head[8]]++;
+      if (!bench.desc_log[i].head[8]) begin
+        kept_bank0.push_back(bench.desc_log[i]);
+      end else if (freed < MIN_FIRST_FREED) begin
+        bench.plan_request(0, bench.desc_log[i], bench.cycle + 2);
+        freed++;
+      end else begin
+        min_kept.push_back(bench.desc_log[i]);
+      end
+    end
+
+    // the window reads the kept cells of bank 1 first, then those of bank 0
+    min_kept_bank[1] = min_kept.size();
+    min_kept_bank[0] = kept_bank0.size();
+    foreach (kept_bank0[i]) min_kept.push_back(kept_bank0[i]);
+    wait_quiet(where);
+    wait_cycles(10);
+  endtask
+
+  // The window: sixteen one-cell packets of port 1, which are never read, and reads of the kept cells one
+  // a cycle, each of which frees its cell
+  task automatic min_window_start();
+    min_window_base = bench.desc_log.size();
+    for (int i = 0; i < MIN_WINDOW_CELLS; i++) source.add_packet(1, 16'h0002, i + 1);
+    foreach (min_kept[i]) bench.plan_request(0, min_kept[i], bench.cycle + 1 + MIN_READ_DELAY);
+  endtask
+
+  // One step of the sweep. Kind 0 reads FREE_CELLS, kind 1 reads FREE_CELLS_MIN and kind 2 writes
+  // FREE_CELLS_MIN in the aligned access. After kinds 1 and 2, FREE_CELLS_MIN is read again once the
+  // window has ended. The task also returns the core cycles in which the access started and ended, the
+  // first transfer or request of the window, its last descriptor, and its cells in each bank.
+  task automatic min_step(input int kind, input int offset, output bit [31:0] aligned, output bit [31:0] after,
+                          output longint access_start, output longint access_end, output longint first_event,
+                          output longint last_desc, output int window_bank [2]);
+    longint    start;
+    bit [31:0] rdata;
+    bit        err;
+    bit        aborted;
+    int        waits;
+    mcw_packet pkt;
+    string     where;
+    string     kind_name [3];
+    kind_name = '{"read of FREE_CELLS", "read of FREE_CELLS_MIN", "write of FREE_CELLS_MIN"};
+    where     = $sformatf("free_min: %s at offset %0d", kind_name[kind], offset);
+    min_prepare(where);
+    @(posedge pclk);
+    #0.5;
+    start = bench.cycle;
+    fork
+      begin
+        repeat (MIN_ACCESS_EDGES) @(posedge pclk);
+        #0.5;
+        access_start = bench.cycle;
+        apb.access(kind == 2, (kind == 0) ? ADDR_FREE_CELLS : ADDR_FREE_CELLS_MIN, bench.rng.next32(), 1'b1, rdata,
+                   err, aborted, waits);
+        access_end = bench.cycle;
+        if (err || aborted) fail($sformatf("%s: pslverr %0d, abandoned %0d", where, err, aborted));
+      end
+      begin
+        @(negedge clk);
+        while (bench.cycle < start + offset) @(negedge clk);
+        min_window_start();
+      end
+    join
+    aligned = (kind == 2) ? 32'd0 : rdata;
+    after   = 32'd0;
+    if (kind == 0) begin
+      bench.check_free_unused(rdata, where);
+      model.free_cells_read(int'(rdata[8:0]), int'(rdata[24:16]));
+    end
+    if (kind == 1) model.check_free_min(rdata, where);
+    if (kind == 2) model.min_written(0);
+    wait_quiet(where);
+    if (kind != 0) begin
+      wait_cycles(20);
+      reg_read(ADDR_FREE_CELLS_MIN, after, where);
+      model.check_free_min(after, where);
+    end
+
+    // the window's events as the ports show them
+    first_event = 64'h7FFF_FFFF_FFFF_FFFF;
+    last_desc   = 0;
+    window_bank = '{0, 0};
+    for (int i = min_window_base; i < bench.desc_log.size(); i++) begin
+      pkt = bench.packet_of(bench.desc_log[i]);
+      if (pkt != null && pkt.start_cycle < first_event) first_event = pkt.start_cycle;
+      if (bench.desc_log[i].cycle > last_desc) last_desc = bench.desc_log[i].cycle;
+      window_bank[bench.desc_log[i].head[8]]++;
+    end
+    foreach (min_kept[i]) begin
+      pkt = bench.packet_of(min_kept[i]);
+      if (pkt != null && pkt.request_cycle[0] >= 0 && pkt.request_cycle[0] < first_event) first_event = pkt.request_cycle[0];
+    end
+  endtask
+
+  function automatic int min_of(int a, int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic bit [31:0] min_fields(int bank0, int bank1);
+    return {7'd0, 9'(bank1), 7'd0, 9'(bank0)};
+  endfunction
+
+  task automatic test_free_min();
+    bit [31:0] value;
+    bit [31:0] after;
+    bit [31:0] expected;
+    bit        err;
+    bit        aborted;
+    int        waits;
+    int        tries;
+    longint    access_start;
+    longint    access_end;
+    longint    first_event;
+    longint    last_desc;
+    int        window_bank [2];
+    int        first_window_bank [2];
+    int        count [MIN_STEPS][2];
+    int        field [MIN_STEPS][2];
+    int        lowest [MIN_STEPS][2];
+    int        step;
+    int        change;
+    int        falls [2];
+    int        rises [2];
+    int        both [2];
+    int        run [2];
+    int        longest_run [2];
+    int        first_change;
+    int        last_change;
+    int        low;
+    int        high;
+    int        write_alloc [2];
+    int        write_free [2];
+    int        write_other [2];
+    int        read_below [2];
+    int        read_fresh [2];
+    string     where;
+
+    bench.max_cycles = 120000;
+    sched.automatic_requests = 0;
+    qm.target = 32;
+
+    // reset value
+    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: reset value");
+    if (value !== min_fields(256, 256)) fail($sformatf("free_min: reads 0x%08x after the core reset, expected 256 and 256", value));
+    model.check_free_min(value, "free_min: reset value");
+
+    // a burst of allocations, then frees: each field holds the lowest count
+    min_prepare("free_min: burst");
+    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: burst");
+    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1]);
+    if (value !== expected) begin
+      fail($sformatf("free_min: after %0d and %0d cells and %0d freed in bank 1 reads %0d and %0d, expected %0d and %0d",
+                     min_first_bank[0], min_first_bank[1], MIN_FIRST_FREED, value[8:0], value[24:16], expected[8:0],
+                     expected[24:16]));
+    end
+    model.check_free_min(value, "free_min: burst");
+    reg_read(ADDR_FREE_CELLS, value, "free_min: burst");
+    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1] + MIN_FIRST_FREED);
+    if (value !== expected) begin
+      fail($sformatf("free_min: FREE_CELLS reads %0d and %0d after the burst, expected %0d and %0d", value[8:0],
+                     value[24:16], expected[8:0], expected[24:16]));
+    end
+    model.free_cells_read(int'(value[8:0]), int'(value[24:16]));
+    reg_read(ADDR_FREE_CELLS_MIN, value, "free_min: burst");
+    expected = min_fields(256 - min_first_bank[0], 256 - min_first_bank[1]);
+    if (value !== expected) begin
+      fail($sformatf("free_min: a second read after the burst gave %0d and %0d, expected %0d and %0d", value[8:0],
+                     value[24:16], expected[8:0], expected[24:16]));
+    end
+    model.check_free_min(value, "free_min: burst");
+
+    // c_b in every cycle of the window
+    for (int offset = MIN_OFFSET_HIGH; offset >= MIN_OFFSET_LOW; offset--) begin
+      step = MIN_OFFSET_HIGH - offset;
+      min_step(0, offset, value, after, access_start, access_end, first_event, last_desc, window_bank);
+      count[step][0] = int'(value[8:0]);
+      count[step][1] = int'(value[24:16]);
+      if (step == 0) begin
+        first_window_bank = window_bank;
+        // the first step's access ends before the window's first transfer or request
+        if (access_end + 2 > first_event) begin
+          fail($sformatf("free_min: the first step's access ended in cycle %0d, after the window began in cycle %0d",
+                         access_end, first_event));
+        end
+      end
+      if (window_bank != first_window_bank) begin
+        fail($sformatf("free_min: step %0d wrote %0d and %0d cells into the banks, the first step %0d and %0d", step,
+                       window_bank[0], window_bank[1], first_window_bank[0], first_window_bank[1]));
+      end
+      // the last step's access starts after the window's last descriptor, so every allocation is before it
+      if (step == MIN_STEPS - 1 && access_start < last_desc + 2) begin
+        fail($sformatf("free_min: the last step's access started in cycle %0d, before the window's last descriptor in cycle %0d",
+                       access_start, last_desc));
+      end
+    end
+
+    // the ends of the sweep: before the window, and after it with every kept cell freed
+    for (int b = 0; b < 2; b++) begin
+      if (count[0][b] != 256 - min_first_bank[b] + ((b == 1) ? MIN_FIRST_FREED : 0)) begin
+        fail($sformatf("free_min: bank %0d count %0d before the window, expected %0d", b, count[0][b],
+                       256 - min_first_bank[b] + ((b == 1) ? MIN_FIRST_FREED : 0)));
+      end
+      if (count[MIN_STEPS - 1][b] != 256 - first_window_bank[b]) begin
+        fail($sformatf("free_min: bank %0d count %0d after the window, expected %0d", b, count[MIN_STEPS - 1][b],
+                       256 - first_window_bank[b]));
+      end
+    end
+
+    // Each cycle moves a count by one at most. An allocation and a free of one bank in one cycle leave the
+    // count still, and the totals show how many such cycles there were.
+    falls       = '{0, 0};
+    rises       = '{0, 0};
+    run         = '{0, 0};
+    longest_run = '{0, 0};
+    first_change = MIN_STEPS;
+    last_change  = -1;
+    for (int j = 0; j + 1 < MIN_STEPS; j++) begin
+      for (int b = 0; b < 2; b++) begin
+        change = count[j + 1][b] - count[j][b];
+        if (change < -1 || change > 1) fail($sformatf("free_min: bank %0d count moves from %0d to %0d in one cycle", b,
+                                                      count[j][b], count[j + 1][b]));
+        if (change < 0) falls[b]++;
+        if (change > 0) rises[b]++;
+        run[b] = (change < 0) ? run[b] + 1 : 0;
+        if (run[b] > longest_run[b]) longest_run[b] = run[b];
+        if (change != 0 && j < first_change) first_change = j;
+        if (change != 0) last_change = j;
+      end
+    end
+    for (int b = 0; b < 2; b++) begin
+      both[b] = first_window_bank[b] - falls[b];
+      if (both[b] < 0 || both[b] != min_kept_bank[b] - rises[b]) begin
+        fail($sformatf("free_min: bank %0d: %0d allocations and %0d frees, but the count fell %0d and rose %0d times", b,
+                       first_window_bank[b], min_kept_bank[b], falls[b], rises[b]));
+      end
+    end
+    $display("free_min: window: bank 0 %0d allocations, %0d frees; bank 1 %0d allocations, %0d frees; counts change in steps %0d to %0d",
+             first_window_bank[0], min_kept_bank[0], first_window_bank[1], min_kept_bank[1], first_change, last_change);
+    $display("free_min: falls %0d and %0d, rises %0d and %0d, cycles with an allocation and a free of one bank %0d and %0d",
+             falls[0], falls[1], rises[0], rises[1], both[0], both[1]);
+
+    // m_b before the window is the lowest count of the burst, and m_b(t+1) = min(m_b(t), c_b(t)).
+    // lowest[j] is the lowest count from step j to the end of the window.
+    for (int b = 0; b < 2; b++) begin
+      field[0][b] = 256 - min_first_bank[b];
+      for (int j = 0; j + 1 < MIN_STEPS; j++) field[j + 1][b] = min_of(field[j][b], count[j][b]);
+      lowest[MIN_STEPS - 1][b] = count[MIN_STEPS - 1][b];
+      for (int j = MIN_STEPS - 2; j >= 0; j--) lowest[j][b] = min_of(lowest[j + 1][b], count[j][b]);
+    end
+
+    // reads and writes of FREE_CELLS_MIN in every cycle around the window's events
+    write_alloc = '{0, 0};
+    write_free  = '{0, 0};
+    write_other = '{0, 0};
+    read_below  = '{0, 0};
+    read_fresh  = '{0, 0};
+    low  = (first_change - MIN_MARGIN < 0) ? 0 : first_change - MIN_MARGIN;
+    high = (last_change + 1 + MIN_MARGIN > MIN_STEPS - 1) ? MIN_STEPS - 1 : last_change + 1 + MIN_MARGIN;
+    for (int j = low; j <= high; j++) begin
+      where = $sformatf("free_min: step %0d (counts %0d and %0d, field %0d and %0d)", j, count[j][0], count[j][1],
+                        field[j][0], field[j][1]);
+
+      // a read returns min(m_b(t), c_b(t)), never more than FREE_CELLS in the same cycle
+      min_step(1, MIN_OFFSET_HIGH - j, value, after, access_start, access_end, first_event, last_desc, window_bank);
+      expected = min_fields(min_of(field[j][0], count[j][0]), min_of(field[j][1], count[j][1]));
+      if (value !== expected) begin
+        fail($sformatf("%s: read of FREE_CELLS_MIN gave %0d and %0d, expected %0d and %0d", where, value[8:0],
+                       value[24:16], expected[8:0], expected[24:16]));
+      end
+      for (int b = 0; b < 2; b++) begin
+        if (field[j][b] < count[j][b]) read_below[b]++;
+        if (count[j][b] < field[j][b]) read_fresh[b]++;
+      end
+
+      // a read loads nothing, so the fields end at the lowest count since the burst
+      expected = min_fields(min_of(field[0][0], lowest[0][0]), min_of(field[0][1], lowest[0][1]));
+      if (after !== expected) begin
+        fail($sformatf("%s: after a read in this cycle, FREE_CELLS_MIN reads %0d and %0d, expected %0d and %0d", where,
+                       after[8:0], after[24:16], expected[8:0], expected[24:16]));
+      end
+
+      // a write loads c_b(t), so a read once the window has ended returns the lowest count from t on
+      min_step(2, MIN_OFFSET_HIGH - j, value, after, access_start, access_end, first_event, last_desc, window_bank);
+      expected = min_fields(lowest[j][0], lowest[j][1]);
+      if (after !== expected) begin
+        fail($sformatf("%s: after a write in this cycle, FREE_CELLS_MIN reads %0d and %0d, expected %0d and %0d", where,
+                       after[8:0], after[24:16], expected[8:0], expected[24:16]));
+      end
+      if (j + 1 < MIN_STEPS) begin
+        for (int b = 0; b < 2; b++) begin
+          change = count[j + 1][b] - count[j][b];
+          if (change < 0) write_alloc[b]++;
+          if (change > 0) write_free[b]++;
+          if (change == 0 && count[j + 1][1 - b] != count[j][1 - b]) write_other[b]++;
+        end
+      end
+    end
+    $display("free_min: writes in steps %0d to %0d: with an allocation of bank 0 %0d, bank 1 %0d; with a free of bank 0 %0d, bank 1 %0d",
+             low, high, write_alloc[0], write_alloc[1], write_free[0], write_free[1]);
+    $display("free_min: writes with only the other bank moving: field 0 %0d, field 1 %0d; reads with the field below the count %0d and %0d, with the count below the field %0d and %0d",
+             write_other[0], write_other[1], read_below[0], read_below[1], read_fresh[0], read_fresh[1]);
+
+    // each case of the table reached
+    for (int b = 0; b < 2; b++) begin
+      if (longest_run[b] < 3) fail($sformatf("free_min: case not reached: a burst of allocations of bank %0d", b));
+      if (write_alloc[b] == 0) fail($sformatf("free_min: case not reached: a write with an allocation of bank %0d", b));
+      if (write_free[b] == 0) fail($sformatf("free_min: case not reached: a write with a free of bank %0d", b));
+      if (write_other[b] == 0) fail($sformatf("free_min: case not reached: a write while only bank %0d moves", 1 - b));
+      if (read_below[b] == 0) fail($sformatf("free_min: case not reached: field %0d held below a rising count", b));
+      if (read_fresh[b] == 0) fail($sformatf("free_min: case not reached: a read just after bank %0d fell", b));
+    end
+    if (both[0] + both[1] == 0) fail("free_min: case not reached: an allocation and a free of one bank in one cycle");
+
+    // A core reset with both fields low, and a write during it. An access cannot reach the core in the
+    // first cycle after the reset (the crossing's synchronizers), so the first access that the block serves
+    // reads the fields. No cell is taken before it, so they still hold their values of that first cycle.
+    fork
+      reset_pulse(1, 0, 40.0, 1);
+      begin
+        #5.0;
+        apb.access(1'b1, ADDR_FREE_CELLS_MIN, 32'h0, 1'b1, value, err, aborted, waits);
+        if (!err) fail("free_min: a write of FREE_CELLS_MIN during the core reset ended without pslverr");
+      end
+    join
+    tries = 0;
+    err   = 1;
+    while (err && tries < 20) begin
+      apb.access(1'b0, ADDR_FREE_CELLS_MIN, 32'h0, 1'b0, value, err, aborted, waits);
+      tries++;
+    end
+    $display("free_min: first read served after the core reset: attempt %0d, %0d ns after rst_n rose", tries,
+             longint'($realtime) - longint'(bench.probe_release_time));
+    if (err || value !== min_fields(256, 256)) begin
+      fail($sformatf("free_min: first read after the core reset gave %0d and %0d (pslverr %0d), expected 256 and 256",
+                     value[8:0], value[24:16], err));
+    end
+    model.check_free_min(value, "free_min: after a core reset");
+    if (!bench.probe_seen) fail("free_min: the probe was not presented in the first cycle after the core reset");
+    check_initial_credits("free_min: after a core reset");
+
+    // the register in ordinary traffic
+    sched.automatic_requests = 1;
+    bench.add_random_packets(300, 1, 6, 30);
+    settle_and_check("free_min: traffic");
+  endtask
+
   initial begin
     start_bench();
     case (bench.test_name)
@@ -1484,6 +1897,7 @@
       "resets":   test_resets();
       "order":    test_order();
       "random":   test_random();
+      "free_min": test_free_min();
       default:    fail($sformatf("unknown test %s", bench.test_name));
     endcase
     finish_bench();
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=order +seed=8",
       "+test=random +seed=9",
       "+test=random +seed=10",
-      "+test=random +seed=11"
+      "+test=random +seed=11",
+      "+test=free_min +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
