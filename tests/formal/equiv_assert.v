// every pairing that equiv_struct merged on stays an obligation of the proof
(* techmap_celltype = "$equiv" *)
module equiv_assert (A, B, Y);
    input A;
    input B;
    output Y;

    assign Y = B;

    \$assert _TECHMAP_REPLACE_ (.A(A == B), .EN(1'b1));
endmodule
