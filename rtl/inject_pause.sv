// =============================================================================
// inject_pause.sv : ring injection pause from stop starvation
// =============================================================================

module inject_pause (
    input  logic       fclk,
    input  logic       rst_n,
    input  logic [7:0] starve_cw,
    input  logic [7:0] starve_ccw,
    output logic       pause_cw,
    output logic       pause_ccw
);

    always_ff @(posedge fclk) begin
        if (!rst_n) begin
            pause_cw  <= 1'b0;
            pause_ccw <= 1'b0;
        end else begin
            pause_cw  <= |starve_cw;
            pause_ccw <= |starve_ccw;
        end
    end

endmodule
