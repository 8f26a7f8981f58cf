module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_rst_n,
  input  logic        scan_en,
  input  logic        config_link,
  input  logic        masked,
  input  logic        traffic_hold,
  input  logic        tables_loaded,
  input  logic        strip_valid,
  output logic        strip_ready,
  input  logic [31:0] strip_data,
  output logic        hdr_valid,
  output logic [11:0] hdr_event,
  input  logic        offer_answered,
  input  logic        admit,
  input  logic        skip,
  output logic        cfg_up_valid,
  input  logic        cfg_up_ready,
  output logic [31:0] cfg_up_data,
  output logic        bank_wr_en,
  output logic [7:0]  bank_wr_addr,
  output logic [25:0] bank_wr_data,
  input  logic        event_done,
  output logic        list_push,
  output logic [19:0] list_entry,
  input  logic        list_full,
  input  logic        list_almost_full
);

  localparam logic [3:0] TYPE_HEADER  = 4'd1;
  localparam logic [3:0] TYPE_CLUSTER = 4'd2;
  localparam logic [3:0] TYPE_TRAILER = 4'd3;
  localparam logic [3:0] TYPE_CONFIG  = 4'd4;

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_is_data;
  logic        expect_data;
  logic        address_forwarded;
  logic        forward;
  logic        ready;
  logic        load;
  logic        consume;
  logic [3:0]  port_type;
  logic        port_single_cycle;
  logic        in_clk;

  assign port_type   = strip_data[31:28];
  assign load        = strip_valid & ready & ~masked & ((port_type != 4'd0) | expect_data);
  assign port_single_cycle = ~expect_data & ((port_type == TYPE_CLUSTER) | (port_type > TYPE_CONFIG));

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data    <= strip_data;
    in_is_data <= expect_data;
  end

  // word decode
  logic [3:0] word_type;
  logic       is_link_data;
  logic       is_header;
  logic       is_cluster;
  logic       is_trailer;

  assign word_type    = in_data[31:28];
  assign is_link_data = in_is_data | (word_type == TYPE_CONFIG);
  assign is_header    = ~in_is_data & (word_type == TYPE_HEADER);
  assign is_cluster   = ~in_is_data & (word_type == TYPE_CLUSTER);
  assign is_trailer   = ~in_is_data & (word_type == TYPE_TRAILER);

  // event state
  logic        in_event;
  logic        resync;
  logic        tables_missing;
  logic        overflow;
  logic        protocol_error;
  logic        error_pending;
  logic        write_half;
  logic [1:0]  halves_used;
  logic [11:0] event_number;
  logic [7:0]  event_count;
  logic [5:0]  sensor;
  logic [4:0]  sensor_count;

  logic        in_event_next;
  logic        resync_next;
  logic        tables_missing_next;
  logic        overflow_next;
  logic        protocol_error_next;
  logic        error_pending_next;
  logic        write_half_next;
  logic [7:0]  event_count_next;
  logic [5:0]  sensor_next;
  logic [4:0]  sensor_count_next;
  logic        event_start;
  logic        sensor_pending;

  // cluster fields
  logic [5:0] cluster_sensor;
  logic       new_sensor;
  logic       sensor_full;
  logic       event_full;
  logic [6:0] sensor_first;

  assign cluster_sensor = in_data[25:20];
  assign new_sensor     = cluster_sensor != sensor;
  assign sensor_full    = sensor_count[4];
  assign event_full     = event_count[7];
  assign sensor_pending = (sensor_count != 5'd0) & ~tables_missing;
  assign sensor_first   = event_count[6:0] - {2'b00, sensor_count};

  logic offerable;

  assign offerable = in_valid & is_header & ~in_event & (halves_used != 2'd2) & ~masked;

  // word handling
  logic [18:0] sensor_entry;
  logic [18:0] end_entry;
  logic        push_sensor;
  logic        push_end;
  logic        flag_error;
  logic        trailer_mismatch;

  assign sensor_entry     = {sensor_count, write_half, sensor_first, sensor};
  assign trailer_mismatch = is_trailer & (in_data[11:0] != event_number);
  assign end_entry        = {4'd0, tables_missing, protocol_error | trailer_mismatch | is_header,
                             overflow, event_number};

  always_comb begin
    consume             = 1'b0;
    event_start         = 1'b0;
    push_sensor         = 1'b0;
    push_end            = 1'b0;
    flag_error          = 1'b0;
    bank_wr_en          = 1'b0;
    in_event_next       = in_event;
    resync_next         = resync;
    write_half_next     = write_half;
    overflow_next       = overflow;
    event_count_next    = event_count;
    sensor_next         = sensor;
    sensor_count_next   = sensor_count;

    // a masked link drops every word
    if (masked) begin
      consume       = 1'b1;
      in_event_next = 1'b0;
      resync_next   = 1'b1;
    end else if (in_valid) begin
      if (is_link_data) begin
        if (forward) begin
          consume = cfg_up_ready;
        end else begin
          consume    = 1'b1;
          flag_error = ~in_is_data;
        end
      end else if ((is_header | is_trailer) & in_event) begin
        // close the event: the last sensor entry first, then the end entry, which may wait for room
        if (sensor_pending) begin
          push_sensor       = 1'b1;
          sensor_count_next = 5'd0;
        end else if (~list_full) begin
          push_end        = 1'b1;
          in_event_next   = 1'b0;
          write_half_next = ~write_half;
          consume         = is_trailer;
        end
      end else if (is_header) begin
        if (admit & offerable) begin
          consume           = 1'b1;
          event_start       = 1'b1;
          in_event_next     = 1'b1;
          resync_next       = 1'b0;
          overflow_next     = 1'b0;
          event_count_next  = 8'd0;
          sensor_next       = 6'd0;
          sensor_count_next = 5'd0;
        end else if (skip & offerable) begin
          consume     = 1'b1;
          resync_next = 1'b1;
        end
      end else if (is_cluster & in_event) begin
        consume = 1'b1;
        if (cluster_sensor < sensor) begin
          flag_error = 1'b1;
        end else begin
          if (new_sensor) begin
            push_sensor       = sensor_pending;
            sensor_next       = cluster_sensor;
            sensor_count_next = 5'd0;
          end
          if (event_full | (sensor_full & ~new_sensor)) begin
            overflow_next = 1'b1;
          end else begin
            bank_wr_en        = ~tables_missing;
            event_count_next  = event_count + 8'd1;
            sensor_count_next = new_sensor ? 5'd1 : sensor_count + 5'd1;
          end
        end
      end else begin
        consume    = 1'b1;
        flag_error = 1'b1;
      end
    end
  end

  assign tables_missing_next = event_start ? ~tables_loaded : tables_missing;
  assign protocol_error_next = event_start ? error_pending : (protocol_error | (flag_error & in_event));
  assign error_pending_next  = event_start ? 1'b0 : (error_pending | (flag_error & ~in_event & ~resync));

  assign list_push    = push_sensor | push_end;
  assign list_entry   = push_end ? {1'b1, end_entry} : {1'b0, sensor_entry};
  assign bank_wr_addr = {write_half, event_count[6:0]};
  assign bank_wr_data = in_data[25:0];

  // strip ready: high only when the word taken next is sure to leave in its own cycle. Two list
  // pushes can be in flight behind the registered ready, hence the margin of almost_full.
  logic ready_next;
  logic forward_next;
  logic expect_data_next;
  logic address_forwarded_next;
  logic hdr_valid_next;

  always_comb begin
    if (masked) begin
      ready_next = ~traffic_hold;
    end else if (in_valid & ~consume) begin
      ready_next = 1'b0;
    end else if (load & ~port_single_cycle) begin
      ready_next = 1'b0;
    end else begin
      ready_next = ~traffic_hold & ~list_almost_full;
    end
  end

  // a data word goes up only behind an address that this link forwarded since rst_n
  assign forward_next           = load ? (expect_data ? address_forwarded
                                                      : (config_link & ~in_event_next & (port_type == TYPE_CONFIG)))
                                       : (forward & ~consume);
  assign expect_data_next       = load ? (~expect_data & (port_type == TYPE_CONFIG)) : (expect_data & ~masked);
  assign address_forwarded_next = load ? (forward_next & ~expect_data) : address_forwarded;
  // the offer drops in the cycle after the top answers, one cycle before the captured admit acts
  assign hdr_valid_next         = offerable & ~consume & ~offer_answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready             <= 1'b0;
      in_valid          <= 1'b0;
      address_forwarded <= 1'b0;
      forward           <= 1'b0;
      hdr_valid         <= 1'b0;
      in_event          <= 1'b0;
      resync            <= 1'b1;
      tables_missing    <= 1'b0;
      overflow          <= 1'b0;
      protocol_error    <= 1'b0;
      error_pending     <= 1'b0;
      write_half        <= 1'b0;
      halves_used       <= 2'd0;
    end else begin
      ready             <= ready_next;
      in_valid          <= load | (in_valid & ~consume);
      address_forwarded <= address_forwarded_next;
      forward           <= forward_next;
      hdr_valid         <= hdr_valid_next;
      in_event          <= in_event_next;
      resync            <= resync_next;
      tables_missing    <= tables_missing_next;
      overflow          <= overflow_next;
      protocol_error    <= protocol_error_next;
      error_pending     <= error_pending_next;
      write_half        <= write_half_next;
      halves_used       <= halves_used + {1'b0, event_start} - {1'b0, event_done};
    end
  end

  // expect_data is kept through rst_n alone, because the source may not withdraw a data word whose address
  // the link took before the reset. That word is still framed as data, and dropped since address_forwarded is clear.
  always_ff @(posedge clk or negedge packet_rst_n) begin
    if (!packet_rst_n) begin
      expect_data <= 1'b0;
    end else begin
      expect_data <= expect_data_next;
    end
  end

  // event number
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_start),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_number <= in_data[11:0];
  end

  // cluster bookkeeping
  logic count_enable;
  logic count_clk;

  assign count_enable = in_valid & (in_event | event_start);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count  <= 8'd0;
      sensor       <= 6'd0;
      sensor_count <= 5'd0;
    end else begin
      event_count  <= event_count_next;
      sensor       <= sensor_next;
      sensor_count <= sensor_count_next;
    end
  end

  assign strip_ready  = ready;
  assign hdr_event    = in_data[11:0];
  assign cfg_up_valid = forward;
  assign cfg_up_data  = in_data;

endmodule
