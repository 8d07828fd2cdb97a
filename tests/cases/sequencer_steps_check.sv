module sequencer_steps_check
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         orig_valid,
  input  logic         recon_valid,
  input  logic [8:0]   recon_addr,
  input  logic [1:0]   recon_strobe,
  input  logic         next_ready,
  input  logic [2:0]   next_last_index,
  input  logic [1:0]   next_last_pass,
  input  logic         next_tall,
  input  logic         winner_push,
  input  logic [28:0]  winner_descriptor,
  input  logic         winner_none,
  input  logic         result_freed,
  input  logic         prediction_freed
);

  // one clock edge every two steps of the solver
  logic [2:0] unused_position;

  formal_clock u_clock (
    .clk     (clk),
    .position(unused_position)
  );

  logic orig_ready;
  logic recon_ready;
  logic write_taken;
  logic map_update;
  logic [8:0] map_address;
  logic [1:0] map_strobe;
  logic start_armed;
  logic [1:0] command;
  logic [7:0] command_address;
  logic [1:0] command_strobe;
  logic [255:0] alternate_data;
  logic busy;

  ibc_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .orig_valid       (orig_valid),
    .orig_ready       (orig_ready),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready),
    .recon_addr       (recon_addr),
    .recon_strobe     (recon_strobe),
    .recon_data       (256'd0),
    .write_taken      (write_taken),
    .map_update       (map_update),
    .map_address      (map_address),
    .map_strobe       (map_strobe),
    .next_ready       (next_ready),
    .next_last_index  (next_last_index),
    .next_last_pass   (next_last_pass),
    .next_tall        (next_tall),
    .start_armed      (start_armed),
    .winner_push      (winner_push),
    .winner_descriptor(winner_descriptor),
    .winner_none      (winner_none),
    .result_freed     (result_freed),
    .prediction_freed (prediction_freed),
    .command          (command),
    .command_address  (command_address),
    .command_strobe   (command_strobe),
    .alternate_data   (alternate_data),
    .busy             (busy)
  );

  // read step fields as the lanes decode them
  logic read;
  logic [2:0] row;
  logic [1:0] pass;
  logic start;
  logic last;

  assign read = command == CMD_READ;
  assign row = command_address[2:0];
  assign pass = command_address[4:3];
  assign start = command_address[5];
  assign last = command_address[6];

  // the read step before this one, since the last reset
  logic seen;
  logic [2:0] seen_row;
  logic [1:0] seen_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (read) begin
      seen <= 1'b1;
      seen_row <= row;
      seen_pass <= pass;
    end
  end

  always_comb begin
    if (rst_n && read) begin
      assert (!(start && last));
      if (row[0]) assert (seen && seen_row == row - 3'd1 && seen_pass == pass);
      if (last) assert (row[0]);
    end
  end

  // induction helpers: the sequencer's row counter against the monitor
  always_comb begin
    if (!seen) assert (u_sequencer.row == 3'd0);
    if (seen && u_sequencer.row != 3'd0) begin
      assert (seen_row == u_sequencer.row - 3'd1 && seen_pass == u_sequencer.pass);
    end
    if (!u_sequencer.block_active) assert (u_sequencer.row == 3'd0);
    if (!u_sequencer.tall) assert (u_sequencer.row <= 3'd3);
  end

endmodule
