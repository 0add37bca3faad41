module row_in_buffer #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [31:0] row_in_data,
    input  logic        row_in_valid,
    output logic        row_in_ready,

    input  logic        reserve,
    input  logic        advance,
    input  logic        pop,
    output logic        available,

    output logic [31:0] word_data,
    output logic        word_valid
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [31:0]             in_data_q;
    logic                    in_valid_q;
    logic                    ready_presented;
    logic                    accepted;

    logic [31:0]             memory [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;
    logic [COUNT_BITS-1:0]   unreserved;
    logic                    word_clk;

    // pin registers
    always_ff @(posedge clk) begin
        in_data_q <= row_in_data;
        in_valid_q <= row_in_valid;
    end

    assign accepted = in_valid_q & ready_presented;

    // storage
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [31:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (accepted & (write_pointer == POINTER_BITS'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= in_data_q;
        end

        assign memory[i] = entry;
    end

    // ready is registered, so it leaves room for the word still in the pin
    // register and for the word taken at this edge
    assign count_next = count + COUNT_BITS'(accepted) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            unreserved <= '0;
            row_in_ready <= 1'b0;
            ready_presented <= 1'b0;
        end else begin
            write_pointer <= write_pointer + POINTER_BITS'(accepted);
            read_pointer <= read_pointer + POINTER_BITS'(pop);
            count <= count_next;
            unreserved <= unreserved + COUNT_BITS'(accepted) - COUNT_BITS'(reserve);
            row_in_ready <= ({1'b0, count_next} + (COUNT_BITS + 1)'(row_in_ready & row_in_valid)) < (COUNT_BITS + 1)'(DEPTH);
            ready_presented <= row_in_ready;
        end
    end

    // words not yet claimed by a decision in flight
    assign available = unreserved != '0;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (count_next <= COUNT_BITS'(DEPTH));
            assert (!(reserve && unreserved == '0));
        end
    end

    // word towards tile column 0
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= memory[read_pointer];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (advance) begin
            word_valid <= pop;
        end
    end

endmodule
