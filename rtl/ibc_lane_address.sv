module ibc_lane_address
  import ibc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            read_step,
  input  logic            prediction_step,
  input  logic            write_step,
  input  logic [7:0]      fields,
  input  logic [1:0]      strobe,
  input  logic [28:3]     descriptor,
  input  logic [6:0]      slot_vector_x,
  input  logic [5:0]      slot_vector_y,
  input  logic [1:0]      slot_orientation,
  input  logic [2:0]      block_x,
  input  logic [2:0]      block_y,
  input  logic            wide,
  input  logic            tall,
  input  logic            page,
  output logic [7:0]      macro_enable,
  output logic            macro_write,
  output logic [7:0][6:0] macro_address,
  output logic            step_read,
  output logic            step_prediction,
  output logic            step_end,
  output logic            step_odd,
  output logic            step_first,
  output logic [1:0]      step_word,
  output logic [2:0]      step_offset,
  output logic            step_horizontal,
  output logic            step_swap,
  output logic            step_wide
);

  // reference geometry of the step
  logic [6:0] vector_x;
  logic [5:0] vector_y;
  logic [1:0] orientation;
  logic [2:0] reference_block_x;
  logic [2:0] reference_block_y;
  logic       reference_wide;
  logic       reference_tall;
  logic       reference_page;

  always_comb begin
    if (prediction_step) begin
      reference_block_x = descriptor[5:3];
      reference_block_y = descriptor[8:6];
      reference_wide = descriptor[9];
      reference_tall = descriptor[10];
      reference_page = descriptor[11];
      vector_x = descriptor[18:12];
      vector_y = descriptor[25:20];
      orientation = descriptor[28:27];
    end else begin
      reference_block_x = block_x;
      reference_block_y = block_y;
      reference_wide = wide;
      reference_tall = tall;
      reference_page = page;
      vector_x = slot_vector_x[6:0];
      vector_y = slot_vector_y[5:0];
      orientation = slot_orientation;
    end
  end

  logic [2:0] row_pair;
  logic       horizontal;
  logic       vertical;

  assign row_pair = fields[2:0];
  assign horizontal = orientation == ORIENT_HORIZONTAL;
  assign vertical = orientation == ORIENT_VERTICAL;

  // window column of the first reference sample
  logic [6:0] column_base;
  logic [6:0] column;

  assign column_base = {reference_page, reference_block_x, 3'b000};
  assign column = column_base + vector_x;

  // rows of the pair, one in each bank group
  logic [3:0] even_offset;
  logic [3:0] odd_offset;
  logic [4:0] even_pair;
  logic [4:0] odd_pair;

  always_comb begin
    if (vertical) begin
      even_offset = {reference_tall, 3'b111} - {row_pair, 1'b0};
      odd_offset = {reference_tall, 3'b110} - {row_pair, 1'b0};
    end else begin
      even_offset = {row_pair, 1'b1};
      odd_offset = {row_pair, 1'b0};
    end
  end

  assign even_pair = 5'(({reference_block_y, 3'b000} + vector_y + 6'(even_offset)) >> 1);
  assign odd_pair = 5'(({reference_block_y, 3'b000} + vector_y + 6'(odd_offset)) >> 1);

  // write fields
  logic [1:0] write_unit;
  logic [4:0] write_pair;
  logic       write_page;

  assign write_unit = fields[1:0];
  assign write_pair = fields[6:2];
  assign write_page = fields[7];

  // macro commands
  logic [7:0]      enable;
  logic [7:0][6:0] address;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      for (int bank = 0; bank < 4; bank++) begin
        // bank b holds the first word at or right of the column that is b modulo 4
        logic [1:0] bank_word;
        bank_word = 2'((column + 7'(24 - 8 * bank)) >> 5);
        if (write_step) begin
          // each strobe bit covers one bank, eight columns of the sixteen
          enable[4 * group + bank] = write_unit[0] == 1'((bank >> 1) & 1) && strobe[bank % 2];
          address[4 * group + bank] = {write_pair, write_page, write_unit[1]};
        end else begin
          enable[4 * group + bank] = (read_step || prediction_step) && column[4:3] + 2'd3 != 2'(bank);
          address[4 * group + bank] = {group == 0 ? even_pair : odd_pair, bank_word};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
      step_read <= 1'b0;
      step_prediction <= 1'b0;
    end else begin
      macro_enable <= enable;
      macro_write <= write_step;
      step_read <= read_step;
      step_prediction <= prediction_step;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address;
    step_end <= fields[6];
    step_odd <= row_pair[0];
    step_first <= row_pair[2:1] == 2'd0;
    step_word <= column[4:3];
    step_offset <= column[2:0];
    step_horizontal <= horizontal;
    step_swap <= vector_y[0] ^ vertical;
    step_wide <= reference_wide;
  end

endmodule
