module event_admission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  sector_mask,
  input  logic [3:0]  u_hdr_valid,
  input  logic [47:0] u_hdr_event,
  input  logic [3:0]  v_hdr_valid,
  input  logic [47:0] v_hdr_event,
  input  logic        admission_stop,
  input  logic        config_pending,
  input  logic        event_sent,
  output logic [3:0]  evt_admit,
  output logic [3:0]  u_hdr_skip,
  output logic [3:0]  v_hdr_skip,
  output logic        adm_valid,
  output logic [11:0] adm_event,
  output logic        skip_round,
  output logic        pipeline_empty
);

  // links in the order u0, v0, u1, v1, ...
  logic [7:0]  link_valid;
  logic [7:0]  link_active;
  logic [11:0] link_event [8];

  for (genvar s = 0; s < 4; s++) begin : g_link
    assign link_valid[2*s]    = u_hdr_valid[s];
    assign link_valid[2*s+1]  = v_hdr_valid[s];
    assign link_active[2*s]   = ~sector_mask[s];
    assign link_active[2*s+1] = ~sector_mask[s];
    assign link_event[2*s]    = u_hdr_event[12*s +: 12];
    assign link_event[2*s+1]  = v_hdr_event[12*s +: 12];
  end

  // offer and agreement
  logic [7:0] link_ready;
  logic [7:0] link_agrees;
  logic       all_offered;
  logic       all_agree;

  for (genvar i = 0; i < 8; i++) begin : g_offer
    assign link_ready[i]  = link_valid[i] | ~link_active[i];
    assign link_agrees[i] = (link_event[i] == link_event[0]) | ~link_active[i];
  end

  assign all_offered = &link_ready;
  assign all_agree   = &link_agrees;

  // round control
  logic [2:0] holdoff;
  logic       scanning;
  logic [2:0] scan_link;
  logic       blocked;
  logic       admit;
  logic       scan_start;
  logic       scan_end;
  logic       skip;
  logic       flight_full;

  // the merge's event queue holds sixteen events, so no more are admitted while sixteen are in flight
  assign blocked    = admission_stop | config_pending | (holdoff != 3'd0) | flight_full;
  assign admit      = ~scanning & ~blocked & all_offered & all_agree;
  assign scan_start = ~scanning & ~blocked & all_offered & ~all_agree;
  assign scan_end   = scanning & (scan_link == 3'd0);
  assign skip       = scan_end & ~admission_stop & ~config_pending & all_offered;

  // newest number over the active links, one link a cycle
  logic [11:0] newest;
  logic [11:0] candidate;
  logic [11:0] distance;
  logic        candidate_newer;
  logic        newest_load;
  logic        newest_clk;

  assign candidate       = link_event[scan_link];
  assign distance        = candidate - newest;
  assign candidate_newer = (distance != 12'd0) & ~distance[11];
  assign newest_load     = scan_start | (scanning & ~scan_end & link_active[scan_link] & candidate_newer);

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_load),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest <= scan_start ? link_event[0] : candidate;
  end

  // a link that differs from the newest is older in any consistent set, and skipping it keeps
  // admission moving also when the numbers span half the range
  logic [7:0] link_skip;

  for (genvar i = 0; i < 8; i++) begin : g_skip
    assign link_skip[i] = link_active[i] & (link_event[i] != newest);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff    <= 3'd0;
      scanning   <= 1'b0;
      scan_link  <= 3'd0;
      evt_admit  <= 4'd0;
      u_hdr_skip <= 4'd0;
      v_hdr_skip <= 4'd0;
      adm_valid  <= 1'b0;
      skip_round <= 1'b0;
    end else begin
      if (admit | skip) begin
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
      if (scan_start) begin
        scanning  <= 1'b1;
        scan_link <= 3'd1;
      end else if (scanning) begin
        scanning  <= ~scan_end;
        scan_link <= scan_link + 3'd1;
      end
      evt_admit  <= admit ? ~sector_mask : 4'd0;
      u_hdr_skip <= skip ? {link_skip[6], link_skip[4], link_skip[2], link_skip[0]} : 4'd0;
      v_hdr_skip <= skip ? {link_skip[7], link_skip[5], link_skip[3], link_skip[1]} : 4'd0;
      adm_valid  <= admit;
      skip_round <= skip;
    end
  end

  // admitted event number
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    adm_event <= link_event[0];
  end

  // events in flight
  logic [7:0] in_flight;
  logic       flight_change;
  logic       flight_clk;

  assign flight_change = admit ^ event_sent;

  clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (flight_change),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 8'd0;
    end else begin
      in_flight <= admit ? in_flight + 8'd1 : in_flight - 8'd1;
    end
  end

  assign pipeline_empty = (in_flight == 8'd0);
  assign flight_full    = (in_flight >= 8'd16);

endmodule
