// Bond pad placeholder

// The bond pad is metal only, so it has no function.
module bondpad_70x70 (pad);
    inout pad;
endmodule
