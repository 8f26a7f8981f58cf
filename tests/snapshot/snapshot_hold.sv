module snapshot_hold (
  input logic        snapshot_ready,
  input logic [63:0] status_snapshot,
  input logic [16:0] mbist_snapshot
);

  logic [80:0] held;
  int changes;

  initial begin
    held = 'x;
    changes = 0;
  end

  // the test clock samples the snapshot whenever snapshot_ready is 1, so a load must fall while it is 0
  always @(status_snapshot or mbist_snapshot) begin
    if (!$isunknown(held)) begin
      changes++;
      if (snapshot_ready !== 1'b0) begin
        $display("BENCH FAIL snapshot changed from %h to %h at %0.3f ns while snapshot_ready is %b", held,
                 {mbist_snapshot, status_snapshot}, $realtime, snapshot_ready);
        $error("BENCH FAIL snapshot changed while snapshot_ready is %b", snapshot_ready);
        $finish;
      end
    end
    held = {mbist_snapshot, status_snapshot};
  end

endmodule

bind jtag_tap snapshot_hold u_snapshot_hold (.*);
