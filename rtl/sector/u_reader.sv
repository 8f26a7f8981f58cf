module u_reader #(
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               job_valid,
  input  logic [14:0]        job_data,
  output logic               job_take,
  output logic               u_rd_en,
  output logic [7:0]         u_rd_addr,
  input  logic               u_rd_valid,
  input  logic [25:0]        u_rd_data,
  input  logic               u_rd_uncorrectable,
  input  logic [COUNT_W-1:0] fifo_count,
  output logic               fifo_write,
  output logic [27:0]        fifo_data,
  output logic               u_event_done,
  output logic               busy
);

  logic       job_end;
  logic       job_slot;
  logic [7:0] job_address;
  logic [3:0] job_final;
  logic [3:0] index;
  logic       issue;
  logic       job_last;

  assign job_end = job_data[14];
  assign job_slot = job_data[13];
  assign job_address = job_data[12:5];
  assign job_final = 4'(job_data[4:0] - 5'd1);

  // reads in flight and words in the fifo stay within its depth
  logic [3:0] stage_busy;
  logic [3:0] stage_marker;
  logic [3:1] stage_valid;
  logic [2:0] in_flight;

  assign stage_busy = {stage_valid, u_rd_en} | stage_marker;
  assign in_flight = 3'(stage_busy[0]) + 3'(stage_busy[1]) + 3'(stage_busy[2]) + 3'(stage_busy[3]);
  assign issue = job_valid && (COUNT_W + 1)'(fifo_count) + (COUNT_W + 1)'(in_flight) < (COUNT_W + 1)'(DEPTH);
  assign job_last = index == job_final;
  assign job_take = issue && (job_end || job_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      u_rd_en <= 1'b0;
      stage_valid <= '0;
      stage_marker <= '0;
    end else begin
      if (issue && !job_end) begin
        index <= job_last ? '0 : index + 1'b1;
      end
      u_rd_en <= issue && !job_end;
      stage_valid <= {stage_valid[2:1], u_rd_en};
      stage_marker <= {stage_marker[2:0], issue && job_end};
    end
  end

  // read tags, aligned with the bank's data three cycles on
  logic [5:0] tag [4];

  engine_register #(.WIDTH(14)) u_issue_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (issue && !job_end),
    .d      ({job_address + {4'd0, index}, job_slot, index, job_last}),
    .q      ({u_rd_addr, tag[0]})
  );

  for (genvar k = 1; k < 4; k++) begin : g_tag
    engine_register #(.WIDTH(6)) u_tag (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (stage_busy[k - 1]),
      .d      (tag[k - 1]),
      .q      (tag[k])
    );
  end

  assign fifo_write = u_rd_valid || stage_marker[3];
  assign fifo_data = {stage_marker[3], tag[3], u_rd_uncorrectable, u_rd_data[19:0]};
  assign u_event_done = stage_marker[3];
  assign busy = |stage_busy;

endmodule
