// Register interface and core reset walk

module rxp_regs (
    // clocks and synchronous resets
    input  logic          cfg_clk,
    input  logic          cfg_rst,
    input  logic          core_clk,
    input  logic          core_rst,
    input  logic          scan_en,

    // register interface, before the reset gating in the top
    input  logic [15:0]   s_axil_awaddr,
    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    output logic [1:0]    s_axil_bresp,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    input  logic [15:0]   s_axil_araddr,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,

    // configuration read directly by the core (queue enables and ring sizes on core_clk, the rest on cfg_clk)
    output logic [255:0]  cfg_queue_enable,
    // Each queue's ring size is written from its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    output logic [1023:0] cfg_ring_size_log2,
    /* verilator lint_on MULTIDRIVEN */
    output logic [8:0]    cfg_queue_count,
    output logic [6:0]    cfg_buffer_limit,
    output logic [15:0]   cfg_buffer_wait,
    output logic [15:0]   cfg_tick_cycles,
    output logic [8:0]    cfg_pool_low,

    // queue status from the core
    input  logic          overflow_event,
    input  logic          drop_event,
    output logic [7:0]    status_queue,
    input  logic          status_busy_cache,
    input  logic          status_busy_ingress,
    input  logic          status_busy_context,
    input  logic          status_busy_coalesce,

    // core reset walk
    output logic          walk_active,
    output logic [7:0]    walk_addr,
    output logic          core_ready,

    // table access on core_clk, answered by the owner of the selected table
    output logic          table_valid,
    output logic          table_write,
    output logic [2:0]    table_select,
    output logic [7:0]    table_queue,
    output logic [63:0]   table_write_data,
    input  logic          table_done,
    input  logic [63:0]   table_read_data
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;
    localparam logic [31:0] ID_VALUE = 32'h5258_5002;

    // cfg_clk cycles from driving status_queue to sampling the busy inputs
    localparam logic [2:0] STATUS_WAIT = 3'd4;

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_TABLE,
        ENGINE_STATUS
    } engine_state_t;

    // Decoded address, worked out when the address is captured
    typedef struct packed {
        logic       registers;
        logic       queues;
        logic       wide;
        logic       table_access;
        logic       mapped;
        logic       high;
        logic [7:0] index;
        logic [2:0] select;
    } decode_t;

    function automatic decode_t decode_address(input logic [15:2] addr);
        decode_t result;
        logic    params;
        result.registers = 1'b0;
        result.queues = 1'b0;
        result.wide = 1'b0;
        params = 1'b0;
        unique case (addr[15:12])
            4'h0: begin
                result.registers = (addr[11:10] == 2'b00) && (addr[9:2] <= 8'd6);
                result.queues = addr[11:10] == 2'b01;
            end
            4'h1, 4'h2, 4'h3, 4'h4: begin
                result.wide = ~addr[11];
            end
            4'h5: begin
                params = addr[11:10] == 2'b00;
            end
            default: begin
            end
        endcase
        result.table_access = result.wide | params;
        result.mapped = result.registers | result.queues | result.table_access;
        result.high = result.wide & addr[2];
        result.index = result.wide ? addr[10:3] : addr[9:2];
        result.select = addr[14:12] - 3'd1;
        return result;
    endfunction

    // Core reset walk
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            walk_active <= 1'b0;
            walk_addr <= 8'd0;
            core_ready <= 1'b0;
        end else if (walk_active) begin
            walk_addr <= walk_addr + 8'd1;
            if (walk_addr == 8'd255) begin
                walk_active <= 1'b0;
                core_ready <= 1'b1;
            end
        end else if (!core_ready) begin
            walk_active <= 1'b1;
        end
    end

    // Table bridge, core side
    // The request is a cfg_clk level sampled on core_clk, which the common timing of the two clocks allows.
    logic        table_request;
    logic        table_pending;
    logic        table_ack;
    logic        table_start;
    logic [63:0] table_result;

    // Serve no request left over from before a short core reset
    assign table_start = table_request & ~table_pending & ~table_ack & core_ready;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            table_valid <= 1'b0;
            table_pending <= 1'b0;
            table_ack <= 1'b0;
        end else begin
            table_valid <= table_start;
            if (table_start) begin
                table_pending <= 1'b1;
            end else if (table_done) begin
                table_pending <= 1'b0;
            end
            if (table_pending && table_done) begin
                table_ack <= 1'b1;
            end else if (!table_request) begin
                table_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (table_pending && table_done) begin
            table_result <= table_read_data;
        end
    end

    // Stretch overflow and drop pulses
    // A one-cycle core_clk pulse may fall between two cfg_clk edges, so it is held for two core cycles.
    logic [1:0] overflow_stretch;
    logic [1:0] drop_stretch;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            overflow_stretch <= 2'b00;
        end else begin
            overflow_stretch <= {overflow_stretch[0], overflow_event};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            drop_stretch <= 2'b00;
        end else begin
            drop_stretch <= {drop_stretch[0], drop_event};
        end
    end

    // Address and data capture
    logic        write_addr_held;
    logic [4:2]  write_addr;
    decode_t     write_decode;
    logic        write_data_held;
    logic [31:0] write_data;
    logic        write_strb_any;
    logic        read_addr_held;
    logic [4:2]  read_addr;
    decode_t     read_decode;
    logic        write_finish;
    logic        read_finish;

    assign s_axil_awready = ~write_addr_held & ~cfg_rst;
    assign s_axil_wready = ~write_data_held & ~cfg_rst;
    assign s_axil_arready = ~read_addr_held & ~cfg_rst;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            write_addr_held <= 1'b0;
            write_data_held <= 1'b0;
            read_addr_held <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                write_addr_held <= 1'b1;
            end else if (write_finish) begin
                write_addr_held <= 1'b0;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                write_data_held <= 1'b1;
            end else if (write_finish) begin
                write_data_held <= 1'b0;
            end
            if (s_axil_arvalid && s_axil_arready) begin
                read_addr_held <= 1'b1;
            end else if (read_finish) begin
                read_addr_held <= 1'b0;
            end
        end
    end

    // Ignore the byte offset of word accesses
    logic unused_byte_offset;

    assign unused_byte_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    always_ff @(posedge cfg_clk) begin
        if (s_axil_awvalid && s_axil_awready) begin
            write_addr <= s_axil_awaddr[4:2];
            write_decode <= decode_address(s_axil_awaddr[15:2]);
        end
        if (s_axil_wvalid && s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_strb_any <= |s_axil_wstrb;
        end
        if (s_axil_arvalid && s_axil_arready) begin
            read_addr <= s_axil_araddr[4:2];
            read_decode <= decode_address(s_axil_araddr[15:2]);
        end
    end

    // Choose the operation, writes first
    // An operation may start in a cycle of cfg_rst, since that reset clears every register that it sets. The
    // table request fields, which have no reset, and the core-side store are guarded.
    engine_state_t engine_state;
    logic          engine_write;
    logic          write_go;
    logic          read_go;
    logic          op_write;
    decode_t       op_decode;

    assign write_go = write_addr_held & write_data_held & ~s_axil_bvalid;
    assign read_go = read_addr_held & ~s_axil_rvalid;
    assign op_write = (engine_state == ENGINE_IDLE) ? write_go : engine_write;
    assign op_decode = op_write ? write_decode : read_decode;

    // Decoded operation
    logic       decode_register;
    logic       decode_queue;
    logic       decode_wide;
    logic       decode_table;
    logic       decode_mapped;
    logic       decode_high;
    logic [7:0] decode_index;
    logic [2:0] decode_select;

    assign decode_register = op_decode.registers;
    assign decode_queue = op_decode.queues;
    assign decode_wide = op_decode.wide;
    assign decode_table = op_decode.table_access;
    assign decode_mapped = op_decode.mapped;
    assign decode_high = op_decode.high;
    assign decode_index = op_decode.index;
    assign decode_select = op_decode.select;

    // Read values
    logic [31:0] status_value;
    logic [31:0] register_value;
    logic        queue_idle;
    logic [31:0] queue_value;
    logic        desc_overflow;
    logic        frame_drop;
    logic [31:0] read_high_hold;
    logic [31:0] write_low_hold;

    assign status_value = {29'd0, frame_drop, desc_overflow, core_ready};

    always_comb begin
        unique case (read_addr[4:2])
            3'd0: register_value = ID_VALUE;
            3'd1: register_value = status_value;
            3'd2: register_value = {23'd0, cfg_queue_count};
            3'd3: register_value = {25'd0, cfg_buffer_limit};
            3'd4: register_value = {16'd0, cfg_buffer_wait};
            3'd5: register_value = {16'd0, cfg_tick_cycles};
            default: register_value = {23'd0, cfg_pool_low};
        endcase
    end

    logic       queue_read_enable;
    logic [3:0] queue_read_size;

    assign queue_idle = ~queue_read_enable & ~status_busy_cache & ~status_busy_ingress & ~status_busy_context & ~status_busy_coalesce;
    assign queue_value = {23'd0, queue_idle, queue_read_size, 3'd0, queue_read_enable};

    // Operation engine
    // A table access waits while the bridge still finishes an earlier one, which a cfg_rst_n alone can leave behind.
    // A queue write waits while the core is in reset, because that reset would clear it.
    logic        table_busy;
    logic        start_table;
    logic        start_status;
    logic        finish;
    logic        store_register;
    logic        store_queue;
    logic        store_low;
    logic        store_high;
    logic [2:0]  status_count;

    assign table_busy = table_pending | table_ack;

    always_comb begin
        start_table = 1'b0;
        start_status = 1'b0;
        finish = 1'b0;
        store_register = 1'b0;
        store_queue = 1'b0;
        store_low = 1'b0;
        store_high = 1'b0;
        unique case (engine_state)
            ENGINE_IDLE: begin
                if (write_go || read_go) begin
                    if (!decode_mapped) begin
                        finish = 1'b1;
                    end else if (decode_table && !core_ready) begin
                        finish = 1'b1;
                    end else if (decode_register) begin
                        finish = 1'b1;
                        store_register = op_write & write_strb_any;
                    end else if (decode_queue && op_write) begin
                        finish = ~core_rst;
                        store_queue = write_strb_any;
                    end else if (decode_queue) begin
                        start_status = 1'b1;
                    end else if (decode_high && !op_write) begin
                        finish = 1'b1;
                    end else if (decode_wide && !decode_high && op_write) begin
                        finish = 1'b1;
                        store_low = write_strb_any;
                    end else if (op_write && !write_strb_any) begin
                        finish = 1'b1;
                    end else begin
                        start_table = ~table_busy;
                    end
                end
            end
            ENGINE_TABLE: begin
                if (!core_ready) begin
                    finish = 1'b1;
                end else if (table_ack) begin
                    finish = 1'b1;
                    store_high = decode_wide & ~op_write;
                end
            end
            default: begin
                if (status_count == 3'd0) begin
                    finish = 1'b1;
                end
            end
        endcase
    end

    assign write_finish = finish & op_write;
    assign read_finish = finish & ~op_write;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            engine_state <= ENGINE_IDLE;
            engine_write <= 1'b0;
            status_count <= 3'd0;
        end else if (start_table) begin
            engine_state <= ENGINE_TABLE;
            engine_write <= op_write;
        end else if (start_status) begin
            engine_state <= ENGINE_STATUS;
            engine_write <= 1'b0;
            status_count <= STATUS_WAIT - 3'd1;
        end else if (finish) begin
            engine_state <= ENGINE_IDLE;
        end else if (engine_state == ENGINE_STATUS) begin
            status_count <= status_count - 3'd1;
        end
    end

    // Table bridge, cfg side
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            table_request <= 1'b0;
        end else if (start_table) begin
            table_request <= 1'b1;
        end else if (finish) begin
            table_request <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (start_table && !cfg_rst) begin
            table_write <= op_write;
            table_select <= decode_select;
            table_queue <= decode_index;
            if (decode_wide) begin
                table_write_data <= {write_data, write_low_hold};
            end else begin
                table_write_data <= {32'd0, write_data};
            end
        end
    end

    // Low and high word holding
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            write_low_hold <= 32'd0;
            read_high_hold <= 32'd0;
        end else begin
            if (store_low) begin
                write_low_hold <= write_data;
            end
            if (store_high) begin
                read_high_hold <= table_result[63:32];
            end
        end
    end

    // Status queue for the idle bit
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            status_queue <= 8'd0;
        end else if (start_status) begin
            status_queue <= decode_index;
        end
    end

    // Responses of the operation, from the decode of each address
    // Only the engine state chooses among them; the finishing condition stays off these data paths.
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;

    always_comb begin
        write_response = RESP_OKAY;
        if (engine_state == ENGINE_IDLE) begin
            if (!write_decode.mapped) begin
                write_response = RESP_DECERR;
            end else if (write_decode.table_access && !core_ready) begin
                write_response = RESP_SLVERR;
            end
        end else if (!core_ready) begin
            write_response = RESP_SLVERR;
        end
    end

    always_comb begin
        read_response = RESP_OKAY;
        read_value = 32'd0;
        unique case (engine_state)
            ENGINE_IDLE: begin
                if (!read_decode.mapped) begin
                    read_response = RESP_DECERR;
                end else if (read_decode.table_access && !core_ready) begin
                    read_response = RESP_SLVERR;
                end else if (read_decode.registers) begin
                    read_value = register_value;
                end else if (read_decode.high) begin
                    read_value = read_high_hold;
                end
            end
            ENGINE_TABLE: begin
                if (!core_ready) begin
                    read_response = RESP_SLVERR;
                end else begin
                    read_value = table_result[31:0];
                end
            end
            default: begin
                read_value = queue_value;
            end
        endcase
    end

    // Responses
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            if (write_finish) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
            if (read_finish) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    // Response data follow the pending operation while no response is held, so that the value of the
    // finishing cycle is the one returned; valid alone is reset
    always_ff @(posedge cfg_clk) begin
        if (!s_axil_bvalid) begin
            s_axil_bresp <= write_response;
        end
        if (!s_axil_rvalid) begin
            s_axil_rresp <= read_response;
            s_axil_rdata <= read_value;
        end
    end

    // Global registers
    logic overflow_clear;
    logic drop_clear;

    assign overflow_clear = store_register & (write_addr[4:2] == 3'd1) & write_data[1];
    assign drop_clear = store_register & (write_addr[4:2] == 3'd1) & write_data[2];

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_queue_count <= 9'd256;
            cfg_buffer_limit <= 7'd32;
            cfg_buffer_wait <= 16'd4096;
            cfg_tick_cycles <= 16'd1062;
            cfg_pool_low <= 9'd96;
        end else if (store_register) begin
            unique case (write_addr[4:2])
                3'd2: cfg_queue_count <= write_data[8:0];
                3'd3: begin
                    if (write_data >= 32'd1 && write_data <= 32'd64) begin
                        cfg_buffer_limit <= write_data[6:0];
                    end
                end
                3'd4: cfg_buffer_wait <= write_data[15:0];
                3'd5: cfg_tick_cycles <= write_data[15:0];
                3'd6: cfg_pool_low <= write_data[8:0];
                default: begin
                end
            endcase
        end
    end

    // Sticky descriptor overflow, set wins over clear
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            desc_overflow <= 1'b0;
        end else if (|overflow_stretch) begin
            desc_overflow <= 1'b1;
        end else if (overflow_clear) begin
            desc_overflow <= 1'b0;
        end
    end

    // Sticky frame drop, set wins over clear
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            frame_drop <= 1'b0;
        end else if (|drop_stretch) begin
            frame_drop <= 1'b1;
        end else if (drop_clear) begin
            frame_drop <= 1'b0;
        end
    end

    // Per-queue registers on core_clk
    // The 1,280 per-queue flip-flops sit on core_clk so that they fill the core_clk scan chains. The store
    // decode from the cfg_clk engine is registered in the core domain first and written a core cycle later.
    // A store lasts one cfg_clk cycle, so it is registered twice and writes the same value twice.
    logic         store_valid;
    logic [7:0]   queue_index;
    logic         store_enable;
    logic [3:0]   store_size;
    logic         enable_clear;
    logic [15:0]  index_high;
    logic [15:0]  index_low;
    logic [255:0] queue_select;
    logic [255:0] queue_store;
    logic [255:0] size_clk;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            store_valid <= 1'b0;
        end else begin
            store_valid <= store_queue & ~cfg_rst;
        end
    end

    // The index also addresses the status read, which holds it for the whole status wait
    always_ff @(posedge core_clk) begin
        queue_index <= decode_index;
        store_enable <= write_data[0];
        store_size <= write_data[7:4];
    end

    always_ff @(posedge core_clk) begin
        enable_clear <= cfg_rst | core_rst;
    end

    // Decode the queue index in two halves
    always_comb begin
        for (int i = 0; i < 16; i++) begin
            index_high[i] = queue_index[7:4] == 4'(i);
            index_low[i] = queue_index[3:0] == 4'(i);
        end
        for (int q = 0; q < 256; q++) begin
            queue_select[q] = index_high[q / 16] & index_low[q % 16];
            queue_store[q] = queue_select[q] & store_valid;
        end
    end

    // Queue enables, cleared by either reset
    always_ff @(posedge core_clk) begin
        for (int q = 0; q < 256; q++) begin
            if (core_rst || enable_clear) begin
                cfg_queue_enable[q] <= 1'b0;
            end else if (queue_store[q]) begin
                cfg_queue_enable[q] <= store_enable;
            end
        end
    end

    // Ring sizes, cleared by the core reset alone, one gated bank per queue
    // Used-ring writes still in flight after a cfg_rst_n alone need the size of their queue.
    for (genvar q = 0; q < 256; q++) begin : g_size
        logic size_load;

        assign size_load = queue_store[q] | core_rst;

        rxp_clock_gate u_size_gate (
            .clk       (core_clk),
            .enable    (size_load),
            .scan_en   (scan_en),
            .gated_clk (size_clk[q])
        );

        always_ff @(posedge size_clk[q]) begin
            if (core_rst) begin
                cfg_ring_size_log2[4*q +: 4] <= 4'd0;
            end else begin
                cfg_ring_size_log2[4*q +: 4] <= store_size;
            end
        end
    end

    // Read the selected queue for the status read
    always_ff @(posedge core_clk) begin
        queue_read_enable <= |(queue_select & cfg_queue_enable);
        for (int b = 0; b < 4; b++) begin
            logic size_bit;
            size_bit = 1'b0;
            for (int q = 0; q < 256; q++) begin
                size_bit = size_bit | queue_select[q] & cfg_ring_size_log2[4*q + b];
            end
            queue_read_size[b] <= size_bit;
        end
    end

endmodule
