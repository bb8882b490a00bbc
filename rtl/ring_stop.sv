// =============================================================================
// ring_stop.sv : one stop of the read-return ring fabric
// =============================================================================

module ring_stop #(
    parameter int EJECT_DEPTH  = 3,
    parameter int INJECT_DEPTH = 4
) (
    input  logic         cw_in_valid,
    input  logic [287:0] cw_in_flit,
    output logic         cw_out_valid,
    output logic [287:0] cw_out_flit,
    input  logic         ccw_in_valid,
    input  logic [287:0] ccw_in_flit,
    output logic         ccw_out_valid,
    output logic [287:0] ccw_out_flit,

    input  logic         slice_valid,
    input  logic [2:0]   slice_dest,
    input  logic [6:0]   slice_tag,
    input  logic         slice_beat,
    input  logic [255:0] slice_data,
    output logic         slice_ready,

    output logic         client_valid,
    output logic [6:0]   client_tag,
    output logic         client_beat,
    output logic [255:0] client_data,
    input  logic         client_ready,
    output logic         client_credit_valid,
    output logic [6:0]   client_credit_tag,

    input  logic         fclk,
    input  logic         rst_n,
    input  logic [9:0]   age,
    input  logic [2:0]   cfg_stop_id,
    input  logic         cfg_inject_en,
    input  logic         cfg_error_inject,
    input  logic [3:0]   cfg_clear,
    input  logic         cfg_pause_cw,
    input  logic         cfg_pause_ccw,
    output logic [3:0]   status_flags,
    output logic         status_starve_cw,
    output logic         status_starve_ccw,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    // Tied low until the chains are stitched after placement
    assign scan_out = '0;

    // -------------------------------------------------------------------------
    // South edge registers
    // -------------------------------------------------------------------------

    // Every south input is registered at the edge, so the spine wires get a
    // whole cycle. The local reset adds one cycle, and the outputs that must
    // be low in reset are gated by it to keep the entry latency of the port.
    logic       local_rst_n;
    logic [2:0] stop_id;
    logic       inject_en;
    logic       error_inject;
    logic [3:0] flag_clear;
    logic       pause_cw;
    logic       pause_ccw;
    logic       slice_ready_q;
    logic       client_valid_q;
    logic       client_credit_valid_q;

    always_ff @(posedge fclk) begin
        local_rst_n  <= rst_n;
        stop_id      <= cfg_stop_id;
        inject_en    <= cfg_inject_en;
        error_inject <= cfg_error_inject;
        pause_cw     <= cfg_pause_cw;
        pause_ccw    <= cfg_pause_ccw;
    end

    // The clear pulse is a control signal, so it is reset.
    always_ff @(posedge fclk) begin
        if (!local_rst_n) begin
            flag_clear <= '0;
        end else begin
            flag_clear <= cfg_clear;
        end
    end

    assign slice_ready         = slice_ready_q && local_rst_n;
    assign client_valid        = client_valid_q && local_rst_n;
    assign client_credit_valid = client_credit_valid_q && local_rst_n;

    // -------------------------------------------------------------------------
    // Injector
    // -------------------------------------------------------------------------

    logic         cw_inject_valid;
    logic         cw_inject_allowed;
    logic [287:0] cw_inject_flit;
    logic         cw_inject_taken;
    logic         ccw_inject_valid;
    logic         ccw_inject_allowed;
    logic [287:0] ccw_inject_flit;
    logic         ccw_inject_taken;
    logic         bypass_next_valid;
    logic [9:0]   bypass_next_age;
    logic [1:0]   bypass_next_bank;
    logic         grant_bypass;
    logic [255:0] bypass_data;
    logic [5:0]   bypass_address;

    stop_injector #(
        .INJECT_DEPTH (INJECT_DEPTH)
    ) u_injector (
        .clk                (fclk),
        .rst_n              (local_rst_n),
        .stop_id            (stop_id),
        .age                (age),
        .cfg_inject_en      (inject_en),
        .cfg_error_inject   (error_inject),
        .cfg_pause_cw       (pause_cw),
        .cfg_pause_ccw      (pause_ccw),
        .slice_valid        (slice_valid),
        .slice_dest         (slice_dest),
        .slice_tag          (slice_tag),
        .slice_beat         (slice_beat),
        .slice_data         (slice_data),
        .slice_ready        (slice_ready_q),
        .cw_inject_valid    (cw_inject_valid),
        .cw_inject_allowed  (cw_inject_allowed),
        .cw_inject_flit     (cw_inject_flit),
        .cw_inject_taken    (cw_inject_taken),
        .ccw_inject_valid   (ccw_inject_valid),
        .ccw_inject_allowed (ccw_inject_allowed),
        .ccw_inject_flit    (ccw_inject_flit),
        .ccw_inject_taken   (ccw_inject_taken),
        .bypass_next_valid  (bypass_next_valid),
        .bypass_next_age    (bypass_next_age),
        .bypass_next_bank   (bypass_next_bank),
        .bypass_pop         (grant_bypass),
        .bypass_data        (bypass_data),
        .bypass_address     (bypass_address),
        .status_starve_cw   (status_starve_cw),
        .status_starve_ccw  (status_starve_ccw)
    );

    // -------------------------------------------------------------------------
    // Clockwise slot and eject queue
    // -------------------------------------------------------------------------

    logic         cw_fifo_room;
    logic         cw_lap_room;
    logic         cw_write_fifo;
    logic         cw_write_lap;
    logic [255:0] cw_eject_data;
    logic [2:0]   cw_eject_dest;
    logic [6:0]   cw_eject_tag;
    logic         cw_eject_beat;
    logic [9:0]   cw_eject_age;
    logic [8:0]   cw_eject_check;
    logic [2:0]   cw_lap_event;
    logic         cw_check_error;
    logic         cw_next_fifo_valid;
    logic [9:0]   cw_next_fifo_age;
    logic [1:0]   cw_next_fifo_bank;
    logic         cw_next_lap_valid;
    logic [9:0]   cw_next_lap_age;
    logic [1:0]   cw_next_lap_bank;
    logic         grant_cw_fifo;
    logic         grant_cw_lap;
    logic         grant_cw_lap_next;
    logic [255:0] cw_queue_data;
    logic [5:0]   cw_queue_address;

    ring_slot u_cw_slot (
        .clk            (fclk),
        .rst_n          (local_rst_n),
        .stop_id        (stop_id),
        .in_valid       (cw_in_valid),
        .in_flit        (cw_in_flit),
        .out_valid      (cw_out_valid),
        .out_flit       (cw_out_flit),
        .fifo_room      (cw_fifo_room),
        .lap_room       (cw_lap_room),
        .write_fifo     (cw_write_fifo),
        .write_lap      (cw_write_lap),
        .eject_data     (cw_eject_data),
        .eject_dest     (cw_eject_dest),
        .eject_tag      (cw_eject_tag),
        .eject_beat     (cw_eject_beat),
        .eject_age      (cw_eject_age),
        .eject_check    (cw_eject_check),
        .inject_valid   (cw_inject_valid),
        .inject_allowed (cw_inject_allowed),
        .inject_flit    (cw_inject_flit),
        .inject_taken   (cw_inject_taken),
        .lap_event      (cw_lap_event)
    );

    eject_queue #(
        .DEPTH (EJECT_DEPTH)
    ) u_cw_queue (
        .clk             (fclk),
        .rst_n           (local_rst_n),
        .scan_en         (scan_en),
        .write_fifo      (cw_write_fifo),
        .write_lap       (cw_write_lap),
        .write_data      (cw_eject_data),
        .write_dest      (cw_eject_dest),
        .write_tag       (cw_eject_tag),
        .write_beat      (cw_eject_beat),
        .write_age       (cw_eject_age),
        .write_check     (cw_eject_check),
        .fifo_room       (cw_fifo_room),
        .lap_room        (cw_lap_room),
        .check_error     (cw_check_error),
        .next_fifo_valid (cw_next_fifo_valid),
        .next_fifo_age   (cw_next_fifo_age),
        .next_fifo_bank  (cw_next_fifo_bank),
        .next_lap_valid  (cw_next_lap_valid),
        .next_lap_age    (cw_next_lap_age),
        .next_lap_bank   (cw_next_lap_bank),
        .pop_fifo        (grant_cw_fifo),
        .pop_lap         (grant_cw_lap),
        .pop_lap_next    (grant_cw_lap_next),
        .out_data        (cw_queue_data),
        .out_address     (cw_queue_address)
    );

    // -------------------------------------------------------------------------
    // Counter-clockwise slot and eject queue
    // -------------------------------------------------------------------------

    logic         ccw_fifo_room;
    logic         ccw_lap_room;
    logic         ccw_write_fifo;
    logic         ccw_write_lap;
    logic [255:0] ccw_eject_data;
    logic [2:0]   ccw_eject_dest;
    logic [6:0]   ccw_eject_tag;
    logic         ccw_eject_beat;
    logic [9:0]   ccw_eject_age;
    logic [8:0]   ccw_eject_check;
    logic [2:0]   ccw_lap_event;
    logic         ccw_check_error;
    logic         ccw_next_fifo_valid;
    logic [9:0]   ccw_next_fifo_age;
    logic [1:0]   ccw_next_fifo_bank;
    logic         ccw_next_lap_valid;
    logic [9:0]   ccw_next_lap_age;
    logic [1:0]   ccw_next_lap_bank;
    logic         grant_ccw_fifo;
    logic         grant_ccw_lap;
    logic         grant_ccw_lap_next;
    logic [255:0] ccw_queue_data;
    logic [5:0]   ccw_queue_address;

    ring_slot u_ccw_slot (
        .clk            (fclk),
        .rst_n          (local_rst_n),
        .stop_id        (stop_id),
        .in_valid       (ccw_in_valid),
        .in_flit        (ccw_in_flit),
        .out_valid      (ccw_out_valid),
        .out_flit       (ccw_out_flit),
        .fifo_room      (ccw_fifo_room),
        .lap_room       (ccw_lap_room),
        .write_fifo     (ccw_write_fifo),
        .write_lap      (ccw_write_lap),
        .eject_data     (ccw_eject_data),
        .eject_dest     (ccw_eject_dest),
        .eject_tag      (ccw_eject_tag),
        .eject_beat     (ccw_eject_beat),
        .eject_age      (ccw_eject_age),
        .eject_check    (ccw_eject_check),
        .inject_valid   (ccw_inject_valid),
        .inject_allowed (ccw_inject_allowed),
        .inject_flit    (ccw_inject_flit),
        .inject_taken   (ccw_inject_taken),
        .lap_event      (ccw_lap_event)
    );

    eject_queue #(
        .DEPTH (EJECT_DEPTH)
    ) u_ccw_queue (
        .clk             (fclk),
        .rst_n           (local_rst_n),
        .scan_en         (scan_en),
        .write_fifo      (ccw_write_fifo),
        .write_lap       (ccw_write_lap),
        .write_data      (ccw_eject_data),
        .write_dest      (ccw_eject_dest),
        .write_tag       (ccw_eject_tag),
        .write_beat      (ccw_eject_beat),
        .write_age       (ccw_eject_age),
        .write_check     (ccw_eject_check),
        .fifo_room       (ccw_fifo_room),
        .lap_room        (ccw_lap_room),
        .check_error     (ccw_check_error),
        .next_fifo_valid (ccw_next_fifo_valid),
        .next_fifo_age   (ccw_next_fifo_age),
        .next_fifo_bank  (ccw_next_fifo_bank),
        .next_lap_valid  (ccw_next_lap_valid),
        .next_lap_age    (ccw_next_lap_age),
        .next_lap_bank   (ccw_next_lap_bank),
        .pop_fifo        (grant_ccw_fifo),
        .pop_lap         (grant_ccw_lap),
        .pop_lap_next    (grant_ccw_lap_next),
        .out_data        (ccw_queue_data),
        .out_address     (ccw_queue_address)
    );

    // -------------------------------------------------------------------------
    // Bank arbiter, reorder buffer and drain
    // -------------------------------------------------------------------------

    logic         drain_issue;
    logic [1:0]   drain_bank;
    logic [3:0]   select_cw;
    logic [3:0]   select_ccw;
    logic [3:0]   select_bypass;
    logic         read_valid;
    logic [6:0]   read_tag;
    logic         read_beat;
    logic [6:0]   lookup_tag;
    logic         lookup_ready;
    logic         clear_valid;
    logic [6:0]   clear_tag;
    logic         return_valid;
    logic [6:0]   return_tag;
    logic         return_beat;
    logic [255:0] return_data;

    bank_arbiter u_arbiter (
        .clk            (fclk),
        .rst_n          (local_rst_n),
        .cw_fifo_valid  (cw_next_fifo_valid),
        .cw_fifo_age    (cw_next_fifo_age),
        .cw_fifo_bank   (cw_next_fifo_bank),
        .cw_lap_valid   (cw_next_lap_valid),
        .cw_lap_age     (cw_next_lap_age),
        .cw_lap_bank    (cw_next_lap_bank),
        .ccw_fifo_valid (ccw_next_fifo_valid),
        .ccw_fifo_age   (ccw_next_fifo_age),
        .ccw_fifo_bank  (ccw_next_fifo_bank),
        .ccw_lap_valid  (ccw_next_lap_valid),
        .ccw_lap_age    (ccw_next_lap_age),
        .ccw_lap_bank   (ccw_next_lap_bank),
        .bypass_valid   (bypass_next_valid),
        .bypass_age     (bypass_next_age),
        .bypass_bank    (bypass_next_bank),
        .drain_issue    (drain_issue),
        .drain_bank     (drain_bank),
        .grant_cw_fifo  (grant_cw_fifo),
        .grant_cw_lap   (grant_cw_lap),
        .grant_ccw_fifo (grant_ccw_fifo),
        .grant_ccw_lap  (grant_ccw_lap),
        .grant_bypass   (grant_bypass),
        .grant_cw_lap_next  (grant_cw_lap_next),
        .grant_ccw_lap_next (grant_ccw_lap_next),
        .select_cw      (select_cw),
        .select_ccw     (select_ccw),
        .select_bypass  (select_bypass)
    );

    reorder_buffer u_reorder (
        .clk            (fclk),
        .rst_n          (local_rst_n),
        .scan_en        (scan_en),
        .select_cw      (select_cw),
        .select_ccw     (select_ccw),
        .select_bypass  (select_bypass),
        .cw_data        (cw_queue_data),
        .cw_address     (cw_queue_address),
        .ccw_data       (ccw_queue_data),
        .ccw_address    (ccw_queue_address),
        .bypass_data    (bypass_data),
        .bypass_address (bypass_address),
        .read_valid     (read_valid),
        .read_tag       (read_tag),
        .read_beat      (read_beat),
        .lookup_tag     (lookup_tag),
        .lookup_ready   (lookup_ready),
        .clear_valid    (clear_valid),
        .clear_tag      (clear_tag),
        .return_valid   (return_valid),
        .return_tag     (return_tag),
        .return_beat    (return_beat),
        .return_data    (return_data)
    );

    stop_drain u_drain (
        .clk                 (fclk),
        .rst_n               (local_rst_n),
        .lookup_tag          (lookup_tag),
        .lookup_ready        (lookup_ready),
        .clear_valid         (clear_valid),
        .clear_tag           (clear_tag),
        .issue               (drain_issue),
        .issue_bank          (drain_bank),
        .read_valid          (read_valid),
        .read_tag            (read_tag),
        .read_beat           (read_beat),
        .return_valid        (return_valid),
        .return_tag          (return_tag),
        .return_beat         (return_beat),
        .return_data         (return_data),
        .client_valid        (client_valid_q),
        .client_tag          (client_tag),
        .client_beat         (client_beat),
        .client_data         (client_data),
        .client_ready        (client_ready),
        .client_credit_valid (client_credit_valid_q),
        .client_credit_tag   (client_credit_tag)
    );

    // -------------------------------------------------------------------------
    // Sticky flags
    // -------------------------------------------------------------------------

    sticky_flags #(
        .WIDTH (4)
    ) u_flags (
        .clk   (fclk),
        .rst_n (local_rst_n),
        .set   ({cw_lap_event | ccw_lap_event, cw_check_error || ccw_check_error}),
        .clear (flag_clear),
        .flags (status_flags)
    );

endmodule
