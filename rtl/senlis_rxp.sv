// senlis-rxp top level

module senlis_rxp #(
    parameter int NUM_CTX = 4
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,

    // scan
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // frame stream
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [7:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // descriptor link
    input  logic [127:0] desc_data,
    input  logic [7:0]   desc_queue,
    input  logic [15:0]  desc_id,
    input  logic         desc_valid,
    output logic         desc_ready,
    output logic         desc_credit_valid,
    output logic [7:0]   desc_credit_queue,

    // DMA write channel
    output logic [63:5]  dma_wr_addr,
    output logic [31:0]  dma_wr_strb,
    output logic [255:0] dma_wr_data,
    output logic         dma_wr_valid,
    input  logic         dma_wr_ready,

    // notifications
    output logic [7:0]   ntf_queue,
    output logic         ntf_valid,
    input  logic         ntf_ready,

    // register interface
    input  logic [15:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [15:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready
);


    // Reset synchronizers
    logic core_rst_n_sync;
    logic cfg_rst_n_sync;

    rxp_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .rst_n_sync (core_rst_n_sync)
    );

    rxp_reset_sync u_cfg_reset_sync (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .rst_n_sync (cfg_rst_n_sync)
    );

    // Registered reset fan-out
    // These flip-flops have no reset of their own; synthesis may duplicate them to spread the load.
    logic core_rst;
    logic cfg_rst;

    always_ff @(posedge core_clk) begin
        core_rst <= ~core_rst_n_sync;
    end

    always_ff @(posedge cfg_clk) begin
        cfg_rst <= ~cfg_rst_n_sync;
    end

    // Configuration, walk and table access
    logic          regs_awready;
    logic          regs_wready;
    logic          regs_bvalid;
    logic          regs_arready;
    logic          regs_rvalid;
    logic [255:0]  cfg_queue_enable;
    logic [1023:0] cfg_ring_size_log2;
    logic [8:0]    cfg_queue_count;
    logic [6:0]    cfg_buffer_limit;
    logic [15:0]   cfg_buffer_wait;
    logic [15:0]   cfg_tick_cycles;
    logic [8:0]    cfg_pool_low;
    logic          desc_overflow_event;
    logic          frame_drop_event;
    logic [7:0]    status_queue;
    logic          cache_status_busy;
    logic          ingress_status_busy;
    logic          context_status_busy;
    logic          coalesce_status_busy;
    logic          walk_active;
    logic [7:0]    walk_addr;
    logic          core_ready;
    logic          table_valid;
    logic          table_write;
    logic [2:0]    table_select;
    logic [7:0]    table_queue;
    logic [63:0]   table_write_data;
    logic          table_done;
    logic [63:0]   table_read_data;
    logic          pstate_table_done;
    logic [63:0]   pstate_table_read_data;
    logic          coalesce_table_done;
    logic [63:0]   coalesce_table_read_data;

    // Front end
    logic                 ingress_tready;
    logic [1:0]           waiting_valid;
    logic [15:0]          waiting_queue;
    logic                 ctx_alloc_ready;
    logic                 ctx_alloc_valid;
    logic [7:0]           ctx_alloc_queue;
    logic [9:0]           ctx_alloc_start_beat;
    logic                 ctx_alloc_drop;
    logic                 ctx_end_valid;
    logic [15:0]          ctx_end_length;
    logic [9:0]           beats_written;
    logic [9:0]           beats_freed;
    logic                 stage_write_valid;
    logic                 stage_write_ready;
    logic [7:0]           stage_write_word;
    logic [511:0]         stage_write_data;
    logic                 assembly_valid;
    logic [7:0]           assembly_word;
    logic [511:0]         assembly_data;
    logic                 read_valid;
    logic                 read_ready;
    logic [7:0]           read_word;
    logic                 read_data_valid;
    logic [511:0]         read_data;
    logic                 cache_desc_ready;
    logic                 cache_credit_valid;
    logic [7:0]           cache_credit_queue;
    logic [NUM_CTX-1:0]   ctx_active;
    logic [NUM_CTX*8-1:0] ctx_queue;
    logic                 lookup_valid;
    logic [7:0]           lookup_queue;
    logic [1:0]           lookup_index;
    logic                 lookup_data_valid;
    logic                 lookup_present;
    logic [63:0]          lookup_addr;
    logic [31:0]          lookup_length;
    logic [15:0]          lookup_id;
    logic                 pop_valid;
    logic [7:0]           pop_queue;

    // Contexts and packer
    localparam int CTX_BITS = $clog2(NUM_CTX);

    logic                head_valid;
    logic [CTX_BITS-1:0] head_ctx;
    logic [7:0]          head_queue;
    logic                head_drop;
    logic [9:0]          head_start_beat;
    logic [15:0]         head_length;
    logic                head_done;
    logic                head_take;
    logic                end_valid;
    logic [CTX_BITS-1:0] end_ctx;
    logic [15:0]         end_length;
    logic                header_write_valid;
    logic [CTX_BITS-1:0] header_write_ctx;
    logic [6:0]          header_write_count;
    logic [4:0]          header_write_offset;
    logic                hold_write_valid;
    logic [CTX_BITS-1:0] hold_write_ctx;
    logic [255:0]        hold_write_data;
    logic [31:0]         hold_write_strb;
    logic [63:5]         hold_write_addr;
    logic                held_read_valid;
    logic [CTX_BITS-1:0] held_read_ctx;
    logic [255:0]        held_read_data;
    logic [31:0]         held_read_strb;
    logic [63:5]         held_read_addr;
    logic [6:0]          held_read_count;
    logic [4:0]          held_read_offset;
    logic                frame_packed_valid;
    logic                frame_done_valid;
    logic                frame_read_valid;
    logic                frame_read_ready;
    logic [7:0]          frame_read_queue;
    logic                frame_read_data_valid;
    logic [63:0]         frame_read_index;
    logic                frame_write_valid;
    logic                frame_write_ready;
    logic [7:0]          frame_write_queue;
    logic                frame_write_slots;
    logic [63:0]         frame_write_index;
    logic                frame_write_delivered;
    logic                cmd_valid;
    logic                cmd_ready;
    logic                cmd_load;
    logic [255:0]        cmd_beat;
    logic                cmd_split;
    logic [4:0]          cmd_shift;
    logic [63:5]         cmd_addr;
    logic [4:0]          cmd_strb_start;
    logic [5:0]          cmd_strb_end;
    logic [1:0]          cmd_header_line;
    logic [4:0]          cmd_header_offset;
    logic                cmd_hold;
    logic                cmd_data_last;
    logic                cmd_marker;
    logic                cmd_has_seq;
    logic [7:0]          cmd_seq;
    logic [CTX_BITS-1:0] cmd_ctx;
    logic                fits_valid;
    logic [CTX_BITS-1:0] fits_ctx;
    logic                fits_last_valid;
    logic [CTX_BITS-1:0] fits_last_ctx;
    logic                open_valid;
    logic [CTX_BITS-1:0] open_ctx;
    logic [7:0]          issued_seq;
    logic                line_valid;
    logic                line_ready;
    logic [63:5]         line_addr;
    logic [31:0]         line_strb;
    logic [255:0]        line_data;
    logic                line_marker;
    logic                line_frame_last;
    logic [7:0]          line_seq;
    logic                arb_dma_wr_valid;

    // Completion side
    logic [8:0]  pool_free_count;
    logic [7:0]  pool_alloc_index;
    logic        pool_alloc_valid;
    logic        pool_write_valid;
    logic        pool_write_ready;
    logic [7:0]  pool_write_index;
    logic [15:0] pool_write_id;
    logic [31:0] pool_write_length;
    logic [7:0]  pool_write_link;
    logic [7:0]  pool_write_queue;
    logic [15:0] pool_write_slot;
    logic        pool_write_frame_last;
    logic        pool_write_cut;
    logic        pool_wait;
    logic        release_valid;
    logic        release_ready;
    logic [7:0]  release_queue;
    logic [7:0]  release_head;
    logic [7:0]  release_tail;
    logic [6:0]  release_count;
    logic [7:0]  release_seq;
    logic        release_starved;
    logic        ring_read_valid;
    logic        ring_read_ready;
    logic [7:0]  ring_read_queue;
    logic [63:0] ring_read_data;
    logic        used_valid;
    logic        used_ready;
    logic [63:5] used_addr;
    logic [31:0] used_strb;
    logic [255:0] used_data;
    logic        used_wait;
    logic [7:0]  used_after_seq;
    logic        used_index_write;
    logic        used_notify;
    logic [7:0]  used_queue;
    logic        index_done_valid;
    logic        index_done_notify;
    logic [7:0]  index_done_queue;
    logic        pool_read_valid;
    logic        pool_read_ready;
    logic [7:0]  pool_read_index;
    logic        pool_read_data_valid;
    logic [15:0] pool_read_id;
    logic [16:0] pool_read_length;
    logic [15:0] pool_read_slot;
    logic        pool_read_cut;
    logic        pool_read_frame_last;
    logic [7:0]  pool_read_next;
    logic        pool_free_valid;
    logic [7:0]  pool_free_index;
    logic        chain_write_valid;
    logic [7:0]  chain_write_index;
    logic [7:0]  chain_write_next;
    logic        arm_valid;
    logic        arm_ready;
    logic [7:0]  arm_queue;
    logic [15:0] arm_usecs;
    logic        expiry_valid;
    logic        expiry_ready;
    logic [7:0]  expiry_queue;
    logic        coalesce_ntf_valid;

    // Port enables
    // A unit sees the partner's valid or ready only while its port is enabled, so that no transfer is taken
    // on one side alone while the port gating below holds the other side low.
    logic core_port_enable;

    assign core_port_enable = core_rst_n_sync & core_ready;

    // Registers
    rxp_regs u_regs (
        .cfg_clk              (cfg_clk),
        .cfg_rst              (cfg_rst),
        .core_clk             (core_clk),
        .core_rst             (core_rst),
        .scan_en              (scan_en),
        .s_axil_awaddr        (s_axil_awaddr),
        .s_axil_awvalid       (s_axil_awvalid & cfg_rst_n_sync),
        .s_axil_awready       (regs_awready),
        .s_axil_wdata         (s_axil_wdata),
        .s_axil_wstrb         (s_axil_wstrb),
        .s_axil_wvalid        (s_axil_wvalid & cfg_rst_n_sync),
        .s_axil_wready        (regs_wready),
        .s_axil_bresp         (s_axil_bresp),
        .s_axil_bvalid        (regs_bvalid),
        .s_axil_bready        (s_axil_bready & cfg_rst_n_sync),
        .s_axil_araddr        (s_axil_araddr),
        .s_axil_arvalid       (s_axil_arvalid & cfg_rst_n_sync),
        .s_axil_arready       (regs_arready),
        .s_axil_rdata         (s_axil_rdata),
        .s_axil_rresp         (s_axil_rresp),
        .s_axil_rvalid        (regs_rvalid),
        .s_axil_rready        (s_axil_rready & cfg_rst_n_sync),
        .cfg_queue_enable     (cfg_queue_enable),
        .cfg_ring_size_log2   (cfg_ring_size_log2),
        .cfg_queue_count      (cfg_queue_count),
        .cfg_buffer_limit     (cfg_buffer_limit),
        .cfg_buffer_wait      (cfg_buffer_wait),
        .cfg_tick_cycles      (cfg_tick_cycles),
        .cfg_pool_low         (cfg_pool_low),
        .overflow_event       (desc_overflow_event),
        .drop_event           (frame_drop_event),
        .status_queue         (status_queue),
        .status_busy_cache    (cache_status_busy),
        .status_busy_ingress  (ingress_status_busy),
        .status_busy_context  (context_status_busy),
        .status_busy_coalesce (coalesce_status_busy),
        .walk_active          (walk_active),
        .walk_addr            (walk_addr),
        .core_ready           (core_ready),
        .table_valid          (table_valid),
        .table_write          (table_write),
        .table_select         (table_select),
        .table_queue          (table_queue),
        .table_write_data     (table_write_data),
        .table_done           (table_done),
        .table_read_data      (table_read_data)
    );

    // Merge the table answers
    // Only the owner of the selected table answers, so the qualified answers are OR-ed.
    assign table_done = pstate_table_done | coalesce_table_done;
    assign table_read_data = ({64{pstate_table_done}} & pstate_table_read_data) | ({64{coalesce_table_done}} & coalesce_table_read_data);

    // Stream ingress
    rxp_ingress u_ingress (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tkeep         (s_axis_tkeep),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tvalid        (s_axis_tvalid & core_port_enable),
        .s_axis_tready        (ingress_tready),
        .queue_enable         (cfg_queue_enable),
        .queue_count          (cfg_queue_count),
        .waiting_valid        (waiting_valid),
        .waiting_queue        (waiting_queue),
        .status_queue         (status_queue),
        .status_busy          (ingress_status_busy),
        .ctx_alloc_ready      (ctx_alloc_ready),
        .ctx_alloc_valid      (ctx_alloc_valid),
        .ctx_alloc_queue      (ctx_alloc_queue),
        .ctx_alloc_start_beat (ctx_alloc_start_beat),
        .ctx_alloc_drop       (ctx_alloc_drop),
        .ctx_end_valid        (ctx_end_valid),
        .ctx_end_length       (ctx_end_length),
        .beats_written        (beats_written),
        .beats_freed          (beats_freed),
        .stage_write_valid    (stage_write_valid),
        .stage_write_ready    (stage_write_ready),
        .stage_write_word     (stage_write_word),
        .stage_write_data     (stage_write_data),
        .assembly_valid       (assembly_valid),
        .assembly_word        (assembly_word),
        .assembly_data        (assembly_data)
    );

    // Staging ring
    rxp_staging u_staging (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .write_valid     (stage_write_valid),
        .write_ready     (stage_write_ready),
        .write_word      (stage_write_word),
        .write_data      (stage_write_data),
        .assembly_valid  (assembly_valid),
        .assembly_word   (assembly_word),
        .assembly_data   (assembly_data),
        .read_valid      (read_valid),
        .read_ready      (read_ready),
        .read_word       (read_word),
        .read_data_valid (read_data_valid),
        .read_data       (read_data)
    );

    // Descriptor cache
    rxp_desc_cache #(
        .NUM_CTX (NUM_CTX)
    ) u_desc_cache (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .desc_data         (desc_data),
        .desc_queue        (desc_queue),
        .desc_id           (desc_id),
        .desc_valid        (desc_valid & core_port_enable),
        .desc_ready        (cache_desc_ready),
        .desc_credit_valid (cache_credit_valid),
        .desc_credit_queue (cache_credit_queue),
        .queue_enable      (cfg_queue_enable),
        .queue_count       (cfg_queue_count),
        .ctx_active        (ctx_active),
        .ctx_queue         (ctx_queue),
        .waiting_valid     (waiting_valid),
        .waiting_queue     (waiting_queue),
        .overflow_event    (desc_overflow_event),
        .status_queue      (status_queue),
        .status_busy       (cache_status_busy),
        .lookup_valid      (lookup_valid),
        .lookup_queue      (lookup_queue),
        .lookup_index      (lookup_index),
        .lookup_data_valid (lookup_data_valid),
        .lookup_present    (lookup_present),
        .lookup_addr       (lookup_addr),
        .lookup_length     (lookup_length),
        .lookup_id         (lookup_id),
        .pop_valid         (pop_valid),
        .pop_queue         (pop_queue)
    );

    // Frame contexts
    rxp_ctx #(
        .NUM_CTX (NUM_CTX)
    ) u_ctx (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .ctx_alloc_valid      (ctx_alloc_valid),
        .ctx_alloc_ready      (ctx_alloc_ready),
        .ctx_alloc_queue      (ctx_alloc_queue),
        .ctx_alloc_start_beat (ctx_alloc_start_beat),
        .ctx_alloc_drop       (ctx_alloc_drop),
        .ctx_end_valid        (ctx_end_valid),
        .ctx_end_length       (ctx_end_length),
        .ctx_active           (ctx_active),
        .ctx_queue            (ctx_queue),
        .status_queue         (status_queue),
        .status_busy          (context_status_busy),
        .head_valid           (head_valid),
        .head_ctx             (head_ctx),
        .head_queue           (head_queue),
        .head_drop            (head_drop),
        .head_start_beat      (head_start_beat),
        .head_length          (head_length),
        .head_done            (head_done),
        .head_take            (head_take),
        .end_valid            (end_valid),
        .end_ctx              (end_ctx),
        .end_length           (end_length),
        .header_write_valid   (header_write_valid),
        .header_write_ctx     (header_write_ctx),
        .header_write_count   (header_write_count),
        .header_write_offset  (header_write_offset),
        .hold_write_valid     (hold_write_valid),
        .hold_write_ctx       (hold_write_ctx),
        .hold_write_data      (hold_write_data),
        .hold_write_strb      (hold_write_strb),
        .hold_write_addr      (hold_write_addr),
        .held_read_valid      (held_read_valid),
        .held_read_ctx        (held_read_ctx),
        .held_read_data       (held_read_data),
        .held_read_strb       (held_read_strb),
        .held_read_addr       (held_read_addr),
        .held_read_count      (held_read_count),
        .held_read_offset     (held_read_offset),
        .frame_packed_valid   (frame_packed_valid),
        .frame_done_valid     (frame_done_valid)
    );

    // Packer
    rxp_packer #(
        .NUM_CTX (NUM_CTX)
    ) u_packer (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .cfg_buffer_limit      (cfg_buffer_limit),
        .cfg_buffer_wait       (cfg_buffer_wait),
        .head_valid            (head_valid),
        .head_ctx              (head_ctx),
        .head_queue            (head_queue),
        .head_drop             (head_drop),
        .head_start_beat       (head_start_beat),
        .head_length           (head_length),
        .head_done             (head_done),
        .head_take             (head_take),
        .end_valid             (end_valid),
        .end_ctx               (end_ctx),
        .end_length            (end_length),
        .frame_packed_valid    (frame_packed_valid),
        .header_write_valid    (header_write_valid),
        .header_write_ctx      (header_write_ctx),
        .header_write_count    (header_write_count),
        .header_write_offset   (header_write_offset),
        .beats_written         (beats_written),
        .beats_freed           (beats_freed),
        .read_valid            (read_valid),
        .read_ready            (read_ready),
        .read_word             (read_word),
        .read_data_valid       (read_data_valid),
        .read_data             (read_data),
        .lookup_valid          (lookup_valid),
        .lookup_queue          (lookup_queue),
        .lookup_index          (lookup_index),
        .lookup_data_valid     (lookup_data_valid),
        .lookup_present        (lookup_present),
        .lookup_addr           (lookup_addr),
        .lookup_length         (lookup_length),
        .lookup_id             (lookup_id),
        .pop_valid             (pop_valid),
        .pop_queue             (pop_queue),
        .frame_read_valid      (frame_read_valid),
        .frame_read_ready      (frame_read_ready),
        .frame_read_queue      (frame_read_queue),
        .frame_read_data_valid (frame_read_data_valid),
        .frame_read_index      (frame_read_index),
        .frame_write_valid     (frame_write_valid),
        .frame_write_ready     (frame_write_ready),
        .frame_write_queue     (frame_write_queue),
        .frame_write_slots     (frame_write_slots),
        .frame_write_index     (frame_write_index),
        .frame_write_delivered (frame_write_delivered),
        .drop_event            (frame_drop_event),
        .pool_free_count       (pool_free_count),
        .pool_alloc_index      (pool_alloc_index),
        .pool_alloc_valid      (pool_alloc_valid),
        .pool_write_valid      (pool_write_valid),
        .pool_write_ready      (pool_write_ready),
        .pool_write_index      (pool_write_index),
        .pool_write_id         (pool_write_id),
        .pool_write_length     (pool_write_length),
        .pool_write_link       (pool_write_link),
        .pool_write_queue      (pool_write_queue),
        .pool_write_slot       (pool_write_slot),
        .pool_write_frame_last (pool_write_frame_last),
        .pool_write_cut        (pool_write_cut),
        .pool_wait             (pool_wait),
        .release_valid         (release_valid),
        .release_ready         (release_ready),
        .release_queue         (release_queue),
        .release_head          (release_head),
        .release_tail          (release_tail),
        .release_count         (release_count),
        .release_seq           (release_seq),
        .release_starved       (release_starved),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_load              (cmd_load),
        .cmd_beat              (cmd_beat),
        .cmd_split             (cmd_split),
        .cmd_shift             (cmd_shift),
        .cmd_addr              (cmd_addr),
        .cmd_strb_start        (cmd_strb_start),
        .cmd_strb_end          (cmd_strb_end),
        .cmd_header_line       (cmd_header_line),
        .cmd_header_offset     (cmd_header_offset),
        .cmd_hold              (cmd_hold),
        .cmd_data_last         (cmd_data_last),
        .cmd_marker            (cmd_marker),
        .cmd_has_seq           (cmd_has_seq),
        .cmd_seq               (cmd_seq),
        .cmd_ctx               (cmd_ctx),
        .fits_valid            (fits_valid),
        .fits_ctx              (fits_ctx),
        .fits_last_valid       (fits_last_valid),
        .fits_last_ctx         (fits_last_ctx),
        .open_valid            (open_valid),
        .open_ctx              (open_ctx),
        .issued_seq            (issued_seq)
    );

    // Byte rotator
    rxp_rotator #(
        .NUM_CTX (NUM_CTX)
    ) u_rotator (
        .clk               (core_clk),
        .rst               (core_rst),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_load          (cmd_load),
        .cmd_beat          (cmd_beat),
        .cmd_split         (cmd_split),
        .cmd_shift         (cmd_shift),
        .cmd_addr          (cmd_addr),
        .cmd_strb_start    (cmd_strb_start),
        .cmd_strb_end      (cmd_strb_end),
        .cmd_header_line   (cmd_header_line),
        .cmd_header_offset (cmd_header_offset),
        .cmd_hold          (cmd_hold),
        .cmd_data_last     (cmd_data_last),
        .cmd_marker        (cmd_marker),
        .cmd_has_seq       (cmd_has_seq),
        .cmd_seq           (cmd_seq),
        .cmd_ctx           (cmd_ctx),
        .fits_valid        (fits_valid),
        .fits_ctx          (fits_ctx),
        .fits_last_valid   (fits_last_valid),
        .fits_last_ctx     (fits_last_ctx),
        .open_valid        (open_valid),
        .open_ctx          (open_ctx),
        .hold_write_valid  (hold_write_valid),
        .hold_write_ctx    (hold_write_ctx),
        .hold_write_data   (hold_write_data),
        .hold_write_strb   (hold_write_strb),
        .hold_write_addr   (hold_write_addr),
        .held_read_valid   (held_read_valid),
        .held_read_ctx     (held_read_ctx),
        .held_read_data    (held_read_data),
        .held_read_strb    (held_read_strb),
        .held_read_addr    (held_read_addr),
        .held_read_count   (held_read_count),
        .held_read_offset  (held_read_offset),
        .frame_done_valid  (frame_done_valid),
        .line_valid        (line_valid),
        .line_ready        (line_ready),
        .line_addr         (line_addr),
        .line_strb         (line_strb),
        .line_data         (line_data),
        .line_marker       (line_marker),
        .line_frame_last   (line_frame_last),
        .line_seq          (line_seq)
    );

    // Packer state tables
    rxp_pstate u_pstate (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .walk_active           (walk_active),
        .walk_addr             (walk_addr),
        .frame_read_valid      (frame_read_valid),
        .frame_read_ready      (frame_read_ready),
        .frame_read_queue      (frame_read_queue),
        .frame_read_data_valid (frame_read_data_valid),
        .frame_read_index      (frame_read_index),
        .frame_write_valid     (frame_write_valid),
        .frame_write_ready     (frame_write_ready),
        .frame_write_queue     (frame_write_queue),
        .frame_write_slots     (frame_write_slots),
        .frame_write_index     (frame_write_index),
        .frame_write_delivered (frame_write_delivered),
        .ring_read_valid       (ring_read_valid),
        .ring_read_ready       (ring_read_ready),
        .ring_read_queue       (ring_read_queue),
        .ring_read_data_valid  (),
        .ring_read_data        (ring_read_data),
        .table_valid           (table_valid),
        .table_write           (table_write),
        .table_select          (table_select),
        .table_queue           (table_queue),
        .table_write_data      (table_write_data),
        .table_done            (pstate_table_done),
        .table_read_data       (pstate_table_read_data)
    );

    // DMA write arbiter
    rxp_dma_arb u_dma_arb (
        .clk               (core_clk),
        .rst               (core_rst),
        .dma_wr_addr       (dma_wr_addr),
        .dma_wr_strb       (dma_wr_strb),
        .dma_wr_data       (dma_wr_data),
        .dma_wr_valid      (arb_dma_wr_valid),
        .dma_wr_ready      (dma_wr_ready & core_port_enable),
        .line_valid        (line_valid),
        .line_ready        (line_ready),
        .line_addr         (line_addr),
        .line_strb         (line_strb),
        .line_data         (line_data),
        .line_marker       (line_marker),
        .line_frame_last   (line_frame_last),
        .line_seq          (line_seq),
        .issued_seq        (issued_seq),
        .used_valid        (used_valid),
        .used_ready        (used_ready),
        .used_addr         (used_addr),
        .used_strb         (used_strb),
        .used_data         (used_data),
        .used_wait         (used_wait),
        .used_after_seq    (used_after_seq),
        .used_index_write  (used_index_write),
        .used_notify       (used_notify),
        .used_queue        (used_queue),
        .index_done_valid  (index_done_valid),
        .index_done_notify (index_done_notify),
        .index_done_queue  (index_done_queue)
    );

    // Used-entry pool
    rxp_used_pool u_used_pool (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .pool_free_count       (pool_free_count),
        .pool_alloc_index      (pool_alloc_index),
        .pool_alloc_valid      (pool_alloc_valid),
        .pool_write_valid      (pool_write_valid),
        .pool_write_ready      (pool_write_ready),
        .pool_write_index      (pool_write_index),
        .pool_write_id         (pool_write_id),
        .pool_write_length     (pool_write_length),
        .pool_write_link       (pool_write_link),
        .pool_write_queue      (pool_write_queue),
        .pool_write_slot       (pool_write_slot),
        .pool_write_frame_last (pool_write_frame_last),
        .pool_write_cut        (pool_write_cut),
        .read_valid            (pool_read_valid),
        .read_ready            (pool_read_ready),
        .read_index            (pool_read_index),
        .read_data_valid       (pool_read_data_valid),
        .read_id               (pool_read_id),
        .read_length           (pool_read_length),
        .read_slot             (pool_read_slot),
        .read_cut              (pool_read_cut),
        .read_frame_last       (pool_read_frame_last),
        .read_next             (pool_read_next),
        .free_valid            (pool_free_valid),
        .free_index            (pool_free_index),
        .chain_write_valid     (chain_write_valid),
        .chain_write_index     (chain_write_index),
        .chain_write_next      (chain_write_next)
    );

    // Coalescer
    rxp_coalesce u_coalesce (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .cfg_queue_enable     (cfg_queue_enable),
        .cfg_ring_size_log2   (cfg_ring_size_log2),
        .cfg_pool_low         (cfg_pool_low),
        .walk_active          (walk_active),
        .walk_addr            (walk_addr),
        .table_valid          (table_valid),
        .table_write          (table_write),
        .table_select         (table_select),
        .table_queue          (table_queue),
        .table_write_data     (table_write_data),
        .table_done           (coalesce_table_done),
        .table_read_data      (coalesce_table_read_data),
        .status_queue         (status_queue),
        .status_busy          (coalesce_status_busy),
        .release_valid        (release_valid),
        .release_ready        (release_ready),
        .release_queue        (release_queue),
        .release_head         (release_head),
        .release_tail         (release_tail),
        .release_count        (release_count),
        .release_seq          (release_seq),
        .release_starved      (release_starved),
        .ring_read_valid      (ring_read_valid),
        .ring_read_ready      (ring_read_ready),
        .ring_read_queue      (ring_read_queue),
        .ring_read_data       (ring_read_data),
        .used_valid           (used_valid),
        .used_ready           (used_ready),
        .used_addr            (used_addr),
        .used_strb            (used_strb),
        .used_data            (used_data),
        .used_wait            (used_wait),
        .used_after_seq       (used_after_seq),
        .used_index_write     (used_index_write),
        .used_notify          (used_notify),
        .used_queue           (used_queue),
        .index_done_valid     (index_done_valid),
        .index_done_notify    (index_done_notify),
        .index_done_queue     (index_done_queue),
        .ntf_valid            (coalesce_ntf_valid),
        .ntf_ready            (ntf_ready & core_port_enable),
        .ntf_queue            (ntf_queue),
        .pool_free_count      (pool_free_count),
        .pool_wait            (pool_wait),
        .pool_read_valid      (pool_read_valid),
        .pool_read_ready      (pool_read_ready),
        .pool_read_index      (pool_read_index),
        .pool_read_data_valid (pool_read_data_valid),
        .pool_read_id         (pool_read_id),
        .pool_read_length     (pool_read_length),
        .pool_read_slot       (pool_read_slot),
        .pool_read_cut        (pool_read_cut),
        .pool_read_frame_last (pool_read_frame_last),
        .pool_read_next       (pool_read_next),
        .pool_free_valid      (pool_free_valid),
        .pool_free_index      (pool_free_index),
        .chain_write_valid    (chain_write_valid),
        .chain_write_index    (chain_write_index),
        .chain_write_next     (chain_write_next),
        .arm_valid            (arm_valid),
        .arm_ready            (arm_ready),
        .arm_queue            (arm_queue),
        .arm_usecs            (arm_usecs),
        .expiry_valid         (expiry_valid),
        .expiry_ready         (expiry_ready),
        .expiry_queue         (expiry_queue)
    );

    // Timer wheel
    rxp_timer_wheel u_timer_wheel (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .cfg_tick_cycles (cfg_tick_cycles),
        .walk_active     (walk_active),
        .walk_addr       (walk_addr),
        .arm_valid       (arm_valid),
        .arm_ready       (arm_ready),
        .arm_queue       (arm_queue),
        .arm_usecs       (arm_usecs),
        .expiry_valid    (expiry_valid),
        .expiry_ready    (expiry_ready),
        .expiry_queue    (expiry_queue)
    );

    // Gate the core ports
    // The synchronizer output drops every ready and valid in the cycle that core_rst_n is asserted, before the
    // fan-out acts; core_ready keeps them low through the fan-out cycle after release and the 256-cycle walk.
    assign s_axis_tready = ingress_tready & core_port_enable;
    assign desc_ready = cache_desc_ready & core_port_enable;
    assign desc_credit_valid = cache_credit_valid & core_port_enable;
    assign desc_credit_queue = cache_credit_queue;
    assign dma_wr_valid = arb_dma_wr_valid & core_port_enable;
    assign ntf_valid = coalesce_ntf_valid & core_port_enable;

    // Gate the register interface
    // rxp_regs also holds its readies low while cfg_rst is high, which covers the fan-out cycle after release.
    assign s_axil_awready = regs_awready & cfg_rst_n_sync;
    assign s_axil_wready = regs_wready & cfg_rst_n_sync;
    assign s_axil_arready = regs_arready & cfg_rst_n_sync;
    assign s_axil_bvalid = regs_bvalid & cfg_rst_n_sync;
    assign s_axil_rvalid = regs_rvalid & cfg_rst_n_sync;

    // Tie the scan outputs until the chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
