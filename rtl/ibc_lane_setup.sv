module ibc_lane_setup
  import ibc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [2:0]            position,
  input  logic                  setup_valid,
  input  logic [SETUP_BITS-1:0] setup_word,
  input  logic                  start,
  input  logic [1:0]            pass,
  output logic                  slot_valid,
  output logic [6:0]            vector_x,
  output logic [5:0]            vector_y,
  output logic [1:0]            orientation,
  output logic [5:0]            rate,
  output logic [2:0]            block_x,
  output logic [2:0]            block_y,
  output logic                  wide,
  output logic                  tall,
  output logic                  page,
  output logic [9:0]            lambda
);

  localparam int CANDIDATES = 8;
  localparam int SLOTS = (3 * CANDIDATES + LANES - 1) / LANES;

  // the window wraps, so the vector is kept modulo its size
  typedef struct packed {
    logic [6:0] vector_x;
    logic [5:0] vector_y;
    logic [1:0] orientation;
    logic [5:0] rate;
  } slot_t;

  typedef struct packed {
    logic [2:0] block_x;
    logic [2:0] block_y;
    logic       wide;
    logic       tall;
    logic       page;
    logic [9:0] lambda;
  } geometry_t;

  function automatic logic [3:0] magnitude_length(input logic [7:0] value);
    logic [7:0] magnitude;
    magnitude = value[7] ? -value : value;
    magnitude_length = '0;
    for (int index = 0; index < 8; index++) begin
      if (magnitude[index]) begin
        magnitude_length = 4'(index + 1);
      end
    end
  endfunction

  // setup word fields
  logic [2:0] candidate;
  logic [7:0] word_vector_x;
  logic [6:0] word_vector_y;
  geometry_t  word_geometry;

  assign candidate = setup_word[2:0];
  assign word_vector_x = setup_word[10:3];
  assign word_vector_y = setup_word[17:11];
  assign word_geometry = '{
    block_x: setup_word[20:18],
    block_y: setup_word[23:21],
    wide: setup_word[24],
    tall: setup_word[25],
    page: setup_word[26],
    lambda: setup_word[36:27]
  };

  // signed exp-golomb lengths of both components
  logic [4:0] length_sum;
  logic [5:0] word_rate;

  assign length_sum = 5'(magnitude_length(word_vector_x)) + 5'(magnitude_length({word_vector_y[6], word_vector_y}));
  assign word_rate = {length_sum, 1'b0} + 6'd2;

  // orientation of the candidate that falls on this lane
  logic       slot_match;
  logic [1:0] slot_pass;
  logic [1:0] slot_orientation;

  always_comb begin
    slot_match = 1'b0;
    slot_pass = '0;
    slot_orientation = '0;
    for (int orient = 0; orient < 3; orient++) begin
      if ((3 * int'(candidate) + orient) % LANES == int'(position)) begin
        slot_match = 1'b1;
        slot_pass = 2'((3 * int'(candidate) + orient) / LANES);
        slot_orientation = 2'(orient);
      end
    end
  end

  // next block
  geometry_t           next_geometry;
  slot_t               next_slot [SLOTS];
  logic [SLOTS-1:0]    next_valid;

  always_ff @(posedge clk) begin
    if (setup_valid && candidate == 3'd0) begin
      next_geometry <= word_geometry;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (setup_valid && slot_match && int'(slot_pass) == slot) begin
        next_slot[slot] <= '{
          vector_x: word_vector_x[6:0],
          vector_y: word_vector_y[5:0],
          orientation: slot_orientation,
          rate: word_rate
        };
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= '0;
    end else if (setup_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_match && int'(slot_pass) == slot) begin
          next_valid[slot] <= 1'b1;
        end else if (candidate == 3'd0) begin
          next_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // current block
  geometry_t           current_geometry;
  slot_t               current_slot [SLOTS];
  logic [SLOTS-1:0]    current_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      current_geometry <= next_geometry;
      current_slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= '0;
    end else if (start) begin
      current_valid <= next_valid;
    end
  end

  // the start step already runs on the next block
  geometry_t step_geometry;
  slot_t     step_slot;

  always_comb begin
    step_geometry = start ? next_geometry : current_geometry;
    step_slot = '0;
    slot_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (int'(pass) == slot) begin
        step_slot = start ? next_slot[slot] : current_slot[slot];
        slot_valid = start ? next_valid[slot] : current_valid[slot];
      end
    end
  end

  assign vector_x = step_slot.vector_x;
  assign vector_y = step_slot.vector_y;
  assign orientation = step_slot.orientation;
  assign rate = step_slot.rate;
  assign block_x = step_geometry.block_x;
  assign block_y = step_geometry.block_y;
  assign wide = step_geometry.wide;
  assign tall = step_geometry.tall;
  assign page = step_geometry.page;
  assign lambda = step_geometry.lambda;

endmodule
