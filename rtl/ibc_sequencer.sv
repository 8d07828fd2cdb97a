module ibc_sequencer
  import ibc_pkg::*;
#(
  parameter int RESULT_DEPTH = 8,
  parameter int RESULT_BITS = 3,
  parameter int PREDICTION_DEPTH = 3,
  parameter int PREDICTION_BITS = 2,
  parameter int WINNER_DEPTH = 4,
  parameter int WINNER_BITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [8:0]   recon_addr,
  input  logic [1:0]   recon_strobe,
  input  logic [255:0] recon_data,

  output logic         write_taken,
  output logic         map_update,
  output logic [8:0]   map_address,
  output logic [1:0]   map_strobe,

  input  logic         next_ready,
  input  logic [2:0]   next_last_index,
  input  logic [1:0]   next_last_pass,
  input  logic         next_tall,
  output logic         start_armed,

  input  logic         winner_push,
  input  logic [28:0]  winner_descriptor,
  input  logic         winner_none,
  input  logic         result_freed,
  input  logic         prediction_freed,

  output logic [1:0]   command,
  output logic [7:0]   command_address,
  output logic [1:0]   command_strobe,
  output logic [255:0] alternate_data,
  output logic         busy
);

  // prediction rows are counted up to the output register
  localparam int PREDICTION_CREDITS = PREDICTION_DEPTH + 1;

  // results that pass p of a block with candidates 0 to last_index completes
  function automatic int pass_results(input logic [1:0] pass, input logic [2:0] last_index);
    int count;
    count = 0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (candidate <= int'(last_index) && (3 * candidate + 2) / LANES == int'(pass)) begin
        count++;
      end
    end
    return count;
  endfunction

  // write port and buffer
  // A staged write goes out in its own cycle unless orig_ready is high, since that cycle belongs
  // to a row pair. It then waits in the buffer, and orig_ready falls for the next cycle, in
  // which the held write goes out. Every term here comes from a register.
  logic write_staged;
  logic write_held;
  logic write_held_next;
  logic write_issue;
  logic [255:0] staged_data;
  logic [265:0] held_word;

  ibc_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .recon_valid   (recon_valid),
    .recon_ready   (recon_ready),
    .recon_addr    (recon_addr),
    .recon_strobe  (recon_strobe),
    .recon_data    (recon_data),
    .orig_ready    (orig_ready),
    .staged        (write_staged),
    .staged_address(map_address),
    .staged_strobe (map_strobe),
    .staged_data   (staged_data),
    .held          (held_word)
  );

  assign write_held_next = write_staged && (orig_ready || write_held);
  assign write_issue = write_held || (write_staged && !orig_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_held_next;
    end
  end

  // the map and the write counter see a write one edge after its handshake
  assign map_update = write_staged;
  assign write_taken = write_staged;

  // read passes
  logic block_active;
  logic [2:0] row;
  logic [1:0] pass;
  logic [1:0] last_pass;
  logic [2:0] last_index;
  logic tall;
  logic read_end;
  logic block_end;
  logic block_start;
  logic read_accept;

  assign read_accept = orig_valid && orig_ready;
  assign read_end = block_active && row == (tall ? 3'd7 : 3'd3);
  assign block_end = read_end && pass == last_pass;
  assign block_start = read_accept && !block_active;
  assign start_armed = orig_ready && !block_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      row <= '0;
      pass <= '0;
    end else if (read_accept) begin
      block_active <= !(block_active && block_end);
      row <= read_end ? 3'd0 : row + 3'd1;
      if (block_end) begin
        pass <= '0;
      end else if (read_end) begin
        pass <= pass + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      last_pass <= next_last_pass;
      last_index <= next_last_index;
      tall <= next_tall;
    end
  end

  // blocks waiting for their prediction
  logic [WINNER_BITS:0] winner_count;
  logic [28:0] winner_head;
  logic winner_pop;

  ibc_fifo #(
    .WIDTH       (29),
    .DEPTH       (WINNER_DEPTH),
    .POINTER_BITS(WINNER_BITS)
  ) u_winners (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (winner_push),
    .push_data  (winner_descriptor),
    .push_second(1'b0),
    .second_data('0),
    .pop        (winner_pop),
    .head_data  (winner_head),
    .count      (winner_count)
  );

  // credits, returned one edge after the buffers free them
  logic [RESULT_BITS:0] result_credits;
  logic [PREDICTION_BITS:0] prediction_credits;
  logic [WINNER_BITS:0] blocks_pending;
  logic result_returned;
  logic prediction_returned;
  logic [2:0] reserved;

  // A prediction step takes a cycle between passes, or a cycle of a begun pass that follows one
  // without a row pair, so that a pass whose row pairs come back to back is never cut, and a
  // source that pauses inside a pass does not hold back earlier blocks' predictions.
  logic prediction_active;
  logic [2:0] prediction_row;
  logic [28:0] descriptor;
  logic prediction_issue;
  logic prediction_end;
  logic prediction_active_next;
  logic [PREDICTION_BITS:0] credits_next;
  logic prediction_wanted_next;
  logic prediction_turn;
  logic prediction_turn_next;

  assign prediction_issue = prediction_turn && !write_issue;
  assign prediction_end = prediction_row == (descriptor[10] ? 3'd7 : 3'd3);
  assign winner_pop = !(prediction_active && !(prediction_issue && prediction_end))
                   && winner_count != '0;
  assign prediction_active_next = winner_pop
                               || (prediction_active && !(prediction_issue && prediction_end));
  assign credits_next = prediction_credits + (PREDICTION_BITS + 1)'(prediction_returned)
                      - (PREDICTION_BITS + 1)'(prediction_issue);
  assign prediction_wanted_next = prediction_active_next && credits_next != '0;
  assign prediction_turn_next = prediction_wanted_next && (!read_accept || read_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prediction_active <= 1'b0;
      prediction_turn <= 1'b0;
      prediction_row <= '0;
    end else begin
      prediction_active <= prediction_active_next;
      prediction_turn <= prediction_turn_next;
      if (winner_pop) begin
        prediction_row <= '0;
      end else if (prediction_issue) begin
        prediction_row <= prediction_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (winner_pop) begin
      descriptor <= winner_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_returned <= 1'b0;
      prediction_returned <= 1'b0;
      reserved <= '0;
      result_credits <= (RESULT_BITS + 1)'(RESULT_DEPTH);
      prediction_credits <= (PREDICTION_BITS + 1)'(PREDICTION_CREDITS);
      blocks_pending <= '0;
    end else begin
      result_returned <= result_freed;
      prediction_returned <= prediction_freed;
      reserved <= read_accept && row == 3'd0
                ? 3'(pass_results(pass, block_active ? last_index : next_last_index)) : 3'd0;
      result_credits <= result_credits + (RESULT_BITS + 1)'(result_returned)
                      - (RESULT_BITS + 1)'(reserved);
      prediction_credits <= credits_next;
      blocks_pending <= blocks_pending + (WINNER_BITS + 1)'(block_start)
                      - (WINNER_BITS + 1)'(winner_pop) - (WINNER_BITS + 1)'(winner_none);
    end
  end

  // a pass starts only when the result buffer has room for the results it completes
  logic start_ready;
  logic pass_ready;
  logic next_pass_ready;
  logic ready_after_accept;
  logic ready_without_accept;

  assign start_ready = next_ready
                    && int'(result_credits) >= pass_results(2'd0, next_last_index)
                    && int'(blocks_pending) < WINNER_DEPTH;
  assign pass_ready = int'(result_credits) >= pass_results(pass, last_index);
  assign next_pass_ready = int'(result_credits) >= pass_results(pass + 2'd1, last_index);

  // writes come first, then prediction steps in their turn, then read steps
  assign ready_after_accept = !read_end || (block_end ? start_ready : next_pass_ready);
  assign ready_without_accept = row != 3'd0 || (block_active ? pass_ready : start_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orig_ready <= 1'b0;
    end else begin
      orig_ready <= !write_held_next && !prediction_turn_next
                 && (read_accept ? ready_after_accept : ready_without_accept);
    end
  end

  // command into the broadcast centre register
  always_comb begin
    command_strobe = '0;
    if (read_accept) begin
      command = CMD_READ;
      command_address = {1'b0, read_end, !block_active, pass, row};
    end else if (write_issue) begin
      command = CMD_WRITE;
      command_address = write_held ? held_word[263:256] : map_address[7:0];
      command_strobe = write_held ? held_word[265:264] : map_strobe;
    end else if (prediction_issue) begin
      command = CMD_PRED;
      command_address = {1'b0, prediction_end, 3'd0, prediction_row};
    end else begin
      command = CMD_IDLE;
      command_address = '0;
    end
  end

  assign alternate_data = write_held ? held_word[255:0]
                        : write_staged ? staged_data : {227'd0, descriptor};

  // a credit counts as back from the edge after its place is freed, one edge before it is added
  assign busy = blocks_pending != '0
             || prediction_active
             || result_credits + (RESULT_BITS + 1)'(result_returned) != (RESULT_BITS + 1)'(RESULT_DEPTH)
             || prediction_credits + (PREDICTION_BITS + 1)'(prediction_returned)
                != (PREDICTION_BITS + 1)'(PREDICTION_CREDITS);

  // The checks start once the reset has been low at two edges in a row. A random start can give
  // the synchronised reset a single low edge, which resets this unit but not the lanes, since they
  // register the reset once more. The flags lose their only loads when synthesis removes the
  // assertions, and their declared values keep them clear from a random start.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // a held write goes out in the cycle after its handshake's, and a cycle with orig_ready high
  // carries a read step or nothing, which lets orig_ready select the broadcast data
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !write_held || !orig_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !orig_ready || command == CMD_READ || command == CMD_IDLE);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_accept || !prediction_turn);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !prediction_issue || prediction_credits != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    32'(result_credits) <= RESULT_DEPTH && 32'(prediction_credits) <= PREDICTION_CREDITS);

endmodule
