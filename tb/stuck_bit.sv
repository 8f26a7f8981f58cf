// one per macro, because the force names the macro's own module to reach its read data pins

module stuck_bit_2p_256x32 (input logic clk);
  string path;
  string seen;
  bit held = 0;

  initial path = stuck_bit_pkg::plain($sformatf("%m"));

  always @(negedge clk) begin
    if (stuck_bit_pkg::target != seen) begin
      seen = stuck_bit_pkg::target;
      if (stuck_bit_pkg::chosen(path)) begin
        force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT] = stuck_bit_pkg::value;
        held = 1;
        $display("stuck bit: %s A_DOUT[%0d] at %b", path, stuck_bit_pkg::BIT, stuck_bit_pkg::value);
      end else if (held) begin
        release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT];
        held = 0;
      end
    end
  end
endmodule

module stuck_bit_1p_256x64 (input logic clk);
  string path;
  string seen;
  bit held = 0;

  initial path = stuck_bit_pkg::plain($sformatf("%m"));

  always @(negedge clk) begin
    if (stuck_bit_pkg::target != seen) begin
      seen = stuck_bit_pkg::target;
      if (stuck_bit_pkg::chosen(path)) begin
        force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT] = stuck_bit_pkg::value;
        held = 1;
        $display("stuck bit: %s A_DOUT[%0d] at %b", path, stuck_bit_pkg::BIT, stuck_bit_pkg::value);
      end else if (held) begin
        release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT];
        held = 0;
      end
    end
  end
endmodule

module stuck_bit_1p_256x48 (input logic clk);
  string path;
  string seen;
  bit held = 0;

  initial path = stuck_bit_pkg::plain($sformatf("%m"));

  always @(negedge clk) begin
    if (stuck_bit_pkg::target != seen) begin
      seen = stuck_bit_pkg::target;
      if (stuck_bit_pkg::chosen(path)) begin
        force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT] = stuck_bit_pkg::value;
        held = 1;
        $display("stuck bit: %s A_DOUT[%0d] at %b", path, stuck_bit_pkg::BIT, stuck_bit_pkg::value);
      end else if (held) begin
        release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[stuck_bit_pkg::BIT];
        held = 0;
      end
    end
  end
endmodule
