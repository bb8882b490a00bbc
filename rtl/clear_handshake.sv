// =============================================================================
// clear_handshake.sv : four-phase sticky flag clear into fclk
// =============================================================================

module clear_handshake (
    input  logic       pclk,
    input  logic       pclk_rst_n,
    input  logic       fclk,
    input  logic       fclk_rst_n,

    input  logic       write_valid,
    input  logic [3:0] write_mask,
    output logic       busy,

    output logic [3:0] clear
);

    logic       request;
    logic [3:0] request_mask;
    logic [3:0] pending_mask;
    logic       acknowledge;
    logic       idle;
    logic [3:0] write_bits;
    logic [3:0] start_mask;
    logic       request_fclk;
    logic       request_seen;

    // =========================================================================
    // pclk side
    // =========================================================================

    assign write_bits = write_valid ? write_mask : 4'd0;
    assign idle       = !request && !acknowledge;
    assign start_mask = pending_mask | write_bits;

    // The mask only changes while idle, so it is stable from the request
    // rising until the fclk side has sampled it.
    always_ff @(posedge pclk) begin
        if (!pclk_rst_n) begin
            request      <= 1'b0;
            request_mask <= 4'd0;
            pending_mask <= 4'd0;
        end else if (idle) begin
            if (start_mask != 4'd0) begin
                request      <= 1'b1;
                request_mask <= start_mask;
            end
            pending_mask <= 4'd0;
        end else begin
            if (acknowledge) begin
                request <= 1'b0;
            end
            pending_mask <= start_mask;
        end
    end

    assign busy = request || acknowledge || (pending_mask != 4'd0);

    sync_2ff u_acknowledge_sync (
        .clk (pclk),
        .d   (request_seen),
        .q   (acknowledge)
    );

    // =========================================================================
    // fclk side
    // =========================================================================

    sync_2ff u_request_sync (
        .clk (fclk),
        .d   (request),
        .q   (request_fclk)
    );

    // request_mask is sampled only on the rising edge of the synchronized
    // request, several fclk cycles after it last changed.
    always_ff @(posedge fclk) begin
        if (!fclk_rst_n) begin
            request_seen <= 1'b0;
            clear        <= 4'd0;
        end else begin
            request_seen <= request_fclk;
            clear        <= (request_fclk && !request_seen) ? request_mask : 4'd0;
        end
    end

endmodule
