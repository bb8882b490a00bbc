// =============================================================================
// turnaround.sv : one-register ring turnaround station
// =============================================================================

module turnaround (
    input  logic         fclk,
    input  logic         rst_n,

    input  logic         cw_in_valid,
    input  logic [287:0] cw_in_flit,
    output logic         cw_out_valid,
    output logic [287:0] cw_out_flit,

    input  logic         ccw_in_valid,
    input  logic [287:0] ccw_in_flit,
    output logic         ccw_out_valid,
    output logic [287:0] ccw_out_flit
);

    // Valid bits
    always_ff @(posedge fclk) begin
        if (!rst_n) begin
            cw_out_valid  <= 1'b0;
            ccw_out_valid <= 1'b0;
        end else begin
            cw_out_valid  <= cw_in_valid;
            ccw_out_valid <= ccw_in_valid;
        end
    end

    // Flits
    always_ff @(posedge fclk) begin
        cw_out_flit  <= cw_in_flit;
        ccw_out_flit <= ccw_in_flit;
    end

endmodule
