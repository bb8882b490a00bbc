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

    // Stage B multiplexer slices
    localparam int SLICES      = 8;
    localparam int SLICE_WIDTH = 288 / SLICES;

    logic [SLICES-1:0]       valid_copy;
    logic [3*SLICES-1:0]     dest_copy;
    logic                    lapped;
    logic [SLICES-1:0]       slice_passing;
    logic [SLICES-1:0]       slice_not_passing;

    // Stage A, no logic in front of the data. Each slice of the stage B
    // multiplexer takes its select from its own copy of the valid bit and
    // destination, so that no select net drives more than one slice. Every
    // one of these registers is kept, because synthesis would otherwise merge
    // the equal ones into a single register.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
        end else begin
            stage_a_valid <= in_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        stage_a_flit <= in_flit;
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_copy
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_copy[slice] <= 1'b0;
            end else begin
                valid_copy[slice] <= in_valid;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            dest_copy[3*slice +: 3] <= in_flit[258:256];
        end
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

    // Slice selects, each equal to passing
    assign lapped = (stage_a_lap != 2'd0);

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
        slot_select u_select (
            .valid       (valid_copy[slice]),
            .dest        (dest_copy[3*slice +: 3]),
            .stop_id     (stop_id),
            .fifo_room   (fifo_room),
            .lap_room    (lap_room),
            .lapped      (lapped),
            .passing     (slice_passing[slice]),
            .not_passing (slice_not_passing[slice])
        );
    end

    always_ff @(posedge clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            out_flit[slice*SLICE_WIDTH +: SLICE_WIDTH] <=
                ({SLICE_WIDTH{slice_passing[slice]}} & passing_flit[slice*SLICE_WIDTH +: SLICE_WIDTH])
                | ({SLICE_WIDTH{slice_not_passing[slice]}} & inject_flit[slice*SLICE_WIDTH +: SLICE_WIDTH]);
        end
    end

endmodule
