// ============================================================================
// patch_logic.sv   empty change on the base's existing nets
// ============================================================================

// No base net is read and none is driven, so the patch has no cells.
module cce_eco_none;
endmodule
