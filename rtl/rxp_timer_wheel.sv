// Coalescing timer wheel

module rxp_timer_wheel (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // configuration and reset walk
    input  logic [15:0] cfg_tick_cycles,
    input  logic        walk_active,
    input  logic [7:0]  walk_addr,

    // arm a queue for a number of ticks
    input  logic        arm_valid,
    output logic        arm_ready,
    input  logic [7:0]  arm_queue,
    input  logic [15:0] arm_usecs,

    // expired queue
    output logic        expiry_valid,
    input  logic        expiry_ready,
    output logic [7:0]  expiry_queue
);

    typedef enum logic [2:0] {
        IDLE,
        ARM_HEAD,
        WALK_HEAD,
        ENTRY_READ,
        ENTRY_DATA,
        ENTRY_ACT,
        WALK_END
    } state_t;

    // Shortest tick: one empty slot walk and one arm, two cycles each
    localparam logic [15:0] SHORTEST_TICK = 16'd4;

    state_t      state;

    logic [15:0] tick_count;
    logic        tick;
    logic        tick_counted;
    logic [7:0]  tick_slot;
    logic [7:0]  ticks_pending;
    logic [7:0]  now;
    logic        arm_turn;
    logic        job_free;

    logic [7:0]  slot;
    logic [7:0]  armed_queue;
    logic [8:0]  armed_rounds;
    logic [7:0]  current;
    logic        next_valid;
    logic [7:0]  next_queue;
    logic [8:0]  rounds;
    logic        kept_valid;
    logic [7:0]  kept_head;

    logic        start_walk;
    logic        start_arm;
    logic        entry_done;
    logic [16:0] arm_span;
    logic [8:0]  whole_turns;

    logic        head_enable;
    logic        head_write;
    logic [7:0]  head_addr;
    logic [31:0] head_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] head_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        link_enable;
    logic        link_write;
    logic [7:0]  link_addr;
    logic [31:0] link_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] link_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Count core cycles per tick down to zero
    // Settings below the shortest tick act as it, so that the walk keeps up
    // with the ticks and still leaves time for arms.
    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            tick_count <= 16'd0;
            tick <= 1'b0;
        end else if (tick_count == 16'd0) begin
            tick_count <= (cfg_tick_cycles < SHORTEST_TICK) ? SHORTEST_TICK - 16'd1 : cfg_tick_cycles - 16'd1;
            tick <= 1'b1;
        end else begin
            tick_count <= tick_count - 16'd1;
            tick <= 1'b0;
        end
    end

    // Hold ticks until their slots are walked
    // The walk trails by at most 255 ticks, and a tick beyond that is lost.
    assign tick_counted = tick && (start_walk || (ticks_pending != 8'hff));

    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            ticks_pending <= 8'd0;
        end else if (tick_counted && !start_walk) begin
            ticks_pending <= ticks_pending + 8'd1;
        end else if (!tick && start_walk) begin
            ticks_pending <= ticks_pending - 8'd1;
        end
    end

    // Keep the slot of the last tick, which is now plus the ticks held
    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            tick_slot <= 8'd0;
        end else if (tick_counted) begin
            tick_slot <= tick_slot + 8'd1;
        end
    end

    // Choose the next job, alternating while walks and arms both wait
    assign job_free = (state == IDLE) && !walk_active;
    assign start_arm = job_free && arm_valid && (arm_turn || (ticks_pending == 8'd0));
    assign start_walk = job_free && (ticks_pending != 8'd0) && !start_arm;
    assign arm_ready = start_arm;

    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            arm_turn <= 1'b0;
        end else if (start_walk) begin
            arm_turn <= 1'b1;
        end else if (start_arm) begin
            arm_turn <= 1'b0;
        end
    end

    // Count the deadline from the last tick, past the slots still to walk
    // An arm taken while the walk trails lands that many slots further on,
    // and a deadline beyond 256 slots waits for whole turns of the wheel.
    assign arm_span = {1'b0, arm_usecs} + {9'd0, ticks_pending};
    assign whole_turns = 9'((arm_span - 17'd1) >> 8);

    // Entry finished: expired and accepted, or kept
    assign entry_done = (state == ENTRY_ACT) && ((rounds != 9'd0) || expiry_ready);

    assign expiry_valid = (state == ENTRY_ACT) && (rounds == 9'd0);
    assign expiry_queue = current;

    always_ff @(posedge clk) begin
        if (rst || walk_active) begin
            state <= IDLE;
            now <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_walk) begin
                        now <= now + 8'd1;
                        state <= WALK_HEAD;
                    end else if (start_arm) begin
                        state <= ARM_HEAD;
                    end
                end
                ARM_HEAD: begin
                    state <= IDLE;
                end
                WALK_HEAD: begin
                    if (head_read_data[8]) begin
                        state <= ENTRY_READ;
                    end else begin
                        state <= IDLE;
                    end
                end
                ENTRY_READ: begin
                    state <= ENTRY_DATA;
                end
                ENTRY_DATA: begin
                    state <= ENTRY_ACT;
                end
                ENTRY_ACT: begin
                    if (entry_done && next_valid) begin
                        state <= ENTRY_READ;
                    end else if (entry_done) begin
                        state <= WALK_END;
                    end
                end
                WALK_END: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Latch the request and the list state
    always_ff @(posedge clk) begin
        if (start_walk) begin
            slot <= now + 8'd1;
        end
        if (start_arm) begin
            slot <= tick_slot + arm_usecs[7:0];
            armed_queue <= arm_queue;
            armed_rounds <= whole_turns;
        end
        if (state == WALK_HEAD) begin
            current <= head_read_data[7:0];
        end
        if (state == ENTRY_DATA) begin
            next_valid <= link_read_data[17];
            rounds <= link_read_data[16:8];
            next_queue <= link_read_data[7:0];
        end
        if (entry_done) begin
            current <= next_queue;
        end
    end

    // Rebuild the slot list from the entries that stay
    always_ff @(posedge clk) begin
        if (rst || start_walk) begin
            kept_valid <= 1'b0;
            kept_head <= 8'd0;
        end else if (entry_done && (rounds != 9'd0)) begin
            kept_valid <= 1'b1;
            kept_head <= current;
        end
    end

    // Slot heads TW0: {valid, head}
    always_comb begin
        head_enable = 1'b0;
        head_write = 1'b0;
        head_addr = slot;
        head_write_data = 32'd0;
        if (walk_active) begin
            head_enable = 1'b1;
            head_write = 1'b1;
            head_addr = walk_addr;
        end else if (start_walk) begin
            head_enable = 1'b1;
            head_addr = now + 8'd1;
        end else if (start_arm) begin
            head_enable = 1'b1;
            head_addr = tick_slot + arm_usecs[7:0];
        end else if (state == ARM_HEAD) begin
            head_enable = 1'b1;
            head_write = 1'b1;
            head_write_data = {23'd0, 1'b1, armed_queue};
        end else if (state == WALK_END) begin
            head_enable = 1'b1;
            head_write = 1'b1;
            head_write_data = {23'd0, kept_valid, kept_head};
        end
    end

    // Queue links TW1: {next valid, rounds, next}, rounds nine bits wide
    always_comb begin
        link_enable = 1'b0;
        link_write = 1'b0;
        link_addr = current;
        link_write_data = 32'd0;
        if (walk_active) begin
            link_enable = 1'b1;
            link_write = 1'b1;
            link_addr = walk_addr;
        end else if (state == ARM_HEAD) begin
            link_enable = 1'b1;
            link_write = 1'b1;
            link_addr = armed_queue;
            link_write_data = {14'd0, head_read_data[8], armed_rounds, head_read_data[7:0]};
        end else if (state == ENTRY_READ) begin
            link_enable = 1'b1;
        end else if (entry_done && (rounds != 9'd0)) begin
            link_enable = 1'b1;
            link_write = 1'b1;
            link_write_data = {14'd0, kept_valid, rounds - 9'd1, kept_head};
        end
    end

    rxp_sram_256x32 u_slot_head (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (head_enable),
        .write      (head_write),
        .addr       (head_addr),
        .write_data (head_write_data),
        .read_data  (head_read_data)
    );

    rxp_sram_256x32 u_queue_link (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (link_enable),
        .write      (link_write),
        .addr       (link_addr),
        .write_data (link_write_data),
        .read_data  (link_read_data)
    );

endmodule
