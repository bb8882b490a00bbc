// =============================================================================
// eject_queue.sv : clock-gated eject FIFO with one lap buffer
// =============================================================================

module eject_queue #(
    parameter int DEPTH = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         write_fifo,
    input  logic         write_lap,
    input  logic [255:0] write_data,
    input  logic [2:0]   write_dest,
    input  logic [6:0]   write_tag,
    input  logic         write_beat,
    input  logic [9:0]   write_age,
    input  logic [8:0]   write_check,
    output logic         fifo_room,
    output logic         lap_room,
    output logic         check_error,

    output logic         next_fifo_valid,
    output logic [9:0]   next_fifo_age,
    output logic [1:0]   next_fifo_bank,
    output logic         next_lap_valid,
    output logic [9:0]   next_lap_age,
    output logic [1:0]   next_lap_bank,
    input  logic         pop_fifo,
    input  logic         pop_lap,
    input  logic         pop_lap_next,

    output logic [255:0] out_data,
    output logic [5:0]   out_address
);

    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    logic [9:0]              entry_age  [DEPTH];
    logic [6:0]              entry_tag  [DEPTH];
    logic [9:0]              lap_age;
    logic                    lap_beat;
    logic [6:0]              lap_tag;
    logic [255:0]            lap_data;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] second_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    lap_valid;
    logic                    fifo_kept;
    logic                    lap_kept;
    logic [8:0]              expected_check;

    // Read multiplexer slices over the granted entry's address and data
    localparam int READ_WIDTH  = 6 + 256;
    localparam int SLICES      = 8;
    localparam int SLICE_WIDTH = (READ_WIDTH + SLICES - 1) / SLICES;

    logic [READ_WIDTH-1:0]     entry_read [DEPTH];
    logic [READ_WIDTH-1:0]     lap_read;
    logic [READ_WIDTH-1:0]     fifo_read;
    logic [READ_WIDTH-1:0]     queue_read;
    logic [SLICES*DEPTH-1:0]   read_select;
    logic [SLICES-1:0]         lap_select;

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    // Room counts an entry that leaves on this edge
    assign fifo_room = (count != COUNT_BITS'(DEPTH)) || pop_fifo;
    assign lap_room  = !lap_valid || pop_lap;

    // Entries, each on its own gated clock with no mux in front
    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
        logic [9:0]   stored_age;
        logic         stored_beat;
        logic [6:0]   stored_tag;
        logic [255:0] stored_data;
        logic         entry_clock;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_fifo && (write_pointer == POINTER_BITS'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_age  <= write_age;
            stored_beat <= write_beat;
            stored_tag  <= write_tag;
            stored_data <= write_data;
        end

        assign entry_age[index]  = stored_age;
        assign entry_tag[index]  = stored_tag;
        assign entry_read[index] = {stored_tag[6:2], stored_beat, stored_data};
    end

    // Lap buffer
    logic lap_clock;

    clock_gate u_lap_gate (
        .clk         (clk),
        .enable      (write_lap),
        .test_enable (scan_en),
        .gated_clk   (lap_clock)
    );

    always_ff @(posedge lap_clock) begin
        lap_age  <= write_age;
        lap_beat <= write_beat;
        lap_tag  <= write_tag;
        lap_data <= write_data;
    end

    // Pointers and occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
            lap_valid     <= 1'b0;
        end else begin
            if (pop_fifo) begin
                read_pointer <= advance(read_pointer);
            end
            if (write_fifo) begin
                write_pointer <= advance(write_pointer);
            end
            count     <= count + COUNT_BITS'(write_fifo) - COUNT_BITS'(pop_fifo);
            lap_valid <= (lap_valid && !pop_lap) || write_lap;
        end
    end

    assign second_pointer = advance(read_pointer);

    // One-hot copies of the read pointer, one for each slice of the read
    // multiplexer, so that no pointer bit drives more than one slice. They
    // are kept because synthesis would otherwise merge the equal registers.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select <= {SLICES{DEPTH'(1)}};
        end else if (pop_fifo) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                read_select[slice*DEPTH +: DEPTH] <= DEPTH'(read_select[slice*DEPTH +: DEPTH] << 1)
                                                   | (read_select[slice*DEPTH +: DEPTH] >> (DEPTH - 1));
            end
        end
    end

    // Copies of the lap buffer's grant, registered from the arbiter's
    // decision a cycle ahead, one for each slice of the output multiplexer,
    // so that no grant net drives more than one slice (run 15: the combined
    // grant drove 262 bits through three buffer levels). A copy differs from
    // pop_lap only when the drain takes the grant back, and the bank stage
    // then selects no data from this queue. Kept for the same reason as the
    // read pointer copies.
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_lap_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lap_select[slice] <= 1'b0;
            end else begin
                lap_select[slice] <= pop_lap_next;
            end
        end
    end

    // Heads after this edge, for the arbiter. An empty FIFO or lap buffer
    // takes the flit that is ejected on the same edge.
    assign fifo_kept = (count != '0) && ((count != COUNT_BITS'(1)) || !pop_fifo);
    assign lap_kept  = lap_valid && !pop_lap;

    assign next_fifo_valid = fifo_kept || write_fifo;
    assign next_fifo_age   = !fifo_kept ? write_age : entry_age[pop_fifo ? second_pointer : read_pointer];
    assign next_fifo_bank  = !fifo_kept ? write_tag[1:0] : entry_tag[pop_fifo ? second_pointer : read_pointer][1:0];
    assign next_lap_valid  = lap_kept || write_lap;
    assign next_lap_age    = lap_kept ? lap_age : write_age;
    assign next_lap_bank   = lap_kept ? lap_tag[1:0] : write_tag[1:0];

    // Granted entry to the bank stages, AND-OR over the one-hot selects
    always_comb begin
        fifo_read = '0;
        for (int bit_index = 0; bit_index < READ_WIDTH; bit_index++) begin
            for (int index = 0; index < DEPTH; index++) begin
                fifo_read[bit_index] |= read_select[(bit_index / SLICE_WIDTH) * DEPTH + index]
                                      & entry_read[index][bit_index];
            end
        end
    end

    assign lap_read = {lap_tag[6:2], lap_beat, lap_data};

    always_comb begin
        queue_read = '0;
        for (int bit_index = 0; bit_index < READ_WIDTH; bit_index++) begin
            queue_read[bit_index] = lap_select[bit_index / SLICE_WIDTH] ? lap_read[bit_index]
                                                                        : fifo_read[bit_index];
        end
    end

    assign {out_address, out_data} = queue_read;

    // Check bits of a flit leaving the ring
    check_generator u_check (
        .data  (write_data),
        .dest  (write_dest),
        .tag   (write_tag),
        .beat  (write_beat),
        .age   (write_age),
        .check (expected_check)
    );

    assign check_error = (write_fifo || write_lap) && (expected_check != write_check);

endmodule
