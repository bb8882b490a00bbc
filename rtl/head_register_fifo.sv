// =============================================================================
// head_register_fifo.sv : flop FIFO whose head entry is a register
// =============================================================================

module head_register_fifo #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             not_empty,
    output logic [WIDTH-1:0] head_data
);

    localparam int TAIL_DEPTH = DEPTH - 1;

    logic             head_free;
    logic             tail_valid;
    logic [WIDTH-1:0] tail_head;
    logic             tail_push;
    logic             tail_pop;

    // The head refills from the tail, or straight from a push when the tail
    // is empty, so the outputs come from registers with no read multiplexer.
    assign head_free = !not_empty || pop;
    assign tail_pop  = head_free && tail_valid;
    assign tail_push = push && !(head_free && !tail_valid);

    register_fifo #(
        .DEPTH (TAIL_DEPTH),
        .WIDTH (WIDTH)
    ) u_tail (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (tail_push),
        .push_data (push_data),
        .pop       (tail_pop),
        .not_empty (tail_valid),
        .count     (),
        .head_data (tail_head)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            not_empty <= 1'b0;
        end else if (head_free) begin
            not_empty <= tail_valid || push;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            head_data <= tail_valid ? tail_head : push_data;
        end
    end

endmodule
