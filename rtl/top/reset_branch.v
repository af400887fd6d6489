// One register of a reset tree. A hierarchy of its own keeps synthesis from
// merging the branches back into a single flip-flop.
(* keep_hierarchy *)
module reset_branch (
    input  wire clk,
    input  wire reset_in,
    output reg  reset_out
);

    initial reset_out = 1'b1;

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            reset_out <= 1'b1;
        else
            reset_out <= 1'b0;

endmodule
