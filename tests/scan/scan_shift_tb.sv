`timescale 1ns/1ps

// Scan shift through every chain of the scan-inserted netlist
module scan_shift_tb;

  localparam int  CHAINS      = 12;
  localparam int  APB_CHAIN   = 11;
  localparam real PERIOD_NS   = 10.0;
  localparam real APB_SKEW_NS = 3.0;

  // clocks at the shift rate, pclk apart from clk so that a chain crossing the clocks shows
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(APB_SKEW_NS);
    forever #(PERIOD_NS / 2) pclk = ~pclk;
  end

  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // Functional inputs are unknown, so the shift is seen to depend on none of them. The resets are
  // held inactive, as a tester holds them.
  topix_mcw dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    (1'bx),
    .in_ready    (),
    .in_data     ('x),
    .in_sop      (1'bx),
    .in_eop      (1'bx),
    .in_bytes    ('x),
    .in_bitmap   ('x),
    .req_valid   ('x),
    .req_head    ('x),
    .req_cells   ('x),
    .req_seq     ('x),
    .req_credit  (),
    .clr_valid   (1'bx),
    .clr_ready   (),
    .clr_head    ('x),
    .clr_cells   ('x),
    .clr_seq     ('x),
    .clr_mask    ('x),
    .desc_valid  (),
    .desc_head   (),
    .desc_length (),
    .desc_seq    (),
    .desc_bitmap (),
    .desc_error  (),
    .desc_credit (1'bx),
    .rd_valid    (),
    .rd_data     (),
    .rd_mask     (),
    .rd_eop      (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .paddr       ('x),
    .psel        (1'bx),
    .penable     (1'bx),
    .pwrite      (1'bx),
    .pwdata      ('x),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every macro's memory enables must stay low while scan_en is 1, so that a shift neither reads
  // nor writes the arrays. The enables are listed from the netlist.
  wire [23:0] macro_enables;
  int         enable_faults;
  int         enable_checks;

  scan_macro_enables macros (.enables(macro_enables));

  always @(negedge clk) begin
    enable_checks++;
    if (macro_enables !== '0) begin
      enable_faults++;
      if (enable_faults <= 4) begin
        $display("macro enables %b while scan_en is 1 (at %0t)", macro_enables, $time);
      end
    end
  end

  // chain lengths and polarities, traced from the netlist
  int length    [CHAINS];
  int inverted  [CHAINS];
  int checked   [CHAINS];
  int mismatches[CHAINS];
  int zeros     [CHAINS];
  int measured  [CHAINS];
  int pattern_length;
  int core_cycles;
  int apb_cycles;
  bit core_done;
  bit apb_done;

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain]) ||
          length[chain] < 1) begin
        $error("SCAN SHIFT FAIL: no length or polarity for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_length = longest + 128;
    core_cycles = pattern_length + longest - 1;
    apb_cycles = pattern_length + length[APB_CHAIN] - 1;
  end

  // Pattern of a chain: alternating bits, a walking one, a walking zero, then bits from a hash of
  // the chain and the index, so that a chain crossed into another's output shows.
  function automatic logic pattern(int chain, int index);
    logic [31:0] mix;
    if (index < 0 || index >= pattern_length) begin
      return 1'b0;
    end
    if (index < 32) begin
      return index[0];
    end
    if (index < 64) begin
      return index == 48;
    end
    if (index < 96) begin
      return index != 80;
    end
    mix = index * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // After shift edge n, scan_out of a chain of length L holds pattern bit n - L + 1. The walking
  // one, pattern bit 48 after 16 zeros, also measures the length without the traced one.
  function automatic void check(int chain, int edge_count);
    int index;
    logic expected;
    logic observed;
    observed = scan_out[chain] ^ inverted[chain][0];
    if (observed === 1'b1 && zeros[chain] >= 16 && measured[chain] < 0) begin
      measured[chain] = edge_count - 48 + 1;
    end
    zeros[chain] = observed === 1'b0 ? zeros[chain] + 1 : 0;
    index = edge_count - length[chain] + 1;
    if (index < 0 || index >= pattern_length) begin
      return;
    end
    expected = pattern(chain, index) ^ inverted[chain][0];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 4) begin
        $display("chain %0d: bit %0d of the pattern came out as %b, expected %b (edge %0d)",
                 chain, index, scan_out[chain], expected, edge_count);
      end
    end
  endfunction

  // shift on clk, chains 0 to 10
  initial begin
    #1;
    for (int chain = 0; chain < APB_CHAIN; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edge_count = 0; edge_count < core_cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < APB_CHAIN; chain++) begin
        check(chain, edge_count);
        scan_in[chain] = pattern(chain, edge_count + 1);
      end
    end
    core_done = 1'b1;
  end

  // shift on pclk, chain 11
  initial begin
    #1;
    scan_in[APB_CHAIN] = pattern(APB_CHAIN, 0);
    for (int edge_count = 0; edge_count < apb_cycles; edge_count++) begin
      @(posedge pclk);
      @(negedge pclk);
      check(APB_CHAIN, edge_count);
      scan_in[APB_CHAIN] = pattern(APB_CHAIN, edge_count + 1);
    end
    apb_done = 1'b1;
  end

  // result
  initial begin
    int failed;
    wait (core_done && apb_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops traced, %5d measured, %s, %5d bits checked, %0d mismatches",
               chain, length[chain], measured[chain], inverted[chain] ? "inverting" : "not inverting",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_length || measured[chain] != length[chain]) begin
        failed++;
      end
    end
    $display("macro enables: %0d cycles checked, %0d with an enable not at 0", enable_checks, enable_faults);
    if (enable_faults != 0 || enable_checks == 0) begin
      failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains, or the macro enables", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 100_000);
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
