// Clock gate cell model

// The kit's Liberty gives this cell as a statetable, which yosys does not
// turn into a model, so its function is written here: a latch that is open
// while CLK is low holds GATE or SCE, and GCLK is CLK and the latch.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
