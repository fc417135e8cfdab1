// senlis-rxp testbench

`timescale 1ns/1ps

module senlis_rxp_tb;

  import rxp_model_pkg::*;
  import rxp_bench_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_QUEUE_COUNT = 16'h0008;
  localparam logic [15:0] REG_BUFFER_LIMIT = 16'h000C;
  localparam logic [15:0] REG_BUFFER_WAIT = 16'h0010;
  localparam logic [15:0] REG_TICK_CYCLES = 16'h0014;
  localparam logic [15:0] REG_POOL_LOW = 16'h0018;
  localparam logic [15:0] REG_QUEUE = 16'h0400;
  localparam logic [15:0] TABLE_PS0 = 16'h1000;
  localparam logic [15:0] TABLE_PS1 = 16'h2000;
  localparam logic [15:0] TABLE_PS2 = 16'h3000;
  localparam logic [15:0] TABLE_COUNTERS = 16'h4000;
  localparam logic [15:0] TABLE_PARAMS = 16'h5000;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5258_5002;
  localparam int WALK_CYCLES = 256;
  localparam int LATENCY_LIMIT = 11;
  localparam int POOL_ENTRIES = 256;

  // cfg_clk cycles from a drop counter's update to STATUS.frame_drop
  localparam int FRAME_DROP_DELAY = 4;

  // cfg_clk edges from the release of cfg_rst_n to the first edge that sees the readies high: two
  // synchronizer stages, the reset fan-out register, then the sampling edge
  localparam int CFG_RELEASE_EDGES = 4;

  // Guest address space of the bench
  localparam longint unsigned BUFFER_REGION = 64'h8765_4320_0000_0000;
  localparam longint unsigned RING_REGION = 64'h0123_4560_0000_0000;
  localparam longint unsigned RING_SPACING = 64'h0000_0000_0004_0000;

  // Ports
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] desc_data;
  logic [7:0]   desc_queue;
  logic [15:0]  desc_id;
  logic         desc_valid;
  logic         desc_ready;
  logic         desc_credit_valid;
  logic [7:0]   desc_credit_queue;
  logic [63:5]  dma_wr_addr;
  logic [31:0]  dma_wr_strb;
  logic [255:0] dma_wr_data;
  logic         dma_wr_valid;
  logic         dma_wr_ready;
  logic [7:0]   ntf_queue;
  logic         ntf_valid;
  logic         ntf_ready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  senlis_rxp dut (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .desc_data         (desc_data),
    .desc_queue        (desc_queue),
    .desc_id           (desc_id),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_credit_valid (desc_credit_valid),
    .desc_credit_queue (desc_credit_queue),
    .dma_wr_addr       (dma_wr_addr),
    .dma_wr_strb       (dma_wr_strb),
    .dma_wr_data       (dma_wr_data),
    .dma_wr_valid      (dma_wr_valid),
    .dma_wr_ready      (dma_wr_ready),
    .ntf_queue         (ntf_queue),
    .ntf_valid         (ntf_valid),
    .ntf_ready         (ntf_ready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready)
  );

  // Run state
  rxp_model model;
  string    test_name;
  int       seed;
  real      period_ns;
  longint   cycle;
  longint   max_cycles;
  int       errors;
  int       epoch;

  // Reset tracking
  bit       core_reset_seen;
  bit       core_in_reset;
  longint   core_release_cycle;
  bit       cfg_reset_seen;
  bit       cfg_in_reset;
  int       cfg_release_edges;
  bit       cfg_readies_seen;

  // Frames
  frame_track tracks[$];
  frame_track stream_queue[$];
  frame_track source_frame;
  bit         source_active;
  int         source_beat;
  int         resolved_scan;
  int         stream_gap_percent;
  longint     stream_beats;

  // Prefetcher
  prefetch_item_t prefetch_list[256][$];
  prefetch_item_t prefetch_forced[$];
  prefetch_item_t prefetch_item;
  int             prefetch_pending;
  int             prefetch_next;
  bit             prefetch_busy;
  int             credits[256];
  int             desc_gap_percent;
  int             desc_wait_cycles;
  int             desc_wait_worst;

  // Guest memory and DMA sink
  byte unsigned memory[longint unsigned];
  int           memory_epoch[longint unsigned];
  int           dma_ready_percent;
  longint       dma_stall_until;
  int           dma_stall_count;
  int           stall_on_line[longint unsigned];
  int           stall_after_element;
  longint       dma_beats;
  longint       last_dma_cycle;
  longint       ring_beats;
  bit           dma_prev_valid;
  bit           dma_prev_ready;
  logic [63:5]  dma_prev_addr;
  logic [31:0]  dma_prev_strb;
  logic [255:0] dma_prev_data;

  // Used rings
  ring_track    active_rings[$];
  ring_track    current_ring[256];
  free_region_t free_regions[$];

  // Notifications
  int           ntf_ready_percent;
  bit           ntf_prev_valid;
  bit           ntf_prev_ready;
  logic [7:0]   ntf_prev_queue;
  longint       ntf_rise_cycle[256];
  longint       ntf_total;

  // Latency
  bit           latency_check;
  int           latency_worst;
  int           latency_by_buffers[int];
  int           frames_by_buffers[int];
  string        worst_layout_by_buffers[int];
  int           latency_misses;
  string        latency_first_miss;
  int           latency_misses_several;
  string        latency_first_miss_several;

  // Register shadows
  int           tick_cycles;
  int           tick_previous;
  longint       tick_change_cycle;
  int           deadline_margin;
  int           queue_size[256];
  bit           queue_touched[256];
  logic [63:0]  ps0_shadow[256];
  logic [31:0]  params_shadow[256];

  // Register interface
  bit           axil_shuffle;

  // STATUS.frame_drop: the model's copy holds while no drop is in doubt, and the watch runs beside traffic
  bit           frame_drop_exact;
  bit           drop_watch_on;
  bit           drop_watch_done;
  int           drop_watch_reads;
  int           drop_watch_sets;

  // Allocation
  longint unsigned next_buffer;
  longint unsigned next_ring;
  int              next_id[256];

  // Activity
  longint       last_activity;

  // Handshake cycles of the last register write, on the core_clk count
  longint       write_address_cycle;
  longint       write_data_cycle;
  longint       write_response_cycle;

  // Queues notified, in order, while a test collects them
  bit           collect_notified;
  int           notified_queues[$];

  // Clocks from one process, so that both rise in the same time step
  initial begin : clock_generator
    longint edges;
    real    target;
    core_clk = 0;
    cfg_clk = 0;
    edges = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      target = edges * period_ns / 2.0;
      #(target - $realtime);
      if (edges % 2 == 1) begin
        core_clk = 1;
        cfg_clk = ~cfg_clk;
      end else begin
        core_clk = 0;
      end
    end
  end

  // Failures and results
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL in test %s at cycle %0d", test_name, cycle);
    $error("[%0d] %s", cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      progress("all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", errors);
    end
    $finish;
  endtask

  // Core cycle: checks first, then the partners of the block
  always @(posedge core_clk) begin
    check_core_ports();
    if (core_reset_seen && core_rst_n) begin
      monitor_notifications();
      monitor_dma();
      prefetcher();
      stream_source();
      check_deadlines();
    end else begin
      s_axis_tvalid <= 0;
      desc_valid <= 0;
      dma_prev_valid = 0;
      ntf_prev_valid = 0;
    end
    drive_sink_readies();
    watch_register_writes();
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run exceeded %0d cycles", max_cycles));
      finish_bench();
    end
    if (core_reset_seen && cycle - last_activity > 40000) begin
      fail("watchdog: no transfer on any port for 40000 cycles");
      finish_bench();
    end
  end

  // Register write handshakes, seen at the core_clk edges that are also cfg_clk edges
  task automatic watch_register_writes();
    if (!cfg_clk || !cfg_rst_n)
      return;
    if (s_axil_awvalid && s_axil_awready)
      write_address_cycle = cycle;
    if (s_axil_wvalid && s_axil_wready)
      write_data_cycle = cycle;
    if (s_axil_bvalid && s_axil_bready)
      write_response_cycle = cycle;
  endtask

  // Reset gating, unknown outputs and the table walk
  task automatic check_core_ports();
    logic [4:0] controls;
    controls = {s_axis_tready, desc_ready, dma_wr_valid, ntf_valid, desc_credit_valid};
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        on_core_reset();
      end
      core_reset_seen = 1;
      if (controls !== 5'b0)
        fail($sformatf("core port ready or valid during core_rst_n (tready, desc_ready, dma_wr_valid, ntf_valid, credit) = %b", controls));
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end
    if (!core_reset_seen)
      return;
    if ($isunknown(controls))
      fail($sformatf("unknown core control output %b", controls));
    if (cycle - core_release_cycle < WALK_CYCLES && controls != 5'b0)
      fail($sformatf("core port active %0d cycles after core_rst_n, inside the table walk: %b", cycle - core_release_cycle, controls));
    if (dma_wr_valid && $isunknown({dma_wr_addr, dma_wr_strb}))
      fail("unknown dma_wr_addr or dma_wr_strb with dma_wr_valid");
    if (ntf_valid && $isunknown(ntf_queue))
      fail("unknown ntf_queue with ntf_valid");
    if (desc_credit_valid && $isunknown(desc_credit_queue))
      fail("unknown desc_credit_queue with desc_credit_valid");
  endtask

  // Everything of the old datapath is lost, and the partners restart
  function automatic void on_core_reset();
    epoch++;
    model.core_reset();

    // A drop or cut lost with the datapath may or may not have been counted
    for (int i = resolved_scan; i < tracks.size(); i++)
      if (!tracks[i].resolved() && tracks[i].prediction.result != FRAME_DELIVERED)
        frame_drop_exact = 0;
    active_rings.delete();
    foreach (current_ring[q])
      current_ring[q] = null;
    if (source_active)
      source_frame.abandoned = 1;
    source_frame = null;
    source_active = 0;
    stream_queue.delete();
    for (int i = resolved_scan; i < tracks.size(); i++)
      if (!tracks[i].resolved())
        tracks[i].abandoned = 1;
    free_regions.delete();
    foreach (prefetch_list[q])
      prefetch_list[q].delete();
    prefetch_forced.delete();
    prefetch_pending = 0;
    prefetch_busy = 0;
    foreach (credits[q])
      credits[q] = 4;
    foreach (queue_size[q]) begin
      queue_size[q] = 0;
      queue_touched[q] = 0;
    end
    stall_on_line.delete();
    dma_stall_count = 0;
    progress($sformatf("core_rst_n asserted, epoch %0d", epoch));
  endfunction

  function automatic void on_cfg_reset();
    model.cfg_reset();
    frame_drop_exact = 1;
    for (int i = resolved_scan; i < tracks.size(); i++)
      if (!tracks[i].resolved() && tracks[i].prediction.result != FRAME_DELIVERED)
        frame_drop_exact = 0;
    tick_previous = tick_cycles;
    tick_change_cycle = cycle;
    tick_cycles = 1062;
    foreach (active_rings[i]) begin
      active_rings[i].ntf_exact = 0;
      active_rings[i].deadline_check = 0;
    end
    progress("cfg_rst_n asserted");
  endfunction

  // Register side: reset gating and response accounting
  int axil_aw_count;
  int axil_w_count;
  int axil_reads_open;

  task automatic check_cfg_ports();
    logic [4:0] controls;
    controls = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1;
        on_cfg_reset();
      end
      cfg_reset_seen = 1;
      cfg_release_edges = 0;
      cfg_readies_seen = 0;
      axil_aw_count = 0;
      axil_w_count = 0;
      axil_reads_open = 0;
      if (controls !== 5'b0)
        fail($sformatf("register interface ready or valid during cfg_rst_n (awready, wready, arready, bvalid, rvalid) = %b", controls));
    end else begin
      cfg_in_reset = 0;
      if (cfg_reset_seen) begin
        if ($isunknown(controls))
          fail($sformatf("unknown register interface control output %b", controls));

        // Check that the readies come back after both synchronizer stages, neither sooner nor later
        if (!cfg_readies_seen) begin
          cfg_release_edges++;
          if (s_axil_awready || s_axil_wready || s_axil_arready) begin
            cfg_readies_seen = 1;
            if (cfg_release_edges != CFG_RELEASE_EDGES)
              fail($sformatf("register interface ready at cfg_clk edge %0d after cfg_rst_n rose, expected edge %0d",
                             cfg_release_edges, CFG_RELEASE_EDGES));
          end else if (cfg_release_edges > CFG_RELEASE_EDGES) begin
            cfg_readies_seen = 1;
            fail($sformatf("register interface not ready %0d cfg_clk edges after cfg_rst_n rose", cfg_release_edges));
          end
        end

        if (s_axil_awvalid && s_axil_awready)
          axil_aw_count++;
        if (s_axil_wvalid && s_axil_wready)
          axil_w_count++;
        if (s_axil_arvalid && s_axil_arready)
          axil_reads_open++;
        if (s_axil_bvalid && s_axil_bready) begin
          last_activity = cycle;
          if (axil_aw_count == 0 || axil_w_count == 0)
            fail("write response without a write");
          else begin
            axil_aw_count--;
            axil_w_count--;
          end
        end
        if (s_axil_rvalid && s_axil_rready) begin
          last_activity = cycle;
          if (axil_reads_open == 0)
            fail("read response without a read");
          else
            axil_reads_open--;
        end
      end
    end
  endtask

  // Register master: one access at a time from the request queue, driven on cfg_clk edges
  register_request register_queue[$];
  register_request master_request;
  bit              master_needs_write;
  bit              master_needs_read;
  bit              master_aw_done;
  bit              master_w_done;
  bit              master_ar_done;
  bit              master_b_done;
  bit              master_r_done;
  int              master_aw_wait;
  int              master_w_wait;
  int              master_ar_wait;
  int              master_cycles;

  task automatic register_master();
    register_request r;
    if (!cfg_rst_n) begin
      if (master_request != null) begin
        master_request.finished = 1;
        master_request = null;
      end
      s_axil_awvalid <= 0;
      s_axil_wvalid <= 0;
      s_axil_arvalid <= 0;
      s_axil_bready <= 0;
      s_axil_rready <= 0;
      return;
    end

    // Handshakes of this edge
    r = master_request;
    if (r != null) begin
      if (s_axil_awvalid && s_axil_awready)
        master_aw_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        master_w_done = 1;
      if (s_axil_arvalid && s_axil_arready)
        master_ar_done = 1;
      if (s_axil_bvalid && s_axil_bready) begin
        master_b_done = 1;
        r.resp = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        master_r_done = 1;
        r.read_data = s_axil_rdata;
        if (r.write)
          r.read_resp = s_axil_rresp;
        else
          r.resp = s_axil_rresp;
      end
      master_cycles++;
      if ((!master_needs_write || master_b_done) && (!master_needs_read || master_r_done)) begin
        r.done = 1;
        r.read_done = r.pair;
        r.finished = 1;
        master_request = null;
        r = null;
      end else if (master_cycles > 4000) begin
        fail($sformatf("no response to the register access at %h", r.addr));
        r.finished = 1;
        master_request = null;
        r = null;
      end
    end

    // Next access
    if (r == null && register_queue.size() > 0) begin
      r = register_queue.pop_front();
      master_request = r;
      r.started = 1;
      r.start_cycle = cycle;
      master_needs_write = r.write;
      master_needs_read = !r.write || r.pair;
      master_aw_done = 0;
      master_w_done = 0;
      master_ar_done = 0;
      master_b_done = 0;
      master_r_done = 0;
      master_cycles = 0;
      if (r.address_delay >= 0)
        master_aw_wait = r.address_delay;
      else
        master_aw_wait = (axil_shuffle && !r.pair) ? $urandom_range(0, 2) : 0;
      if (r.data_delay >= 0)
        master_w_wait = r.data_delay;
      else
        master_w_wait = (axil_shuffle && !r.pair) ? $urandom_range(0, 2) : 0;
      master_ar_wait = (axil_shuffle && !r.pair) ? $urandom_range(0, 1) : 0;
    end

    if (r == null) begin
      s_axil_awvalid <= 0;
      s_axil_wvalid <= 0;
      s_axil_arvalid <= 0;
      s_axil_bready <= 0;
      s_axil_rready <= 0;
      return;
    end

    // Valids stay up until their handshake
    s_axil_awaddr <= r.addr;
    s_axil_awvalid <= master_needs_write && !master_aw_done && master_aw_wait == 0;
    s_axil_wdata <= r.data;
    s_axil_wstrb <= r.strb;
    s_axil_wvalid <= master_needs_write && !master_w_done && master_w_wait == 0;
    s_axil_araddr <= r.pair ? r.read_addr : r.addr;
    s_axil_arvalid <= master_needs_read && !master_ar_done && master_ar_wait == 0;
    s_axil_bready <= 1;
    s_axil_rready <= 1;
    if (master_aw_wait > 0)
      master_aw_wait--;
    if (master_w_wait > 0)
      master_w_wait--;
    if (master_ar_wait > 0)
      master_ar_wait--;
  endtask

  always @(posedge cfg_clk) begin
    check_cfg_ports();
    register_master();
  end

  // Ready patterns of the DMA engine and the notification sink
  task automatic drive_sink_readies();
    if (dma_stall_count > 0) begin
      dma_wr_ready <= 0;
      dma_stall_count--;
    end else if (cycle < dma_stall_until) begin
      dma_wr_ready <= 0;
    end else begin
      dma_wr_ready <= ($urandom_range(0, 99) < dma_ready_percent);
    end
    ntf_ready <= ($urandom_range(0, 99) < ntf_ready_percent);
  endtask

  // Stream source
  task automatic stream_source();
    int beats;
    if (s_axis_tvalid && s_axis_tready) begin
      stream_beats++;
      last_activity = cycle;
      beats = (source_frame.payload.size() + 31) / 32;
      if (source_beat == 0)
        source_frame.first_beat_cycle = cycle;
      if (source_beat == beats - 1) begin
        source_frame.last_beat_cycle = cycle;
        if (source_frame.prediction.result != FRAME_DROPPED && source_frame.bytes_left == 0
            && source_frame.data_done_cycle < 0)
          source_frame.data_done_cycle = cycle;
        source_frame = null;
        source_active = 0;
      end else begin
        source_beat++;
      end
    end else if (s_axis_tvalid) begin
      // Hold the beat until it is taken
      return;
    end

    // A flag rather than a null test: the simulator dropped a null comparison here
    if (!source_active && stream_queue.size() > 0) begin
      source_frame = stream_queue.pop_front();
      source_active = 1;
      source_beat = 0;
    end

    if (source_active && $urandom_range(0, 99) >= stream_gap_percent) begin
      logic [255:0] data;
      logic [31:0]  keep;
      int           length;
      length = source_frame.payload.size();
      beats = (length + 31) / 32;
      for (int b = 0; b < 32; b++) begin
        int position;
        position = source_beat * 32 + b;
        if (position < length) begin
          data[8 * b +: 8] = source_frame.payload[position];
          keep[b] = 1;
        end else begin
          data[8 * b +: 8] = 8'($urandom);
          keep[b] = 0;
        end
      end
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tlast <= (source_beat == beats - 1);
      s_axis_tuser <= 8'(source_frame.queue);
      s_axis_tvalid <= 1;
    end else begin
      s_axis_tdata <= {8{$urandom}};
      s_axis_tkeep <= $urandom;
      s_axis_tlast <= $urandom;
      s_axis_tuser <= $urandom;
      s_axis_tvalid <= 0;
    end
  endtask

  // Descriptor prefetcher, four credits per queue
  task automatic prefetcher();
    if (desc_valid && desc_ready) begin
      prefetch_busy = 0;
      last_activity = cycle;
    end

    // The link never stalls on one queue
    if (desc_valid && !desc_ready && cycle - core_release_cycle > WALK_CYCLES + 8)
      desc_wait_cycles++;
    else
      desc_wait_cycles = 0;
    if (desc_wait_cycles > desc_wait_worst)
      desc_wait_worst = desc_wait_cycles;
    if (desc_wait_cycles == 64)
      fail($sformatf("desc_ready low for 64 cycles with a descriptor for queue %0d offered", prefetch_item.queue));

    if (desc_credit_valid) begin
      if (credits[desc_credit_queue] >= 4)
        fail($sformatf("credit returned for queue %0d, which has no descriptor outstanding", desc_credit_queue));
      else
        credits[desc_credit_queue]++;
    end

    if (prefetch_busy)
      return;

    if (prefetch_forced.size() > 0) begin
      prefetch_item = prefetch_forced.pop_front();
      prefetch_busy = 1;
    end else if (prefetch_pending > 0 && $urandom_range(0, 99) >= desc_gap_percent) begin
      for (int i = 0; i < 256; i++) begin
        int q;
        q = (prefetch_next + i) % 256;
        if (prefetch_list[q].size() > 0 && credits[q] > 0) begin
          prefetch_item = prefetch_list[q].pop_front();
          prefetch_pending--;
          credits[q]--;
          prefetch_next = q + 1;
          prefetch_busy = 1;
          break;
        end
      end
    end

    if (prefetch_busy) begin
      desc_data <= prefetch_item.data;
      desc_queue <= 8'(prefetch_item.queue);
      desc_id <= prefetch_item.id;
      desc_valid <= 1;
    end else begin
      desc_data <= {4{$urandom}};
      desc_queue <= $urandom;
      desc_id <= $urandom;
      desc_valid <= 0;
    end
  endtask

  // DMA write sink
  task automatic monitor_dma();
    if (dma_prev_valid && !dma_prev_ready) begin
      if (!dma_wr_valid)
        fail("dma_wr_valid dropped before its handshake");
      else if (dma_wr_addr != dma_prev_addr || dma_wr_strb != dma_prev_strb || dma_wr_data != dma_prev_data)
        fail("dma_wr_ write changed before its handshake");
    end
    if (dma_wr_valid && dma_wr_ready) begin
      dma_beats++;
      last_activity = cycle;
      last_dma_cycle = cycle;
      process_write({dma_wr_addr, 5'b0}, dma_wr_strb, dma_wr_data);
    end
    dma_prev_valid = dma_wr_valid;
    dma_prev_ready = dma_wr_ready;
    dma_prev_addr = dma_wr_addr;
    dma_prev_strb = dma_wr_strb;
    dma_prev_data = dma_wr_data;
  endtask

  function automatic bit in_free_region(longint unsigned address);
    foreach (free_regions[i])
      if (address >= free_regions[i].low && address < free_regions[i].high)
        return 1;
    return 0;
  endfunction

  task automatic process_write(longint unsigned line, logic [31:0] strb, logic [255:0] data);
    ring_track   hits[$];
    ring_track   touched_rings[$];
    int unsigned touched_elements[$];
    bit          ring_beat;
    bit          reported;

    if (strb == 0)
      fail($sformatf("DMA write to line %h with no strobe", line));

    // Stall triggers of the directed cases
    if (stall_on_line.exists(line)) begin
      dma_stall_count = stall_on_line[line];
      stall_on_line.delete(line);
    end

    foreach (active_rings[i])
      if (line < active_rings[i].region_high() && line + 32 > active_rings[i].region_low())
        hits.push_back(active_rings[i]);

    // Used-index write: those two bytes alone
    foreach (hits[i]) begin
      longint unsigned index_address;
      int              position;
      index_address = hits[i].ring.base + 2;
      if (index_address >= line && index_address < line + 32) begin
        position = int'(index_address - line);
        if (strb[position] || strb[position + 1]) begin
          ring_beats++;
          if (strb != (32'h3 << position)) begin
            fail($sformatf("used-index write of queue %0d with strobe %h", hits[i].queue, strb));
          end else begin
            index_write(hits[i], data[8 * position +: 16]);
          end
          memory[index_address] = data[8 * position +: 8];
          memory[index_address + 1] = data[8 * position + 8 +: 8];
          memory_epoch[index_address] = epoch;
          memory_epoch[index_address + 1] = epoch;
          return;
        end
      end
    end

    ring_beat = 0;
    reported = 0;
    for (int b = 0; b < 32; b++) begin
      longint unsigned address;
      byte unsigned    value;
      ring_track       owner_ring;
      if (!strb[b])
        continue;
      address = line + b;
      value = data[8 * b +: 8];
      owner_ring = null;
      foreach (hits[i])
        if (address >= hits[i].ring.base + 4 && address < hits[i].region_high())
          owner_ring = hits[i];
      if (owner_ring != null) begin
        ring_beat = 1;
        element_byte(owner_ring, address, value, touched_rings, touched_elements, reported);
      end else begin
        data_byte(address, value, reported);
      end
      memory[address] = value;
      memory_epoch[address] = epoch;
    end

    if (ring_beat) begin
      ring_beats++;
      if (stall_after_element > 0)
        dma_stall_count = stall_after_element;
    end

    // Elements of one queue complete in order
    foreach (touched_rings[i]) begin
      ring_track r;
      r = touched_rings[i];
      while (r.element_mask.exists(r.complete_upto) && r.element_mask[r.complete_upto] == 8'hFF) begin
        r.element_mask.delete(r.complete_upto);
        r.complete_upto++;
      end
    end
    foreach (touched_rings[i])
      if (touched_elements[i] > touched_rings[i].complete_upto)
        fail($sformatf("queue %0d: used element %0d written before element %0d was complete",
                       touched_rings[i].queue, touched_elements[i], touched_rings[i].complete_upto));
  endtask

  task automatic data_byte(longint unsigned address, byte unsigned value, inout bit reported);
    frame_track frame;
    if (model.expected.exists(address)) begin
      frame = tracks[model.owner[address]];
      if (memory_epoch.exists(address)) begin
        if (!reported)
          fail($sformatf("buffer byte %h of frame %0d written twice", address, frame.prediction.number));
        reported = 1;
        return;
      end
      if (value != model.expected[address]) begin
        if (!reported)
          fail($sformatf("buffer byte %h of frame %0d (queue %0d, %0d bytes) is %h, expected %h",
                         address, frame.prediction.number, frame.queue, frame.prediction.length,
                         value, model.expected[address]));
        reported = 1;
      end
      frame.bytes_left--;
      if (frame.bytes_left == 0) begin
        frame.data_done_cycle = cycle;
        frame.ring_beats_at_done = ring_beats;
      end
    end else if (!in_free_region(address)) begin
      if (!reported)
        fail($sformatf("write to %h, outside every posted buffer and used ring", address));
      reported = 1;
    end
  endtask

  task automatic element_byte(ring_track r, longint unsigned address, byte unsigned value,
                              ref ring_track touched_rings[$], ref int unsigned touched_elements[$],
                              inout bit reported);
    int unsigned offset;
    int unsigned slot;
    int          k;
    int unsigned element;
    frame_track  frame;
    bit          seen;

    offset = int'(address - r.ring.base - 4);
    slot = offset / 8;
    k = offset % 8;
    element = r.complete_upto + ((slot - r.ring.slot(r.complete_upto)) & (r.ring.size() - 1));
    if (element >= r.ring.elements.size()) begin
      if (!reported)
        fail($sformatf("queue %0d: used ring slot %0d written with no element due there", r.queue, slot));
      reported = 1;
      return;
    end
    if (r.element_mask.exists(element) && r.element_mask[element][k]) begin
      if (!reported)
        fail($sformatf("queue %0d: byte %0d of used element %0d written twice", r.queue, k, element));
      reported = 1;
      return;
    end
    if (value != r.ring.element_byte(element, k)) begin
      if (!reported)
        fail($sformatf("queue %0d: used element %0d (slot %0d) byte %0d is %h, expected %h (id %h len %0d)",
                       r.queue, element, slot, k, value, r.ring.element_byte(element, k),
                       r.ring.elements[element].id, r.ring.elements[element].length));
      reported = 1;
    end
    frame = tracks[r.ring.elements[element].frame];
    if (!frame.prediction.content_free && frame.bytes_left != 0) begin
      if (!reported)
        fail($sformatf("queue %0d: used element of frame %0d written with %0d bytes of its data still due",
                       r.queue, frame.prediction.number, frame.bytes_left));
      reported = 1;
    end
    if (!r.element_mask.exists(element))
      r.element_mask[element] = 0;
    r.element_mask[element][k] = 1;
    if (r.element_mask[element] == 8'hFF)
      element_done(frame);
    seen = 0;
    foreach (touched_rings[i])
      if (touched_rings[i] == r && touched_elements[i] == element)
        seen = 1;
    if (!seen) begin
      touched_rings.push_back(r);
      touched_elements.push_back(element);
    end
  endtask

  function automatic string latency_text(frame_track frame, int latency);
    return $sformatf("frame %0d (%0d bytes, %0d buffers, header offset %0d, slot %0d), last beat in cycle %0d, used element %0d cycles later",
                     frame.prediction.number, frame.prediction.length, frame.prediction.num_buffers,
                     frame.prediction.buffers[0].addr % 32, frame.prediction.first_index % 4,
                     frame.last_beat_cycle, latency);
  endfunction

  // Frame length, buffers as length at line offset, and the slot of the first used element
  // A run of equal buffers is written once with its count, so that a frame over many small buffers
  // fits on one line.
  function automatic string layout_text(frame_track frame);
    string       text;
    string       separator;
    int unsigned length;
    int          offset;
    int          repeats;
    int          b;
    text = $sformatf("%0d-byte frame over", frame.prediction.length);
    separator = " ";
    b = 0;
    while (b < frame.prediction.num_buffers) begin
      length = frame.prediction.buffers[b].length;
      offset = frame.prediction.buffers[b].addr % 32;
      repeats = 1;
      while (b + repeats < frame.prediction.num_buffers && frame.prediction.buffers[b + repeats].length == length
             && frame.prediction.buffers[b + repeats].addr % 32 == offset)
        repeats++;
      text = {text, separator, $sformatf("%0d at %0d", length, offset)};
      if (repeats > 1)
        text = {text, $sformatf(" (%0d times)", repeats)};
      separator = ", ";
      b += repeats;
    end
    return {text, $sformatf(", first element at slot %0d", frame.prediction.first_index % 4)};
  endfunction

  function automatic void element_done(frame_track frame);
    int latency;
    frame.elements_left--;

    // Measure to the frame's first used element, since elements complete in order
    if (frame.elements_left + 1 != frame.prediction.num_buffers)
      return;
    if (latency_check) begin
      latency = int'(cycle - frame.last_beat_cycle);
      if (latency > latency_worst)
        latency_worst = latency;
      if (!latency_by_buffers.exists(frame.prediction.num_buffers)) begin
        latency_by_buffers[frame.prediction.num_buffers] = 0;
        frames_by_buffers[frame.prediction.num_buffers] = 0;
      end
      frames_by_buffers[frame.prediction.num_buffers]++;
      if (latency > latency_by_buffers[frame.prediction.num_buffers]) begin
        latency_by_buffers[frame.prediction.num_buffers] = latency;
        worst_layout_by_buffers[frame.prediction.num_buffers] = layout_text(frame);
      end
      // Count one-buffer and several-buffer frames apart: the first fail the run, the second stand
      // as a listed miss that the figure carries to the latency goal
      if (latency > LATENCY_LIMIT && frame.prediction.num_buffers == 1) begin
        latency_misses++;
        if (latency_misses == 1)
          latency_first_miss = latency_text(frame, latency);
      end else if (latency > LATENCY_LIMIT) begin
        latency_misses_several++;
        if (latency_misses_several == 1)
          latency_first_miss_several = latency_text(frame, latency);
      end
    end
  endfunction

  function automatic void index_write(ring_track r, logic [15:0] value);
    int unsigned count;
    count = (value - r.ring.start_index) & 32'hFFFF;
    if (count > r.complete_upto)
      fail($sformatf("queue %0d: used index %0d covers %0d elements, only %0d written",
                     r.queue, value, count, r.complete_upto));
    else if (count < r.index_count)
      fail($sformatf("queue %0d: used index moved back to %0d", r.queue, value));
    r.index_count = count;
    r.index_writes++;
    r.index_cycle = cycle;
    if (r.index_since_ntf > 0)
      r.merge_possible = 1;
    r.index_since_ntf++;
  endfunction

  // Notification sink
  task automatic monitor_notifications();
    ring_track r;
    int        q;
    if (ntf_prev_valid && !ntf_prev_ready && !ntf_valid)
      fail("ntf_valid dropped before its handshake");
    if (ntf_valid) begin
      q = ntf_queue;
      r = current_ring[q];
      if (ntf_prev_valid && !ntf_prev_ready && ntf_queue != ntf_prev_queue)
        fail("ntf_queue changed before its handshake");
      if (r == null) begin
        fail($sformatf("notification for queue %0d, which has no used ring", q));
      end else if (!(ntf_prev_valid && !ntf_prev_ready)) begin
        // A new notification needs its own used-index write, accepted before it rises
        if (r.index_writes == 0 || r.index_cycle >= cycle || r.index_cycle <= ntf_rise_cycle[q])
          fail($sformatf("queue %0d: notification without a used-index write accepted before it", q));
        ntf_rise_cycle[q] = cycle;
      end
      if (ntf_ready && r != null) begin
        last_activity = cycle;
        ntf_total++;
        r.ntf_count++;
        if (collect_notified)
          notified_queues.push_back(q);
        // Index writes accepted while the notification waited on ntf_ merge into it
        r.ntf_covered = r.index_count;
        r.index_since_ntf = 0;
        if (r.ntf_exact)
          check_exact_notification(r);
      end
    end
    ntf_prev_valid = ntf_valid;
    ntf_prev_ready = ntf_ready;
    ntf_prev_queue = ntf_queue;
  endtask

  // With max_usecs 0 the k-th notification follows the k-th that the model predicts, at max_packets or at a
  // frame that found no buffer
  function automatic void check_exact_notification(ring_track r);
    int packets;
    int needed;
    packets = (r.ring.max_packets == 0) ? 1 : r.ring.max_packets;
    needed = r.ntf_count;
    if (needed > r.ring.notify_end.size())
      fail($sformatf("queue %0d: notification %0d with max_packets %0d after only %0d frames, %0d predicted",
                     r.queue, r.ntf_count, packets, r.ring.release_end.size(), r.ring.notify_end.size()));
    else if (r.ntf_covered < r.ring.notify_end[needed - 1])
      fail($sformatf("queue %0d: notification %0d covers %0d elements, the model's covers %0d",
                     r.queue, r.ntf_count, r.ntf_covered, r.ring.notify_end[needed - 1]));
  endfunction

  // Released frames must be notified by max_packets or by the timer
  // A tick that was running when TICK_CYCLES changed may still end at its old length, which the
  // specification leaves open, so frames near a change get that tick as well.
  function automatic int deadline_for(ring_track r, int released, longint done_cycle);
    int limit;
    if (r.ring.release_notify[released])
      return deadline_margin;
    if (r.ring.max_usecs == 0)
      return -1;
    limit = (r.ring.max_usecs + 1) * ((tick_cycles == 0) ? 1 : tick_cycles) + deadline_margin;
    if (done_cycle < tick_change_cycle + tick_previous)
      limit += tick_previous;
    return limit;
  endfunction

  task automatic check_deadlines();
    foreach (active_rings[i]) begin
      ring_track r;
      r = active_rings[i];
      if (!r.deadline_check)
        continue;
      while (r.deadline_next < r.ring.release_end.size()) begin
        int unsigned ending;
        int          limit;
        frame_track  frame;
        ending = r.ring.release_end[r.deadline_next];
        if (r.ntf_covered >= ending) begin
          r.deadline_next++;
          continue;
        end
        frame = tracks[r.ring.elements[ending - 1].frame];
        limit = deadline_for(r, r.deadline_next, frame.data_done_cycle);
        if (limit < 0) begin
          r.deadline_next++;
          continue;
        end
        if (frame.data_done_cycle >= 0 && cycle > frame.data_done_cycle + limit) begin
          fail($sformatf("queue %0d: frame %0d not notified %0d cycles after its data (max_packets %0d, max_usecs %0d)",
                         r.queue, frame.prediction.number, limit, r.ring.max_packets, r.ring.max_usecs));
          r.deadline_check = 0;
        end
        break;
      end
    end
  endtask

  // Test sequences and their helpers run as class methods, so that the simulator compiles each once
  // Test code drives no port at a rising edge: Verilator lets a flip-flop see a nonblocking write made
  // by a suspended process in the same edge, so ports change in the clocked blocks above or at falling edges.
  class testbench;

    function register_request register_access(bit write, logic [15:0] addr, logic [31:0] data = 0,
                                              logic [3:0] strb = 4'hF, int address_delay = -1,
                                              int data_delay = -1);
      register_request request;
      request = new();
      request.write = write;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.address_delay = address_delay;
      request.data_delay = data_delay;
      register_queue.push_back(request);
      return request;
    endfunction

    task register_wait(register_request request);
      while (!request.finished)
        @(posedge cfg_clk);
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
      register_request request;
      request = register_access(1, addr, data);
      register_wait(request);
      if (!request.done)
        fail($sformatf("write to %h did not complete", addr));
      else if (request.resp != expected)
        fail($sformatf("write to %h answered %0d, expected %0d", addr, request.resp, expected));
    endtask

    task reg_read(logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
      register_request request;
      request = register_access(0, addr);
      register_wait(request);
      data = request.read_data;
      if (!request.done)
        fail($sformatf("read of %h did not complete", addr));
      else if (request.resp != expected)
        fail($sformatf("read of %h answered %0d, expected %0d", addr, request.resp, expected));
      else if (request.resp != RESP_OKAY && data != 0)
        fail($sformatf("failed read of %h returned %h, not zero", addr, data));
    endtask

    task reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, expected, mask));
    endtask

    task table_write(logic [15:0] table_base, int q, logic [63:0] value,
                     logic [1:0] expected = RESP_OKAY);
      reg_write(table_base + 16'(8 * q), value[31:0], expected);
      reg_write(table_base + 16'(8 * q + 4), value[63:32], expected);
    endtask

    task table_read(logic [15:0] table_base, int q, output logic [63:0] value,
                    input logic [1:0] expected = RESP_OKAY);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(table_base + 16'(8 * q), low, expected);
      reg_read(table_base + 16'(8 * q + 4), high, expected);
      value = {high, low};
    endtask

    task table_check(logic [15:0] table_base, int q, logic [63:0] expected,
                     logic [63:0] mask = 64'hFFFF_FFFF_FFFF_FFFF);
      logic [63:0] value;
      table_read(table_base, q, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("table %h queue %0d reads %h, expected %h under mask %h",
                       table_base, q, value, expected, mask));
    endtask

    task params_write(int q, int max_packets, int max_usecs);
      params_shadow[q] = {16'(max_usecs), 16'(max_packets)};
      reg_write(TABLE_PARAMS + 16'(4 * q), params_shadow[q]);
    endtask

    // Global settings
    task set_tick(int value);
      reg_write(REG_TICK_CYCLES, value);
      tick_previous = tick_cycles;
      tick_change_cycle = cycle;
      tick_cycles = value;
    endtask

    task set_buffer_limit(int value);
      reg_write(REG_BUFFER_LIMIT, value);
      model.buffer_limit = value;
    endtask

    task set_queue_count(int value);
      reg_write(REG_QUEUE_COUNT, value);
      model.queue_count = value;
    endtask

    // Waits
    task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_core_ready(int timeout = 5000);
      logic [31:0] status;
      longint      start;
      start = cycle;
      do begin
        reg_read(REG_STATUS, status);
        if (cycle - start > timeout) begin
          fail("STATUS.core_ready never set");
          finish_bench();
        end
      end while (!status[0]);
    endtask

    task wait_resolved(int timeout = 30000);
      longint start;
      start = cycle;
      forever begin
        while (resolved_scan < tracks.size() && tracks[resolved_scan].resolved())
          resolved_scan++;
        if (resolved_scan == tracks.size())
          break;
        if (cycle - start > timeout) begin
          frame_track frame;
          frame = tracks[resolved_scan];
          fail($sformatf("frame %0d (queue %0d, %0d bytes) not done: first beat %0d, last beat %0d, %0d bytes and %0d elements due",
                         frame.prediction.number, frame.queue, frame.prediction.length,
                         frame.first_beat_cycle, frame.last_beat_cycle, frame.bytes_left, frame.elements_left));
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    // Wait until the used index, and the notification if asked, cover every element of a queue
    task wait_flushed(int q, bit notified, int timeout = 30000);
      ring_track   r;
      longint      start;
      int unsigned total;
      r = current_ring[q];
      if (r == null)
        return;
      total = r.ring.elements.size();
      start = cycle;
      while (r.index_count != total || (notified && r.ntf_covered != total)) begin
        if (cycle - start > timeout) begin
          fail($sformatf("queue %0d: %0d elements, used index covers %0d, notifications cover %0d",
                         q, total, r.index_count, r.ntf_covered));
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    task wait_all_flushed(bit notified, int timeout = 30000);
      foreach (current_ring[q])
        if (current_ring[q] != null && current_ring[q].ring.elements.size() > 0)
          wait_flushed(q, notified, timeout);
    endtask

    task wait_queue_idle(int q, int timeout = 20000);
      logic [31:0] value;
      longint      start;
      start = cycle;
      do begin
        reg_read(REG_QUEUE + 16'(4 * q), value);
        if (cycle - start > timeout) begin
          fail($sformatf("QUEUE[%0d].idle never set", q));
          finish_bench();
        end
      end while (!value[8]);
    endtask

    // Queues, buffers and frames
    function ring_track new_ring_track(int q);
      ring_track r;
      ring_track old;
      r = new();
      r.ring = model.queues[q].ring;
      r.queue = q;
      old = current_ring[q];
      if (old != null) begin
        foreach (active_rings[i])
          if (active_rings[i] == old) begin
            active_rings.delete(i);
            break;
          end
      end
      current_ring[q] = r;
      active_rings.push_back(r);
      ntf_rise_cycle[q] = -1;
      return r;
    endfunction

    task setup_queue(int q, int size_log2, int unsigned index, int max_packets, int max_usecs,
                     bit deadline = 0, int misalign = 0);
      longint unsigned base;
      ring_track       r;
      base = next_ring + misalign;
      next_ring += RING_SPACING;
      ps0_shadow[q] = base;
      table_write(TABLE_PS0, q, base);
      table_write(TABLE_PS1, q, index & 16'hFFFF);
      table_write(TABLE_COUNTERS, q, index & 16'hFFFF);
      params_write(q, max_packets, max_usecs);
      model.configure_queue(q, 1, size_log2, base, index, max_packets, max_usecs);
      r = new_ring_track(q);
      r.ntf_exact = (max_usecs == 0);
      r.deadline_check = deadline;
      queue_size[q] = size_log2;
      queue_touched[q] = 1;
      reg_write(REG_QUEUE + 16'(4 * q), {size_log2[3:0], 4'b0001});
    endtask

    task disable_queue(int q);
      forget_queue(q);
      reg_write(REG_QUEUE + 16'(4 * q), {queue_size[q][3:0], 4'b0000});
    endtask

    // Disabled queue: everything published, every credit back, and a notification when elements were still pending
    task check_stopped_queue(int q);
      ring_track   r;
      int unsigned total;
      r = current_ring[q];
      wait_queue_idle(q);
      if (credits[q] != 4 && !(prefetch_busy && prefetch_item.queue == q))
        fail($sformatf("queue %0d idle with %0d of 4 credits back", q, credits[q]));
      if (r != null) begin
        total = r.ring.elements.size();
        if (r.index_count != total)
          fail($sformatf("queue %0d idle with used index covering %0d of %0d elements", q, r.index_count, total));
        if (r.pending_at_disable && r.ntf_covered != total)
          fail($sformatf("queue %0d idle with notifications covering %0d of %0d elements", q, r.ntf_covered, total));
      end
    endtask

    function longint unsigned allocate(int length, int offset, int alignment);
      longint unsigned address;
      address = (next_buffer + alignment - 1) / alignment * alignment + offset;
      next_buffer = address + length + 64;
      return address;
    endfunction

    function void post_descriptor_at(int q, longint unsigned address, int length);
      descriptor_t    descriptor;
      prefetch_item_t item;
      descriptor.addr = address;
      descriptor.length = length;
      descriptor.id = next_id[q];
      next_id[q] = (next_id[q] + 1) & 16'hFFFF;
      item.queue = q;
      item.data = {16'($urandom), 16'($urandom), 32'(length), address};
      item.id = 16'(descriptor.id);
      item.in_model = model.post_descriptor(q, descriptor);
      prefetch_list[q].push_back(item);
      prefetch_pending++;
    endfunction

    function longint unsigned post_buffer(int q, int length, int offset = 0, int alignment = 32);
      longint unsigned address;
      address = allocate(length, offset, alignment);
      post_descriptor_at(q, address, length);
      return address;
    endfunction

    function frame_track send_payload(int q, byte unsigned payload[$]);
      frame_track   frame;
      free_region_t region;
      frame = new();
      frame.queue = q;
      frame.payload = payload;
      frame.prediction = model.add_frame(q, payload);
      if (frame.prediction.number != tracks.size())
        fail("frame numbering of bench and model differ");
      frame.bytes_left = frame.prediction.data_bytes;
      frame.elements_left = (frame.prediction.result == FRAME_DROPPED) ? 0 : frame.prediction.num_buffers;
      if (frame.prediction.content_free) begin
        region.low = frame.prediction.buffers[0].addr;
        region.high = region.low + frame.prediction.buffers[0].length;
        free_regions.push_back(region);
      end
      queue_touched[q] = 1;
      tracks.push_back(frame);
      stream_queue.push_back(frame);
      return frame;
    endfunction

    function frame_track send_frame(int q, int length);
      byte unsigned payload[$];
      for (int i = 0; i < length; i++)
        payload.push_back(8'($urandom));
      return send_payload(q, payload);
    endfunction

    // Post buffers for a frame of this length, then send it
    function frame_track send_with_buffers(int q, int length, int first_length, int other_length,
                                           int offset = -1);
      int remaining;
      int buffer_length;
      remaining = length + HEADER_BYTES;
      buffer_length = first_length;
      while (remaining > 0) begin
        void'(post_buffer(q, buffer_length, (offset < 0) ? $urandom_range(0, 31) : offset));
        remaining -= buffer_length;
        buffer_length = other_length;
      end
      return send_frame(q, length);
    endfunction

    // Let forced flushes settle before a step that depends on what is still pending
    task wait_dma_quiet(int quiet_cycles, int timeout = 30000);
      longint start;
      start = cycle;
      while (cycle - last_dma_cycle < quiet_cycles) begin
        if (cycle - start > timeout) begin
          fail("DMA writes never paused");
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    task wait_stream_empty(int timeout = 30000);
      longint start;
      start = cycle;
      while (stream_queue.size() > 0 || source_active) begin
        if (cycle - start > timeout) begin
          fail("stream source stalled");
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    // Wait until every frame up to last is written, or until nothing moves on the stream or the DMA channel
    // for stall_limit cycles
    task wait_moving(frame_track last, int stall_limit, output bit stopped);
      longint moves;
      longint last_move;
      stopped = 0;
      moves = stream_beats + dma_beats;
      last_move = cycle;
      while (!last.resolved() || stream_queue.size() > 0 || source_active) begin
        @(posedge core_clk);
        if (stream_beats + dma_beats != moves) begin
          moves = stream_beats + dma_beats;
          last_move = cycle;
        end else if (cycle - last_move > stall_limit) begin
          stopped = 1;
          return;
        end
      end
    endtask

    // Used elements released and not yet covered by a used-index write, over every ring
    function int pending_elements();
      int count;
      count = 0;
      foreach (active_rings[i])
        count += active_rings[i].ring.elements.size() - active_rings[i].index_count;
      return count;
    endfunction

    // Resets
    // Reset pins change on falling core_clk edges only, away from every rising edge of both clocks
    task hold_resets(bit core, bit cfg, int core_cycles, int cfg_cycles);
      int cycles;
      cycles = (core_cycles > 2 * cfg_cycles) ? core_cycles : 2 * cfg_cycles;
      @(negedge core_clk);
      if (core)
        core_rst_n = 0;
      if (cfg)
        cfg_rst_n = 0;
      for (int i = 1; i <= cycles; i++) begin
        @(negedge core_clk);
        if (core && i == core_cycles)
          core_rst_n = 1;
        if (cfg && i == 2 * cfg_cycles)
          cfg_rst_n = 1;
      end
    endtask

    task bring_up(int core_cycles = 8, int cfg_cycles = 8);
      hold_resets(1, 1, core_cycles, cfg_cycles);
      wait_core_ready();
      progress("core ready");
    endtask

    // End of a run: memory, used rings, tables and credits against the model
    task final_checks();
      int          mismatches;
      logic [63:0] value;
      logic [31:0] status;
      progress("final checks");
      wait_resolved();

      // Buffer contents
      mismatches = 0;
      foreach (model.expected[address]) begin
        if (!memory_epoch.exists(address) || memory_epoch[address] != epoch || memory[address] != model.expected[address]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("guest byte %h of frame %0d: %s, expected %h", address, model.owner[address],
                           memory_epoch.exists(address) ? $sformatf("holds %h", memory[address]) : "never written",
                           model.expected[address]));
        end
      end

      // Used rings: the newest published element in each slot, then the index
      foreach (current_ring[q]) begin
        ring_track   r;
        int unsigned first;
        r = current_ring[q];
        if (r == null)
          continue;
        first = (r.index_count > r.ring.size()) ? r.index_count - r.ring.size() : 0;
        for (int unsigned e = first; e < r.index_count; e++)
          for (int k = 0; k < 8; k++) begin
            longint unsigned address;
            address = r.ring.element_addr(e) + k;
            if (!memory.exists(address) || memory[address] != r.ring.element_byte(e, k)) begin
              fail($sformatf("queue %0d: used ring slot %0d does not hold element %0d", q, r.ring.slot(e), e));
              break;
            end
          end
        if (r.index_writes > 0) begin
          if ({memory[r.ring.base + 3], memory[r.ring.base + 2]} != 16'((r.ring.start_index + r.index_count) & 32'hFFFF))
            fail($sformatf("queue %0d: used index in the ring is not the last one written", q));
        end
        if (r.ring.max_usecs != 0 && r.ntf_covered != r.ring.elements.size())
          fail($sformatf("queue %0d: notifications cover %0d of %0d elements", q, r.ntf_covered, r.ring.elements.size()));
        // Flushes whose index writes meet before the notification share it
        if (r.ntf_exact && (r.merge_possible ? r.ntf_count > r.ring.threshold_notifications()
                                             : r.ntf_count != r.ring.threshold_notifications()))
          fail($sformatf("queue %0d: %0d notifications, max_packets predicts %0d", q, r.ntf_count, r.ring.threshold_notifications()));
        if (r.ntf_exact && r.ring.threshold_notifications() > 0
            && r.ntf_covered < r.ring.notify_end[r.ring.threshold_notifications() - 1])
          fail($sformatf("queue %0d: the last notification covers %0d elements, max_packets calls for more", q, r.ntf_covered));
      end

      // Tables
      foreach (queue_touched[q]) begin
        ring_track r;
        if (!queue_touched[q])
          continue;
        r = current_ring[q];
        table_check(TABLE_PS2, q, model.ps2(q));
        if (r == null)
          continue;
        table_check(TABLE_PS1, q, model.used_index(q), 64'hFFFF);
        table_read(TABLE_COUNTERS, q, value);
        if (value[15:0] != 16'((r.ring.start_index + r.index_count) & 32'hFFFF))
          fail($sformatf("COUNTERS[%0d] published index %0d, the ring's is %0d", q, value[15:0],
                         (r.ring.start_index + r.index_count) & 32'hFFFF));
        if (r.ntf_exact && value[31:16] != model.packets_pending(q))
          fail($sformatf("COUNTERS[%0d] counts %0d frames since the notification, expected %0d",
                         q, value[31:16], model.packets_pending(q)));
        if (!r.ntf_exact && r.ring.max_usecs != 0 && r.ntf_covered == r.ring.elements.size() && value[31:16] != 0)
          fail($sformatf("COUNTERS[%0d] counts %0d frames after the last notification", q, value[31:16]));
      end

      // Credits: four less those cached in the block
      wait_cycles(8);
      foreach (credits[q]) begin
        int cached;
        cached = model.queues[q].pending.size();
        foreach (prefetch_list[q][i])
          if (prefetch_list[q][i].in_model)
            cached--;
        if (prefetch_busy && prefetch_item.queue == q && prefetch_item.in_model)
          cached--;
        if (credits[q] != 4 - cached)
          fail($sformatf("queue %0d: prefetcher holds %0d credits, expected %0d", q, credits[q], 4 - cached));
      end

      reg_read(REG_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("STATUS reads %h at the end", status));
      if (frame_drop_exact && status[2] != model.frame_drop)
        fail($sformatf("STATUS.frame_drop reads %0d at the end, the model gives %0d", status[2], model.frame_drop));
      progress($sformatf("%0d frames, %0d DMA beats, %0d used-ring beats, %0d notifications",
                         tracks.size(), dma_beats, ring_beats, ntf_total));
    endtask

    // Traffic helpers
    function int random_length(int small_percent = 40);
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < small_percent)
        return $urandom_range(1, 128);
      if (pick < 90)
        return $urandom_range(129, 1514);
      return $urandom_range(1515, 4000);
    endfunction

    task queue_traffic(int first_queue, int queue_count, int frames, int min_length, int max_length);
      for (int i = 0; i < frames; i++)
        void'(send_with_buffers(first_queue + $urandom_range(0, queue_count - 1),
                                $urandom_range(min_length, max_length), 2048, 2048));
    endtask

    task wait_notifications(int q, int count, int timeout = 30000);
      longint start;
      start = cycle;
      while (current_ring[q].ntf_count < count) begin
        if (cycle - start > timeout) begin
          fail($sformatf("queue %0d: %0d notifications, %0d expected", q, current_ring[q].ntf_count, count));
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    // Wait until notifications cover every element up to the last notification that the model predicts
    task wait_threshold_notified(int q, int timeout = 30000);
      used_ring ring;
      int       notifications;
      longint   start;
      ring = current_ring[q].ring;
      notifications = ring.threshold_notifications();
      if (notifications == 0)
        return;
      start = cycle;
      while (current_ring[q].ntf_covered < ring.notify_end[notifications - 1]) begin
        if (cycle - start > timeout) begin
          fail($sformatf("queue %0d: notifications cover %0d elements, %0d notifications call for %0d",
                         q, current_ring[q].ntf_covered, notifications, ring.notify_end[notifications - 1]));
          finish_bench();
        end
        @(posedge core_clk);
      end
    endtask

    task wait_until_cycle(longint target);
      while (cycle < target)
        @(posedge core_clk);
    endtask

    // Give the model the state that core_rst_n leaves, then queue frames for the first cycle after it
    task restart_queues(int queues, int frames);
      for (int q = 0; q < queues; q++) begin
        ring_track r;
        model.configure_queue(q, 1, 6, ps0_shadow[q], 0, params_shadow[q][15:0], params_shadow[q][31:16]);
        r = new_ring_track(q);
        queue_size[q] = 6;
        queue_touched[q] = 1;
      end
      queue_traffic(0, queues, frames, 1, 1514);
    endtask

    task enable_queues(int queues);
      for (int q = 0; q < queues; q++)
        reg_write(REG_QUEUE + 16'(4 * q), 32'h61);
    endtask

    // Table writes fail during the walk, and the first one that passes sticks
    task walk_writes(longint reset_end);
      register_request request;
      int              failed;
      failed = 0;
      forever begin
        request = register_access(1, TABLE_PS1 + 16'(8 * 7), 32'h55, 4'hF, 0, 0);
        register_wait(request);
        if (!request.done) begin
          fail("table write during the walk did not complete");
          return;
        end
        if (request.resp == RESP_OKAY)
          break;
        if (request.resp != RESP_SLVERR)
          fail($sformatf("table write during the walk answered %0d", request.resp));
        failed++;
        if (cycle - reset_end > 4 * WALK_CYCLES) begin
          fail("table writes still fail long after the walk");
          return;
        end
      end
      if (cycle - reset_end < WALK_CYCLES)
        fail($sformatf("table write answered OKAY %0d cycles after core_rst_n, inside the walk", cycle - reset_end));
      if (failed == 0)
        fail("no table write met the walk");
      reg_write(TABLE_PS1 + 16'(8 * 7 + 4), 0);
      table_check(TABLE_PS1, 7, 64'h55, 64'hFFFF);
      progress($sformatf("%0d table writes refused in the walk, first accepted %0d cycles after the reset",
                         failed, cycle - reset_end));
    endtask

    // PARAMS writes that start in every register cycle around the end of the walk
    task walk_end_sweep();
      register_request request;
      longint          reset_end;
      longint          first_pass;
      int              write_cycles;
      bit              passed;
      int              refused;
      int              taken;
      logic [31:0]     data;
      progress("PARAMS writes starting in each register cycle around the end of the walk");
      refused = 0;
      taken = 0;
      pulse_resets(1, 0);
      reset_end = cycle;
      do begin
        request = register_access(1, TABLE_PARAMS + 16'(4 * 20), 32'h0);
        register_wait(request);
      end while (request.resp != RESP_OKAY && cycle - reset_end < 4 * WALK_CYCLES);
      first_pass = request.start_cycle - reset_end;
      write_cycles = int'(cycle - request.start_cycle);
      params_shadow[20] = 0;
      if (cycle - reset_end < WALK_CYCLES)
        fail($sformatf("table write answered OKAY %0d cycles after core_rst_n, inside the walk", cycle - reset_end));
      wait_core_ready();

      for (longint start = first_pass - write_cycles - 4; start <= first_pass + 4; start += 2) begin
        logic [31:0] value;
        value = $urandom;
        pulse_resets(1, 0);
        reset_end = cycle;
        wait_until_cycle(reset_end + start - 2);
        request = register_access(1, TABLE_PARAMS + 16'(4 * 20), value);
        register_wait(request);
        passed = (request.resp == RESP_OKAY);
        if (request.resp != RESP_OKAY && request.resp != RESP_SLVERR)
          fail($sformatf("PARAMS write at the end of the walk answered %0d", request.resp));
        if (passed && cycle - reset_end < WALK_CYCLES)
          fail($sformatf("table write answered OKAY %0d cycles after core_rst_n, inside the walk", cycle - reset_end));
        wait_core_ready();
        reg_read(TABLE_PARAMS + 16'(4 * 20), data);
        if (passed) begin
          params_shadow[20] = value;
          taken++;
        end else begin
          refused++;
        end
        if (data != params_shadow[20])
          fail($sformatf("PARAMS write starting %0d cycles after core_rst_n answered %s but PARAMS holds %h",
                         request.start_cycle - reset_end, passed ? "OKAY" : "SLVERR", data));
      end
      progress($sformatf("around the end of the walk %0d writes refused and %0d taken", refused, taken));
      if (refused == 0 || taken == 0)
        fail("the sweep did not reach both sides of the end of the walk");
    endtask

    task check_kept_tables(int queues);
      for (int q = 0; q < queues; q++) begin
        table_check(TABLE_PS0, q, ps0_shadow[q]);
        reg_check(TABLE_PARAMS + 16'(4 * q), params_shadow[q]);
      end
    endtask

    task check_walked_tables(int q);
      table_check(TABLE_PS1, q, 0, 64'hFFFF);
      table_check(TABLE_PS2, q, 0);
      table_check(TABLE_COUNTERS, q, 0, 64'hFFFF_FFFF);
    endtask

    // Core reset in the middle of traffic, with the partners ready in the first cycle after it
    task core_reset_case(int hold);
      longint reset_end;
      core_rst_n = 0;
      repeat (hold) @(negedge core_clk);
      restart_queues(4, 6);
      core_rst_n = 1;
      @(posedge core_clk);
      reset_end = cycle;
      enable_queues(4);
      reg_check(REG_STATUS, 0, 1);
      walk_writes(reset_end);
      check_kept_tables(8);
      // Skip queue 7, whose PS1 the walk writes have just set
      for (int q = 4; q < 7; q++)
        check_walked_tables(q);
      wait_resolved();
      wait_all_flushed(1);
    endtask

    // Minimum-length pulses, aligned to the clock edges
    task pulse_resets(bit core, bit cfg);
      hold_resets(core, cfg, 4, 4);
    endtask

    task smoke_traffic(int first_queue, int frames);
      set_tick(32);
      for (int q = first_queue; q < first_queue + 2; q++)
        setup_queue(q, 4, $urandom_range(0, 65535), 2, 1, 1);
      queue_traffic(first_queue, 2, frames, 1, 600);
      wait_resolved();
      wait_all_flushed(1);
    endtask

    // STATUS.frame_drop
    task check_frame_drop(bit expected, string when);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[2] != expected)
        fail($sformatf("STATUS.frame_drop reads %0d %s, expected %0d", status[2], when, expected));
    endtask

    // Clear the bit once every frame is done, so that the model's copy holds again
    task clear_frame_drop();
      wait_resolved();
      wait_dma_quiet(40);
      reg_write(REG_STATUS, 32'h4);
      model.clear_frame_drop();
      frame_drop_exact = 1;
    endtask

    // Wait until PS2[q] shows what the model counts, then for the bit's delay
    task wait_drop_counted(int q, int timeout = 20000);
      logic [63:0] value;
      longint      start;
      start = cycle;
      forever begin
        table_read(TABLE_PS2, q, value);
        if (value == model.ps2(q))
          break;
        if (cycle - start > timeout) begin
          fail($sformatf("PS2[%0d] reads %h, the model counts %h", q, value, model.ps2(q)));
          finish_bench();
        end
      end
      wait_cycles(2 * FRAME_DROP_DELAY + 2);
    endtask

    task frame_drop_case(int q, string cause);
      wait_drop_counted(q);
      check_frame_drop(1, {"after ", cause});
      clear_frame_drop();
      check_frame_drop(0, {"after a clear that followed ", cause});
    endtask

    // One 100-byte frame cut at BUFFER_LIMIT 1 in a 33-byte buffer, then published
    task limit_one_frame(int q, int offset);
      frame_track frame;
      ring_track  r;
      longint     start;
      r = current_ring[q];
      void'(post_buffer(q, 33, offset));
      frame = send_frame(q, 100);
      start = cycle;
      while (!(frame.resolved() && r.ntf_covered == r.ring.elements.size()) && cycle - start < 400)
        @(posedge core_clk);
      if (!frame.resolved()) begin
        fail($sformatf("BUFFER_LIMIT 1, buffer at line offset %0d: %0d of its 33 bytes never written (frame %0d)",
                       offset, frame.bytes_left, frame.prediction.number));
        finish_bench();
      end
      if (r.ntf_covered != r.ring.elements.size())
        fail($sformatf("BUFFER_LIMIT 1, buffer at line offset %0d: frame %0d not published", offset,
                       frame.prediction.number));
    endtask

    // Cut at BUFFER_LIMIT 1 with the num_buffers line held
    // A 33-byte buffer at line offset 22 or more puts num_buffers and the buffer's end in its second line,
    // so the held line is also the frame's last line.
    task limit_one_held_line(int q);
      progress("BUFFER_LIMIT 1: 100-byte frames cut in a 33-byte buffer at line offsets 20 to 31");
      setup_queue(q, 5, $urandom_range(0, 65535), 1, 0);
      set_buffer_limit(1);
      for (int offset = 20; offset < 32; offset++)
        limit_one_frame(q, offset);
      table_check(TABLE_PS2, q, model.ps2(q));
      set_buffer_limit(32);
    endtask

    // Frames that fill the frame contexts: four as the stream brings them, then 80-byte frames
    function int filler_length(int index);
      int lengths[4];
      lengths = '{2458, 3061, 80, 228};
      return (index < 4) ? lengths[index] : 80;
    endfunction

    // Two frames of two buffers on the first queue, then four one-buffer frames on each next queue,
    // so that every buffer of a filler is cached before its frame
    function int filler_queue(int first_queue, int index);
      return (index < 2) ? first_queue : first_queue + 1 + (index - 2) / 4;
    endfunction

    function int filler_buffers(int index);
      return (filler_length(index) + HEADER_BYTES + 2047) / 2048;
    endfunction

    // Hold dma_wr_ready low until the given cycle
    // Set through a call, because Verilator 5.046 dropped a direct write made ahead of a loop that
    // waits and breaks.
    function void stall_dma(longint end_cycle);
      dma_stall_until = end_cycle;
    endfunction

    // Count the frames that pass the stream port whole while the DMA channel is stalled
    // The bench does not know the number of frame contexts, so it counts the frames taken before one
    // waits at the port.
    task count_contexts(int first_queue, output int count);
      frame_track frame;
      longint     start;

      stall_dma(cycle + 1000000);
      count = 0;
      for (int i = 0; i < 18; i++) begin
        frame = send_with_buffers(filler_queue(first_queue, i), filler_length(i), 2048, 2048);
        start = cycle;
        while (frame.last_beat_cycle < 0 && cycle - start < 400)
          @(posedge core_clk);
        if (frame.last_beat_cycle < 0)
          break;
        count++;
      end
      stall_dma(cycle);
      wait_resolved();
      for (int k = first_queue; k <= filler_queue(first_queue, count); k++)
        wait_flushed(k, 1);
      progress($sformatf("%0d frames pass the stream port while the DMA channel is stalled", count));
      if (count == 18)
        fail("18 frames passed the stream port with the DMA channel stalled, so no frame waits for a context");
    endtask

    // Bench side of a disable, also for a queue that cfg_rst_n disabled
    function void forget_queue(int q);
      ring_track r;
      model.set_enable(q, 0);
      r = current_ring[q];
      if (r != null) begin
        r.ntf_exact = 0;
        r.deadline_check = 0;
        r.pending_at_disable = (r.index_count < r.ring.elements.size());
      end
      prefetch_pending -= prefetch_list[q].size();
      prefetch_list[q].delete();
      void'(model.discard_descriptors(q));
    endfunction

    // Fill every context with frames of filler queues, then a frame of queue q, and stall the DMA channel
    // inside the first filler. With a single, a one-beat frame of the next filler queue goes ahead of q's.
    // The caller checks frame.first_beat_cycle, which stays negative if the first beat was not taken.
    task stall_behind_contexts(int q, int first_filler, int buffers, bit with_single,
                               output int contexts, output frame_track single, output frame_track frame);
      frame_track fillers[$];
      int         single_queue;
      longint     start;

      for (int k = first_filler; k <= filler_queue(first_filler, 17); k++)
        setup_queue(k, 6, $urandom_range(0, 65535), 1, 0);
      count_contexts(first_filler, contexts);
      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
      single_queue = filler_queue(first_filler, contexts);

      // Cache every buffer first
      for (int i = 0; i < contexts; i++)
        for (int b = 0; b < filler_buffers(i); b++)
          void'(post_buffer(filler_queue(first_filler, i), 2048, $urandom_range(0, 31)));
      if (with_single)
        void'(post_buffer(single_queue, 2048, $urandom_range(0, 31)));
      for (int b = 0; b < buffers; b++)
        void'(post_buffer(q, 2048, $urandom_range(0, 31)));
      start = cycle;
      while ((prefetch_pending > 0 || prefetch_busy) && cycle - start < 2000)
        @(posedge core_clk);
      wait_cycles(16);

      // Stall the DMA channel inside the first frame
      for (int i = 0; i < contexts; i++)
        fillers.push_back(send_frame(filler_queue(first_filler, i), filler_length(i)));
      if (with_single)
        single = send_frame(single_queue, 20);
      frame = send_frame(q, 38);
      while (fillers[0].first_beat_cycle < 0)
        @(posedge core_clk);
      wait_cycles($urandom_range(30, 60));
      stall_dma(cycle + 1000000);
      start = cycle;
      while (frame.first_beat_cycle < 0 && cycle - start < 1000)
        @(posedge core_clk);
    endtask

    // A frame taken while its queue is live waits behind full contexts, then the queue is stopped
    // The stop is a disable ("disable"), a QUEUE_COUNT below the queue ("queue_count") or cfg_rst_n
    // ("cfg_rst_n"). The frame must be written into the first cached buffer and published, and the other
    // cached descriptors come back only after that.
    task stop_behind_contexts(int q, int first_filler, string how);
      frame_track  frame;
      frame_track  single;
      ring_track   r;
      int          contexts;
      int          fillers_used;
      int          stopped[$];
      longint      stop_cycle;
      longint      start;
      logic [31:0] value;

      progress($sformatf("frame of queue %0d waits behind full contexts while the queue is stopped by %s", q, how));
      stall_behind_contexts(q, first_filler, 4, 0, contexts, single, frame);
      r = current_ring[q];
      if (frame.first_beat_cycle < 0) begin
        fail($sformatf("queue %0d: first beat not taken behind %0d frames with the DMA channel stalled", q, contexts));
        finish_bench();
      end

      // Stop the queue while the frame waits
      wait_until_cycle(frame.first_beat_cycle + $urandom_range(100, 300));
      stop_cycle = cycle;
      if (how == "disable") begin
        disable_queue(q);
      end else if (how == "queue_count") begin
        set_queue_count(q);
      end else begin
        for (int k = 0; k < 256; k++)
          if (model.queues[k].enable)
            stopped.push_back(k);
        hold_resets(0, 1, 0, 8);
        foreach (stopped[i])
          forget_queue(stopped[i]);
      end
      progress($sformatf("queue %0d stopped %0d cycles after its first beat", q, stop_cycle - frame.first_beat_cycle));

      // Idle stays 0 and no credit comes back while the frame waits
      // The credit count only rises here, so a check after each wait covers the time before it.
      wait_until_cycle(stop_cycle + 500);
      reg_read(REG_QUEUE + 16'(4 * q), value);
      if (value[8])
        fail($sformatf("QUEUE[%0d].idle reads 1 while a frame of the queue waits for the stalled DMA channel", q));
      wait_until_cycle(stop_cycle + 1000);
      if (credits[q] > 1)
        fail($sformatf("queue %0d: %0d credits returned while its frame waited for the stalled DMA channel", q, credits[q]));
      stall_dma(cycle);

      // The frame's data, then its element, with no more than its own credit back before it
      start = cycle;
      while (r.complete_upto <= frame.prediction.first_element && credits[q] <= 1 && cycle - start < 3000)
        @(posedge core_clk);
      if (r.complete_upto <= frame.prediction.first_element) begin
        if (credits[q] > 1)
          fail($sformatf("queue %0d: %0d credits returned before the used element of its frame", q, credits[q]));
        else
          fail($sformatf("queue %0d: frame %0d, taken while the queue was live, has no used element 3000 cycles after the DMA channel resumed (%0d of %0d bytes written)",
                         q, frame.prediction.number, frame.prediction.data_bytes - frame.bytes_left,
                         frame.prediction.data_bytes));
        finish_bench();
      end
      wait_resolved();
      fillers_used = filler_queue(first_filler, contexts - 1);
      for (int k = first_filler; k <= fillers_used; k++)
        wait_flushed(k, 1);
      wait_flushed(q, 1);

      // Then the other descriptors come back and the queue goes idle
      if (how == "disable") begin
        check_stopped_queue(q);
      end else if (how == "queue_count") begin
        set_queue_count(256);
        disable_queue(q);
        check_stopped_queue(q);
      end else begin
        foreach (stopped[i])
          check_stopped_queue(stopped[i]);
      end
      table_check(TABLE_PS2, q, model.ps2(q));
    endtask

    // Stop of a queue around the first beats of its frames
    // A disable or a QUEUE_COUNT write that puts q out of range
    function register_request stop_request(int q, string how);
      if (how == "disable")
        return register_access(1, REG_QUEUE + 16'(4 * q), {queue_size[q][3:0], 4'b0000}, 4'hF, 0, 0);
      return register_access(1, REG_QUEUE_COUNT, q, 4'hF, 0, 0);
    endfunction

    // One train of four frames of q back to back, with the stop write starting delay cycles after it
    // The bench predicts every frame taken and turns the ones that PS2 counts as dropped into drops. The
    // enable falls once, so the frames taken are the first ones, and a frame taken after a dropped one
    // lands in another frame's buffer, which the guest memory check reports.
    task stop_at_first_beats(int q, string how, int delay, output int taken, output longint accept,
                             output longint response, output frame_track train[4]);
      int              lengths[4];
      register_request request;
      logic [63:0]     start_counts;
      logic [63:0]     counts;
      longint          start;
      int              counted;
      int              train_step;
      int              write_step;

      lengths = '{20, 80, 20, 50};
      for (int i = 0; i < 4; i++)
        void'(post_buffer(q, 2048, $urandom_range(0, 31)));
      start = cycle;
      while ((prefetch_pending > 0 || prefetch_busy) && cycle - start < 1000)
        @(posedge core_clk);
      wait_cycles(8);
      start_counts = model.ps2(q);

      // Start the write and the train delay cycles apart
      // The write is queued in the core_clk cycle after a cfg_clk edge, so that it starts in the same phase
      // at every step and the train moves by one cycle a step.
      train_step = (delay >= 0) ? delay : (-delay) % 2;
      write_step = train_step - delay;
      do
        @(negedge core_clk);
      while (!cfg_clk);
      for (int t = 0; t <= ((train_step > write_step) ? train_step : write_step); t++) begin
        if (t > 0)
          @(negedge core_clk);
        if (t == train_step)
          for (int i = 0; i < 4; i++)
            train[i] = send_frame(q, lengths[i]);
        if (t == write_step)
          request = stop_request(q, how);
      end
      register_wait(request);
      if (!request.done || request.resp != RESP_OKAY)
        fail($sformatf("queue %0d: stop by %s answered %0d", q, how, request.resp));
      accept = (write_address_cycle > write_data_cycle) ? write_address_cycle : write_data_cycle;
      response = write_response_cycle;
      start = cycle;
      while (train[3].last_beat_cycle < 0 && cycle - start < 1000)
        @(posedge core_clk);
      if (train[3].last_beat_cycle < 0) begin
        fail($sformatf("queue %0d: train of four frames not taken by the stream port", q));
        finish_bench();
      end

      // Wait until PS2 counts all four, each once
      start = cycle;
      do begin
        table_read(TABLE_PS2, q, counts);
        counted = int'(counts[31:0] + counts[63:32] - start_counts[31:0] - start_counts[63:32]);
      end while (counted < 4 && cycle - start < 3000);
      taken = int'(counts[31:0] - start_counts[31:0]);
      if (counted != 4) begin
        fail($sformatf("queue %0d: stop by %s %0d cycles after the train, PS2 counts %0d of its 4 frames (%0d delivered)",
                       q, how, delay, counted, taken));
        finish_bench();
      end
      wait_dma_quiet(40);

      // The state in the first beat's handshake cycle decides
      for (int i = 0; i < 4; i++) begin
        if (i < taken && train[i].first_beat_cycle > response)
          fail($sformatf("queue %0d: frame %0d taken, its first beat in cycle %0d after the response to the stop by %s in cycle %0d",
                         q, train[i].prediction.number, train[i].first_beat_cycle, how, response));
        if (i >= taken && train[i].first_beat_cycle <= accept)
          fail($sformatf("queue %0d: frame %0d dropped, its first beat in cycle %0d no later than the stop by %s was accepted in cycle %0d",
                         q, train[i].prediction.number, train[i].first_beat_cycle, how, accept));
      end

      // Turn the dropped frames into drops, newest first
      for (int i = 3; i >= taken; i--) begin
        if (train[i].bytes_left != train[i].prediction.data_bytes || train[i].elements_left != train[i].prediction.num_buffers)
          fail($sformatf("queue %0d: frame %0d counted dropped, but %0d bytes and %0d elements of it written",
                         q, train[i].prediction.number, train[i].prediction.data_bytes - train[i].bytes_left,
                         train[i].prediction.num_buffers - train[i].elements_left));
        model.retract_frame(train[i].prediction);
        train[i].bytes_left = 0;
        train[i].elements_left = 0;
      end

      // Delivered whole and published, then every other descriptor back
      forget_queue(q);
      if (how == "queue_count")
        model.queue_count = q;
      wait_resolved();
      wait_flushed(q, 1);
      if (how == "disable") begin
        check_stopped_queue(q);
      end else begin
        start = cycle;
        while (credits[q] != 4 && cycle - start < 2000)
          @(posedge core_clk);
        if (credits[q] != 4)
          fail($sformatf("queue %0d: out of range with %0d of 4 credits back", q, credits[q]));
      end
      table_check(TABLE_PS2, q, model.ps2(q));

      // Start the queue again where its ring stands
      if (how == "disable")
        reg_write(REG_QUEUE + 16'(4 * q), {queue_size[q][3:0], 4'b0001});
      else
        set_queue_count(256);
      model.set_enable(q, 1);
    endtask

    // Sweep the stop across the train, one cycle a step
    // Offsets are first-beat cycles less the cycle in which the stop was accepted. Frames up to the
    // acceptance must be taken and frames after the response dropped. The cycles in between the interface
    // leaves open, so those frames are held to the either-or rule alone.
    task stop_sweep(int q, string how);
      frame_track  train[4];
      int          taken;
      longint      accept;
      longint      response;
      int          seen[5];
      int          earliest_drop;
      int          latest_take;
      string       offsets;
      string       side;

      progress($sformatf("queue %0d stopped by %s in each cycle around the first beats of four frames", q, how));
      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
      current_ring[q].ntf_exact = 0;
      foreach (seen[k])
        seen[k] = 0;
      earliest_drop = 1000;
      latest_take = -1000;
      for (int delay = -12; delay <= 10; delay++) begin
        stop_at_first_beats(q, how, delay, taken, accept, response, train);
        seen[taken]++;
        offsets = "";
        for (int i = 0; i < 4; i++) begin
          int offset;
          offset = int'(train[i].first_beat_cycle - accept);
          offsets = {offsets, $sformatf(" %0d", offset)};
          if (i < taken && offset > latest_take)
            latest_take = offset;
          if (i >= taken && offset < earliest_drop)
            earliest_drop = offset;
        end
        side = "after";
        if (delay < 0)
          side = "before";
        progress($sformatf("stop queued %0d cycles %s the train, answered %0d cycles after its acceptance: first beats at%s, %0d of 4 taken",
                           (delay < 0) ? -delay : delay, side, response - accept, offsets, taken));
      end
      progress($sformatf("%s: latest first beat taken %0d cycles after the acceptance, earliest dropped %0d",
                         how, latest_take, earliest_drop));
      if (seen[0] == 0 || seen[4] == 0)
        fail($sformatf("the %s sweep did not reach both a train taken whole and a train dropped whole", how));
      for (int k = 1; k < 4; k++)
        if (seen[k] == 0)
          fail($sformatf("the %s sweep never stopped queue %0d after exactly %0d frames", how, q, k));
    endtask

    // Frames of a disabled queue while its tables are written
    frame_track idle_frames[$];

    // One frame of 600 to 3000 bytes, then a gap of 20 to 120 cycles
    task idle_traffic(int q);
      frame_track frame;
      frame = send_frame(q, $urandom_range(600, 3000));
      idle_frames.push_back(frame);
      while (frame.last_beat_cycle < 0)
        @(posedge core_clk);
      wait_cycles($urandom_range(20, 120));
    endtask

    // Write a table entry of the queue with 32 short frames of it on the stream meanwhile
    // The frames follow each other closely, so that drops are in progress whenever the entry is written.
    task write_during_drops(logic [15:0] table_base, int q, logic [63:0] value);
      register_request low;
      register_request high;
      low = register_access(1, table_base + 16'(8 * q), value[31:0]);
      high = register_access(1, table_base + 16'(8 * q + 4), value[63:32]);
      for (int i = 0; i < 32; i++)
        idle_frames.push_back(send_frame(q, $urandom_range(1, 64)));
      register_wait(high);
      if (!low.done || !high.done || low.resp != RESP_OKAY || high.resp != RESP_OKAY)
        fail($sformatf("table write to %h of queue %0d answered %0d and %0d", table_base, q, low.resp, high.resp));
    endtask

    // Drops that a PS2 read must show beyond the written count, and those that it may
    // A drop is counted at some point from its first beat to 64 cycles after its last beat.
    function void drops_since(longint write_start, longint write_end, longint read_start, longint read_end,
                              output int must, output int may);
      must = 0;
      may = 0;
      foreach (idle_frames[i]) begin
        frame_track f;
        f = idle_frames[i];
        if (f.first_beat_cycle < 0 || f.first_beat_cycle > read_end)
          continue;
        if (f.last_beat_cycle >= 0 && f.last_beat_cycle + 64 < write_start)
          continue;
        if (f.first_beat_cycle > write_end && f.last_beat_cycle >= 0 && f.last_beat_cycle + 64 < read_start)
          must++;
        else
          may++;
      end
    endfunction

    // PS1, COUNTERS and PS2 written for an idle queue while its frames are dropped
    task rewrite_idle_tables(int q);
      logic [63:0]     value;
      logic [63:0]     counts;
      logic [31:0]     queue_word;
      int unsigned     index;
      longint          write_start;
      longint          write_end;
      longint          read_start;
      int              must;
      int              may;
      longint unsigned base;
      ring_track       r;

      progress($sformatf("PS1, COUNTERS and PS2 of idle queue %0d written while its frames are dropped", q));
      idle_frames.delete();
      index = 0;
      for (int round = 0; round < 4; round++) begin
        idle_traffic(q);
        reg_read(REG_QUEUE + 16'(4 * q), queue_word);
        if (!queue_word[8] || queue_word[0])
          fail($sformatf("QUEUE[%0d] reads %h, not idle, for a disabled queue that only drops frames", q, queue_word));

        // PS1 and COUNTERS read back 300 cycles later
        index = (index + $urandom_range(1, 65535)) & 16'hFFFF;
        write_during_drops(TABLE_PS1, q, index);
        table_write(TABLE_COUNTERS, q, index);
        wait_cycles(300);
        table_read(TABLE_PS1, q, value);
        if (value[15:0] != index)
          fail($sformatf("PS1[%0d] reads index %0d 300 cycles after %0d was written while the queue was idle",
                         q, value[15:0], index));
        table_read(TABLE_COUNTERS, q, value);
        if (value[31:0] != index)
          fail($sformatf("COUNTERS[%0d] reads %h 300 cycles after index %0d was written while the queue was idle",
                         q, value[31:0], index));
      end

      // PS2 reads back as written plus the drops that follow the write
      for (int round = 0; round < 4; round++) begin
        idle_traffic(q);
        counts = {32'($urandom_range(0, 65535)), 32'($urandom_range(0, 65535))};
        write_start = cycle;
        write_during_drops(TABLE_PS2, q, counts);
        write_end = cycle;
        wait_cycles(300);
        read_start = cycle;
        table_read(TABLE_PS2, q, value);
        drops_since(write_start, write_end, read_start, cycle, must, may);
        if (value[31:0] != counts[31:0] || value[63:32] < counts[63:32] + must
            || value[63:32] > counts[63:32] + must + may)
          fail($sformatf("PS2[%0d] reads %h 300 cycles after %h was written while the queue was idle, with %0d to %0d drops since",
                         q, value, counts, must, must + may));
      end

      // The count once every frame is done
      idle_traffic(q);
      wait_resolved();
      wait_cycles(100);
      read_start = cycle;
      table_read(TABLE_PS2, q, value);
      drops_since(write_start, write_end, read_start, cycle, must, may);
      if (value[31:0] != counts[31:0] || value[63:32] < counts[63:32] + must
          || value[63:32] > counts[63:32] + must + may)
        fail($sformatf("PS2[%0d] reads %h once its frames are done, %h was written, with %0d to %0d drops since",
                       q, value, counts, must, must + may));
      model.queues[q].frames_delivered = value[31:0];
      model.queues[q].frames_dropped = value[63:32];
      progress($sformatf("%0d frames of queue %0d dropped while its tables were written", idle_frames.size(), q));

      // Enable the queue as set up so far: its elements start at slot index
      base = next_ring;
      next_ring += RING_SPACING;
      ps0_shadow[q] = base;
      table_write(TABLE_PS0, q, base);
      params_write(q, 1, 0);
      model.configure_queue(q, 1, 4, base, index, 1, 0);
      r = new_ring_track(q);
      r.ntf_exact = 1;
      queue_size[q] = 4;
      queue_touched[q] = 1;
      reg_write(REG_QUEUE + 16'(4 * q), 32'h41);
      for (int i = 0; i < 6; i++)
        void'(send_with_buffers(q, $urandom_range(60, 1514), 2048, 2048));
      wait_resolved();
      wait_flushed(q, 1);
      table_check(TABLE_PS2, q, model.ps2(q));
    endtask

    // TICK_CYCLES of 2, 1 and 0, and timed queues at 1
    // The notification must come within 200 cycles of the frame's last beat, which holds for any tick
    // of up to 10 cycles standing in for the small values.
    task short_tick_frame(int q, int tick);
      frame_track frame;
      ring_track  r;
      longint     start;
      progress($sformatf("TICK_CYCLES %0d: a 50-byte frame at max_packets 65535 and max_usecs 2", tick));
      r = current_ring[q];
      set_tick(tick);
      wait_cycles(2 * tick_previous + 16);
      frame = send_with_buffers(q, 50, 2048, 2048, 0);
      start = cycle;
      while (frame.last_beat_cycle < 0 && cycle - start < 2000)
        @(posedge core_clk);
      while (r.ntf_covered < r.ring.elements.size() && cycle <= frame.last_beat_cycle + 200)
        @(posedge core_clk);
      if (r.ntf_covered < r.ring.elements.size()) begin
        fail($sformatf("TICK_CYCLES %0d: no notification of queue %0d within 200 cycles of the last beat of a frame with max_usecs 2",
                       tick, q));
        finish_bench();
      end
    endtask

    task short_ticks(int q, int first_timed);
      frame_track  frames[$];
      int          disabled;
      int          taken;
      int          old_tick;
      longint      start;
      logic [31:0] value;

      old_tick = tick_cycles;
      setup_queue(q, 5, $urandom_range(0, 65535), 65535, 2);
      short_tick_frame(q, 2);
      short_tick_frame(q, 1);
      short_tick_frame(q, 0);

      progress("TICK_CYCLES 1: four timed queues take 40 frames, one of them disabled meanwhile");
      set_tick(1);
      wait_cycles(2 * tick_previous + 16);
      for (int k = 0; k < 4; k++)
        setup_queue(first_timed + k, 6, $urandom_range(0, 65535), 65535, 1 + k % 3, 1);
      disabled = first_timed + 3;
      for (int i = 0; i < 12; i++)
        frames.push_back(send_with_buffers(first_timed + i % 4, $urandom_range(64, 600), 2048, 2048));

      // Disable once its frames are in and its buffers offered
      start = cycle;
      while ((frames[11].last_beat_cycle < 0 || prefetch_list[disabled].size() > 0
              || (prefetch_busy && prefetch_item.queue == disabled)) && cycle - start < 3000)
        @(posedge core_clk);
      if (frames[11].last_beat_cycle < 0) begin
        fail("TICK_CYCLES 1: 12 frames of four timed queues not taken in 3000 cycles");
        finish_bench();
      end
      disable_queue(disabled);
      for (int i = 0; i < 28; i++)
        frames.push_back(send_with_buffers(first_timed + i % 3, $urandom_range(64, 600), 2048, 2048));
      start = cycle;
      do
        reg_read(REG_QUEUE + 16'(4 * disabled), value);
      while (!value[8] && cycle - start < 3000);
      if (!value[8]) begin
        fail($sformatf("TICK_CYCLES 1: disabled queue %0d not idle 3000 cycles after the disable", disabled));
        finish_bench();
      end
      start = cycle;
      while (frames[frames.size() - 1].last_beat_cycle < 0 && cycle - start < 3000)
        @(posedge core_clk);
      if (frames[frames.size() - 1].last_beat_cycle < 0) begin
        taken = 0;
        foreach (frames[i])
          if (frames[i].last_beat_cycle >= 0)
            taken++;
        fail($sformatf("TICK_CYCLES 1: the block stopped taking frames of timed queues, %0d of %0d taken",
                       taken, frames.size()));
        finish_bench();
      end
      wait_resolved();
      for (int k = 0; k < 3; k++)
        wait_flushed(first_timed + k, 1);
      check_stopped_queue(disabled);
      wait_flushed(q, 1);
      set_tick(old_tick);
    endtask

    // Queues for the timer wheel test, set up with their writes queued back to back
    // The queues are untouched since the walk, so PS1 and COUNTERS already hold index 0.
    task setup_timer_queues(int queues[$], ref int usecs[256]);
      register_request writes[$];
      longint unsigned base;
      ring_track       r;
      int              q;
      foreach (queues[k]) begin
        q = queues[k];
        usecs[q] = 1 + k % 3;
        base = next_ring;
        next_ring += RING_SPACING;
        ps0_shadow[q] = base;
        params_shadow[q] = {16'(usecs[q]), 16'd65535};
        writes.push_back(register_access(1, TABLE_PS0 + 16'(8 * q), base[31:0]));
        writes.push_back(register_access(1, TABLE_PS0 + 16'(8 * q + 4), base[63:32]));
        writes.push_back(register_access(1, TABLE_PARAMS + 16'(4 * q), params_shadow[q]));
        writes.push_back(register_access(1, REG_QUEUE + 16'(4 * q), 32'h41));
        model.configure_queue(q, 1, 4, base, 0, 65535, usecs[q]);
        r = new_ring_track(q);
        queue_size[q] = 4;
        queue_touched[q] = 1;
      end
      register_wait(writes[writes.size() - 1]);
      foreach (writes[i])
        if (!writes[i].done || writes[i].resp != RESP_OKAY)
          fail($sformatf("set-up write to %h answered %0d", writes[i].addr, writes[i].resp));
    endtask

    // Timers at TICK_CYCLES 4 to 6 under continuous starts and expiries
    // Each queue takes its next frame as soon as it is notified, so that its frame count leaves zero again
    // and starts a new timer. The lateness runs from the frame's last data write to its notification.
    task wheel_behind(int queues[$]);
      frame_track waiting[256];
      ring_track  r;
      bit         timed[256];
      int         usecs[256];
      int         ticks[3];
      int         feed_cycles[3];
      int         worst;
      int         late;
      int         timers;
      int         open;
      int         old_tick;
      int         q;
      longint     end_feed;
      longint     late_sum;
      longint     next_report;

      old_tick = tick_cycles;
      progress($sformatf("timer wheel: %0d queues at max_packets 65535 and max_usecs 1 to 3, POOL_LOW 8", queues.size()));
      setup_timer_queues(queues, usecs);
      foreach (timed[k])
        timed[k] = 0;
      foreach (queues[k])
        timed[queues[k]] = 1;
      reg_write(REG_POOL_LOW, 8);

      // Longer at 6, where the wheel falls behind more slowly
      ticks = '{4, 5, 6};
      feed_cycles = '{6000, 7000, 13000};
      foreach (ticks[t]) begin
        set_tick(ticks[t]);
        wait_cycles(2 * tick_previous + 16);
        progress($sformatf("TICK_CYCLES %0d: each queue sends its next frame when notified, for %0d cycles",
                           ticks[t], feed_cycles[t]));
        worst = 0;
        timers = 0;
        late_sum = 0;
        notified_queues.delete();
        collect_notified = 1;
        foreach (queues[k])
          waiting[queues[k]] = send_with_buffers(queues[k], 20, 2048, 2048, 0);
        open = queues.size();
        end_feed = cycle + feed_cycles[t];
        next_report = cycle + 2000;

        // Measure each timer, then start the next one on that queue
        while (open > 0) begin
          @(posedge core_clk);
          while (notified_queues.size() > 0) begin
            q = notified_queues.pop_front();
            r = current_ring[q];
            if (!timed[q] || waiting[q] == null || r.ntf_covered != r.ring.elements.size())
              continue;
            late = int'((ntf_rise_cycle[q] - waiting[q].data_done_cycle) / ticks[t]) - usecs[q];
            if (late > worst)
              worst = late;
            late_sum += late;
            timers++;
            waiting[q] = null;
            open--;
            if (cycle < end_feed) begin
              waiting[q] = send_with_buffers(q, 20, 2048, 2048, 0);
              open++;
            end
          end
          if (cycle >= next_report) begin
            progress($sformatf("TICK_CYCLES %0d: %0d timers expired, worst lateness so far %0d ticks", ticks[t],
                               timers, worst));
            next_report += 2000;
          end

          // Every timer must still expire once the starts stop
          if (cycle > end_feed + 20000) begin
            foreach (queues[k])
              if (waiting[queues[k]] != null) begin
                q = queues[k];
                fail($sformatf("TICK_CYCLES %0d: queue %0d not notified of frame %0d, %0d cycles after its data (max_usecs %0d)",
                               ticks[t], q, waiting[q].prediction.number, cycle - waiting[q].data_done_cycle, usecs[q]));
                break;
              end
            finish_bench();
          end
        end
        collect_notified = 0;
        progress($sformatf("TICK_CYCLES %0d: %0d timers over %0d queues, every one expired; lateness beyond max_usecs worst %0d ticks, mean %0d.%0d",
                           ticks[t], timers, queues.size(), worst, late_sum / timers, (late_sum * 10 / timers) % 10));

        // Let the wheel walk the ticks that it still holds
        wait_cycles(1600);
      end
      reg_write(REG_POOL_LOW, 96);
      set_tick(old_tick);
    endtask

    // Report the worst latency at one buffer count
    function void report_latency(int buffers);
      string noun;
      noun = "buffers";
      if (buffers == 1)
        noun = "buffer";
      if (frames_by_buffers.exists(buffers))
        progress($sformatf("frames over %0d %s: worst %0d cycles over %0d frames, first reached by %s", buffers, noun,
                           latency_by_buffers[buffers], frames_by_buffers[buffers], worst_layout_by_buffers[buffers]));
    endfunction

    // Send a frame once its buffers are cached, and wait for its notification
    // The cache holds four descriptors per queue, so the buffers of a larger frame beyond the fourth are
    // prefetched as the packer frees slots. The prefetcher answers each credit in the next cycle, which keeps
    // the cache ahead of the packer.
    task latency_frame(int q, int length);
      longint start;
      start = cycle;
      while (((prefetch_pending > 0 && credits[q] > 0) || prefetch_busy) && cycle - start < 1000)
        @(posedge core_clk);
      wait_cycles(32);
      void'(send_frame(q, length));
      wait_resolved();
      wait_flushed(q, 1);
      wait_cycles(4);
    endtask

    // Move the used index with one-buffer frames to the slot where the first element waits longest
    // A used-ring line is written once it holds its last word or the frame's last element. In a
    // line-aligned ring the element at slot s of four waits for 4 - s elements, and one at slot 3 ends
    // in the next line, which waits for four more.
    task latency_slot(int q, int buffers);
      int slot;
      slot = model.used_index(q) % 4;
      while ((buffers <= 4) ? (slot > 4 - buffers) : (slot != 3)) begin
        void'(post_buffer(q, 2048, $urandom_range(0, 31)));
        latency_frame(q, $urandom_range(1, 64));
        slot = model.used_index(q) % 4;
      end
    endtask

    // Send a frame over buffers of these lengths at these line offsets
    task latency_layout(int q, int length, int lengths[$], int offsets[$]);
      frame_track frame;
      latency_slot(q, lengths.size());
      foreach (lengths[b])
        void'(post_buffer(q, lengths[b], offsets[b]));
      latency_frame(q, length);

      // Check that the frame used every buffer of its layout
      frame = tracks[tracks.size() - 1];
      if (frame.prediction.num_buffers != lengths.size())
        fail($sformatf("frame %0d of %0d bytes takes %0d buffers of a layout of %0d", frame.prediction.number,
                       length, frame.prediction.num_buffers, lengths.size()));
    endtask

    // Frames under 100 bytes over two, three and four buffers at every first-buffer line offset
    // Each offset gets the shortest stream, a 12-byte first buffer that holds the header alone and one
    // byte in each further buffer, and a frame over random short buffers.
    task latency_short(int q);
      int lengths[$];
      int offsets[$];
      int stream;
      int used;
      int size;
      int most;

      for (int buffers = 2; buffers <= 4; buffers++) begin
        progress($sformatf("frames under 100 bytes over %0d buffers at 32 first-buffer line offsets", buffers));
        for (int offset = 0; offset < 32; offset++) begin
          // Shortest stream
          lengths = '{12};
          offsets = '{offset};
          for (int b = 1; b < buffers; b++) begin
            lengths.push_back(1);
            offsets.push_back($urandom_range(0, 31));
          end
          latency_layout(q, buffers - 1, lengths, offsets);

          // Random short buffers, each leaving at least a byte for every buffer after it
          stream = $urandom_range(HEADER_BYTES + buffers, HEADER_BYTES + 99);
          lengths = '{};
          offsets = '{offset};
          used = 0;
          for (int b = 0; b < buffers - 1; b++) begin
            most = stream - used - (buffers - 1 - b);
            size = (b == 0) ? 12 : 1;
            size = $urandom_range(size, (most < size + 31) ? most : size + 31);
            lengths.push_back(size);
            used += size;
            offsets.push_back($urandom_range(0, 31));
          end
          lengths.push_back(stream - used + $urandom_range(0, 40));
          latency_layout(q, stream - HEADER_BYTES, lengths, offsets);
        end
      end

      // Short buffers whose ends and num_buffers fall at awkward line offsets
      progress("five directed short layouts over two to four buffers");
      latency_layout(q, 32, '{22, 32}, '{28, 6});
      latency_layout(q, 41, '{25, 41}, '{10, 29});
      latency_layout(q, 20, '{17, 5, 20}, '{3, 5, 24});
      latency_layout(q, 68, '{29, 17, 68}, '{3, 7, 0});
      latency_layout(q, 31, '{18, 6, 6, 31}, '{0, 9, 28, 21});
    endtask

    // Frames over 2 to 64 buffers, one at a time at BUFFER_LIMIT 64
    task latency_buffers(int q, int many_queue);
      int lengths[$];
      int counts[$];
      int many_counts[$];
      int many_lengths[$];
      int many_offsets[$];
      int sizes[$];
      int stream;
      int remaining;
      int size;

      // 52-byte frames over four 16-byte buffers at eight header offsets, then larger frames
      for (int i = 0; i < 8; i++) begin
        lengths.push_back(52);
        counts.push_back(4);
      end
      lengths.push_back(100);
      counts.push_back(4);
      lengths.push_back(1514);
      counts.push_back(4);
      for (int i = 0; i < 6; i++) begin
        lengths.push_back($urandom_range(500, 4000));
        counts.push_back(3);
        lengths.push_back($urandom_range(500, 4000));
        counts.push_back(2);
      end
      for (int i = 0; i < 4; i++) begin
        lengths.push_back($urandom_range(2037, 4000));
        counts.push_back(0);
      end

      set_buffer_limit(64);
      progress($sformatf("BUFFER_LIMIT 64: %0d frames over two, three and four buffers, every buffer cached", lengths.size()));
      foreach (lengths[k]) begin
        stream = lengths[k] + HEADER_BYTES;
        if (counts[k] == 0) begin
          // Two 2048-byte buffers
          void'(post_buffer(q, 2048, $urandom_range(0, 31)));
          void'(post_buffer(q, 2048, $urandom_range(0, 31)));
        end else begin
          remaining = stream;
          for (int b = 0; b < counts[k]; b++) begin
            if (b == counts[k] - 1)
              size = remaining + $urandom_range(0, 40);
            else
              size = remaining / (counts[k] - b);
            void'(post_buffer(q, size, (k < 8) ? 4 * k + b : $urandom_range(0, 31)));
            remaining -= size;
          end
        end
        latency_frame(q, lengths[k]);
      end
      latency_short(q);
      for (int n = 2; n <= 4; n++)
        report_latency(n);

      // Small buffers: the first 13 to 20 bytes, the others 1 to 16, and the frame ends in the last
      // The ring of many_queue holds a whole 64-buffer frame.
      many_counts = '{5, 6, 8, 12, 16, 20, 32, 48, 64};
      setup_queue(many_queue, 8, $urandom_range(0, 65535), 1, 0);
      foreach (many_counts[c]) begin
        progress($sformatf("three frames over %0d buffers of 1 to 20 bytes", many_counts[c]));
        for (int i = 0; i < 3; i++) begin
          sizes.delete();
          sizes.push_back($urandom_range(13, 20));
          stream = sizes[0];
          for (int b = 1; b < many_counts[c]; b++) begin
            sizes.push_back($urandom_range(1, 16));
            stream += sizes[b];
          end
          stream -= $urandom_range(0, sizes[many_counts[c] - 1] - 1);
          foreach (sizes[b])
            void'(post_buffer(many_queue, sizes[b], (i == 0 && b == 0) ? 0 : $urandom_range(0, 31)));
          latency_frame(many_queue, stream - HEADER_BYTES);
        end

        // Shortest stream, with num_buffers across a line end and every further byte at a line end
        progress($sformatf("frames over %0d buffers with the shortest stream and across line ends", many_counts[c]));
        many_lengths = '{12};
        many_offsets = '{21};
        for (int b = 1; b < many_counts[c]; b++) begin
          many_lengths.push_back(1);
          many_offsets.push_back(31);
        end
        latency_layout(many_queue, many_counts[c] - 1, many_lengths, many_offsets);
        many_offsets = '{20};
        for (int b = 1; b < many_counts[c]; b++)
          many_offsets.push_back($urandom_range(0, 31));
        latency_layout(many_queue, many_counts[c] - 1, many_lengths, many_offsets);

        // Two bytes across each line end, with num_buffers in the second line of the header
        many_lengths = '{12};
        many_offsets = '{22};
        for (int b = 1; b < many_counts[c]; b++) begin
          many_lengths.push_back(2);
          many_offsets.push_back(31);
        end
        latency_layout(many_queue, 2 * (many_counts[c] - 1), many_lengths, many_offsets);
        report_latency(many_counts[c]);
      end
      set_buffer_limit(32);
    endtask

    // A first beat in the skid behind a one-beat frame, both waiting for a context
    // The ingress shows two waiting queues then, and the idle bit of the queue in the skid and of its
    // bit-0 neighbour is read while the DMA channel is stalled.
    task skid_first_beat_idle(int q, int first_filler);
      frame_track  single;
      frame_track  frame;
      int          contexts;
      int          single_queue;
      logic [31:0] value;

      progress($sformatf("first beat of queue %0d in the skid behind a one-beat frame, all contexts busy", q));
      stall_behind_contexts(q, first_filler, 1, 1, contexts, single, frame);
      single_queue = filler_queue(first_filler, contexts);
      if (frame.first_beat_cycle < 0 || single.last_beat_cycle < 0) begin
        fail($sformatf("queue %0d: first beat not taken behind a one-beat frame with the DMA channel stalled", q));
        finish_bench();
      end

      // Read both idle bits while the beats wait
      wait_cycles(20);
      disable_queue(q);
      wait_cycles($urandom_range(20, 80));
      reg_read(REG_QUEUE + 16'(4 * q), value);
      if (value[8])
        fail($sformatf("QUEUE[%0d].idle reads 1 while its first beat waits in the skid", q));
      reg_read(REG_QUEUE + 16'(4 * (q ^ 1)), value);
      if (!value[8] || value[0])
        fail($sformatf("QUEUE[%0d] reads %h while only queue %0d has a first beat in the skid", q ^ 1, value, q));
      if (frame.last_beat_cycle >= 0)
        fail($sformatf("queue %0d: frame taken whole while a one-beat frame waits for a context", q));
      stall_dma(cycle);

      // Then everything is published and the queue goes idle
      wait_resolved();
      for (int k = first_filler; k <= single_queue; k++)
        wait_flushed(k, 1);
      wait_flushed(q, 1);
      check_stopped_queue(q);
    endtask

    // Every pool entry held by one queue until max_packets publishes them
    // Small frames arrive back to back, so the pool's pick queue stays full while entries are taken.
    // All 256 fit only if no entry went missing on the way, and then the used index moves once, at the
    // notification, since POOL_LOW 0 allows no forced flush.
    task pool_full_publish(int q);
      longint start;

      progress($sformatf("POOL_LOW 0, BUFFER_LIMIT 1: 256 one-beat frames of queue %0d at max_packets 256", q));
      setup_queue(q, 9, $urandom_range(0, 65535), 256, 0);
      wait_dma_quiet(50);
      reg_write(REG_POOL_LOW, 0);
      set_buffer_limit(1);
      for (int i = 0; i < 256; i++)
        void'(send_with_buffers(q, $urandom_range(1, 20), 128, 128, 0));
      start = cycle;
      while (current_ring[q].ntf_covered != 256 && cycle - start < 4000)
        @(posedge core_clk);
      if (current_ring[q].ntf_covered != 256)
        fail($sformatf("queue %0d: %0d of 256 elements published and notified at max_packets 256 with POOL_LOW 0",
                       q, current_ring[q].ntf_covered));
      if (current_ring[q].index_writes != 1)
        fail($sformatf("queue %0d: used index written %0d times for 256 elements at max_packets 256 with POOL_LOW 0",
                       q, current_ring[q].index_writes));
      progress($sformatf("queue %0d: 256 elements published with %0d used index write", q, current_ring[q].index_writes));
      wait_resolved();
      wait_flushed(q, 1);
      reg_write(REG_POOL_LOW, 96);
      set_buffer_limit(32);
    endtask

    // Sustained 1514-byte frames: throughput and the power activity
    task test_workload();
      int     frames;
      longint start_beats;
      longint start_dma;
      longint start_cycle;
      longint rate;
      frames = 224;
      max_cycles = 60000;
      bring_up();
      deadline_margin = 2000;
      for (int q = 0; q < 16; q++)
        setup_queue(q, 8, $urandom_range(0, 65535), 32, 2, 1);
      progress("16 queues, 1514-byte frames into 2 KB buffers, max_packets 32");
      for (int i = 0; i < frames; i++)
        void'(post_buffer(i % 16, 2048, 0, 2048));
      for (int i = 0; i < frames; i++)
        void'(send_frame(i % 16, 1514));
      while (stream_beats == 0)
        @(posedge core_clk);
      wait_cycles(1000);
      start_beats = stream_beats;
      start_dma = dma_beats;
      start_cycle = cycle;
      wait_cycles(8000);
      rate = (stream_beats - start_beats) * 1000 / (cycle - start_cycle);
      figure("stream_beats_per_kcycle", rate);
      progress($sformatf("DMA beats per 1000 cycles in the same window: %0d",
                         (dma_beats - start_dma) * 1000 / (cycle - start_cycle)));
      wait_resolved();
      wait_all_flushed(1);
      final_checks();
    endtask

    // Back-to-back 64-byte frames: cycles and used-ring beats per frame
    task test_short();
      int         frames;
      frame_track first;
      frame_track last;
      longint     cycles_x100;
      longint     used_x100;
      frames = 2000;
      max_cycles = 60000;
      bring_up();
      deadline_margin = 2000;
      for (int q = 0; q < 16; q++)
        setup_queue(q, 8, $urandom_range(0, 65535), 32, 2, 1);
      progress("16 queues, 64-byte frames back to back, max_packets 32");
      for (int i = 0; i < frames; i++)
        void'(post_buffer(i % 16, 128, 0, 32));
      for (int i = 0; i < frames; i++)
        void'(send_frame(i % 16, 64));
      first = tracks[200];
      last = tracks[1800];
      while (last.data_done_cycle < 0)
        @(posedge core_clk);
      cycles_x100 = (last.data_done_cycle - first.data_done_cycle) * 100 / 1600;
      used_x100 = (last.ring_beats_at_done - first.ring_beats_at_done) * 100 / 1600;
      figure("short_cycles_x100", cycles_x100);
      figure("short_used_beats_x100", used_x100);
      progress($sformatf("cycles less used-ring beats per frame x100: %0d", cycles_x100 - used_x100));
      wait_resolved();
      wait_all_flushed(1);
      final_checks();
    endtask

    // Last beat to used element at max_packets 1, every header offset and slot position
    task test_latency();
      int offsets[$];
      int lengths[$];
      int extra_lengths[8];
      int extra_offsets[6];
      int worst_short;
      max_cycles = 80000;
      bring_up();
      setup_queue(0, 4, 0, 1, 0);
      for (int offset = 0; offset < 32; offset++)
        for (int slot = 0; slot < 4; slot++) begin
          offsets.push_back(offset);
          lengths.push_back(64);
        end
      extra_lengths = '{1, 20, 52, 53, 65, 96, 100, 1514};
      extra_offsets = '{0, 19, 20, 21, 22, 31};
      foreach (extra_lengths[i])
        foreach (extra_offsets[j]) begin
          offsets.push_back(extra_offsets[j]);
          lengths.push_back(extra_lengths[i]);
        end
      for (int k = 0; k < 4; k++)
        void'(post_buffer(0, 2048, offsets[k]));
      // Let the first descriptors reach the cache, as prefetched descriptors do, before the first frame
      wait_cycles(32);
      latency_check = 1;
      worst_short = 0;
      foreach (lengths[k]) begin
        void'(send_frame(0, lengths[k]));
        wait_resolved();
        wait_flushed(0, 1);
        if (k + 4 < lengths.size())
          void'(post_buffer(0, 2048, offsets[k + 4]));
        wait_cycles(4);
        if (k == 127) begin
          worst_short = latency_worst;
          progress($sformatf("64-byte frames over 32 offsets and 4 slot positions: worst %0d cycles", worst_short));
        end
      end
      report_latency(1);
      latency_buffers(0, 1);
      latency_check = 0;
      progress($sformatf("worst over %0d frames: %0d cycles", tracks.size(), latency_worst));
      figure("used_latency_cycles", latency_worst);
      if (latency_misses_several > 0)
        progress($sformatf("listed miss: %0d frames over several buffers over %0d cycles from last beat to used element; first: %s",
                           latency_misses_several, LATENCY_LIMIT, latency_first_miss_several));
      if (latency_misses > 0)
        fail($sformatf("%0d one-buffer frames of %0d over %0d cycles from last beat to used element; first: %s",
                       latency_misses, tracks.size(), LATENCY_LIMIT, latency_first_miss));
      final_checks();
    endtask

    // Header offsets around the num_buffers field, buffer ends at every line offset
    task test_offsets();
      int headers[6];
      max_cycles = 150000;
      headers = '{20, 21, 22, 24, 28, 31};
      bring_up();
      set_tick(32);
      for (int q = 0; q < 4; q++)
        setup_queue(q, 6, $urandom_range(0, 65535), 4, 1, 1);
      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          progress("the same under DMA, notification and stream stalls");
          dma_ready_percent = 60;
          ntf_ready_percent = 70;
          stream_gap_percent = 10;
          foreach (active_rings[i])
            active_rings[i].deadline_check = 0;
        end else begin
          progress("one- and three-buffer frames at header offsets 20 to 31");
        end
        foreach (headers[h])
          for (int e = 0; e < 32; e++) begin
            int              q;
            int              offset;
            int              length;
            int              first;
            int              second;
            int              second_offset;
            int              rest;
            longint unsigned address;
            q = (h + e) % 4;
            offset = headers[h];

            // One buffer, data ending at line offset e
            length = (e - offset - 12) & 31;
            if (e % 3 != 0 || length == 0)
              length += 32 * (1 + e % 4);
            void'(post_buffer(q, 2048, offset));
            void'(send_frame(q, length));

            // Three buffers, the first two ending at line offset e
            first = 32 + ((e - offset) & 31);
            second_offset = (e % 2 == 1) ? e : ((e * 7 + 3) & 31);
            second = 32 + ((e - second_offset) & 31);
            rest = (e % 4 == 0) ? 256 : 1 + (e * 5) % 40;
            address = post_buffer(q, first, offset);

            // Odd ends: the second buffer starts in the first one's last line
            if (e % 2 == 1)
              post_descriptor_at(q, address + first, second);
            else
              void'(post_buffer(q, second, second_offset));
            void'(post_buffer(q, 256, (e * 13 + 5) & 31));
            void'(send_frame(q, first + second + rest - HEADER_BYTES));
          end
        wait_resolved();
        wait_all_flushed(1);
      end
      dma_ready_percent = 100;
      ntf_ready_percent = 100;
      stream_gap_percent = 0;
      merged_notification(250);
      limit_one_held_line(8);
      final_checks();
    endtask

    task coalesce_bursts(int first_queue, int queue_count, int bursts);
      for (int burst = 0; burst < bursts; burst++) begin
        int q;
        int count;
        q = first_queue + $urandom_range(0, queue_count - 1);
        count = $urandom_range(1, 6);
        for (int i = 0; i < count; i++)
          void'(send_with_buffers(q, 64, 2048, 2048, 0));
        if ($urandom_range(0, 2) == 0)
          wait_cycles($urandom_range(1, 40));
      end
    endtask

    // Coalescing: same-queue frames in the update window, timer expiry, forced flushes, stalled index writes
    task test_coalesce();
      frame_track frame;
      int         wheel_queues[$];
      max_cycles = 200000;
      bring_up();
      set_tick(16);

      progress("back-to-back frames of one queue at max_packets 1, 2 and 4, with and without a timer");
      setup_queue(0, 5, $urandom_range(0, 65535), 1, 0, 1);
      setup_queue(1, 5, $urandom_range(0, 65535), 2, 0, 1);
      setup_queue(2, 5, $urandom_range(0, 65535), 4, 0, 1);
      setup_queue(3, 5, $urandom_range(0, 65535), 1, 1, 1);
      setup_queue(4, 5, $urandom_range(0, 65535), 2, 1, 1);
      setup_queue(5, 5, $urandom_range(0, 65535), 4, 1, 1);
      coalesce_bursts(0, 6, 60);
      wait_resolved();
      for (int q = 0; q < 3; q++)
        wait_threshold_notified(q);
      for (int q = 3; q < 6; q++)
        wait_flushed(q, 1);

      progress("forced flushes inside the window");
      reg_write(REG_POOL_LOW, 256);
      setup_queue(6, 5, $urandom_range(0, 65535), 2, 0, 1);
      setup_queue(7, 5, $urandom_range(0, 65535), 4, 0, 1);
      setup_queue(8, 5, $urandom_range(0, 65535), 3, 1, 1);
      coalesce_bursts(6, 3, 40);
      wait_resolved();
      for (int q = 6; q < 8; q++)
        wait_threshold_notified(q);
      wait_flushed(8, 1);

      progress("a forced flush, then the timer");
      setup_queue(9, 5, $urandom_range(0, 65535), 100, 2, 1);
      for (int i = 0; i < 3; i++) begin
        void'(send_with_buffers(9, 64, 2048, 2048, 0));
        wait_cycles(5);
      end
      wait_resolved();
      wait_flushed(9, 1);
      reg_write(REG_POOL_LOW, 96);

      progress("used-index write stalled on dma_wr_ while ntf_ready is high, max_packets 1");
      setup_queue(10, 5, $urandom_range(0, 65535), 1, 0);
      stall_after_element = 12;
      for (int i = 0; i < 20; i++) begin
        void'(send_with_buffers(10, 64, 2048, 2048, 0));
        if (i % 3 == 0)
          wait_cycles(30);
      end
      wait_resolved();
      wait_flushed(10, 1);
      stall_after_element = 0;
      dma_ready_percent = 40;
      for (int i = 0; i < 30; i++)
        void'(send_with_buffers(10, $urandom_range(1, 200), 2048, 2048));
      wait_resolved();
      wait_flushed(10, 1);
      dma_ready_percent = 100;

      progress("a forced flush at max_packets 2, then the timer after 5 ticks");
      reg_write(REG_POOL_LOW, 256);
      setup_queue(13, 5, $urandom_range(0, 65535), 2, 5, 1);
      void'(send_with_buffers(13, 64, 2048, 2048, 0));
      wait_resolved();
      wait_flushed(13, 1);
      if (current_ring[13].index_writes < 2)
        fail("queue 13: the timer notified without repeating the used-index write after the forced flush");
      reg_write(REG_POOL_LOW, 96);

      progress("back-to-back one- and two-buffer frames of one queue, descriptors arriving late");
      setup_queue(14, 6, $urandom_range(0, 65535), 1, 0, 1);
      desc_gap_percent = 60;
      for (int i = 0; i < 40; i++)
        void'(send_with_buffers(14, 64, (i % 3 == 0) ? 40 : 2048, 2048, 0));
      wait_resolved();
      wait_flushed(14, 1);
      desc_gap_percent = 0;

      progress("COUNTERS write while the timer is pending, then a third frame");
      setup_queue(12, 5, $urandom_range(0, 65535), 100, 3, 1);
      setup_queue(15, 5, $urandom_range(0, 65535), 2, 10, 1);
      for (int i = 0; i < 2; i++)
        void'(send_with_buffers(15, 64, 2048, 2048, 0));
      wait_resolved();
      wait_notifications(15, 1);
      table_write(TABLE_COUNTERS, 15, (current_ring[15].ring.start_index + current_ring[15].index_count) & 16'hFFFF);
      void'(send_with_buffers(15, 64, 2048, 2048, 0));
      void'(send_with_buffers(12, 64, 2048, 2048, 0));
      wait_resolved();
      wait_flushed(15, 1);
      wait_flushed(12, 1);
      wait_cycles(12 * 16);
      if (current_ring[15].ntf_count != 2)
        fail($sformatf("queue 15: %0d notifications for a threshold and one timer expiry", current_ring[15].ntf_count));

      progress("timer of 260 ticks, past one turn of the wheel");
      set_tick(8);
      wait_cycles(32);
      setup_queue(16, 5, $urandom_range(0, 65535), 100, 260, 1);
      frame = send_with_buffers(16, 64, 2048, 2048, 0);
      wait_resolved();
      wait_flushed(16, 1);
      if (ntf_rise_cycle[16] < frame.data_done_cycle + 259 * 8 - 16)
        fail($sformatf("queue 16: timer of 260 ticks of 8 cycles expired %0d cycles after the frame",
                       ntf_rise_cycle[16] - frame.data_done_cycle));
      owed_notifications(20, 24);
      counters_write_sweep(220, 25);
      short_ticks(40, 41);
      for (int q = 0; q < 256; q++)
        if (!queue_touched[q])
          wheel_queues.push_back(q);
      wheel_behind(wheel_queues);
      final_checks();
    endtask

    // Notifications owed while the job queue is full, past the 63 that COUNTERS can hold
    task owed_notifications(int first_queue, int q);
      frame_track  frames[$];
      logic [63:0] counters;

      progress("ntf_ready low: four queues fill the notification queue, then 73 frames at max_packets 1 owe theirs");
      ntf_ready_percent = 0;
      for (int k = first_queue; k < first_queue + 4; k++) begin
        setup_queue(k, 4, $urandom_range(0, 65535), 1, 0);
        void'(send_with_buffers(k, 64, 2048, 2048, 0));
        wait_resolved();
        wait_flushed(k, 0);
      end
      setup_queue(q, 7, $urandom_range(0, 65535), 1, 0);
      current_ring[q].ntf_exact = 0;

      // The count saturates at 63, so it must read 63 after each of three more frames
      for (int i = 0; i < 73; i++) begin
        frames.push_back(send_with_buffers(q, 64, 2048, 2048, 0));
        if (i < 70)
          continue;
        while (frames[i].bytes_left != 0)
          @(posedge core_clk);
        wait_cycles(40);
        table_read(TABLE_COUNTERS, q, counters);
        if (counters[63:58] != 63)
          fail($sformatf("COUNTERS[%0d] shows %0d owed notifications after %0d frames, expected 63",
                         q, counters[63:58], i + 1));
      end
      if (current_ring[q].ntf_count != 0)
        fail($sformatf("queue %0d notified while ntf_ready was low", q));

      // Pay every owed notification
      ntf_ready_percent = 100;
      wait_resolved();
      for (int k = first_queue; k < first_queue + 4; k++)
        wait_flushed(k, 1);
      wait_flushed(q, 1);
      wait_dma_quiet(50);
      progress($sformatf("queue %0d: %0d used-index writes and %0d notifications in all",
                         q, current_ring[q].index_writes, current_ring[q].ntf_count));
    endtask

    // Stalls on every side, a stall after line 0, and 68-byte frames once the DMA is free
    task test_stalls();
      longint start_beats;
      longint start_cycle;
      longint rate;
      max_cycles = 250000;
      bring_up();
      set_tick(32);

      progress("random stalls on the stream, descriptors, DMA and notifications");
      for (int q = 0; q < 8; q++)
        setup_queue(q, $urandom_range(3, 7), $urandom_range(0, 65535), $urandom_range(1, 8), $urandom_range(0, 2));
      dma_ready_percent = 60;
      ntf_ready_percent = 50;
      stream_gap_percent = 20;
      desc_gap_percent = 20;
      for (int i = 0; i < 250; i++)
        void'(send_with_buffers($urandom_range(0, 7), random_length(), $urandom_range(12, 700),
                                $urandom_range(16, 700)));
      wait_resolved();
      dma_ready_percent = 100;
      ntf_ready_percent = 100;
      stream_gap_percent = 0;
      desc_gap_percent = 0;
      for (int q = 0; q < 8; q++)
        disable_queue(q);
      for (int q = 0; q < 8; q++)
        check_stopped_queue(q);

      progress("DMA stall of 1 to 8 cycles right after line 0 of 64-byte frames, max_packets 1");
      setup_queue(8, 4, 0, 1, 0);
      for (int i = 0; i < 24; i++) begin
        longint unsigned address;
        address = post_buffer(8, 2048, 0);
        stall_on_line[address] = 1 + i % 8;
        void'(send_frame(8, 64));
        if (i % 2 == 0)
          wait_resolved();
      end
      wait_resolved();
      wait_flushed(8, 1);

      progress("DMA stall after the held header lines of 200-byte frames at offsets 0 and 21");
      for (int i = 0; i < 16; i++) begin
        longint unsigned address;
        int              offset;
        offset = (i % 2 == 0) ? 0 : 21;
        address = post_buffer(8, 128, offset);
        void'(post_buffer(8, 128, 0));
        stall_on_line[address - offset] = 1 + i % 8;
        stall_on_line[address - offset + 32] = 1 + (i + 3) % 8;
        void'(send_frame(8, 200));
        if (i % 4 == 3)
          wait_resolved();
      end
      wait_resolved();
      wait_flushed(8, 1);

      progress("DMA stall in the tail of a held frame with a short frame of the same queue behind it");
      for (int i = 0; i < 16; i++) begin
        longint unsigned tail;
        void'(post_buffer(8, 128, 21));
        tail = post_buffer(8, 128, 0);
        stall_on_line[tail + 32 * (i % 3)] = 1 + i % 8;
        void'(send_frame(8, 200));
        void'(send_with_buffers(8, 64, 2048, 2048, 0));
        wait_resolved();
      end
      wait_flushed(8, 1);

      progress("68-byte frames after a DMA stall");
      reg_write(REG_POOL_LOW, 4);
      set_buffer_limit(1);
      for (int q = 10; q < 18; q++)
        setup_queue(q, 8, $urandom_range(0, 65535), 65535, 0);
      for (int i = 0; i < 264; i++)
        void'(post_buffer(10 + i % 8, 128, 0));
      wait_cycles(64);
      dma_stall_until = cycle + 400;
      for (int i = 0; i < 264; i++)
        void'(send_frame(10 + i % 8, 68));
      wait_until_cycle(dma_stall_until + 64);
      start_beats = stream_beats;
      start_cycle = cycle;
      wait_cycles(512);
      rate = (stream_beats - start_beats) * 1000 / (cycle - start_cycle);
      figure("odd_frame_beats_per_kcycle", rate);
      if (rate < 990)
        fail($sformatf("68-byte frames: %0d input beats per 1000 cycles once the DMA is free", rate));
      wait_resolved();
      set_buffer_limit(32);
      reg_write(REG_POOL_LOW, 96);
      wait_dma_quiet(100);
      for (int q = 10; q < 18; q++)
        disable_queue(q);
      for (int q = 10; q < 18; q++)
        check_stopped_queue(q);

      // The last free entry of the pool is taken before a forced flush frees more
      progress("pool run to its last entry: 24 queues at max_packets 200, POOL_LOW 1, BUFFER_LIMIT 1");
      reg_write(REG_POOL_LOW, 1);
      set_buffer_limit(1);
      for (int q = 20; q < 44; q++)
        setup_queue(q, 8, $urandom_range(0, 65535), 200, 0);
      for (int i = 0; i < 300; i++) begin
        int q;
        q = 20 + $urandom_range(0, 23);
        if (i % 2 == 0)
          void'(send_with_buffers(q, $urandom_range(1, 64), 128, 128));
        else
          void'(send_with_buffers(q, $urandom_range(1012, 2035), 2048, 2048));
      end
      wait_resolved();
      reg_write(REG_POOL_LOW, 256);
      for (int q = 20; q < 44; q++)
        wait_flushed(q, 0);
      for (int q = 20; q < 44; q++)
        if (current_ring[q].ntf_count != 0)
          fail($sformatf("queue %0d notified before max_packets 200", q));
      reg_write(REG_POOL_LOW, 96);
      set_buffer_limit(32);

      // Buffers of 1024 to 2047 bytes in multi-buffer frames, with short frames, late descriptors and DMA stalls
      progress("two- and three-buffer frames in buffers of 1024 to 2047 bytes, late descriptors, DMA stalls");
      dma_ready_percent = 50;
      desc_gap_percent = 50;
      for (int i = 0; i < 160; i++) begin
        int q;
        int first;
        int second;
        q = 20 + $urandom_range(0, 23);
        first = $urandom_range(1024, 2047);
        second = $urandom_range(1024, 2047);
        case (i % 4)
          0: void'(send_with_buffers(q, first + second - HEADER_BYTES - $urandom_range(0, second - 1024), first, second));
          1: void'(send_with_buffers(q, $urandom_range(1, 100), 2048, 2048));
          2: void'(send_with_buffers(q, first + $urandom_range(1, 2 * second), first, second));
          default: void'(send_with_buffers(q, first - HEADER_BYTES - $urandom_range(0, first - 1024), first, second));
        endcase
      end
      wait_resolved();
      dma_ready_percent = 100;
      desc_gap_percent = 0;
      for (int q = 20; q < 44; q++)
        disable_queue(q);
      for (int q = 20; q < 44; q++)
        check_stopped_queue(q);
      final_checks();
    endtask

    // Frames and descriptors that the block must drop or cut
    task test_errors();
      logic [63:0]     value;
      longint          start;
      prefetch_item_t  extra;
      max_cycles = 200000;
      bring_up();
      set_tick(32);
      for (int q = 0; q < 4; q++)
        setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);

      progress("frame and descriptor for a disabled queue");
      void'(send_frame(5, 100));
      void'(post_buffer(5, 2048));
      wait_resolved();
      wait_cycles(40);
      if (credits[5] != 4)
        fail("credit of a descriptor for a disabled queue not returned");

      progress("frames and descriptors for queues out of range");
      setup_queue(6, 6, $urandom_range(0, 65535), 1, 0);
      set_queue_count(4);
      void'(post_buffer(6, 2048));
      void'(send_frame(6, 100));
      void'(send_frame(200, 40));
      wait_resolved();
      wait_cycles(40);
      if (credits[6] != 4)
        fail("credit of a descriptor for a queue out of range not returned");
      set_queue_count(256);
      void'(send_with_buffers(6, 300, 2048, 2048, 5));
      wait_resolved();

      progress("descriptor for a queue with four cached");
      for (int i = 0; i < 4; i++)
        void'(post_buffer(2, 2048));
      start = cycle;
      while (credits[2] != 0 || prefetch_busy) begin
        if (cycle - start > 1000) begin
          fail("prefetcher could not post four descriptors");
          break;
        end
        @(posedge core_clk);
      end
      wait_cycles(8);
      extra.queue = 2;
      extra.data = {32'h0, 32'd2048, allocate(2048, 0, 32)};
      extra.id = 16'hFFFF;
      extra.in_model = 0;
      prefetch_forced.push_back(extra);
      wait_cycles(40);
      reg_check(REG_STATUS, 32'h7, 32'h7);
      reg_write(REG_STATUS, 32'h2);
      reg_check(REG_STATUS, 32'h5, 32'h7);
      for (int i = 0; i < 4; i++)
        void'(send_frame(2, 200));
      wait_resolved();
      wait_flushed(2, 1);

      progress("frame over BUFFER_LIMIT 4 cut while other queues run");
      set_buffer_limit(4);
      for (int i = 0; i < 6; i++)
        void'(post_buffer(1, 256));
      void'(send_frame(1, 1514));
      void'(send_with_buffers(0, 500, 2048, 2048));
      void'(send_with_buffers(3, 1000, 2048, 2048));
      void'(send_frame(1, 300));
      void'(send_with_buffers(0, 64, 2048, 2048));
      wait_resolved();
      wait_flushed(1, 1);

      progress("9000-byte frame into 32-byte buffers, limit 32");
      set_buffer_limit(32);
      for (int i = 0; i < 40; i++)
        void'(post_buffer(3, 32));
      void'(send_frame(3, 9000));
      void'(send_frame(3, 200));
      wait_resolved();
      wait_flushed(3, 1);

      progress("64 buffers exactly, then 65, at BUFFER_LIMIT 64");
      set_buffer_limit(64);
      for (int i = 0; i < 130; i++)
        void'(post_buffer(0, 32));
      void'(send_frame(0, 64 * 32 - HEADER_BYTES));
      void'(send_frame(0, 64 * 32 - HEADER_BYTES + 1));
      void'(send_frame(0, 40));
      wait_resolved();
      wait_flushed(0, 1);
      reg_write(REG_BUFFER_LIMIT, 0);
      reg_write(REG_BUFFER_LIMIT, 65);
      reg_check(REG_BUFFER_LIMIT, 64, 32'h7F);
      set_buffer_limit(32);

      progress("no buffer within BUFFER_WAIT: a drop, then a cut");
      reg_write(REG_BUFFER_WAIT, 300);
      setup_queue(7, 6, $urandom_range(0, 65535), 1, 0);
      void'(send_frame(7, 400));
      void'(send_with_buffers(0, 100, 2048, 2048));
      wait_resolved();
      start = cycle;
      do begin
        table_read(TABLE_PS2, 7, value);
        if (cycle - start > 5000) begin
          fail("frame without buffers not dropped");
          break;
        end
      end while (value[63:32] != 1);
      void'(post_buffer(7, 64));
      void'(post_buffer(7, 64));
      void'(send_frame(7, 400));
      wait_resolved();
      wait_flushed(7, 1);
      void'(send_with_buffers(7, 700, 2048, 2048));
      wait_resolved();
      wait_flushed(7, 1);
      reg_write(REG_BUFFER_WAIT, 4096);

      progress("first buffer under 12 bytes");
      void'(post_buffer(0, 8));
      void'(send_frame(0, 100));
      void'(send_with_buffers(0, 100, 2048, 2048));
      wait_resolved();
      wait_all_flushed(1);
      lookup_pressure(8, 9, 10);
      frame_drop_causes(16, 17, 18);
      drop_clear_sweep(18);
      starved_queue_publish(210);
      stop_behind_contexts(40, 32, "queue_count");
      stop_sweep(251, "queue_count");
      final_checks();
    endtask

    // Each drop and cut sets STATUS.frame_drop, a delivered frame does not, and only a one in bit 2 clears it
    task frame_drop_causes(int q, int outside, int disabled);
      register_request request;

      progress("STATUS.frame_drop after a delivered frame, then after each cause of a drop or a cut");
      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
      setup_queue(outside, 6, $urandom_range(0, 65535), 1, 0);
      clear_frame_drop();
      check_frame_drop(0, "after a clear");
      void'(send_with_buffers(q, 300, 2048, 2048));
      wait_resolved();
      wait_flushed(q, 1);
      wait_cycles(2 * FRAME_DROP_DELAY + 2);
      check_frame_drop(0, "after a delivered frame");

      // Disabled queue at the first beat
      void'(send_frame(disabled, 100));
      wait_drop_counted(disabled);
      check_frame_drop(1, "after a frame for a disabled queue");

      // Writes that leave the bit set
      reg_write(REG_STATUS, 32'h2);
      check_frame_drop(1, "after a write of one to bit 1");
      reg_write(REG_STATUS, 32'hFFFF_FFFB);
      check_frame_drop(1, "after a write of ones to every bit but bit 2");
      request = register_access(1, REG_STATUS, 32'h4, 4'b0000);
      register_wait(request);
      check_frame_drop(1, "after a write of bit 2 with no strobe");

      // Any strobe writes the whole word
      request = register_access(1, REG_STATUS, 32'h4, 4'b1000);
      register_wait(request);
      model.clear_frame_drop();
      check_frame_drop(0, "after a write of bit 2 with the top strobe alone");

      // Enabled queue out of range at the first beat
      set_queue_count(outside);
      void'(send_frame(outside, 60));
      frame_drop_case(outside, "a frame for a queue out of range");
      set_queue_count(256);

      // No buffer within BUFFER_WAIT, then no second one
      reg_write(REG_BUFFER_WAIT, 200);
      void'(send_frame(q, 400));
      frame_drop_case(q, "a frame with no buffer within BUFFER_WAIT");
      void'(post_buffer(q, 64));
      void'(send_frame(q, 400));
      frame_drop_case(q, "a frame cut with no second buffer within BUFFER_WAIT");
      reg_write(REG_BUFFER_WAIT, 4096);

      // Cut at BUFFER_LIMIT, and by a first buffer under 12 bytes
      set_buffer_limit(2);
      void'(post_buffer(q, 64));
      void'(post_buffer(q, 64));
      void'(send_frame(q, 300));
      frame_drop_case(q, "a frame cut at BUFFER_LIMIT 2");
      set_buffer_limit(32);
      void'(post_buffer(q, 8));
      void'(send_frame(q, 100));
      frame_drop_case(q, "a frame cut by a first buffer of 8 bytes");
      wait_flushed(q, 1);
    endtask

    // A write of one to STATUS bit 2 with a STATUS read in the same cycle
    function register_request paired_clear();
      register_request request;
      request = register_access(1, REG_STATUS, 32'h4);
      request.pair = 1;
      request.read_addr = REG_STATUS;
      return request;
    endfunction

    // Clears swept across the cycle in which a first-beat drop sets STATUS.frame_drop
    // Each clear is paired with a STATUS read, which the block serves right after the write, so that read shows
    // the bit as the clear left it. A set in an earlier cycle is lost to the clear (paired read 0, later read
    // 0), a set in the clear's own cycle survives it (1, 1), and a set in a later cycle shows only in the later
    // read (0, 1). As the clear moves later, the points must run (0, 1), then exactly one (1, 1), then (0, 0).
    task drop_clear_sweep(int disabled);
      register_request request;
      logic [31:0]     status;
      int              counts[3];
      int              phase;
      bit              broken;
      string           outcomes;

      progress("a clear of STATUS.frame_drop in each cfg_clk cycle around the set of a first-beat drop");
      counts = '{0, 0, 0};
      phase = 0;
      broken = 0;
      outcomes = "";
      for (int offset = -6; offset < 40 && counts[2] < 3 && !broken; offset++) begin
        bit paired;
        bit later;
        int outcome;
        clear_frame_drop();
        check_frame_drop(0, "before a point of the sweep");

        // Start both just before a cfg_clk edge, offset cfg_clk cycles apart
        do
          @(negedge core_clk);
        while (cfg_clk);
        if (offset < 0) begin
          request = paired_clear();
          repeat (-2 * offset)
            @(negedge core_clk);
          void'(send_frame(disabled, 20));
        end else begin
          void'(send_frame(disabled, 20));
          repeat (2 * offset)
            @(negedge core_clk);
          request = paired_clear();
        end
        register_wait(request);
        if (!request.done || !request.read_done)
          fail("the clear and its paired STATUS read did not complete");
        paired = request.read_data[2];
        wait_drop_counted(disabled);
        reg_read(REG_STATUS, status);
        later = status[2];

        // A set that the paired read saw must stay
        outcome = paired ? 1 : (later ? 0 : 2);
        outcomes = $sformatf("%s %0d%0d", outcomes, paired, later);
        if (paired && !later) begin
          fail($sformatf("clear %0d cfg_clk cycles from the frame: the paired read showed STATUS.frame_drop, a later read did not",
                         offset));
          broken = 1;
        end else begin
          if (outcome < phase)
            fail($sformatf("clear %0d cfg_clk cycles from the frame: outcome %0d%0d after a later one", offset, paired, later));
          phase = outcome;
          counts[outcome]++;
        end
      end
      progress($sformatf("paired and later reads, clear from 6 cfg_clk cycles before the frame on:%s", outcomes));
      if (counts[0] == 0 || counts[2] == 0)
        fail("the sweep did not reach both sides of the set");
      if (counts[1] != 1)
        fail($sformatf("%0d points of the sweep kept the bit set through the clear, expected exactly one", counts[1]));
      clear_frame_drop();
    endtask

    // A descriptor that the model knows of, offered on the link only when released
    function prefetch_item_t held_descriptor(int q, int length);
      descriptor_t    descriptor;
      prefetch_item_t item;
      descriptor.addr = allocate(length, 0, 32);
      descriptor.length = length;
      descriptor.id = next_id[q];
      next_id[q] = (next_id[q] + 1) & 16'hFFFF;
      item.queue = q;
      item.data = {32'h0, 32'(length), descriptor.addr};
      item.id = 16'(descriptor.id);
      item.in_model = model.post_descriptor(q, descriptor);
      return item;
    endfunction

    function void release_descriptor(prefetch_item_t item);
      credits[item.queue]--;
      prefetch_forced.push_back(item);
    endfunction

    // Stores of other queues while the packer looks up two queues, the current frame's for its second buffer
    // and the next frame's for its first
    task lookup_pressure(int current_queue, int next_queue, int first_other);
      frame_track     current_frame;
      frame_track     next_frame;
      prefetch_item_t second_buffer;
      prefetch_item_t first_buffer;
      longint         start;
      int             stores;

      progress("descriptors of four other queues while the packer looks up two queues that have none");
      for (int q = current_queue; q < first_other + 4; q++)
        setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
      void'(post_buffer(current_queue, 256, 0));
      second_buffer = held_descriptor(current_queue, 2048);
      first_buffer = held_descriptor(next_queue, 2048);
      current_frame = send_frame(current_queue, 1000);
      next_frame = send_frame(next_queue, 200);
      start = cycle;
      while (current_frame.bytes_left == current_frame.prediction.data_bytes || next_frame.last_beat_cycle < 0) begin
        if (cycle - start > 2000) begin
          fail("the first buffer of the waiting frame was not written");
          break;
        end
        @(posedge core_clk);
      end
      wait_cycles(60);

      // Sixteen stores, each of which needs a cycle without a lookup of another queue
      desc_wait_worst = 0;
      start = cycle;
      for (int q = first_other; q < first_other + 4; q++)
        for (int i = 0; i < 4; i++)
          void'(post_buffer(q, 2048, 0));
      stores = 0;
      while (prefetch_pending > 0 || prefetch_busy) begin
        if (cycle - start > 1000) begin
          fail($sformatf("descriptor stores held back: %0d descriptors still offered after 1000 cycles", prefetch_pending));
          break;
        end
        @(posedge core_clk);
      end
      progress($sformatf("16 descriptors taken in %0d cycles, longest wait of one %0d cycles", cycle - start, desc_wait_worst));
      if (desc_wait_worst > 4)
        fail($sformatf("a descriptor waited %0d cycles for desc_ready while the packer looked up two queues", desc_wait_worst));
      if (current_frame.bytes_left == 0 || next_frame.bytes_left != next_frame.prediction.data_bytes)
        fail("the two waiting frames moved before their buffers were offered");

      // Both frames then go whole, and the stored descriptors serve frames of their queues
      release_descriptor(second_buffer);
      wait_cycles(20);
      release_descriptor(first_buffer);
      for (int q = first_other; q < first_other + 4; q++)
        for (int i = 0; i < 4; i++)
          void'(send_frame(q, $urandom_range(1, 1514)));
      wait_resolved();
      wait_all_flushed(1);
    endtask

    task register_map_checks();
      logic [15:0]     unmapped[5];
      int              queues[4];
      logic [31:0]     data;
      logic [31:0]     low;
      logic [31:0]     high;
      register_request request;

      progress("register map");
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_STATUS, 32'h1, 32'h7);
      reg_check(REG_QUEUE_COUNT, 256, 32'h1FF);
      reg_check(REG_BUFFER_LIMIT, 32, 32'h7F);
      reg_check(REG_BUFFER_WAIT, 4096, 32'hFFFF);
      reg_check(REG_TICK_CYCLES, 1062, 32'hFFFF);
      reg_check(REG_POOL_LOW, 96, 32'h1FF);
      queues = '{0, 1, 128, 255};
      foreach (queues[i])
        reg_check(REG_QUEUE + 16'(4 * queues[i]), 32'h100, 32'h1F1);

      // Addresses that map to nothing
      unmapped = '{16'h001C, 16'h0100, 16'h0800, 16'h6000, 16'hFFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, RESP_DECERR);
        reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR);
      end

      // No strobe writes nothing, any strobe the whole word
      request = register_access(1, REG_TICK_CYCLES, 32'h5, 4'b0000);
      register_wait(request);
      if (!request.done || request.resp != RESP_OKAY)
        fail("write with no strobe not answered OKAY");
      reg_check(REG_TICK_CYCLES, 1062, 32'hFFFF);
      request = register_access(1, REG_TICK_CYCLES, 32'h1234, 4'b0001);
      register_wait(request);
      reg_check(REG_TICK_CYCLES, 32'h1234, 32'hFFFF);

      // Write data before the address, and the other way round
      request = register_access(1, REG_BUFFER_WAIT, 32'h0777, 4'hF, 3, 0);
      register_wait(request);
      reg_check(REG_BUFFER_WAIT, 32'h0777, 32'hFFFF);
      request = register_access(1, REG_BUFFER_WAIT, 32'h0888, 4'hF, 0, 3);
      register_wait(request);
      reg_check(REG_BUFFER_WAIT, 32'h0888, 32'hFFFF);
      reg_write(REG_BUFFER_WAIT, 4096);

      // BUFFER_LIMIT takes 1 to 64 only
      reg_write(REG_BUFFER_LIMIT, 0);
      reg_check(REG_BUFFER_LIMIT, 32, 32'h7F);
      reg_write(REG_BUFFER_LIMIT, 65);
      reg_check(REG_BUFFER_LIMIT, 32, 32'h7F);
      reg_write(REG_BUFFER_LIMIT, 64);
      reg_check(REG_BUFFER_LIMIT, 64, 32'h7F);
      reg_write(REG_BUFFER_LIMIT, 1);
      reg_check(REG_BUFFER_LIMIT, 1, 32'h7F);
      reg_write(REG_BUFFER_LIMIT, 32);

      // A low word alone is held; the high word writes both
      table_write(TABLE_PS0, 5, 64'h1122_3344_5566_7788);
      table_check(TABLE_PS0, 5, 64'h1122_3344_5566_7788);
      reg_write(TABLE_PS0 + 16'(8 * 5), 32'hAAAA_AAA8);
      table_check(TABLE_PS0, 5, 64'h1122_3344_5566_7788);
      reg_write(TABLE_PS0 + 16'(8 * 5), 32'hAAAA_AAA8);
      reg_write(TABLE_PS0 + 16'(8 * 5 + 4), 32'h9999_9999);
      table_check(TABLE_PS0, 5, 64'h9999_9999_AAAA_AAA8);

      // A low read holds the high half for the next read of +4
      table_write(TABLE_PS0, 6, 64'h0102_0304_0506_0708);
      reg_read(TABLE_PS0 + 16'(8 * 6), low);
      table_write(TABLE_PS0, 6, 64'hF0E0_D0C0_B0A0_9080);
      reg_read(TABLE_PS0 + 16'(8 * 6 + 4), high);
      if ({high, low} != 64'h0102_0304_0506_0708)
        fail($sformatf("PS0 read across a write returned %h", {high, low}));
      ps0_shadow[5] = 64'h9999_9999_AAAA_AAA8;
      ps0_shadow[6] = 64'hF0E0_D0C0_B0A0_9080;

      // COUNTERS: a write sets the index and clears the rest
      table_write(TABLE_COUNTERS, 7, 64'hFFFF_FFFF_ABCD_1234);
      table_check(TABLE_COUNTERS, 7, 64'h1234);
      table_write(TABLE_COUNTERS, 7, 0);

      params_write(9, 16'h1234, 16'h5678);
      reg_check(TABLE_PARAMS + 16'(4 * 9), 32'h5678_1234);

      // A read and a write in the same cycle: the write first
      request = register_access(1, REG_TICK_CYCLES, 77);
      request.pair = 1;
      request.read_addr = REG_TICK_CYCLES;
      register_wait(request);
      if (!request.done || !request.read_done || request.resp != RESP_OKAY || request.read_resp != RESP_OKAY
          || request.read_data[15:0] != 77)
        fail($sformatf("TICK_CYCLES read with its write returned %h", request.read_data));
      request = register_access(1, TABLE_PARAMS + 16'(4 * 9), 32'hCAFE_0001);
      request.pair = 1;
      request.read_addr = TABLE_PARAMS + 16'(4 * 9);
      register_wait(request);
      if (!request.done || !request.read_done || request.resp != RESP_OKAY || request.read_resp != RESP_OKAY
          || request.read_data != 32'hCAFE_0001)
        fail($sformatf("PARAMS read with its write returned %h", request.read_data));
      params_shadow[9] = 32'hCAFE_0001;
      set_tick(1062);
    endtask

    // Register map, stopping and reprogramming queues, resize and disable with a frame in flight
    task test_queues();
      frame_track frame;
      max_cycles = 200000;
      bring_up();
      register_map_checks();
      set_tick(32);

      progress("disable a queue holding cached descriptors and released entries");
      setup_queue(3, 5, 40000, 8, 0);
      setup_queue(5, 5, $urandom_range(0, 65535), 2, 0);
      for (int i = 0; i < 4; i++)
        void'(post_buffer(3, 2048, $urandom_range(0, 31)));
      void'(send_frame(3, 100));
      void'(send_frame(3, 700));
      queue_traffic(5, 1, 6, 1, 1514);
      wait_resolved();
      wait_cycles(20);
      if (credits[3] != 2)
        fail($sformatf("queue 3 holds %0d credits, two descriptors should be cached", credits[3]));
      disable_queue(3);
      check_stopped_queue(3);

      progress("new ring, PS1 and COUNTERS for the stopped queue");
      setup_queue(3, 3, 1000, 2, 0);
      queue_traffic(3, 1, 10, 1, 1514);
      queue_traffic(5, 1, 4, 1, 1514);
      wait_resolved();
      wait_flushed(3, 1);

      progress("resize while a frame is in flight");
      setup_queue(4, 4, 0, 1, 0);
      dma_ready_percent = 30;
      frame = send_with_buffers(4, 1514, 2048, 2048, 0);
      while (frame.first_beat_cycle < 0 || frame.bytes_left == frame.prediction.data_bytes)
        @(posedge core_clk);
      reg_write(REG_QUEUE + 16'(4 * 4), 32'h51);
      queue_size[4] = 5;
      model.set_ring_size(4, 5);
      wait_resolved();
      wait_flushed(4, 1);
      reg_check(REG_QUEUE + 16'(4 * 4), 32'h51, 32'hF1);

      progress("disable while a frame is in flight");
      frame = send_with_buffers(4, 1514, 2048, 2048, 0);
      while (frame.first_beat_cycle < 0 || frame.bytes_left == frame.prediction.data_bytes)
        @(posedge core_clk);
      disable_queue(4);
      check_stopped_queue(4);
      dma_ready_percent = 100;
      reg_check(REG_QUEUE + 16'(4 * 4), 32'h150, 32'h1F1);
      table_check(TABLE_PS1, 4, 2, 64'hFFFF);

      progress("new ring of 32 entries wrapping at index 30");
      setup_queue(4, 5, 30, 4, 1, 1);
      queue_traffic(4, 1, 12, 1, 300);
      wait_resolved();
      wait_flushed(4, 1);

      forced_flush_order('{200, 57, 7, 165, 6, 114}, '{40, 9, 5, 3, 2, 1});
      pool_fill(20, 21);
      pool_room_flushes(184, 240);
      limit_raised_pool_wait(140, 150, 8, 64, 2573);
      limit_raised_pool_wait(140, 151, 2, 16, 1500);
      rewrite_idle_tables(90);
      stop_behind_contexts(70, 64, "disable");
      skid_first_beat_idle(121, 112);
      pool_full_publish(130);
      stop_sweep(99, "disable");
      final_checks();
    endtask

    // Every pool entry in use at once, with COUNTERS reads of an idle queue while the coalescer is busy
    task pool_fill(int q, int idle_queue);
      frame_track  frames[$];
      int unsigned idle_index;
      logic [31:0] counters;
      int          reads;
      longint      start;

      progress("POOL_LOW 0, BUFFER_LIMIT 1: 256 one-buffer frames fill the pool, COUNTERS reads of an idle queue");
      idle_index = $urandom_range(1, 65535);
      setup_queue(idle_queue, 4, idle_index, 7, 0);
      setup_queue(q, 9, $urandom_range(0, 65535), 1000, 0);
      wait_dma_quiet(50);
      reg_write(REG_POOL_LOW, 0);
      set_buffer_limit(1);
      for (int i = 0; i < 256; i++)
        frames.push_back(send_with_buffers(q, $urandom_range(1, 116), 128, 128, 0));

      // Read the idle queue's COUNTERS while releases keep the coalescer's entry stage busy
      reads = 0;
      start = cycle;
      while (frames[255].bytes_left != 0) begin
        reg_read(TABLE_COUNTERS + 16'(8 * idle_queue), counters);
        reads++;
        if (counters != (idle_index & 16'hFFFF))
          fail($sformatf("COUNTERS[%0d] read during releases of queue %0d returned %h, expected %h",
                         idle_queue, q, counters, idle_index & 16'hFFFF));
        if (cycle - start > 6000) begin
          fail($sformatf("frame 256 of 256 not written with POOL_LOW 0: %0d of its %0d bytes left",
                         frames[255].bytes_left, frames[255].prediction.data_bytes));
          break;
        end
      end
      progress($sformatf("all 256 frames written after %0d cycles, %0d COUNTERS reads", cycle - start, reads));
      wait_cycles(50);
      if (current_ring[q].index_count != 0)
        fail($sformatf("queue %0d published %0d elements with POOL_LOW 0 and max_packets 1000",
                       q, current_ring[q].index_count));

      // Write everything out without a notification
      reg_write(REG_POOL_LOW, 256);
      wait_resolved();
      wait_flushed(q, 0);
      if (current_ring[q].ntf_count != 0)
        fail($sformatf("queue %0d notified by a forced flush", q));
      reg_write(REG_POOL_LOW, 96);
      set_buffer_limit(32);
    endtask

    // Forced flushes by pending count, and the idle bit of queues next to one that holds elements
    task forced_flush_order(int queues[$], int counts[$]);
      int     holder;
      int     left;
      bit     moved[$];
      longint start;

      progress("pending counts for a forced flush, one element per frame, max_packets 100");
      foreach (queues[i]) begin
        setup_queue(queues[i], 8, $urandom_range(0, 65535), 100, 0);
        for (int k = 0; k < counts[i]; k++)
          void'(send_with_buffers(queues[i], $urandom_range(1, 200), 2048, 2048));
      end
      wait_resolved();
      wait_cycles(50);
      foreach (queues[i]) begin
        moved.push_back(0);
        if (current_ring[queues[i]].index_count != 0)
          fail($sformatf("queue %0d published before max_packets or a forced flush", queues[i]));
      end

      // Queues one bit away from a queue that holds elements hold nothing themselves
      holder = queues[3];
      progress($sformatf("QUEUE.idle of the eight queues one bit away from queue %0d, which holds %0d elements",
                         holder, counts[3]));
      reg_check(REG_QUEUE + 16'(4 * holder), 32'h81, 32'h1F1);
      for (int b = 0; b < 8; b++)
        reg_check(REG_QUEUE + 16'(4 * (holder ^ (1 << b))), 32'h100, 32'h101);

      // Each queue written out holds at least half as many pending elements as the largest left
      progress("POOL_LOW 256: queues written out in order of pending count");
      reg_write(REG_POOL_LOW, 256);
      left = queues.size();
      start = cycle;
      while (left > 0) begin
        foreach (queues[i]) begin
          int largest;
          if (moved[i] || current_ring[queues[i]].index_count == 0)
            continue;
          largest = 0;
          foreach (queues[j])
            if (!moved[j] && j != i && counts[j] > largest)
              largest = counts[j];
          if (2 * counts[i] < largest)
            fail($sformatf("forced flush wrote out queue %0d with %0d pending elements while another held %0d",
                           queues[i], counts[i], largest));
          moved[i] = 1;
          left--;
        end
        if (cycle - start > 5000) begin
          foreach (queues[i])
            if (!moved[i])
              fail($sformatf("queue %0d with %0d pending elements not written out while POOL_LOW is 256",
                             queues[i], counts[i]));
          break;
        end
        @(posedge core_clk);
      end
      foreach (queues[i]) begin
        wait_flushed(queues[i], 0);
        if (current_ring[queues[i]].ntf_count != 0)
          fail($sformatf("queue %0d notified by a forced flush", queues[i]));
      end
      reg_write(REG_POOL_LOW, 96);
    endtask

    // STATUS.frame_drop through each reset alone and both together, and no set from a frame lost to core_rst_n
    task frame_drop_resets(int q, int disabled);
      frame_track frame;

      progress("STATUS.frame_drop kept through core_rst_n alone");
      void'(send_frame(disabled, 64));
      wait_drop_counted(disabled);
      check_frame_drop(1, "after a frame for a disabled queue");
      @(negedge core_clk);
      core_rst_n = 0;
      reg_check(REG_STATUS, 32'h4, 32'h7);
      @(negedge core_clk);
      core_rst_n = 1;
      reg_check(REG_STATUS, 32'h4, 32'h7);
      wait_core_ready();
      reg_check(REG_STATUS, 32'h5, 32'h7);

      // The frame waits far less than BUFFER_WAIT, so the reset takes it before any drop
      progress("no STATUS.frame_drop from a frame that core_rst_n takes while it waits for a buffer");
      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
      clear_frame_drop();
      check_frame_drop(0, "after a clear");
      frame = send_frame(q, 100);
      while (frame.last_beat_cycle < 0)
        @(posedge core_clk);
      wait_cycles(100);
      pulse_resets(1, 0);
      wait_core_ready();
      wait_cycles(2 * FRAME_DROP_DELAY + 2);
      check_frame_drop(0, "after core_rst_n took a frame that waited for a buffer");

      // Take back the drop that the model predicted for that frame
      model.clear_frame_drop();

      progress("STATUS.frame_drop cleared by cfg_rst_n alone, and by both resets");
      void'(send_frame(disabled, 64));
      wait_drop_counted(disabled);
      check_frame_drop(1, "after a frame for a disabled queue");
      pulse_resets(0, 1);
      reg_check(REG_STATUS, 32'h1, 32'h7);
      void'(send_frame(disabled, 64));
      wait_drop_counted(disabled);
      check_frame_drop(1, "after a frame for a disabled queue");
      pulse_resets(1, 1);
      reg_check(REG_STATUS, 32'h0, 32'h7);
      wait_core_ready();
    endtask

    // Each reset alone and both together, in the middle of traffic
    task test_resets();
      frame_track last;
      max_cycles = 250000;
      bring_up();
      frame_drop_resets(12, 13);
      set_tick(64);
      for (int q = 0; q < 8; q++)
        setup_queue(q, 6, $urandom_range(0, 65535), 4, 1);
      queue_traffic(0, 8, 40, 64, 1514);
      wait_cycles(600);

      progress("core_rst_n in the middle of a frame");
      do
        @(negedge core_clk);
      while (!(source_active && source_beat >= 5 && s_axis_tvalid));
      core_reset_case(6);

      progress("core_rst_n while a descriptor is offered");
      queue_traffic(0, 4, 20, 64, 1514);
      wait_cycles(200);
      queue_traffic(0, 4, 4, 64, 1514);
      do
        @(negedge core_clk);
      while (!desc_valid);
      core_reset_case(5);

      progress("core_rst_n with a DMA write waiting");
      queue_traffic(0, 4, 20, 64, 1514);
      wait_cycles(300);
      dma_ready_percent = 0;
      wait_cycles(20);
      do
        @(negedge core_clk);
      while (!dma_prev_valid);
      dma_ready_percent = 100;
      core_reset_case(4);

      progress("cfg_rst_n in the middle of a frame");
      queue_traffic(0, 4, 8, 64, 1514);
      last = send_with_buffers(1, 1514, 2048, 2048);
      do
        @(negedge core_clk);
      while (!(source_frame == last && source_beat >= 8));
      cfg_rst_n = 0;
      repeat (10) @(negedge core_clk);
      cfg_rst_n = 1;
      reg_write(REG_BUFFER_WAIT, 1234);
      reg_check(REG_BUFFER_WAIT, 1234, 32'hFFFF);
      reg_check(REG_TICK_CYCLES, 1062, 32'hFFFF);
      reg_check(REG_QUEUE, 32'h60, 32'hF1);
      wait_resolved();
      for (int q = 0; q < 4; q++)
        wait_flushed(q, 1);
      void'(send_frame(0, 100));
      wait_resolved();
      reg_write(REG_BUFFER_WAIT, 4096);
      set_tick(64);
      enable_queues(4);
      for (int q = 0; q < 4; q++)
        model.set_enable(q, 1);
      queue_traffic(0, 4, 12, 1, 1514);
      wait_resolved();
      wait_all_flushed(1);

      progress("cfg_rst_n with used entries pending from index 13 in a ring of 8");
      setup_queue(9, 3, 13, 16, 0);
      for (int i = 0; i < 5; i++)
        void'(send_with_buffers(9, 100, 2048, 2048, 0));
      wait_resolved();
      wait_cycles(50);
      if (current_ring[9].index_count != 0)
        fail("queue 9 published before max_packets");
      hold_resets(0, 1, 0, 4);
      wait_flushed(9, 1);
      reg_check(REG_QUEUE + 16'(4 * 9), 32'h130, 32'h1F1);
      set_tick(64);
      enable_queues(4);
      for (int q = 0; q < 4; q++)
        model.set_enable(q, 1);

      progress("both resets in the middle of traffic");
      queue_traffic(0, 4, 20, 64, 1514);
      wait_cycles(300);
      do
        @(negedge core_clk);
      while (!(source_active && source_beat >= 2));
      core_rst_n = 0;
      cfg_rst_n = 0;
      repeat (12) @(negedge core_clk);
      core_rst_n = 1;
      cfg_rst_n = 1;
      reg_check(REG_STATUS, 0, 32'h7);
      wait_core_ready();
      check_kept_tables(8);
      check_walked_tables(9);
      set_tick(64);
      for (int q = 0; q < 4; q++)
        setup_queue(q, 6, $urandom_range(0, 65535), 4, 1);
      queue_traffic(0, 4, 16, 1, 1514);
      wait_resolved();
      wait_all_flushed(1);
      counters_write_pending(245);
      stop_behind_contexts(40, 32, "cfg_rst_n");
      final_checks();
    endtask

    // Minimum-length resets from the start state, in traffic and in every cycle of a table access
    task test_minreset();
      register_request request;
      logic [31:0]     data;
      int              access_cycles;
      int              q;
      max_cycles = 400000;

      progress("both resets at minimum length from the start state");
      wait_cycles(10);
      @(posedge core_clk);
      pulse_resets(1, 1);
      wait_core_ready();
      smoke_traffic(0, 10);

      progress("core_rst_n alone at minimum length in traffic");
      queue_traffic(0, 2, 10, 64, 1514);
      wait_cycles($urandom_range(50, 300));
      @(posedge core_clk);
      pulse_resets(1, 0);
      wait_core_ready();
      check_kept_tables(2);
      smoke_traffic(2, 10);

      progress("cfg_rst_n alone at minimum length in traffic");
      queue_traffic(2, 2, 6, 200, 1514);
      wait_stream_empty();
      @(posedge core_clk);
      pulse_resets(0, 1);
      wait_resolved();
      wait_flushed(2, 1);
      wait_flushed(3, 1);
      reg_check(REG_QUEUE + 16'(4 * 2), 32'h40, 32'hF1);
      smoke_traffic(4, 10);

      progress("both at minimum length in traffic");
      queue_traffic(4, 2, 10, 64, 1514);
      wait_cycles($urandom_range(50, 300));
      @(posedge core_clk);
      pulse_resets(1, 1);
      wait_core_ready();
      check_kept_tables(6);

      // Length of one PARAMS read, register side to register side
      axil_shuffle = 0;
      for (int i = 16; i < 64; i++)
        params_write(i, $urandom_range(0, 65535), $urandom_range(0, 65535));
      request = register_access(0, TABLE_PARAMS + 16'(4 * 16));
      register_wait(request);
      access_cycles = int'(cycle - request.start_cycle);
      progress($sformatf("a PARAMS read takes %0d core cycles", access_cycles));

      q = 16;
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay <= access_cycles + 2; delay++)
          for (int write = 0; write < 2; write++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            bit          unknown;
            bit          core;
            bit          cfg;
            core = (kind != 1);
            cfg = (kind != 0);
            old_value = params_shadow[q];
            new_value = $urandom;
            unknown = 0;
            request = register_access(write, TABLE_PARAMS + 16'(4 * q), new_value);
            while (!request.started)
              @(posedge core_clk);
            wait_until_cycle(request.start_cycle + delay);
            pulse_resets(core, cfg);
            register_wait(request);
            if (request.done) begin
              if (request.resp == RESP_OKAY) begin
                if (write)
                  params_shadow[q] = new_value;
                else if (request.read_data != old_value)
                  fail($sformatf("PARAMS[%0d] read through a reset returned %h, holds %h", q, request.read_data, old_value));
              end else if (request.resp == RESP_SLVERR) begin
                if (write)
                  unknown = 1;
                else if (request.read_data != 0)
                  fail("failed PARAMS read returned data");
              end else begin
                fail($sformatf("PARAMS access through a reset answered %0d", request.resp));
              end
            end else begin
              if (!cfg)
                fail("register access lost to core_rst_n alone");
              unknown = write;
            end
            if (core)
              wait_core_ready();
            reg_read(TABLE_PARAMS + 16'(4 * q), data);
            if (unknown && (data == old_value || data == new_value))
              params_shadow[q] = data;
            else if (data != params_shadow[q])
              fail($sformatf("PARAMS[%0d] holds %h after a reset in cycle %0d of an access, expected %h",
                             q, data, delay, params_shadow[q]));
            reg_check(TABLE_PARAMS + 16'(4 * (q + 1)), params_shadow[q + 1]);
            q = (q == 62) ? 16 : q + 1;
          end
      check_kept_tables(6);
      walk_end_sweep();
      axil_shuffle = 1;

      progress("traffic after the sweep");
      smoke_traffic(0, 12);
      final_checks();
    endtask

    // STATUS.frame_drop against the drop counters while traffic runs
    // The first PS2 read of a queue after a clear is its base. A later read that shows more drops calls for the
    // bit in a STATUS read that starts more than FRAME_DROP_DELAY cfg_clk cycles after it, and the bit is then
    // cleared. Drops between a clear and a queue's base are not checked.
    // The loop is flat, and its counts are set and read by the caller, because the simulator (Verilator 5.046)
    // can lose updates made after a timing control inside a loop when the same task also sets and reads them.
    task watch_frame_drop(int queues[$]);
      int unsigned base[int];
      logic [63:0] value;
      logic [31:0] status;
      int          next;
      int          q;
      next = 0;
      while (drop_watch_on || next != 0) begin
        q = queues[next];
        next = (next + 1) % queues.size();
        table_read(TABLE_PS2, q, value);
        drop_watch_reads++;
        if (!base.exists(q)) begin
          base[q] = value[63:32];
        end else if (value[63:32] > base[q]) begin
          wait_cycles(2 * FRAME_DROP_DELAY + 2);
          reg_read(REG_STATUS, status);
          if (!status[2])
            fail($sformatf("PS2[%0d] counts %0d drops, %0d after the last clear, and STATUS.frame_drop reads 0",
                           q, value[63:32], base[q]));
          drop_watch_sets++;
          reg_write(REG_STATUS, 32'h4);
          frame_drop_exact = 0;
          base.delete();
        end
      end
      drop_watch_done = 1;
    endtask

    // Forced flushes while the packer waits for pool room: BUFFER_LIMIT 44 with POOL_LOW 1
    // A forced flush writes out at most the pool's 256 elements, so a pause longer than the limit below, with
    // frames still due and nothing moving on the stream or the DMA channel, is a stop.
    task pool_room_flushes(int first_queue, int frames);
      frame_track  last;
      bit          stopped;
      int          stall_limit;
      int unsigned total;
      int unsigned published;
      stall_limit = 2000;
      progress($sformatf("BUFFER_LIMIT 44, POOL_LOW 1: %0d frames of 1 to 100 bytes over four queues at max_packets 65535",
                         frames));
      wait_dma_quiet(50);
      reg_write(REG_POOL_LOW, 1);
      set_buffer_limit(44);
      for (int q = first_queue; q < first_queue + 4; q++)
        setup_queue(q, 9, $urandom_range(0, 65535), 65535, 0);
      for (int i = 0; i < frames; i++)
        last = send_with_buffers(first_queue + $urandom_range(0, 3), $urandom_range(1, 100), 128, 128);

      // Watch the stream and the DMA channel until every frame is written
      wait_moving(last, stall_limit, stopped);
      if (stopped) begin
        total = 0;
        published = 0;
        for (int q = first_queue; q < first_queue + 4; q++) begin
          total += current_ring[q].ring.elements.size();
          published += current_ring[q].index_count;
        end
        fail($sformatf("stream stopped for %0d cycles with %0d frames still to send, %0d of %0d elements published",
                       stall_limit, stream_queue.size() + source_active, published, total));
        finish_bench();
      end
      wait_resolved();
      wait_dma_quiet(100);

      // Forced flushes alone publish, so at least every element beyond the pool's 256 is out, with no notification
      total = 0;
      published = 0;
      for (int q = first_queue; q < first_queue + 4; q++) begin
        total += current_ring[q].ring.elements.size();
        published += current_ring[q].index_count;
        if (current_ring[q].ntf_count != 0)
          fail($sformatf("queue %0d notified %0d times at max_packets 65535 and max_usecs 0", q, current_ring[q].ntf_count));
      end
      progress($sformatf("%0d of %0d elements published by forced flushes", published, total));
      if (total > 256 && published + 256 < total)
        fail($sformatf("%0d of %0d elements published, more than the pool's 256 left pending", published, total));
      reg_write(REG_POOL_LOW, 96);
      set_buffer_limit(32);
      for (int q = first_queue; q < first_queue + 4; q++)
        disable_queue(q);
      for (int q = first_queue; q < first_queue + 4; q++)
        check_stopped_queue(q);
    endtask

    // A frame that starts under a small BUFFER_LIMIT, which is raised after its first buffer
    // The pool keeps one entry more than the starting limit free, so the frame runs out of pool entries a few
    // buffers in, and only forced flushes let it finish. The model applies one limit to a whole frame, so it
    // gets the raised one, which is the limit from the frame's second buffer on.
    task limit_raised_pool_wait(int first_queue, int q, int start_limit, int raised_limit, int length);
      prefetch_item_t held[$];
      frame_track     frame;
      longint         start;
      int             buffers;
      int             descriptors;
      int             fill;
      int             posted;
      int             taken;
      int             published;
      bit             stopped;

      buffers = (length + HEADER_BYTES + 99) / 100;
      progress($sformatf("POOL_LOW 0, %0d pool entries free: BUFFER_LIMIT %0d raised to %0d after the first of %0d buffers of a %0d-byte frame",
                         start_limit + 1, start_limit, raised_limit, buffers, length));
      wait_dma_quiet(50);
      reg_write(REG_POOL_LOW, 0);
      reg_write(REG_BUFFER_WAIT, 60000);
      set_buffer_limit(start_limit);
      for (int k = first_queue; k < first_queue + 8; k++)
        setup_queue(k, 9, $urandom_range(0, 65535), 65535, 0);
      setup_queue(q, 9, $urandom_range(0, 65535), 1, 0);

      // Fill the pool to one entry more than the starting limit
      // The last frames go one at a time, so that none is held back for pool room and forces a flush.
      fill = POOL_ENTRIES - (start_limit + 1) - pending_elements();
      queue_traffic(first_queue, 8, fill - 2 * start_limit, 1, 200);
      wait_resolved();
      for (int i = 0; i < 2 * start_limit; i++) begin
        queue_traffic(first_queue, 8, 1, 1, 200);
        wait_resolved();
      end
      wait_dma_quiet(50);
      if (pending_elements() != POOL_ENTRIES - (start_limit + 1))
        fail($sformatf("%0d used elements pending after the fill, expected %0d", pending_elements(),
                       POOL_ENTRIES - (start_limit + 1)));
      progress($sformatf("%0d frames over queues %0d to %0d, %0d used elements pending", fill, first_queue,
                         first_queue + 7, pending_elements()));

      // Frame of q waits for its first buffer
      // Four more frames of up to 300 bytes follow it, so at least 16 buffers are left over for them.
      descriptors = (buffers + 16 > 64) ? buffers + 16 : 64;
      for (int i = 0; i < descriptors; i++)
        held.push_back(held_descriptor(q, 100));
      model.buffer_limit = raised_limit;
      frame = send_frame(q, length);
      while (frame.first_beat_cycle < 0)
        @(posedge core_clk);
      wait_cycles(50);

      // Offer one descriptor, then raise the limit once the frame has written into that buffer
      posted = 0;
      post_within_window(q, 1, held, posted);
      start = cycle;
      while (frame.bytes_left == frame.prediction.data_bytes) begin
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: first buffer of the waiting frame not written", q));
          finish_bench();
        end
        @(posedge core_clk);
      end
      reg_write(REG_BUFFER_LIMIT, raised_limit);
      post_within_window(q, descriptors, held, posted);

      // Forced flushes make room for the rest of the frame
      wait_moving(frame, 2000, stopped);
      if (stopped) begin
        taken = posted - prefetch_list[q].size() - (4 - credits[q]);
        fail($sformatf("queue %0d: frame of %0d buffers stopped after %0d, nothing on the stream or DMA channel for 2000 cycles with %0d used elements of other queues pending",
                       q, buffers, taken, pending_elements() - (current_ring[q].ring.elements.size() - current_ring[q].index_count)));
        finish_bench();
      end
      wait_resolved();
      wait_flushed(q, 1);
      published = 0;
      for (int k = first_queue; k < first_queue + 8; k++) begin
        published += current_ring[k].index_count;
        if (current_ring[k].ntf_count != 0)
          fail($sformatf("queue %0d notified by a forced flush", k));
      end
      progress($sformatf("frame written over %0d buffers, %0d elements of the other queues published by forced flushes",
                         frame.prediction.num_buffers, published));
      if (published < buffers - (start_limit + 1))
        fail($sformatf("forced flushes published %0d elements, the frame needed room for %0d",
                       published, buffers - (start_limit + 1)));

      // Send more frames behind it
      for (int i = 0; i < 4; i++)
        void'(send_frame(q, $urandom_range(1, 300)));
      queue_traffic(first_queue, 8, 8, 1, 1514);
      wait_resolved();
      wait_flushed(q, 1);
      progress("four more frames of the queue and eight of the others written");

      // Write everything out without a notification
      reg_write(REG_POOL_LOW, POOL_ENTRIES);
      for (int k = first_queue; k < first_queue + 8; k++) begin
        wait_flushed(k, 0);
        if (current_ring[k].ntf_count != 0)
          fail($sformatf("queue %0d notified by a forced flush", k));
      end
      reg_write(REG_POOL_LOW, 96);
      reg_write(REG_BUFFER_WAIT, 4096);
      set_buffer_limit(32);
      for (int k = first_queue; k < first_queue + 8; k++)
        disable_queue(k);
      disable_queue(q);
      for (int k = first_queue; k < first_queue + 8; k++)
        check_stopped_queue(k);
      check_stopped_queue(q);
    endtask

    // Post held descriptors while fewer than the window are taken and not yet published
    function void post_within_window(int q, int window, ref prefetch_item_t held[$], ref int posted);
      while (held.size() > 0 && posted < current_ring[q].index_count + window) begin
        prefetch_list[q].push_back(held.pop_front());
        prefetch_pending++;
        posted++;
      end
    endfunction

    // A driver that keeps at most its ring's 64 buffers out, with frames of five buffers each
    // Each frame follows the last one's data by 100 cycles. A frame that finds no buffer must publish the queue's
    // pending elements with a notification, or the driver can never post again.
    task starved_queue_publish(int q);
      prefetch_item_t held[$];
      frame_track     frame;
      used_ring       ring;
      int             window;
      int             posted;
      int             expected_notifications;
      longint         start;
      progress("BUFFER_LIMIT 64, BUFFER_WAIT 500: 40 frames of 9000 bytes, the driver keeps at most 64 buffers out");
      set_buffer_limit(64);
      reg_write(REG_BUFFER_WAIT, 500);
      setup_queue(q, 6, $urandom_range(0, 65535), 32, 0);
      window = 64;
      ring = current_ring[q].ring;
      ring.post_window = window;
      for (int i = 0; i < 200; i++)
        held.push_back(held_descriptor(q, 2048));
      posted = 0;
      post_within_window(q, window, held, posted);

      for (int i = 0; i < 40; i++) begin
        frame = send_frame(q, 9000);
        expected_notifications = ring.notify_end.size();
        start = cycle;
        while (!frame.resolved()) begin
          @(posedge core_clk);
          post_within_window(q, window, held, posted);
          if (cycle - start > 3000) begin
            fail($sformatf("queue %0d: frame %0d of 40 not written %0d cycles after it was sent", q, i + 1, cycle - start));
            finish_bench();
          end
        end

        // Wait for the publication that the frame's missing buffer calls for
        if (expected_notifications > 0) begin
          start = cycle;
          while (current_ring[q].ntf_covered < ring.notify_end[expected_notifications - 1]) begin
            @(posedge core_clk);
            post_within_window(q, window, held, posted);
            if (cycle - start > 1500) begin
              fail($sformatf("queue %0d: frame %0d of 40 found no buffer, and %0d cycles later its %0d elements are not published: used index covers %0d, notifications %0d",
                             q, i + 1, cycle - start, ring.notify_end[expected_notifications - 1],
                             current_ring[q].index_count, current_ring[q].ntf_count));
              finish_bench();
            end
          end
        end
        repeat (100) begin
          @(posedge core_clk);
          post_within_window(q, window, held, posted);
        end
      end
      progress($sformatf("queue %0d: %0d frames delivered, %0d dropped or cut, %0d notifications", q,
                         model.queues[q].frames_delivered, model.queues[q].frames_dropped, current_ring[q].ntf_count));
      if (current_ring[q].ntf_count != ring.notify_end.size())
        fail($sformatf("queue %0d: %0d notifications, the model predicts %0d", q, current_ring[q].ntf_count, ring.notify_end.size()));
      reg_write(REG_BUFFER_WAIT, 4096);
      set_buffer_limit(32);
      disable_queue(q);
      check_stopped_queue(q);
    endtask

    // A COUNTERS write in each cycle from a frame's last beat on, with the published index unchanged
    // The low word waits in the block, so the write of the high word is the one that the sweep places. Each queue
    // is disabled at least 300 cycles after its write and must then publish its frame with a notification.
    task counters_write_sweep(int first_queue, int delays);
      frame_track frame;
      progress($sformatf("max_packets 65535: COUNTERS written 0 to %0d cycles after a 40-byte frame's last beat", delays - 1));
      for (int q = first_queue; q < first_queue + delays; q++)
        setup_queue(q, 4, $urandom_range(0, 65535), 65535, 0);
      for (int delay = 0; delay < delays; delay++) begin
        int q;
        q = first_queue + delay;
        reg_write(TABLE_COUNTERS + 16'(8 * q), current_ring[q].ring.start_index);
        frame = send_with_buffers(q, 40, 2048, 2048, 0);
        while (frame.last_beat_cycle < 0)
          @(posedge core_clk);
        wait_until_cycle(frame.last_beat_cycle + delay);
        reg_write(TABLE_COUNTERS + 16'(8 * q + 4), 0);
      end
      wait_cycles(300);
      for (int q = first_queue; q < first_queue + delays; q++)
        disable_queue(q);
      for (int q = first_queue; q < first_queue + delays; q++)
        check_stopped_queue(q);
    endtask

    // Wait for the used index, and a notification if asked, to cover every element, failing without a stop
    task wait_published(int q, bit notified, int timeout);
      ring_track   r;
      int unsigned total;
      longint      start;
      r = current_ring[q];
      total = r.ring.elements.size();
      start = cycle;
      while (r.index_count != total || (notified && r.ntf_covered != total)) begin
        if (cycle - start > timeout) begin
          fail($sformatf("queue %0d: %0d elements, used index covers %0d, notifications cover %0d after %0d cycles",
                         q, total, r.index_count, r.ntf_covered, timeout));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    // Three frames pending, a COUNTERS write with the same published index, then a threshold flush of all seven
    task counters_write_pending(int q);
      progress("max_packets 4: three frames pending, COUNTERS written with the published index, four more frames");
      setup_queue(q, 4, $urandom_range(0, 65535), 4, 0);
      for (int i = 0; i < 3; i++)
        void'(send_with_buffers(q, $urandom_range(1, 200), 2048, 2048));
      wait_resolved();
      wait_cycles(50);
      if (current_ring[q].index_writes != 0)
        fail($sformatf("queue %0d published before max_packets", q));

      // The write clears the frame count, so the threshold now comes with the seventh frame
      table_write(TABLE_COUNTERS, q, current_ring[q].ring.start_index);
      current_ring[q].ntf_exact = 0;
      for (int i = 0; i < 4; i++)
        void'(send_with_buffers(q, $urandom_range(1, 200), 2048, 2048));
      wait_resolved();
      wait_published(q, 1, 2000);
      if (current_ring[q].ntf_count != 1)
        fail($sformatf("queue %0d: %0d notifications for one threshold", q, current_ring[q].ntf_count));
      disable_queue(q);
      check_stopped_queue(q);
    endtask

    // A second used-index write while the queue's first notification waits on ntf_ with ntf_ready low
    task merged_notification(int q);
      longint start;
      progress("max_packets 1, ntf_ready low: a second index write while ntf_valid shows the queue");
      setup_queue(q, 4, $urandom_range(0, 65535), 1, 0);
      wait_dma_quiet(20);
      ntf_ready_percent = 0;
      void'(send_with_buffers(q, 40, 2048, 2048, 0));
      start = cycle;
      while (!(ntf_valid && ntf_queue == q)) begin
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: no notification raised for the first frame", q));
          break;
        end
        @(posedge core_clk);
      end
      if (current_ring[q].index_writes != 1)
        fail($sformatf("queue %0d: %0d used-index writes before the first notification", q, current_ring[q].index_writes));

      // The second index write must be accepted while the first notification still waits
      void'(send_with_buffers(q, 40, 2048, 2048, 0));
      start = cycle;
      while (current_ring[q].index_writes < 2) begin
        if (!(ntf_valid && ntf_queue == q))
          fail($sformatf("queue %0d: ntf_valid left the queue with ntf_ready low", q));
        if (cycle - start > 2000) begin
          fail($sformatf("queue %0d: no used-index write for the second frame", q));
          break;
        end
        @(posedge core_clk);
      end
      if (!(ntf_valid && ntf_queue == q))
        fail($sformatf("queue %0d: the second used-index write came after the notification left ntf_", q));
      wait_cycles(20);
      ntf_ready_percent = 100;
      wait_cycles(100);
      if (current_ring[q].ntf_count != 1)
        fail($sformatf("queue %0d: %0d notifications for two used-index writes that met on ntf_, expected one",
                       q, current_ring[q].ntf_count));
      if (current_ring[q].ntf_covered != 2)
        fail($sformatf("queue %0d: the notification covers %0d of 2 elements", q, current_ring[q].ntf_covered));
    endtask

    // Random traffic, layouts and stalls
    task test_random();
      int queues;
      int numbers[12];
      int watched[$];
      int disabled;
      max_cycles = 300000;
      queues = 12;
      disabled = 4;

      // Pairs of queue numbers that differ in each bit, each with its own ring
      numbers = '{3, 19, 35, 67, 131, 2, 1, 7, 11, 250, 128, 144};
      bring_up();
      set_tick($urandom_range(8, 64));
      if (seed % 2 == 0) begin
        progress("forced flushes and small BUFFER_LIMIT");
        reg_write(REG_POOL_LOW, $urandom_range(150, 256));
        set_buffer_limit($urandom_range(2, 8));
      end
      for (int i = 0; i < queues; i++)
        setup_queue(numbers[i], $urandom_range(0, 8),
                    ($urandom_range(0, 3) == 0) ? 65535 - $urandom_range(0, 20) : $urandom_range(0, 65535),
                    $urandom_range(0, 10), $urandom_range(0, 3), 0, 4 * $urandom_range(0, 7));

      // Watch STATUS.frame_drop through the rounds, with some frames for a disabled queue
      foreach (numbers[i])
        watched.push_back(numbers[i]);
      watched.push_back(disabled);
      drop_watch_on = 1;
      drop_watch_done = 0;
      drop_watch_reads = 0;
      drop_watch_sets = 0;
      fork
        watch_frame_drop(watched);
      join_none

      for (int round = 0; round < 4; round++) begin
        dma_ready_percent = $urandom_range(50, 100);
        ntf_ready_percent = $urandom_range(30, 100);
        stream_gap_percent = $urandom_range(0, 30);
        desc_gap_percent = $urandom_range(0, 30);
        progress($sformatf("round %0d: DMA ready %0d%%, ntf ready %0d%%, stream gaps %0d%%", round,
                           dma_ready_percent, ntf_ready_percent, stream_gap_percent));
        for (int i = 0; i < 100; i++) begin
          if ($urandom_range(0, 15) == 0)
            void'(send_frame(disabled, random_length()));
          else
            void'(send_with_buffers(numbers[$urandom_range(0, queues - 1)], random_length(),
                                    $urandom_range(12, 2048), $urandom_range(16, 2048)));
        end
        wait_stream_empty();
      end
      wait_resolved();
      drop_watch_on = 0;
      while (!drop_watch_done)
        @(posedge cfg_clk);
      progress($sformatf("frame_drop watch: %0d PS2 reads, %0d new drops seen, each with the bit set and then cleared",
                         drop_watch_reads, drop_watch_sets));
      if (drop_watch_sets == 0)
        fail("the frame_drop watch saw no drop");
      clear_frame_drop();
      dma_ready_percent = 100;
      ntf_ready_percent = 100;
      for (int i = 0; i < queues; i++)
        disable_queue(numbers[i]);
      for (int i = 0; i < queues; i++)
        check_stopped_queue(numbers[i]);
      final_checks();
    endtask

  endclass


  testbench bench;

  initial begin : main
    core_rst_n = 1;
    cfg_rst_n = 1;
    scan_en = 0;
    scan_in = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    s_axis_tvalid = 0;
    desc_data = 0;
    desc_queue = 0;
    desc_id = 0;
    desc_valid = 0;
    dma_wr_ready = 0;
    ntf_ready = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;

    cycle = 0;
    max_cycles = 400000;
    errors = 0;
    epoch = 0;
    core_reset_seen = 0;
    core_in_reset = 0;
    core_release_cycle = 0;
    cfg_reset_seen = 0;
    cfg_in_reset = 0;
    cfg_release_edges = 0;
    cfg_readies_seen = 0;
    source_frame = null;
    source_active = 0;
    source_beat = 0;
    resolved_scan = 0;
    stream_gap_percent = 0;
    stream_beats = 0;
    prefetch_pending = 0;
    prefetch_next = 0;
    prefetch_busy = 0;
    desc_gap_percent = 0;
    desc_wait_cycles = 0;
    desc_wait_worst = 0;
    dma_ready_percent = 100;
    dma_stall_until = 0;
    dma_stall_count = 0;
    stall_after_element = 0;
    dma_beats = 0;
    last_dma_cycle = 0;
    ring_beats = 0;
    dma_prev_valid = 0;
    dma_prev_ready = 0;
    ntf_ready_percent = 100;
    ntf_prev_valid = 0;
    ntf_prev_ready = 0;
    ntf_total = 0;
    latency_check = 0;
    latency_worst = 0;
    latency_misses = 0;
    latency_first_miss = "";
    latency_misses_several = 0;
    latency_first_miss_several = "";
    tick_cycles = 1062;
    tick_previous = 1062;
    tick_change_cycle = 0;
    deadline_margin = 300;
    axil_shuffle = 1;
    frame_drop_exact = 1;
    drop_watch_on = 0;
    drop_watch_done = 0;
    drop_watch_reads = 0;
    drop_watch_sets = 0;
    axil_aw_count = 0;
    axil_w_count = 0;
    axil_reads_open = 0;
    master_request = null;
    next_buffer = BUFFER_REGION;
    next_ring = RING_REGION;
    last_activity = 0;
    write_address_cycle = -1;
    write_data_cycle = -1;
    write_response_cycle = -1;
    collect_notified = 0;
    foreach (credits[q]) begin
      credits[q] = 4;
      current_ring[q] = null;
      queue_size[q] = 0;
      queue_touched[q] = 0;
      ps0_shadow[q] = 0;
      params_shadow[q] = 0;
      ntf_rise_cycle[q] = -1;
      next_id[q] = 0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (next_id[q])
      next_id[q] = $urandom_range(0, 65535);
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("senlis-rxp testbench: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    bench = new();
    case (test_name)
      "workload": bench.test_workload();
      "short": bench.test_short();
      "latency": bench.test_latency();
      "offsets": bench.test_offsets();
      "coalesce": bench.test_coalesce();
      "stalls": bench.test_stalls();
      "errors": bench.test_errors();
      "queues": bench.test_queues();
      "resets": bench.test_resets();
      "minreset": bench.test_minreset();
      "random": bench.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
