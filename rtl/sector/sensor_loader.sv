module sensor_loader (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   u_list_valid,
  output logic                   u_list_ready,
  input  logic [31:0]            u_list_data,
  input  logic                   v_list_valid,
  output logic                   v_list_ready,
  input  logic [31:0]            v_list_data,
  output logic                   v_rd_en,
  output logic [7:0]             v_rd_addr,
  input  logic                   v_rd_valid,
  input  logic [25:0]            v_rd_data,
  input  logic                   v_rd_uncorrectable,
  output logic                   v_event_done,
  output logic                   geo_rd_valid,
  input  logic                   geo_rd_ready,
  output logic [7:0]             geo_rd_addr,
  input  logic                   geo_out_valid,
  input  logic [56:0]            geo_out_data,
  input  logic                   geo_out_uncorrectable,
  output logic                   job_write,
  output logic [14:0]            job_data,
  input  logic                   job_room,
  output logic                   info_write,
  output logic [15:0]            info_data,
  input  logic                   info_room,
  input  logic                   release_valid,
  input  logic                   release_slot,
  output logic [1:0]             slot_loaded,
  output logic [1:0][5:0]        slot_sensor,
  output logic [1:0][4:0]        slot_count,
  output logic [1:0]             slot_uncorrectable,
  output logic [1:0][15:0][19:0] lanes,
  output logic [1:0][71:0]       geometry,
  output logic                   busy
);

  // list heads
  logic       u_end;
  logic       v_end;
  logic [5:0] u_sensor;
  logic [5:0] v_sensor;
  logic       both_valid;
  logic       pair_case;
  logic       end_case;
  logic       skip_u;
  logic       skip_v;

  assign u_end = u_list_data[31];
  assign v_end = v_list_data[31];
  assign u_sensor = u_list_data[5:0];
  assign v_sensor = v_list_data[5:0];
  assign both_valid = u_list_valid && v_list_valid;
  assign pair_case = both_valid && !u_end && !v_end && u_sensor == v_sensor;
  assign end_case = both_valid && u_end && v_end;
  assign skip_u = both_valid && !u_end && (v_end || u_sensor < v_sensor);
  assign skip_v = both_valid && !v_end && (u_end || v_sensor < u_sensor);

  // slot allocation
  logic       allocate_slot;
  logic [1:0] slot_busy;
  logic [1:0] slot_v_loaded;
  logic [1:0] slot_geometry_loaded;
  logic       v_can_start;
  logic       pair_go;
  logic       end_go;

  assign pair_go = pair_case && !slot_busy[allocate_slot] && v_can_start && !geo_rd_valid && job_room;
  assign end_go = end_case && v_can_start && job_room && info_room;
  assign u_list_ready = skip_u || pair_go || end_go;
  assign v_list_ready = skip_v || pair_go || end_go;

  assign job_write = pair_go || end_go;
  assign job_data = {end_go, allocate_slot, u_list_data[13:6], u_list_data[18:14]};
  assign info_write = end_go;
  assign info_data = {u_list_data[11:0], u_list_data[12], v_list_data[12], u_list_data[14] || v_list_data[14],
                      u_list_data[13] || v_list_data[13]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_slot <= 1'b0;
    end else if (pair_go) begin
      allocate_slot <= !allocate_slot;
    end
  end

  // v cluster reads
  logic       v_marker;
  logic [3:0] v_index;
  logic [3:0] v_remaining;
  logic       v_slot;
  logic       v_step;

  assign v_can_start = !v_rd_en || v_remaining == '0;
  assign v_step = v_rd_en && v_remaining != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_rd_en <= 1'b0;
      v_marker <= 1'b0;
    end else begin
      v_rd_en <= pair_go || v_step;
      v_marker <= end_go;
    end
  end

  engine_register #(.WIDTH(17)) u_v_issue_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (pair_go || v_step),
    .d      (pair_go ? {v_list_data[13:6], 4'd0, 4'(v_list_data[18:14] - 5'd1), allocate_slot}
                     : {v_rd_addr + 8'd1, v_index + 4'd1, v_remaining - 4'd1, v_slot}),
    .q      ({v_rd_addr, v_index, v_remaining, v_slot})
  );

  // v read tags, aligned with the bank's data three cycles on
  logic [3:1] v_tag_valid;
  logic [3:1] v_tag_marker;
  logic [3:0] v_tag_index [4];
  logic [3:0] v_tag_slot;
  logic [3:0] v_tag_last;

  assign v_tag_index[0] = v_index;
  assign v_tag_slot[0] = v_slot;
  assign v_tag_last[0] = v_remaining == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_tag_valid <= '0;
      v_tag_marker <= '0;
    end else begin
      v_tag_valid <= {v_tag_valid[2:1], v_rd_en};
      v_tag_marker <= {v_tag_marker[2:1], v_marker};
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_v_tag
    logic stage_valid;

    assign stage_valid = (k == 1) ? v_rd_en : v_tag_valid[k - 1];

    engine_register #(.WIDTH(6)) u_tag (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (stage_valid),
      .d      ({v_tag_index[k - 1], v_tag_slot[k - 1], v_tag_last[k - 1]}),
      .q      ({v_tag_index[k], v_tag_slot[k], v_tag_last[k]})
    );
  end

  assign v_event_done = v_tag_marker[3];

  // geometry reads, word 2n then 2n + 1
  logic       geometry_slot;
  logic [5:0] geometry_sensor;
  logic       geometry_word;
  logic       geometry_accept;
  logic [3:1] geometry_tag_valid;
  logic [3:0] geometry_tag_slot;
  logic [3:0] geometry_tag_word;

  assign geometry_accept = geo_rd_valid && geo_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_rd_valid <= 1'b0;
      geometry_tag_valid <= '0;
    end else begin
      if (pair_go) begin
        geo_rd_valid <= 1'b1;
      end else if (geometry_accept && geometry_word) begin
        geo_rd_valid <= 1'b0;
      end
      geometry_tag_valid <= {geometry_tag_valid[2:1], geometry_accept};
    end
  end

  engine_register #(.WIDTH(8)) u_geometry_issue_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (pair_go || geometry_accept),
    .d      (pair_go ? {u_sensor, 1'b0, allocate_slot} : {geometry_sensor, 1'b1, geometry_slot}),
    .q      ({geometry_sensor, geometry_word, geometry_slot})
  );

  assign geo_rd_addr = {1'b0, geometry_sensor, geometry_word};
  assign geometry_tag_slot[0] = geometry_slot;
  assign geometry_tag_word[0] = geometry_word;

  for (genvar k = 1; k < 4; k++) begin : g_geometry_tag
    logic stage_valid;

    assign stage_valid = (k == 1) ? geometry_accept : geometry_tag_valid[k - 1];

    always_ff @(posedge clk) begin
      if (stage_valid) begin
        geometry_tag_slot[k] <= geometry_tag_slot[k - 1];
        geometry_tag_word[k] <= geometry_tag_word[k - 1];
      end
    end
  end

  // slots with their lane buffer, geometry words and sensor fields
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic allocate;
    logic v_write;
    logic geometry_write;

    assign allocate = pair_go && allocate_slot == 1'(s);
    assign v_write = v_rd_valid && v_tag_slot[3] == 1'(s);
    assign geometry_write = geo_out_valid && geometry_tag_slot[3] == 1'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_busy[s] <= 1'b0;
        slot_v_loaded[s] <= 1'b0;
        slot_geometry_loaded[s] <= 1'b0;
        slot_uncorrectable[s] <= 1'b0;
      end else if (allocate) begin
        slot_busy[s] <= 1'b1;
        slot_v_loaded[s] <= 1'b0;
        slot_geometry_loaded[s] <= 1'b0;
        slot_uncorrectable[s] <= 1'b0;
      end else begin
        if (release_valid && release_slot == 1'(s)) begin
          slot_busy[s] <= 1'b0;
        end
        if (v_write && v_tag_last[3]) begin
          slot_v_loaded[s] <= 1'b1;
        end
        if (geometry_write && geometry_tag_word[3]) begin
          slot_geometry_loaded[s] <= 1'b1;
        end
        if ((v_write && v_rd_uncorrectable) || (geometry_write && geo_out_uncorrectable)) begin
          slot_uncorrectable[s] <= 1'b1;
        end
      end
    end

    assign slot_loaded[s] = slot_v_loaded[s] && slot_geometry_loaded[s];

    engine_register #(.WIDTH(11)) u_sensor_register (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (allocate),
      .d      ({u_sensor, v_list_data[18:14]}),
      .q      ({slot_sensor[s], slot_count[s]})
    );

    lane_buffer u_lanes (
      .clk        (clk),
      .scan_en    (scan_en),
      .write      (v_write),
      .write_index(v_tag_index[3]),
      .write_data (v_rd_data[19:0]),
      .entries    (lanes[s])
    );

    for (genvar w = 0; w < 2; w++) begin : g_word
      engine_register #(.WIDTH(36)) u_word (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (geometry_write && geometry_tag_word[3] == 1'(w)),
        .d      (geo_out_data[35:0]),
        .q      (geometry[s][36 * w +: 36])
      );
    end
  end

  assign busy = v_rd_en || v_marker || |v_tag_valid || |v_tag_marker || geo_rd_valid || |geometry_tag_valid
                || |slot_busy;

endmodule
