// Holm-TWE bench model
`timescale 1ns/1ps
package twe_bench_pkg;

  localparam int LANES = 8;
  localparam int BEATS = 16;
  localparam int PIXELS = 32;
  localparam int MAX_ROWS = 132;
  localparam int MAX_BURSTS = 16;

  localparam int KIND_UNIFORM = 0;
  localparam int KIND_DISTINCT = 1;
  localparam int KIND_MIXED = 2;
  localparam int KIND_PALETTE = 3;
  localparam int KIND_NEAR = 4;
  localparam int KIND_SPARSE = 5;
  localparam int KIND_VIRUS = 6;
  localparam int KIND_DENSE = 7;

  localparam bit [63:0] VIRUS_COLOR = 64'hC3A5_0F96_5A3C_F069;

  class tile_model;

    static bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
    static bit [63:0] palette [6];

    // Random numbers
    static function void seed_random(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
      for (int i = 0; i < 8; i++) void'(random64());
    endfunction

    static function bit [63:0] random64();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random64() % 64'(limit));
    endfunction

    static function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    static function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // Fragment patterns
    static function bit [7:0] random_pattern(int colors);
      bit [7:0] pattern;
      int top;
      int index;
      for (int attempt = 0; attempt < 200; attempt++) begin
        pattern = 8'h00;
        top = 0;
        for (int s = 1; s < 4; s++) begin
          index = random_below(top + 2 > 4 ? 4 : top + 2);
          pattern[2 * s +: 2] = 2'(index);
          if (index > top) top = index;
        end
        if (top + 1 == colors) return pattern;
      end
      case (colors)
        1: return 8'h00;
        2: return 8'h44;
        3: return 8'h90;
        default: return 8'hE4;
      endcase
    endfunction

    static function int pattern_colors(bit [7:0] pattern);
      int top;
      top = 0;
      for (int s = 0; s < 4; s++)
        if (int'(pattern[2 * s +: 2]) > top) top = int'(pattern[2 * s +: 2]);
      return top + 1;
    endfunction

    // Pixel values
    static function bit [255:0] make_pixel(bit [7:0] pattern, int style);
      bit [63:0] values [4];
      bit [63:0] candidate;
      bit [255:0] pixel;
      bit unique_value;
      int colors;
      colors = pattern_colors(pattern);
      values[0] = style == 2 ? palette[random_below(6)] : random64();
      for (int i = 1; i < colors; i++) begin
        unique_value = 1'b0;
        while (!unique_value) begin
          case (style)
            1: candidate = values[0] ^ (64'd1 << random_below(64));
            2: candidate = palette[random_below(6)];
            default: candidate = random64();
          endcase
          unique_value = 1'b1;
          for (int j = 0; j < i; j++)
            if (values[j] == candidate) unique_value = 1'b0;
        end
        values[i] = candidate;
      end
      for (int s = 0; s < 4; s++) pixel[64 * s +: 64] = values[pattern[2 * s +: 2]];
      return pixel;
    endfunction

    static function void new_palette();
      bit unique_value;
      for (int i = 0; i < 6; i++) begin
        unique_value = 1'b0;
        while (!unique_value) begin
          palette[i] = random64();
          unique_value = 1'b1;
          for (int j = 0; j < i; j++)
            if (palette[j] == palette[i]) unique_value = 1'b0;
        end
      end
    endfunction

    // Lane contents, pixel p of the lane in bits 256p+255:256p
    static function bit [8191:0] make_lane(int kind, int lane, int tile);
      bit [8191:0] pixels;
      bit [7:0] shapes [3];
      int weights [4];
      int total;
      int pick;
      int colors;
      int odd_pixel;
      int style;
      bit [7:0] pattern;
      bit [63:0] color;
      new_palette();
      for (int i = 0; i < 4; i++) weights[i] = random_range(1, 9);
      for (int i = 0; i < 3; i++) shapes[i] = random_pattern(random_range(1, 4));
      odd_pixel = random_below(PIXELS);
      for (int p = 0; p < PIXELS; p++) begin
        case (kind)
          KIND_UNIFORM: pixels[256 * p +: 256] = make_pixel(8'h00, 0);
          KIND_DISTINCT: pixels[256 * p +: 256] = make_pixel(8'hE4, 0);
          KIND_DENSE: pixels[256 * p +: 256] = make_pixel(p == odd_pixel ? 8'h90 : 8'hE4, 0);
          KIND_SPARSE: pixels[256 * p +: 256] = make_pixel(p == odd_pixel ? random_pattern(2) : 8'h00, 0);
          KIND_NEAR: pixels[256 * p +: 256] = make_pixel(random_pattern(random_range(1, 4)), 1);
          KIND_PALETTE: pixels[256 * p +: 256] = make_pixel(shapes[p % 3], 2);
          KIND_VIRUS: begin
            color = ((lane + (p >> 1) + (p & 1) + (p >> 3) + tile) % 2) != 0 ? ~VIRUS_COLOR : VIRUS_COLOR;
            pixels[256 * p +: 256] = {4{color}};
          end
          default: begin
            total = weights[0] + weights[1] + weights[2] + weights[3];
            pick = random_below(total);
            if (pick < weights[0]) colors = 1;
            else if (pick < weights[0] + weights[1]) colors = 2;
            else if (pick < weights[0] + weights[1] + weights[2]) colors = 3;
            else colors = 4;
            pattern = random_pattern(colors);
            style = random_below(8) == 0 ? 1 : 0;
            pixels[256 * p +: 256] = make_pixel(pattern, style);
          end
        endcase
      end
      return pixels;
    endfunction

    // Lane encoding, color i of the list in bits 64i+63:64i
    static function void encode_lane(input bit [8191:0] pixels, output bit [255:0] mask_word,
                                        output bit [8191:0] words, output int rows,
                                        output bit [79:0] beat_colors);
      bit [63:0] list [4];
      bit [63:0] value;
      int count;
      int index;
      int total;
      mask_word = '0;
      words = '0;
      beat_colors = '0;
      total = 0;
      for (int p = 0; p < PIXELS; p++) begin
        count = 0;
        for (int s = 0; s < 4; s++) begin
          value = pixels[256 * p + 64 * s +: 64];
          index = count;
          for (int j = count - 1; j >= 0; j--)
            if (list[j] == value) index = j;
          if (index == count) begin
            list[count] = value;
            count++;
          end
          mask_word[8 * p + 2 * s +: 2] = 2'(index);
        end
        for (int j = 0; j < count; j++) begin
          words[64 * total +: 64] = list[j];
          total++;
        end
        beat_colors[5 * (p / 2) +: 5] = beat_colors[5 * (p / 2) +: 5] + 5'(count);
      end
      rows = (total + 7) / 8;
    endfunction

    // First differing color of two rows
    static function int first_difference(logic [511:0] got, bit [511:0] expected);
      for (int i = 0; i < 8; i++)
        if (got[64 * i +: 64] !== expected[64 * i +: 64]) return i;
      return 0;
    endfunction

    // Burst split
    static function int burst_beats(bit [39:0] address, int left);
      int to_page;
      int beats;
      to_page = (4096 - int'(address[11:0])) / 64;
      beats = left < 16 ? left : 16;
      return beats < to_page ? beats : to_page;
    endfunction

  endclass

  // Functions of the model, one copy each
  function automatic void seed_random(int seed);
    tile_model::seed_random(seed);
  endfunction

  function automatic bit [63:0] random64();
    return tile_model::random64();
  endfunction

  function automatic int random_below(int limit);
    return tile_model::random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return tile_model::random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return tile_model::chance(percent);
  endfunction

  function automatic bit [8191:0] make_lane(int kind, int lane, int tile);
    return tile_model::make_lane(kind, lane, tile);
  endfunction

  function automatic void encode_lane(input bit [8191:0] pixels, output bit [255:0] mask_word,
                                      output bit [8191:0] words, output int rows,
                                      output bit [79:0] beat_colors);
    tile_model::encode_lane(pixels, mask_word, words, rows, beat_colors);
  endfunction

  function automatic int first_difference(logic [511:0] got, bit [511:0] expected);
    return tile_model::first_difference(got, expected);
  endfunction

  function automatic int burst_beats(bit [39:0] address, int left);
    return tile_model::burst_beats(address, left);
  endfunction

endpackage
