module tile_mutant_miter #(
    parameter int PowerUpResetCycles = 8,
    parameter int MinResetCycles = 8
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [31:0] ctx_data,
    input  logic        ctx_valid,
    input  logic        stall,
    input  logic [31:0] op_in_data,
    input  logic        op_in_valid,
    input  logic [31:0] res_in_data,
    input  logic        res_in_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in
);

    logic [31:0] original_op_out_data;
    logic        original_op_out_valid;
    logic [31:0] original_res_out_data;
    logic        original_res_out_valid;
    logic [3:0]  original_scan_out;

    logic [31:0] mutant_op_out_data;
    logic        mutant_op_out_valid;
    logic [31:0] mutant_res_out_data;
    logic        mutant_res_out_valid;
    logic [3:0]  mutant_scan_out;

    pe_tile u_original (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .ctx_data      (ctx_data),
        .ctx_valid     (ctx_valid),
        .stall         (stall),
        .op_in_data    (op_in_data),
        .op_in_valid   (op_in_valid),
        .res_in_data   (res_in_data),
        .res_in_valid  (res_in_valid),
        .op_out_data   (original_op_out_data),
        .op_out_valid  (original_op_out_valid),
        .res_out_data  (original_res_out_data),
        .res_out_valid (original_res_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (original_scan_out)
    );

    pe_tile_mutant u_mutant (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .ctx_data      (ctx_data),
        .ctx_valid     (ctx_valid),
        .stall         (stall),
        .op_in_data    (op_in_data),
        .op_in_valid   (op_in_valid),
        .res_in_data   (res_in_data),
        .res_in_valid  (res_in_valid),
        .op_out_data   (mutant_op_out_data),
        .op_out_valid  (mutant_op_out_valid),
        .res_out_data  (mutant_res_out_data),
        .res_out_valid (mutant_res_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (mutant_scan_out)
    );

    // reset sequence
    localparam int LongestReset = PowerUpResetCycles > MinResetCycles ? PowerUpResetCycles : MinResetCycles;

    logic       first_reset_done = 1'b0;
    logic [7:0] reset_cycles = '0;

    always_ff @(posedge clk_core) begin
        if (rst_core_n) begin
            reset_cycles <= '0;
        end else if (reset_cycles != 8'(LongestReset)) begin
            reset_cycles <= reset_cycles + 8'd1;
        end
        if (!rst_core_n && reset_cycles == 8'(PowerUpResetCycles - 1)) begin
            first_reset_done <= 1'b1;
        end
    end

    // both tiles have been cleared once two edges have sampled the reset
    logic cleared;

    assign cleared = first_reset_done || reset_cycles >= 8'd2;

    // the reset is low from power-up, and every later reset is held for its minimum length
    always_comb begin
        if (!first_reset_done || (reset_cycles != 8'd0 && reset_cycles < 8'(MinResetCycles))) begin
            assume (!rst_core_n);
        end
    end

    // ports
    always_comb begin
        if (cleared) begin
            assert (mutant_op_out_data == original_op_out_data);
            assert (mutant_op_out_valid == original_op_out_valid);
            assert (mutant_res_out_data == original_res_out_data);
            assert (mutant_res_out_valid == original_res_out_valid);
            assert (mutant_scan_out == original_scan_out);
        end
    end

    // the controls are judged on the ports alone
`ifndef PORTS_ONLY
    // reset_q samples the same edges as the count, so from the first edge on it is set exactly while the count is
    // nonzero, and stating it keeps the induction from starting in a reset that reset_q has not seen
    always_comb begin
        assert (reset_cycles <= 8'(LongestReset));
        if (reset_cycles != 8'd0 || first_reset_done) begin
            assert (u_original.reset_q == (reset_cycles != 8'd0));
        end
    end

    // a lost reset on s2_emit can leave it set only after the second edge of a reset, which takes it from S1 before
    // S1 is cleared, and the third edge clears S3 again
    always_comb begin
        if (reset_cycles >= 8'd2) begin
            assert (!u_original.s1_emit);
        end
        if (cleared && u_mutant.s2_emit != u_original.s2_emit) begin
            assert (reset_cycles == 8'd2);
        end
    end

    `include "register_pairs.svh"
`endif

endmodule
