module track_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        trk_clk,
  input  logic        trk_rst_n,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  input  logic        traffic_hold,
  input  logic        store_clear,
  output logic        st_wr_valid,
  input  logic        st_wr_ready,
  output logic [7:0]  st_wr_addr,
  output logic [56:0] st_wr_data,
  output logic [7:0]  slot_valid,
  output logic [95:0] slot_event,
  output logic [47:0] slot_count,
  output logic [7:0]  slot_complete,
  output logic        commit_valid,
  output logic [11:0] commit_event,
  output logic [4:0]  commit_index,
  output logic [44:0] commit_track,
  input  logic        close_valid,
  input  logic [11:0] close_event,
  input  logic        free_valid,
  input  logic [11:0] free_event,
  input  logic        oldest_valid,
  input  logic [11:0] oldest_event,
  output logic        late_track,
  output logic        track_stored
);

  function automatic logic newer(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return (difference != 12'd0) & ~difference[11];
  endfunction

  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;

  track_fifo u_fifo (
    .trk_clk      (trk_clk),
    .trk_rst_n    (trk_rst_n),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .trk_data     (trk_data),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .traffic_hold (traffic_hold),
    .out_valid    (fifo_valid),
    .out_ready    (fifo_ready),
    .out_data     (fifo_data)
  );

  logic [11:0] event_of [8];

  // decision on the fifo head
  logic [11:0] track_event;
  logic [2:0]  track_slot;
  logic        finished_any;
  logic [11:0] last_finished;
  logic        late;
  logic        slot_hit;
  logic        slot_free;
  logic        stage_free;
  logic        accept;
  logic        claim;
  logic [4:0]  track_position;

  // oldest admitted event not yet freed
  logic        floor_valid;
  logic [11:0] floor_event;
  logic [11:0] floor_before;
  logic        floor_ahead;
  logic        finish_load;

  // write stage
  logic        stage_valid;
  logic        stage_write;
  logic [11:0] stage_event;
  logic        stage_last;
  logic [4:0]  stage_index;
  logic [4:0]  stage_position;
  logic [44:0] stage_track;
  logic        stage_done;

  assign track_event = fifo_data[63:52];
  assign track_slot  = track_event[2:0];
  assign late        = finished_any & ~newer(track_event, last_finished);
  assign slot_hit    = slot_valid[track_slot] & (event_of[track_slot] == track_event);
  assign slot_free   = ~slot_valid[track_slot];
  assign stage_done  = stage_valid & (~stage_write | st_wr_ready);
  assign stage_free  = ~stage_valid | stage_done;
  assign accept      = fifo_valid & ~late & (slot_hit | slot_free) & stage_free;
  assign claim       = accept & slot_free;
  assign fifo_ready  = accept | (fifo_valid & late);

  // tracks are written in arrival order within their slot, so the first count words are the event's
  // own also after a track was lost. The stored word keeps its index.
  assign track_position = claim ? 5'd0
                        : slot_count[6*track_slot +: 5] + 5'(stage_done & stage_write & (stage_event[2:0] == track_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_any <= 1'b0;
      late_track   <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      if (finish_load) begin
        finished_any <= 1'b1;
      end
      late_track <= fifo_valid & late;
      // a track taken but not yet written when BIST empties the store goes with the store's contents
      if (store_clear) begin
        stage_valid <= 1'b0;
      end else if (accept) begin
        stage_valid <= 1'b1;
      end else if (stage_done) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // every event older than the oldest admitted one not yet freed is finished, because admission
  // never goes back. The copy lags a cycle, which only delays a release.
  logic floor_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
    end else begin
      floor_valid <= oldest_valid;
    end
  end

  clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (oldest_valid),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    floor_event <= oldest_event;
  end

  assign floor_before = floor_event - 12'd1;
  assign floor_ahead  = floor_valid & (~finished_any | newer(floor_before, last_finished));
  assign finish_load  = close_valid | floor_ahead;

  // newest finished event: closed, or passed over by admission
  logic finished_clk;

  clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (finish_load),
    .test_enable (scan_en),
    .gated_clk   (finished_clk)
  );

  // a closed event is not yet freed, so it is never older than the floor
  always_ff @(posedge finished_clk) begin
    last_finished <= close_valid ? close_event : floor_before;
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_write    <= ~fifo_data[50];
    stage_event    <= track_event;
    stage_last     <= fifo_data[51];
    stage_index    <= fifo_data[49:45];
    stage_position <= track_position;
    stage_track    <= fifo_data[44:0];
  end

  assign st_wr_valid = stage_valid & stage_write;
  assign st_wr_addr  = {stage_event[2:0], stage_position};
  assign st_wr_data  = {stage_event[5:0], stage_last, stage_index, stage_track};

  // slots
  logic       commit;
  logic [2:0] commit_slot;

  assign commit      = stage_done;
  assign commit_slot = stage_event[2:0];

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic        valid_q;
    logic [11:0] event_q;
    logic [5:0]  count_q;
    logic [5:0]  expect_q;
    logic        last_q;
    logic        complete_q;
    logic        release_slot;
    logic        claim_here;
    logic        commit_here;
    logic [5:0]  count_next;
    logic [5:0]  expect_next;
    logic        last_next;
    logic        event_clk;
    logic        count_clk;

    assign release_slot = store_clear | (free_valid & valid_q & ~newer(event_q, free_event))
                        | (floor_valid & valid_q & newer(floor_event, event_q));
    assign claim_here   = claim & (track_slot == 3'(i));
    assign commit_here  = commit & (commit_slot == 3'(i));
    assign count_next   = count_q + {5'b0, stage_write};
    assign expect_next  = stage_last ? (stage_write ? {1'b0, stage_index} + 6'd1 : 6'd0) : expect_q;
    assign last_next    = last_q | stage_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (release_slot) begin
        valid_q <= 1'b0;
      end else if (claim_here) begin
        valid_q <= 1'b1;
      end
    end

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (claim_here),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_q <= track_event;
    end

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (claim_here | commit_here),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q    <= 6'd0;
        expect_q   <= 6'd0;
        last_q     <= 1'b0;
        complete_q <= 1'b0;
      end else if (claim_here) begin
        count_q    <= 6'd0;
        expect_q   <= 6'd0;
        last_q     <= 1'b0;
        complete_q <= 1'b0;
      end else begin
        count_q    <= count_next;
        expect_q   <= expect_next;
        last_q     <= last_next;
        complete_q <= last_next & (count_next == expect_next);
      end
    end

    assign event_of[i]            = event_q;
    assign slot_valid[i]          = valid_q;
    assign slot_complete[i]       = complete_q;
    assign slot_event[12*i +: 12] = event_q;
    assign slot_count[6*i +: 6]   = count_q;
  end

  // stored tracks, one cycle after the write
  logic commit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit & stage_write;
    end
  end

  assign track_stored = commit_valid;

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit & stage_write),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_event <= stage_event;
    commit_index <= stage_index;
    commit_track <= stage_track;
  end

endmodule
