// =============================================================================
// ring_slot.sv : two-stage ring slot with eject and inject
// =============================================================================

module ring_slot (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [2:0]   stop_id,

    input  logic         in_valid,
    input  logic [287:0] in_flit,
    output logic         out_valid,
    output logic [287:0] out_flit,

    input  logic         fifo_room,
    input  logic         lap_room,
    output logic         write_fifo,
    output logic         write_lap,
    output logic [255:0] eject_data,
    output logic [2:0]   eject_dest,
    output logic [6:0]   eject_tag,
    output logic         eject_beat,
    output logic [9:0]   eject_age,
    output logic [8:0]   eject_check,

    input  logic         inject_valid,
    input  logic         inject_allowed,
    input  logic [287:0] inject_flit,
    output logic         inject_taken,

    output logic [2:0]   lap_event
);

    logic         stage_a_valid;
    logic [287:0] stage_a_flit;
    logic [1:0]   stage_a_lap;
    logic         for_this_stop;
    logic         lapping;
    logic         passing;
    logic [1:0]   passing_lap;
    logic [287:0] passing_flit;

    // Stage A, no logic in front of the data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_a_flit <= in_flit;
    end

    // Header fields
    assign eject_data  = stage_a_flit[255:0];
    assign eject_dest  = stage_a_flit[258:256];
    assign eject_tag   = stage_a_flit[265:259];
    assign eject_beat  = stage_a_flit[266];
    assign stage_a_lap = stage_a_flit[268:267];
    assign eject_age   = stage_a_flit[278:269];
    assign eject_check = stage_a_flit[287:279];

    // Eject into the queue, or into the lap buffer once lapped
    assign for_this_stop = stage_a_valid && (eject_dest == stop_id);
    assign write_fifo    = for_this_stop && fifo_room;
    assign write_lap     = for_this_stop && !fifo_room && (stage_a_lap != 2'd0) && lap_room;
    assign lapping       = for_this_stop && !write_fifo && !write_lap;
    assign passing       = stage_a_valid && !write_fifo && !write_lap;

    // Inject into an empty slot or one freed by an eject
    assign inject_taken = !passing && inject_valid && inject_allowed;

    // Lap count, saturating
    assign passing_lap  = (lapping && (stage_a_lap != 2'd3)) ? (stage_a_lap + 2'd1) : stage_a_lap;
    assign passing_flit = {stage_a_flit[287:269], passing_lap, stage_a_flit[266:0]};

    assign lap_event[0] = lapping && (stage_a_lap == 2'd0);
    assign lap_event[1] = lapping && (stage_a_lap == 2'd1);
    assign lap_event[2] = lapping && stage_a_lap[1];

    // Stage B
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= passing || inject_taken;
        end
    end

    always_ff @(posedge clk) begin
        out_flit <= passing ? passing_flit : inject_flit;
    end

endmodule
