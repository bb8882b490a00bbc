// =============================================================================
// xstate_tb.sv : unknown payload must not reach control outputs
// =============================================================================

`timescale 1ns/1ps

module xstate_tb;

    localparam int STOPS         = 8;
    localparam int TAGS          = 8;
    localparam int BEATS         = STOPS * TAGS * 2;
    localparam int QUEUE_DEPTH   = 64;
    localparam int TRAFFIC_CYCLES = 500;

    localparam logic [11:0] ADDR_ID      = 12'h000;
    localparam logic [11:0] ADDR_CTRL    = 12'h004;
    localparam logic [11:0] ADDR_STATUS  = 12'h020;
    localparam logic [11:0] ADDR_UNUSED  = 12'h400;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    logic fclk   = 1'b0;
    logic pclk   = 1'b0;
    logic frst_n = 1'b0;
    logic prst_n = 1'b0;

    always begin
        #0.455 fclk = 1'b1;
        #0.454 fclk = 1'b0;
    end

    initial begin
        #1.3;
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    end

    // =========================================================================
    // Device under test
    // =========================================================================

    logic [7:0]    slice_valid = '0;
    logic [23:0]   slice_dest  = 'x;
    logic [55:0]   slice_tag   = 'x;
    logic [7:0]    slice_beat  = 'x;
    logic [2047:0] slice_data  = 'x;
    logic [7:0]    slice_ready;
    logic [7:0]    client_valid;
    logic [55:0]   client_tag;
    logic [7:0]    client_beat;
    logic [2047:0] client_data;
    logic [7:0]    client_ready = '1;
    logic [7:0]    client_credit_valid;
    logic [55:0]   client_credit_tag;

    logic          apb_psel    = 1'b0;
    logic          apb_penable = 1'b0;
    logic          apb_pwrite  = 1'bx;
    logic [11:0]   apb_paddr   = 'x;
    logic [31:0]   apb_pwdata  = 'x;
    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;

    logic          scan_en = 1'b0;
    logic [33:0]   scan_in = 'x;
    logic [33:0]   scan_out;

    ring_fabric dut (
        .fclk                (fclk),
        .frst_n              (frst_n),
        .pclk                (pclk),
        .prst_n              (prst_n),
        .slice_valid         (slice_valid),
        .slice_dest          (slice_dest),
        .slice_tag           (slice_tag),
        .slice_beat          (slice_beat),
        .slice_data          (slice_data),
        .slice_ready         (slice_ready),
        .client_valid        (client_valid),
        .client_tag          (client_tag),
        .client_beat         (client_beat),
        .client_data         (client_data),
        .client_ready        (client_ready),
        .client_credit_valid (client_credit_valid),
        .client_credit_tag   (client_credit_tag),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // =========================================================================
    // Beat queues
    // =========================================================================

    // Every client takes tags 0 to TAGS-1. The two beats of a tag come from
    // different slices, spread so that every slice serves every distance.
    logic [2:0] queue_client [STOPS][QUEUE_DEPTH];
    logic [6:0] queue_tag    [STOPS][QUEUE_DEPTH];
    logic       queue_beat   [STOPS][QUEUE_DEPTH];
    int         queue_length [STOPS];
    int         queue_head   [STOPS];
    bit         presenting   [STOPS];

    initial begin
        int slice;
        for (int k = 0; k < STOPS; k++) begin
            queue_length[k] = 0;
            queue_head[k]   = 0;
            presenting[k]   = 1'b0;
        end
        for (int t = 0; t < TAGS; t++) begin
            for (int c = 0; c < STOPS; c++) begin
                for (int b = 0; b < 2; b++) begin
                    slice = (c + 3 * t + 5 * b) % STOPS;
                    queue_client[slice][queue_length[slice]] = 3'(c);
                    queue_tag[slice][queue_length[slice]]    = 7'(t);
                    queue_beat[slice][queue_length[slice]]   = b[0];
                    queue_length[slice]++;
                end
            end
        end
    end

    // =========================================================================
    // Traffic
    // =========================================================================

    logic [31:0] random_state = 32'h1D87_2B41;
    bit          traffic_on   = 1'b0;
    int          beats_sent      = 0;
    int          beats_delivered = 0;
    int          credits         = 0;
    int          unknown_payload = 0;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    // Handshakes as seen at the edge
    always @(posedge fclk) begin
        for (int k = 0; k < STOPS; k++) begin
            if (slice_valid[k] === 1'b1 && slice_ready[k] === 1'b1) begin
                presenting[k] = 1'b0;
                queue_head[k]++;
                beats_sent++;
            end
            if (client_valid[k] === 1'b1 && client_ready[k] === 1'b1) begin
                beats_delivered++;
                unknown_payload += $isunknown(client_data[k * 256 +: 256]) ? 1 : 0;
            end
            if (client_credit_valid[k] === 1'b1) begin
                credits++;
            end
        end
    end

    // Drive in the low phase. A beat is held until it is taken. Data is
    // unknown on every beat, and the header fields whenever valid is low.
    always @(negedge fclk) begin
        if (traffic_on) begin
            random_state = next_random(random_state);
            for (int k = 0; k < STOPS; k++) begin
                client_ready[k] = random_state[k] | random_state[k + 8];
                if (presenting[k]) begin
                    continue;
                end
                if (queue_head[k] < queue_length[k] && random_state[k + 16]) begin
                    presenting[k]            = 1'b1;
                    slice_valid[k]           = 1'b1;
                    slice_dest[k * 3 +: 3]   = queue_client[k][queue_head[k]];
                    slice_tag[k * 7 +: 7]    = queue_tag[k][queue_head[k]];
                    slice_beat[k]            = queue_beat[k][queue_head[k]];
                end else begin
                    slice_valid[k]           = 1'b0;
                    slice_dest[k * 3 +: 3]   = 'x;
                    slice_tag[k * 7 +: 7]    = 'x;
                    slice_beat[k]            = 1'bx;
                end
            end
        end
    end

    // =========================================================================
    // APB
    // =========================================================================

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        apb_psel    = 1'b1;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write ? data : 'x;
        @(negedge pclk);
        apb_penable = 1'b1;
        @(negedge pclk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'bx;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;
    endtask

    // =========================================================================
    // Unknown-value monitor
    // =========================================================================

    // A domain is judged from the third rising edge of its clock after its
    // reset falls, when the reset has taken effect.
    int  fclk_edges = 0;
    int  pclk_edges = 0;
    int  fclk_cycles = 0;
    int  pclk_cycles = 0;

    string names [6] = '{"slice_ready", "client_valid", "client_credit_valid",
                         "apb_pready", "apb_pslverr", "scan_out"};
    int    unknown_cycles [6] = '{0, 0, 0, 0, 0, 0};
    int    first_cycle    [6] = '{-1, -1, -1, -1, -1, -1};
    string first_value    [6];

    always @(posedge fclk) fclk_edges++;
    always @(posedge pclk) pclk_edges++;

    function automatic void note(input int index, input bit unknown, input int cycle, input string value);
        if (unknown) begin
            unknown_cycles[index]++;
            if (first_cycle[index] < 0) begin
                first_cycle[index] = cycle;
                first_value[index] = value;
            end
        end
    endfunction

    always @(negedge fclk) begin
        if (fclk_edges >= 4) begin
            note(0, $isunknown(slice_ready), fclk_cycles, $sformatf("%b", slice_ready));
            note(1, $isunknown(client_valid), fclk_cycles, $sformatf("%b", client_valid));
            note(2, $isunknown(client_credit_valid), fclk_cycles, $sformatf("%b", client_credit_valid));
            note(5, $isunknown(scan_out), fclk_cycles, $sformatf("%b", scan_out));
            fclk_cycles++;
        end
    end

    always @(negedge pclk) begin
        if (pclk_edges >= 3) begin
            note(3, $isunknown(apb_pready), pclk_cycles, $sformatf("%b", apb_pready));
            note(4, $isunknown(apb_pslverr), pclk_cycles, $sformatf("%b", apb_pslverr));
            pclk_cycles++;
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    int passed = 0;
    int failed = 0;

    function automatic void item(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS  %-20s %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %-20s %s", name, detail);
        end
    endfunction

    initial begin
        #30.0 frst_n = 1'b1;
    end

    initial begin
        #60.0 prst_n = 1'b1;
    end

    // APB accesses run beside the traffic, with injection off for a while
    initial begin
        wait (prst_n);
        repeat (3) @(posedge pclk);
        apb_access(1'b0, ADDR_ID, '0);
        apb_access(1'b0, ADDR_UNUSED, '0);
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0000);
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0001);
        apb_access(1'b1, ADDR_STATUS, 32'h0000_000F);
        apb_access(1'b0, ADDR_STATUS, '0);
    end

    initial begin
        string detail;
        wait (frst_n);
        repeat (3) @(posedge fclk);
        traffic_on = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge fclk);
        traffic_on = 1'b0;
        @(negedge fclk);

        for (int i = 0; i < 6; i++) begin
            if (unknown_cycles[i] == 0) begin
                detail = "never X or Z";
            end else begin
                detail = $sformatf("X or Z in %0d cycles, first at cycle %0d as %s",
                                   unknown_cycles[i], first_cycle[i], first_value[i]);
            end
            item(names[i], unknown_cycles[i] == 0, detail);
        end
        item("monitored_cycles", fclk_cycles > TRAFFIC_CYCLES && pclk_cycles > 40,
             $sformatf("%0d fclk and %0d pclk cycles after reset took effect", fclk_cycles, pclk_cycles));
        item("beats_sent", beats_sent == BEATS, $sformatf("%0d of %0d", beats_sent, BEATS));
        item("beats_delivered", beats_delivered == BEATS, $sformatf("%0d of %0d", beats_delivered, BEATS));
        item("credits", credits == BEATS / 2, $sformatf("%0d of %0d", credits, BEATS / 2));

        // The unknown slice data must reach the clients, or the run proves nothing
        item("unknown_payload", unknown_payload == beats_delivered && beats_delivered > 0,
             $sformatf("%0d of %0d delivered beats carried unknown data", unknown_payload, beats_delivered));

        $display("xstate: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
