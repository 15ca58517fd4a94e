// Bit-exact reference model of the texture decompressor and bilinear filter.
package txd_ref_pkg;

  // FORMATS

  typedef struct packed {
    logic [13:0] width_m1;
    logic [13:0] height_m1;
    logic [37:0] base;
    logic [7:0]  header_pitch;
  } descriptor_t;

  typedef descriptor_t [15:0] descriptor_set_t;

  typedef struct packed {
    logic [3:0]  surface;
    logic [7:0]  v_frac;
    logic [7:0]  u_frac;
    logic [13:0] v;
    logic [13:0] u;
  } pixel_t;

  // {surface, gx, gy}
  typedef logic [25:0] group_key_t;

  typedef struct packed {
    logic [14:0] x0;
    logic [14:0] x1;
    logic [14:0] y0;
    logic [14:0] y1;
  } footprint_t;

  // L1 IMAGE

  logic [255:0] image [logic [37:0]];
  int unsigned  image_gaps;  // beats read that were never written

  function automatic logic [255:0] read_beat(logic [37:0] address);
    if (image.exists(address)) begin
      return image[address];
    end
    image_gaps++;
    return '0;
  endfunction

  typedef struct packed {
    logic [2:0] bank_cycles;  // 1 to 4
    logic [4:0] groups;       // distinct groups read
  } schedule_t;

  int unsigned texels_by_format [8];  // fetches by {rate, mode}

  class txd_ref;

    // REGISTERS TO DESCRIPTORS

    static function descriptor_t descriptor_of(logic [31:0] size, logic [31:0] base_lo, logic [31:0] base_hi);
      descriptor_t d;
      d.width_m1 = size[13:0];
      d.height_m1 = size[29:16];
      d.base = {base_hi[5:0], base_lo};
      d.header_pitch = base_hi[15:8];
      return d;
    endfunction

    // ADDRESSING

    static function int pitch_of(descriptor_t d);
      return (d.header_pitch == 8'd0) ? 256 : int'(d.header_pitch);
    endfunction

    static function logic [37:0] header_line_address(descriptor_t d, int tile_x, int tile_y);
      logic [37:0] row;
      row = 38'(tile_y) * 38'(pitch_of(d));
      return d.base + row + 38'(tile_x >> 2);
    endfunction

    static function logic [63:0] tile_header(descriptor_t d, int tile_x, int tile_y);
      logic [255:0] line;
      line = read_beat(header_line_address(d, tile_x, tile_y));
      return line[64 * (tile_x & 3) +: 64];
    endfunction

    // Morton order block_in_group the tile
    static function int block_number(int block_x, int block_y);
      return ((block_y & 2) << 2) | ((block_x & 2) << 1) | ((block_y & 1) << 1) | (block_x & 1);
    endfunction

    static function logic [37:0] group_address(descriptor_t d, logic [63:0] header, int group);
      logic [37:0] offset;
      offset = 38'(header[63:33]);
      return d.base + offset + 38'(group) * (38'd2 + 38'(header[0]));
    endfunction

    // group (gx, gy) lies in tile (gx >> 1, gy >> 1) as group {gy[0], gx[0]}
    static function logic [37:0] group_address_xy(descriptor_t d, int group_x, int group_y);
      logic [63:0] header;
      header = tile_header(d, group_x >> 1, group_y >> 1);
      return group_address(d, header, ((group_y & 1) << 1) | (group_x & 1));
    endfunction

    // BLOCK DECODE

    static function logic [7:0] blend_channel(logic [7:0] e0, logic [7:0] e1, logic [2:0] index);
      int weight;
      int sum;
      weight = int'(index) + int'(index[2]);
      sum = int'(e0) * (8 - weight) + int'(e1) * weight + 4;
      return 8'(sum >> 3);
    endfunction

    static function logic [31:0] expand_4444(logic [15:0] colour);
      logic [31:0] result;
      for (int c = 0; c < 4; c++) begin
        result[8 * c +: 8] = 8'(int'(colour[4 * c +: 4]) * 17);
      end
      return result;
    endfunction

    static function logic [31:0] decode_texel(logic rate, logic [1:0] mode, logic [191:0] block, int texel);
      logic [31:0] e0;
      logic [31:0] e1;
      logic [31:0] result;
      logic [2:0]  colour_index;
      logic [2:0]  alpha_index;
      logic        partition;

      if (mode[1]) begin
        return block[31:0];
      end

      if (mode == 2'd0) begin
        e0 = block[31:0];
        e1 = block[63:32];
        colour_index = block[3 * texel + 64 +: 3];
        alpha_index = rate ? block[3 * texel + 112 +: 3] : colour_index;
      end else if (!rate) begin
        partition = block[64 + texel];
        e0 = expand_4444(partition ? block[47:32] : block[15:0]);
        e1 = expand_4444(partition ? block[63:48] : block[31:16]);
        colour_index = block[3 * texel + 80 +: 3];
        alpha_index = colour_index;
      end else begin
        partition = block[128 + texel];
        e0 = partition ? block[95:64] : block[31:0];
        e1 = partition ? block[127:96] : block[63:32];
        colour_index = block[3 * texel + 144 +: 3];
        alpha_index = colour_index;
      end

      for (int c = 0; c < 3; c++) begin
        result[8 * c +: 8] = blend_channel(e0[8 * c +: 8], e1[8 * c +: 8], colour_index);
      end
      result[31:24] = blend_channel(e0[31:24], e1[31:24], alpha_index);
      return result;
    endfunction

    // TEXEL FETCH

    static function logic [31:0] fetch_texel(descriptor_t d, int x, int y);
      logic [63:0]  header;
      logic [767:0] group_bits;
      logic [191:0] block;
      logic [37:0]  address;
      logic [1:0]   mode;
      int block_index;
      int group;
      int block_in_group;
      int beats;

      header = tile_header(d, x >> 4, y >> 4);
      block_index = block_number((x >> 2) & 3, (y >> 2) & 3);
      group = block_index >> 2;
      block_in_group = block_index & 3;
      beats = 2 + int'(header[0]);
      address = group_address(d, header, group);

      group_bits = '0;
      for (int beat = 0; beat < beats; beat++) begin
        group_bits[256 * beat +: 256] = read_beat(address + 38'(beat));
      end

      if (header[0]) begin
        block = group_bits[192 * block_in_group +: 192];
      end else begin
        block = {64'd0, group_bits[128 * block_in_group +: 128]};
      end

      mode = header[2 * block_index + 1 +: 2];
      texels_by_format[{header[0], mode}]++;
      return decode_texel(header[0], mode, block, 4 * (y & 3) + (x & 3));
    endfunction

    // CLAMP

    static function footprint_t footprint_of(descriptor_t d, pixel_t p);
      footprint_t f;
      logic [14:0] u_next;
      logic [14:0] v_next;
      u_next = {1'b0, p.u} + 15'd1;
      v_next = {1'b0, p.v} + 15'd1;
      f.x0 = ({1'b0, p.u} > {1'b0, d.width_m1}) ? {1'b0, d.width_m1} : {1'b0, p.u};
      f.x1 = (u_next > {1'b0, d.width_m1}) ? {1'b0, d.width_m1} : u_next;
      f.y0 = ({1'b0, p.v} > {1'b0, d.height_m1}) ? {1'b0, d.height_m1} : {1'b0, p.v};
      f.y1 = (v_next > {1'b0, d.height_m1}) ? {1'b0, d.height_m1} : v_next;
      return f;
    endfunction

    // BILINEAR FILTER

    static function logic [31:0] filter_texels(logic [31:0] t00, logic [31:0] t10, logic [31:0] t01,
                                                   logic [31:0] t11, logic [7:0] fu, logic [7:0] fv);
      logic [31:0] result;
      longint a;
      longint b;
      longint c;
      for (int ch = 0; ch < 4; ch++) begin
        a = longint'(t00[8 * ch +: 8]) * (256 - longint'(fu)) + longint'(t10[8 * ch +: 8]) * longint'(fu);
        b = longint'(t01[8 * ch +: 8]) * (256 - longint'(fu)) + longint'(t11[8 * ch +: 8]) * longint'(fu);
        c = a * (256 - longint'(fv)) + b * longint'(fv);
        result[8 * ch +: 8] = 8'((c + 32768) >> 16);
      end
      return result;
    endfunction

    static function logic [31:0] filter_pixel(descriptor_set_t ds, pixel_t p);
      descriptor_t d;
      footprint_t f;
      logic [31:0] t00;
      logic [31:0] t10;
      logic [31:0] t01;
      logic [31:0] t11;
      d = ds[p.surface];
      f = footprint_of(d, p);
      t00 = fetch_texel(d, int'(f.x0), int'(f.y0));
      t10 = fetch_texel(d, int'(f.x1), int'(f.y0));
      t01 = fetch_texel(d, int'(f.x0), int'(f.y1));
      t11 = fetch_texel(d, int'(f.x1), int'(f.y1));
      return filter_texels(t00, t10, t01, t11, p.u_frac, p.v_frac);
    endfunction

    static function logic [127:0] filter_quad(descriptor_set_t ds, logic [191:0] pixels);
      logic [127:0] result;
      for (int i = 0; i < 4; i++) begin
        result[32 * i +: 32] = filter_pixel(ds, pixel_t'(pixels[48 * i +: 48]));
      end
      return result;
    endfunction

    // BANK CYCLES

    // texel c of pixel p as {surface, x, y}
    static function void quad_texels(descriptor_set_t ds, logic [191:0] pixels, output logic [3:0] surface [16],
                                        output int x [16], output int y [16]);
      pixel_t p;
      footprint_t f;
      for (int i = 0; i < 4; i++) begin
        p = pixel_t'(pixels[48 * i +: 48]);
        f = footprint_of(ds[p.surface], p);
        for (int c = 0; c < 4; c++) begin
          surface[4 * i + c] = p.surface;
          x[4 * i + c] = c[0] ? int'(f.x1) : int'(f.x0);
          y[4 * i + c] = c[1] ? int'(f.y1) : int'(f.y0);
        end
      end
    endfunction

    // most different words that one bank gives for the texels selected by mask
    static function int bank_cycles_of(logic [3:0] surface [16], int x [16], int y [16], logic [15:0] mask);
      int most;
      int count;
      logic [27:0] words [8][$];
      logic [27:0] word;
      int bank;
      bit seen;
      most = 0;
      for (int t = 0; t < 16; t++) begin
        if (mask[t]) begin
          bank = ((y[t] & 3) << 1) | ((x[t] >> 1) & 1);
          // the slot stands for the group, so a word is {group, y[2], x[2]}
          word = {surface[t], 11'(x[t] >> 3), 11'(y[t] >> 3), 1'(y[t] >> 2), 1'(x[t] >> 2)};
          seen = 0;
          for (int k = 0; k < words[bank].size(); k++) begin
            if (words[bank][k] == word) begin
              seen = 1;
            end
          end
          if (!seen) begin
            words[bank].push_back(word);
          end
        end
      end
      for (int b = 0; b < 8; b++) begin
        count = words[b].size();
        if (count > most) begin
          most = count;
        end
      end
      return most;
    endfunction

    // every quad is one lookup pass, so its cost is the bank cycles of all 16 texels together
    static function schedule_t schedule_of(descriptor_set_t ds, logic [191:0] pixels);
      schedule_t s;
      logic [3:0] surface [16];
      int x [16];
      int y [16];
      group_key_t keys [16];
      int count;

      quad_texels(ds, pixels, surface, x, y);
      s.bank_cycles = 3'(bank_cycles_of(surface, x, y, 16'hFFFF));
      quad_groups(ds, pixels, keys, count);
      s.groups = 5'(count);
      return s;
    endfunction

    // distinct groups read by a quad
    static function void quad_groups(descriptor_set_t ds, logic [191:0] pixels, output group_key_t keys [16],
                                        output int count);
      logic [3:0] surface [16];
      int x [16];
      int y [16];
      group_key_t key;
      bit seen;
      quad_texels(ds, pixels, surface, x, y);
      count = 0;
      for (int t = 0; t < 16; t++) begin
        key = {surface[t], 11'(x[t] >> 3), 11'(y[t] >> 3)};
        seen = 0;
        for (int k = 0; k < count; k++) begin
          if (keys[k] == key) seen = 1;
        end
        if (!seen) begin
          keys[count] = key;
          count++;
        end
      end
      for (int k = count; k < 16; k++) begin
        keys[k] = '0;
      end
    endfunction

  endclass

endpackage
