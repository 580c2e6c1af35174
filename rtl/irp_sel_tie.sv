// ============================================================================
// irp_sel_tie.sv
// One compare node of the candidate tree
// ============================================================================

// Kept as its own level in synthesis so that the weight equality and the port
// order stay separate nets for a spare-gate change of the tie rule.
(* keep_hierarchy *)
module irp_sel_tie (
  input  logic first_valid,
  input  logic second_valid,
  input  logic weight_less,
  input  logic weight_equal,
  input  logic port_lower,
  output logic take_second
);

  assign take_second = second_valid
                    && (!first_valid || weight_less || (weight_equal && port_lower));

endmodule
