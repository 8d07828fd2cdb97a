module ibc_write_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         recon_valid,
  output logic         recon_ready,
  input  logic [8:0]   recon_addr,
  input  logic [1:0]   recon_strobe,
  input  logic [255:0] recon_data,
  input  logic         orig_ready,

  output logic         staged,
  output logic [8:0]   staged_address,
  output logic [1:0]   staged_strobe,
  output logic [255:0] staged_data,
  output logic [265:0] held
);

  // port registers
  // A write accepted while row pairs are open drops recon_ready for one cycle, so that writes
  // and row pairs take turns instead of a burst of writes holding off the row pairs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_ready <= 1'b0;
      staged <= 1'b0;
    end else begin
      recon_ready <= !(recon_valid && recon_ready && orig_ready);
      staged <= recon_valid && recon_ready;
    end
  end

  // The data registers take the pins in every cycle and have no clock gate, so that no port
  // reaches a clock gate's enable.
  always_ff @(posedge clk) begin
    staged_address <= recon_addr;
    staged_strobe <= recon_strobe;
    staged_data <= recon_data;
  end

  // buffer of one entry, clocked by the staged flag
  logic held_clk;

  ibc_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (staged),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {staged_strobe, staged_address[7:0], staged_data};
  end

endmodule
