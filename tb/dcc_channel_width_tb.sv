// Partition testbench at another compressor width

`timescale 1ns/1ps

module dcc_channel_width_tb #(
  parameter int COMPRESS_BYTES = 16
);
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

  logic core_active;
  logic ring_active;
  logic core_quiet;
  logic ring_quiet;
  logic inject;
  longint unsigned seed;

  dcc_channel #(.COMPRESS_BYTES(COMPRESS_BYTES)) dut (.*);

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

  // Clocks

  real core_period_ns;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1;
      #(core_period_ns / 2.0) core_clk = 0;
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

  // The write rate runs in traffic alone, so the ports are watched only for
  // the first edges of each reset
  assign core_quiet = !core_rst_n;
  assign ring_quiet = !ring_rst_n;

  task automatic test_write_rate();
    real prompt_rate;
    real model_rate;

    repeat (32) @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_ring_cycles(4);
    set_channel_select(0, 6'h1B);
    configure(0, 6'h1B, 8'h01);
    note($sformatf("port open, compressor width %0d bytes", COMPRESS_BYTES));
    write_stream(1, "prompt phase", 1600, 11'h0F1, 24'h10000, 1, prompt_rate);
    check_at_rest();
    write_stream(1, "modelled phase", 800, 11'h0F2, 24'h10800, 0, model_rate);
    check_at_rest();
    check_write_rate(COMPRESS_BYTES, prompt_rate, model_rate);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Run

  initial begin
    core_rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_active = 1;
    ring_active = 1;
    inject = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "write_rate";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    create_state(seed);
    ring_nodes = 1;
    $display("dcc_channel_width_tb: test %s, compressor width %0d bytes, seed %0d", test_name,
             COMPRESS_BYTES, seed);
    #0.1;
    core_rst_n = 0;
    ring_rst_n = 0;
    case (test_name)
      "write_rate": test_write_rate();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #200us;
    report_error("watchdog: the run did not finish in 200 us");
    finish_run();
  end

endmodule
