// ============================================================================
// cce_issue.v                Issue slot, in-flight match and record table
// ============================================================================

module cce_issue (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,

    // from cce_core_ctrl
    input  wire         accept_enable,
    input  wire         clear_request,
    output reg          ack_ready,
    output reg          clear_insert,
    output wire         clear_taken,

    // ACK register, cycles 0 and 1
    input  wire         ack_valid,
    input  wire         ack_clear,
    input  wire [9:0]   ack_flow,
    input  wire [59:0]  ack_hop4,

    // cycle 1
    output reg  [4:0]   distance,
    output wire         read_valid,
    output wire         read_c,
    output wire         clear_valid,
    output wire [1:0]   bank,
    output wire [7:0]   address,

    // record table
    output reg  [59:0]  forward_record,
    output wire [59:0]  own_record,
    output wire [59:0]  tail_record
);

    localparam DEPTH = 19;

    reg  [DEPTH-1:0]    match_valid;
    reg  [10*DEPTH-1:0] match_flow;
    reg  [60*DEPTH-1:0] record_table;
    reg  [DEPTH-1:0]    hit;
    reg  [DEPTH-1:0]    youngest;
    reg  [59:0]         selected_record;
    reg                 found;
    wire                take_clear;
    wire                slot_clk;
    wire                capture_clk;
    integer             j;

    // ------------------------------------------------------------------------
    // Slot grant
    // ------------------------------------------------------------------------
    // A clear in the ACK register blocks a second grant in the next slot, so
    // a request that falls one cycle after clear_taken is not served twice.
    assign take_clear  = clear_request & ~clear_insert & ~ack_clear;
    assign clear_taken = ack_clear & ~phase;

    always @(posedge clk) begin
        if (core_rst) begin
            ack_ready    <= 1'b0;
            clear_insert <= 1'b0;
        end else begin
            ack_ready    <= ~phase & accept_enable & ~take_clear;
            clear_insert <= ~phase & accept_enable & take_clear;
        end
    end

    // ------------------------------------------------------------------------
    // In-flight match
    // ------------------------------------------------------------------------
    always @(*) begin
        found    = 1'b0;
        youngest = {DEPTH{1'b0}};
        distance = 5'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            hit[j] = match_valid[j] & (match_flow[10*j +: 10] == ack_flow);
            if (hit[j] & ~found) begin
                youngest[j] = 1'b1;
                distance    = j[4:0] + 5'd1;
            end
            found = found | hit[j];
        end
    end

    always @(*) begin
        selected_record = 60'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            selected_record = selected_record | ({60{youngest[j]}} & record_table[60*j +: 60]);
        end
    end

    // ------------------------------------------------------------------------
    // Match and record tables
    // ------------------------------------------------------------------------
    // Both shift in every slot, empty or not, so that an entry's position is
    // its distance in slots. A clear drops every entry of its flow.
    always @(posedge clk) begin
        if (core_rst) begin
            match_valid <= {DEPTH{1'b0}};
        end else if (phase) begin
            match_valid <= {match_valid[DEPTH-2:0] & ~({DEPTH-1{ack_clear}} & hit[DEPTH-2:0]), ack_valid};
        end
    end

    cce_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (phase),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        match_flow   <= {match_flow[10*DEPTH-11:0], ack_flow};
        record_table <= {record_table[60*DEPTH-61:0], ack_hop4};
    end

    assign own_record  = record_table[59:0];
    assign tail_record = record_table[60*DEPTH-1 -: 60];

    // ------------------------------------------------------------------------
    // Forwarded hop 4 record
    // ------------------------------------------------------------------------
    cce_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (phase & ack_valid & found),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        forward_record <= selected_record;
    end

    // ------------------------------------------------------------------------
    // Macro access
    // ------------------------------------------------------------------------
    assign read_valid  = ack_valid;
    assign read_c      = ack_valid & ~found;
    assign clear_valid = ack_clear;
    assign bank        = ack_flow[9:8];
    assign address     = ack_flow[7:0];

endmodule
