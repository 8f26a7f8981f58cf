module track_refit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ev_valid,
  output logic                ev_ready,
  input  logic [11:0]         ev_event,
  input  logic [5:0]          ev_track_count,
  input  logic [2:0]          ev_slot,
  input  logic                ev_timeout,
  input  logic                ev_unconfigured,
  input  logic                ev_uncorrectable,
  input  logic                ev_overflow,
  input  logic                ev_protocol_error,
  input  logic [3:0]          ev_sector_mask,
  input  logic [11:0]         ev_points,
  output logic [4:0]          best_rd_track,
  input  logic                best_rd_has0,
  input  logic signed [8:0]   best_rd_dphi0,
  input  logic                best_rd_has1,
  input  logic signed [8:0]   best_rd_dphi1,
  output logic                ev_done,
  output logic                refit_rd_valid,
  input  logic                refit_rd_ready,
  output logic [7:0]          refit_rd_addr,
  input  logic                refit_out_valid,
  input  logic [56:0]         refit_out_data,
  input  logic                refit_out_uncorrectable,
  input  logic [3:0][31:0]    refit_coef,
  output logic                track_valid,
  input  logic                track_ready,
  output logic [11:0]         track_kappa,
  output logic [11:0]         track_phi,
  output logic [7:0]          track_z0,
  output logic signed [8:0]   track_tanl,
  output logic [1:0]          track_pattern,
  output logic [4:0]          track_index,
  output logic                trailer_valid,
  output logic [47:0]         event_trailer,
  input  logic                trailer_taken
);

  localparam int BUFFER_DEPTH = 4;

  // handover
  logic        take_event;
  logic        failed;
  logic [5:0]  track_count;
  logic [2:0]  slot;
  logic [44:0] trailer_fields;
  logic        store_uncorrectable;
  logic        done_sent;
  logic        event_active;
  logic        event_clk;

  assign ev_ready    = ~event_active;
  assign take_event  = ev_valid & ev_ready;
  assign failed      = ev_timeout | ev_unconfigured;
  assign track_count = trailer_fields[24:19];

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (take_event),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // an event closed with an error reports no tracks and no ROIs
  always_ff @(posedge event_clk) begin
    slot           <= ev_slot;
    trailer_fields <= {ev_event, ev_timeout, ev_unconfigured, ev_overflow, ev_protocol_error,
                       ev_sector_mask,
                       failed ? 6'd0 : ev_track_count,
                       failed ? 7'd0 : {ev_track_count, 1'b0},
                       ev_points};
  end

  // the trailer may leave only after ev_done, so ev_done is never seen after the next handover
  assign trailer_valid = event_active & done_sent;
  assign event_trailer = {2'b10, trailer_fields[44:31], store_uncorrectable, trailer_fields[30:0]};

  // store reads, limited to the free places of the return buffer
  logic [5:0] issued;
  logic [5:0] taken;
  logic [2:0] reserved;
  logic       issue;
  logic       pop;

  assign refit_rd_valid = event_active & (issued != track_count) & (reserved != 3'(BUFFER_DEPTH));
  assign refit_rd_addr  = {slot, issued[4:0]};
  assign issue          = refit_rd_valid & refit_rd_ready;
  assign best_rd_track  = taken[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_active        <= 1'b0;
      store_uncorrectable <= 1'b0;
      done_sent           <= 1'b0;
      ev_done             <= 1'b0;
      issued              <= 6'd0;
      taken               <= 6'd0;
      reserved            <= 3'd0;
    end else begin
      if (take_event) begin
        event_active <= 1'b1;
      end else if (trailer_taken) begin
        event_active <= 1'b0;
      end
      if (take_event) begin
        store_uncorrectable <= ev_uncorrectable;
      end else if (refit_out_valid) begin
        store_uncorrectable <= store_uncorrectable | refit_out_uncorrectable;
      end
      ev_done   <= event_active & ~done_sent & (taken == track_count);
      done_sent <= ~take_event & (done_sent | (event_active & (taken == track_count)));
      if (take_event) begin
        issued <= 6'd0;
        taken  <= 6'd0;
      end else begin
        issued <= issued + {5'd0, issue};
        taken  <= taken + {5'd0, pop};
      end
      reserved <= reserved + {2'd0, issue} - {2'd0, pop};
    end
  end

  // return buffer with kappa, phi0, tanl and the low byte of z0, which is all the ROI needs
  logic [40:0] buffer_entry [BUFFER_DEPTH];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  stored;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic entry_write;
    logic entry_clk;

    assign entry_write = refit_out_valid & (write_slot == 2'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [40:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {refit_out_data[44:21], refit_out_data[16:9], refit_out_data[8:0]};
    end

    assign buffer_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      stored     <= 3'd0;
    end else begin
      write_slot <= write_slot + {1'b0, refit_out_valid};
      read_slot  <= read_slot + {1'b0, pop};
      stored     <= stored + {2'd0, refit_out_valid} - {2'd0, pop};
    end
  end

  // the pipeline from the buffer to the track output moves as one
  logic advance;
  logic operand_valid;
  logic product_valid;

  assign advance = ~track_valid | track_ready;
  assign pop     = advance & (stored != 3'd0);

  // operands, with the best points of the track and the coefficients of its hit pattern
  logic [40:0]        head;
  logic [1:0]         pattern;
  logic [31:0]        coef;
  logic [11:0]        operand_kappa;
  logic [11:0]        operand_phi;
  logic [7:0]         operand_z0;
  logic signed [8:0]  operand_tanl;
  logic [1:0]         operand_pattern;
  logic [4:0]         operand_index;
  logic signed [8:0]  operand_d0;
  logic signed [8:0]  operand_d1;
  logic signed [7:0]  operand_k0;
  logic signed [7:0]  operand_k1;
  logic signed [7:0]  operand_q0;
  logic signed [7:0]  operand_q1;
  logic               operand_clk;

  assign head    = buffer_entry[read_slot];
  assign pattern = {best_rd_has1, best_rd_has0};
  assign coef    = refit_coef[pattern];

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_kappa   <= head[40:29];
    operand_phi     <= head[28:17];
    operand_z0      <= head[16:9];
    operand_tanl    <= head[8:0];
    operand_pattern <= pattern;
    operand_index   <= taken[4:0];
    operand_d0      <= best_rd_has0 ? best_rd_dphi0 : 9'sd0;
    operand_d1      <= best_rd_has1 ? best_rd_dphi1 : 9'sd0;
    operand_k0      <= coef[7:0];
    operand_k1      <= coef[15:8];
    operand_q0      <= coef[23:16];
    operand_q1      <= coef[31:24];
  end

  // products, with each residual taken as 16 d[8:4] + d[3:0] so that every multiplier is 8 by 5 bits
  logic signed [12:0] product_k0_high;
  logic signed [12:0] product_k0_low;
  logic signed [12:0] product_k1_high;
  logic signed [12:0] product_k1_low;
  logic signed [12:0] product_q0_high;
  logic signed [12:0] product_q0_low;
  logic signed [12:0] product_q1_high;
  logic signed [12:0] product_q1_low;
  logic [11:0]        product_kappa;
  logic [11:0]        product_phi;
  logic [7:0]         product_z0;
  logic signed [8:0]  product_tanl;
  logic [1:0]         product_pattern;
  logic [4:0]         product_index;
  logic signed [4:0]  d0_high;
  logic signed [4:0]  d0_low;
  logic signed [4:0]  d1_high;
  logic signed [4:0]  d1_low;
  logic               product_clk;

  assign d0_high = operand_d0[8:4];
  assign d0_low  = signed'({1'b0, operand_d0[3:0]});
  assign d1_high = operand_d1[8:4];
  assign d1_low  = signed'({1'b0, operand_d1[3:0]});

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_k0_high <= operand_k0 * d0_high;
    product_k0_low  <= operand_k0 * d0_low;
    product_k1_high <= operand_k1 * d1_high;
    product_k1_low  <= operand_k1 * d1_low;
    product_q0_high <= operand_q0 * d0_high;
    product_q0_low  <= operand_q0 * d0_low;
    product_q1_high <= operand_q1 * d1_high;
    product_q1_low  <= operand_q1 * d1_low;
    product_kappa   <= operand_kappa;
    product_phi     <= operand_phi;
    product_z0      <= operand_z0;
    product_tanl    <= operand_tanl;
    product_pattern <= operand_pattern;
    product_index   <= operand_index;
  end

  // corrected curvature and azimuth, with the parameter placed above the six fraction bits of the sum
  function automatic logic [17:0] high_part(logic [12:0] product);
    high_part = {product[12], product, 4'd0};
  endfunction

  function automatic logic [17:0] low_part(logic [12:0] product);
    low_part = {{5{product[12]}}, product};
  endfunction

  logic [17:0] kappa_sum;
  logic [17:0] phi_sum;
  logic        track_clk;

  assign kappa_sum = {product_kappa, 6'd0} + high_part(product_k0_high) + low_part(product_k0_low)
                   + high_part(product_k1_high) + low_part(product_k1_low);
  assign phi_sum   = {product_phi, 6'd0} + high_part(product_q0_high) + low_part(product_q0_low)
                   + high_part(product_q1_high) + low_part(product_q1_low);

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    track_kappa   <= kappa_sum[17:6];
    track_phi     <= phi_sum[17:6];
    track_z0      <= product_z0;
    track_tanl    <= product_tanl;
    track_pattern <= product_pattern;
    track_index   <= product_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      track_valid   <= 1'b0;
    end else if (advance) begin
      operand_valid <= pop;
      product_valid <= operand_valid;
      track_valid   <= product_valid;
    end
  end

endmodule
