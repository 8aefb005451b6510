// ============================================================================
// cce_regs.v                 APB register file and handshakes
// ============================================================================

module cce_regs #(
    parameter FLOWS = 512
) (
    // APB
    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,

    // Towards the core
    output reg          load_ack,
    output reg          commit_request,
    output reg          apb_clear_request,
    output reg  [9:0]   apb_clear_flow,
    output reg          drop_request,
    output reg  [23:0]  reg_base_rtt,
    output reg  [15:0]  reg_target_u,
    output reg  [23:0]  reg_add_step,
    output reg  [3:0]   reg_stage_limit,
    output reg  [23:0]  reg_init_window,
    output reg  [255:0] reg_rate_recip,
    output reg  [511:0] reg_queue_recip,

    // From the core
    input  wire         core_ready,
    input  wire         load_request,
    input  wire         commit_ack,
    input  wire         clear_ack,
    input  wire         drop_ack,
    input  wire [31:0]  drop_count
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    wire presetn_synced;

    cce_sync u_reset_sync (
        .clk      (apb_pclk),
        .data_in  (apb_presetn),
        .data_out (presetn_synced)
    );

    wire apb_reset = ~presetn_synced;

    reg  [1:0] reset_delay;

    always @(posedge apb_pclk) begin
        reset_delay <= {reset_delay[0], apb_reset};
    end

    // The handshakes drop as soon as the reset arrives, but the configuration
    // registers reset two cycles later, so that a load the core has already
    // seen acknowledged copies settled values. The handshakes stay idle until
    // the late reset has ended.
    wire config_reset    = reset_delay[1];
    wire handshake_reset = apb_reset | reset_delay[0] | reset_delay[1];

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire core_ready_synced;
    wire load_request_synced;
    wire commit_ack_synced;
    wire clear_ack_synced;
    wire drop_ack_synced;

    cce_sync u_core_ready_sync (
        .clk      (apb_pclk),
        .data_in  (core_ready),
        .data_out (core_ready_synced)
    );

    cce_sync u_load_request_sync (
        .clk      (apb_pclk),
        .data_in  (load_request),
        .data_out (load_request_synced)
    );

    cce_sync u_commit_ack_sync (
        .clk      (apb_pclk),
        .data_in  (commit_ack),
        .data_out (commit_ack_synced)
    );

    cce_sync u_clear_ack_sync (
        .clk      (apb_pclk),
        .data_in  (clear_ack),
        .data_out (clear_ack_synced)
    );

    cce_sync u_drop_ack_sync (
        .clk      (apb_pclk),
        .data_in  (drop_ack),
        .data_out (drop_ack_synced)
    );

    // ------------------------------------------------------------------------
    // APB input registers
    // ------------------------------------------------------------------------

    reg        apb_psel_q;
    reg        apb_penable_q;
    reg        apb_pwrite_q;
    reg [9:0]  apb_word_q;
    reg [31:0] apb_pwdata_q;

    always @(posedge apb_pclk) begin
        apb_psel_q    <= apb_psel;
        apb_penable_q <= apb_penable;
        apb_pwrite_q  <= apb_pwrite;
        apb_word_q    <= apb_paddr[11:2];
        apb_pwdata_q  <= apb_pwdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam [10:0] FLOW_LIMIT = FLOWS;

    wire [3:0]  table_index  = apb_word_q[3:0];
    wire [15:0] table_select = 16'd1 << table_index;

    wire select_ctrl        = (apb_word_q == 10'd0);
    wire select_status      = (apb_word_q == 10'd1);
    wire select_drop_count  = (apb_word_q == 10'd2);
    wire select_flow_clear  = (apb_word_q == 10'd3);
    wire select_base_rtt    = (apb_word_q == 10'd4);
    wire select_target_u    = (apb_word_q == 10'd5);
    wire select_add_step    = (apb_word_q == 10'd6);
    wire select_stage_limit = (apb_word_q == 10'd7);
    wire select_init_window = (apb_word_q == 10'd8);
    wire select_rate_recip  = (apb_word_q[9:4] == 6'd1);
    wire select_queue_recip = (apb_word_q[9:4] == 6'd2);

    wire select_config = select_base_rtt
                       | select_target_u
                       | select_add_step
                       | select_stage_limit
                       | select_init_window
                       | select_rate_recip
                       | select_queue_recip;

    wire select_mapped = select_ctrl
                       | select_status
                       | select_drop_count
                       | select_flow_clear
                       | select_config;

    wire write_read_only   = select_status | select_drop_count;
    wire write_zero_rtt    = select_base_rtt & (apb_pwdata_q[23:0] == 24'd0);
    wire write_zero_target = select_target_u & (apb_pwdata_q[15:0] == 16'd0);
    wire write_bad_flow    = select_flow_clear & ({1'b0, apb_pwdata_q[9:0]} >= FLOW_LIMIT);

    wire write_error = write_read_only
                     | write_zero_rtt
                     | write_zero_target
                     | write_bad_flow;

    wire access_error = ~select_mapped | (apb_pwrite_q & write_error);

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    // The input registers still hold the access phase of a finished transfer
    // in the cycle after apb_pready, so that cycle is skipped.
    reg transfer_recover;

    wire transfer_active = apb_psel_q
                         & apb_penable_q
                         & ~apb_pready
                         & ~transfer_recover
                         & ~handshake_reset;

    wire load_busy = load_request_synced | load_ack;

    wire commit_idle = ~commit_request & ~commit_ack_synced;
    wire clear_idle  = ~apb_clear_request & ~clear_ack_synced;

    wire write_commit = transfer_active & apb_pwrite_q & select_ctrl & apb_pwdata_q[0];
    wire write_clear  = transfer_active & apb_pwrite_q & select_flow_clear & ~write_bad_flow;
    wire write_config = transfer_active & apb_pwrite_q & select_config & ~write_error;

    wire commit_start = write_commit & core_ready_synced & commit_idle;
    wire clear_start  = write_clear & core_ready_synced & clear_idle;
    wire clear_done   = apb_clear_request & clear_ack_synced;

    wire config_update = write_config & ~load_busy;

    reg transfer_wait;

    always @(*) begin
        transfer_wait = 1'b0;
        if (write_commit) begin
            transfer_wait = core_ready_synced & ~commit_idle;
        end
        if (write_clear) begin
            transfer_wait = core_ready_synced & ~clear_done;
        end
        if (write_config) begin
            transfer_wait = load_busy;
        end
    end

    wire transfer_done = transfer_active & ~transfer_wait;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] drop_count_sample;
    reg  [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (select_status) begin
            read_data[0] = core_ready_synced;
            read_data[1] = commit_request;
            read_data[2] = apb_clear_request;
        end
        if (select_drop_count) begin
            read_data = drop_count_sample;
        end
        if (select_base_rtt) begin
            read_data[23:0] = reg_base_rtt;
        end
        if (select_target_u) begin
            read_data[15:0] = reg_target_u;
        end
        if (select_add_step) begin
            read_data[23:0] = reg_add_step;
        end
        if (select_stage_limit) begin
            read_data[3:0] = reg_stage_limit;
        end
        if (select_init_window) begin
            read_data[23:0] = reg_init_window;
        end
        if (select_rate_recip) begin
            read_data[15:0] = reg_rate_recip[16*table_index +: 16];
        end
        if (select_queue_recip) begin
            read_data = reg_queue_recip[32*table_index +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // APB response
    // ------------------------------------------------------------------------

    always @(posedge apb_pclk) begin
        if (handshake_reset) begin
            apb_pready       <= 1'b0;
            apb_pslverr      <= 1'b0;
            transfer_recover <= 1'b0;
        end
        else begin
            apb_pready       <= transfer_done;
            apb_pslverr      <= transfer_done & access_error;
            transfer_recover <= apb_pready;
        end
    end

    always @(posedge apb_pclk) begin
        if (transfer_done & ~apb_pwrite_q & ~access_error) begin
            apb_prdata <= read_data;
        end
        else begin
            apb_prdata <= 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    integer entry;

    always @(posedge apb_pclk) begin
        if (config_reset) begin
            reg_base_rtt    <= 24'd10000;
            reg_target_u    <= 16'd3891;
            reg_add_step    <= 24'd2000;
            reg_stage_limit <= 4'd5;
            reg_init_window <= 24'd250000;
            reg_rate_recip  <= 256'd0;
            reg_queue_recip <= 512'd0;
        end
        else if (config_update) begin
            if (select_base_rtt) begin
                reg_base_rtt <= apb_pwdata_q[23:0];
            end
            if (select_target_u) begin
                reg_target_u <= apb_pwdata_q[15:0];
            end
            if (select_add_step) begin
                reg_add_step <= apb_pwdata_q[23:0];
            end
            if (select_stage_limit) begin
                reg_stage_limit <= apb_pwdata_q[3:0];
            end
            if (select_init_window) begin
                reg_init_window <= apb_pwdata_q[23:0];
            end
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (select_rate_recip && table_select[entry]) begin
                    reg_rate_recip[16*entry +: 16] <= apb_pwdata_q[15:0];
                end
                if (select_queue_recip && table_select[entry]) begin
                    reg_queue_recip[32*entry +: 32] <= apb_pwdata_q;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Load handshake
    // ------------------------------------------------------------------------

    always @(posedge apb_pclk) begin
        if (handshake_reset) begin
            load_ack <= 1'b0;
        end
        else begin
            load_ack <= load_request_synced;
        end
    end

    // ------------------------------------------------------------------------
    // Commit handshake
    // ------------------------------------------------------------------------

    // A pending commit is dropped when core ready falls, because the load at
    // the end of the core reset takes the registers anyway.
    always @(posedge apb_pclk) begin
        if (handshake_reset) begin
            commit_request <= 1'b0;
        end
        else if (commit_start) begin
            commit_request <= 1'b1;
        end
        else if (commit_ack_synced | ~core_ready_synced) begin
            commit_request <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Clear handshake
    // ------------------------------------------------------------------------

    always @(posedge apb_pclk) begin
        if (handshake_reset) begin
            apb_clear_request <= 1'b0;
        end
        else if (clear_start) begin
            apb_clear_request <= 1'b1;
        end
        else if (clear_ack_synced | ~core_ready_synced) begin
            apb_clear_request <= 1'b0;
        end
    end

    always @(posedge apb_pclk) begin
        if (clear_start) begin
            apb_clear_flow <= apb_pwdata_q[9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Drop count sampling
    // ------------------------------------------------------------------------

    // Core ready at 0 means a core reset or the boot after it, in which the
    // count is 0: the request and the sample are held at 0, and the
    // handshake starts again from idle once the core is ready.
    always @(posedge apb_pclk) begin
        if (handshake_reset | ~core_ready_synced) begin
            drop_request      <= 1'b0;
            drop_count_sample <= 32'd0;
        end
        else if (drop_request & drop_ack_synced) begin
            drop_request      <= 1'b0;
            drop_count_sample <= drop_count;
        end
        else if (~drop_request & ~drop_ack_synced) begin
            drop_request <= 1'b1;
        end
    end

endmodule
