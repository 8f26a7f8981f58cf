module pair_engine #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  sector_id,
  input  logic [3:0]  charge_window,
  input  logic [3:0]  time_window,
  input  logic [1:0]  time_shift,
  input  logic        u_list_valid,
  output logic        u_list_ready,
  input  logic [31:0] u_list_data,
  input  logic        v_list_valid,
  output logic        v_list_ready,
  input  logic [31:0] v_list_data,
  output logic        u_rd_en,
  output logic [7:0]  u_rd_addr,
  input  logic        u_rd_valid,
  input  logic [25:0] u_rd_data,
  input  logic        u_rd_uncorrectable,
  output logic        v_rd_en,
  output logic [7:0]  v_rd_addr,
  input  logic        v_rd_valid,
  input  logic [25:0] v_rd_data,
  input  logic        v_rd_uncorrectable,
  output logic        u_event_done,
  output logic        v_event_done,
  output logic        geo_rd_valid,
  input  logic        geo_rd_ready,
  output logic [7:0]  geo_rd_addr,
  input  logic        geo_out_valid,
  input  logic [56:0] geo_out_data,
  input  logic        geo_out_uncorrectable,
  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [63:0] pt_data,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CLUSTER_DEPTH = 4;
  localparam int POINT_DEPTH = 16;

  // sensor loader and its slots
  logic                   job_write;
  logic [14:0]            job_data;
  logic                   info_write;
  logic [15:0]            info_data;
  logic [2:0]             job_count;
  logic [2:0]             info_count;
  logic                   release_valid;
  logic                   release_slot;
  logic [1:0]             slot_loaded;
  logic [1:0][5:0]        slot_sensor;
  logic [1:0][4:0]        slot_count;
  logic [1:0]             slot_uncorrectable;
  logic [1:0][15:0][19:0] lanes;
  logic [1:0][71:0]       geometry;
  logic                   loader_busy;

  sensor_loader u_loader (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .u_list_valid         (u_list_valid),
    .u_list_ready         (u_list_ready),
    .u_list_data          (u_list_data),
    .v_list_valid         (v_list_valid),
    .v_list_ready         (v_list_ready),
    .v_list_data          (v_list_data),
    .v_rd_en              (v_rd_en),
    .v_rd_addr            (v_rd_addr),
    .v_rd_valid           (v_rd_valid),
    .v_rd_data            (v_rd_data),
    .v_rd_uncorrectable   (v_rd_uncorrectable),
    .v_event_done         (v_event_done),
    .geo_rd_valid         (geo_rd_valid),
    .geo_rd_ready         (geo_rd_ready),
    .geo_rd_addr          (geo_rd_addr),
    .geo_out_valid        (geo_out_valid),
    .geo_out_data         (geo_out_data),
    .geo_out_uncorrectable(geo_out_uncorrectable),
    .job_write            (job_write),
    .job_data             (job_data),
    .job_room             (job_count < 3'(QUEUE_DEPTH)),
    .info_write           (info_write),
    .info_data            (info_data),
    .info_room            (info_count < 3'(QUEUE_DEPTH)),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .slot_loaded          (slot_loaded),
    .slot_sensor          (slot_sensor),
    .slot_count           (slot_count),
    .slot_uncorrectable   (slot_uncorrectable),
    .lanes                (lanes),
    .geometry             (geometry),
    .busy                 (loader_busy)
  );

  // sensor jobs in pairing order, and event fields for the trailers
  logic [14:0] job_head;
  logic        job_take;
  logic [15:0] info_head;
  logic        info_take;

  engine_fifo #(.WIDTH(15), .DEPTH(QUEUE_DEPTH)) u_job_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (job_write),
    .write_data(job_data),
    .read      (job_take),
    .head      (job_head),
    .count     (job_count)
  );

  engine_fifo #(.WIDTH(16), .DEPTH(QUEUE_DEPTH)) u_info_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (info_write),
    .write_data(info_data),
    .read      (info_take),
    .head      (info_head),
    .count     (info_count)
  );

  // u cluster reads
  logic        cluster_write;
  logic [27:0] cluster_data;
  logic [27:0] cluster_head;
  logic        cluster_take;
  logic [2:0]  cluster_count;
  logic        reader_busy;

  u_reader #(.DEPTH(CLUSTER_DEPTH)) u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_count != '0),
    .job_data          (job_head),
    .job_take          (job_take),
    .u_rd_en           (u_rd_en),
    .u_rd_addr         (u_rd_addr),
    .u_rd_valid        (u_rd_valid),
    .u_rd_data         (u_rd_data),
    .u_rd_uncorrectable(u_rd_uncorrectable),
    .fifo_count        (cluster_count),
    .fifo_write        (cluster_write),
    .fifo_data         (cluster_data),
    .u_event_done      (u_event_done),
    .busy              (reader_busy)
  );

  shift_fifo #(.WIDTH(28), .DEPTH(CLUSTER_DEPTH)) u_cluster_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cluster_write),
    .write_data(cluster_data),
    .read      (cluster_take),
    .head      (cluster_head),
    .count     (cluster_count)
  );

  // engine clock, off while nothing can pair and nothing is in flight
  logic engine_clk;
  logic core_active;
  logic convert_active;

  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (core_active || convert_active),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // pairing
  logic       credit;
  logic       start;
  logic       token_valid;
  logic       token_end;
  logic       token_found;
  logic       token_last;
  logic       token_slot;
  logic       token_uncorrectable;
  logic [3:0] token_u_index;
  logic [3:0] token_v_index;
  logic [9:0] token_u_strip;

  pair_core #(.LANES(LANES)) u_core (
    .clk                (engine_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .charge_window      (charge_window),
    .time_window        (time_window),
    .time_shift         (time_shift),
    .head_valid         (cluster_count != '0),
    .head_end           (cluster_head[27]),
    .head_slot          (cluster_head[26]),
    .head_index         (cluster_head[25:22]),
    .head_last          (cluster_head[21]),
    .head_uncorrectable (cluster_head[20]),
    .head_cluster       (cluster_head[19:0]),
    .head_take          (cluster_take),
    .slot_loaded        (slot_loaded),
    .slot_count         (slot_count),
    .lanes              (lanes),
    .credit             (credit),
    .start              (start),
    .active             (core_active),
    .token_valid        (token_valid),
    .token_end          (token_end),
    .token_found        (token_found),
    .token_last         (token_last),
    .token_slot         (token_slot),
    .token_uncorrectable(token_uncorrectable),
    .token_u_index      (token_u_index),
    .token_v_index      (token_v_index),
    .token_u_strip      (token_u_strip)
  );

  // conversion
  logic        word_valid;
  logic [60:0] word;
  logic        retire_empty;

  point_convert u_convert (
    .clk                (engine_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .token_valid        (token_valid),
    .token_end          (token_end),
    .token_found        (token_found),
    .token_last         (token_last),
    .token_slot         (token_slot),
    .token_uncorrectable(token_uncorrectable),
    .token_u_index      (token_u_index),
    .token_v_index      (token_v_index),
    .token_u_strip      (token_u_strip),
    .lanes              (lanes),
    .geometry           (geometry),
    .slot_sensor        (slot_sensor),
    .slot_uncorrectable (slot_uncorrectable),
    .event_info         (info_head),
    .info_take          (info_take),
    .word_valid         (word_valid),
    .word               (word),
    .retire_empty       (retire_empty),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .active             (convert_active)
  );

  // every started token holds a place in the point fifo until it leaves or retires empty
  logic [4:0] committed;

  assign credit = committed < 5'(POINT_DEPTH + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + 5'(start) - 5'(retire_empty) - 5'(pt_valid && pt_ready);
    end
  end

  point_fifo #(.DEPTH(POINT_DEPTH)) u_points (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sector_id (sector_id),
    .write     (word_valid),
    .write_data(word),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_data   (pt_data)
  );

  assign busy = loader_busy || job_count != '0 || info_count != '0 || reader_busy || cluster_count != '0
                || core_active || convert_active || committed != '0;

endmodule
