// =============================================================================
// ring_fabric.sv : read-return ring fabric top level
// =============================================================================

module ring_fabric (
    input  logic          fclk,
    input  logic          frst_n,
    input  logic          pclk,
    input  logic          prst_n,

    input  logic [7:0]    slice_valid,
    input  logic [23:0]   slice_dest,
    input  logic [55:0]   slice_tag,
    input  logic [7:0]    slice_beat,
    input  logic [2047:0] slice_data,
    output logic [7:0]    slice_ready,

    output logic [7:0]    client_valid,
    output logic [55:0]   client_tag,
    output logic [7:0]    client_beat,
    output logic [2047:0] client_data,
    input  logic [7:0]    client_ready,

    output logic [7:0]    client_credit_valid,
    output logic [55:0]   client_credit_tag,

    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,

    input  logic          scan_en,
    input  logic [33:0]   scan_in,
    output logic [33:0]   scan_out
);

    logic         fclk_rst_n;
    logic         pclk_rst_n;
    logic [7:0]   stop_rst_n;
    logic         turn_east_rst_stage_n;
    logic         turn_west_rst_stage_n;
    logic         spine_rst_stage_n;
    logic         turn_east_rst_n;
    logic         turn_west_rst_n;
    logic         spine_rst_n;

    logic [7:0]   cw_link_valid;
    logic [287:0] cw_link_flit [8];
    logic [7:0]   ccw_link_valid;
    logic [287:0] ccw_link_flit [8];

    logic         east_cw_valid;
    logic [287:0] east_cw_flit;
    logic         east_ccw_valid;
    logic [287:0] east_ccw_flit;
    logic         west_cw_valid;
    logic [287:0] west_cw_flit;
    logic         west_ccw_valid;
    logic [287:0] west_ccw_flit;

    logic [9:0]   age;
    logic         cfg_inject_en;
    logic [7:0]   cfg_error_inject;
    logic [31:0]  cfg_clear;
    logic         cfg_pause_cw;
    logic         cfg_pause_ccw;
    logic [31:0]  status_flags;
    logic [7:0]   status_starve_cw;
    logic [7:0]   status_starve_ccw;

    // =========================================================================
    // Reset synchronizers
    // =========================================================================

    sync_2ff u_fclk_reset_sync (
        .clk (fclk),
        .d   (frst_n),
        .q   (fclk_rst_n)
    );

    sync_2ff u_pclk_reset_sync (
        .clk (pclk),
        .d   (prst_n),
        .q   (pclk_rst_n)
    );

    // =========================================================================
    // fclk reset tree
    // =========================================================================

    // Each stop's rst_n comes from a register of its own, which can stand at
    // the stop's pin, and the stop registers it once more before use. The
    // turnarounds and the spine logic take two stages to match, so every fclk
    // register is reset and released on the same edge. A turnaround released
    // one edge early would take a flit from a stop still running and carry it
    // past a short reset. The registers are kept because synthesis would
    // otherwise merge them into one.
    for (genvar stop = 0; stop < 8; stop++) begin : gen_stop_reset
        (* keep *)
        always_ff @(posedge fclk) begin
            stop_rst_n[stop] <= fclk_rst_n;
        end
    end

    (* keep *)
    always_ff @(posedge fclk) begin
        turn_east_rst_stage_n <= fclk_rst_n;
        turn_west_rst_stage_n <= fclk_rst_n;
        spine_rst_stage_n     <= fclk_rst_n;
        turn_east_rst_n       <= turn_east_rst_stage_n;
        turn_west_rst_n       <= turn_west_rst_stage_n;
        spine_rst_n           <= spine_rst_stage_n;
    end

    // =========================================================================
    // Stops
    // =========================================================================

    // Clockwise order: 0, 1, 2, 3, east, 4, 5, 6, 7, west

    ring_stop u_stop_0 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[0]),

        .cw_in_valid         (west_cw_valid),
        .cw_in_flit          (west_cw_flit),
        .cw_out_valid        (cw_link_valid[0]),
        .cw_out_flit         (cw_link_flit[0]),
        .ccw_in_valid        (ccw_link_valid[1]),
        .ccw_in_flit         (ccw_link_flit[1]),
        .ccw_out_valid       (ccw_link_valid[0]),
        .ccw_out_flit        (ccw_link_flit[0]),

        .slice_valid         (slice_valid[0]),
        .slice_dest          (slice_dest[2:0]),
        .slice_tag           (slice_tag[6:0]),
        .slice_beat          (slice_beat[0]),
        .slice_data          (slice_data[255:0]),
        .slice_ready         (slice_ready[0]),

        .client_valid        (client_valid[0]),
        .client_tag          (client_tag[6:0]),
        .client_beat         (client_beat[0]),
        .client_data         (client_data[255:0]),
        .client_ready        (client_ready[0]),
        .client_credit_valid (client_credit_valid[0]),
        .client_credit_tag   (client_credit_tag[6:0]),

        .age                 (age),
        .cfg_stop_id         (3'd0),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[0]),
        .cfg_clear           (cfg_clear[3:0]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[3:0]),
        .status_starve_cw    (status_starve_cw[0]),
        .status_starve_ccw   (status_starve_ccw[0]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[3:0]),
        .scan_out            (scan_out[3:0])
    );

    ring_stop u_stop_1 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[1]),

        .cw_in_valid         (cw_link_valid[0]),
        .cw_in_flit          (cw_link_flit[0]),
        .cw_out_valid        (cw_link_valid[1]),
        .cw_out_flit         (cw_link_flit[1]),
        .ccw_in_valid        (ccw_link_valid[2]),
        .ccw_in_flit         (ccw_link_flit[2]),
        .ccw_out_valid       (ccw_link_valid[1]),
        .ccw_out_flit        (ccw_link_flit[1]),

        .slice_valid         (slice_valid[1]),
        .slice_dest          (slice_dest[5:3]),
        .slice_tag           (slice_tag[13:7]),
        .slice_beat          (slice_beat[1]),
        .slice_data          (slice_data[511:256]),
        .slice_ready         (slice_ready[1]),

        .client_valid        (client_valid[1]),
        .client_tag          (client_tag[13:7]),
        .client_beat         (client_beat[1]),
        .client_data         (client_data[511:256]),
        .client_ready        (client_ready[1]),
        .client_credit_valid (client_credit_valid[1]),
        .client_credit_tag   (client_credit_tag[13:7]),

        .age                 (age),
        .cfg_stop_id         (3'd1),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[1]),
        .cfg_clear           (cfg_clear[7:4]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[7:4]),
        .status_starve_cw    (status_starve_cw[1]),
        .status_starve_ccw   (status_starve_ccw[1]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[7:4]),
        .scan_out            (scan_out[7:4])
    );

    ring_stop u_stop_2 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[2]),

        .cw_in_valid         (cw_link_valid[1]),
        .cw_in_flit          (cw_link_flit[1]),
        .cw_out_valid        (cw_link_valid[2]),
        .cw_out_flit         (cw_link_flit[2]),
        .ccw_in_valid        (ccw_link_valid[3]),
        .ccw_in_flit         (ccw_link_flit[3]),
        .ccw_out_valid       (ccw_link_valid[2]),
        .ccw_out_flit        (ccw_link_flit[2]),

        .slice_valid         (slice_valid[2]),
        .slice_dest          (slice_dest[8:6]),
        .slice_tag           (slice_tag[20:14]),
        .slice_beat          (slice_beat[2]),
        .slice_data          (slice_data[767:512]),
        .slice_ready         (slice_ready[2]),

        .client_valid        (client_valid[2]),
        .client_tag          (client_tag[20:14]),
        .client_beat         (client_beat[2]),
        .client_data         (client_data[767:512]),
        .client_ready        (client_ready[2]),
        .client_credit_valid (client_credit_valid[2]),
        .client_credit_tag   (client_credit_tag[20:14]),

        .age                 (age),
        .cfg_stop_id         (3'd2),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[2]),
        .cfg_clear           (cfg_clear[11:8]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[11:8]),
        .status_starve_cw    (status_starve_cw[2]),
        .status_starve_ccw   (status_starve_ccw[2]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[11:8]),
        .scan_out            (scan_out[11:8])
    );

    ring_stop u_stop_3 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[3]),

        .cw_in_valid         (cw_link_valid[2]),
        .cw_in_flit          (cw_link_flit[2]),
        .cw_out_valid        (cw_link_valid[3]),
        .cw_out_flit         (cw_link_flit[3]),
        .ccw_in_valid        (east_ccw_valid),
        .ccw_in_flit         (east_ccw_flit),
        .ccw_out_valid       (ccw_link_valid[3]),
        .ccw_out_flit        (ccw_link_flit[3]),

        .slice_valid         (slice_valid[3]),
        .slice_dest          (slice_dest[11:9]),
        .slice_tag           (slice_tag[27:21]),
        .slice_beat          (slice_beat[3]),
        .slice_data          (slice_data[1023:768]),
        .slice_ready         (slice_ready[3]),

        .client_valid        (client_valid[3]),
        .client_tag          (client_tag[27:21]),
        .client_beat         (client_beat[3]),
        .client_data         (client_data[1023:768]),
        .client_ready        (client_ready[3]),
        .client_credit_valid (client_credit_valid[3]),
        .client_credit_tag   (client_credit_tag[27:21]),

        .age                 (age),
        .cfg_stop_id         (3'd3),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[3]),
        .cfg_clear           (cfg_clear[15:12]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[15:12]),
        .status_starve_cw    (status_starve_cw[3]),
        .status_starve_ccw   (status_starve_ccw[3]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[15:12]),
        .scan_out            (scan_out[15:12])
    );

    ring_stop u_stop_4 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[4]),

        .cw_in_valid         (east_cw_valid),
        .cw_in_flit          (east_cw_flit),
        .cw_out_valid        (cw_link_valid[4]),
        .cw_out_flit         (cw_link_flit[4]),
        .ccw_in_valid        (ccw_link_valid[5]),
        .ccw_in_flit         (ccw_link_flit[5]),
        .ccw_out_valid       (ccw_link_valid[4]),
        .ccw_out_flit        (ccw_link_flit[4]),

        .slice_valid         (slice_valid[4]),
        .slice_dest          (slice_dest[14:12]),
        .slice_tag           (slice_tag[34:28]),
        .slice_beat          (slice_beat[4]),
        .slice_data          (slice_data[1279:1024]),
        .slice_ready         (slice_ready[4]),

        .client_valid        (client_valid[4]),
        .client_tag          (client_tag[34:28]),
        .client_beat         (client_beat[4]),
        .client_data         (client_data[1279:1024]),
        .client_ready        (client_ready[4]),
        .client_credit_valid (client_credit_valid[4]),
        .client_credit_tag   (client_credit_tag[34:28]),

        .age                 (age),
        .cfg_stop_id         (3'd4),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[4]),
        .cfg_clear           (cfg_clear[19:16]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[19:16]),
        .status_starve_cw    (status_starve_cw[4]),
        .status_starve_ccw   (status_starve_ccw[4]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[19:16]),
        .scan_out            (scan_out[19:16])
    );

    ring_stop u_stop_5 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[5]),

        .cw_in_valid         (cw_link_valid[4]),
        .cw_in_flit          (cw_link_flit[4]),
        .cw_out_valid        (cw_link_valid[5]),
        .cw_out_flit         (cw_link_flit[5]),
        .ccw_in_valid        (ccw_link_valid[6]),
        .ccw_in_flit         (ccw_link_flit[6]),
        .ccw_out_valid       (ccw_link_valid[5]),
        .ccw_out_flit        (ccw_link_flit[5]),

        .slice_valid         (slice_valid[5]),
        .slice_dest          (slice_dest[17:15]),
        .slice_tag           (slice_tag[41:35]),
        .slice_beat          (slice_beat[5]),
        .slice_data          (slice_data[1535:1280]),
        .slice_ready         (slice_ready[5]),

        .client_valid        (client_valid[5]),
        .client_tag          (client_tag[41:35]),
        .client_beat         (client_beat[5]),
        .client_data         (client_data[1535:1280]),
        .client_ready        (client_ready[5]),
        .client_credit_valid (client_credit_valid[5]),
        .client_credit_tag   (client_credit_tag[41:35]),

        .age                 (age),
        .cfg_stop_id         (3'd5),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[5]),
        .cfg_clear           (cfg_clear[23:20]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[23:20]),
        .status_starve_cw    (status_starve_cw[5]),
        .status_starve_ccw   (status_starve_ccw[5]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[23:20]),
        .scan_out            (scan_out[23:20])
    );

    ring_stop u_stop_6 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[6]),

        .cw_in_valid         (cw_link_valid[5]),
        .cw_in_flit          (cw_link_flit[5]),
        .cw_out_valid        (cw_link_valid[6]),
        .cw_out_flit         (cw_link_flit[6]),
        .ccw_in_valid        (ccw_link_valid[7]),
        .ccw_in_flit         (ccw_link_flit[7]),
        .ccw_out_valid       (ccw_link_valid[6]),
        .ccw_out_flit        (ccw_link_flit[6]),

        .slice_valid         (slice_valid[6]),
        .slice_dest          (slice_dest[20:18]),
        .slice_tag           (slice_tag[48:42]),
        .slice_beat          (slice_beat[6]),
        .slice_data          (slice_data[1791:1536]),
        .slice_ready         (slice_ready[6]),

        .client_valid        (client_valid[6]),
        .client_tag          (client_tag[48:42]),
        .client_beat         (client_beat[6]),
        .client_data         (client_data[1791:1536]),
        .client_ready        (client_ready[6]),
        .client_credit_valid (client_credit_valid[6]),
        .client_credit_tag   (client_credit_tag[48:42]),

        .age                 (age),
        .cfg_stop_id         (3'd6),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[6]),
        .cfg_clear           (cfg_clear[27:24]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[27:24]),
        .status_starve_cw    (status_starve_cw[6]),
        .status_starve_ccw   (status_starve_ccw[6]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[27:24]),
        .scan_out            (scan_out[27:24])
    );

    ring_stop u_stop_7 (
        .fclk                (fclk),
        .rst_n               (stop_rst_n[7]),

        .cw_in_valid         (cw_link_valid[6]),
        .cw_in_flit          (cw_link_flit[6]),
        .cw_out_valid        (cw_link_valid[7]),
        .cw_out_flit         (cw_link_flit[7]),
        .ccw_in_valid        (west_ccw_valid),
        .ccw_in_flit         (west_ccw_flit),
        .ccw_out_valid       (ccw_link_valid[7]),
        .ccw_out_flit        (ccw_link_flit[7]),

        .slice_valid         (slice_valid[7]),
        .slice_dest          (slice_dest[23:21]),
        .slice_tag           (slice_tag[55:49]),
        .slice_beat          (slice_beat[7]),
        .slice_data          (slice_data[2047:1792]),
        .slice_ready         (slice_ready[7]),

        .client_valid        (client_valid[7]),
        .client_tag          (client_tag[55:49]),
        .client_beat         (client_beat[7]),
        .client_data         (client_data[2047:1792]),
        .client_ready        (client_ready[7]),
        .client_credit_valid (client_credit_valid[7]),
        .client_credit_tag   (client_credit_tag[55:49]),

        .age                 (age),
        .cfg_stop_id         (3'd7),
        .cfg_inject_en       (cfg_inject_en),
        .cfg_error_inject    (cfg_error_inject[7]),
        .cfg_clear           (cfg_clear[31:28]),
        .cfg_pause_cw        (cfg_pause_cw),
        .cfg_pause_ccw       (cfg_pause_ccw),
        .status_flags        (status_flags[31:28]),
        .status_starve_cw    (status_starve_cw[7]),
        .status_starve_ccw   (status_starve_ccw[7]),

        .scan_en             (scan_en),
        .scan_in             (scan_in[31:28]),
        .scan_out            (scan_out[31:28])
    );

    // =========================================================================
    // Turnarounds
    // =========================================================================

    turnaround u_turn_east (
        .fclk          (fclk),
        .rst_n         (turn_east_rst_n),
        .cw_in_valid   (cw_link_valid[3]),
        .cw_in_flit    (cw_link_flit[3]),
        .cw_out_valid  (east_cw_valid),
        .cw_out_flit   (east_cw_flit),
        .ccw_in_valid  (ccw_link_valid[4]),
        .ccw_in_flit   (ccw_link_flit[4]),
        .ccw_out_valid (east_ccw_valid),
        .ccw_out_flit  (east_ccw_flit)
    );

    turnaround u_turn_west (
        .fclk          (fclk),
        .rst_n         (turn_west_rst_n),
        .cw_in_valid   (cw_link_valid[7]),
        .cw_in_flit    (cw_link_flit[7]),
        .cw_out_valid  (west_cw_valid),
        .cw_out_flit   (west_cw_flit),
        .ccw_in_valid  (ccw_link_valid[0]),
        .ccw_in_flit   (ccw_link_flit[0]),
        .ccw_out_valid (west_ccw_valid),
        .ccw_out_flit  (west_ccw_flit)
    );

    // =========================================================================
    // Spine logic
    // =========================================================================

    age_timebase u_timebase (
        .fclk  (fclk),
        .rst_n (spine_rst_n),
        .age   (age)
    );

    inject_pause u_inject_pause (
        .fclk       (fclk),
        .rst_n      (spine_rst_n),
        .starve_cw  (status_starve_cw),
        .starve_ccw (status_starve_ccw),
        .pause_cw   (cfg_pause_cw),
        .pause_ccw  (cfg_pause_ccw)
    );

    apb_regs u_apb_regs (
        .pclk             (pclk),
        .pclk_rst_n       (pclk_rst_n),
        .fclk             (fclk),
        .fclk_rst_n       (spine_rst_n),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .status_flags     (status_flags),
        .cfg_inject_en    (cfg_inject_en),
        .cfg_error_inject (cfg_error_inject),
        .cfg_clear        (cfg_clear)
    );

    // Top scan chains are stitched after synthesis
    assign scan_out[33:32] = 2'b00;

endmodule
