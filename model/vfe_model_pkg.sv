package vfe_model_pkg;

  localparam int HASH_SLOTS = 511;
  localparam int PROBES = 8;
  localparam int MAX_VOXELS = 256;
  localparam int POINT_FEATURES = 7;
  localparam int HIDDEN = 32;
  localparam int FEATURES = 64;
  localparam int COUNT_LIMIT = 127;

  // control register addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PITCH_X = 12'h008;
  localparam logic [11:0] ADDR_PITCH_Y = 12'h00C;
  localparam logic [11:0] ADDR_PITCH_Z = 12'h010;
  localparam logic [11:0] ADDR_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_POINTS = 12'h020;
  localparam logic [11:0] ADDR_RANGE_DROPS = 12'h024;
  localparam logic [11:0] ADDR_PROBE_DROPS = 12'h028;
  localparam logic [11:0] ADDR_VOXEL_DROPS = 12'h02C;
  localparam logic [11:0] ADDR_TILES = 12'h030;
  localparam logic [11:0] ADDR_DISCARDS = 12'h034;
  localparam logic [11:0] ADDR_WIN_ADDR = 12'h040;
  localparam logic [11:0] ADDR_WIN_DATA = 12'h044;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // output stream sections
  localparam logic [1:0] SECTION_HEADER = 2'd0;
  localparam logic [1:0] SECTION_COORDINATES = 2'd1;
  localparam logic [1:0] SECTION_FEATURES = 2'd2;
  localparam logic [1:0] SECTION_SLOT_MAP = 2'd3;

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   user;
    logic         last;
  } vox_beat_t;

  typedef struct packed {
    logic            in_range;
    logic [9:0]      x;
    logic [9:0]      y;
    logic [4:0]      z;
    logic [6:0][7:0] feat;
  } quant_t;

  typedef enum logic [1:0] {
    POINT_WRITTEN,
    POINT_RANGE_DROP,
    POINT_PROBE_DROP,
    POINT_VOXEL_DROP
  } outcome_t;

  // quantizer

  function automatic longint axis_product(logic [15:0] point, logic [15:0] origin, logic [15:0] pitch);
    longint difference;
    difference = longint'($signed(point)) - longint'($signed(origin));
    return difference * longint'({1'b0, pitch});
  endfunction

  function automatic quant_t quantize(logic [63:0] beat, logic [47:0] origin,
                                      logic [15:0] pitch_x, logic [15:0] pitch_y, logic [15:0] pitch_z);
    quant_t result;
    longint product_x;
    longint product_y;
    longint product_z;
    longint voxel_x;
    longint voxel_y;
    longint voxel_z;

    product_x = axis_product(beat[15:0], origin[15:0], pitch_x);
    product_y = axis_product(beat[31:16], origin[31:16], pitch_y);
    product_z = axis_product(beat[47:32], origin[47:32], pitch_z);
    voxel_x = product_x >>> 16;
    voxel_y = product_y >>> 16;
    voxel_z = product_z >>> 16;

    result.in_range = voxel_x >= 0 && voxel_x <= 1023 && voxel_y >= 0 && voxel_y <= 1023 &&
                      voxel_z >= 0 && voxel_z <= 31;
    result.x = voxel_x[9:0];
    result.y = voxel_y[9:0];
    result.z = voxel_z[4:0];

    // q[15:8] - 128 is the byte with its top bit inverted
    result.feat[0] = product_x[15:8] ^ 8'h80;
    result.feat[1] = product_y[15:8] ^ 8'h80;
    result.feat[2] = product_z[15:8] ^ 8'h80;
    result.feat[3] = {1'b0, voxel_x[9:3]};
    result.feat[4] = {1'b0, voxel_y[9:3]};
    result.feat[5] = {1'b0, voxel_z[4:0], 2'b00};
    result.feat[6] = {1'b0, beat[55:49]};
    return result;
  endfunction

  // voxel hash

  function automatic logic [24:0] permute(logic [9:0] x, logic [9:0] y, logic [4:0] z);
    logic [24:0] digits;
    digits[3:0] = x[3:0];
    digits[7:4] = y[3:0];
    digits[8] = z[0];
    digits[9] = x[6];
    digits[10] = y[8];
    digits[11] = z[4];
    digits[12] = x[7];
    digits[13] = z[3];
    digits[14] = x[5];
    digits[15] = x[9];
    digits[16] = z[2];
    digits[17] = x[4];
    digits[18] = y[5];
    digits[19] = y[9];
    digits[20] = y[4];
    digits[21] = y[6];
    digits[22] = y[7];
    digits[23] = x[8];
    digits[24] = z[1];
    return digits;
  endfunction

  function automatic void unpermute(logic [24:0] digits, output logic [9:0] x, output logic [9:0] y,
                                    output logic [4:0] z);
    x[3:0] = digits[3:0];
    y[3:0] = digits[7:4];
    z[0] = digits[8];
    x[6] = digits[9];
    y[8] = digits[10];
    z[4] = digits[11];
    x[7] = digits[12];
    z[3] = digits[13];
    x[5] = digits[14];
    x[9] = digits[15];
    z[2] = digits[16];
    x[4] = digits[17];
    y[5] = digits[18];
    y[9] = digits[19];
    y[4] = digits[20];
    y[6] = digits[21];
    y[7] = digits[22];
    x[8] = digits[23];
    z[1] = digits[24];
  endfunction

  function automatic int fold_511(int sum);
    return (sum & 511) + (sum >> 9);
  endfunction

  // end-around-carry sum of the three digits, where all ones means slot 0
  function automatic int home_of_digits(logic [24:0] digits);
    int sum;
    sum = fold_511(int'(digits[8:0]) + int'(digits[17:9]));
    sum = fold_511(sum + int'(digits[24:18]));
    return sum == 511 ? 0 : sum;
  endfunction

  function automatic int home_slot(logic [9:0] x, logic [9:0] y, logic [4:0] z);
    return home_of_digits(permute(x, y, z));
  endfunction

  // requantizer

  function automatic logic [7:0] requantize(longint accumulator, logic [31:0] bias, logic [15:0] scale,
                                            logic [4:0] shift);
    longint total;
    longint product;
    longint rounded;
    longint shifted;

    total = longint'($signed(accumulator[31:0])) + longint'($signed(bias));
    product = total * longint'({1'b0, scale});
    rounded = product;
    if (shift != 0) begin
      rounded = product + (longint'(1) <<< (shift - 1));
    end
    shifted = rounded >>> shift;
    if (shifted < 0) begin
      return 8'd0;
    end
    if (shifted > 127) begin
      return 8'd127;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [15:0] saturate16(int value);
    return value > 65535 ? 16'hFFFF : value[15:0];
  endfunction

  // weight memories as the window sees them
  class vfe_weights;
    logic [255:0] wa[64];
    logic [255:0] wb[64];

    function new();
      for (int row = 0; row < 64; row++) begin
        wa[row] = '0;
        wb[row] = '0;
      end
    endfunction

    function logic [31:0] read_word(logic [9:0] address);
      logic [255:0] row;
      row = address[9] ? wb[address[8:3]] : wa[address[8:3]];
      return row[32 * address[2:0] +: 32];
    endfunction

    function void write_word(logic [9:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [255:0] row;
      row = address[9] ? wb[address[8:3]] : wa[address[8:3]];
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) begin
          row[32 * address[2:0] + 8 * b +: 8] = data[8 * b +: 8];
        end
      end
      if (address[9]) begin
        wb[address[8:3]] = row;
      end else begin
        wa[address[8:3]] = row;
      end
    endfunction

    function int layer1_weight(int channel, int input_index);
      return int'($signed(wb[input_index][8 * channel +: 8]));
    endfunction

    function int layer2_weight(int feature, int hidden);
      return int'($signed(wa[(feature / 32) * 32 + hidden][8 * (feature % 32) +: 8]));
    endfunction

    // four channels a row, 64 bits a channel: {ignored, scale, bias}
    function logic [63:0] parameter_slot(int layer, int channel);
      int row;
      row = (layer == 1 ? 8 : 16) + channel / 4;
      return wb[row][64 * (channel % 4) +: 64];
    endfunction

    function logic [31:0] bias(int layer, int channel);
      logic [63:0] slot;
      slot = parameter_slot(layer, channel);
      return slot[31:0];
    endfunction

    function logic [15:0] scale(int layer, int channel);
      logic [63:0] slot;
      slot = parameter_slot(layer, channel);
      return slot[47:32];
    endfunction

    function void hidden_layer(logic [6:0][7:0] feat, logic [4:0] shift1, output logic [31:0][7:0] activation);
      for (int j = 0; j < HIDDEN; j++) begin
        longint accumulator;
        accumulator = 0;
        for (int i = 0; i < POINT_FEATURES; i++) begin
          accumulator += layer1_weight(j, i) * int'($signed(feat[i]));
        end
        activation[j] = requantize(accumulator, bias(1, j), scale(1, j), shift1);
      end
    endfunction

    function void point_features(logic [6:0][7:0] feat, logic [4:0] shift1, logic [4:0] shift2,
                                 output logic [63:0][7:0] features);
      logic [31:0][7:0] activation;
      hidden_layer(feat, shift1, activation);
      for (int k = 0; k < FEATURES; k++) begin
        longint accumulator;
        accumulator = 0;
        for (int j = 0; j < HIDDEN; j++) begin
          accumulator += layer2_weight(k, j) * int'(activation[j]);
        end
        features[k] = requantize(accumulator, bias(2, k), scale(2, k), shift2);
      end
    endfunction
  endclass

  // one tile from its header to its drain
  class vfe_tile;
    logic [15:0] number;
    logic [47:0] origin;
    logic [15:0] pitch_x;
    logic [15:0] pitch_y;
    logic [15:0] pitch_z;
    logic [4:0]  shift1;
    logic [4:0]  shift2;

    logic        slot_valid[HASH_SLOTS];
    logic [24:0] slot_key[HASH_SLOTS];
    logic [7:0]  slot_index[HASH_SLOTS];
    logic [31:0] site[MAX_VOXELS];
    int          voxels;
    int          points;
    int          range_drops;
    int          probe_drops;
    int          voxel_drops;

    // written points, kept for the MLP at the drain
    logic [6:0][7:0] written_feat[$];
    int              written_voxel[$];

    // max-pool merges in which the maximum differs from the bitwise or
    int          merges_not_superset;

    function new(logic [63:0] header, logic [15:0] pitch_x, logic [15:0] pitch_y, logic [15:0] pitch_z,
                 logic [4:0] shift1, logic [4:0] shift2);
      this.number = header[63:48];
      this.origin = header[47:0];
      this.pitch_x = pitch_x;
      this.pitch_y = pitch_y;
      this.pitch_z = pitch_z;
      this.shift1 = shift1;
      this.shift2 = shift2;
      for (int s = 0; s < HASH_SLOTS; s++) begin
        slot_valid[s] = 1'b0;
        slot_key[s] = '0;
        slot_index[s] = '0;
      end
      for (int v = 0; v < MAX_VOXELS; v++) begin
        site[v] = '0;
      end
      voxels = 0;
      points = 0;
      range_drops = 0;
      probe_drops = 0;
      voxel_drops = 0;
      merges_not_superset = 0;
    endfunction

    function outcome_t add_point(logic [63:0] beat);
      quant_t point;
      logic [24:0] key;
      int home;

      points++;
      point = quantize(beat, origin, pitch_x, pitch_y, pitch_z);
      if (!point.in_range) begin
        range_drops++;
        return POINT_RANGE_DROP;
      end

      key = {point.z, point.y, point.x};
      home = home_slot(point.x, point.y, point.z);
      for (int k = 0; k < PROBES; k++) begin
        int slot;
        slot = (home + k) % HASH_SLOTS;
        if (!slot_valid[slot]) begin
          if (voxels >= MAX_VOXELS) begin
            voxel_drops++;
            return POINT_VOXEL_DROP;
          end
          slot_valid[slot] = 1'b1;
          slot_key[slot] = key;
          slot_index[slot] = voxels[7:0];
          site[voxels] = {7'd1, key};
          written_feat.push_back(point.feat);
          written_voxel.push_back(voxels);
          voxels++;
          return POINT_WRITTEN;
        end
        if (slot_key[slot] == key) begin
          int index;
          index = slot_index[slot];
          if (site[index][31:25] != COUNT_LIMIT) begin
            site[index][31:25] = site[index][31:25] + 7'd1;
          end
          written_feat.push_back(point.feat);
          written_voxel.push_back(index);
          return POINT_WRITTEN;
        end
      end
      probe_drops++;
      return POINT_PROBE_DROP;
    endfunction

    // header, coordinate list, features and slot map
    function void drain(vfe_weights weights, ref vox_beat_t beats[$]);
      logic [63:0][7:0] pooled[MAX_VOXELS];
      logic             touched[MAX_VOXELS];
      vox_beat_t        beat;

      for (int v = 0; v < MAX_VOXELS; v++) begin
        touched[v] = 1'b0;
        pooled[v] = '0;
      end

      // max-pool
      foreach (written_voxel[p]) begin
        logic [63:0][7:0] features;
        int v;
        v = written_voxel[p];
        weights.point_features(written_feat[p], shift1, shift2, features);
        if (!touched[v]) begin
          pooled[v] = features;
          touched[v] = 1'b1;
        end else begin
          for (int k = 0; k < FEATURES; k++) begin
            if (features[k] > pooled[v][k]) begin
              if ((features[k] | pooled[v][k]) != features[k]) begin
                merges_not_superset++;
              end
              pooled[v][k] = features[k];
            end else if ((features[k] | pooled[v][k]) != pooled[v][k]) begin
              merges_not_superset++;
            end
          end
        end
      end

      // header
      beat.data = '0;
      beat.data[15:0] = number;
      beat.data[31:16] = voxels[15:0];
      beat.data[47:32] = saturate16(points);
      beat.data[63:48] = saturate16(range_drops);
      beat.data[79:64] = saturate16(probe_drops);
      beat.data[95:80] = saturate16(voxel_drops);
      beat.user = SECTION_HEADER;
      beat.last = 1'b0;
      beats.push_back(beat);

      // coordinate list
      for (int b = 0; b < (voxels + 3) / 4; b++) begin
        beat.data = '0;
        for (int e = 0; e < 4; e++) begin
          if (4 * b + e < voxels) begin
            beat.data[32 * e +: 32] = site[4 * b + e];
          end
        end
        beat.user = SECTION_COORDINATES;
        beat.last = 1'b0;
        beats.push_back(beat);
      end

      // features, F0 to F3 for each voxel
      for (int v = 0; v < voxels; v++) begin
        for (int m = 0; m < 4; m++) begin
          for (int i = 0; i < 16; i++) begin
            beat.data[8 * i +: 8] = pooled[v][16 * m + i];
          end
          beat.user = SECTION_FEATURES;
          beat.last = 1'b0;
          beats.push_back(beat);
        end
      end

      // slot map
      for (int b = 0; b < 64; b++) begin
        beat.data = '0;
        for (int e = 0; e < 8; e++) begin
          int slot;
          slot = 8 * b + e;
          if (slot < HASH_SLOTS && slot_valid[slot]) begin
            beat.data[16 * e +: 16] = {8'h80, slot_index[slot]};
          end
        end
        beat.user = SECTION_SLOT_MAP;
        beat.last = b == 63;
        beats.push_back(beat);
      end
    endfunction
  endclass

  // what the control registers and the core hold between beats
  class vfe_model;
    vfe_weights  weights;
    vfe_tile     tile;

    logic        enable;
    logic [15:0] pitch_x;
    logic [15:0] pitch_y;
    logic [15:0] pitch_z;
    logic [4:0]  shift1;
    logic [4:0]  shift2;
    logic [9:0]  window_address;

    logic [31:0] points;
    logic [31:0] range_drops;
    logic [31:0] probe_drops;
    logic [31:0] voxel_drops;
    logic [31:0] tiles;
    logic [31:0] discards;

    int          merges_not_superset;

    function new();
      weights = new();
      tile = null;
      merges_not_superset = 0;
      lite_reset();
      core_reset();
    endfunction

    function void lite_reset();
      enable = 1'b0;
      pitch_x = '0;
      pitch_y = '0;
      pitch_z = '0;
      shift1 = '0;
      shift2 = '0;
      window_address = '0;
    endfunction

    function void core_reset();
      tile = null;
      points = '0;
      range_drops = '0;
      probe_drops = '0;
      voxel_drops = '0;
      tiles = '0;
      discards = '0;
    endfunction

    // registers of the control block and counters of the core, without STATUS and WIN_DATA
    function logic [31:0] register_value(logic [11:0] address);
      case (address)
        ADDR_CTRL: return {31'd0, enable};
        ADDR_PITCH_X: return {16'd0, pitch_x};
        ADDR_PITCH_Y: return {16'd0, pitch_y};
        ADDR_PITCH_Z: return {16'd0, pitch_z};
        ADDR_SHIFT: return {19'd0, shift2, 3'd0, shift1};
        ADDR_POINTS: return points;
        ADDR_RANGE_DROPS: return range_drops;
        ADDR_PROBE_DROPS: return probe_drops;
        ADDR_VOXEL_DROPS: return voxel_drops;
        ADDR_TILES: return tiles;
        ADDR_DISCARDS: return discards;
        ADDR_WIN_ADDR: return {22'd0, window_address};
        default: return '0;
      endcase
    endfunction

    function bit is_counter(logic [11:0] address);
      return address inside {ADDR_POINTS, ADDR_RANGE_DROPS, ADDR_PROBE_DROPS, ADDR_VOXEL_DROPS, ADDR_TILES,
                             ADDR_DISCARDS};
    endfunction

    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] value;
      value = register_value(address);
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) begin
          value[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      case (address)
        ADDR_CTRL: enable = value[0];
        ADDR_PITCH_X: pitch_x = value[15:0];
        ADDR_PITCH_Y: pitch_y = value[15:0];
        ADDR_PITCH_Z: pitch_z = value[15:0];
        ADDR_SHIFT: begin
          shift1 = value[4:0];
          shift2 = value[12:8];
        end
        ADDR_WIN_ADDR: window_address = value[9:0];
        default: ;
      endcase
    endfunction

    // a window access answered OKAY
    function void window_access(bit write, logic [31:0] data, logic [3:0] strobes);
      if (write) begin
        weights.write_word(window_address, data, strobes);
      end
      window_address[8:0] = window_address[8:0] + 9'd1;
    endfunction

    // a beat accepted on the point stream, which returns 1 when it closes a tile
    function bit accept_beat(logic [63:0] data, logic header, logic last, ref vox_beat_t beats[$],
                             output outcome_t outcome);
      outcome = POINT_RANGE_DROP;
      if (tile == null) begin
        if (!header) begin
          discards++;
          return 1'b0;
        end
        tile = new(data, pitch_x, pitch_y, pitch_z, shift1, shift2);
      end else begin
        outcome = tile.add_point(data);
        points++;
        case (outcome)
          POINT_RANGE_DROP: range_drops++;
          POINT_PROBE_DROP: probe_drops++;
          POINT_VOXEL_DROP: voxel_drops++;
          default: ;
        endcase
      end
      if (last) begin
        tile.drain(weights, beats);
        merges_not_superset += tile.merges_not_superset;
        tile = null;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
