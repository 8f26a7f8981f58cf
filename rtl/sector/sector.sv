module sector #(
  parameter int LANES = tex_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_rst_n,
  input  logic [1:0]  sector_id,
  input  logic        masked,
  input  logic        strip_u_valid,
  output logic        strip_u_ready,
  input  logic [31:0] strip_u_data,
  input  logic        strip_v_valid,
  output logic        strip_v_ready,
  input  logic [31:0] strip_v_data,
  output logic        u_hdr_valid,
  output logic [11:0] u_hdr_event,
  output logic        v_hdr_valid,
  output logic [11:0] v_hdr_event,
  input  logic        evt_admit,
  input  logic        u_hdr_skip,
  input  logic        v_hdr_skip,
  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [63:0] pt_data,
  output logic        cfg_up_valid,
  input  logic        cfg_up_ready,
  output logic [31:0] cfg_up_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // port capture
  logic [1:0] sector_number;
  logic       masked_q;
  logic       admit_q;
  logic       u_skip_q;
  logic       v_skip_q;
  logic       bist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_number <= 2'd0;
      masked_q      <= 1'b0;
      admit_q       <= 1'b0;
      u_skip_q      <= 1'b0;
      v_skip_q      <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      sector_number <= sector_id;
      masked_q      <= masked;
      admit_q       <= evt_admit;
      u_skip_q      <= u_hdr_skip;
      v_skip_q      <= v_hdr_skip;
      bist_start_q  <= bist_start;
    end
  end

  // partition clock, on while the partition holds work and for a few cycles after
  logic       partition_clk;
  logic       partition_enable;
  logic       partition_work;
  logic [2:0] partition_hold;
  logic       bist_active;
  logic       engine_busy;
  logic       u_wr_en;
  logic       v_wr_en;
  logic       u_push;
  logic       v_push;
  logic       u_list_valid;
  logic       v_list_valid;
  logic       u_event_done;
  logic       v_event_done;
  logic       u_inj_arm;
  logic       v_inj_arm;

  assign partition_work = u_wr_en | v_wr_en | u_push | v_push | u_list_valid | v_list_valid | u_event_done
                          | v_event_done | u_inj_arm | v_inj_arm | engine_busy | bist_start_q | bist_active;

  // the hold covers the banks' read pipeline and error pulses behind the last request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_hold <= 3'd0;
    end else if (partition_work) begin
      partition_hold <= 3'd7;
    end else if (partition_hold != 3'd0) begin
      partition_hold <= partition_hold - 3'd1;
    end
  end

  assign partition_enable = partition_work | (partition_hold != 3'd0);

  clock_gate u_partition_gate (
    .clk         (clk),
    .enable      (partition_enable),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // configuration
  logic        tables_loaded;
  logic [3:0]  charge_window;
  logic [3:0]  time_window;
  logic [1:0]  time_shift;
  logic [63:0] inj_mask;
  logic        geo_inj_arm;
  logic        geo_wr_valid;
  logic        geo_wr_ready;
  logic [7:0]  geo_wr_addr;
  logic [56:0] geo_wr_data;

  sector_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sector_id     (sector_number),
    .bist_start    (bist_start_q),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .tables_loaded (tables_loaded),
    .charge_window (charge_window),
    .time_window   (time_window),
    .time_shift    (time_shift),
    .inj_mask      (inj_mask),
    .u_inj_arm     (u_inj_arm),
    .v_inj_arm     (v_inj_arm),
    .geo_inj_arm   (geo_inj_arm),
    .geo_wr_valid  (geo_wr_valid),
    .geo_wr_ready  (geo_wr_ready),
    .geo_wr_addr   (geo_wr_addr),
    .geo_wr_data   (geo_wr_data)
  );

  // links
  logic [7:0]  u_wr_addr;
  logic [25:0] u_wr_data;
  logic [19:0] u_entry;
  logic        u_list_full;
  logic        u_list_almost_full;
  logic [7:0]  v_wr_addr;
  logic [25:0] v_wr_data;
  logic [19:0] v_entry;
  logic        v_list_full;
  logic        v_list_almost_full;

  link_rx u_link_u (
    .clk              (clk),
    .rst_n            (rst_n),
    .packet_rst_n     (packet_rst_n),
    .scan_en          (scan_en),
    .config_link      (sector_number == 2'd0),
    .masked           (masked_q),
    .traffic_hold     (bist_start_q),
    .tables_loaded    (tables_loaded),
    .strip_valid      (strip_u_valid),
    .strip_ready      (strip_u_ready),
    .strip_data       (strip_u_data),
    .hdr_valid        (u_hdr_valid),
    .hdr_event        (u_hdr_event),
    .offer_answered   (evt_admit | u_hdr_skip),
    .admit            (admit_q),
    .skip             (u_skip_q),
    .cfg_up_valid     (cfg_up_valid),
    .cfg_up_ready     (cfg_up_ready),
    .cfg_up_data      (cfg_up_data),
    .bank_wr_en       (u_wr_en),
    .bank_wr_addr     (u_wr_addr),
    .bank_wr_data     (u_wr_data),
    .event_done       (u_event_done),
    .list_push        (u_push),
    .list_entry       (u_entry),
    .list_full        (u_list_full),
    .list_almost_full (u_list_almost_full)
  );

  link_rx u_link_v (
    .clk              (clk),
    .rst_n            (rst_n),
    .packet_rst_n     (packet_rst_n),
    .scan_en          (scan_en),
    .config_link      (1'b0),
    .masked           (masked_q),
    .traffic_hold     (bist_start_q),
    .tables_loaded    (tables_loaded),
    .strip_valid      (strip_v_valid),
    .strip_ready      (strip_v_ready),
    .strip_data       (strip_v_data),
    .hdr_valid        (v_hdr_valid),
    .hdr_event        (v_hdr_event),
    .offer_answered   (evt_admit | v_hdr_skip),
    .admit            (admit_q),
    .skip             (v_skip_q),
    .cfg_up_valid     (),
    .cfg_up_ready     (1'b0),
    .cfg_up_data      (),
    .bank_wr_en       (v_wr_en),
    .bank_wr_addr     (v_wr_addr),
    .bank_wr_data     (v_wr_data),
    .event_done       (v_event_done),
    .list_push        (v_push),
    .list_entry       (v_entry),
    .list_full        (v_list_full),
    .list_almost_full (v_list_almost_full)
  );

  // sensor lists
  logic        u_list_ready;
  logic [31:0] u_list_data;
  logic        v_list_ready;
  logic [31:0] v_list_data;

  sensor_list u_list_u (
    .clk         (partition_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (u_push),
    .push_entry  (u_entry),
    .full        (u_list_full),
    .almost_full (u_list_almost_full),
    .list_valid  (u_list_valid),
    .list_ready  (u_list_ready),
    .list_data   (u_list_data)
  );

  sensor_list u_list_v (
    .clk         (partition_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (v_push),
    .push_entry  (v_entry),
    .full        (v_list_full),
    .almost_full (v_list_almost_full),
    .list_valid  (v_list_valid),
    .list_ready  (v_list_ready),
    .list_data   (v_list_data)
  );

  // memory bist
  logic        u_bist_en;
  logic        u_bist_men;
  logic        u_bist_wen;
  logic        u_bist_ren;
  logic [7:0]  u_bist_addr;
  logic [31:0] u_bist_din;
  logic [31:0] u_bist_dout;
  logic        v_bist_en;
  logic        v_bist_men;
  logic        v_bist_wen;
  logic        v_bist_ren;
  logic [7:0]  v_bist_addr;
  logic [31:0] v_bist_din;
  logic [31:0] v_bist_dout;
  logic        geo_bist_en;
  logic        geo_bist_men;
  logic        geo_bist_wen;
  logic        geo_bist_ren;
  logic [7:0]  geo_bist_addr;
  logic [63:0] geo_bist_din;
  logic [63:0] geo_bist_dout;

  sector_mbist u_mbist (
    .clk           (partition_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start_q),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_active   (bist_active),
    .u_bist_en     (u_bist_en),
    .u_bist_men    (u_bist_men),
    .u_bist_wen    (u_bist_wen),
    .u_bist_ren    (u_bist_ren),
    .u_bist_addr   (u_bist_addr),
    .u_bist_din    (u_bist_din),
    .u_bist_dout   (u_bist_dout),
    .v_bist_en     (v_bist_en),
    .v_bist_men    (v_bist_men),
    .v_bist_wen    (v_bist_wen),
    .v_bist_ren    (v_bist_ren),
    .v_bist_addr   (v_bist_addr),
    .v_bist_din    (v_bist_din),
    .v_bist_dout   (v_bist_dout),
    .geo_bist_en   (geo_bist_en),
    .geo_bist_men  (geo_bist_men),
    .geo_bist_wen  (geo_bist_wen),
    .geo_bist_ren  (geo_bist_ren),
    .geo_bist_addr (geo_bist_addr),
    .geo_bist_din  (geo_bist_din),
    .geo_bist_dout (geo_bist_dout)
  );

  // cluster banks
  logic        u_rd_en;
  logic [7:0]  u_rd_addr;
  logic        u_rd_valid;
  logic [25:0] u_rd_data;
  logic        u_rd_corrected;
  logic        u_rd_uncorrectable;
  logic        v_rd_en;
  logic [7:0]  v_rd_addr;
  logic        v_rd_valid;
  logic [25:0] v_rd_data;
  logic        v_rd_corrected;
  logic        v_rd_uncorrectable;

  cluster_bank u_bank_u (
    .clk              (partition_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_en            (u_wr_en),
    .wr_addr          (u_wr_addr),
    .wr_data          (u_wr_data),
    .rd_en            (u_rd_en),
    .rd_addr          (u_rd_addr),
    .rd_valid         (u_rd_valid),
    .rd_data          (u_rd_data),
    .rd_corrected     (u_rd_corrected),
    .rd_uncorrectable (u_rd_uncorrectable),
    .inj_mask         (inj_mask[31:0]),
    .inj_arm          (u_inj_arm),
    .bist_hold        (bist_active),
    .bist_en          (u_bist_en),
    .bist_men         (u_bist_men),
    .bist_wen         (u_bist_wen),
    .bist_ren         (u_bist_ren),
    .bist_addr        (u_bist_addr),
    .bist_din         (u_bist_din),
    .bist_dout        (u_bist_dout)
  );

  cluster_bank u_bank_v (
    .clk              (partition_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_en            (v_wr_en),
    .wr_addr          (v_wr_addr),
    .wr_data          (v_wr_data),
    .rd_en            (v_rd_en),
    .rd_addr          (v_rd_addr),
    .rd_valid         (v_rd_valid),
    .rd_data          (v_rd_data),
    .rd_corrected     (v_rd_corrected),
    .rd_uncorrectable (v_rd_uncorrectable),
    .inj_mask         (inj_mask[31:0]),
    .inj_arm          (v_inj_arm),
    .bist_hold        (bist_active),
    .bist_en          (v_bist_en),
    .bist_men         (v_bist_men),
    .bist_wen         (v_bist_wen),
    .bist_ren         (v_bist_ren),
    .bist_addr        (v_bist_addr),
    .bist_din         (v_bist_din),
    .bist_dout        (v_bist_dout)
  );

  // geometry table, on the free clock for configuration writes
  logic        geo_rd_valid;
  logic        geo_rd_ready;
  logic [7:0]  geo_rd_addr;
  logic        geo_out_valid;
  logic [56:0] geo_out_data;
  logic        geo_out_corrected;
  logic        geo_out_uncorrectable;

  geometry_table u_geometry (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .wr_valid          (geo_wr_valid),
    .wr_ready          (geo_wr_ready),
    .wr_addr           (geo_wr_addr),
    .wr_data           (geo_wr_data),
    .rd_valid          (geo_rd_valid),
    .rd_ready          (geo_rd_ready),
    .rd_addr           (geo_rd_addr),
    .out_valid         (geo_out_valid),
    .out_data          (geo_out_data),
    .out_corrected     (geo_out_corrected),
    .out_uncorrectable (geo_out_uncorrectable),
    .inj_mask          (inj_mask),
    .inj_arm           (geo_inj_arm),
    .bist_hold         (bist_active),
    .bist_en           (geo_bist_en),
    .bist_men          (geo_bist_men),
    .bist_wen          (geo_bist_wen),
    .bist_ren          (geo_bist_ren),
    .bist_addr         (geo_bist_addr),
    .bist_din          (geo_bist_din),
    .bist_dout         (geo_bist_dout)
  );

  // pairing engine
  pair_engine #(.LANES(LANES)) u_engine (
    .clk                   (partition_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .sector_id             (sector_number),
    .charge_window         (charge_window),
    .time_window           (time_window),
    .time_shift            (time_shift),
    .u_list_valid          (u_list_valid),
    .u_list_ready          (u_list_ready),
    .u_list_data           (u_list_data),
    .v_list_valid          (v_list_valid),
    .v_list_ready          (v_list_ready),
    .v_list_data           (v_list_data),
    .u_rd_en               (u_rd_en),
    .u_rd_addr             (u_rd_addr),
    .u_rd_valid            (u_rd_valid),
    .u_rd_data             (u_rd_data),
    .u_rd_uncorrectable    (u_rd_uncorrectable),
    .v_rd_en               (v_rd_en),
    .v_rd_addr             (v_rd_addr),
    .v_rd_valid            (v_rd_valid),
    .v_rd_data             (v_rd_data),
    .v_rd_uncorrectable    (v_rd_uncorrectable),
    .u_event_done          (u_event_done),
    .v_event_done          (v_event_done),
    .geo_rd_valid          (geo_rd_valid),
    .geo_rd_ready          (geo_rd_ready),
    .geo_rd_addr           (geo_rd_addr),
    .geo_out_valid         (geo_out_valid),
    .geo_out_data          (geo_out_data),
    .geo_out_uncorrectable (geo_out_uncorrectable),
    .pt_valid              (pt_valid),
    .pt_ready              (pt_ready),
    .pt_data               (pt_data),
    .busy                  (engine_busy)
  );

  // error pulses of the three wrappers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= u_rd_corrected | v_rd_corrected | geo_out_corrected;
      ecc_uncorrectable <= u_rd_uncorrectable | v_rd_uncorrectable | geo_out_uncorrectable;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
