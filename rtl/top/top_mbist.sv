module top_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_request,
  output logic        admission_stop,
  input  logic        pipeline_empty,
  output logic        traffic_hold,
  output logic [3:0]  sector_bist_start,
  input  logic [3:0]  sector_bist_done,
  input  logic [11:0] sector_bist_fail,
  output logic        tables_invalidate,
  output logic [16:0] mbist_status,
  output logic        store_bist_hold,
  output logic        store_bist_en,
  output logic        store_bist_men,
  output logic        store_bist_wen,
  output logic        store_bist_ren,
  output logic [7:0]  store_bist_addr,
  output logic [63:0] store_bist_din,
  input  logic [63:0] store_bist_dout,
  output logic        pixel_bist_hold,
  output logic        pixel_bist_en,
  output logic        pixel_bist_men,
  output logic        pixel_bist_wen,
  output logic        pixel_bist_ren,
  output logic [7:0]  pixel_bist_addr,
  output logic [47:0] pixel_bist_din,
  input  logic [47:0] pixel_bist_dout
);

  typedef enum logic [2:0] {
    IDLE,
    DRAINING,
    HOLDING,
    TESTING,
    SETTLING,
    RELEASING
  } state_t;

  state_t      state;
  logic [3:0]  wait_count;
  logic        request_seen;
  logic        request_pending;
  logic        request_taken;
  logic        start;
  logic        store_running;
  logic        store_done;
  logic        store_fail;
  logic        pixel_running;
  logic        pixel_done;
  logic        pixel_fail;
  logic        all_done;
  logic        engines_idle;
  logic        status_done;
  logic [13:0] status_fail;

  // a request raised again while the previous run winds down is kept for the next one
  assign request_taken = (state == IDLE) & bist_request & (request_pending | ~request_seen);

  // the request outlives rst_n, as the TAP's register and its synchronizer do, so what has been seen of it
  // has no reset either. while rst_n is low both flags only clear, when the request is withdrawn: a level
  // that stood before rst_n counts as served, and one raised while rst_n is low starts a run after the
  // release. power-on clears them, since jtag_trst_n clears the request within the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen    <= request_seen & bist_request;
      request_pending <= request_pending & bist_request;
    end else begin
      request_seen    <= bist_request;
      request_pending <= bist_request & ~request_taken & (request_pending | ~request_seen);
    end
  end

  assign all_done     = (&sector_bist_done) & store_done & pixel_done;
  assign engines_idle = ~(|sector_bist_done) & ~store_running & ~store_done & ~pixel_running & ~pixel_done;

  // sequencer
  // pipeline_empty is trusted only after admission_stop has had four cycles to reach config_decode.
  // the sector engines are not visible until done, so settling waits 16 cycles for their exit guards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      wait_count        <= 4'd0;
      admission_stop    <= 1'b0;
      traffic_hold      <= 1'b0;
      start             <= 1'b0;
      tables_invalidate <= 1'b0;
      status_done       <= 1'b0;
    end else begin
      tables_invalidate <= 1'b0;
      wait_count        <= (wait_count == 4'd15) ? wait_count : wait_count + 4'd1;

      case (state)
        IDLE: begin
          if (request_taken) begin
            state          <= DRAINING;
            wait_count     <= 4'd0;
            admission_stop <= 1'b1;
            status_done    <= 1'b0;
          end
        end

        DRAINING: begin
          if (!bist_request) begin
            state      <= SETTLING;
            wait_count <= 4'd0;
          end else if (wait_count >= 4'd3 && pipeline_empty) begin
            state        <= HOLDING;
            wait_count   <= 4'd0;
            traffic_hold <= 1'b1;
          end
        end

        HOLDING: begin
          if (!bist_request) begin
            state      <= SETTLING;
            wait_count <= 4'd0;
          end else if (wait_count == 4'd3) begin
            state <= TESTING;
            start <= 1'b1;
          end
        end

        TESTING: begin
          if (all_done || !bist_request) begin
            state       <= SETTLING;
            wait_count  <= 4'd0;
            start       <= 1'b0;
            status_done <= all_done;
          end
        end

        SETTLING: begin
          if (wait_count == 4'd15 && engines_idle) begin
            state             <= RELEASING;
            tables_invalidate <= 1'b1;
          end
        end

        default: begin
          state          <= IDLE;
          admission_stop <= 1'b0;
          traffic_hold   <= 1'b0;
        end
      endcase
    end
  end

  assign sector_bist_start = {4{start}};
  assign store_bist_hold   = traffic_hold;
  assign pixel_bist_hold   = traffic_hold;

  // failures of a completed run, cleared by the next request
  logic fail_enable;
  logic fail_clk;

  assign fail_enable = request_taken | ((state == TESTING) & all_done);

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (fail_enable),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_fail <= 14'd0;
    end else if (state == IDLE) begin
      status_fail <= 14'd0;
    end else begin
      status_fail <= {pixel_fail, store_fail, sector_bist_fail};
    end
  end

  assign mbist_status = {status_fail, |status_fail, status_done, state != IDLE};

  // track store and pixel table engines
  march_engine #(.WIDTH(64)) u_store_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .running   (store_running),
    .done      (store_done),
    .fail      (store_fail),
    .bist_en   (store_bist_en),
    .bist_men  (store_bist_men),
    .bist_wen  (store_bist_wen),
    .bist_ren  (store_bist_ren),
    .bist_addr (store_bist_addr),
    .bist_din  (store_bist_din),
    .bist_dout (store_bist_dout)
  );

  march_engine #(.WIDTH(48)) u_pixel_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .running   (pixel_running),
    .done      (pixel_done),
    .fail      (pixel_fail),
    .bist_en   (pixel_bist_en),
    .bist_men  (pixel_bist_men),
    .bist_wen  (pixel_bist_wen),
    .bist_ren  (pixel_bist_ren),
    .bist_addr (pixel_bist_addr),
    .bist_din  (pixel_bist_din),
    .bist_dout (pixel_bist_dout)
  );

endmodule
