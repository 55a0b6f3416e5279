// ============================================================================
// acq_rev_bit.sv
// One metal-programmable bit of the revision register
// ============================================================================

// A tie-high and a tie-low cell stand side by side, and the bit is wired to
// one of them. Flipping the bit after the base layers are made takes one
// metal edit: the wire moves from one cell's output to the other's. Both
// cells are dont_touch, so that synthesis keeps the unused one and does not
// fold the used one's constant into the read multiplexer.

module acq_rev_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic tie_high;
    logic tie_low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_high (.H(tie_high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_low  (.L(tie_low));

    if (VALUE) begin : g_high
        assign value = tie_high;
    end else begin : g_low
        assign value = tie_low;
    end

endmodule
