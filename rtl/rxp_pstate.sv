// Packer state tables

module rxp_pstate (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // reset walk clears PS1 and PS2
    input  logic        walk_active,
    input  logic [7:0]  walk_addr,

    // packer read of PS1 at frame entry: data two cycles after an accepted request
    input  logic        frame_read_valid,
    output logic        frame_read_ready,
    input  logic [7:0]  frame_read_queue,
    output logic        frame_read_data_valid,
    output logic [63:0] frame_read_index,

    // packer commit: PS1 for a frame that took buffers, one more frame counted in PS2
    input  logic        frame_write_valid,
    output logic        frame_write_ready,
    input  logic [7:0]  frame_write_queue,
    input  logic        frame_write_slots,
    input  logic [63:0] frame_write_index,
    input  logic        frame_write_delivered,

    // PS0 used-ring base, read by the coalescer: data two cycles after an accepted request
    input  logic        ring_read_valid,
    output logic        ring_read_ready,
    input  logic [7:0]  ring_read_queue,
    output logic        ring_read_data_valid,
    output logic [63:0] ring_read_data,

    // table access from the registers: tables 0 (PS0), 1 (PS1), 2 (PS2)
    input  logic        table_valid,
    input  logic        table_write,
    input  logic [2:0]  table_select,
    input  logic [7:0]  table_queue,
    input  logic [63:0] table_write_data,
    output logic        table_done,
    output logic [63:0] table_read_data
);

    localparam logic [3:0] STARVE_LIMIT = 4'd8;

    // pending table request
    logic        table_pending;
    logic        table_pending_write;
    logic [1:0]  table_pending_select;
    logic [7:0]  table_pending_queue;
    logic [63:0] table_pending_data;
    logic [3:0]  table_wait;
    logic        table_urgent;

    // macro ports
    logic        ring_enable;
    logic        ring_write;
    logic [7:0]  ring_addr;
    logic [63:0] ring_write_data;
    logic [63:0] ring_macro_data;
    logic        index_enable;
    logic        index_write;
    logic [7:0]  index_addr;
    logic [63:0] index_write_data;
    logic [63:0] index_macro_data;
    logic        counts_enable;
    logic        counts_write;
    logic [7:0]  counts_addr;
    logic [63:0] counts_write_data;
    logic [63:0] counts_macro_data;

    // grants
    logic        grant_table_ring;
    logic        grant_table_index;
    logic        grant_table_counts;
    logic        grant_table_frame;
    logic        grant_ring_read;
    logic        grant_frame_write;
    logic        grant_frame_read;

    // PS2 count update of a commit
    logic        count_read_stage;
    logic [7:0]  count_read_queue;
    logic        count_read_delivered;
    logic        count_update_valid;
    logic [7:0]  count_update_queue;
    logic        count_update_delivered;
    logic [63:0] count_update_base;
    logic [63:0] count_update_data;
    logic        count_update_write;
    logic        counts_busy;

    // read return pipeline
    logic        ring_read_stage;
    logic        ring_table_stage;
    logic        frame_read_stage;
    logic        frame_table_stage;
    logic [1:0]  table_stage_select;
    logic        table_write_stage;

    // Capture table requests
    always_ff @(posedge clk) begin
        if (rst) begin
            table_pending <= 1'b0;
        end else if (table_valid) begin
            table_pending <= (table_select <= 3'd2);
        end else if (grant_table_ring || grant_table_frame) begin
            table_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_valid) begin
            table_pending_write <= table_write;
            table_pending_select <= table_select[1:0];
            table_pending_queue <= table_queue;
            table_pending_data <= table_write_data;
        end
    end

    // Age table requests so that they cannot starve
    always_ff @(posedge clk) begin
        if (rst || !table_pending) begin
            table_wait <= 4'd0;
        end else if (table_wait != STARVE_LIMIT) begin
            table_wait <= table_wait + 4'd1;
        end
    end

    assign table_urgent = table_wait == STARVE_LIMIT;

    // Arbitrate the PS0 macro
    // The ready of the ring read depends on registers only, and the request selects the
    // macro address through one gate, so the request can arrive late in the cycle.
    logic table_ring_pending;
    logic table_ring_urgent;

    assign table_ring_pending = table_pending && (table_pending_select == 2'd0);
    assign table_ring_urgent = table_ring_pending && table_urgent;
    assign ring_read_ready = !table_ring_urgent;
    assign grant_ring_read = ring_read_valid && !table_ring_urgent;
    assign grant_table_ring = table_ring_pending && !grant_ring_read;

    assign ring_enable = ring_read_valid || table_ring_pending;
    assign ring_write = grant_table_ring && table_pending_write;
    assign ring_addr = grant_ring_read ? ring_read_queue : table_pending_queue;
    assign ring_write_data = table_pending_data;

    // Arbitrate the PS1 and PS2 macros
    // The walk owns them while it runs. A commit goes ahead of a packer read, so a later frame
    // of the queue reads the committed PS1. A table access to PS2 waits until the count update
    // in flight is written, so that it reads the latest count and no update overwrites it.
    logic table_index_pending;
    logic table_counts_pending;

    assign table_index_pending = table_pending && (table_pending_select == 2'd1);
    assign table_counts_pending = table_pending && (table_pending_select == 2'd2);
    assign counts_busy = count_read_stage || count_update_valid;

    always_comb begin
        grant_table_index = 1'b0;
        grant_table_counts = 1'b0;
        grant_frame_write = 1'b0;
        grant_frame_read = 1'b0;
        if (!walk_active) begin
            if (table_index_pending && table_urgent) begin
                grant_table_index = 1'b1;
            end else if (table_counts_pending && table_urgent) begin
                grant_table_counts = !counts_busy;
            end else if (frame_write_valid && !count_read_stage) begin
                grant_frame_write = 1'b1;
            end else if (frame_read_valid) begin
                grant_frame_read = 1'b1;
            end else if (table_index_pending) begin
                grant_table_index = 1'b1;
            end else if (table_counts_pending) begin
                grant_table_counts = !counts_busy;
            end
        end
    end

    assign grant_table_frame = grant_table_index || grant_table_counts;
    assign frame_write_ready = grant_frame_write;
    assign frame_read_ready = grant_frame_read;

    // PS1 port
    // A commit writes PS1 only for a frame that took buffers.
    logic index_commit;

    assign index_commit = grant_frame_write && frame_write_slots;
    assign index_enable = walk_active || grant_table_index || index_commit || grant_frame_read;
    assign index_write = walk_active || (grant_table_index && table_pending_write) || index_commit;

    always_comb begin
        index_addr = frame_read_queue;
        index_write_data = frame_write_index;
        if (walk_active) begin
            index_addr = walk_addr;
            index_write_data = 64'd0;
        end else if (grant_table_index) begin
            index_addr = table_pending_queue;
            index_write_data = table_pending_data;
        end else if (grant_frame_write) begin
            index_addr = frame_write_queue;
        end
    end

    // PS2 port
    // A commit reads the queue's counts, and the sum is written back when no commit reads.
    // No commit is taken in the cycle after another, so an update is always written before
    // the next one is formed.
    assign count_update_write = count_update_valid && !grant_frame_write;
    assign counts_enable = walk_active || grant_table_counts || grant_frame_write || count_update_write;
    assign counts_write = walk_active || (grant_table_counts && table_pending_write) || count_update_write;

    always_comb begin
        counts_addr = count_update_queue;
        counts_write_data = count_update_data;
        if (walk_active) begin
            counts_addr = walk_addr;
            counts_write_data = 64'd0;
        end else if (grant_table_counts) begin
            counts_addr = table_pending_queue;
            counts_write_data = table_pending_data;
        end else if (grant_frame_write) begin
            counts_addr = frame_write_queue;
        end
    end

    // Add the frame to the counts read at its commit
    // The sum is formed on the way to the macro, so that the macro's data goes straight to a
    // register. An update of the same queue that was not yet written when the counts were read
    // is newer than the macro's word, so its sum is taken instead.
    always_ff @(posedge clk) begin
        if (rst) begin
            count_read_stage <= 1'b0;
        end else begin
            count_read_stage <= grant_frame_write;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_frame_write) begin
            count_read_queue <= frame_write_queue;
            count_read_delivered <= frame_write_delivered;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count_update_valid <= 1'b0;
        end else if (count_read_stage) begin
            count_update_valid <= 1'b1;
        end else if (count_update_write) begin
            count_update_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (count_read_stage) begin
            count_update_queue <= count_read_queue;
            count_update_delivered <= count_read_delivered;
            if (count_update_valid && (count_update_queue == count_read_queue)) begin
                count_update_base <= count_update_data;
            end else begin
                count_update_base <= counts_macro_data;
            end
        end
    end

    assign count_update_data[63:32] = count_update_base[63:32] + 32'(!count_update_delivered);
    assign count_update_data[31:0] = count_update_base[31:0] + 32'(count_update_delivered);

    // Macros
    rxp_sram_256x64 u_ring_base (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (ring_enable),
        .write      (ring_write),
        .addr       (ring_addr),
        .write_data (ring_write_data),
        .read_data  (ring_macro_data)
    );

    rxp_sram_256x64 u_alloc_index (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (index_enable),
        .write      (index_write),
        .addr       (index_addr),
        .write_data (index_write_data),
        .read_data  (index_macro_data)
    );

    rxp_sram_256x64 u_frame_counts (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (counts_enable),
        .write      (counts_write),
        .addr       (counts_addr),
        .write_data (counts_write_data),
        .read_data  (counts_macro_data)
    );

    // Track accesses whose data returns in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            ring_read_stage <= 1'b0;
            ring_table_stage <= 1'b0;
            frame_read_stage <= 1'b0;
            frame_table_stage <= 1'b0;
        end else begin
            ring_read_stage <= grant_ring_read;
            ring_table_stage <= grant_table_ring;
            frame_read_stage <= grant_frame_read;
            frame_table_stage <= grant_table_frame;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_table_ring || grant_table_frame) begin
            table_stage_select <= table_pending_select;
            table_write_stage <= table_pending_write;
        end
    end

    // Register macro outputs
    always_ff @(posedge clk) begin
        if (rst) begin
            ring_read_data_valid <= 1'b0;
            frame_read_data_valid <= 1'b0;
            table_done <= 1'b0;
        end else begin
            ring_read_data_valid <= ring_read_stage;
            frame_read_data_valid <= frame_read_stage;
            table_done <= ring_table_stage || frame_table_stage;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_read_stage) begin
            ring_read_data <= ring_macro_data;
        end
        if (frame_read_stage) begin
            frame_read_index <= index_macro_data;
        end
    end

    always_ff @(posedge clk) begin
        if (ring_table_stage || frame_table_stage) begin
            if (table_write_stage) begin
                table_read_data <= 64'd0;
            end else if (table_stage_select == 2'd0) begin
                table_read_data <= ring_macro_data;
            end else if (table_stage_select == 2'd1) begin
                table_read_data <= index_macro_data;
            end else begin
                table_read_data <= counts_macro_data;
            end
        end
    end

endmodule
