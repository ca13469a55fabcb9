// Wavelet predict step

module fbc_wavelet_predict #(
    parameter WIDTH = 10
) (
    input  wire [WIDTH-1:0] odd,
    input  wire [WIDTH-1:0] even_left,
    input  wire [WIDTH-1:0] even_right,
    output wire [WIDTH:0]   detail
);

    wire [WIDTH+1:0] twice_detail;
    wire             pair_odd;

    // Form twice the detail as one three-input sum. Adding the parity of the
    // neighbour sum makes it even, so half of it is exactly the odd sample
    // less the rounded-down neighbour mean.
    assign pair_odd = even_left[0] ^ even_right[0];
    assign twice_detail = {odd[WIDTH-1], odd, 1'b0}
                        - {{2{even_left[WIDTH-1]}}, even_left}
                        - {{2{even_right[WIDTH-1]}}, even_right}
                        + {{(WIDTH+1){1'b0}}, pair_odd};

    assign detail = twice_detail[WIDTH+1:1];

endmodule
