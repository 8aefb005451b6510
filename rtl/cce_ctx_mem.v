// ============================================================================
// cce_ctx_mem.v              Flow context macros and read register
// ============================================================================

module cce_ctx_mem #(
    parameter FLOWS = 512
) (
    input  wire         clk,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire         phase,

    // sweep
    input  wire         sweep_active,
    input  wire [7:0]   sweep_address,

    // cycle 1, from cce_issue and the ACK register
    input  wire         read_valid,
    input  wire         read_c,
    input  wire         clear_valid,
    input  wire [1:0]   bank,
    input  wire [7:0]   address,
    input  wire [2:0]   ack_hops,
    input  wire [255:0] ack_hop,

    // cycle 2, write of A and B
    input  wire         write_valid,
    input  wire         write_clear,
    input  wire [1:0]   write_bank,

    // cycle 3, bank mux and hop 4 source
    input  wire         load_valid,
    input  wire [1:0]   load_bank,
    input  wire         forward,
    input  wire [59:0]  forward_record,

    // cycle 40, write of C
    input  wire         c_write_valid,
    input  wire [9:0]   c_write_flow,
    input  wire [127:0] c_write_data,

    // cycles 2 and 3, hop 0 to 3 records of the ACK
    output wire [239:0] ack_records,

    // cycles 4 and 5, read register
    output reg  [299:0] prev_record,
    output reg          seen,
    output reg  [2:0]   stored_hops,
    output reg  [15:0]  stored_u,
    output reg  [23:0]  stored_wc,
    output reg  [3:0]   stored_stage,
    output reg  [23:0]  stored_last
);

    localparam BANKS = FLOWS / 256;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg  [7:0]       address_ab;
    reg  [7:0]       address_c;
    reg  [127:0]     data_a;
    reg  [127:0]     data_b;
    reg  [127:0]     data_c;
    reg  [BANKS-1:0] enable_a;
    reg  [BANKS-1:0] enable_b;
    reg  [BANKS-1:0] enable_c;
    reg  [BANKS-1:0] write_a;
    reg  [BANKS-1:0] write_b;
    reg  [BANKS-1:0] write_c;

    wire [128*BANKS-1:0] read_a;
    wire [128*BANKS-1:0] read_b;
    wire [128*BANKS-1:0] read_c_data;

    wire             address_c_clk;
    wire             data_ab_clk;
    wire             data_c_clk;
    wire             load_clk;
    integer          k;

    // Reads load in phase B, writes and the sweep in phase A.
    always @(posedge clk) begin
        if (core_rst) begin
            enable_a <= {BANKS{1'b0}};
            enable_b <= {BANKS{1'b0}};
            enable_c <= {BANKS{1'b0}};
            write_a  <= {BANKS{1'b0}};
            write_b  <= {BANKS{1'b0}};
            write_c  <= {BANKS{1'b0}};
        end else if (phase) begin
            for (k = 0; k < BANKS; k = k + 1) begin
                enable_a[k] <= read_valid & (bank == k[1:0]);
                enable_b[k] <= read_valid & (bank == k[1:0]);
                enable_c[k] <= read_c & (bank == k[1:0]);
            end
            write_a <= {BANKS{1'b0}};
            write_b <= {BANKS{1'b0}};
            write_c <= {BANKS{1'b0}};
        end else if (sweep_active) begin
            enable_a <= {BANKS{1'b1}};
            enable_b <= {BANKS{1'b1}};
            enable_c <= {BANKS{1'b1}};
            write_a  <= {BANKS{1'b1}};
            write_b  <= {BANKS{1'b1}};
            write_c  <= {BANKS{1'b1}};
        end else begin
            for (k = 0; k < BANKS; k = k + 1) begin
                enable_a[k] <= (write_valid | write_clear) & (write_bank == k[1:0]);
                enable_b[k] <= write_valid & (write_bank == k[1:0]);
                enable_c[k] <= c_write_valid & (c_write_flow[9:8] == k[1:0]);
                write_a[k]  <= (write_valid | write_clear) & (write_bank == k[1:0]);
                write_b[k]  <= write_valid & (write_bank == k[1:0]);
                write_c[k]  <= c_write_valid & (c_write_flow[9:8] == k[1:0]);
            end
        end
    end

    cce_clock_gate u_address_c_gate (
        .clk         (clk),
        .enable      ((phase & read_c) | (~phase & (sweep_active | c_write_valid))),
        .test_enable (scan_en),
        .gated_clk   (address_c_clk)
    );

    // The C address alternates between the read of one ACK and the write of
    // an ACK 19.5 slots older.
    always @(posedge address_c_clk) begin
        if (phase) begin
            address_c <= address;
        end else if (sweep_active) begin
            address_c <= sweep_address;
        end else begin
            address_c <= c_write_flow[7:0];
        end
    end

    cce_clock_gate u_data_ab_gate (
        .clk         (clk),
        .enable      ((phase & (read_valid | clear_valid)) | (~phase & sweep_active)),
        .test_enable (scan_en),
        .gated_clk   (data_ab_clk)
    );

    // Local copy of the slot phase
    // It selects the write data of A and B, about 250 loads, so the unit
    // keeps its own toggle, reset with the core.
    reg local_phase;

    always @(posedge clk) begin
        if (core_rst)
            local_phase <= 1'b0;
        else
            local_phase <= ~local_phase;
    end

    // The A and B address of the read in cycle 2 is kept for the write in
    // cycle 3.
    always @(posedge data_ab_clk) begin
        if (local_phase) begin
            address_ab <= address;
        end else begin
            address_ab <= sweep_address;
        end
        if (~local_phase | clear_valid) begin
            data_a <= 128'd0;
        end else begin
            data_a <= {4'd0, ack_hops, 1'b1,
                       ack_hop[123:64], ack_hop[59:0]};
        end
        if (~local_phase) begin
            data_b <= 128'd0;
        end else begin
            data_b <= {8'd0, ack_hop[251:192], ack_hop[187:128]};
        end
    end

    cce_clock_gate u_data_c_gate (
        .clk         (clk),
        .enable      (~phase & (sweep_active | c_write_valid)),
        .test_enable (scan_en),
        .gated_clk   (data_c_clk)
    );

    always @(posedge data_c_clk) begin
        if (sweep_active) begin
            data_c <= 128'd0;
        end else begin
            data_c <= c_write_data;
        end
    end

    assign ack_records = {data_b[119:0], data_a[119:0]};

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    // The chip enables are the only pins gated after their registers. Scan
    // shifts every register, so a gate behind the register is the one way to
    // hold the macros idle in test mode.
    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            cce_sram u_sram_a (
                .clk          (clk),
                .chip_enable  (enable_a[b] & ~scan_mode),
                .write_enable (write_a[b]),
                .address      (address_ab),
                .write_data   (data_a),
                .read_data    (read_a[128*b +: 128])
            );

            cce_sram u_sram_b (
                .clk          (clk),
                .chip_enable  (enable_b[b] & ~scan_mode),
                .write_enable (write_b[b]),
                .address      (address_ab),
                .write_data   (data_b),
                .read_data    (read_b[128*b +: 128])
            );

            cce_sram u_sram_c (
                .clk          (clk),
                .chip_enable  (enable_c[b] & ~scan_mode),
                .write_enable (write_c[b]),
                .address      (address_c),
                .write_data   (data_c),
                .read_data    (read_c_data[128*b +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank mux and read register
    // ------------------------------------------------------------------------
    reg [127:0] word_a;
    reg [127:0] word_b;
    reg [127:0] word_c;

    always @(*) begin
        word_a = 128'd0;
        word_b = 128'd0;
        word_c = 128'd0;
        for (k = 0; k < BANKS; k = k + 1) begin
            if (load_bank == k[1:0]) begin
                word_a = read_a[128*k +: 128];
                word_b = read_b[128*k +: 128];
                word_c = read_c_data[128*k +: 128];
            end
        end
    end

    cce_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (phase & load_valid),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always @(posedge load_clk) begin
        prev_record[59:0]    <= word_a[59:0];
        prev_record[119:60]  <= word_a[119:60];
        prev_record[179:120] <= word_b[59:0];
        prev_record[239:180] <= word_b[119:60];
        prev_record[299:240] <= forward ? forward_record : word_c[59:0];
        seen                 <= word_a[120];
        stored_hops          <= word_a[123:121];
        stored_u             <= word_c[75:60];
        stored_wc            <= word_c[99:76];
        stored_stage         <= word_c[103:100];
        stored_last          <= word_c[127:104];
    end

endmodule
