module ibc_return
  import ibc_pkg::*;
(
  input  logic                            clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0][45:0]          ret_cost,
  input  logic [LANES-1:0]                ret_pred_valid,
  input  logic [LANES-1:0][255:0]         ret_pred_data,

  output logic [3:0]                      return_valid,
  output logic [3:0][COST_BITS-1:0]       return_cost,
  output logic                            prediction_valid,
  output logic [255:0]                    prediction_data
);

  // each half ORs its lanes on the way to the centre
  logic [45:0] west_cost;
  logic [45:0] east_cost;
  logic west_pred_valid;
  logic east_pred_valid;
  logic [255:0] west_pred_data;
  logic [255:0] east_pred_data;

  always_comb begin
    west_cost = '0;
    east_cost = '0;
    west_pred_valid = 1'b0;
    east_pred_valid = 1'b0;
    west_pred_data = '0;
    east_pred_data = '0;
    for (int lane = 0; lane < LANES / 2; lane++) begin
      west_cost = west_cost | ret_cost[lane];
      west_pred_valid = west_pred_valid | ret_pred_valid[lane];
      west_pred_data = west_pred_data | ret_pred_data[lane];
    end
    for (int lane = LANES / 2; lane < LANES; lane++) begin
      east_cost = east_cost | ret_cost[lane];
      east_pred_valid = east_pred_valid | ret_pred_valid[lane];
      east_pred_data = east_pred_data | ret_pred_data[lane];
    end
  end

  // The return register takes the plain OR of the lanes and has no reset, because the lanes
  // clear their outputs in reset and the trunk leaves no time for more logic.
  logic [1:0][45:0] return_fields;

  always_ff @(posedge clk) begin
    return_fields <= {east_cost, west_cost};
    prediction_valid <= west_pred_valid || east_pred_valid;
    prediction_data <= west_pred_data | east_pred_data;
  end

  // crossing register, placed at the north end of the crossing over the lanes
  logic [1:0][45:0] crossing_fields;

  always_ff @(posedge clk) begin
    crossing_fields <= return_fields;
  end

  // pass positions 0 to 3 of the returning half
  assign return_valid = {crossing_fields[1][45], crossing_fields[1][22],
                         crossing_fields[0][45], crossing_fields[0][22]};
  assign return_cost = {crossing_fields[1][44:23], crossing_fields[1][21:0],
                        crossing_fields[0][44:23], crossing_fields[0][21:0]};

endmodule
