// =============================================================================
// stop_drain.sv : in-order reorder buffer drain and tag credits
// =============================================================================

module stop_drain (
    input  logic         clk,
    input  logic         rst_n,

    output logic [6:0]   lookup_tag,
    input  logic         lookup_ready,
    output logic         clear_valid,
    output logic [6:0]   clear_tag,

    output logic         issue,
    output logic [1:0]   issue_bank,
    output logic         read_valid,
    output logic [6:0]   read_tag,
    output logic         read_beat,

    input  logic         return_valid,
    input  logic [6:0]   return_tag,
    input  logic         return_beat,
    input  logic [255:0] return_data,

    output logic         client_valid,
    output logic [6:0]   client_tag,
    output logic         client_beat,
    output logic [255:0] client_data,
    input  logic         client_ready,
    output logic         client_credit_valid,
    output logic [6:0]   client_credit_tag
);

    localparam int OUTPUT_DEPTH = 4;

    logic [6:0] drain_tag;
    logic       drain_beat;
    logic       tag_ready;
    logic [2:0] pending;
    logic       take;
    logic       credit_room;

    // A read takes four cycles from issue to the output FIFO, so the four
    // entries are shared between the FIFO and the reads in flight. A beat
    // taken in this cycle frees its entry for a read issued in the same
    // cycle, which keeps one beat a cycle with client_ready held high.
    assign take        = client_valid && client_ready;
    assign credit_room = (pending != 3'(OUTPUT_DEPTH)) || take;

    // Beat 0 waits for both arrival bits, beat 1 follows it
    assign issue      = (drain_beat || tag_ready) && credit_room;
    assign issue_bank = drain_tag[1:0];

    // Tag order. The lookup tag runs one beat ahead, so that its arrival
    // bits come from a register when the drain moves to the next tag.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_tag   <= '0;
            drain_beat  <= 1'b0;
            lookup_tag  <= '0;
            tag_ready   <= 1'b0;
            pending     <= '0;
            read_valid  <= 1'b0;
            clear_valid <= 1'b0;
        end else begin
            tag_ready   <= lookup_ready;
            pending     <= pending + 3'(issue) - 3'(take);
            read_valid  <= issue;
            clear_valid <= issue && drain_beat;
            if (issue) begin
                drain_beat <= !drain_beat;
                lookup_tag <= drain_tag + 7'd1;
            end
            if (issue && drain_beat) begin
                drain_tag <= drain_tag + 7'd1;
            end
        end
    end

    // Read request to the bank stages. The arrival bits are cleared a cycle
    // later, which is safe because the tag is not reused before its credit.
    always_ff @(posedge clk) begin
        read_tag  <= drain_tag;
        read_beat <= drain_beat;
        clear_tag <= drain_tag;
    end

    // Output FIFO
    logic [263:0] output_head;

    head_register_fifo #(
        .DEPTH (OUTPUT_DEPTH),
        .WIDTH (264)
    ) u_output_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (return_valid),
        .push_data ({return_tag, return_beat, return_data}),
        .pop       (take),
        .not_empty (client_valid),
        .head_data (output_head)
    );

    assign client_tag  = output_head[263:257];
    assign client_beat = output_head[256];
    assign client_data = output_head[255:0];

    // Credit in the cycle after beat 1 is taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            client_credit_valid <= 1'b0;
        end else begin
            client_credit_valid <= take && client_beat;
        end
    end

    always_ff @(posedge clk) begin
        client_credit_tag <= client_tag;
    end

endmodule
