// =============================================================================
// age_timebase.sv : free-running 10-bit age counter
// =============================================================================

module age_timebase (
    input  logic       fclk,
    input  logic       rst_n,
    output logic [9:0] age
);

    always_ff @(posedge fclk) begin
        if (!rst_n) begin
            age <= 10'd0;
        end else begin
            age <= age + 10'd1;
        end
    end

endmodule
