`timescale 1ns / 1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [31:0] cand_data = 'x;
  logic orig_valid = 1'b0;
  logic orig_ready;
  logic [255:0] orig_data = 'x;
  logic recon_valid = 1'b0;
  logic recon_ready;
  logic [8:0] recon_addr = 'x;
  logic [1:0] recon_strobe = 'x;
  logic [255:0] recon_data = 'x;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic pred_valid;
  logic pred_ready = 1'b0;
  logic [255:0] pred_data;
  logic pred_last;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  ibc_search dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_data    (cand_data),
    .orig_valid   (orig_valid),
    .orig_ready   (orig_ready),
    .orig_data    (orig_data),
    .recon_valid  (recon_valid),
    .recon_ready  (recon_ready),
    .recon_addr   (recon_addr),
    .recon_strobe (recon_strobe),
    .recon_data   (recon_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // axi_clk rises with every second rising edge of clk
  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #0.5;
    clk = 1'b0;
  end

  // x and z watch
  localparam int WATCHED = 17;

  int checked_cycles = 0;
  int unknown_events = 0;
  bit watching = 1'b0;
  string watched_name[WATCHED];
  int unknown_cycles[WATCHED];
  int first_unknown[WATCHED];
  int last_unknown[WATCHED];

  task automatic expect_known(input int index, input string name, input logic [255:0] value);
    watched_name[index] = name;
    if ($isunknown(value)) begin
      unknown_events++;
      if (unknown_cycles[index] == 0) first_unknown[index] = checked_cycles;
      last_unknown[index] = checked_cycles;
      unknown_cycles[index]++;
    end
  endtask

  always @(posedge clk) begin
    #0.25;
    if (watching) begin
      checked_cycles++;
      expect_known(0, "cand_ready", cand_ready);
      expect_known(1, "orig_ready", orig_ready);
      expect_known(2, "recon_ready", recon_ready);
      expect_known(3, "res_valid", res_valid);
      expect_known(4, "pred_valid", pred_valid);
      expect_known(5, "pred_last", pred_last);
      expect_known(6, "s_axi_awready", s_axi_awready);
      expect_known(7, "s_axi_wready", s_axi_wready);
      expect_known(8, "s_axi_bvalid", s_axi_bvalid);
      expect_known(9, "s_axi_bresp", s_axi_bresp);
      expect_known(10, "s_axi_arready", s_axi_arready);
      expect_known(11, "s_axi_rvalid", s_axi_rvalid);
      expect_known(12, "s_axi_rresp", s_axi_rresp);
      expect_known(13, "scan_out", scan_out);
      expect_known(14, "res_data while res_valid", res_valid === 1'b1 ? res_data : '0);
      expect_known(15, "pred_data while pred_valid", pred_valid === 1'b1 ? pred_data : '0);
      expect_known(16, "s_axi_rdata while s_axi_rvalid", s_axi_rvalid === 1'b1 ? s_axi_rdata : '0);
    end
  end

  // output handshakes
  int results = 0;
  int prediction_rows = 0;
  int prediction_ends = 0;
  int write_responses = 0;
  int read_responses = 0;
  int wrong_fields = 0;

  always @(posedge clk) begin
    if (watching && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_data[24] !== 1'b1 || res_data[27:25] !== 3'(results) || res_data[28] !== (results == 1)) begin
        wrong_fields++;
        $display("unexpected result %0d: %h", results, res_data);
      end
      results++;
    end
    if (watching && pred_valid === 1'b1 && pred_ready === 1'b1) begin
      prediction_rows++;
      if (pred_last === 1'b1) prediction_ends++;
    end
  end

  always @(posedge axi_clk) begin
    if (watching && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) write_responses++;
    if (watching && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) read_responses++;
  end

  // stimulus helpers
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1 || s_axi_bready !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1 || s_axi_rready !== 1'b1);
  endtask

  task automatic recon_write(input logic [8:0] address);
    recon_valid = 1'b1;
    recon_addr = address;
    recon_strobe = 2'b11;
    recon_data = {8{$urandom}};
    do @(posedge clk); while (recon_ready !== 1'b1);
    @(negedge clk);
    recon_valid = 1'b0;
    recon_addr = 'x;
    recon_strobe = 'x;
    recon_data = 'x;
  endtask

  task automatic candidate(input logic [7:0] vx, input logic [6:0] vy, input logic last);
    cand_valid = 1'b1;
    cand_data = {5'd0, last, vy, vx, 11'd0};
    do @(posedge clk); while (cand_ready !== 1'b1);
    @(negedge clk);
    cand_valid = 1'b0;
    cand_data = 'x;
  endtask

  task automatic original(input int rows);
    for (int pair = 0; pair < rows; pair++) begin
      orig_valid = 1'b1;
      orig_data = {8{$urandom}};
      do @(posedge clk); while (orig_ready !== 1'b1);
      @(negedge clk);
    end
    orig_valid = 1'b0;
    orig_data = 'x;
  endtask

  // main sequence
  bit enabled = 1'b0;
  bit traffic_done = 1'b0;

  initial begin
    // both resets for their minimum length from an all-x start
    core_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    watching = 1'b1;

    // idle with every ready input low, so that unreset state would persist
    core_cycles(IDLE_CYCLES);

    // burst: registers, 16 writes of CTU 0, then one 8x8 block of two candidates
    fork
      begin
        axi_write(12'h008, 32'd20);
        axi_write(12'h004, 32'd1);
        axi_read(12'h000);
        axi_read(12'h100);
        enabled = 1'b1;
      end
      begin
        for (int pair = 0; pair < 8; pair++) begin
          for (int column = 0; column < 2; column++) begin
            recon_write({2'd0, 5'(pair), 2'(column)});
          end
        end
        wait (enabled);
        candidate(8'd8, 7'd0, 1'b0);
        candidate(8'd0, 7'd8, 1'b1);
        original(4);
      end
      begin
        while (!traffic_done) begin
          @(negedge clk);
          res_ready = $urandom % 3 != 0;
          pred_ready = $urandom % 2 != 0;
          s_axi_bready = $urandom % 2 != 0;
          s_axi_rready = $urandom % 2 != 0;
        end
      end
      begin
        wait (results == 2 && prediction_ends == 1 && read_responses == 2);
        core_cycles(4);
        traffic_done = 1'b1;
      end
    join

    // idle again with the ready inputs low
    res_ready = 1'b0;
    pred_ready = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    fork
      axi_read(12'h00C);
      begin
        core_cycles(20);
        s_axi_rready = 1'b1;
      end
    join
    core_cycles(TAIL_CYCLES);
    finish();
  end

  bit stalled = 1'b0;

  initial begin
    core_cycles(WATCHDOG_CYCLES);
    $display("watchdog: traffic stalled after %0d cycles", checked_cycles);
    stalled = 1'b1;
    finish();
  end

  task automatic finish();
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("X on %s in %0d cycles, first in cycle %0d after reset, last in cycle %0d",
                 watched_name[index], unknown_cycles[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("checked %0d core cycles, %0d x or z events", checked_cycles, unknown_events);
    $display("results %0d, prediction rows %0d with %0d last, write responses %0d, read responses %0d",
             results, prediction_rows, prediction_ends, write_responses, read_responses);
    if (!stalled && unknown_events == 0 && wrong_fields == 0 && results == 2 && prediction_rows == 4
        && prediction_ends == 1 && write_responses == 2 && read_responses == 3) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

endmodule
