module track_fifo (
  input  logic        trk_clk,
  input  logic        trk_rst_n,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        traffic_hold,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [63:0] entry [DEPTH];

  // write side, trk_clk
  logic       write_reset;
  logic       write_ack;
  logic       write_aligned;
  logic       write_open;
  logic [3:0] read_gray_seen;
  logic       request_seen;
  logic       running_seen;
  logic       hold_seen;
  logic       push;
  logic [3:0] write_next;
  logic [3:0] used_next;

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_bit #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk   (trk_clk),
      .rst_n (trk_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  logic read_request;
  logic read_running;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_request_sync (
    .clk   (trk_clk),
    .rst_n (trk_rst_n),
    .d     (read_request),
    .q     (request_seen)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_running_sync (
    .clk   (trk_clk),
    .rst_n (trk_rst_n),
    .d     (read_running),
    .q     (running_seen)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_hold_sync (
    .clk   (trk_clk),
    .rst_n (trk_rst_n),
    .d     (traffic_hold),
    .q     (hold_seen)
  );

  // ready falls as soon as the read side stops or asks for a flush
  assign trk_ready  = write_open & running_seen & ~request_seen;
  assign push       = trk_valid & trk_ready;
  assign write_next = write_binary + {3'b0, push};
  assign used_next  = write_next - from_gray(read_gray_seen);

  always_ff @(posedge trk_clk or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      write_binary  <= 4'd0;
      write_gray    <= 4'd0;
      write_reset   <= 1'b1;
      write_ack     <= 1'b0;
      write_aligned <= 1'b0;
      write_open    <= 1'b0;
    end else begin
      if (request_seen) begin
        write_binary  <= 4'd0;
        write_gray    <= 4'd0;
        write_reset   <= 1'b0;
        write_ack     <= 1'b1;
        write_aligned <= 1'b0;
      end else begin
        write_binary <= write_next;
        write_gray   <= to_gray(write_next);
        write_ack    <= 1'b0;
        if (read_gray_seen == write_gray) begin
          write_aligned <= 1'b1;
        end
      end
      write_open <= ~write_reset & ~request_seen & write_aligned & ~hold_seen & ~used_next[3];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (trk_clk),
      .enable      (push & (write_binary[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= trk_data;
    end

    assign entry[i] = value;
  end

  // read side, clk
  logic [3:0] write_gray_seen;
  logic       reset_seen;
  logic       ack_seen;
  logic       read_release;
  logic       load;

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_bit #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );
  end

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_reset),
    .q     (reset_seen)
  );

  // after its own reset the read side trusts no acknowledge until it has seen one low
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_ack),
    .q     (ack_seen)
  );

  // the flush sees a write side reset one stage before the cleared pointer can arrive
  assign load = read_running & ~reset_seen & (write_gray_seen != read_gray) & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary  <= 4'd0;
      read_gray    <= 4'd0;
      read_request <= 1'b0;
      read_release <= 1'b0;
      read_running <= 1'b0;
      out_valid    <= 1'b0;
    end else if (read_running) begin
      if (reset_seen) begin
        read_binary  <= 4'd0;
        read_gray    <= 4'd0;
        read_running <= 1'b0;
        out_valid    <= 1'b0;
      end else begin
        if (load) begin
          read_binary <= read_binary + 4'd1;
          read_gray   <= to_gray(read_binary + 4'd1);
        end
        out_valid <= load | (out_valid & ~out_ready);
      end
    end else begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      out_valid   <= 1'b0;
      if (read_request) begin
        if (ack_seen & (write_gray_seen == 4'd0)) begin
          read_request <= 1'b0;
          read_release <= 1'b1;
        end
      end else if (read_release) begin
        if (!ack_seen) begin
          read_release <= 1'b0;
          read_running <= 1'b1;
        end
      end else if (!ack_seen) begin
        read_request <= 1'b1;
      end
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_binary[2:0]];
  end

endmodule
