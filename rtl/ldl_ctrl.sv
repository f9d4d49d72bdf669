// Job sequencer, copy and frames

module ldl_ctrl #(
    parameter int LANES = 3,
    parameter int TAGW = 17
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic                       cmd_start,
    input  logic                       cmd_abort,
    input  logic [8:0]                 job_cols,
    output logic                       evt_done,
    output logic                       evt_stop,
    output logic [3:0]                 stop_code,
    output logic [7:0]                 stop_col,
    output logic [7:0]                 err_col,
    output logic [8:0]                 cols_done,

    output logic                       job_start,
    output logic                       job_stop,
    input  logic [1:0]                 buf_ready,
    input  logic [8:0]                 buf_beats0,
    input  logic [8:0]                 buf_beats1,
    output logic                       buf_release,
    output logic                       buf_release_idx,
    output logic                       st_rd_req,
    output logic                       st_rd_buf,
    output logic [7:0]                 st_rd_addr,
    input  logic [63:0]                st_rd_data,
    input  logic                       stage_overflow,
    input  logic                       eg_col_done,

    output logic                       index_clear,
    output logic [7:0]                 current_col,
    output logic                       word_valid,
    output logic [3:0]                 word_index,
    output logic [31:0]                word_data,
    output logic                       alloc_req,
    output logic                       alloc_diag,
    output logic [3:0]                 alloc_block,
    input  logic                       alloc_ack,
    input  logic [6:0]                 alloc_slot,
    output logic                       setup_req,
    output logic                       setup_diag,
    output logic [3:0]                 setup_block,
    output logic [7:0]                 setup_row,
    input  logic                       setup_ack,
    input  logic                       setup_hit,
    input  logic [6:0]                 setup_target_slot,
    input  logic [6:0]                 setup_u_slot,
    input  logic [6:0]                 setup_l_slot,
    output logic                       release_valid,
    output logic [6:0]                 release_slot,
    output logic                       walk_start,
    output logic [3:0]                 walk_count,
    input  logic                       walk_ok,
    input  logic                       walk_leftover,
    input  logic                       walk_done,
    input  logic                       update_valid,
    output logic                       update_ready,
    input  logic                       update_rows6,
    input  logic                       update_cols6,
    input  logic [6:0]                 update_u_slot,
    input  logic [6:0]                 update_target_slot,
    input  logic [6:0]                 update_l_slot,
    input  logic                       update_new,
    input  logic                       update_last,
    output logic                       updates_done,
    output logic                       push_start,
    output logic [3:0]                 push_count,
    output logic                       push_wide,
    output logic [15:0]                push_length,
    input  logic                       push_busy,
    input  logic                       slot_overflow,

    output logic                       wr_valid,
    output logic [7:0]                 wr_addr,
    output logic                       wr_pair,
    output logic                       wr_rows6,
    output logic                       wr_pivot,
    output logic                       rd_valid,
    output logic                       rd_wide,
    output logic [7:0]                 rd_addr,
    output logic                       rd_pair,
    output logic [1:0]                 rd_dest,
    output logic                       rd_buf,
    input  logic                       rd_grant,
    output logic                       copy_valid,
    output logic [1:0]                 copy_bank,
    output logic [7:0]                 copy_addr,
    output logic [127:0]               copy_data,
    output logic [LANES-1:0]           result_col,
    output logic [LANES-1:0]           result_ucol,
    output logic [LANES-1:0][2:0]      result_row,
    output logic [LANES-1:0]           result_pair,
    output logic [LANES-1:0]           result_ubuf,
    output logic                       lcol_load,
    output logic                       lcol_buf,
    output logic                       op_ptr,
    output logic                       op_stream_buf,
    output logic [2:0]                 op_stream_index,
    output logic [LANES-1:0]           op_xsel,
    output logic [LANES-1:0][1:0]      op_ysel,
    output logic [LANES-1:0][1:0]      op_zsel,
    output logic [LANES-1:0][2:0]      op_row,
    output logic [LANES-1:0][2:0]      op_col,
    output logic                       lower_buf,
    output logic [3:0]                 lower_index,
    input  logic [31:0]                lower_value,

    output logic                       load_valid,
    output logic [2:0]                 load_row,
    output logic [2:0]                 load_col,
    output logic [31:0]                load_value,
    output logic                       pivot_start,
    output logic [3:0]                 pivot_width,
    input  logic                       pivot_busy,
    input  logic                       pivot_done,
    input  logic                       pivot_err,
    input  logic [3:0]                 pivot_err_code,
    output logic [2:0]                 col_sel,

    output logic [LANES-1:0]           issue_valid,
    output logic [LANES-1:0]           issue_x_acc,
    output logic [LANES-1:0]           issue_z_acc,
    output logic [LANES-1:0]           issue_write,
    output logic                       issue_set,
    output logic [4:0]                 issue_entry,
    output logic [LANES-1:0][TAGW-1:0] issue_tag,
    input  logic [LANES-1:0]           out_valid,
    input  logic [LANES-1:0][TAGW-1:0] out_tag
);

    localparam int NE = 36 / LANES;
    localparam int W = 12 / LANES;
    localparam int QLATE = (W > 3) ? W - 3 : 0;

    localparam logic [3:0] CODE_STRUCT   = 4'd4;
    localparam logic [3:0] CODE_LIVE     = 4'd5;
    localparam logic [3:0] CODE_STAGE    = 4'd6;
    localparam logic [3:0] CODE_ABORTED  = 4'd7;

    localparam logic [1:0] KIND_INITD = 2'd0;
    localparam logic [1:0] KIND_SOLVE = 2'd1;
    localparam logic [1:0] KIND_UPDATE   = 2'd2;

    localparam logic [1:0] DEST_A = 2'd0;
    localparam logic [1:0] DEST_B = 2'd1;
    localparam logic [1:0] DEST_C = 2'd2;

    localparam logic [1:0] RD_XS   = 2'd0;
    localparam logic [1:0] RD_ZS   = 2'd1;
    localparam logic [1:0] RD_UCOL = 2'd2;
    localparam logic [1:0] RD_LCOL = 2'd3;

    localparam logic [1:0] YSEL_ONE  = 2'd0;
    localparam logic [1:0] YSEL_LCOL = 2'd1;
    localparam logic [1:0] YSEL_RD   = 2'd2;

    localparam logic [1:0] ZSEL_ZS    = 2'd0;
    localparam logic [1:0] ZSEL_NZERO = 2'd1;
    localparam logic [1:0] ZSEL_PZERO = 2'd2;

    // Fetch items, in priority order
    localparam int ITEM_X0 = 0;
    localparam int ITEM_Z0 = 1;
    localparam int ITEM_X1 = 2;
    localparam int ITEM_Z1 = 3;
    localparam int ITEM_X2 = 4;
    localparam int ITEM_Z2 = 5;
    localparam int ITEM_U  = 6;
    localparam int ITEM_L  = 7;

    localparam logic [1:0] ITEM_IDLE = 2'd0;
    localparam logic [1:0] ITEM_PEND = 2'd1;
    localparam logic [1:0] ITEM_FLIGHT1  = 2'd2;
    localparam logic [1:0] ITEM_FLIGHT2  = 2'd3;

    // Lane tag fields
    localparam int TAG_FRAME = TAGW - 1;
    localparam int TAG_CTX   = 12;
    localparam int TAG_TO_COL = 11;
    localparam int TAG_TO_U   = 10;
    localparam int TAG_LAST  = 9;
    localparam int TAG_DEST  = 7;
    localparam int TAG_ROW   = 4;
    localparam int TAG_COL   = 1;
    localparam int TAG_UBUF  = 0;

    typedef struct packed {
        logic [1:0] kind;
        logic       rows6;
        logic       cols6;
        logic       zvalid;
        logic [7:0] base_a;
        logic [7:0] base_b;
        logic [7:0] base_c;
    } frame_t;

    function automatic logic [7:0] triple(input logic [6:0] slot);
        triple = {slot, 1'b0} + {1'b0, slot};
    endfunction

    // ------------------------------------------------------------------
    // Job sequencer
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        JOB_IDLE,
        JOB_RUN,
        JOB_HOLD
    } job_state_t;

    typedef enum logic [4:0] {
        STEP_IDLE,
        STEP_WAIT,
        STEP_COPY,
        STEP_DIAG_SETUP,
        STEP_DIAG_ACK,
        STEP_DIAG_OFFER,
        STEP_DIAG_RUN,
        STEP_PIVOT_LOAD,
        STEP_PIVOT,
        STEP_WRITEBACK,
        STEP_SOLVE_WAIT,
        STEP_SOLVE_REQ,
        STEP_SOLVE_ACK,
        STEP_SOLVE_OFFER,
        STEP_SOLVE_DRAIN,
        STEP_CHECK,
        STEP_CHECK_WAIT,
        STEP_UPDATE,
        STEP_UPDATE_DRAIN,
        STEP_NEXT,
        STEP_END
    } step_state_t;

    job_state_t  job_state;
    step_state_t step;

    logic       start_in;
    logic       abort_in;
    logic       start_prev;
    logic       abort_prev;
    logic       start_pulse;
    logic       abort_pulse;
    logic       start_wait;
    logic [3:0] flush_count;
    logic       flush;
    logic [1:0] evt_done_count;
    logic [1:0] evt_stop_count;

    logic [8:0] col;
    logic [8:0] cols;
    logic [8:0] staged;
    logic [1:0] ready_prev;
    logic       stage_err;
    logic [8:0] stage_err_col;

    logic [3:0] err_code_q;
    logic [7:0] err_col_q;
    logic [8:0] hold_cols;

    logic       copy_struct;
    logic       copy_done;
    logic       copy_start;
    logic       frame_clear;
    logic       clear_q;

    logic       err_fire;
    logic [3:0] err_code_next;
    logic       err_with_column;
    logic       stop_fire;
    logic [3:0] stop_code_next;
    logic [7:0] stop_col_next;

    // Supernode
    logic        w6;
    logic [3:0]  blocks;
    logic [7:0]  block_row [12];
    logic        block_size6 [12];
    logic [7:0]  diag_base;
    logic [15:0] egress_length;
    logic [3:0]  solve_block;
    logic        diag_has_target;
    logic [6:0]  diag_target_slot;
    logic        pivot_owned;
    logic        in_update;

    logic        offer_valid;
    frame_t      offer;
    logic        frame_in_valid;
    frame_t      frame_in;
    logic        frame_in_ready;
    logic        frames_drained;

    logic        load_begin;
    logic        load_done;
    logic        writeback_start;
    logic        writeback_done;

    assign start_pulse = start_in & ~start_prev;
    assign abort_pulse = abort_in & ~abort_prev;
    assign current_col = col[7:0];

    // Pick the error of this cycle
    always_comb begin
        err_fire = 1'b0;
        err_code_next = CODE_STRUCT;
        err_with_column = 1'b0;
        if (job_state == JOB_RUN) begin
            if (pivot_err && pivot_owned && step == STEP_PIVOT) begin
                err_fire = 1'b1;
                err_code_next = pivot_err_code;
            end
            else if (copy_struct || (walk_leftover && step == STEP_CHECK_WAIT)) begin
                err_fire = 1'b1;
                err_code_next = CODE_STRUCT;
            end
            else if (slot_overflow) begin
                err_fire = 1'b1;
                err_code_next = CODE_LIVE;
                err_with_column = (step == STEP_UPDATE) | (step == STEP_UPDATE_DRAIN);
            end
            else if (step == STEP_WAIT && stage_err && col == stage_err_col) begin
                err_fire = 1'b1;
                err_code_next = CODE_STAGE;
            end
        end
    end

    // Stop at once on ABORT. After an error, wait until the egress has sent every packet
    // that precedes the error, so the cut point does not depend on stream timing.
    always_comb begin
        stop_fire = 1'b0;
        stop_code_next = err_code_q;
        stop_col_next = err_col_q;
        if (job_state == JOB_RUN && abort_pulse) begin
            stop_fire = 1'b1;
            stop_code_next = CODE_ABORTED;
            stop_col_next = (col == cols) ? col[7:0] - 8'd1 : col[7:0];
        end
        else if (job_state == JOB_HOLD && (abort_pulse || cols_done >= hold_cols)) begin
            stop_fire = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_state <= JOB_IDLE;
            start_in <= 1'b0;
            abort_in <= 1'b0;
            start_prev <= 1'b0;
            abort_prev <= 1'b0;
            start_wait <= 1'b0;
            flush_count <= 4'd0;
            flush <= 1'b0;
            evt_done_count <= 2'd0;
            evt_stop_count <= 2'd0;
            job_start <= 1'b0;
            job_stop <= 1'b0;
            index_clear <= 1'b1;
            stop_code <= 4'd0;
            stop_col <= 8'd0;
            err_col <= 8'd0;
            cols_done <= 9'd0;
            cols <= 9'd0;
            staged <= 9'd0;
            ready_prev <= 2'b00;
            stage_err <= 1'b0;
            stage_err_col <= 9'd0;
            err_code_q <= 4'd0;
            err_col_q <= 8'd0;
            hold_cols <= 9'd0;
        end
        else begin
            start_in <= cmd_start;
            abort_in <= cmd_abort;
            start_prev <= start_in;
            abort_prev <= abort_in;
            job_start <= 1'b0;
            job_stop <= 1'b0;
            index_clear <= 1'b0;
            ready_prev <= buf_ready;

            if (flush)
                flush_count <= flush_count - 4'd1;
            flush <= (flush_count > 4'd1) | stop_fire;
            if (evt_done_count != 2'd0)
                evt_done_count <= evt_done_count - 2'd1;
            if (evt_stop_count != 2'd0)
                evt_stop_count <= evt_stop_count - 2'd1;
            if (eg_col_done)
                cols_done <= cols_done + 9'd1;
            if (job_state != JOB_IDLE && (|(buf_ready & ~ready_prev)))
                staged <= staged + 9'd1;
            // Keep an overflow until the supernodes staged before it are done, because their packets are still sent
            if (job_state != JOB_IDLE && stage_overflow && !stage_err) begin
                stage_err <= 1'b1;
                stage_err_col <= staged;
            end
            if (start_pulse && job_state == JOB_IDLE)
                start_wait <= 1'b1;

            case (job_state)
                JOB_IDLE: begin
                    if ((start_pulse || start_wait) && !flush) begin
                        start_wait <= 1'b0;
                        job_start <= 1'b1;
                        index_clear <= 1'b1;
                        cols <= job_cols;
                        cols_done <= 9'd0;
                        staged <= 9'd0;
                        stage_err <= 1'b0;
                        err_col <= 8'd0;
                        job_state <= JOB_RUN;
                    end
                end
                JOB_RUN: begin
                    if (stop_fire) begin
                        job_state <= JOB_IDLE;
                    end
                    else if (err_fire) begin
                        err_code_q <= err_code_next;
                        err_col_q <= col[7:0];
                        hold_cols <= err_with_column ? col + 9'd1 : col;
                        job_state <= JOB_HOLD;
                    end
                    else if (step == STEP_END && cols_done == cols) begin
                        evt_done_count <= 2'd2;
                        job_state <= JOB_IDLE;
                    end
                end
                JOB_HOLD: begin
                    if (stop_fire)
                        job_state <= JOB_IDLE;
                end
                default: job_state <= JOB_IDLE;
            endcase

            if (stop_fire) begin
                job_stop <= 1'b1;
                index_clear <= 1'b1;
                evt_stop_count <= 2'd2;
                stop_code <= stop_code_next;
                stop_col <= stop_col_next;
                err_col <= stop_col_next;
                flush_count <= 4'd8;
            end
        end
    end

    assign evt_done = (evt_done_count != 2'd0);
    assign evt_stop = (evt_stop_count != 2'd0);
    // Clear the frames one cycle after an error, a stop or a start
    always_ff @(posedge clk) begin
        if (!rst_n)
            clear_q <= 1'b1;
        else
            clear_q <= err_fire | stop_fire | ((start_pulse | start_wait) & ~flush & (job_state == JOB_IDLE));
    end

    assign frame_clear = clear_q | flush;

    // ------------------------------------------------------------------
    // Supernode steps
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            copy_start <= 1'b0;
            buf_release <= 1'b0;
            buf_release_idx <= 1'b0;
            setup_req <= 1'b0;
            release_valid <= 1'b0;
            walk_start <= 1'b0;
            push_start <= 1'b0;
            updates_done <= 1'b0;
            offer_valid <= 1'b0;
            load_begin <= 1'b0;
            writeback_start <= 1'b0;
            pivot_owned <= 1'b0;
            in_update <= 1'b0;
            col <= 9'd0;
        end
        else begin
            in_update <= 1'b0;
            copy_start <= 1'b0;
            buf_release <= 1'b0;
            setup_req <= 1'b0;
            release_valid <= 1'b0;
            walk_start <= 1'b0;
            push_start <= 1'b0;
            updates_done <= 1'b0;
            load_begin <= 1'b0;
            writeback_start <= 1'b0;

            if (pivot_done || pivot_err)
                pivot_owned <= 1'b0;

            if (offer_valid && frame_in_ready && !in_update)
                offer_valid <= 1'b0;

            if (job_state == JOB_IDLE && (start_pulse || start_wait) && !flush) begin
                col <= 9'd0;
                step <= STEP_WAIT;
            end
            else if (err_fire || stop_fire || job_state != JOB_RUN) begin
                step <= STEP_IDLE;
                offer_valid <= 1'b0;
            end
            else begin
                case (step)
                    STEP_WAIT: begin
                        if (buf_ready[col[0]] && !(stage_err && col == stage_err_col)) begin
                            copy_start <= 1'b1;
                            step <= STEP_COPY;
                        end
                    end
                    STEP_COPY: begin
                        if (copy_done) begin
                            buf_release <= 1'b1;
                            buf_release_idx <= col[0];
                            step <= STEP_DIAG_SETUP;
                        end
                    end
                    STEP_DIAG_SETUP: begin
                        setup_req <= 1'b1;
                        setup_diag <= 1'b1;
                        setup_row <= col[7:0];
                        step <= STEP_DIAG_ACK;
                    end
                    STEP_DIAG_ACK: begin
                        if (setup_ack) begin
                            diag_has_target <= setup_hit;
                            diag_target_slot <= setup_target_slot;
                            offer_valid <= 1'b1;
                            offer.kind <= KIND_INITD;
                            offer.rows6 <= w6;
                            offer.cols6 <= w6;
                            offer.zvalid <= setup_hit;
                            offer.base_a <= diag_base;
                            offer.base_b <= triple(setup_target_slot);
                            offer.base_c <= diag_base;
                            step <= STEP_DIAG_OFFER;
                        end
                    end
                    STEP_DIAG_OFFER: begin
                        if (!offer_valid)
                            step <= STEP_DIAG_RUN;
                    end
                    STEP_DIAG_RUN: begin
                        if (frames_drained) begin
                            release_valid <= diag_has_target;
                            release_slot <= diag_target_slot;
                            load_begin <= 1'b1;
                            step <= STEP_PIVOT_LOAD;
                        end
                    end
                    STEP_PIVOT_LOAD: begin
                        if (load_done) begin
                            pivot_owned <= 1'b1;
                            step <= STEP_PIVOT;
                        end
                    end
                    STEP_PIVOT: begin
                        if (pivot_done && pivot_owned) begin
                            writeback_start <= 1'b1;
                            step <= STEP_WRITEBACK;
                        end
                    end
                    STEP_WRITEBACK: begin
                        if (writeback_done)
                            step <= STEP_SOLVE_WAIT;
                    end
                    STEP_SOLVE_WAIT: begin
                        if (!push_busy) begin
                            solve_block <= 4'd0;
                            step <= (blocks == 4'd0) ? STEP_CHECK : STEP_SOLVE_REQ;
                        end
                    end
                    STEP_SOLVE_REQ: begin
                        setup_req <= 1'b1;
                        setup_diag <= 1'b0;
                        setup_block <= solve_block;
                        setup_row <= block_row[solve_block];
                        step <= STEP_SOLVE_ACK;
                    end
                    STEP_SOLVE_ACK: begin
                        if (setup_ack) begin
                            offer_valid <= 1'b1;
                            offer.kind <= KIND_SOLVE;
                            offer.rows6 <= block_size6[solve_block];
                            offer.cols6 <= w6;
                            offer.zvalid <= setup_hit;
                            offer.base_a <= triple(setup_u_slot);
                            offer.base_b <= triple(setup_target_slot);
                            offer.base_c <= triple(setup_l_slot);
                            step <= STEP_SOLVE_OFFER;
                        end
                    end
                    STEP_SOLVE_OFFER: begin
                        if (!offer_valid) begin
                            if (solve_block == blocks - 4'd1) begin
                                step <= STEP_SOLVE_DRAIN;
                            end
                            else begin
                                solve_block <= solve_block + 4'd1;
                                step <= STEP_SOLVE_REQ;
                            end
                        end
                    end
                    STEP_SOLVE_DRAIN: begin
                        if (frames_drained)
                            step <= STEP_CHECK;
                    end
                    STEP_CHECK: begin
                        walk_start <= 1'b1;
                        step <= STEP_CHECK_WAIT;
                    end
                    STEP_CHECK_WAIT: begin
                        if (walk_ok) begin
                            push_start <= 1'b1;
                            in_update <= ~walk_done;
                            step <= walk_done ? STEP_UPDATE_DRAIN : STEP_UPDATE;
                        end
                    end
                    STEP_UPDATE: begin
                        in_update <= 1'b1;
                        if (update_valid && update_ready && update_last) begin
                            in_update <= 1'b0;
                            step <= STEP_UPDATE_DRAIN;
                        end
                    end
                    STEP_UPDATE_DRAIN: begin
                        if (frames_drained) begin
                            updates_done <= 1'b1;
                            step <= STEP_NEXT;
                        end
                    end
                    STEP_NEXT: begin
                        col <= col + 9'd1;
                        step <= (col + 9'd1 == cols) ? STEP_END : STEP_WAIT;
                    end
                    default: ;
                endcase
            end
        end
    end

    assign walk_count = blocks;
    assign push_count = blocks;
    assign push_wide = w6;
    assign push_length = egress_length;

    // Feed the frame engine from the steps, or from the walk during updates
    always_comb begin
        if (in_update) begin
            frame_in_valid = update_valid;
            frame_in.kind = KIND_UPDATE;
            frame_in.rows6 = update_rows6;
            frame_in.cols6 = update_cols6;
            frame_in.zvalid = ~update_new;
            frame_in.base_a = triple(update_u_slot);
            frame_in.base_b = triple(update_target_slot);
            frame_in.base_c = triple(update_l_slot);
        end
        else begin
            frame_in_valid = offer_valid;
            frame_in = offer;
        end
    end

    assign update_ready = in_update & frame_in_ready;

    // ------------------------------------------------------------------
    // Copy from the staging buffer
    // ------------------------------------------------------------------

    typedef enum logic [3:0] {
        COPY_IDLE,
        COPY_HEADER,
        COPY_HEADER_WAIT,
        COPY_WORD,
        COPY_WORD_WAIT,
        COPY_WORD_HIGH,
        COPY_LENGTH_WAIT,
        COPY_LENGTH,
        COPY_BLOCK,
        COPY_BLOCK_WAIT,
        COPY_ALLOC,
        COPY_VALUES,
        COPY_DRAIN
    } copy_state_t;

    localparam logic [1:0] ROLE_HEADER = 2'd0;
    localparam logic [1:0] ROLE_WORD  = 2'd1;
    localparam logic [1:0] ROLE_BLOCK  = 2'd2;
    localparam logic [1:0] ROLE_VALUE = 2'd3;

    copy_state_t  copy_state;
    logic       staging_issue;
    logic [7:0] staging_addr;
    logic [1:0] staging_role;
    logic       tag_valid [4];
    logic [1:0] tag_role [4];
    logic [2:0] tag_s [4];
    logic [1:0] tag_beat [4];
    logic       tag_last [4];

    logic [7:0]  copy_pos;
    logic [3:0]  copy_words;
    logic        copy_diag;
    logic [3:0]  copy_block;
    logic [7:0]  copy_prev_row;
    logic [31:0] copy_high;
    logic [8:0]  copy_blocks_len;
    logic        copy_rows6;
    logic [7:0]  copy_base;
    logic [2:0]  copy_col;
    logic [1:0]  copy_beat;
    logic [63:0] copy_hold;
    logic        beat_last_col;
    logic        val_last;
    logic [8:0]  staged_beats;
    logic [8:0]  expected_beats;
    logic        length_match;
    logic [8:0]  diag_len;

    logic [63:0] data;
    logic        header_ok;
    logic        block_ok;
    logic        word_ok;
    logic [31:0] word_candidate;
    logic [7:0]  block_rows_expected;
    logic [7:0]  block_row_expected;

    // Register the staging data and the length check before they are used
    always_ff @(posedge clk) begin
        data <= st_rd_data;
        length_match <= (expected_beats == staged_beats);
    end
    assign staged_beats = col[0] ? buf_beats1 : buf_beats0;
    assign diag_len = w6 ? 9'd19 : 9'd7;
    assign expected_beats = 9'd1 + {5'd0, copy_words} + diag_len + copy_blocks_len;

    // Check a header beat against the structure
    always_comb begin
        header_ok = (data[63:56] == 8'hC0) & ((data[55:48] == 8'd3) | (data[55:48] == 8'd6)) &
                 (data[47:40] <= 8'd12) & (data[7:0] == col[7:0]);

        block_rows_expected = copy_diag ? (w6 ? 8'd6 : 8'd3) : (block_size6[copy_block] ? 8'd6 : 8'd3);
        block_row_expected = copy_diag ? col[7:0] : block_row[copy_block];
        block_ok = (data[63:56] == 8'hB0) & (data[55:48] == block_rows_expected) &
                (data[47:40] == (w6 ? 8'd6 : 8'd3)) & (data[7:0] == block_row_expected);

        word_candidate = (copy_state == COPY_WORD_HIGH) ? copy_high : data[31:0];
        word_ok = ((word_candidate[31:24] == 8'd3) | (word_candidate[31:24] == 8'd6)) &
                  (word_candidate[7:0] > copy_prev_row) & ({1'b0, word_candidate[7:0]} < cols);
    end

    assign beat_last_col = (copy_beat == (copy_rows6 ? 2'd2 : 2'd1));
    assign val_last = beat_last_col & (copy_col == (w6 ? 3'd5 : 3'd2));

    // Sequence the copy
    always_comb begin
        staging_issue = 1'b0;
        staging_addr = copy_pos;
        staging_role = ROLE_VALUE;
        case (copy_state)
            COPY_HEADER: begin
                staging_issue = 1'b1;
                staging_role = ROLE_HEADER;
            end
            COPY_WORD: begin
                staging_issue = 1'b1;
                staging_role = ROLE_WORD;
            end
            COPY_BLOCK: begin
                staging_issue = 1'b1;
                staging_role = ROLE_BLOCK;
            end
            COPY_VALUES: begin
                staging_issue = 1'b1;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            copy_state <= COPY_IDLE;
            st_rd_req <= 1'b0;
            for (int t = 0; t < 4; t++) begin
                tag_valid[t] <= 1'b0;
            end
            copy_struct <= 1'b0;
            copy_done <= 1'b0;
            word_valid <= 1'b0;
            alloc_req <= 1'b0;
            copy_valid <= 1'b0;
        end
        else begin
            copy_struct <= 1'b0;
            copy_done <= 1'b0;
            word_valid <= 1'b0;
            alloc_req <= 1'b0;
            copy_valid <= 1'b0;

            // Issue the staging read
            st_rd_req <= staging_issue;
            st_rd_addr <= staging_addr;
            tag_valid[0] <= staging_issue;
            tag_role[0] <= staging_role;
            tag_s[0] <= copy_col;
            tag_beat[0] <= copy_beat;
            tag_last[0] <= val_last;
            for (int t = 1; t < 4; t++) begin
                tag_valid[t] <= tag_valid[t - 1];
                tag_role[t] <= tag_role[t - 1];
                tag_s[t] <= tag_s[t - 1];
                tag_beat[t] <= tag_beat[t - 1];
                tag_last[t] <= tag_last[t - 1];
            end

            case (copy_state)
                COPY_IDLE: begin
                    if (copy_start) begin
                        copy_pos <= 8'd0;
                        copy_state <= COPY_HEADER;
                    end
                end
                COPY_HEADER: begin
                    copy_state <= COPY_HEADER_WAIT;
                end
                COPY_HEADER_WAIT: begin
                    if (tag_valid[3]) begin
                        if (!header_ok) begin
                            copy_struct <= 1'b1;
                            copy_state <= COPY_IDLE;
                        end
                        else begin
                            w6 <= data[50];
                            blocks <= data[43:40];
                            copy_words <= (data[43:40] + 4'd1) >> 1;
                            copy_block <= 4'd0;
                            copy_prev_row <= col[7:0];
                            copy_blocks_len <= 9'd0;
                            copy_pos <= 8'd1;
                            copy_state <= (data[43:40] == 4'd0) ? COPY_LENGTH_WAIT : COPY_WORD;
                        end
                    end
                end
                COPY_WORD: begin
                    copy_state <= COPY_WORD_WAIT;
                end
                COPY_WORD_WAIT, COPY_WORD_HIGH: begin
                    if (copy_state == COPY_WORD_HIGH || tag_valid[3]) begin
                        if (!word_ok) begin
                            copy_struct <= 1'b1;
                            copy_state <= COPY_IDLE;
                        end
                        else begin
                            word_valid <= 1'b1;
                            word_index <= copy_block;
                            word_data <= word_candidate;
                            block_row[copy_block] <= word_candidate[7:0];
                            block_size6[copy_block] <= (word_candidate[31:24] == 8'd6);
                            copy_prev_row <= word_candidate[7:0];
                            if (w6)
                                copy_blocks_len <= copy_blocks_len + ((word_candidate[31:24] == 8'd6) ? 9'd19 : 9'd13);
                            else
                                copy_blocks_len <= copy_blocks_len + ((word_candidate[31:24] == 8'd6) ? 9'd10 : 9'd7);
                            copy_block <= copy_block + 4'd1;
                            if (copy_state == COPY_WORD_WAIT)
                                copy_high <= data[63:32];
                            if (copy_block + 4'd1 == blocks) begin
                                copy_state <= COPY_LENGTH_WAIT;
                            end
                            else if (copy_state == COPY_WORD_WAIT) begin
                                copy_state <= COPY_WORD_HIGH;
                            end
                            else begin
                                copy_pos <= copy_pos + 8'd1;
                                copy_state <= COPY_WORD;
                            end
                        end
                    end
                end
                COPY_LENGTH_WAIT: begin
                    copy_state <= COPY_LENGTH;
                end
                COPY_LENGTH: begin
                    if (!length_match) begin
                        copy_struct <= 1'b1;
                        copy_state <= COPY_IDLE;
                    end
                    else begin
                        egress_length <= {7'd0, diag_len + copy_blocks_len};
                        copy_pos <= 8'd1 + {4'd0, copy_words};
                        copy_diag <= 1'b1;
                        copy_block <= 4'd0;
                        copy_state <= COPY_BLOCK;
                    end
                end
                COPY_BLOCK: begin
                    copy_state <= COPY_BLOCK_WAIT;
                end
                COPY_BLOCK_WAIT: begin
                    if (tag_valid[3]) begin
                        if (!block_ok) begin
                            copy_struct <= 1'b1;
                            copy_state <= COPY_IDLE;
                        end
                        else begin
                            alloc_req <= 1'b1;
                            alloc_diag <= copy_diag;
                            alloc_block <= copy_block;
                            copy_rows6 <= copy_diag ? w6 : block_size6[copy_block];
                            copy_pos <= copy_pos + 8'd1;
                            copy_state <= COPY_ALLOC;
                        end
                    end
                end
                COPY_ALLOC: begin
                    if (alloc_ack) begin
                        copy_base <= triple(alloc_slot);
                        if (copy_diag)
                            diag_base <= triple(alloc_slot);
                        copy_col <= 3'd0;
                        copy_beat <= 2'd0;
                        copy_state <= COPY_VALUES;
                    end
                end
                COPY_VALUES: begin
                    copy_pos <= copy_pos + 8'd1;
                    if (beat_last_col) begin
                        copy_beat <= 2'd0;
                        copy_col <= copy_col + 3'd1;
                    end
                    else begin
                        copy_beat <= copy_beat + 2'd1;
                    end
                    if (val_last)
                        copy_state <= COPY_DRAIN;
                end
                COPY_DRAIN: begin
                    if (tag_valid[3] && tag_last[3]) begin
                        if (!copy_diag && copy_block + 4'd1 == blocks) begin
                            copy_done <= 1'b1;
                            copy_state <= COPY_IDLE;
                        end
                        else if (copy_diag && blocks == 4'd0) begin
                            copy_done <= 1'b1;
                            copy_state <= COPY_IDLE;
                        end
                        else begin
                            if (!copy_diag)
                                copy_block <= copy_block + 4'd1;
                            copy_diag <= 1'b0;
                            copy_state <= COPY_BLOCK;
                        end
                    end
                end
                default: copy_state <= COPY_IDLE;
            endcase

            // Write the value beats as whole bank words
            if (tag_valid[3] && tag_role[3] == ROLE_VALUE) begin
                copy_addr <= copy_base + {6'd0, tag_s[3][2:1]};
                if (tag_beat[3] == 2'd0) begin
                    copy_hold <= data;
                end
                else if (tag_beat[3] == 2'd1) begin
                    copy_valid <= 1'b1;
                    copy_bank <= {tag_s[3][0], 1'b0};
                    if (copy_rows6)
                        copy_data <= {data, copy_hold};
                    else
                        copy_data <= {32'd0, data[31:0], copy_hold};
                end
                else begin
                    copy_valid <= 1'b1;
                    copy_bank <= {tag_s[3][0], 1'b1};
                    copy_data <= {64'd0, data};
                end
            end
        end
    end

    assign st_rd_buf = col[0];

    // ------------------------------------------------------------------
    // Frame engine
    // ------------------------------------------------------------------

    frame_t     current;
    frame_t     next_frame;
    logic       current_valid;
    logic       next_valid;
    logic [2:0] phase;
    logic [4:0] q;
    logic       q_first;
    logic       q_row1;
    logic       q_row2;
    logic       q_end;
    logic       q_late;
    logic [2:0] last_phase;
    logic       phase_last;
    logic       acc_set;
    logic       ctx_sel;
    logic       ptr;
    logic       ahead_done;

    logic [7:0] ctx_a [2];
    logic [7:0] ctx_b [2];
    logic [7:0] ctx_c [2];
    logic       ctx_rows6 [2];

    logic [1:0] item_state [8];
    logic [7:0] item_addr [8];
    logic       item_pair [ITEM_U:ITEM_L];
    logic       item_buf [ITEM_U:ITEM_L];
    logic [1:0] item_state_next [8];
    logic [7:0] ready_item;

    logic       request_valid;
    logic [2:0] request_item;
    logic       pick_valid;
    logic [2:0] pick_item;
    logic       pick_wide;
    logic       pick_pair;
    logic [1:0] pick_dest;
    logic       pick_buf;

    logic       is_start;
    logic       stream;
    logic       xs_need;
    logic       zs_need;
    logic       ready;
    logic       decide;
    logic       frame_end;
    logic       take_next;

    logic       next_known;
    logic [1:0] next_kind;
    logic       next_zvalid;
    logic [7:0] next_base_a;
    logic [7:0] next_base_b;
    logic [7:0] next_base_c;
    logic [2:0] next_phase;
    logic       fetch_ahead;
    logic       fetch_late;
    logic       fetch_pivot_rows;
    logic       fetch_pivot_last;

    logic [5:0] inflight;
    logic       writeback_write;
    logic       lcol_stage1;
    logic       lcol_buf1;
    logic       lcol_stage2;
    logic       lcol_buf2;

    logic [LANES-1:0]           decode_valid;
    logic [LANES-1:0]           decode_x_acc;
    logic [LANES-1:0]           decode_z_acc;
    logic [LANES-1:0]           decode_write;
    logic [LANES-1:0]           decode_xsel;
    logic [LANES-1:0][1:0]      decode_ysel;
    logic [LANES-1:0][1:0]      decode_zsel;
    logic [LANES-1:0][2:0]      decode_row;
    logic [LANES-1:0][2:0]      decode_col;
    logic [LANES-1:0][TAGW-1:0] decode_tag;

    logic       writeback_active;
    logic [2:0] writeback_col;
    logic       writeback_stage1;
    logic [2:0] writeback_col1;

    function automatic logic [2:0] phases(input logic [1:0] kind, input logic wide);
        case (kind)
            KIND_INITD: phases = 3'd1;
            KIND_SOLVE: phases = wide ? 3'd7 : 3'd4;
            default: phases = wide ? 3'd6 : 3'd3;
        endcase
    endfunction


    assign is_start = q_first;
    assign stream = (phase == 3'd0) & ((current.kind != KIND_UPDATE) | current.zvalid);
    assign xs_need = (phase == 3'd0) & (current.kind != KIND_UPDATE);
    assign zs_need = (phase == 3'd0) & current.zvalid;

    // An item is ready if its data is visible in the next cycle
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            ready_item[i] = (item_state[i] == ITEM_IDLE) | (item_state[i] == ITEM_FLIGHT2);
        end
    end

    always_comb begin
        ready = ~pivot_busy & ~frame_clear;
        if (is_start)
            ready = ready & ahead_done & ready_item[ITEM_U] & ready_item[ITEM_L] & ready_item[ITEM_X0] & ready_item[ITEM_Z0];
        if (stream && q_row1)
            ready = ready & ready_item[ITEM_X1] & ready_item[ITEM_Z1];
        if (stream && q_row2)
            ready = ready & ready_item[ITEM_X2] & ready_item[ITEM_Z2];
    end

    assign decide = current_valid & ready;
    assign frame_end = decide & phase_last & q_end;
    assign take_next = next_valid & (~current_valid | frame_end) & ~frame_clear;
    assign frame_in_ready = ~next_valid & ~frame_clear;

    // Find the phase whose operands are fetched ahead
    always_comb begin
        next_known = 1'b0;
        next_kind = current.kind;
        next_zvalid = current.zvalid;
        next_base_a = current.base_a;
        next_base_b = current.base_b;
        next_base_c = current.base_c;
        next_phase = phase;
        if (current_valid && is_start) begin
            next_known = 1'b1;
        end
        else if (current_valid && !phase_last) begin
            next_known = 1'b1;
            next_phase = phase + 3'd1;
        end
        else if (next_valid) begin
            next_known = 1'b1;
            next_kind = next_frame.kind;
            next_zvalid = next_frame.zvalid;
            next_base_a = next_frame.base_a;
            next_base_b = next_frame.base_b;
            next_base_c = next_frame.base_c;
            next_phase = 3'd0;
        end
    end

    // A phase start is never decided while its own fetches are still to be generated
    assign fetch_ahead = ~ahead_done & next_known & ~frame_clear;
    assign fetch_late = decide & stream & current.cols6 & q_late;

    // Decode the op of every lane at the next position
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            int e;
            int r;
            int s;
            int block_rows;
            int block_cols;
            int c;
            logic inblk;
            e = int'(q) * LANES + l;
            r = e % 6;
            s = e / 6;
            block_rows = current.rows6 ? 6 : 3;
            block_cols = current.cols6 ? 6 : 3;
            c = int'(phase) - 1;
            inblk = (r < block_rows) && (s < block_cols);

            decode_valid[l] = inblk;
            decode_x_acc[l] = 1'b0;
            decode_z_acc[l] = 1'b0;
            decode_write[l] = 1'b1;
            decode_xsel[l] = 1'b0;
            decode_ysel[l] = YSEL_ONE;
            decode_zsel[l] = current.zvalid ? ZSEL_ZS : ZSEL_NZERO;
            decode_row[l] = 3'(r);
            decode_col[l] = 3'(s);
            decode_tag[l] = '0;
            decode_tag[l][TAG_FRAME] = 1'b1;
            decode_tag[l][TAG_CTX] = (is_start && phase == 3'd0) ? ~ctx_sel : ctx_sel;
            decode_tag[l][TAG_DEST +: 2] = DEST_A;
            decode_tag[l][TAG_ROW +: 3] = 3'(r);
            decode_tag[l][TAG_COL +: 3] = 3'(s);
            decode_tag[l][TAG_UBUF] = is_start ? ptr : ~ptr;
            decode_tag[l][TAG_LAST] = (r == block_rows - 1);

            case (current.kind)
                KIND_INITD: begin
                    decode_tag[l][TAG_TO_COL] = 1'b1;
                end
                KIND_SOLVE: begin
                    if (phase == 3'd0) begin
                        decode_tag[l][TAG_TO_COL] = (s == 0);
                        decode_tag[l][TAG_TO_U] = (s == 0);
                        decode_tag[l][TAG_LAST] = (s == 0) && (r == block_rows - 1);
                    end
                    else if (s == c) begin
                        decode_x_acc[l] = 1'b1;
                        decode_write[l] = 1'b0;
                        decode_ysel[l] = YSEL_RD;
                        decode_zsel[l] = ZSEL_NZERO;
                        decode_tag[l][TAG_TO_COL] = 1'b1;
                        decode_tag[l][TAG_DEST +: 2] = DEST_C;
                    end
                    else begin
                        decode_valid[l] = inblk && (s > c);
                        decode_z_acc[l] = 1'b1;
                        decode_xsel[l] = 1'b1;
                        decode_ysel[l] = YSEL_LCOL;
                        decode_tag[l][TAG_TO_COL] = (s == c + 1);
                        decode_tag[l][TAG_TO_U] = (s == c + 1);
                        decode_tag[l][TAG_LAST] = (s == c + 1) && (r == block_rows - 1);
                    end
                end
                default: begin
                    decode_xsel[l] = 1'b1;
                    decode_ysel[l] = YSEL_LCOL;
                    if (phase == 3'd0)
                        decode_zsel[l] = current.zvalid ? ZSEL_ZS : ZSEL_PZERO;
                    else
                        decode_z_acc[l] = 1'b1;
                    decode_tag[l][TAG_TO_COL] = phase_last;
                    decode_tag[l][TAG_LAST] = phase_last && (r == block_rows - 1);
                    decode_tag[l][TAG_DEST +: 2] = DEST_B;
                end
            endcase
        end
    end

    // Advance the frames and issue the ops
    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            current_valid <= 1'b0;
            next_valid <= 1'b0;
            phase <= 3'd0;
            q <= 5'd0;
            q_first <= 1'b1;
            q_row1 <= 1'b0;
            q_row2 <= 1'b0;
            q_end <= 1'b0;
            q_late <= (QLATE == 0);
            ahead_done <= 1'b0;
            issue_valid <= '0;
            lcol_stage1 <= 1'b0;
            lcol_stage2 <= 1'b0;
            lcol_buf1 <= 1'b0;
            lcol_buf2 <= 1'b0;
            ptr <= 1'b0;
            acc_set <= 1'b0;
            ctx_sel <= 1'b0;
        end
        else begin
            lcol_stage1 <= 1'b0;
            lcol_stage2 <= lcol_stage1;
            lcol_buf2 <= lcol_buf1;

            if (frame_in_valid && frame_in_ready) begin
                next_frame <= frame_in;
                next_valid <= 1'b1;
            end
            else if (take_next) begin
                next_valid <= 1'b0;
            end

            if (take_next) begin
                current <= next_frame;
                current_valid <= 1'b1;
                last_phase <= phases(next_frame.kind, w6) - 3'd1;
                phase_last <= (phases(next_frame.kind, w6) == 3'd1);
                phase <= 3'd0;
                q <= 5'd0;
            end
            else if (frame_end) begin
                current_valid <= 1'b0;
                phase <= 3'd0;
                q <= 5'd0;
            end
            else if (decide) begin
                if (q_end) begin
                    q <= 5'd0;
                    phase <= phase + 3'd1;
                    phase_last <= (phase + 3'd1 == last_phase);
                end
                else begin
                    q <= q + 5'd1;
                end
            end

            // Keep the position flags beside the counter
            if (take_next || frame_end || (decide && q_end)) begin
                q_first <= 1'b1;
                q_row1 <= (W == 0);
                q_row2 <= 1'b0;
                q_end <= 1'b0;
                q_late <= (QLATE == 0);
            end
            else if (decide) begin
                q_first <= 1'b0;
                q_row1 <= (q == 5'(W - 1));
                q_row2 <= (q == 5'(2 * W - 1));
                q_end <= (q == 5'(NE - 2));
                q_late <= (q == 5'(QLATE - 1));
            end

            if (fetch_ahead)
                ahead_done <= 1'b1;

            if (decide && is_start) begin
                ptr <= ~ptr;
                ahead_done <= 1'b0;
                if (phase == 3'd0) begin
                    acc_set <= ~acc_set;
                    ctx_sel <= ~ctx_sel;
                    ctx_a[~ctx_sel] <= current.base_a;
                    ctx_b[~ctx_sel] <= current.base_b;
                    ctx_c[~ctx_sel] <= current.base_c;
                    ctx_rows6[~ctx_sel] <= current.rows6;
                end
                if (current.kind == KIND_SOLVE && !phase_last) begin
                    col_sel <= phase;
                    lcol_stage1 <= 1'b1;
                    lcol_buf1 <= ptr;
                end
            end

            if (writeback_active)
                col_sel <= writeback_col;

            for (int l = 0; l < LANES; l++) begin
                issue_valid[l] <= decide & decode_valid[l];
                issue_x_acc[l] <= decode_x_acc[l];
                issue_z_acc[l] <= decode_z_acc[l];
                issue_write[l] <= decode_write[l];
                issue_tag[l] <= decode_tag[l];
                op_xsel[l] <= decode_xsel[l];
                op_ysel[l] <= decode_ysel[l];
                op_zsel[l] <= decode_zsel[l];
                op_row[l] <= decode_row[l];
                op_col[l] <= decode_col[l];
            end

            issue_entry <= q;
            issue_set <= (is_start && phase == 3'd0) ? ~acc_set : acc_set;
            op_ptr <= is_start ? ~ptr : ptr;
            op_stream_buf <= 1'((int'(q) / W) % 2);
            op_stream_index <= 3'(int'(q) % W);
        end
    end

    // Track the fetch items
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            case (item_state[i])
                ITEM_PEND: item_state_next[i] = (request_valid && rd_grant && request_item == 3'(i)) ? ITEM_FLIGHT1 : ITEM_PEND;
                ITEM_FLIGHT1:  item_state_next[i] = ITEM_FLIGHT2;
                default: item_state_next[i] = ITEM_IDLE;
            endcase
        end
        if (fetch_ahead) begin
            if (next_kind == KIND_UPDATE) begin
                item_state_next[ITEM_U] = ITEM_PEND;
                item_state_next[ITEM_L] = ITEM_PEND;
            end
            if (next_phase == 3'd0 && next_kind != KIND_UPDATE) begin
                item_state_next[ITEM_X0] = ITEM_PEND;
                item_state_next[ITEM_X1] = ITEM_PEND;
            end
            if (next_phase == 3'd0 && next_zvalid) begin
                item_state_next[ITEM_Z0] = ITEM_PEND;
                item_state_next[ITEM_Z1] = ITEM_PEND;
            end
        end
        if (fetch_late) begin
            if (xs_need)
                item_state_next[ITEM_X2] = ITEM_PEND;
            if (zs_need)
                item_state_next[ITEM_Z2] = ITEM_PEND;
        end
        if (fetch_pivot_rows) begin
            item_state_next[ITEM_X0] = ITEM_PEND;
            item_state_next[ITEM_X1] = ITEM_PEND;
        end
        if (fetch_pivot_last)
            item_state_next[ITEM_X2] = ITEM_PEND;
    end

    // Pick the next pending item off the port
    always_comb begin
        pick_valid = 1'b0;
        pick_item = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (item_state[i] == ITEM_PEND && !(request_valid && request_item == 3'(i))) begin
                pick_valid = 1'b1;
                pick_item = 3'(i);
            end
        end
        pick_wide = (pick_item != 3'(ITEM_U)) & (pick_item != 3'(ITEM_L));
        pick_pair = (pick_item == 3'(ITEM_U)) ? item_pair[ITEM_U] : item_pair[ITEM_L];
        case (pick_item)
            3'(ITEM_X0), 3'(ITEM_X1), 3'(ITEM_X2): pick_dest = RD_XS;
            3'(ITEM_Z0), 3'(ITEM_Z1), 3'(ITEM_Z2): pick_dest = RD_ZS;
            3'(ITEM_U):                        pick_dest = RD_UCOL;
            default:                         pick_dest = RD_LCOL;
        endcase
        if (pick_wide)
            pick_buf = (pick_item == 3'(ITEM_X1)) | (pick_item == 3'(ITEM_Z1));
        else
            pick_buf = (pick_item == 3'(ITEM_U)) ? item_buf[ITEM_U] : item_buf[ITEM_L];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            for (int i = 0; i < 8; i++) begin
                item_state[i] <= ITEM_IDLE;
            end
            request_valid <= 1'b0;
        end
        else begin
            for (int i = 0; i < 8; i++) begin
                item_state[i] <= item_state_next[i];
            end

            // Hold a request on the port until the banks take it
            if (!request_valid || rd_grant) begin
                request_valid <= pick_valid;
                request_item <= pick_item;
                rd_addr <= item_addr[pick_item];
                rd_wide <= pick_wide;
                rd_pair <= pick_pair;
                rd_dest <= pick_dest;
                rd_buf <= pick_buf;
            end
        end

        if (fetch_ahead) begin
            item_addr[ITEM_U] <= next_base_a + {6'd0, next_phase[2:1]};
            item_addr[ITEM_L] <= next_base_c + {6'd0, next_phase[2:1]};
            item_pair[ITEM_U] <= next_phase[0];
            item_pair[ITEM_L] <= next_phase[0];
            item_buf[ITEM_U] <= ~ptr;
            item_buf[ITEM_L] <= ~ptr;
            item_addr[ITEM_X0] <= next_base_a;
            item_addr[ITEM_X1] <= next_base_a + 8'd1;
            item_addr[ITEM_Z0] <= next_base_b;
            item_addr[ITEM_Z1] <= next_base_b + 8'd1;
        end
        if (fetch_late) begin
            item_addr[ITEM_X2] <= current.base_a + 8'd2;
            item_addr[ITEM_Z2] <= current.base_b + 8'd2;
        end
        if (fetch_pivot_rows) begin
            item_addr[ITEM_X0] <= diag_base;
            item_addr[ITEM_X1] <= diag_base + 8'd1;
        end
        if (fetch_pivot_last)
            item_addr[ITEM_X2] <= diag_base + 8'd2;
    end

    assign rd_valid = request_valid;

    assign lcol_load = lcol_stage2;
    assign lcol_buf = lcol_buf2;

    // ------------------------------------------------------------------
    // Lane results
    // ------------------------------------------------------------------

    logic            column_done;
    logic [2:0]      column_done_col;
    logic [1:0]      column_done_dest;
    logic            column_done_ctx;
    logic [7:0]      column_base;

    always_comb begin
        column_done = 1'b0;
        column_done_col = 3'd0;
        column_done_dest = DEST_A;
        column_done_ctx = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            logic take;
            take = out_valid[l] & out_tag[l][TAG_FRAME] & ~flush & ~frame_clear;
            result_col[l] = take & out_tag[l][TAG_TO_COL];
            result_ucol[l] = take & out_tag[l][TAG_TO_U];
            result_row[l] = out_tag[l][TAG_ROW +: 3];
            result_pair[l] = out_tag[l][TAG_COL];
            result_ubuf[l] = out_tag[l][TAG_UBUF];
            if (out_valid[l] && out_tag[l][TAG_FRAME] && out_tag[l][TAG_LAST] && out_tag[l][TAG_TO_COL]) begin
                column_done = ~flush & ~frame_clear;
                column_done_col = out_tag[l][TAG_COL +: 3];
                column_done_dest = out_tag[l][TAG_DEST +: 2];
                column_done_ctx = out_tag[l][TAG_CTX];
            end
        end
        case (column_done_dest)
            DEST_B:  column_base = ctx_b[column_done_ctx];
            DEST_C:  column_base = ctx_c[column_done_ctx];
            default: column_base = ctx_a[column_done_ctx];
        endcase
    end

    // Count the ops in the lanes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inflight <= '0;
        end
        else begin
            inflight <= {inflight[4:0], |issue_valid};
        end
    end

    // ------------------------------------------------------------------
    // Pivot load and write-back
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_WAIT,
        LOAD_RUN,
        LOAD_FINISH
    } load_state_t;

    load_state_t  load_state;
    logic [2:0] load_s;
    logic [2:0] load_r;
    logic       load_stage1;
    logic [2:0] load_r1;
    logic [2:0] load_s1;
    logic [2:0] width_last;
    logic       load_row_ready;
    logic [1:0] load_finish_count;

    assign width_last = w6 ? 3'd5 : 3'd2;

    always_comb begin
        case (load_s[2:1])
            2'd0:    load_row_ready = ready_item[ITEM_X0];
            2'd1:    load_row_ready = ready_item[ITEM_X1];
            default: load_row_ready = ready_item[ITEM_X2];
        endcase
    end

    assign fetch_pivot_rows = (load_state == LOAD_WAIT) & ~pivot_busy;
    assign fetch_pivot_last = (load_state == LOAD_RUN) & w6 & load_row_ready & (load_s == 3'd1) & (load_r == 3'd5);

    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            load_state <= LOAD_IDLE;
            load_done <= 1'b0;
            load_stage1 <= 1'b0;
            load_valid <= 1'b0;
            pivot_start <= 1'b0;
        end
        else begin
            load_done <= 1'b0;
            load_stage1 <= 1'b0;
            load_valid <= load_stage1;
            load_row <= load_r1;
            load_col <= load_s1;
            load_value <= lower_value;
            pivot_start <= 1'b0;

            case (load_state)
                LOAD_IDLE: begin
                    if (load_begin)
                        load_state <= LOAD_WAIT;
                end
                LOAD_WAIT: begin
                    if (!pivot_busy) begin
                        load_s <= 3'd0;
                        load_r <= 3'd0;
                        load_state <= LOAD_RUN;
                    end
                end
                LOAD_RUN: begin
                    if (load_row_ready) begin
                        load_stage1 <= 1'b1;
                        load_r1 <= load_r;
                        load_s1 <= load_s;
                        lower_buf <= load_s[1];
                        lower_index <= (load_s[0] ? 4'd6 : 4'd0) + {1'b0, load_r};
                        if (load_r == width_last) begin
                            if (load_s == width_last) begin
                                load_finish_count <= 2'd2;
                                load_state <= LOAD_FINISH;
                            end
                            else begin
                                load_s <= load_s + 3'd1;
                                load_r <= load_s + 3'd1;
                            end
                        end
                        else begin
                            load_r <= load_r + 3'd1;
                        end
                    end
                end
                LOAD_FINISH: begin
                    if (load_finish_count == 2'd0) begin
                        pivot_start <= 1'b1;
                        load_done <= 1'b1;
                        load_state <= LOAD_IDLE;
                    end
                    else begin
                        load_finish_count <= load_finish_count - 2'd1;
                    end
                end
                default: load_state <= LOAD_IDLE;
            endcase
        end
    end

    assign pivot_width = w6 ? 4'd6 : 4'd3;

    // Write each pivot column into the diagonal slot
    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            writeback_active <= 1'b0;
            writeback_stage1 <= 1'b0;
            writeback_done <= 1'b0;
        end
        else begin
            writeback_done <= 1'b0;
            writeback_stage1 <= writeback_active;
            writeback_col1 <= writeback_col;
            if (writeback_start) begin
                writeback_active <= 1'b1;
                writeback_col <= 3'd0;
            end
            else if (writeback_active) begin
                if (writeback_col == width_last)
                    writeback_active <= 1'b0;
                else
                    writeback_col <= writeback_col + 3'd1;
            end
            if (writeback_stage1 && !writeback_active && writeback_col1 == width_last)
                writeback_done <= 1'b1;
        end
    end

    assign writeback_write = writeback_stage1;

    // Register the bank write of a pivot or lane column
    always_ff @(posedge clk) begin
        if (!rst_n || frame_clear) begin
            wr_valid <= 1'b0;
        end
        else begin
            wr_valid <= writeback_write | column_done;
            if (writeback_write) begin
                wr_addr <= diag_base + {6'd0, writeback_col1[2:1]};
                wr_pair <= writeback_col1[0];
                wr_rows6 <= 1'b1;
                wr_pivot <= 1'b1;
            end
            else begin
                wr_addr <= column_base + {6'd0, column_done_col[2:1]};
                wr_pair <= column_done_col[0];
                wr_rows6 <= ctx_rows6[column_done_ctx];
                wr_pivot <= 1'b0;
            end
        end
    end

    assign frames_drained = ~current_valid & ~next_valid & ~frame_in_valid & ~|issue_valid & ~|inflight & ~wr_valid;

endmodule
