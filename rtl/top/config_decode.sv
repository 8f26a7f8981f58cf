module config_decode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       u_hdr_valid,
  input  logic [47:0]      u_hdr_event,
  input  logic [3:0]       v_hdr_valid,
  input  logic [47:0]      v_hdr_event,
  output logic [3:0]       evt_admit,
  output logic [3:0]       u_hdr_skip,
  output logic [3:0]       v_hdr_skip,
  output logic             adm_valid,
  output logic [11:0]      adm_event,
  input  logic             admission_stop,
  input  logic             event_sent,
  output logic             pipeline_empty,
  input  logic             cfg_up_valid,
  output logic             cfg_up_ready,
  input  logic [31:0]      cfg_up_data,
  output logic             cfg_valid,
  input  logic [3:0]       cfg_ready,
  output logic [15:0]      cfg_addr,
  output logic [31:0]      cfg_data,
  output logic             pix_wr_valid,
  input  logic             pix_wr_ready,
  output logic [7:0]       pix_wr_addr,
  output logic [40:0]      pix_wr_data,
  input  logic             tables_invalidate,
  output logic [3:0]       sector_mask,
  output logic             tables_loaded,
  output logic [15:0]      track_timeout,
  output logic [31:0]      match_window,
  output logic [27:0]      strip_proj,
  output logic [27:0]      strip_radius,
  output logic [27:0]      pixel_proj,
  output logic [27:0]      pixel_radius,
  output logic [3:0][31:0] refit_coef,
  output logic [3:0][15:0] roi_window,
  output logic [17:0]      top_inject,
  input  logic [3:0]       sector_ecc_corrected,
  input  logic [3:0]       sector_ecc_uncorrectable,
  input  logic             top_ecc_corrected,
  input  logic             top_ecc_uncorrectable,
  input  logic             late_track,
  input  logic             timeout_event,
  input  logic             protocol_error_event,
  input  logic             track_stored,
  output logic [63:0]      status_counters
);

  localparam logic [1:0] PHASE_ADDRESS = 2'd0;
  localparam logic [1:0] PHASE_DATA    = 2'd1;
  localparam logic [1:0] PHASE_APPLY   = 2'd2;
  localparam logic [1:0] PHASE_WAIT    = 2'd3;

  logic [1:0] phase;
  logic       config_pending;
  logic       skip_round;

  assign config_pending = cfg_up_valid | (phase != PHASE_ADDRESS);

  event_admission u_admission (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sector_mask    (sector_mask),
    .u_hdr_valid    (u_hdr_valid),
    .u_hdr_event    (u_hdr_event),
    .v_hdr_valid    (v_hdr_valid),
    .v_hdr_event    (v_hdr_event),
    .admission_stop (admission_stop),
    .config_pending (config_pending),
    .event_sent     (event_sent),
    .evt_admit      (evt_admit),
    .u_hdr_skip     (u_hdr_skip),
    .v_hdr_skip     (v_hdr_skip),
    .adm_valid      (adm_valid),
    .adm_event      (adm_event),
    .skip_round     (skip_round),
    .pipeline_empty (pipeline_empty)
  );

  status_counters u_status (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ecc_corrected        ({top_ecc_corrected, sector_ecc_corrected}),
    .ecc_uncorrectable    ({top_ecc_uncorrectable, sector_ecc_uncorrectable}),
    .skip_round           (skip_round),
    .late_track           (late_track),
    .timeout_event        (timeout_event),
    .protocol_error_event (protocol_error_event),
    .event_sent           (event_sent),
    .track_stored         (track_stored),
    .status_counters      (status_counters)
  );

  // word pairs from sector 0, taken only at the barrier
  logic        take;
  logic        take_address;
  logic        take_data;
  logic        word_pending;
  logic [15:0] address;
  logic [31:0] data;
  logic        address_clk;
  logic        data_clk;

  assign cfg_up_ready = pipeline_empty & ((phase == PHASE_ADDRESS) | (phase == PHASE_DATA));
  assign take         = cfg_up_valid & cfg_up_ready;
  assign take_address = take & (phase == PHASE_ADDRESS) & (cfg_up_data[31:28] == 4'd4);
  assign take_data    = take & (phase == PHASE_DATA);
  assign word_pending = cfg_valid | pix_wr_valid;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (take_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= cfg_up_data[15:0];
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= cfg_up_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_ADDRESS;
    end else begin
      case (phase)
        PHASE_ADDRESS: if (take_address) phase <= PHASE_DATA;
        PHASE_DATA:    if (take_data) phase <= PHASE_APPLY;
        PHASE_APPLY:   phase <= PHASE_WAIT;
        default:       if (!word_pending) phase <= PHASE_ADDRESS;
      endcase
    end
  end

  // address decode
  logic        apply;
  logic        top_address;
  logic        broadcast_address;
  logic        pixel_address;
  logic [16:0] write;

  assign apply             = (phase == PHASE_APPLY);
  assign top_address       = (address[15:5] == 11'd0);
  assign broadcast_address = (address == 16'h0001) | (address[15:8] == 8'h01) | (address[15:11] == 5'b00010);
  assign pixel_address     = (address[15:9] == 7'b0010000);

  for (genvar r = 0; r < 17; r++) begin : g_write
    assign write[r] = apply & top_address & (address[4:0] == 5'(r));
  end

  // top registers
  logic [3:1] masked_sectors;
  logic [1:0] inject_arm;
  logic [13:0] inject_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      masked_sectors <= 3'd0;
      tables_loaded  <= 1'b0;
      inject_arm     <= 2'd0;
    end else begin
      if (write[0]) begin
        masked_sectors <= data[3:1];
      end
      if (tables_invalidate) begin
        tables_loaded <= 1'b0;
      end else if (write[1]) begin
        tables_loaded <= data[0];
      end
      inject_arm <= write[16] ? data[17:16] : 2'd0;
    end
  end

  assign sector_mask = {masked_sectors, 1'b0};

  config_register #(.WIDTH(16), .RESET_VALUE(16'd1024)) u_track_timeout (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write[2]),
    .write_data (data[15:0]),
    .value      (track_timeout)
  );

  config_register #(.WIDTH(32)) u_match_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write[3]),
    .write_data (data),
    .value      (match_window)
  );

  logic [3:0][23:0] lever;

  for (genvar r = 0; r < 4; r++) begin : g_lever
    config_register #(.WIDTH(24)) u_lever (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write[4+r]),
      .write_data ({data[27:16], data[11:0]}),
      .value      (lever[r])
    );
  end

  assign strip_proj   = {lever[0][23:12], 4'd0, lever[0][11:0]};
  assign strip_radius = {lever[1][23:12], 4'd0, lever[1][11:0]};
  assign pixel_proj   = {lever[2][23:12], 4'd0, lever[2][11:0]};
  assign pixel_radius = {lever[3][23:12], 4'd0, lever[3][11:0]};

  for (genvar p = 0; p < 4; p++) begin : g_pattern
    config_register #(.WIDTH(32)) u_refit_coef (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write[8+p]),
      .write_data (data),
      .value      (refit_coef[p])
    );

    config_register #(.WIDTH(16)) u_roi_window (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write[12+p]),
      .write_data (data[15:0]),
      .value      (roi_window[p])
    );
  end

  config_register #(.WIDTH(14)) u_top_inject (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write[16]),
    .write_data ({data[14:8], data[6:0]}),
    .value      (inject_select)
  );

  // arm bits pulse for one cycle at the write, and the bit selections stay
  assign top_inject = {inject_arm, 1'b0, inject_select[13:7], 1'b0, inject_select[6:0]};

  // pixel table low half, held until the high half comes
  logic [31:0] pixel_low;
  logic        pixel_low_write;
  logic        pixel_low_clk;

  assign pixel_low_write = apply & pixel_address & ~address[0];

  clock_gate u_pixel_low_gate (
    .clk         (clk),
    .enable      (pixel_low_write),
    .test_enable (scan_en),
    .gated_clk   (pixel_low_clk)
  );

  always_ff @(posedge pixel_low_clk) begin
    pixel_low <= data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_wr_valid <= 1'b0;
    end else if (apply & pixel_address & address[0]) begin
      pix_wr_valid <= 1'b1;
    end else if (pix_wr_ready) begin
      pix_wr_valid <= 1'b0;
    end
  end

  assign pix_wr_addr = address[8:1];
  assign pix_wr_data = {data[8:0], pixel_low};

  // broadcast, held until every sector has been ready once
  logic [3:0] sector_taken;
  logic [3:0] taken_next;

  assign taken_next = sector_taken | cfg_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid    <= 1'b0;
      sector_taken <= 4'd0;
    end else if (apply & broadcast_address) begin
      cfg_valid    <= 1'b1;
      sector_taken <= 4'd0;
    end else if (cfg_valid) begin
      cfg_valid    <= ~(&taken_next);
      sector_taken <= taken_next;
    end
  end

  assign cfg_addr = address;
  assign cfg_data = data;

endmodule
