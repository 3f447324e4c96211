// ============================================================================
// dpr_crossbar_lane.v   One lane's byte select from the row
// ============================================================================

module dpr_crossbar_lane (
    input  wire          clk,
    input  wire [6:0]    issue_source,
    input  wire [1023:0] row,
    output wire [7:0]    lane_byte
);

    reg  [6:0]  source;
    reg  [15:0] bank_select;
    reg  [7:0]  byte_select;
    reg  [7:0]  xa_byte;
    reg  [7:0]  xb_byte;
    reg  [7:0]  xc_byte;

    reg  [7:0]  offset_byte [0:7];
    reg  [7:0]  row_byte;

    integer bank;
    integer offset;

    // Source capture at E0
    always @(posedge clk) begin
        source <= issue_source;
    end

    // Selects decoded at E1
    always @(posedge clk) begin
        for (bank = 0; bank < 16; bank = bank + 1) begin
            bank_select[bank] <= (source[6:3] == bank[3:0]);
        end
        for (offset = 0; offset < 8; offset = offset + 1) begin
            byte_select[offset] <= (source[2:0] == offset[2:0]);
        end
    end

    // Bank at each byte offset
    // The bank select comes first because it drives 64 gates, where the
    // offset select would drive 128.
    always @(*) begin
        for (offset = 0; offset < 8; offset = offset + 1) begin
            offset_byte[offset] = 8'h00;
            for (bank = 0; bank < 16; bank = bank + 1) begin
                offset_byte[offset] = offset_byte[offset] | ({8{bank_select[bank]}} & row[1023 - 64 * bank - 8 * offset -: 8]);
            end
        end
    end

    // Offset select
    always @(*) begin
        row_byte = 8'h00;
        for (offset = 0; offset < 8; offset = offset + 1) begin
            row_byte = row_byte | ({8{byte_select[offset]}} & offset_byte[offset]);
        end
    end

    // Stages XA to XC
    // The whole 128-to-1 select fits in XA, so XB and XC only carry the byte
    // to keep every bank's read at six cycles.
    always @(posedge clk) begin
        xa_byte <= row_byte;
        xb_byte <= xa_byte;
        xc_byte <= xb_byte;
    end

    assign lane_byte = xc_byte;

endmodule
