// ============================================================================
// ferrara_cce.v              Congestion-control engine, top level
// ============================================================================

module ferrara_cce #(
    parameter FLOWS = 512
) (
    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // ACK bus
    input  wire         ack_valid,
    output wire         ack_ready,
    input  wire [9:0]   ack_flow,
    input  wire [23:0]  ack_seq,
    input  wire [23:0]  ack_snd_nxt,
    input  wire [2:0]   ack_hops,
    input  wire [319:0] ack_hop,

    // APB
    input  wire         apb_pclk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // scan
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // rate-update bus
    output wire         upd_valid,
    output wire [9:0]   upd_flow,
    output wire [23:0]  upd_window
);

    // ------------------------------------------------------------------------
    // Register file and core control
    // ------------------------------------------------------------------------
    wire         load_ack;
    wire         commit_request;
    wire         apb_clear_request;
    wire [9:0]   apb_clear_flow;
    wire         drop_request;
    wire [23:0]  reg_base_rtt;
    wire [15:0]  reg_target_u;
    wire [23:0]  reg_add_step;
    wire [3:0]   reg_stage_limit;
    wire [23:0]  reg_init_window;
    wire [255:0] reg_rate_recip;
    wire [511:0] reg_queue_recip;
    wire         core_ready;
    wire         load_request;
    wire         commit_ack;
    wire         clear_ack;
    wire         drop_ack;
    wire [31:0]  drop_count;

    wire         core_rst;
    wire         phase;
    wire         accept_enable;
    wire         sweep_active;
    wire [7:0]   sweep_address;
    wire         clear_request;
    wire [9:0]   clear_flow;
    wire         drop;
    wire         pipeline_empty;
    wire         clear_taken;
    wire [23:0]  cfg_base_rtt;
    wire [15:0]  cfg_target_u;
    wire [23:0]  cfg_add_step;
    wire [3:0]   cfg_stage_limit;
    wire [23:0]  cfg_init_window;
    wire [255:0] cfg_rate_recip;
    wire [511:0] cfg_queue_recip;

    cce_regs #(
        .FLOWS (FLOWS)
    ) u_regs (
        .apb_pclk          (apb_pclk),
        .apb_presetn       (apb_presetn),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .load_ack          (load_ack),
        .commit_request    (commit_request),
        .apb_clear_request (apb_clear_request),
        .apb_clear_flow    (apb_clear_flow),
        .drop_request      (drop_request),
        .reg_base_rtt      (reg_base_rtt),
        .reg_target_u      (reg_target_u),
        .reg_add_step      (reg_add_step),
        .reg_stage_limit   (reg_stage_limit),
        .reg_init_window   (reg_init_window),
        .reg_rate_recip    (reg_rate_recip),
        .reg_queue_recip   (reg_queue_recip),
        .core_ready        (core_ready),
        .load_request      (load_request),
        .commit_ack        (commit_ack),
        .clear_ack         (clear_ack),
        .drop_ack          (drop_ack),
        .drop_count        (drop_count)
    );

    cce_core_ctrl u_core_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .core_rst          (core_rst),
        .phase             (phase),
        .core_ready        (core_ready),
        .accept_enable     (accept_enable),
        .sweep_active      (sweep_active),
        .sweep_address     (sweep_address),
        .clear_request     (clear_request),
        .clear_flow        (clear_flow),
        .drop              (drop),
        .pipeline_empty    (pipeline_empty),
        .clear_taken       (clear_taken),
        .cfg_base_rtt      (cfg_base_rtt),
        .cfg_target_u      (cfg_target_u),
        .cfg_add_step      (cfg_add_step),
        .cfg_stage_limit   (cfg_stage_limit),
        .cfg_init_window   (cfg_init_window),
        .cfg_rate_recip    (cfg_rate_recip),
        .cfg_queue_recip   (cfg_queue_recip),
        .load_ack          (load_ack),
        .commit_request    (commit_request),
        .apb_clear_request (apb_clear_request),
        .apb_clear_flow    (apb_clear_flow),
        .drop_request      (drop_request),
        .reg_base_rtt      (reg_base_rtt),
        .reg_target_u      (reg_target_u),
        .reg_add_step      (reg_add_step),
        .reg_stage_limit   (reg_stage_limit),
        .reg_init_window   (reg_init_window),
        .reg_rate_recip    (reg_rate_recip),
        .reg_queue_recip   (reg_queue_recip),
        .load_request      (load_request),
        .commit_ack        (commit_ack),
        .clear_ack         (clear_ack),
        .drop_ack          (drop_ack),
        .drop_count        (drop_count)
    );

    // ------------------------------------------------------------------------
    // ACK register and issue, cycles 0 and 1
    // ------------------------------------------------------------------------
    wire         clear_insert;
    wire         entry_valid;
    wire         entry_clear;
    wire         entry_busy;
    wire [9:0]   entry_flow;
    wire [23:0]  entry_seq;
    wire [23:0]  entry_snd_nxt;
    wire [2:0]   entry_hops;
    wire [319:0] entry_hop;
    wire [19:0]  entry_speed;

    wire [4:0]   distance;
    wire         read_valid;
    wire         read_c;
    wire         clear_valid;
    wire [1:0]   read_bank;
    wire [7:0]   read_address;
    wire [59:0]  forward_record;
    wire [59:0]  own_record;
    wire [59:0]  tail_record;

    cce_ack_in #(
        .FLOWS (FLOWS)
    ) u_ack_in (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .phase        (phase),
        .ack_valid    (ack_valid),
        .ack_ready    (ack_ready),
        .ack_flow     (ack_flow),
        .ack_seq      (ack_seq),
        .ack_snd_nxt  (ack_snd_nxt),
        .ack_hops     (ack_hops),
        .ack_hop      (ack_hop),
        .clear_insert (clear_insert),
        .clear_flow   (clear_flow),
        .valid        (entry_valid),
        .clear        (entry_clear),
        .busy         (entry_busy),
        .drop         (drop),
        .flow         (entry_flow),
        .seq          (entry_seq),
        .snd_nxt      (entry_snd_nxt),
        .hops         (entry_hops),
        .hop          (entry_hop)
    );

    assign entry_speed = {entry_hop[319:316], entry_hop[255:252], entry_hop[191:188],
                          entry_hop[127:124], entry_hop[63:60]};

    cce_issue u_issue (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .phase          (phase),
        .accept_enable  (accept_enable),
        .clear_request  (clear_request),
        .ack_ready      (ack_ready),
        .clear_insert   (clear_insert),
        .clear_taken    (clear_taken),
        .ack_valid      (entry_valid),
        .ack_clear      (entry_clear),
        .ack_flow       (entry_flow),
        .ack_hop4       (entry_hop[315:256]),
        .distance       (distance),
        .read_valid     (read_valid),
        .read_c         (read_c),
        .clear_valid    (clear_valid),
        .bank           (read_bank),
        .address        (read_address),
        .forward_record (forward_record),
        .own_record     (own_record),
        .tail_record    (tail_record)
    );

    // ------------------------------------------------------------------------
    // Context memories, cycles 2 to 3 and 41
    // ------------------------------------------------------------------------
    wire         mem_valid;
    wire         mem_clear;
    wire [1:0]   mem_bank;
    wire         mem_forward;
    wire         c_write_valid;
    wire [9:0]   c_write_flow;
    wire [127:0] c_write_data;
    wire [239:0] ack_records;
    wire [299:0] prev_record;
    wire         seen;
    wire [2:0]   stored_hops;
    wire [15:0]  stored_u;
    wire [23:0]  stored_wc;
    wire [3:0]   stored_stage;
    wire [23:0]  stored_last;

    cce_ctx_mem #(
        .FLOWS (FLOWS)
    ) u_ctx_mem (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .phase          (phase),
        .sweep_active   (sweep_active),
        .sweep_address  (sweep_address),
        .read_valid     (read_valid),
        .read_c         (read_c),
        .clear_valid    (clear_valid),
        .bank           (read_bank),
        .address        (read_address),
        .ack_hops       (entry_hops),
        .ack_hop        (entry_hop[255:0]),
        .write_valid    (mem_valid),
        .write_clear    (mem_clear),
        .write_bank     (mem_bank),
        .load_valid     (mem_valid),
        .load_bank      (mem_bank),
        .forward        (mem_forward),
        .forward_record (forward_record),
        .c_write_valid  (c_write_valid),
        .c_write_flow   (c_write_flow),
        .c_write_data   (c_write_data),
        .ack_records    (ack_records),
        .prev_record    (prev_record),
        .seen           (seen),
        .stored_hops    (stored_hops),
        .stored_u       (stored_u),
        .stored_wc      (stored_wc),
        .stored_stage   (stored_stage),
        .stored_last    (stored_last)
    );

    // ------------------------------------------------------------------------
    // Slot context
    // ------------------------------------------------------------------------
    wire [4:0]   lane_in_valid;
    wire [319:0] lane_record;
    wire         ewma_valid;
    wire         ewma_first;
    wire [4:0]   ewma_distance;
    wire [15:0]  ewma_stored_u;
    wire         window_valid;
    wire         window_first;
    wire [4:0]   window_distance;
    wire [23:0]  window_seq;
    wire [23:0]  window_snd_nxt;
    wire [23:0]  window_stored_wc;
    wire [3:0]   window_stored_stage;
    wire [23:0]  window_stored_last;
    wire         out_valid;
    wire [9:0]   out_flow;
    wire [15:0]  out_new_u;
    wire [15:0]  new_u;

    cce_slot_context u_slot_context (
        .clk                 (clk),
        .core_rst            (core_rst),
        .scan_en             (scan_en),
        .phase               (phase),
        .ack_valid           (entry_valid),
        .ack_clear           (entry_clear),
        .ack_busy            (entry_busy),
        .ack_flow            (entry_flow),
        .ack_seq             (entry_seq),
        .ack_snd_nxt         (entry_snd_nxt),
        .ack_hops            (entry_hops),
        .ack_speed           (entry_speed),
        .issue_distance      (distance),
        .ack_records         (ack_records),
        .own_record          (own_record),
        .seen                (seen),
        .stored_hops         (stored_hops),
        .stored_u            (stored_u),
        .stored_wc           (stored_wc),
        .stored_stage        (stored_stage),
        .stored_last         (stored_last),
        .new_u               (new_u),
        .mem_valid           (mem_valid),
        .mem_clear           (mem_clear),
        .mem_bank            (mem_bank),
        .mem_forward         (mem_forward),
        .lane_valid          (lane_in_valid),
        .lane_record         (lane_record),
        .ewma_valid          (ewma_valid),
        .ewma_first          (ewma_first),
        .ewma_distance       (ewma_distance),
        .ewma_stored_u       (ewma_stored_u),
        .window_valid        (window_valid),
        .window_first        (window_first),
        .window_distance     (window_distance),
        .window_seq          (window_seq),
        .window_snd_nxt      (window_snd_nxt),
        .window_stored_wc    (window_stored_wc),
        .window_stored_stage (window_stored_stage),
        .window_stored_last  (window_stored_last),
        .out_valid           (out_valid),
        .out_flow            (out_flow),
        .out_new_u           (out_new_u),
        .pipeline_empty      (pipeline_empty)
    );

    // ------------------------------------------------------------------------
    // Hop lanes, cycles 4 to 18
    // ------------------------------------------------------------------------
    wire [4:0]   lane_valid;
    wire [79:0]  lane_u;
    wire [119:0] lane_dt;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_lane
            cce_hop_lane u_hop_lane (
                .clk             (clk),
                .core_rst        (core_rst),
                .scan_en         (scan_en),
                .phase           (phase),
                .in_valid        (lane_in_valid[i]),
                .record          (lane_record[64*i +: 64]),
                .prev_record     (prev_record[60*i +: 60]),
                .cfg_rate_recip  (cfg_rate_recip),
                .cfg_queue_recip (cfg_queue_recip),
                .out_valid       (lane_valid[i]),
                .u               (lane_u[16*i +: 16]),
                .dt              (lane_dt[24*i +: 24])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bottleneck, utilization and window, cycles 19 to 39
    // ------------------------------------------------------------------------
    wire [15:0]  max_u;
    wire [23:0]  max_dt;
    wire [23:0]  window;
    wire [23:0]  next_wc;
    wire [3:0]   next_stage;
    wire [23:0]  next_last;

    cce_max u_max (
        .clk        (clk),
        .core_rst   (core_rst),
        .scan_en    (scan_en),
        .phase      (phase),
        .lane_valid (lane_valid),
        .lane_u     (lane_u),
        .lane_dt    (lane_dt),
        .u          (max_u),
        .dt         (max_dt)
    );

    cce_ewma u_ewma (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .phase        (phase),
        .in_valid     (ewma_valid),
        .u            (max_u),
        .dt           (max_dt),
        .cfg_base_rtt (cfg_base_rtt),
        .first        (ewma_first),
        .distance     (ewma_distance),
        .stored_u     (ewma_stored_u),
        .new_u        (new_u)
    );

    cce_window u_window (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .phase           (phase),
        .in_valid        (window_valid),
        .new_u           (new_u),
        .cfg_target_u    (cfg_target_u),
        .cfg_add_step    (cfg_add_step),
        .cfg_stage_limit (cfg_stage_limit),
        .cfg_init_window (cfg_init_window),
        .first           (window_first),
        .distance        (window_distance),
        .seq             (window_seq),
        .snd_nxt         (window_snd_nxt),
        .stored_wc       (window_stored_wc),
        .stored_stage    (window_stored_stage),
        .stored_last     (window_stored_last),
        .window          (window),
        .next_wc         (next_wc),
        .next_stage      (next_stage),
        .next_last       (next_last)
    );

    // ------------------------------------------------------------------------
    // Rate update, cycle 40
    // ------------------------------------------------------------------------
    cce_upd_out u_upd_out (
        .clk           (clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .phase         (phase),
        .in_valid      (out_valid),
        .flow          (out_flow),
        .window        (window),
        .next_wc       (next_wc),
        .next_stage    (next_stage),
        .next_last     (next_last),
        .new_u         (out_new_u),
        .hop4_record   (tail_record),
        .upd_valid     (upd_valid),
        .upd_flow      (upd_flow),
        .upd_window    (upd_window),
        .c_write_valid (c_write_valid),
        .c_write_flow  (c_write_flow),
        .c_write_data  (c_write_data)
    );

    // The scan chains are stitched in the flow.
    assign scan_out = 8'd0;

endmodule
