// ============================================================================
// cce_max.v                  Bottleneck hop selection
// ============================================================================

module cce_max (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,
    input  wire [4:0]   lane_valid,
    input  wire [79:0]  lane_u,
    input  wire [119:0] lane_dt,
    output reg  [15:0]  u,
    output reg  [23:0]  dt
);

    // A candidate is {u, dt}. Of two candidates the first is the lower lane,
    // so it wins when its u is equal.

    // ------------------------------------------------------------------------
    // Cycle 19: pairs of lanes
    // ------------------------------------------------------------------------

    wire [39:0] lane_0;
    wire [39:0] lane_1;
    wire [39:0] lane_2;
    wire [39:0] lane_3;
    wire [39:0] lane_4;

    assign lane_0 = {lane_u[15:0],  lane_dt[23:0]};
    assign lane_1 = {lane_u[31:16], lane_dt[47:24]};
    assign lane_2 = {lane_u[47:32], lane_dt[71:48]};
    assign lane_3 = {lane_u[63:48], lane_dt[95:72]};
    assign lane_4 = {lane_u[79:64], lane_dt[119:96]};

    wire take_1;
    wire take_3;

    assign take_1 = lane_valid[1] & (~lane_valid[0] | (lane_1[39:24] > lane_0[39:24]));
    assign take_3 = lane_valid[3] & (~lane_valid[2] | (lane_3[39:24] > lane_2[39:24]));

    wire pair_clk;

    cce_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (phase & (|lane_valid)),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    reg [39:0] low_pair;
    reg [39:0] high_pair;
    reg [39:0] last_lane;
    reg        low_valid;
    reg        high_valid;
    reg        last_valid;

    always @(posedge pair_clk) begin
        low_pair  <= take_1 ? lane_1 : lane_0;
        high_pair <= take_3 ? lane_3 : lane_2;
        last_lane <= lane_4;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            low_valid  <= 1'b0;
            high_valid <= 1'b0;
            last_valid <= 1'b0;
        end else if (phase) begin
            low_valid  <= lane_valid[0] | lane_valid[1];
            high_valid <= lane_valid[2] | lane_valid[3];
            last_valid <= lane_valid[4];
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 20: final selection
    // ------------------------------------------------------------------------

    wire        take_high;
    wire [39:0] front;
    wire        front_valid;
    wire        take_last;
    wire [39:0] best;
    wire        best_valid;

    assign take_high   = high_valid & (~low_valid | (high_pair[39:24] > low_pair[39:24]));
    assign front       = take_high ? high_pair : low_pair;
    assign front_valid = low_valid | high_valid;
    assign take_last   = last_valid & (~front_valid | (last_lane[39:24] > front[39:24]));
    assign best        = take_last ? last_lane : front;
    assign best_valid  = front_valid | last_valid;

    // The result must read zero in every slot without a valid lane, but an
    // empty slot cannot be told from an ACK here. So the register also loads
    // once after each valid result to clear it, and once after reset.
    reg  result_held;
    wire result_clk;

    always @(posedge clk) begin
        if (core_rst)
            result_held <= 1'b1;
        else if (!phase)
            result_held <= best_valid;
    end

    cce_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (~phase & (best_valid | result_held)),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        u  <= best_valid ? best[39:24] : 16'h0000;
        dt <= best_valid ? best[23:0]  : 24'h000000;
    end

endmodule
