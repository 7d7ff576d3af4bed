// Bond pad: metal only, its pin joins the pad cell to the bond wire.
module bondpad_70x70 (
  input pad
);
endmodule
