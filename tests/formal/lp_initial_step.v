// High in the first step of a proof alone. Yosys's Verilog reader gives
// $initstate, which the SystemVerilog reader of the miters lacks.
module lp_initial_step (
    output wire initial_step
);

    assign initial_step = $initstate;

endmodule
