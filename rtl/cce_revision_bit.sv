// ============================================================================
// cce_revision_bit.sv   one metal-programmable revision bit
// ============================================================================

// Kept as a module of its own so that synthesis gives each bit its own tie
// cell, which a metal change alone can turn from 0 to 1.
(* keep_hierarchy *)
module cce_revision_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic q
);

    assign q = VALUE;

endmodule
