module ibc_prediction
  import ibc_pkg::*;
#(
  parameter int PREDICTION_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         end_issued,
  input  logic         return_valid,
  input  logic [255:0] return_data,

  output logic         pred_valid,
  output logic [255:0] pred_data,
  output logic         pred_last,
  input  logic         pred_ready,
  output logic         prediction_freed
);

  // an end step reaches the return register after the tap, the lane and the merge
  localparam int END_DELAY = LANE_PRED_CYCLES + 2;

  logic [END_DELAY-1:0] end_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[END_DELAY-2:0], end_issued};
    end
  end

  // prediction buffer, one row short of PREDICTION_DEPTH, since the skid register holds the last
  localparam int ROW_DEPTH = PREDICTION_DEPTH - 1;
  localparam int ROW_BITS = $clog2(ROW_DEPTH);

  logic [ROW_BITS:0] row_count;
  logic [256:0] row_head;
  logic row_pop;

  ibc_fifo #(
    .WIDTH       (257),
    .DEPTH       (ROW_DEPTH),
    .POINTER_BITS(ROW_BITS)
  ) u_rows (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (return_valid),
    .push_data  ({end_delay[END_DELAY-1], return_data}),
    .push_second(1'b0),
    .second_data('0),
    .pop        (row_pop),
    .head_data  (row_head),
    .count      (row_count)
  );

  // output stage
  // The buffer pops whenever the skid register is empty, so that pred_ready reaches only this
  // stage, and a popped row that the output register cannot take waits in the skid register.
  // The output register's load depends on pred_ready, so it must not get a clock gate.
  logic pred_skid_valid;
  logic [256:0] pred_skid_row;
  logic skid_clk;
  logic output_load;
  logic output_next;

  assign row_pop = row_count != '0 && !pred_skid_valid;
  assign output_load = !pred_valid || pred_ready;
  assign output_next = pred_skid_valid || row_count != '0;
  assign prediction_freed = pred_valid && pred_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_skid_valid <= 1'b0;
    end else begin
      pred_valid <= output_next || !output_load;
      pred_skid_valid <= !output_load && (pred_skid_valid || row_pop);
    end
  end

  ibc_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (!pred_skid_valid),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    pred_skid_row <= row_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_last <= 1'b0;
    end else if (output_load && output_next) begin
      pred_last <= pred_skid_valid ? pred_skid_row[256] : row_head[256];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && output_next) begin
      pred_data <= pred_skid_valid ? pred_skid_row[255:0] : row_head[255:0];
    end
  end

  // The checks start once the reset has been low at two edges in a row. A random start can give
  // the synchronised reset a single low edge, which resets this unit but not the lanes, since they
  // register the reset once more. The flags lose their only loads when synthesis removes the
  // assertions, and their declared values keep them clear from a random start.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !end_delay[END_DELAY-1] || return_valid);

endmodule
