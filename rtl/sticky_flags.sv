// =============================================================================
// sticky_flags.sv : status flags with one-cycle clear
// =============================================================================

module sticky_flags #(
    parameter int WIDTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] set,
    input  logic [WIDTH-1:0] clear,
    output logic [WIDTH-1:0] flags
);

    // A set in the cycle of its clear wins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flags <= '0;
        end else begin
            flags <= (flags & ~clear) | set;
        end
    end

endmodule
