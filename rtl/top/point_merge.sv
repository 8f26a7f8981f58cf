module point_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   pt_valid,
  output logic [3:0]   pt_ready,
  input  logic [255:0] pt_data,
  input  logic [3:0]   sector_mask,
  input  logic         adm_valid,
  input  logic [11:0]  adm_event,
  output logic         cur_valid,
  output logic [11:0]  cur_event,
  output logic         assign_valid,
  output logic [11:0]  assign_event,
  input  logic         assign_take,
  input  logic         free_valid,
  output logic         oldest_valid,
  output logic [11:0]  oldest_event,
  input  logic         match_ready,
  input  logic         match_open,
  input  logic         match_end_ok,
  input  logic         match_drop,
  output logic [1:0]   mp_valid,
  output logic [1:0]   mp_layer,
  output logic [23:0]  mp_phi,
  output logic [23:0]  mp_z,
  output logic         me_pop,
  output logic         me_valid,
  output logic [11:0]  me_event,
  output logic         me_overflow,
  output logic         me_uncorrectable,
  output logic         me_unconfigured,
  output logic         me_protocol_error,
  output logic [11:0]  me_points,
  output logic [3:0]   me_sector_mask,
  output logic         protocol_error_event
);

  // sector streams: fifo in the band above the sector, slice at the merge
  logic [3:0]  head_valid;
  logic [3:0]  head_ready;
  logic [25:0] head_data [4];

  for (genvar s = 0; s < 4; s++) begin : g_sector
    logic        fifo_valid;
    logic        fifo_ready;
    logic [25:0] fifo_data;

    merge_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .pt_valid  (pt_valid[s]),
      .pt_ready  (pt_ready[s]),
      .pt_data   (pt_data[64*s +: 64]),
      .out_valid (fifo_valid),
      .out_ready (fifo_ready),
      .out_data  (fifo_data)
    );

    point_slice #(.WIDTH(26)) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (fifo_valid),
      .in_ready  (fifo_ready),
      .in_data   (fifo_data),
      .out_valid (head_valid[s]),
      .out_ready (head_ready[s]),
      .out_data  (head_data[s])
    );
  end

  // admission order
  logic pop_event;

  event_queue #(.DEPTH(16)) u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (adm_valid),
    .push_event   (adm_event),
    .head_valid   (cur_valid),
    .head_event   (cur_event),
    .pop          (pop_event),
    .assign_valid (assign_valid),
    .assign_event (assign_event),
    .assign_take  (assign_take),
    .free         (free_valid),
    .oldest_valid (oldest_valid),
    .oldest_event (oldest_event)
  );

  // event state
  logic [3:0]  closed;
  logic        flag_overflow;
  logic        flag_uncorrectable;
  logic        flag_unconfigured;
  logic        flag_protocol;
  logic [11:0] point_count;
  logic [1:0]  priority_sector;

  logic [3:0] open;
  logic [3:0] is_point;
  logic [3:0] is_trailer;
  logic       drop_all;
  logic       pass_points;
  logic       flow;
  logic       finish;

  assign drop_all    = match_drop | flag_unconfigured;
  assign pass_points = match_ready & ~drop_all;
  assign flow        = match_open & (pass_points | drop_all);
  assign finish      = cur_valid & (&(closed | sector_mask)) & match_end_ok & (match_ready | drop_all);
  assign pop_event   = finish;
  assign me_pop      = finish;

  for (genvar s = 0; s < 4; s++) begin : g_decode
    assign open[s]       = cur_valid & ~closed[s] & ~sector_mask[s];
    assign is_point[s]   = head_valid[s] & head_data[s][25];
    assign is_trailer[s] = head_valid[s] & ~head_data[s][25];
  end

  // round robin over point heads, two a cycle
  logic [3:0] candidate;
  logic [3:0] rotated;
  logic [1:0] first_offset;
  logic [1:0] second_offset;
  logic       first_found;
  logic       second_found;
  logic [1:0] first_sector;
  logic [1:0] second_sector;
  logic [3:0] point_take;

  assign candidate = {4{flow}} & open & is_point;
  assign rotated   = 4'({candidate, candidate} >> priority_sector);

  always_comb begin
    first_found   = 1'b0;
    second_found  = 1'b0;
    first_offset  = 2'd0;
    second_offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        second_offset = first_offset;
        second_found  = first_found;
        first_offset  = 2'(i);
        first_found   = 1'b1;
      end
    end
  end

  assign first_sector  = priority_sector + first_offset;
  assign second_sector = priority_sector + second_offset;

  always_comb begin
    point_take = 4'b0;
    if (first_found) begin
      point_take[first_sector] = 1'b1;
    end
    if (second_found) begin
      point_take[second_sector] = 1'b1;
    end
  end

  // trailers: all at once, but one with a protocol error a cycle so that each is counted
  logic [3:0] trailer_candidate;
  logic [3:0] trailer_error;
  logic [3:0] trailer_take;
  logic [3:0] trailer_flags [4];
  logic [3:0] trailer_mismatch;
  logic [3:0] taken_flags;
  logic       taken_mismatch;

  assign trailer_candidate = open & is_trailer;

  for (genvar s = 0; s < 4; s++) begin : g_trailer
    assign trailer_error[s]    = trailer_candidate[s] & head_data[s][0];
    assign trailer_flags[s]    = head_data[s][3:0];
    assign trailer_mismatch[s] = head_data[s][15:4] != cur_event;
  end

  assign trailer_take = (trailer_candidate & ~trailer_error) | (trailer_error & (~trailer_error + 4'd1));

  always_comb begin
    taken_flags    = 4'b0;
    taken_mismatch = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (trailer_take[s]) begin
        taken_flags    = taken_flags | trailer_flags[s];
        taken_mismatch = taken_mismatch | trailer_mismatch[s];
      end
    end
  end

  assign head_ready = point_take | trailer_take;

  // merged points: those passed to matching, none of a dropped event
  logic [1:0]  emit;
  logic [1:0]  points_passed;
  logic [12:0] point_sum;

  assign emit          = {second_found, first_found} & {2{pass_points}};
  assign points_passed = {1'b0, emit[0]} + {1'b0, emit[1]};
  assign point_sum     = {1'b0, point_count} + {11'b0, points_passed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed               <= 4'b0;
      flag_overflow        <= 1'b0;
      flag_uncorrectable   <= 1'b0;
      flag_unconfigured    <= 1'b0;
      flag_protocol        <= 1'b0;
      priority_sector      <= 2'd0;
      protocol_error_event <= 1'b0;
    end else begin
      protocol_error_event <= taken_flags[0];
      if (finish) begin
        closed             <= 4'b0;
        flag_overflow      <= 1'b0;
        flag_uncorrectable <= 1'b0;
        flag_unconfigured  <= 1'b0;
        flag_protocol      <= 1'b0;
      end else begin
        closed             <= closed | trailer_take;
        flag_overflow      <= flag_overflow | taken_flags[3];
        flag_uncorrectable <= flag_uncorrectable | taken_flags[2];
        flag_unconfigured  <= flag_unconfigured | taken_flags[1];
        flag_protocol      <= flag_protocol | taken_flags[0] | taken_mismatch;
      end
      if (first_found) begin
        priority_sector <= (second_found ? second_sector : first_sector) + 2'd1;
      end
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (finish | emit[0]),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= 12'd0;
    end else if (finish) begin
      point_count <= 12'd0;
    end else begin
      point_count <= point_sum[12] ? 12'hFFF : point_sum[11:0];
    end
  end

  // merged points, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mp_valid <= 2'b0;
      me_valid <= 1'b0;
    end else begin
      mp_valid <= emit;
      me_valid <= finish;
    end
  end

  logic [1:0] point_clk;
  logic [1:0] point_sector [2];

  assign point_sector[0] = first_sector;
  assign point_sector[1] = second_sector;

  for (genvar p = 0; p < 2; p++) begin : g_point
    logic [24:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (emit[p]),
      .test_enable (scan_en),
      .gated_clk   (point_clk[p])
    );

    always_ff @(posedge point_clk[p]) begin
      value <= head_data[point_sector[p]][24:0];
    end

    assign mp_layer[p]        = value[24];
    assign mp_phi[12*p +: 12] = value[23:12];
    assign mp_z[12*p +: 12]   = value[11:0];
  end

  // event end, registered
  logic end_clk;

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    me_event          <= cur_event;
    me_overflow       <= flag_overflow;
    me_uncorrectable  <= flag_uncorrectable;
    me_unconfigured   <= flag_unconfigured;
    me_protocol_error <= flag_protocol;
    me_points         <= point_count;
    me_sector_mask    <= sector_mask;
  end

endmodule
