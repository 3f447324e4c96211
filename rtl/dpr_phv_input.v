// ============================================================================
// dpr_phv_input.v   PHV input register, beat phase and slot ring
// ============================================================================

module dpr_phv_input (
    input  wire         clk,
    input  wire         rst_n,

    // PHV link
    input  wire         phv_valid,
    output wire         phv_ready,
    input  wire         phv_last,
    input  wire [511:0] phv_data,
    input  wire [31:0]  phv_hv,
    input  wire [5:0]   phv_tenant,
    input  wire [15:0]  phv_tag,

    // Container store writes
    output wire         low_write_enable,
    output wire         high_write_enable,
    output wire [5:0]   write_address,
    output wire [511:0] write_data,

    // Walker side
    output wire         sideband_write_enable,
    output wire [5:0]   sideband_write_address,
    output wire [63:0]  sideband_write_data,
    output wire         phv_stored,
    output wire         beat_discard_event,
    input  wire         slot_release
);

    reg          ready;
    reg          open;
    reg  [6:0]   ring_count;
    reg  [5:0]   write_slot;

    reg          in_valid;
    reg          in_last;
    reg          in_open;
    reg  [511:0] in_data;
    reg  [31:0]  in_hv;
    reg  [5:0]   in_tenant;
    reg  [15:0]  in_tag;

    wire         transfer;
    wire         open_next;
    wire         phv_accepted;
    wire         ring_full_next;
    wire         ring_up;
    wire         ring_down;
    wire [6:0]   ring_count_up;
    wire [6:0]   ring_count_down;

    // Transfer at the pins
    // The ready register still shows its old value in the first cycle of a
    // reset, so the port is gated with rst_n to refuse a beat in that cycle.
    assign phv_ready      = ready & rst_n;
    assign transfer       = phv_valid & phv_ready;
    assign open_next      = transfer ? ~phv_last : open;
    assign phv_accepted   = transfer & phv_last & open;

    // Ring count after this edge
    // Both neighbours of the count are formed from registers, so the beat at
    // the pins only selects one of them.
    assign ring_up         = phv_accepted & ~slot_release;
    assign ring_down       = slot_release & ~phv_accepted;
    assign ring_count_up   = ring_count + 7'd1;
    assign ring_count_down = ring_count - 7'd1;

    // Ring full after this edge
    assign ring_full_next = ring_count[6] ? ~ring_down : (ring_count[5:0] == 6'd63) & ring_up;

    // Beat phase, ring count and ready
    always @(posedge clk) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            open       <= 1'b0;
            ring_count <= 7'd0;
        end else begin
            ready      <= open_next | ~ring_full_next;
            open       <= open_next;
            ring_count <= ring_up ? ring_count_up : (ring_down ? ring_count_down : ring_count);
        end
    end

    // Input register
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= transfer;
        end
    end

    always @(posedge clk) begin
        in_last   <= phv_last;
        in_open   <= open;
        in_data   <= phv_data;
        in_hv     <= phv_hv;
        in_tenant <= phv_tenant;
        in_tag    <= phv_tag;
    end

    // Store writes
    // A second beat 0 writes the same slot again, and a beat 1 without an
    // open beat 0 writes nothing. Both discard one beat.
    assign low_write_enable   = in_valid & ~in_last;
    assign high_write_enable  = in_valid & in_last & in_open;
    assign write_address      = write_slot;
    assign write_data         = in_data;
    assign beat_discard_event = in_valid & (in_last ^ in_open);

    // Sideband bank in the walker
    assign sideband_write_enable  = high_write_enable;
    assign sideband_write_address = write_slot;
    assign sideband_write_data    = {in_hv, in_tenant, in_tag, 10'b0};
    assign phv_stored             = high_write_enable;

    // Write slot in ring order
    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 6'd0;
        end else if (high_write_enable) begin
            write_slot <= write_slot + 6'd1;
        end
    end

endmodule
