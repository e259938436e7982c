// Channel white-box run of the pairing switch

`timescale 1ns/1ps

module dcc_channel_whitebox_tb;
  import dcc_ref_pkg::*;
  import dcc_bench_pkg::*;

  // Ports of the partition

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         hbm_tx_valid;
  logic         hbm_tx_ready;
  logic         hbm_tx_write;
  logic [23:0]  hbm_tx_write_index;
  logic [287:0] hbm_tx_data;
  logic         hbm_tx_last;
  logic         hbm_tx_read;
  logic [23:0]  hbm_tx_read_index;
  logic         hbm_rx_valid;
  logic         hbm_rx_ready;
  logic [287:0] hbm_rx_data;
  logic         hbm_rx_last;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [41:0]  mem_req_addr;
  logic [3:0]   mem_req_tag;
  logic [255:0] mem_req_data;
  logic         mem_req_last;

  logic         chain_e_in_valid;
  logic         chain_e_in_ready;
  logic         chain_e_in_write;
  logic         chain_e_in_last;
  logic [41:0]  chain_e_in_addr;
  logic [3:0]   chain_e_in_tag;
  logic [2:0]   chain_e_in_channel;
  logic [255:0] chain_e_in_data;
  logic         chain_e_out_valid;
  logic         chain_e_out_ready;
  logic         chain_e_out_write;
  logic         chain_e_out_last;
  logic [41:0]  chain_e_out_addr;
  logic [3:0]   chain_e_out_tag;
  logic [2:0]   chain_e_out_channel;
  logic [255:0] chain_e_out_data;

  logic         chain_w_in_valid;
  logic         chain_w_in_local;
  logic         chain_w_in_write;
  logic         chain_w_in_last;
  logic [3:0]   chain_w_in_tag;
  logic [2:0]   chain_w_in_channel;
  logic [255:0] chain_w_in_data;
  logic         chain_w_out_valid;
  logic         chain_w_out_write;
  logic         chain_w_out_last;
  logic [3:0]   chain_w_out_tag;
  logic [2:0]   chain_w_out_channel;
  logic [255:0] chain_w_out_data;

  logic         ring_in_valid;
  logic         ring_in_ready;
  logic         ring_in_sop;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic         ring_out_sop;
  logic [7:0]   ring_out_data;


  // Bench controls

  localparam logic [10:0] TAG = 11'h0F1;
  localparam logic [23:0] BASE = 24'h00400;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 3;

  logic core_active;
  logic ring_active;
  logic core_quiet;
  logic ring_quiet;
  logic inject;
  bit wrong_expectation;
  int trials;

  dcc_channel dut (.*);

  dcc_axi_manager #(.CHANNEL(0)) u_axi (
    .clk(core_clk), .rst_n(core_rst_n), .active(core_active), .quiet(core_quiet), .*
  );

  dcc_hbm_model #(.CHANNEL(0)) u_hbm (
    .clk(core_clk), .rst_n(core_rst_n), .active(core_active), .quiet(core_quiet), .*
  );

  dcc_mem_model #(.CHANNEL(0)) u_far (
    .clk(core_clk), .rst_n(core_rst_n), .active(core_active), .quiet(core_quiet), .*
  );

  dcc_ring_driver u_ring (
    .ring_clk(ring_clk), .rst_n(ring_rst_n), .active(ring_active), .quiet(ring_quiet), .*
  );

  // Clocks, the ring clock out of phase with the core clock

  initial begin
    core_clk = 0;
    forever begin
      #0.4715 core_clk = 1;
      #0.4715 core_clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #0.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    -> core_tick;
  end

  function automatic logic [47:0] address_of(logic [23:0] index, bit odd);
    return byte_address(0, TAG, index, odd);
  endfunction

  // One trial: the even line of a block is placed, then the odd line's
  // block read is held until its line is compressed. Once the block is let
  // go the merge decision is registered a fixed number of edges later, and
  // the core's copy of pair_off is forced to 1 just after the edge that
  // lies the chosen offset from it, as a copy that lands at that edge
  // would. Each edge is judged at the falling edge before it, where every
  // input is settled.
  task automatic trial(int offset, bit calibrate, inout int lag);
    logic [23:0] index = BASE + 24'(trials);
    line_address_t partner = line_address(TAG, index, channel_select[0][5:0], 0);
    line_t even = rng.compressible_line();
    int edge_number = 0;
    int decision = -1;
    int writebacks;
    bit kept;
    bit dropped;
    bit expect_kept;
    block_t block;

    trials++;
    void'(write(0, 6'd1, address_of(index, 0), even));
    wait_channel(0);
    wait_placed(0, TAG, index, 0, even, "the even line");
    wait_rest(1);
    writebacks = far.writebacks;

    hbm_link[0].hold_blocks = 1;
    wait_request(write(0, 6'd2, address_of(index, 1), rng.compressible_line()));
    wait_cycles(100);

    // Either value may be used in this trial, as in the port rule's window
    begin_pair_off_change(0, 1);
    switch_sent[0] = 0;

    // Count edges from the release of the held block
    @(negedge core_clk);
    hbm_link[0].hold_blocks = 0;
    while (decision < 0 && edge_number < 400) begin
      edge_number++;
      if (dut.merge_start === 1'b1)
        decision = edge_number;
      if (!calibrate && edge_number == lag + offset) begin
        @(posedge core_clk);
        #0.1;
        force dut.u_ring_node.cfg_pair_off = 1'b1;
      end
      @(negedge core_clk);
    end
    if (decision < 0) begin
      report_error($sformatf("block %0h: no merge decision seen", index));
      return;
    end
    if (calibrate) begin
      lag = decision;
      note($sformatf("calibration: merge decision registered at edge %0d after the block is let go",
                     lag));
    end else if (decision != lag) begin
      report_error($sformatf("block %0h: merge decision registered at edge %0d, aimed at %0d", index,
                             decision, lag));
    end

    wait_channel(0);
    wait_rest(1);
    block = hbm[0].read(index);
    kept = line_hit(block, 0, TAG) && line_hit(block, 1, TAG);
    dropped = line_hit(block, 1, TAG) && !slot_valid(block, 0);

    // A copy that lands before the decision's edge is used; one that lands
    // at it or later is not, since the decision is already registered
    expect_kept = calibrate || offset >= 0;
    if (wrong_expectation && offset != 0)
      expect_kept = !expect_kept;
    if (!calibrate)
      note($sformatf("copy landing %0d edges from the merge decision: partner %s", offset,
                     kept ? "kept" : dropped ? "evicted" : "neither kept nor evicted"));
    if (!kept && !dropped)
      report_error($sformatf("block %0h holds neither both lines nor the new line alone", index));
    else if (kept != expect_kept && (calibrate || offset != 0))
      report_error($sformatf("copy landing %0d edges from the merge decision: partner %s, expected %s",
                             offset, kept ? "kept" : "evicted", expect_kept ? "kept" : "evicted"));

    // The eviction follows the decision: a kept partner is never written
    // back, and an evicted dirty one is written back once
    if (kept && far.writebacks != writebacks)
      report_error($sformatf("block %0h kept its partner and still sent %0d writebacks", index,
                             far.writebacks - writebacks));
    if (dropped && (far.writebacks != writebacks + 1 || far_read(partner) !== history(partner).latest()))
      report_error($sformatf("block %0h evicted its dirty partner with %0d writebacks, far memory %s",
                             index, far.writebacks - writebacks,
                             far_read(partner) === history(partner).latest() ? "up to date" : "stale"));

    // Restore the core's copy through a real copy from CTRL
    release dut.u_ring_node.cfg_pair_off;
    send_pair_off_change(0, 0, 8'h01);
    settle_pair_off_change(0, 0, 1);
    if (dut.u_ring_node.cfg_pair_off !== 1'b0)
      report_error("the copy from CTRL did not bring pair_off back to 0");
    set_pair_off(0, 0);
    check_at_rest();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("WHITEBOX PASS: %0d trials", trials);
    end else begin
      $display("WHITEBOX FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Run

  initial begin
    int lag;

    lag = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_active = 1;
    ring_active = 1;
    core_quiet = 0;
    ring_quiet = 0;
    inject = 0;
    trials = 0;
    test_name = "whitebox";
    wrong_expectation = $test$plusargs("wrong_expectation");
    verbose = $test$plusargs("verbose");
    create_state(1);
    ring_nodes = 1;
    $display("dcc_channel_whitebox_tb: copy of pair_off forced from %0d to %0d edges around a merge decision%s",
             FIRST_OFFSET, LAST_OFFSET, wrong_expectation ? ", with the wrong expectation" : "");

    fork
      begin
        repeat (32) @(posedge core_clk);
        #0.1 core_rst_n = 1;
      end
      begin
        repeat (7) @(posedge ring_clk);
        #0.1 ring_rst_n = 1;
      end
    join
    wait_ring_cycles(4);
    set_channel_select(0, 6'h1B);
    configure(0, 6'h1B, 8'h01);

    trial(0, 1, lag);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      trial(offset, 0, lag);
    finish_run();
  end

  // Watchdog
  initial begin
    #200us;
    report_error("watchdog: the run did not finish in 200 us");
    finish_run();
  end

endmodule
