// ============================================================================
// cce_ewma.v                 Weight divider and utilization loop
// ============================================================================

module cce_ewma (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        in_valid,
    input  wire [15:0] u,
    input  wire [23:0] dt,
    input  wire [23:0] cfg_base_rtt,
    input  wire        first,
    input  wire [4:0]  distance,
    input  wire [15:0] stored_u,
    output wire [15:0] new_u
);

    localparam PRODUCT_WIDTH = 28;

    // Row compressor, {carry, sum}
    function [2*PRODUCT_WIDTH-1:0] compress;
        input [PRODUCT_WIDTH-1:0] a;
        input [PRODUCT_WIDTH-1:0] b;
        input [PRODUCT_WIDTH-1:0] c;
        reg   [PRODUCT_WIDTH-1:0] majority;
        begin
            majority = (a & b) | (a & c) | (b & c);
            compress = {majority[PRODUCT_WIDTH-2:0], 1'b0, a ^ b ^ c};
        end
    endfunction

    // Partial product row of the forwarded utilization
    function [PRODUCT_WIDTH-1:0] partial;
        input [15:0] multiplicand;
        input        select;
        input [3:0]  shift;
        begin
            partial = {12'd0, multiplicand & {16{select}}} << shift;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Weight divider, cycles 21 to 27
    // ------------------------------------------------------------------------

    // The dividend is dt, not min(dt, T). For dt >= T the quotient is at least
    // 4096 and the clamp to 4095 gives the same weight, so no comparator is
    // needed in front of the divider.
    wire        weight_start;
    wire [35:0] weight_dividend;
    wire        weight_valid;
    wire [12:0] weight_quotient;

    assign weight_start    = in_valid & phase;
    assign weight_dividend = {dt, 12'd0};

    cce_div #(
        .DIVIDEND_WIDTH (36),
        .DIVISOR_WIDTH  (24),
        .QUOTIENT_WIDTH (13),
        .FIRST_PHASE    (1)
    ) u_weight_div (
        .clk         (clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .phase       (phase),
        .in_valid    (weight_start),
        .dividend    (weight_dividend),
        .divisor     (cfg_base_rtt),
        .out_valid   (weight_valid),
        .quotient    (weight_quotient),
        .divisor_out ()
    );

    // ------------------------------------------------------------------------
    // Hop utilization carried to cycle 28
    // ------------------------------------------------------------------------

    reg        valid_22;
    reg        valid_24;
    reg        valid_26;
    reg [15:0] u_22;
    reg [15:0] u_24;
    reg [15:0] u_26;
    reg [15:0] u_28;

    always @(posedge clk) begin
        if (core_rst) begin
            valid_22 <= 1'b0;
            valid_24 <= 1'b0;
            valid_26 <= 1'b0;
        end else if (phase) begin
            valid_22 <= in_valid;
            valid_24 <= valid_22;
            valid_26 <= valid_24;
        end
    end

    wire sample_22_enable;
    wire sample_24_enable;
    wire sample_26_enable;
    wire sample_28_enable;
    wire sample_22_clk;
    wire sample_24_clk;
    wire sample_26_clk;
    wire sample_28_clk;

    assign sample_22_enable = in_valid & phase;
    assign sample_24_enable = valid_22 & phase;
    assign sample_26_enable = valid_24 & phase;
    assign sample_28_enable = valid_26 & phase;

    cce_clock_gate u_sample_22_gate (
        .clk         (clk),
        .enable      (sample_22_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_22_clk)
    );

    cce_clock_gate u_sample_24_gate (
        .clk         (clk),
        .enable      (sample_24_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_24_clk)
    );

    cce_clock_gate u_sample_26_gate (
        .clk         (clk),
        .enable      (sample_26_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_26_clk)
    );

    cce_clock_gate u_sample_28_gate (
        .clk         (clk),
        .enable      (sample_28_enable),
        .test_enable (scan_en),
        .gated_clk   (sample_28_clk)
    );

    always @(posedge sample_22_clk) begin
        u_22 <= u;
    end

    always @(posedge sample_24_clk) begin
        u_24 <= u_22;
    end

    always @(posedge sample_26_clk) begin
        u_26 <= u_24;
    end

    always @(posedge sample_28_clk) begin
        u_28 <= u_26;
    end

    // ------------------------------------------------------------------------
    // Loop cycle 28: forward select and partial products
    // ------------------------------------------------------------------------

    reg  [15:0]  loop_u;
    reg  [287:0] u_history;
    reg  [15:0]  forward_u;

    // Entry d - 2 of the history holds the result of d slots back
    always @* begin
        case (distance)
            5'd1:    forward_u = loop_u;
            5'd2:    forward_u = u_history[16*0  +: 16];
            5'd3:    forward_u = u_history[16*1  +: 16];
            5'd4:    forward_u = u_history[16*2  +: 16];
            5'd5:    forward_u = u_history[16*3  +: 16];
            5'd6:    forward_u = u_history[16*4  +: 16];
            5'd7:    forward_u = u_history[16*5  +: 16];
            5'd8:    forward_u = u_history[16*6  +: 16];
            5'd9:    forward_u = u_history[16*7  +: 16];
            5'd10:   forward_u = u_history[16*8  +: 16];
            5'd11:   forward_u = u_history[16*9  +: 16];
            5'd12:   forward_u = u_history[16*10 +: 16];
            5'd13:   forward_u = u_history[16*11 +: 16];
            5'd14:   forward_u = u_history[16*12 +: 16];
            5'd15:   forward_u = u_history[16*13 +: 16];
            5'd16:   forward_u = u_history[16*14 +: 16];
            5'd17:   forward_u = u_history[16*15 +: 16];
            5'd18:   forward_u = u_history[16*16 +: 16];
            5'd19:   forward_u = u_history[16*17 +: 16];
            default: forward_u = stored_u;
        endcase
    end

    // Weight clamp and complement
    wire [11:0] weight;
    wire [11:0] weight_complement;

    assign weight            = weight_quotient[12] ? 12'hfff : weight_quotient[11:0];
    assign weight_complement = ~weight;

    // (4096 - w) x U as (4095 - w) x U + U, thirteen rows to two.
    // Only the forwarded U is on the loop, so its product stays in carry-save
    // form until cycle 29 and the carry-propagate add is done there.
    wire [PRODUCT_WIDTH-1:0] sum1_0;
    wire [PRODUCT_WIDTH-1:0] sum1_1;
    wire [PRODUCT_WIDTH-1:0] sum1_2;
    wire [PRODUCT_WIDTH-1:0] sum1_3;
    wire [PRODUCT_WIDTH-1:0] carry1_0;
    wire [PRODUCT_WIDTH-1:0] carry1_1;
    wire [PRODUCT_WIDTH-1:0] carry1_2;
    wire [PRODUCT_WIDTH-1:0] carry1_3;
    wire [PRODUCT_WIDTH-1:0] sum2_0;
    wire [PRODUCT_WIDTH-1:0] sum2_1;
    wire [PRODUCT_WIDTH-1:0] sum2_2;
    wire [PRODUCT_WIDTH-1:0] carry2_0;
    wire [PRODUCT_WIDTH-1:0] carry2_1;
    wire [PRODUCT_WIDTH-1:0] carry2_2;
    wire [PRODUCT_WIDTH-1:0] sum3_0;
    wire [PRODUCT_WIDTH-1:0] sum3_1;
    wire [PRODUCT_WIDTH-1:0] carry3_0;
    wire [PRODUCT_WIDTH-1:0] carry3_1;
    wire [PRODUCT_WIDTH-1:0] sum4_0;
    wire [PRODUCT_WIDTH-1:0] carry4_0;
    wire [PRODUCT_WIDTH-1:0] sum5_0;
    wire [PRODUCT_WIDTH-1:0] carry5_0;

    assign {carry1_0, sum1_0} = compress(partial(forward_u, weight_complement[0], 4'd0),
                                         partial(forward_u, weight_complement[1], 4'd1),
                                         partial(forward_u, weight_complement[2], 4'd2));
    assign {carry1_1, sum1_1} = compress(partial(forward_u, weight_complement[3], 4'd3),
                                         partial(forward_u, weight_complement[4], 4'd4),
                                         partial(forward_u, weight_complement[5], 4'd5));
    assign {carry1_2, sum1_2} = compress(partial(forward_u, weight_complement[6], 4'd6),
                                         partial(forward_u, weight_complement[7], 4'd7),
                                         partial(forward_u, weight_complement[8], 4'd8));
    assign {carry1_3, sum1_3} = compress(partial(forward_u, weight_complement[9], 4'd9),
                                         partial(forward_u, weight_complement[10], 4'd10),
                                         partial(forward_u, weight_complement[11], 4'd11));

    assign {carry2_0, sum2_0} = compress(sum1_0, carry1_0, sum1_1);
    assign {carry2_1, sum2_1} = compress(carry1_1, sum1_2, carry1_2);
    assign {carry2_2, sum2_2} = compress(sum1_3, carry1_3, {12'd0, forward_u});

    assign {carry3_0, sum3_0} = compress(sum2_0, carry2_0, sum2_1);
    assign {carry3_1, sum3_1} = compress(carry2_1, sum2_2, carry2_2);

    assign {carry4_0, sum4_0} = compress(sum3_0, carry3_0, sum3_1);

    assign {carry5_0, sum5_0} = compress(sum4_0, carry4_0, carry3_1);

    // New sample term, independent of the loop
    wire [PRODUCT_WIDTH-1:0] sample_product;

    assign sample_product = weight * u_28;

    // ------------------------------------------------------------------------
    // Pipeline register between cycles 28 and 29
    // ------------------------------------------------------------------------

    reg [PRODUCT_WIDTH-1:0] pipe_sum;
    reg [PRODUCT_WIDTH-1:0] pipe_carry;
    reg [PRODUCT_WIDTH-1:0] pipe_sample;
    reg                     pipe_first;

    wire pipe_enable;
    wire pipe_clk;

    assign pipe_enable = weight_valid & ~phase;

    cce_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        pipe_sum    <= sum5_0;
        pipe_carry  <= carry5_0;
        pipe_sample <= sample_product;
        pipe_first  <= first;
    end

    // ------------------------------------------------------------------------
    // Loop cycle 29: final add and shift
    // ------------------------------------------------------------------------

    wire [PRODUCT_WIDTH-1:0] final_sum;
    wire [PRODUCT_WIDTH-1:0] final_carry;
    wire [PRODUCT_WIDTH-1:0] final_total;
    wire [15:0]              next_u;

    assign {final_carry, final_sum} = compress(pipe_sum, pipe_carry, pipe_sample);
    assign final_total              = final_sum + final_carry;
    assign next_u                   = pipe_first ? 16'd0 : final_total[PRODUCT_WIDTH-1:12];

    // ------------------------------------------------------------------------
    // Result register and history, every slot
    // ------------------------------------------------------------------------

    // Empty slots shift too, so that a history entry is always a fixed
    // number of slots old.
    wire slot_clk;

    cce_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (phase),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always @(posedge slot_clk) begin
        loop_u    <= next_u;
        u_history <= {u_history[0 +: 16*17], loop_u};
    end

    assign new_u = loop_u;

endmodule
