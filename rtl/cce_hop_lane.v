// ============================================================================
// cce_hop_lane.v             Per-hop utilization lane
// ============================================================================

module cce_hop_lane (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         phase,
    input  wire         in_valid,
    input  wire [63:0]  record,
    input  wire [59:0]  prev_record,
    input  wire [255:0] cfg_rate_recip,
    input  wire [511:0] cfg_queue_recip,
    output reg          out_valid,
    output reg  [15:0]  u,
    output reg  [23:0]  dt
);

    // ------------------------------------------------------------------------
    // Cycle 4: differences, queue minimum, queue reciprocal
    // ------------------------------------------------------------------------

    wire [3:0]  speed;
    wire [23:0] time_now;
    wire [19:0] bytes_now;
    wire [15:0] queue_now;
    wire [23:0] time_before;
    wire [19:0] bytes_before;
    wire [15:0] queue_before;
    wire        accept;

    assign {speed, time_now, bytes_now, queue_now} = record;
    assign {time_before, bytes_before, queue_before} = prev_record;

    // A lane with no time difference carries no rate and is dropped here.
    assign accept = in_valid & (time_now != time_before);

    wire diff_clk;

    cce_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (accept & ~phase),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    reg [23:0] time_delta;
    reg [19:0] bytes_delta;
    reg [15:0] queue_min;
    reg [31:0] queue_recip;
    reg [3:0]  speed_code;

    always @(posedge diff_clk) begin
        time_delta  <= time_now - time_before;
        bytes_delta <= bytes_now - bytes_before;
        queue_min   <= (queue_now < queue_before) ? queue_now : queue_before;
        queue_recip <= cfg_queue_recip[32*speed +: 32];
        speed_code  <= speed;
    end

    // ------------------------------------------------------------------------
    // Slot valid bits, cycles 5 to 16
    // ------------------------------------------------------------------------

    // Bit k holds the ACK during cycles 5+2k and 6+2k. They advance at the
    // end of phase A cycles only.
    reg [5:0] slot_valid;

    always @(posedge clk) begin
        if (core_rst)
            slot_valid <= 6'b0;
        else if (!phase)
            slot_valid <= {slot_valid[4:0], accept};
    end

    // ------------------------------------------------------------------------
    // Cycles 5 to 16: rate divider
    // ------------------------------------------------------------------------

    wire        rate_valid;
    wire [23:0] rate;
    wire [23:0] rate_time;

    cce_div #(
        .DIVIDEND_WIDTH (36),
        .DIVISOR_WIDTH  (24),
        .QUOTIENT_WIDTH (24),
        .FIRST_PHASE    (1)
    ) u_rate_div (
        .clk         (clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .phase       (phase),
        .in_valid    (slot_valid[0]),
        .dividend    ({bytes_delta, 16'h0000}),
        .divisor     (time_delta),
        .out_valid   (rate_valid),
        .quotient    (rate),
        .divisor_out (rate_time)
    );

    // ------------------------------------------------------------------------
    // Cycles 5 to 7: queue product
    // ------------------------------------------------------------------------

    // Cycle 5 forms the low product and cycle 6 the high product, each on a
    // multiplier of its own, and cycle 7 adds them, which gives
    // (qmin x QUEUE_RECIP) >> 16. The cycle 4 registers hold until the end of
    // cycle 6 because the next ACK is at least one slot behind.
    wire        queue_low_clk;
    wire        queue_high_clk;
    wire        queue_scaled_clk;
    wire [31:0] queue_low_product;
    wire [32:0] queue_sum;

    reg         lane_phase;
    reg  [15:0] queue_low;
    reg  [31:0] queue_high;
    reg  [3:0]  speed_high;
    reg  [28:0] queue_scaled;
    reg  [3:0]  speed_scaled;

    // Local copy of the slot phase, reset with the core
    always @(posedge clk) begin
        if (core_rst)
            lane_phase <= 1'b0;
        else
            lane_phase <= ~lane_phase;
    end

    assign queue_low_product = queue_min * queue_recip[15:0];

    cce_clock_gate u_queue_low_gate (
        .clk         (clk),
        .enable      (slot_valid[0] & lane_phase),
        .test_enable (scan_en),
        .gated_clk   (queue_low_clk)
    );

    always @(posedge queue_low_clk) begin
        queue_low <= queue_low_product[31:16];
    end

    cce_clock_gate u_queue_high_gate (
        .clk         (clk),
        .enable      (slot_valid[0] & ~lane_phase),
        .test_enable (scan_en),
        .gated_clk   (queue_high_clk)
    );

    always @(posedge queue_high_clk) begin
        queue_high <= queue_min * queue_recip[31:16];
        speed_high <= speed_code;
    end

    assign queue_sum = {1'b0, queue_high} + {17'd0, queue_low};

    cce_clock_gate u_queue_scaled_gate (
        .clk         (clk),
        .enable      (slot_valid[1] & lane_phase),
        .test_enable (scan_en),
        .gated_clk   (queue_scaled_clk)
    );

    always @(posedge queue_scaled_clk) begin
        queue_scaled <= queue_sum[32:4];
        speed_scaled <= speed_high;
    end

    // ------------------------------------------------------------------------
    // Cycles 7 to 16: queue term delay line
    // ------------------------------------------------------------------------

    // The saturation of qt is left to cycle 8 to keep it out of the adder
    // cycle. The term then waits for the rate, one register per
    // slot, and the rate reciprocal is selected from the carried speed code
    // at the last step.
    wire [15:0] queue_term;
    wire [63:0] queue_chain;
    wire [15:0] speed_chain;

    assign queue_term = (|queue_scaled[28:16]) ? 16'hFFFF : queue_scaled[15:0];

    genvar step;
    generate
        for (step = 0; step < 4; step = step + 1) begin : delay
            wire        delay_clk;
            wire [15:0] queue_in;
            wire [3:0]  speed_in;

            reg  [15:0] queue_held;
            reg  [3:0]  speed_held;

            if (step == 0) begin : head
                assign queue_in = queue_term;
                assign speed_in = speed_scaled;
            end else begin : body
                assign queue_in = queue_chain[16*step-1 -: 16];
                assign speed_in = speed_chain[4*step-1 -: 4];
            end

            cce_clock_gate u_delay_gate (
                .clk         (clk),
                .enable      (slot_valid[step+1] & ~phase),
                .test_enable (scan_en),
                .gated_clk   (delay_clk)
            );

            always @(posedge delay_clk) begin
                queue_held <= queue_in;
                speed_held <= speed_in;
            end

            assign queue_chain[16*step +: 16] = queue_held;
            assign speed_chain[4*step +: 4]   = speed_held;
        end
    endgenerate

    wire final_clk;

    reg  [15:0] queue_final;
    reg  [15:0] rate_recip;

    cce_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (slot_valid[5] & ~phase),
        .test_enable (scan_en),
        .gated_clk   (final_clk)
    );

    always @(posedge final_clk) begin
        queue_final <= queue_chain[63:48];
        rate_recip  <= cfg_rate_recip[16*speed_chain[15:12] +: 16];
    end

    // ------------------------------------------------------------------------
    // Cycle 17: rate partial products
    // ------------------------------------------------------------------------

    // The 24x16 product is split by reciprocal byte, and cycle 18 adds the
    // two halves before the shift.
    wire        rate_clk;

    reg  [31:0] rate_low;
    reg  [31:0] rate_high;

    cce_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_valid),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always @(posedge rate_clk) begin
        rate_low  <= rate * rate_recip[7:0];
        rate_high <= rate * rate_recip[15:8];
        dt        <= rate_time;
    end

    // ------------------------------------------------------------------------
    // Cycle 18: rate term and saturating sum
    // ------------------------------------------------------------------------

    wire [39:0] rate_product;
    wire [19:0] rate_scaled;
    wire [15:0] rate_term;
    wire [16:0] sum;
    wire        sum_clk;

    reg         sum_valid;

    assign rate_product = {8'd0, rate_low} + {rate_high, 8'd0};
    assign rate_scaled  = rate_product[39:20];
    assign rate_term    = (|rate_scaled[19:16]) ? 16'hFFFF : rate_scaled[15:0];
    assign sum          = rate_term + queue_final;

    always @(posedge clk) begin
        if (core_rst) begin
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            sum_valid <= rate_valid;
            out_valid <= sum_valid;
        end
    end

    cce_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        u <= sum[16] ? 16'hFFFF : sum[15:0];
    end

endmodule
