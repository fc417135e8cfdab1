// Four-state reset check
`timescale 1ps / 100fs

module xcheck_tb;

    localparam realtime CORE_HALF_PERIOD = 470.5;
    localparam int CORE_RESET_CYCLES = 4;
    localparam int CFG_RESET_CYCLES = 4;
    localparam int WALK_CYCLES = 256;
    localparam int READY_MARGIN = 64;
    localparam int CONTROL_COUNT = 10;
    localparam int REPORT_LIMIT = 10;
    localparam int PROGRESS_INTERVAL = 128;
    localparam int TRAFFIC_QUEUE = 3;
    localparam int DISABLED_QUEUE = 9;
    localparam int TRAFFIC_FRAMES = 4;
    localparam int TRAFFIC_LIMIT = 3000;
    localparam int TAIL_CYCLES = 200;
    localparam int HANDSHAKE_LIMIT = 100;
    localparam logic [31:0] ID_VALUE = 32'h5258_5002;
    localparam logic [63:0] RING_BASE = 64'h0000_0040_0000_1000;
    localparam logic [63:0] BUFFER_BASE = 64'h0000_0080_0000_0000;

    `include "senlis_rxp_instance.svh"

    // Control outputs under check
    logic [CONTROL_COUNT-1:0] control;

    assign control = {s_axis_tready, desc_ready, desc_credit_valid, dma_wr_valid, ntf_valid,
                      s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

    function automatic string control_name(input int index);
        case (index)
            9: return "s_axis_tready";
            8: return "desc_ready";
            7: return "desc_credit_valid";
            6: return "dma_wr_valid";
            5: return "ntf_valid";
            4: return "s_axil_awready";
            3: return "s_axil_wready";
            2: return "s_axil_bvalid";
            1: return "s_axil_arready";
            default: return "s_axil_rvalid";
        endcase
    endfunction

    // Clocks from time 0
    // cfg_clk toggles on every core_clk rising edge, so its rising edges fall on every second one.
    initial begin
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(CORE_HALF_PERIOD);
            core_clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(CORE_HALF_PERIOD);
            core_clk = 1'b0;
        end
    end

    // Count core_clk rising edges
    int cycle;

    initial begin
        cycle = 0;
        forever begin
            @(posedge core_clk);
            cycle = cycle + 1;
        end
    end

    // Drive the inputs from time 0
    // A partner's ready may take any value while no valid is raised, so by default it stays unknown.
    logic [7:0] ready_mode;
    logic       ready_level;

    initial begin
        $timeformat(-12, 1, " ps", 0);
        if (!$value$plusargs("ready=%s", ready_mode)) begin
            ready_mode = "x";
        end
        case (ready_mode)
            "x": ready_level = 1'bx;
            "0": ready_level = 1'b0;
            "1": ready_level = 1'b1;
            default: $fatal(1, "xcheck: +ready=%s is not x, 0 or 1", ready_mode);
        endcase

        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = 'x;

        s_axis_tdata = 'x;
        s_axis_tkeep = 'x;
        s_axis_tlast = 1'bx;
        s_axis_tuser = 'x;
        s_axis_tvalid = 1'b0;

        desc_data = 'x;
        desc_queue = 'x;
        desc_id = 'x;
        desc_valid = 1'b0;

        s_axil_awaddr = 'x;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        s_axil_wvalid = 1'b0;
        s_axil_araddr = 'x;
        s_axil_arvalid = 1'b0;

        dma_wr_ready = ready_level;
        ntf_ready = ready_level;
        s_axil_bready = ready_level;
        s_axil_rready = ready_level;
        $display("xcheck: resets asserted from time 0, data inputs X, valid inputs low, ready inputs %s", ready_mode);
        $display("xcheck: core_clk %0.1f ps, cfg_clk %0.1f ps", 2.0 * CORE_HALF_PERIOD, 4.0 * CORE_HALF_PERIOD);
    end

    // Check every cycle once both resets have met a rising edge
    int checked_cycles;
    int failures;
    int unknown_count [CONTROL_COUNT];
    int first_unknown [CONTROL_COUNT];
    int first_high [CONTROL_COUNT];

    initial begin
        checked_cycles = 0;
        failures = 0;
        for (int index = 0; index < CONTROL_COUNT; index++) begin
            unknown_count[index] = 0;
            first_unknown[index] = -1;
            first_high[index] = -1;
        end
    end

    always @(negedge core_clk) begin
        if (cycle >= 1) begin
            for (int index = 0; index < CONTROL_COUNT; index++) begin
                if ($isunknown(control[index])) begin
                    unknown_count[index] = unknown_count[index] + 1;
                    if (first_unknown[index] < 0) begin
                        first_unknown[index] = cycle;
                    end
                    failures = failures + 1;
                    if (failures <= REPORT_LIMIT) begin
                        $display("xcheck: cycle %0d (%0t): %s is %b", cycle, $realtime, control_name(index), control[index]);
                    end
                end else if (control[index] && first_high[index] < 0) begin
                    first_high[index] = cycle;
                end
            end
            checked_cycles = checked_cycles + 1;
            if (cycle % PROGRESS_INTERVAL == 0) begin
                $display("xcheck: cycle %0d, controls %b, %0d unknown samples so far", cycle, control, failures);
            end
        end
    end

    // Release the resets at their minimum lengths
    int core_release_cycle;

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        $display("xcheck: core_rst_n released after %0d core_clk cycles (cycle %0d)", CORE_RESET_CYCLES, cycle);
    end

    initial begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge core_clk);
        cfg_rst_n = 1'b1;
        $display("xcheck: cfg_rst_n released after %0d cfg_clk cycles (cycle %0d)", CFG_RESET_CYCLES, cycle);
    end

    // Count the handshakes of the traffic
    // Both sides are sampled at the falling edge before the rising edge that takes them. A cfg_clk rising edge
    // follows every core_clk falling edge at which cfg_clk is low.
    int dma_writes;
    int notifications;
    int credits;
    int traffic_errors;

    initial begin
        dma_writes = 0;
        notifications = 0;
        credits = 0;
        traffic_errors = 0;
    end

    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1) begin
            if (dma_wr_valid === 1'b1 && dma_wr_ready === 1'b1) begin
                dma_writes = dma_writes + 1;
            end
            if (ntf_valid === 1'b1 && ntf_ready === 1'b1) begin
                notifications = notifications + 1;
            end
            if (desc_credit_valid === 1'b1) begin
                credits = credits + 1;
            end
        end
    end

    // Every step returns at once after the first error, since a stuck handshake would hold every later one
    task automatic traffic_error(input string message);
        traffic_errors = traffic_errors + 1;
        $display("xcheck: cycle %0d (%0t): traffic: %s", cycle, $realtime, message);
    endtask

    // Step to the core_clk falling edge just before the next cfg_clk rising edge
    task automatic before_cfg_edge();
        @(negedge core_clk);
        while (cfg_clk !== 1'b0) begin
            @(negedge core_clk);
        end
    endtask

    // Take the response of a register access, with bready and rready high
    task automatic register_response(input bit write, output logic [31:0] data, output logic [1:0] response);
        int waited;
        waited = 0;
        data = 'x;
        response = 'x;
        forever begin
            #1;
            if (write && s_axil_bvalid === 1'b1) begin
                response = s_axil_bresp;
                break;
            end
            if (!write && s_axil_rvalid === 1'b1) begin
                response = s_axil_rresp;
                data = s_axil_rdata;
                break;
            end
            waited = waited + 1;
            if (waited > HANDSHAKE_LIMIT) begin
                traffic_error($sformatf("no %s response", write ? "write" : "read"));
                break;
            end
            before_cfg_edge();
        end
        before_cfg_edge();
    endtask

    task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
        bit          address_done;
        bit          data_done;
        int          waited;
        logic [31:0] unused;
        logic [1:0]  response;
        if (traffic_errors != 0) begin
            return;
        end
        before_cfg_edge();
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        waited = 0;
        while (!(address_done && data_done) && waited <= HANDSHAKE_LIMIT) begin
            #1;
            if (s_axil_awvalid && s_axil_awready === 1'b1) begin
                address_done = 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready === 1'b1) begin
                data_done = 1'b1;
            end
            before_cfg_edge();
            if (address_done) begin
                s_axil_awvalid = 1'b0;
                s_axil_awaddr = 'x;
            end
            if (data_done) begin
                s_axil_wvalid = 1'b0;
                s_axil_wdata = 'x;
                s_axil_wstrb = 'x;
            end
            waited = waited + 1;
        end
        if (!(address_done && data_done)) begin
            traffic_error($sformatf("write to %h not taken", addr));
            return;
        end
        register_response(1'b1, unused, response);
        if (response !== 2'b00) begin
            traffic_error($sformatf("write to %h answered %b", addr, response));
        end
    endtask

    task automatic register_read(input logic [15:0] addr, output logic [31:0] data);
        bit         address_done;
        int         waited;
        logic [1:0] response;
        data = 'x;
        if (traffic_errors != 0) begin
            return;
        end
        before_cfg_edge();
        s_axil_araddr = addr;
        s_axil_arvalid = 1'b1;
        address_done = 1'b0;
        waited = 0;
        while (!address_done && waited <= HANDSHAKE_LIMIT) begin
            #1;
            if (s_axil_arready === 1'b1) begin
                address_done = 1'b1;
            end
            before_cfg_edge();
            if (address_done) begin
                s_axil_arvalid = 1'b0;
                s_axil_araddr = 'x;
            end
            waited = waited + 1;
        end
        if (!address_done) begin
            traffic_error($sformatf("read of %h not taken", addr));
            return;
        end
        register_response(1'b0, data, response);
        if (response !== 2'b00) begin
            traffic_error($sformatf("read of %h answered %b", addr, response));
        end
    endtask

    task automatic table_write(input logic [15:0] addr, input logic [63:0] value);
        register_write(addr, value[31:0]);
        register_write(addr + 16'd4, value[63:32]);
    endtask

    // One descriptor on the link
    task automatic post_descriptor(input logic [7:0] queue, input logic [63:0] address, input logic [15:0] id);
        int waited;
        if (traffic_errors != 0) begin
            return;
        end
        @(negedge core_clk);
        desc_data = {32'h0, 32'd2048, address};
        desc_queue = queue;
        desc_id = id;
        desc_valid = 1'b1;
        waited = 0;
        #1;
        while (desc_ready !== 1'b1 && waited <= HANDSHAKE_LIMIT) begin
            @(negedge core_clk);
            #1;
            waited = waited + 1;
        end
        if (desc_ready !== 1'b1) begin
            traffic_error($sformatf("descriptor for queue %0d not taken", queue));
        end
        @(negedge core_clk);
        desc_valid = 1'b0;
        desc_data = 'x;
        desc_queue = 'x;
        desc_id = 'x;
    endtask

    // One frame on the stream, with unknown bytes beyond tkeep
    task automatic send_frame(input logic [7:0] queue, input int length);
        int beats;
        int waited;
        if (traffic_errors != 0) begin
            return;
        end
        beats = (length + 31) / 32;
        for (int beat = 0; beat < beats; beat++) begin
            @(negedge core_clk);
            for (int lane = 0; lane < 32; lane++) begin
                if (beat * 32 + lane < length) begin
                    s_axis_tdata[8*lane +: 8] = 8'(beat * 32 + lane + queue);
                    s_axis_tkeep[lane] = 1'b1;
                end else begin
                    s_axis_tdata[8*lane +: 8] = 'x;
                    s_axis_tkeep[lane] = 1'b0;
                end
            end
            s_axis_tlast = (beat == beats - 1);
            s_axis_tuser = queue;
            s_axis_tvalid = 1'b1;
            waited = 0;
            #1;
            while (s_axis_tready !== 1'b1 && waited <= HANDSHAKE_LIMIT) begin
                @(negedge core_clk);
                #1;
                waited = waited + 1;
            end
            if (s_axis_tready !== 1'b1) begin
                traffic_error($sformatf("beat %0d of a frame for queue %0d not taken", beat, queue));
                break;
            end
        end
        @(negedge core_clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tkeep = 'x;
        s_axis_tlast = 1'bx;
        s_axis_tuser = 'x;
    endtask

    // Set up one queue, post its buffers and those of a disabled queue, send frames to both, read the counts
    task automatic run_traffic();
        logic [31:0] value;
        int          waited;
        int          lengths [TRAFFIC_FRAMES];

        // Partners ready from here on, since valids now rise
        dma_wr_ready = 1'b1;
        ntf_ready = 1'b1;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;

        // Register accesses
        $display("xcheck: traffic from cycle %0d: registers, then queue %0d with max_packets 1", cycle, TRAFFIC_QUEUE);
        register_read(16'h0000, value);
        if (value !== ID_VALUE) begin
            traffic_error($sformatf("ID reads %h", value));
        end
        waited = 0;
        do begin
            register_read(16'h0004, value);
            waited = waited + 1;
        end while (value[0] !== 1'b1 && waited < 20);
        if (value[0] !== 1'b1) begin
            traffic_error("STATUS.core_ready never read 1");
        end
        table_write(16'h1000 + 16'(8 * TRAFFIC_QUEUE), RING_BASE);
        table_write(16'h2000 + 16'(8 * TRAFFIC_QUEUE), 64'd0);
        table_write(16'h4000 + 16'(8 * TRAFFIC_QUEUE), 64'd0);
        register_write(16'h5000 + 16'(4 * TRAFFIC_QUEUE), 32'h0000_0001);
        register_write(16'h0400 + 16'(4 * TRAFFIC_QUEUE), 32'h0000_0041);
        register_read(16'h5000 + 16'(4 * TRAFFIC_QUEUE), value);
        if (value !== 32'h0000_0001) begin
            traffic_error($sformatf("PARAMS[%0d] reads %h", TRAFFIC_QUEUE, value));
        end

        // Descriptors, one of them for a disabled queue
        $display("xcheck: cycle %0d: %0d descriptors for queue %0d and one for disabled queue %0d", cycle,
                 TRAFFIC_FRAMES, TRAFFIC_QUEUE, DISABLED_QUEUE);
        for (int k = 0; k < TRAFFIC_FRAMES; k++) begin
            post_descriptor(8'(TRAFFIC_QUEUE), BUFFER_BASE + 64'(4096 * k) + 64'(7 * k), 16'(100 + k));
        end
        post_descriptor(8'(DISABLED_QUEUE), BUFFER_BASE + 64'h10_0000, 16'd7);

        // Frames, and one for the disabled queue between them
        lengths = '{40, 100, 33, 700};
        $display("xcheck: cycle %0d: %0d frames for queue %0d and one for queue %0d", cycle, TRAFFIC_FRAMES,
                 TRAFFIC_QUEUE, DISABLED_QUEUE);
        for (int k = 0; k < TRAFFIC_FRAMES; k++) begin
            send_frame(8'(TRAFFIC_QUEUE), lengths[k]);
            if (k == 1) begin
                send_frame(8'(DISABLED_QUEUE), 64);
            end
        end

        // Wait for every frame to be notified, then check the counters
        waited = 0;
        while (traffic_errors == 0 && notifications < TRAFFIC_FRAMES && waited < 2000) begin
            @(negedge core_clk);
            waited = waited + 1;
        end
        repeat (50) @(negedge core_clk);
        register_read(16'h3000 + 16'(8 * TRAFFIC_QUEUE), value);
        if (value !== TRAFFIC_FRAMES) begin
            traffic_error($sformatf("PS2[%0d] counts %0d frames delivered, expected %0d", TRAFFIC_QUEUE, value, TRAFFIC_FRAMES));
        end
        register_read(16'h3000 + 16'(8 * DISABLED_QUEUE), value);
        register_read(16'h3000 + 16'(8 * DISABLED_QUEUE) + 16'd4, value);
        if (value !== 32'd1) begin
            traffic_error($sformatf("PS2[%0d] counts %0d frames dropped, expected 1", DISABLED_QUEUE, value));
        end
        $display("xcheck: cycle %0d: traffic done, %0d DMA writes, %0d notifications, %0d credits returned", cycle,
                 dma_writes, notifications, credits);

        // Three writes per frame at least: a data line, its element and the used index
        if (dma_writes < 3 * TRAFFIC_FRAMES) begin
            traffic_error($sformatf("%0d DMA writes for %0d frames", dma_writes, TRAFFIC_FRAMES));
        end
        if (notifications < 1 || notifications > TRAFFIC_FRAMES) begin
            traffic_error($sformatf("%0d notifications for %0d frames at max_packets 1", notifications, TRAFFIC_FRAMES));
        end
        if (credits != TRAFFIC_FRAMES + 1) begin
            traffic_error($sformatf("%0d credits returned for %0d descriptors", credits, TRAFFIC_FRAMES + 1));
        end
    endtask

    // Run through the walk and the idle time after it
    int idle_cycles;
    int ready_limit;
    bit core_ready_seen;
    bit traffic_done;
    string unknown_text;
    string high_text;

    initial begin
        if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
            idle_cycles = 400;
        end

        // Wait for the table walk to end
        // The core is ready once s_axis_tready rises, since no frame is offered.
        wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1);
        ready_limit = core_release_cycle + WALK_CYCLES + READY_MARGIN;
        core_ready_seen = 1'b0;
        while (!core_ready_seen && cycle < ready_limit) begin
            @(negedge core_clk);
            #1;
            core_ready_seen = (s_axis_tready === 1'b1);
        end
        if (core_ready_seen) begin
            $display("xcheck: s_axis_tready rose at cycle %0d, %0d cycles after core_rst_n released", cycle, cycle - core_release_cycle);
        end else begin
            $display("xcheck: s_axis_tready still low %0d cycles after core_rst_n released", ready_limit - core_release_cycle);
        end

        // Idle
        $display("xcheck: idle for %0d cycles", idle_cycles);
        repeat (idle_cycles) @(negedge core_clk);
        #1;

        // Traffic, bounded so that a design that stops still reaches the summary
        traffic_done = 1'b0;
        if (core_ready_seen) begin
            fork
                begin
                    run_traffic();
                    traffic_done = 1'b1;
                end
                begin
                    repeat (TRAFFIC_LIMIT) @(negedge core_clk);
                end
            join_any
            disable fork;
            if (!traffic_done) begin
                traffic_error($sformatf("traffic not done within %0d cycles", TRAFFIC_LIMIT));
            end
            $display("xcheck: idle for %0d cycles after the traffic", TAIL_CYCLES);
            repeat (TAIL_CYCLES) @(negedge core_clk);
            #1;
        end

        // Summary
        $display("xcheck: %-18s %8s %14s %10s", "output", "unknown", "first unknown", "first high");
        for (int index = CONTROL_COUNT - 1; index >= 0; index--) begin
            unknown_text = "never";
            high_text = "never";
            if (first_unknown[index] >= 0) begin
                unknown_text = $sformatf("%0d", first_unknown[index]);
            end
            if (first_high[index] >= 0) begin
                high_text = $sformatf("%0d", first_high[index]);
            end
            $display("xcheck: %-18s %8d %14s %10s", control_name(index), unknown_count[index], unknown_text, high_text);
        end
        if (failures == 0 && core_ready_seen && traffic_errors == 0) begin
            $display("XCHECK PASS: %0d control outputs known in all %0d cycles after reset took effect, traffic included", CONTROL_COUNT, checked_cycles);
            $finish;
        end else if (failures == 0 && !core_ready_seen) begin
            $display("XCHECK FAIL: the core never became ready, so the cycles after the walk were not checked");
            $fatal(1);
        end else if (failures == 0) begin
            $display("XCHECK FAIL: %0d traffic errors, so the cycles with traffic were not all checked", traffic_errors);
            $fatal(1);
        end else begin
            $display("XCHECK FAIL: %0d unknown control samples in %0d cycles", failures, checked_cycles);
            $fatal(1);
        end
    end

endmodule
