--- a/rtl/mcw_regs.sv
+++ b/rtl/mcw_regs.sv
@@ -9,6 +9,9 @@
 // FREE_CELLS_MIN (from release 1.1) holds the lowest free count of each bank since the core reset or
 // the last write to it. A read returns the lower of the held value and the count of the access cycle,
 // and the register takes that lower value at every edge, or the count of the cycle on a write.
+//
+// From release 2.3 a write to a read-only word (ID, FREE_CELLS, STATUS) ends with an error, as an
+// unmapped one does, and still changes nothing.
 module mcw_regs (
   input  logic        clk,
   input  logic        rst,
@@ -55,8 +58,8 @@
 );
 
   localparam logic [23:0] BLOCK_NAME        = 24'h4D_4357;
-  localparam logic [7:0]  REVISION          = 8'h01;
-  localparam logic [9:0]  THRESHOLD_DEFAULT = 10'd160;
+  localparam logic [7:0]  REVISION          = 8'h02;
+  localparam logic [9:0]  THRESHOLD_DEFAULT = 10'd192;
   localparam logic [8:0]  BALANCE_DEFAULT   = 9'd64;
 
   // Counter i sits at word 16 + i for the 14 global counters and at word 50 + i for the 48 port
@@ -100,6 +103,7 @@
   logic       global_select;
   logic       port_select;
   logic       mapped;
+  logic       read_only;
   logic       write;
 
   assign word          = bus_addr[11:2];
@@ -107,6 +111,7 @@
   assign global_select = (word >= 10'(GLOBAL_WORD)) && (word < 10'(GLOBAL_WORD + GLOBALS));
   assign port_select   = (word >= 10'(PORT_WORD)) && (word < 10'(PORT_WORD + 48));
   assign mapped        = config_select | global_select | port_select;
+  assign read_only     = (word == 10'd0) || (word == 10'd3) || (word == 10'd4);
   assign write         = access & bus_write;
 
   // event registers
@@ -288,7 +293,7 @@
 
   always_ff @(posedge read_clk) begin
     bus_rdata <= read_value;
-    bus_err   <= ~mapped;
+    bus_err   <= ~mapped | (bus_write & read_only);
   end
 
 endmodule
--- a/tb/mcw_ref_model.sv
+++ b/tb/mcw_ref_model.sv
@@ -39,9 +39,9 @@
 
   // ID: block name and revision field
   localparam bit [23:0] ID_NAME           = 24'h4D4357;
-  localparam bit [7:0]  ID_REVISION       = 8'h01;
+  localparam bit [7:0]  ID_REVISION       = 8'h02;
   localparam bit [31:0] ID_VALUE          = {ID_NAME, ID_REVISION};
-  localparam int        ADMIT_DEFAULT     = 160;
+  localparam int        ADMIT_DEFAULT     = 192;
   localparam int        BALANCE_DEFAULT   = 64;
 
   typedef enum int {END_OPEN, END_EOP, END_SOP, END_TOO_LONG} packet_end_e;
@@ -101,6 +101,13 @@
       return {addr[11:2], 2'b00} == ADDR_FREE_CELLS_MIN;
     endfunction
 
+    // ID, FREE_CELLS and STATUS, whose writes end with pslverr from release 2.3
+    static function bit read_only(bit [11:0] addr);
+      bit [11:0] word;
+      word = {addr[11:2], 2'b00};
+      return word == ADDR_ID || word == ADDR_FREE_CELLS || word == ADDR_STATUS;
+    endfunction
+
     // Counters, which a write clears
     static function bit counter(bit [11:0] addr);
       bit [11:0] word;
--- a/tb/topix_mcw_tb.sv
+++ b/tb/topix_mcw_tb.sv
@@ -1168,11 +1168,11 @@
     end
     check_config("errors: after unmapped accesses");
     apb_write(ADDR_ID, 32'h0, err);
-    if (err) fail("errors: write of the read-only ID ended with pslverr");
+    if (!err) fail("errors: write of the read-only ID ended without pslverr");
     apb_write(ADDR_FREE_CELLS, 32'h0, err);
-    if (err) fail("errors: write of the read-only FREE_CELLS ended with pslverr");
+    if (!err) fail("errors: write of the read-only FREE_CELLS ended without pslverr");
     apb_write(ADDR_STATUS, 32'h0, err);
-    if (err) fail("errors: write of the read-only STATUS ended with pslverr");
+    if (!err) fail("errors: write of the read-only STATUS ended without pslverr");
     apb_read(ADDR_FREE_CELLS_MIN | 12'h003, value, err);
     if (err) fail("errors: read of 0x017 (FREE_CELLS_MIN) ended with pslverr");
     model.check_free_min(value, "errors: read of 0x017");
@@ -1304,6 +1304,255 @@
       addr = (addr == ADDR_WRITER_CLAIMS) ? ADDR_PORT_CELLS_READ : addr + 12'd4;
     end
     $display("errors: counter sweep cleared %0d counters that held a count; empty:%s", held, empty);
+    test_registers();
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // Release 2.3: the ID, the reset value of ADMIT_THRESHOLD, and writes to the read-only registers,
+  // also where they meet a core reset
+
+  localparam int WRITE_CASES = 8;
+
+  // one register of each kind: the read-only ones, the configuration, FREE_CELLS_MIN, a counter and an
+  // unmapped word
+  function automatic bit [11:0] write_case_addr(int i);
+    case (i)
+      0:       return ADDR_ID;
+      1:       return ADDR_FREE_CELLS;
+      2:       return ADDR_STATUS;
+      3:       return ADDR_ADMIT_THRESHOLD;
+      4:       return ADDR_BALANCE_LIMIT;
+      5:       return ADDR_FREE_CELLS_MIN;
+      6:       return ADDR_CELLS_WRITTEN;
+      default: return 12'h018;
+    endcase
+  endfunction
+
+  function automatic bit write_ends_in_error(bit [11:0] addr);
+    return mcw_registers::read_only(addr) || !mcw_registers::mapped(addr);
+  endfunction
+
+  // write data: for the configuration a value other than the register's own, else any
+  function automatic bit [31:0] write_case_data(bit [11:0] addr);
+    if (addr == ADDR_ADMIT_THRESHOLD) return (model.admit_threshold == 300) ? 32'd310 : 32'd300;
+    if (addr == ADDR_BALANCE_LIMIT) return (model.balance_limit == 100) ? 32'd110 : 32'd100;
+    return bench.rng.next32();
+  endfunction
+
+  function automatic void write_taken(bit [11:0] addr, bit [31:0] data);
+    if (addr == ADDR_ADMIT_THRESHOLD) model.admit_threshold = int'(data[9:0]);
+    if (addr == ADDR_BALANCE_LIMIT) model.balance_limit = int'(data[8:0]);
+    if (mcw_registers::loadable(addr)) model.min_written(bench.quiet());
+    model.counter_written(addr);
+  endfunction
+
+  // the written register against the model
+  task automatic check_write_case(input bit [11:0] addr, input string where);
+    bit [31:0] value;
+    bit        err;
+    int        bank0;
+    int        bank1;
+    if (addr == ADDR_FREE_CELLS) begin
+      check_free_cells(where);
+    end else if (addr == ADDR_STATUS) begin
+      check_status(where);
+    end else if (mcw_registers::loadable(addr)) begin
+      read_free_cells(bank0, bank1, where);
+      check_free_min(where);
+    end else if (mcw_registers::mapped(addr)) begin
+      reg_expect(addr, where);
+    end else begin
+      apb_read(addr, value, err);
+      if (!err) fail($sformatf("%s: read of unmapped address 0x%03x ended without pslverr", where, addr));
+    end
+  endtask
+
+  // Each write with no reset near it. Cells are held in the buffer and descriptor credits are out, so
+  // FREE_CELLS, STATUS and the counter are not at their reset values.
+  task automatic writes_outside_resets(input string where);
+    bit [11:0] addr;
+    bit [31:0] data;
+    bit [31:0] rdata;
+    bit        err;
+    bit        aborted;
+    int        waits;
+    int        base;
+    base = bench.desc_log.size();
+    sched.automatic_requests = 0;
+    for (int i = 0; i < 12; i++) source.add_packet(1 + i % 3, 16'h0041, i + 1);
+    wait_quiet(where);
+    for (int i = 0; i <= WRITE_CASES; i++) begin
+      // the last write reaches STATUS with the byte bits of its address set
+      addr = (i < WRITE_CASES) ? write_case_addr(i) : (ADDR_STATUS | 12'h003);
+      data = write_case_data(addr);
+      apb.access(1'b1, addr, data, 1'b0, rdata, err, aborted, waits);
+      if (aborted) bench.register_error(where, "write abandoned without an APB reset:", addr);
+      if (err != write_ends_in_error(addr)) begin
+        fail($sformatf("%s: write of 0x%08x to 0x%03x (%s) ended with pslverr %0d", where, data, addr,
+                       mcw_registers::name({addr[11:2], 2'b00}), err));
+      end
+      if (!err) write_taken(addr, data);
+      check_write_case({addr[11:2], 2'b00}, where);
+      check_config(where);
+    end
+    check_counters(where, 0);
+    sched.automatic_requests = 1;
+    bench.request_all(16'h0041, base);
+    settle_and_check(where, 0);
+  endtask
+
+  // One write whose access meets a core reset that begins offset_ns after the access starts, or before
+  // it for a negative offset. The outcome is 0 for pslverr without wait states, 1 for pslverr after the
+  // crossing and 2 for an end without error.
+  task automatic write_meets_core_reset(input bit [11:0] addr, input real offset_ns, output int outcome);
+    bit [31:0] data;
+    bit [31:0] rdata;
+    bit        err;
+    bit        aborted;
+    int        waits;
+    realtime   access_end;
+    realtime   reset_start;
+    string     where;
+    where = $sformatf("registers: core reset %0.1f ns into a write of %s", offset_ns, mcw_registers::name(addr));
+    data  = write_case_data(addr);
+    @(posedge pclk);
+    #0.5;
+    fork
+      begin
+        if (offset_ns < 0.0) #(-offset_ns);
+        apb.access(1'b1, addr, data, 1'b1, rdata, err, aborted, waits);
+        access_end = $realtime;
+      end
+      begin
+        if (offset_ns > 0.0) #(offset_ns);
+        reset_start = $realtime;
+        reset_pulse(1, 0, 40.0, 0);
+      end
+    join
+    outcome = err ? ((waits == 1) ? 0 : 1) : 2;
+    if (aborted) fail($sformatf("%s: abandoned without an APB reset", where));
+    if (write_ends_in_error(addr) && !err) fail($sformatf("%s: ended without pslverr", where));
+    if (!err && reset_start < access_end - 30.0) begin
+      fail($sformatf("%s: ended without pslverr %0.1f ns after the reset began", where, access_end - reset_start));
+    end
+    if (offset_ns <= -20.0 && outcome != 0) begin
+      fail($sformatf("%s: an access 20 ns or more into the core reset ended after %0d cycles with pslverr %0d", where,
+                     waits, err));
+    end
+
+    // the core reset leaves the register at its reset value, whatever the write did before it
+    check_initial_credits(where);
+    check_write_case(addr, where);
+    if (addr != ADDR_ADMIT_THRESHOLD) reg_expect(ADDR_ADMIT_THRESHOLD, where);
+  endtask
+
+  // The reset swept across the write in steps of 1 ns, so that it begins in the core cycle in which the
+  // write reaches the core, and in each cycle around it
+  task automatic writes_meet_core_reset(input bit [11:0] addr);
+    int outcome;
+    int seen [3];
+    seen = '{0, 0, 0};
+    write_meets_core_reset(addr, -30.0, outcome);
+    seen[outcome]++;
+    write_meets_core_reset(addr, -20.0, outcome);
+    seen[outcome]++;
+    for (int offset = 0; offset <= 30; offset++) begin
+      write_meets_core_reset(addr, real'(offset), outcome);
+      seen[outcome]++;
+    end
+    write_meets_core_reset(addr, 40.0, outcome);
+    seen[outcome]++;
+    $display("registers: writes of %s across a core reset: %0d refused at once, %0d with pslverr after the crossing, %0d without error",
+             mcw_registers::name(addr), seen[0], seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0) begin
+      fail($sformatf("registers: case not reached: a write of %s refused, and one in flight ended by the core reset",
+                     mcw_registers::name(addr)));
+    end
+    if (!write_ends_in_error(addr) && seen[2] == 0) begin
+      fail($sformatf("registers: case not reached: a write of %s answered before the core reset", mcw_registers::name(addr)));
+    end
+  endtask
+
+  // One write that starts delay_ns after rst_n rises. While the APB side still sees the core reset, the
+  // write ends with pslverr without wait states; after that it is served as with no reset near it.
+  task automatic write_after_core_reset(input bit [11:0] addr, input real delay_ns, output bit served);
+    bit [31:0] data;
+    bit [31:0] rdata;
+    bit        err;
+    bit        aborted;
+    int        waits;
+    string     where;
+    where = $sformatf("registers: write of %s %0.1f ns after the core reset", mcw_registers::name(addr), delay_ns);
+    @(posedge pclk);
+    #0.5;
+    reset_pulse(1, 0, 40.0, 0);
+    #(delay_ns);
+    data = write_case_data(addr);
+    apb.access(1'b1, addr, data, 1'b1, rdata, err, aborted, waits);
+    served = !(err && waits == 1);
+    if (aborted) fail($sformatf("%s: abandoned without an APB reset", where));
+    if (served && err != write_ends_in_error(addr)) fail($sformatf("%s: served, and ended with pslverr %0d", where, err));
+    if (served && !err) write_taken(addr, data);
+    check_initial_credits(where);
+    check_write_case(addr, where);
+  endtask
+
+  task automatic writes_after_core_reset(input bit [11:0] addr);
+    bit served;
+    int refused_count;
+    int served_count;
+    refused_count = 0;
+    served_count  = 0;
+    for (int step = 0; step <= 12; step++) begin
+      write_after_core_reset(addr, 2.5 * step, served);
+      if (served) served_count++;
+      else refused_count++;
+    end
+    $display("registers: writes of %s just after a core reset: %0d refused, %0d served", mcw_registers::name(addr),
+             refused_count, served_count);
+    if (refused_count == 0 || served_count == 0) begin
+      fail($sformatf("registers: case not reached: a write of %s refused and one served after the core reset",
+                     mcw_registers::name(addr)));
+    end
+  endtask
+
+  // ADMIT_THRESHOLD after each reset alone and both together: the core reset sets it, the APB reset
+  // leaves it
+  task automatic threshold_after_reset(input bit core, input bit apb_side);
+    bit [31:0] value;
+    bit [31:0] expected;
+    string     where;
+    where = "registers: ADMIT_THRESHOLD after both resets";
+    if (!core) where = "registers: ADMIT_THRESHOLD after the APB reset";
+    if (!apb_side) where = "registers: ADMIT_THRESHOLD after the core reset";
+    reg_write(ADDR_ADMIT_THRESHOLD, 32'd300, where);
+    @(posedge pclk);
+    #0.5;
+    reset_pulse(core, apb_side, 40.0, 0);
+    if (core) check_initial_credits(where);
+    reg_read(ADDR_ADMIT_THRESHOLD, value, where);
+    expected = core ? 32'(ADMIT_DEFAULT) : 32'd300;
+    if (value !== expected) fail($sformatf("%s: reads %0d, expected %0d", where, value, expected));
+    model.admit_threshold = int'(expected);
+  endtask
+
+  task automatic test_registers();
+    bit [31:0] value;
+    bench.max_cycles = bench.cycle + 300000;
+    sched.automatic_requests = 1;
+    qm.target = 16;
+
+    reg_read(ADDR_ID, value, "registers");
+    if (value !== ID_VALUE) fail($sformatf("registers: ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));
+    threshold_after_reset(1, 0);
+    threshold_after_reset(0, 1);
+    threshold_after_reset(1, 1);
+
+    writes_outside_resets("registers: writes");
+    for (int i = 0; i < WRITE_CASES; i++) writes_meet_core_reset(write_case_addr(i));
+    for (int i = 0; i < WRITE_CASES; i++) writes_after_core_reset(write_case_addr(i));
+    bench.add_random_packets(300, 1, 6, 30);
+    settle_and_check("registers: traffic after the writes");
   endtask
 
   // One access across the crossing with a reset that starts a given time after the access
@@ -1980,6 +2229,7 @@
       "order":    test_order();
       "random":   test_random();
       "free_min": test_free_min();
+      "registers": test_registers();
       default:    fail($sformatf("unknown test %s", bench.test_name));
     endcase
     finish_bench();
