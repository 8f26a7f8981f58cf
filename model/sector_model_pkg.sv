package sector_model_pkg;

  // strip link word types
  localparam logic [3:0] WORD_IDLE = 4'd0;
  localparam logic [3:0] WORD_HEADER = 4'd1;
  localparam logic [3:0] WORD_CLUSTER = 4'd2;
  localparam logic [3:0] WORD_TRAILER = 4'd3;
  localparam logic [3:0] WORD_CONFIG = 4'd4;

  localparam int SIDE_U = 0;
  localparam int SIDE_V = 1;

  localparam int SENSOR_LIMIT = 16;
  localparam int EVENT_LIMIT = 128;

  // configuration addresses seen by a sector
  localparam logic [15:0] ADDRESS_TABLES_LOADED = 16'h0001;
  localparam logic [15:0] ADDRESS_PAIR_WINDOW = 16'h0100;
  localparam logic [15:0] ADDRESS_SECTOR_INJECT = 16'h0103;
  localparam logic [15:0] ADDRESS_GEOMETRY = 16'h1000;

  // bank data, equal to cluster word bits 25 to 0
  typedef struct packed {
    logic [5:0] sensor;
    logic [9:0] strip;
    logic [5:0] charge;
    logic [3:0] time_stamp;
  } cluster_t;

  typedef struct packed {
    logic [1:0] time_shift;
    logic [3:0] time_window;
    logic [3:0] charge_window;
  } pair_window_t;

  typedef struct {
    int lx;
    int ly;
    int z;
    int phi;
  } point_t;

  // link words

  function automatic logic [31:0] header_word(logic [11:0] event_number);
    return {WORD_HEADER, 16'd0, event_number};
  endfunction

  function automatic logic [31:0] trailer_word(logic [11:0] event_number);
    return {WORD_TRAILER, 16'd0, event_number};
  endfunction

  function automatic logic [31:0] cluster_word(cluster_t cluster);
    return {WORD_CLUSTER, 2'd0, cluster};
  endfunction

  function automatic logic [31:0] config_word(logic [15:0] address);
    return {WORD_CONFIG, 12'd0, address};
  endfunction

  function automatic cluster_t make_cluster(int sensor, int strip, int charge, int time_stamp);
    cluster_t cluster;
    cluster.sensor = sensor[5:0];
    cluster.strip = strip[9:0];
    cluster.charge = charge[5:0];
    cluster.time_stamp = time_stamp[3:0];
    return cluster;
  endfunction

  function automatic pair_window_t pair_window_from_register(logic [31:0] data);
    return pair_window_t'(data[9:0]);
  endfunction

  function automatic logic [31:0] pair_window_register(int charge_window, int time_window, int time_shift);
    return {22'd0, time_shift[1:0], time_window[3:0], charge_window[3:0]};
  endfunction

  // geometry words and their configuration addresses

  function automatic logic [15:0] geometry_address(int sector, int word_index, int half);
    return ADDRESS_GEOMETRY + 16'(sector * 'h200) + 16'(2 * word_index) + 16'(half);
  endfunction

  function automatic logic [56:0] geometry_word0(int oz, int ophi, int czu);
    return {21'd0, czu[11:0], ophi[11:0], oz[11:0]};
  endfunction

  function automatic logic [56:0] geometry_word1(int czv, int cpu, int cpv);
    return {21'd0, cpv[11:0], cpu[11:0], czv[11:0]};
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // pairing of one sensor slice by slice, partner[i] being the v index of u[i] or -1
  function automatic void pair_sensor(input cluster_t u[16], input int nu, input cluster_t v[16], input int nv,
                                      input pair_window_t window, input int lanes, output int partner[16]);
    bit claimed[16];
    int rw;
    int tw;
    int ts;

    rw = int'(window.charge_window);
    tw = int'(window.time_window);
    ts = int'(window.time_shift);
    for (int j = 0; j < 16; j++) begin
      claimed[j] = 0;
      partner[j] = -1;
    end

    for (int i = 0; i < nu; i++) begin
      int best_score;
      int best_index;

      best_score = 0;
      best_index = -1;
      for (int base = 0; base < 16; base += lanes) begin
        int slice_score;
        int slice_index;

        // minimum over the slice, lowest lane on a tie
        slice_score = 0;
        slice_index = -1;
        for (int lane = 0; lane < lanes; lane++) begin
          int j;
          int qu;
          int qv;
          int dq;
          int sq;
          int dt;
          int score;
          bit pass;

          j = base + lane;
          if (j >= nv) continue;
          qu = int'(u[i].charge);
          qv = int'(v[j].charge);
          dq = (qu > qv) ? qu - qv : qv - qu;
          sq = qu + qv;
          dt = (u[i].time_stamp > v[j].time_stamp) ? int'(u[i].time_stamp) - int'(v[j].time_stamp)
                                                   : int'(v[j].time_stamp) - int'(u[i].time_stamp);
          pass = !claimed[j] && (8 * dq <= rw * sq) && (dt <= tw);
          score = dq + (dt << ts);
          if (pass && (slice_index < 0 || score < slice_score)) begin
            slice_score = score;
            slice_index = j;
          end
        end

        // running best over the slices, earlier slice on a tie
        if (slice_index >= 0 && (best_index < 0 || slice_score < best_score)) begin
          best_score = slice_score;
          best_index = slice_index;
        end
      end

      // one claim per u cluster, after its last slice
      if (best_index >= 0) begin
        claimed[best_index] = 1;
        partner[i] = best_index;
      end
    end
  endfunction

  // point conversion
  function automatic point_t convert_point(logic [9:0] strip_u, logic [9:0] strip_v, logic [56:0] word0,
                                           logic [56:0] word1);
    point_t point;
    int oz;
    int ophi;
    int czu;
    int czv;
    int cpu;
    int cpv;

    oz = int'(word0[11:0]);
    ophi = int'(word0[23:12]);
    czu = signed12(word0[35:24]);
    czv = signed12(word1[11:0]);
    cpu = signed12(word1[23:12]);
    cpv = signed12(word1[35:24]);

    point.lx = int'(strip_u) + int'(strip_v);
    point.ly = int'(strip_u) - int'(strip_v);
    point.z = (oz + ((czu * point.lx + czv * point.ly) >>> 10)) & 'hfff;
    point.phi = (ophi + ((cpu * point.lx + cpv * point.ly) >>> 10)) & 'hfff;
    return point;
  endfunction

  // point and sector trailer words

  function automatic logic [63:0] point_word(int sector, int sensor, int u_place, int v_place, point_t point);
    logic [63:0] word;

    word = '0;
    word[63:62] = 2'b01;
    word[61:60] = sector[1:0];
    word[59:54] = sensor[5:0];
    word[53:50] = u_place[3:0];
    word[49:46] = v_place[3:0];
    word[45:34] = point.phi[11:0];
    word[33:22] = point.z[11:0];
    word[21:11] = point.lx[10:0];
    word[10:0] = point.ly[10:0];
    return word;
  endfunction

  function automatic logic [63:0] sector_trailer_word(int sector, logic [11:0] event_number, bit u_overflow,
                                                      bit v_overflow, bit uncorrectable, bit not_loaded,
                                                      bit protocol_error, int points);
    logic [63:0] word;

    word = '0;
    word[63:62] = 2'b10;
    word[61:60] = sector[1:0];
    word[59:48] = event_number;
    word[47] = u_overflow;
    word[46] = v_overflow;
    word[45] = uncorrectable;
    word[44] = not_loaded;
    word[43] = protocol_error;
    word[42:35] = points[7:0];
    return word;
  endfunction

  function automatic bit is_point(logic [63:0] word);
    return word[63:62] == 2'b01;
  endfunction

  function automatic bit is_sector_trailer(logic [63:0] word);
    return word[63:62] == 2'b10;
  endfunction

  function automatic int point_sector(logic [63:0] word);
    return int'(word[61:60]);
  endfunction

  function automatic int point_sensor(logic [63:0] word);
    return int'(word[59:54]);
  endfunction

  function automatic int point_layer(logic [63:0] word);
    return int'(word[59]);
  endfunction

  function automatic int point_u_place(logic [63:0] word);
    return int'(word[53:50]);
  endfunction

  function automatic int point_v_place(logic [63:0] word);
    return int'(word[49:46]);
  endfunction

  function automatic int point_phi(logic [63:0] word);
    return int'(word[45:34]);
  endfunction

  function automatic int point_z(logic [63:0] word);
    return int'(word[33:22]);
  endfunction

  function automatic logic [11:0] trailer_event(logic [63:0] word);
    return word[59:48];
  endfunction

  function automatic int trailer_points(logic [63:0] word);
    return int'(word[42:35]);
  endfunction

  // one sector as seen at its ports. The bench feeds it the writes of the cfg bus and, for every admitted
  // event, the words that each link takes after the header up to the next header. end_event then appends
  // the event's points and trailer to expected.
  class sector_model;
    int sector;
    int lanes;
    pair_window_t window;
    bit tables_loaded;
    logic [56:0] geometry[256];
    logic [31:0] geometry_low;

    logic [63:0] expected[$];
    logic [31:0] config_up[$];

    // event state
    logic [11:0] event_number;
    bit event_loaded;
    cluster_t kept[2][$];
    bit overflow[2];
    bit protocol_error;
    bit trailer_seen[2];
    int sensor_count[2];
    int last_sensor[2];
    bit any_cluster[2];

    // state between events
    bit pending_protocol_error;
    bit config_data_next[2];

    function new(int sector_id, int lane_count = 8);
      sector = sector_id;
      lanes = lane_count;
      for (int w = 0; w < 256; w++) geometry[w] = '0;
      reset();
    endfunction

    // rst_n clears every register but leaves the tables' contents
    function void reset();
      window = '0;
      tables_loaded = 0;
      geometry_low = '0;
      pending_protocol_error = 0;
      config_data_next[0] = 0;
      config_data_next[1] = 0;
      expected.delete();
      config_up.delete();
    endfunction

    // memory BIST leaves the tables unloaded
    function void invalidate_tables();
      tables_loaded = 0;
    endfunction

    function void config_write(logic [15:0] address, logic [31:0] data);
      if (address == ADDRESS_TABLES_LOADED) begin
        tables_loaded = data[0];
      end else if (address == ADDRESS_PAIR_WINDOW) begin
        window = pair_window_from_register(data);
      end else if (address[15:11] == 5'b00010 && int'(address[10:9]) == sector) begin
        if (address[0] == 1'b0) begin
          geometry_low = data;
        end else begin
          geometry[address[8:1]] = {data[24:0], geometry_low};
        end
      end
    endfunction

    function void set_geometry(int sensor_number, logic [56:0] word0, logic [56:0] word1);
      geometry[2 * sensor_number] = word0;
      geometry[2 * sensor_number + 1] = word1;
    endfunction

    function void begin_event(logic [11:0] number);
      event_number = number;
      event_loaded = tables_loaded;
      protocol_error = pending_protocol_error;
      pending_protocol_error = 0;
      for (int side = 0; side < 2; side++) begin
        kept[side].delete();
        overflow[side] = 0;
        trailer_seen[side] = 0;
        sensor_count[side] = 0;
        last_sensor[side] = 0;
        any_cluster[side] = 0;
        config_data_next[side] = 0;
      end
    endfunction

    // a word taken by the link after the event's header, through its trailer
    function void event_word(int side, logic [31:0] word);
      logic [3:0] kind;
      cluster_t cluster;

      kind = word[31:28];
      cluster = cluster_t'(word[25:0]);
      if (trailer_seen[side]) begin
        gap_word(side, word);
      end else if (kind == WORD_IDLE) begin
      end else if (kind == WORD_CLUSTER) begin
        if (any_cluster[side] && int'(cluster.sensor) < last_sensor[side]) begin
          protocol_error = 1;
        end else begin
          if (!any_cluster[side] || int'(cluster.sensor) != last_sensor[side]) sensor_count[side] = 0;
          any_cluster[side] = 1;
          last_sensor[side] = int'(cluster.sensor);
          if (sensor_count[side] >= SENSOR_LIMIT || kept[side].size() >= EVENT_LIMIT) begin
            overflow[side] = 1;
          end else begin
            sensor_count[side]++;
            kept[side].push_back(cluster);
          end
        end
      end else if (kind == WORD_TRAILER) begin
        trailer_seen[side] = 1;
        if (word[11:0] != event_number) protocol_error = 1;
      end else begin
        protocol_error = 1;
      end
    endfunction

    // a word taken by the link between a trailer and the next header
    function void gap_word(int side, logic [31:0] word);
      logic [3:0] kind;

      kind = word[31:28];
      if (config_data_next[side]) begin
        config_data_next[side] = 0;
        config_up.push_back(word);
      end else if (kind == WORD_IDLE) begin
      end else if (kind == WORD_CONFIG && sector == 0 && side == SIDE_U) begin
        config_data_next[side] = 1;
        config_up.push_back(word);
      end else begin
        pending_protocol_error = 1;
      end
    endfunction

    // pairs the event and appends its points and trailer to expected
    function void end_event(bit uncorrectable = 0);
      int points;
      int first[2];
      int count[2];
      int position[2];

      points = 0;
      position[0] = 0;
      position[1] = 0;
      while (event_loaded && position[0] < kept[0].size() && position[1] < kept[1].size()) begin
        int sensor_u;
        int sensor_v;

        sensor_u = int'(kept[0][position[0]].sensor);
        sensor_v = int'(kept[1][position[1]].sensor);
        for (int side = 0; side < 2; side++) begin
          first[side] = position[side];
          count[side] = 0;
        end
        while (position[0] < kept[0].size() && int'(kept[0][position[0]].sensor) == sensor_u) position[0]++;
        while (position[1] < kept[1].size() && int'(kept[1][position[1]].sensor) == sensor_v) position[1]++;
        count[0] = position[0] - first[0];
        count[1] = position[1] - first[1];

        // a sensor present on one side only gives no points
        if (sensor_u < sensor_v) begin
          position[1] = first[1];
        end else if (sensor_v < sensor_u) begin
          position[0] = first[0];
        end else begin
          cluster_t u[16];
          cluster_t v[16];
          int partner[16];

          for (int k = 0; k < 16; k++) begin
            u[k] = (k < count[0]) ? kept[0][first[0] + k] : '0;
            v[k] = (k < count[1]) ? kept[1][first[1] + k] : '0;
          end
          pair_sensor(u, count[0], v, count[1], window, lanes, partner);
          for (int i = 0; i < count[0]; i++) begin
            if (partner[i] >= 0) begin
              point_t point;

              point = convert_point(u[i].strip, v[partner[i]].strip, geometry[2 * sensor_u],
                                    geometry[2 * sensor_u + 1]);
              expected.push_back(point_word(sector, sensor_u, i, partner[i], point));
              points++;
            end
          end
        end
      end

      expected.push_back(sector_trailer_word(sector, event_number, overflow[0], overflow[1], uncorrectable,
                                             !event_loaded, protocol_error, points));
    endfunction
  endclass

endpackage
