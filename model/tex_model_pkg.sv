package tex_model_pkg;

  import sector_model_pkg::*;

  localparam int LINKS = 8;
  localparam int SECTORS = 4;

  // top-level configuration addresses
  localparam logic [15:0] ADDRESS_SECTOR_MASK = 16'h0000;
  localparam logic [15:0] ADDRESS_TRACK_TIMEOUT = 16'h0002;
  localparam logic [15:0] ADDRESS_MATCH_WINDOW = 16'h0003;
  localparam logic [15:0] ADDRESS_STRIP_PROJ = 16'h0004;
  localparam logic [15:0] ADDRESS_STRIP_RADIUS = 16'h0005;
  localparam logic [15:0] ADDRESS_PIXEL_PROJ = 16'h0006;
  localparam logic [15:0] ADDRESS_PIXEL_RADIUS = 16'h0007;
  localparam logic [15:0] ADDRESS_REFIT_COEF = 16'h0008;
  localparam logic [15:0] ADDRESS_ROI_WINDOW = 16'h000C;
  localparam logic [15:0] ADDRESS_TOP_INJECT = 16'h0010;
  localparam logic [15:0] ADDRESS_PIXEL = 16'h2000;

  localparam int CLUSTER_DATA_BITS = 26;
  localparam int GEOMETRY_DATA_BITS = 57;

  localparam int TRACK_DATA_BITS = 57;
  localparam int PIXEL_DATA_BITS = 41;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_SINGLE = 1;
  localparam int FAULT_DOUBLE = 2;

  localparam int LINK_DROP = 0;
  localparam int LINK_GAP = 1;
  localparam int LINK_EVENT = 2;

  localparam int ITEM_EVENT = 0;
  localparam int ITEM_CONFIG = 1;

  typedef struct packed {
    logic [3:0] sector_mask;
    logic tables_loaded;
    logic [15:0] track_timeout;
    logic [31:0] match_window;
    logic [31:0] strip_proj;
    logic [31:0] strip_radius;
    logic [31:0] pixel_proj;
    logic [31:0] pixel_radius;
    logic [3:0][31:0] refit_coef;
    logic [3:0][15:0] roi_window;
    logic [17:0] top_inject;
  } registers_t;

  typedef struct {
    int number;
    bit last;
    bit empty;
    int index;
    int kappa;
    int phi0;
    int z0;
    int tanl;
  } track_t;

  // arithmetic helpers

  function automatic int signed_field(logic [31:0] value, int width);
    int result;

    result = int'(value & ((32'd1 << width) - 1));
    if (result >= (1 << (width - 1))) result -= (1 << width);
    return result;
  endfunction

  function automatic int register_field(logic [31:0] value, int low, int width);
    return int'((value >> low) & ((32'd1 << width) - 1));
  endfunction

  function automatic int wrap12(int value);
    return value & 'hfff;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // a is newer than b by 12-bit serial-number comparison
  function automatic bit event_newer(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;

    difference = a - b;
    return difference != 0 && difference < 12'd2048;
  endfunction

  // track words

  function automatic track_t unpack_track(logic [63:0] word);
    track_t track;

    track.number = int'(word[63:52]);
    track.last = word[51];
    track.empty = word[50];
    track.index = int'(word[49:45]);
    track.kappa = signed_field(32'(word[44:33]), 12);
    track.phi0 = int'(word[32:21]);
    track.z0 = signed_field(32'(word[20:9]), 12);
    track.tanl = signed_field(32'(word[8:0]), 9);
    return track;
  endfunction

  function automatic logic [63:0] track_word(int number, bit last, int index, int kappa, int phi0, int z0, int tanl);
    logic [63:0] word;

    word = '0;
    word[63:52] = number[11:0];
    word[51] = last;
    word[49:45] = index[4:0];
    word[44:33] = kappa[11:0];
    word[32:21] = phi0[11:0];
    word[20:9] = z0[11:0];
    word[8:0] = tanl[8:0];
    return word;
  endfunction

  function automatic logic [63:0] empty_track_word(int number);
    logic [63:0] word;

    word = '0;
    word[63:52] = number[11:0];
    word[51] = 1'b1;
    word[50] = 1'b1;
    return word;
  endfunction

  // strip-layer window predictions
  function automatic int predicted_phi(track_t track, int lever);
    return wrap12(track.phi0 + ((track.kappa * lever) >>> 8));
  endfunction

  function automatic int predicted_z(track_t track, int lever);
    return wrap12(track.z0 + ((track.tanl * lever) >>> 8));
  endfunction

  // faults of an injection register for a stored word of the given data width
  function automatic int injected_fault(logic [17:0] inject, int data_bits, output bit on_data_bit);
    int flips;

    flips = 0;
    on_data_bit = 0;
    if (inject[6]) flips++;
    if (inject[14]) flips++;
    if (inject[6] && inject[14] && inject[5:0] == inject[13:8]) flips = 0;
    if (inject[6] && int'(inject[5:0]) < data_bits) on_data_bit = 1;
    if (inject[14] && int'(inject[13:8]) < data_bits) on_data_bit = 1;
    if (flips == 1) return FAULT_SINGLE;
    if (flips == 2) return FAULT_DOUBLE;
    return FAULT_NONE;
  endfunction

  function automatic logic [47:0] roi_word(int layer, int index, int module_number, int phi_low, int phi_high,
                                           int z_low, int z_high);
    return {2'b01, layer[0], index[4:0], module_number[7:0], phi_low[7:0], phi_high[7:0], z_low[7:0], z_high[7:0]};
  endfunction

  function automatic logic [47:0] event_trailer_word(logic [11:0] number, bit timeout, bit not_loaded,
                                                     bit uncorrectable, bit overflow, bit protocol_error,
                                                     logic [3:0] mask, int tracks, int rois, int points);
    logic [47:0] word;

    word = '0;
    word[47:46] = 2'b10;
    word[45:34] = number;
    word[33] = timeout;
    word[32] = not_loaded;
    word[31] = uncorrectable;
    word[30] = overflow;
    word[29] = protocol_error;
    word[28:25] = mask;
    word[24:19] = tracks[5:0];
    word[18:12] = rois[6:0];
    word[11:0] = (points > 4095) ? 12'hfff : points[11:0];
    return word;
  endfunction

  function automatic bit is_event_trailer(logic [47:0] word);
    return word[47:46] == 2'b10;
  endfunction

  // words that one link took for one event: gap words after its trailer follow in post
  class link_record;
    logic [11:0] number;
    logic [31:0] body[$];
    logic [31:0] post[$];
    bit after_drop;

    function new();
      number = '0;
      after_drop = 0;
    endfunction
  endclass

  class model_item;
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [11:0] number;
    logic [3:0] mask;
    link_record records[LINKS];

    function new();
      kind = ITEM_CONFIG;
      address = '0;
      data = '0;
      number = '0;
      mask = '0;
      foreach (records[l]) records[l] = null;
    endfunction
  endclass

  // tracks of one event as stored
  class track_entry;
    logic [63:0] words[$];
    int faults[$];
    bit empty;
    bit last_seen;
    int last_index;
    int lost;

    function new();
      empty = 0;
      last_seen = 0;
      last_index = 0;
      lost = 0;
    endfunction

    function bit complete();
      if (empty) return 1;
      return last_seen && words.size() == last_index + 1;
    endfunction
  endclass

  // what the bench learns of a closed event
  class event_summary;
    logic [11:0] number;
    bit timeout;
    bit not_loaded;
    bit uncorrectable;
    int tracks;
    int points;
    int patterns[4];
    int pixel_addresses[$];

    function new();
      number = '0;
      timeout = 0;
      not_loaded = 0;
      uncorrectable = 0;
      tracks = 0;
      points = 0;
      foreach (patterns[p]) patterns[p] = 0;
    endfunction
  endclass

  class tex_model;
    sector_model sectors[SECTORS];
    int lanes;

    // link receive and admission, applied as the words are taken
    int link_state[LINKS];
    link_record records[LINKS][$];
    link_record open_record[LINKS];
    logic [31:0] gap_words[LINKS][$];
    bit data_next[LINKS];
    bit address_forwarded;
    logic [15:0] config_address;
    logic [3:0] admission_mask;
    bit track_armed;
    logic [17:0] track_inject;
    model_item items[$];

    // state behind the barrier, applied in admission order
    registers_t registers;
    logic [40:0] pixel[256];
    int pixel_fault[256];
    bit pixel_loaded[256];
    logic [31:0] pixel_low;
    bit pixel_armed;
    logic [17:0] pixel_inject;
    bit geometry_loaded[SECTORS][256];
    int geometry_fault[SECTORS][256];
    bit bank_armed[SECTORS][2];
    bit geometry_armed[SECTORS];
    logic [17:0] sector_inject;
    link_record previous[LINKS];

    // track store
    track_entry tracks[int];
    bit closed_valid;
    logic [11:0] newest_closed;

    logic [47:0] expected[$];
    event_summary summaries[$];
    string errors[$];

    // STATUS counters, with a range where the number of reads is free
    int corrected;
    int corrected_max;
    int uncorrectable;
    int uncorrectable_max;
    int skipped;
    int late_tracks;
    int timeouts;
    int protocol_trailers;
    int events_sent;
    int tracks_stored;

    // a planning copy reads unloaded pixel words and records their addresses
    bit planning;

    function new(int lane_count);
      lanes = lane_count;
      for (int s = 0; s < SECTORS; s++) sectors[s] = new(s, lane_count);
      for (int w = 0; w < 256; w++) begin
        pixel[w] = '0;
        pixel_fault[w] = FAULT_NONE;
        pixel_loaded[w] = 0;
        for (int s = 0; s < SECTORS; s++) begin
          geometry_loaded[s][w] = 0;
          geometry_fault[s][w] = FAULT_NONE;
        end
      end
      planning = 0;
      for (int l = 0; l < LINKS; l++) data_next[l] = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors.push_back(message);
    endfunction

    // rst_n: every register is cleared, the memories keep their contents. A link still expects the data word
    // of a packet whose address it took, because the source may not withdraw that word, and drops it.
    function void core_reset();
      expected.delete();
      items.delete();
      for (int l = 0; l < LINKS; l++) begin
        link_state[l] = LINK_DROP;
        records[l].delete();
        open_record[l] = null;
        gap_words[l].delete();
        previous[l] = null;
      end
      address_forwarded = 0;
      config_address = '0;
      admission_mask = '0;
      track_armed = 0;
      track_inject = '0;
      registers = '0;
      registers.track_timeout = 16'd1024;
      pixel_low = '0;
      pixel_armed = 0;
      pixel_inject = '0;
      sector_inject = '0;
      for (int s = 0; s < SECTORS; s++) begin
        bank_armed[s][0] = 0;
        bank_armed[s][1] = 0;
        geometry_armed[s] = 0;
      end
      for (int s = 0; s < SECTORS; s++) sectors[s].reset();
      tracks.delete();
      closed_valid = 0;
      newest_closed = '0;
      corrected = 0;
      corrected_max = 0;
      uncorrectable = 0;
      uncorrectable_max = 0;
      skipped = 0;
      late_tracks = 0;
      timeouts = 0;
      protocol_trailers = 0;
      events_sent = 0;
      tracks_stored = 0;
    endfunction

    // memory BIST: tables unloaded, their contents gone, the track store emptied
    function void bist();
      registers.tables_loaded = 0;
      for (int s = 0; s < SECTORS; s++) sectors[s].invalidate_tables();
      for (int w = 0; w < 256; w++) begin
        pixel_loaded[w] = 0;
        pixel_fault[w] = FAULT_NONE;
        for (int s = 0; s < SECTORS; s++) begin
          geometry_loaded[s][w] = 0;
          geometry_fault[s][w] = FAULT_NONE;
        end
      end
      tracks.delete();
    endfunction

    // a track still in the track FIFO when BIST emptied the store, stored afterwards and counted once
    function void keep_track(logic [63:0] word);
      int stored;

      stored = tracks_stored;
      track_taken(word);
      tracks_stored = stored;
    endfunction

    // a track in the store's write stage when BIST emptied the store, never written, so taken off the count
    function void drop_track(logic [63:0] word);
      if (!word[50]) tracks_stored = (tracks_stored - 1) & 'hff;
    endfunction

    // link receive

    function void link_word(int link, logic [31:0] word);
      int sector;
      logic [3:0] kind;

      sector = link / 2;
      kind = word[31:28];
      if (admission_mask[sector]) begin
        data_next[link] = 0;
        return;
      end

      // data word of a configuration packet, whatever its top bits
      if (data_next[link]) begin
        data_next[link] = 0;
        if (link == 0 && address_forwarded) begin
          address_forwarded = 0;
          if (link_state[link] == LINK_GAP) gap_words[link].push_back(word);
          config_taken(config_address, word);
        end
        return;
      end

      case (link_state[link])
        LINK_DROP: begin
          if (kind == WORD_HEADER) open_event(link, word, 1);
          else if (kind == WORD_CONFIG) address_taken(link, word, 1);
        end
        LINK_GAP: begin
          if (kind == WORD_HEADER) begin
            open_event(link, word, 0);
          end else begin
            gap_words[link].push_back(word);
            if (kind == WORD_CONFIG) address_taken(link, word, 1);
          end
        end
        default: begin
          if (kind == WORD_HEADER) fail($sformatf("link %0d: header inside an event is outside the bench's scope", link));
          open_record[link].body.push_back(word);
          if (kind == WORD_CONFIG) address_taken(link, word, 0);
          if (kind == WORD_TRAILER) link_state[link] = LINK_GAP;
        end
      endcase
      admit();
    endfunction

    // only sector 0's u link passes a packet on, and only outside an event
    function void address_taken(int link, logic [31:0] word, bit outside_event);
      data_next[link] = 1;
      if (link != 0) return;
      address_forwarded = outside_event;
      config_address = word[15:0];
    endfunction

    function void open_event(int link, logic [31:0] word, bit after_drop);
      link_record record;

      // gap words belong to the record before
      if (open_record[link] != null) begin
        for (int k = 0; k < gap_words[link].size(); k++) open_record[link].post.push_back(gap_words[link][k]);
      end
      gap_words[link].delete();
      record = new();
      record.number = word[11:0];
      record.after_drop = after_drop;
      records[link].push_back(record);
      open_record[link] = record;
      link_state[link] = LINK_EVENT;
    endfunction

    // a configuration write as taken from the link; mask and track-store arming act on admission and storage
    function void config_taken(logic [15:0] address, logic [31:0] data);
      model_item item;

      item = new();
      item.kind = ITEM_CONFIG;
      item.address = address;
      item.data = data;
      items.push_back(item);

      if (address == ADDRESS_SECTOR_MASK) begin
        logic [3:0] mask;

        mask = {data[3:1], 1'b0};
        for (int s = 1; s < SECTORS; s++) begin
          if (mask[s] != admission_mask[s]) begin
            for (int side = 0; side < 2; side++) begin
              records[2 * s + side].delete();
              gap_words[2 * s + side].delete();
              open_record[2 * s + side] = null;
              data_next[2 * s + side] = 0;
              link_state[2 * s + side] = LINK_DROP;
            end
          end
        end
        admission_mask = mask;
      end
      if (address == ADDRESS_TOP_INJECT && data[16]) begin
        track_armed = 1;
        track_inject = data[17:0];
      end
    endfunction

    function void admit();
      forever begin
        bit ready;
        bit agree;
        logic [11:0] newest;
        bit newest_set;

        ready = 1;
        newest_set = 0;
        newest = '0;
        for (int l = 0; l < LINKS; l++) begin
          if (admission_mask[l / 2]) continue;
          if (records[l].size() == 0) begin
            ready = 0;
          end else if (!newest_set || event_newer(records[l][0].number, newest)) begin
            newest = records[l][0].number;
            newest_set = 1;
          end
        end
        if (!ready) return;

        agree = 1;
        for (int l = 0; l < LINKS; l++) begin
          if (!admission_mask[l / 2] && records[l][0].number != newest) agree = 0;
        end

        if (agree) begin
          model_item item;

          item = new();
          item.kind = ITEM_EVENT;
          item.number = newest;
          item.mask = admission_mask;
          for (int l = 0; l < LINKS; l++) begin
            item.records[l] = null;
            if (!admission_mask[l / 2]) item.records[l] = records[l].pop_front();
          end
          items.push_back(item);
        end else begin
          for (int l = 0; l < LINKS; l++) begin
            if (!admission_mask[l / 2] && records[l][0].number != newest) begin
              void'(records[l].pop_front());
              // words up to the next header go with it, configuration words apart
              if (records[l].size() > 0) records[l][0].after_drop = 1;
              else link_state[l] = LINK_DROP;
            end
          end
          if (skipped < 255) skipped++;
        end
      end
    endfunction

    // track receive

    // Admission never goes back, so every event older than the oldest admitted one still open is closed or
    // was passed over for good. Both count as closed. The model judges a track when the port takes it and
    // closes an event when its first ROI word is due, while the design judges at the FIFO head and frees a slot
    // once the refit has read it, so a track taken within a few cycles of an admission or a close can go
    // either way. Runs keep their tracks clear of those cycles.
    function bit finished(logic [11:0] number);
      foreach (items[k]) begin
        if (items[k].kind == ITEM_EVENT) return event_newer(items[k].number, number);
      end
      return closed_valid && !event_newer(number, newest_closed);
    endfunction

    function void track_taken(logic [63:0] word);
      track_t track;
      track_entry entry;

      track = unpack_track(word);
      if (finished(word[63:52])) begin
        if (late_tracks < 255) late_tracks++;
        return;
      end
      if (!tracks.exists(track.number)) begin
        entry = new();
        tracks[track.number] = entry;
      end
      entry = tracks[track.number];
      if (track.empty) begin
        entry.empty = 1;
        return;
      end
      entry.words.push_back(word);
      if (track_armed) begin
        bit on_data_bit;
        int fault;

        fault = injected_fault(track_inject, TRACK_DATA_BITS, on_data_bit);
        if (fault == FAULT_DOUBLE && on_data_bit) fail("double error on a track data bit: the read data is not defined");
        entry.faults.push_back(fault);
        track_armed = 0;
      end else begin
        entry.faults.push_back(FAULT_NONE);
      end
      if (track.index != entry.words.size() - 1 + entry.lost) begin
        fail($sformatf("event %0d: track %0d stored out of order", track.number, track.index));
      end
      if (track.last) begin
        entry.last_seen = 1;
        entry.last_index = track.index;
      end
      tracks_stored = (tracks_stored + 1) & 'hff;
    endfunction

    // A track that trk_rst_n discarded from the FIFO was never stored. The event's later tracks are stored from
    // the slot's running count, so it leaves no gap.
    function void track_lost(logic [63:0] word);
      track_entry entry;

      if (!word[50] && tracks.exists(int'(word[63:52]))) begin
        entry = tracks[int'(word[63:52])];
        foreach (entry.words[k]) begin
          if (entry.words[k] == word) begin
            entry.words.delete(k);
            entry.faults.delete(k);
            entry.lost++;
            if (word[51]) entry.last_seen = 0;
            tracks_stored = (tracks_stored - 1) & 'hff;
            return;
          end
        end
      end
      fail($sformatf("event %0d: lost track %0d was never stored", word[63:52], word[49:45]));
    endfunction

    // configuration at the barrier

    function void apply_config(logic [15:0] address, logic [31:0] data);
      if (address == ADDRESS_SECTOR_MASK) registers.sector_mask = {data[3:1], 1'b0};
      if (address == ADDRESS_TABLES_LOADED) registers.tables_loaded = data[0];
      if (address == ADDRESS_TRACK_TIMEOUT) registers.track_timeout = data[15:0];
      if (address == ADDRESS_MATCH_WINDOW) registers.match_window = data;
      if (address == ADDRESS_STRIP_PROJ) registers.strip_proj = data;
      if (address == ADDRESS_STRIP_RADIUS) registers.strip_radius = data;
      if (address == ADDRESS_PIXEL_PROJ) registers.pixel_proj = data;
      if (address == ADDRESS_PIXEL_RADIUS) registers.pixel_radius = data;
      if (address >= ADDRESS_REFIT_COEF && address < ADDRESS_REFIT_COEF + 4) begin
        registers.refit_coef[address[1:0]] = data;
      end
      if (address >= ADDRESS_ROI_WINDOW && address < ADDRESS_ROI_WINDOW + 4) begin
        registers.roi_window[address[1:0]] = data[15:0];
      end
      if (address == ADDRESS_TOP_INJECT) begin
        registers.top_inject = data[17:0];
        if (data[17]) begin
          pixel_armed = 1;
          pixel_inject = data[17:0];
        end
      end
      if (address[15:9] == 7'b0010000) begin
        int word_index;

        word_index = int'(address[8:1]);
        if (!address[0]) begin
          pixel_low = data;
        end else begin
          pixel[word_index] = {data[8:0], pixel_low};
          pixel_loaded[word_index] = 1;
          pixel_fault[word_index] = FAULT_NONE;
          if (pixel_armed) begin
            bit on_data_bit;

            pixel_fault[word_index] = injected_fault(pixel_inject, PIXEL_DATA_BITS, on_data_bit);
            if (pixel_fault[word_index] == FAULT_DOUBLE && on_data_bit) begin
              fail("double error on a pixel data bit: the read data is not defined");
            end
            pixel_armed = 0;
          end
        end
      end

      // writes passed to every sector
      if (address == ADDRESS_TABLES_LOADED || address[15:8] == 8'h01 || address[15:11] == 5'b00010) begin
        for (int s = 0; s < SECTORS; s++) sectors[s].config_write(address, data);
        if (address[15:11] == 5'b00010 && address[0]) begin
          int s;
          int w;
          bit on_data_bit;

          s = int'(address[10:9]);
          w = int'(address[8:1]);
          geometry_loaded[s][w] = 1;
          geometry_fault[s][w] = FAULT_NONE;
          if (geometry_armed[s]) begin
            geometry_fault[s][w] = injected_fault(sector_inject, GEOMETRY_DATA_BITS, on_data_bit);
            if (geometry_fault[s][w] == FAULT_DOUBLE && on_data_bit) begin
              fail("double error on a geometry data bit: the read data is not defined");
            end
            geometry_armed[s] = 0;
          end
        end
      end
      if (address == ADDRESS_SECTOR_INJECT) begin
        sector_inject = data[17:0];
        for (int s = 0; s < SECTORS; s++) begin
          if (data[16]) bank_armed[s][0] = 1;
          if (data[17]) bank_armed[s][1] = 1;
          if (data[18]) geometry_armed[s] = 1;
        end
      end
    endfunction

    // event closing

    function logic [40:0] read_pixel(int address, ref bit uncorrectable_read, ref int read_in_event[int]);
      if (!pixel_loaded[address]) begin
        if (!planning) fail($sformatf("pixel word %0d read but not loaded by the bench", address));
        return '0;
      end
      if (pixel_fault[address] == FAULT_SINGLE) begin
        corrected++;
        corrected_max++;
        pixel_fault[address] = FAULT_NONE;
        read_in_event[address] = 1;
      end else if (pixel_fault[address] == FAULT_DOUBLE) begin
        uncorrectable++;
        uncorrectable_max++;
        uncorrectable_read = 1;
      end else if (read_in_event.exists(address)) begin
        // a second read before the write-back may count again
        corrected_max++;
      end
      return pixel[address];
    endfunction

    // ECC faults that the sector reads for the event: an armed bank stores the event's first cluster with the
    // injected bits, and the engine reads each cluster and the two geometry words of each sensor on both sides
    function bit sector_faults(int s);
      bit uncorrectable_seen;
      bit paired[64];

      uncorrectable_seen = 0;
      if (!sectors[s].event_loaded) return 0;
      foreach (paired[n]) paired[n] = 0;
      foreach (sectors[s].kept[0][k]) begin
        foreach (sectors[s].kept[1][j]) begin
          if (sectors[s].kept[1][j].sensor == sectors[s].kept[0][k].sensor) paired[int'(sectors[s].kept[0][k].sensor)] = 1;
        end
      end

      for (int side = 0; side < 2; side++) begin
        bit on_data_bit;
        int fault;

        if (!bank_armed[s][side] || sectors[s].kept[side].size() == 0) continue;
        bank_armed[s][side] = 0;
        fault = injected_fault(sector_inject, CLUSTER_DATA_BITS, on_data_bit);
        if (fault == FAULT_DOUBLE && on_data_bit) fail("double error on a cluster data bit: the read data is not defined");
        if (!paired[int'(sectors[s].kept[side][0].sensor)]) fail("injected cluster on a sensor of one side only");
        if (fault == FAULT_SINGLE) begin
          corrected++;
          corrected_max += 2;
        end
        if (fault == FAULT_DOUBLE) begin
          uncorrectable++;
          uncorrectable_max += 2;
          uncorrectable_seen = 1;
        end
      end

      for (int n = 0; n < 64; n++) begin
        if (!paired[n]) continue;
        for (int w = 2 * n; w <= 2 * n + 1; w++) begin
          if (geometry_fault[s][w] == FAULT_SINGLE) begin
            corrected++;
            corrected_max += 2;
            geometry_fault[s][w] = FAULT_NONE;
          end else if (geometry_fault[s][w] == FAULT_DOUBLE) begin
            uncorrectable++;
            uncorrectable_max += 2;
            uncorrectable_seen = 1;
          end
        end
      end
      return uncorrectable_seen;
    endfunction

    function void process_event(model_item item);
      logic [63:0] points[$];
      logic [63:0] sector_trailers[$];
      bit overflow;
      bit protocol_error;
      bit uncorrectable_read;
      bit not_loaded;
      track_entry entry;
      bit complete;
      int track_count;
      event_summary summary;

      summary = new();
      summary.number = item.number;

      // sectors
      for (int s = 0; s < SECTORS; s++) begin
        if (item.mask[s]) continue;
        for (int side = 0; side < 2; side++) begin
          link_record prior;

          prior = previous[2 * s + side];
          if (prior != null && !item.records[2 * s + side].after_drop) begin
            foreach (prior.post[k]) sectors[s].gap_word(side, prior.post[k]);
          end
        end
        sectors[s].begin_event(item.number);
        for (int side = 0; side < 2; side++) begin
          foreach (item.records[2 * s + side].body[k]) sectors[s].event_word(side, item.records[2 * s + side].body[k]);
          previous[2 * s + side] = item.records[2 * s + side];
        end
        sectors[s].end_event(sector_faults(s));
        while (sectors[s].expected.size() > 0) begin
          logic [63:0] word;

          word = sectors[s].expected.pop_front();
          if (is_point(word)) points.push_back(word);
          else sector_trailers.push_back(word);
        end
        sectors[s].config_up.delete();
      end

      overflow = 0;
      protocol_error = 0;
      uncorrectable_read = 0;
      not_loaded = !registers.tables_loaded;
      foreach (sector_trailers[k]) begin
        overflow |= sector_trailers[k][47] | sector_trailers[k][46];
        uncorrectable_read |= sector_trailers[k][45];
        not_loaded |= sector_trailers[k][44];
        protocol_error |= sector_trailers[k][43];
        if (sector_trailers[k][43] && protocol_trailers < 255) protocol_trailers++;
      end

      // geometry words of every paired sensor must have been loaded by the bench
      foreach (points[k]) begin
        int s;
        int n;

        s = point_sector(points[k]);
        n = point_sensor(points[k]);
        if (!planning && !(geometry_loaded[s][2 * n] && geometry_loaded[s][2 * n + 1])) begin
          fail($sformatf("sector %0d sensor %0d paired without loaded geometry", s, n));
        end
      end

      entry = null;
      complete = 0;
      track_count = 0;
      if (tracks.exists(int'(item.number))) begin
        entry = tracks[int'(item.number)];
        complete = entry.complete();
        track_count = entry.words.size();
      end
      summary.tracks = track_count;
      summary.points = points.size();

      if (not_loaded) begin
        summary.not_loaded = 1;
        expected.push_back(event_trailer_word(item.number, 0, 1, uncorrectable_read, overflow, protocol_error,
                                              item.mask, 0, 0, 0));
      end else if (!complete) begin
        summary.timeout = 1;
        if (timeouts < 255) timeouts++;
        expected.push_back(event_trailer_word(item.number, 1, 0, uncorrectable_read, overflow, protocol_error,
                                              item.mask, 0, 0, 0));
      end else begin
        int read_in_event[int];
        int rois;

        rois = 0;
        for (int t = 0; t < entry.words.size(); t++) begin
          track_t track;
          bit has[2];
          int residual[2];
          int pattern;
          logic [31:0] coef;
          int kappa_refit;
          int phi_refit;

          track = unpack_track(entry.words[t]);

          // refit read of the store
          if (entry.faults[t] == FAULT_SINGLE) begin
            corrected++;
            corrected_max++;
            entry.faults[t] = FAULT_NONE;
          end else if (entry.faults[t] == FAULT_DOUBLE) begin
            // the window load may read the word too
            uncorrectable++;
            uncorrectable_max += 2;
            uncorrectable_read = 1;
          end

          // best point of each strip layer, smallest key
          for (int layer = 0; layer < 2; layer++) begin
            int lever_phi;
            int lever_z;
            int window_phi;
            int window_z;
            int phi_predicted;
            int z_predicted;
            int best_key;

            lever_phi = register_field(registers.strip_proj, 16 * layer, 12);
            lever_z = register_field(registers.strip_radius, 16 * layer, 12);
            window_phi = register_field(registers.match_window, 16 * layer, 8);
            window_z = register_field(registers.match_window, 16 * layer + 8, 8);
            phi_predicted = predicted_phi(track, lever_phi);
            z_predicted = predicted_z(track, lever_z);
            has[layer] = 0;
            residual[layer] = 0;
            best_key = 0;
            foreach (points[k]) begin
              int dphi;
              int dz;
              int key;

              if (point_layer(points[k]) != layer) continue;
              dphi = signed_field(32'(wrap12(point_phi(points[k]) - phi_predicted)), 12);
              dz = signed_field(32'(wrap12(point_z(points[k]) - z_predicted)), 12);
              if (abs_int(dphi) > window_phi || abs_int(dz) > window_z) continue;
              key = ((abs_int(dphi) + abs_int(dz)) << 18) | ((dphi + 256) << 9) | (dz + 256);
              if (!has[layer] || key < best_key) begin
                has[layer] = 1;
                best_key = key;
                residual[layer] = dphi;
              end
            end
          end

          // refit
          pattern = (has[1] ? 2 : 0) + (has[0] ? 1 : 0);
          summary.patterns[pattern]++;
          coef = registers.refit_coef[pattern];
          kappa_refit = wrap12(track.kappa + ((signed_field(32'(coef[7:0]), 8) * residual[0]
                                              + signed_field(32'(coef[15:8]), 8) * residual[1]) >>> 6));
          phi_refit = wrap12(track.phi0 + ((signed_field(32'(coef[23:16]), 8) * residual[0]
                                            + signed_field(32'(coef[31:24]), 8) * residual[1]) >>> 6));

          // extrapolation and ROI of each pixel layer
          for (int layer = 0; layer < 2; layer++) begin
            int lever_a;
            int lever_c;
            int phi_pixel;
            int z_pixel;
            int address;
            logic [40:0] word;
            int phi_base;
            int z_base;
            int half_phi;
            int half_z;

            lever_a = register_field(registers.pixel_proj, 16 * layer, 12);
            lever_c = register_field(registers.pixel_radius, 16 * layer, 12);
            phi_pixel = wrap12(phi_refit + ((signed_field(32'(kappa_refit), 12) * lever_a) >>> 8));
            z_pixel = wrap12(track.z0 + ((track.tanl * lever_c) >>> 8));
            address = layer * 128 + (phi_pixel >> 5);
            summary.pixel_addresses.push_back(address);
            word = read_pixel(address, uncorrectable_read, read_in_event);
            phi_base = int'(word[19:8]);
            z_base = int'(word[31:20]);
            half_phi = int'(registers.roi_window[pattern][7:0]);
            half_z = int'(registers.roi_window[pattern][15:8]);
            expected.push_back(roi_word(layer, track.index, int'(word[7:0]),
                                        wrap12(phi_pixel - half_phi - phi_base),
                                        wrap12(phi_pixel + half_phi - phi_base),
                                        wrap12(z_pixel - half_z - z_base),
                                        wrap12(z_pixel + half_z - z_base)));
            rois++;
          end
        end
        summary.uncorrectable = uncorrectable_read;
        expected.push_back(event_trailer_word(item.number, 0, 0, uncorrectable_read, overflow, protocol_error,
                                              item.mask, track_count, rois, points.size()));
      end

      summaries.push_back(summary);
      events_sent = (events_sent + 1) & 'hff;
      close_event(item.number);
    endfunction

    // closing frees the event's slot and every slot of an older event
    function void close_event(logic [11:0] number);
      int numbers[$];

      foreach (tracks[e]) begin
        if (!event_newer(12'(e), number)) numbers.push_back(e);
      end
      foreach (numbers[k]) tracks.delete(numbers[k]);
      if (!closed_valid || event_newer(number, newest_closed)) newest_closed = number;
      closed_valid = 1;
    endfunction

    function void process_item(model_item item);
      if (item.kind == ITEM_CONFIG) apply_config(item.address, item.data);
      else process_event(item);
    endfunction

    // expected ROI words, closing events as the port needs them

    function bit peek_expected(output logic [47:0] word);
      while (expected.size() == 0 && items.size() > 0) process_item(items.pop_front());
      if (expected.size() == 0) return 0;
      word = expected[0];
      return 1;
    endfunction

    function void pop_expected();
      void'(expected.pop_front());
    endfunction

    // closes every admitted event; what is left in expected was never seen
    function void drain();
      while (items.size() > 0) process_item(items.pop_front());
    endfunction

    function int admitted_pending();
      int count;

      count = 0;
      foreach (items[k]) if (items[k].kind == ITEM_EVENT) count++;
      return count;
    endfunction

    function logic [63:0] status_low();
      logic [63:0] word;

      word[7:0] = (corrected > 255) ? 8'hff : corrected[7:0];
      word[15:8] = (uncorrectable > 255) ? 8'hff : uncorrectable[7:0];
      word[23:16] = skipped[7:0];
      word[31:24] = late_tracks[7:0];
      word[39:32] = timeouts[7:0];
      word[47:40] = protocol_trailers[7:0];
      word[55:48] = events_sent[7:0];
      word[63:56] = tracks_stored[7:0];
      return word;
    endfunction

    // compares a STATUS read, allowing the read-count range of the two ECC counters
    function bit status_matches(logic [63:0] seen, output string why);
      logic [63:0] low;
      int seen_corrected;
      int seen_uncorrectable;

      low = status_low();
      seen_corrected = int'(seen[7:0]);
      seen_uncorrectable = int'(seen[15:8]);
      why = "";
      if (seen[63:16] != low[63:16]) why = "counters differ";
      if (seen_corrected < corrected || seen_corrected > ((corrected_max > 255) ? 255 : corrected_max)) begin
        why = $sformatf("corrected reads %0d outside %0d..%0d", seen_corrected, corrected, corrected_max);
      end
      if (seen_uncorrectable < uncorrectable
          || seen_uncorrectable > ((uncorrectable_max > 255) ? 255 : uncorrectable_max)) begin
        why = $sformatf("uncorrectable reads %0d outside %0d..%0d", seen_uncorrectable, uncorrectable,
                        uncorrectable_max);
      end
      return why == "";
    endfunction
  endclass

endpackage
