`timescale 1ns / 1ps

module soest_tex_xprop_tb;

  // two reset synchronizer stages and the output register, and a cycle to spare
  localparam int SETTLE = 4;
  localparam int CYCLES = 300;

  logic        clk;
  logic        trk_clk;
  logic        jtag_tck;
  logic        rst_n;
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
  logic [20:0] scan_out;
  logic        jtag_tdo;

  initial begin
    clk = 1'b0;
    forever #3.676 clk = ~clk;
  end

  initial begin
    trk_clk = 1'b0;
    forever #3.937 trk_clk = ~trk_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    forever #20 jtag_tck = ~jtag_tck;
  end

  // idle words on every link, no tracks, the ROI port ready, the TAP idle in Test-Logic-Reset, scan off
  soest_tex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trk_clk        (trk_clk),
    .trk_rst_n      (rst_n),
    .strip0_u_valid (1'b1),
    .strip0_u_ready (strip0_u_ready),
    .strip0_u_data  (32'd0),
    .strip0_v_valid (1'b1),
    .strip0_v_ready (strip0_v_ready),
    .strip0_v_data  (32'd0),
    .strip1_u_valid (1'b1),
    .strip1_u_ready (strip1_u_ready),
    .strip1_u_data  (32'd0),
    .strip1_v_valid (1'b1),
    .strip1_v_ready (strip1_v_ready),
    .strip1_v_data  (32'd0),
    .strip2_u_valid (1'b1),
    .strip2_u_ready (strip2_u_ready),
    .strip2_u_data  (32'd0),
    .strip2_v_valid (1'b1),
    .strip2_v_ready (strip2_v_ready),
    .strip2_v_data  (32'd0),
    .strip3_u_valid (1'b1),
    .strip3_u_ready (strip3_u_ready),
    .strip3_u_data  (32'd0),
    .strip3_v_valid (1'b1),
    .strip3_v_ready (strip3_v_ready),
    .strip3_v_data  (32'd0),
    .trk_valid      (1'b0),
    .trk_ready      (trk_ready),
    .trk_data       (64'd0),
    .roi_valid      (roi_valid),
    .roi_ready      (1'b1),
    .roi_data       (roi_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (1'b1),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (rst_n)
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

  // every reset released together, on a clk edge
  initial begin
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE) begin
        check("strip0_u_ready", strip0_u_ready, cycle);
        check("strip0_v_ready", strip0_v_ready, cycle);
        check("strip1_u_ready", strip1_u_ready, cycle);
        check("strip1_v_ready", strip1_v_ready, cycle);
        check("strip2_u_ready", strip2_u_ready, cycle);
        check("strip2_v_ready", strip2_v_ready, cycle);
        check("strip3_u_ready", strip3_u_ready, cycle);
        check("strip3_v_ready", strip3_v_ready, cycle);
        check("trk_ready", trk_ready, cycle);
        check("roi_valid", roi_valid, cycle);
        check("jtag_tdo", jtag_tdo, cycle);
      end
    end

    if (checks == 0) begin
      $error("xprop: nothing was checked");
      $display("BENCH FAIL");
    end else if (failures == 0) begin
      $display("xprop: 11 control outputs known in cycles %0d to %0d after reset release", SETTLE, CYCLES);
      $display("BENCH PASS");
    end else begin
      $error("xprop: %0d unknown control outputs in %0d checks", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
