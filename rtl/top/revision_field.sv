module revision_field #(
  parameter logic [3:0] VALUE = 4'h1
) (
  output logic [3:0] version
);

  // each bit has both tie cells placed, so a metal-only revision can move the bit to the other one
  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign version[i] = VALUE[i] ? high : low;
  end

endmodule
