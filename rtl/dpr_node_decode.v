// ============================================================================
// dpr_node_decode.v   SEC-DED corrector for emit-graph nodes
// ============================================================================

module dpr_node_decode (
    input  wire [33:0] code,
    output wire [26:0] data,
    output wire        corrected,
    output wire        uncorrectable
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

    // Code bits 0 to 32 covered by syndrome bit j
    function [32:0] syndrome_mask;
        input integer check;
        integer bit_index;
        begin
            syndrome_mask = 33'b0;
            for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin
                syndrome_mask[bit_index] = ((bit_index + 1) >> check) & 1;
            end
        end
    endfunction

    wire [5:0]  syndrome;
    wire        parity_odd;
    wire [32:0] flip;
    wire        single_error;

    genvar i;
    genvar j;

    // Syndrome and overall parity
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_syndrome
            assign syndrome[j] = ^(code[32:0] & syndrome_mask(j));
        end
    endgenerate

    assign parity_odd = ^code;

    // Single error at a position 1 to 33, or in the parity bit when the syndrome is 0
    assign single_error = parity_odd && (syndrome <= 6'd33);

    generate
        for (i = 0; i < 33; i = i + 1) begin : g_flip
            assign flip[i] = single_error && (syndrome == (i + 1));
        end
    endgenerate

    generate
        for (i = 0; i < 27; i = i + 1) begin : g_data
            assign data[i] = code[data_position(i) - 1] ^ flip[data_position(i) - 1];
        end
    endgenerate

    assign corrected     = single_error;
    assign uncorrectable = (syndrome != 6'd0) && !single_error;

endmodule
