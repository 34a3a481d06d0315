// Integrated clock gate, open while scan_en is 1
//
// DRIVE is the gate's drive size. A gate at the top of a subtree (the tree builder buffers below
// it) takes 2; a leaf gate, which drives its cluster of registers with no buffer below it, takes 4,
// and the clock-pin slew limit then holds its cluster to about 18 registers.
module mcw_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gclk)
    );
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (scan_en),
      .GCLK (gclk)
    );
  end else begin : g_bad_drive
    $error("mcw_clock_gate: DRIVE is 2 or 4");
  end

endmodule
