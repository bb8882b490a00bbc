// =============================================================================
// stop_injector.sv : slice port, ring choice and injection buffers
// =============================================================================

module stop_injector #(
    parameter  int INJECT_DEPTH = 4,
    localparam int COUNT_BITS   = $clog2(INJECT_DEPTH + 1)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   stop_id,
    input  logic [9:0]   age,
    input  logic         cfg_inject_en,
    input  logic         cfg_error_inject,
    input  logic         cfg_pause_cw,
    input  logic         cfg_pause_ccw,

    input  logic         slice_valid,
    input  logic [2:0]   slice_dest,
    input  logic [6:0]   slice_tag,
    input  logic         slice_beat,
    input  logic [255:0] slice_data,
    output logic         slice_ready,

    output logic         cw_inject_valid,
    output logic         cw_inject_allowed,
    output logic [287:0] cw_inject_flit,
    input  logic         cw_inject_taken,
    output logic         ccw_inject_valid,
    output logic         ccw_inject_allowed,
    output logic [287:0] ccw_inject_flit,
    input  logic         ccw_inject_taken,

    output logic         bypass_next_valid,
    output logic [9:0]   bypass_next_age,
    output logic [1:0]   bypass_next_bank,
    input  logic         bypass_pop,
    output logic [255:0] bypass_data,
    output logic [5:0]   bypass_address,

    output logic         status_starve_cw,
    output logic         status_starve_ccw
);

    logic [9:0]    stamp_age;
    logic [2:0]    hops;
    logic          to_cw;
    logic          to_ccw;
    logic          to_bypass;
    logic          accept;
    logic          push_cw;
    logic          push_ccw;
    logic          push_bypass;
    logic [8:0]    slice_check;
    logic [287:0]  slice_flit;
    logic [COUNT_BITS-1:0] cw_count;
    logic [COUNT_BITS-1:0] ccw_count;
    logic [COUNT_BITS-1:0] cw_count_next;
    logic [COUNT_BITS-1:0] ccw_count_next;
    logic [1:0]    bypass_count;
    logic [1:0]    bypass_count_next;
    logic [287:0]  cw_head;
    logic [287:0]  ccw_head;
    logic [9:0]    bypass_age  [2];
    logic [1:0]    bypass_beat;
    logic [6:0]    bypass_tag  [2];
    logic [255:0]  bypass_entry_data [2];
    logic          bypass_read_pointer;
    logic          bypass_write_pointer;
    logic          bypass_next_pointer;
    logic          bypass_kept;

    // Timebase, registered at the south edge
    always_ff @(posedge clk) begin
        stamp_age <= age;
    end

    // Ring choice by hop count. Four hops split by beat index. The bypass
    // test feeds the arbiter in the same cycle, so it skips the subtractor.
    assign hops      = slice_dest - stop_id;
    assign to_bypass = (slice_dest == stop_id);
    assign to_cw     = (hops == 3'd1) || (hops == 3'd2) || (hops == 3'd3) || ((hops == 3'd4) && !slice_beat);
    assign to_ccw    = (hops == 3'd5) || (hops == 3'd6) || (hops == 3'd7) || ((hops == 3'd4) && slice_beat);

    assign accept      = slice_valid && slice_ready;
    assign push_cw     = accept && to_cw;
    assign push_ccw    = accept && to_ccw;
    assign push_bypass = accept && to_bypass;

    // Header, age stamp and check bits
    check_generator u_check (
        .data  (slice_data),
        .dest  (slice_dest),
        .tag   (slice_tag),
        .beat  (slice_beat),
        .age   (stamp_age),
        .check (slice_check)
    );

    assign slice_flit = {slice_check, stamp_age, 2'b00, slice_beat, slice_tag, slice_dest, slice_data};

    // Ring injection buffers
    register_fifo #(
        .DEPTH (INJECT_DEPTH),
        .WIDTH (288)
    ) u_cw_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (push_cw),
        .push_data   (slice_flit),
        .pop         (cw_inject_taken),
        .not_empty   (cw_inject_valid),
        .count       (cw_count),
        .head_data   (cw_head)
    );

    register_fifo #(
        .DEPTH (INJECT_DEPTH),
        .WIDTH (288)
    ) u_ccw_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (push_ccw),
        .push_data   (slice_flit),
        .pop         (ccw_inject_taken),
        .not_empty   (ccw_inject_valid),
        .count       (ccw_count),
        .head_data   (ccw_head)
    );

    // Error injection on the header check bit, only for beats put on a ring
    assign cw_inject_flit  = {cw_head[287] ^ cfg_error_inject, cw_head[286:0]};
    assign ccw_inject_flit = {ccw_head[287] ^ cfg_error_inject, ccw_head[286:0]};

    // Pause from the other stops, ignored while this stop is itself starving
    // so that two starving stops cannot hold each other off
    assign cw_inject_allowed  = !cfg_pause_cw || status_starve_cw;
    assign ccw_inject_allowed = !cfg_pause_ccw || status_starve_ccw;

    starvation_counter u_cw_starvation (
        .clk      (clk),
        .rst_n    (rst_n),
        .waiting  (cw_inject_valid && cw_inject_allowed && !cw_inject_taken),
        .placed   (cw_inject_taken),
        .starving (status_starve_cw)
    );

    starvation_counter u_ccw_starvation (
        .clk      (clk),
        .rst_n    (rst_n),
        .waiting  (ccw_inject_valid && ccw_inject_allowed && !ccw_inject_taken),
        .placed   (ccw_inject_taken),
        .starving (status_starve_ccw)
    );

    // Bypass buffer for the local client, two entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bypass_read_pointer  <= 1'b0;
            bypass_write_pointer <= 1'b0;
            bypass_count         <= 2'd0;
        end else begin
            if (bypass_pop) begin
                bypass_read_pointer <= !bypass_read_pointer;
            end
            if (push_bypass) begin
                bypass_write_pointer <= !bypass_write_pointer;
            end
            bypass_count <= bypass_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (push_bypass) begin
            bypass_age[bypass_write_pointer]        <= stamp_age;
            bypass_beat[bypass_write_pointer]       <= slice_beat;
            bypass_tag[bypass_write_pointer]        <= slice_tag;
            bypass_entry_data[bypass_write_pointer] <= slice_data;
        end
    end

    // Bypass head after this edge, for the arbiter
    assign bypass_kept       = (bypass_count == 2'd2) || ((bypass_count == 2'd1) && !bypass_pop);
    assign bypass_next_valid = bypass_kept || push_bypass;
    assign bypass_next_pointer = bypass_read_pointer ^ bypass_pop;
    assign bypass_next_age     = !bypass_kept ? stamp_age : bypass_age[bypass_next_pointer];
    assign bypass_next_bank    = !bypass_kept ? slice_tag[1:0] : bypass_tag[bypass_next_pointer][1:0];

    assign bypass_data    = bypass_entry_data[bypass_read_pointer];
    assign bypass_address = {bypass_tag[bypass_read_pointer][6:2], bypass_beat[bypass_read_pointer]};

    // Ready only when every buffer has room after this edge, since ready
    // cannot depend on the beat's destination
    assign cw_count_next     = cw_count + COUNT_BITS'(push_cw) - COUNT_BITS'(cw_inject_taken);
    assign ccw_count_next    = ccw_count + COUNT_BITS'(push_ccw) - COUNT_BITS'(ccw_inject_taken);
    assign bypass_count_next = bypass_count + 2'(push_bypass) - 2'(bypass_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slice_ready <= 1'b0;
        end else begin
            slice_ready <= cfg_inject_en && (cw_count_next != COUNT_BITS'(INJECT_DEPTH)) && (ccw_count_next != COUNT_BITS'(INJECT_DEPTH)) && (bypass_count_next != 2'd2);
        end
    end

endmodule
