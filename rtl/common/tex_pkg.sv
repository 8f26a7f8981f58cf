package tex_pkg;

  localparam int LANES = 8;

endpackage
