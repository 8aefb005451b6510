// ============================================================================
// cce_window.v               Factor divider and window loop
// ============================================================================

module cce_window (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        scan_en,
    input  wire        phase,
    input  wire        in_valid,
    input  wire [15:0] new_u,
    input  wire [15:0] cfg_target_u,
    input  wire [23:0] cfg_add_step,
    input  wire [3:0]  cfg_stage_limit,
    input  wire [23:0] cfg_init_window,
    input  wire        first,
    input  wire [4:0]  distance,
    input  wire [23:0] seq,
    input  wire [23:0] snd_nxt,
    input  wire [23:0] stored_wc,
    input  wire [3:0]  stored_stage,
    input  wire [23:0] stored_last,
    output wire [23:0] window,
    output wire [23:0] next_wc,
    output wire [3:0]  next_stage,
    output wire [23:0] next_last
);

    localparam PRODUCT_WIDTH = 41;
    localparam STATE_WIDTH   = 52;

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

    // Partial product row of the forwarded window
    function [PRODUCT_WIDTH-1:0] partial;
        input [23:0] multiplicand;
        input        select;
        input [3:0]  shift;
        begin
            partial = {17'd0, multiplicand & {24{select}}} << shift;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Factor divider, cycles 30 to 37
    // ------------------------------------------------------------------------

    // The divider returns 65535 for U' = 0 and for every quotient above it,
    // which is the factor rule as it stands. Its divisor output brings U' to
    // cycle 38 for the target comparison.
    wire        factor_start;
    wire [27:0] factor_dividend;
    wire        factor_valid;
    wire [15:0] factor;
    wire [15:0] factor_u;

    assign factor_start    = in_valid & ~phase;
    assign factor_dividend = {cfg_target_u, 12'd0};

    cce_div #(
        .DIVIDEND_WIDTH (28),
        .DIVISOR_WIDTH  (16),
        .QUOTIENT_WIDTH (16),
        .FIRST_PHASE    (0)
    ) u_factor_div (
        .clk         (clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .phase       (phase),
        .in_valid    (factor_start),
        .dividend    (factor_dividend),
        .divisor     (new_u),
        .out_valid   (factor_valid),
        .quotient    (factor),
        .divisor_out (factor_u)
    );

    // ------------------------------------------------------------------------
    // Loop cycle 38: forward select
    // ------------------------------------------------------------------------

    reg  [STATE_WIDTH-1:0]    loop_state;
    reg  [STATE_WIDTH*18-1:0] state_history;
    reg  [STATE_WIDTH-1:0]    forward_state;

    wire [23:0] forward_wc;
    wire [3:0]  forward_stage;
    wire [23:0] forward_last;

    // Entry d - 2 of the history holds the result of d slots back
    always @* begin
        case (distance)
            5'd1:    forward_state = loop_state;
            5'd2:    forward_state = state_history[STATE_WIDTH*0  +: STATE_WIDTH];
            5'd3:    forward_state = state_history[STATE_WIDTH*1  +: STATE_WIDTH];
            5'd4:    forward_state = state_history[STATE_WIDTH*2  +: STATE_WIDTH];
            5'd5:    forward_state = state_history[STATE_WIDTH*3  +: STATE_WIDTH];
            5'd6:    forward_state = state_history[STATE_WIDTH*4  +: STATE_WIDTH];
            5'd7:    forward_state = state_history[STATE_WIDTH*5  +: STATE_WIDTH];
            5'd8:    forward_state = state_history[STATE_WIDTH*6  +: STATE_WIDTH];
            5'd9:    forward_state = state_history[STATE_WIDTH*7  +: STATE_WIDTH];
            5'd10:   forward_state = state_history[STATE_WIDTH*8  +: STATE_WIDTH];
            5'd11:   forward_state = state_history[STATE_WIDTH*9  +: STATE_WIDTH];
            5'd12:   forward_state = state_history[STATE_WIDTH*10 +: STATE_WIDTH];
            5'd13:   forward_state = state_history[STATE_WIDTH*11 +: STATE_WIDTH];
            5'd14:   forward_state = state_history[STATE_WIDTH*12 +: STATE_WIDTH];
            5'd15:   forward_state = state_history[STATE_WIDTH*13 +: STATE_WIDTH];
            5'd16:   forward_state = state_history[STATE_WIDTH*14 +: STATE_WIDTH];
            5'd17:   forward_state = state_history[STATE_WIDTH*15 +: STATE_WIDTH];
            5'd18:   forward_state = state_history[STATE_WIDTH*16 +: STATE_WIDTH];
            5'd19:   forward_state = state_history[STATE_WIDTH*17 +: STATE_WIDTH];
            default: forward_state = {stored_wc, stored_stage, stored_last};
        endcase
    end

    assign forward_wc    = forward_state[51:28];
    assign forward_stage = forward_state[27:24];
    assign forward_last  = forward_state[23:0];

    // ------------------------------------------------------------------------
    // Loop cycle 38: step choice and sequence compare
    // ------------------------------------------------------------------------

    wire        multiplicative;
    wire [23:0] sequence_distance;
    wire        after;
    wire [3:0]  incremented_stage;
    reg  [3:0]  stage_update;

    assign multiplicative    = (factor_u >= cfg_target_u) | (forward_stage >= cfg_stage_limit);
    assign sequence_distance = seq - forward_last;
    assign after             = (sequence_distance != 24'd0) & ~sequence_distance[23];

    assign incremented_stage = (forward_stage == 4'd15) ? 4'd15 : forward_stage + 4'd1;

    always @* begin
        if (first)
            stage_update = 4'd0;
        else if (!after)
            stage_update = forward_stage;
        else if (multiplicative)
            stage_update = 4'd0;
        else
            stage_update = incremented_stage;
    end

    // ------------------------------------------------------------------------
    // Loop cycle 38: Wc x f + (ADD_STEP << 12), seventeen rows to three
    // ------------------------------------------------------------------------

    // Adding ADD_STEP << 12 before the shift gives the same window as adding
    // ADD_STEP after it, and lets the step ride in the carry-save tree.

    wire [PRODUCT_WIDTH-1:0] add_row;
    wire [PRODUCT_WIDTH-1:0] sum1_0;
    wire [PRODUCT_WIDTH-1:0] sum1_1;
    wire [PRODUCT_WIDTH-1:0] sum1_2;
    wire [PRODUCT_WIDTH-1:0] sum1_3;
    wire [PRODUCT_WIDTH-1:0] sum1_4;
    wire [PRODUCT_WIDTH-1:0] carry1_0;
    wire [PRODUCT_WIDTH-1:0] carry1_1;
    wire [PRODUCT_WIDTH-1:0] carry1_2;
    wire [PRODUCT_WIDTH-1:0] carry1_3;
    wire [PRODUCT_WIDTH-1:0] carry1_4;
    wire [PRODUCT_WIDTH-1:0] sum2_0;
    wire [PRODUCT_WIDTH-1:0] sum2_1;
    wire [PRODUCT_WIDTH-1:0] sum2_2;
    wire [PRODUCT_WIDTH-1:0] sum2_3;
    wire [PRODUCT_WIDTH-1:0] carry2_0;
    wire [PRODUCT_WIDTH-1:0] carry2_1;
    wire [PRODUCT_WIDTH-1:0] carry2_2;
    wire [PRODUCT_WIDTH-1:0] carry2_3;
    wire [PRODUCT_WIDTH-1:0] sum3_0;
    wire [PRODUCT_WIDTH-1:0] sum3_1;
    wire [PRODUCT_WIDTH-1:0] carry3_0;
    wire [PRODUCT_WIDTH-1:0] carry3_1;
    wire [PRODUCT_WIDTH-1:0] sum4_0;
    wire [PRODUCT_WIDTH-1:0] sum4_1;
    wire [PRODUCT_WIDTH-1:0] carry4_0;
    wire [PRODUCT_WIDTH-1:0] carry4_1;
    wire [PRODUCT_WIDTH-1:0] sum5_0;
    wire [PRODUCT_WIDTH-1:0] carry5_0;

    assign add_row = {5'd0, cfg_add_step, 12'd0};

    assign {carry1_0, sum1_0} = compress(partial(forward_wc, factor[0], 4'd0),
                                         partial(forward_wc, factor[1], 4'd1),
                                         partial(forward_wc, factor[2], 4'd2));
    assign {carry1_1, sum1_1} = compress(partial(forward_wc, factor[3], 4'd3),
                                         partial(forward_wc, factor[4], 4'd4),
                                         partial(forward_wc, factor[5], 4'd5));
    assign {carry1_2, sum1_2} = compress(partial(forward_wc, factor[6], 4'd6),
                                         partial(forward_wc, factor[7], 4'd7),
                                         partial(forward_wc, factor[8], 4'd8));
    assign {carry1_3, sum1_3} = compress(partial(forward_wc, factor[9], 4'd9),
                                         partial(forward_wc, factor[10], 4'd10),
                                         partial(forward_wc, factor[11], 4'd11));
    assign {carry1_4, sum1_4} = compress(partial(forward_wc, factor[12], 4'd12),
                                         partial(forward_wc, factor[13], 4'd13),
                                         partial(forward_wc, factor[14], 4'd14));

    assign {carry2_0, sum2_0} = compress(sum1_0, carry1_0, sum1_1);
    assign {carry2_1, sum2_1} = compress(carry1_1, sum1_2, carry1_2);
    assign {carry2_2, sum2_2} = compress(sum1_3, carry1_3, sum1_4);
    assign {carry2_3, sum2_3} = compress(carry1_4, partial(forward_wc, factor[15], 4'd15), add_row);

    assign {carry3_0, sum3_0} = compress(sum2_0, carry2_0, sum2_1);
    assign {carry3_1, sum3_1} = compress(carry2_1, sum2_2, carry2_2);

    assign {carry4_0, sum4_0} = compress(sum3_0, carry3_0, sum3_1);
    assign {carry4_1, sum4_1} = compress(carry3_1, sum2_3, carry2_3);

    assign {carry5_0, sum5_0} = compress(sum4_0, carry4_0, sum4_1);

    // ------------------------------------------------------------------------
    // Pipeline register between cycles 38 and 39
    // ------------------------------------------------------------------------

    reg [PRODUCT_WIDTH-1:0] pipe_sum;
    reg [PRODUCT_WIDTH-1:0] pipe_carry;
    reg [PRODUCT_WIDTH-1:0] pipe_extra;
    reg [23:0]              pipe_wc;
    reg [3:0]               pipe_stage;
    reg [23:0]              pipe_last;
    reg [23:0]              pipe_snd_nxt;
    reg                     pipe_multiplicative;
    reg                     pipe_after;
    reg                     pipe_first;

    wire pipe_enable;
    wire pipe_clk;

    assign pipe_enable = factor_valid & ~phase;

    cce_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        pipe_sum            <= sum5_0;
        pipe_carry          <= carry5_0;
        pipe_extra          <= carry4_1;
        pipe_wc             <= forward_wc;
        pipe_stage          <= stage_update;
        pipe_last           <= forward_last;
        pipe_snd_nxt        <= snd_nxt;
        pipe_multiplicative <= multiplicative;
        pipe_after          <= after;
        pipe_first          <= first;
    end

    // ------------------------------------------------------------------------
    // Loop cycle 39: final adds, saturation and select
    // ------------------------------------------------------------------------

    wire [PRODUCT_WIDTH-1:0] final_sum;
    wire [PRODUCT_WIDTH-1:0] final_carry;
    wire [PRODUCT_WIDTH-1:0] final_total;
    wire [23:0]              multiplied_window;
    wire [24:0]              additive_sum;
    wire [23:0]              additive_window;
    wire [23:0]              stepped_window;

    assign {final_carry, final_sum} = compress(pipe_sum, pipe_carry, pipe_extra);
    assign final_total              = final_sum + final_carry;
    assign multiplied_window        = (final_total[40:36] != 5'd0) ? 24'hffffff : final_total[35:12];
    assign additive_sum             = {1'b0, pipe_wc} + {1'b0, cfg_add_step};
    assign additive_window          = additive_sum[24] ? 24'hffffff : additive_sum[23:0];
    assign stepped_window           = pipe_multiplicative ? multiplied_window : additive_window;

    assign window     = pipe_first ? cfg_init_window : stepped_window;
    assign next_wc    = pipe_first ? cfg_init_window : (pipe_after ? stepped_window : pipe_wc);
    assign next_stage = pipe_stage;
    assign next_last  = (pipe_first | pipe_after) ? pipe_snd_nxt : pipe_last;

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
        loop_state    <= {next_wc, next_stage, next_last};
        state_history <= {state_history[0 +: STATE_WIDTH*17], loop_state};
    end

endmodule
