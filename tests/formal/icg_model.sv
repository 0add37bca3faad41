// function of the kit's integrated clock gate: a latch open while CLK is low, and an AND
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
