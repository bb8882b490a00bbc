// =============================================================================
// register_fifo.sv : small flip-flop FIFO
// =============================================================================

module register_fifo #(
    parameter  int DEPTH      = 2,
    parameter  int WIDTH      = 8,
    localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,
    output logic                  not_empty,
    output logic [COUNT_BITS-1:0] count,
    output logic [WIDTH-1:0]      head_data
);

    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    logic [WIDTH-1:0]        entry [DEPTH];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   count_next;

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    // Pointers and occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
            not_empty     <= 1'b0;
        end else begin
            if (pop) begin
                read_pointer <= advance(read_pointer);
            end
            if (push) begin
                write_pointer <= advance(write_pointer);
            end
            count     <= count_next;
            not_empty <= (count_next != '0);
        end
    end

    // Storage
    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    assign head_data = entry[read_pointer];

endmodule
