`timescale 1ns / 1ps

module sector_scan_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        strip_u_ready;
  logic        strip_v_ready;
  logic        u_hdr_valid;
  logic [11:0] u_hdr_event;
  logic        v_hdr_valid;
  logic [11:0] v_hdr_event;
  logic        pt_valid;
  logic [63:0] pt_data;
  logic        cfg_up_valid;
  logic [31:0] cfg_up_data;
  logic        cfg_ready;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic        bist_done;
  logic [2:0]  bist_fail;

  scan_flush #(.CHAINS(4)) u_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // functional inputs rest at 0
  sector dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .packet_rst_n      (rst_n),
    .sector_id         (2'd0),
    .masked            (1'b0),
    .strip_u_valid     (1'b0),
    .strip_u_ready     (strip_u_ready),
    .strip_u_data      (32'd0),
    .strip_v_valid     (1'b0),
    .strip_v_ready     (strip_v_ready),
    .strip_v_data      (32'd0),
    .u_hdr_valid       (u_hdr_valid),
    .u_hdr_event       (u_hdr_event),
    .v_hdr_valid       (v_hdr_valid),
    .v_hdr_event       (v_hdr_event),
    .evt_admit         (1'b0),
    .u_hdr_skip        (1'b0),
    .v_hdr_skip        (1'b0),
    .pt_valid          (pt_valid),
    .pt_ready          (1'b0),
    .pt_data           (pt_data),
    .cfg_up_valid      (cfg_up_valid),
    .cfg_up_ready      (1'b0),
    .cfg_up_data       (cfg_up_data),
    .cfg_valid         (1'b0),
    .cfg_ready         (cfg_ready),
    .cfg_addr          (16'd0),
    .cfg_data          (32'd0),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bist_start        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
