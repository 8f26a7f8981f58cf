`timescale 1ns / 1ps

module soest_tex_scan_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic        strip0_u_ready;
  logic        strip0_v_ready;
  logic        strip1_u_ready;
  logic        strip1_v_ready;
  logic        strip2_u_ready;
  logic        strip2_v_ready;
  logic        strip3_u_ready;
  logic        strip3_v_ready;
  logic        trk_ready;
  logic        roi_valid;
  logic [47:0] roi_data;
  logic        jtag_tdo;

  scan_flush #(.CHAINS(21)) u_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both scan clocks from the tester's shift clock, the TAP held in reset, functional inputs at rest
  soest_tex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trk_clk        (clk),
    .trk_rst_n      (rst_n),
    .strip0_u_valid (1'b0),
    .strip0_u_ready (strip0_u_ready),
    .strip0_u_data  (32'd0),
    .strip0_v_valid (1'b0),
    .strip0_v_ready (strip0_v_ready),
    .strip0_v_data  (32'd0),
    .strip1_u_valid (1'b0),
    .strip1_u_ready (strip1_u_ready),
    .strip1_u_data  (32'd0),
    .strip1_v_valid (1'b0),
    .strip1_v_ready (strip1_v_ready),
    .strip1_v_data  (32'd0),
    .strip2_u_valid (1'b0),
    .strip2_u_ready (strip2_u_ready),
    .strip2_u_data  (32'd0),
    .strip2_v_valid (1'b0),
    .strip2_v_ready (strip2_v_ready),
    .strip2_v_data  (32'd0),
    .strip3_u_valid (1'b0),
    .strip3_u_ready (strip3_u_ready),
    .strip3_u_data  (32'd0),
    .strip3_v_valid (1'b0),
    .strip3_v_ready (strip3_v_ready),
    .strip3_v_data  (32'd0),
    .trk_valid      (1'b0),
    .trk_ready      (trk_ready),
    .trk_data       (64'd0),
    .roi_valid      (roi_valid),
    .roi_ready      (1'b0),
    .roi_data       (roi_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .jtag_tck       (1'b0),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (1'b0)
  );

endmodule
