// Metal-programmable revision. Each bit comes from an ID cell: a tie-high and a
// tie-low cell placed abutting in the layout, with the bit's net joined to one
// of the two outputs. A new value is a change of that join on Metal1 or Metal2
// and Via1 inside the pairs, with the base layers kept. The kit cells' own
// simulation models give the value; VALUE states which output each bit takes.
module efp_revision #(
  parameter logic [3:0] VALUE = 4'd3
) (
  output logic [3:0] revision
);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low  (.L_LO(low));

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
