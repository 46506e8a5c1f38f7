package mrfc_model;

  localparam int STEPS = mrfc_pkg::N_STEPS;
  localparam longint ADDR_MASK = (64'd1 << 40) - 1;

  // FNV-1a over 64-bit values
  function automatic longint unsigned hash_mix(longint unsigned h, longint unsigned value);
    return (h ^ value) * 64'h0000_0100_0000_01b3;
  endfunction

  class frame_settings;
    int width[2];
    int height[2];
    int ratio;
    longint budget;
    int refstep;
    longint base[2];
    longint stride[2];
    longint mapbase[2];
    int recip[8];

    function new();
      width = '{16, 16};
      height = '{1, 0};
      ratio = 1;
      budget = 0;
      refstep = 0;
      base = '{0, 0};
      stride = '{0, 0};
      mapbase = '{0, 0};
      for (int k = 0; k < 8; k++) begin
        recip[k] = 65536 >> k;
      end
    endfunction

    function int tiles();
      return width[0] * height[0] + width[1] * height[1];
    endfunction

    function int rows();
      return height[0] + height[1];
    endfunction

    function longint minimum_budget();
      return 2 * longint'(tiles()) + 31 * longint'(rows());
    endfunction

    function longint minimum_stride(int plane);
      return 32 * ((99 * width[plane] + 31) / 32);
    endfunction

    // the start checks of the register block
    function bit valid();
      if (height[0] < 1) return 0;
      for (int p = 0; p < 2; p++) begin
        if (height[p] > 0) begin
          if (width[p] < 16 || width[p] > 480) return 0;
          if ((stride[p] & 64'hffffe0) < minimum_stride(p)) return 0;
        end
      end
      if (budget < minimum_budget()) return 0;
      if (ratio < 1 || ratio > 3) return 0;
      for (int k = 0; k < STEPS; k++) begin
        if (recip[k] < 1 || recip[k] > 65536) return 0;
      end
      return 1;
    endfunction

    function longint unsigned hash();
      longint unsigned h = hash_mix(64'hcbf2_9ce4_8422_2325, 64'(width[0]) << 32 | 64'(width[1]));
      h = hash_mix(h, 64'(height[0]) << 32 | 64'(height[1]));
      h = hash_mix(h, 64'(ratio) << 32 | 64'(refstep));
      h = hash_mix(h, budget);
      for (int p = 0; p < 2; p++) begin
        h = hash_mix(h, base[p]);
        h = hash_mix(h, stride[p]);
        h = hash_mix(h, mapbase[p]);
      end
      for (int k = 0; k < 8; k++) h = hash_mix(h, 64'(recip[k]));
      return h;
    endfunction

    function frame_settings copy();
      frame_settings other = new();
      other.width = width;
      other.height = height;
      other.ratio = ratio;
      other.budget = budget;
      other.refstep = refstep;
      other.base = base;
      other.stride = stride;
      other.mapbase = mapbase;
      other.recip = recip;
      return other;
    endfunction
  endclass

  class frame_model;
    frame_settings cfg;

    // frame rows in arrival order
    int row_plane[$];
    int row_y[$];
    int row_first_tile[$];
    int row_refstep[$];

    // per tile in arrival order
    int tile_cost[$][8];
    int tile_target[$];
    int tile_header[$];
    int tile_bytes[$];

    // per row
    longint row_bytes[$];
    int row_pad[$];
    longint row_spare[$];
    longint row_base_share[$];
    longint row_gain[$];

    // expected memory, 32-byte words by address / 32, with the AXI ID that writes them
    logic [255:0] image[longint];
    int image_id[longint];
    longint image_row[longint];

    longint unsigned block_hash;

    // rows to model, from the first; fewer than the frame for a frame that is cut short
    int rows_to_run = -1;

    longint bytes_used;
    int floor_tiles;
    int step_tiles[8];
    int errors;

    function new(frame_settings settings);
      cfg = settings.copy();
      build_order();
    endfunction

    function void build_order();
      int left[2];
      int next_y[2];
      int run;
      int first;

      left = cfg.height;
      next_y = '{0, 0};
      run = 0;
      first = 0;
      row_plane.delete();
      row_y.delete();
      row_first_tile.delete();
      row_refstep.delete();
      while (left[0] + left[1] > 0) begin
        int p;
        if (left[0] > 0 && (run < cfg.ratio || left[1] == 0)) begin
          p = 0;
          run++;
        end else begin
          p = 1;
          run = 0;
        end
        row_plane.push_back(p);
        row_y.push_back(next_y[p]);
        row_first_tile.push_back(first);
        row_refstep.push_back(cfg.refstep);
        first += cfg.width[p];
        next_y[p]++;
        left[p]--;
      end
    endfunction

    function int blocks();
      return 4 * cfg.tiles();
    endfunction

    function int rows_run();
      return rows_to_run < 0 || rows_to_run > row_plane.size() ? row_plane.size() : rows_to_run;
    endfunction

    function int blocks_run();
      int count = 0;
      for (int r = 0; r < rows_run(); r++) count += 4 * cfg.width[row_plane[r]];
      return count;
    endfunction

    static function void lift(int a, int b, output int s, output int d);
      d = a - b;
      s = b + (d >>> 1);
    endfunction

    // coefficients of one tile from its four blocks
    static function void transform(logic [159:0] block[4], output int coef[4][16]);
      int dc[4];
      int s01, e01, s23, e23, t, e;

      for (int b = 0; b < 4; b++) begin
        int x[4][4];
        int lo[4][2], hi[4][2];
        int ll[2][2], lh[2][2], hl[2][2], hh[2][2];
        int a0, b0, a1, b1, u, v, d;

        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            x[r][c] = int'(block[b][40 * r + 10 * c +: 10]);
          end
        end

        for (int r = 0; r < 4; r++) begin
          lift(x[r][0], x[r][1], lo[r][0], hi[r][0]);
          lift(x[r][2], x[r][3], lo[r][1], hi[r][1]);
        end

        for (int j = 0; j < 2; j++) begin
          lift(lo[0][j], lo[1][j], ll[0][j], lh[0][j]);
          lift(lo[2][j], lo[3][j], ll[1][j], lh[1][j]);
          lift(hi[0][j], hi[1][j], hl[0][j], hh[0][j]);
          lift(hi[2][j], hi[3][j], hl[1][j], hh[1][j]);
        end

        lift(ll[0][0], ll[0][1], a0, b0);
        lift(ll[1][0], ll[1][1], a1, b1);
        lift(a0, a1, dc[b], v);
        lift(b0, b1, u, d);

        coef[b][1] = u;
        coef[b][2] = v;
        coef[b][3] = d;
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            coef[b][4 + 2 * i + j] = hl[i][j];
            coef[b][8 + 2 * i + j] = lh[i][j];
            coef[b][12 + 2 * i + j] = hh[i][j];
          end
        end
      end

      lift(dc[0], dc[1], s01, e01);
      lift(dc[2], dc[3], s23, e23);
      lift(s01, s23, t, e);
      coef[0][0] = t;
      coef[1][0] = e;
      coef[2][0] = e01;
      coef[3][0] = e23;
    endfunction

    static function int field_value(int c, int recip);
      longint m;
      longint q;
      m = (longint'(c < 0 ? -c : c) * longint'(recip)) >>> 16;
      q = c >= 0 ? m : -m;
      return int'(q >= 0 ? 2 * q : -2 * q - 1);
    endfunction

    static function int bit_length(int value);
      int n = 0;
      while (value > 0) begin
        n++;
        value = value >> 1;
      end
      return n;
    endfunction

    static function int group_width(int coef[4][16], int g, int recip);
      int largest = 0;
      for (int i = 0; i < 16; i++) begin
        int z = field_value(coef[g][i], recip);
        if (z > largest) largest = z;
      end
      return bit_length(largest);
    endfunction

    static function longint floor_log2(longint value);
      longint e = -1;
      while (value > 0) begin
        e++;
        value = value >> 1;
      end
      return e;
    endfunction

    static function longint recip_table(int index);
      return (longint'(1) << 26) / longint'(index + 512 + 1);
    endfunction

    // bits of a tile code, first bit first
    function void append_code(ref bit stream[$], input int coef[4][16], input int header);
      if (header == 15) begin
        put_bits(stream, 15, 4);
        put_bits(stream, coef[0][0], 10);
        put_bits(stream, 0, 2);
      end else begin
        put_bits(stream, header, 4);
        for (int g = 0; g < 4; g++) begin
          int w = group_width(coef, g, cfg.recip[header]);
          put_bits(stream, w, 4);
          for (int i = 0; i < 16; i++) begin
            put_bits(stream, field_value(coef[g][i], cfg.recip[header]), w);
          end
        end
        put_bits(stream, 0, 4);
      end
    endfunction

    static function void put_bits(ref bit stream[$], input int value, input int count);
      for (int i = 0; i < count; i++) begin
        stream.push_back(bit'((value >> i) & 1));
      end
    endfunction

    function void check(bit condition, string message);
      if (!condition) begin
        errors++;
        $display("ERROR model: %s", message);
      end
    endfunction

    // the whole frame from its blocks in arrival order
    function void run(logic [159:0] block[$]);
      longint remaining_bytes;
      int remaining_tiles;
      int remaining_rows;
      int above_cost[2][480][8];
      bit seen_plane[2];
      int tile = 0;

      check(block.size() == blocks_run(), $sformatf("frame needs %0d blocks, got %0d", blocks_run(), block.size()));
      block_hash = 64'hcbf2_9ce4_8422_2325;
      foreach (block[i]) begin
        for (int part = 0; part < 3; part++) block_hash = hash_mix(block_hash, 64'(block[i] >> (64 * part)));
      end
      remaining_bytes = cfg.budget;
      remaining_tiles = cfg.tiles();
      remaining_rows = cfg.rows();
      seen_plane = '{0, 0};
      bytes_used = 0;
      floor_tiles = 0;
      step_tiles = '{default: 0};
      image.delete();
      image_id.delete();
      image_row.delete();

      for (int r = 0; r < rows_run(); r++) begin
        int p = row_plane[r];
        int width = cfg.width[p];
        longint spare;
        longint reciprocal_tiles;
        longint base_share;
        longint share[480];
        bit stream[$];
        int this_cost[480][8];
        longint bytes_in_row = 0;
        int pad;

        // targets
        spare = remaining_bytes - 2 * longint'(remaining_tiles) - 31 * longint'(remaining_rows);
        if (spare < 0) spare = 0;
        reciprocal_tiles = 64'h0000_0000_ffff_ffff / longint'(remaining_tiles);
        base_share = (spare * reciprocal_tiles) >>> 16;
        if (base_share > 64'hff_ffff) base_share = 64'hff_ffff;
        row_spare.push_back(spare);
        row_base_share.push_back(base_share);

        if (!seen_plane[p]) begin
          for (int j = 0; j < width; j++) share[j] = base_share >>> 16;
          row_gain.push_back(0);
        end else begin
          int ref_step = row_refstep[r] >= STEPS ? STEPS - 1 : row_refstep[r];
          longint weight_sum = 0;
          longint e;
          longint n;
          longint weight_recip;
          longint width_recip;
          longint gain;

          for (int j = 0; j < width; j++) weight_sum += above_cost[p][j][ref_step];
          check(weight_sum >= 3 * width, "weight sum below 3W");
          e = floor_log2(weight_sum);
          n = e <= 9 ? weight_sum << (9 - e) : weight_sum >> (e - 9);
          check(n >= 512 && n <= 1023, "normalized weight sum out of range");
          weight_recip = recip_table(int'(n - 512));
          width_recip = (longint'(width) * weight_recip) >> (e + 1);
          gain = (base_share * width_recip) >> 16;
          row_gain.push_back(gain);
          for (int j = 0; j < width; j++) share[j] = (gain * longint'(above_cost[p][j][ref_step])) >> 16;
        end

        // tiles
        for (int j = 0; j < width; j++) begin
          logic [159:0] tile_block[4];
          int coef[4][16];
          int cost[8];
          int target;
          int header;
          int bytes;

          for (int b = 0; b < 4; b++) tile_block[b] = block[4 * tile + b];
          transform(tile_block, coef);
          for (int g = 0; g < 4; g++) begin
            for (int i = 0; i < 16; i++) begin
              check(coef[g][i] >= -2046 && coef[g][i] <= 2046, "coefficient out of range");
            end
          end
          check(coef[0][0] >= 0 && coef[0][0] <= 1023, "tile coefficient out of range");

          cost = '{default: 0};
          for (int k = 0; k < STEPS; k++) begin
            int width_sum = 0;
            for (int g = 0; g < 4; g++) width_sum += group_width(coef, g, cfg.recip[k]);
            cost[k] = 3 + 2 * width_sum;
            this_cost[j][k] = cost[k];
          end

          target = 2 + int'(share[j] > 253 ? 253 : share[j]);
          header = 15;
          for (int k = STEPS - 1; k >= 0; k--) begin
            if (cost[k] <= target) header = k;
          end
          bytes = header == 15 ? 2 : cost[header];
          if (header == 15) floor_tiles++;
          else step_tiles[header]++;

          append_code(stream, coef, header);
          check(stream.size() == 8 * (bytes_in_row + bytes), "code length differs from its cost");
          bytes_in_row += bytes;
          remaining_bytes -= bytes;

          tile_cost.push_back(cost);
          tile_target.push_back(target);
          tile_header.push_back(header);
          tile_bytes.push_back(bytes);
          tile++;
        end

        // padding and bookkeeping
        pad = int'((32 - (bytes_in_row % 32)) % 32);
        for (int i = 0; i < 8 * pad; i++) stream.push_back(1'b0);
        remaining_bytes -= pad;
        bytes_used += bytes_in_row + pad;
        row_bytes.push_back(bytes_in_row);
        row_pad.push_back(pad);
        remaining_tiles -= width;
        remaining_rows--;
        check(remaining_bytes >= 2 * longint'(remaining_tiles) + 31 * longint'(remaining_rows),
              "bytes remaining below the floor of the rows to come");
        for (int j = 0; j < width; j++) above_cost[p][j] = this_cost[j];
        seen_plane[p] = 1;

        // row stream words
        begin
          longint address = ((cfg.base[p] & ~64'h1f) + longint'(row_y[r]) * (cfg.stride[p] & ~64'h1f)) & ADDR_MASK;
          int words = stream.size() / 256;
          for (int w = 0; w < words; w++) begin
            logic [255:0] word;
            for (int i = 0; i < 256; i++) word[i] = stream[256 * w + i];
            store(address + 32 * w, word, p, r);
          end
        end

        // size map words
        begin
          longint address = ((cfg.mapbase[p] & ~64'h3ff) + 1024 * longint'(row_y[r])) & ADDR_MASK;
          int beats = (width + 15) / 16;
          int first = tile - width;
          for (int w = 0; w < beats; w++) begin
            logic [255:0] word = '0;
            for (int i = 0; i < 16; i++) begin
              int j = 16 * w + i;
              if (j < width) begin
                word[16 * i +: 16] = {4'd0, 4'(tile_header[first + j]), 8'(tile_bytes[first + j])};
              end
            end
            store(address + 32 * w, word, 2, r);
          end
        end
      end

      check(bytes_used <= cfg.budget, "frame exceeds its budget");
      check(bytes_used == cfg.budget - remaining_bytes, "bytes used differs from the budget spent");
    endfunction

    // settings, blocks and expected image, to compare the stimulus of two simulators
    function string hashes();
      longint unsigned h = 64'hcbf2_9ce4_8422_2325;
      foreach (image[key]) begin
        h = hash_mix(h, key);
        for (int part = 0; part < 4; part++) h = hash_mix(h, image[key][64 * part +: 64]);
      end
      return $sformatf("settings %h blocks %h image %h", cfg.hash(), block_hash, h);
    endfunction

    function void store(longint address, logic [255:0] word, int id, int row);
      longint key = address >> 5;
      check(!image.exists(key), $sformatf("two words expected at address %h", address));
      image[key] = word;
      image_id[key] = id;
      image_row[key] = row;
    endfunction
  endclass

endpackage
