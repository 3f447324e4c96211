// ============================================================================
// dpr_node_encode.v   SEC-DED encoder for emit-graph nodes
// ============================================================================

module dpr_node_encode (
    input  wire [26:0] data,
    output wire [33:0] code
);

    // Hamming position of data bit index: the non-powers of two from 3 to 33
    function integer data_position;
        input integer index;
        integer position;
        integer count;
        begin
            data_position = 0;
            count         = 0;
            for (position = 3; position <= 33; position = position + 1) begin
                if ((position & (position - 1)) != 0) begin
                    if (count == index) begin
                        data_position = position;
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    // Data bits covered by check bit j
    function [26:0] check_mask;
        input integer check;
        integer index;
        begin
            check_mask = 27'b0;
            for (index = 0; index < 27; index = index + 1) begin
                check_mask[index] = (data_position(index) >> check) & 1;
            end
        end
    endfunction

    wire [32:0] hamming;

    genvar i;
    genvar j;

    // Data bits
    generate
        for (i = 0; i < 27; i = i + 1) begin : g_data
            assign hamming[data_position(i) - 1] = data[i];
        end
    endgenerate

    // Check bits at positions 1, 2, 4, 8, 16 and 32
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_check
            assign hamming[(1 << j) - 1] = ^(data & check_mask(j));
        end
    endgenerate

    // Overall parity
    assign code = {^hamming, hamming};

endmodule
