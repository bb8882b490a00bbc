// =============================================================================
// check_generator.sv : flit check bits from data and header
// =============================================================================

module check_generator (
    input  logic [255:0] data,
    input  logic [2:0]   dest,
    input  logic [6:0]   tag,
    input  logic         beat,
    input  logic [9:0]   age,
    output logic [8:0]   check
);

    // Word parity
    for (genvar word = 0; word < 8; word++) begin : gen_word
        assign check[word] = ^data[32*word +: 32];
    end

    // Header parity, lap count excluded
    assign check[8] = ^{dest, tag, beat, age};

endmodule
