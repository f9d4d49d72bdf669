// Pirapora-LDL top

module ldl #(
    parameter int LANES = 2
) (
    input  logic         clk_core,
    input  logic         clk_cfg,
    input  logic         rst_core_n,
    input  logic         rst_cfg_n,

    input  logic [63:0]  s_axis_tdata,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic [255:0] desc_in_data,
    input  logic [31:0]  desc_in_sideband,
    input  logic         desc_in_valid,
    output logic [255:0] desc_out_data,
    output logic [31:0]  desc_out_sideband,
    output logic         desc_out_valid,

    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    output logic         irq,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int NE = 36 / LANES;
    localparam int PIVOT_TAGW = 16;
    localparam int TAGW = PIVOT_TAGW + 1;

    logic core_rst_n;
    logic cfg_rst_n;

    // Chains are stitched after placement
    assign scan_out = 8'h00;

    // Collect the ports and outputs that only the bench or the layout uses
    logic unused_inputs;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    ldl_reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_rst_n)
    );

    ldl_reset_sync u_cfg_reset_sync (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .rst_out_n (cfg_rst_n)
    );

    // ------------------------------------------------------------------
    // Nets between the units
    // ------------------------------------------------------------------

    logic        cmd_start;
    logic        cmd_abort;
    logic [7:0]  job_tag;
    logic [8:0]  job_cols;
    logic [7:0]  job_live;
    logic [8:0]  job_stage;
    logic        evt_done;
    logic        evt_stop;
    logic        evt_start;
    logic        stream_rst_n;
    logic [3:0]  stop_code;
    logic [7:0]  stop_col;
    logic [7:0]  err_col;
    logic [8:0]  cols_done;

    logic        job_start;
    logic        job_stop;
    logic [1:0]  buf_ready;
    logic [8:0]  buf_beats0;
    logic [8:0]  buf_beats1;
    logic        buf_release;
    logic        buf_release_idx;
    logic        st_rd_req;
    logic        st_rd_buf;
    logic [7:0]  st_rd_addr;
    logic [63:0] st_rd_data;
    logic        stage_overflow;

    logic        stage0_req;
    logic        stage0_we;
    logic [7:0]  stage0_addr;
    logic [63:0] stage0_wdata;
    logic [63:0] stage0_rdata;
    logic        stage1_req;
    logic        stage1_we;
    logic [7:0]  stage1_addr;
    logic [63:0] stage1_wdata;
    logic [63:0] stage1_rdata;

    logic        eg_col_valid;
    logic        eg_col_ready;
    logic [7:0]  eg_col_index;
    logic [3:0]  eg_col_blocks;
    logic [15:0] eg_col_length;
    logic        eg_blk_valid;
    logic        eg_blk_ready;
    logic [7:0]  eg_blk_row;
    logic [3:0]  eg_blk_rows;
    logic [3:0]  eg_blk_cols;
    logic [6:0]  eg_blk_slot;
    logic        eg_blk_last;
    logic        eg_rd_req;
    logic [7:0]  eg_rd_addr;
    logic        eg_rd_grant;
    logic [511:0] eg_rd_data;
    logic        eg_rd_valid;
    logic        eg_blk_done;
    logic [6:0]  eg_blk_done_slot;
    logic        eg_col_done;

    logic        index_clear;
    logic [7:0]  current_col;
    logic        word_valid;
    logic [3:0]  word_index;
    logic [31:0] word_data;
    logic        alloc_req;
    logic        alloc_diag;
    logic [3:0]  alloc_block;
    logic        alloc_ack;
    logic [6:0]  alloc_slot;
    logic        setup_req;
    logic        setup_diag;
    logic [3:0]  setup_block;
    logic [7:0]  setup_row;
    logic        setup_ack;
    logic        setup_hit;
    logic [6:0]  setup_target_slot;
    logic [6:0]  setup_u_slot;
    logic [6:0]  setup_l_slot;
    logic        release_valid;
    logic [6:0]  release_slot;
    logic        walk_start;
    logic [3:0]  walk_count;
    logic        walk_ok;
    logic        walk_leftover;
    logic        walk_done;
    logic        update_valid;
    logic        update_ready;
    logic        update_rows6;
    logic        update_cols6;
    logic [6:0]  update_u_slot;
    logic [6:0]  update_target_slot;
    logic [6:0]  update_l_slot;
    logic        update_new;
    logic        update_last;
    logic        updates_done;
    logic        push_start;
    logic [3:0]  push_count;
    logic        push_wide;
    logic [15:0] push_length;
    logic        push_busy;
    logic        slot_overflow;

    logic        index_req;
    logic        index_we;
    logic [7:0]  index_addr;
    logic [31:0] index_wdata;
    logic [31:0] index_rdata;

    logic [3:0]        bank_req;
    logic [3:0]        bank_we;
    logic [3:0][7:0]   bank_addr;
    logic [3:0][127:0] bank_wdata;
    logic [3:0][127:0] bank_rdata;

    logic         wr_valid;
    logic [7:0]   wr_addr;
    logic         wr_pair;
    logic         wr_rows6;
    logic         wr_pivot;
    logic         rd_valid;
    logic         rd_wide;
    logic [7:0]   rd_addr;
    logic         rd_pair;
    logic [1:0]   rd_dest;
    logic         rd_buf;
    logic         rd_grant;
    logic         copy_valid;
    logic [1:0]   copy_bank;
    logic [7:0]   copy_addr;
    logic [127:0] copy_data;

    logic [LANES-1:0]       result_col;
    logic [LANES-1:0]       result_ucol;
    logic [LANES-1:0][2:0]  result_row;
    logic [LANES-1:0]       result_pair;
    logic [LANES-1:0]       result_ubuf;
    logic                   lcol_load;
    logic                   lcol_buf;
    logic                   op_ptr;
    logic                   op_stream_buf;
    logic [2:0]             op_stream_index;
    logic [LANES-1:0]       op_xsel;
    logic [LANES-1:0][1:0]  op_ysel;
    logic [LANES-1:0][1:0]  op_zsel;
    logic [LANES-1:0][2:0]  op_row;
    logic [LANES-1:0][2:0]  op_col;
    logic [LANES-1:0][31:0] op_x;
    logic [LANES-1:0][31:0] op_y;
    logic [LANES-1:0][31:0] op_z;
    logic                   lower_buf;
    logic [3:0]             lower_index;
    logic [31:0]            lower_value;

    logic        load_valid;
    logic [2:0]  load_row;
    logic [2:0]  load_col;
    logic [31:0] load_value;
    logic        pivot_start;
    logic [3:0]  pivot_width;
    logic        pivot_busy;
    logic        pivot_done;
    logic        pivot_err;
    logic [3:0]  pivot_err_code;
    logic        pivot_fma_valid;
    logic [31:0] pivot_fma_x;
    logic [31:0] pivot_fma_y;
    logic [31:0] pivot_fma_z;
    logic [PIVOT_TAGW-1:0] pivot_fma_tag;
    logic        pivot_fma_out_valid;
    logic [2:0]  col_sel;
    logic [255:0] col_data;
    logic        loop_start;
    logic        loop_end;

    logic [LANES-1:0]           issue_valid;
    logic [LANES-1:0]           issue_x_acc;
    logic [LANES-1:0]           issue_z_acc;
    logic [LANES-1:0]           issue_write;
    logic                       issue_set;
    logic [4:0]                 issue_entry;
    logic [LANES-1:0][TAGW-1:0] issue_tag;

    logic [LANES-1:0]           lane_in_valid;
    logic [LANES-1:0][31:0]     lane_in_x;
    logic [LANES-1:0][31:0]     lane_in_y;
    logic [LANES-1:0][31:0]     lane_in_z;
    logic [LANES-1:0]           lane_in_x_acc;
    logic [LANES-1:0]           lane_in_z_acc;
    logic [LANES-1:0]           lane_in_set;
    logic [LANES-1:0][4:0]      lane_in_entry;
    logic [LANES-1:0]           lane_in_write;
    logic [LANES-1:0][TAGW-1:0] lane_in_tag;
    logic [LANES-1:0]           lane_out_valid;
    logic [LANES-1:0][31:0]     lane_out_result;
    logic [LANES-1:0]           lane_out_set;
    logic [LANES-1:0][4:0]      lane_out_entry;
    logic [LANES-1:0][TAGW-1:0] lane_out_tag;

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------

    ldl_sram_256x64 u_stage0 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (stage0_req),
        .we      (stage0_we),
        .addr    (stage0_addr),
        .wdata   (stage0_wdata),
        .rdata   (stage0_rdata)
    );

    ldl_sram_256x64 u_stage1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (stage1_req),
        .we      (stage1_we),
        .addr    (stage1_addr),
        .wdata   (stage1_wdata),
        .rdata   (stage1_rdata)
    );

    ldl_sram_256x32 u_index (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (index_req),
        .we      (index_we),
        .addr    (index_addr),
        .wdata   (index_wdata),
        .rdata   (index_rdata)
    );

    ldl_sram_256x128 u_bank0 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (bank_req[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr[0]),
        .wdata   (bank_wdata[0]),
        .rdata   (bank_rdata[0])
    );

    ldl_sram_256x128 u_bank1 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (bank_req[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr[1]),
        .wdata   (bank_wdata[1]),
        .rdata   (bank_rdata[1])
    );

    ldl_sram_256x128 u_bank2 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (bank_req[2]),
        .we      (bank_we[2]),
        .addr    (bank_addr[2]),
        .wdata   (bank_wdata[2]),
        .rdata   (bank_rdata[2])
    );

    ldl_sram_256x128 u_bank3 (
        .clk     (clk_core),
        .scan_en (scan_en),
        .req     (bank_req[3]),
        .we      (bank_we[3]),
        .addr    (bank_addr[3]),
        .wdata   (bank_wdata[3]),
        .rdata   (bank_rdata[3])
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    // Give lane 0 to the pivot while it runs
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_in_valid[l] = issue_valid[l];
            lane_in_x[l] = op_x[l];
            lane_in_y[l] = op_y[l];
            lane_in_z[l] = op_z[l];
            lane_in_x_acc[l] = issue_x_acc[l];
            lane_in_z_acc[l] = issue_z_acc[l];
            lane_in_set[l] = issue_set;
            lane_in_entry[l] = issue_entry;
            lane_in_write[l] = issue_write[l];
            lane_in_tag[l] = issue_tag[l];
        end
        if (pivot_busy) begin
            lane_in_valid[0] = pivot_fma_valid;
            lane_in_x[0] = pivot_fma_x;
            lane_in_y[0] = pivot_fma_y;
            lane_in_z[0] = pivot_fma_z;
            lane_in_x_acc[0] = 1'b0;
            lane_in_z_acc[0] = 1'b0;
            lane_in_set[0] = 1'b0;
            lane_in_entry[0] = 5'd0;
            lane_in_write[0] = 1'b0;
            lane_in_tag[0] = {1'b0, pivot_fma_tag};
        end
    end

    ldl_fma #(
        .NE   (NE),
        .TAGW (TAGW)
    ) u_lane0 (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .in_valid   (lane_in_valid[0]),
        .in_x       (lane_in_x[0]),
        .in_y       (lane_in_y[0]),
        .in_z       (lane_in_z[0]),
        .in_x_acc   (lane_in_x_acc[0]),
        .in_z_acc   (lane_in_z_acc[0]),
        .in_set     (lane_in_set[0]),
        .in_entry   (lane_in_entry[0]),
        .in_write   (lane_in_write[0]),
        .in_tag     (lane_in_tag[0]),
        .out_valid  (lane_out_valid[0]),
        .out_result (lane_out_result[0]),
        .out_set    (lane_out_set[0]),
        .out_entry  (lane_out_entry[0]),
        .out_tag    (lane_out_tag[0])
    );

    ldl_fma #(
        .NE   (NE),
        .TAGW (TAGW)
    ) u_lane1 (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .in_valid   (lane_in_valid[1]),
        .in_x       (lane_in_x[1]),
        .in_y       (lane_in_y[1]),
        .in_z       (lane_in_z[1]),
        .in_x_acc   (lane_in_x_acc[1]),
        .in_z_acc   (lane_in_z_acc[1]),
        .in_set     (lane_in_set[1]),
        .in_entry   (lane_in_entry[1]),
        .in_write   (lane_in_write[1]),
        .in_tag     (lane_in_tag[1]),
        .out_valid  (lane_out_valid[1]),
        .out_result (lane_out_result[1]),
        .out_set    (lane_out_set[1]),
        .out_entry  (lane_out_entry[1]),
        .out_tag    (lane_out_tag[1])
    );

    if (LANES > 2) begin : g_lane2
        ldl_fma #(
            .NE   (NE),
            .TAGW (TAGW)
        ) u_lane2 (
            .clk        (clk_core),
            .rst_n      (core_rst_n),
            .in_valid   (lane_in_valid[2]),
            .in_x       (lane_in_x[2]),
            .in_y       (lane_in_y[2]),
            .in_z       (lane_in_z[2]),
            .in_x_acc   (lane_in_x_acc[2]),
            .in_z_acc   (lane_in_z_acc[2]),
            .in_set     (lane_in_set[2]),
            .in_entry   (lane_in_entry[2]),
            .in_write   (lane_in_write[2]),
            .in_tag     (lane_in_tag[2]),
            .out_valid  (lane_out_valid[2]),
            .out_result (lane_out_result[2]),
            .out_set    (lane_out_set[2]),
            .out_entry  (lane_out_entry[2]),
            .out_tag    (lane_out_tag[2])
        );
    end

    if (LANES > 3) begin : g_lane3
        ldl_fma #(
            .NE   (NE),
            .TAGW (TAGW)
        ) u_lane3 (
            .clk        (clk_core),
            .rst_n      (core_rst_n),
            .in_valid   (lane_in_valid[LANES-1]),
            .in_x       (lane_in_x[LANES-1]),
            .in_y       (lane_in_y[LANES-1]),
            .in_z       (lane_in_z[LANES-1]),
            .in_x_acc   (lane_in_x_acc[LANES-1]),
            .in_z_acc   (lane_in_z_acc[LANES-1]),
            .in_set     (lane_in_set[LANES-1]),
            .in_entry   (lane_in_entry[LANES-1]),
            .in_write   (lane_in_write[LANES-1]),
            .in_tag     (lane_in_tag[LANES-1]),
            .out_valid  (lane_out_valid[LANES-1]),
            .out_result (lane_out_result[LANES-1]),
            .out_set    (lane_out_set[LANES-1]),
            .out_entry  (lane_out_entry[LANES-1]),
            .out_tag    (lane_out_tag[LANES-1])
        );
    end

    // Pivot results carry a clear top tag bit
    assign pivot_fma_out_valid = lane_out_valid[0] & ~lane_out_tag[0][TAGW-1];

    ldl_pivot #(
        .TAGW (PIVOT_TAGW)
    ) u_pivot (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .load_valid     (load_valid),
        .load_row       (load_row),
        .load_col       (load_col),
        .load_value     (load_value),
        .start          (pivot_start),
        .width          (pivot_width),
        .busy           (pivot_busy),
        .done           (pivot_done),
        .err            (pivot_err),
        .err_code       (pivot_err_code),
        .fma_valid      (pivot_fma_valid),
        .fma_x          (pivot_fma_x),
        .fma_y          (pivot_fma_y),
        .fma_z          (pivot_fma_z),
        .fma_tag        (pivot_fma_tag),
        .fma_out_valid  (pivot_fma_out_valid),
        .fma_out_result (lane_out_result[0]),
        .fma_out_tag    (lane_out_tag[0][PIVOT_TAGW-1:0]),
        .col_sel        (col_sel),
        .col_data       (col_data),
        .loop_start     (loop_start),
        .loop_end       (loop_end)
    );

    // ------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------

    ldl_ctrl #(
        .LANES (LANES),
        .TAGW  (TAGW)
    ) u_ctrl (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .cmd_start        (cmd_start),
        .cmd_abort        (cmd_abort),
        .job_cols         (job_cols),
        .evt_done         (evt_done),
        .evt_stop         (evt_stop),
        .stop_code        (stop_code),
        .stop_col         (stop_col),
        .err_col          (err_col),
        .cols_done        (cols_done),
        .job_start        (job_start),
        .job_stop         (job_stop),
        .buf_ready        (buf_ready),
        .buf_beats0       (buf_beats0),
        .buf_beats1       (buf_beats1),
        .buf_release      (buf_release),
        .buf_release_idx  (buf_release_idx),
        .st_rd_req        (st_rd_req),
        .st_rd_buf        (st_rd_buf),
        .st_rd_addr       (st_rd_addr),
        .st_rd_data       (st_rd_data),
        .stage_overflow   (stage_overflow),
        .eg_col_done      (eg_col_done),
        .index_clear        (index_clear),
        .current_col          (current_col),
        .word_valid         (word_valid),
        .word_index         (word_index),
        .word_data          (word_data),
        .alloc_req           (alloc_req),
        .alloc_diag          (alloc_diag),
        .alloc_block         (alloc_block),
        .alloc_ack           (alloc_ack),
        .alloc_slot          (alloc_slot),
        .setup_req           (setup_req),
        .setup_diag          (setup_diag),
        .setup_block         (setup_block),
        .setup_row           (setup_row),
        .setup_ack           (setup_ack),
        .setup_hit           (setup_hit),
        .setup_target_slot         (setup_target_slot),
        .setup_u_slot         (setup_u_slot),
        .setup_l_slot         (setup_l_slot),
        .release_valid        (release_valid),
        .release_slot         (release_slot),
        .walk_start         (walk_start),
        .walk_count         (walk_count),
        .walk_ok            (walk_ok),
        .walk_leftover      (walk_leftover),
        .walk_done          (walk_done),
        .update_valid        (update_valid),
        .update_ready        (update_ready),
        .update_rows6        (update_rows6),
        .update_cols6        (update_cols6),
        .update_u_slot        (update_u_slot),
        .update_target_slot        (update_target_slot),
        .update_l_slot        (update_l_slot),
        .update_new          (update_new),
        .update_last         (update_last),
        .updates_done         (updates_done),
        .push_start         (push_start),
        .push_count         (push_count),
        .push_wide            (push_wide),
        .push_length        (push_length),
        .push_busy          (push_busy),
        .slot_overflow     (slot_overflow),
        .wr_valid         (wr_valid),
        .wr_addr          (wr_addr),
        .wr_pair          (wr_pair),
        .wr_rows6         (wr_rows6),
        .wr_pivot         (wr_pivot),
        .rd_valid         (rd_valid),
        .rd_wide          (rd_wide),
        .rd_addr          (rd_addr),
        .rd_pair          (rd_pair),
        .rd_dest          (rd_dest),
        .rd_buf           (rd_buf),
        .rd_grant         (rd_grant),
        .copy_valid         (copy_valid),
        .copy_bank          (copy_bank),
        .copy_addr          (copy_addr),
        .copy_data          (copy_data),
        .result_col          (result_col),
        .result_ucol         (result_ucol),
        .result_row          (result_row),
        .result_pair         (result_pair),
        .result_ubuf         (result_ubuf),
        .lcol_load          (lcol_load),
        .lcol_buf           (lcol_buf),
        .op_ptr           (op_ptr),
        .op_stream_buf          (op_stream_buf),
        .op_stream_index          (op_stream_index),
        .op_xsel          (op_xsel),
        .op_ysel          (op_ysel),
        .op_zsel          (op_zsel),
        .op_row           (op_row),
        .op_col           (op_col),
        .lower_buf           (lower_buf),
        .lower_index         (lower_index),
        .lower_value         (lower_value),
        .load_valid       (load_valid),
        .load_row         (load_row),
        .load_col         (load_col),
        .load_value       (load_value),
        .pivot_start         (pivot_start),
        .pivot_width         (pivot_width),
        .pivot_busy          (pivot_busy),
        .pivot_done          (pivot_done),
        .pivot_err           (pivot_err),
        .pivot_err_code      (pivot_err_code),
        .col_sel          (col_sel),
        .issue_valid        (issue_valid),
        .issue_x_acc        (issue_x_acc),
        .issue_z_acc        (issue_z_acc),
        .issue_write        (issue_write),
        .issue_set          (issue_set),
        .issue_entry        (issue_entry),
        .issue_tag          (issue_tag),
        .out_valid        (lane_out_valid),
        .out_tag          (lane_out_tag)
    );

    ldl_index u_index_unit (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .clear            (index_clear),
        .current_col          (current_col),
        .index_req          (index_req),
        .index_we           (index_we),
        .index_addr         (index_addr),
        .index_wdata        (index_wdata),
        .index_rdata        (index_rdata),
        .word_valid         (word_valid),
        .word_index         (word_index),
        .word_data          (word_data),
        .alloc_req           (alloc_req),
        .alloc_diag          (alloc_diag),
        .alloc_block         (alloc_block),
        .alloc_ack           (alloc_ack),
        .alloc_slot          (alloc_slot),
        .setup_req           (setup_req),
        .setup_diag          (setup_diag),
        .setup_block         (setup_block),
        .setup_row           (setup_row),
        .setup_ack           (setup_ack),
        .setup_hit           (setup_hit),
        .setup_target_slot         (setup_target_slot),
        .setup_u_slot         (setup_u_slot),
        .setup_l_slot         (setup_l_slot),
        .release_valid        (release_valid),
        .release_slot         (release_slot),
        .walk_start         (walk_start),
        .walk_count         (walk_count),
        .walk_ok            (walk_ok),
        .walk_leftover      (walk_leftover),
        .walk_done          (walk_done),
        .update_valid        (update_valid),
        .update_ready        (update_ready),
        .update_rows6        (update_rows6),
        .update_cols6        (update_cols6),
        .update_u_slot        (update_u_slot),
        .update_target_slot        (update_target_slot),
        .update_l_slot        (update_l_slot),
        .update_new          (update_new),
        .update_last         (update_last),
        .updates_done         (updates_done),
        .push_start         (push_start),
        .push_count         (push_count),
        .push_wide            (push_wide),
        .push_length        (push_length),
        .push_busy          (push_busy),
        .eg_col_valid     (eg_col_valid),
        .eg_col_ready     (eg_col_ready),
        .eg_col_index     (eg_col_index),
        .eg_col_blocks    (eg_col_blocks),
        .eg_col_length    (eg_col_length),
        .eg_blk_valid     (eg_blk_valid),
        .eg_blk_ready     (eg_blk_ready),
        .eg_blk_row       (eg_blk_row),
        .eg_blk_rows      (eg_blk_rows),
        .eg_blk_cols      (eg_blk_cols),
        .eg_blk_slot      (eg_blk_slot),
        .eg_blk_last      (eg_blk_last),
        .eg_blk_done      (eg_blk_done),
        .eg_blk_done_slot (eg_blk_done_slot),
        .overflow         (slot_overflow)
    );

    ldl_bank #(
        .LANES (LANES)
    ) u_bank_if (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .bank_req    (bank_req),
        .bank_we     (bank_we),
        .bank_addr   (bank_addr),
        .bank_wdata  (bank_wdata),
        .bank_rdata  (bank_rdata),
        .wr_valid    (wr_valid),
        .wr_addr     (wr_addr),
        .wr_pair     (wr_pair),
        .wr_rows6    (wr_rows6),
        .wr_pivot    (wr_pivot),
        .col_data    (col_data),
        .rd_valid    (rd_valid),
        .rd_wide     (rd_wide),
        .rd_addr     (rd_addr),
        .rd_pair     (rd_pair),
        .rd_dest     (rd_dest),
        .rd_buf      (rd_buf),
        .rd_grant    (rd_grant),
        .copy_valid    (copy_valid),
        .copy_bank     (copy_bank),
        .copy_addr     (copy_addr),
        .copy_data     (copy_data),
        .eg_rd_req   (eg_rd_req),
        .eg_rd_addr  (eg_rd_addr),
        .eg_rd_grant (eg_rd_grant),
        .eg_rd_data  (eg_rd_data),
        .eg_rd_valid (eg_rd_valid),
        .result_value   (lane_out_result),
        .result_col     (result_col),
        .result_ucol    (result_ucol),
        .result_row     (result_row),
        .result_pair    (result_pair),
        .result_ubuf    (result_ubuf),
        .lcol_load     (lcol_load),
        .lcol_buf      (lcol_buf),
        .op_ptr      (op_ptr),
        .op_stream_buf     (op_stream_buf),
        .op_stream_index     (op_stream_index),
        .op_xsel     (op_xsel),
        .op_ysel     (op_ysel),
        .op_zsel     (op_zsel),
        .op_row      (op_row),
        .op_col      (op_col),
        .op_x        (op_x),
        .op_y        (op_y),
        .op_z        (op_z),
        .lower_buf      (lower_buf),
        .lower_index    (lower_index),
        .lower_value    (lower_value)
    );

    assign unused_inputs = ^{scan_in, job_live, job_stage, loop_start, loop_end, lane_out_set, lane_out_entry};

    // ------------------------------------------------------------------
    // Periphery
    // ------------------------------------------------------------------

    // The stream starts anew only when both domains are in reset, as at power-up
    assign stream_rst_n = core_rst_n | cfg_rst_n;

    ldl_ingress u_ingress (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .rst_both_n      (stream_rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .job_start       (job_start),
        .job_tag         (job_tag),
        .job_cols        (job_cols),
        .job_stop        (job_stop),
        .start_taken     (evt_start),
        .buf_ready       (buf_ready),
        .buf_beats0      (buf_beats0),
        .buf_beats1      (buf_beats1),
        .buf_release     (buf_release),
        .buf_release_idx (buf_release_idx),
        .st_rd_req       (st_rd_req),
        .st_rd_buf       (st_rd_buf),
        .st_rd_addr      (st_rd_addr),
        .st_rd_data      (st_rd_data),
        .stage_overflow  (stage_overflow),
        .stage0_req      (stage0_req),
        .stage0_we       (stage0_we),
        .stage0_addr     (stage0_addr),
        .stage0_wdata    (stage0_wdata),
        .stage0_rdata    (stage0_rdata),
        .stage1_req      (stage1_req),
        .stage1_we       (stage1_we),
        .stage1_addr     (stage1_addr),
        .stage1_wdata    (stage1_wdata),
        .stage1_rdata    (stage1_rdata)
    );

    ldl_egress u_egress (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tvalid    (m_axis_tvalid),
        .m_axis_tready    (m_axis_tready),
        .job_start        (job_start),
        .job_tag          (job_tag),
        .job_stop         (job_stop),
        .stop_code        (stop_code),
        .stop_col         (stop_col),
        .eg_col_valid     (eg_col_valid),
        .eg_col_ready     (eg_col_ready),
        .eg_col_index     (eg_col_index),
        .eg_col_blocks    (eg_col_blocks),
        .eg_col_length    (eg_col_length),
        .eg_blk_valid     (eg_blk_valid),
        .eg_blk_ready     (eg_blk_ready),
        .eg_blk_row       (eg_blk_row),
        .eg_blk_rows      (eg_blk_rows),
        .eg_blk_cols      (eg_blk_cols),
        .eg_blk_slot      (eg_blk_slot),
        .eg_blk_last      (eg_blk_last),
        .eg_rd_req        (eg_rd_req),
        .eg_rd_addr       (eg_rd_addr),
        .eg_rd_grant      (eg_rd_grant),
        .eg_rd_data       (eg_rd_data),
        .eg_rd_valid      (eg_rd_valid),
        .eg_blk_done      (eg_blk_done),
        .eg_blk_done_slot (eg_blk_done_slot),
        .eg_col_done      (eg_col_done)
    );

    ldl_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk            (clk_cfg),
        .rst_n          (cfg_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .cmd_start      (cmd_start),
        .cmd_abort      (cmd_abort),
        .job_tag        (job_tag),
        .job_cols       (job_cols),
        .job_live       (job_live),
        .job_stage      (job_stage),
        .core_rst_n     (core_rst_n),
        .evt_done       (evt_done),
        .evt_stop       (evt_stop),
        .evt_start      (evt_start),
        .stop_code      (stop_code),
        .err_col        (err_col),
        .cols_done      (cols_done)
    );

    ldl_desc_pipe u_desc_pipe (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .desc_in_data      (desc_in_data),
        .desc_in_sideband  (desc_in_sideband),
        .desc_in_valid     (desc_in_valid),
        .desc_out_data     (desc_out_data),
        .desc_out_sideband (desc_out_sideband),
        .desc_out_valid    (desc_out_valid)
    );

endmodule
