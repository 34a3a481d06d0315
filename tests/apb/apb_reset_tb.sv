// APB slave under an APB reset that meets the edge that starts an access
//
// The APB reset asserts asynchronously, so at the edge at which it arrives its paths to the slave's
// registers can settle differently. A simulation without delays cannot show that by itself, so this
// bench forces it: the hold gate's enable is held low at the edge that starts an access, as if the
// reset had reached the gate first, and presetn falls just after that edge, so that every other
// register takes its value as without the reset. The core side is modelled as the register unit's
// handshake (a two-flop synchronizer, an access register and the acknowledge) and logs every access
// that it carries out. The rule (Topix-MCW interface, Resets, and Topix-MCW specification, Clocks,
// resets and modes): under an APB reset the core carries out no access or exactly the one that
// software presented, never an old or mixed one.
//
// Cases: (1) the split at the starting edge, after a completed write: the core must carry out
// nothing; (2) the reset just after the edge that follows the starting edge: no access or exactly the
// presented one; (3) a write and a read after the resets, served as presented. Ends with
// APB_RESET PASS or APB_RESET FAIL.
`timescale 1ns/1ps

module apb_reset_tb;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        bus_req;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_write;
  logic        bus_ack = 1'b0;
  logic [31:0] bus_rdata = '0;

  always #5 pclk = ~pclk;
  always #0.5 clk = ~clk;

  mcw_apb_bridge u_bridge (
    .pclk      (pclk),
    .presetn   (presetn),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .core_rst  (1'b0),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .bus_req   (bus_req),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_write (bus_write),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .bus_err   (1'b0)
  );

  // core side: the register unit's handshake, logging each access that it carries out
  logic        req_meta = 1'b0;
  logic        req_sync = 1'b0;
  logic        access = 1'b0;
  bit          log_write [$];
  bit   [11:0] log_addr [$];
  bit   [31:0] log_data [$];

  always @(posedge clk) begin
    req_meta <= bus_req;
    req_sync <= req_meta;
    access   <= req_sync & ~bus_ack & ~access;
    if (access) begin
      bus_ack   <= 1'b1;
      bus_rdata <= {20'h5A5A0, bus_addr};
      log_write.push_back(bus_write);
      log_addr.push_back(bus_addr);
      log_data.push_back(bus_wdata);
    end else if (!req_sync) begin
      bus_ack <= 1'b0;
    end
  end

  int failures = 0;

  function automatic string access_text(bit write, bit [11:0] addr, bit [31:0] data);
    return write ? $sformatf("write of 0x%08x to 0x%03x", data, addr) : $sformatf("read of 0x%03x", addr);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("APB_RESET FAIL: %s", message);
  endtask

  // one access: setup phase after an edge, access phase after the next, ends at the edge with pready
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output bit err);
    int waits;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits   = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 40) begin
        fail($sformatf("%s: no pready in 40 cycles", access_text(write, addr, data)));
        break;
      end
    end while (!pready);
    rdata = prdata;
    err   = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_log(input int count, input string where);
    if (log_addr.size() != count) begin
      fail($sformatf("%s: the core carried out %0d accesses, expected %0d", where, log_addr.size(), count));
      for (int i = 0; i < log_addr.size(); i++) begin
        $display("  access %0d: %s", i, access_text(log_write[i], log_addr[i], log_data[i]));
      end
    end
  endtask

  task automatic expect_access(input int index, input bit write, input bit [11:0] addr, input bit [31:0] data,
                               input string where);
    if (index >= log_addr.size()) return;
    if (log_write[index] != write || log_addr[index] != addr || (write && log_data[index] != data)) begin
      fail($sformatf("%s: the core carried out a %s, software presented a %s", where,
                     access_text(log_write[index], log_addr[index], log_data[index]), access_text(write, addr, data)));
    end
  endtask

  task automatic apb_reset_for(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  bit [31:0] rdata;
  bit        err;
  int        logged;
  bit        started;

  initial begin
    // both sides idle after the APB reset
    #0.2;
    #(50.0);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // a write served as presented
    apb_access(1'b1, 12'h004, 32'h0000_0011, rdata, err);
    repeat (6) @(posedge pclk);
    expect_log(1, "first write");
    expect_access(0, 1'b1, 12'h004, 32'h0000_0011, "first write");
    if (err) fail("first write: pslverr");

    // (1) The reset reaches the hold gate first at the edge that starts the next access: the gate
    // stays shut, and presetn falls just after the edge.
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 12'h008;
    pwdata  = 32'h0000_0022;
    #8;
    started = u_bridge.start;
    force u_bridge.u_hold_gate.enable = 1'b0;
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    #0.1;
    release u_bridge.u_hold_gate.enable;
    #1;
    psel = 1'b0;
    #(40.0);
    presetn = 1'b1;
    if (!started) fail("case 1: the access did not start at the forced edge, so the case was not reached");
    repeat (10) @(posedge pclk);
    expect_log(1, "case 1: the reset split the starting edge");
    if (log_addr.size() > 1) expect_access(1, 1'b1, 12'h008, 32'h0000_0022, "case 1");

    // (2) The reset falls just after the edge that follows the starting edge: no access, or exactly
    // the presented one.
    logged = log_addr.size();
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = 12'h014;
    pwdata  = 32'h0000_0044;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    #0.1;
    presetn = 1'b0;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    #(40.0);
    presetn = 1'b1;
    repeat (10) @(posedge pclk);
    if (log_addr.size() > logged + 1) expect_log(logged + 1, "case 2");
    if (log_addr.size() > logged) expect_access(logged, 1'b1, 12'h014, 32'h0000_0044, "case 2");
    $display("case 2: the core carried out %0d access", log_addr.size() - logged);

    // (3) a write and a read after the resets, served as presented
    logged = log_addr.size();
    apb_access(1'b1, 12'h00C, 32'h0000_0033, rdata, err);
    if (err) fail("case 3: pslverr on the write");
    apb_access(1'b0, 12'h010, 32'h0, rdata, err);
    if (err) fail("case 3: pslverr on the read");
    if (rdata != 32'h5A5A_0010) fail($sformatf("case 3: the read returned 0x%08x", rdata));
    repeat (6) @(posedge pclk);
    expect_log(logged + 2, "case 3");
    expect_access(logged, 1'b1, 12'h00C, 32'h0000_0033, "case 3");
    expect_access(logged + 1, 1'b0, 12'h010, 32'h0, "case 3");

    if (failures == 0) $display("APB_RESET PASS: %0d accesses carried out by the core, each as presented", log_addr.size());
    else $display("APB_RESET FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #20000;
    $display("APB_RESET FAIL: watchdog");
    $finish;
  end

endmodule
