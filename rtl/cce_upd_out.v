// ============================================================================
// cce_upd_out.v              Rate-update register and macro C staging
// ============================================================================

module cce_upd_out (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,

    // cycle 39
    input  wire         in_valid,
    input  wire [9:0]   flow,
    input  wire [23:0]  window,
    input  wire [23:0]  next_wc,
    input  wire [3:0]   next_stage,
    input  wire [23:0]  next_last,
    input  wire [15:0]  new_u,
    input  wire [59:0]  hop4_record,

    // cycle 40
    output reg          upd_valid,
    output reg  [9:0]   upd_flow,
    output reg  [23:0]  upd_window,
    output reg          c_write_valid,
    output reg  [9:0]   c_write_flow,
    output reg  [127:0] c_write_data
);

    wire load;
    wire load_clk;

    assign load = phase & in_valid;

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst) begin
            upd_valid     <= 1'b0;
            c_write_valid <= 1'b0;
        end else begin
            upd_valid     <= load;
            c_write_valid <= load;
        end
    end

    // ------------------------------------------------------------------------
    // Update and staging registers
    // ------------------------------------------------------------------------
    cce_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        upd_flow     <= flow;
        upd_window   <= window;
        c_write_flow <= flow;
        c_write_data <= {next_last, next_stage, next_wc, new_u, hop4_record};
    end

endmodule
