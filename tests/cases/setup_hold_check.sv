module setup_hold_check
  import ibc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            command,
  input  logic [7:0]            command_address,
  input  logic                  setup_valid,
  input  logic [SETUP_BITS-1:0] setup_word,
  input  logic                  start,
  input  logic [1:0]            pass
);

  // one clock edge every two steps of the solver, and any lane's pass position
  logic [2:0] position;

  formal_clock u_clock (
    .clk     (clk),
    .position(position)
  );

  logic [LANES-1:0][1:0] bc_cmd;
  logic [LANES-1:0][7:0] bc_addr;
  logic [LANES-1:0][1:0] bc_strobe;
  logic [LANES-1:0][255:0] bc_data;
  logic [LANES-1:0] bc_setup_valid;
  logic [LANES-1:0][SETUP_BITS-1:0] bc_setup;
  logic prediction_end;

  ibc_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .command        (command),
    .command_address(command_address),
    .command_strobe (2'b00),
    .read_slot      (1'b0),
    .orig_data      (256'd0),
    .alternate_data (256'd0),
    .setup_valid    (setup_valid),
    .setup_word     (setup_word),
    .prediction_end (prediction_end),
    .bc_cmd         (bc_cmd),
    .bc_addr        (bc_addr),
    .bc_strobe      (bc_strobe),
    .bc_data        (bc_data),
    .bc_setup_valid (bc_setup_valid),
    .bc_setup       (bc_setup)
  );

  // every tap register is the same, so lane 0's stands for all
  localparam int lane = 0;

  begin : g_lane
    // north registers of ibc_lane, as written there
    logic reset;
    logic lane_setup_valid;
    logic [SETUP_BITS-1:0] lane_setup_word;

    always_ff @(posedge clk) begin
      reset <= !rst_n;
      if (reset) lane_setup_valid <= 1'b0;
      else lane_setup_valid <= bc_setup_valid[lane];
      lane_setup_word <= bc_setup[lane];
    end

    typedef struct packed {
      logic       slot_valid;
      logic [6:0] vector_x;
      logic [5:0] vector_y;
      logic [1:0] orientation;
      logic [5:0] rate;
      logic [2:0] block_x;
      logic [2:0] block_y;
      logic       wide;
      logic       tall;
      logic       page;
      logic [9:0] lambda;
    } setup_out_t;

    setup_out_t original;
    setup_out_t mutant;

    ibc_lane_setup u_original (
      .clk        (clk),
      .reset      (reset),
      .position   (position),
      .setup_valid(lane_setup_valid),
      .setup_word (lane_setup_word),
      .start      (start),
      .pass       (pass),
      .slot_valid (original.slot_valid),
      .vector_x   (original.vector_x),
      .vector_y   (original.vector_y),
      .orientation(original.orientation),
      .rate       (original.rate),
      .block_x    (original.block_x),
      .block_y    (original.block_y),
      .wide       (original.wide),
      .tall       (original.tall),
      .page       (original.page),
      .lambda     (original.lambda)
    );

    ibc_lane_setup_mutant u_mutant (
      .clk        (clk),
      .reset      (reset),
      .position   (position),
      .setup_valid(lane_setup_valid),
      .setup_word (lane_setup_word),
      .start      (start),
      .pass       (pass),
      .slot_valid (mutant.slot_valid),
      .vector_x   (mutant.vector_x),
      .vector_y   (mutant.vector_y),
      .orientation(mutant.orientation),
      .rate       (mutant.rate),
      .block_x    (mutant.block_x),
      .block_y    (mutant.block_y),
      .wide       (mutant.wide),
      .tall       (mutant.tall),
      .page       (mutant.page),
      .lambda     (mutant.lambda)
    );

    // the lane reads a slot's vector, orientation and rate only in a read step of a valid slot
    always_comb begin
      begin
        assert (original.slot_valid == mutant.slot_valid);
        assert (original.block_x == mutant.block_x && original.block_y == mutant.block_y);
        assert (original.wide == mutant.wide && original.tall == mutant.tall);
        assert (original.page == mutant.page && original.lambda == mutant.lambda);
        if (original.slot_valid) assert (original == mutant);
      end
    end

    // induction helpers: both copies hold the same live state
    always_comb begin
      begin
        assert (u_original.next_valid == u_mutant.next_valid);
        assert (u_original.current_valid == u_mutant.current_valid);
        assert (u_original.next_geometry == u_mutant.next_geometry);
        assert (u_original.current_geometry == u_mutant.current_geometry);
        // a held word is the one last written, or comes with a reset that clears the slots
        if (bc_setup[lane] != lane_setup_word) assert (bc_setup_valid[lane] || reset);
        for (int slot = 0; slot < 3; slot++) begin
          if (!lane_setup_valid && u_original.next_valid[slot] && u_original.slot_match
              && int'(u_original.slot_pass) == slot) begin
            assert (u_original.next_slot[slot] == {u_original.word_vector_x[6:0], u_original.word_vector_y[5:0],
                                                   u_original.slot_orientation, u_original.word_rate});
          end
          if (u_original.next_valid[slot]) assert (u_original.next_slot[slot] == u_mutant.next_slot[slot]);
          if (u_original.current_valid[slot]) assert (u_original.current_slot[slot] == u_mutant.current_slot[slot]);
        end
      end
    end
  end

endmodule
