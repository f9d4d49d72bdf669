// Egress packet builder

module ldl_egress (
    input  logic         clk,
    input  logic         rst_n,

    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic         job_start,
    input  logic [7:0]   job_tag,
    input  logic         job_stop,
    input  logic [3:0]   stop_code,
    input  logic [7:0]   stop_col,

    input  logic         eg_col_valid,
    output logic         eg_col_ready,
    input  logic [7:0]   eg_col_index,
    input  logic [3:0]   eg_col_blocks,
    input  logic [15:0]  eg_col_length,

    input  logic         eg_blk_valid,
    output logic         eg_blk_ready,
    input  logic [7:0]   eg_blk_row,
    input  logic [3:0]   eg_blk_rows,
    input  logic [3:0]   eg_blk_cols,
    input  logic [6:0]   eg_blk_slot,
    input  logic         eg_blk_last,

    output logic         eg_rd_req,
    output logic [7:0]   eg_rd_addr,
    input  logic         eg_rd_grant,
    // Rows 6 and 7 of each column are slot padding and are never sent
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0] eg_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         eg_rd_valid,

    output logic         eg_blk_done,
    output logic [6:0]   eg_blk_done_slot,
    output logic         eg_col_done
);

    localparam int COL_DEPTH = 4;
    localparam int BLK_DEPTH = 32;
    localparam int DATA_DEPTH = 2;

    localparam logic [63:0] RESET_BEAT = {8'h5E, 8'h00, 8'hFF, 32'd0, 8'hFF};

    typedef enum logic [1:0] {
        WAIT_COLUMN,
        BLOCK_HEADER,
        VALUES,
        STATUS
    } state_t;

    // Column descriptor queue
    logic [7:0]  col_index_mem [COL_DEPTH];
    logic [3:0]  col_blocks_mem [COL_DEPTH];
    logic [15:0] col_length_mem [COL_DEPTH];
    logic [2:0]  col_wp;
    logic [2:0]  col_rp;
    logic        col_push;
    logic        col_pop;
    logic        col_empty;

    // Block descriptor queue, read by the fetch and by the beat builder
    logic [7:0]  blk_row_mem [BLK_DEPTH];
    logic [3:0]  blk_rows_mem [BLK_DEPTH];
    logic [3:0]  blk_cols_mem [BLK_DEPTH];
    logic [6:0]  blk_slot_mem [BLK_DEPTH];
    logic        blk_last_mem [BLK_DEPTH];
    logic [5:0]  blk_wp;
    logic [5:0]  blk_bp;
    logic [5:0]  blk_fp;
    logic        blk_push;
    logic        blk_pop;
    logic        blk_empty;

    // Wide-row fetch
    logic [1:0]  fetch_pair;
    logic [1:0]  fetch_last_pair;
    logic [6:0]  fetch_slot;
    logic        fetch_fire;
    logic [1:0]  outstanding;
    logic [1:0]  outstanding_next;
    logic        draining;

    // Wide-row data, rows 0 to 5 of both columns
    logic [383:0] data_mem [DATA_DEPTH];
    logic [1:0]   data_wp;
    logic [1:0]   data_rp;
    logic [1:0]   data_count;
    logic         data_push;
    logic         data_pop;

    // Beat builder
    state_t      state;
    logic [7:0]  tag;
    logic [7:0]  col_index;
    logic [3:0]  blk_rows;
    logic [3:0]  blk_cols;
    logic [6:0]  blk_slot;
    logic        blk_last;
    logic [3:0]  value_col;
    logic [1:0]  value_beat;
    logic [1:0]  value_last_beat;
    logic        reset_pending;
    logic        stop_pending;
    logic [63:0] stop_beat;
    logic        beat_ready;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_ok;
    logic        beat_load;
    logic [191:0] value_column;
    logic [63:0]  value_pair;

    // Beat on the wire
    logic        out_valid;
    logic [63:0] out_data;
    logic        out_last;
    logic        out_ok;

    // Store descriptors
    assign col_empty = (col_wp == col_rp);
    assign eg_col_ready = rst_n & ((col_wp - col_rp) != 3'(COL_DEPTH));
    assign col_push = eg_col_valid & eg_col_ready & ~job_stop;

    assign blk_empty = (blk_wp == blk_bp);
    assign eg_blk_ready = rst_n & ((blk_wp - blk_bp) != 6'(BLK_DEPTH));
    assign blk_push = eg_blk_valid & eg_blk_ready & ~job_stop;

    always_ff @(posedge clk) begin
        if (col_push) begin
            col_index_mem[col_wp[1:0]] <= eg_col_index;
            col_blocks_mem[col_wp[1:0]] <= eg_col_blocks;
            col_length_mem[col_wp[1:0]] <= eg_col_length;
        end
        if (blk_push) begin
            blk_row_mem[blk_wp[4:0]] <= eg_blk_row;
            blk_rows_mem[blk_wp[4:0]] <= eg_blk_rows;
            blk_cols_mem[blk_wp[4:0]] <= eg_blk_cols;
            blk_slot_mem[blk_wp[4:0]] <= eg_blk_slot;
            blk_last_mem[blk_wp[4:0]] <= eg_blk_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_stop) begin
            col_wp <= 3'd0;
            col_rp <= 3'd0;
            blk_wp <= 6'd0;
            blk_bp <= 6'd0;
        end
        else begin
            if (col_push)
                col_wp <= col_wp + 3'd1;
            if (col_pop)
                col_rp <= col_rp + 3'd1;
            if (blk_push)
                blk_wp <= blk_wp + 6'd1;
            if (blk_pop)
                blk_bp <= blk_bp + 6'd1;
        end
    end

    // Fetch wide rows ahead while the data buffer has room
    assign fetch_slot = blk_slot_mem[blk_fp[4:0]];
    assign fetch_last_pair = 2'((blk_cols_mem[blk_fp[4:0]] - 4'd1) >> 1);
    assign eg_rd_req = rst_n & ~draining & (blk_fp != blk_wp) &
                       ({1'b0, data_count} + {1'b0, outstanding} < 3'(DATA_DEPTH));
    assign eg_rd_addr = {fetch_slot, 1'b0} + {1'b0, fetch_slot} + {6'd0, fetch_pair};
    assign fetch_fire = eg_rd_req & eg_rd_grant;

    assign outstanding_next = outstanding + {1'b0, fetch_fire} - {1'b0, eg_rd_valid};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blk_fp <= 6'd0;
            fetch_pair <= 2'd0;
            outstanding <= 2'd0;
            draining <= 1'b0;
        end
        else begin
            outstanding <= outstanding_next;
            if (job_stop) begin
                // Discard reads already granted, since their data belongs to the stopped job
                blk_fp <= 6'd0;
                fetch_pair <= 2'd0;
                draining <= (outstanding_next != 2'd0);
            end
            else begin
                if (draining && outstanding_next == 2'd0)
                    draining <= 1'b0;
                if (fetch_fire) begin
                    if (fetch_pair == fetch_last_pair) begin
                        fetch_pair <= 2'd0;
                        blk_fp <= blk_fp + 6'd1;
                    end
                    else begin
                        fetch_pair <= fetch_pair + 2'd1;
                    end
                end
            end
        end
    end

    // Keep rows 0 to 5 of each returned column
    assign data_push = eg_rd_valid & ~draining & ~job_stop;
    assign data_count = data_wp - data_rp;

    always_ff @(posedge clk) begin
        if (data_push)
            data_mem[data_wp[0]] <= {eg_rd_data[447:256], eg_rd_data[191:0]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n || job_stop) begin
            data_wp <= 2'd0;
            data_rp <= 2'd0;
        end
        else begin
            if (data_push)
                data_wp <= data_wp + 2'd1;
            if (data_pop)
                data_rp <= data_rp + 2'd1;
        end
    end

    // Select the value beat
    assign value_column = value_col[0] ? data_mem[data_rp[0]][383:192] : data_mem[data_rp[0]][191:0];
    assign value_last_beat = 2'((blk_rows - 4'd1) >> 1);

    always_comb begin
        case (value_beat)
            2'd0:    value_pair = value_column[63:0];
            2'd1:    value_pair = value_column[127:64];
            default: value_pair = value_column[191:128];
        endcase
        // Zero the odd word past the last row instead of sending slot padding
        if ({value_beat, 1'b1} >= 3'(blk_rows))
            value_pair[63:32] = 32'd0;
    end

    // Build the next beat
    assign beat_ready = ~out_valid | m_axis_tready;

    always_comb begin
        beat_valid = 1'b0;
        beat_data = 64'd0;
        beat_last = 1'b0;
        beat_ok = 1'b0;
        if (reset_pending) begin
            beat_valid = 1'b1;
            beat_data = RESET_BEAT;
            beat_last = 1'b1;
        end
        else if (stop_pending) begin
            beat_valid = 1'b1;
            beat_data = stop_beat;
            beat_last = 1'b1;
        end
        else begin
            case (state)
                WAIT_COLUMN: begin
                    beat_valid = ~col_empty;
                    beat_data = {8'hE0, tag, 4'd0, col_blocks_mem[col_rp[1:0]], 8'd0,
                                 col_length_mem[col_rp[1:0]], 8'd0, col_index_mem[col_rp[1:0]]};
                end
                BLOCK_HEADER: begin
                    beat_valid = ~blk_empty;
                    beat_data = {8'hB0, 4'd0, blk_rows_mem[blk_bp[4:0]], 4'd0, blk_cols_mem[blk_bp[4:0]],
                                 32'd0, blk_row_mem[blk_bp[4:0]]};
                end
                VALUES: begin
                    beat_valid = (data_count != 2'd0);
                    beat_data = value_pair;
                end
                STATUS: begin
                    beat_valid = 1'b1;
                    beat_data = {8'h5E, tag, 8'd0, 32'd0, col_index};
                    beat_last = 1'b1;
                    beat_ok = 1'b1;
                end
                default: ;
            endcase
        end
    end

    // Hold back in the stop cycle so the stop beat follows the beat on the wire
    assign beat_load = beat_valid & beat_ready & ~job_stop;

    assign col_pop = beat_load & ~reset_pending & ~stop_pending & (state == WAIT_COLUMN);
    assign blk_pop = beat_load & ~reset_pending & ~stop_pending & (state == VALUES) &
                     (value_beat == value_last_beat) & (value_col == blk_cols - 4'd1);
    assign data_pop = beat_load & ~reset_pending & ~stop_pending & (state == VALUES) &
                      (value_beat == value_last_beat) & (value_col[0] | (value_col == blk_cols - 4'd1));

    // Walk the packet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= WAIT_COLUMN;
            reset_pending <= 1'b1;
            stop_pending <= 1'b0;
            tag <= 8'd0;
            eg_blk_done <= 1'b0;
        end
        else begin
            eg_blk_done <= 1'b0;

            if (job_start)
                tag <= job_tag;

            if (job_stop) begin
                state <= WAIT_COLUMN;
                stop_pending <= 1'b1;
                stop_beat <= {8'h5E, tag, 4'd0, stop_code, 32'd0, stop_col};
            end
            else if (beat_load && reset_pending) begin
                reset_pending <= 1'b0;
            end
            else if (beat_load && stop_pending) begin
                stop_pending <= 1'b0;
            end
            else if (beat_load) begin
                case (state)
                    WAIT_COLUMN: begin
                        col_index <= col_index_mem[col_rp[1:0]];
                        state <= BLOCK_HEADER;
                    end
                    BLOCK_HEADER: begin
                        blk_rows <= blk_rows_mem[blk_bp[4:0]];
                        blk_cols <= blk_cols_mem[blk_bp[4:0]];
                        blk_slot <= blk_slot_mem[blk_bp[4:0]];
                        blk_last <= blk_last_mem[blk_bp[4:0]];
                        value_col <= 4'd0;
                        value_beat <= 2'd0;
                        state <= VALUES;
                    end
                    VALUES: begin
                        if (value_beat != value_last_beat) begin
                            value_beat <= value_beat + 2'd1;
                        end
                        else begin
                            value_beat <= 2'd0;
                            value_col <= value_col + 4'd1;
                            if (value_col == blk_cols - 4'd1) begin
                                eg_blk_done <= 1'b1;
                                eg_blk_done_slot <= blk_slot;
                                state <= blk_last ? STATUS : BLOCK_HEADER;
                            end
                        end
                    end
                    STATUS: begin
                        state <= WAIT_COLUMN;
                    end
                    default: ;
                endcase
            end
        end
    end

    // Register the beat on the wire
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_ok <= 1'b0;
            eg_col_done <= 1'b0;
        end
        else begin
            eg_col_done <= out_valid & m_axis_tready & out_ok;
            if (beat_load) begin
                out_valid <= 1'b1;
                out_data <= beat_data;
                out_last <= beat_last;
                out_ok <= beat_ok;
            end
            else if (m_axis_tready) begin
                out_valid <= 1'b0;
            end
        end
    end

    assign m_axis_tvalid = out_valid & rst_n;
    assign m_axis_tdata = out_data;
    assign m_axis_tlast = out_last & m_axis_tvalid;

endmodule
