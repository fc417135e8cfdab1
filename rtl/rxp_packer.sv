// Frame packer

module rxp_packer #(
    parameter  int NUM_CTX  = 8,
    localparam int CTX_BITS = $clog2(NUM_CTX)
) (
    input  logic                clk,
    input  logic                rst,

    // configuration
    input  logic [6:0]          cfg_buffer_limit,
    input  logic [15:0]         cfg_buffer_wait,

    // contexts
    input  logic                head_valid,
    input  logic [CTX_BITS-1:0] head_ctx,
    input  logic [7:0]          head_queue,
    input  logic                head_drop,
    input  logic [9:0]          head_start_beat,
    input  logic [15:0]         head_length,
    input  logic                head_done,
    output logic                head_take,
    input  logic                end_valid,
    input  logic [CTX_BITS-1:0] end_ctx,
    input  logic [15:0]         end_length,
    output logic                frame_packed_valid,
    output logic                header_write_valid,
    output logic [CTX_BITS-1:0] header_write_ctx,
    output logic [6:0]          header_write_count,
    output logic [4:0]          header_write_offset,

    // staging ring
    input  logic [9:0]          beats_written,
    output logic [9:0]          beats_freed,
    output logic                read_valid,
    input  logic                read_ready,
    output logic [7:0]          read_word,
    input  logic                read_data_valid,
    input  logic [511:0]        read_data,

    // descriptor cache
    output logic                lookup_valid,
    output logic [7:0]          lookup_queue,
    output logic [1:0]          lookup_index,
    input  logic                lookup_data_valid,
    input  logic                lookup_present,
    input  logic [63:0]         lookup_addr,
    input  logic [31:0]         lookup_length,
    input  logic [15:0]         lookup_id,
    output logic                pop_valid,
    output logic [7:0]          pop_queue,

    // packer state tables
    output logic                frame_read_valid,
    input  logic                frame_read_ready,
    output logic [7:0]          frame_read_queue,
    input  logic                frame_read_data_valid,
    input  logic [63:0]         frame_read_index,
    output logic                frame_write_valid,
    input  logic                frame_write_ready,
    output logic [7:0]          frame_write_queue,
    output logic                frame_write_slots,
    output logic [63:0]         frame_write_index,
    output logic                frame_write_delivered,
    output logic                drop_event,

    // used-entry pool
    input  logic [8:0]          pool_free_count,
    input  logic [7:0]          pool_alloc_index,
    output logic                pool_alloc_valid,
    output logic                pool_write_valid,
    input  logic                pool_write_ready,
    output logic [7:0]          pool_write_index,
    output logic [15:0]         pool_write_id,
    output logic [31:0]         pool_write_length,
    output logic [7:0]          pool_write_link,
    output logic [7:0]          pool_write_queue,
    output logic [15:0]         pool_write_slot,
    output logic                pool_write_frame_last,
    output logic                pool_write_cut,
    output logic                pool_wait,

    // release to the coalescer
    output logic                release_valid,
    input  logic                release_ready,
    output logic [7:0]          release_queue,
    output logic [7:0]          release_head,
    output logic [7:0]          release_tail,
    output logic [6:0]          release_count,
    output logic [7:0]          release_seq,
    output logic                release_starved,

    // line commands to the rotator
    output logic                cmd_valid,
    input  logic                cmd_ready,
    output logic                cmd_load,
    output logic [255:0]        cmd_beat,
    output logic                cmd_split,
    output logic [4:0]          cmd_shift,
    output logic [63:5]         cmd_addr,
    output logic [4:0]          cmd_strb_start,
    output logic [5:0]          cmd_strb_end,
    output logic [1:0]          cmd_header_line,
    output logic [4:0]          cmd_header_offset,
    output logic                cmd_hold,
    output logic                cmd_data_last,
    output logic                cmd_marker,
    output logic                cmd_has_seq,
    output logic [7:0]          cmd_seq,
    output logic [CTX_BITS-1:0] cmd_ctx,
    output logic                fits_valid,
    output logic [CTX_BITS-1:0] fits_ctx,
    output logic                fits_last_valid,
    output logic [CTX_BITS-1:0] fits_last_ctx,
    output logic                open_valid,
    output logic [CTX_BITS-1:0] open_ctx,

    // newest frame given a sequence number, for the arbiter's gate
    output logic [7:0]          issued_seq
);

    // Buffer plan in frame byte numbers
    // The field start is the frame byte written at the buffer's first byte, which is -12 for
    // the first buffer because its first 12 bytes are the header. The field line_last is the
    // frame byte at the last byte of line 0, and shift = (line_last + 1) mod 32 aligns beats
    // to the buffer.
    typedef struct packed {
        logic [63:5]        line_addr;
        logic [63:13]       line_high_plus;
        logic [4:0]         offset;
        logic [4:0]         shift;
        logic signed [17:0] line_last;
        logic signed [17:0] line_last_plus;
        logic               one_line;
        logic [12:0]        last_line;
        logic [5:0]         last_end;
        logic signed [17:0] start;
        logic signed [17:0] finish;
        logic [16:0]        capacity;
    } plan_t;

    function automatic plan_t plan_buffer(input logic signed [17:0] start,
                                          input logic [63:0] addr,
                                          input logic [31:0] length);
        plan_t              plan;
        logic [17:0]        span;
        logic signed [17:0] distance;
        plan.capacity = (length[31:17] != 15'd0) ? 17'h1ffff : length[16:0];
        plan.offset = addr[4:0];
        plan.line_addr = addr[63:5];
        plan.line_high_plus = addr[63:13] + 51'd1;
        span = 18'(plan.offset) + 18'(plan.capacity) - 18'd1;
        plan.last_line = span[17:5];
        plan.one_line = (plan.capacity[16:6] == 11'd0) && (plan.capacity[5:0] <= (6'd32 - 6'(plan.offset)));
        plan.last_end = 6'(span[4:0]) + 6'd1;
        distance = start - 18'(plan.offset);
        plan.shift = distance[4:0];
        plan.line_last = distance + 18'sd31;
        plan.line_last_plus = distance + 18'sd63;
        plan.start = start;
        plan.finish = start + $signed(18'(plan.capacity));
        return plan;
    endfunction

    // Line geometry: strobes, which beats the line needs, and what follows it
    typedef struct packed {
        logic       known;
        logic       frame_done;
        logic       buffer_turn;
        logic [4:0] start;
        logic [5:0] finish;
        logic       load;
        logic       split;
        logic [1:0] header;
        logic       hold;
    } line_t;

    // Bytes from split_point up come from beat high and those below from the beat before it.
    // The argument beat is the next beat to load, so the line loads when its last beat is beat.
    function automatic line_t plan_line(input logic               at_buffer_end,
                                        input logic [5:0]         buffer_end,
                                        input logic [4:0]         start,
                                        input logic [4:0]         shift,
                                        input logic signed [17:0] last,
                                        input logic               known,
                                        input logic [15:0]        length_less,
                                        input logic signed [12:0] beat,
                                        input logic signed [12:0] beat_plus,
                                        input logic [1:0]         header,
                                        input logic               hold);
        line_t              line;
        logic               frame_here;
        logic [5:0]         frame_end;
        logic [5:0]         split_point;
        logic               upper;
        logic               lower;
        logic signed [12:0] high;
        frame_here = known && ($signed({2'b00, length_less}) <= last);
        frame_end = 6'(5'(length_less[4:0] + ~last[4:0])) + 6'd1;
        line.known = known;
        line.finish = 6'd32;
        line.frame_done = 1'b0;
        line.buffer_turn = 1'b0;
        if (frame_here && (!at_buffer_end || (frame_end <= buffer_end))) begin
            line.finish = frame_end;
            line.frame_done = 1'b1;
        end else if (at_buffer_end) begin
            line.finish = buffer_end;
            line.buffer_turn = 1'b1;
        end
        line.start = start;
        split_point = 6'd32 - 6'(shift);
        upper = (shift == 5'd0) || (line.finish > split_point);
        lower = (shift != 5'd0) && (6'(start) < split_point);
        high = last[17:5];
        line.load = upper ? (high == beat) : (high == beat_plus);
        line.split = line.load && upper && lower;
        line.header = header;
        line.hold = hold;
        return line;
    endfunction

    localparam logic [1:0] HEADER_NONE  = 2'd0;
    localparam logic [1:0] HEADER_FIRST = 2'd1;
    localparam logic [1:0] HEADER_NEXT  = 2'd2;

    // Line 0 of a frame's first buffer
    // The header starts at the buffer offset, so only the offset and the low bits of the
    // length matter, which keeps this logic short behind a descriptor response.
    function automatic line_t plan_first_line(input logic [4:0]  offset,
                                              input logic        one_line,
                                              input logic [5:0]  buffer_end,
                                              input logic        known,
                                              input logic [15:0] length_less);
        line_t      line;
        logic       frame_here;
        logic [5:0] frame_end;
        logic [4:0] last_low;
        logic [5:0] split_point;
        logic       upper;
        last_low = 5'd19 - offset;
        frame_here = known && (offset <= 5'd19) && (length_less[15:5] == 11'd0) && (length_less[4:0] <= last_low);
        frame_end = 6'(5'(length_less[4:0] + ~last_low)) + 6'd1;
        line.known = known;
        line.finish = 6'd32;
        line.frame_done = 1'b0;
        line.buffer_turn = 1'b0;
        if (frame_here && (!one_line || (frame_end <= buffer_end))) begin
            line.finish = frame_end;
            line.frame_done = 1'b1;
        end else if (one_line) begin
            line.finish = buffer_end;
            line.buffer_turn = 1'b1;
        end
        line.start = offset;
        split_point = 6'(offset) + 6'd12;
        upper = (offset == 5'd20) || (line.finish > split_point);
        line.load = upper && (offset <= 5'd19);
        line.split = line.load && (offset != 5'd20);
        line.header = HEADER_FIRST;
        line.hold = offset <= 5'd21;
        return line;
    endfunction

    typedef struct packed {
        logic [7:0]  index;
        logic [15:0] id;
        logic [16:0] length;
        logic [7:0]  link;
        logic [7:0]  queue_number;
        logic [15:0] slot;
        logic        frame_last;
        logic        cut;
    } element_t;

    localparam logic signed [17:0] HEADER_START = -18'sd12;

    // frame kinds
    localparam logic [1:0] KIND_FRAME = 2'd0;
    localparam logic [1:0] KIND_DROP  = 2'd1;
    localparam logic [1:0] KIND_LOST  = 2'd2;

    // planner states
    localparam logic [2:0] STATE_LINES   = 3'd0;
    localparam logic [2:0] STATE_WAIT    = 3'd1;
    localparam logic [2:0] STATE_CLOSE   = 3'd2;
    localparam logic [2:0] STATE_DISCARD = 3'd3;
    localparam logic [2:0] STATE_END     = 3'd4;

    // table read states
    localparam logic [1:0] READ_NEED = 2'd0;
    localparam logic [1:0] READ_WAIT = 2'd1;
    localparam logic [1:0] READ_HAVE = 2'd2;

    // descriptor states
    localparam logic [1:0] DESC_NEED    = 2'd0;
    localparam logic [1:0] DESC_WAIT    = 2'd1;
    localparam logic [1:0] DESC_PRESENT = 2'd2;
    localparam logic [1:0] DESC_ABSENT  = 2'd3;

    localparam int FIFO_DEPTH = 4;

    // Beat feeder

    logic [9:0]   request_ptr;
    logic [9:0]   return_ptr;
    logic [1:0]   flight_count;
    logic [2:0]   flight_beats;
    logic [1:0]   flight_odd;
    logic [1:0]   flight_pair;
    logic [255:0] fifo_beat [FIFO_DEPTH];
    logic [1:0]   fifo_read;
    logic [1:0]   fifo_write;
    logic [2:0]   fifo_count;
    logic [9:0]   readable;
    logic         request_pair;
    logic         request_fire;
    logic         arrive_pair;
    logic [255:0] arrive_first;
    logic [255:0] arrive_second;
    logic         beat_avail;
    logic         beat_pop;
    logic [1:0]   fifo_pushes;
    logic [1:0]   fifo_push_second_slot;

    // Request staging words ahead of use
    assign readable = beats_written - request_ptr;
    assign read_valid = (readable != 10'd0) && (flight_count != 2'd2)
                     && (3'(fifo_count) + flight_beats <= 3'(FIFO_DEPTH - 2));
    assign read_word = request_ptr[8:1];
    assign request_pair = !request_ptr[0] && (readable >= 10'd2);
    assign request_fire = read_valid && read_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_ptr <= 10'd0;
            return_ptr <= 10'd0;
            flight_count <= 2'd0;
            flight_beats <= 3'd0;
        end else begin
            if (request_fire) begin
                request_ptr <= request_ptr + (request_pair ? 10'd2 : 10'd1);
            end
            if (read_data_valid) begin
                return_ptr <= return_ptr + (arrive_pair ? 10'd2 : 10'd1);
            end
            flight_count <= flight_count + 2'(request_fire) - 2'(read_data_valid);
            flight_beats <= flight_beats + (request_fire ? (request_pair ? 3'd2 : 3'd1) : 3'd0)
                          - (read_data_valid ? (arrive_pair ? 3'd2 : 3'd1) : 3'd0);
        end
    end

    // Remember the shape of each request, oldest in bit 0
    always_ff @(posedge clk) begin
        if (read_data_valid) begin
            flight_odd[0] <= (flight_count == 2'd2) ? flight_odd[1] : request_ptr[0];
            flight_pair[0] <= (flight_count == 2'd2) ? flight_pair[1] : request_pair;
            flight_odd[1] <= request_ptr[0];
            flight_pair[1] <= request_pair;
        end else if (request_fire) begin
            if (flight_count == 2'd0) begin
                flight_odd[0] <= request_ptr[0];
                flight_pair[0] <= request_pair;
            end else begin
                flight_odd[1] <= request_ptr[0];
                flight_pair[1] <= request_pair;
            end
        end
    end

    assign beats_freed = return_ptr;

    // Returned beats
    assign arrive_pair = flight_pair[0];
    assign arrive_first = flight_odd[0] ? read_data[511:256] : read_data[255:0];
    assign arrive_second = read_data[511:256];

    // Beat FIFO with a bypass for the returning word
    // Returned beats are always written; a beat used in its arrival cycle is passed over by
    // the read pointer, so the writes do not wait for the line decision.
    assign beat_avail = (fifo_count != 3'd0) || read_data_valid;
    assign cmd_beat = (fifo_count != 3'd0) ? fifo_beat[fifo_read] : arrive_first;

    always_comb begin
        fifo_pushes = 2'd0;
        if (read_data_valid) begin
            fifo_pushes = arrive_pair ? 2'd2 : 2'd1;
        end
    end

    assign fifo_push_second_slot = fifo_write + 2'd1;

    always_ff @(posedge clk) begin
        if (read_data_valid) begin
            fifo_beat[fifo_write] <= arrive_first;
            fifo_beat[fifo_push_second_slot] <= arrive_second;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_read <= 2'd0;
            fifo_write <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            fifo_write <= fifo_write + fifo_pushes;
            if (beat_pop) begin
                fifo_read <= fifo_read + 2'd1;
            end
            fifo_count <= fifo_count + 3'(fifo_pushes) - 3'(beat_pop);
        end
    end

    // Frame in setup (next) and frame being packed (current)

    // next frame
    logic                next_valid;
    logic [CTX_BITS-1:0] next_ctx;
    logic [7:0]          next_queue;
    logic                next_drop;
    logic [9:0]          next_start_beat;
    logic [15:0]         next_length_less;
    logic                next_known;
    logic [1:0]          next_read_state;
    logic                read_ignore;
    logic [63:0]         next_index_word;
    logic [1:0]          next_desc_state;
    plan_t               next_plan;
    plan_t               switch_plan;
    logic [15:0]         next_id;
    logic                next_single;
    logic [15:0]         next_wait;
    logic                next_lost;

    // current frame
    logic                cur_valid;
    logic [1:0]          cur_kind;
    logic [2:0]          cur_state;
    logic [CTX_BITS-1:0] cur_ctx;
    logic [7:0]          cur_queue;
    logic [15:0]         cur_length_less;
    logic                cur_known;
    logic [7:0]          cur_seq;
    logic                cur_gen;
    logic [63:16]        cur_index_upper;
    logic                cur_finalized;
    logic                cur_cut;
    logic                cur_starved;
    logic                cur_final;
    logic [6:0]          cur_count;
    logic [15:0]         slot_base;
    logic [15:0]         slot_next;
    logic [4:0]          first_offset;
    logic                first_buffer;
    logic [4:0]          buffer_offset;
    logic [4:0]          buffer_shift;
    logic [12:0]         buffer_last_line;
    logic [5:0]          buffer_last_end;
    logic signed [17:0]  buffer_start;
    logic signed [17:0]  buffer_finish;
    logic [12:0]         line_number;
    logic [12:0]         line_number_plus;
    logic [63:5]         line_addr;
    logic [63:13]        line_high_plus;
    logic signed [17:0]  line_last;
    logic signed [17:0]  line_last_plus;
    logic signed [12:0]  next_beat;
    logic signed [12:0]  next_beat_plus;
    logic signed [12:0]  next_beat_plus2;
    logic [9:0]          next_beat_ring;
    logic [9:0]          next_beat_ring_plus;
    logic [15:0]         cur_wait;
    logic [7:0]          seq_counter;
    line_t               head_line;

    // first element, waiting for the end of the frame
    logic [7:0]          first_index;
    logic [15:0]         first_id;
    logic [16:0]         first_capacity;
    logic [7:0]          first_link;

    // latest later buffer, waiting for its link
    logic [7:0]          pend_index;
    logic [15:0]         pend_id;
    logic [15:0]         pend_slot;
    logic [16:0]         pend_capacity;

    // next buffer of the current frame
    logic [1:0]          more_state;
    logic                more_plan_valid;
    plan_t               more_plan;
    logic [15:0]         more_id;

    // descriptor responses and pops
    logic                setup_response;
    logic                more_response;
    logic                pop_pending;
    logic [7:0]          pop_pending_queue;

    // pool entries taken ahead of use
    logic [7:0]          stock_index [2];
    logic [1:0]          stock_count;

    // element queue and release queue
    element_t            link_element;
    logic                link_pending;
    logic [2:0]          element_count;
    logic [7:0]          element_pushed;
    logic [7:0]          element_written;
    logic [1:0]          release_count_q;
    logic                write_pending;

    // Line planning
    // At header offset 21 line 1 holds only header byte 11, the high byte of num_buffers,
    // which is zero because a frame uses at most 64 buffers. That line goes in place, so a
    // frame holds at most one line: line 0 for offsets up to 21, line 1 above.

    // The geometry of the line at the head is held in head_line, computed in the cycle
    // before from the state that follows each possible event, so that the issue decision
    // and everything that hangs on it stay shallow.
    logic [1:0]  stay_header;
    logic        stay_hold;
    logic [1:0]  advance_header;
    logic        advance_hold;
    line_t       stay_line;
    line_t       advance_line;
    line_t       buffer_line;
    line_t       buffer_line_loaded;
    line_t       first_line;

    always_comb begin
        stay_header = HEADER_NONE;
        stay_hold = 1'b0;
        if (first_buffer && (line_number == 13'd0)) begin
            stay_header = HEADER_FIRST;
            stay_hold = first_offset <= 5'd21;
        end else if (first_buffer && (line_number == 13'd1) && (first_offset >= 5'd21)) begin
            stay_header = HEADER_NEXT;
            stay_hold = first_offset != 5'd21;
        end
        advance_header = HEADER_NONE;
        advance_hold = 1'b0;
        if (first_buffer && (line_number_plus == 13'd1) && (first_offset >= 5'd21)) begin
            advance_header = HEADER_NEXT;
            advance_hold = first_offset != 5'd21;
        end
    end

    assign stay_line = plan_line(line_number == buffer_last_line, buffer_last_end,
                                 (line_number == 13'd0) ? buffer_offset : 5'd0,
                                 buffer_shift, line_last, cur_known, cur_length_less,
                                 next_beat, next_beat_plus, stay_header, stay_hold);
    assign advance_line = plan_line(line_number_plus == buffer_last_line, buffer_last_end, 5'd0,
                                    buffer_shift, line_last_plus, cur_known, cur_length_less,
                                    head_line.load ? next_beat_plus : next_beat,
                                    head_line.load ? next_beat_plus2 : next_beat_plus,
                                    advance_header, advance_hold);
    assign buffer_line = plan_line(more_plan.one_line, more_plan.last_end, more_plan.offset,
                                   more_plan.shift, more_plan.line_last, cur_known, cur_length_less,
                                   next_beat, next_beat_plus, HEADER_NONE, 1'b0);
    assign buffer_line_loaded = plan_line(more_plan.one_line, more_plan.last_end, more_plan.offset,
                                          more_plan.shift, more_plan.line_last, cur_known, cur_length_less,
                                          next_beat_plus, next_beat_plus2, HEADER_NONE, 1'b0);
    assign first_line = plan_first_line(switch_plan.offset, switch_plan.one_line, switch_plan.last_end,
                                        next_known, next_length_less);

    logic       ahead_ok;
    logic       limit_reached;
    logic       line_issue;
    logic       marker_issue;
    logic       take_more;
    logic       take_first;
    logic       discard_pop;
    logic       discard_done;
    logic       finalize_now;
    logic       frame_end_now;
    logic       switch_now;
    logic       next_ready;
    logic       element_room_one;
    logic       element_room_two;
    logic       release_room;

    // Require the beat after the line's last beat while the length is unknown
    // The ring never holds more than 512 beats ahead of the packer, so equality tests suffice.
    logic ahead_one;
    logic ahead_two;

    assign ahead_one = beats_written != next_beat_ring;
    assign ahead_two = ahead_one && (beats_written != next_beat_ring_plus);
    assign ahead_ok = head_line.load ? ahead_two : ahead_one;

    assign limit_reached = cur_count >= cfg_buffer_limit;
    assign element_room_one = (element_count + 3'(link_pending)) <= 3'd3;
    assign element_room_two = element_count <= 3'd2;
    assign release_room = release_count_q != 2'd2;

    assign fits_valid = cur_valid && (cur_kind == KIND_FRAME) && cur_final && first_buffer && !cur_cut;
    assign fits_ctx = cur_ctx;

    // Frame whose buffer count is not yet in its context
    assign open_valid = cur_valid && !cur_finalized;
    assign open_ctx = cur_ctx;

    // Issue a line
    // A line that ends the frame was planned with the length known, so the frame end does not
    // wait for the look-ahead on the beat count.
    logic line_ready_now;
    logic last_issue;

    assign line_ready_now = cur_valid && (cur_state == STATE_LINES) && cmd_ready && (!head_line.load || beat_avail);
    assign line_issue = line_ready_now && (head_line.known || ahead_ok);
    assign last_issue = line_ready_now && head_line.frame_done;

    // Take the next buffer at a buffer end, or while waiting for one
    assign take_more = cur_valid && (cur_kind == KIND_FRAME) && more_plan_valid && !limit_reached
                    && (stock_count != 2'd0) && (element_room_one || (cur_count == 7'd1))
                    && (((cur_state == STATE_LINES) && line_issue && head_line.buffer_turn) || (cur_state == STATE_WAIT));

    // Close a frame that has no line left with a marker
    assign marker_issue = cur_valid && (cur_state == STATE_CLOSE) && cmd_ready;

    // Discard the rest of a cut or lost frame
    assign discard_done = cur_known && (next_beat > $signed({2'b00, cur_length_less[15:5]}));
    assign discard_pop = cur_valid && (cur_state == STATE_DISCARD) && !discard_done && beat_avail
                      && (cur_known || ahead_two);

    assign beat_pop = (line_issue && head_line.load) || discard_pop;

    // Rotator command
    always_comb begin
        cmd_valid = line_issue || marker_issue;
        cmd_load = head_line.load && line_issue;
        cmd_split = head_line.split;
        cmd_shift = buffer_shift;
        cmd_addr = line_addr;
        cmd_strb_start = head_line.start;
        cmd_strb_end = head_line.finish;
        cmd_header_line = head_line.header;
        cmd_header_offset = first_offset;
        cmd_hold = head_line.hold && !fits_valid;
        cmd_data_last = head_line.frame_done || (head_line.buffer_turn && limit_reached);
        cmd_marker = 1'b0;
        cmd_has_seq = cur_kind == KIND_FRAME;
        cmd_seq = cur_seq;
        cmd_ctx = cur_ctx;
        if (cur_state == STATE_CLOSE) begin
            cmd_load = 1'b0;
            cmd_header_line = HEADER_NONE;
            cmd_hold = 1'b0;
            cmd_data_last = 1'b1;
            cmd_marker = 1'b1;
        end
    end

    // Commit of a frame

    logic [15:0] commit_slot;
    logic [63:0] commit_index_word;
    logic        commit_slots;
    logic        commit_delivered;
    logic [16:0] commit_last_length;

    // A frame with all its buffers never takes another, so a commit never meets a take
    assign finalize_now = cur_valid && !cur_finalized && !write_pending && element_room_two && !link_pending
                       && ((cur_kind == KIND_DROP) || (release_room && ((cur_kind == KIND_LOST) || cur_cut || cur_final)));

    assign commit_slot = slot_base + 16'(cur_count);
    assign commit_slots = cur_kind == KIND_FRAME;
    assign commit_delivered = (cur_kind == KIND_FRAME) && !cur_cut;
    assign commit_index_word = {cur_index_upper, commit_slot};
    assign commit_last_length = 17'(18'(cur_length_less) + 18'd1 - 18'(buffer_start));

    // Drop counter increment, for STATUS.frame_drop
    assign drop_event = finalize_now && !commit_delivered;

    // End the frame once its commit is done
    always_comb begin
        frame_end_now = 1'b0;
        if (cur_valid && cur_finalized) begin
            frame_end_now = (cur_state == STATE_END) || last_issue;
        end
    end

    // Packer state writes, issued from a register
    // A frame that took buffers writes PS1. Every frame adds one to a count of PS2, which the
    // state tables add to the count that they hold at the commit, so a table write made while
    // the frame was in flight is kept.
    logic [7:0]  write_queue;
    logic        write_slots;
    logic [63:0] write_index;
    logic        write_delivered;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (finalize_now) begin
            write_pending <= 1'b1;
        end else if (frame_write_valid && frame_write_ready) begin
            write_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (finalize_now) begin
            write_queue <= cur_queue;
            write_slots <= commit_slots;
            write_index <= commit_index_word;
            write_delivered <= commit_delivered;
        end
    end

    assign frame_write_valid = write_pending;
    assign frame_write_queue = write_queue;
    assign frame_write_slots = write_slots;
    assign frame_write_index = write_index;
    assign frame_write_delivered = write_delivered;

    // Next frame readiness and frame switch

    // Responses complete the frame in setup in the cycle that they arrive
    logic        read_arrives;
    logic        desc_arrives;
    logic        next_read_now;
    logic        next_desc_now;
    logic [15:0] switch_id;
    logic        pool_ok;
    logic [7:0]  may_take;
    logic        next_is_frame;
    logic        bypass_next;
    logic        bypass_head;
    logic        cur_done_buffers;

    // Current frame has taken all its buffers
    assign cur_done_buffers = (cur_kind != KIND_FRAME) || cur_finalized || cur_cut || cur_final;

    assign read_arrives = frame_read_data_valid && !read_ignore && (next_read_state == READ_WAIT);
    assign desc_arrives = setup_response && (next_desc_state == DESC_WAIT);
    assign next_read_now = (next_read_state == READ_HAVE) || read_arrives;
    assign next_desc_now = (next_desc_state == DESC_PRESENT) || (desc_arrives && lookup_present);
    assign switch_plan = desc_arrives ? plan_buffer(HEADER_START, lookup_addr, lookup_length) : next_plan;
    assign switch_id = desc_arrives ? lookup_id : next_id;

    // Start a frame only with room in the pool for the buffer limit beyond what the frame
    // ahead may still take
    // The check is registered; it lags by one cycle, which only makes it stricter
    assign may_take = (cur_valid && !cur_done_buffers) ? (8'(cfg_buffer_limit) - 8'(cur_count)) : 8'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            pool_ok <= 1'b0;
        end else begin
            pool_ok <= (10'(pool_free_count) + 10'(stock_count)) >= (10'(cfg_buffer_limit) + 10'(may_take));
        end
    end

    // Ask for forced flushes while a frame with its first buffer waits for pool room
    // A frame under way waits for an entry only after BUFFER_LIMIT was raised beyond the room
    // reserved at its start, and the stock is empty only while the pool is.
    assign pool_wait = (next_valid && next_is_frame && (next_desc_state == DESC_PRESENT) && !pool_ok)
                    || (cur_valid && (cur_kind == KIND_FRAME) && (cur_state == STATE_WAIT) && more_plan_valid
                        && !limit_reached && (stock_count == 2'd0));

    assign next_ready = next_valid && next_read_now
                     && (next_drop || next_lost || (next_desc_now && pool_ok && (stock_count != 2'd0)));
    assign switch_now = next_ready && (!cur_valid || frame_end_now);
    assign head_take = head_valid && (!next_valid || switch_now);

    assign next_is_frame = !next_drop && !next_lost;

    // Frame in setup will take exactly one buffer
    assign next_single = next_desc_now && next_known && ($signed({2'b00, next_length_less}) < switch_plan.finish);
    // Only a commit that writes PS1 is passed to a younger frame of its queue
    assign bypass_next = finalize_now && commit_slots && next_valid && (next_queue == cur_queue);
    assign bypass_head = finalize_now && commit_slots && !next_valid && (head_queue == cur_queue);

    // Lookup port

    logic        setup_from_head;
    logic [7:0]  setup_queue;
    logic        setup_wants;
    logic        setup_allowed;
    logic        setup_lookup;
    logic        more_lookup;
    logic [1:0]  lookup_stage_valid;
    logic [1:0]  lookup_stage_more;
    logic [1:0]  lookup_stage_gen;

    // Look up the first buffer of the frame in setup
    // A frame taken into an empty slot is looked up at once, otherwise from the slot. Only
    // the current frame can still pop the queue. A pop leaves one cycle after its take, no
    // lookup of that queue goes out in the take cycle, and the cache applies a pop to a
    // lookup of the same cycle, so the index is always 0.
    assign setup_from_head = head_valid && !next_valid;
    assign setup_queue = setup_from_head ? head_queue : next_queue;
    assign setup_wants = setup_from_head
                       ? !head_drop
                       : (next_valid && !next_drop && !next_lost
                          && ((next_desc_state == DESC_NEED)
                              || ((next_desc_state == DESC_ABSENT) && !(!cur_valid && (next_wait >= cfg_buffer_wait)))));
    assign setup_allowed = !cur_valid || (cur_queue != setup_queue) || cur_done_buffers;
    assign more_lookup = cur_valid && !cur_done_buffers
                      && ((more_state == DESC_NEED) || ((more_state == DESC_ABSENT)
                          && !((cur_state == STATE_WAIT) && (cur_wait >= cfg_buffer_wait))));
    assign setup_lookup = setup_wants && setup_allowed && !more_lookup;

    assign lookup_valid = setup_lookup || more_lookup;
    assign lookup_queue = more_lookup ? cur_queue : setup_queue;
    assign lookup_index = 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_stage_valid <= 2'b00;
        end else begin
            lookup_stage_valid <= {lookup_stage_valid[0], lookup_valid};
        end
    end

    always_ff @(posedge clk) begin
        lookup_stage_more <= {lookup_stage_more[0], more_lookup};
        lookup_stage_gen <= {lookup_stage_gen[0], cur_gen};
    end

    assign setup_response = lookup_data_valid && lookup_stage_valid[1] && !lookup_stage_more[1];
    assign more_response = lookup_data_valid && lookup_stage_valid[1] && lookup_stage_more[1]
                        && (lookup_stage_gen[1] == cur_gen);

    // Pops and pool entries

    logic       take_any;
    logic [7:0] take_index;

    assign take_first = switch_now && next_is_frame;
    assign take_any = take_first || take_more;
    assign take_index = stock_index[0];

    // Pop the taken descriptor in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            pop_pending <= 1'b0;
        end else begin
            pop_pending <= take_any;
        end
    end

    always_ff @(posedge clk) begin
        if (take_any) begin
            pop_pending_queue <= take_first ? next_queue : cur_queue;
        end
    end

    assign pop_valid = pop_pending;
    assign pop_queue = pop_pending_queue;

    // Keep two pool entries in stock, so that a take never waits for the pool
    assign pool_alloc_valid = (stock_count != 2'd2) && (pool_free_count != 9'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            stock_count <= 2'd0;
        end else begin
            stock_count <= stock_count + 2'(pool_alloc_valid) - 2'(take_any);
        end
    end

    always_ff @(posedge clk) begin
        if (take_any) begin
            stock_index[0] <= (stock_count == 2'd2) ? stock_index[1] : pool_alloc_index;
            stock_index[1] <= pool_alloc_index;
        end else if (pool_alloc_valid) begin
            if (stock_count == 2'd0) begin
                stock_index[0] <= pool_alloc_index;
            end else begin
                stock_index[1] <= pool_alloc_index;
            end
        end
    end

    // Packer state reads

    logic       head_read;
    logic       read_wants;
    logic       read_fire;
    logic [7:0] read_queue;

    // Read for a frame taken into an empty slot at once, otherwise from the slot
    // A frame dropped at its first beat reads nothing.
    assign head_read = head_valid && !next_valid && !head_drop;
    assign read_wants = head_read || (next_valid && (next_read_state == READ_NEED));
    assign read_queue = head_read ? head_queue : next_queue;

    // Hold reads while a commit waits to be written
    // A read that overtakes a commit of its queue is replaced by the bypass.
    assign frame_read_valid = read_wants && !write_pending;
    assign frame_read_queue = read_queue;
    assign read_fire = frame_read_valid && frame_read_ready;

    // Next frame registers

    logic        head_end_now;
    logic        next_end_now;
    logic [15:0] end_length_less;

    assign end_length_less = end_length - 16'd1;
    assign head_end_now = end_valid && (end_ctx == head_ctx);
    assign next_end_now = end_valid && (end_ctx == next_ctx);

    always_ff @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
            read_ignore <= 1'b0;
        end else begin
            if (head_take) begin
                next_valid <= 1'b1;
            end else if (switch_now) begin
                next_valid <= 1'b0;
            end
            if (((bypass_next && (next_read_state == READ_WAIT)) || (bypass_head && read_fire)) && !frame_read_data_valid) begin
                read_ignore <= 1'b1;
            end else if (frame_read_data_valid) begin
                read_ignore <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_take) begin
            next_ctx <= head_ctx;
            next_queue <= head_queue;
            next_drop <= head_drop;
            next_start_beat <= head_start_beat;
            next_known <= head_done || head_end_now;
            next_length_less <= head_end_now ? end_length_less : (head_length - 16'd1);
            if (bypass_head || head_drop) begin
                next_read_state <= READ_HAVE;
            end else begin
                next_read_state <= read_fire ? READ_WAIT : READ_NEED;
            end
            next_desc_state <= setup_lookup ? DESC_WAIT : DESC_NEED;
            next_wait <= 16'd0;
            next_lost <= 1'b0;
        end else begin
            if (next_end_now) begin
                next_known <= 1'b1;
                next_length_less <= end_length_less;
            end

            // Table read state, or the bypass
            if (bypass_next) begin
                next_read_state <= READ_HAVE;
            end else if (read_fire) begin
                next_read_state <= READ_WAIT;
            end else if (read_arrives) begin
                next_read_state <= READ_HAVE;
            end

            // First buffer
            if (setup_lookup) begin
                next_desc_state <= DESC_WAIT;
            end else if (desc_arrives) begin
                next_desc_state <= lookup_present ? DESC_PRESENT : DESC_ABSENT;
                next_plan <= switch_plan;
                next_id <= lookup_id;
            end

            // Wait for the first buffer once the packer reaches the frame
            if (!cur_valid && (next_desc_state != DESC_PRESENT) && (next_wait != 16'hffff)) begin
                next_wait <= next_wait + 16'd1;
            end
            if (!cur_valid && !next_drop && (next_desc_state == DESC_ABSENT) && (next_wait >= cfg_buffer_wait)) begin
                next_lost <= 1'b1;
            end
        end
    end

    // Table words of the frame in setup
    // A commit never meets a switch, so a bypass into a frame taken from the head needs no
    // take condition, and the wide words stay off the switch decision. Words written while
    // the slot changes hands belong to no frame and are replaced before they are used.
    always_ff @(posedge clk) begin
        if (bypass_next || (bypass_head && head_valid)) begin
            next_index_word <= commit_index_word;
        end else if (read_arrives) begin
            next_index_word <= frame_read_index;
        end
    end

    // Current frame registers

    logic [1:0]  switch_kind;
    logic [63:0] switch_index_word;
    logic        cur_end_now;
    logic        first_short;

    assign switch_kind = next_drop ? KIND_DROP : (next_lost ? KIND_LOST : KIND_FRAME);
    assign cur_end_now = end_valid && (end_ctx == cur_ctx);

    // Length as it stands after this cycle, so that the commit can follow the end at once
    logic        known_next;
    logic [15:0] length_less_next;

    assign known_next = cur_known || cur_end_now;
    assign length_less_next = cur_end_now ? end_length_less : cur_length_less;
    assign first_short = switch_plan.capacity < 17'd12;

    // A switch follows the commit of the frame ahead by at least one cycle, so the words of
    // the frame in setup already hold any bypass
    assign switch_index_word = read_arrives ? frame_read_index : next_index_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_valid <= 1'b0;
            seq_counter <= 8'd0;
            issued_seq <= 8'hff;
            cur_gen <= 1'b0;
        end else begin
            if (switch_now) begin
                cur_valid <= 1'b1;
                cur_gen <= !cur_gen;
            end else if (frame_end_now) begin
                cur_valid <= 1'b0;
            end
            if (take_first) begin
                seq_counter <= seq_counter + 8'd1;
                issued_seq <= seq_counter;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (switch_now) begin
            cur_kind <= switch_kind;
            cur_ctx <= next_ctx;
            cur_queue <= next_queue;
            cur_seq <= seq_counter;
            cur_known <= next_known || next_end_now;
            cur_length_less <= next_end_now ? end_length_less : next_length_less;
            cur_index_upper <= switch_index_word[63:16];
            cur_finalized <= 1'b0;
            cur_cut <= next_is_frame && first_short;
            cur_starved <= next_lost && !next_drop;
            cur_final <= next_is_frame && next_single;
            cur_count <= next_is_frame ? 7'd1 : 7'd0;
            slot_base <= switch_index_word[15:0];
            slot_next <= switch_index_word[15:0] + 16'd1;
            first_offset <= switch_plan.offset;
            first_buffer <= 1'b1;
            buffer_offset <= switch_plan.offset;
            buffer_shift <= switch_plan.shift;
            buffer_last_line <= switch_plan.last_line;
            buffer_last_end <= switch_plan.last_end;
            buffer_start <= switch_plan.start;
            buffer_finish <= switch_plan.finish;
            line_number <= 13'd0;
            line_number_plus <= 13'd1;
            line_addr <= switch_plan.line_addr;
            line_high_plus <= switch_plan.line_high_plus;
            line_last <= switch_plan.line_last;
            line_last_plus <= switch_plan.line_last_plus;
            head_line <= first_line;
            next_beat <= 13'sd0;
            next_beat_plus <= 13'sd1;
            next_beat_plus2 <= 13'sd2;
            next_beat_ring <= next_start_beat;
            next_beat_ring_plus <= next_start_beat + 10'd1;
            cur_wait <= 16'd0;
            first_index <= take_index;
            first_id <= switch_id;
            first_capacity <= switch_plan.capacity;
            first_link <= take_index;
            more_state <= (next_is_frame && !next_single && !first_short) ? DESC_NEED : DESC_PRESENT;
            more_plan_valid <= 1'b0;
            if (!next_is_frame || first_short) begin
                cur_state <= STATE_CLOSE;
            end else begin
                cur_state <= STATE_LINES;
            end
        end else begin
            if (cur_end_now) begin
                cur_known <= 1'b1;
                cur_length_less <= end_length_less;
            end
            cur_final <= known_next && ($signed({2'b00, length_less_next}) < buffer_finish);
            if (finalize_now) begin
                cur_finalized <= 1'b1;
            end

            // Beats consumed
            if (beat_pop) begin
                next_beat <= next_beat_plus;
                next_beat_plus <= next_beat_plus2;
                next_beat_plus2 <= next_beat_plus2 + 13'sd1;
                next_beat_ring <= next_beat_ring_plus;
                next_beat_ring_plus <= next_beat_ring_plus + 10'd1;
            end

            // Geometry of the line at the head
            if (take_more) begin
                head_line <= (line_issue && head_line.load) ? buffer_line_loaded : buffer_line;
            end else if (line_issue) begin
                head_line <= advance_line;
            end else begin
                head_line <= stay_line;
            end

            // Lines and buffer changes
            if (take_more) begin
                cur_count <= cur_count + 7'd1;
                slot_next <= slot_next + 16'd1;
                first_buffer <= 1'b0;
                buffer_offset <= more_plan.offset;
                buffer_shift <= more_plan.shift;
                buffer_last_line <= more_plan.last_line;
                buffer_last_end <= more_plan.last_end;
                buffer_start <= more_plan.start;
                buffer_finish <= more_plan.finish;
                line_number <= 13'd0;
                line_number_plus <= 13'd1;
                line_addr <= more_plan.line_addr;
                line_high_plus <= more_plan.line_high_plus;
                line_last <= more_plan.line_last;
                line_last_plus <= more_plan.line_last_plus;
                more_state <= DESC_NEED;
                more_plan_valid <= 1'b0;
                cur_wait <= 16'd0;
                if (cur_count == 7'd1) begin
                    first_link <= take_index;
                end
                pend_index <= take_index;
                pend_id <= more_id;
                pend_slot <= slot_next;
                pend_capacity <= more_plan.capacity;
                if (more_plan.capacity == 17'd0) begin
                    cur_state <= STATE_WAIT;
                end else begin
                    cur_state <= STATE_LINES;
                end
            end else if (line_issue) begin
                line_number <= line_number_plus;
                line_number_plus <= line_number_plus + 13'd1;
                // Step the line address with a precomputed upper increment
                line_addr[12:5] <= line_addr[12:5] + 8'd1;
                if (line_addr[12:5] == 8'hff) begin
                    line_addr[63:13] <= line_high_plus;
                    line_high_plus <= line_high_plus + 51'd1;
                end
                line_last <= line_last_plus;
                line_last_plus <= line_last_plus + 18'sd32;
                if (head_line.frame_done) begin
                    cur_state <= STATE_END;
                end else if (head_line.buffer_turn && limit_reached) begin
                    cur_cut <= 1'b1;
                    cur_state <= STATE_DISCARD;
                end else if (head_line.buffer_turn) begin
                    cur_state <= STATE_WAIT;
                end
            end else if (marker_issue) begin
                cur_state <= (cur_kind == KIND_DROP) ? STATE_END : STATE_DISCARD;
            end else if (cur_state == STATE_WAIT) begin
                if (cur_wait != 16'hffff) begin
                    cur_wait <= cur_wait + 16'd1;
                end
                if (limit_reached || ((more_state == DESC_ABSENT) && (cur_wait >= cfg_buffer_wait))) begin
                    cur_cut <= 1'b1;
                    cur_starved <= !limit_reached;
                    cur_state <= STATE_CLOSE;
                end
            end else if ((cur_state == STATE_DISCARD) && discard_done) begin
                cur_state <= STATE_END;
            end

            // Next buffer lookups
            if (!take_more) begin
                if (more_lookup) begin
                    more_state <= DESC_WAIT;
                end else if (more_response && (more_state == DESC_WAIT)) begin
                    more_state <= lookup_present ? DESC_PRESENT : DESC_ABSENT;
                    more_plan_valid <= lookup_present;
                    more_plan <= plan_buffer(buffer_finish, lookup_addr, lookup_length);
                    more_id <= lookup_id;
                end
            end
        end
    end
    // Element queue


    element_t element_entry [4];
    element_t element_head;
    logic [1:0] element_read;
    logic [1:0] element_write;
    element_t push_first;
    element_t push_second;
    logic [1:0] push_count;
    logic       element_fire;

    // Hold the element of a later buffer, completed by a buffer change, for one cycle

    always_ff @(posedge clk) begin
        if (rst) begin
            link_pending <= 1'b0;
        end else begin
            link_pending <= take_more && (cur_count != 7'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (take_more) begin
            link_element.index <= pend_index;
            link_element.id <= pend_id;
            link_element.length <= pend_capacity;
            link_element.link <= take_index;
            link_element.queue_number <= cur_queue;
            link_element.slot <= pend_slot;
            link_element.frame_last <= 1'b0;
            link_element.cut <= 1'b0;
        end
    end

    // Elements pushed after a buffer change and at the commit
    always_comb begin
        push_count = 2'd0;
        push_first = link_element;
        push_second = '0;
        if (link_pending) begin
            push_count = 2'd1;
        end else if (finalize_now && (cur_kind == KIND_FRAME)) begin
            push_second.index = first_index;
            push_second.id = first_id;
            push_second.link = first_link;
            push_second.queue_number = cur_queue;
            push_second.slot = slot_base;
            push_second.frame_last = cur_count == 7'd1;
            push_second.cut = cur_cut;
            if ((cur_count == 7'd1) && !cur_cut) begin
                push_second.length = commit_last_length;
            end else begin
                push_second.length = first_capacity;
            end
            push_first.index = pend_index;
            push_first.id = pend_id;
            push_first.length = cur_cut ? pend_capacity : commit_last_length;
            push_first.link = pend_index;
            push_first.queue_number = cur_queue;
            push_first.slot = pend_slot;
            push_first.frame_last = 1'b1;
            push_first.cut = 1'b0;
            if (cur_count == 7'd1) begin
                push_count = 2'd1;
                push_first = push_second;
            end else begin
                push_count = 2'd2;
            end
        end
    end

    assign element_fire = pool_write_valid && pool_write_ready;

    always_ff @(posedge clk) begin
        if (push_count != 2'd0) begin
            element_entry[element_write] <= push_first;
        end
        if (push_count == 2'd2) begin
            element_entry[element_write + 2'd1] <= push_second;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            element_read <= 2'd0;
            element_write <= 2'd0;
            element_count <= 3'd0;
            element_pushed <= 8'd0;
            element_written <= 8'd0;
        end else begin
            element_write <= element_write + push_count;
            element_pushed <= element_pushed + 8'(push_count);
            if (element_fire) begin
                element_read <= element_read + 2'd1;
                element_written <= element_written + 8'd1;
            end
            element_count <= element_count + 3'(push_count) - 3'(element_fire);
        end
    end

    // Write an element to the pool in the cycle that it is pushed when none waits
    // The entry is still stored, and the read pointer passes over it.
    element_t element_stored;

    assign element_stored = element_entry[element_read];
    assign pool_write_valid = (element_count != 3'd0) || (push_count != 2'd0);
    assign element_head = (element_count != 3'd0) ? element_stored : push_first;
    assign pool_write_index = element_head.index;
    assign pool_write_id = element_head.id;
    assign pool_write_length = 32'(element_head.length);
    assign pool_write_link = element_head.link;
    assign pool_write_queue = element_head.queue_number;
    assign pool_write_slot = element_head.slot;
    assign pool_write_frame_last = element_head.frame_last;
    assign pool_write_cut = element_head.cut;

    // Release queue
    // A frame enters it at its commit, with the count of elements pushed up to and including
    // its own, and leaves once the pool has taken them all. Commits come in packer order.
    // A frame of one element that commits while the queue and the element queue are empty
    // goes straight out in its commit cycle, since its element reaches the pool in that cycle.

    typedef struct packed {
        logic [7:0] queue_number;
        logic [7:0] head;
        logic [7:0] tail;
        logic [6:0] count;
        logic [7:0] seq;
        logic [7:0] target;
        logic       starved;
    } release_t;

    release_t   release_entry [2];
    release_t   release_head_entry;
    release_t   release_new;
    logic       release_read;
    logic       release_write;
    logic       release_push;
    logic       release_direct;
    logic       release_store;
    logic       release_leave;
    logic       release_fire;
    logic       release_empty;
    logic [7:0] release_margin;

    assign release_push = finalize_now && (cur_kind != KIND_DROP);
    assign release_empty = release_count_q == 2'd0;
    assign release_direct = release_push && release_empty && (element_count == 3'd0) && (cur_count == 7'd1);

    always_comb begin
        release_new.queue_number = cur_queue;
        release_new.head = first_index;
        release_new.tail = (cur_count == 7'd1) ? first_index : pend_index;
        release_new.count = cur_count;
        release_new.seq = cur_seq;
        release_new.target = element_pushed + 8'(push_count);
        release_new.starved = cur_starved;
    end

    always_ff @(posedge clk) begin
        if (release_push) begin
            release_entry[release_write] <= release_new;
        end
    end

    assign release_head_entry = release_entry[release_read];
    assign release_margin = element_written - release_head_entry.target;
    assign release_valid = release_direct || (!release_empty && (release_margin < 8'd128));
    assign release_fire = release_valid && release_ready;
    assign release_store = release_push && !(release_direct && release_ready);
    assign release_leave = release_fire && !release_empty;

    // Only a direct release leaves while the queue is empty
    assign release_queue = release_empty ? release_new.queue_number : release_head_entry.queue_number;
    assign release_head = release_empty ? release_new.head : release_head_entry.head;
    assign release_tail = release_empty ? release_new.tail : release_head_entry.tail;
    assign release_count = release_empty ? release_new.count : release_head_entry.count;
    assign release_seq = release_empty ? release_new.seq : release_head_entry.seq;
    assign release_starved = release_empty ? release_new.starved : release_head_entry.starved;

    always_ff @(posedge clk) begin
        if (rst) begin
            release_read <= 1'b0;
            release_write <= 1'b0;
            release_count_q <= 2'd0;
        end else begin
            if (release_store) begin
                release_write <= !release_write;
            end
            if (release_leave) begin
                release_read <= !release_read;
            end
            release_count_q <= release_count_q + 2'(release_store) - 2'(release_leave);
        end
    end

    // Context header facts and the last frame that fit

    assign frame_packed_valid = frame_end_now;
    assign header_write_valid = finalize_now;
    assign header_write_ctx = cur_ctx;
    assign header_write_count = cur_count;
    assign header_write_offset = first_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            fits_last_valid <= 1'b0;
        end else if (frame_end_now) begin
            fits_last_valid <= fits_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_end_now) begin
            fits_last_ctx <= cur_ctx;
        end
    end

endmodule
