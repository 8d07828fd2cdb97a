module ibc_broadcast
  import ibc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [1:0]                       command,
  input  logic [7:0]                       command_address,
  input  logic [1:0]                       command_strobe,
  input  logic                             read_slot,
  input  logic [255:0]                     orig_data,
  input  logic [255:0]                     alternate_data,
  input  logic                             setup_valid,
  input  logic [SETUP_BITS-1:0]            setup_word,

  output logic                             prediction_end,

  output logic [LANES-1:0][1:0]            bc_cmd,
  output logic [LANES-1:0][7:0]            bc_addr,
  output logic [LANES-1:0][1:0]            bc_strobe,
  output logic [LANES-1:0][255:0]          bc_data,
  output logic [LANES-1:0]                 bc_setup_valid,
  output logic [LANES-1:0][SETUP_BITS-1:0] bc_setup
);

  // centre register
  logic [1:0] centre_command;
  logic [7:0] centre_address;
  logic [1:0] centre_strobe;
  logic [255:0] centre_data;
  logic centre_setup_valid;
  logic [SETUP_BITS-1:0] centre_setup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_command <= CMD_IDLE;
      centre_setup_valid <= 1'b0;
    end else begin
      centre_command <= command;
      centre_setup_valid <= setup_valid;
    end
  end

  // The data are selected by orig_ready rather than by the handshake, so that orig_valid reaches
  // no data register. A cycle with orig_ready high carries a read step or nothing, and the taps
  // take no data without a command.
  always_ff @(posedge clk) begin
    centre_address <= command_address;
    centre_strobe <= command_strobe;
    centre_data <= read_slot ? orig_data : alternate_data;
    centre_setup <= setup_word;
  end

  assign prediction_end = centre_command == CMD_PRED && centre_address[6];

  // tap registers above the lanes, each with its own clock gates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    logic command_clk;
    logic setup_clk;

    ibc_clock_gate u_command_gate (
      .clk      (clk),
      .enable   (centre_command != CMD_IDLE),
      .scan_en  (scan_en),
      .gated_clk(command_clk)
    );

    ibc_clock_gate u_setup_gate (
      .clk      (clk),
      .enable   (centre_setup_valid),
      .scan_en  (scan_en),
      .gated_clk(setup_clk)
    );

    logic [1:0] tap_command;
    logic [7:0] tap_address;
    logic [1:0] tap_strobe;
    logic [255:0] tap_data;
    logic tap_setup_valid;
    logic [SETUP_BITS-1:0] tap_setup;

    // Kept apart: synthesis would merge the eight equal registers into one, which then drives
    // every lane across the strip.
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_command <= CMD_IDLE;
        tap_setup_valid <= 1'b0;
      end else begin
        tap_command <= centre_command;
        tap_setup_valid <= centre_setup_valid;
      end
    end

    always_ff @(posedge command_clk) begin
      tap_address <= centre_address;
      tap_strobe <= centre_strobe;
      tap_data <= centre_data;
    end

    always_ff @(posedge setup_clk) begin
      tap_setup <= centre_setup;
    end

    assign bc_cmd[lane] = tap_command;
    assign bc_addr[lane] = tap_address;
    assign bc_strobe[lane] = tap_strobe;
    assign bc_data[lane] = tap_data;
    assign bc_setup_valid[lane] = tap_setup_valid;
    assign bc_setup[lane] = tap_setup;
  end

endmodule
