// =============================================================================
// reorder_buffer.sv : four SRAM banks with input stages and arrival bits
// =============================================================================

module reorder_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   select_cw,
    input  logic [3:0]   select_ccw,
    input  logic [3:0]   select_bypass,
    input  logic [255:0] cw_data,
    input  logic [5:0]   cw_address,
    input  logic [255:0] ccw_data,
    input  logic [5:0]   ccw_address,
    input  logic [255:0] bypass_data,
    input  logic [5:0]   bypass_address,

    input  logic         read_valid,
    input  logic [6:0]   read_tag,
    input  logic         read_beat,

    input  logic [6:0]   lookup_tag,
    output logic         lookup_ready,
    input  logic         clear_valid,
    input  logic [6:0]   clear_tag,

    output logic         return_valid,
    output logic [6:0]   return_tag,
    output logic         return_beat,
    output logic [255:0] return_data
);

    // Beat b of tag t lives in bank t[1:0] at address {t[6:2], b}
    localparam int BANKS = 4;
    localparam int TAGS  = 128;

    logic [BANKS-1:0] read_select;
    logic [BANKS-1:0] write_select;
    logic [BANKS-1:0] stage_valid;
    logic [BANKS-1:0] stage_write;
    logic [5:0]       stage_address [BANKS];
    logic [255:0]     bank_rdata    [BANKS];

    // Bank input stages and macros
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        logic         valid_q;
        logic         write_q;
        logic [5:0]   address_q;
        logic [255:0] data_q;
        logic [5:0]   address_next;
        logic [255:0] data_next;
        logic         data_clock;

        assign read_select[bank]  = read_valid && (read_tag[1:0] == 2'(bank));
        assign write_select[bank] = select_cw[bank] || select_ccw[bank] || select_bypass[bank];

        // The selects are one-hot, so the muxes are AND-OR
        assign address_next = ({6{read_select[bank]}} & {read_tag[6:2], read_beat})
                            | ({6{select_cw[bank]}} & cw_address)
                            | ({6{select_ccw[bank]}} & ccw_address)
                            | ({6{select_bypass[bank]}} & bypass_address);

        assign data_next = ({256{select_cw[bank]}} & cw_data)
                         | ({256{select_ccw[bank]}} & ccw_data)
                         | ({256{select_bypass[bank]}} & bypass_data);

        // A loaded stage always performs its access on the next edge
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= read_select[bank] || write_select[bank];
            end
        end

        always_ff @(posedge clk) begin
            write_q   <= write_select[bank];
            address_q <= address_next;
        end

        clock_gate u_data_gate (
            .clk         (clk),
            .enable      (write_select[bank]),
            .test_enable (scan_en),
            .gated_clk   (data_clock)
        );

        always_ff @(posedge data_clock) begin
            data_q <= data_next;
        end

        sram_64x256 u_bank (
            .clk   (clk),
            .ce    (valid_q),
            .we    (write_q),
            .addr  (address_q),
            .wdata (data_q),
            .rdata (bank_rdata[bank])
        );

        assign stage_valid[bank]   = valid_q;
        assign stage_write[bank]   = write_q;
        assign stage_address[bank] = address_q;
    end

    // Arrival bits, set on the SRAM write edge
    logic [TAGS-1:0] arrived_beat0;
    logic [TAGS-1:0] arrived_beat1;
    logic [TAGS-1:0] written_beat0;
    logic [TAGS-1:0] written_beat1;
    logic [TAGS-1:0] cleared;

    always_comb begin
        for (int tag = 0; tag < TAGS; tag++) begin
            written_beat0[tag] = stage_valid[tag % BANKS] && stage_write[tag % BANKS]
                              && (stage_address[tag % BANKS] == {5'(tag / BANKS), 1'b0});
            written_beat1[tag] = stage_valid[tag % BANKS] && stage_write[tag % BANKS]
                              && (stage_address[tag % BANKS] == {5'(tag / BANKS), 1'b1});
            cleared[tag] = clear_valid && (clear_tag == 7'(tag));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrived_beat0 <= '0;
            arrived_beat1 <= '0;
        end else begin
            arrived_beat0 <= (arrived_beat0 & ~cleared) | written_beat0;
            arrived_beat1 <= (arrived_beat1 & ~cleared) | written_beat1;
        end
    end

    // Both beats of the lookup tag present after this edge. The lookup tag
    // comes from a register, and a write on this edge is compared directly
    // against the bank stage rather than through the decoded bits.
    logic [1:0] lookup_bank;
    logic       lookup_write;
    logic       lookup_written0;
    logic       lookup_written1;

    assign lookup_bank     = lookup_tag[1:0];
    assign lookup_write    = stage_valid[lookup_bank] && stage_write[lookup_bank];
    assign lookup_written0 = lookup_write && (stage_address[lookup_bank] == {lookup_tag[6:2], 1'b0});
    assign lookup_written1 = lookup_write && (stage_address[lookup_bank] == {lookup_tag[6:2], 1'b1});
    assign lookup_ready    = (arrived_beat0[lookup_tag] || lookup_written0) && (arrived_beat1[lookup_tag] || lookup_written1);

    // Read return, one cycle after the SRAM read edge
    logic             read_stage_valid;
    logic [6:0]       read_stage_tag;
    logic             read_stage_beat;
    logic [BANKS-1:0] return_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_stage_valid <= 1'b0;
            return_valid     <= 1'b0;
            return_select    <= '0;
        end else begin
            read_stage_valid <= read_valid;
            return_valid     <= read_stage_valid;
            return_select    <= stage_valid & ~stage_write;
        end
    end

    always_ff @(posedge clk) begin
        read_stage_tag  <= read_tag;
        read_stage_beat <= read_beat;
        return_tag      <= read_stage_tag;
        return_beat     <= read_stage_beat;
    end

    always_comb begin
        return_data = '0;
        for (int index = 0; index < BANKS; index++) begin
            return_data = return_data | ({256{return_select[index]}} & bank_rdata[index]);
        end
    end

endmodule
