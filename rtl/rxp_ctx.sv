// Frame contexts

module rxp_ctx #(
    parameter  int NUM_CTX  = 8,
    localparam int CTX_BITS = $clog2(NUM_CTX)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    // allocation from the ingress, in arrival order
    input  logic                  ctx_alloc_valid,
    output logic                  ctx_alloc_ready,
    input  logic [7:0]            ctx_alloc_queue,
    input  logic [9:0]            ctx_alloc_start_beat,
    input  logic                  ctx_alloc_drop,
    input  logic                  ctx_end_valid,
    input  logic [15:0]           ctx_end_length,

    // frames in flight, for the descriptor cache and status
    output logic [NUM_CTX-1:0]    ctx_active,
    output logic [NUM_CTX*8-1:0]  ctx_queue,
    input  logic [7:0]            status_queue,
    output logic                  status_busy,

    // oldest frame not yet taken by the packer
    output logic                  head_valid,
    output logic [CTX_BITS-1:0]   head_ctx,
    output logic [7:0]            head_queue,
    output logic                  head_drop,
    output logic [9:0]            head_start_beat,
    output logic [15:0]           head_length,
    output logic                  head_done,
    input  logic                  head_take,

    // frame length, in the cycle that the ingress reports it
    output logic                  end_valid,
    output logic [CTX_BITS-1:0]   end_ctx,
    output logic [15:0]           end_length,

    // header facts of a committed frame
    input  logic                  header_write_valid,
    input  logic [CTX_BITS-1:0]   header_write_ctx,
    input  logic [6:0]            header_write_count,
    input  logic [4:0]            header_write_offset,

    // held header lines
    input  logic                  hold_write_valid,
    input  logic [CTX_BITS-1:0]   hold_write_ctx,
    input  logic [255:0]          hold_write_data,
    input  logic [31:0]           hold_write_strb,
    input  logic [63:5]           hold_write_addr,
    input  logic                  held_read_valid,
    input  logic [CTX_BITS-1:0]   held_read_ctx,
    output logic [255:0]          held_read_data,
    output logic [31:0]           held_read_strb,
    output logic [63:5]           held_read_addr,
    output logic [6:0]            held_read_count,
    output logic [4:0]            held_read_offset,

    // oldest frame finished by the packer and at the output slot
    input  logic                  frame_packed_valid,
    input  logic                  frame_done_valid
);

    localparam logic [CTX_BITS-1:0] LAST_CTX = CTX_BITS'(NUM_CTX - 1);

    // pointers
    logic [CTX_BITS-1:0] alloc_ptr;
    logic [CTX_BITS-1:0] newest_ptr;
    logic [CTX_BITS-1:0] take_ptr;
    logic [CTX_BITS-1:0] free_ptr;
    logic [CTX_BITS:0]   used_count;
    logic [CTX_BITS:0]   waiting_count;

    // context banks
    logic [7:0]          queue_bank [NUM_CTX];
    logic [9:0]          start_bank [NUM_CTX];
    logic                drop_bank [NUM_CTX];
    logic [15:0]         length_bank [NUM_CTX];
    logic                done_bank [NUM_CTX];
    logic [6:0]          count_bank [NUM_CTX];
    logic [4:0]          offset_bank [NUM_CTX];
    logic [255:0]        line_data_bank [NUM_CTX];
    logic [31:0]         line_strb_bank [NUM_CTX];
    logic [63:5]         line_addr_bank [NUM_CTX];

    logic [CTX_BITS:0]   packed_count;
    logic [CTX_BITS:0]   output_count;
    logic                alloc_fire;
    logic                free_fire;

    assign ctx_alloc_ready = used_count != (CTX_BITS+1)'(NUM_CTX);
    assign alloc_fire = ctx_alloc_valid && ctx_alloc_ready;

    // Free a context once the packer and the output slot are both done with it
    // The packer may still discard beats of a cut frame after its last line has left.
    assign free_fire = (packed_count != '0) && (output_count != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            packed_count <= '0;
            output_count <= '0;
        end else begin
            packed_count <= packed_count + (CTX_BITS+1)'(frame_packed_valid) - (CTX_BITS+1)'(free_fire);
            output_count <= output_count + (CTX_BITS+1)'(frame_done_valid) - (CTX_BITS+1)'(free_fire);
        end
    end

    // Advance pointers
    function automatic logic [CTX_BITS-1:0] next_ctx(input logic [CTX_BITS-1:0] ctx);
        next_ctx = (ctx == LAST_CTX) ? '0 : ctx + 1'b1;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_ptr <= '0;
            newest_ptr <= LAST_CTX;
            take_ptr <= '0;
            free_ptr <= '0;
            used_count <= '0;
            waiting_count <= '0;
        end else begin
            if (alloc_fire) begin
                alloc_ptr <= next_ctx(alloc_ptr);
                newest_ptr <= alloc_ptr;
            end
            if (head_take) begin
                take_ptr <= next_ctx(take_ptr);
            end
            if (free_fire) begin
                free_ptr <= next_ctx(free_ptr);
            end
            used_count <= used_count + (CTX_BITS+1)'(alloc_fire) - (CTX_BITS+1)'(free_fire);
            waiting_count <= waiting_count + (CTX_BITS+1)'(alloc_fire) - (CTX_BITS+1)'(head_take);
        end
    end

    // Mark active contexts
    always_ff @(posedge clk) begin
        for (int c = 0; c < NUM_CTX; c++) begin
            if (rst) begin
                ctx_active[c] <= 1'b0;
            end else if (alloc_fire && (alloc_ptr == CTX_BITS'(c))) begin
                ctx_active[c] <= 1'b1;
            end else if (free_fire && (free_ptr == CTX_BITS'(c))) begin
                ctx_active[c] <= 1'b0;
            end
        end
    end

    // End of the newest frame, which may be allocated in the same cycle
    assign end_valid = ctx_end_valid;
    assign end_ctx = alloc_fire ? alloc_ptr : newest_ptr;
    assign end_length = ctx_end_length;

    // Context banks behind clock gates
    for (genvar c = 0; c < NUM_CTX; c++) begin : g_context
        logic alloc_here;
        logic end_here;
        logic header_here;
        logic info_enable;
        logic info_clk;

        assign alloc_here = alloc_fire && (alloc_ptr == CTX_BITS'(c));
        assign end_here = ctx_end_valid && (end_ctx == CTX_BITS'(c));
        assign header_here = header_write_valid && (header_write_ctx == CTX_BITS'(c));
        assign info_enable = alloc_here || end_here || header_here;

        rxp_clock_gate u_info_gate (
            .clk       (clk),
            .enable    (info_enable),
            .scan_en   (scan_en),
            .gated_clk (info_clk)
        );

        logic [7:0]  queue_q;
        logic [9:0]  start_q;
        logic        drop_q;
        logic [15:0] length_q;
        logic        done_q;
        logic [6:0]  count_q;
        logic [4:0]  offset_q;

        always_ff @(posedge info_clk) begin
            if (alloc_here) begin
                queue_q <= ctx_alloc_queue;
                start_q <= ctx_alloc_start_beat;
                drop_q <= ctx_alloc_drop;
            end
            if (end_here) begin
                length_q <= ctx_end_length;
            end
            if (alloc_here || end_here) begin
                done_q <= end_here;
            end
            if (header_here) begin
                count_q <= header_write_count;
                offset_q <= header_write_offset;
            end
        end

        assign queue_bank[c] = queue_q;
        assign start_bank[c] = start_q;
        assign drop_bank[c] = drop_q;
        assign length_bank[c] = length_q;
        assign done_bank[c] = done_q;
        assign count_bank[c] = count_q;
        assign offset_bank[c] = offset_q;

        // Held header line
        logic         line_enable;
        logic         line_clk;
        logic [255:0] data_q;
        logic [31:0]  strb_q;
        logic [63:5]  addr_q;

        assign line_enable = hold_write_valid && (hold_write_ctx == CTX_BITS'(c));

        rxp_clock_gate u_line_gate (
            .clk       (clk),
            .enable    (line_enable),
            .scan_en   (scan_en),
            .gated_clk (line_clk)
        );

        always_ff @(posedge line_clk) begin
            data_q <= hold_write_data;
            strb_q <= hold_write_strb;
            addr_q <= hold_write_addr;
        end

        assign line_data_bank[c] = data_q;
        assign line_strb_bank[c] = strb_q;
        assign line_addr_bank[c] = addr_q;

        assign ctx_queue[8*c +: 8] = queue_bank[c];
    end

    // Oldest frame for the packer
    // A frame allocated while none waits is offered in its allocation cycle, so that its
    // descriptor lookup starts with its first beat.
    logic head_bypass;

    assign head_bypass = (waiting_count == '0) && alloc_fire;
    assign head_valid = (waiting_count != '0) || alloc_fire;
    assign head_ctx = take_ptr;
    assign head_queue = head_bypass ? ctx_alloc_queue : queue_bank[take_ptr];
    assign head_drop = head_bypass ? ctx_alloc_drop : drop_bank[take_ptr];
    assign head_start_beat = head_bypass ? ctx_alloc_start_beat : start_bank[take_ptr];
    assign head_length = length_bank[take_ptr];
    assign head_done = !head_bypass && done_bank[take_ptr];

    // Read a held line
    // A line stored in the cycle of its own read-back (a frame cut at its held line) is
    // taken from the store, since the context register still holds the line before it.
    logic held_read_forward;

    assign held_read_forward = hold_write_valid && (hold_write_ctx == held_read_ctx);

    always_ff @(posedge clk) begin
        if (held_read_valid) begin
            if (held_read_forward) begin
                held_read_data <= hold_write_data;
                held_read_strb <= hold_write_strb;
                held_read_addr <= hold_write_addr;
            end else begin
                held_read_data <= line_data_bank[held_read_ctx];
                held_read_strb <= line_strb_bank[held_read_ctx];
                held_read_addr <= line_addr_bank[held_read_ctx];
            end
            held_read_count <= count_bank[held_read_ctx];
            held_read_offset <= offset_bank[held_read_ctx];
        end
    end

    // Report whether the status queue has a frame in a context
    logic busy_now;

    always_comb begin
        busy_now = 1'b0;
        for (int c = 0; c < NUM_CTX; c++) begin
            if (ctx_active[c] && (queue_bank[c] == status_queue)) begin
                busy_now = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            status_busy <= 1'b0;
        end else begin
            status_busy <= busy_now;
        end
    end

endmodule
