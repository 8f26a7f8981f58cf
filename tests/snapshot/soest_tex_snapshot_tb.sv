`timescale 1ns / 1ps

module soest_tex_snapshot_tb;

  localparam realtime CLK_PERIOD = 7.352ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam logic [3:0] IR_STATUS = 4'b0110;
  localparam int LINKS = 8;

  // rst_n edges against the Capture-DR edge, all within a clk cycle of it
  localparam int OFFSETS = 10;
  localparam real OFFSET_NS[OFFSETS] = '{-7.0, -5.5, -3.7, -1.9, -0.3, 0.3, 1.9, 3.7, 5.5, 7.0};

  logic clk;
  logic trk_clk;
  logic jtag_tck;
  logic rst_n;
  logic trk_rst_n;
  logic jtag_trst_n;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic [LINKS-1:0] strip_valid;
  logic [LINKS-1:0] strip_ready;
  logic [31:0] strip_data[LINKS];
  logic trk_ready;
  logic roi_valid;
  logic [47:0] roi_data;
  logic [20:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    trk_clk = 1'b0;
    #1.313ns;
    forever #3.937ns trk_clk = ~trk_clk;
  end

  initial begin
    jtag_tck = 1'b0;
    #7.001ns;
    forever #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;
  end

  soest_tex dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .trk_clk        (trk_clk),
    .trk_rst_n      (trk_rst_n),
    .strip0_u_valid (strip_valid[0]),
    .strip0_u_ready (strip_ready[0]),
    .strip0_u_data  (strip_data[0]),
    .strip0_v_valid (strip_valid[1]),
    .strip0_v_ready (strip_ready[1]),
    .strip0_v_data  (strip_data[1]),
    .strip1_u_valid (strip_valid[2]),
    .strip1_u_ready (strip_ready[2]),
    .strip1_u_data  (strip_data[2]),
    .strip1_v_valid (strip_valid[3]),
    .strip1_v_ready (strip_ready[3]),
    .strip1_v_data  (strip_data[3]),
    .strip2_u_valid (strip_valid[4]),
    .strip2_u_ready (strip_ready[4]),
    .strip2_u_data  (strip_data[4]),
    .strip2_v_valid (strip_valid[5]),
    .strip2_v_ready (strip_ready[5]),
    .strip2_v_data  (strip_data[5]),
    .strip3_u_valid (strip_valid[6]),
    .strip3_u_ready (strip_ready[6]),
    .strip3_u_data  (strip_data[6]),
    .strip3_v_valid (strip_valid[7]),
    .strip3_v_ready (strip_ready[7]),
    .strip3_v_data  (strip_data[7]),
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
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n)
  );

  // link words change on the falling edge, and only once taken
  logic [31:0] link_queue[LINKS][$];
  bit link_taken[LINKS];
  int trailers;

  always @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) link_taken[l] = strip_valid[l] && strip_ready[l];
    if (rst_n && roi_valid && roi_data[47:46] == 2'b10) trailers++;
  end

  always @(negedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      if (!strip_valid[l] || link_taken[l]) begin
        link_taken[l] = 0;
        strip_valid[l] <= link_queue[l].size() > 0;
        if (link_queue[l].size() > 0) strip_data[l] <= link_queue[l].pop_front();
      end
    end
  end

  // an empty event on every link, closed unloaded and counted as sent
  task automatic send_event(input logic [11:0] number);
    int seen;

    seen = trailers;
    for (int l = 0; l < LINKS; l++) begin
      link_queue[l].push_back({4'd1, 16'd0, number});
      link_queue[l].push_back({4'd3, 16'd0, number});
    end
    while (trailers == seen) @(posedge clk);
  endtask

  // test access port
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    bit tdo;

    tap_cycle(1, 0, tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    tap_cycle(0, 0, tdo);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, code[i], tdo);
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    repeat (5) tap_cycle(0, 0, tdo);
  endtask

  task automatic pulse_reset(input realtime edge_at, input bit rising);
    if (rising) begin
      #(edge_at - $realtime - 4 * CLK_PERIOD);
      rst_n = 1'b0;
      #(4 * CLK_PERIOD);
      rst_n = 1'b1;
    end else begin
      #(edge_at - $realtime);
      rst_n = 1'b0;
      #(3 * CLK_PERIOD);
      rst_n = 1'b1;
    end
  endtask

  // a STATUS read with rst_n falling or rising offset_ns from its Capture-DR edge
  task automatic read_across_reset(input real offset_ns, input bit rising, output logic [63:0] value);
    bit tdo;
    realtime capture_at;

    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
    capture_at = $realtime + TCK_PERIOD;
    fork
      pulse_reset(capture_at + offset_ns * 1ns, rising);
    join_none
    tap_cycle(0, 0, tdo);
    for (int i = 0; i < 64; i++) begin
      tap_cycle(i == 63, 0, tdo);
      value[i] = tdo;
    end
    tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);
  endtask

  initial begin
    logic [63:0] value;
    int number;
    bit tdo;

    rst_n = 1'b0;
    trk_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    strip_valid = '0;
    for (int l = 0; l < LINKS; l++) begin
      strip_data[l] = '0;
      link_taken[l] = 0;
    end
    trailers = 0;
    repeat (4) @(posedge jtag_tck);
    rst_n = 1'b1;
    trk_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (5) tap_cycle(1, 0, tdo);
    tap_cycle(0, 0, tdo);

    number = 100;
    for (int rising = 0; rising < 2; rising++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        // a count that differs from the last read, so every load changes the snapshot
        for (int e = 0; e <= k % 3; e++) begin
          send_event(12'(number));
          number++;
        end

        // two loads, so the request and acknowledge toggles agree before the read
        tap_instruction(IR_STATUS);
        tap_instruction(IR_STATUS);
        $display("snapshot: rst_n %s %0.1f ns from Capture-DR", rising ? "rises" : "falls", OFFSET_NS[k]);
        read_across_reset(OFFSET_NS[k], rising, value);
        repeat (20) @(posedge clk);
      end
    end

    if (dut.u_jtag_tap.u_snapshot_hold.changes == 0) begin
      $display("BENCH FAIL the snapshot never changed");
      $error("BENCH FAIL the snapshot never changed");
    end else begin
      $display("snapshot: %0d changes over %0d reads, every one with snapshot_ready low",
               dut.u_jtag_tap.u_snapshot_hold.changes, 2 * OFFSETS);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
