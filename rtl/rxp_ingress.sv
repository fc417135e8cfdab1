// Stream ingress

module rxp_ingress (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // frame stream, before the reset gating of tready in the top
    input  logic [255:0] s_axis_tdata,
    input  logic [31:0]  s_axis_tkeep,
    input  logic         s_axis_tlast,
    input  logic [7:0]   s_axis_tuser,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    // configuration
    input  logic [255:0] queue_enable,
    input  logic [8:0]   queue_count,

    // first beats taken but not yet in a context, input register and skid
    output logic [1:0]   waiting_valid,
    output logic [15:0]  waiting_queue,
    input  logic [7:0]   status_queue,
    output logic         status_busy,

    // context allocation, in arrival order
    input  logic         ctx_alloc_ready,
    output logic         ctx_alloc_valid,
    output logic [7:0]   ctx_alloc_queue,
    output logic [9:0]   ctx_alloc_start_beat,
    output logic         ctx_alloc_drop,
    output logic         ctx_end_valid,
    output logic [15:0]  ctx_end_length,

    // beat ring pointers, free-running modulo 1024 over a 512-beat ring
    output logic [9:0]   beats_written,
    input  logic [9:0]   beats_freed,

    // staging write port and assembly bypass
    output logic         stage_write_valid,
    input  logic         stage_write_ready,
    output logic [7:0]   stage_write_word,
    output logic [511:0] stage_write_data,
    output logic         assembly_valid,
    output logic [7:0]   assembly_word,
    output logic [511:0] assembly_data
);

    // input register and skid
    logic         beat_valid;
    logic [255:0] beat_data;
    logic [31:0]  beat_keep;
    logic         beat_last;
    logic [7:0]   beat_queue;
    logic         beat_rejected;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic [31:0]  skid_keep;
    logic         skid_last;
    logic [7:0]   skid_queue;
    logic         skid_rejected;
    logic         beat_fresh;
    logic         skid_fresh;
    logic [255:0] enable_held;
    logic [8:0]   count_held;
    logic         beat_verdict;
    logic         skid_verdict;
    logic         stream_take;
    logic         beat_free;
    logic         skid_valid_next;

    // frame state
    logic         in_frame;
    logic         dropping;
    logic [15:0]  frame_bytes;
    logic         first_beat;
    logic         drop_beat;
    logic [5:0]   last_bytes;
    logic [31:0]  keep_edge;

    // ring and pairing
    logic         ring_full;
    logic [9:0]   written_step;
    logic [9:0]   ring_used;
    logic [9:0]   ring_used_step;
    logic         ring_full_stay;
    logic         ring_full_step;
    logic         odd_position;
    logic         space_ok;
    logic         advance;
    logic         stage_beat;
    logic         assembly_load;
    logic         pending_load;
    logic         assembly_clk;
    logic         pending_clk;
    logic [255:0] assembly_low;
    logic         assembly_complete;
    logic         pending_valid;
    logic [7:0]   pending_word;
    logic [511:0] pending_data;

    assign stream_take = s_axis_tvalid & s_axis_tready;
    assign beat_free = ~beat_valid | advance;

    // judge the queue as it was in the handshake cycle
    // A beat is judged in the cycle after its handshake, from copies of the
    // enables and QUEUE_COUNT one cycle old, and then keeps its verdict, so a
    // later enable or QUEUE_COUNT write never drops a frame that waits for a
    // context. Judging at the port itself put the 256-to-1 enable select
    // behind the stream's input budget.
    always_ff @(posedge clk) begin
        enable_held <= queue_enable;
        count_held <= queue_count;
    end

    assign beat_verdict = beat_fresh ? (~enable_held[beat_queue] | ({1'b0, beat_queue} >= count_held)) : beat_rejected;
    assign skid_verdict = skid_fresh ? (~enable_held[skid_queue] | ({1'b0, skid_queue} >= count_held)) : skid_rejected;

    // load the input register from the skid first, then from the port
    always_ff @(posedge clk) begin
        if (beat_free) begin
            if (skid_valid) begin
                beat_data <= skid_data;
                beat_keep <= skid_keep;
                beat_last <= skid_last;
                beat_queue <= skid_queue;
            end else begin
                beat_data <= s_axis_tdata;
                beat_keep <= s_axis_tkeep;
                beat_last <= s_axis_tlast;
                beat_queue <= s_axis_tuser;
            end
        end
    end

    // keep each beat's verdict once it is judged
    always_ff @(posedge clk) begin
        if (beat_free && skid_valid) begin
            beat_rejected <= skid_verdict;
        end else if (!beat_free) begin
            beat_rejected <= beat_verdict;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_fresh <= 1'b0;
            skid_fresh <= 1'b0;
        end else begin
            beat_fresh <= beat_free & ~skid_valid;
            skid_fresh <= ~skid_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_valid) begin
            skid_rejected <= skid_verdict;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else if (beat_free) begin
            beat_valid <= skid_valid | stream_take;
        end
    end

    // catch a beat taken while the input register is held
    // The empty skid follows the port, so its load does not wait for the
    // stall decision.
    always_ff @(posedge clk) begin
        if (~skid_valid) begin
            skid_data <= s_axis_tdata;
            skid_keep <= s_axis_tkeep;
            skid_last <= s_axis_tlast;
            skid_queue <= s_axis_tuser;
        end
    end

    assign skid_valid_next = skid_valid ? ~beat_free : stream_take & ~beat_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            s_axis_tready <= ~skid_valid_next;
        end
    end

    // take the frame's verdict from its first beat
    assign first_beat = ~in_frame;
    assign drop_beat = first_beat ? beat_verdict : dropping;

    // ring space and write slot
    assign odd_position = beats_written[0];
    assign space_ok = ~ring_full & (~odd_position | ~pending_valid | stage_write_ready);

    // A dropped frame's first beat also waits for ring space, which keeps the
    // queue check out of the stall path.
    assign advance = beat_valid & (first_beat ? ctx_alloc_ready & space_ok : dropping | space_ok);
    assign stage_beat = advance & ~drop_beat;

    // context allocation and end
    assign ctx_alloc_valid = beat_valid & first_beat & ctx_alloc_ready & space_ok;
    assign ctx_alloc_queue = beat_queue;
    assign ctx_alloc_start_beat = beats_written;
    assign ctx_alloc_drop = beat_verdict;
    assign ctx_end_valid = advance & beat_last;

    // show first beats waiting for a context
    // The skid holds a first beat when the input register holds a last beat.
    // A first beat shows here up to its allocation cycle and in its context
    // from the next cycle, so its queue never looks free in between.
    assign waiting_valid = {skid_valid & beat_last, beat_valid & first_beat};
    assign waiting_queue = {skid_queue, beat_queue};

    always_ff @(posedge clk) begin
        if (rst) begin
            status_busy <= 1'b0;
        end else begin
            status_busy <= waiting_valid[0] & (beat_queue == status_queue) | waiting_valid[1] & (skid_queue == status_queue);
        end
    end

    // count the bytes of the last beat from its contiguous tkeep
    assign keep_edge = beat_keep & ~{1'b0, beat_keep[31:1]};

    always_comb begin
        last_bytes = 6'd0;
        for (int i = 0; i < 32; i++) begin
            last_bytes = last_bytes | ({6{keep_edge[i]}} & 6'(i + 1));
        end
    end

    assign ctx_end_length = frame_bytes + {10'd0, last_bytes};

    always_ff @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
            dropping <= 1'b0;
            frame_bytes <= 16'd0;
        end else if (advance) begin
            in_frame <= ~beat_last;
            dropping <= drop_beat;
            if (beat_last) begin
                frame_bytes <= 16'd0;
            end else begin
                frame_bytes <= frame_bytes + 16'd32;
            end
        end
    end

    // ring pointer and full flag
    // An even beat also waits for the odd beat of the word it replaces, so a
    // packer read of that old beat never hits the new word in the bypass. The
    // flag uses the freed pointer of the cycle before, which can only hold a
    // write one cycle longer than needed. Both outcomes of the beat are worked
    // out ahead and chosen by it last, which keeps the adders off the stall
    // path.
    assign written_step = beats_written + 10'd1;
    assign ring_used = beats_written - beats_freed;
    assign ring_used_step = ring_used + 10'd1;
    assign ring_full_stay = (ring_used == 10'd512) | (ring_used == 10'd511) & ~beats_written[0];
    assign ring_full_step = (ring_used_step == 10'd512) | (ring_used_step == 10'd511) & beats_written[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            beats_written <= 10'd0;
            ring_full <= 1'b0;
        end else if (stage_beat) begin
            beats_written <= written_step;
            ring_full <= ring_full_step;
        end else begin
            ring_full <= ring_full_stay;
        end
    end

    // gate the assembly and pending banks
    assign assembly_load = stage_beat & ~odd_position;
    assign pending_load = stage_beat & odd_position;

    rxp_clock_gate u_assembly_gate (
        .clk       (clk),
        .enable    (assembly_load),
        .scan_en   (scan_en),
        .gated_clk (assembly_clk)
    );

    rxp_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (pending_load),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    // An even beat waits in the assembly register. The odd beat completes the
    // word straight into the pending register, which keeps it until the next
    // odd beat, after its macro write too.
    always_ff @(posedge assembly_clk) begin
        assembly_low <= beat_data;
    end

    always_ff @(posedge pending_clk) begin
        pending_data <= {beat_data, assembly_low};
    end

    // track the newest staged word
    always_ff @(posedge clk) begin
        if (rst) begin
            assembly_valid <= 1'b0;
            assembly_word <= 8'd0;
            assembly_complete <= 1'b0;
        end else if (stage_beat) begin
            assembly_valid <= 1'b1;
            assembly_word <= beats_written[8:1];
            assembly_complete <= odd_position;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            pending_word <= 8'd0;
        end else if (pending_load) begin
            pending_valid <= 1'b1;
            pending_word <= beats_written[8:1];
        end else if (stage_write_ready) begin
            pending_valid <= 1'b0;
        end
    end

    // staging write and bypass views
    assign stage_write_valid = pending_valid;
    assign stage_write_word = pending_word;
    assign stage_write_data = pending_data;

    // Show the newest word, complete or not, so that a read of it never waits
    // for the macro. Its upper beat is meaningful only once complete.
    assign assembly_data = {pending_data[511:256], assembly_complete ? pending_data[255:0] : assembly_low};

endmodule
