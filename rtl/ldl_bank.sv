// Factor bank interface

module ldl_bank #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst_n,

    output logic [3:0]             bank_req,
    output logic [3:0]             bank_we,
    output logic [3:0][7:0]        bank_addr,
    output logic [3:0][127:0]      bank_wdata,
    input  logic [3:0][127:0]      bank_rdata,

    input  logic                   wr_valid,
    input  logic [7:0]             wr_addr,
    input  logic                   wr_pair,
    input  logic                   wr_rows6,
    input  logic                   wr_pivot,
    input  logic [255:0]           col_data,

    input  logic                   rd_valid,
    input  logic                   rd_wide,
    input  logic [7:0]             rd_addr,
    input  logic                   rd_pair,
    input  logic [1:0]             rd_dest,
    input  logic                   rd_buf,
    output logic                   rd_grant,

    input  logic                   copy_valid,
    input  logic [1:0]             copy_bank,
    input  logic [7:0]             copy_addr,
    input  logic [127:0]           copy_data,

    input  logic                   eg_rd_req,
    input  logic [7:0]             eg_rd_addr,
    output logic                   eg_rd_grant,
    output logic [511:0]           eg_rd_data,
    output logic                   eg_rd_valid,

    input  logic [LANES-1:0][31:0] result_value,
    input  logic [LANES-1:0]       result_col,
    input  logic [LANES-1:0]       result_ucol,
    input  logic [LANES-1:0][2:0]  result_row,
    input  logic [LANES-1:0]       result_pair,
    input  logic [LANES-1:0]       result_ubuf,

    input  logic                   lcol_load,
    input  logic                   lcol_buf,

    input  logic                   op_ptr,
    input  logic                   op_stream_buf,
    input  logic [2:0]             op_stream_index,
    input  logic [LANES-1:0]       op_xsel,
    input  logic [LANES-1:0][1:0]  op_ysel,
    input  logic [LANES-1:0][1:0]  op_zsel,
    input  logic [LANES-1:0][2:0]  op_row,
    input  logic [LANES-1:0][2:0]  op_col,
    output logic [LANES-1:0][31:0] op_x,
    output logic [LANES-1:0][31:0] op_y,
    output logic [LANES-1:0][31:0] op_z,

    input  logic                   lower_buf,
    input  logic [3:0]             lower_index,
    output logic [31:0]            lower_value
);

    localparam logic [31:0] ONE   = 32'h3F80_0000;
    localparam logic [31:0] PZERO = 32'h0000_0000;
    localparam logic [31:0] NZERO = 32'h8000_0000;

    localparam logic [1:0] DEST_XS   = 2'd0;
    localparam logic [1:0] DEST_ZS   = 2'd1;
    localparam logic [1:0] DEST_UCOL = 2'd2;
    localparam logic [1:0] DEST_LCOL = 2'd3;

    localparam logic [1:0] YSEL_LCOL = 2'd1;
    localparam logic [1:0] YSEL_RD   = 2'd2;

    localparam logic [1:0] ZSEL_NZERO = 2'd1;
    localparam logic [1:0] ZSEL_PZERO = 2'd2;

    // Operand registers
    logic [31:0] xs [2][12];
    logic [31:0] zs [2][12];
    logic [31:0] ucol [2][6];
    logic [31:0] lcol [2][6];
    logic [31:0] rd [2];
    logic [31:0] colbuf [2][6];

    logic [3:0] wr_use;
    logic [3:0] rd_use;
    logic [3:0] copy_use;
    logic [3:0] busy_wr;
    logic [3:0] busy_rd;
    logic [3:0] busy_copy;
    logic [3:0] core_sel;
    logic [7:0] core_addr [4];
    logic       copy_grant;

    logic [127:0] col_lower;
    logic [127:0] col_upper;
    logic [127:0] pivot_lower;
    logic [127:0] pivot_upper;

    logic       core_pipe_valid;
    logic       core_pipe_wide;
    logic       core_pipe_pair;
    logic [1:0] core_pipe_dest;
    logic       core_pipe_buf;
    logic [1:0] load_xs;
    logic [1:0] load_zs;
    logic       load_ucol;
    logic       load_lcol;
    logic       load_pair;
    logic       load_buf;
    logic       eg_pipe_valid [2];

    logic [31:0] read_word [4][4];
    logic [31:0] column_word [6];

    // Bank use of each request
    always_comb begin
        wr_use = 4'b0000;
        if (wr_valid) begin
            wr_use[{wr_pair, 1'b0}] = 1'b1;
            wr_use[{wr_pair, 1'b1}] = wr_rows6 | wr_pivot;
        end

        rd_use = 4'b0000;
        if (rd_valid) begin
            if (rd_wide) begin
                rd_use = 4'b1111;
            end
            else begin
                rd_use[{rd_pair, 1'b0}] = 1'b1;
                rd_use[{rd_pair, 1'b1}] = 1'b1;
            end
        end

        copy_use = 4'b0000;
        if (copy_valid)
            copy_use[copy_bank] = 1'b1;
    end

    // Arbitrate by priority (core writes, core reads, copy, egress)
    assign rd_grant = rd_valid & ~|(rd_use & wr_use);
    assign busy_wr = wr_use;
    assign busy_rd = busy_wr | (rd_grant ? rd_use : 4'b0000);
    assign copy_grant = copy_valid & ~|(copy_use & busy_rd);
    assign busy_copy = busy_rd | (copy_grant ? copy_use : 4'b0000);
    assign eg_rd_grant = eg_rd_req & ~|busy_copy;

    // Form the column write words
    always_comb begin
        col_lower = {colbuf[wr_pair][3], colbuf[wr_pair][2], colbuf[wr_pair][1], colbuf[wr_pair][0]};
        if (!wr_rows6)
            col_lower[127:96] = PZERO;
        col_upper = {PZERO, PZERO, colbuf[wr_pair][5], colbuf[wr_pair][4]};
        pivot_lower = col_data[127:0];
        pivot_upper = col_data[255:128];
    end

    // Drive the bank wrappers
    // Keep the egress address behind a single mux, because it arrives late from the egress.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            core_sel[b] = wr_use[b] | (rd_grant & rd_use[b]) | (copy_grant & copy_use[b]);
            if (wr_use[b])
                core_addr[b] = wr_addr;
            else if (rd_grant && rd_use[b])
                core_addr[b] = rd_addr;
            else
                core_addr[b] = copy_addr;

            bank_req[b] = core_sel[b] | eg_rd_grant;
            bank_we[b] = wr_use[b] | (copy_grant & copy_use[b]);
            bank_addr[b] = core_sel[b] ? core_addr[b] : eg_rd_addr;
            if (!wr_use[b])
                bank_wdata[b] = copy_data;
            else if (b[0])
                bank_wdata[b] = wr_pivot ? pivot_upper : col_upper;
            else
                bank_wdata[b] = wr_pivot ? pivot_lower : col_lower;
        end
    end

    // Follow each read to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_pipe_valid <= 1'b0;
            eg_pipe_valid[0] <= 1'b0;
            eg_pipe_valid[1] <= 1'b0;
            load_xs <= 2'b00;
            load_zs <= 2'b00;
            load_ucol <= 1'b0;
            load_lcol <= 1'b0;
        end
        else begin
            core_pipe_valid <= rd_grant;
            eg_pipe_valid[0] <= eg_rd_grant;
            eg_pipe_valid[1] <= eg_pipe_valid[0];

            // Decode the destination a cycle ahead of the data
            load_xs[0] <= core_pipe_valid & core_pipe_wide & (core_pipe_dest == DEST_XS) & ~core_pipe_buf;
            load_xs[1] <= core_pipe_valid & core_pipe_wide & (core_pipe_dest == DEST_XS) & core_pipe_buf;
            load_zs[0] <= core_pipe_valid & core_pipe_wide & (core_pipe_dest == DEST_ZS) & ~core_pipe_buf;
            load_zs[1] <= core_pipe_valid & core_pipe_wide & (core_pipe_dest == DEST_ZS) & core_pipe_buf;
            load_ucol <= core_pipe_valid & ~core_pipe_wide & (core_pipe_dest == DEST_UCOL);
            load_lcol <= core_pipe_valid & ~core_pipe_wide & (core_pipe_dest == DEST_LCOL);
        end
        core_pipe_wide <= rd_wide;
        core_pipe_pair <= rd_pair;
        core_pipe_dest <= rd_dest;
        core_pipe_buf <= rd_buf;
        load_pair <= core_pipe_pair;
        load_buf <= core_pipe_buf;
    end

    assign eg_rd_data = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
    assign eg_rd_valid = eg_pipe_valid[1];

    // Split the read words into values
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int v = 0; v < 4; v++) begin
                read_word[b][v] = bank_rdata[b][32 * v +: 32];
            end
        end
        for (int r = 0; r < 6; r++) begin
            if (r < 4)
                column_word[r] = read_word[{load_pair, 1'b0}][r];
            else
                column_word[r] = read_word[{load_pair, 1'b1}][r - 4];
        end
    end

    // Load the entry streams and the column registers
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            for (int o = 0; o < 12; o++) begin
                if (load_xs[b])
                    xs[b][o] <= read_word[2 * (o / 6) + (o % 6) / 4][(o % 6) % 4];
                if (load_zs[b])
                    zs[b][o] <= read_word[2 * (o / 6) + (o % 6) / 4][(o % 6) % 4];
            end
        end

        // Hold U negated, since every op that reads it needs -U
        if (load_ucol) begin
            for (int r = 0; r < 6; r++) begin
                ucol[load_buf][r] <= {~column_word[r][31], column_word[r][30:0]};
            end
        end
        else begin
            for (int l = 0; l < LANES; l++) begin
                if (result_ucol[l])
                    ucol[result_ubuf[l]][result_row[l]] <= {~result_value[l][31], result_value[l][30:0]};
            end
        end

        if (load_lcol) begin
            for (int r = 0; r < 6; r++) begin
                lcol[load_buf][r] <= column_word[r];
            end
        end
        else if (lcol_load) begin
            for (int r = 0; r < 6; r++) begin
                lcol[lcol_buf][r] <= col_data[32 * r +: 32];
            end
            rd[lcol_buf] <= col_data[6 * 32 +: 32];
        end
    end

    // Collect lane results by column
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (result_col[l])
                colbuf[result_pair[l]][result_row[l]] <= result_value[l];
        end
    end

    // Select the lane operands
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            if (op_xsel[l])
                op_x[l] = ucol[op_ptr][op_row[l]];
            else
                op_x[l] = xs[op_stream_buf][int'(op_stream_index) * LANES + l];

            case (op_ysel[l])
                YSEL_LCOL: op_y[l] = lcol[op_ptr][op_col[l]];
                YSEL_RD:   op_y[l] = rd[op_ptr];
                default:   op_y[l] = ONE;
            endcase

            case (op_zsel[l])
                ZSEL_NZERO: op_z[l] = NZERO;
                ZSEL_PZERO: op_z[l] = PZERO;
                default:    op_z[l] = zs[op_stream_buf][int'(op_stream_index) * LANES + l];
            endcase
        end
    end

    assign lower_value = xs[lower_buf][lower_index];

endmodule
