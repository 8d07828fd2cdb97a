module ibc_registers
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  input  logic [9:0]  write_address,
  input  logic        s_axi_wvalid,
  input  logic [9:0]  s_axi_wdata,
  input  logic [1:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  input  logic [9:0]  read_address,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        write_ready,
  input  logic        write_open,
  output logic        read_ready,
  input  logic        read_open,

  input  logic        candidate_taken,
  input  logic        block_taken,
  input  logic        write_taken,
  input  logic        overrun_taken,
  input  logic        busy,
  output logic        enable,
  output logic [9:0]  lambda,
  output logic        phase
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_CTRL = 10'd1;
  localparam logic [9:0] ADDRESS_LAMBDA = 10'd2;
  localparam logic [9:0] ADDRESS_STATUS = 10'd3;
  localparam logic [9:0] ADDRESS_BLOCKS = 10'd4;
  localparam logic [9:0] ADDRESS_CANDIDATES = 10'd5;
  localparam logic [9:0] ADDRESS_WRITES = 10'd6;

  // high part of a counter plus one, from the full flags of its lower nibbles
  function automatic logic [27:0] high_increment(input logic [27:0] high,
                                                 input logic [6:0] nibble_full);
    logic [27:0] result;
    logic carry;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      carry = 1'b1;
      for (int nibble = 0; nibble < bit_index / 4; nibble++) begin
        carry = carry && nibble_full[nibble];
      end
      for (int lower = bit_index / 4 * 4; lower < bit_index; lower++) begin
        carry = carry && high[lower];
      end
      result[bit_index] = high[bit_index] ^ carry;
    end
    return result;
  endfunction

  // handshakes use the readies seen at the ports, so nothing is taken while axi_rst_n is low
  logic write_accept;
  logic read_accept;
  logic bvalid_next;
  logic rvalid_next;

  assign write_accept = s_axi_awvalid && s_axi_wvalid && write_open;
  assign read_accept = s_axi_arvalid && read_open;
  assign bvalid_next = write_accept || (s_axi_bvalid && !s_axi_bready);
  assign rvalid_next = read_accept || (s_axi_rvalid && !s_axi_rready);

  // a ready lasts one cycle, since the access it takes leaves a response waiting
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !write_ready;
      read_ready <= s_axi_arvalid && !s_axi_rvalid && !read_ready;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // configuration
  logic ctrl_write;
  logic lambda_write;
  logic enable_next;
  logic [9:0] lambda_next;
  logic overrun_clear;

  assign ctrl_write = write_accept && write_address == ADDRESS_CTRL;
  assign lambda_write = write_accept && write_address == ADDRESS_LAMBDA;
  assign enable_next = ctrl_write && s_axi_wstrb[0] ? s_axi_wdata[0] : enable;
  assign lambda_next[7:0] = lambda_write && s_axi_wstrb[0] ? s_axi_wdata[7:0] : lambda[7:0];
  assign lambda_next[9:8] = lambda_write && s_axi_wstrb[1] ? s_axi_wdata[9:8] : lambda[9:8];
  assign overrun_clear = write_accept && write_address == ADDRESS_STATUS
                      && s_axi_wstrb[0] && s_axi_wdata[1];

  // phase toggles at every edge of axi_clk, so that the core can tell its edges apart
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable <= 1'b0;
      lambda <= LAMBDA_RESET;
      phase <= 1'b0;
    end else begin
      enable <= enable_next;
      lambda <= lambda_next;
      phase <= !phase;
    end
  end

  // status and counters in the core clock domain
  logic clear_request;
  logic clear_seen;
  logic clear_pulse;
  logic overrun;
  logic busy_seen;
  logic [2:0] counted;
  logic [31:0] count [3];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= overrun_clear;
    end
  end

  // The events come from registers one edge after their handshakes, in the units that own the
  // ports, and busy is registered here, so that the read mux starts from registers. A read
  // therefore leaves out the events of the last core edge before it.
  assign counted = {write_taken, candidate_taken, block_taken};

  always_ff @(posedge clk) begin
    busy_seen <= busy;
  end

  // a clear request spans two core cycles and acts in the first, on sets up to its own edge
  assign clear_pulse = clear_request && !clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      overrun <= 1'b0;
    end else begin
      clear_seen <= clear_request;
      overrun <= (overrun_taken || overrun) && !clear_pulse;
    end
  end

  // Each counter is a low nibble and a high part. The high part changes at most once in 16
  // events, so the full flags of its nibbles, registered from it, are current whenever the low
  // nibble wraps, and the increment stays a few levels deep.
  for (genvar counter = 0; counter < 3; counter++) begin : g_counter
    logic [31:0] value;
    logic [6:0] nibble_full;
    logic wrap;

    assign wrap = counted[counter] && value[3:0] == 4'hF;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value <= '0;
        nibble_full <= '0;
      end else begin
        if (counted[counter]) begin
          value[3:0] <= value[3:0] + 4'd1;
        end
        if (wrap) begin
          value[31:4] <= high_increment(value[31:4], nibble_full);
        end
        for (int nibble = 0; nibble < 7; nibble++) begin
          nibble_full[nibble] <= &value[4 * nibble + 4 +: 4];
        end
      end
    end

    assign count[counter] = value;
  end

  // responses, where a read beside a write returns the written value
  logic [31:0] read_value;
  logic read_error;

  always_comb begin
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID: read_value = {ID_CODE, REVISION, 4'd0, 4'(LANES)};
      ADDRESS_CTRL: read_value = {31'd0, enable_next};
      ADDRESS_LAMBDA: read_value = {22'd0, lambda_next};
      ADDRESS_STATUS: read_value = {30'd0, overrun && !overrun_clear, busy_seen};
      ADDRESS_BLOCKS: read_value = count[0];
      ADDRESS_CANDIDATES: read_value = count[1];
      ADDRESS_WRITES: read_value = count[2];
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

  // responses reset, so that no control output is unknown after reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      if (write_accept) begin
        s_axi_bresp <= write_address > ADDRESS_WRITES ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_accept) begin
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
