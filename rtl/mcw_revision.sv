// Revision field of the ID register, one tie cell a bit
//
// Each bit is a tie cell of its own, instantiated here so that it stays a cell beside the register
// read multiplexer through synthesis and the layout flow (which keep it under dont_touch), and the
// multiplexer reads real inputs. A later revision is made in metal only: the loads of a bit move to a
// tie of the other polarity in the spare group beside the multiplexer (Topix-MCW specification,
// Spare cells and the revision field).
module mcw_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_one
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[i])
      );
    end else begin : g_zero
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[i])
      );
    end
  end

endmodule
