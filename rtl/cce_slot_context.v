// ============================================================================
// cce_slot_context.v         ACK context carried once per slot
// ============================================================================

module cce_slot_context (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,

    // ACK register, cycles 0 and 1
    input  wire         ack_valid,
    input  wire         ack_clear,
    input  wire         ack_busy,
    input  wire [9:0]   ack_flow,
    input  wire [23:0]  ack_seq,
    input  wire [23:0]  ack_snd_nxt,
    input  wire [2:0]   ack_hops,
    input  wire [19:0]  ack_speed,
    input  wire [4:0]   issue_distance,

    // cycles 2 and 3
    input  wire [239:0] ack_records,
    input  wire [59:0]  own_record,

    // cycles 4 and 5, read register
    input  wire         seen,
    input  wire [2:0]   stored_hops,
    input  wire [15:0]  stored_u,
    input  wire [23:0]  stored_wc,
    input  wire [3:0]   stored_stage,
    input  wire [23:0]  stored_last,

    // cycles 30 and 31
    input  wire [15:0]  new_u,

    // cycles 2 and 3, to cce_ctx_mem
    output wire         mem_valid,
    output wire         mem_clear,
    output wire [1:0]   mem_bank,
    output wire         mem_forward,

    // cycle 4, to the lanes
    output wire [4:0]   lane_valid,
    output wire [319:0] lane_record,

    // cycles 21 and 28, to cce_ewma
    output wire         ewma_valid,
    output wire         ewma_first,
    output wire [4:0]   ewma_distance,
    output wire [15:0]  ewma_stored_u,

    // cycles 30 and 38, to cce_window
    output wire         window_valid,
    output wire         window_first,
    output wire [4:0]   window_distance,
    output wire [23:0]  window_seq,
    output wire [23:0]  window_snd_nxt,
    output wire [23:0]  window_stored_wc,
    output wire [3:0]   window_stored_stage,
    output wire [23:0]  window_stored_last,

    // cycle 39, to cce_upd_out
    output wire         out_valid,
    output wire [9:0]   out_flow,
    output wire [15:0]  out_new_u,

    output wire         pipeline_empty
);

    localparam LAST       = 19;
    localparam EWMA_STAGE = 14;
    localparam U_STAGE    = 16;

    // ------------------------------------------------------------------------
    // Stage valid bits
    // ------------------------------------------------------------------------
    // Stage s holds cycles 2s and 2s+1 of its ACK and loads at the end of
    // cycle 2s-1. Stage 20 covers the write of macro C in cycle 41.
    reg  [20:1] stage_valid;
    reg         stage_clear;
    wire        first_2;

    always @(posedge clk) begin
        if (core_rst) begin
            stage_valid <= 20'd0;
            stage_clear <= 1'b0;
        end else if (phase) begin
            stage_valid <= {stage_valid[19:1], ack_valid};
            stage_clear <= ack_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    genvar s;
    generate
        for (s = 1; s <= LAST; s = s + 1) begin : g_stage
            reg  [9:0]   flow;
            reg  [23:0]  seq;
            reg  [23:0]  snd_nxt;
            reg  [4:0]   distance;
            reg  [2:0]   hops;
            reg  [19:0]  speed;
            reg  [319:0] record;
            reg          first;
            reg  [15:0]  old_u;
            reg  [23:0]  old_wc;
            reg  [3:0]   old_stage;
            reg  [23:0]  old_last;
            reg  [15:0]  u;
            wire         stage_clk;

            if (s == 1) begin : g_head
                cce_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (phase & (ack_valid | ack_clear)),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk) begin
                    flow     <= ack_flow;
                    seq      <= ack_seq;
                    snd_nxt  <= ack_snd_nxt;
                    distance <= issue_distance;
                    hops     <= ack_hops;
                    speed    <= ack_speed;
                end
            end else begin : g_follow
                cce_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (phase & stage_valid[s-1]),
                    .test_enable (scan_en),
                    .gated_clk   (stage_clk)
                );

                always @(posedge stage_clk) begin
                    flow     <= g_stage[s-1].flow;
                    seq      <= g_stage[s-1].seq;
                    snd_nxt  <= g_stage[s-1].snd_nxt;
                    distance <= g_stage[s-1].distance;
                end
            end

            // hop count and records for the lanes
            if (s == 2) begin : g_lane
                always @(posedge stage_clk) begin
                    hops   <= g_stage[1].hops;
                    record <= {g_stage[1].speed[19:16], own_record,
                               g_stage[1].speed[15:12], ack_records[239:180],
                               g_stage[1].speed[11:8],  ack_records[179:120],
                               g_stage[1].speed[7:4],   ack_records[119:60],
                               g_stage[1].speed[3:0],   ack_records[59:0]};
                end
            end

            // first-ACK flag and the old fields of macro C
            if (s == 3) begin : g_old_load
                always @(posedge stage_clk) begin
                    first     <= first_2;
                    old_u     <= stored_u;
                    old_wc    <= stored_wc;
                    old_stage <= stored_stage;
                    old_last  <= stored_last;
                end
            end

            if (s > 3) begin : g_old_shift
                always @(posedge stage_clk) begin
                    first     <= g_stage[s-1].first;
                    old_wc    <= g_stage[s-1].old_wc;
                    old_stage <= g_stage[s-1].old_stage;
                    old_last  <= g_stage[s-1].old_last;
                end
            end

            if (s > 3 && s <= EWMA_STAGE) begin : g_old_u
                always @(posedge stage_clk) begin
                    old_u <= g_stage[s-1].old_u;
                end
            end

            // new utilization, for the write of macro C
            if (s == U_STAGE) begin : g_u_load
                always @(posedge stage_clk) begin
                    u <= new_u;
                end
            end

            if (s > U_STAGE) begin : g_u_shift
                always @(posedge stage_clk) begin
                    u <= g_stage[s-1].u;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Outputs by cycle
    // ------------------------------------------------------------------------
    assign mem_valid   = stage_valid[1];
    assign mem_clear   = stage_clear;
    assign mem_bank    = g_stage[1].flow[9:8];
    assign mem_forward = (g_stage[1].distance != 5'd0);

    assign first_2 = ~seen & (g_stage[2].distance == 5'd0);

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_lane_valid
            assign lane_valid[i] = stage_valid[2] & seen & ~first_2
                                 & (g_stage[2].hops > i)
                                 & (stored_hops > i);
        end
    endgenerate

    assign lane_record = g_stage[2].record;

    assign ewma_valid    = stage_valid[10];
    assign ewma_first    = g_stage[EWMA_STAGE].first;
    assign ewma_distance = g_stage[EWMA_STAGE].distance;
    assign ewma_stored_u = g_stage[EWMA_STAGE].old_u;

    assign window_valid        = stage_valid[15];
    assign window_first        = g_stage[LAST].first;
    assign window_distance     = g_stage[LAST].distance;
    assign window_seq          = g_stage[LAST].seq;
    assign window_snd_nxt      = g_stage[LAST].snd_nxt;
    assign window_stored_wc    = g_stage[LAST].old_wc;
    assign window_stored_stage = g_stage[LAST].old_stage;
    assign window_stored_last  = g_stage[LAST].old_last;

    assign out_valid = stage_valid[LAST];
    assign out_flow  = g_stage[LAST].flow;
    assign out_new_u = g_stage[LAST].u;

    assign pipeline_empty = ~ack_busy & ~stage_clear & ~(|stage_valid);

endmodule
