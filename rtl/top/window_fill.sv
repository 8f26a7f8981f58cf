module window_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [27:0] strip_proj,
  input  logic [27:0] strip_radius,
  input  logic [1:0]  set_assigned,
  input  logic [23:0] set_event,
  input  logic        head_set,
  input  logic        assign_now,
  input  logic        assign_set,
  input  logic [5:0]  assign_count,
  input  logic [1:0]  set_free,
  input  logic        commit_valid,
  input  logic [11:0] commit_event,
  input  logic [4:0]  commit_index,
  input  logic [44:0] commit_track,
  output logic        win_rd_valid,
  input  logic        win_rd_ready,
  output logic [7:0]  win_rd_addr,
  input  logic        win_out_valid,
  input  logic [56:0] win_out_data,
  input  logic        win_out_uncorrectable,
  output logic        win_wr_valid,
  output logic        win_wr_set,
  output logic [4:0]  win_wr_index,
  output logic [47:0] win_wr_value,
  output logic [1:0]  set_filled,
  output logic [1:0]  set_uncorrectable
);

  logic [11:0] event_of [2];

  assign event_of[0] = set_event[11:0];
  assign event_of[1] = set_event[23:12];

  // store reads for tracks stored before the set was assigned
  logic [1:0] need;
  logic [1:0] need_live;
  logic [1:0] done;
  logic [5:0] total [2];
  logic       busy;
  logic       engine_set;
  logic [5:0] engine_index;
  logic       issue;
  logic       start;
  logic       start_set;
  logic [2:0] tag_valid;
  logic [2:0] tag_set;
  logic       engine_in_flight;
  logic       finished;

  assign win_rd_valid = busy & (engine_index != total[engine_set]);
  assign win_rd_addr  = {event_of[engine_set][2:0], engine_index[4:0]};
  assign issue        = win_rd_valid & win_rd_ready;

  assign need_live = need & ~set_free;
  assign start     = ~busy & (need_live != 2'b0);
  assign start_set = need_live[head_set] ? head_set : ~head_set;

  assign engine_in_flight = |(tag_valid & (tag_set ^ {3{~engine_set}}));
  assign finished         = busy & (engine_index == total[engine_set]) & ~engine_in_flight;

  for (genvar s = 0; s < 2; s++) begin : g_fill_state
    logic       total_clk;
    logic [5:0] total_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        need[s] <= 1'b0;
        done[s] <= 1'b0;
      end else if (assign_now & (assign_set == 1'(s))) begin
        need[s] <= assign_count != 6'd0;
        done[s] <= assign_count == 6'd0;
      end else if (set_free[s]) begin
        need[s] <= 1'b0;
        done[s] <= 1'b0;
      end else begin
        if (start & (start_set == 1'(s))) begin
          need[s] <= 1'b0;
        end
        if (finished & (engine_set == 1'(s))) begin
          done[s] <= 1'b1;
        end
      end
    end

    clock_gate u_total_gate (
      .clk         (clk),
      .enable      (assign_now & (assign_set == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
      total_q <= assign_count;
    end

    assign total[s] = total_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      engine_set   <= 1'b0;
      engine_index <= 6'd0;
    end else if (start) begin
      busy         <= 1'b1;
      engine_set   <= start_set;
      engine_index <= 6'd0;
    end else if (set_free[engine_set] | finished) begin
      busy <= 1'b0;
    end else if (issue) begin
      engine_index <= engine_index + 6'd1;
    end
  end

  // reads in flight, dropped when their set is freed
  logic [2:0] tag_cancel;

  for (genvar i = 0; i < 3; i++) begin : g_tag_cancel
    assign tag_cancel[i] = set_free[tag_set[i]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'b0;
      tag_set   <= 3'b0;
    end else begin
      tag_valid <= {tag_valid[1:0] & ~tag_cancel[1:0], issue & ~set_free[engine_set]};
      tag_set   <= {tag_set[1:0], engine_set};
    end
  end

  logic return_valid;

  assign return_valid = win_out_valid & tag_valid[2] & ~tag_cancel[2];

  logic [1:0] uncorrectable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncorrectable_q <= 2'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (assign_now & (assign_set == 1'(s))) begin
          uncorrectable_q[s] <= 1'b0;
        end else if (return_valid & win_out_uncorrectable & (tag_set[2] == 1'(s))) begin
          uncorrectable_q[s] <= 1'b1;
        end
      end
    end
  end

  assign set_uncorrectable = uncorrectable_q;

  // tracks as they are stored: delayed so that they never meet a store read
  logic [1:0]  commit_hit;
  logic        commit_take;
  logic        near_valid;
  logic        near_set;
  logic [49:0] near_track;
  logic        far_valid;
  logic        far_set;
  logic [49:0] far_track;
  logic        near_clk;
  logic        far_clk;

  for (genvar s = 0; s < 2; s++) begin : g_commit_hit
    assign commit_hit[s] = set_assigned[s] & (event_of[s] == commit_event);
  end

  assign commit_take = commit_valid & (commit_hit != 2'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      far_valid  <= 1'b0;
    end else begin
      near_valid <= commit_take & ~set_free[commit_hit[1]];
      far_valid  <= near_valid & ~set_free[near_set];
    end
  end

  clock_gate u_near_gate (
    .clk         (clk),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_set   <= commit_hit[1];
    near_track <= {commit_index, commit_track};
  end

  clock_gate u_far_gate (
    .clk         (clk),
    .enable      (near_valid),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_set   <= near_set;
    far_track <= near_track;
  end

  // window arithmetic: operands, products, sums
  logic        operand_valid;
  logic        operand_set;
  logic [4:0]  operand_index;
  logic [11:0] operand_kappa;
  logic [11:0] operand_phi;
  logic [11:0] operand_z;
  logic [8:0]  operand_tanl;
  logic        operand_load;
  logic        operand_clk;
  logic [49:0] source_track;
  logic        source_set;

  assign operand_load = (far_valid & ~set_free[far_set]) | return_valid;
  assign source_track = far_valid ? far_track : win_out_data[49:0];
  assign source_set   = far_valid ? far_set : tag_set[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_set   <= source_set;
    operand_index <= source_track[49:45];
    operand_kappa <= source_track[44:33];
    operand_phi   <= source_track[32:21];
    operand_z     <= source_track[20:9];
    operand_tanl  <= source_track[8:0];
  end

  logic        product_valid;
  logic        product_set;
  logic [4:0]  product_index;
  logic [11:0] product_phi;
  logic [11:0] product_z;
  logic [11:0] bend [2];
  logic [11:0] slope [2];
  logic        product_load;
  logic        product_clk;

  assign product_load = operand_valid & ~set_free[operand_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_load;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic signed [24:0] bend_full;
    logic signed [21:0] slope_full;
    logic [11:0]        bend_q;
    logic [11:0]        slope_q;

    assign bend_full  = $signed(operand_kappa) * $signed({1'b0, strip_proj[16*l +: 12]});
    assign slope_full = $signed(operand_tanl) * $signed({1'b0, strip_radius[16*l +: 12]});

    always_ff @(posedge product_clk) begin
      bend_q  <= bend_full[19:8];
      slope_q <= slope_full[19:8];
    end

    assign bend[l]  = bend_q;
    assign slope[l] = slope_q;
  end

  always_ff @(posedge product_clk) begin
    product_set   <= operand_set;
    product_index <= operand_index;
    product_phi   <= operand_phi;
    product_z     <= operand_z;
  end

  assign win_wr_valid = product_valid & ~set_free[product_set];
  assign win_wr_set   = product_set;
  assign win_wr_index = product_index;
  assign win_wr_value = {product_z + slope[1], product_phi + bend[1], product_z + slope[0], product_phi + bend[0]};

  // a set is filled once its reads are back and no track for it is on the way
  for (genvar s = 0; s < 2; s++) begin : g_filled
    logic pending;

    assign pending = (commit_valid & commit_hit[s])
                   | (near_valid & (near_set == 1'(s)))
                   | (far_valid & (far_set == 1'(s)))
                   | (operand_valid & (operand_set == 1'(s)))
                   | (product_valid & (product_set == 1'(s)));

    assign set_filled[s] = done[s] & ~pending;
  end

endmodule
