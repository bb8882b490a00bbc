// =============================================================================
// slot_select.sv : stage B select for one slice of a ring slot
// =============================================================================

// The module keeps its own level of hierarchy. Flattened, synthesis folded
// fifo_room into every multiplexer bit of the slot, which gave it the fanout
// that the slices are there to avoid. Both senses of the select leave the
// module, so that each multiplexer bit maps to a single AND-OR cell.
(* keep_hierarchy *)
module slot_select (
    input  logic       valid,
    input  logic [2:0] dest,
    input  logic [2:0] stop_id,
    input  logic       fifo_room,
    input  logic       lap_room,
    input  logic       lapped,
    output logic       passing,
    output logic       not_passing
);

    logic for_this_stop;

    assign for_this_stop = valid && (dest == stop_id);
    assign passing       = valid && !(for_this_stop && (fifo_room || (lapped && lap_room)));
    assign not_passing   = !passing;

endmodule
