module track_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tables_loaded,
  input  logic [15:0] track_timeout,
  input  logic [31:0] match_window,
  input  logic [27:0] strip_proj,
  input  logic [27:0] strip_radius,
  input  logic        cur_valid,
  input  logic [11:0] cur_event,
  input  logic        assign_valid,
  input  logic [11:0] assign_event,
  output logic        assign_take,
  output logic        match_ready,
  output logic        match_open,
  output logic        match_end_ok,
  output logic        match_drop,
  input  logic [1:0]  mp_valid,
  input  logic [1:0]  mp_layer,
  input  logic [23:0] mp_phi,
  input  logic [23:0] mp_z,
  input  logic        me_pop,
  input  logic        me_valid,
  input  logic [11:0] me_event,
  input  logic        me_overflow,
  input  logic        me_uncorrectable,
  input  logic        me_unconfigured,
  input  logic        me_protocol_error,
  input  logic [11:0] me_points,
  input  logic [3:0]  me_sector_mask,
  input  logic [7:0]  slot_valid,
  input  logic [95:0] slot_event,
  input  logic [47:0] slot_count,
  input  logic [7:0]  slot_complete,
  input  logic        commit_valid,
  input  logic [11:0] commit_event,
  input  logic [4:0]  commit_index,
  input  logic [44:0] commit_track,
  output logic        close_valid,
  output logic [11:0] close_event,
  output logic        free_valid,
  output logic [11:0] free_event,
  output logic        win_rd_valid,
  input  logic        win_rd_ready,
  output logic [7:0]  win_rd_addr,
  input  logic        win_out_valid,
  input  logic [56:0] win_out_data,
  input  logic        win_out_uncorrectable,
  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [11:0] ev_event,
  output logic [5:0]  ev_track_count,
  output logic [2:0]  ev_slot,
  output logic        ev_timeout,
  output logic        ev_unconfigured,
  output logic        ev_uncorrectable,
  output logic        ev_overflow,
  output logic        ev_protocol_error,
  output logic [3:0]  ev_sector_mask,
  output logic [11:0] ev_points,
  input  logic [4:0]  best_rd_track,
  output logic        best_rd_has0,
  output logic signed [8:0] best_rd_dphi0,
  output logic        best_rd_has1,
  output logic signed [8:0] best_rd_dphi1,
  input  logic        ev_done,
  output logic        timeout_event
);

  // slot lookups
  function automatic logic slot_complete_of(input logic [11:0] number, input logic [7:0] valid,
                                            input logic [95:0] events, input logic [7:0] complete);
    logic [2:0] slot;
    slot = number[2:0];
    return valid[slot] & (events[12*slot +: 12] == number) & complete[slot];
  endfunction

  function automatic logic [5:0] slot_count_of(input logic [11:0] number, input logic [7:0] valid,
                                               input logic [95:0] events, input logic [47:0] counts);
    logic [2:0] slot;
    slot = number[2:0];
    return (valid[slot] & (events[12*slot +: 12] == number)) ? counts[6*slot +: 6] : 6'd0;
  endfunction

  // window sets, used alternately in admission order
  logic [1:0]  assigned;
  logic [11:0] event_of [2];
  logic [23:0] set_event;
  logic        assign_set;
  logic        head_set;
  logic        emit_set;
  logic [1:0]  set_clear;
  logic [1:0]  set_free;
  logic [1:0]  set_filled;
  logic [1:0]  set_uncorrectable;
  logic [1:0]  set_ready;
  logic [5:0]  assign_count;
  logic        win_wr_valid;
  logic        win_wr_set;
  logic [4:0]  win_wr_index;
  logic [47:0] win_wr_value;

  assign set_event    = {event_of[1], event_of[0]};
  assign assign_take  = assign_valid & ~assigned[assign_set];
  assign assign_count = slot_count_of(assign_event, slot_valid, slot_event, slot_count);

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        event_clk;
    logic [11:0] event_q;
    logic        ready_q;
    logic        assigned_q;

    assign set_clear[s] = assign_take & (assign_set == 1'(s));
    assign set_free[s]  = me_pop & (head_set == 1'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        assigned_q <= 1'b0;
        ready_q    <= 1'b0;
      end else begin
        if (set_clear[s]) begin
          assigned_q <= 1'b1;
        end else if (set_free[s]) begin
          assigned_q <= 1'b0;
        end
        ready_q <= assigned_q & set_filled[s] & slot_complete_of(event_q, slot_valid, slot_event, slot_complete);
      end
    end

    clock_gate u_event_gate (
      .clk         (clk),
      .enable      (set_clear[s]),
      .test_enable (scan_en),
      .gated_clk   (event_clk)
    );

    always_ff @(posedge event_clk) begin
      event_q <= assign_event;
    end

    assign assigned[s]  = assigned_q;
    assign event_of[s]  = event_q;
    assign set_ready[s] = ready_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_set <= 1'b0;
      head_set   <= 1'b0;
      emit_set   <= 1'b0;
    end else begin
      if (assign_take) begin
        assign_set <= ~assign_set;
      end
      if (me_pop) begin
        head_set <= ~head_set;
      end
      emit_set <= head_set;
    end
  end

  window_fill u_fill (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .strip_proj            (strip_proj),
    .strip_radius          (strip_radius),
    .set_assigned          (assigned),
    .set_event             (set_event),
    .head_set              (head_set),
    .assign_now            (assign_take),
    .assign_set            (assign_set),
    .assign_count          (assign_count),
    .set_free              (set_free),
    .commit_valid          (commit_valid),
    .commit_event          (commit_event),
    .commit_index          (commit_index),
    .commit_track          (commit_track),
    .win_rd_valid          (win_rd_valid),
    .win_rd_ready          (win_rd_ready),
    .win_rd_addr           (win_rd_addr),
    .win_out_valid         (win_out_valid),
    .win_out_data          (win_out_data),
    .win_out_uncorrectable (win_out_uncorrectable),
    .win_wr_valid          (win_wr_valid),
    .win_wr_set            (win_wr_set),
    .win_wr_index          (win_wr_index),
    .win_wr_value          (win_wr_value),
    .set_filled            (set_filled),
    .set_uncorrectable     (set_uncorrectable)
  );

  // track timeout of the merge's current event
  logic        current_complete;
  logic [15:0] wait_count;
  logic        timed_out;
  logic        waiting;
  logic        expired;
  logic        wait_clk;

  assign current_complete = slot_complete_of(cur_event, slot_valid, slot_event, slot_complete);
  assign waiting          = cur_valid & ~current_complete & ~timed_out & tables_loaded & ~me_pop;
  assign expired          = waiting & (wait_count == track_timeout);

  clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (waiting | me_pop),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 16'd0;
    end else if (me_pop) begin
      wait_count <= 16'd0;
    end else begin
      wait_count <= wait_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out     <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      timeout_event <= expired;
      if (me_pop) begin
        timed_out <= 1'b0;
      end else if (expired) begin
        timed_out <= 1'b1;
      end
    end
  end

  // merge control: points of the next event may follow an event end at once when the refit copy is free
  logic end_valid;
  logic end_pending;
  logic end_in_flight;
  logic read_free;
  logic outstanding;
  logic transfer;

  assign end_in_flight = me_valid | end_valid | end_pending;
  assign read_free     = ~ev_valid & ~outstanding;
  assign transfer      = (end_valid | end_pending) & read_free;
  assign match_ready   = assigned[head_set] & set_ready[head_set];
  assign match_open    = assigned[head_set] & (read_free | ~end_in_flight);
  assign match_end_ok  = assigned[head_set] & ~end_in_flight;
  assign match_drop    = timed_out | ~tables_loaded;

  // event end: own flags at the pop, merge flags one cycle later
  logic [11:0] end_event;
  logic [5:0]  end_track_count;
  logic        end_timeout;
  logic        end_set_uncorrectable;
  logic        end_unconfigured;
  logic        end_uncorrectable;
  logic        end_overflow;
  logic        end_protocol_error;
  logic [3:0]  end_sector_mask;
  logic [11:0] end_points;
  logic        pop_clk;
  logic        end_clk;
  logic [1:0]  cand_layer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid   <= 1'b0;
      end_pending <= 1'b0;
      cand_layer  <= 2'b0;
    end else begin
      end_valid   <= me_valid;
      cand_layer  <= mp_layer;
      end_pending <= (end_valid | end_pending) & ~transfer;
    end
  end

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (me_pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    end_track_count       <= slot_count_of(cur_event, slot_valid, slot_event, slot_count);
    end_timeout           <= timed_out;
    end_set_uncorrectable <= set_uncorrectable[head_set];
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (me_valid),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_event          <= me_event;
    end_unconfigured   <= me_unconfigured | ~tables_loaded;
    end_uncorrectable  <= me_uncorrectable | end_set_uncorrectable;
    end_overflow       <= me_overflow;
    end_protocol_error <= me_protocol_error;
    end_sector_mask    <= me_sector_mask;
    end_points         <= me_points;
  end

  // match lanes, one per track, clocked only while windows, points or a handover reach them
  logic [19:0] best_read [32];
  logic        points_q;
  logic        lanes_enable;
  logic        lanes_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_q <= 1'b0;
    end else begin
      points_q <= |mp_valid;
    end
  end

  // a lane's pass flags clear on the cycle after the last point, hence points_q
  assign lanes_enable = win_wr_valid | (|set_clear) | (|mp_valid) | points_q | transfer;

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  for (genvar t = 0; t < 32; t++) begin : g_lane
    match_lane #(.INDEX(t)) u_lane (
      .clk          (lanes_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .win_wr_valid (win_wr_valid),
      .win_wr_set   (win_wr_set),
      .win_wr_index (win_wr_index),
      .win_wr_value (win_wr_value),
      .set_clear    (set_clear),
      .emit_set     (emit_set),
      .pt_valid     (mp_valid),
      .pt_layer     (mp_layer),
      .pt_phi       (mp_phi),
      .pt_z         (mp_z),
      .match_window (match_window),
      .cand_layer   (cand_layer),
      .best_clear   (transfer),
      .best_read    (best_read[t])
    );
  end

  assign best_rd_has0  = best_read[best_rd_track][9];
  assign best_rd_dphi0 = best_read[best_rd_track][8:0];
  assign best_rd_has1  = best_read[best_rd_track][19];
  assign best_rd_dphi1 = best_read[best_rd_track][18:10];

  // handover to the refit
  logic handover_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid    <= 1'b0;
      outstanding <= 1'b0;
      close_valid <= 1'b0;
      free_valid  <= 1'b0;
    end else begin
      close_valid <= ev_valid & ev_ready;
      free_valid  <= ev_done & (outstanding | ev_valid);
      if (transfer) begin
        ev_valid <= 1'b1;
      end else if (ev_ready) begin
        ev_valid <= 1'b0;
      end
      if (ev_done) begin
        outstanding <= 1'b0;
      end else if (ev_valid & ev_ready) begin
        outstanding <= 1'b1;
      end
    end
  end

  assign close_event = ev_event;
  assign free_event  = ev_event;

  clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    ev_event          <= end_event;
    ev_track_count    <= end_track_count;
    ev_timeout        <= end_timeout & ~end_unconfigured;
    ev_unconfigured   <= end_unconfigured;
    ev_uncorrectable  <= end_uncorrectable;
    ev_overflow       <= end_overflow;
    ev_protocol_error <= end_protocol_error;
    ev_sector_mask    <= end_sector_mask;
    ev_points         <= end_points;
  end

  assign ev_slot = ev_event[2:0];

endmodule
