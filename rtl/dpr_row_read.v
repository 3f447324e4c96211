// ============================================================================
// dpr_row_read.v   Container-store banks and row-data registers
// ============================================================================

module dpr_row_read (
    input  wire          clk,

    // Writes from the input register
    input  wire          low_write_enable,
    input  wire          high_write_enable,
    input  wire [5:0]    write_address,
    input  wire [511:0]  write_data,

    // Row read
    input  wire          read_enable,
    input  wire [5:0]    read_address,
    output reg  [1023:0] row
);

    wire [63:0] bank_data [0:15];

    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank

            // Banks 0 to 7 take beat 0, banks 8 to 15 beat 1
            dpr_store_ram u_ram (
                .clk           (clk),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (bank_data[bank]),
                .write_enable  (bank < 8 ? low_write_enable : high_write_enable),
                .write_address (write_address),
                .write_data    (write_data[511 - 64 * (bank % 8) -: 64])
            );

            // Row data register beside the crossbar
            always @(posedge clk) begin
                row[1023 - 64 * bank -: 64] <= bank_data[bank];
            end

        end
    endgenerate

endmodule
