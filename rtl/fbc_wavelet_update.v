// Wavelet update step

module fbc_wavelet_update #(
    parameter WIDTH = 10
) (
    input  wire [WIDTH-1:0] even,
    input  wire [WIDTH:0]   detail_left,
    input  wire [WIDTH:0]   detail_right,
    output wire [WIDTH:0]   smooth
);

    wire [WIDTH+2:0] scaled_sum;

    // Add the even sample at four times its weight, with the rounding
    // constant, so that a quarter of the sum is the even sample plus the
    // rounded-down quarter of the details.
    assign scaled_sum = {even[WIDTH-1], even, 2'b10}
                      + {{2{detail_left[WIDTH]}}, detail_left}
                      + {{2{detail_right[WIDTH]}}, detail_right};

    assign smooth = scaled_sum[WIDTH+2:2];

endmodule
