// =============================================================================
// starvation_counter.sv : wait count of an injection buffer head
// =============================================================================

module starvation_counter #(
    parameter int LIMIT = 32
) (
    input  logic clk,
    input  logic rst_n,
    input  logic waiting,
    input  logic placed,
    output logic starving
);

    localparam int COUNT_BITS = $clog2(LIMIT + 1);

    logic [COUNT_BITS-1:0] wait_count;

    // Raised after more than LIMIT waiting cycles, held until a beat is placed
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= '0;
            starving   <= 1'b0;
        end else if (placed) begin
            wait_count <= '0;
            starving   <= 1'b0;
        end else if (waiting && !starving) begin
            if (wait_count == COUNT_BITS'(LIMIT)) begin
                starving <= 1'b1;
            end else begin
                wait_count <= wait_count + 1'b1;
            end
        end
    end

endmodule
