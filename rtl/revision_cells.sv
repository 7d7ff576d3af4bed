// Revision number of the ID register, bits 7:0, from eight revision cells. Each bit has a kit tie-high and a
// tie-low cell side by side, and only the one that matches the bit's value drives it; the other's output stays
// open. A metal-only change sets a bit to the other value by moving that one connection to the partner cell,
// and no base layer changes. The flow keeps all sixteen cells (dont_touch before its floorplan stage) and
// places them beside the register file's read logic.
module revision_cells #(
  parameter logic [7:0] REVISION = 8'h03
) (
  output logic [7:0] revision
);

  revision_bit #(.VALUE(REVISION[0])) u_bit0 (.value(revision[0]));
  revision_bit #(.VALUE(REVISION[1])) u_bit1 (.value(revision[1]));
  revision_bit #(.VALUE(REVISION[2])) u_bit2 (.value(revision[2]));
  revision_bit #(.VALUE(REVISION[3])) u_bit3 (.value(revision[3]));
  revision_bit #(.VALUE(REVISION[4])) u_bit4 (.value(revision[4]));
  revision_bit #(.VALUE(REVISION[5])) u_bit5 (.value(revision[5]));
  revision_bit #(.VALUE(REVISION[6])) u_bit6 (.value(revision[6]));
  revision_bit #(.VALUE(REVISION[7])) u_bit7 (.value(revision[7]));

endmodule

// One revision bit: the pair u_high and u_low, of which the cell named by VALUE drives the bit.
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  assign value = VALUE ? high : low;

endmodule
