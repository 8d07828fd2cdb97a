module ibc_search
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         cand_valid,
  output logic         cand_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cand_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         orig_valid,
  output logic         orig_ready,
  input  logic [255:0] orig_data,

  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [8:0]   recon_addr,
  input  logic [1:0]   recon_strobe,
  input  logic [255:0] recon_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [255:0] pred_data,
  output logic         pred_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // buffer sizes
  localparam int BLOCK_BITS = 1;
  localparam int RESULT_DEPTH = 16;
  localparam int RESULT_BITS = 4;
  localparam int PREDICTION_DEPTH = 5;
  localparam int PREDICTION_BITS = 2;
  localparam int WINNER_DEPTH = 4;
  localparam int WINNER_BITS = 2;

  // resets
  logic core_rst_n;
  logic register_rst_n;

  ibc_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (core_rst_n)
  );

  ibc_reset_sync u_register_reset (
    .clk        (axi_clk),
    .async_rst_n(axi_rst_n),
    .rst_n      (register_rst_n)
  );

  // registers
  logic write_ready;
  logic read_ready;
  logic axi_bvalid;
  logic axi_rvalid;
  logic enable;
  logic [9:0] lambda;
  logic phase;
  logic candidate_taken;
  logic block_taken;
  logic write_taken;
  logic overrun;
  logic busy;

  ibc_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (register_rst_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .write_address     (s_axi_awaddr[11:2]),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wdata       (s_axi_wdata[9:0]),
    .s_axi_wstrb       (s_axi_wstrb[1:0]),
    .s_axi_bvalid      (axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .read_address      (s_axi_araddr[11:2]),
    .s_axi_rvalid      (axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .write_ready       (write_ready),
    .write_open        (s_axi_awready),
    .read_ready        (read_ready),
    .read_open         (s_axi_arready),
    .candidate_taken   (candidate_taken),
    .block_taken       (block_taken),
    .write_taken       (write_taken),
    .overrun_taken     (overrun),
    .busy              (busy),
    .enable            (enable),
    .lambda            (lambda),
    .phase             (phase)
  );

  // candidate unit
  logic cand_ready_register;
  logic map_update;
  logic [8:0] map_address;
  logic [1:0] map_strobe;
  logic blocks_held;
  logic setup_valid;
  logic [SETUP_BITS-1:0] setup_word;
  logic next_ready;
  logic [2:0] next_last_index;
  logic [1:0] next_last_pass;
  logic next_tall;
  logic start_armed;
  logic [23:0] compare_slot_valid;
  logic [2:0] compare_last_index;
  logic [1:0] compare_last_pass;
  logic [8:0] compare_geometry;
  logic [2:0] compare_index;
  logic [14:0] compare_vector;
  logic compare_done;

  ibc_candidate #(
    .BLOCK_BITS(BLOCK_BITS)
  ) u_candidate (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cand_valid        (cand_valid),
    .cand_data         (cand_data[26:0]),
    .cand_ready        (cand_ready_register),
    .enable            (enable),
    .lambda            (lambda),
    .phase             (phase),
    .map_update        (map_update),
    .map_address       (map_address),
    .map_strobe        (map_strobe),
    .candidate_taken   (candidate_taken),
    .block_taken       (block_taken),
    .overrun           (overrun),
    .blocks_held       (blocks_held),
    .setup_valid       (setup_valid),
    .setup_word        (setup_word),
    .next_ready        (next_ready),
    .next_last_index   (next_last_index),
    .next_last_pass    (next_last_pass),
    .next_tall         (next_tall),
    .orig_valid        (orig_valid),
    .start_armed       (start_armed),
    .compare_slot_valid(compare_slot_valid),
    .compare_last_index(compare_last_index),
    .compare_last_pass (compare_last_pass),
    .compare_geometry  (compare_geometry),
    .compare_index     (compare_index),
    .compare_vector    (compare_vector),
    .compare_done      (compare_done)
  );

  // issue sequencer and write buffer
  logic orig_ready_register;
  logic recon_ready_register;
  logic winner_push;
  logic [28:0] winner_descriptor;
  logic winner_none;
  logic result_freed;
  logic prediction_freed;
  logic [1:0] command;
  logic [7:0] command_address;
  logic [1:0] command_strobe;
  logic [255:0] alternate_data;
  logic sequencer_busy;

  ibc_sequencer #(
    .RESULT_DEPTH    (RESULT_DEPTH),
    .RESULT_BITS     (RESULT_BITS),
    .PREDICTION_DEPTH(PREDICTION_DEPTH),
    .PREDICTION_BITS (PREDICTION_BITS),
    .WINNER_DEPTH    (WINNER_DEPTH),
    .WINNER_BITS     (WINNER_BITS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .orig_valid       (orig_valid),
    .orig_ready       (orig_ready_register),
    .recon_valid      (recon_valid),
    .recon_ready      (recon_ready_register),
    .recon_addr       (recon_addr),
    .recon_strobe     (recon_strobe),
    .recon_data       (recon_data),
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
    .busy             (sequencer_busy)
  );

  // broadcast to the lanes
  logic prediction_end;
  logic [LANES-1:0][1:0] bc_cmd;
  logic [LANES-1:0][7:0] bc_addr;
  logic [LANES-1:0][1:0] bc_strobe;
  logic [LANES-1:0][255:0] bc_data;
  logic [LANES-1:0] bc_setup_valid;
  logic [LANES-1:0][SETUP_BITS-1:0] bc_setup;

  ibc_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .command        (command),
    .command_address(command_address),
    .command_strobe (command_strobe),
    .read_slot      (orig_ready_register),
    .orig_data      (orig_data),
    .alternate_data (alternate_data),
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

  // lanes
  logic [LANES-1:0][45:0] ret_cost;
  logic [LANES-1:0] ret_pred_valid;
  logic [LANES-1:0][255:0] ret_pred_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][3:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ibc_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .lane_id       (3'(lane)),
      .scan_en       (scan_en),
      .scan_in       (4'd0),
      .scan_out      (lane_scan_out[lane]),
      .bc_cmd        (bc_cmd[lane]),
      .bc_addr       (bc_addr[lane]),
      .bc_strobe     (bc_strobe[lane]),
      .bc_data       (bc_data[lane]),
      .bc_setup_valid(bc_setup_valid[lane]),
      .bc_setup      (bc_setup[lane]),
      .ret_cost      (ret_cost[lane]),
      .ret_pred_valid(ret_pred_valid[lane]),
      .ret_pred_data (ret_pred_data[lane])
    );
  end

  // return to the centre
  logic [3:0] return_valid;
  logic [3:0][COST_BITS-1:0] return_cost;
  logic return_pred_valid;
  logic [255:0] return_pred_data;

  ibc_return u_return (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ret_cost        (ret_cost),
    .ret_pred_valid  (ret_pred_valid),
    .ret_pred_data   (ret_pred_data),
    .return_valid    (return_valid),
    .return_cost     (return_cost),
    .prediction_valid(return_pred_valid),
    .prediction_data (return_pred_data)
  );

  // orientation and block compare, results
  logic res_valid_register;

  ibc_compare #(
    .RESULT_DEPTH(RESULT_DEPTH),
    .RESULT_BITS (RESULT_BITS)
  ) u_compare (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .return_valid     (return_valid),
    .return_cost      (return_cost),
    .slot_valid       (compare_slot_valid),
    .last_index       (compare_last_index),
    .last_pass        (compare_last_pass),
    .geometry         (compare_geometry),
    .vector_index     (compare_index),
    .vector           (compare_vector),
    .block_done       (compare_done),
    .res_valid        (res_valid_register),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .result_freed     (result_freed),
    .winner_push      (winner_push),
    .winner_descriptor(winner_descriptor),
    .winner_none      (winner_none)
  );

  // prediction rows
  logic pred_valid_register;

  ibc_prediction #(
    .PREDICTION_DEPTH(PREDICTION_DEPTH)
  ) u_prediction (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .end_issued      (prediction_end),
    .return_valid    (return_pred_valid),
    .return_data     (return_pred_data),
    .pred_valid      (pred_valid_register),
    .pred_data       (pred_data),
    .pred_last       (pred_last),
    .pred_ready      (pred_ready),
    .prediction_freed(prediction_freed)
  );

  assign busy = blocks_held || sequencer_busy || res_valid_register || pred_valid_register;

  // core handshakes fall one cycle before the reset clears their registers, and only at clock
  // edges. The AXI outputs fall with the port, as AXI requires during reset.
  assign cand_ready = cand_ready_register && core_rst_n;
  assign orig_ready = orig_ready_register && core_rst_n;
  assign recon_ready = recon_ready_register && core_rst_n;
  assign res_valid = res_valid_register && core_rst_n;
  assign pred_valid = pred_valid_register && core_rst_n;
  assign s_axi_awready = write_ready && axi_rst_n;
  assign s_axi_wready = write_ready && axi_rst_n;
  assign s_axi_arready = read_ready && axi_rst_n;
  assign s_axi_bvalid = axi_bvalid && axi_rst_n;
  assign s_axi_rvalid = axi_rvalid && axi_rst_n;

  // the chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
