package ibc_model_pkg;

  // identification and reset values
  localparam int LANES = 8;
  localparam logic [31:0] ID_VALUE = 32'h1BC0_0108;
  localparam logic [9:0] LAMBDA_RESET = 10'd16;
  localparam logic [21:0] COST_NONE = '1;

  // register map, word addresses
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_LAMBDA = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_BLOCKS = 4;
  localparam int REG_CANDIDATES = 5;
  localparam int REG_WRITES = 6;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int ORIENT_PLAIN = 0;
  localparam int ORIENT_HORIZONTAL = 1;
  localparam int ORIENT_VERTICAL = 2;

  typedef struct packed {
    logic [4:0] reserved;
    logic last;
    logic signed [6:0] vy;
    logic signed [7:0] vx;
    logic left;
    logic [1:0] ctu;
    logic tall;
    logic wide;
    logic [2:0] by;
    logic [2:0] bx;
  } candidate_t;

  typedef struct packed {
    logic [1:0] ctu;
    logic [4:0] pair;
    logic [1:0] column;
  } write_address_t;

  typedef struct packed {
    logic [2:0] zero;
    logic last;
    logic [2:0] index;
    logic valid;
    logic [1:0] orient;
    logic [21:0] cost;
  } result_t;

  // samples of one block, [row][column]
  typedef bit [7:0] block_t [16][16];

  localparam int HADAMARD [4][4] = '{
    '{1,  1,  1,  1},
    '{1, -1,  1, -1},
    '{1,  1, -1, -1},
    '{1, -1, -1,  1}
  };

  // signed exp-golomb length of one vector component
  function automatic int rate(int v);
    int mapped;
    int magnitude;
    int length;
    mapped = v > 0 ? 2 * v - 1 : -2 * v;
    magnitude = mapped + 1;
    length = 0;
    while (magnitude > 1) begin
      magnitude = magnitude >> 1;
      length++;
    end
    return 2 * length + 1;
  endfunction

  function automatic int satd4(int difference [4][4]);
    int partial [4][4];
    int transformed;
    int total;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        partial[row][column] = 0;
        for (int k = 0; k < 4; k++) begin
          partial[row][column] += HADAMARD[row][k] * difference[k][column];
        end
      end
    end

    total = 0;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        transformed = 0;
        for (int k = 0; k < 4; k++) begin
          transformed += partial[row][k] * HADAMARD[k][column];
        end
        total += transformed < 0 ? -transformed : transformed;
      end
    end
    return total;
  endfunction

  function automatic int satd(block_t original, block_t prediction, int width, int height);
    int difference [4][4];
    int total;
    total = 0;
    for (int top = 0; top < height; top += 4) begin
      for (int left = 0; left < width; left += 4) begin
        for (int row = 0; row < 4; row++) begin
          for (int column = 0; column < 4; column++) begin
            difference[row][column] = int'(original[top + row][left + column])
                                    - int'(prediction[top + row][left + column]);
          end
        end
        total += satd4(difference);
      end
    end
    return total;
  endfunction

  function automatic bit [255:0] pack_pair(block_t samples, int pair);
    bit [255:0] data;
    data = '0;
    for (int column = 0; column < 16; column++) begin
      data[8 * column +: 8] = samples[2 * pair][column];
      data[128 + 8 * column +: 8] = samples[2 * pair + 1][column];
    end
    return data;
  endfunction

  // reconstructed window and its map, one unit per 8 columns of a row pair
  class window_model;
    bit [7:0] sample [2][64][64];
    bit marked [2][32][8];
    bit [1:0] held [2];

    function new();
      foreach (sample[half, row, column]) sample[half][row][column] = '0;
      reset_map();
    endfunction

    function void reset_map();
      foreach (marked[half, pair, unit]) marked[half][pair][unit] = 1'b0;
      held[0] = 2'd0;
      held[1] = 2'd1;
    endfunction

    // a write with no strobe bit set takes no index
    function bit replaces(bit [8:0] address, bit [1:0] strobe);
      write_address_t target;
      target = address;
      return strobe != 2'b00 && held[target.ctu[0]] != target.ctu;
    endfunction

    function void write(bit [8:0] address, bit [1:0] strobe, bit [255:0] data);
      write_address_t target;
      int half;
      int column;
      target = address;
      half = target.ctu[0];
      if (replaces(address, strobe)) begin
        for (int pair = 0; pair < 32; pair++) begin
          for (int unit = 0; unit < 8; unit++) marked[half][pair][unit] = 1'b0;
        end
        held[half] = target.ctu;
      end
      for (int side = 0; side < 2; side++) begin
        if (strobe[side]) begin
          marked[half][target.pair][2 * target.column + side] = 1'b1;
          for (int offset = 0; offset < 8; offset++) begin
            column = 16 * target.column + 8 * side + offset;
            sample[half][2 * target.pair][column] = data[8 * (8 * side + offset) +: 8];
            sample[half][2 * target.pair + 1][column] = data[128 + 8 * (8 * side + offset) +: 8];
          end
        end
      end
    endfunction

    // x from -64 to 63 and y from 0 to 63, relative to the CTU
    function bit reconstructed(bit [1:0] ctu, bit left, int x, int y);
      bit [1:0] prior;
      if (x >= 0) begin
        return held[ctu[0]] == ctu && marked[ctu[0]][y / 2][x / 8];
      end
      prior = ctu - 2'd1;
      return left && held[prior[0]] == prior && marked[prior[0]][y / 2][(x + 64) / 8];
    endfunction

    function bit [7:0] read(bit [1:0] ctu, int x, int y);
      if (x >= 0) return sample[ctu[0]][y][x];
      return sample[!ctu[0]][y][x + 64];
    endfunction

    function bit area_reconstructed(bit [1:0] ctu, bit left, int x0, int y0, int width, int height);
      for (int row = 0; row < height; row++) begin
        for (int column = 0; column < width; column++) begin
          if (!reconstructed(ctu, left, x0 + column, y0 + row)) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void fetch(bit [1:0] ctu, int x0, int y0, int width, int height, int orient,
                        output block_t prediction);
      int x;
      int y;
      foreach (prediction[row, column]) prediction[row][column] = '0;
      for (int row = 0; row < height; row++) begin
        for (int column = 0; column < width; column++) begin
          x = orient == ORIENT_HORIZONTAL ? x0 + width - 1 - column : x0 + column;
          y = orient == ORIENT_VERTICAL ? y0 + height - 1 - row : y0 + row;
          prediction[row][column] = read(ctu, x, y);
        end
      end
    endfunction
  endclass

  // one block, from its first candidate to its prediction
  class block_model;
    int serial;
    candidate_t word [8];
    int count;
    int x;
    int y;
    int width;
    int height;
    bit [9:0] lambda;
    bit valid [8][3];
    block_t reference [8][3];
    block_t original;

    function new(int serial, candidate_t first, bit [9:0] lambda);
      this.serial = serial;
      this.lambda = lambda;
      count = 0;
      x = 8 * first.bx;
      y = 8 * first.by;
      width = first.wide ? 16 : 8;
      height = first.tall ? 16 : 8;
      foreach (original[row, column]) original[row][column] = '0;
    endfunction

    function bit ended();
      return count == 8 || (count > 0 && word[count - 1].last);
    endfunction

    function bit overrun();
      return count == 8 && !word[7].last;
    endfunction

    function int passes();
      return (3 * count + LANES - 1) / LANES;
    endfunction

    function int pairs();
      return height / 2;
    endfunction

    // judged against the map as it stands when the candidate is accepted
    function void add(candidate_t candidate, window_model window);
      int vx;
      int vy;
      int x0;
      int y0;
      bit contained;
      bit ready;
      word[count] = candidate;
      vx = candidate.vx;
      vy = candidate.vy;
      x0 = x + vx;
      y0 = y + vy;
      contained = x + width <= 64 && y + height <= 64
            && x0 >= -64 && x0 + width <= 64 && y0 >= 0 && y0 + height <= 64;
      ready = contained && window.area_reconstructed(word[0].ctu, word[0].left, x0, y0, width, height);
      valid[count][ORIENT_PLAIN] = ready;
      valid[count][ORIENT_HORIZONTAL] = ready && vy == 0;
      valid[count][ORIENT_VERTICAL] = ready && vx == 0;
      for (int orient = 0; orient < 3; orient++) begin
        if (valid[count][orient]) begin
          window.fetch(word[0].ctu, x0, y0, width, height, orient, reference[count][orient]);
        end else begin
          for (int row = 0; row < 16; row++) begin
            for (int column = 0; column < 16; column++) begin
              reference[count][orient][row][column] = '0;
            end
          end
        end
      end
      count++;
    endfunction

    function void set_pair(int pair, bit [255:0] data);
      for (int column = 0; column < 16; column++) begin
        original[2 * pair][column] = data[8 * column +: 8];
        original[2 * pair + 1][column] = data[128 + 8 * column +: 8];
      end
    endfunction

    function int cost(int index, int orient);
      return satd(original, reference[index][orient], width, height)
           + int'(lambda) * (rate(word[index].vx) + rate(word[index].vy));
    endfunction

    function bit [31:0] result(int index);
      result_t value;
      int best;
      value = '0;
      value.index = index[2:0];
      value.last = index == count - 1;
      value.cost = COST_NONE;
      best = -1;
      for (int orient = 0; orient < 3; orient++) begin
        if (valid[index][orient] && (best < 0 || cost(index, orient) < best)) begin
          best = cost(index, orient);
          value.cost = best[21:0];
          value.orient = orient[1:0];
          value.valid = 1'b1;
        end
      end
      return value;
    endfunction

    // slot 3c + o of the winner, or -1 when no orientation is valid
    function int winner();
      int best;
      int slot;
      best = -1;
      slot = -1;
      for (int index = 0; index < count; index++) begin
        for (int orient = 0; orient < 3; orient++) begin
          if (valid[index][orient] && (best < 0 || cost(index, orient) < best)) begin
            best = cost(index, orient);
            slot = 3 * index + orient;
          end
        end
      end
      return slot;
    endfunction

    function bit [255:0] prediction(int pair);
      int slot;
      slot = winner();
      return pack_pair(reference[slot / 3][slot % 3], pair);
    endfunction
  endclass

  // register reset values
  function automatic bit [31:0] register_reset(int index);
    case (index)
      REG_ID: return ID_VALUE;
      REG_LAMBDA: return {22'd0, LAMBDA_RESET};
      default: return 32'd0;
    endcase
  endfunction

endpackage
