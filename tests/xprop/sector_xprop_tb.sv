`timescale 1ns / 1ps

module sector_xprop_tb;

  // as at the top: two reset synchronizer stages, the output register and a cycle to spare
  localparam int SETTLE = 4;
  localparam int CYCLES = 300;

  logic        clk;
  logic        rst_n;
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
  logic [3:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever #3.676 clk = ~clk;
  end

  // idle words on both links, every consumer ready, no configuration, no BIST, scan off
  sector dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .packet_rst_n      (rst_n),
    .sector_id         (2'd0),
    .masked            (1'b0),
    .strip_u_valid     (1'b1),
    .strip_u_ready     (strip_u_ready),
    .strip_u_data      (32'd0),
    .strip_v_valid     (1'b1),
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
    .pt_ready          (1'b1),
    .pt_data           (pt_data),
    .cfg_up_valid      (cfg_up_valid),
    .cfg_up_ready      (1'b1),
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
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(string name, logic value, int cycle);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("xprop: %s is %b in cycle %0d after reset release", name, value, cycle);
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE) begin
        check("strip_u_ready", strip_u_ready, cycle);
        check("strip_v_ready", strip_v_ready, cycle);
        check("u_hdr_valid", u_hdr_valid, cycle);
        check("v_hdr_valid", v_hdr_valid, cycle);
        check("pt_valid", pt_valid, cycle);
        check("cfg_up_valid", cfg_up_valid, cycle);
        check("cfg_ready", cfg_ready, cycle);
        check("ecc_corrected", ecc_corrected, cycle);
        check("ecc_uncorrectable", ecc_uncorrectable, cycle);
        check("bist_done", bist_done, cycle);
        check("bist_fail[0]", bist_fail[0], cycle);
        check("bist_fail[1]", bist_fail[1], cycle);
        check("bist_fail[2]", bist_fail[2], cycle);
      end
    end

    if (checks == 0) begin
      $error("xprop: nothing was checked");
      $display("BENCH FAIL");
    end else if (failures == 0) begin
      $display("xprop: 13 control outputs known in cycles %0d to %0d after reset release", SETTLE, CYCLES);
      $display("BENCH PASS");
    end else begin
      $error("xprop: %0d unknown control outputs in %0d checks", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
