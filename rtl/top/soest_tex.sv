module soest_tex (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trk_clk,
  input  logic        trk_rst_n,
  input  logic        strip0_u_valid,
  output logic        strip0_u_ready,
  input  logic [31:0] strip0_u_data,
  input  logic        strip0_v_valid,
  output logic        strip0_v_ready,
  input  logic [31:0] strip0_v_data,
  input  logic        strip1_u_valid,
  output logic        strip1_u_ready,
  input  logic [31:0] strip1_u_data,
  input  logic        strip1_v_valid,
  output logic        strip1_v_ready,
  input  logic [31:0] strip1_v_data,
  input  logic        strip2_u_valid,
  output logic        strip2_u_ready,
  input  logic [31:0] strip2_u_data,
  input  logic        strip2_v_valid,
  output logic        strip2_v_ready,
  input  logic [31:0] strip2_v_data,
  input  logic        strip3_u_valid,
  output logic        strip3_u_ready,
  input  logic [31:0] strip3_u_data,
  input  logic        strip3_v_valid,
  output logic        strip3_v_ready,
  input  logic [31:0] strip3_v_data,
  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [63:0] trk_data,
  output logic        roi_valid,
  input  logic        roi_ready,
  output logic [47:0] roi_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n
);

  // resets
  logic       core_rst_n;
  logic       track_rst_n;
  logic       packet_rst_n;
  logic [3:0] sector_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_track_reset (
    .clk       (trk_clk),
    .rst_n_in  (trk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (track_rst_n)
  );

  // the links' place in a configuration packet is cleared only when rst_n and trk_rst_n are low together
  reset_sync u_packet_reset (
    .clk       (clk),
    .rst_n_in  (rst_n | trk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (packet_rst_n)
  );

  // one synchronizer beside each sector, so the partition enters reset at once and leaves on an edge
  for (genvar s = 0; s < 4; s++) begin : g_sector_reset
    reset_sync u_sector_reset (
      .clk       (clk),
      .rst_n_in  (rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (sector_rst_n[s])
    );
  end

  // sector side
  logic [3:0]   sector_mask;
  logic [3:0]   u_hdr_valid;
  logic [47:0]  u_hdr_event;
  logic [3:0]   v_hdr_valid;
  logic [47:0]  v_hdr_event;
  logic [3:0]   evt_admit;
  logic [3:0]   u_hdr_skip;
  logic [3:0]   v_hdr_skip;
  logic [3:0]   point_valid;
  logic [3:0]   point_ready;
  logic [255:0] point_data;
  logic         cfg_up_valid;
  logic         cfg_up_ready;
  logic [31:0]  cfg_up_data;
  logic         cfg_valid;
  logic [3:0]   cfg_ready;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_data;
  logic [3:0]   sector_ecc_corrected;
  logic [3:0]   sector_ecc_uncorrectable;
  logic [3:0]   sector_bist_start;
  logic [3:0]   sector_bist_done;
  logic [11:0]  sector_bist_fail;

  sector u_sector0 (
    .clk               (clk),
    .rst_n             (sector_rst_n[0]),
    .packet_rst_n      (packet_rst_n),
    .sector_id         (2'd0),
    .masked            (sector_mask[0]),
    .strip_u_valid     (strip0_u_valid),
    .strip_u_ready     (strip0_u_ready),
    .strip_u_data      (strip0_u_data),
    .strip_v_valid     (strip0_v_valid),
    .strip_v_ready     (strip0_v_ready),
    .strip_v_data      (strip0_v_data),
    .u_hdr_valid       (u_hdr_valid[0]),
    .u_hdr_event       (u_hdr_event[11:0]),
    .v_hdr_valid       (v_hdr_valid[0]),
    .v_hdr_event       (v_hdr_event[11:0]),
    .evt_admit         (evt_admit[0]),
    .u_hdr_skip        (u_hdr_skip[0]),
    .v_hdr_skip        (v_hdr_skip[0]),
    .pt_valid          (point_valid[0]),
    .pt_ready          (point_ready[0]),
    .pt_data           (point_data[63:0]),
    .cfg_up_valid      (cfg_up_valid),
    .cfg_up_ready      (cfg_up_ready),
    .cfg_up_data       (cfg_up_data),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready[0]),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .ecc_corrected     (sector_ecc_corrected[0]),
    .ecc_uncorrectable (sector_ecc_uncorrectable[0]),
    .bist_start        (sector_bist_start[0]),
    .bist_done         (sector_bist_done[0]),
    .bist_fail         (sector_bist_fail[2:0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  sector u_sector1 (
    .clk               (clk),
    .rst_n             (sector_rst_n[1]),
    .packet_rst_n      (packet_rst_n),
    .sector_id         (2'd1),
    .masked            (sector_mask[1]),
    .strip_u_valid     (strip1_u_valid),
    .strip_u_ready     (strip1_u_ready),
    .strip_u_data      (strip1_u_data),
    .strip_v_valid     (strip1_v_valid),
    .strip_v_ready     (strip1_v_ready),
    .strip_v_data      (strip1_v_data),
    .u_hdr_valid       (u_hdr_valid[1]),
    .u_hdr_event       (u_hdr_event[23:12]),
    .v_hdr_valid       (v_hdr_valid[1]),
    .v_hdr_event       (v_hdr_event[23:12]),
    .evt_admit         (evt_admit[1]),
    .u_hdr_skip        (u_hdr_skip[1]),
    .v_hdr_skip        (v_hdr_skip[1]),
    .pt_valid          (point_valid[1]),
    .pt_ready          (point_ready[1]),
    .pt_data           (point_data[127:64]),
    .cfg_up_valid      (),
    .cfg_up_ready      (1'b0),
    .cfg_up_data       (),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready[1]),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .ecc_corrected     (sector_ecc_corrected[1]),
    .ecc_uncorrectable (sector_ecc_uncorrectable[1]),
    .bist_start        (sector_bist_start[1]),
    .bist_done         (sector_bist_done[1]),
    .bist_fail         (sector_bist_fail[5:3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  sector u_sector2 (
    .clk               (clk),
    .rst_n             (sector_rst_n[2]),
    .packet_rst_n      (packet_rst_n),
    .sector_id         (2'd2),
    .masked            (sector_mask[2]),
    .strip_u_valid     (strip2_u_valid),
    .strip_u_ready     (strip2_u_ready),
    .strip_u_data      (strip2_u_data),
    .strip_v_valid     (strip2_v_valid),
    .strip_v_ready     (strip2_v_ready),
    .strip_v_data      (strip2_v_data),
    .u_hdr_valid       (u_hdr_valid[2]),
    .u_hdr_event       (u_hdr_event[35:24]),
    .v_hdr_valid       (v_hdr_valid[2]),
    .v_hdr_event       (v_hdr_event[35:24]),
    .evt_admit         (evt_admit[2]),
    .u_hdr_skip        (u_hdr_skip[2]),
    .v_hdr_skip        (v_hdr_skip[2]),
    .pt_valid          (point_valid[2]),
    .pt_ready          (point_ready[2]),
    .pt_data           (point_data[191:128]),
    .cfg_up_valid      (),
    .cfg_up_ready      (1'b0),
    .cfg_up_data       (),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready[2]),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .ecc_corrected     (sector_ecc_corrected[2]),
    .ecc_uncorrectable (sector_ecc_uncorrectable[2]),
    .bist_start        (sector_bist_start[2]),
    .bist_done         (sector_bist_done[2]),
    .bist_fail         (sector_bist_fail[8:6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  sector u_sector3 (
    .clk               (clk),
    .rst_n             (sector_rst_n[3]),
    .packet_rst_n      (packet_rst_n),
    .sector_id         (2'd3),
    .masked            (sector_mask[3]),
    .strip_u_valid     (strip3_u_valid),
    .strip_u_ready     (strip3_u_ready),
    .strip_u_data      (strip3_u_data),
    .strip_v_valid     (strip3_v_valid),
    .strip_v_ready     (strip3_v_ready),
    .strip_v_data      (strip3_v_data),
    .u_hdr_valid       (u_hdr_valid[3]),
    .u_hdr_event       (u_hdr_event[47:36]),
    .v_hdr_valid       (v_hdr_valid[3]),
    .v_hdr_event       (v_hdr_event[47:36]),
    .evt_admit         (evt_admit[3]),
    .u_hdr_skip        (u_hdr_skip[3]),
    .v_hdr_skip        (v_hdr_skip[3]),
    .pt_valid          (point_valid[3]),
    .pt_ready          (point_ready[3]),
    .pt_data           (point_data[255:192]),
    .cfg_up_valid      (),
    .cfg_up_ready      (1'b0),
    .cfg_up_data       (),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready[3]),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .ecc_corrected     (sector_ecc_corrected[3]),
    .ecc_uncorrectable (sector_ecc_uncorrectable[3]),
    .bist_start        (sector_bist_start[3]),
    .bist_done         (sector_bist_done[3]),
    .bist_fail         (sector_bist_fail[11:9]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );


  // configuration and admission
  logic             adm_valid;
  logic [11:0]      adm_event;
  logic             admission_stop;
  logic             event_sent;
  logic             pipeline_empty;
  logic             pix_wr_valid;
  logic             pix_wr_ready;
  logic [7:0]       pix_wr_addr;
  logic [40:0]      pix_wr_data;
  logic             tables_invalidate;
  logic             tables_loaded;
  logic [15:0]      track_timeout;
  logic [31:0]      match_window;
  logic [27:0]      strip_proj;
  logic [27:0]      strip_radius;
  logic [27:0]      pixel_proj;
  logic [27:0]      pixel_radius;
  logic [3:0][31:0] refit_coef;
  logic [3:0][15:0] roi_window;
  logic [17:0]      top_inject;
  logic             top_ecc_corrected;
  logic             top_ecc_uncorrectable;
  logic             late_track;
  logic             timeout_event;
  logic             protocol_error_event;
  logic             track_stored;
  logic [63:0]      status_counters;

  config_decode u_config_decode (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .u_hdr_valid              (u_hdr_valid),
    .u_hdr_event              (u_hdr_event),
    .v_hdr_valid              (v_hdr_valid),
    .v_hdr_event              (v_hdr_event),
    .evt_admit                (evt_admit),
    .u_hdr_skip               (u_hdr_skip),
    .v_hdr_skip               (v_hdr_skip),
    .adm_valid                (adm_valid),
    .adm_event                (adm_event),
    .admission_stop           (admission_stop),
    .event_sent               (event_sent),
    .pipeline_empty           (pipeline_empty),
    .cfg_up_valid             (cfg_up_valid),
    .cfg_up_ready             (cfg_up_ready),
    .cfg_up_data              (cfg_up_data),
    .cfg_valid                (cfg_valid),
    .cfg_ready                (cfg_ready),
    .cfg_addr                 (cfg_addr),
    .cfg_data                 (cfg_data),
    .pix_wr_valid             (pix_wr_valid),
    .pix_wr_ready             (pix_wr_ready),
    .pix_wr_addr              (pix_wr_addr),
    .pix_wr_data              (pix_wr_data),
    .tables_invalidate        (tables_invalidate),
    .sector_mask              (sector_mask),
    .tables_loaded            (tables_loaded),
    .track_timeout            (track_timeout),
    .match_window             (match_window),
    .strip_proj               (strip_proj),
    .strip_radius             (strip_radius),
    .pixel_proj               (pixel_proj),
    .pixel_radius             (pixel_radius),
    .refit_coef               (refit_coef),
    .roi_window               (roi_window),
    .top_inject               (top_inject),
    .sector_ecc_corrected     (sector_ecc_corrected),
    .sector_ecc_uncorrectable (sector_ecc_uncorrectable),
    .top_ecc_corrected        (top_ecc_corrected),
    .top_ecc_uncorrectable    (top_ecc_uncorrectable),
    .late_track               (late_track),
    .timeout_event            (timeout_event),
    .protocol_error_event     (protocol_error_event),
    .track_stored             (track_stored),
    .status_counters          (status_counters)
  );

  // point merge
  logic        cur_valid;
  logic [11:0] cur_event;
  logic        assign_valid;
  logic [11:0] assign_event;
  logic        assign_take;
  logic        free_valid;
  logic        oldest_valid;
  logic [11:0] oldest_event;
  logic        match_ready;
  logic        match_open;
  logic        match_end_ok;
  logic        match_drop;
  logic [1:0]  mp_valid;
  logic [1:0]  mp_layer;
  logic [23:0] mp_phi;
  logic [23:0] mp_z;
  logic        me_pop;
  logic        me_valid;
  logic [11:0] me_event;
  logic        me_overflow;
  logic        me_uncorrectable;
  logic        me_unconfigured;
  logic        me_protocol_error;
  logic [11:0] me_points;
  logic [3:0]  me_sector_mask;

  point_merge u_point_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .pt_valid             (point_valid),
    .pt_ready             (point_ready),
    .pt_data              (point_data),
    .sector_mask          (sector_mask),
    .adm_valid            (adm_valid),
    .adm_event            (adm_event),
    .cur_valid            (cur_valid),
    .cur_event            (cur_event),
    .assign_valid         (assign_valid),
    .assign_event         (assign_event),
    .assign_take          (assign_take),
    .free_valid           (free_valid),
    .oldest_valid         (oldest_valid),
    .oldest_event         (oldest_event),
    .match_ready          (match_ready),
    .match_open           (match_open),
    .match_end_ok         (match_end_ok),
    .match_drop           (match_drop),
    .mp_valid             (mp_valid),
    .mp_layer             (mp_layer),
    .mp_phi               (mp_phi),
    .mp_z                 (mp_z),
    .me_pop               (me_pop),
    .me_valid             (me_valid),
    .me_event             (me_event),
    .me_overflow          (me_overflow),
    .me_uncorrectable     (me_uncorrectable),
    .me_unconfigured      (me_unconfigured),
    .me_protocol_error    (me_protocol_error),
    .me_points            (me_points),
    .me_sector_mask       (me_sector_mask),
    .protocol_error_event (protocol_error_event)
  );

  // track receive and store
  logic        traffic_hold;
  logic        st_wr_valid;
  logic        st_wr_ready;
  logic [7:0]  st_wr_addr;
  logic [56:0] st_wr_data;
  logic [7:0]  slot_valid;
  logic [95:0] slot_event;
  logic [47:0] slot_count;
  logic [7:0]  slot_complete;
  logic        commit_valid;
  logic [11:0] commit_event;
  logic [4:0]  commit_index;
  logic [44:0] commit_track;
  logic        close_valid;
  logic [11:0] close_event;
  logic [11:0] free_event;

  track_rx u_track_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trk_clk       (trk_clk),
    .trk_rst_n     (track_rst_n),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .traffic_hold  (traffic_hold),
    .store_clear   (tables_invalidate),
    .st_wr_valid   (st_wr_valid),
    .st_wr_ready   (st_wr_ready),
    .st_wr_addr    (st_wr_addr),
    .st_wr_data    (st_wr_data),
    .slot_valid    (slot_valid),
    .slot_event    (slot_event),
    .slot_count    (slot_count),
    .slot_complete (slot_complete),
    .commit_valid  (commit_valid),
    .commit_event  (commit_event),
    .commit_index  (commit_index),
    .commit_track  (commit_track),
    .close_valid   (close_valid),
    .close_event   (close_event),
    .free_valid    (free_valid),
    .free_event    (free_event),
    .oldest_valid  (oldest_valid),
    .oldest_event  (oldest_event),
    .late_track    (late_track),
    .track_stored  (track_stored)
  );

  logic        win_rd_valid;
  logic        win_rd_ready;
  logic [7:0]  win_rd_addr;
  logic        win_out_valid;
  logic [56:0] win_out_data;
  logic        win_out_uncorrectable;
  logic        refit_rd_valid;
  logic        refit_rd_ready;
  logic [7:0]  refit_rd_addr;
  logic        refit_out_valid;
  logic [56:0] refit_out_data;
  logic        refit_out_uncorrectable;
  logic        store_corrected;
  logic        store_uncorrectable;
  logic        store_bist_hold;
  logic        store_bist_en;
  logic        store_bist_men;
  logic        store_bist_wen;
  logic        store_bist_ren;
  logic [7:0]  store_bist_addr;
  logic [63:0] store_bist_din;
  logic [63:0] store_bist_dout;

  track_store u_track_store (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .st_wr_valid             (st_wr_valid),
    .st_wr_ready             (st_wr_ready),
    .st_wr_addr              (st_wr_addr),
    .st_wr_data              (st_wr_data),
    .win_rd_valid            (win_rd_valid),
    .win_rd_ready            (win_rd_ready),
    .win_rd_addr             (win_rd_addr),
    .win_out_valid           (win_out_valid),
    .win_out_data            (win_out_data),
    .win_out_uncorrectable   (win_out_uncorrectable),
    .refit_rd_valid          (refit_rd_valid),
    .refit_rd_ready          (refit_rd_ready),
    .refit_rd_addr           (refit_rd_addr),
    .refit_out_valid         (refit_out_valid),
    .refit_out_data          (refit_out_data),
    .refit_out_uncorrectable (refit_out_uncorrectable),
    .top_inject              (top_inject),
    .ecc_corrected           (store_corrected),
    .ecc_uncorrectable       (store_uncorrectable),
    .bist_hold               (store_bist_hold),
    .bist_en                 (store_bist_en),
    .bist_men                (store_bist_men),
    .bist_wen                (store_bist_wen),
    .bist_ren                (store_bist_ren),
    .bist_addr               (store_bist_addr),
    .bist_din                (store_bist_din),
    .bist_dout               (store_bist_dout)
  );

  // matching
  logic              ev_valid;
  logic              ev_ready;
  logic [11:0]       ev_event;
  logic [5:0]        ev_track_count;
  logic [2:0]        ev_slot;
  logic              ev_timeout;
  logic              ev_unconfigured;
  logic              ev_uncorrectable;
  logic              ev_overflow;
  logic              ev_protocol_error;
  logic [3:0]        ev_sector_mask;
  logic [11:0]       ev_points;
  logic [4:0]        best_rd_track;
  logic              best_rd_has0;
  logic signed [8:0] best_rd_dphi0;
  logic              best_rd_has1;
  logic signed [8:0] best_rd_dphi1;
  logic              ev_done;

  track_match u_track_match (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .tables_loaded         (tables_loaded),
    .track_timeout         (track_timeout),
    .match_window          (match_window),
    .strip_proj            (strip_proj),
    .strip_radius          (strip_radius),
    .cur_valid             (cur_valid),
    .cur_event             (cur_event),
    .assign_valid          (assign_valid),
    .assign_event          (assign_event),
    .assign_take           (assign_take),
    .match_ready           (match_ready),
    .match_open            (match_open),
    .match_end_ok          (match_end_ok),
    .match_drop            (match_drop),
    .mp_valid              (mp_valid),
    .mp_layer              (mp_layer),
    .mp_phi                (mp_phi),
    .mp_z                  (mp_z),
    .me_pop                (me_pop),
    .me_valid              (me_valid),
    .me_event              (me_event),
    .me_overflow           (me_overflow),
    .me_uncorrectable      (me_uncorrectable),
    .me_unconfigured       (me_unconfigured),
    .me_protocol_error     (me_protocol_error),
    .me_points             (me_points),
    .me_sector_mask        (me_sector_mask),
    .slot_valid            (slot_valid),
    .slot_event            (slot_event),
    .slot_count            (slot_count),
    .slot_complete         (slot_complete),
    .commit_valid          (commit_valid),
    .commit_event          (commit_event),
    .commit_index          (commit_index),
    .commit_track          (commit_track),
    .close_valid           (close_valid),
    .close_event           (close_event),
    .free_valid            (free_valid),
    .free_event            (free_event),
    .win_rd_valid          (win_rd_valid),
    .win_rd_ready          (win_rd_ready),
    .win_rd_addr           (win_rd_addr),
    .win_out_valid         (win_out_valid),
    .win_out_data          (win_out_data),
    .win_out_uncorrectable (win_out_uncorrectable),
    .ev_valid              (ev_valid),
    .ev_ready              (ev_ready),
    .ev_event              (ev_event),
    .ev_track_count        (ev_track_count),
    .ev_slot               (ev_slot),
    .ev_timeout            (ev_timeout),
    .ev_unconfigured       (ev_unconfigured),
    .ev_uncorrectable      (ev_uncorrectable),
    .ev_overflow           (ev_overflow),
    .ev_protocol_error     (ev_protocol_error),
    .ev_sector_mask        (ev_sector_mask),
    .ev_points             (ev_points),
    .best_rd_track         (best_rd_track),
    .best_rd_has0          (best_rd_has0),
    .best_rd_dphi0         (best_rd_dphi0),
    .best_rd_has1          (best_rd_has1),
    .best_rd_dphi1         (best_rd_dphi1),
    .ev_done               (ev_done),
    .timeout_event         (timeout_event)
  );

  // refit, extrapolation and regions of interest
  logic              track_valid;
  logic              track_ready;
  logic [11:0]       track_kappa;
  logic [11:0]       track_phi;
  logic [7:0]        track_z0;
  logic signed [8:0] track_tanl;
  logic [1:0]        track_pattern;
  logic [4:0]        track_index;
  logic              trailer_valid;
  logic [47:0]       event_trailer;
  logic              trailer_taken;

  track_refit u_track_refit (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .ev_valid                (ev_valid),
    .ev_ready                (ev_ready),
    .ev_event                (ev_event),
    .ev_track_count          (ev_track_count),
    .ev_slot                 (ev_slot),
    .ev_timeout              (ev_timeout),
    .ev_unconfigured         (ev_unconfigured),
    .ev_uncorrectable        (ev_uncorrectable),
    .ev_overflow             (ev_overflow),
    .ev_protocol_error       (ev_protocol_error),
    .ev_sector_mask          (ev_sector_mask),
    .ev_points               (ev_points),
    .best_rd_track           (best_rd_track),
    .best_rd_has0            (best_rd_has0),
    .best_rd_dphi0           (best_rd_dphi0),
    .best_rd_has1            (best_rd_has1),
    .best_rd_dphi1           (best_rd_dphi1),
    .ev_done                 (ev_done),
    .refit_rd_valid          (refit_rd_valid),
    .refit_rd_ready          (refit_rd_ready),
    .refit_rd_addr           (refit_rd_addr),
    .refit_out_valid         (refit_out_valid),
    .refit_out_data          (refit_out_data),
    .refit_out_uncorrectable (refit_out_uncorrectable),
    .refit_coef              (refit_coef),
    .track_valid             (track_valid),
    .track_ready             (track_ready),
    .track_kappa             (track_kappa),
    .track_phi               (track_phi),
    .track_z0                (track_z0),
    .track_tanl              (track_tanl),
    .track_pattern           (track_pattern),
    .track_index             (track_index),
    .trailer_valid           (trailer_valid),
    .event_trailer           (event_trailer),
    .trailer_taken           (trailer_taken)
  );

  logic        extrap_valid;
  logic        extrap_ready;
  logic [11:0] extrap_phi;
  logic [7:0]  extrap_z;
  logic [4:0]  extrap_track;
  logic        extrap_layer;
  logic [1:0]  extrap_pattern;

  track_extrapolate u_track_extrapolate (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .track_valid    (track_valid),
    .track_ready    (track_ready),
    .track_kappa    (track_kappa),
    .track_phi      (track_phi),
    .track_z0       (track_z0),
    .track_tanl     (track_tanl),
    .track_pattern  (track_pattern),
    .track_index    (track_index),
    .pixel_proj     (pixel_proj),
    .pixel_radius   (pixel_radius),
    .extrap_valid   (extrap_valid),
    .extrap_ready   (extrap_ready),
    .extrap_phi     (extrap_phi),
    .extrap_z       (extrap_z),
    .extrap_track   (extrap_track),
    .extrap_layer   (extrap_layer),
    .extrap_pattern (extrap_pattern)
  );

  logic        pixel_corrected;
  logic        pixel_uncorrectable;
  logic        pixel_bist_hold;
  logic        pixel_bist_en;
  logic        pixel_bist_men;
  logic        pixel_bist_wen;
  logic        pixel_bist_ren;
  logic [7:0]  pixel_bist_addr;
  logic [47:0] pixel_bist_din;
  logic [47:0] pixel_bist_dout;

  roi_former u_roi_former (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .extrap_valid        (extrap_valid),
    .extrap_ready        (extrap_ready),
    .extrap_phi          (extrap_phi),
    .extrap_z            (extrap_z),
    .extrap_track        (extrap_track),
    .extrap_layer        (extrap_layer),
    .extrap_pattern      (extrap_pattern),
    .roi_window          (roi_window),
    .trailer_valid       (trailer_valid),
    .event_trailer       (event_trailer),
    .trailer_taken       (trailer_taken),
    .roi_valid           (roi_valid),
    .roi_ready           (roi_ready),
    .roi_data            (roi_data),
    .event_sent          (event_sent),
    .pix_wr_valid        (pix_wr_valid),
    .pix_wr_ready        (pix_wr_ready),
    .pix_wr_addr         (pix_wr_addr),
    .pix_wr_data         (pix_wr_data),
    .top_inject          (top_inject),
    .pixel_corrected     (pixel_corrected),
    .pixel_uncorrectable (pixel_uncorrectable),
    .pixel_bist_hold     (pixel_bist_hold),
    .pixel_bist_en       (pixel_bist_en),
    .pixel_bist_men      (pixel_bist_men),
    .pixel_bist_wen      (pixel_bist_wen),
    .pixel_bist_ren      (pixel_bist_ren),
    .pixel_bist_addr     (pixel_bist_addr),
    .pixel_bist_din      (pixel_bist_din),
    .pixel_bist_dout     (pixel_bist_dout)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      top_ecc_corrected <= 1'b0;
      top_ecc_uncorrectable <= 1'b0;
    end else begin
      top_ecc_corrected <= store_corrected | pixel_corrected;
      top_ecc_uncorrectable <= store_uncorrectable | pixel_uncorrectable;
    end
  end

  // memory test and test access port
  logic        bist_request;
  logic [16:0] mbist_status;

  top_mbist u_top_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .admission_stop    (admission_stop),
    .pipeline_empty    (pipeline_empty),
    .traffic_hold      (traffic_hold),
    .sector_bist_start (sector_bist_start),
    .sector_bist_done  (sector_bist_done),
    .sector_bist_fail  (sector_bist_fail),
    .tables_invalidate (tables_invalidate),
    .mbist_status      (mbist_status),
    .store_bist_hold   (store_bist_hold),
    .store_bist_en     (store_bist_en),
    .store_bist_men    (store_bist_men),
    .store_bist_wen    (store_bist_wen),
    .store_bist_ren    (store_bist_ren),
    .store_bist_addr   (store_bist_addr),
    .store_bist_din    (store_bist_din),
    .store_bist_dout   (store_bist_dout),
    .pixel_bist_hold   (pixel_bist_hold),
    .pixel_bist_en     (pixel_bist_en),
    .pixel_bist_men    (pixel_bist_men),
    .pixel_bist_wen    (pixel_bist_wen),
    .pixel_bist_ren    (pixel_bist_ren),
    .pixel_bist_addr   (pixel_bist_addr),
    .pixel_bist_din    (pixel_bist_din),
    .pixel_bist_dout   (pixel_bist_dout)
  );

  jtag_tap u_jtag_tap (
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_request    (bist_request),
    .status_counters (status_counters),
    .mbist_status    (mbist_status)
  );

  // the top's own chains are stitched after placement
  assign scan_out[20:16] = '0;

endmodule
