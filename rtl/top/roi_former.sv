module roi_former (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             extrap_valid,
  output logic             extrap_ready,
  input  logic [11:0]      extrap_phi,
  input  logic [7:0]       extrap_z,
  input  logic [4:0]       extrap_track,
  input  logic             extrap_layer,
  input  logic [1:0]       extrap_pattern,
  input  logic [3:0][15:0] roi_window,
  input  logic             trailer_valid,
  input  logic [47:0]      event_trailer,
  output logic             trailer_taken,
  output logic             roi_valid,
  input  logic             roi_ready,
  output logic [47:0]      roi_data,
  output logic             event_sent,
  input  logic             pix_wr_valid,
  output logic             pix_wr_ready,
  input  logic [7:0]       pix_wr_addr,
  input  logic [40:0]      pix_wr_data,
  input  logic [17:0]      top_inject,
  output logic             pixel_corrected,
  output logic             pixel_uncorrectable,
  input  logic             pixel_bist_hold,
  input  logic             pixel_bist_en,
  input  logic             pixel_bist_men,
  input  logic             pixel_bist_wen,
  input  logic             pixel_bist_ren,
  input  logic [7:0]       pixel_bist_addr,
  input  logic [47:0]      pixel_bist_din,
  output logic [47:0]      pixel_bist_dout
);

  localparam int QUEUE_DEPTH = 5;

  // pixel table
  logic        read_valid;
  logic        read_ready;
  logic        table_valid;
  logic [40:0] table_data;
  logic        table_corrected;
  logic        table_uncorrectable;
  logic [47:0] inject_mask;

  for (genvar b = 0; b < 48; b++) begin : g_inject
    assign inject_mask[b] = (top_inject[6] & (top_inject[5:0] == 6'(b)))
                          | (top_inject[14] & (top_inject[13:8] == 6'(b)));
  end

  table_ram #(.DATA_W(41)) u_pixel_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .wr_valid          (pix_wr_valid),
    .wr_ready          (pix_wr_ready),
    .wr_addr           (pix_wr_addr),
    .wr_data           (pix_wr_data),
    .rd_valid          (read_valid),
    .rd_ready          (read_ready),
    .rd_addr           ({extrap_layer, extrap_phi[11:5]}),
    .out_valid         (table_valid),
    .out_data          (table_data),
    .out_corrected     (table_corrected),
    .out_uncorrectable (table_uncorrectable),
    .inj_mask          (inject_mask),
    .inj_arm           (top_inject[17]),
    .bist_hold         (pixel_bist_hold),
    .bist_en           (pixel_bist_en),
    .bist_men          (pixel_bist_men),
    .bist_wen          (pixel_bist_wen),
    .bist_ren          (pixel_bist_ren),
    .bist_addr         (pixel_bist_addr),
    .bist_din          (pixel_bist_din),
    .bist_dout         (pixel_bist_dout)
  );

  assign pixel_corrected     = table_corrected;
  assign pixel_uncorrectable = table_uncorrectable;

  // reads are issued only with a queue place reserved for their word
  logic [2:0] reserved;
  logic       room;
  logic       read;
  logic       write_trailer;
  logic       pop;

  assign room         = (reserved != 3'(QUEUE_DEPTH));
  assign read_valid   = extrap_valid & room;
  assign read         = read_valid & read_ready;
  assign extrap_ready = read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, read | write_trailer} - {2'd0, pop};
    end
  end

  // fields that wait three cycles for the table word (phi and z low bytes, track, layer, pattern)
  logic [1:0]       wait_valid;
  logic [2:0][23:0] wait_fields;

  for (genvar w = 0; w < 3; w++) begin : g_wait
    logic        stage_load;
    logic [23:0] stage_input;
    logic [23:0] fields;
    logic        stage_clk;

    if (w == 0) begin : g_first
      assign stage_load  = read;
      assign stage_input = {extrap_phi[7:0], extrap_z, extrap_track, extrap_layer, extrap_pattern};
    end else begin : g_next
      assign stage_load  = wait_valid[w-1];
      assign stage_input = wait_fields[w-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      fields <= stage_input;
    end

    assign wait_fields[w] = fields;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 2'd0;
    end else begin
      wait_valid <= {wait_valid[0], read};
    end
  end

  // only the low byte of each edge is sent, so the ROI sums are formed on 8 bits
  logic [7:0]  half_phi;
  logic [7:0]  half_z;
  logic [7:0]  phi_base;
  logic [7:0]  z_base;
  logic [7:0]  phi_low;
  logic [7:0]  phi_high;
  logic [7:0]  z_low;
  logic [7:0]  z_high;
  logic [47:0] roi_word;

  logic [7:0] wait_phi;
  logic [7:0] wait_z;
  logic [4:0] wait_track;
  logic       wait_layer;
  logic [1:0] wait_pattern;

  assign {wait_phi, wait_z, wait_track, wait_layer, wait_pattern} = wait_fields[2];

  assign half_phi = roi_window[wait_pattern][7:0];
  assign half_z   = roi_window[wait_pattern][15:8];
  assign phi_base = table_data[15:8];
  assign z_base   = table_data[27:20];
  assign phi_low  = wait_phi - half_phi - phi_base;
  assign phi_high = wait_phi + half_phi - phi_base;
  assign z_low    = wait_z - half_z - z_base;
  assign z_high   = wait_z + half_z - z_base;
  assign roi_word = {2'b01, wait_layer, wait_track, table_data[7:0], phi_low, phi_high, z_low, z_high};

  // event trailer once every ROI word of the event is queued
  logic [6:0] words_queued;
  logic       pixel_uncorrectable_seen;
  logic [47:0] trailer_word;

  assign write_trailer = trailer_valid & (words_queued == event_trailer[18:12]) & room;
  assign trailer_taken = write_trailer;
  assign trailer_word  = {event_trailer[47:32], event_trailer[31] | pixel_uncorrectable_seen, event_trailer[30:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_queued             <= 7'd0;
      pixel_uncorrectable_seen <= 1'b0;
    end else if (write_trailer) begin
      words_queued             <= 7'd0;
      pixel_uncorrectable_seen <= 1'b0;
    end else if (table_valid) begin
      words_queued             <= words_queued + 7'd1;
      pixel_uncorrectable_seen <= pixel_uncorrectable_seen | table_uncorrectable;
    end
  end

  // output queue
  logic [47:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [2:0]  queued;
  logic        push;
  logic [47:0] push_word;

  assign push      = table_valid | write_trailer;
  assign push_word = table_valid ? roi_word : trailer_word;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (write_slot == 3'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [47:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign queue_entry[e] = entry;
  end

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    next_slot = (slot == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      queued     <= 3'd0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (pop) begin
        read_slot <= next_slot(read_slot);
      end
      queued <= queued + {2'd0, push} - {2'd0, pop};
    end
  end

  // ROI port
  logic [47:0] queue_head;
  logic        output_clk;

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_slot == 3'(e)) begin
        queue_head = queue_entry[e];
      end
    end
  end

  assign pop = (queued != 3'd0) & (~roi_valid | roi_ready);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    roi_data <= queue_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid  <= 1'b0;
      event_sent <= 1'b0;
    end else begin
      roi_valid  <= pop | (roi_valid & ~roi_ready);
      event_sent <= roi_valid & roi_ready & (roi_data[47:46] == 2'b10);
    end
  end

endmodule
