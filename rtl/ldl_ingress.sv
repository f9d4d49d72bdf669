// Ingress stream parser and staging

module ldl_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_both_n,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic        job_start,
    input  logic [7:0]  job_tag,
    input  logic [8:0]  job_cols,
    input  logic        job_stop,
    output logic        start_taken,

    output logic [1:0]  buf_ready,
    output logic [8:0]  buf_beats0,
    output logic [8:0]  buf_beats1,
    input  logic        buf_release,
    input  logic        buf_release_idx,

    input  logic        st_rd_req,
    input  logic        st_rd_buf,
    input  logic [7:0]  st_rd_addr,
    output logic [63:0] st_rd_data,

    output logic        stage_overflow,

    output logic        stage0_req,
    output logic        stage0_we,
    output logic [7:0]  stage0_addr,
    output logic [63:0] stage0_wdata,
    input  logic [63:0] stage0_rdata,
    output logic        stage1_req,
    output logic        stage1_we,
    output logic [7:0]  stage1_addr,
    output logic [63:0] stage1_wdata,
    input  logic [63:0] stage1_rdata
);

    localparam logic [15:0] START_CODE = 16'h5354;
    localparam logic [8:0]  STAGE_BEATS = 9'd256;

    typedef enum logic [1:0] {
        IDLE,
        SEEK,
        STAGE,
        HALT
    } state_t;

    state_t      state;
    logic [7:0]  tag;
    logic [8:0]  cols;
    logic [8:0]  packets;
    logic [8:0]  beat_count;
    logic        target;
    logic        beat_fire;
    logic        start_code;
    logic        start_match;
    logic        start_fire;
    logic        boundary;
    logic [1:0]  start_count;

    logic        write_valid;
    logic        write_buf;
    logic        write_last;
    logic [7:0]  write_addr;
    logic [8:0]  write_beats;
    logic [63:0] write_data;

    logic        read_pending;
    logic        read_pending_buf;
    logic        read_sel;

    // Apply the ready rules
    always_comb begin
        case (state)
            SEEK:    s_axis_tready = rst_n;
            STAGE:   s_axis_tready = rst_n & ~buf_ready[target];
            default: s_axis_tready = 1'b0;
        endcase
    end

    assign beat_fire = s_axis_tvalid & s_axis_tready;
    assign start_code = (s_axis_tdata[63:48] == START_CODE);
    assign start_match = boundary & start_code & (s_axis_tdata[47:40] == tag);
    assign start_fire = beat_fire & (state == SEEK) & start_match & ~job_start & ~job_stop;

    // Track packet boundaries over every beat taken
    // The place in the stream survives a stop and a core reset, because the beats of a stopped
    // job still wait on the stream; only a reset of both domains starts the stream anew.
    always_ff @(posedge clk) begin
        if (!rst_both_n)
            boundary <= 1'b1;
        else if (beat_fire)
            boundary <= s_axis_tlast | (boundary & start_code);
    end

    // Report a taken start beat for two cycles, so that clk_cfg samples it once
    always_ff @(posedge clk) begin
        if (!rst_n)
            start_count <= 2'd0;
        else if (start_fire)
            start_count <= 2'd2;
        else if (start_count != 2'd0)
            start_count <= start_count - 2'd1;
    end

    assign start_taken = (start_count != 2'd0);

    // Parse the stream
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            tag <= 8'd0;
            cols <= 9'd0;
            packets <= 9'd0;
            beat_count <= 9'd0;
            target <= 1'b0;
            write_valid <= 1'b0;
            stage_overflow <= 1'b0;
        end
        else begin
            write_valid <= 1'b0;
            stage_overflow <= 1'b0;

            if (job_start) begin
                state <= SEEK;
                tag <= job_tag;
                cols <= job_cols;
                packets <= 9'd0;
                beat_count <= 9'd0;
                target <= 1'b0;
            end
            else if (job_stop) begin
                state <= IDLE;
            end
            else if (beat_fire && state == SEEK) begin
                if (start_match)
                    state <= (cols == 9'd0) ? HALT : STAGE;
            end
            else if (beat_fire && state == STAGE) begin
                if (beat_count == STAGE_BEATS) begin
                    // Drop the 257th beat and wait for the stop
                    stage_overflow <= 1'b1;
                    state <= HALT;
                end
                else begin
                    write_valid <= 1'b1;
                    write_buf <= target;
                    write_addr <= beat_count[7:0];
                    write_data <= s_axis_tdata;
                    write_last <= s_axis_tlast;
                    write_beats <= beat_count + 9'd1;
                    if (s_axis_tlast) begin
                        beat_count <= 9'd0;
                        target <= ~target;
                        packets <= packets + 9'd1;
                        if (packets + 9'd1 == cols)
                            state <= HALT;
                    end
                    else begin
                        beat_count <= beat_count + 9'd1;
                    end
                end
            end
        end
    end

    // Mark a buffer ready once its last write is in the macro
    always_ff @(posedge clk) begin
        if (!rst_n || job_start || job_stop) begin
            buf_ready <= 2'b00;
        end
        else begin
            if (buf_release)
                buf_ready[buf_release_idx] <= 1'b0;
            if (write_valid && write_last)
                buf_ready[write_buf] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid && write_last && !write_buf)
            buf_beats0 <= write_beats;
        if (write_valid && write_last && write_buf)
            buf_beats1 <= write_beats;
    end

    // Share each staging port between write and read
    assign stage0_req = (write_valid & ~write_buf) | (st_rd_req & ~st_rd_buf);
    assign stage0_we = write_valid & ~write_buf;
    assign stage0_addr = stage0_we ? write_addr : st_rd_addr;
    assign stage0_wdata = write_data;

    assign stage1_req = (write_valid & write_buf) | (st_rd_req & st_rd_buf);
    assign stage1_we = write_valid & write_buf;
    assign stage1_addr = stage1_we ? write_addr : st_rd_addr;
    assign stage1_wdata = write_data;

    // Follow the read to its data, and hold the select like the wrappers hold data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end
        else begin
            read_pending <= st_rd_req;
        end
        if (st_rd_req)
            read_pending_buf <= st_rd_buf;
        if (read_pending)
            read_sel <= read_pending_buf;
    end

    assign st_rd_data = read_sel ? stage1_rdata : stage0_rdata;

endmodule
