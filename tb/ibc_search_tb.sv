module ibc_search_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ibc_model_pkg::*;
  import ibc_stimulus_pkg::*;

  // ports
  logic clk;
  logic rst_n = 1'b0;
  logic axi_clk;
  logic axi_rst_n = 1'b0;
  logic cand_valid;
  logic cand_ready;
  logic [31:0] cand_data;
  logic orig_valid;
  logic orig_ready;
  logic [255:0] orig_data;
  logic recon_valid;
  logic recon_ready;
  logic [8:0] recon_addr;
  logic [1:0] recon_strobe;
  logic [255:0] recon_data;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic pred_valid;
  logic pred_ready;
  logic [255:0] pred_data;
  logic pred_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ibc_search dut (
    .clk,
    .rst_n,
    .axi_clk,
    .axi_rst_n,
    .cand_valid,
    .cand_ready,
    .cand_data,
    .orig_valid,
    .orig_ready,
    .orig_data,
    .recon_valid,
    .recon_ready,
    .recon_addr,
    .recon_strobe,
    .recon_data,
    .res_valid,
    .res_ready,
    .res_data,
    .pred_valid,
    .pred_ready,
    .pred_data,
    .pred_last,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_awaddr,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_bresp,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_araddr,
    .s_axi_rvalid,
    .s_axi_rready,
    .s_axi_rdata,
    .s_axi_rresp,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // register byte addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h010;
  localparam logic [11:0] ADDRESS_CANDIDATES = 12'h014;
  localparam logic [11:0] ADDRESS_WRITES = 12'h018;

  // counters as the register file shows them
  localparam int COUNT_BLOCKS = 0;
  localparam int COUNT_CANDIDATES = 1;
  localparam int COUNT_WRITES = 2;
  localparam int COUNT_OVERRUN = 3;

  // the register reset acts within 4 edges, so reads in that time may still see the old state
  localparam int AXI_SETTLE_CYCLES = 4;

  // readies rise within 4 cycles of a reset rising between edges, so an access offered then is accepted by the fifth edge
  localparam int READY_DEADLINE = 5;

  // the core reset acts at the third edge that samples rst_n low, and the core leaves it at the third that samples it high
  localparam int CORE_RESET_EDGE = 3;

  // clocks
  real period_ns;
  int period_ps;
  int high_ps;
  int low_ps;

  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      axi_clk = !axi_clk;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // run state
  string test_name;
  int seed;
  random_source source;
  window_model window;
  bit checking = 1'b0;
  bit failed = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    end
    $finish;
  endfunction

  // stimulus knobs, in percent
  int cand_gap;
  int orig_gap;
  int write_gap;
  int res_ready_percent;
  int pred_ready_percent;
  int bready_percent;
  int rready_percent;
  bit idle_noise;
  bit cand_pause;
  bit strobe_mix;
  int split_percent;
  int empty_percent;

  // producer queues
  stimulus_block cand_blocks[$];
  int cand_position;
  bit cand_fired;
  bit [255:0] orig_queue[$];
  bit orig_fired;
  stimulus_write write_queue[$];
  bit write_fired;
  bit core_flush;
  int next_serial;

  // scoreboard
  block_model assembling;
  stimulus_block assembling_stimulus;
  block_model awaiting[$];
  block_model modelled[int];
  int awaiting_pairs;
  stimulus_block flight[$];
  int results_left[int];
  int pairs_left[int];
  bit costed[int];
  bit complete[int];
  longint first_pair_edge[int];
  longint first_result_edge[int];
  longint complete_edge[int];
  bit [31:0] expected_result[$];
  int expected_result_serial[$];
  bit [255:0] expected_pair[$];
  bit expected_pair_last[$];
  int expected_pair_serial[$];
  bit res_waiting;
  bit [31:0] res_waiting_data;
  bit pred_waiting;
  bit [255:0] pred_waiting_data;
  bit pred_waiting_last;
  int started_blocks;
  longint last_start_edge;
  bit offered_read_done;
  longint last_cand_edge;
  longint last_write_edge;
  longint last_pair_edge;
  longint last_result_edge;
  longint last_pred_edge;
  int same_cycle_writes;
  int strobe_writes [4];
  int valid_results;
  int invalid_results;
  int orient_wins [3];
  int overruns_seen;

  // register shadows and counters
  bit shadow_enable;
  bit [9:0] shadow_lambda;
  bit settle_enable;
  bit [9:0] settle_lambda;
  int axi_settle_edges;
  int unsigned counter_value [4];
  int unsigned seen_value [4][6];
  int seen_count [4];
  int unsigned snapshot_value [4][6];
  int snapshot_count [4];

  // register port
  bit write_outstanding;
  bit read_outstanding;
  bit write_seen;
  bit read_seen;
  bit overrun_cleared;
  bit [1:0] expected_bresp;
  bit [1:0] expected_rresp;
  int expected_read_kind;
  bit [31:0] expected_rdata;
  int unsigned read_allowed [6];
  int read_allowed_count;
  bit read_shown;
  bit [31:0] read_shown_data;
  int axi_release_edges;
  int axi_epoch;
  int axi_write_accepts;
  int axi_read_accepts;
  int axi_b_transfers;
  int axi_r_transfers;
  bit [31:0] axi_last_rdata;
  bit [1:0] axi_last_rresp;
  bit [1:0] axi_last_bresp;
  longint axi_last_write_edge;
  longint axi_last_read_edge;

  // reset bookkeeping
  int core_epoch;
  longint core_release_edge;
  longint axi_release_edge;
  int core_low_edges;
  int core_high_edges;
  bit core_held;
  bit core_unknown;
  bit [4:0] core_outputs_after;
  bit core_outputs_sampled;
  bit [4:0] discarded_kinds;
  bit [10:0] discarded_writes[$];
  int discard_checks;

  // counters as seen over one axi_clk cycle
  function automatic void seen_add(int index, int unsigned value);
    for (int entry = 0; entry < seen_count[index]; entry++) begin
      if (seen_value[index][entry] == value) return;
    end
    if (seen_count[index] == 6) begin
      fail("bench: too many counter values in one axi_clk cycle");
      return;
    end
    seen_value[index][seen_count[index]] = value;
    seen_count[index]++;
  endfunction

  function automatic void take_snapshot();
    for (int index = 0; index < 4; index++) begin
      snapshot_count[index] = seen_count[index];
      for (int entry = 0; entry < 6; entry++) snapshot_value[index][entry] = seen_value[index][entry];
    end
  endfunction

  function automatic void note_counters(bit axi_edge);
    for (int index = 0; index < 4; index++) begin
      if (axi_edge) seen_count[index] = 0;
      seen_add(index, counter_value[index]);
    end
  endfunction

  function automatic string describe_read(int unsigned allowed [6], int count);
    string text;
    text = "";
    for (int entry = 0; entry < count; entry++) text = {text, $sformatf(" %0d", allowed[entry])};
    return text;
  endfunction

  // a block may reference the old contents of a half that holds CTU index old
  function automatic bit may_reference(stimulus_block block, bit [1:0] old);
    return block.ctu == old || (block.left && block.ctu - 2'd1 == old);
  endfunction

  function automatic bit is_complete(int serial);
    return complete.exists(serial) && complete[serial];
  endfunction

  // geometry, candidate and costs of a block, for a failure report
  function automatic string describe_block(int serial, int index);
    block_model block;
    candidate_t candidate;
    string text;
    if (!modelled.exists(serial)) return "";
    block = modelled[serial];
    candidate = block.word[index];
    text = $sformatf(" (block %0dx%0d at (%0d, %0d), CTU %0d, left %0d, lambda %0d; candidate %0d vector (%0d, %0d), valid %0d%0d%0d",
                     block.width, block.height, block.x, block.y, block.word[0].ctu, block.word[0].left,
                     block.lambda, index, candidate.vx, candidate.vy,
                     block.valid[index][0], block.valid[index][1], block.valid[index][2]);
    for (int orient = 0; orient < 3; orient++) begin
      if (block.valid[index][orient]) text = {text, $sformatf(", cost %0d: %0d", orient, block.cost(index, orient))};
    end
    return {text, ")"};
  endfunction

  function automatic void settle(int serial);
    if (costed[serial] && results_left[serial] == 0 && pairs_left[serial] == 0 && !complete[serial]) begin
      complete[serial] = 1'b1;
      complete_edge[serial] = cycle;
      for (int index = 0; index < flight.size(); index++) begin
        if (flight[index].serial == serial) begin
          flight.delete(index);
          break;
        end
      end
    end
  endfunction

  function automatic void cost_block(block_model block);
    bit [31:0] word;
    int slot;
    for (int index = 0; index < block.count; index++) begin
      word = block.result(index);
      expected_result.push_back(word);
      expected_result_serial.push_back(block.serial);
      if (word[24]) valid_results++;
      else invalid_results++;
    end
    slot = block.winner();
    if (slot >= 0) begin
      orient_wins[slot % 3]++;
      for (int pair = 0; pair < block.pairs(); pair++) begin
        expected_pair.push_back(block.prediction(pair));
        expected_pair_last.push_back(pair == block.pairs() - 1);
        expected_pair_serial.push_back(block.serial);
      end
    end
    pairs_left[block.serial] = slot >= 0 ? block.pairs() : 0;
    costed[block.serial] = 1'b1;
  endfunction

  // core interfaces, judged at a rising edge of clk
  function automatic void accept_candidate();
    candidate_t candidate;
    int serial;
    candidate = cand_data;
    cand_fired = 1'b1;
    last_cand_edge = cycle;
    if (cand_blocks.size() == 0) begin
      fail("candidate accepted while the bench offered none");
      return;
    end
    if (assembling == null) begin
      if (cand_position != 0) begin
        fail("candidate accepted as a block's first, but the bench sent it as a later one");
        return;
      end
      if (axi_settle_edges > 0) begin
        if (!settle_enable) fail("first candidate of a block accepted while CTRL.enable is clear");
        if (settle_lambda != LAMBDA_RESET) fail("bench: a block started while LAMBDA was being reset");
      end else if (!shadow_enable) begin
        fail("first candidate of a block accepted while CTRL.enable is clear");
      end
      started_blocks++;
      last_start_edge = cycle;
      assembling_stimulus = cand_blocks[0];
      serial = assembling_stimulus.serial;
      assembling = new(serial, candidate, shadow_lambda);
      modelled[serial] = assembling;
      flight.push_back(assembling_stimulus);
      results_left[serial] = assembling_stimulus.count;
      pairs_left[serial] = 0;
      costed[serial] = 1'b0;
      complete[serial] = 1'b0;
    end
    assembling.add(candidate, window);
    counter_value[COUNT_CANDIDATES]++;
    if (assembling.ended()) begin
      if (assembling.count != assembling_stimulus.count) begin
        fail("bench: block ended away from the bench's own boundary");
        return;
      end
      counter_value[COUNT_BLOCKS]++;
      if (assembling.overrun()) begin
        counter_value[COUNT_OVERRUN] = 1;
        overruns_seen++;
      end
      for (int pass = 0; pass < assembling.passes(); pass++) begin
        for (int pair = 0; pair < assembling.pairs(); pair++) begin
          orig_queue.push_back(assembling_stimulus.original[pair]);
        end
      end
      awaiting.push_back(assembling);
      assembling = null;
    end
  endfunction

  function automatic void accept_write(bit with_candidate);
    bit [1:0] old;
    write_fired = 1'b1;
    last_write_edge = cycle;
    if (write_queue.size() == 0) begin
      fail("reconstruction write accepted while the bench offered none");
      return;
    end
    if (window.replaces(recon_addr, recon_strobe)) begin
      old = window.held[recon_addr[7]];
      foreach (flight[index]) begin
        if (flight[index].serial < write_queue[0].blocks_before && may_reference(flight[index], old)) begin
          fail($sformatf("bench: a write replaced CTU %0d while block %0d may reference it",
                         old, flight[index].serial));
        end
      end
    end
    if (with_candidate) same_cycle_writes++;
    strobe_writes[recon_strobe]++;
    window.write(recon_addr, recon_strobe, recon_data);
    counter_value[COUNT_WRITES]++;
  endfunction

  function automatic void accept_pair();
    block_model block;
    orig_fired = 1'b1;
    last_pair_edge = cycle;
    if (awaiting.size() == 0) begin
      fail("original row pair accepted with no block waiting for it");
      return;
    end
    block = awaiting[0];
    if (awaiting_pairs == 0) first_pair_edge[block.serial] = cycle;
    if (awaiting_pairs < block.pairs()) block.set_pair(awaiting_pairs, orig_data);
    awaiting_pairs++;
    if (awaiting_pairs == block.pairs()) cost_block(block);
    if (awaiting_pairs == block.passes() * block.pairs()) begin
      void'(awaiting.pop_front());
      awaiting_pairs = 0;
    end
  endfunction

  function automatic void accept_result();
    bit [31:0] word;
    int serial;
    last_result_edge = cycle;
    if (expected_result.size() == 0) begin
      fail($sformatf("result 0x%08h with no candidate waiting for it", res_data));
      return;
    end
    word = expected_result.pop_front();
    serial = expected_result_serial.pop_front();
    if (res_data !== word) begin
      fail($sformatf("block %0d result 0x%08h, expected 0x%08h%s", serial, res_data, word,
                     describe_block(serial, word[27:25])));
      return;
    end
    if (!first_result_edge.exists(serial)) first_result_edge[serial] = cycle;
    results_left[serial]--;
    settle(serial);
  endfunction

  function automatic void accept_prediction();
    bit [255:0] data;
    bit last;
    int serial;
    last_pred_edge = cycle;
    if (expected_pair.size() == 0) begin
      fail("prediction row pair with no block winner waiting for it");
      return;
    end
    data = expected_pair.pop_front();
    last = expected_pair_last.pop_front();
    serial = expected_pair_serial.pop_front();
    if (pred_data !== data) begin
      fail($sformatf("block %0d prediction row pair differs: got %h, expected %h%s", serial, pred_data, data,
                     describe_block(serial, modelled[serial].winner() / 3)));
      return;
    end
    if (pred_last !== last) begin
      fail($sformatf("block %0d pred_last %0b, expected %0b", serial, pred_last, last));
      return;
    end
    pairs_left[serial]--;
    settle(serial);
  endfunction

  function automatic bit [4:0] core_outputs();
    return {cand_ready, orig_ready, recon_ready, res_valid, pred_valid};
  endfunction

  function automatic void core_edge();
    bit with_candidate;
    if (core_held) begin
      if (core_outputs() != 0) begin
        fail($sformatf("core ready or valid output high at edge %0d of the core reset: cand_ready orig_ready recon_ready res_valid pred_valid = %05b",
                       rst_n ? core_high_edges : core_low_edges, core_outputs()));
      end
      if (rst_n && core_high_edges == CORE_RESET_EDGE) core_held = 1'b0;
      return;
    end
    if (core_unknown) return;

    // taken before the reset acts, and then discarded with the rest of the state
    if (!rst_n) begin
      discarded_kinds |= {cand_valid, orig_valid, recon_valid, res_ready, pred_ready} & core_outputs();
      if (recon_valid && recon_ready) discarded_writes.push_back({recon_strobe, recon_addr});
    end

    // outputs hold until their transfer
    if (res_waiting) begin
      if (!res_valid) fail("res_valid fell before its transfer");
      else if (res_data !== res_waiting_data) fail("res_data changed while waiting for res_ready");
    end
    if (pred_waiting) begin
      if (!pred_valid) fail("pred_valid fell before its transfer");
      else if (pred_data !== pred_waiting_data || pred_last !== pred_waiting_last) begin
        fail("pred_data or pred_last changed while waiting for pred_ready");
      end
    end
    res_waiting = res_valid && !res_ready;
    res_waiting_data = res_data;
    pred_waiting = pred_valid && !pred_ready;
    pred_waiting_data = pred_data;
    pred_waiting_last = pred_last;

    // a candidate does not see a write of its own cycle
    with_candidate = cand_valid && cand_ready;
    if (with_candidate) accept_candidate();
    if (recon_valid && recon_ready) accept_write(with_candidate);
    if (orig_valid && orig_ready) accept_pair();
    if (res_valid && res_ready) accept_result();
    if (pred_valid && pred_ready) accept_prediction();
  endfunction

  // register file, judged at a rising edge of axi_clk
  function automatic void register_write();
    int index;
    index = s_axi_awaddr[11:2];
    write_outstanding = 1'b1;
    axi_write_accepts++;
    axi_last_write_edge = cycle;
    expected_bresp = index <= REG_WRITES ? RESP_OKAY : RESP_SLVERR;
    if (index == REG_CTRL && s_axi_wstrb[0]) shadow_enable = s_axi_wdata[0];
    if (index == REG_LAMBDA) begin
      if (s_axi_wstrb[0]) shadow_lambda[7:0] = s_axi_wdata[7:0];
      if (s_axi_wstrb[1]) shadow_lambda[9:8] = s_axi_wdata[9:8];
    end
    if (index == REG_STATUS && s_axi_wstrb[0] && s_axi_wdata[1]) begin
      counter_value[COUNT_OVERRUN] = 0;
      overrun_cleared = 1'b1;
    end
  endfunction

  function automatic void allow_snapshot(int counter);
    read_allowed_count = snapshot_count[counter];
    for (int entry = 0; entry < 6; entry++) read_allowed[entry] = snapshot_value[counter][entry];
  endfunction

  function automatic void register_read();
    int index;
    index = s_axi_araddr[11:2];
    read_outstanding = 1'b1;
    axi_read_accepts++;
    axi_last_read_edge = cycle;
    read_shown = 1'b0;
    expected_rresp = index <= REG_WRITES ? RESP_OKAY : RESP_SLVERR;
    expected_read_kind = 0;
    expected_rdata = '0;
    case (index)
      REG_ID: expected_rdata = ID_VALUE;
      REG_CTRL: expected_rdata = {31'd0, shadow_enable};
      REG_LAMBDA: expected_rdata = {22'd0, shadow_lambda};
      REG_STATUS: begin
        expected_read_kind = 2;
        allow_snapshot(COUNT_OVERRUN);
        // a clear written at this edge is applied before the read
        if (overrun_cleared) begin
          read_allowed_count = 1;
          read_allowed[0] = 0;
        end
      end
      REG_BLOCKS: begin
        expected_read_kind = 1;
        allow_snapshot(COUNT_BLOCKS);
      end
      REG_CANDIDATES: begin
        expected_read_kind = 1;
        allow_snapshot(COUNT_CANDIDATES);
      end
      REG_WRITES: begin
        expected_read_kind = 1;
        allow_snapshot(COUNT_WRITES);
      end
      default: expected_rdata = '0;
    endcase
  endfunction

  function automatic bit read_allows(int unsigned value);
    for (int entry = 0; entry < read_allowed_count; entry++) begin
      if (read_allowed[entry] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_read_data();
    if (read_shown && s_axi_rdata !== read_shown_data) begin
      fail("s_axi_rdata changed while waiting for s_axi_rready");
      return;
    end
    read_shown = 1'b1;
    read_shown_data = s_axi_rdata;
    if (s_axi_rresp !== expected_rresp) begin
      fail($sformatf("read response %0d, expected %0d", s_axi_rresp, expected_rresp));
      return;
    end
    case (expected_read_kind)
      0: if (s_axi_rdata !== expected_rdata) begin
        fail($sformatf("read data 0x%08h, expected 0x%08h", s_axi_rdata, expected_rdata));
      end
      1: if (!read_allows(s_axi_rdata)) begin
        fail($sformatf("counter read %0d, expected one of%s", s_axi_rdata,
                       describe_read(read_allowed, read_allowed_count)));
      end
      default: if (s_axi_rdata[31:2] != 0 || !read_allows(s_axi_rdata[1])) begin
        fail($sformatf("STATUS read 0x%08h, overrun expected as one of%s", s_axi_rdata,
                       describe_read(read_allowed, read_allowed_count)));
      end
    endcase
  endfunction

  function automatic void axi_edge();
    bit strict;
    bit address_fire;
    bit data_fire;
    bit read_fire;
    if (axi_settle_edges > 0) axi_settle_edges--;
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("register port ready or valid output high while axi_rst_n is low");
      end
      write_seen = 1'b0;
      read_seen = 1'b0;
      return;
    end
    axi_release_edges++;
    strict = axi_release_edges >= READY_DEADLINE;

    // responses rise in the cycle after their acceptance and hold until their ready
    if (s_axi_bvalid && !write_outstanding) fail("write response with no write waiting for it");
    if (s_axi_rvalid && !read_outstanding) fail("read response with no read waiting for it");
    if (write_outstanding && !s_axi_bvalid) fail("write response missing in the cycle after the write or before its transfer");
    if (read_outstanding && !s_axi_rvalid) fail("read response missing in the cycle after the read or before its transfer");
    if (write_outstanding && s_axi_bvalid) begin
      if (s_axi_bresp !== expected_bresp) begin
        fail($sformatf("write response %0d, expected %0d", s_axi_bresp, expected_bresp));
      end else if (s_axi_bready) begin
        write_outstanding = 1'b0;
        axi_last_bresp = s_axi_bresp;
        axi_b_transfers++;
      end
    end
    if (read_outstanding && s_axi_rvalid) begin
      check_read_data();
      if (s_axi_rready) begin
        read_outstanding = 1'b0;
        axi_last_rdata = s_axi_rdata;
        axi_last_rresp = s_axi_rresp;
        axi_r_transfers++;
      end
    end

    // readies are high for one cycle, exactly in the cycle after their valids were seen
    if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready && !write_seen) begin
      fail("s_axi_awready high without both write valids seen, with s_axi_bvalid and s_axi_awready low, at the edge before");
    end
    if (s_axi_arready && !read_seen) begin
      fail("s_axi_arready high without s_axi_arvalid seen, with s_axi_rvalid and s_axi_arready low, at the edge before");
    end
    if (strict && write_seen && !s_axi_awready) fail("write readies not raised in the cycle after both write valids were seen");
    if (strict && read_seen && !s_axi_arready) fail("s_axi_arready not raised in the cycle after s_axi_arvalid was seen");

    // a write is applied before a read of the same edge
    address_fire = s_axi_awvalid && s_axi_awready;
    data_fire = s_axi_wvalid && s_axi_wready;
    read_fire = s_axi_arvalid && s_axi_arready;
    if (address_fire != data_fire) fail("write address and write data accepted in different cycles");
    overrun_cleared = 1'b0;
    if (address_fire && data_fire) register_write();
    if (read_fire) register_read();

    // a response transferred at this edge still counts as waiting
    write_seen = s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready;
    read_seen = s_axi_arvalid && !s_axi_rvalid && !s_axi_arready;
  endfunction

  // the core reset by edges that sample rst_n
  function automatic void core_reset_edge();
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == CORE_RESET_EDGE) begin
        core_reset_effects();
        core_held = 1'b1;
        core_unknown = 1'b0;
      end
    end else if (core_held) begin
      core_high_edges++;
    end
  endfunction

  // core handshake outputs just after each rising edge, against their values just before the next
  always @(posedge clk) begin
    #(1ps);
    core_outputs_after = core_outputs();
    core_outputs_sampled = 1'b1;
  end

  // read into a variable first, because Verilator takes $realtime as $time inside the cast
  function automatic int clock_phase_ps();
    realtime now;
    now = $realtime;
    return int'((longint'(now * 1000.0) + period_ps - low_ps) % period_ps);
  endfunction

  always @(cand_ready, orig_ready, recon_ready, res_valid, pred_valid) begin
    if (checking && clock_phase_ps() != 0) begin
      fail($sformatf("core handshake output changed %0d ps after a rising edge of clk", clock_phase_ps()));
    end
  end

  always @(posedge clk) begin
    bit axi_rising;
    axi_rising = axi_clk;
    cycle++;
    if (checking) begin
      if (axi_rising) take_snapshot();
      if (core_outputs_sampled && core_outputs() != core_outputs_after) begin
        fail($sformatf("core handshake outputs changed between rising edges of clk, from %05b to %05b",
                       core_outputs_after, core_outputs()));
      end
      core_reset_edge();
      core_edge();
      if (axi_rising) axi_edge();
      note_counters(axi_rising);
      if (cycle > watchdog_cycles) fail("watchdog: the run took too long");
    end
  end

  // resets act at once on the bench's view
  function automatic void core_reset_effects();
    core_epoch++;
    foreach (flight[index]) complete[flight[index].serial] = 1'b1;
    foreach (cand_blocks[index]) complete[cand_blocks[index].serial] = 1'b1;
    flight.delete();
    cand_blocks.delete();
    orig_queue.delete();
    write_queue.delete();
    awaiting.delete();
    awaiting_pairs = 0;
    assembling = null;
    expected_result.delete();
    expected_result_serial.delete();
    expected_pair.delete();
    expected_pair_last.delete();
    expected_pair_serial.delete();
    res_waiting = 1'b0;
    pred_waiting = 1'b0;
    window.reset_map();
    for (int index = 0; index < 4; index++) begin
      counter_value[index] = 0;
      seen_add(index, 0);
    end
    core_flush = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    core_low_edges = 0;
    discarded_writes.delete();
  end

  always @(posedge rst_n) begin
    core_release_edge = cycle;
    core_high_edges = 0;
    if (checking && core_low_edges < CORE_RESET_EDGE) fail("bench: rst_n rose before the core reset acted");
  end

  function automatic void axi_reset_effects();
    axi_epoch++;
    if (axi_settle_edges == 0) begin
      settle_enable = shadow_enable;
      settle_lambda = shadow_lambda;
    end
    axi_settle_edges = AXI_SETTLE_CYCLES;
    shadow_enable = 1'b0;
    shadow_lambda = LAMBDA_RESET;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    write_seen = 1'b0;
    read_seen = 1'b0;
    axi_release_edges = 0;
  endfunction

  always @(negedge axi_rst_n) begin
    if (checking) axi_reset_effects();
  end

  always @(posedge axi_rst_n) begin
    axi_release_edges = 0;
    axi_release_edge = cycle;
  end

  // producers, driven between rising edges
  function automatic bit write_may_go(stimulus_write write);
    bit [1:0] old;
    if (window.replaces(write.address, write.strobe)) begin
      old = window.held[write.address[7]];
      foreach (flight[index]) begin
        if (flight[index].serial < write.blocks_before && may_reference(flight[index], old)) return 1'b0;
      end
      foreach (cand_blocks[index]) begin
        if (cand_blocks[index].serial < write.blocks_before && may_reference(cand_blocks[index], old)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit block_may_start(stimulus_block block);
    if (cand_pause || axi_settle_edges > 0) return 1'b0;
    if (recon_valid && window.replaces(recon_addr, recon_strobe)
        && may_reference(block, window.held[recon_addr[7]])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_producers();
    if (core_flush) begin
      core_flush = 1'b0;
      cand_fired = 1'b0;
      orig_fired = 1'b0;
      write_fired = 1'b0;
      cand_position = 0;
      cand_valid = 1'b0;
      orig_valid = 1'b0;
      recon_valid = 1'b0;
    end

    // writes
    if (write_fired) begin
      write_fired = 1'b0;
      recon_valid = 1'b0;
      void'(write_queue.pop_front());
    end
    if (!recon_valid) begin
      if (idle_noise) begin
        recon_addr = source.next();
        recon_strobe = source.next();
        recon_data = source.row_pair();
      end
      if (write_queue.size() > 0 && write_may_go(write_queue[0]) && !source.chance(write_gap)) begin
        recon_valid = 1'b1;
        recon_addr = write_queue[0].address;
        recon_strobe = write_queue[0].strobe;
        recon_data = write_queue[0].data;
      end
    end

    // candidates
    if (cand_fired) begin
      cand_fired = 1'b0;
      cand_valid = 1'b0;
      cand_position++;
      if (cand_position == cand_blocks[0].count) begin
        void'(cand_blocks.pop_front());
        cand_position = 0;
      end
    end
    if (!cand_valid) begin
      if (idle_noise) cand_data = source.next();
      if (cand_blocks.size() > 0 && (cand_position > 0 || block_may_start(cand_blocks[0]))
          && !source.chance(cand_gap)) begin
        cand_valid = 1'b1;
        cand_data = cand_blocks[0].word[cand_position];
      end
    end

    // original row pairs
    if (orig_fired) begin
      orig_fired = 1'b0;
      orig_valid = 1'b0;
      void'(orig_queue.pop_front());
    end
    if (!orig_valid) begin
      if (idle_noise) orig_data = source.row_pair();
      if (orig_queue.size() > 0 && !source.chance(orig_gap)) begin
        orig_valid = 1'b1;
        orig_data = orig_queue[0];
      end
    end

    // output readiness
    res_ready = source.chance(res_ready_percent);
    pred_ready = source.chance(pred_ready_percent);
    s_axi_bready = source.chance(bready_percent);
    s_axi_rready = source.chance(rready_percent);
  endfunction

  always @(negedge clk) begin
    if (checking) drive_producers();
  end

  // run set-up
  function automatic void initialize();
    failed = 1'b0;
    checking = 1'b0;
    cycle = 0;
    watchdog_cycles = 30000;
    cand_gap = 0;
    orig_gap = 0;
    write_gap = 0;
    res_ready_percent = 100;
    pred_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    idle_noise = 1'b1;
    cand_pause = 1'b0;
    strobe_mix = 1'b0;
    split_percent = 15;
    empty_percent = 3;
    cand_position = 0;
    cand_fired = 1'b0;
    orig_fired = 1'b0;
    write_fired = 1'b0;
    core_flush = 1'b0;
    next_serial = 0;
    assembling = null;
    assembling_stimulus = null;
    awaiting_pairs = 0;
    res_waiting = 1'b0;
    res_waiting_data = '0;
    pred_waiting = 1'b0;
    pred_waiting_data = '0;
    pred_waiting_last = 1'b0;
    started_blocks = 0;
    last_start_edge = -1;
    offered_read_done = 1'b0;
    last_cand_edge = -1;
    last_write_edge = -1;
    last_pair_edge = -1;
    last_result_edge = -1;
    last_pred_edge = -1;
    same_cycle_writes = 0;
    for (int strobe = 0; strobe < 4; strobe++) strobe_writes[strobe] = 0;
    valid_results = 0;
    invalid_results = 0;
    for (int orient = 0; orient < 3; orient++) orient_wins[orient] = 0;
    overruns_seen = 0;
    shadow_enable = 1'b0;
    shadow_lambda = LAMBDA_RESET;
    settle_enable = 1'b0;
    settle_lambda = LAMBDA_RESET;
    axi_settle_edges = 0;
    for (int index = 0; index < 4; index++) begin
      counter_value[index] = 0;
      seen_count[index] = 1;
      snapshot_count[index] = 1;
      for (int entry = 0; entry < 6; entry++) begin
        seen_value[index][entry] = 0;
        snapshot_value[index][entry] = 0;
      end
    end
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    write_seen = 1'b0;
    read_seen = 1'b0;
    overrun_cleared = 1'b0;
    expected_bresp = RESP_OKAY;
    expected_rresp = RESP_OKAY;
    expected_read_kind = 0;
    expected_rdata = '0;
    read_allowed_count = 0;
    for (int entry = 0; entry < 6; entry++) read_allowed[entry] = 0;
    read_shown = 1'b0;
    read_shown_data = '0;
    axi_release_edges = 0;
    axi_epoch = 0;
    axi_write_accepts = 0;
    axi_read_accepts = 0;
    axi_b_transfers = 0;
    axi_r_transfers = 0;
    axi_last_rdata = '0;
    axi_last_rresp = '0;
    axi_last_bresp = '0;
    axi_last_write_edge = -1;
    axi_last_read_edge = -1;
    core_epoch = 0;
    core_release_edge = 0;
    axi_release_edge = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_held = 1'b0;
    core_unknown = 1'b0;
    core_outputs_after = '0;
    core_outputs_sampled = 1'b0;
    discarded_kinds = '0;
    discard_checks = 0;

    cand_valid = 1'b0;
    cand_data = '0;
    orig_valid = 1'b0;
    orig_data = '0;
    recon_valid = 1'b0;
    recon_addr = '0;
    recon_strobe = '0;
    recon_data = '0;
    res_ready = 1'b0;
    pred_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // both resets low from the start of the run, released between clock edges
  task automatic power_on(int core_cycles, int axi_cycles, bit offer);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(100 * 1ps);
    checking = 1'b1;
    // the core's state is unknown until its reset acts
    core_unknown = 1'b1;
    core_low_edges = 0;
    axi_reset_effects();
    if (offer) begin
      fork
        begin
          bit [31:0] data;
          axi_read(ADDRESS_ID, data);
          offered_read_done = 1'b1;
        end
      join_none
    end
    fork
      begin
        #((core_cycles * period_ps - 1) * 1ps);
        rst_n = 1'b1;
        if (offer) expect_ready_after_reset(1'b0);
      end
      begin
        #((2 * axi_cycles * period_ps - 1) * 1ps);
        axi_rst_n = 1'b1;
      end
      if (offer) begin
        // offered once the reset has acted, accepted once it ends
        wait_core_reset_acts();
        queue_write(2'd0, 31, 3, source.row_pair());
      end
    join
  endtask

  task automatic wait_core_reset_acts();
    while (!core_held) @(negedge clk);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // the negedge of clk that follows a rising edge of axi_clk
  task automatic axi_align();
    do @(posedge clk); while (!axi_clk);
    @(negedge clk);
  endtask

  function automatic bit engine_idle();
    return cand_blocks.size() == 0 && orig_queue.size() == 0 && write_queue.size() == 0
        && flight.size() == 0 && awaiting.size() == 0 && assembling == null
        && expected_result.size() == 0 && expected_pair.size() == 0
        && !cand_valid && !orig_valid && !recon_valid;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!engine_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not drained: %0d blocks queued, %0d in flight, %0d row pairs and %0d writes unsent, %0d results and %0d prediction row pairs missing",
                       cand_blocks.size(), flight.size(), orig_queue.size(), write_queue.size(),
                       expected_result.size(), expected_pair.size()));
        return;
      end
    end
  endtask

  task automatic wait_writes(int limit = 20000);
    int waited;
    waited = 0;
    while (write_queue.size() > 0 || recon_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d reconstruction writes not accepted", write_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_candidates(int limit = 20000);
    int waited;
    waited = 0;
    while (cand_blocks.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d blocks' candidates not accepted", cand_blocks.size()));
        return;
      end
    end
  endtask

  task automatic wait_complete(int serial, int limit = 20000);
    int waited;
    waited = 0;
    while (!is_complete(serial)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block %0d never completed", serial));
        return;
      end
    end
  endtask

  function automatic void queue_block(stimulus_block block);
    block.serial = next_serial;
    next_serial++;
    cand_blocks.push_back(block);
  endfunction

  function automatic void queue_write(bit [1:0] ctu, int pair, int column, bit [255:0] data,
                                      bit [1:0] strobe = 2'b11);
    stimulus_write write;
    write = new(ctu, pair, column, strobe, data, next_serial);
    write_queue.push_back(write);
  endfunction

  // patches of one CTU in random order, rows 2*first_pair to 2*last_pair+1
  function automatic void queue_ctu(bit [1:0] ctu, int first_pair = 0, int last_pair = 31,
                                    int first_column = 0, int last_column = 3);
    int order[$];
    bit [1:0] strobes[$];
    int pick;
    int unit;
    for (int pair = first_pair; pair <= last_pair; pair++) begin
      for (int column = first_column; column <= last_column; column++) begin
        if (strobe_mix && source.chance(split_percent)) begin
          order.push_back(4 * pair + column);
          strobes.push_back(2'b01);
          order.push_back(4 * pair + column);
          strobes.push_back(2'b10);
        end else begin
          order.push_back(4 * pair + column);
          strobes.push_back(2'b11);
        end
        if (strobe_mix && source.chance(empty_percent)) begin
          order.push_back(4 * pair + column);
          strobes.push_back(2'b00);
        end
      end
    end
    while (order.size() > 0) begin
      pick = source.below(order.size());
      unit = order[pick];
      queue_write(ctu, unit / 4, unit % 4, source.row_pair(), strobes[pick]);
      order.delete(pick);
      strobes.delete(pick);
    end
  endfunction

  // register port
  // skew cycles of clk between the two valids, address first when positive
  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int skew = 0);
    int epoch;
    int accepts;
    int transfers;
    int waited;
    @(negedge clk);
    epoch = axi_epoch;
    accepts = axi_write_accepts;
    transfers = axi_b_transfers;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    if (skew >= 0) s_axi_awvalid = 1'b1;
    if (skew <= 0) s_axi_wvalid = 1'b1;
    if (skew != 0) begin
      repeat (skew < 0 ? -skew : skew) @(negedge clk);
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    waited = 0;
    while (axi_write_accepts == accepts && axi_epoch == epoch) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) fail($sformatf("register write to 0x%03h never accepted", address));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (idle_noise) begin
      s_axi_awaddr = source.next();
      s_axi_wdata = source.next();
      s_axi_wstrb = source.next();
    end
    while (axi_b_transfers == transfers && axi_epoch == epoch) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) fail($sformatf("write response for 0x%03h never transferred", address));
    end
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int epoch;
    int accepts;
    int transfers;
    int waited;
    @(negedge clk);
    epoch = axi_epoch;
    accepts = axi_read_accepts;
    transfers = axi_r_transfers;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    while (axi_read_accepts == accepts && axi_epoch == epoch) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) fail($sformatf("register read of 0x%03h never accepted", address));
    end
    s_axi_arvalid = 1'b0;
    if (idle_noise) s_axi_araddr = source.next();
    while (axi_r_transfers == transfers && axi_epoch == epoch) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) fail($sformatf("read response for 0x%03h never transferred", address));
    end
    data = axi_epoch == epoch ? axi_last_rdata : '0;
  endtask

  // the monitor checks every read against the model, this checks the caller's own expectation too
  task automatic axi_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
    end
  endtask

  // a read and a write offered in the same cycle
  task automatic axi_write_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                output bit [31:0] read_data);
    int write_accepts;
    int read_accepts;
    int transfers;
    int waited;
    @(negedge clk);
    write_accepts = axi_write_accepts;
    read_accepts = axi_read_accepts;
    transfers = axi_r_transfers;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_address;
    waited = 0;
    while (s_axi_awvalid || s_axi_arvalid || axi_r_transfers == transfers || write_outstanding) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) fail("read and write offered together never both completed");
      if (axi_write_accepts != write_accepts) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (axi_read_accepts != read_accepts) s_axi_arvalid = 1'b0;
    end
    if (axi_last_write_edge != axi_last_read_edge) fail("read and write offered together not accepted at the same edge");
    read_data = axi_last_rdata;
  endtask

  // accesses offered back to back, each valid held high from one access to the next
  task automatic axi_write_stream(int count, bit [11:0] address, bit [31:0] data [$]);
    int accepts;
    int waited;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_wstrb = 4'hF;
    for (int index = 0; index < count; index++) begin
      accepts = axi_write_accepts;
      s_axi_awaddr = address;
      s_axi_wdata = data[index];
      waited = 0;
      while (axi_write_accepts == accepts) begin
        @(negedge clk);
        waited++;
        if (waited > 4000) fail("streamed register write never accepted");
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (write_outstanding) @(negedge clk);
  endtask

  task automatic axi_read_stream(int count, bit [11:0] address);
    int accepts;
    int waited;
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    for (int index = 0; index < count; index++) begin
      accepts = axi_read_accepts;
      s_axi_araddr = address + 12'(4 * (index % 7));
      waited = 0;
      while (axi_read_accepts == accepts) begin
        @(negedge clk);
        waited++;
        if (waited > 4000) fail("streamed register read never accepted");
      end
    end
    s_axi_arvalid = 1'b0;
    while (read_outstanding) @(negedge clk);
  endtask

  task automatic set_enable(bit enable);
    axi_write(ADDRESS_CTRL, {31'd0, enable});
  endtask

  task automatic set_lambda(int lambda);
    axi_write(ADDRESS_LAMBDA, lambda);
  endtask

  // reads of every counter, judged by the monitor
  task automatic read_counters();
    bit [31:0] data;
    axi_read(ADDRESS_BLOCKS, data);
    axi_read(ADDRESS_CANDIDATES, data);
    axi_read(ADDRESS_WRITES, data);
    axi_read(ADDRESS_STATUS, data);
  endtask

  // counters once the engine is idle, against the bench's own totals
  task automatic expect_counters(int unsigned blocks, int unsigned candidates, int unsigned writes);
    axi_expect(ADDRESS_BLOCKS, blocks);
    axi_expect(ADDRESS_CANDIDATES, candidates);
    axi_expect(ADDRESS_WRITES, writes);
  endtask

  task automatic expect_busy(bit busy);
    axi_expect(ADDRESS_STATUS, {31'd0, busy}, 32'h1);
  endtask

  // stimulus generation
  function automatic bit inside_window(stimulus_block block, int x0, int y0);
    return x0 >= -64 && x0 + block.width() <= 64 && y0 >= 0 && y0 + block.height() <= 64;
  endfunction

  function automatic bit reference_ready(stimulus_block block, int x0, int y0);
    return inside_window(block, x0, y0)
        && window.area_reconstructed(block.ctu, block.left, x0, y0, block.width(), block.height());
  endfunction

  // a reference that the window holds now; kind 1 keeps vy = 0 and kind 2 keeps vx = 0
  function automatic bit find_reference(stimulus_block block, int kind, output int x0, output int y0);
    for (int attempt = 0; attempt < 48; attempt++) begin
      x0 = kind == 2 ? block.x() : source.between(-64, 64 - block.width());
      y0 = kind == 1 ? block.y() : source.between(0, 64 - block.height());
      if (reference_ready(block, x0, y0)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_random_candidate(stimulus_block block, int valid_percent, bit last = 1'b1);
    int x0;
    int y0;
    if (source.chance(valid_percent) && find_reference(block, source.below(3), x0, y0)) begin
      block.add_at(x0, y0, last);
      return;
    end
    case (source.below(5))
      0: block.add(source.between(-128, 127), source.between(-64, 63), last);
      1: block.add(0, source.between(-64, 63), last);
      2: block.add(source.between(-128, 127), 0, last);
      3: block.add_at(source.chance(50) ? -65 : 65 - block.width(), source.between(0, 64 - block.height()), last);
      default: block.add_at(source.between(-64, 64 - block.width()), source.chance(50) ? -1 : 65 - block.height(), last);
    endcase
  endfunction

  // the original copies one candidate's orientation, or is random
  function automatic void choose_original(stimulus_block block, int copy_percent, int noise);
    candidate_t candidate;
    int index;
    int orient;
    int x0;
    int y0;
    if (source.chance(copy_percent)) begin
      index = source.below(block.count);
      candidate = block.word[index];
      x0 = block.x() + int'(candidate.vx);
      y0 = block.y() + int'(candidate.vy);
      orient = source.below(3);
      if (orient == ORIENT_HORIZONTAL && candidate.vy != 0) orient = ORIENT_PLAIN;
      if (orient == ORIENT_VERTICAL && candidate.vx != 0) orient = ORIENT_PLAIN;
      if (reference_ready(block, x0, y0)) begin
        block.copy_original(window, x0, y0, orient, source, noise);
        return;
      end
    end
    block.random_original(source);
  endfunction

  function automatic void copy_candidate(stimulus_block block, int index, int orient, int noise);
    candidate_t candidate;
    candidate = block.word[index];
    if (!inside_window(block, block.x() + int'(candidate.vx), block.y() + int'(candidate.vy))) begin
      block.random_original(source);
      return;
    end
    block.copy_original(window, block.x() + int'(candidate.vx), block.y() + int'(candidate.vy), orient, source, noise);
  endfunction

  // size bit 0 wide, bit 1 tall
  function automatic stimulus_block random_block(bit [1:0] ctu, bit left, int size, int count, int valid_percent);
    stimulus_block block;
    bit wide;
    bit tall;
    wide = size[0];
    tall = size[1];
    block = new(source.below(wide ? 7 : 8), source.below(tall ? 7 : 8), wide, tall, ctu, left);
    for (int index = 0; index < count; index++) add_random_candidate(block, valid_percent);
    choose_original(block, 70, source.below(3) * 8);
    return block;
  endfunction

  // every candidate's reference is reconstructed now, so every block has a winner and a prediction
  function automatic stimulus_block valid_block(bit [1:0] ctu, bit left, int size, int count);
    stimulus_block block;
    bit wide;
    bit tall;
    int x0;
    int y0;
    wide = size[0];
    tall = size[1];
    block = new(source.below(wide ? 7 : 8), source.below(tall ? 7 : 8), wide, tall, ctu, left);
    for (int index = 0; index < count; index++) begin
      if (!find_reference(block, source.below(3), x0, y0)) begin
        fail("bench: no reconstructed reference for a block of valid candidates");
        return block;
      end
      block.add_at(x0, y0);
    end
    choose_original(block, 70, source.below(3) * 8);
    return block;
  endfunction

  function automatic void queue_random_blocks(bit [1:0] ctu, bit left, int blocks, int valid_percent);
    for (int index = 0; index < blocks; index++) begin
      queue_block(random_block(ctu, left, source.below(4), source.between(1, 8), valid_percent));
    end
  endfunction

  // a block whose winner is candidate index in the given orientation, with the other candidates costlier
  function automatic stimulus_block winner_block(bit [1:0] ctu, bit left, int bx, int by, bit wide, bit tall,
                                                 int count, int index, int orient);
    stimulus_block block;
    int x0;
    int y0;
    block = new(bx, by, wide, tall, ctu, left);
    for (int other = 0; other < count; other++) begin
      if (other == index) begin
        if (!find_reference(block, orient, x0, y0)) begin
          fail("bench: no reconstructed reference for a chosen winner");
          return block;
        end
        block.add_at(x0, y0);
      end else begin
        add_random_candidate(block, 80);
      end
    end
    copy_candidate(block, index, orient, 0);
    return block;
  endfunction

  task automatic enable_engine();
    set_enable(1'b1);
  endtask

  task automatic finish_run();
    res_ready_percent = 100;
    pred_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    cand_pause = 1'b0;
    drain();
    cycles(40);
    if (!engine_idle()) fail("output after the run had drained");
    $display("NOTE %0d cycles, %0d valid and %0d invalid results, winners plain %0d horizontal %0d vertical %0d, %0d writes in a candidate's cycle",
             cycle, valid_results, invalid_results, orient_wins[0], orient_wins[1], orient_wins[2], same_cycle_writes);
    $display("NOTE writes by strobe: 11 %0d, 01 %0d, 10 %0d, 00 %0d", strobe_writes[3], strobe_writes[1], strobe_writes[2],
             strobe_writes[0]);
    $display("BENCH PASS");
    $finish;
  endtask

  // hand-computed cases of the model itself
  task automatic check_model();
    int difference [4][4];
    window_model scratch;
    block_model block;
    candidate_t candidate;
    int rates [10];
    int values [10];
    values = '{0, 1, -1, 2, -2, 4, -64, -128, 127, 63};
    rates = '{1, 3, 3, 5, 5, 7, 15, 17, 15, 13};
    for (int index = 0; index < 10; index++) begin
      if (rate(values[index]) != rates[index]) begin
        fail($sformatf("model: rate(%0d) is %0d, expected %0d", values[index], rate(values[index]), rates[index]));
      end
    end

    foreach (difference[row, column]) difference[row][column] = 0;
    difference[0] = '{1, 2, 3, 4};
    if (satd4(difference) != 64) fail($sformatf("model: SATD of one row 1 2 3 4 is %0d, expected 64", satd4(difference)));
    foreach (difference[row, column]) difference[row][column] = 5;
    if (satd4(difference) != 80) fail($sformatf("model: SATD of a flat 5 is %0d, expected 80", satd4(difference)));
    foreach (difference[row, column]) difference[row][column] = 0;
    difference[2][1] = -3;
    if (satd4(difference) != 48) fail($sformatf("model: SATD of one -3 is %0d, expected 48", satd4(difference)));

    // 8x8 block at (8, 0), original 10 against a reference of 7, vector (-8, 0), lambda 16
    scratch = new();
    for (int pair = 0; pair < 4; pair++) scratch.write({2'd0, pair[4:0], 2'd0}, 2'b11, {32{8'd7}});
    candidate = '0;
    candidate.bx = 3'd1;
    candidate.ctu = 2'd0;
    candidate.vx = -8'sd8;
    candidate.last = 1'b1;
    block = new(0, candidate, 10'd16);
    block.add(candidate, scratch);
    for (int pair = 0; pair < 4; pair++) block.set_pair(pair, {32{8'd10}});
    if (block.result(0) != 32'h1100_0160) fail($sformatf("model: result 0x%08h, expected 0x11000160", block.result(0)));
    if (!block.valid[0][1] || block.valid[0][2]) fail("model: flip validity of vector (-8, 0)");
    if (block.prediction(3) != {64'd0, {8{8'd7}}, 64'd0, {8{8'd7}}}) begin
      fail("model: prediction of an 8-wide block");
    end
    if (scratch.reconstructed(2'd0, 1'b0, 16, 0) || !scratch.reconstructed(2'd0, 1'b0, 15, 7)
        || !scratch.reconstructed(2'd1, 1'b1, -64, 0) || scratch.reconstructed(2'd1, 1'b0, -64, 0)
        || scratch.reconstructed(2'd0, 1'b0, 0, 8)) begin
      fail("model: map of four written patches");
    end
    scratch.write({2'd1, 5'd31, 2'd3}, 2'b11, '0);
    scratch.write({2'd2, 5'd0, 2'd1}, 2'b11, '0);
    if (scratch.reconstructed(2'd0, 1'b0, 0, 0) || !scratch.reconstructed(2'd3, 1'b1, -48, 1)
        || scratch.reconstructed(2'd3, 1'b0, -48, 1) || !scratch.reconstructed(2'd1, 1'b0, 63, 63)) begin
      fail("model: map after a write of another CTU");
    end

    // strobes, one 8-column unit each
    scratch = new();
    scratch.write({2'd0, 5'd0, 2'd1}, 2'b01, {32{8'd3}});
    if (!scratch.reconstructed(2'd0, 1'b0, 16, 0) || !scratch.reconstructed(2'd0, 1'b0, 23, 1)
        || scratch.reconstructed(2'd0, 1'b0, 24, 0) || scratch.read(2'd0, 23, 1) != 3
        || scratch.read(2'd0, 24, 0) != 0) begin
      fail("model: write with strobe 01");
    end
    scratch.write({2'd0, 5'd0, 2'd1}, 2'b10, {32{8'd5}});
    if (!scratch.reconstructed(2'd0, 1'b0, 31, 1) || scratch.read(2'd0, 16, 0) != 3
        || scratch.read(2'd0, 31, 1) != 5) begin
      fail("model: write with strobe 10 after one with 01");
    end
    if (scratch.replaces({2'd2, 5'd1, 2'd0}, 2'b00) || !scratch.replaces({2'd2, 5'd1, 2'd0}, 2'b10)) begin
      fail("model: replacement by a write with and without strobes");
    end
    scratch.write({2'd2, 5'd0, 2'd1}, 2'b00, {32{8'd9}});
    if (scratch.held[0] != 2'd0 || !scratch.reconstructed(2'd0, 1'b0, 20, 0) || scratch.read(2'd0, 20, 0) != 3) begin
      fail("model: write with no strobe");
    end
  endtask

  // resets in mid-traffic
  bit [4:0] core_fall_outputs;
  bit [1:0] offer_ctu;
  bit [4:0] axi_fall_outputs;

  // rst_n low for low_cycles periods less 1 ps, plus late_ps; the rise never lands on a rising edge
  task automatic core_reset_now(int low_cycles, bit offer, int late_ps = 0);
    stimulus_block block;
    int low_time;
    low_time = low_cycles * period_ps - 1 + late_ps;
    if ((clock_phase_ps() + low_time) % period_ps == 0) low_time++;
    core_fall_outputs |= core_outputs();
    rst_n = 1'b0;
    fork
      #(low_time * 1ps) rst_n = 1'b1;
      if (offer) begin
        // the map is clear now, so references to samples written before the reset are invalid
        wait_core_reset_acts();
        write_gap = 0;
        cand_gap = 0;
        queue_write(offer_ctu, source.below(32), source.below(4), source.row_pair());
        block = new(source.below(8), source.below(8), 1'b0, 1'b0, offer_ctu, 1'b0);
        for (int index = 0; index < 8; index++) block.add_at(source.between(0, 56), source.between(0, 24));
        block.random_original(source);
        queue_block(block);
      end
    join
    if (offer) expect_ready_after_reset(shadow_enable);
  endtask

  // edge R1 samples rst_n high; a write offered across the rise is taken at R4, a candidate at R4 or R5
  task automatic expect_ready_after_reset(bit candidate);
    longint first_write;
    longint first_candidate;
    first_write = -1;
    first_candidate = -1;
    repeat (CORE_RESET_EDGE + 3) begin
      @(negedge clk);
      if (first_write < 0 && last_write_edge > core_release_edge) first_write = last_write_edge;
      if (first_candidate < 0 && last_cand_edge > core_release_edge) first_candidate = last_cand_edge;
    end
    if (first_write != core_release_edge + CORE_RESET_EDGE + 1) begin
      fail($sformatf("write offered across the end of rst_n taken at edge R%0d, expected R%0d",
                     first_write < 0 ? -1 : first_write - core_release_edge, CORE_RESET_EDGE + 1));
    end
    if (candidate && (first_candidate < core_release_edge + CORE_RESET_EDGE + 1
                      || first_candidate > core_release_edge + CORE_RESET_EDGE + 2)) begin
      fail($sformatf("candidate offered across the end of rst_n taken at edge R%0d, expected R%0d or R%0d",
                     first_candidate < 0 ? -1 : first_candidate - core_release_edge,
                     CORE_RESET_EDGE + 1, CORE_RESET_EDGE + 2));
    end
  endtask

  // rst_n falls fall_ps after a rising edge of clk
  task automatic core_reset(int low_cycles, int fall_ps, bit offer, int late_ps = 0);
    @(posedge clk);
    #(fall_ps * 1ps);
    core_reset_now(low_cycles, offer, late_ps);
  endtask

  // a write taken at edge 1 or 2 of the last core reset marks nothing: its unit is the one
  // missing from an 8x8 reference whose other three row pairs are written after the reset
  task automatic check_discarded_write();
    write_address_t target;
    bit [1:0] strobe;
    int unit;
    int top;
    stimulus_block block;
    if (discarded_writes.size() == 0) return;
    target = discarded_writes[0][8:0];
    strobe = discarded_writes[0][10:9];
    if (strobe == 2'b00) return;
    unit = 2 * target.column + (strobe[0] ? 0 : 1);
    if (window.held[target.ctu[0]] == target.ctu && window.marked[target.ctu[0]][target.pair][unit]) return;
    top = target.pair > 28 ? 28 : target.pair;
    for (int pair = top; pair < top + 4; pair++) begin
      if (pair != target.pair
          && !(window.held[target.ctu[0]] == target.ctu && window.marked[target.ctu[0]][pair][unit])) begin
        queue_write(target.ctu, pair, target.column, source.row_pair(), unit[0] ? 2'b10 : 2'b01);
      end
    end
    wait_writes();
    block = new(source.below(8), source.below(8), 1'b0, 1'b0, target.ctu, 1'b0);
    block.add_at(8 * unit, 2 * top);
    block.random_original(source);
    queue_block(block);
    discard_checks++;
  endtask

  task automatic axi_reset_now(int low_cycles, bit offer);
    axi_fall_outputs |= {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    axi_rst_n = 1'b0;
    #(1ps);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail("a register port ready or valid output stayed high as axi_rst_n fell");
    end
    fork
      #((2 * low_cycles * period_ps - 1) * 1ps) axi_rst_n = 1'b1;
    join_none
    if (offer) begin
      // offered while the reset is low, so the monitor sees it accepted within the deadline
      repeat (2) @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      bready_percent = 100;
      rready_percent = 100;
      axi_expect(ADDRESS_LAMBDA, {22'd0, LAMBDA_RESET});
      axi_expect(ADDRESS_CTRL, 32'd0);
    end
    while (!axi_rst_n) @(negedge clk);
  endtask

  // tests
  task automatic test_basic();
    stimulus_block block;
    int orient;

    enable_engine();
    queue_ctu(2'd0);
    queue_ctu(2'd3);
    wait_writes();

    $display("CASE sizes and candidate counts");
    for (int size = 0; size < 4; size++) begin
      for (int count = 1; count <= 8; count++) begin
        block = random_block(2'd0, 1'b1, size, count, 75);
        if (count % 3 == 0) block.scramble(source);
        queue_block(block);
      end
    end

    $display("CASE window edges");
    for (int size = 0; size < 4; size++) begin
      block = new(2, 2, size % 2 == 1, size >= 2, 2'd0, 1'b1);
      block.add_at(-64, block.y());
      block.add_at(64 - block.width(), block.y());
      block.add_at(block.x(), 0);
      block.add_at(block.x(), 64 - block.height());
      block.add_at(-65, block.y());
      block.add_at(65 - block.width(), block.y());
      block.add_at(block.x(), -1);
      block.add_at(block.x(), 65 - block.height());
      orient = source.below(4);
      copy_candidate(block, orient, orient < 2 ? ORIENT_HORIZONTAL : ORIENT_VERTICAL, 2);
      queue_block(block);
    end

    $display("CASE column wrap and column offsets");
    for (int size = 0; size < 4; size++) begin
      block = new(4, 1, size % 2 == 1, size >= 2, 2'd0, 1'b1);
      for (int offset = 0; offset < 8; offset++) begin
        block.add_at(offset - block.width() + 1, offset < 5 ? block.y() : source.between(0, 64 - block.height()));
      end
      copy_candidate(block, source.below(5), ORIENT_HORIZONTAL, 3);
      queue_block(block);
      block = new(1, 5, size % 2 == 1, size >= 2, 2'd0, 1'b1);
      for (int offset = 0; offset < 8; offset++) block.add_at(8 * source.below(6) + offset, block.y());
      copy_candidate(block, source.below(8), ORIENT_HORIZONTAL, 3);
      queue_block(block);
    end

    $display("CASE invalid references");
    block = new(7, 0, 1'b1, 1'b0, 2'd0, 1'b1);
    block.add(-56, 0);
    block.add(-40, 8);
    block.random_original(source);
    queue_block(block);
    block = new(0, 7, 1'b0, 1'b1, 2'd0, 1'b1);
    block.add(0, -56);
    block.add(8, -40);
    block.random_original(source);
    queue_block(block);
    block = new(2, 2, 1'b1, 1'b1, 2'd0, 1'b0);
    block.add_at(-32, 16);
    block.add_at(-8, 16);
    block.add_at(0, 0);
    copy_candidate(block, 0, ORIENT_PLAIN, 0);
    queue_block(block);
    block = new(2, 2, 1'b1, 1'b1, 2'd2, 1'b1);
    block.add_at(0, 0);
    block.add_at(-32, 8);
    block.random_original(source);
    queue_block(block);
    block = new(2, 2, 1'b1, 1'b1, 2'd1, 1'b1);
    block.add_at(0, 0);
    block.add_at(-32, 8);
    block.add_at(-8, 16);
    copy_candidate(block, 1, ORIENT_PLAIN, 2);
    queue_block(block);
    block = new(3, 3, 1'b0, 1'b1, 2'd0, 1'b1);
    block.add(0, 5);
    block.add(5, 0);
    block.add(3, 7);
    block.add(0, -5);
    copy_candidate(block, 0, ORIENT_VERTICAL, 1);
    queue_block(block);
    drain();

    $display("CASE odd CTU index with a partly written window");
    queue_ctu(2'd1, 0, 23, 0, 2);
    wait_writes();
    for (int size = 0; size < 4; size++) begin
      block = new(source.below(4), source.below(4), size % 2 == 1, size >= 2, 2'd1, 1'b1);
      for (int offset = 0; offset < 4; offset++) begin
        block.add_at(offset - block.width() + 1 + 2 * offset, block.y());
      end
      block.add_at(48, 8);
      block.add_at(8, 48);
      block.add_at(40, 40);
      block.add_at(-64, 48);
      copy_candidate(block, source.below(4), ORIENT_HORIZONTAL, 2);
      queue_block(block);
    end
    queue_random_blocks(2'd1, 1'b1, 6, 75);
    queue_ctu(2'd1, 24, 31, 0, 3);
    queue_ctu(2'd1, 0, 23, 3, 3);
    queue_random_blocks(2'd1, 1'b1, 6, 75);
    drain();

    $display("CASE eighth candidate without last");
    axi_expect(ADDRESS_STATUS, 32'h0, 32'h2);
    block = new(1, 1, 1'b1, 1'b1, 2'd1, 1'b1);
    for (int index = 0; index < 8; index++) add_random_candidate(block, 75, 1'b0);
    choose_original(block, 70, 4);
    queue_block(block);
    queue_block(random_block(2'd1, 1'b1, 0, 2, 75));
    wait_candidates();
    axi_expect(ADDRESS_STATUS, 32'h2, 32'h2);
    axi_write(ADDRESS_STATUS, 32'h2, 4'b1110);
    axi_expect(ADDRESS_STATUS, 32'h2, 32'h2);
    axi_write(ADDRESS_STATUS, 32'h1);
    axi_expect(ADDRESS_STATUS, 32'h2, 32'h2);
    axi_write(ADDRESS_STATUS, 32'h2);
    axi_expect(ADDRESS_STATUS, 32'h0, 32'h2);
    queue_block(random_block(2'd1, 1'b1, 3, 8, 75));
    wait_candidates();
    axi_expect(ADDRESS_STATUS, 32'h0, 32'h2);

    $display("CASE lambda");
    set_lambda(0);
    queue_random_blocks(2'd1, 1'b1, 3, 85);
    wait_candidates();
    set_lambda(1023);
    queue_random_blocks(2'd1, 1'b1, 3, 85);
    wait_candidates();
    axi_write(ADDRESS_LAMBDA, 32'h0000_0155, 4'b0001);
    queue_random_blocks(2'd1, 1'b1, 3, 85);
    wait_candidates();
    axi_write(ADDRESS_LAMBDA, 32'h0000_0255, 4'b0010);
    queue_random_blocks(2'd1, 1'b1, 3, 85);
    drain();
    read_counters();
  endtask

  // design-review findings
  task automatic case_r5_stale_halves();
    stimulus_block block;
    $display("CASE R5 stale halves: a CTU without candidates, then a CTU row start");
    queue_ctu(2'd0);
    wait_writes();
    queue_random_blocks(2'd0, 1'b0, 4, 90);
    queue_ctu(2'd1);
    wait_writes();
    drain();

    // CTU 2 before its writes, its half still holding CTU 0
    for (int size = 0; size < 4; size++) begin
      block = new(2, 2, size % 2 == 1, size >= 2, 2'd2, 1'b1);
      block.add_at(0, 0);
      block.add_at(16, 8);
      block.add_at(-32, 8);
      block.add_at(3 - block.width(), 16);
      block.add_at(block.x(), block.y());
      copy_candidate(block, 2, ORIENT_PLAIN, 2);
      queue_block(block);
    end
    wait_candidates();
    queue_ctu(2'd2, 0, 15);
    wait_writes();
    for (int size = 0; size < 4; size++) begin
      block = new(4, 4, size % 2 == 1, size >= 2, 2'd2, 1'b1);
      block.add_at(8, 0);
      block.add_at(8, 40);
      block.add_at(-20, 30);
      block.add_at(40, 20);
      block.add_at(-5, 8);
      copy_candidate(block, size == 0 ? 0 : 2, ORIENT_PLAIN, 2);
      queue_block(block);
    end
    wait_candidates();
    queue_ctu(2'd2, 16, 31);
    wait_writes();

    // CTU 3 at a row start, before its writes
    for (int left = 0; left < 2; left++) begin
      for (int size = 0; size < 4; size++) begin
        block = new(1, 3, size % 2 == 1, size >= 2, 2'd3, left[0]);
        block.add_at(-32, 0);
        block.add_at(-40, block.y());
        block.add_at(8, 8);
        block.add_at(-6, 20);
        copy_candidate(block, 0, ORIENT_PLAIN, 2);
        queue_block(block);
      end
    end
    wait_candidates();
    queue_ctu(2'd3);
    wait_writes();
    for (int left = 0; left < 2; left++) begin
      for (int size = 0; size < 4; size++) begin
        block = new(3, 3, size % 2 == 1, size >= 2, 2'd3, left[0]);
        block.add_at(-32, 0);
        block.add_at(8, 8);
        block.add_at(-6, 20);
        block.add_at(-40, block.y());
        copy_candidate(block, left == 0 ? 1 : 0, left == 0 ? ORIENT_PLAIN : ORIENT_HORIZONTAL, 2);
        queue_block(block);
      end
    end
    drain();
  endtask

  task automatic case_r1_eight_row_blocks();
    $display("CASE R1 8-row blocks back to back, and after 16-row blocks");
    cand_gap = 0;
    orig_gap = 0;
    for (int index = 0; index < 8; index++) begin
      queue_block(random_block(2'd3, 1'b1, source.below(2), index < 2 ? 8 : source.between(1, 8), 85));
    end
    for (int index = 0; index < 8; index++) begin
      queue_block(random_block(2'd3, 1'b1, 2 + source.below(2), source.between(1, 8), 85));
      queue_block(random_block(2'd3, 1'b1, source.below(2), source.between(1, 8), 85));
    end
    drain();
  endtask

  task automatic case_r3_vertical_odd_rows();
    stimulus_block block;
    int high;
    $display("CASE R3 vertical flips from odd start rows");
    block = new(2, 4, 1'b1, 1'b1, 2'd3, 1'b1);
    block.add(0, -17);
    copy_candidate(block, 0, ORIENT_VERTICAL, 0);
    queue_block(block);
    block = new(2, 2, 1'b1, 1'b0, 2'd3, 1'b1);
    block.add(0, -9);
    copy_candidate(block, 0, ORIENT_VERTICAL, 0);
    queue_block(block);
    block = new(2, 4, 1'b1, 1'b1, 2'd3, 1'b1);
    block.add(0, -17);
    block.add(0, -1);
    block.add(0, -31);
    block.add(0, -3);
    block.random_original(source);
    queue_block(block);
    block = new(2, 2, 1'b1, 1'b0, 2'd3, 1'b1);
    block.add(0, -9);
    block.add(0, -1);
    block.add(0, -15);
    block.add(0, 7);
    block.random_original(source);
    queue_block(block);
    for (int size = 0; size < 4; size++) begin
      block = new(3, 3, size % 2 == 1, size >= 2, 2'd3, 1'b1);
      high = (39 - block.height()) / 2;
      for (int index = 0; index < 4; index++) block.add(0, 2 * source.between(-12, high) + 1);
      copy_candidate(block, source.below(4), ORIENT_VERTICAL, 3);
      queue_block(block);
    end
    drain();
  endtask

  task automatic case_r4_last_pass_winner();
    $display("CASE R4 back-to-back blocks won in their last pass");
    cand_gap = 0;
    orig_gap = 0;
    for (int round = 0; round < 2; round++) begin
      pred_ready_percent = round == 0 ? 100 : 50;
      for (int orient = 0; orient < 3; orient++) begin
        queue_block(winner_block(2'd3, 1'b1, source.below(7), source.below(7), 1'b1, 1'b1, 8, 7, orient));
      end
      for (int orient = 0; orient < 3; orient++) begin
        queue_block(winner_block(2'd3, 1'b1, source.below(8), source.below(8), 1'b0, 1'b0, 8, 7, orient));
      end
      queue_block(winner_block(2'd3, 1'b1, source.below(7), source.below(7), 1'b1, 1'b1, 6, 5, ORIENT_VERTICAL));
      queue_block(winner_block(2'd3, 1'b1, source.below(8), source.below(7), 1'b0, 1'b1, 3, 2, ORIENT_VERTICAL));
      queue_block(winner_block(2'd3, 1'b1, source.below(7), source.below(8), 1'b1, 1'b0, 8, 7, ORIENT_HORIZONTAL));
    end
    drain();
    pred_ready_percent = 100;
  endtask

  // the model's verdict on one candidate, against what the case was built for
  function automatic void expect_validity(int serial, int index, bit plain, bit horizontal, bit vertical);
    block_model block;
    block = modelled[serial];
    if (block.valid[index][0] != plain || block.valid[index][1] != horizontal || block.valid[index][2] != vertical) begin
      fail($sformatf("bench: block %0d candidate %0d judged %0d%0d%0d by the model, the case expects %0d%0d%0d",
                     serial, index, block.valid[index][0], block.valid[index][1], block.valid[index][2],
                     plain, horizontal, vertical));
    end
  endfunction

  // CTUs 4, 5 and 6 of the count; the first write of CTU 6 replaces CTU 4 in half 0
  task automatic case_r14_first_write_after_prediction();
    stimulus_block block;
    bit [255:0] rows [8];
    block_model model;
    int serial;
    $display("CASE R14 first write of CTU 6 held back until the last prediction row pair of a CTU 5 block reading CTU 4");
    drain();
    for (int pair = 0; pair < 8; pair++) begin
      rows[pair] = source.row_pair();
      queue_write(2'd0, pair, 0, rows[pair]);
    end
    queue_ctu(2'd0, 0, 7, 1, 3);
    queue_ctu(2'd0, 8, 31);
    queue_random_blocks(2'd0, 1'b1, 4, 80);
    queue_ctu(2'd1);
    queue_random_blocks(2'd1, 1'b1, 4, 80);
    drain();

    // last block of CTU 5, 16x16 at (48, 48), reading columns -64 to -49 and rows 0 to 15
    pred_ready_percent = 0;
    block = new(6, 6, 1'b1, 1'b1, 2'd1, 1'b1);
    block.add(-112, -48);
    for (int count = 0; count < 3; count++) add_random_candidate(block, 80);
    copy_candidate(block, 0, ORIENT_PLAIN, 0);
    queue_block(block);
    serial = block.serial;
    while (!results_left.exists(serial) || results_left[serial] > 0 || !costed[serial]) @(negedge clk);
    if (pairs_left[serial] != 8) fail("bench: prediction row pairs taken while pred_ready was low");

    queue_write(2'd2, 0, 0, source.row_pair());
    repeat (60) begin
      @(negedge clk);
      if (recon_valid) fail("bench: the first write of CTU 6 offered before the prediction of the CTU 5 block");
    end
    if (!pred_valid) fail("no prediction row pair offered while pred_ready was held low");
    pred_ready_percent = 100;
    wait_complete(serial);
    wait_writes();
    if (last_write_edge <= complete_edge[serial]) fail("bench: the first write of CTU 6 taken before the last prediction row pair");

    model = modelled[serial];
    expect_validity(serial, 0, 1'b1, 1'b0, 1'b0);
    if (model.winner() != 0) fail("bench: the CTU 4 reference did not win its block");
    for (int pair = 0; pair < 8; pair++) begin
      if (model.prediction(pair) != rows[pair]) fail($sformatf("bench: prediction row pair %0d is not CTU 4's samples", pair));
    end

    // the rest of CTU 6, with blocks reading CTU 5
    queue_ctu(2'd2, 0, 0, 1, 3);
    queue_ctu(2'd2, 1, 31);
    queue_random_blocks(2'd2, 1'b1, 4, 80);
    drain();
  endtask

  // CTU 7 of the count, index 3 in half 1
  task automatic case_r16_write_strobes();
    bit [1:0] ctu;
    stimulus_block block;
    $display("CASE R16 write strobes: block A at (0, 0) written with 01, block B at (8, 0) reading it");
    drain();
    ctu = 2'd3;
    for (int pair = 0; pair < 4; pair++) queue_write(ctu, pair, 0, source.row_pair(), 2'b01);
    wait_writes();
    block = new(1, 0, 1'b0, 1'b0, ctu, 1'b0);
    block.add(-8, 0);
    block.add(-4, 0);
    block.add(0, 0);
    copy_candidate(block, 0, ORIENT_PLAIN, 2);
    queue_block(block);
    drain();
    expect_validity(block.serial, 0, 1'b1, 1'b1, 1'b0);
    expect_validity(block.serial, 1, 1'b0, 1'b0, 1'b0);
    expect_validity(block.serial, 2, 1'b0, 1'b0, 1'b0);

    $display("CASE R16 write strobes: block B's half-patches written with 10");
    for (int pair = 0; pair < 4; pair++) queue_write(ctu, pair, 0, source.row_pair(), 2'b10);
    wait_writes();
    block = new(1, 0, 1'b0, 1'b0, ctu, 1'b0);
    block.add(-4, 0);
    block.add(-8, 0);
    block.add(0, 0);
    copy_candidate(block, 0, ORIENT_HORIZONTAL, 2);
    queue_block(block);
    block = new(2, 0, 1'b1, 1'b0, ctu, 1'b0);
    block.add(-16, 0);
    block.add(-12, 0);
    copy_candidate(block, 0, ORIENT_PLAIN, 2);
    queue_block(block);
    drain();
    expect_validity(block.serial - 1, 0, 1'b1, 1'b1, 1'b0);
    expect_validity(block.serial, 0, 1'b1, 1'b1, 1'b0);
    expect_validity(block.serial, 1, 1'b0, 1'b0, 1'b0);

    // rows 16 to 23: columns 40 to 47 with 10, 48 to 63 with 11, 16 to 31 with 00
    $display("CASE R16 write strobes: 10 alone, 11 and 00");
    for (int pair = 8; pair < 12; pair++) begin
      queue_write(ctu, pair, 2, source.row_pair(), 2'b10);
      queue_write(ctu, pair, 3, source.row_pair(), 2'b11);
      queue_write(ctu, pair, 1, source.row_pair(), 2'b00);
    end
    wait_writes();
    block = new(4, 2, 1'b0, 1'b0, ctu, 1'b0);
    block.add_at(40, 16);
    block.add_at(32, 16);
    block.add_at(36, 16);
    block.add_at(44, 16);
    block.add_at(48, 16);
    block.add_at(56, 16);
    block.add_at(16, 16);
    block.add_at(24, 16);
    copy_candidate(block, 3, ORIENT_PLAIN, 2);
    queue_block(block);
    drain();
    for (int index = 0; index < 8; index++) begin
      bit valid;
      valid = index == 0 || index == 3 || index == 4 || index == 5;
      expect_validity(block.serial, index, valid, valid, 1'b0);
    end

    // samples and map stay as they were, and the half keeps its CTU index
    $display("CASE R16 write strobes: 00 over written samples, and 00 of the next CTU of the half");
    for (int pair = 8; pair < 12; pair++) queue_write(ctu, pair, 3, source.row_pair(), 2'b00);
    queue_write(ctu ^ 2'd2, 0, 0, source.row_pair(), 2'b00);
    wait_writes();
    if (window.held[1] != ctu) fail("bench: a write with no strobe moved the CTU index of half 1");
    block = new(0, 3, 1'b1, 1'b0, ctu, 1'b0);
    block.add_at(48, 16);
    block.add_at(0, 0);
    block.add_at(16, 16);
    copy_candidate(block, 0, ORIENT_PLAIN, 0);
    queue_block(block);
    drain();
    expect_validity(block.serial, 0, 1'b1, 1'b0, 1'b0);
    expect_validity(block.serial, 1, 1'b1, 1'b0, 1'b1);
    expect_validity(block.serial, 2, 1'b0, 1'b0, 1'b0);
    if (modelled[block.serial].winner() != 0) fail("bench: the reference under the writes with no strobe did not win");
  endtask

  // a 1920x1080 picture is 30 CTUs by 17 rows; the count restarts at a core reset and nowhere else
  task automatic case_r15_picture_boundary();
    int area_x [4];
    int area_y [4];
    stimulus_block block;
    bit [1:0] ctu;
    bit left;
    int unit;
    int top;
    $display("CASE R15 CTU index running through a picture of 510 CTUs");
    drain();
    core_reset(8, source.between(1, period_ps - 1), 1'b0);
    for (int count = 0; count < 510; count++) begin
      ctu = 2'(count);
      left = count % 30 != 0;

      // one 8x8 area for each CTU; CTU 508 writes the area that the next picture's first candidate reads
      unit = count == 508 ? 2 : source.below(8);
      top = count == 508 ? 0 : 4 * source.below(8);
      area_x[ctu] = 8 * unit;
      area_y[ctu] = 2 * top;
      for (int pair = top; pair < top + 4; pair++) begin
        queue_write(ctu, pair, unit / 2, source.row_pair(), unit % 2 == 0 ? 2'b01 : 2'b10);
      end

      // its own area, the left CTU's, and the area of the CTU two back, sent once the CTU is written
      if (count % 8 == 7 || count % 30 == 0) begin
        wait_writes();
        block = new(source.below(8), source.below(8), 1'b0, 1'b0, ctu, left);
        block.add_at(area_x[ctu], area_y[ctu]);
        if (count > 0) block.add_at(area_x[ctu - 2'd1] - 64, area_y[ctu - 2'd1]);
        if (count > 1) block.add_at(area_x[ctu ^ 2'd2], area_y[ctu ^ 2'd2]);
        copy_candidate(block, source.below(block.count), ORIENT_PLAIN, 2);
        queue_block(block);
      end
    end
    drain();
    if (window.held[0] != 2'd0 || !window.area_reconstructed(2'd0, 1'b0, 16, 0, 8, 8)) begin
      fail("bench: CTU 508 does not hold the area that the next picture's first candidate reads");
    end

    // CTU 510 has index 2 and no left neighbour; its candidate reads columns 16 to 23 of rows 0 to 7
    $display("CASE R15 first CTU of the next picture, before its writes and while other patches are written");
    ctu = 2'(510);
    for (int step = 0; step < 6; step++) begin
      case (step)
        1: queue_write(ctu, 0, 0, source.row_pair());
        2: queue_write(ctu, 1, 1, source.row_pair(), 2'b10);
        3: queue_write(ctu, 4, 1, source.row_pair());
        4: queue_write(ctu, 2, 1, source.row_pair(), 2'b00);
        5: for (int pair = 0; pair < 4; pair++) queue_write(ctu, pair, 1, source.row_pair(), 2'b01);
        default: ;
      endcase
      wait_writes();
      block = new(0, 0, 1'b0, 1'b0, ctu, 1'b0);
      block.add(16, 0);
      if (step == 5) copy_candidate(block, 0, ORIENT_HORIZONTAL, 2);
      else block.random_original(source);
      queue_block(block);
      drain();
      expect_validity(block.serial, 0, step == 5, step == 5, 1'b0);
    end
  endtask

  task automatic test_review();
    enable_engine();
    case_r5_stale_halves();
    case_r1_eight_row_blocks();
    case_r3_vertical_odd_rows();
    case_r4_last_pass_winner();
    case_r14_first_write_after_prediction();
    case_r16_write_strobes();
    case_r15_picture_boundary();
  endtask

  task automatic test_writes();
    stimulus_block block;
    enable_engine();

    $display("CASE writes between passes");
    queue_ctu(2'd0, 0, 15);
    wait_writes();
    write_gap = 60;
    queue_ctu(2'd0, 16, 31);
    for (int index = 0; index < 12; index++) begin
      block = new(source.below(7), 4 + source.below(3), 1'b1, 1'b1, 2'd0, 1'b0);
      for (int count = 0; count < 8; count++) begin
        if (count % 3 == 2) block.add_at(source.between(0, 48), source.between(32, 48));
        else add_random_candidate(block, 90);
      end
      choose_original(block, 80, 4);
      queue_block(block);
    end
    drain();
    write_gap = 0;

    $display("CASE write and candidate in one cycle");
    for (int trial = 0; trial < 8; trial++) begin
      for (int pair = 1; pair < 4; pair++) queue_write(2'd1, 4 * trial + pair, 0, source.row_pair());
      wait_writes();
      cycles(trial % 3);
      block = new(7, 7, 1'b0, 1'b0, 2'd1, 1'b0);
      for (int count = 0; count < 8; count++) block.add_at(source.below(9), 8 * trial);
      block.random_original(source);
      if (trial < 4) begin
        queue_block(block);
        queue_write(2'd1, 4 * trial, 0, source.row_pair());
      end else begin
        queue_write(2'd1, 4 * trial, 0, source.row_pair());
        cycles(trial - 4);
        queue_block(block);
      end
      drain();
    end
    queue_ctu(2'd1, 0, 31, 1, 3);
    wait_writes();

    $display("CASE CTU sequence with interleaved writes");
    for (int step = 0; step < 5; step++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        queue_ctu(2'(step + 2), 8 * chunk, 8 * chunk + 7);
        queue_random_blocks(2'(step + 2), 1'b1, 3, 75);
        write_gap = source.below(50);
        cycles(source.between(20, 80));
      end
    end
    drain();
    write_gap = 0;

    $display("CASE writes back to back");
    queue_ctu(2'd3);
    drain();
    read_counters();
    // one unmarked unit in each reference, so every unit of both halves decides a result
    $display("CASE map units one by one");
    drain();
    for (int round = 0; round < 8; round++) begin
      bit [1:0] ctu;
      int phase;
      int references[$];
      ctu = window.held[round % 2] ^ 2'd2;
      phase = round / 2;
      for (int pair = 0; pair < 32; pair++) begin
        for (int column = 0; column < 4; column++) begin
          if (pair % 4 != phase) queue_write(ctu, pair, column, source.row_pair());
          else references.push_back(4 * pair + column);
        end
      end
      wait_writes();
      while (references.size() > 0) begin
        block = new(source.below(8), source.below(8), 1'b0, 1'b0, ctu, 1'b0);
        for (int count = 0; count < 8 && references.size() > 0; count++) begin
          int unit;
          int top;
          unit = references.pop_front();
          top = 2 * (unit / 4) - 2 * source.below(4);
          if (top < 0) top = 0;
          if (top > 56) top = 56;
          block.add_at(16 * (unit % 4) + 8 * source.below(2), top, references.size() == 0 || count == 7);
        end
        block.random_original(source);
        queue_block(block);
      end
      drain();
      for (int pair = phase; pair < 32; pair += 4) begin
        for (int column = 0; column < 4; column++) queue_write(ctu, pair, column, source.row_pair());
      end
      wait_writes();
    end
  endtask

  task automatic test_backpressure();
    int unsigned writes_before;
    enable_engine();
    queue_ctu(2'd0);
    queue_ctu(2'd3, 0, 23);
    wait_writes();

    $display("CASE long stall on both outputs");
    res_ready_percent = 0;
    pred_ready_percent = 0;
    queue_random_blocks(2'd0, 1'b1, 30, 80);
    cycles(400);
    expect_busy(1'b1);
    if (!res_valid) fail("no result offered after 400 cycles of queued blocks");
    writes_before = counter_value[COUNT_WRITES];
    queue_ctu(2'd3, 24, 31);
    cycles(200);
    if (write_queue.size() > 0 || recon_valid) fail("reconstruction writes not accepted while the outputs were blocked");
    if (counter_value[COUNT_WRITES] != writes_before + 32) fail("bench: write count during the stall");
    expect_busy(1'b1);
    res_ready_percent = 100;
    cycles(300);
    pred_ready_percent = 100;
    cycles(200);
    res_ready_percent = 0;
    cycles(300);
    res_ready_percent = 100;
    drain();
    cycles(10);
    expect_busy(1'b0);

    $display("CASE random backpressure");
    for (int round = 0; round < 3; round++) begin
      res_ready_percent = round == 0 ? 5 : round == 1 ? 30 : 70;
      pred_ready_percent = round == 0 ? 60 : round == 1 ? 10 : 50;
      cand_gap = 10 * round;
      orig_gap = 5 * round;
      queue_random_blocks(2'd0, 1'b1, 12, 80);
      drain();
    end
    res_ready_percent = 100;
    pred_ready_percent = 100;
    cycles(10);
    expect_busy(1'b0);
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    int waited;
    bit read_done;
    enable_engine();
    set_lambda(40);
    for (int round = 0; round < 8; round++) begin
      $display("CASE R17 core reset in mid-traffic, round %0d", round);
      queue_ctu(2'(round), 0, 15);
      wait_writes();
      offer_ctu = 2'(round);
      queue_ctu(2'(round), 16, 31);
      queue_random_blocks(2'(round), 1'b0, 10, 85);
      res_ready_percent = round % 4 == 1 ? 0 : round % 4 == 3 ? 30 : 100;
      pred_ready_percent = round % 4 == 2 ? 0 : round % 4 == 3 ? 50 : 100;
      write_gap = round % 2 == 0 ? 40 : 0;
      cycles(source.between(20, 160));
      read_done = 1'b0;
      if (round % 2 == 1) begin
        // a read whose response waits across the reset
        rready_percent = 0;
        fork
          begin
            axi_read(ADDRESS_CANDIDATES, data);
            read_done = 1'b1;
          end
        join_none
        while (!read_outstanding) @(negedge clk);
      end
      if (round < 5) begin
        // the fall lands while the round's chosen output is high
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (!(round == 0 ? cand_ready : round == 1 ? orig_ready : round == 2 ? recon_ready
                     : round == 3 ? res_valid : pred_valid) && waited < 2000);
        #((period_ps / 10 + 20 * round) * 1ps);
        core_reset_now(8 + round % 3, 1'b1, source.below(period_ps));
      end else begin
        core_reset(8 + round % 3, source.between(1, period_ps - 1), 1'b1, source.below(period_ps));
      end
      check_discarded_write();
      rready_percent = 100;
      if (round % 2 == 1) begin
        while (!read_done) @(negedge clk);
      end
      axi_expect(ADDRESS_LAMBDA, 32'd40);
      axi_expect(ADDRESS_CTRL, 32'd1);
      read_counters();
      res_ready_percent = 100;
      pred_ready_percent = 100;
      write_gap = 0;
      drain();
      read_counters();
    end
    $display("NOTE outputs high at the falls of rst_n: cand_ready orig_ready recon_ready res_valid pred_valid = %05b", core_fall_outputs);
    $display("NOTE transfers at edges 1 and 2 of the core reset: candidate row-pair write result prediction = %05b, %0d discarded writes checked",
             discarded_kinds, discard_checks);
    if (core_fall_outputs != 5'b11111) fail("rst_n never fell while one of the core's ready or valid outputs was high");
    if (discarded_kinds[4:2] != 3'b111) fail("no candidate, row pair or write was taken at edge 1 or 2 of a core reset");
    if (discard_checks == 0) fail("no write taken at edge 1 or 2 of a core reset was checked");

    case_map_reset_units();
  endtask

  // CTUs 0 and 1 after a core reset are written but for one row pair in four, and each 8x8
  // reference misses exactly one unit, so every unit that the reset clears decides a result
  task automatic case_map_reset_units();
    stimulus_block block;
    int references[$];
    int unit;
    int top;
    $display("CASE core reset clears every unit of both map halves");
    for (int phase = 0; phase < 4; phase++) begin
      drain();
      core_reset(8, source.between(1, period_ps - 1), 1'b0, source.below(period_ps));
      for (int half = 0; half < 2; half++) begin
        for (int pair = 0; pair < 32; pair++) begin
          if (pair % 4 == phase) continue;
          for (int column = 0; column < 4; column++) queue_write(2'(half), pair, column, source.row_pair());
        end
      end
      wait_writes();
      for (int half = 0; half < 2; half++) begin
        for (int pair = phase; pair < 32; pair += 4) begin
          for (int column = 0; column < 8; column++) references.push_back(8 * pair + column);
        end
        while (references.size() > 0) begin
          block = new(source.below(8), source.below(8), 1'b0, 1'b0, 2'(half), 1'b0);
          for (int count = 0; count < 8 && references.size() > 0; count++) begin
            unit = references.pop_front();
            top = unit / 8 - source.below(4);
            if (top < 0) top = 0;
            if (top > 28) top = 28;
            block.add_at(8 * (unit % 8), 2 * top, references.size() == 0 || count == 7);
          end
          block.random_original(source);
          queue_block(block);
        end
      end
      drain();
    end
  endtask

  task automatic test_reset_axi();
    bit [31:0] data;
    int started;
    bit done;
    stimulus_block block;
    enable_engine();
    queue_ctu(2'd0);
    queue_ctu(2'd3);
    wait_writes();
    for (int scenario = 0; scenario < 5; scenario++) begin
      $display("CASE R9 register reset in mid-handshake, scenario %0d", scenario);
      set_lambda(70 + scenario);
      if (scenario == 0) begin
        block = new(1, 1, 1'b1, 1'b1, 2'd0, 1'b1);
        for (int index = 0; index < 8; index++) add_random_candidate(block, 80, 1'b0);
        block.random_original(source);
        queue_block(block);
      end
      queue_random_blocks(2'd0, 1'b1, 6, 85);
      res_ready_percent = scenario == 3 ? 20 : 100;
      cycles(source.between(30, 60));

      // started blocks run on, new ones wait for the reset to settle
      cand_pause = 1'b1;
      while (cand_valid && cand_position == 0) @(negedge clk);
      done = 1'b0;
      case (scenario)
        0, 4: begin
          bready_percent = 0;
          fork
            begin
              axi_write(ADDRESS_LAMBDA, 32'd99);
              done = 1'b1;
            end
          join_none
          while (!s_axi_bvalid) @(negedge clk);
          cycles(3);
        end
        1: begin
          rready_percent = 0;
          fork
            begin
              axi_read(ADDRESS_STATUS, data);
              done = 1'b1;
            end
          join_none
          while (!s_axi_rvalid) @(negedge clk);
          cycles(2);
        end
        2: begin
          @(negedge clk);
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = ADDRESS_LAMBDA;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = 32'd123;
          s_axi_wstrb = 4'hF;
          #((period_ps / 5) * 1ps);
        end
        default: begin
          @(negedge clk);
          s_axi_arvalid = 1'b1;
          s_axi_araddr = ADDRESS_WRITES;
          #((period_ps / 5) * 1ps);
        end
      endcase
      if (scenario >= 2) begin
        axi_reset_now(4 + scenario % 2, 1'b1);
      end else begin
        @(posedge clk);
        #((period_ps * (3 + 4 * scenario) / 10) * 1ps);
        axi_reset_now(4, 1'b1);
      end
      if (scenario <= 1 || scenario == 4) begin
        while (!done) @(negedge clk);
      end
      axi_expect(ADDRESS_STATUS, scenario == 0 ? 32'h2 : 32'h0, 32'h2);

      // a new block waits for enable
      started = started_blocks;
      cand_pause = 1'b0;
      block = random_block(2'd0, 1'b1, 3, 3, 85);
      queue_block(block);
      cycles(40);
      if (started_blocks != started) fail("a new block started while CTRL.enable was clear");
      set_enable(1'b1);
      wait_candidates();
      if (scenario == 0) axi_write(ADDRESS_STATUS, 32'h2);
      res_ready_percent = 100;
      drain();
      read_counters();
    end
    $display("NOTE outputs high at the falls of axi_rst_n: awready wready arready bvalid rvalid = %05b", axi_fall_outputs);
    if (axi_fall_outputs[1:0] != 2'b11) fail("axi_rst_n never fell while a response was waiting");
  endtask

  task automatic test_reset_min();
    bit [31:0] data;
    bit done;
    stimulus_block block;
    int writes;

    $display("CASE both resets together at their minimum from the power-on state");
    while (!offered_read_done) @(negedge clk);
    axi_expect(ADDRESS_ID, ID_VALUE);
    for (int index = REG_ID; index <= REG_WRITES; index++) begin
      axi_expect(12'(4 * index), index == REG_WRITES ? 32'd1 : register_reset(index));
    end
    enable_engine();
    queue_ctu(2'd0, 0, 15);
    queue_random_blocks(2'd0, 1'b0, 3, 80);
    drain();
    writes = 64;

    $display("CASE R17 core reset at its minimum around counter reads");
    for (int phase = 0; phase < 8; phase++) begin
      queue_random_blocks(2'd0, 1'b0, 2, 60);
      queue_write(2'd0, 16 + phase, 0, source.row_pair());
      drain();
      axi_align();
      done = 1'b0;
      fork
        begin
          axi_read(phase % 2 == 0 ? ADDRESS_CANDIDATES : ADDRESS_STATUS, data);
          done = 1'b1;
        end
      join_none
      #((period_ps * (2 + 5 * phase) / 10) * 1ps);
      core_reset_now(8, 1'b1);
      while (!done) @(negedge clk);
      read_counters();
      // reads across the rise, with events from the first cycles after it
      @(posedge clk);
      #((period_ps * 3 / 10) * 1ps);
      rst_n = 1'b0;
      fork
        begin
          #((8 * period_ps - 1) * 1ps);
          rst_n = 1'b1;
        end
        begin
          wait_core_reset_acts();
          queue_random_blocks(2'd0, 1'b0, 1, 50);
          queue_write(2'd0, 24 + phase, 1, source.row_pair());
        end
        begin
          cycles(4 + phase);
          axi_read(ADDRESS_WRITES, data);
          axi_read(ADDRESS_CANDIDATES, data);
          axi_read(ADDRESS_BLOCKS, data);
        end
      join
      drain();
    end

    $display("CASE register reset at its minimum around register writes");
    for (int phase = 0; phase < 8; phase++) begin
      queue_random_blocks(2'd0, 1'b0, 2, 60);
      cycles(10);
      cand_pause = 1'b1;
      while (cand_valid && cand_position == 0) @(negedge clk);
      axi_align();
      done = 1'b0;
      fork
        begin
          axi_write(ADDRESS_LAMBDA, 32'd100 + phase);
          done = 1'b1;
        end
      join_none
      #((period_ps * (2 + 5 * phase) / 10) * 1ps);
      axi_fall_outputs |= {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
      axi_rst_n = 1'b0;
      #(1ps);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("a register port ready or valid output stayed high as axi_rst_n fell");
      end
      fork
        #((8 * period_ps + (phase % 2) * period_ps / 2 - 1) * 1ps) axi_rst_n = 1'b1;
      join_none
      while (!done) @(negedge clk);
      axi_write(ADDRESS_LAMBDA, 32'd200 + phase);
      while (!axi_rst_n) @(negedge clk);
      axi_expect(ADDRESS_LAMBDA, 32'd200 + phase);
      axi_expect(ADDRESS_CTRL, 32'd0);
      cand_pause = 1'b0;
      enable_engine();
      drain();
    end

    $display("CASE both resets together at their minimum in mid-traffic");
    for (int variant = 0; variant < 4; variant++) begin
      queue_random_blocks(2'd0, 1'b0, 4, 60);
      cycles(20 + 7 * variant);
      cand_pause = 1'b1;
      while (cand_valid && cand_position == 0) @(negedge clk);
      @(posedge clk);
      #((period_ps * (1 + 2 * variant) / 10) * 1ps);
      fork
        begin
          #((variant % 2) * period_ps * 1ps);
          core_reset_now(8, 1'b0);
        end
        begin
          #(((variant + 1) % 2) * period_ps * 1ps);
          axi_reset_now(4, 1'b0);
        end
        begin
          cycles(3);
          wait_core_reset_acts();
          queue_write(2'd1, variant, 0, source.row_pair());
          axi_read(ADDRESS_ID, data);
        end
      join
      cand_pause = 1'b0;
      axi_expect(ADDRESS_CTRL, 32'd0);
      for (int index = REG_ID; index <= REG_WRITES; index++) axi_read(12'(4 * index), data);
      enable_engine();
      queue_random_blocks(2'd1, 1'b0, 2, 60);
      drain();
    end
  endtask

  // a tenth of a period after rising edge number target of clk, clear of the monitor and the producers
  task automatic after_edge(longint target);
    if (cycle >= target) fail($sformatf("bench: edge %0d already passed at edge %0d", target, cycle));
    while (cycle < target) begin
      @(posedge clk);
      #((period_ps / 10) * 1ps);
    end
  endtask

  // STATUS reads with s_axi_arvalid held high from just after edge start; with every response taken
  // at once the first is accepted at edge start+3 (start+1 an axi_clk edge) and the others 6 edges apart
  longint status_read_edges[$];
  bit [31:0] status_read_values[$];

  task automatic status_read_train(longint start, int count);
    int accepts;
    int transfers;
    int waited;
    after_edge(start);
    s_axi_araddr = ADDRESS_STATUS;
    s_axi_arvalid = 1'b1;
    waited = 0;
    for (int index = 0; index < count; index++) begin
      accepts = axi_read_accepts;
      transfers = axi_r_transfers;
      while (axi_read_accepts == accepts) begin
        @(negedge clk);
        waited++;
        if (waited > 400) fail("STATUS read of a train never accepted");
      end
      if (index == count - 1) s_axi_arvalid = 1'b0;
      while (axi_r_transfers == transfers) begin
        @(negedge clk);
        waited++;
        if (waited > 400) fail("read response of a STATUS train never transferred");
      end
      status_read_edges.push_back(axi_last_read_edge);
      status_read_values.push_back(axi_last_rdata);
    end
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int started;
    bit done;
    stimulus_block block;
    int unsigned blocks;
    int unsigned candidates;
    int unsigned writes;
    longint write_edge;

    $display("CASE R7 identification and reset values");
    axi_expect(ADDRESS_ID, ID_VALUE);
    axi_expect(ADDRESS_ID, LANES, 32'hF);
    for (int index = REG_ID; index <= REG_WRITES; index++) axi_expect(12'(4 * index), register_reset(index));

    $display("CASE register writes and strobes");
    axi_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    axi_expect(ADDRESS_CTRL, 32'h1);
    axi_write(ADDRESS_CTRL, 32'h0, 4'b0000);
    axi_expect(ADDRESS_CTRL, 32'h1);
    axi_write(ADDRESS_CTRL, 32'h0, 4'b1110);
    axi_expect(ADDRESS_CTRL, 32'h1);
    axi_write(ADDRESS_CTRL, 32'hFFFF_FF00, 4'b0001);
    axi_expect(ADDRESS_CTRL, 32'h0);
    axi_write(ADDRESS_LAMBDA, 32'hFFFF_FFFF);
    axi_expect(ADDRESS_LAMBDA, 32'h3FF);
    axi_write(ADDRESS_LAMBDA, 32'h0000_0012, 4'b0001);
    axi_expect(ADDRESS_LAMBDA, 32'h312);
    axi_write(ADDRESS_LAMBDA, 32'hFFFF_FE00, 4'b0010);
    axi_expect(ADDRESS_LAMBDA, 32'h212);
    axi_write(ADDRESS_LAMBDA, 32'h0000_0000, 4'b1100);
    axi_expect(ADDRESS_LAMBDA, 32'h212);
    axi_write(ADDRESS_LAMBDA | 12'h3, 32'h55);
    axi_expect(ADDRESS_LAMBDA | 12'h2, 32'h55);

    $display("CASE read-only registers and unmapped addresses");
    axi_write(ADDRESS_ID, 32'h0);
    axi_write(ADDRESS_BLOCKS, 32'h1234);
    axi_write(ADDRESS_CANDIDATES, 32'h1234);
    axi_write(ADDRESS_WRITES, 32'h1234);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 6; index++) begin
      bit [11:0] address;
      address = index == 0 ? 12'h01C : index == 1 ? 12'h020 : index == 2 ? 12'h100
              : index == 3 ? 12'h7FC : index == 4 ? 12'h800 : 12'hFFC;
      axi_write(address, 32'hFFFF_FFFF);
      if (axi_last_bresp != RESP_SLVERR) fail($sformatf("write to 0x%03h not answered with SLVERR", address));
      axi_read(address, data);
      if (axi_last_rresp != RESP_SLVERR || data != 0) fail($sformatf("read of 0x%03h not answered with SLVERR and zero", address));
    end
    for (int index = REG_ID; index <= REG_WRITES; index++) begin
      axi_expect(12'(4 * index), index == REG_LAMBDA ? 32'h55 : register_reset(index));
    end

    $display("CASE read and write in one cycle");
    axi_write_read(ADDRESS_LAMBDA, 32'h2A5, ADDRESS_LAMBDA, data);
    if (data != 32'h2A5) fail($sformatf("read offered with a write of LAMBDA returned 0x%08h", data));
    axi_write_read(ADDRESS_CTRL, 32'h1, ADDRESS_CTRL, data);
    if (data != 32'h1) fail($sformatf("read offered with a write of CTRL returned 0x%08h", data));
    axi_write_read(ADDRESS_LAMBDA, 32'h10, ADDRESS_CTRL, data);
    if (data != 32'h1) fail($sformatf("read of CTRL offered with a write of LAMBDA returned 0x%08h", data));

    $display("CASE register port readies");
    for (int skew = -4; skew <= 4; skew++) begin
      axi_write(ADDRESS_LAMBDA, 32'h100 + skew, 4'hF, skew);
      axi_expect(ADDRESS_LAMBDA, 32'h100 + skew);
    end
    for (int round = 0; round < 2; round++) begin
      bit [31:0] values [$];
      values.delete();
      for (int index = 0; index < 6; index++) values.push_back(32'h40 + 7 * index + round);
      bready_percent = round == 0 ? 100 : 30;
      rready_percent = round == 0 ? 100 : 30;
      axi_write_stream(6, ADDRESS_LAMBDA, values);
      axi_expect(ADDRESS_LAMBDA, values[5]);
      axi_read_stream(10, ADDRESS_ID);
      fork
        axi_write_stream(6, ADDRESS_CTRL, values);
        axi_read_stream(8, ADDRESS_CTRL);
      join
    end
    bready_percent = 100;
    rready_percent = 100;

    $display("CASE reads and writes while the other response waits");
    bready_percent = 0;
    done = 1'b0;
    fork
      begin
        axi_write(ADDRESS_LAMBDA, 32'h77);
        done = 1'b1;
      end
    join_none
    while (!s_axi_bvalid) @(negedge clk);
    axi_expect(ADDRESS_LAMBDA, 32'h77);
    bready_percent = 100;
    while (!done) @(negedge clk);
    rready_percent = 0;
    done = 1'b0;
    fork
      begin
        axi_read(ADDRESS_LAMBDA, data);
        done = 1'b1;
      end
    join_none
    while (!s_axi_rvalid) @(negedge clk);
    axi_write(ADDRESS_LAMBDA, 32'h99);
    cycles(4);
    rready_percent = 100;
    while (!done) @(negedge clk);
    if (data != 32'h77) fail($sformatf("read of LAMBDA waiting across a write returned 0x%08h", data));
    axi_expect(ADDRESS_LAMBDA, 32'h99);

    $display("CASE slow response readiness, reads and writes side by side");
    bready_percent = 25;
    rready_percent = 25;
    fork
      for (int index = 0; index < 16; index++) begin
        if (source.chance(40)) axi_write(ADDRESS_LAMBDA, source.next(), source.next(), source.between(-2, 2));
        else axi_write(12'(4 * source.below(10)), source.next() & 32'hFFFF_FFFD, source.next(), source.between(-2, 2));
      end
      for (int index = 0; index < 16; index++) begin
        bit [31:0] read_data;
        axi_read(12'(4 * source.below(10)), read_data);
      end
    join
    bready_percent = 100;
    rready_percent = 100;
    set_lambda(16);
    enable_engine();

    $display("CASE R8 writes and candidates in consecutive cycles, then counter reads");
    cand_gap = 0;
    orig_gap = 0;
    write_gap = 0;
    queue_ctu(2'd0, 0, 15);
    queue_ctu(2'd1, 0, 31);
    for (int index = 0; index < 16; index++) begin
      queue_block(random_block(2'd0, 1'b0, source.below(4), index % 8 + 1, 60));
    end
    for (int index = 0; index < 4; index++) begin
      cycles(source.between(5, 40));
      read_counters();
    end
    drain();
    blocks = 0;
    candidates = 0;
    for (int index = 0; index < 16; index++) begin
      blocks++;
      candidates += index % 8 + 1;
    end
    writes = 64 + 128;
    expect_counters(blocks, candidates, writes);

    $display("CASE enable");
    set_enable(1'b0);
    started = started_blocks;
    queue_block(random_block(2'd0, 1'b0, 3, 4, 60));
    cycles(60);
    if (started_blocks != started) fail("a block started while CTRL.enable was clear");
    set_enable(1'b1);
    wait_candidates();
    cand_gap = 85;
    block = random_block(2'd0, 1'b0, 3, 8, 60);
    queue_block(block);
    while (cand_position == 0) @(negedge clk);
    set_enable(1'b0);
    wait_candidates(400);
    cand_gap = 0;
    drain();
    set_enable(1'b1);
    expect_counters(blocks + 2, candidates + 12, writes);

    // a write accepted at the edge of a block's first candidate is not seen by that block
    $display("CASE lambda and enable at a block's first candidate");
    for (int shift = 0; shift < 6; shift++) begin
      drain();
      cand_pause = 1'b1;
      queue_block(random_block(2'd0, 1'b0, 3, 2, 80));
      axi_align();
      done = 1'b0;
      fork
        begin
          axi_write(ADDRESS_LAMBDA, 32'd500 + 100 * shift);
          done = 1'b1;
        end
      join_none
      // the candidate is first offered for edge 2 + shift, the write is accepted at edge 4
      #((shift * period_ps + period_ps / 10) * 1ps);
      cand_pause = 1'b0;
      while (!done) @(negedge clk);
      write_edge = axi_last_write_edge;
      drain();
      $display("NOTE LAMBDA written at edge %0d, block started at edge %0d with lambda %0d", write_edge,
               last_start_edge, modelled[next_serial - 1].lambda);
    end
    for (int shift = 0; shift < 8; shift++) begin
      drain();
      set_enable(shift % 2 == 0);
      cand_pause = 1'b1;
      queue_block(random_block(2'd0, 1'b0, 3, 2, 80));
      axi_align();
      done = 1'b0;
      fork
        begin
          set_enable(shift % 2 != 0);
          done = 1'b1;
        end
      join_none
      #(((shift / 2) * period_ps + period_ps / 10) * 1ps);
      cand_pause = 1'b0;
      while (!done) @(negedge clk);
      write_edge = axi_last_write_edge;
      set_enable(1'b1);
      drain();
      $display("NOTE CTRL.enable %0d written at edge %0d, block started at edge %0d", shift % 2 != 0, write_edge,
               last_start_edge);
    end
    drain();
    set_lambda(16);

    $display("CASE busy");
    res_ready_percent = 0;
    queue_block(random_block(2'd0, 1'b0, 3, 8, 60));
    cycles(100);
    expect_busy(1'b1);
    res_ready_percent = 100;
    drain();
    cycles(10);
    expect_busy(1'b0);
    case_busy_shared_edge();
    case_busy_last_prediction();
  endtask

  // block A's only result waits for res_ready until edge E, at which block B's first candidate is
  // accepted too; reads accepted from E-8 to E+8 see A's result or B's candidate in the engine
  task automatic case_busy_shared_edge();
    stimulus_block first;
    stimulus_block second;
    longint share_edge;
    int waited;
    int offset;
    string text;
    bit shared_plus_two;
    $display("CASE busy when a block's last result and the next block's first candidate share an edge");
    shared_plus_two = 1'b0;
    for (int round = 0; round < 3; round++) begin
      drain();
      res_ready_percent = 0;
      pred_ready_percent = 100;
      first = valid_block(2'd1, 1'b0, 0, 1);
      queue_block(first);
      waited = 0;
      while (!(costed.exists(first.serial) && costed[first.serial] && pairs_left[first.serial] == 0 && res_valid)) begin
        @(negedge clk);
        waited++;
        if (waited > 400) fail("bench: block A's prediction not taken, or its result not offered, while res_ready was low");
      end
      cand_pause = 1'b1;
      second = valid_block(2'd1, 1'b0, 0, 1);
      queue_block(second);
      cycles(4);

      // E is the seventh axi_clk edge from here; round r reads at E-4-2r, E+2-2r and E+8-2r
      axi_align();
      share_edge = cycle + 14;
      status_read_edges.delete();
      status_read_values.delete();
      fork
        status_read_train(share_edge - 7 - 2 * round, 3);
        begin
          after_edge(share_edge - 1);
          res_ready_percent = 100;
          cand_pause = 1'b0;
          after_edge(share_edge);
          res_ready_percent = 0;
        end
      join
      if (!first_result_edge.exists(first.serial) || first_result_edge[first.serial] != share_edge
          || last_start_edge != share_edge) begin
        fail($sformatf("bench: block A's result at edge %0d and block B's first candidate at edge %0d, both planned for edge %0d",
                       first_result_edge.exists(first.serial) ? first_result_edge[first.serial] : -1,
                       last_start_edge, share_edge));
      end
      text = "";
      foreach (status_read_edges[index]) begin
        offset = int'(status_read_edges[index] - share_edge);
        if (offset == 2) shared_plus_two = 1'b1;
        text = {text, $sformatf(" E%s%0d:%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                status_read_values[index][0])};
      end
      $display("NOTE busy around the shared edge E = %0d, read edge and busy:%s", share_edge, text);
      foreach (status_read_edges[index]) begin
        offset = int'(status_read_edges[index] - share_edge);
        if (status_read_values[index][0] !== 1'b1) begin
          fail($sformatf("STATUS.busy 0 in a read accepted at edge E%s%0d, where E (edge %0d) took block A's last result and block B's first candidate",
                         offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, share_edge));
        end
      end
      res_ready_percent = 100;
    end
    if (!shared_plus_two) fail("bench: no STATUS read accepted at edge E+2");
    drain();
  endtask

  // The block's last prediction row pair is accepted at edge E and is the last thing of the block to
  // leave the engine, with no other block before or after it. A STATUS read accepted at E or E+1
  // sees the row in the engine and returns busy 1; one accepted at E+2 sees the events up to E, with
  // nothing left in the engine, and returns busy 0. Reads are accepted at axi_clk edges only, so
  // the rounds move E against them. In the first variant pred_ready stays high: the block's first
  // row pair is offered for edge S+8 or S+9, S being the edge of its first candidate, to move E,
  // and each round starts a train of reads 2 edges later than the one before. In the second,
  // pred_ready is held low on the last row pair and raised for the edge E that the round plans,
  // 0, 1 or 2 edges ahead of a read.
  bit busy_hold_last_row;

  // from just after each falling edge of clk, after the producers, pred_ready low while the last
  // row pair is offered
  task automatic hold_last_prediction_row();
    while (busy_hold_last_row) begin
      @(negedge clk);
      #(1ps);
      if (busy_hold_last_row) pred_ready = !(pred_valid && pred_last);
    end
  endtask

  localparam int BUSY_LAST_ROW_READS = 11;

  task automatic case_busy_last_prediction();
    stimulus_block block;
    longint start_edge;
    longint last_edge;
    longint read_edge;
    longint planned_edge;
    longint pair_edge;
    int offset;
    int waited;
    int rounds;
    bit held;
    bit hit [3];
    bit expected;
    string variant;
    string text;
    $display("CASE busy clears two edges after a block's last prediction row");
    res_ready_percent = 100;
    pred_ready_percent = 100;
    cand_gap = 0;
    orig_gap = 0;
    for (int variant_index = 0; variant_index < 2; variant_index++) begin
      held = variant_index == 1;
      variant = held ? "pred_ready low on the last row" : "pred_ready high";
      for (int index = 0; index < 3; index++) hit[index] = 1'b0;
      rounds = held ? 3 : 6;
      for (int round = 0; round < rounds; round++) begin
        drain();
        cycles(8);
        cand_pause = 1'b1;
        block = valid_block(2'd1, 1'b0, 0, 3);
        queue_block(block);
        status_read_edges.delete();
        status_read_values.delete();
        planned_edge = -1;
        pair_edge = -1;
        if (!held) begin
          // round r: the first row pair offered for edge S+8+r/3, reads from S+2+2*(r % 3) on, 6 edges apart
          orig_gap = 100;
          axi_align();
          start_edge = cycle + 2;
          pair_edge = start_edge + 8 + round / 3;
          fork
            status_read_train(start_edge - 1 + 2 * (round % 3), BUSY_LAST_ROW_READS);
            begin
              after_edge(start_edge - 1);
              cand_pause = 1'b0;
              after_edge(pair_edge - 1);
              orig_gap = 0;
            end
          join
        end else begin
          // round r: reads at A-6, A and A+6, with the last row pair taken at E = A-r
          busy_hold_last_row = 1'b1;
          fork
            hold_last_prediction_row();
          join_none
          axi_align();
          start_edge = cycle + 2;
          after_edge(start_edge - 1);
          cand_pause = 1'b0;
          waited = 0;
          while (!(pred_waiting && pred_waiting_last)) begin
            @(negedge clk);
            waited++;
            if (waited > 400) fail("bench: the block's last prediction row pair never waited for pred_ready");
          end
          axi_align();
          read_edge = cycle + 14;
          planned_edge = read_edge - round;
          fork
            status_read_train(read_edge - 9, 3);
            begin
              after_edge(planned_edge - 1);
              busy_hold_last_row = 1'b0;
            end
          join
        end
        drain();
        if (last_start_edge != start_edge) begin
          fail($sformatf("bench: the block started at edge %0d, planned for edge %0d", last_start_edge, start_edge));
        end
        last_edge = last_pred_edge;
        if (!first_result_edge.exists(block.serial) || modelled[block.serial].winner() < 0
            || !is_complete(block.serial) || complete_edge[block.serial] != last_edge || last_result_edge > last_edge) begin
          fail($sformatf("bench: the block's last prediction row pair at edge %0d is not the last of it to leave the engine (last result at edge %0d)",
                         last_edge, last_result_edge));
        end
        if (pair_edge >= 0 && first_pair_edge[block.serial] != pair_edge) begin
          fail($sformatf("bench: the block's first row pair taken at edge %0d, offered for edge %0d",
                         first_pair_edge[block.serial], pair_edge));
        end
        if (planned_edge >= 0 && last_edge != planned_edge) begin
          fail($sformatf("bench: the last prediction row pair taken at edge %0d, planned for edge %0d", last_edge, planned_edge));
        end
        text = "";
        foreach (status_read_edges[index]) begin
          offset = int'(status_read_edges[index] - last_edge);
          text = {text, $sformatf(" E%s%0d:%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                                  status_read_values[index][0])};
        end
        $display("NOTE busy after the last prediction row, %s, round %0d: block started at edge %0d, first row pair at %0d, last result at %0d, last row pair at E = %0d; read edge and busy:%s",
                 variant, round, start_edge, first_pair_edge[block.serial], last_result_edge, last_edge, text);
        foreach (status_read_edges[index]) begin
          offset = int'(status_read_edges[index] - last_edge);
          // the read sees the events up to two edges before it: the block's first candidate on, and
          // through its last row pair
          if (status_read_edges[index] < start_edge + 2) continue;
          expected = offset <= 1;
          if (offset >= 0 && offset <= 2) hit[offset] = 1'b1;
          if (status_read_values[index][0] !== expected) begin
            fail($sformatf("STATUS.busy %0d in a read accepted at edge E%s%0d, expected %0d, where E (edge %0d) took the block's last prediction row pair (%s)",
                           status_read_values[index][0], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                           expected, last_edge, variant));
          end
        end
      end
      for (int index = 0; index < 3; index++) begin
        if (!hit[index]) fail($sformatf("bench: no STATUS read accepted at edge E+%0d with %s", index, variant));
      end
    end
    busy_hold_last_row = 1'b0;
    cand_pause = 1'b0;
    orig_gap = 0;
    drain();
  endtask

  // worst first-result latency over the blocks queued from serial first on, once they have drained
  function automatic int group_latency(string group, int first);
    int worst;
    int worst_serial;
    int latency;
    worst = -1;
    worst_serial = first;
    for (int serial = first; serial < next_serial; serial++) begin
      if (!first_pair_edge.exists(serial) || !first_result_edge.exists(serial)) begin
        fail($sformatf("bench: block %0d has no first row pair or first result", serial));
        return worst;
      end
      latency = int'(first_result_edge[serial] - first_pair_edge[serial]);
      if (latency > worst) begin
        worst = latency;
        worst_serial = serial;
      end
    end
    $display("NOTE %s: %0d blocks, worst first result %0d cycles after its first row pair (block %0d of the group, %0dx%0d, %0d candidates)",
             group, next_serial - first, worst, worst_serial - first, modelled[worst_serial].width,
             modelled[worst_serial].height, modelled[worst_serial].count);
    return worst;
  endfunction

  task automatic test_latency();
    stimulus_block block;
    int worst;
    int latency;
    int first;
    enable_engine();
    queue_ctu(2'd0);
    queue_ctu(2'd3);
    drain();

    $display("CASE blocks from idle");
    first = next_serial;
    for (int index = 0; index < 6; index++) begin
      block = random_block(2'd0, 1'b1, 3, index == 1 ? 1 : index == 2 ? 3 : index == 4 ? 5 : index == 5 ? 2 : 8, 90);
      queue_block(block);
      drain();
      latency = int'(first_result_edge[block.serial] - first_pair_edge[block.serial]);
      $display("NOTE block of %0d candidates: first result %0d cycles after its first row pair", block.count, latency);
    end
    worst = group_latency("blocks from idle", first);

    // every block has a winner, so each prediction pass lands among the next blocks' passes
    $display("CASE one-candidate blocks of 8 and 16 rows back to back");
    first = next_serial;
    for (int index = 0; index < 16; index++) queue_block(valid_block(2'd0, 1'b1, index % 4, 1));
    drain();
    latency = group_latency("one-candidate blocks 8x8, 16x8, 8x16 and 16x16 back to back", first);
    if (latency > worst) worst = latency;

    $display("CASE 16x16 blocks of eight candidates back to back");
    first = next_serial;
    for (int index = 0; index < 8; index++) queue_block(valid_block(2'd0, 1'b1, 3, 8));
    drain();
    latency = group_latency("16x16 blocks of eight candidates back to back", first);
    if (latency > worst) worst = latency;

    $display("CASE blocks of every size and 1 to 8 candidates back to back");
    first = next_serial;
    for (int index = 0; index < 24; index++) queue_block(valid_block(2'd0, 1'b1, source.below(4), source.between(1, 8)));
    drain();
    latency = group_latency("blocks of every size and 1 to 8 candidates back to back", first);
    if (latency > worst) worst = latency;

    $display("FIGURE first_cost_cycles %0d", worst);
    if (worst > 26) fail($sformatf("first result %0d cycles after the first row pair, bound 26", worst));
    rate_case();
  endtask

  // writer of the 16x16 region of a workload CTU, in stream order; the prefilled CTU counts as -16
  function automatic bit workload_old(int block_index, int x0, int y0, int width, int height);
    int stream;
    int writer;
    int x;
    int y;
    stream = block_index / 16;
    for (int corner = 0; corner < 4; corner++) begin
      x = corner[0] ? x0 + width - 1 : x0;
      y = corner[1] ? y0 + height - 1 : y0;
      writer = (x >= 0 ? stream : stream - 1) * 16 + (y / 16) * 4 + (x >= 0 ? x : x + 64) / 16;
      if (stream == 0 && x < 0) writer = -16;
      if (writer > block_index - 4) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_workload();
    stimulus_block block;
    int first_serial;
    int blocks;
    int place;
    int kind;
    int x0;
    int y0;
    bit found;
    bit [1:0] ctu;
    longint span;
    int per_block;

    enable_engine();
    idle_noise = 1'b0;
    queue_ctu(2'd0);
    wait_writes();

    blocks = 72;
    first_serial = next_serial;
    for (int index = 0; index < blocks; index++) begin
      ctu = 2'(1 + index / 16);
      place = index % 16;
      block = new(2 * (place % 4), 2 * (place / 4), 1'b1, 1'b1, ctu, 1'b1);
      for (int count = 0; count < 8; count++) begin
        kind = count == 5 ? ORIENT_HORIZONTAL : count == 6 ? ORIENT_VERTICAL : ORIENT_PLAIN;
        found = 1'b0;
        for (int attempt = 0; attempt < 64 && !found; attempt++) begin
          x0 = kind == ORIENT_VERTICAL ? block.x() : source.between(-64, 48);
          y0 = kind == ORIENT_HORIZONTAL ? block.y() : source.between(0, 48);
          found = workload_old(index, x0, y0, 16, 16);
        end
        if (found) block.add_at(x0, y0);
        else block.add(source.between(-40, 40), source.between(-20, 20));
      end
      block.random_original(source);
      queue_block(block);
      for (int pair = 0; pair < 8; pair++) begin
        queue_write(ctu, 8 * (place / 4) + pair, place % 4, source.row_pair());
      end
    end
    drain(10000);

    span = complete_edge[first_serial + 63] - complete_edge[first_serial + 8];
    per_block = int'((span + 54) / 55);
    $display("NOTE workload: %0d blocks, %0d cycles from the completion of block 8 to block 63", blocks, span);
    $display("FIGURE cycles_per_block %0d", per_block);
    if (per_block > 40) fail($sformatf("sustained workload at %0d cycles per block, goal 40", per_block));
  endtask

  // 16x16 blocks of eight candidates without writes, on the latency run's window
  task automatic rate_case();
    int first;
    longint span;
    int per_block;
    $display("CASE 16x16 blocks of eight valid candidates back to back, without writes");
    first = next_serial;
    for (int index = 0; index < 24; index++) queue_block(valid_block(2'd0, 1'b1, 3, 8));
    drain();
    if (!is_complete(first + 4) || !is_complete(first + 20)) fail("bench: blocks 4 and 20 of the rate stream not complete");

    // 16 intervals, an even count, so that spacings that alternate about 32 do not round up
    span = complete_edge[first + 20] - complete_edge[first + 4];
    per_block = int'((span + 15) / 16);
    $display("NOTE rate: 24 blocks, %0d cycles from the completion of block 4 to block 20, %0d cycles per block",
             span, per_block);
    if (per_block > 32) fail($sformatf("16x16 blocks of eight candidates without writes at %0d cycles per block, bound 32", per_block));
  endtask

  task automatic test_random();
    bit [1:0] ctu;
    bit left;
    stimulus_block block;
    strobe_mix = 1'b1;
    enable_engine();
    set_lambda(source.below(1024));
    for (int step = 0; step < 8; step++) begin
      ctu = 2'(step);
      left = step % 3 != 0;
      $display("CASE random CTU %0d, index %0d, left %0d", step, ctu, left);
      for (int chunk = 0; chunk < 4; chunk++) begin
        res_ready_percent = source.chance(30) ? 100 : source.between(10, 100);
        pred_ready_percent = source.chance(30) ? 100 : source.between(10, 100);
        cand_gap = source.chance(50) ? 0 : source.below(60);
        orig_gap = source.chance(50) ? 0 : source.below(40);
        write_gap = source.chance(50) ? 0 : source.below(60);
        queue_ctu(ctu, 8 * chunk, 8 * chunk + 7);
        queue_random_blocks(ctu, left, source.between(1, 4), 75);
        case (source.below(7))
          0: begin
            block = new(source.below(8), source.below(8), 1'b1, 1'b1, ctu, left);
            for (int index = 0; index < 8; index++) add_random_candidate(block, 75, 1'b0);
            choose_original(block, 50, 8);
            queue_block(block);
          end
          1: set_lambda(source.below(1024));
          2: read_counters();
          3: axi_write(ADDRESS_STATUS, 32'h2);
          4: begin
            if (source.chance(25)) begin
              core_reset(8 + source.below(4), source.between(1, period_ps - 1), 1'b0, source.below(period_ps));
            end
          end
          default: cycles(source.below(60));
        endcase
      end
    end
  endtask

  function automatic int test_code(string name);
    int code;
    code = 0;
    for (int index = 0; index < name.len(); index++) code = code * 31 + name[index];
    return code;
  endfunction

  initial begin
    initialize();
    core_fall_outputs = '0;
    offer_ctu = 2'd0;
    axi_fall_outputs = '0;
    window = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    source = new(seed + test_code(test_name));
    check_model();

    if (test_name == "reset_min") power_on(8, 4, 1'b1);
    else power_on(12, 6, 1'b0);
    cycles(6);

    case (test_name)
      "basic": test_basic();
      "review": test_review();
      "writes": test_writes();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_min": test_reset_min();
      "registers": test_registers();
      "latency": test_latency();
      "workload": test_workload();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
