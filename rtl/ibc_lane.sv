module ibc_lane
  import ibc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              lane_id,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,
  input  logic [1:0]              bc_cmd,
  input  logic [7:0]              bc_addr,
  input  logic [1:0]              bc_strobe,
  input  logic [255:0]            bc_data,
  input  logic                    bc_setup_valid,
  input  logic [SETUP_BITS-1:0]   bc_setup,
  output logic [2*FIELD_BITS-1:0] ret_cost,
  output logic                    ret_pred_valid,
  output logic [255:0]            ret_pred_data
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // the lane number is static, registered so that no deep path starts at the port
  logic [2:0] lane;

  always_ff @(posedge clk) begin
    lane <= lane_id;
  end

  // lane position in a pass and return cycle
  logic [2:0] position;
  logic       second_return;

  always_comb begin
    case (lane)
      3'd0: position = 3'(lane_position(0));
      3'd1: position = 3'(lane_position(1));
      3'd2: position = 3'(lane_position(2));
      3'd3: position = 3'(lane_position(3));
      3'd4: position = 3'(lane_position(4));
      3'd5: position = 3'(lane_position(5));
      3'd6: position = 3'(lane_position(6));
      default: position = 3'(lane_position(7));
    endcase
  end

  always_comb begin
    case (lane)
      3'd0: second_return = 1'(lane_return_cycle(0));
      3'd1: second_return = 1'(lane_return_cycle(1));
      3'd2: second_return = 1'(lane_return_cycle(2));
      3'd3: second_return = 1'(lane_return_cycle(3));
      3'd4: second_return = 1'(lane_return_cycle(4));
      3'd5: second_return = 1'(lane_return_cycle(5));
      3'd6: second_return = 1'(lane_return_cycle(6));
      default: second_return = 1'(lane_return_cycle(7));
    endcase
  end

  // north edge registers
  logic [1:0]            command;
  logic [7:0]            fields;
  logic [1:0]            strobe;
  logic [255:0]          command_data;
  logic                  setup_valid;
  logic [SETUP_BITS-1:0] setup_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      command <= CMD_IDLE;
      setup_valid <= 1'b0;
    end else begin
      command <= bc_cmd;
      setup_valid <= bc_setup_valid;
    end
  end

  always_ff @(posedge clk) begin
    fields <= bc_addr;
    strobe <= bc_strobe;
    command_data <= bc_data;
    setup_word <= bc_setup;
  end

  // command decode
  logic command_read;
  logic start;
  logic read_step;
  logic write_step;
  logic prediction_step;
  logic slot_valid;

  assign command_read = command == CMD_READ;
  assign start = command_read && fields[5];
  assign read_step = command_read && slot_valid;
  assign write_step = command == CMD_WRITE;
  assign prediction_step = command == CMD_PRED && command_data[2:0] == lane;

  // setup of the next and the current block
  logic [6:0] slot_vector_x;
  logic [5:0] slot_vector_y;
  logic [1:0] slot_orientation;
  logic [5:0] slot_rate;
  logic [2:0] block_x;
  logic [2:0] block_y;
  logic       wide;
  logic       tall;
  logic       page;
  logic [9:0] lambda;

  ibc_lane_setup u_setup (
    .clk(clk),
    .reset(reset),
    .position(position),
    .setup_valid(setup_valid),
    .setup_word(setup_word),
    .start(start),
    .pass(fields[4:3]),
    .slot_valid(slot_valid),
    .vector_x(slot_vector_x),
    .vector_y(slot_vector_y),
    .orientation(slot_orientation),
    .rate(slot_rate),
    .block_x(block_x),
    .block_y(block_y),
    .wide(wide),
    .tall(tall),
    .page(page),
    .lambda(lambda)
  );

  // address generation
  logic [7:0]      macro_enable;
  logic            macro_write;
  logic [7:0][6:0] macro_address;
  logic            address_read;
  logic            address_prediction;
  logic            address_end;
  logic            address_odd;
  logic            address_first;
  logic [1:0]      address_word;
  logic [2:0]      address_offset;
  logic            address_horizontal;
  logic            address_swap;
  logic            address_wide;

  ibc_lane_address u_address (
    .clk(clk),
    .reset(reset),
    .read_step(read_step),
    .prediction_step(prediction_step),
    .write_step(write_step),
    .fields(fields),
    .strobe(strobe),
    .descriptor(command_data[28:3]),
    .slot_vector_x(slot_vector_x),
    .slot_vector_y(slot_vector_y),
    .slot_orientation(slot_orientation),
    .block_x(block_x),
    .block_y(block_y),
    .wide(wide),
    .tall(tall),
    .page(page),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .step_read(address_read),
    .step_prediction(address_prediction),
    .step_end(address_end),
    .step_odd(address_odd),
    .step_first(address_first),
    .step_word(address_word),
    .step_offset(address_offset),
    .step_horizontal(address_horizontal),
    .step_swap(address_swap),
    .step_wide(address_wide)
  );

  // step control beside the sram read and the bank select
  logic       read_read;
  logic       read_prediction;
  logic       read_end;
  logic       read_odd;
  logic       read_first;
  logic [4:0] read_start;
  logic       read_horizontal;
  logic       read_swap;
  logic       read_wide;
  logic       bank_read;
  logic       bank_prediction;
  logic       bank_end;
  logic       bank_odd;
  logic       bank_first;
  logic       bank_horizontal;
  logic       bank_swap;
  logic       bank_wide;
  logic       gather_read;
  logic       gather_prediction;
  logic       gather_end;
  logic       gather_odd;
  logic       gather_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_read <= 1'b0;
      read_prediction <= 1'b0;
      bank_read <= 1'b0;
      bank_prediction <= 1'b0;
      gather_read <= 1'b0;
      gather_prediction <= 1'b0;
    end else begin
      read_read <= address_read;
      read_prediction <= address_prediction;
      bank_read <= read_read;
      bank_prediction <= read_prediction;
      gather_read <= bank_read;
      gather_prediction <= bank_prediction;
    end
  end

  always_ff @(posedge clk) begin
    read_end <= address_end;
    read_odd <= address_odd;
    read_first <= address_first;
    read_start <= {address_word, address_offset};
    read_horizontal <= address_horizontal;
    read_swap <= address_swap;
    read_wide <= address_wide;
    bank_end <= read_end;
    bank_odd <= read_odd;
    bank_first <= read_first;
    bank_horizontal <= read_horizontal;
    bank_swap <= read_swap;
    bank_wide <= read_wide;
    gather_end <= bank_end;
    gather_odd <= bank_odd;
    gather_first <= bank_first;
  end

  // window memories
  logic [7:0][63:0] read_data;
  logic [255:0]     address_data;

  ibc_lane_window u_window (
    .clk(clk),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .write_data(address_data),
    .read_data(read_data)
  );

  // original rows
  logic [255:0] original;

  ibc_lane_original u_original (
    .clk(clk),
    .scan_en(scan_en),
    .command_data(command_data),
    .load_address(read_step || write_step),
    .load_read(address_read),
    .load_bank(read_read || read_prediction),
    .subtract(read_read),
    .wide(read_wide),
    .address_data(address_data),
    .original(original)
  );

  // reference rotated beside the bank select, mirrored and subtracted a step later
  logic [1:0][15:0][8:0] difference;

  ibc_lane_gather u_gather (
    .clk(clk),
    .scan_en(scan_en),
    .load_reference(read_read || read_prediction),
    .read_data(read_data),
    .start(read_start),
    .narrow(!read_wide),
    .load_difference(bank_read || bank_prediction),
    .horizontal(bank_horizontal),
    .swap(bank_swap),
    .wide(bank_wide),
    .original(original),
    .difference(difference)
  );

  // satd
  logic        column_end;
  logic        block_end;
  logic        total_end;
  logic [19:0] total;

  ibc_lane_satd u_satd (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .gather_read(gather_read),
    .gather_odd(gather_odd),
    .gather_first(gather_first),
    .gather_end(gather_end),
    .difference(difference),
    .column_end(column_end),
    .block_end(block_end),
    .total_end(total_end),
    .total(total)
  );

  // cost of the pass
  ibc_lane_cost u_cost (
    .clk(clk),
    .reset(reset),
    .second_return(second_return),
    .field(lane[0]),
    .capture(read_step && fields[6]),
    .capture_rate(slot_rate),
    .capture_lambda(lambda),
    .capture_flip(slot_orientation != ORIENT_PLAIN),
    .context_load(column_end),
    .product_load(block_end),
    .total_end(total_end),
    .total(total),
    .ret_cost(ret_cost)
  );

  // prediction return
  logic         held_valid;
  logic [255:0] held_data;
  logic         held_clk;

  ibc_clock_gate u_held_gate (
    .clk(clk),
    .enable(gather_prediction),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int row = 0; row < 2; row++) begin
      for (int sample = 0; sample < 16; sample++) begin
        held_data[128 * row + 8 * sample +: 8] <= difference[row][sample][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= gather_prediction;
    end
  end

  // the return register clears once after a row pair and holds zero
  logic return_clk;

  ibc_clock_gate u_return_gate (
    .clk(clk),
    .enable(held_valid || ret_pred_valid || reset),
    .scan_en(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_pred_data <= held_valid ? held_data : 256'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_pred_valid <= 1'b0;
    end else begin
      ret_pred_valid <= held_valid;
    end
  end

endmodule
