module point_convert (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   token_valid,
  input  logic                   token_end,
  input  logic                   token_found,
  input  logic                   token_last,
  input  logic                   token_slot,
  input  logic                   token_uncorrectable,
  input  logic [3:0]             token_u_index,
  input  logic [3:0]             token_v_index,
  input  logic [9:0]             token_u_strip,
  input  logic [1:0][15:0][19:0] lanes,
  input  logic [1:0][71:0]       geometry,
  input  logic [1:0][5:0]        slot_sensor,
  input  logic [1:0]             slot_uncorrectable,
  input  logic [15:0]            event_info,
  output logic                   info_take,
  output logic                   word_valid,
  output logic [60:0]            word,
  output logic                   retire_empty,
  output logic                   release_valid,
  output logic                   release_slot,
  output logic                   active
);

  // token stages (end, found, last, slot, uncorrectable, u index, v index)
  logic [3:1]  stage_valid;
  logic [12:0] stage [4];
  logic [3:0]  stage_slot;
  logic [2:0]  stage_point;
  logic        final_end;
  logic        final_found;
  logic        final_last;
  logic        final_uncorrectable;

  assign stage[0] = {token_end, token_found, token_last, token_slot, token_uncorrectable, token_u_index, token_v_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], token_valid};
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_stage
    engine_register #(.WIDTH(13)) u_stage (
      .clk    (clk),
      .scan_en(scan_en),
      .enable ((k == 1) ? token_valid : stage_valid[k - 1]),
      .d      (stage[k - 1]),
      .q      (stage[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign stage_slot[k] = stage[k][9];
  end

  assign stage_point[0] = token_valid && token_found;
  assign stage_point[1] = stage_valid[1] && stage[1][11];
  assign stage_point[2] = stage_valid[2] && stage[2][11];
  assign final_end = stage[3][12];
  assign final_found = stage[3][11];
  assign final_last = stage[3][10];
  assign final_uncorrectable = stage[3][8];

  // local coordinates
  logic [9:0]  v_strip;
  logic [10:0] lx;
  logic [10:0] ly;

  assign v_strip = lanes[token_slot][token_v_index][19:10];

  engine_register #(.WIDTH(22)) u_local_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (stage_point[0]),
    .d      ({{1'b0, token_u_strip} + {1'b0, v_strip}, {1'b0, token_u_strip} - {1'b0, v_strip}}),
    .q      ({lx, ly})
  );

  // coefficients czu and czv for z, then cpu and cpv for phi
  logic [71:0]       geometry_0;
  logic [71:0]       geometry_1;
  logic [71:0]       geometry_2;
  logic [71:0]       geometry_3;
  logic signed [11:0] coefficient_lx;
  logic signed [11:0] coefficient_ly;

  assign geometry_0 = geometry[stage_slot[0]];
  assign geometry_1 = geometry[stage_slot[1]];
  assign geometry_2 = geometry[stage_slot[2]];
  assign geometry_3 = geometry[stage_slot[3]];

  engine_register #(.WIDTH(24)) u_coefficient_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (stage_point[0] || stage_point[1]),
    .d      (stage_point[0] ? {geometry_0[35:24], geometry_0[47:36]} : {geometry_1[59:48], geometry_1[71:60]}),
    .q      ({coefficient_lx, coefficient_ly})
  );

  // products, one pair a cycle
  // only bits 21 to 10 of a sum are used, so each product keeps its low 22 bits
  logic signed [23:0] product_lx_full;
  logic signed [23:0] product_ly_full;
  logic [21:0]        product_lx;
  logic [21:0]        product_ly;

  assign product_lx_full = coefficient_lx * $signed({1'b0, lx});
  assign product_ly_full = coefficient_ly * $signed({ly[10], ly});

  engine_register #(.WIDTH(44)) u_product_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (stage_point[1] || stage_point[2]),
    .d      ({product_lx_full[21:0], product_ly_full[21:0]}),
    .q      ({product_lx, product_ly})
  );

  // z, with the local coordinates kept for the word
  logic [21:0] z_sum;
  logic [11:0] z;
  logic [10:0] word_lx;
  logic [10:0] word_ly;

  assign z_sum = {geometry_2[11:0], 10'd0} + product_lx + product_ly;

  engine_register #(.WIDTH(34)) u_z_register (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (stage_point[2]),
    .d      ({z_sum[21:10], lx, ly}),
    .q      ({z, word_lx, word_ly})
  );

  // phi and the word
  logic [21:0] phi_sum;
  logic [7:0]  event_points;
  logic        event_uncorrectable;
  logic [59:0] point_word;
  logic [59:0] trailer_word;

  assign phi_sum = {geometry_3[23:12], 10'd0} + product_lx + product_ly;
  assign point_word = {slot_sensor[stage_slot[3]], stage[3][7:0], phi_sum[21:10], z, word_lx, word_ly};
  assign trailer_word = {event_info[15:2], event_uncorrectable, event_info[1:0], event_points, 35'd0};

  assign word_valid = stage_valid[3] && (final_end || final_found);
  assign word = {final_end, final_end ? trailer_word : point_word};
  assign retire_empty = stage_valid[3] && !final_end && !final_found;
  assign release_valid = stage_valid[3] && !final_end && final_last;
  assign release_slot = stage_slot[3];
  assign info_take = stage_valid[3] && final_end;

  // event totals for the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_points <= '0;
      event_uncorrectable <= 1'b0;
    end else if (stage_valid[3]) begin
      if (final_end) begin
        event_points <= '0;
        event_uncorrectable <= 1'b0;
      end else begin
        event_points <= event_points + 8'(final_found);
        event_uncorrectable <= event_uncorrectable || final_uncorrectable || slot_uncorrectable[stage_slot[3]];
      end
    end
  end

  assign active = token_valid || |stage_valid;

endmodule
