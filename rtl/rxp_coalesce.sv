// Notification coalescer

module rxp_coalesce (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    // configuration
    input  logic [255:0]  cfg_queue_enable,
    input  logic [1023:0] cfg_ring_size_log2,
    input  logic [8:0]    cfg_pool_low,

    // reset walk
    input  logic          walk_active,
    input  logic [7:0]    walk_addr,

    // table access: 3 counters, 4 parameters
    input  logic          table_valid,
    input  logic          table_write,
    input  logic [2:0]    table_select,
    input  logic [7:0]    table_queue,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]   table_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic          table_done,
    output logic [63:0]   table_read_data,

    // queue status
    input  logic [7:0]    status_queue,
    output logic          status_busy,

    // frame release from the packer
    input  logic          release_valid,
    output logic          release_ready,
    input  logic [7:0]    release_queue,
    input  logic [7:0]    release_head,
    input  logic [7:0]    release_tail,
    input  logic [6:0]    release_count,
    input  logic [7:0]    release_seq,
    input  logic          release_starved,

    // used-ring base from PS0, data two cycles after acceptance
    output logic          ring_read_valid,
    input  logic          ring_read_ready,
    output logic [7:0]    ring_read_queue,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]   ring_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // used-ring beats to the DMA arbiter
    output logic          used_valid,
    input  logic          used_ready,
    output logic [63:5]   used_addr,
    output logic [31:0]   used_strb,
    output logic [255:0]  used_data,
    output logic          used_wait,
    output logic [7:0]    used_after_seq,
    output logic          used_index_write,
    output logic          used_notify,
    output logic [7:0]    used_queue,
    input  logic          index_done_valid,
    input  logic          index_done_notify,
    input  logic [7:0]    index_done_queue,

    // notifications
    output logic          ntf_valid,
    input  logic          ntf_ready,
    output logic [7:0]    ntf_queue,

    // used-entry pool
    input  logic [8:0]    pool_free_count,
    input  logic          pool_wait,
    output logic          pool_read_valid,
    input  logic          pool_read_ready,
    output logic [7:0]    pool_read_index,
    input  logic          pool_read_data_valid,
    input  logic [15:0]   pool_read_id,
    input  logic [16:0]   pool_read_length,
    input  logic [15:0]   pool_read_slot,
    input  logic          pool_read_cut,
    input  logic          pool_read_frame_last,
    input  logic [7:0]    pool_read_next,
    output logic          pool_free_valid,
    output logic [7:0]    pool_free_index,
    output logic          chain_write_valid,
    output logic [7:0]    chain_write_index,
    output logic [7:0]    chain_write_next,

    // timer wheel
    output logic          arm_valid,
    input  logic          arm_ready,
    output logic [7:0]    arm_queue,
    output logic [15:0]   arm_usecs,
    input  logic          expiry_valid,
    output logic          expiry_ready,
    input  logic [7:0]    expiry_queue
);

    localparam int JOBS = 4;
    localparam int JOB_BITS = $clog2(JOBS);
    localparam int ARMS = 4;
    localparam int INDEXES = 4;
    localparam int RELEASES = 4;
    localparam int ELEMENTS = 3;

    typedef enum logic [2:0] {
        KIND_RELEASE,
        KIND_EXPIRY,
        KIND_FORCE,
        KIND_DISABLE,
        KIND_TABLE,
        KIND_TAKE
    } kind_t;

    // Counters word, one per queue
    // A flush that finds the job queue full is owed: its list stays, and a later job writes its index once per
    // owed notification, so that no two notifications of the queue fall together without two index writes.
    typedef struct packed {
        logic [5:0]  owed;
        logic        armed;
        logic [8:0]  count;
        logic [7:0]  tail;
        logic [7:0]  head;
        logic [15:0] packets;
        logic [15:0] published;
    } counters_t;

    // Flush job: released list of one queue and its used-index write
    typedef struct packed {
        logic [7:0]  queue_index;
        logic [7:0]  head;
        logic [8:0]  count;
        logic [5:0]  notify_count;
        logic        speculative;
        logic [15:0] published;
        logic [63:2] base;
        logic [63:20] high_next;
        logic [15:0] size_mask;
        logic        ordered;
        logic [7:0]  after_seq;
    } job_t;

    // Element with its place in the used ring, worked out as it arrives from the pool
    typedef struct packed {
        logic [7:0]  index;
        logic [15:0] id;
        logic [16:0] length;
        logic [15:0] slot;
        logic        cut;
        logic        first;
        logic        last;
        logic [2:0]  word_index;
        logic [15:0] line_low;
        logic        ring_end;
        logic        consecutive;
    } element_t;

    typedef enum logic [1:0] {
        LINE_EMPTY,
        LINE_OPEN,
        LINE_OFFER
    } line_state_t;

    typedef struct packed {
        logic [7:0]  queue_index;
        logic [7:0]  head;
        logic [7:0]  tail;
        logic [6:0]  count;
        logic [7:0]  seq;
        logic        starved;
    } release_t;

    // Add one to the upper ring base bits with a carry per nibble from an AND tree, so that the sum does not ripple
    function automatic logic [43:0] high_plus_one(input logic [43:0] value);
        logic [10:0] nibble_full;
        logic [43:0] sum;
        for (int nibble = 0; nibble < 11; nibble++) begin
            nibble_full[nibble] = &value[nibble*4 +: 4];
        end
        for (int bit_index = 0; bit_index < 44; bit_index++) begin
            logic carry;
            carry = 1'b1;
            for (int nibble = 0; nibble < bit_index / 4; nibble++) begin
                carry = carry && nibble_full[nibble];
            end
            for (int lower = (bit_index / 4) * 4; lower < bit_index; lower++) begin
                carry = carry && value[lower];
            end
            sum[bit_index] = value[bit_index] ^ carry;
        end
        return sum;
    endfunction

    // Size class of a released list for the forced-flush search: exact below 8, then one class per power of two
    function automatic logic [3:0] count_class(input logic [8:0] count);
        logic [3:0] class_value;
        class_value = count[3:0];
        if (count[8]) begin
            class_value = 4'd13;
        end else if (count[7]) begin
            class_value = 4'd12;
        end else if (count[6]) begin
            class_value = 4'd11;
        end else if (count[5]) begin
            class_value = 4'd10;
        end else if (count[4]) begin
            class_value = 4'd9;
        end else if (count[3]) begin
            class_value = 4'd8;
        end
        return class_value;
    endfunction

    // Place of an element in the used ring: whether it takes the ring's last slot, its word in the line and
    // line address bits 20:5 relative to bit 20 of the base
    function automatic logic [19:0] ring_place(input logic [19:2] base, input logic [15:0] mask, input logic [15:0] slot);
        logic [15:0] masked;
        logic [3:0]  low_sum;
        logic [8:0]  low_half;
        logic [7:0]  high_plain;
        logic [7:0]  high_carry;
        masked = slot & mask;
        low_sum = {1'b0, base[4:2]} + {1'b0, masked[1:0], 1'b1};
        // Add the slot to line bits 19:5 only, selecting the upper half by the lower half's carry
        low_half = {1'b0, base[12:5]} + {1'b0, masked[9:2]} + 9'(low_sum[3]);
        high_plain = {1'b0, base[19:13]} + {2'b00, masked[15:10]};
        high_carry = {1'b0, base[19:13]} + {2'b00, masked[15:10]} + 8'd1;
        return {masked == mask, low_sum[2:0], low_half[8] ? high_carry : high_plain, low_half[7:0]};
    endfunction

    // max_packets - 1, with 0 for 0, borrowing across nibbles from an OR tree so that it does not ripple
    function automatic logic [15:0] packets_less_one(input logic [15:0] value);
        logic [3:0]  nibble_zero;
        logic [15:0] result;
        for (int nibble = 0; nibble < 4; nibble++) begin
            nibble_zero[nibble] = (value[nibble*4 +: 4] == 4'd0);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            logic borrow;
            borrow = 1'b1;
            for (int nibble = 0; nibble < bit_index / 4; nibble++) begin
                borrow = borrow && nibble_zero[nibble];
            end
            for (int lower = (bit_index / 4) * 4; lower < bit_index; lower++) begin
                borrow = borrow && !value[lower];
            end
            result[bit_index] = value[bit_index] ^ borrow;
        end
        return (&nibble_zero) ? 16'd0 : result;
    endfunction

    // Release queue
    release_t    release_entry [RELEASES];
    logic [2:0]  release_write_pointer;
    logic [2:0]  release_read_pointer;
    logic [2:0]  release_fill;
    release_t    release_input;
    release_t    release_next;
    logic        release_pending;
    logic        release_take;

    // Requests waiting for admission
    logic        table_pending;
    logic        table_pending_write;
    logic        table_pending_params;
    logic [7:0]  table_pending_queue;
    logic [31:0] table_pending_data;
    logic        expiry_held;
    logic [7:0]  expiry_held_queue;
    logic        force_request;
    logic [7:0]  force_queue;
    logic        disable_request;
    logic [7:0]  disable_queue;

    // Admission
    logic        select_table;
    logic        select_expiry;
    logic        select_release;
    logic        select_take;
    logic        select_force;
    logic        select_disable;
    logic        select_any;
    kind_t       candidate_kind;
    logic [7:0]  candidate_queue;
    logic [2:0]  arm_next;
    logic [JOB_BITS:0] job_count;
    logic        job_room;
    logic        job_spare;
    logic        take_request;
    logic [7:0]  take_queue;
    logic [2:0]  arm_credits;
    logic        arm_credit_ok;
    logic        arm_give_update;
    logic        arm_give_pop;

    // Entry stage: the counters, parameters and PS0 are read from here
    logic        entry_valid;
    kind_t       entry_kind;
    logic [7:0]  entry_queue;
    logic [31:0] entry_payload;
    logic        entry_table_write;
    logic        entry_table_params;
    logic        entry_go;
    logic        entry_advance;
    logic        entry_free;

    // Fetch stage
    logic        fetch_valid;
    kind_t       fetch_kind;
    logic [7:0]  fetch_queue;
    logic [31:0] fetch_payload;
    logic [7:0]  fetch_head;
    logic [6:0]  fetch_count;
    logic        fetch_table_write;
    logic        fetch_table_params;

    // Update stage
    logic        update_valid;
    kind_t       update_kind;
    logic [7:0]  update_queue;
    logic [31:0] update_payload;
    logic [7:0]  update_head;
    logic [7:0]  update_tail;
    logic [7:0]  update_seq;
    logic        update_table_write;
    logic        update_table_params;
    logic [15:0] update_size_mask;
    counters_t   update_word;
    logic [31:0] update_params;
    logic [15:0] update_max_less;
    logic [6:0]  update_added;
    logic        update_lost;
    logic        update_starved;
    logic [15:0] update_payload_less;
    logic        fetch_from_update;
    logic        fetch_from_commit;

    counters_t   current_word;
    logic [31:0] current_params;
    counters_t   next_word;
    counters_t   next_word_final;
    logic [31:0] next_params;
    logic [15:0] packets_plus;
    logic [15:0] current_max_less;
    logic [15:0] next_max_less;
    logic        reaches_max;
    logic [6:0]  added_count;
    logic [8:0]  appended_count;
    logic [8:0]  published_partial;
    logic [9:0]  published_carries;
    logic [5:0]  published_quarter;
    logic [4:0]  published_upper_plain;
    logic [4:0]  published_upper_carry;
    logic [9:0]  published_low;
    logic [6:0]  published_high_next;
    logic [15:0] published_sum;
    logic [7:0]  appended_head;
    logic [15:0] max_usecs;
    logic        write_counters;
    logic        write_params;
    logic        arm_request;
    logic        chain_request;
    logic        job_create;
    logic        flush_wanted;
    logic        own_notify;
    logic [6:0]  notify_total;
    logic [5:0]  notify_owed;
    logic [7:0]  list_head;
    logic [8:0]  list_count;
    job_t        job_new;
    logic        release_seen;
    logic [7:0]  last_release_seq;

    // Commit stage
    logic        commit_valid;
    kind_t       commit_kind;
    logic [7:0]  commit_queue;
    counters_t   commit_word;
    logic [31:0] commit_params;
    logic [15:0] commit_max_less;
    logic        commit_write_counters;
    logic        commit_write_params;
    logic        commit_arm;
    logic [15:0] commit_arm_usecs;
    logic        commit_chain;
    logic [7:0]  commit_chain_index;
    logic [7:0]  commit_chain_next;
    logic        commit_table_params;

    // Macros
    logic        counters_enable;
    logic        counters_write;
    logic [7:0]  counters_addr;
    logic [63:0] counters_write_data;
    logic [63:0] counters_read_data;
    logic        params_enable;
    logic [31:0] params_read_data;

    // Arm queue
    logic [7:0]  arm_entry_queue [ARMS];
    logic [15:0] arm_entry_usecs [ARMS];
    logic [2:0]  arm_count;
    logic        arm_push;
    logic        arm_pop;

    // Job queue
    job_t        jobs [JOBS];
    logic [JOBS-1:0] job_valid;
    logic [JOBS-1:0] job_load;
    logic [JOB_BITS:0] job_write_pointer;
    logic [JOB_BITS:0] job_walk_pointer;
    logic [JOB_BITS:0] job_build_pointer;
    // Each reader of the job queue uses only some fields of its entry
    /* verilator lint_off UNUSEDSIGNAL */
    job_t        walk_entry;
    job_t        build_entry;
    job_t        build_following;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        build_from_new;
    logic        build_empty;
    logic [63:2] build_base;

    // Speculative read of a lone release's head element
    logic        speculative_request;
    logic        speculative_issued;
    logic        speculative_update;
    logic        speculative_hit;
    logic        speculative_settle;
    logic        speculative_keep;
    logic        speculative_drop;

    // Walker
    logic        walk_busy;
    logic [8:0]  walk_remaining;
    logic [8:0]  walk_reads;
    logic [7:0]  walk_next;
    logic        walk_frame_last;
    logic        walk_have_job;
    logic        walk_start;
    logic        walk_skip;
    logic        walk_issue;
    logic        walk_issue_last;
    logic        walk_issue_first;
    logic        element_room;
    logic [7:0]  inflight_index;
    logic        inflight_first;
    logic        inflight_last;
    logic [19:2] inflight_base;
    logic [15:0] inflight_mask;
    logic [19:0] arrival_walk;
    logic [19:0] arrival_speculative;
    logic [19:0] arrival_place;
    logic [15:0] arrival_next_slot;

    // Element queue, registered so that the line builder starts from flip-flops
    element_t    element_entry [ELEMENTS];
    logic [1:0]  element_count;
    logic [1:0]  element_place;
    logic        element_pop;
    element_t    arriving;
    element_t    source;
    logic        source_valid;

    // Line builder
    line_state_t line_state;
    logic [58:0] line_addr;
    logic [15:0] carry_low;
    logic        line_ring_end;
    logic [255:0] line_data;
    logic [31:0] line_strb;
    logic        line_index_write;
    logic        carry_valid;
    logic [31:0] carry_data;
    logic        carry_last;
    logic        frame_cut;
    logic        build_elements_done;
    logic [15:0] index_after_last;
    logic        build_have_job;
    logic        elements_done;
    logic        line_accepted;
    logic        index_credit;

    logic [58:0] element_line;
    logic [58:0] carry_line;
    logic        same_line;
    logic        cut_now;
    logic [31:0] length_value;
    logic        place_allowed;
    logic        emit_open;
    logic        take;
    logic        closes_line;
    logic        index_ready;
    logic        accept_load;
    logic        idle_load;
    logic [58:0] accept_addr;
    logic [255:0] accept_data;
    logic [31:0] accept_strb;
    logic [58:0] idle_addr;
    logic [255:0] idle_data;
    logic [31:0] idle_strb;
    logic [255:0] placed_data;
    logic [31:0] placed_strb;
    logic [15:0] index_value;
    logic [255:0] index_data;
    logic [31:0] index_strb;
    logic        load_index;
    logic        index_last;
    logic        index_started;
    logic [5:0]  index_left;
    logic        job_retire;

    // Used-index writes in flight and notifications
    logic [7:0]  index_entry [INDEXES];
    logic [2:0]  index_count;
    logic        index_push;
    logic [7:0]  notify_entry [INDEXES];
    logic [2:0]  notify_count;
    logic        notify_merge_waiting;
    logic        notify_merge_shown;
    logic        notify_new;
    logic        notify_shift;
    logic [2:0]  notify_count_less;
    logic [2:0]  notify_count_more;
    logic [INDEXES-1:0] notify_place_kept;
    logic [INDEXES-1:0] notify_place_shifted;
    logic        notify_push;
    logic        notify_pop;

    // Per-queue mirrors of the counters word for the scans and the status
    logic        mirror_write;
    logic        mirror_walk;
    logic        mirror_settling;
    logic [7:0]  mirror_queue;
    logic [3:0]  mirror_count_data;
    logic        mirror_due_data;
    logic        mirror_holding_data;
    logic        mirror_owed_data;
    logic [15:0] mirror_high;
    logic [15:0] mirror_low;
    logic [3:0]  mirror_count [256];
    logic        mirror_due [256];
    logic        mirror_holding [256];
    logic        mirror_owed [256];

    // Scans
    logic [4:0]  scan_group;
    logic [4:0]  scan_read_group;
    logic [3:0]  scan_count [8];
    logic [7:0]  scan_disabled;
    logic [7:0]  scan_owed;
    logic        group_owed_found;
    logic [7:0]  group_owed_queue;
    logic [4:0]  scan_pair_group;
    logic [3:0]  pair_count [4];
    logic [2:0]  pair_member [4];
    logic [4:0]  scan_half_group;
    logic [3:0]  half_count [2];
    logic [2:0]  half_member [2];
    logic [4:0]  scan_best_group;
    logic [3:0]  group_best_count;
    logic [7:0]  group_best_queue;
    logic        group_disabled_found;
    logic [7:0]  group_disabled_queue;
    logic        force_scanning;
    logic [3:0]  force_best_count;
    logic [7:0]  force_best_queue;
    logic        pool_waiting;
    logic        pool_low;

    // Status
    logic        status_stored;
    logic        status_moving;
    logic        moving_now;

    // Capture table requests for tables 3 and 4
    always_ff @(posedge clk) begin
        if (rst) begin
            table_pending <= 1'b0;
        end else if (table_valid && ((table_select == 3'd3) || (table_select == 3'd4))) begin
            table_pending <= 1'b1;
        end else if (entry_free && select_table) begin
            table_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_valid) begin
            table_pending_write <= table_write;
            table_pending_params <= (table_select == 3'd4);
            table_pending_queue <= table_queue;
            table_pending_data <= table_write_data[31:0];
        end
    end

    // Queue releases that meet a busy entry stage; an empty queue is bypassed
    assign release_input.queue_index = release_queue;
    assign release_input.head = release_head;
    assign release_input.tail = release_tail;
    assign release_input.count = release_count;
    assign release_input.seq = release_seq;
    assign release_input.starved = release_starved;

    // Every accepted release is written; a release taken straight from the input moves both pointers
    assign release_fill = release_write_pointer - release_read_pointer;
    assign release_ready = (release_fill != 3'(RELEASES));
    assign release_pending = (release_fill != 3'd0) || release_valid;
    assign release_next = (release_fill != 3'd0) ? release_entry[release_read_pointer[1:0]] : release_input;

    always_ff @(posedge clk) begin
        if (rst) begin
            release_write_pointer <= 3'd0;
            release_read_pointer <= 3'd0;
        end else begin
            if (release_valid && release_ready) begin
                release_write_pointer <= release_write_pointer + 3'd1;
            end
            if (release_take) begin
                release_read_pointer <= release_read_pointer + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (release_valid && release_ready) begin
            release_entry[release_write_pointer[1:0]] <= release_input;
        end
    end

    // Hold one expiry, so that the wheel sees a ready from a flip-flop
    assign expiry_ready = !expiry_held;

    always_ff @(posedge clk) begin
        if (rst) begin
            expiry_held <= 1'b0;
        end else if (!expiry_held) begin
            expiry_held <= expiry_valid;
        end else if (entry_free && select_expiry) begin
            expiry_held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!expiry_held) begin
            expiry_held_queue <= expiry_queue;
        end
    end

    // Entry stage reads the macros unless a write-back or the reset walk has the port
    assign entry_go = entry_valid && !walk_active && !commit_write_counters && !commit_write_params;
    assign ring_read_valid = entry_go && (entry_kind != KIND_TABLE);
    assign ring_read_queue = entry_queue;
    assign entry_advance = entry_go && ((entry_kind == KIND_TABLE) || ring_read_ready);
    assign entry_free = !entry_valid || entry_advance;

    // Choose one request; a release also needs an arm credit
    // Owed and forced flushes go only while the job queue has room to spare, since they would find it full otherwise.
    assign select_table = table_pending;
    assign select_expiry = !select_table && expiry_held;
    assign select_release = !select_table && !select_expiry && release_pending && arm_credit_ok;
    assign select_take = !select_table && !select_expiry && !select_release && take_request && job_spare;
    assign select_force = !select_table && !select_expiry && !select_release && !select_take && force_request && job_spare;
    assign select_disable = !select_table && !select_expiry && !select_release && !select_take && !select_force && disable_request;
    assign select_any = select_table || select_expiry || select_release || select_take || select_force || select_disable;

    always_comb begin
        candidate_kind = KIND_TABLE;
        candidate_queue = table_pending_queue;
        if (select_expiry) begin
            candidate_kind = KIND_EXPIRY;
            candidate_queue = expiry_held_queue;
        end
        if (select_release) begin
            candidate_kind = KIND_RELEASE;
            candidate_queue = release_next.queue_index;
        end
        if (select_take) begin
            candidate_kind = KIND_TAKE;
            candidate_queue = take_queue;
        end
        if (select_force) begin
            candidate_kind = KIND_FORCE;
            candidate_queue = force_queue;
        end
        if (select_disable) begin
            candidate_kind = KIND_DISABLE;
            candidate_queue = disable_queue;
        end
    end

    assign release_take = entry_free && select_release;

    // Admit nothing while the walk clears the counters
    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            entry_valid <= 1'b0;
        end else if (entry_free) begin
            entry_valid <= select_any;
        end
    end

    always_ff @(posedge clk) begin
        if (entry_free) begin
            entry_kind <= candidate_kind;
            entry_queue <= candidate_queue;
            entry_payload <= select_table ? table_pending_data : {release_next.starved, release_next.count, release_next.seq, release_next.tail, release_next.head};
            entry_table_write <= table_pending_write;
            entry_table_params <= table_pending_params;
        end
    end

    // Arm credits: an admitted release may add one arm request, so the arm queue never overflows
    // A credit comes back a cycle after an update that did not arm, or after the wheel took the request.
    always_ff @(posedge clk) begin
        if (rst) begin
            arm_give_update <= 1'b0;
            arm_give_pop <= 1'b0;
        end else begin
            arm_give_update <= update_valid && (update_kind == KIND_RELEASE) && !arm_request;
            arm_give_pop <= arm_pop;
        end
    end

    assign arm_next = arm_credits - 3'(release_take) + 3'(arm_give_update) + 3'(arm_give_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            arm_credits <= 3'(ARMS);
            arm_credit_ok <= 1'b1;
        end else begin
            arm_credits <= arm_next;
            arm_credit_ok <= (arm_next != 3'd0);
        end
    end

    // Room in the job queue
    assign job_count = job_write_pointer - job_build_pointer;
    assign job_room = (job_count != (JOB_BITS+1)'(JOBS));

    always_ff @(posedge clk) begin
        if (rst) begin
            job_spare <= 1'b1;
        end else begin
            job_spare <= (job_count < (JOB_BITS+1)'(JOBS - 1));
        end
    end

    // Counters macro: reset walk, write-back, then reads
    always_comb begin
        counters_enable = 1'b0;
        counters_write = 1'b0;
        counters_addr = entry_queue;
        counters_write_data = commit_word;
        if (walk_active) begin
            counters_enable = 1'b1;
            counters_write = 1'b1;
            counters_addr = walk_addr;
            counters_write_data = 64'd0;
        end else if (commit_write_counters) begin
            counters_enable = 1'b1;
            counters_write = 1'b1;
            counters_addr = commit_queue;
        end else if (entry_advance) begin
            counters_enable = 1'b1;
        end
    end

    rxp_sram_256x64 u_counters (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (counters_enable),
        .write      (counters_write),
        .addr       (counters_addr),
        .write_data (counters_write_data),
        .read_data  (counters_read_data)
    );

    // Parameters macro, not walked
    assign params_enable = commit_write_params || entry_advance;

    rxp_sram_256x32 u_params (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (params_enable),
        .write      (commit_write_params),
        .addr       (commit_write_params ? commit_queue : entry_queue),
        .write_data (commit_params),
        .read_data  (params_read_data)
    );

    // Release fields share the payload with table write data
    assign fetch_head = fetch_payload[7:0];
    assign fetch_count = fetch_payload[30:24];
    assign update_head = update_payload[7:0];
    assign update_tail = update_payload[15:8];
    assign update_seq = update_payload[23:16];
    assign update_starved = update_payload[31];

    // Fetch stage
    // Data registers load every cycle; only the valid flag depends on the entry stage.
    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= entry_advance;
        end
    end

    always_ff @(posedge clk) begin
        fetch_kind <= entry_kind;
        fetch_queue <= entry_queue;
        fetch_payload <= entry_payload;
        fetch_table_write <= entry_table_write;
        fetch_table_params <= entry_table_params;
    end

    // Update stage registers
    always_ff @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= fetch_valid;
        end
    end

    // Forward from the two writes that the macro read could not see
    // The operand is chosen as it enters the update stage: the result of the update stage, else the word that the
    // write-back stage writes in this cycle, else the macro's data.
    assign fetch_from_update = update_valid && (update_queue == fetch_queue);
    assign fetch_from_commit = commit_valid && (commit_queue == fetch_queue);

    always_ff @(posedge clk) begin
        update_kind <= fetch_kind;
        update_queue <= fetch_queue;
        update_payload <= fetch_payload;
        update_added <= (fetch_kind == KIND_RELEASE) ? fetch_count : 7'd0;
        update_lost <= (fetch_kind == KIND_RELEASE) && (fetch_count == 7'd0);
        update_payload_less <= packets_less_one(fetch_payload[15:0]);
        update_table_write <= fetch_table_write;
        update_table_params <= fetch_table_params;
        update_size_mask <= 16'((17'd1 << cfg_ring_size_log2[fetch_queue*4 +: 4]) - 17'd1);
        if (fetch_from_update) begin
            update_word <= next_word_final;
            update_params <= next_params;
            update_max_less <= next_max_less;
        end else if (fetch_from_commit) begin
            update_word <= commit_word;
            update_params <= commit_params;
            update_max_less <= commit_max_less;
        end else begin
            update_word <= counters_read_data;
            update_params <= params_read_data;
            update_max_less <= packets_less_one(params_read_data[15:0]);
        end
    end

    assign current_word = update_word;
    assign current_params = update_params;
    assign current_max_less = update_max_less;

    // The count reaches max_packets (0 acts as 1) when it already holds max_packets - 1, kept with the parameters
    assign max_usecs = current_params[31:16];
    assign packets_plus = current_word.packets + 16'd1;
    assign reaches_max = (current_word.packets >= current_max_less);
    assign added_count = update_added;
    assign appended_count = current_word.count + 9'(added_count);
    assign appended_head = (current_word.count == 9'd0) ? update_head : current_word.head;

    // Published index after a flush: the three terms are reduced to two, the lower ten bits of their sum are
    // added in halves chosen by carry, and the upper bits are chosen by the carry out of the lower ten
    assign published_partial = current_word.published[8:0] ^ current_word.count ^ 9'(added_count);
    assign published_carries = {(current_word.published[8:0] & current_word.count) | (current_word.published[8:0] & 9'(added_count)) | (current_word.count & 9'(added_count)), 1'b0};
    assign published_quarter = {1'b0, published_partial[4:0]} + {1'b0, published_carries[4:0]};
    assign published_upper_plain = {1'b0, published_partial[8:5]} + published_carries[9:5];
    assign published_upper_carry = {1'b0, published_partial[8:5]} + published_carries[9:5] + 5'd1;
    assign published_low = {published_quarter[5] ? published_upper_carry : published_upper_plain, published_quarter[4:0]};
    assign published_high_next = current_word.published[15:9] + 7'd1;
    assign published_sum = {published_low[9] ? published_high_next : current_word.published[15:9], published_low[8:0]};

    // Coalescing update
    always_comb begin
        next_word = current_word;
        next_params = current_params;
        next_max_less = current_max_less;
        write_counters = 1'b0;
        write_params = 1'b0;
        arm_request = 1'b0;
        chain_request = 1'b0;
        flush_wanted = 1'b0;
        own_notify = 1'b0;
        list_head = current_word.head;
        list_count = current_word.count;
        case (update_kind)
            KIND_RELEASE: begin
                write_counters = 1'b1;
                chain_request = (current_word.count != 9'd0) && !update_lost;
                next_word.head = appended_head;
                next_word.tail = update_lost ? current_word.tail : update_tail;
                next_word.count = appended_count;
                list_head = appended_head;
                list_count = appended_count;
                if (reaches_max && !update_lost) begin
                    flush_wanted = 1'b1;
                    own_notify = 1'b1;
                    next_word.packets = 16'd0;
                end else if (update_starved && ((current_word.count != 9'd0) || !update_lost)) begin
                    flush_wanted = 1'b1;
                    own_notify = 1'b1;
                    next_word.packets = 16'd0;
                end else if (!update_lost) begin
                    next_word.packets = packets_plus;
                    if ((current_word.packets == 16'd0) && (max_usecs != 16'd0) && !current_word.armed) begin
                        arm_request = 1'b1;
                        next_word.armed = 1'b1;
                    end
                end
            end
            KIND_EXPIRY: begin
                write_counters = 1'b1;
                next_word.armed = 1'b0;
                if (current_word.packets != 16'd0) begin
                    flush_wanted = 1'b1;
                    own_notify = 1'b1;
                    next_word.packets = 16'd0;
                end
            end
            KIND_FORCE: begin
                flush_wanted = (current_word.count != 9'd0) || (current_word.owed != 6'd0);
            end
            KIND_TAKE: begin
                flush_wanted = (current_word.owed != 6'd0);
            end
            KIND_DISABLE: begin
                if ((current_word.count != 9'd0) || (current_word.packets != 16'd0) || (current_word.owed != 6'd0)) begin
                    write_counters = 1'b1;
                    flush_wanted = 1'b1;
                    own_notify = (current_word.packets != 16'd0) || (current_word.owed == 6'd0);
                    next_word.packets = 16'd0;
                end
            end
            default: begin
                if (update_table_write && update_table_params) begin
                    write_params = 1'b1;
                    next_params = update_payload;
                    next_max_less = update_payload_less;
                end
                // Keep the armed flag, the released list and the owed count, since the wheel still holds the queue
                // and the list's pool entries are freed only by its flush
                if (update_table_write && !update_table_params) begin
                    write_counters = 1'b1;
                    next_word.packets = 16'd0;
                    next_word.published = update_payload[15:0];
                end
            end
        endcase
    end

    // Flush now, or owe the notification while the job queue is full
    // The count of owed notifications saturates at 63, beyond which two of them would share an index write.
    assign notify_total = 7'(current_word.owed) + 7'(own_notify);
    assign notify_owed = notify_total[6] ? 6'd63 : notify_total[5:0];
    assign job_create = flush_wanted && job_room;

    always_comb begin
        job_new.queue_index = update_queue;
        job_new.head = list_head;
        job_new.count = list_count;
        job_new.notify_count = notify_owed;
        job_new.speculative = speculative_hit;
        job_new.published = published_sum;
        job_new.base = ring_read_data[63:2];
        job_new.high_next = high_plus_one(ring_read_data[63:20]);
        job_new.size_mask = update_size_mask;
        job_new.ordered = release_seen || ((update_kind == KIND_RELEASE) && !update_lost);
        job_new.after_seq = ((update_kind == KIND_RELEASE) && !update_lost) ? update_seq : last_release_seq;
    end

    // Write back the emptied list, or the owed notification
    always_comb begin
        next_word_final = next_word;
        if (job_create) begin
            next_word_final.published = job_new.published;
            next_word_final.count = 9'd0;
            next_word_final.owed = 6'd0;
        end else if (flush_wanted) begin
            next_word_final.owed = notify_owed;
        end
    end

    // Newest released frame, which every later flush waits for
    always_ff @(posedge clk) begin
        if (rst) begin
            release_seen <= 1'b0;
            last_release_seq <= 8'd0;
        end else if (update_valid && (update_kind == KIND_RELEASE) && !update_lost) begin
            release_seen <= 1'b1;
            last_release_seq <= update_seq;
        end
    end

    // Commit stage
    always_ff @(posedge clk) begin
        if (rst) begin
            commit_valid <= 1'b0;
            commit_write_counters <= 1'b0;
            commit_write_params <= 1'b0;
            commit_arm <= 1'b0;
            commit_chain <= 1'b0;
        end else begin
            commit_valid <= update_valid;
            commit_write_counters <= update_valid && (write_counters || job_create);
            commit_write_params <= update_valid && write_params;
            commit_arm <= update_valid && arm_request;
            commit_chain <= update_valid && chain_request;
        end
    end

    always_ff @(posedge clk) begin
        commit_kind <= update_kind;
        commit_queue <= update_queue;
        commit_word <= next_word_final;
        commit_params <= next_params;
        commit_max_less <= next_max_less;
        commit_arm_usecs <= max_usecs;
        commit_chain_index <= current_word.tail;
        commit_chain_next <= update_head;
        commit_table_params <= update_table_params;
    end

    assign chain_write_valid = commit_chain;
    assign chain_write_index = commit_chain_index;
    assign chain_write_next = commit_chain_next;

    assign table_done = commit_valid && (commit_kind == KIND_TABLE);
    assign table_read_data = commit_table_params ? {32'd0, commit_params} : commit_word;

    // Arm requests to the timer wheel
    assign arm_push = commit_arm;
    assign arm_pop = arm_valid && arm_ready;
    assign arm_valid = (arm_count != 3'd0);
    assign arm_queue = arm_entry_queue[0];
    assign arm_usecs = arm_entry_usecs[0];

    always_ff @(posedge clk) begin
        if (rst) begin
            arm_count <= 3'd0;
        end else begin
            arm_count <= arm_count + 3'(arm_push) - 3'(arm_pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ARMS; entry++) begin
            if (arm_push && (3'(entry) == arm_count - 3'(arm_pop))) begin
                arm_entry_queue[entry] <= commit_queue;
                arm_entry_usecs[entry] <= commit_arm_usecs;
            end else if (arm_pop && (entry < ARMS - 1)) begin
                arm_entry_queue[entry] <= arm_entry_queue[(entry + 1) % ARMS];
                arm_entry_usecs[entry] <= arm_entry_usecs[(entry + 1) % ARMS];
            end
        end
    end

    // Job queue, read by the walker and the line builder
    assign walk_entry = jobs[job_walk_pointer[JOB_BITS-1:0]];
    assign build_following = jobs[JOB_BITS'(job_build_pointer[JOB_BITS-1:0] + 1'b1)];
    assign build_base = build_entry.base;

    // Keep the line builder's job in its own register, so that its decisions start from flip-flops
    // The register follows the entry at the build pointer: it takes the new job while the queue is empty or
    // empties in this cycle, and the next entry when the current job retires behind others.
    assign build_from_new = !build_have_job || (job_retire && (job_count == (JOB_BITS+1)'(1)));

    always_ff @(posedge clk) begin
        if (build_from_new) begin
            build_entry <= job_new;
            build_empty <= (job_new.count == 9'd0);
        end else if (job_retire) begin
            build_entry <= build_following;
            build_empty <= (build_following.count == 9'd0);
        end
    end

    // A job is waiting for the builder exactly when the build pointer trails the write pointer
    always_ff @(posedge clk) begin
        if (rst) begin
            build_have_job <= 1'b0;
        end else begin
            build_have_job <= (update_valid && job_create) || (build_have_job && !(job_retire && (job_count == (JOB_BITS+1)'(1))));
        end
    end

    // Gate the clock of each job entry, which is written once per job
    for (genvar entry = 0; entry < JOBS; entry++) begin : g_job
        logic job_clk;

        assign job_load[entry] = update_valid && job_create && (job_write_pointer[JOB_BITS-1:0] == JOB_BITS'(entry));

        rxp_clock_gate u_gate (
            .clk       (clk),
            .enable    (job_load[entry]),
            .scan_en   (scan_en),
            .gated_clk (job_clk)
        );

        job_t job_q;

        always_ff @(posedge job_clk) begin
            job_q <= job_new;
        end

        assign jobs[entry] = job_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_write_pointer <= '0;
            job_valid <= '0;
        end else begin
            if (update_valid && job_create) begin
                job_write_pointer <= job_write_pointer + 1'b1;
            end
            for (int entry = 0; entry < JOBS; entry++) begin
                if (job_load[entry]) begin
                    job_valid[entry] <= 1'b1;
                end else if (job_retire && (job_build_pointer[JOB_BITS-1:0] == JOB_BITS'(entry))) begin
                    job_valid[entry] <= 1'b0;
                end
            end
        end
    end

    // Read a lone release's head element at the fetch stage, before its update decides on a flush
    // Only when nothing else is walked or queued, so that its data is the next element to arrive.
    assign speculative_request = fetch_valid && (fetch_kind == KIND_RELEASE) && (fetch_count != 7'd0) && !walk_busy && !walk_have_job && (element_count == 2'd0) && !pool_read_data_valid && !(update_valid && (update_kind != KIND_TABLE));
    assign speculative_issued = speculative_request && pool_read_ready;
    assign speculative_hit = speculative_update && job_create && (current_word.count == 9'd0);
    assign speculative_drop = speculative_settle && !speculative_keep;

    always_ff @(posedge clk) begin
        if (rst) begin
            speculative_update <= 1'b0;
            speculative_settle <= 1'b0;
            speculative_keep <= 1'b0;
        end else begin
            speculative_update <= speculative_issued;
            speculative_settle <= speculative_update;
            speculative_keep <= speculative_hit;
        end
    end

    // Walk the released list through the pool
    // The next index comes straight from the pool's read data, so the walk reads one entry per cycle.
    assign walk_have_job = (job_walk_pointer != job_write_pointer);
    assign walk_start = walk_have_job && !walk_busy;
    assign walk_reads = walk_entry.count - 9'(walk_entry.speculative);
    assign walk_skip = walk_start && (walk_reads == 9'd0);
    assign element_room = (2'(element_count) + 2'(pool_read_data_valid)) < 2'(ELEMENTS);

    assign pool_read_valid = speculative_request || (element_room && ((walk_start && !walk_skip) || walk_busy));

    always_comb begin
        pool_read_index = walk_next;
        if (speculative_request) begin
            pool_read_index = fetch_head;
        end else if (walk_start) begin
            pool_read_index = walk_entry.speculative ? walk_next : walk_entry.head;
        end else if (pool_read_data_valid) begin
            pool_read_index = pool_read_next;
        end
    end

    assign walk_issue = pool_read_valid && pool_read_ready && !speculative_request;
    assign walk_issue_last = walk_start ? (walk_reads == 9'd1) : (walk_remaining == 9'd1);
    assign walk_issue_first = walk_start ? !walk_entry.speculative : (pool_read_data_valid ? pool_read_frame_last : walk_frame_last);

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_busy <= 1'b0;
            job_walk_pointer <= '0;
        end else if (walk_skip) begin
            job_walk_pointer <= job_walk_pointer + 1'b1;
        end else if (walk_issue) begin
            walk_busy <= !walk_issue_last;
            if (walk_issue_last) begin
                job_walk_pointer <= job_walk_pointer + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (walk_issue) begin
            walk_remaining <= (walk_start ? walk_reads : walk_remaining) - 9'd1;
        end
        // Data arrives only for a read issued in the previous cycle, so these load in every cycle
        inflight_index <= pool_read_index;
        inflight_first <= speculative_request || walk_issue_first;
        inflight_last <= speculative_request ? (fetch_count == 7'd1) : walk_issue_last;
        inflight_base <= walk_entry.base[19:2];
        inflight_mask <= walk_entry.size_mask;
        if (pool_read_data_valid) begin
            walk_next <= pool_read_next;
            walk_frame_last <= pool_read_frame_last;
            arrival_next_slot <= pool_read_slot + 16'd1;
        end
    end

    // Work out the element's place in the used ring as it arrives
    // A speculative element arrives in the update stage of its release, which supplies the ring base and size.

    // Both contexts are worked out and the result is chosen last, to keep the choice off the adders
    assign arrival_walk = ring_place(inflight_base, inflight_mask, pool_read_slot);
    assign arrival_speculative = ring_place(ring_read_data[19:2], update_size_mask, pool_read_slot);
    assign arrival_place = speculative_update ? arrival_speculative : arrival_walk;

    assign arriving.index = inflight_index;
    assign arriving.id = pool_read_id;
    assign arriving.length = pool_read_length;
    assign arriving.slot = pool_read_slot;
    assign arriving.cut = pool_read_cut;
    assign arriving.first = inflight_first;
    assign arriving.last = inflight_last;
    // The builder chooses the upper address bits by bit 15 of line_low
    assign arriving.line_low = arrival_place[15:0];
    assign arriving.word_index = arrival_place[18:16];
    assign arriving.ring_end = arrival_place[19];
    // An element continues the open line when it takes the next slot, which the builder checks only within a job
    assign arriving.consecutive = (pool_read_slot == arrival_next_slot);

    // Element queue, shifted so that the builder always reads entry 0
    // A speculative element that no job claimed is dropped without freeing its entry.
    assign source = element_entry[0];
    assign source_valid = (element_count != 2'd0) && !speculative_drop;
    assign element_pop = take || speculative_drop;
    assign element_place = element_count - 2'(element_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            element_count <= 2'd0;
        end else begin
            element_count <= element_count + 2'(pool_read_data_valid) - 2'(element_pop);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ELEMENTS; entry++) begin
            if (pool_read_data_valid && (element_place == 2'(entry))) begin
                element_entry[entry] <= arriving;
            end else if (element_pop && (entry < ELEMENTS - 1)) begin
                element_entry[entry] <= element_entry[(entry + 1) % ELEMENTS];
            end
        end
    end

    // Give the entry back once its element is placed
    always_ff @(posedge clk) begin
        if (rst) begin
            pool_free_valid <= 1'b0;
        end else begin
            pool_free_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        pool_free_index <= source.index;
    end

    // Place the element in its line
    // An open line continues exactly when the element takes the next slot of the ring without wrapping.
    assign elements_done = build_elements_done || build_empty;

    assign element_line = {source.line_low[15] ? build_entry.high_next : build_base[63:20], source.line_low[14:0]};
    assign same_line = (line_state == LINE_OPEN) && source.consecutive && !line_ring_end;
    assign carry_line = {carry_low[15] ? build_entry.high_next : build_base[63:20], carry_low[14:0]};
    assign cut_now = source.first ? source.cut : frame_cut;
    assign length_value = cut_now ? 32'd0 : 32'(source.length);

    assign place_allowed = build_have_job && !elements_done && source_valid && (line_state != LINE_OFFER);
    assign emit_open = place_allowed && (line_state == LINE_OPEN) && !same_line;
    assign take = place_allowed && !emit_open;
    assign closes_line = (source.word_index >= 3'd6) || source.last;

    always_comb begin
        placed_data = (line_state == LINE_EMPTY) ? 256'd0 : line_data;
        placed_strb = (line_state == LINE_EMPTY) ? 32'd0 : line_strb;
        for (int word = 0; word < 8; word++) begin
            if (source.word_index == 3'(word)) begin
                placed_data[word*32 +: 32] = {16'd0, source.id};
                placed_strb[word*4 +: 4] = 4'hf;
            end
            if ((word > 0) && (source.word_index == 3'(word - 1))) begin
                placed_data[word*32 +: 32] = length_value;
                placed_strb[word*4 +: 4] = 4'hf;
            end
        end
    end

    // Used-index write: two bytes at base + 2
    assign index_value = build_elements_done ? index_after_last : build_entry.published;

    always_comb begin
        index_data = 256'd0;
        index_strb = 32'd0;
        for (int word = 0; word < 8; word++) begin
            if (build_base[4:2] == 3'(word)) begin
                index_data[word*32 +: 32] = {index_value, 16'd0};
                index_strb[word*4 +: 4] = 4'b1100;
            end
        end
    end

    // A used-index write goes out only when its notification is sure to find room
    // A job with owed notifications writes its index once for each of them.
    assign index_credit = (index_count + notify_count) < 3'(INDEXES);
    assign line_accepted = (line_state == LINE_OFFER) && used_ready;
    assign index_last = index_started ? (index_left == 6'd0) : (build_entry.notify_count <= 6'd1);
    assign index_ready = index_credit && build_have_job && elements_done && !carry_valid;
    assign load_index = index_ready && (line_accepted ? !line_index_write : (line_state == LINE_EMPTY));

    // Next content of the line register for both outcomes of the handshake, from flip-flops only
    // An accepted line is followed by the carried length word or the used-index write. Without a handshake
    // the line takes the index write once the elements are done, or the next element before that.
    assign accept_load = carry_valid || (index_ready && !line_index_write);
    assign idle_load = take || ((line_state == LINE_EMPTY) && index_ready);

    always_comb begin
        accept_addr = line_addr;
        accept_data = line_data;
        accept_strb = line_strb;
        if (carry_valid) begin
            accept_addr = carry_line;
            accept_data = {224'd0, carry_data};
            accept_strb = 32'h0000000f;
        end else if (accept_load) begin
            accept_addr = build_base[63:5];
            accept_data = index_data;
            accept_strb = index_strb;
        end
        idle_addr = line_addr;
        idle_data = line_data;
        idle_strb = line_strb;
        if (idle_load && elements_done) begin
            idle_addr = build_base[63:5];
            idle_data = index_data;
            idle_strb = index_strb;
        end else if (idle_load) begin
            idle_addr = element_line;
            idle_data = placed_data;
            idle_strb = placed_strb;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            line_state <= LINE_EMPTY;
            line_index_write <= 1'b0;
            carry_valid <= 1'b0;
            build_elements_done <= 1'b0;
            index_started <= 1'b0;
            job_build_pointer <= '0;
        end else if (line_accepted && carry_valid) begin
            if (carry_last) begin
                line_state <= LINE_OFFER;
            end else begin
                line_state <= LINE_OPEN;
            end
            carry_valid <= 1'b0;
        end else if (line_accepted && line_index_write) begin
            line_state <= LINE_EMPTY;
            line_index_write <= 1'b0;
            if (index_last) begin
                build_elements_done <= 1'b0;
                index_started <= 1'b0;
                job_build_pointer <= job_build_pointer + 1'b1;
            end else begin
                index_started <= 1'b1;
            end
        end else if (load_index) begin
            line_state <= LINE_OFFER;
            line_index_write <= 1'b1;
        end else if (line_accepted) begin
            line_state <= LINE_EMPTY;
        end else if (emit_open) begin
            line_state <= LINE_OFFER;
        end else if (take) begin
            if (closes_line) begin
                line_state <= LINE_OFFER;
            end else begin
                line_state <= LINE_OPEN;
            end
            carry_valid <= (source.word_index == 3'd7);
            if (source.last) begin
                build_elements_done <= 1'b1;
            end
        end
    end

    // Choose by the handshake last, in gates rather than a multiplexer, so that synthesis keeps the late
    // handshake at the last gate instead of folding it into a load enable
    always_ff @(posedge clk) begin
        line_addr <= ({59{line_accepted}} & accept_addr) | ({59{!line_accepted}} & idle_addr);
        line_data <= ({256{line_accepted}} & accept_data) | ({256{!line_accepted}} & idle_data);
        line_strb <= ({32{line_accepted}} & accept_strb) | ({32{!line_accepted}} & idle_strb);
    end

    // A take never meets an accepted line or an index load
    always_ff @(posedge clk) begin
        if (take) begin
            // Line of an element's length word when the element crosses into the next line
            carry_low <= source.line_low + 16'd1;
            line_ring_end <= source.ring_end;
            carry_data <= length_value;
            carry_last <= source.last;
            frame_cut <= cut_now;
            if (source.last) begin
                index_after_last <= source.slot + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (line_accepted && line_index_write) begin
            index_left <= (index_started ? index_left : build_entry.notify_count - 6'd1) - 6'd1;
        end
    end

    assign used_valid = (line_state == LINE_OFFER);
    assign used_addr = line_addr;
    assign used_strb = line_strb;
    assign used_data = line_data;
    assign used_wait = build_entry.ordered;
    assign used_after_seq = build_entry.after_seq;
    assign used_index_write = line_index_write;
    assign used_notify = line_index_write && (build_entry.notify_count != 6'd0);
    assign used_queue = build_entry.queue_index;

    // Used-index writes between the arbiter and the DMA handshake
    assign index_push = line_accepted && line_index_write;
    assign job_retire = index_push && index_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            index_count <= 3'd0;
        end else begin
            index_count <= index_count + 3'(index_push) - 3'(index_done_valid);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < INDEXES; entry++) begin
            if (index_push && (3'(entry) == index_count - 3'(index_done_valid))) begin
                index_entry[entry] <= used_queue;
            end else if (index_done_valid && (entry < INDEXES - 1)) begin
                index_entry[entry] <= index_entry[(entry + 1) % INDEXES];
            end
        end
    end

    // Notifications wait for the handshake of their used-index write
    // A handshake of a queue whose notification is still due merges into it. When the one on ntf_ is taken in
    // the same cycle, it stays on ntf_ as the new notification instead, so that ntf_ready gates only the pop.
    always_comb begin
        notify_merge_waiting = 1'b0;
        for (int entry = 1; entry < INDEXES; entry++) begin
            if ((3'(entry) < notify_count) && (notify_entry[entry] == index_done_queue)) begin
                notify_merge_waiting = 1'b1;
            end
        end
    end

    assign notify_merge_shown = (notify_count != 3'd0) && (notify_entry[0] == index_done_queue);
    assign notify_new = index_done_valid && index_done_notify && !notify_merge_waiting;
    assign notify_push = notify_new && !notify_merge_shown;
    assign notify_pop = ntf_valid && ntf_ready;
    assign notify_shift = notify_pop && !(notify_new && notify_merge_shown);
    assign ntf_valid = (notify_count != 3'd0);
    assign ntf_queue = notify_entry[0];

    // Work out the count and the place of a push for both outcomes of the shift, which both handshakes decide
    assign notify_count_less = notify_count - 3'd1;
    assign notify_count_more = notify_count + 3'd1;

    always_comb begin
        for (int entry = 0; entry < INDEXES; entry++) begin
            notify_place_kept[entry] = (3'(entry) == notify_count);
            notify_place_shifted[entry] = (3'(entry) == notify_count_less);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            notify_count <= 3'd0;
        end else if (notify_shift) begin
            notify_count <= notify_push ? notify_count : notify_count_less;
        end else if (notify_push) begin
            notify_count <= notify_count_more;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < INDEXES; entry++) begin
            if (notify_push && (notify_shift ? notify_place_shifted[entry] : notify_place_kept[entry])) begin
                notify_entry[entry] <= index_done_queue;
            end else if (notify_shift && (entry < INDEXES - 1)) begin
                notify_entry[entry] <= notify_entry[(entry + 1) % INDEXES];
            end
        end
    end

    // Mirror the size class of the released list, the due and owed flags, and whether the queue holds anything
    // The walk clears them with the counters, so they need no reset of their own. They are written a cycle after
    // the write-back, from flip-flops, and the status counts the queue in this stage as busy.
    // The walk flag resets high to cover the cycle between the reset and the start of the walk.
    always_ff @(posedge clk) begin
        if (rst) begin
            mirror_write <= 1'b0;
            mirror_walk <= 1'b1;
        end else begin
            mirror_write <= walk_active || commit_valid;
            mirror_walk <= walk_active;
        end
    end

    always_ff @(posedge clk) begin
        mirror_queue <= walk_active ? walk_addr : commit_queue;
        mirror_count_data <= walk_active ? 4'd0 : count_class(commit_word.count);
        mirror_due_data <= !walk_active && ((commit_word.count != 9'd0) || (commit_word.packets != 16'd0) || (commit_word.owed != 6'd0));
        mirror_owed_data <= !walk_active && (commit_word.owed != 6'd0);
        mirror_holding_data <= !walk_active && ((commit_word.count != 9'd0) || (commit_word.packets != 16'd0) || (commit_word.owed != 6'd0) || commit_word.armed);
    end

    always_comb begin
        for (int part = 0; part < 16; part++) begin
            mirror_high[part] = (mirror_queue[7:4] == 4'(part));
            mirror_low[part] = (mirror_queue[3:0] == 4'(part));
        end
    end

    // Gate the clock of each queue's mirror instead of multiplexing 1,792 flip-flops
    for (genvar queue_index = 0; queue_index < 256; queue_index++) begin : g_mirror
        logic mirror_clk;

        rxp_clock_gate u_gate (
            .clk       (clk),
            .enable    (mirror_write && mirror_high[queue_index / 16] && mirror_low[queue_index % 16]),
            .scan_en   (scan_en),
            .gated_clk (mirror_clk)
        );

        logic [3:0] count_q;
        logic       due_q;
        logic       holding_q;
        logic       owed_q;

        always_ff @(posedge mirror_clk) begin
            count_q <= mirror_count_data;
            due_q <= mirror_due_data;
            holding_q <= mirror_holding_data;
            owed_q <= mirror_owed_data;
        end

        assign mirror_count[queue_index] = count_q;
        assign mirror_due[queue_index] = due_q;
        assign mirror_holding[queue_index] = holding_q;
        assign mirror_owed[queue_index] = owed_q;
    end

    // Scan eight queues per cycle, in five register stages
    assign mirror_settling = rst || walk_active || mirror_walk;

    // The mirrors hold unknown values until the walk has passed them, so the scan reads zero during the reset and
    // the walk.
    always_ff @(posedge clk) begin
        if (rst) begin
            scan_group <= 5'd0;
        end else begin
            scan_group <= scan_group + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        scan_read_group <= scan_group;
        for (int member = 0; member < 8; member++) begin
            scan_count[member] <= mirror_settling ? 4'd0 : mirror_count[{scan_group, 3'(member)}];
            scan_disabled[member] <= !mirror_settling && !cfg_queue_enable[{scan_group, 3'(member)}] && mirror_due[{scan_group, 3'(member)}];
            scan_owed[member] <= !mirror_settling && mirror_owed[{scan_group, 3'(member)}];
        end
    end

    // Largest of the eight as a tree, one comparison per register stage
    always_ff @(posedge clk) begin
        scan_pair_group <= scan_read_group;
        for (int pair = 0; pair < 4; pair++) begin
            if (scan_count[2*pair + 1] > scan_count[2*pair]) begin
                pair_count[pair] <= scan_count[2*pair + 1];
                pair_member[pair] <= 3'(2*pair + 1);
            end else begin
                pair_count[pair] <= scan_count[2*pair];
                pair_member[pair] <= 3'(2*pair);
            end
        end
    end

    always_ff @(posedge clk) begin
        scan_half_group <= scan_pair_group;
        for (int half = 0; half < 2; half++) begin
            if (pair_count[2*half + 1] > pair_count[2*half]) begin
                half_count[half] <= pair_count[2*half + 1];
                half_member[half] <= pair_member[2*half + 1];
            end else begin
                half_count[half] <= pair_count[2*half];
                half_member[half] <= pair_member[2*half];
            end
        end
    end

    always_ff @(posedge clk) begin
        scan_best_group <= scan_half_group;
        if (half_count[1] > half_count[0]) begin
            group_best_count <= half_count[1];
            group_best_queue <= {scan_half_group, half_member[1]};
        end else begin
            group_best_count <= half_count[0];
            group_best_queue <= {scan_half_group, half_member[0]};
        end
    end

    always_ff @(posedge clk) begin
        group_owed_found <= |scan_owed;
        group_owed_queue <= {scan_read_group, 3'd0};
        for (int member = 7; member >= 0; member--) begin
            if (scan_owed[member]) begin
                group_owed_queue <= {scan_read_group, 3'(member)};
            end
        end
    end

    always_ff @(posedge clk) begin
        group_disabled_found <= |scan_disabled;
        group_disabled_queue <= {scan_read_group, 3'd0};
        for (int member = 7; member >= 0; member--) begin
            if (scan_disabled[member]) begin
                group_disabled_queue <= {scan_read_group, 3'(member)};
            end
        end
    end

    // Forced flush of the queue with the most released entries while the pool is low, by size class
    // The pool is also low while the packer holds a frame back for room, which POOL_LOW may not cover. Scans
    // repeat while the pool stays low, so the next queue is chosen while the previous one is still walked.
    always_ff @(posedge clk) begin
        if (rst) begin
            pool_waiting <= 1'b0;
        end else begin
            pool_waiting <= pool_wait;
        end
    end

    assign pool_low = (pool_free_count < cfg_pool_low) || pool_waiting;

    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            force_scanning <= 1'b0;
            force_request <= 1'b0;
        end else begin
            if (!force_scanning && (scan_best_group == 5'd0) && pool_low && !force_request) begin
                force_scanning <= 1'b1;
            end else if (force_scanning && (scan_best_group == 5'd31)) begin
                force_scanning <= 1'b0;
                if ((group_best_count != 4'd0) || (force_best_count != 4'd0)) begin
                    force_request <= 1'b1;
                end
            end
            if (entry_free && select_force) begin
                force_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!force_scanning) begin
            force_best_count <= group_best_count;
            force_best_queue <= group_best_queue;
        end else if (group_best_count > force_best_count) begin
            force_best_count <= group_best_count;
            force_best_queue <= group_best_queue;
        end
        if (force_scanning && (scan_best_group == 5'd31)) begin
            force_queue <= (group_best_count > force_best_count) ? group_best_queue : force_best_queue;
        end
    end

    // Take owed flushes as the scan passes them
    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            take_request <= 1'b0;
        end else if (!take_request && group_owed_found) begin
            take_request <= 1'b1;
        end else if (entry_free && select_take) begin
            take_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!take_request && group_owed_found) begin
            take_queue <= group_owed_queue;
        end
    end

    // Flush disabled queues that still hold released entries or frames not yet notified
    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            disable_request <= 1'b0;
        end else if (!disable_request && group_disabled_found) begin
            disable_request <= 1'b1;
        end else if (entry_free && select_disable) begin
            disable_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!disable_request && group_disabled_found) begin
            disable_queue <= group_disabled_queue;
        end
    end

    // Queue status, from one snapshot of the mirrors and of everything in flight
    always_comb begin
        moving_now = release_valid && (release_queue == status_queue);
        for (int entry = 0; entry < RELEASES; entry++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            release_t queued;
            /* verilator lint_on UNUSEDSIGNAL */
            queued = release_entry[entry];
            if ((2'(2'(entry) - release_read_pointer[1:0]) < release_fill[1:0] || (release_fill == 3'(RELEASES))) && (queued.queue_index == status_queue)) begin
                moving_now = 1'b1;
            end
        end
        if (entry_valid && (entry_kind != KIND_TABLE) && (entry_queue == status_queue)) begin
            moving_now = 1'b1;
        end
        if (fetch_valid && (fetch_kind != KIND_TABLE) && (fetch_queue == status_queue)) begin
            moving_now = 1'b1;
        end
        if (update_valid && (update_kind != KIND_TABLE) && (update_queue == status_queue)) begin
            moving_now = 1'b1;
        end
        if (commit_valid && (commit_kind != KIND_TABLE) && (commit_queue == status_queue)) begin
            moving_now = 1'b1;
        end
        if (mirror_write && (mirror_queue == status_queue)) begin
            moving_now = 1'b1;
        end
        for (int entry = 0; entry < JOBS; entry++) begin
            /* verilator lint_off UNUSEDSIGNAL */
            job_t queued;
            /* verilator lint_on UNUSEDSIGNAL */
            queued = jobs[entry];
            if (job_valid[entry] && (queued.queue_index == status_queue)) begin
                moving_now = 1'b1;
            end
        end
        for (int entry = 0; entry < INDEXES; entry++) begin
            if ((3'(entry) < index_count) && (index_entry[entry] == status_queue)) begin
                moving_now = 1'b1;
            end
            if ((3'(entry) < notify_count) && (notify_entry[entry] == status_queue)) begin
                moving_now = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            status_stored <= 1'b1;
            status_moving <= 1'b1;
            status_busy <= 1'b1;
        end else begin
            status_stored <= mirror_settling || mirror_holding[status_queue];
            status_moving <= moving_now;
            status_busy <= status_stored || status_moving;
        end
    end

endmodule
