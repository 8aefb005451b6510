// ============================================================================
// cce_ack_in.v               ACK register and admission checks
// ============================================================================

module cce_ack_in #(
    parameter FLOWS = 512
) (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,

    // ACK bus
    input  wire         ack_valid,
    input  wire         ack_ready,
    input  wire [9:0]   ack_flow,
    input  wire [23:0]  ack_seq,
    input  wire [23:0]  ack_snd_nxt,
    input  wire [2:0]   ack_hops,
    input  wire [319:0] ack_hop,

    // FLOW_CLEAR pseudo-ACK
    input  wire         clear_insert,
    input  wire [9:0]   clear_flow,

    // cycles 0 and 1
    output wire         valid,
    output wire         clear,
    output wire         busy,
    output wire         drop,
    output reg  [9:0]   flow,
    output reg  [23:0]  seq,
    output reg  [23:0]  snd_nxt,
    output reg  [2:0]   hops,
    output reg  [319:0] hop
);

    reg  entry_valid;
    reg  entry_clear;
    wire accept;
    wire load_enable;
    wire entry_clk;
    wire flow_bad;
    wire hops_bad;

    assign accept      = ack_valid & ack_ready;
    assign load_enable = accept | clear_insert;

    // ------------------------------------------------------------------------
    // Entry flags
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst) begin
            entry_valid <= 1'b0;
            entry_clear <= 1'b0;
        end else if (phase) begin
            entry_valid <= accept;
            entry_clear <= clear_insert;
        end
    end

    // ------------------------------------------------------------------------
    // ACK register
    // ------------------------------------------------------------------------
    cce_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        flow    <= clear_insert ? clear_flow : ack_flow;
        seq     <= ack_seq;
        snd_nxt <= ack_snd_nxt;
        hops    <= ack_hops;
        hop     <= ack_hop;
    end

    // ------------------------------------------------------------------------
    // Index and hop-count checks
    // ------------------------------------------------------------------------
    assign flow_bad = (flow >= FLOWS);
    assign hops_bad = (hops > 3'd5);

    assign valid = entry_valid & ~flow_bad & ~hops_bad;
    assign clear = entry_clear;
    assign busy  = entry_valid | entry_clear;
    assign drop  = entry_valid & (flow_bad | hops_bad) & ~phase;

endmodule
