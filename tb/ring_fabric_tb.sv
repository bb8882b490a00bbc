// =============================================================================
// ring_fabric_tb.sv : self-checking top-level testbench of ring_fabric
// =============================================================================

module ring_fabric_tb;

    // =========================================================================
    // Constants
    // =========================================================================

    localparam int STOPS = 8;
    localparam int TAGS  = 128;

    localparam logic [11:0] ADDR_ID     = 12'h000;
    localparam logic [11:0] ADDR_CTRL   = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h020;

    localparam logic [31:0] ID_VALUE    = 32'h534B_5246;
    localparam logic [31:0] CTRL_RESET  = 32'h0000_0001;
    localparam logic [31:0] CTRL_FIELDS = 32'h0000_FF01;
    localparam logic [31:0] STATUS_BUSY = 32'h0000_0100;

    // runs
    localparam int T_WORKLOAD     = 0;
    localparam int T_HOTSPOT      = 1;
    localparam int T_BACKPRESSURE = 2;
    localparam int T_READY_HIGH   = 3;
    localparam int T_FRESET       = 4;
    localparam int T_PRESET       = 5;
    localparam int T_APB          = 6;
    localparam int T_ERRORS       = 7;
    localparam int T_EJECT_INJECT = 8;
    localparam int T_DRAIN_RACE   = 9;
    localparam int T_STARVE       = 10;
    localparam int T_MODEL_CASES  = 11;

    // client ready modes
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STALLS = 2;

    // beats kept back from the slices when a tag is requested
    localparam int HOLD_NONE   = 0;
    localparam int HOLD_FIRST  = 1;
    localparam int HOLD_BEAT1  = 2;
    localparam int HOLD_STARVE = 3;
    localparam int HOLD_BOTH   = 4;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic    fclk = 1'b0;
    logic    pclk = 1'b0;
    real     fclk_period_ns = 0.909;
    realtime fclk_high_time = 0.454;
    realtime fclk_low_time  = 0.455;

    // The half periods are rounded to whole picoseconds, and the low half
    // takes the remainder, so the period is exact.
    initial begin
        if (!$value$plusargs("period_ns=%f", fclk_period_ns)) begin
            fclk_period_ns = 0.909;
        end
        fclk_high_time = $floor(fclk_period_ns * 500.0) / 1000.0;
        fclk_low_time  = fclk_period_ns - fclk_high_time;
        forever begin
            #(fclk_low_time);
            fclk = 1'b1;
            #(fclk_high_time);
            fclk = 1'b0;
        end
    end

    // pclk starts off the fclk grid to keep most edges apart
    initial begin
        #(1.3);
        forever begin
            #(5.0);
            pclk = 1'b1;
            #(5.0);
            pclk = 1'b0;
        end
    end

    // =========================================================================
    // Device under test
    // =========================================================================

    logic          frst_n = 1'b0;
    logic          prst_n = 1'b0;

    logic [7:0]    slice_valid_drive = '0;
    logic [23:0]   slice_dest_drive  = '0;
    logic [55:0]   slice_tag_drive   = '0;
    logic [7:0]    slice_beat_drive  = '0;
    logic [2047:0] slice_data_drive  = '0;
    logic [7:0]    client_ready_drive = '0;

    // mid-cycle inversion masks of the combinational-path probe
    logic [7:0]    probe_valid_mask = '0;
    logic [23:0]   probe_dest_mask  = '0;
    logic [7:0]    probe_ready_mask = '0;

    logic [7:0]    slice_valid;
    logic [23:0]   slice_dest;
    logic [55:0]   slice_tag;
    logic [7:0]    slice_beat;
    logic [2047:0] slice_data;
    logic [7:0]    slice_ready;
    logic [7:0]    client_valid;
    logic [55:0]   client_tag;
    logic [7:0]    client_beat;
    logic [2047:0] client_data;
    logic [7:0]    client_ready;
    logic [7:0]    client_credit_valid;
    logic [55:0]   client_credit_tag;

    logic          apb_psel    = 1'b0;
    logic          apb_penable = 1'b0;
    logic          apb_pwrite  = 1'b0;
    logic [11:0]   apb_paddr   = '0;
    logic [31:0]   apb_pwdata  = '0;
    logic [31:0]   apb_prdata;
    logic          apb_pready;
    logic          apb_pslverr;

    logic          scan_en = 1'b0;
    logic [33:0]   scan_in = '0;
    logic [33:0]   scan_out;

    assign slice_valid  = slice_valid_drive ^ probe_valid_mask;
    assign slice_dest   = slice_dest_drive ^ probe_dest_mask;
    assign slice_tag    = slice_tag_drive;
    assign slice_beat   = slice_beat_drive;
    assign slice_data   = slice_data_drive;
    assign client_ready = client_ready_drive ^ probe_ready_mask;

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
    // Bench state
    // =========================================================================

    typedef struct packed {
        logic [2:0] client;
        logic [6:0] tag;
        logic       beat;
    } beat_ref_t;

    string test_name = "workload";
    int    test_id   = T_WORKLOAD;
    int    seed      = 1;
    int    cycle     = 0;
    int    error_count = 0;
    int    watchdog_cycles = 40000;

    logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

    // traffic settings, changed by the run sequences
    bit         request_on = 1'b0;
    int         request_budget  [STOPS];
    int         max_outstanding [STOPS];
    logic [7:0] slice_mask      [STOPS];
    bit         split_beats = 1'b0;
    bit         same_slice = 1'b0;
    int         ready_spread = 0;
    int         slice_rate      [STOPS];
    int         pick_window = 1;
    int         ready_mode      [STOPS];
    int         ready_permille  [STOPS];
    int         hold_rule = HOLD_NONE;
    int         hold_sequence   [STOPS];
    bit         reset_burst = 1'b0;

    // scoreboard
    logic [255:0] expected_data   [STOPS][TAGS][2];
    bit           tag_outstanding [STOPS][TAGS];
    bit           beat_accepted   [STOPS][TAGS][2];
    int           accept_cycle    [STOPS][TAGS][2];
    int           request_count     [STOPS];
    int           deliver_count     [STOPS];
    int           outstanding_count [STOPS];
    bit           credit_due        [STOPS];
    logic [6:0]   credit_due_tag    [STOPS];
    bit           hold_pending      [STOPS];
    logic [6:0]   hold_tag          [STOPS];
    logic         hold_beat         [STOPS];
    logic [255:0] hold_data         [STOPS];

    // slice models
    beat_ref_t slice_queue [STOPS][$];
    beat_ref_t held_queue [$];
    bit        slice_busy    [STOPS];
    beat_ref_t slice_current [STOPS];

    // client models
    int        stall_left  [STOPS];
    bit        stall_state [STOPS];

    // statistics
    bit        window_on = 1'b0;
    int        window_cycles = 0;
    int        window_beats   [STOPS];
    int        window_accepts [STOPS];
    int        window_blocked [STOPS];
    int        window_empty   [STOPS];
    int        total_beats    [STOPS];
    int        total_accepts  [STOPS];

    // fclk and pclk reset tracking
    int        freset_low_edges  = 0;
    int        freset_high_edges = 0;
    int        preset_low_edges  = 0;
    int        preset_high_edges = 0;
    realtime   fclk_reset_entry_time = 0.0;

    // frst_n at the last five fclk edges, newest in bit 0
    logic [4:0] frst_samples = '0;

    // first slice_ready after an fclk reset
    bit        first_ready_seen [STOPS];
    bit        first_ready_valid [STOPS];

    // continuous delivery check (ready_high)
    bit        stream_armed [STOPS];
    int        stream_left  [STOPS];
    int        latency_start [STOPS];
    int        latency_beats [STOPS];
    int        latency_worst = 0;
    int        streams_done = 0;

    // drain race release
    int        race_queue [STOPS][$];
    int        race_delay [STOPS];

    // starvation watch
    bit        starve_watch = 1'b0;
    int        starve_victim = 1;
    int        starve_client = 4;
    int        starve_present_cycle = -1;
    int        starve_deliver_cycle = -1;
    string     starve_delays = "";

    // model scenarios: beats released at set cycles, deliveries signed
    typedef struct {
        int        start;
        int        slice;
        beat_ref_t entry;
    } scenario_beat_t;

    typedef int          stop_numbers_t    [STOPS];
    typedef logic [31:0] stop_signatures_t [STOPS];

    scenario_beat_t   scenario_beats [$];
    scenario_beat_t   waiting_beats  [$];
    bit               scenario_armed = 1'b0;
    bit               scenario_on    = 1'b0;
    int               scenario_cycle = 0;
    int               scenario_window = 0;
    logic [31:0]      scenario_state = 32'h1;
    stop_numbers_t    scenario_count;
    stop_numbers_t    scenario_first;
    stop_numbers_t    scenario_last;
    stop_signatures_t scenario_signature;

    // =========================================================================
    // Utilities
    // =========================================================================

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    function automatic logic [255:0] random_data();
        logic [255:0] value;
        for (int i = 0; i < 8; i++) begin
            value[i*32 +: 32] = random_word();
        end
        return value;
    endfunction

    function automatic void report_error(string message);
        error_count++;
        if (error_count <= 20) begin
            $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
        end
    endfunction

    function automatic int pick_from_mask(logic [7:0] mask);
        int count;
        int choice;
        count = 0;
        for (int s = 0; s < STOPS; s++) begin
            if (mask[s]) count++;
        end
        if (count == 0) return 0;
        choice = random_below(count);
        for (int s = 0; s < STOPS; s++) begin
            if (mask[s]) begin
                if (choice == 0) return s;
                choice--;
            end
        end
        return 0;
    endfunction

    function automatic int highest_lap(logic [31:0] status);
        if (status[3]) return 3;
        if (status[2]) return 2;
        if (status[1]) return 1;
        return 0;
    endfunction

    function automatic bit traffic_idle();
        for (int s = 0; s < STOPS; s++) begin
            if (outstanding_count[s] != 0) return 1'b0;
            if (slice_queue[s].size() != 0) return 1'b0;
            if (slice_busy[s]) return 1'b0;
            if (race_queue[s].size() != 0) return 1'b0;
        end
        return held_queue.size() == 0 && waiting_beats.size() == 0;
    endfunction

    // =========================================================================
    // Traffic state
    // =========================================================================

    // Everything in flight is dropped: the slices and clients share frst_n.
    function automatic void clear_traffic();
        for (int c = 0; c < STOPS; c++) begin
            for (int t = 0; t < TAGS; t++) begin
                tag_outstanding[c][t] = 1'b0;
                beat_accepted[c][t][0] = 1'b0;
                beat_accepted[c][t][1] = 1'b0;
            end
            request_count[c] = 0;
            deliver_count[c] = 0;
            outstanding_count[c] = 0;
            credit_due[c] = 1'b0;
            credit_due_tag[c] = '0;
            hold_pending[c] = 1'b0;
            slice_queue[c].delete();
            slice_busy[c] = 1'b0;
            slice_current[c] = '0;
            race_queue[c].delete();
            race_delay[c] = -1;
            stream_armed[c] = 1'b0;
            stream_left[c] = 0;
            latency_start[c] = -1;
            latency_beats[c] = 0;
            first_ready_seen[c] = 1'b0;
            first_ready_valid[c] = 1'b0;
        end
        held_queue.delete();
        waiting_beats.delete();
    endfunction

    function automatic void set_uniform_traffic();
        for (int c = 0; c < STOPS; c++) begin
            request_budget[c] = -1;
            max_outstanding[c] = TAGS;
            slice_mask[c] = 8'hFF;
            slice_rate[c] = 1000;
            ready_mode[c] = READY_ALWAYS;
            ready_permille[c] = 1000;
        end
        split_beats = 1'b0;
        same_slice = 1'b0;
        ready_spread = 0;
        pick_window = 1;
        hold_rule = HOLD_NONE;
    endfunction

    function automatic void set_requests(logic [7:0] clients, int budget);
        for (int c = 0; c < STOPS; c++) begin
            request_budget[c] = clients[c] ? budget : 0;
        end
    endfunction

    // Slices for the two beats of a new tag, -1 for a beat kept back, or -2
    // for one that is sent when the drain reaches its tag
    function automatic void choose_slices(int client, int tag, output int first, output int second);
        first = pick_from_mask(slice_mask[client]);
        second = pick_from_mask(slice_mask[client]);
        if (split_beats) begin
            for (int i = 0; i < 8 && second == first; i++) begin
                second = pick_from_mask(slice_mask[client]);
            end
        end
        if (same_slice) second = first;
        case (hold_rule)
            HOLD_FIRST: begin
                if (request_count[client] == hold_sequence[client]) first = -1;
            end
            HOLD_BEAT1: begin
                second = -2;
            end
            HOLD_BOTH: begin
                first = -1;
                second = -1;
            end
            HOLD_STARVE: begin
                if (client == starve_client) begin
                    first = -1;
                    second = starve_client;
                end
            end
            default: begin
            end
        endcase
    endfunction

    function automatic void request_tags();
        int             tag;
        int             slice_of [2];
        int             order;
        beat_ref_t      entry;
        scenario_beat_t waiting;
        for (int c = 0; c < STOPS; c++) begin
            if (!request_on) continue;
            if (request_budget[c] == 0) continue;
            if (outstanding_count[c] >= max_outstanding[c]) continue;
            tag = request_count[c] % TAGS;
            if (tag_outstanding[c][tag]) continue;
            tag_outstanding[c][tag] = 1'b1;
            beat_accepted[c][tag][0] = 1'b0;
            beat_accepted[c][tag][1] = 1'b0;
            expected_data[c][tag][0] = random_data();
            expected_data[c][tag][1] = random_data();
            choose_slices(c, tag, slice_of[0], slice_of[1]);
            // First tag after an fclk reset: every slice gets a beat, and
            // slice 7 only a bypass one.
            if (reset_burst && request_count[c] == 0) begin
                slice_of[0] = c;
                slice_of[1] = (c + 1) % STOPS == 7 ? c : (c + 1) % STOPS;
            end
            order = random_below(2);
            for (int i = 0; i < 2; i++) begin
                int b;
                b = i ^ order;
                entry.client = 3'(c);
                entry.tag = 7'(tag);
                entry.beat = b[0];
                if (slice_of[b] == -1) begin
                    held_queue.push_back(entry);
                end else if (slice_of[b] == -2) begin
                    race_queue[c].push_back(2 * request_count[c] + b);
                end else if (ready_spread > 0) begin
                    waiting.start = cycle + random_below(ready_spread + 1);
                    waiting.slice = slice_of[b];
                    waiting.entry = entry;
                    waiting_beats.push_back(waiting);
                end else begin
                    slice_queue[slice_of[b]].push_back(entry);
                end
            end
            request_count[c]++;
            outstanding_count[c]++;
            if (request_budget[c] > 0) request_budget[c]--;
        end
    endfunction

    // =========================================================================
    // Port checks, fclk domain
    // =========================================================================

    // The outputs follow each sample of frst_n four edges later, whatever
    // its low time, once the first samples have reached them.
    function automatic void check_reset_outputs();
        if (cycle > 4 && !frst_samples[4]) begin
            if (slice_ready !== 8'h00) begin
                report_error($sformatf("slice_ready %02h while the fclk domain is in reset", slice_ready));
            end
            if (client_valid !== 8'h00) begin
                report_error($sformatf("client_valid %02h while the fclk domain is in reset", client_valid));
            end
            if (client_credit_valid !== 8'h00) begin
                report_error($sformatf("client_credit_valid %02h while the fclk domain is in reset", client_credit_valid));
            end
        end
    endfunction

    function automatic void check_slices();
        beat_ref_t entry;
        for (int s = 0; s < STOPS; s++) begin
            if (window_on && slice_valid_drive[s] && slice_ready[s] !== 1'b1) window_blocked[s]++;
            if (window_on && !slice_valid_drive[s]) window_empty[s]++;
            if (slice_ready[s] === 1'b1 && !first_ready_seen[s]) begin
                first_ready_seen[s] = 1'b1;
                first_ready_valid[s] = slice_valid_drive[s];
            end
            if (slice_valid_drive[s] && slice_ready[s] === 1'b1) begin
                entry = slice_current[s];
                if (beat_accepted[entry.client][entry.tag][entry.beat]) begin
                    report_error($sformatf("slice %0d sent client %0d tag %0d beat %0d twice", s, entry.client, entry.tag, entry.beat));
                end
                beat_accepted[entry.client][entry.tag][entry.beat] = 1'b1;
                accept_cycle[entry.client][entry.tag][entry.beat] = cycle;
                slice_busy[s] = 1'b0;
                total_accepts[s]++;
                if (window_on) window_accepts[s]++;
                if (latency_beats[entry.client] > 0) begin
                    latency_beats[entry.client]--;
                    if (latency_beats[entry.client] == 0) latency_start[entry.client] = cycle;
                end
            end else if (slice_ready[s] !== 1'b1 && slice_ready[s] !== 1'b0) begin
                report_error($sformatf("slice_ready[%0d] unknown", s));
            end
        end
    endfunction

    function automatic void check_credits();
        logic [6:0] tag;
        for (int c = 0; c < STOPS; c++) begin
            tag = client_credit_tag[c*7 +: 7];
            if (client_credit_valid[c] === 1'b1) begin
                if (!credit_due[c]) begin
                    report_error($sformatf("client %0d credit for tag %0d without a beat 1 transfer", c, tag));
                end else if (tag !== credit_due_tag[c]) begin
                    report_error($sformatf("client %0d credit tag %0d, expected %0d", c, tag, credit_due_tag[c]));
                end
            end else if (client_credit_valid[c] !== 1'b0) begin
                report_error($sformatf("client_credit_valid[%0d] unknown", c));
            end else if (credit_due[c]) begin
                report_error($sformatf("client %0d no credit for tag %0d", c, credit_due_tag[c]));
            end
            if (credit_due[c]) begin
                tag_outstanding[c][credit_due_tag[c]] = 1'b0;
                outstanding_count[c]--;
                credit_due[c] = 1'b0;
            end
        end
    endfunction

    function automatic void check_clients();
        logic [6:0]   tag;
        logic         beat;
        logic [255:0] data;
        int           expected_tag;
        int           expected_beat;
        bit           transfer;
        for (int c = 0; c < STOPS; c++) begin
            tag = client_tag[c*7 +: 7];
            beat = client_beat[c];
            data = client_data[c*256 +: 256];
            transfer = client_valid[c] === 1'b1 && client_ready_drive[c];

            // continuous delivery once buffered
            if (stream_left[c] > 0) begin
                if (!transfer) begin
                    report_error($sformatf("client %0d missed a beat with %0d buffered beats left", c, stream_left[c]));
                    stream_left[c] = 0;
                end else begin
                    stream_left[c]--;
                end
            end

            if (client_valid[c] === 1'b1) begin
                if (outstanding_count[c] == 0) begin
                    report_error($sformatf("client %0d valid with no tag outstanding", c));
                end
                if (hold_pending[c]) begin
                    if (tag !== hold_tag[c] || beat !== hold_beat[c] || data !== hold_data[c]) begin
                        report_error($sformatf("client %0d payload changed before it was taken", c));
                    end
                end
                // Written 12 cycles after acceptance at most, then presented
                // within 5 cycles, so seen at the 18th edge at the latest.
                if (latency_start[c] >= 0) begin
                    if (cycle - latency_start[c] > 18) begin
                        report_error($sformatf("client %0d first beat %0d cycles after acceptance", c, cycle - latency_start[c]));
                    end
                    if (cycle - latency_start[c] > latency_worst) latency_worst = cycle - latency_start[c];
                    latency_start[c] = -1;
                end
            end else if (client_valid[c] === 1'b0) begin
                if (hold_pending[c]) begin
                    report_error($sformatf("client %0d valid dropped before the beat was taken", c));
                end
            end else begin
                report_error($sformatf("client_valid[%0d] unknown", c));
            end

            if (latency_start[c] >= 0 && cycle - latency_start[c] > 18) begin
                report_error($sformatf("client %0d no beat 18 cycles after acceptance", c));
                latency_start[c] = -1;
            end

            hold_pending[c] = client_valid[c] === 1'b1 && !transfer;
            hold_tag[c] = tag;
            hold_beat[c] = beat;
            hold_data[c] = data;

            if (transfer) begin
                expected_tag = (deliver_count[c] / 2) % TAGS;
                expected_beat = deliver_count[c] % 2;
                if (tag !== 7'(expected_tag) || beat !== expected_beat[0]) begin
                    report_error($sformatf("client %0d got tag %0d beat %0d, expected tag %0d beat %0d", c, tag, beat, expected_tag, expected_beat));
                end else if (!tag_outstanding[c][expected_tag]) begin
                    report_error($sformatf("client %0d got tag %0d, which was not requested", c, tag));
                end else if (!beat_accepted[c][expected_tag][expected_beat]) begin
                    report_error($sformatf("client %0d got tag %0d beat %0d before any slice sent it", c, tag, beat));
                end else if (data !== expected_data[c][expected_tag][expected_beat]) begin
                    report_error($sformatf("client %0d tag %0d beat %0d data %064h, expected %064h", c, tag, beat, data, expected_data[c][expected_tag][expected_beat]));
                end
                if (expected_beat == 1) begin
                    credit_due[c] = 1'b1;
                    credit_due_tag[c] = 7'(expected_tag);
                end
                if (scenario_on) sign_scenario_beat(c, tag, beat);
                deliver_count[c]++;
                total_beats[c]++;
                if (window_on) window_beats[c]++;
                if (stream_armed[c]) begin
                    stream_armed[c] = 1'b0;
                    stream_left[c] = 127;
                    streams_done++;
                end
                if (starve_watch && c == starve_client && starve_deliver_cycle < 0 && expected_beat == 0) begin
                    starve_deliver_cycle = cycle;
                end
            end
        end
    endfunction

    // =========================================================================
    // Model scenarios
    // =========================================================================

    // Scenario cycle n is the cycle before edge n + 1, as in the reference
    // model. A beat released in cycle n joins its slice's queue in that
    // cycle, and a client beat is signed with the cycle of its transfer
    // until the window closes.
    function automatic void sign_scenario_beat(input int client, input logic [6:0] tag, input logic beat);
        logic [31:0] value;
        value = 32'(scenario_cycle) * 256 + 32'(tag) * 2 + 32'(beat);
        scenario_signature[client] = (scenario_signature[client] ^ value) * 32'd16777619;
        if (scenario_count[client] == 0) scenario_first[client] = scenario_cycle;
        scenario_last[client] = scenario_cycle;
        scenario_count[client]++;
    endfunction

    function automatic void release_scenario_beats();
        if (scenario_armed) begin
            scenario_armed = 1'b0;
            scenario_on = 1'b1;
            scenario_cycle = 0;
        end else if (scenario_on) begin
            scenario_cycle++;
            if (scenario_cycle == scenario_window) scenario_on = 1'b0;
        end
        if (!scenario_on) return;
        while (scenario_beats.size() != 0 && scenario_beats[0].start <= scenario_cycle) begin
            slice_queue[scenario_beats[0].slice].push_back(scenario_beats[0].entry);
            void'(scenario_beats.pop_front());
        end
    endfunction

    // xorshift32, the same sequence as the model's scenario traffic
    function automatic logic [31:0] scenario_random();
        scenario_state = scenario_state ^ (scenario_state << 13);
        scenario_state = scenario_state ^ (scenario_state >> 17);
        scenario_state = scenario_state ^ (scenario_state << 5);
        return scenario_state;
    endfunction

    // Opens the next tag of a client in the scoreboard
    function automatic void claim_scenario_tag(input int client);
        int tag;
        tag = request_count[client] % TAGS;
        tag_outstanding[client][tag] = 1'b1;
        beat_accepted[client][tag][0] = 1'b0;
        beat_accepted[client][tag][1] = 1'b0;
        expected_data[client][tag][0] = random_data();
        expected_data[client][tag][1] = random_data();
        request_count[client]++;
        outstanding_count[client]++;
    endfunction

    function automatic void add_scenario_beat(input int start, input int slice, input int client, input int tag, input int beat);
        scenario_beat_t item;
        while (request_count[client] <= tag) claim_scenario_tag(client);
        item.start = start;
        item.slice = slice;
        item.entry.client = 3'(client);
        item.entry.tag = 7'(tag);
        item.entry.beat = beat[0];
        scenario_beats.push_back(item);
    endfunction

    // Tags 0 to count - 1 of one client, each beat from a slice of the mask
    // drawn by the scenario's random sequence
    function automatic void add_spread_tags(input int start, input int client, input int count, input logic [7:0] mask);
        int slice;
        for (int tag = 0; tag < count; tag++) begin
            for (int beat = 0; beat < 2; beat++) begin
                do begin
                    slice = int'(scenario_random() % 32'd8);
                end while (!mask[slice]);
                add_scenario_beat(start, slice, client, tag, beat);
            end
        end
    endfunction

    // Client 5 takes tag 0 by its bypass, bank 0 tags 4 to 124 from three
    // slices on each ring, tag 124 beat 1 by the bypass and tag 1 beat 0 from
    // the ring that laps it
    function automatic void add_older_bypass(input bit lap_clockwise, input int far_count, input int near_count,
                                             input int bypass_cycle, input int lap_slice, input int lap_cycle,
                                             input int partner_slice);
        int far  [3];
        int near [3];
        int flood_tag;
        int flood_beat;
        if (lap_clockwise) begin
            far = '{6, 7, 0};
            near = '{2, 3, 4};
        end else begin
            far = '{2, 3, 4};
            near = '{6, 7, 0};
        end
        add_scenario_beat(0, 5, 5, 0, 0);
        add_scenario_beat(0, 5, 5, 0, 1);
        add_scenario_beat(0, partner_slice, 5, 1, 1);
        for (int index = 0; index < far_count + near_count; index++) begin
            flood_tag = 4 + 4 * (index / 2);
            flood_beat = index % 2;
            if (index < far_count) add_scenario_beat(0, far[index % 3], 5, flood_tag, flood_beat);
            else add_scenario_beat(0, near[(index - far_count) % 3], 5, flood_tag, flood_beat);
        end
        add_scenario_beat(bypass_cycle, 5, 5, 124, 1);
        add_scenario_beat(lap_cycle, lap_slice, 5, 1, 0);
    endfunction

    // =========================================================================
    // Slice and client models
    // =========================================================================

    function automatic void release_race_beats();
        beat_ref_t entry;
        int        sequence_number;
        for (int c = 0; c < STOPS; c++) begin
            if (race_queue[c].size() == 0) continue;
            sequence_number = race_queue[c][0] / 2;
            if (race_delay[c] < 0) begin
                // Beat 1 of tag n is sent once tag n-1 is at the head of the
                // drain and beat 0 has had time to be written, so that it
                // lands while the drain waits for it.
                if (deliver_count[c] >= 2 * sequence_number - 2 &&
                    beat_accepted[c][sequence_number % TAGS][0] &&
                    cycle - accept_cycle[c][sequence_number % TAGS][0] >= 16) begin
                    race_delay[c] = random_below(4) == 0 ? random_below(24) : random_below(8);
                end
            end else if (race_delay[c] == 0) begin
                entry.client = 3'(c);
                entry.tag = 7'(sequence_number % TAGS);
                entry.beat = race_queue[c][0] % 2 == 1;
                slice_queue[pick_from_mask(slice_mask[c])].push_front(entry);
                void'(race_queue[c].pop_front());
                race_delay[c] = -1;
            end else begin
                race_delay[c]--;
            end
        end
    endfunction

    // A waiting beat joins its slice's queue in its cycle
    function automatic void release_waiting_beats();
        int index;
        index = 0;
        while (index < waiting_beats.size()) begin
            if (waiting_beats[index].start <= cycle) begin
                slice_queue[waiting_beats[index].slice].push_back(waiting_beats[index].entry);
                waiting_beats.delete(index);
            end else begin
                index++;
            end
        end
    endfunction

    function automatic void drive_slices();
        beat_ref_t entry;
        int        index;
        int        span;
        for (int s = 0; s < STOPS; s++) begin
            if (!slice_busy[s] && slice_queue[s].size() > 0 && random_below(1000) < slice_rate[s]) begin
                span = slice_queue[s].size() < pick_window ? slice_queue[s].size() : pick_window;
                index = random_below(span);
                entry = slice_queue[s][index];
                slice_queue[s].delete(index);
                slice_busy[s] = 1'b1;
                slice_current[s] = entry;
                slice_valid_drive[s] <= 1'b1;
                slice_dest_drive[s*3 +: 3] <= entry.client;
                slice_tag_drive[s*7 +: 7] <= entry.tag;
                slice_beat_drive[s] <= entry.beat;
                slice_data_drive[s*256 +: 256] <= expected_data[entry.client][entry.tag][entry.beat];
                if (starve_watch && s == starve_victim && entry.client == starve_client) begin
                    starve_present_cycle = cycle;
                end
            end else if (!slice_busy[s]) begin
                slice_valid_drive[s] <= 1'b0;
                slice_dest_drive[s*3 +: 3] <= 3'(random_word());
                slice_tag_drive[s*7 +: 7] <= 7'(random_word());
                slice_beat_drive[s] <= random_word() & 1;
                slice_data_drive[s*256 +: 32] <= random_word();
            end
        end
    endfunction

    function automatic void drive_clients();
        bit ready;
        for (int c = 0; c < STOPS; c++) begin
            case (ready_mode[c])
                READY_ALWAYS: ready = 1'b1;
                READY_RANDOM: ready = random_below(1000) < ready_permille[c];
                default: begin
                    if (stall_left[c] == 0) begin
                        stall_state[c] = !stall_state[c];
                        stall_left[c] = stall_state[c] ? 20 + random_below(300) : 30 + random_below(200);
                    end
                    stall_left[c]--;
                    ready = stall_state[c] ? 1'b0 : random_below(1000) < ready_permille[c];
                end
            endcase
            client_ready_drive[c] <= ready;
        end
    endfunction

    // =========================================================================
    // Cycle process, fclk domain
    // =========================================================================

    always @(posedge fclk) begin
        cycle++;
        frst_samples = {frst_samples[3:0], frst_n};
        if (!frst_n) begin
            freset_high_edges = 0;
            if (freset_low_edges < 1000000) freset_low_edges++;
            if (freset_low_edges == 3) fclk_reset_entry_time = $realtime;
        end else begin
            if (freset_high_edges < 1000000) freset_high_edges++;
            freset_low_edges = 0;
        end
        check_reset_outputs();

        // The slices and clients share frst_n and enter and leave reset
        // with the fabric's ports, three edges after each sample. They keep
        // sending and taking beats until the fabric enters reset, also for a
        // pulse that one edge samples, and drop everything then.
        if (!frst_samples[3]) begin
            clear_traffic();
            slice_valid_drive <= '0;
            client_ready_drive <= '0;
        end else begin
            check_slices();
            check_credits();
            check_clients();
            if (window_on) window_cycles++;
            release_scenario_beats();
            release_race_beats();
            request_tags();
            release_waiting_beats();
            drive_slices();
            drive_clients();
        end

        if (error_count >= 20) begin
            $display("BENCH FAIL: %0d errors", error_count);
            $finish;
        end
        if (cycle >= watchdog_cycles) begin
            $display("ERROR watchdog: run %s still going after %0d fclk cycles", test_name, cycle);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Every eighth cycle the slice valids, destinations and client readies are
    // inverted for a moment in the low phase. slice_ready and every client
    // output come from registers, so none of them may move.
    logic [7:0]    probe_slice_ready;
    logic [7:0]    probe_client_valid;
    logic [55:0]   probe_client_tag;
    logic [7:0]    probe_credit_valid;
    logic [2047:0] probe_client_data;

    always @(negedge fclk) begin
        if (frst_n && cycle % 8 == 3) begin
            #(0.05);
            probe_slice_ready = slice_ready;
            probe_client_valid = client_valid;
            probe_client_tag = client_tag;
            probe_credit_valid = client_credit_valid;
            probe_client_data = client_data;
            probe_valid_mask = 8'hFF;
            probe_dest_mask = 24'hFF_FFFF;
            probe_ready_mask = 8'hFF;
            #(0.05);
            if (slice_ready !== probe_slice_ready) begin
                report_error("slice_ready follows slice_valid or slice_dest in the same cycle");
            end
            if (client_valid !== probe_client_valid || client_tag !== probe_client_tag || client_data !== probe_client_data) begin
                report_error("client outputs follow client_ready in the same cycle");
            end
            if (client_credit_valid !== probe_credit_valid) begin
                report_error("client_credit_valid follows client_ready in the same cycle");
            end
            probe_valid_mask = '0;
            probe_dest_mask = '0;
            probe_ready_mask = '0;
        end
    end

    // =========================================================================
    // APB master and pclk checks
    // =========================================================================

    always @(posedge pclk) begin
        if (!prst_n) begin
            preset_high_edges = 0;
            if (preset_low_edges < 1000000) preset_low_edges++;
        end else begin
            if (preset_high_edges < 1000000) preset_high_edges++;
            preset_low_edges = 0;
        end
        if ((!prst_n && preset_low_edges >= 4) || (prst_n && preset_high_edges <= 2)) begin
            if (apb_pready !== 1'b0) begin
                report_error("apb_pready is not 0 while the pclk domain is in reset");
            end
        end else if (apb_psel && apb_penable && apb_pready !== 1'b1) begin
            report_error("apb_pready is not 1 in an access phase");
        end
    end

    // The master changes its outputs only in the low phase of pclk, so that
    // nothing it drives can race the rising edge. Back-to-back accesses keep
    // the two-cycle APB rhythm.
    realtime apb_idle_time = -1.0;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] read_value, output logic error);
        int   waits;
        logic ready;
        if (!(pclk === 1'b0 && $realtime == apb_idle_time)) @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = value;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #(1.0);
            read_value = apb_prdata;
            error = apb_pslverr;
            ready = apb_pready;
            @(negedge pclk);
            if (ready === 1'b1 || waits >= 4) break;
            waits++;
        end
        if (waits >= 4) report_error($sformatf("APB access to %03h not completed", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_idle_time = $realtime;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        logic error;
        apb_transfer(1'b0, address, 32'h0, value, error);
        if (error !== 1'b0) report_error($sformatf("read of %03h ends with pslverr", address));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic        error;
        apb_transfer(1'b1, address, value, unused, error);
        if (error !== 1'b0) report_error($sformatf("write of %03h ends with pslverr", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
        logic [31:0] value;
        apb_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            report_error($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
        end
    endtask

    function automatic logic [11:0] status_address(int stop);
        return ADDR_STATUS + 12'(4 * stop);
    endfunction

    task automatic read_all_status(output logic [31:0] values [STOPS]);
        for (int k = 0; k < STOPS; k++) begin
            apb_read(status_address(k), values[k]);
        end
    endtask

    // Waits for CLEAR_BUSY of a stop to fall
    task automatic wait_clear_done(input int stop);
        logic [31:0] value;
        for (int i = 0; i < 40; i++) begin
            apb_read(status_address(stop), value);
            if (!value[8]) return;
        end
        report_error($sformatf("CLEAR_BUSY of stop %0d stuck at 1", stop));
    endtask

    task automatic wait_pclk(input int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic wait_fclk(input int count);
        repeat (count) @(posedge fclk);
    endtask

    // =========================================================================
    // Common sequences
    // =========================================================================

    task automatic pulse_fclk_reset(input int low_cycles);
        @(negedge fclk);
        frst_n = 1'b0;
        repeat (low_cycles) @(negedge fclk);
        frst_n = 1'b1;
    endtask

    task automatic drain_traffic(input int limit);
        int waited;
        request_on = 1'b0;
        for (int c = 0; c < STOPS; c++) begin
            ready_mode[c] = READY_ALWAYS;
            slice_rate[c] = 1000;
        end
        waited = 0;
        while (!traffic_idle() && waited < limit) begin
            @(posedge fclk);
            waited++;
        end
        if (!traffic_idle()) begin
            for (int c = 0; c < STOPS; c++) begin
                if (outstanding_count[c] != 0) begin
                    report_error($sformatf("client %0d: %0d tags never completed, next beat expected tag %0d beat %0d",
                                           c, outstanding_count[c], (deliver_count[c] / 2) % TAGS, deliver_count[c] % 2));
                end
                if (slice_queue[c].size() != 0 || slice_busy[c]) begin
                    report_error($sformatf("slice %0d: %0d beats never accepted", c, slice_queue[c].size() + int'(slice_busy[c])));
                end
            end
            if (held_queue.size() != 0) report_error("beats kept back were never released");
        end
        // nothing more may come out
        repeat (40) begin
            @(posedge fclk);
            if (client_valid !== 8'h00) report_error($sformatf("client_valid %02h after the traffic drained", client_valid));
        end
    endtask

    task automatic start_window();
        for (int c = 0; c < STOPS; c++) begin
            window_beats[c] = 0;
            window_accepts[c] = 0;
            window_blocked[c] = 0;
            window_empty[c] = 0;
        end
        window_cycles = 0;
        window_on = 1'b1;
    endtask

    function automatic real slowest_rate();
        real rate;
        real slowest;
        slowest = 1.0e9;
        for (int c = 0; c < STOPS; c++) begin
            rate = real'(window_beats[c]) / real'(window_cycles);
            if (rate < slowest) slowest = rate;
        end
        return slowest;
    endfunction

    task automatic print_window(input string label);
        string line;
        line = "";
        for (int c = 0; c < STOPS; c++) begin
            line = {line, $sformatf(" %0.3f", real'(window_beats[c]) / real'(window_cycles))};
        end
        $display("%s client rates over %0d cycles:%s", label, window_cycles, line);
        line = "";
        for (int s = 0; s < STOPS; s++) begin
            line = {line, $sformatf(" %0.3f", real'(window_accepts[s]) / real'(window_cycles))};
        end
        $display("%s slice rates over %0d cycles:%s", label, window_cycles, line);
        line = "";
        for (int s = 0; s < STOPS; s++) begin
            line = {line, $sformatf(" %0.3f/%0.3f", real'(window_blocked[s]) / real'(window_cycles), real'(window_empty[s]) / real'(window_cycles))};
        end
        $display("%s slice cycles waiting for ready/with no beat:%s", label, line);
    endtask

    task automatic read_most_laps(output int laps);
        logic [31:0] values [STOPS];
        wait_pclk(6);
        read_all_status(values);
        laps = 0;
        for (int k = 0; k < STOPS; k++) begin
            if (highest_lap(values[k]) > laps) laps = highest_lap(values[k]);
        end
    endtask

    // Without error injection no flit may fail its check. A flit that laps
    // twice has also lapped once, so the lap flags are nested.
    task automatic check_final_status(input bit clean);
        logic [31:0] values [STOPS];
        wait_pclk(6);
        read_all_status(values);
        for (int k = 0; k < STOPS; k++) begin
            if (clean && values[k][0]) report_error($sformatf("STATUS%0d CHECK_ERROR set without error injection", k));
            if ((values[k][3] && !values[k][2]) || (values[k][2] && !values[k][1])) begin
                report_error($sformatf("STATUS%0d lap flags %h are not nested", k, values[k][3:1]));
            end
            if (values[k][8]) report_error($sformatf("STATUS%0d CLEAR_BUSY set without a clear", k));
            if (values[k][31:9] != 0 || values[k][7:4] != 0) report_error($sformatf("STATUS%0d reserved bits %08h", k, values[k]));
        end
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    task automatic run_workload();
        int laps;
        set_uniform_traffic();
        request_on = 1'b1;
        wait_fclk(500);
        start_window();
        wait_fclk(3000);
        window_on = 1'b0;
        print_window("workload");
        $display("FIGURE slowest_client_rate %0.3f", slowest_rate());
        drain_traffic(4000);
        read_most_laps(laps);
        $display("FIGURE most_laps %0d", laps);
        check_final_status(1'b1);

        random_order_workload();
    endtask

    // Uniform returns in random order. Both beats of a tag come from one
    // slice, chosen with equal weight, and each is ready there 0 to 20
    // cycles after the request. A slice presents a random one of its ready
    // beats. Every client must drain at least 0.7 beats per cycle over the
    // window, and no flit may lap a third time.
    task automatic random_order_workload();
        logic [31:0] values [STOPS];
        int          laps;
        real         mean;

        for (int k = 0; k < STOPS; k++) apb_write(status_address(k), 32'h0000_000F);
        for (int k = 0; k < STOPS; k++) wait_clear_done(k);

        set_uniform_traffic();
        same_slice = 1'b1;
        ready_spread = 20;
        pick_window = 2 * TAGS * STOPS;
        request_on = 1'b1;
        wait_fclk(2000);
        start_window();
        wait_fclk(20000);
        window_on = 1'b0;
        print_window("random order");

        mean = 0.0;
        for (int c = 0; c < STOPS; c++) begin
            mean += real'(window_beats[c]) / real'(window_cycles) / real'(STOPS);
            if (real'(window_beats[c]) < 0.7 * real'(window_cycles)) begin
                report_error($sformatf("client %0d drains %0.3f beats per cycle under returns in random order",
                                       c, real'(window_beats[c]) / real'(window_cycles)));
            end
        end
        $display("FIGURE random_slowest_client_rate %0.3f", slowest_rate());
        $display("FIGURE random_mean_client_rate %0.3f", mean);

        drain_traffic(4000);
        wait_pclk(6);
        read_all_status(values);
        laps = 0;
        for (int k = 0; k < STOPS; k++) begin
            if (highest_lap(values[k]) > laps) laps = highest_lap(values[k]);
            if (values[k][3]) report_error($sformatf("STATUS%0d LAP3 set under returns in random order", k));
        end
        $display("FIGURE random_most_laps %0d", laps);
        check_final_status(1'b1);
    endtask

    task automatic run_hotspot();
        logic [31:0] flags [STOPS];
        int          laps;
        int          step;

        // every slice to one client, each client in turn
        set_uniform_traffic();
        request_on = 1'b1;
        for (int h = 0; h < STOPS; h++) begin
            set_requests(8'(1 << ((5 + 3 * h) % STOPS)), -1);
            start_window();
            wait_fclk(350);
            window_on = 1'b0;
            print_window($sformatf("hotspot client %0d", (5 + 3 * h) % STOPS));
        end
        drain_traffic(4000);
        read_most_laps(laps);
        $display("hotspot most laps %0d", laps);
        check_final_status(1'b1);

        // One client at a time, three times round, fed by its own slice and
        // the three slices upstream of it on one ring, so that the lap flags
        // of every stop come from one ring and must still be nested
        for (int ring = 0; ring < 2; ring++) begin
            for (int k = 0; k < STOPS; k++) apb_write(status_address(k), 32'h0000_000F);
            for (int k = 0; k < STOPS; k++) wait_clear_done(k);
            step = ring == 0 ? STOPS - 1 : 1;
            for (int turn = 0; turn < 3 * STOPS; turn++) begin
                set_uniform_traffic();
                set_requests(8'(1 << (turn % STOPS)), -1);
                for (int c = 0; c < STOPS; c++) begin
                    slice_mask[c] = 8'(1 << c) | 8'(1 << ((c + step) % STOPS)) | 8'(1 << ((c + 2 * step) % STOPS)) | 8'(1 << ((c + 3 * step) % STOPS));
                end
                request_on = 1'b1;
                wait_fclk(200);
            end
            drain_traffic(4000);
            wait_pclk(6);
            read_all_status(flags);
            $display("%s lap flags: %h %h %h %h %h %h %h %h", ring == 0 ? "clockwise only" : "counter-clockwise only",
                     flags[0][3:1], flags[1][3:1], flags[2][3:1], flags[3][3:1],
                     flags[4][3:1], flags[5][3:1], flags[6][3:1], flags[7][3:1]);
            check_final_status(1'b1);
        end
    endtask

    task automatic run_backpressure();
        set_uniform_traffic();
        for (int c = 0; c < STOPS; c++) begin
            ready_mode[c] = READY_STALLS;
            ready_permille[c] = 300 + random_below(700);
            slice_rate[c] = 300 + random_below(701);
            stall_state[c] = 1'b0;
            stall_left[c] = 1 + random_below(200);
        end
        pick_window = 3;
        request_on = 1'b1;
        start_window();
        wait_fclk(4000);
        window_on = 1'b0;
        print_window("backpressure");
        drain_traffic(4000);
        check_final_status(1'b1);
    endtask

    // One tag per client, both beats from the slice d stops upstream, for
    // every d. The eight sources move in step, so nothing contends.
    task automatic latency_sweep();
        set_uniform_traffic();
        latency_worst = 0;
        for (int d = 0; d < STOPS; d++) begin
            for (int c = 0; c < STOPS; c++) begin
                slice_mask[c] = 8'(1 << ((c + STOPS - d) % STOPS));
                latency_beats[c] = 2;
            end
            set_requests(8'hFF, 1);
            request_on = 1'b1;
            wait_fclk(4);
            drain_traffic(400);
        end
        $display("latency sweep: first beat at most %0d cycles after the later acceptance", latency_worst);
    endtask

    task automatic run_ready_high();
        latency_sweep();
        set_uniform_traffic();
        set_requests(8'hFF, 64);
        for (int c = 0; c < STOPS; c++) hold_sequence[c] = request_count[c];
        hold_rule = HOLD_FIRST;
        request_on = 1'b1;

        // every beat but beat 0 of the first tag goes in and is written
        wait_fclk(80);
        while (!(held_queue.size() == STOPS && request_budget[0] == 0 && request_budget[7] == 0)) wait_fclk(1);
        for (int s = 0; s < STOPS; s++) begin
            while (slice_queue[s].size() != 0 || slice_busy[s]) wait_fclk(1);
        end
        wait_fclk(100);
        if (client_valid !== 8'h00) report_error("a client was offered a beat before its first tag was complete");

        // Beat 0 of the first tag of each client is sent alone from the stop
        // four hops away. 64 tags are then buffered and must stream out back
        // to back.
        for (int i = 0; i < STOPS; i++) begin
            beat_ref_t entry;
            int        index;
            index = -1;
            for (int j = 0; j < held_queue.size(); j++) begin
                if (held_queue[j].client == 3'(i)) index = j;
            end
            if (index < 0) begin
                report_error($sformatf("no kept-back beat for client %0d", i));
                continue;
            end
            entry = held_queue[index];
            held_queue.delete(index);
            stream_armed[i] = 1'b1;
            latency_beats[i] = 1;
            slice_queue[(i + 4) % STOPS].push_back(entry);
            wait_fclk(200);
            if (stream_armed[i] || stream_left[i] != 0) begin
                report_error($sformatf("client %0d did not stream its buffered tags", i));
            end
        end

        $display("ready_high: %0d clients streamed 128 buffered beats back to back", streams_done);

        // then free-running traffic with client_ready high
        hold_rule = HOLD_NONE;
        set_requests(8'hFF, -1);
        start_window();
        wait_fclk(1200);
        window_on = 1'b0;
        print_window("ready_high");
        drain_traffic(4000);
        check_final_status(1'b1);
    endtask

    task automatic run_freset();
        logic [31:0] flags_before [STOPS];
        logic [31:0] flags_again [STOPS];
        logic [31:0] ctrl_value;
        logic [31:0] value;
        realtime     read_time;

        // Stop 7 corrupts its check bits, which shows that CTRL survives the
        // reset. Slice 7 stays quiet after the first phase.
        apb_write(ADDR_CTRL, 32'h0000_8001);

        // busy phase, with hot spots to raise lap flags
        set_uniform_traffic();
        request_on = 1'b1;
        wait_fclk(400);
        set_requests(8'b0100_0010, -1);
        wait_fclk(500);
        set_requests(8'hFF, -1);

        // Light phase, in which the flags must stay as they are. Few tags in
        // flight keep the queues short, and slice 7 sends nothing.
        for (int c = 0; c < STOPS; c++) begin
            slice_mask[c] = 8'h7F;
            max_outstanding[c] = 2;
        end
        reset_burst = 1'b1;
        wait_fclk(600);
        wait_pclk(1);
        read_all_status(flags_before);
        read_all_status(flags_again);
        for (int k = 0; k < STOPS; k++) begin
            if (flags_again[k][3:0] !== flags_before[k][3:0]) begin
                $display("note: stop %0d flags moved from %h to %h under light traffic", k, flags_before[k][3:0], flags_again[k][3:0]);
            end
            flags_before[k] = flags_before[k] | flags_again[k];
        end
        $display("freset flags before the reset: %h %h %h %h %h %h %h %h",
                 flags_before[0][3:0], flags_before[1][3:0], flags_before[2][3:0], flags_before[3][3:0],
                 flags_before[4][3:0], flags_before[5][3:0], flags_before[6][3:0], flags_before[7][3:0]);

        // reset in mid-traffic, with the lap monitor read straight through it
        fork
            pulse_fclk_reset(40);
            begin
                wait_pclk(1);
                for (int i = 0; i < 24; i++) begin
                    int k;
                    k = i % STOPS;
                    apb_read(status_address(k), value);
                    read_time = $realtime;
                    if ((value[3:0] & ~flags_before[k][3:0]) !== 4'h0) begin
                        report_error($sformatf("STATUS%0d shows flags %h after the fclk reset, only %h were set", k, value[3:0], flags_before[k][3:0]));
                    end
                    if (read_time > fclk_reset_entry_time + 45.0 && value[3:0] !== 4'h0) begin
                        report_error($sformatf("STATUS%0d flags %h not cleared by the fclk reset", k, value[3:0]));
                    end
                end
            end
        join

        apb_read(ADDR_CTRL, ctrl_value);
        if (ctrl_value !== 32'h0000_8001) report_error($sformatf("CTRL %08h after the fclk reset, expected 00008001", ctrl_value));

        // every slice had a beat waiting when its slice_ready first rose
        for (int s = 0; s < STOPS; s++) begin
            if (!first_ready_seen[s]) report_error($sformatf("slice_ready[%0d] never rose after the fclk reset", s));
            else if (!first_ready_valid[s]) report_error($sformatf("slice %0d had no beat when slice_ready rose", s));
        end

        // traffic resumes from tag 0
        wait_fclk(300);
        apb_write(ADDR_CTRL, CTRL_RESET);
        wait_fclk(20);
        reset_burst = 1'b0;
        for (int c = 0; c < STOPS; c++) begin
            slice_mask[c] = 8'hFF;
            max_outstanding[c] = TAGS;
        end
        start_window();
        wait_fclk(800);
        window_on = 1'b0;
        print_window("freset");
        drain_traffic(4000);
        check_final_status(1'b1);

        short_freset_rounds();
    endtask

    // Clients 1, 5, 6 and 2 take beats from slices 7, 3, 0 and 4, two hops
    // upstream across a turnaround, so that all four turnaround registers
    // carry flits, and frst_n is low for one period, which a single edge
    // samples. The clients then take tags 0 to 127 again, and beat 1 of each
    // is sent only once the drain has reached the tag. A beat 1 from before
    // the reset that was left in a reorder buffer then completes its tag
    // early and reaches the client before any slice has sent it. A stale
    // beat 0 is overwritten by its new copy, so each round leaves out half
    // of the cases.
    task automatic short_freset_rounds();
        logic [7:0] clients;
        bit         waiting;
        string      line;

        clients = 8'b0110_0110;
        line = "";
        for (int round = 0; round < 4; round++) begin
            set_uniform_traffic();
            set_requests(clients, -1);
            slice_mask[1] = 8'b1000_0000;
            slice_mask[5] = 8'b0000_1000;
            slice_mask[6] = 8'b0000_0001;
            slice_mask[2] = 8'b0001_0000;
            request_on = 1'b1;
            wait_fclk(150 + random_below(100));

            // The requests of the three edges before the bench's own reset
            // are dropped with it, so the budget has room for them.
            set_requests(clients, TAGS + 4);
            hold_rule = HOLD_BEAT1;
            pick_window = 2;
            line = {line, $sformatf(" %0d", cycle)};
            pulse_fclk_reset(1);
            do begin
                wait_fclk(1);
                waiting = 1'b0;
                for (int c = 0; c < STOPS; c++) begin
                    if (clients[c] && (request_budget[c] != 0 || race_queue[c].size() != 0)) waiting = 1'b1;
                end
            end while (waiting);
            drain_traffic(4000);
        end
        $display("freset: one-edge resets in cycles%s", line);

        // every client and every slice
        set_uniform_traffic();
        request_on = 1'b1;
        start_window();
        wait_fclk(600);
        window_on = 1'b0;
        print_window("freset after one-edge resets");
        drain_traffic(4000);
        check_final_status(1'b1);
    endtask

    task automatic run_preset();
        logic [31:0] value;
        int          beats_before;
        int          beats_after;
        int          accepts_before;
        int          accepts_after;

        set_uniform_traffic();
        for (int c = 0; c < STOPS; c++) begin
            ready_mode[c] = READY_RANDOM;
            ready_permille[c] = 700;
            slice_rate[c] = 600;
        end
        request_on = 1'b1;
        wait_fclk(200);
        apb_write(ADDR_CTRL, 32'hFFFF_A5FF);
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_A501, "CTRL before the pclk reset");
        wait_fclk(300);

        // a clear is left in progress when the reset comes
        apb_write(status_address(3), 32'h0000_000F);

        beats_before = 0;
        accepts_before = 0;
        for (int c = 0; c < STOPS; c++) begin
            beats_before += total_beats[c];
            accepts_before += total_accepts[c];
        end
        @(negedge pclk);
        prst_n = 1'b0;
        wait_pclk(8);
        @(negedge pclk);
        beats_after = 0;
        accepts_after = 0;
        for (int c = 0; c < STOPS; c++) begin
            beats_after += total_beats[c];
            accepts_after += total_accepts[c];
        end
        if (beats_after - beats_before < 40 || accepts_after - accepts_before < 40) begin
            report_error($sformatf("traffic stopped during the pclk reset: %0d beats, %0d accepted",
                                   beats_after - beats_before, accepts_after - accepts_before));
        end
        prst_n = 1'b1;

        // the domain leaves reset on the third edge, and the access starts in
        // the next cycle
        wait_pclk(3);
        apb_read(ADDR_CTRL, value);
        if (value !== CTRL_RESET) report_error($sformatf("CTRL %08h in the first access after the pclk reset", value));
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the pclk reset");

        // error injection is off again, so the flags stay clear once the
        // corrupted flits have left the rings
        wait_fclk(600);
        for (int k = 0; k < STOPS; k++) begin
            apb_write(status_address(k), 32'h0000_0001);
        end
        for (int k = 0; k < STOPS; k++) begin
            wait_clear_done(k);
        end
        wait_fclk(400);
        wait_pclk(6);
        for (int k = 0; k < STOPS; k++) begin
            apb_expect(status_address(k), 32'h0000_0101, 32'h0, "CHECK_ERROR after the pclk reset");
        end
        drain_traffic(4000);
        check_final_status(1'b1);
    endtask

    task automatic run_apb();
        logic [31:0] value;
        logic        error;
        logic [31:0] flags [STOPS];
        logic [11:0] unmapped [8];
        int          lap_stop;

        unmapped = '{12'h008, 12'h00C, 12'h010, 12'h01C, 12'h040, 12'h044, 12'h800, 12'hFFC};

        // identification and defaults
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        apb_expect(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID with paddr[1:0] set");
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL reset value");
        for (int k = 0; k < STOPS; k++) begin
            apb_expect(status_address(k), 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
        end

        // read-only fields ignore writes without an error
        apb_write(ADDR_ID, 32'hFFFF_FFFF);
        apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        apb_write(status_address(2), 32'hFFFF_FEF0);
        apb_expect(status_address(2), 32'hFFFF_FFFF, 32'h0, "STATUS after a write of read-only bits");

        // CTRL fields and reserved bits
        apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_FIELDS, "CTRL after writing ones");
        apb_write(ADDR_CTRL + 12'h2, 32'h0000_0000);
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing zeros");
        apb_write(ADDR_CTRL, 32'h0000_3C01);
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_3C01, "CTRL partial pattern");
        apb_write(ADDR_CTRL, CTRL_RESET);

        // unmapped addresses
        for (int i = 0; i < 8; i++) begin
            apb_transfer(1'b0, unmapped[i], 32'h0, value, error);
            if (error !== 1'b1) report_error($sformatf("read of unmapped %03h without pslverr", unmapped[i]));
            if (value !== 32'h0) report_error($sformatf("read of unmapped %03h returns %08h", unmapped[i], value));
            apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error);
            if (error !== 1'b1) report_error($sformatf("write of unmapped %03h without pslverr", unmapped[i]));
        end
        apb_transfer(1'b0, ADDR_CTRL, 32'h0, value, error);
        if (error !== 1'b0) report_error("pslverr stays set after an unmapped access");
        if (value !== CTRL_RESET) report_error($sformatf("CTRL %08h after writes to unmapped addresses", value));

        // INJECT_EN = 0 stops every slice_ready
        set_uniform_traffic();
        request_on = 1'b1;
        wait_fclk(300);
        apb_write(ADDR_CTRL, 32'h0000_0000);
        wait_fclk(30);
        for (int i = 0; i < 300; i++) begin
            @(posedge fclk);
            if (slice_ready !== 8'h00) begin
                report_error($sformatf("slice_ready %02h with INJECT_EN at 0", slice_ready));
                break;
            end
        end
        apb_write(ADDR_CTRL, CTRL_RESET);
        wait_fclk(30);
        if (slice_ready === 8'h00) report_error("slice_ready stays 0 after INJECT_EN returns to 1");

        // hot spot on stop 6 with error injection at stop 1 to set flags
        set_requests(8'b0100_0000, -1);
        apb_write(ADDR_CTRL, 32'h0000_0201);
        wait_fclk(800);
        apb_write(ADDR_CTRL, CTRL_RESET);
        drain_traffic(4000);
        wait_pclk(6);
        read_all_status(flags);
        $display("apb flags after the hot spot: %h %h %h %h %h %h %h %h",
                 flags[0][3:0], flags[1][3:0], flags[2][3:0], flags[3][3:0],
                 flags[4][3:0], flags[5][3:0], flags[6][3:0], flags[7][3:0]);
        if (!flags[6][0]) report_error("CHECK_ERROR of stop 6 not set by beats corrupted at stop 1");
        lap_stop = -1;
        for (int k = 0; k < STOPS; k++) begin
            if (flags[k][8]) report_error($sformatf("CLEAR_BUSY of stop %0d set without a clear", k));
            if (flags[k][3:1] != 3'b000 && lap_stop < 0) lap_stop = k;
        end

        // write 1 to clear, one bit at a time
        apb_write(status_address(6), 32'h0000_0000);
        apb_expect(status_address(6), 32'h0000_0100, 32'h0, "CLEAR_BUSY after a write of zeros");
        apb_expect(status_address(6), 32'h0000_000F, flags[6], "flags after a write of zeros");
        apb_write(status_address(6), 32'h0000_0001);
        apb_expect(status_address(6), 32'h0000_0100, 32'h0000_0100, "CLEAR_BUSY right after a clear");
        wait_clear_done(6);
        wait_pclk(5);
        apb_expect(status_address(6), 32'h0000_000F, flags[6] & 32'hE, "flags after clearing CHECK_ERROR");
        if (lap_stop >= 0) begin
            logic [3:0] left;
            left = flags[lap_stop][3:0];
            for (int b = 1; b < 4; b++) begin
                if (!left[b]) continue;
                apb_write(status_address(lap_stop), 32'(1) << b);
                wait_clear_done(lap_stop);
                wait_pclk(5);
                left[b] = 1'b0;
                apb_expect(status_address(lap_stop), 32'h0000_000F, 32'(left), "lap flags cleared one at a time");
            end
        end else begin
            $display("note: no lap flag was set by the hot spot");
        end

        // a second write while busy is added to a pending clear
        for (int k = 0; k < STOPS; k++) begin
            apb_write(status_address(k), 32'h0000_000C);
            apb_write(status_address(k), 32'h0000_0003);
        end
        for (int k = 0; k < STOPS; k++) begin
            wait_clear_done(k);
        end
        wait_pclk(5);
        for (int k = 0; k < STOPS; k++) begin
            apb_expect(status_address(k), 32'hFFFF_FFFF, 32'h0, "STATUS after clears written while busy");
        end
        apb_expect(ADDR_CTRL, 32'hFFFF_FFFF, CTRL_RESET, "CTRL at the end");
    endtask

    task automatic clear_window_errors();
        logic [11:0] address;
        int          source;
        int          offset;
        apb_write(ADDR_CTRL, 32'h0000_FF01);
        wait_fclk(30);
        for (int k = 0; k < STOPS; k++) begin
            address = status_address(k);
            source = (k + 5) % STOPS;
            offset = 3 + 2 * k;
            apb_write(address, 32'h0000_000F);
            wait_clear_done(k);
            wait_pclk(5);
            apb_expect(address, 32'h0000_0001, 32'h0, "CHECK_ERROR before the timed error");

            set_uniform_traffic();
            set_requests(8'(1 << k), 1);
            hold_rule = HOLD_BOTH;
            request_on = 1'b1;
            wait_fclk(4);
            request_on = 1'b0;

            // The write edge comes half a pclk cycle after penable rises,
            // and a beat reaches a stop three hops away about 11 cycles
            // after it is presented.
            fork
                apb_write(address, 32'h0000_0001);
                begin
                    wait (apb_psel && apb_penable && apb_pwrite && apb_paddr == address);
                    wait_fclk(offset);
                    while (held_queue.size() != 0) slice_queue[source].push_back(held_queue.pop_front());
                end
            join
            wait_clear_done(k);
            drain_traffic(1000);
            wait_pclk(5);
            apb_expect(address, 32'h0000_0001, 32'h0000_0001, "CHECK_ERROR set just after its clear");
        end
        apb_write(ADDR_CTRL, CTRL_RESET);
        set_uniform_traffic();
        wait_fclk(30);
        for (int k = 0; k < STOPS; k++) apb_write(status_address(k), 32'h0000_000F);
        for (int k = 0; k < STOPS; k++) wait_clear_done(k);
    endtask

    task automatic run_errors();
        logic [31:0] flags [STOPS];
        logic [31:0] value;

        // Stop 2 corrupts. Its beats reach stops 5 (clockwise) and 0
        // (counter-clockwise) and its own client by the bypass, which is
        // never corrupted. Stops 4 and 6 send clean beats to 1 and 7.
        set_uniform_traffic();
        set_requests(8'b1010_0111, 40);
        slice_mask[0] = 8'b0000_0100;
        slice_mask[2] = 8'b0000_0100;
        slice_mask[5] = 8'b0000_0100;
        slice_mask[1] = 8'b0001_0000;
        slice_mask[7] = 8'b0100_0000;
        apb_write(ADDR_CTRL, 32'h0000_0401);
        wait_fclk(30);
        request_on = 1'b1;
        wait_fclk(100);
        drain_traffic(4000);
        apb_write(ADDR_CTRL, CTRL_RESET);
        wait_pclk(6);
        read_all_status(flags);
        for (int k = 0; k < STOPS; k++) begin
            if (flags[k][0] !== (k == 0 || k == 5)) begin
                report_error($sformatf("STATUS%0d CHECK_ERROR %0d after error injection at stop 2", k, flags[k][0]));
            end
        end

        // clear and read back
        apb_write(status_address(0), 32'h0000_0001);
        apb_write(status_address(5), 32'h0000_0001);
        apb_expect(status_address(5), 32'h0000_0100, 32'h0000_0100, "CLEAR_BUSY during the clear");
        wait_clear_done(0);
        wait_clear_done(5);
        wait_pclk(5);
        apb_expect(status_address(0), 32'h0000_0001, 32'h0, "CHECK_ERROR of stop 0 after the clear");
        apb_expect(status_address(5), 32'h0000_0001, 32'h0, "CHECK_ERROR of stop 5 after the clear");

        // inject again
        apb_write(ADDR_CTRL, 32'h0000_0401);
        wait_fclk(30);
        set_requests(8'b0010_0000, 20);
        request_on = 1'b1;
        wait_fclk(50);
        drain_traffic(4000);
        wait_pclk(6);
        apb_expect(status_address(5), 32'h0000_0001, 32'h0000_0001, "CHECK_ERROR set again");
        apb_expect(status_address(0), 32'h0000_0001, 32'h0, "CHECK_ERROR of stop 0 stays clear");

        // Corrupted beats stream into stop 5 every cycle while the flag is
        // cleared, so errors arrive in the clear cycle and after it.
        set_requests(8'b0010_0000, -1);
        request_on = 1'b1;
        wait_fclk(200);
        for (int i = 0; i < 4; i++) begin
            apb_write(status_address(5), 32'h0000_0001);
            if (i == 1) apb_write(status_address(5), 32'h0000_0001);
            wait_clear_done(5);
            wait_pclk(5);
            apb_expect(status_address(5), 32'h0000_0001, 32'h0000_0001, "CHECK_ERROR with errors arriving during the clear");
            wait_fclk(random_below(40));
        end

        // A single corrupted tag lands just after the one-cycle clear of
        // each stop, with no error after it, so the flag must read 1.
        apb_write(ADDR_CTRL, CTRL_RESET);
        drain_traffic(4000);
        clear_window_errors();

        // clean traffic, then a final clear
        apb_write(ADDR_CTRL, CTRL_RESET);
        drain_traffic(4000);
        apb_write(status_address(5), 32'h0000_0001);
        wait_clear_done(5);
        set_requests(8'b1111_1111, 30);
        for (int c = 0; c < STOPS; c++) slice_mask[c] = 8'hFF;
        request_on = 1'b1;
        wait_fclk(100);
        drain_traffic(4000);
        wait_pclk(6);
        read_all_status(flags);
        for (int k = 0; k < STOPS; k++) begin
            if (flags[k][0] !== 1'b0) report_error($sformatf("STATUS%0d CHECK_ERROR set by clean traffic", k));
        end
    endtask

    // For stops x and x+4 together on one ring: the slice upstream fills
    // every slot into the stop with beats for its client, while the stop's
    // own slice has beats for the next three clients on the same ring. The
    // stop can only inject into slots that it ejects from.
    task automatic run_eject_inject();
        int    step;
        int    stop;
        string line;

        line = "";
        for (int ring = 0; ring < 2; ring++) begin
            step = ring == 0 ? 1 : STOPS - 1;
            for (int x = 0; x < 4; x++) begin
                set_uniform_traffic();
                for (int pair = 0; pair < 2; pair++) begin
                    stop = x + 4 * pair;
                    slice_mask[stop] = 8'(1 << ((stop + STOPS - step) % STOPS));
                    for (int hop = 1; hop < 4; hop++) begin
                        slice_mask[(stop + hop * step) % STOPS] = 8'(1 << stop);
                    end
                end
                request_on = 1'b1;
                wait_fclk(150);
                start_window();
                wait_fclk(500);
                window_on = 1'b0;
                for (int pair = 0; pair < 2; pair++) begin
                    stop = x + 4 * pair;
                    line = {line, $sformatf(" %0d %s %0.2f/%0.2f", stop, ring == 0 ? "cw" : "ccw",
                                            real'(window_beats[stop]) / real'(window_cycles),
                                            real'(window_accepts[stop]) / real'(window_cycles))};
                    if (real'(window_accepts[stop]) / real'(window_cycles) < 0.25) begin
                        report_error($sformatf("slice %0d injects %0.3f beats per cycle into slots freed by ejection",
                                               stop, real'(window_accepts[stop]) / real'(window_cycles)));
                    end
                    if (real'(window_beats[stop]) / real'(window_cycles) < 0.25) begin
                        report_error($sformatf("client %0d receives %0.3f beats per cycle", stop,
                                               real'(window_beats[stop]) / real'(window_cycles)));
                    end
                end
                drain_traffic(4000);
            end
        end
        $display("eject_inject stop and ring: ejected/injected beats per cycle%s", line);
        check_final_status(1'b1);
    endtask

    task automatic run_drain_race();
        int beats_before [STOPS];
        int limits [3];

        limits = '{TAGS, 48, 64};
        for (int pass = 0; pass < 3; pass++) begin
            // Every slice returns to one client at a time at the full rate.
            // Beats lap, and the drain sometimes waits for the one that
            // lapped. A beat written twice would then leave an arrival bit
            // behind, which the race that follows finds.
            set_uniform_traffic();
            request_on = 1'b1;
            for (int h = 0; h < STOPS; h++) begin
                for (int c = 0; c < STOPS; c++) max_outstanding[c] = limits[pass];
                set_requests(8'(1 << h), -1);
                wait_fclk(150);
            end
            drain_traffic(4000);

            // Beat 1 of each tag is held back until the drain reaches the
            // tag before it, for every tag number. Each bank address holds
            // older data when the new beat lands.
            set_uniform_traffic();
            set_requests(8'hFF, 140);
            for (int c = 0; c < STOPS; c++) begin
                beats_before[c] = total_beats[c];
                slice_mask[c] = 8'(random_word()) | 8'(1 << ((c + 3) % STOPS));
            end
            hold_rule = HOLD_BEAT1;
            pick_window = 2;
            request_on = 1'b1;
            wait_fclk(100);
            for (int c = 0; c < STOPS; c++) begin
                while (request_budget[c] != 0 || race_queue[c].size() != 0) wait_fclk(1);
            end
            drain_traffic(4000);
            for (int c = 0; c < STOPS; c++) begin
                if (total_beats[c] - beats_before[c] != 280) begin
                    report_error($sformatf("client %0d received %0d beats in a race round", c, total_beats[c] - beats_before[c]));
                end
            end
        end
        $display("drain_race: three rounds of 140 tags per client, beat 1 of each sent as the drain reached it");
        check_final_status(1'b1);
    endtask
    // One stop is the victim on one ring. The stop upstream streams past it
    // to the two clients beyond it, which take about half a beat per cycle
    // each, so the slots reaching the victim stay full and the flits lap.
    // The victim then presents one beat for the client three stops
    // downstream, which must arrive within 300 cycles while the stream goes
    // on. Every stop is the victim once on each ring.
    task automatic starve_scenario(input int victim, input bit clockwise);
        beat_ref_t entry;
        int        step;
        int        source;
        int        near_client;
        int        far_client;
        int        accepts_before;

        step = clockwise ? 1 : STOPS - 1;
        source = (victim + STOPS - step) % STOPS;
        near_client = (victim + step) % STOPS;
        far_client = (victim + 2 * step) % STOPS;
        starve_victim = victim;
        starve_client = (victim + 3 * step) % STOPS;
        starve_present_cycle = -1;
        starve_deliver_cycle = -1;

        set_uniform_traffic();
        set_requests(8'(1 << near_client) | 8'(1 << far_client), -1);
        request_budget[starve_client] = 1;
        slice_mask[near_client] = 8'(1 << source);
        slice_mask[far_client] = 8'(1 << source);
        max_outstanding[near_client] = 48;
        max_outstanding[far_client] = 48;
        ready_mode[near_client] = READY_RANDOM;
        ready_mode[far_client] = READY_RANDOM;
        ready_permille[near_client] = 500;
        ready_permille[far_client] = 500;
        hold_rule = HOLD_STARVE;
        request_on = 1'b1;
        wait_fclk(200);

        if (held_queue.size() != 1) begin
            report_error($sformatf("no beat kept back for client %0d", starve_client));
            return;
        end
        starve_watch = 1'b1;
        entry = held_queue.pop_front();
        slice_queue[victim].push_back(entry);
        accepts_before = total_accepts[source];
        for (int i = 0; i < 320 && starve_deliver_cycle < 0; i++) wait_fclk(1);
        if (starve_present_cycle < 0) begin
            report_error($sformatf("slice %0d never presented its beat", victim));
        end else if (starve_deliver_cycle < 0) begin
            report_error($sformatf("beat of slice %0d for client %0d not delivered in 300 cycles (%s)",
                                   victim, starve_client, clockwise ? "clockwise" : "counter-clockwise"));
        end else begin
            starve_delays = {starve_delays, $sformatf(" %0d", starve_deliver_cycle - starve_present_cycle)};
            if (starve_deliver_cycle - starve_present_cycle > 300) begin
                report_error($sformatf("beat of slice %0d took %0d cycles to reach client %0d", victim,
                                       starve_deliver_cycle - starve_present_cycle, starve_client));
            end
        end
        if (total_accepts[source] - accepts_before < 20) begin
            report_error($sformatf("stream of slice %0d stopped while slice %0d was waiting", source, victim));
        end
        starve_watch = 1'b0;
        drain_traffic(4000);
    endtask

    task automatic run_starve();
        for (int ring = 0; ring < 2; ring++) begin
            for (int victim = 0; victim < STOPS; victim++) begin
                starve_scenario(victim, ring == 0);
            end
        end
        $display("starve: delivery delays of the victim beats, stops 0 to 7 clockwise then counter-clockwise:%s", starve_delays);
        check_final_status(1'b1);
    endtask

    // Starts a directed case from an fclk reset with the fabric empty. The
    // reorder buffer keeps its data through the reset, so old beats of the
    // same tags are still in the banks.
    task automatic restart_for_case();
        set_uniform_traffic();
        request_on = 1'b0;
        pulse_fclk_reset(12);
        while (slice_ready !== 8'hFF) wait_fclk(1);
        wait_fclk(4);
    endtask

    // The scenarios of the reference model, beat for beat as it lists them
    function automatic void build_scenario(input string name);
        case (name)
            "drain": begin
                add_scenario_beat(0, 1, 0, 0, 1);
                add_scenario_beat(3, 0, 0, 0, 0);
            end
            "lap": begin
                add_scenario_beat(0, 0, 0, 0, 0);
                add_scenario_beat(0, 0, 0, 0, 1);
                add_scenario_beat(1, 1, 0, 4, 0);
                add_scenario_beat(1, 1, 0, 4, 1);
                add_scenario_beat(1, 1, 0, 8, 0);
                add_scenario_beat(1, 1, 0, 8, 1);
                add_scenario_beat(1, 7, 0, 12, 0);
            end
            "starve": begin
                for (int tag = 0; tag < 40; tag++) begin
                    add_scenario_beat(0, 0, 2, tag, 0);
                    add_scenario_beat(0, 0, 2, tag, 1);
                end
                add_scenario_beat(5, 1, 3, 0, 0);
                add_scenario_beat(5, 3, 3, 0, 1);
            end
            "hotspots": begin
                scenario_state = 32'd205;
                add_spread_tags(0, 6, TAGS, 8'hFF);
                add_spread_tags(330, 5, TAGS, 8'hFF);
                add_spread_tags(660, 1, TAGS, 8'hFF);
                add_spread_tags(990, 0, TAGS, 8'hFF);
                add_spread_tags(1320, 2, TAGS, 8'hFF);
                add_spread_tags(1650, 3, TAGS, 8'hFF);
                add_spread_tags(1980, 4, TAGS, 8'hFF);
                add_spread_tags(2310, 7, TAGS, 8'hFF);
            end
            "bypass_ccw": add_older_bypass(1'b0, 22, 38, 12, 0, 13, 4);
            "bypass_cw":  add_older_bypass(1'b1, 28, 32, 26, 3, 27, 6);
            default: report_error($sformatf("unknown scenario %s", name));
        endcase
    endfunction

    // Beats of a scenario's tags that the scenario leaves out, sent once its
    // window has closed so that every client can drain
    task automatic send_scenario_rest();
        bit sent [STOPS][TAGS][2];
        beat_ref_t entry;
        foreach (sent[c, t, b]) sent[c][t][b] = 1'b0;
        for (int s = 0; s < STOPS; s++) begin
            foreach (slice_queue[s][i]) sent[slice_queue[s][i].client][slice_queue[s][i].tag][slice_queue[s][i].beat] = 1'b1;
            if (slice_busy[s]) sent[slice_current[s].client][slice_current[s].tag][slice_current[s].beat] = 1'b1;
        end
        for (int c = 0; c < STOPS; c++) begin
            for (int t = 0; t < TAGS; t++) begin
                if (!tag_outstanding[c][t]) continue;
                for (int b = 0; b < 2; b++) begin
                    if (beat_accepted[c][t][b] || sent[c][t][b]) continue;
                    entry.client = 3'(c);
                    entry.tag = 7'(t);
                    entry.beat = b[0];
                    slice_queue[(c + 2) % STOPS].push_back(entry);
                end
            end
        end
    endtask

    // Runs a scenario of the reference model from an fclk reset and compares
    // every client's beats, cycle by cycle, and every stop's lap flags with
    // the figures that the model prints for it. The flags are read once the
    // window has closed and before the left-out beats are sent.
    task automatic run_model_scenario(input string name, input int window,
                                      input logic [23:0] expected_flags, input stop_numbers_t expected_count,
                                      input stop_numbers_t expected_last, input stop_signatures_t expected_signature);
        logic [31:0] values [STOPS];
        logic [23:0] flags;

        restart_for_case();
        for (int c = 0; c < STOPS; c++) begin
            scenario_count[c] = 0;
            scenario_first[c] = -1;
            scenario_last[c] = -1;
            scenario_signature[c] = 32'h811C_9DC5;
        end
        scenario_beats.delete();
        build_scenario(name);
        scenario_window = window;
        scenario_armed = 1'b1;
        wait_fclk(1);
        while (scenario_armed || scenario_on) wait_fclk(1);
        if (scenario_beats.size() != 0) report_error($sformatf("scenario %s: %0d beats not released", name, scenario_beats.size()));

        wait_pclk(6);
        read_all_status(values);
        for (int k = 0; k < STOPS; k++) flags[3*k +: 3] = values[k][3:1];
        $display("model_cases %s: lap flags of stops 7 to 0 %03b %03b %03b %03b %03b %03b %03b %03b", name,
                 flags[23:21], flags[20:18], flags[17:15], flags[14:12], flags[11:9], flags[8:6], flags[5:3], flags[2:0]);
        for (int k = 0; k < STOPS; k++) begin
            if (flags[3*k +: 3] !== expected_flags[3*k +: 3]) begin
                report_error($sformatf("scenario %s: STATUS%0d lap flags %03b, the model gives %03b", name, k,
                                       flags[3*k +: 3], expected_flags[3*k +: 3]));
            end
        end
        for (int c = 0; c < STOPS; c++) begin
            if (scenario_count[c] != expected_count[c] || scenario_last[c] != expected_last[c] ||
                scenario_signature[c] !== expected_signature[c]) begin
                report_error($sformatf("scenario %s: client %0d took %0d beats, first in cycle %0d, last in cycle %0d, signature %08h; the model gives %0d beats, last in cycle %0d, signature %08h",
                                       name, c, scenario_count[c], scenario_first[c], scenario_last[c], scenario_signature[c],
                                       expected_count[c], expected_last[c], expected_signature[c]));
            end
        end

        send_scenario_rest();
        drain_traffic(4000);
    endtask

    // The scenarios of the reference model, each from an fclk reset with old
    // data in the banks, then random traffic in which the two beats of each
    // tag come from two slices. The expected figures are those printed by
    // ring_model.py --scenario NAME --depth 3, the default eject depth.
    task automatic run_model_cases();
        // old data in every bank
        set_uniform_traffic();
        request_on = 1'b1;
        wait_fclk(300);
        drain_traffic(4000);

        // Drain and write on one bank: beat 1 from one hop counter-clockwise
        // in cycle 0, beat 0 by the bypass in cycle 3, both with new data (R5)
        run_model_scenario("drain", 14, 24'o00000000,
                           '{2, 0, 0, 0, 0, 0, 0, 0},
                           '{12, -1, -1, -1, -1, -1, -1, -1},
                           '{32'hff176b3a, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5,
                             32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5});

        // Bank held by the drain and then by an older clockwise beat: tag 8
        // beat 1 meets a full CCW queue at stop 0 and laps once
        run_model_scenario("lap", 30, 24'o00000001,
                           '{2, 0, 0, 0, 0, 0, 0, 0},
                           '{9, -1, -1, -1, -1, -1, -1, -1},
                           '{32'hfcae533a, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5,
                             32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5});

        // Starvation and pause: slice 0 streams to client 2 in every cycle,
        // and the beat of slice 1 for client 3 from cycle 5 must be placed
        run_model_scenario("starve", 150, 24'o00000000,
                           '{0, 0, 80, 2, 0, 0, 0, 0},
                           '{-1, -1, 97, 55, -1, -1, -1, -1},
                           '{32'h811c9dc5, 32'h811c9dc5, 32'h26491555, 32'h33041f3a,
                             32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5});
        $display("model_cases starve: beat of slice 1 delivered %0d cycles after it was presented", scenario_first[3] - 5);

        // Every slice returns 128 tags to each client in turn, a new client
        // every 330 cycles, so that flits lap at every stop, up to LAP3 at
        // stops 6 and 7, and contending beats straddle the timebase's
        // boundaries at cycles 1024 and 2048
        run_model_scenario("hotspots", 2800, 24'o77133333,
                           '{256, 256, 256, 256, 256, 256, 256, 256},
                           '{1324, 979, 1637, 1992, 2317, 657, 335, 2638},
                           '{32'hc0c914c5, 32'h795cf8c5, 32'hf27722c5, 32'hb2499ac5,
                             32'hce6c30c5, 32'h350432c5, 32'hdf515ec5, 32'h707516c5});

        // A lapped beat for bank 1 meets an older bypass beat for bank 0 at
        // stop 5, and must not wait for it. The bypass beat waits behind the
        // older flood on the other ring while tag 1 beat 0 laps once.
        run_model_scenario("bypass_ccw", 120, 24'o00300000,
                           '{0, 0, 0, 0, 0, 4, 0, 0},
                           '{-1, -1, -1, -1, -1, 47, -1, -1},
                           '{32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5,
                             32'h811c9dc5, 32'h18c8d3b1, 32'h811c9dc5, 32'h811c9dc5});
        run_model_scenario("bypass_cw", 120, 24'o00300000,
                           '{0, 0, 0, 0, 0, 4, 0, 0},
                           '{-1, -1, -1, -1, -1, 59, -1, -1},
                           '{32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5, 32'h811c9dc5,
                             32'h811c9dc5, 32'he70c8bb1, 32'h811c9dc5, 32'h811c9dc5});

        // random traffic, two slices for each tag, with back-pressure
        set_uniform_traffic();
        split_beats = 1'b1;
        pick_window = 4;
        for (int c = 0; c < STOPS; c++) begin
            ready_mode[c] = c % 2 == 0 ? READY_RANDOM : READY_STALLS;
            ready_permille[c] = 400 + random_below(600);
            slice_rate[c] = 200 + random_below(801);
            max_outstanding[c] = 8 + random_below(121);
            stall_state[c] = 1'b0;
            stall_left[c] = 1 + random_below(100);
        end
        request_on = 1'b1;
        wait_fclk(1500);
        drain_traffic(4000);
        check_final_status(1'b1);
    endtask

    // =========================================================================
    // Main sequence
    // =========================================================================

    initial begin
        for (int c = 0; c < STOPS; c++) begin
            total_beats[c] = 0;
            total_accepts[c] = 0;
            window_beats[c] = 0;
            window_accepts[c] = 0;
            stall_left[c] = 0;
            stall_state[c] = 1'b0;
        end
        clear_traffic();
        set_uniform_traffic();

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        case (test_name)
            "workload":     test_id = T_WORKLOAD;
            "hotspot":      test_id = T_HOTSPOT;
            "backpressure": test_id = T_BACKPRESSURE;
            "ready_high":   test_id = T_READY_HIGH;
            "freset":       test_id = T_FRESET;
            "preset":       test_id = T_PRESET;
            "apb":          test_id = T_APB;
            "errors":       test_id = T_ERRORS;
            "eject_inject": test_id = T_EJECT_INJECT;
            "drain_race":   test_id = T_DRAIN_RACE;
            "starve":       test_id = T_STARVE;
            "model_cases":  test_id = T_MODEL_CASES;
            default: begin
                $display("ERROR unknown run %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 20) ^ 64'(test_id * 7919 + 1);
        $display("run %s, seed %0d, fclk period %0.3f ns", test_name, seed, fclk_period_ns);

        // both resets from time 0, released apart
        frst_n = 1'b0;
        prst_n = 1'b0;
        wait_pclk(6);
        @(negedge pclk);
        prst_n = 1'b1;
        wait_fclk(20);
        @(negedge fclk);
        frst_n = 1'b1;
        wait_pclk(4);

        case (test_id)
            T_WORKLOAD:     run_workload();
            T_HOTSPOT:      run_hotspot();
            T_BACKPRESSURE: run_backpressure();
            T_READY_HIGH:   run_ready_high();
            T_FRESET:       run_freset();
            T_PRESET:       run_preset();
            T_APB:          run_apb();
            T_ERRORS:       run_errors();
            T_EJECT_INJECT: run_eject_inject();
            T_DRAIN_RACE:   run_drain_race();
            T_STARVE:       run_starve();
            default:        run_model_cases();
        endcase

        if (!traffic_idle()) report_error("traffic left in flight at the end of the run");
        $display("run %s: %0d fclk cycles, %0d errors", test_name, cycle, error_count);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
