// ============================================================================
// cce_div.v                  Pipelined radix-4 divider
// ============================================================================

module cce_div #(
    parameter DIVIDEND_WIDTH = 36,
    parameter DIVISOR_WIDTH  = 24,
    parameter QUOTIENT_WIDTH = 24,
    parameter FIRST_PHASE    = 1
) (
    input  wire                      clk,
    input  wire                      core_rst,
    input  wire                      scan_en,
    input  wire                      phase,
    input  wire                      in_valid,
    input  wire [DIVIDEND_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]  divisor,
    output reg                       out_valid,
    output wire [QUOTIENT_WIDTH-1:0] quotient,
    output wire [DIVISOR_WIDTH-1:0]  divisor_out
);

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam STEPS       = (QUOTIENT_WIDTH + 1) / 2;
    localparam STAGES      = (STEPS + 1) / 2;
    localparam BITS        = 2 * STEPS;
    localparam WIDE        = DIVIDEND_WIDTH + BITS + DIVISOR_WIDTH;
    localparam STATE_WIDTH = 1 + DIVISOR_WIDTH + BITS + DIVISOR_WIDTH;

    localparam [0:0] FIRST  = FIRST_PHASE;
    localparam       COPIES = 4;

    // A stage state is {saturate, divisor, bits, remainder}. The bits field
    // starts as the low dividend bits and fills with quotient digits.

    // ------------------------------------------------------------------------
    // One radix-4 step
    // ------------------------------------------------------------------------

    function [STATE_WIDTH-1:0] divide_step;
        input [STATE_WIDTH-1:0] current;
        reg                       saturate;
        reg [DIVISOR_WIDTH-1:0]   divisor_value;
        reg [BITS-1:0]            bits;
        reg [BITS-1:0]            next_bits;
        reg [DIVISOR_WIDTH-1:0]   remainder;
        reg [DIVISOR_WIDTH+2:0]   partial;
        reg [DIVISOR_WIDTH+2:0]   once;
        reg [DIVISOR_WIDTH+2:0]   minus_four;
        reg [DIVISOR_WIDTH+2:0]   less_one;
        reg [DIVISOR_WIDTH+2:0]   less_two;
        reg [DIVISOR_WIDTH+2:0]   less_three;
        reg [DIVISOR_WIDTH+2:0]   save_sum;
        reg [DIVISOR_WIDTH+2:0]   save_carry;
        reg [DIVISOR_WIDTH-1:0]   next_remainder;
        reg [1:0]                 digit;
        begin
            saturate      = current[STATE_WIDTH-1];
            divisor_value = current[STATE_WIDTH-2 -: DIVISOR_WIDTH];
            bits          = current[DIVISOR_WIDTH+BITS-1 -: BITS];
            remainder     = current[DIVISOR_WIDTH-1:0];

            partial    = {1'b0, remainder, bits[BITS-1 -: 2]};
            once       = {3'b000, divisor_value};
            minus_four = ~{1'b0, divisor_value, 2'b00};

            // trial subtractions
            less_one = partial - once;
            less_two = partial - {once[DIVISOR_WIDTH+1:0], 1'b0};

            // Form partial - 3d as partial + d - 4d in carry-save form, so the
            // third trial costs one full-adder level instead of an adder for 3d.
            save_sum   = partial ^ once ^ minus_four;
            save_carry = (partial & once) | (partial & minus_four) | (once & minus_four);
            less_three = save_sum + {save_carry[DIVISOR_WIDTH+1:0], 1'b1};

            // digit select
            if (!less_three[DIVISOR_WIDTH+2]) begin
                digit          = 2'd3;
                next_remainder = less_three[DIVISOR_WIDTH-1:0];
            end else if (!less_two[DIVISOR_WIDTH+2]) begin
                digit          = 2'd2;
                next_remainder = less_two[DIVISOR_WIDTH-1:0];
            end else if (!less_one[DIVISOR_WIDTH+2]) begin
                digit          = 2'd1;
                next_remainder = less_one[DIVISOR_WIDTH-1:0];
            end else begin
                digit          = 2'd0;
                next_remainder = partial[DIVISOR_WIDTH-1:0];
            end

            if (saturate)
                digit = 2'd3;

            next_bits      = bits << 2;
            next_bits[1:0] = digit;
            divide_step    = {saturate, divisor_value, next_bits, next_remainder};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Initial state
    // ------------------------------------------------------------------------

    wire             first_half;
    wire [WIDE-1:0]  dividend_wide;
    wire             overflow;

    assign first_half    = (phase == FIRST);
    assign dividend_wide = {{(BITS+DIVISOR_WIDTH){1'b0}}, dividend};

    // Saturate when the quotient needs more than QUOTIENT_WIDTH bits, which
    // covers a zero divisor too. Without overflow the remainder seed is below
    // the divisor, so its upper dividend bits are zero.
    assign overflow = ((dividend_wide >> QUOTIENT_WIDTH) >= {{(WIDE-DIVISOR_WIDTH){1'b0}}, divisor});

    wire [STAGES:0]                   stage_valid;
    wire [(STAGES+1)*STATE_WIDTH-1:0] stage_state;

    assign stage_valid[0]               = in_valid;
    assign stage_state[STATE_WIDTH-1:0] = {overflow, divisor, dividend_wide[BITS-1:0], dividend_wide[BITS+DIVISOR_WIDTH-1:BITS]};

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    // Each stage takes a new operation in the first cycle of a slot and its
    // own result in the second, so one step of logic serves two steps. The
    // last stage of an odd step count works in the first cycle only.

    genvar index;
    generate
        for (index = 1; index <= STAGES; index = index + 1) begin : stage
            localparam TWO_STEPS = (2 * index <= STEPS);

            wire                   gated_clk;
            wire                   load;
            wire [COPIES-1:0]      local_first;
            wire [STATE_WIDTH-1:0] upstream;
            wire [STATE_WIDTH-1:0] step_in;
            reg  [STATE_WIDTH-1:0] state;
            reg                    valid;
            reg  [COPIES-1:0]      local_phase;

            // Local copies of the slot phase
            // The phase selects the input of every state bit, so each stage
            // keeps its own toggles, reset with the core, each serving a
            // quarter of the bits, to avoid one net with hundreds of loads.
            always @(posedge clk) begin
                if (core_rst)
                    local_phase <= {COPIES{1'b0}};
                else
                    local_phase <= ~local_phase;
            end

            assign local_first = FIRST ? local_phase : ~local_phase;
            assign upstream    = stage_state[(index-1)*STATE_WIDTH +: STATE_WIDTH];

            if (TWO_STEPS) begin : both_halves
                genvar bit_index;
                for (bit_index = 0; bit_index < STATE_WIDTH; bit_index = bit_index + 1) begin : select
                    assign step_in[bit_index] = local_first[bit_index % COPIES] ? upstream[bit_index] : state[bit_index];
                end
                assign load = local_first[0] ? stage_valid[index-1] : valid;
            end else begin : first_only
                assign step_in = upstream;
                assign load    = local_first[0] & stage_valid[index-1];
            end

            cce_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                state <= divide_step(step_in);
            end

            always @(posedge clk) begin
                if (core_rst)
                    valid <= 1'b0;
                else if (first_half)
                    valid <= stage_valid[index-1];
            end

            assign stage_valid[index]                            = valid;
            assign stage_state[index*STATE_WIDTH +: STATE_WIDTH] = state;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    wire [STATE_WIDTH-1:0] last_state;
    wire                   last_step;

    assign last_state = stage_state[STAGES*STATE_WIDTH +: STATE_WIDTH];

    // The final step ends in the second half of the last stage, or in its
    // first half when the step count is odd.
    generate
        if (STEPS % 2 == 0) begin : even_steps
            assign last_step = ~first_half & stage_valid[STAGES];
        end else begin : odd_steps
            assign last_step = first_half & stage_valid[STAGES-1];
        end
    endgenerate

    always @(posedge clk) begin
        if (core_rst)
            out_valid <= 1'b0;
        else
            out_valid <= last_step;
    end

    assign quotient    = last_state[QUOTIENT_WIDTH+DIVISOR_WIDTH-1:DIVISOR_WIDTH];
    assign divisor_out = last_state[STATE_WIDTH-2 -: DIVISOR_WIDTH];

endmodule
