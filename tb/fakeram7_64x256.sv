// =============================================================================
// fakeram7_64x256.sv : simulation model of the kit's 64x256 SRAM
// =============================================================================

// The kit ships only a port stub for this macro. Read data is registered and
// returns the old word on a write cycle; rd_out holds while ce_in is low.
module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] mem [0:63];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
