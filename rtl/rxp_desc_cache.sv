// Descriptor cache

module rxp_desc_cache #(
    parameter int NUM_CTX = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    // descriptor link, before the reset gating in the top
    // Flags and next (desc_data[127:96]) are not used by the block.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]         desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]           desc_queue,
    input  logic [15:0]          desc_id,
    input  logic                 desc_valid,
    output logic                 desc_ready,
    output logic                 desc_credit_valid,
    output logic [7:0]           desc_credit_queue,

    // configuration and status
    input  logic [255:0]         queue_enable,
    input  logic [8:0]           queue_count,
    input  logic [NUM_CTX-1:0]   ctx_active,
    input  logic [NUM_CTX*8-1:0] ctx_queue,
    input  logic [1:0]           waiting_valid,
    input  logic [15:0]          waiting_queue,
    output logic                 overflow_event,
    input  logic [7:0]           status_queue,
    output logic                 status_busy,

    // packer lookup: response exactly two cycles after the request
    input  logic                 lookup_valid,
    input  logic [7:0]           lookup_queue,
    input  logic [1:0]           lookup_index,
    output logic                 lookup_data_valid,
    output logic                 lookup_present,
    output logic [63:0]          lookup_addr,
    output logic [31:0]          lookup_length,
    output logic [15:0]          lookup_id,

    // packer consumes the head descriptor of a queue
    input  logic                 pop_valid,
    input  logic [7:0]           pop_queue
);

    localparam int CREDIT_DEPTH = 8;

    // per-queue head, tail and a flag for a non-empty queue
    // Head equals tail both when the queue is empty and when it holds four.
    logic [1:0]   queue_head [256];
    logic [1:0]   queue_tail [256];
    logic [255:0] queue_cached;
    logic [255:0] queue_last;
    logic [255:0] queue_stored;
    logic [255:0] queue_taken;

    // intake register and skid
    logic         intake_valid;
    logic [111:0] intake_entry;
    logic [7:0]   intake_queue;
    logic         skid_valid;
    logic [111:0] skid_entry;
    logic [7:0]   skid_queue;
    logic         link_take;
    logic         intake_free;
    logic         skid_valid_next;
    logic [111:0] link_entry;

    // intake read
    logic [255:0] intake_select;
    logic [1:0]   intake_head;
    logic [1:0]   intake_tail;
    logic         intake_cached;
    logic         intake_enabled;
    logic         intake_stored;
    logic         intake_taken;
    logic         intake_advance;

    // write stage
    logic         write_valid;
    logic [7:0]   write_queue;
    logic [111:0] write_entry;
    logic [1:0]   write_read_head;
    logic [1:0]   write_read_tail;
    logic         write_read_cached;
    logic         write_read_stored;
    logic         write_read_taken;
    logic         write_enabled;
    logic [2:0]   write_read_fill;
    logic [2:0]   write_fill;
    logic         write_full;
    logic [1:0]   write_slot;
    logic         write_discard;
    logic         write_overflow;
    logic         write_done;
    logic         write_leave;
    logic         write_free;
    logic         write_shared;
    logic [255:0] write_select;

    // lookup pipeline
    logic [15:0]  lookup_low;
    logic [15:0][1:0] lookup_part_head;
    logic [15:0][1:0] lookup_part_tail;
    logic [15:0]  lookup_part_cached;
    logic         lookup_taken;
    logic         request_valid;
    logic [3:0]   request_group;
    logic [1:0]   request_index;
    logic [15:0][1:0] request_part_head;
    logic [15:0][1:0] request_part_tail;
    logic [15:0]  request_part_cached;
    logic         request_shared;
    logic         request_taken;
    logic [1:0]   request_read_head;
    logic [1:0]   request_read_tail;
    logic         request_read_cached;
    logic [2:0]   request_read_fill;
    logic [1:0]   request_head;
    logic [2:0]   request_fill;
    logic [1:0]   request_slot;
    logic         request_present;
    logic         request_forward;
    logic [4:0]   request_choice;
    logic [111:0] request_entry;
    logic [7:0]   macro_addr;
    logic [3:0]   macro_enable;
    logic [3:0]   macro_write;
    logic [127:0] macro_write_data;
    logic [127:0] slot_data [4];

    // probe of one queue per cycle, alternately for the scanner and for the status
    logic         probe_status;
    logic [7:0]   probe_queue;
    logic [255:0] probe_select;
    logic         probe_cached;
    logic         probe_enabled;
    logic         probe_busy;
    logic         probe_popped;
    logic [7:0]   scan_queue;
    logic [7:0]   status_queue_held;
    logic         status_arriving;

    // scanner discards
    logic         discard_valid;
    logic [7:0]   discard_queue;
    logic         discard_clash;
    logic         discard_apply;
    logic [255:0] pop_select;
    logic [255:0] discard_select;

    // credit queue
    logic [7:0]   credit_entry [CREDIT_DEPTH];
    logic [2:0]   credit_write_pointer;
    logic [2:0]   credit_read_pointer;
    logic [3:0]   credit_level;
    logic         credit_room;
    logic [2:0]   credit_second;
    logic [2:0]   credit_third;
    logic [1:0]   credit_pushes;
    logic         credit_send;

    // Decode a queue number to one line per queue
    function automatic logic [255:0] decode_queue(input logic [7:0] queue);
        logic [15:0] high;
        logic [15:0] low;
        for (int i = 0; i < 16; i++) begin
            high[i] = queue[7:4] == 4'(i);
            low[i] = queue[3:0] == 4'(i);
        end
        for (int q = 0; q < 256; q++) begin
            decode_queue[q] = high[q / 16] & low[q % 16];
        end
    endfunction

    // keep id, length and address
    assign link_entry = {desc_id, desc_data[95:0]};
    assign link_take = desc_valid & desc_ready;
    assign intake_free = ~intake_valid | intake_advance;

    // load the intake register from the skid first, then from the link
    always_ff @(posedge clk) begin
        if (intake_free) begin
            if (skid_valid) begin
                intake_entry <= skid_entry;
                intake_queue <= skid_queue;
            end else begin
                intake_entry <= link_entry;
                intake_queue <= desc_queue;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            intake_valid <= 1'b0;
        end else if (intake_free) begin
            intake_valid <= skid_valid | link_take;
        end
    end

    // The empty skid follows the link, so its load does not wait for the
    // intake decision.
    always_ff @(posedge clk) begin
        if (~skid_valid) begin
            skid_entry <= link_entry;
            skid_queue <= desc_queue;
        end
    end

    assign skid_valid_next = skid_valid ? ~intake_free : link_take & ~intake_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
            desc_ready <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            desc_ready <= ~skid_valid_next;
        end
    end

    // read head, count and enable of the intake queue
    // The write stage decides from these registered values, corrected by the
    // store and the pop or discard of the same queue in the read cycle.
    assign intake_select = decode_queue(intake_queue);

    always_comb begin
        intake_head = 2'd0;
        intake_tail = 2'd0;
        for (int q = 0; q < 256; q++) begin
            intake_head = intake_head | {2{intake_select[q]}} & queue_head[q];
            intake_tail = intake_tail | {2{intake_select[q]}} & queue_tail[q];
        end
        intake_cached = |(intake_select & queue_cached);
        intake_enabled = |(intake_select & queue_enable);
    end

    assign intake_stored = write_done & (write_queue == intake_queue);
    assign intake_taken = pop_valid & (pop_queue == intake_queue) | discard_apply & (discard_queue == intake_queue);
    assign intake_advance = intake_valid & write_free;

    always_ff @(posedge clk) begin
        if (intake_advance) begin
            write_queue <= intake_queue;
            write_entry <= intake_entry;
            write_read_head <= intake_head;
            write_read_tail <= intake_tail;
            write_read_cached <= intake_cached;
            write_read_stored <= intake_stored;
            write_read_taken <= intake_taken;
            write_enabled <= intake_enabled & ({1'b0, intake_queue} < queue_count);
        end
    end

    // classify the descriptor in the write stage
    // Pops move the head but not the tail, so the slot stays right while the
    // store waits for the macro.
    assign write_read_fill = {write_read_cached & (write_read_tail == write_read_head), write_read_tail - write_read_head};
    assign write_fill = write_read_fill + {2'd0, write_read_stored} - {2'd0, write_read_taken};
    assign write_slot = write_read_tail + {1'b0, write_read_stored};
    assign write_full = write_fill == 3'd4;

    // A lookup of another queue in the same cycle goes first. A lookup of the
    // same queue lets the write through and takes the new entry from the
    // write stage, which then stays loaded for one more cycle. An overflow
    // leaves on the same terms as a store, which keeps the count out of the
    // path that frees the stage.
    assign write_leave = write_valid & (write_enabled ? ~lookup_valid | lookup_queue == write_queue : credit_room);
    assign write_done = write_leave & write_enabled & ~write_full;
    assign write_overflow = write_leave & write_enabled & write_full;
    assign write_discard = write_leave & ~write_enabled;
    assign write_shared = write_done & lookup_valid;
    assign write_free = ~write_valid | write_leave & ~(write_enabled & lookup_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
        end else if (intake_advance) begin
            write_valid <= 1'b1;
        end else if (write_leave) begin
            write_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            overflow_event <= 1'b0;
        end else begin
            overflow_event <= write_overflow;
        end
    end

    // macro access
    // A lookup reads all four slots of its queue, because the head is only
    // known a cycle later; the slot is chosen at the macro outputs.
    assign macro_addr = lookup_valid ? lookup_queue : write_queue;
    assign macro_write_data = {16'd0, write_entry};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            macro_write[k] = write_done & (write_slot == 2'(k));
            macro_enable[k] = lookup_valid | macro_write[k];
        end
    end

    rxp_sram_256x128 u_slot_0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .addr       (macro_addr),
        .write_data (macro_write_data),
        .read_data  (slot_data[0])
    );

    rxp_sram_256x128 u_slot_1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .addr       (macro_addr),
        .write_data (macro_write_data),
        .read_data  (slot_data[1])
    );

    rxp_sram_256x128 u_slot_2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .addr       (macro_addr),
        .write_data (macro_write_data),
        .read_data  (slot_data[2])
    );

    rxp_sram_256x128 u_slot_3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (macro_enable[3]),
        .write      (macro_write[3]),
        .addr       (macro_addr),
        .write_data (macro_write_data),
        .read_data  (slot_data[3])
    );

    // read head and count in two halves
    // The low four bits of the queue pick one queue of each group of sixteen
    // in the request cycle, and the high four bits pick the group a cycle
    // later. A store, pop or discard of the queue in the request cycle is
    // added to the value read, so the answer shows the state after it.
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            lookup_low[i] = lookup_queue[3:0] == 4'(i);
        end
        for (int group = 0; group < 16; group++) begin
            lookup_part_head[group] = 2'd0;
            lookup_part_tail[group] = 2'd0;
            for (int i = 0; i < 16; i++) begin
                lookup_part_head[group] = lookup_part_head[group] | {2{lookup_low[i]}} & queue_head[16*group + i];
                lookup_part_tail[group] = lookup_part_tail[group] | {2{lookup_low[i]}} & queue_tail[16*group + i];
            end
            lookup_part_cached[group] = |(lookup_low & queue_cached[16*group +: 16]);
        end
    end

    assign lookup_taken = pop_valid & (pop_queue == lookup_queue) | discard_apply & (discard_queue == lookup_queue);

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_group <= lookup_queue[7:4];
        request_index <= lookup_index;
        request_part_head <= lookup_part_head;
        request_part_tail <= lookup_part_tail;
        request_part_cached <= lookup_part_cached;
        request_shared <= write_shared;
        request_taken <= lookup_taken;
    end

    always_comb begin
        request_read_head = 2'd0;
        request_read_tail = 2'd0;
        request_read_cached = 1'b0;
        for (int group = 0; group < 16; group++) begin
            if (request_group == 4'(group)) begin
                request_read_head = request_read_head | request_part_head[group];
                request_read_tail = request_read_tail | request_part_tail[group];
                request_read_cached = request_read_cached | request_part_cached[group];
            end
        end
    end

    assign request_read_fill = {request_read_cached & (request_read_tail == request_read_head), request_read_tail - request_read_head};

    // select the slot and check it against the count
    assign request_head = request_read_head + {1'b0, request_taken};
    assign request_fill = request_read_fill + {2'd0, request_shared} - {2'd0, request_taken};
    assign request_slot = request_head + request_index;
    assign request_present = {1'b0, request_index} < request_fill;
    assign request_forward = request_shared & (request_slot == write_slot);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            request_choice[k] = ~request_forward & (request_slot == 2'(k));
        end
        request_choice[4] = request_forward;
        request_entry = {112{request_choice[4]}} & write_entry;
        for (int k = 0; k < 4; k++) begin
            request_entry = request_entry | {112{request_choice[k]}} & slot_data[k][111:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lookup_data_valid <= 1'b0;
        end else begin
            lookup_data_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (request_valid) begin
            lookup_present <= request_present;
            lookup_id <= request_entry[111:96];
            lookup_length <= request_entry[95:64];
            lookup_addr <= request_entry[63:0];
        end
    end

    // alternate the probe between the scanner and the status queue
    // The scanner visits a queue again straight after a discard from it, so a
    // disabled queue is emptied within a few cycles.
    always_ff @(posedge clk) begin
        if (rst) begin
            probe_status <= 1'b0;
            probe_queue <= 8'd0;
            scan_queue <= 8'd1;
            status_queue_held <= 8'd0;
        end else begin
            probe_status <= ~probe_status;
            status_queue_held <= status_queue;
            if (probe_status && discard_valid) begin
                probe_queue <= discard_queue;
            end else if (probe_status) begin
                probe_queue <= scan_queue;
                scan_queue <= scan_queue + 8'd1;
            end else begin
                probe_queue <= status_queue_held;
            end
        end
    end

    assign probe_select = decode_queue(probe_queue);
    assign probe_cached = |(probe_select & queue_cached);
    assign probe_enabled = |(probe_select & queue_enable) & ({1'b0, probe_queue} < queue_count);

    // A frame is held from its first beat in the ingress until its context is freed
    always_comb begin
        probe_busy = 1'b0;
        for (int i = 0; i < NUM_CTX; i++) begin
            probe_busy = probe_busy | ctx_active[i] & (ctx_queue[8*i +: 8] == probe_queue);
        end
        for (int i = 0; i < 2; i++) begin
            probe_busy = probe_busy | waiting_valid[i] & (waiting_queue[8*i +: 8] == probe_queue);
        end
    end

    // Discard one slot per visit of a disabled queue of which no frame is held.
    // A pop of the queue in the visit or the discard cycle defers the discard
    // to the next visit, so the count never goes below zero.
    assign probe_popped = pop_valid & (pop_queue == probe_queue);

    always_ff @(posedge clk) begin
        if (rst) begin
            discard_valid <= 1'b0;
        end else begin
            discard_valid <= ~probe_status & ~probe_enabled & ~probe_busy & probe_cached & ~probe_popped;
        end
    end

    always_ff @(posedge clk) begin
        discard_queue <= probe_queue;
    end

    assign discard_clash = pop_valid & (pop_queue == discard_queue);
    assign discard_apply = discard_valid & credit_room & ~discard_clash;

    // decode the queue of each update
    assign write_select = decode_queue(write_queue);
    assign pop_select = decode_queue(pop_queue);
    assign discard_select = decode_queue(discard_queue);

    always_comb begin
        for (int q = 0; q < 256; q++) begin
            queue_stored[q] = write_done & write_select[q];
            queue_taken[q] = pop_valid & pop_select[q] | discard_apply & discard_select[q];
        end
    end

    // update head, tail and flag of every queue
    // A queue that holds one descriptor and loses it without a store in the
    // same cycle becomes empty.
    always_comb begin
        for (int q = 0; q < 256; q++) begin
            queue_last[q] = queue_tail[q] == queue_head[q] + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 256; q++) begin
            if (rst) begin
                queue_head[q] <= 2'd0;
                queue_tail[q] <= 2'd0;
                queue_cached[q] <= 1'b0;
            end else begin
                queue_head[q] <= queue_head[q] + {1'b0, queue_taken[q]};
                queue_tail[q] <= queue_tail[q] + {1'b0, queue_stored[q]};
                queue_cached[q] <= queue_stored[q] | queue_cached[q] & ~(queue_taken[q] & queue_last[q]);
            end
        end
    end

    // credit queue
    // Pops always push a credit. Discards push only while three entries are
    // free, so three pushes in one cycle always fit.
    assign credit_room = credit_level <= 4'(CREDIT_DEPTH - 3);
    assign credit_second = credit_write_pointer + {2'd0, pop_valid};
    assign credit_third = credit_second + {2'd0, write_discard};
    assign credit_pushes = {1'b0, pop_valid} + {1'b0, write_discard} + {1'b0, discard_apply};
    assign credit_send = credit_level != 4'd0;

    always_ff @(posedge clk) begin
        if (pop_valid) begin
            credit_entry[credit_write_pointer] <= pop_queue;
        end
        if (write_discard) begin
            credit_entry[credit_second] <= write_queue;
        end
        if (discard_apply) begin
            credit_entry[credit_third] <= discard_queue;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_write_pointer <= 3'd0;
            credit_read_pointer <= 3'd0;
            credit_level <= 4'd0;
        end else begin
            credit_write_pointer <= credit_write_pointer + {1'b0, credit_pushes};
            credit_read_pointer <= credit_read_pointer + {2'd0, credit_send};
            credit_level <= credit_level + {2'd0, credit_pushes} - {3'd0, credit_send};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            desc_credit_valid <= 1'b0;
        end else begin
            desc_credit_valid <= credit_send;
        end
    end

    always_ff @(posedge clk) begin
        if (credit_send) begin
            desc_credit_queue <= credit_entry[credit_read_pointer];
        end
    end

    // report whether the status queue holds descriptors
    // The status is refreshed on every second cycle, when the probe reads it.
    assign status_arriving = write_valid & (write_queue == probe_queue) | intake_valid & (intake_queue == probe_queue) | skid_valid & (skid_queue == probe_queue);

    always_ff @(posedge clk) begin
        if (rst) begin
            status_busy <= 1'b0;
        end else if (probe_status) begin
            status_busy <= probe_cached | status_arriving;
        end
    end

endmodule
