// ============================================================================
// cce_core_ctrl.v            Core reset, sweep, load and handshakes
// ============================================================================

module cce_core_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Core control
    output wire         core_rst,
    output reg          phase,
    output reg          core_ready,
    output reg          accept_enable,
    output reg          sweep_active,
    output reg  [7:0]   sweep_address,
    output reg          clear_request,
    output reg  [9:0]   clear_flow,
    input  wire         drop,
    input  wire         pipeline_empty,
    input  wire         clear_taken,

    // Core copy of the configuration
    output reg  [23:0]  cfg_base_rtt,
    output reg  [15:0]  cfg_target_u,
    output reg  [23:0]  cfg_add_step,
    output reg  [3:0]   cfg_stage_limit,
    output reg  [23:0]  cfg_init_window,
    output reg  [255:0] cfg_rate_recip,
    output reg  [511:0] cfg_queue_recip,

    // From the register file
    input  wire         load_ack,
    input  wire         commit_request,
    input  wire         apb_clear_request,
    input  wire [9:0]   apb_clear_flow,
    input  wire         drop_request,
    input  wire [23:0]  reg_base_rtt,
    input  wire [15:0]  reg_target_u,
    input  wire [23:0]  reg_add_step,
    input  wire [3:0]   reg_stage_limit,
    input  wire [23:0]  reg_init_window,
    input  wire [255:0] reg_rate_recip,
    input  wire [511:0] reg_queue_recip,

    // Towards the register file
    output reg          load_request,
    output reg          commit_ack,
    output reg          clear_ack,
    output reg          drop_ack,
    output reg  [31:0]  drop_count
);

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------

    wire rst_n_synced;
    wire load_ack_synced;
    wire commit_request_synced;
    wire clear_request_synced;
    wire drop_request_synced;

    cce_sync u_reset_sync (
        .clk      (clk),
        .data_in  (rst_n),
        .data_out (rst_n_synced)
    );

    assign core_rst = ~rst_n_synced;

    cce_sync u_load_ack_sync (
        .clk      (clk),
        .data_in  (load_ack),
        .data_out (load_ack_synced)
    );

    cce_sync u_commit_request_sync (
        .clk      (clk),
        .data_in  (commit_request),
        .data_out (commit_request_synced)
    );

    cce_sync u_clear_request_sync (
        .clk      (clk),
        .data_in  (apb_clear_request),
        .data_out (clear_request_synced)
    );

    cce_sync u_drop_request_sync (
        .clk      (clk),
        .data_in  (drop_request),
        .data_out (drop_request_synced)
    );

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_rst) begin
            phase <= 1'b0;
        end
        else begin
            phase <= ~phase;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    localparam [2:0] STATE_SWEEP       = 3'd0;
    localparam [2:0] STATE_RESET_LOAD  = 3'd1;
    localparam [2:0] STATE_START       = 3'd2;
    localparam [2:0] STATE_RUN         = 3'd3;
    localparam [2:0] STATE_DRAIN       = 3'd4;
    localparam [2:0] STATE_COMMIT_LOAD = 3'd5;

    localparam [3:0] START_DELAY = 4'd15;
    localparam [3:0] DRAIN_QUIET = 4'd7;

    reg  [2:0] state;
    reg  [3:0] wait_count;

    wire commit_new = commit_request_synced & ~commit_ack;

    wire reset_copy  = (state == STATE_RESET_LOAD) & load_request & load_ack_synced;
    wire commit_copy = (state == STATE_COMMIT_LOAD) & load_request & load_ack_synced & commit_request_synced;
    wire config_copy = reset_copy | commit_copy;

    // sweep_active is already 1 during the reset. No word is written then,
    // because phase stays 0 and the sweep writes only in phase B cycles.
    //
    // A clear already handed to the issue stage is let through before the
    // drain begins, so the issue stage never holds a clear while
    // accept_enable is 0. The drain then waits for eight quiet cycles, which
    // covers the ACK that ack_ready may still take and a registered
    // pipeline_empty.
    always @(posedge clk) begin
        if (core_rst) begin
            state         <= STATE_SWEEP;
            sweep_active  <= 1'b1;
            sweep_address <= 8'd0;
            load_request  <= 1'b0;
            core_ready    <= 1'b0;
            accept_enable <= 1'b0;
            wait_count    <= 4'd0;
        end
        else begin
            case (state)

                STATE_SWEEP: begin
                    if (phase) begin
                        sweep_address <= sweep_address + 8'd1;
                        if (sweep_address == 8'd255) begin
                            sweep_active <= 1'b0;
                            state        <= STATE_RESET_LOAD;
                        end
                    end
                end

                STATE_RESET_LOAD: begin
                    if (reset_copy) begin
                        load_request <= 1'b0;
                        core_ready   <= 1'b1;
                        wait_count   <= 4'd0;
                        state        <= STATE_START;
                    end
                    else if (~load_ack_synced) begin
                        load_request <= 1'b1;
                    end
                end

                STATE_START: begin
                    wait_count <= wait_count + 4'd1;
                    if (commit_new) begin
                        wait_count <= 4'd0;
                        state      <= STATE_DRAIN;
                    end
                    else if (wait_count == START_DELAY) begin
                        accept_enable <= 1'b1;
                        state         <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    if (commit_new & ~clear_request) begin
                        accept_enable <= 1'b0;
                        wait_count    <= 4'd0;
                        state         <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (~pipeline_empty) begin
                        wait_count <= 4'd0;
                    end
                    else if (wait_count != DRAIN_QUIET) begin
                        wait_count <= wait_count + 4'd1;
                    end
                    if (~commit_request_synced) begin
                        accept_enable <= 1'b1;
                        state         <= STATE_RUN;
                    end
                    else if (wait_count == DRAIN_QUIET && pipeline_empty && !load_ack_synced) begin
                        load_request <= 1'b1;
                        state        <= STATE_COMMIT_LOAD;
                    end
                end

                // Only an APB reset lowers the commit request early. The load
                // is then abandoned and the current copy kept.
                STATE_COMMIT_LOAD: begin
                    if (~commit_request_synced | commit_copy) begin
                        load_request  <= 1'b0;
                        accept_enable <= 1'b1;
                        state         <= STATE_RUN;
                    end
                end

                default: begin
                    state <= STATE_SWEEP;
                end

            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Commit acknowledge
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_rst) begin
            commit_ack <= 1'b0;
        end
        else if (commit_copy) begin
            commit_ack <= 1'b1;
        end
        else if (~commit_request_synced) begin
            commit_ack <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration copy
    // ------------------------------------------------------------------------

    wire config_clk;

    cce_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_copy),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        cfg_base_rtt    <= reg_base_rtt;
        cfg_target_u    <= reg_target_u;
        cfg_add_step    <= reg_add_step;
        cfg_stage_limit <= reg_stage_limit;
        cfg_init_window <= reg_init_window;
        cfg_rate_recip  <= reg_rate_recip;
        cfg_queue_recip <= reg_queue_recip;
    end

    // ------------------------------------------------------------------------
    // Flow clear
    // ------------------------------------------------------------------------

    wire clear_start = (state == STATE_RUN)
                     & accept_enable
                     & ~commit_new
                     & clear_request_synced
                     & ~clear_request
                     & ~clear_ack;

    always @(posedge clk) begin
        if (core_rst) begin
            clear_request <= 1'b0;
            clear_ack     <= 1'b0;
        end
        else begin
            clear_ack <= clear_request_synced & (clear_ack | clear_taken);
            if (clear_taken) begin
                clear_request <= 1'b0;
            end
            else if (clear_start) begin
                clear_request <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (clear_start) begin
            clear_flow <= apb_clear_flow;
        end
    end

    // ------------------------------------------------------------------------
    // Drop counter
    // ------------------------------------------------------------------------

    reg [31:0] drop_counter;

    // The register file holds its request at 0 while it sees core ready at
    // 0, so a core reset brings both halves back to idle. Until the core has
    // seen the request at 0 after its own reset, a request it still sees is
    // one that the register file raised before the reset and may still
    // close with a sample: the core neither acknowledges it nor reloads
    // drop_count, which is therefore never changed while the register file
    // holds the request and sees the acknowledgment.
    reg drop_idle_seen;

    wire drop_sample = drop_idle_seen & drop_request_synced & ~drop_ack;

    always @(posedge clk) begin
        if (core_rst) begin
            drop_counter   <= 32'd0;
            drop_ack       <= 1'b0;
            drop_idle_seen <= 1'b0;
        end
        else begin
            if (drop) begin
                drop_counter <= drop_counter + 32'd1;
            end
            if (~drop_request_synced) begin
                drop_idle_seen <= 1'b1;
            end
            drop_ack <= drop_idle_seen & drop_request_synced;
        end
    end

    always @(posedge clk) begin
        if (drop_sample) begin
            drop_count <= drop_counter;
        end
    end

endmodule
