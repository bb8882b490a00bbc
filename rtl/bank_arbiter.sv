// =============================================================================
// bank_arbiter.sv : reorder bank grants, one cycle ahead
// =============================================================================

module bank_arbiter (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       cw_fifo_valid,
    input  logic [9:0] cw_fifo_age,
    input  logic [1:0] cw_fifo_bank,
    input  logic       cw_lap_valid,
    input  logic [9:0] cw_lap_age,
    input  logic [1:0] cw_lap_bank,
    input  logic       ccw_fifo_valid,
    input  logic [9:0] ccw_fifo_age,
    input  logic [1:0] ccw_fifo_bank,
    input  logic       ccw_lap_valid,
    input  logic [9:0] ccw_lap_age,
    input  logic [1:0] ccw_lap_bank,
    input  logic       bypass_valid,
    input  logic [9:0] bypass_age,
    input  logic [1:0] bypass_bank,
    input  logic       drain_issue,
    input  logic [1:0] drain_bank,

    output logic       grant_cw_fifo,
    output logic       grant_cw_lap,
    output logic       grant_ccw_fifo,
    output logic       grant_ccw_lap,
    output logic       grant_bypass,
    output logic       grant_cw_lap_next,
    output logic       grant_ccw_lap_next,
    output logic [3:0] select_cw,
    output logic [3:0] select_ccw,
    output logic [3:0] select_bypass
);

    // The inputs describe the writers' heads as they will be in the next
    // cycle, so every age comparison is done here, a cycle before the grant
    // moves data. Candidates are listed in the order that wins on equal ages,
    // and candidate c belongs to writer c / 2 (CW, CCW, bypass).
    localparam int CANDIDATES = 5;
    localparam int CW_FIFO    = 0;
    localparam int CW_LAP     = 1;
    localparam int CCW_FIFO   = 2;
    localparam int CCW_LAP    = 3;
    localparam int BYPASS     = 4;
    localparam int BANKS      = 4;

    logic [9:0]            age  [CANDIDATES];
    logic [1:0]            bank [CANDIDATES];
    logic                  cw_lap_first;
    logic                  ccw_lap_first;
    logic [CANDIDATES-1:0] offered;
    logic [CANDIDATES-1:0] blocked;
    logic [CANDIDATES-1:0] grant;
    logic                  later_older [CANDIDATES][CANDIDATES];

    // First age strictly older than second, modulo 1024
    function automatic logic is_older(input logic [9:0] first, input logic [9:0] second);
        logic [9:0] distance;
        distance = second - first;
        return (distance != 10'd0) && !distance[9];
    endfunction

    assign age[CW_FIFO]  = cw_fifo_age;
    assign age[CW_LAP]   = cw_lap_age;
    assign age[CCW_FIFO] = ccw_fifo_age;
    assign age[CCW_LAP]  = ccw_lap_age;
    assign age[BYPASS]   = bypass_age;

    assign bank[CW_FIFO]  = cw_fifo_bank;
    assign bank[CW_LAP]   = cw_lap_bank;
    assign bank[CCW_FIFO] = ccw_fifo_bank;
    assign bank[CCW_LAP]  = ccw_lap_bank;
    assign bank[BYPASS]   = bypass_bank;

    // Ages of candidates from different writers, one comparator per pair
    always_comb begin
        for (int first = 0; first < CANDIDATES; first++) begin
            for (int second = 0; second < CANDIDATES; second++) begin
                later_older[first][second] = 1'b0;
                if ((second > first) && ((second / 2) != (first / 2))) begin
                    later_older[first][second] = is_older(age[second], age[first]);
                end
            end
        end
    end

    // Each queue offers the older of its head and its lap buffer, and the
    // lap buffer on equal ages because its flit has already waited a lap
    assign cw_lap_first  = cw_lap_valid && (!cw_fifo_valid || !is_older(cw_fifo_age, cw_lap_age));
    assign ccw_lap_first = ccw_lap_valid && (!ccw_fifo_valid || !is_older(ccw_fifo_age, ccw_lap_age));

    assign offered[CW_FIFO]  = cw_fifo_valid && !cw_lap_first;
    assign offered[CW_LAP]   = cw_lap_first;
    assign offered[CCW_FIFO] = ccw_fifo_valid && !ccw_lap_first;
    assign offered[CCW_LAP]  = ccw_lap_first;
    assign offered[BYPASS]   = bypass_valid;

    // Oldest writer on each bank
    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            blocked[candidate] = 1'b0;
            for (int other = 0; other < CANDIDATES; other++) begin
                if ((other / 2) != (candidate / 2)) begin
                    if (other > candidate) begin
                        if (offered[other] && (bank[other] == bank[candidate]) && later_older[candidate][other]) begin
                            blocked[candidate] = 1'b1;
                        end
                    end else begin
                        if (offered[other] && (bank[other] == bank[candidate]) && !later_older[other][candidate]) begin
                            blocked[candidate] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    assign grant = offered & ~blocked;

    // The drain read wins its bank. Its issue depends on client_ready in the
    // same cycle, so it is registered beside the writer grants and applied to
    // them only in the next cycle, which keeps client_ready off the age logic.
    logic [CANDIDATES-1:0] writer_grant;
    logic [CANDIDATES-1:0] drain_conflict;
    logic [BANKS-1:0]      drain_select;
    logic [BANKS-1:0]      writer_select_cw;
    logic [BANKS-1:0]      writer_select_ccw;
    logic [BANKS-1:0]      writer_select_bypass;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writer_grant         <= '0;
            drain_conflict       <= '0;
            drain_select         <= '0;
            writer_select_cw     <= '0;
            writer_select_ccw    <= '0;
            writer_select_bypass <= '0;
        end else begin
            writer_grant <= grant;
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                drain_conflict[candidate] <= drain_issue && (drain_bank == bank[candidate]);
            end
            for (int index = 0; index < BANKS; index++) begin
                drain_select[index]         <= drain_issue && (drain_bank == 2'(index));
                writer_select_cw[index]     <= (grant[CW_FIFO] && (bank[CW_FIFO] == 2'(index))) || (grant[CW_LAP] && (bank[CW_LAP] == 2'(index)));
                writer_select_ccw[index]    <= (grant[CCW_FIFO] && (bank[CCW_FIFO] == 2'(index))) || (grant[CCW_LAP] && (bank[CCW_LAP] == 2'(index)));
                writer_select_bypass[index] <= grant[BYPASS] && (bank[BYPASS] == 2'(index));
            end
        end
    end

    // Grants of this cycle
    assign grant_cw_fifo  = writer_grant[CW_FIFO] && !drain_conflict[CW_FIFO];
    assign grant_cw_lap   = writer_grant[CW_LAP] && !drain_conflict[CW_LAP];
    assign grant_ccw_fifo = writer_grant[CCW_FIFO] && !drain_conflict[CCW_FIFO];
    assign grant_ccw_lap  = writer_grant[CCW_LAP] && !drain_conflict[CCW_LAP];
    assign grant_bypass   = writer_grant[BYPASS] && !drain_conflict[BYPASS];

    // The lap buffers' grants of the next cycle, before the drain is applied,
    // for the registered copies that steer each eject queue's output. A lap
    // grant that the drain takes back selects no bank, so its data is unused.
    assign grant_cw_lap_next  = grant[CW_LAP];
    assign grant_ccw_lap_next = grant[CCW_LAP];

    assign select_cw     = writer_select_cw & ~drain_select;
    assign select_ccw    = writer_select_ccw & ~drain_select;
    assign select_bypass = writer_select_bypass & ~drain_select;

endmodule
