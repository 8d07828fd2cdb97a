module ibc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter int POINTER_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      second_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head_data,
  output logic [POINTER_BITS:0] count
);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS:0] count_pushed;

  assign second_pointer = advance(write_pointer);
  assign count_pushed = count + (POINTER_BITS + 1)'(push) + (POINTER_BITS + 1)'(push_second);

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic first_here;
    logic second_here;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign first_here = push && write_pointer == POINTER_BITS'(index);
    assign second_here = push_second && second_pointer == POINTER_BITS'(index);

    ibc_clock_gate u_gate (
      .clk      (clk),
      .enable   (first_here || second_here),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= second_here ? second_data : push_data;
    end

    assign entry[index] = value;
  end

  assign head_data = entry[read_pointer];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= advance(second_pointer);
      end else if (push) begin
        write_pointer <= second_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= pop ? count_pushed - 1'b1 : count_pushed;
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

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !push_second || push);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pop || count != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    32'(count) + 32'(push) + 32'(push_second) <= DEPTH + 32'(pop));

endmodule
