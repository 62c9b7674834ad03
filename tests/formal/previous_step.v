// Values at the previous proof step

module previous_step (
    input  wire [15:0] d,
    output reg  [15:0] q
);

    always @($global_clock)
        q <= d;

endmodule
