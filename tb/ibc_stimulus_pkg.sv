package ibc_stimulus_pkg;
  import ibc_model_pkg::*;

  // xorshift generator, so that every simulator draws the same stimulus
  class random_source;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (state == 0) state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in 0 .. limit-1
    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] row_pair();
      bit [255:0] data;
      for (int word = 0; word < 8; word++) data[32 * word +: 32] = next();
      return data;
    endfunction
  endclass

  // one block as mode decision sends it
  class stimulus_block;
    int serial;
    int bx;
    int by;
    bit wide;
    bit tall;
    bit [1:0] ctu;
    bit left;
    int count;
    bit [31:0] word [8];
    bit [255:0] original [8];

    function new(int bx, int by, bit wide, bit tall, bit [1:0] ctu, bit left);
      this.bx = bx;
      this.by = by;
      this.wide = wide;
      this.tall = tall;
      this.ctu = ctu;
      this.left = left;
      serial = -1;
      count = 0;
      for (int index = 0; index < 8; index++) begin
        word[index] = '0;
        original[index] = '0;
      end
    endfunction

    function int width();
      return wide ? 16 : 8;
    endfunction

    function int height();
      return tall ? 16 : 8;
    endfunction

    function int x();
      return 8 * bx;
    endfunction

    function int y();
      return 8 * by;
    endfunction

    // the last flag goes on the newest candidate and comes off the one before
    function void add(int vx, int vy, bit last = 1'b1);
      candidate_t candidate;
      candidate = '0;
      candidate.bx = bx[2:0];
      candidate.by = by[2:0];
      candidate.wide = wide;
      candidate.tall = tall;
      candidate.ctu = ctu;
      candidate.left = left;
      candidate.vx = vx[7:0];
      candidate.vy = vy[6:0];
      candidate.last = last;
      if (count > 0) word[count - 1][26] = 1'b0;
      word[count] = candidate;
      count++;
    endfunction

    // vector of a reference whose top-left sample is at (x0, y0)
    function void add_at(int x0, int y0, bit last = 1'b1);
      add(x0 - x(), y0 - y(), last);
    endfunction

    // geometry and reserved bits that the engine must ignore
    function void scramble(random_source source);
      for (int index = 1; index < count; index++) begin
        word[index][10:0] = source.next();
      end
      for (int index = 0; index < count; index++) begin
        word[index][31:27] = source.next();
      end
    endfunction

    function void random_original(random_source source);
      for (int pair = 0; pair < 8; pair++) original[pair] = source.row_pair();
    endfunction

    // the original as a copy of one orientation of a reference, plus noise
    function void copy_original(window_model window, int x0, int y0, int orient,
                                random_source source, int noise);
      block_t samples;
      int value;
      window.fetch(ctu, x0, y0, width(), height(), orient, samples);
      for (int row = 0; row < height(); row++) begin
        for (int column = width(); column < 16; column++) begin
          samples[row][column] = 8'(source.next());
        end
        for (int column = 0; column < width(); column++) begin
          value = int'(samples[row][column]);
          if (noise > 0) value += source.between(-noise, noise);
          if (value < 0) value = 0;
          if (value > 255) value = 255;
          samples[row][column] = value[7:0];
        end
      end
      for (int pair = 0; pair < 8; pair++) original[pair] = pack_pair(samples, pair);
    endfunction
  endclass

  // one reconstruction write
  class stimulus_write;
    bit [8:0] address;
    bit [1:0] strobe;
    bit [255:0] data;
    int blocks_before;

    function new(bit [1:0] ctu, int pair, int column, bit [1:0] strobe, bit [255:0] data, int blocks_before);
      write_address_t target;
      target.ctu = ctu;
      target.pair = pair[4:0];
      target.column = column[1:0];
      address = target;
      this.strobe = strobe;
      this.data = data;
      this.blocks_before = blocks_before;
    endfunction
  endclass

endpackage
