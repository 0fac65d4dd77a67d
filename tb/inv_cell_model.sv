// Functional model of the kit's INVx1 in LVT, for the project's own simulator runs
module INVx1_ASAP7_75t_L (
    input  logic A,
    output logic Y
);

    assign Y = !A;

endmodule
