// Control and status registers

module ldl_csr #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    // Only the low nine data bits are stored, and byte strobes are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    output logic        cmd_start,
    output logic        cmd_abort,
    output logic [7:0]  job_tag,
    output logic [8:0]  job_cols,
    output logic [7:0]  job_live,
    output logic [8:0]  job_stage,

    input  logic        core_rst_n,
    input  logic        evt_done,
    input  logic        evt_stop,
    input  logic        evt_start,
    input  logic [3:0]  stop_code,
    input  logic [7:0]  err_col,
    input  logic [8:0]  cols_done
);

    localparam logic [11:0] ADDR_ID        = 12'h000;
    localparam logic [11:0] ADDR_CTRL      = 12'h004;
    localparam logic [11:0] ADDR_STATUS    = 12'h008;
    localparam logic [11:0] ADDR_CLEAR     = 12'h00C;
    localparam logic [11:0] ADDR_JOB_TAG   = 12'h010;
    localparam logic [11:0] ADDR_JOB_COLS  = 12'h014;
    localparam logic [11:0] ADDR_JOB_LIVE  = 12'h018;
    localparam logic [11:0] ADDR_JOB_STAGE = 12'h01C;
    localparam logic [11:0] ADDR_COLS_DONE = 12'h020;
    localparam logic [11:0] ADDR_ERR_COL   = 12'h024;
    localparam logic [11:0] ADDR_LIMITS    = 12'h028;

    // The ID's low byte is the metal revision. Each of its bits comes from a pair of tie cells
    // that the layout keeps, so that a metal-only change can set it (ldl_rev_bit).
    localparam logic [23:0] ID_BASE      = 24'h4C_444C;
    localparam logic [7:0]  ID_REVISION  = 8'h03;
    localparam logic [31:0] LIMITS_VALUE = {7'd0, 9'd256, 8'd0, 8'd85};

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [3:0] REFUSE_NONE  = 4'd0;
    localparam logic [3:0] REFUSE_RESET = 4'd1;
    localparam logic [3:0] REFUSE_BUSY  = 4'd2;
    localparam logic [3:0] REFUSE_COLS  = 4'd3;
    localparam logic [3:0] REFUSE_LIVE  = 4'd4;
    localparam logic [3:0] REFUSE_STAGE = 4'd5;
    localparam logic [3:0] REFUSE_TAG   = 4'd6;

    localparam logic [3:0] LANES_FIELD = 4'(LANES);

    logic        aw_held;
    logic [11:0] aw_addr;
    logic        w_held;
    logic [8:0]  w_data;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;

    logic        irq_en;
    logic        busy;
    logic        done;
    logic        error;
    logic        start_err;
    logic [3:0]  err_code;
    logic [3:0]  refuse_code;
    logic        stopped_valid;
    logic [7:0]  stopped_tag;
    logic [255:0] stopped_tags;
    logic        start_pulse;
    logic        abort_pulse;
    logic        irq_reg;
    logic [7:0]  id_revision;

    logic        core_in_reset;
    logic        write_fire;
    logic        read_fire;
    logic        job_reg_addr;
    logic        known_addr;
    logic        ctrl_abort;
    logic        ctrl_start;
    logic [3:0]  start_check;
    logic        start_accept;
    logic        start_refuse;
    logic        job_reg_refuse;
    logic        job_reg_write;
    logic        clear_write;
    logic        done_event;
    logic        stop_event;
    logic        start_seen;
    logic        job_stopped;
    logic [31:0] status_word;
    logic [31:0] read_word;
    logic        read_known;

    assign core_in_reset = ~core_rst_n;

    // Gate the handshakes with reset
    assign s_axil_awready = rst_n & ~aw_held;
    assign s_axil_wready = rst_n & ~w_held;
    assign s_axil_bvalid = rst_n & bvalid;
    assign s_axil_bresp = bresp;
    assign s_axil_arready = rst_n & ~rvalid;
    assign s_axil_rvalid = rst_n & rvalid;
    assign s_axil_rresp = rresp;
    assign s_axil_rdata = rdata;

    assign write_fire = aw_held & w_held & ~bvalid;
    assign read_fire = s_axil_arvalid & s_axil_arready;

    // Decode the held write
    assign job_reg_addr = (aw_addr == ADDR_JOB_TAG) | (aw_addr == ADDR_JOB_COLS) |
                          (aw_addr == ADDR_JOB_LIVE) | (aw_addr == ADDR_JOB_STAGE);
    assign known_addr = job_reg_addr | (aw_addr == ADDR_ID) | (aw_addr == ADDR_CTRL) |
                        (aw_addr == ADDR_STATUS) | (aw_addr == ADDR_CLEAR) |
                        (aw_addr == ADDR_COLS_DONE) | (aw_addr == ADDR_ERR_COL) |
                        (aw_addr == ADDR_LIMITS);

    // Take ABORT over START when both are written
    assign ctrl_abort = (aw_addr == ADDR_CTRL) & w_data[1];
    assign ctrl_start = (aw_addr == ADDR_CTRL) & w_data[0] & ~w_data[1];

    // Check START in refusal-code order
    always_comb begin
        if (core_in_reset)
            start_check = REFUSE_RESET;
        else if (busy)
            start_check = REFUSE_BUSY;
        else if ((job_cols == 9'd0) || (job_cols > 9'd256))
            start_check = REFUSE_COLS;
        else if (job_live > 8'd85)
            start_check = REFUSE_LIVE;
        else if (job_stage > 9'd256)
            start_check = REFUSE_STAGE;
        else if ((stopped_valid && (job_tag == stopped_tag)) || stopped_tags[job_tag])
            start_check = REFUSE_TAG;
        else
            start_check = REFUSE_NONE;
    end

    assign start_accept = write_fire & ctrl_start & (start_check == REFUSE_NONE);
    assign start_refuse = write_fire & ctrl_start & (start_check != REFUSE_NONE);
    assign job_reg_refuse = busy | core_in_reset;
    assign job_reg_write = write_fire & job_reg_addr & ~job_reg_refuse;
    assign clear_write = write_fire & (aw_addr == ADDR_CLEAR);

    // Accept only events of a job this block started
    assign done_event = evt_done & busy & core_rst_n;
    assign stop_event = evt_stop & busy & core_rst_n;
    assign start_seen = evt_start & core_rst_n;
    assign job_stopped = busy & (core_in_reset | stop_event);

    // Capture write address and data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
        end
        else begin
            if (s_axil_awvalid && s_axil_awready) begin
                aw_held <= 1'b1;
                aw_addr <= s_axil_awaddr;
            end
            else if (write_fire) begin
                aw_held <= 1'b0;
            end

            if (s_axil_wvalid && s_axil_wready) begin
                w_held <= 1'b1;
                w_data <= s_axil_wdata[8:0];
            end
            else if (write_fire) begin
                w_held <= 1'b0;
            end
        end
    end

    // Answer the write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bvalid <= 1'b0;
            bresp <= RESP_OKAY;
        end
        else if (write_fire) begin
            bvalid <= 1'b1;
            if (!known_addr)
                bresp <= RESP_DECERR;
            else if (start_refuse || (job_reg_addr && job_reg_refuse))
                bresp <= RESP_SLVERR;
            else
                bresp <= RESP_OKAY;
        end
        else if (s_axil_bready) begin
            bvalid <= 1'b0;
        end
    end

    // Write the job registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_tag <= 8'd0;
            job_cols <= 9'd0;
            job_live <= 8'd0;
            job_stage <= 9'd0;
        end
        else if (job_reg_write) begin
            case (aw_addr)
                ADDR_JOB_TAG:   job_tag <= w_data[7:0];
                ADDR_JOB_COLS:  job_cols <= w_data[8:0];
                ADDR_JOB_LIVE:  job_live <= w_data[7:0];
                ADDR_JOB_STAGE: job_stage <= w_data[8:0];
                default: ;
            endcase
        end
    end

    // Issue commands for one cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_en <= 1'b0;
            start_pulse <= 1'b0;
            abort_pulse <= 1'b0;
        end
        else begin
            start_pulse <= start_accept;
            abort_pulse <= write_fire & ctrl_abort;
            if (write_fire && (aw_addr == ADDR_CTRL) && !start_refuse)
                irq_en <= w_data[2];
        end
    end

    assign cmd_start = start_pulse & rst_n;
    assign cmd_abort = abort_pulse & rst_n;

    // Track the job
    always_ff @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else if (start_accept)
            busy <= 1'b1;
        else if (job_stopped || done_event)
            busy <= 1'b0;
    end

    // Record the last stopped tag
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stopped_valid <= 1'b0;
            stopped_tag <= 8'd0;
        end
        else if (job_stopped) begin
            stopped_valid <= 1'b1;
            stopped_tag <= job_tag;
        end
    end

    // Record every tag stopped since the last start beat
    // The streams of stopped jobs can still wait on the ingress, each with its start beat, so
    // their tags stay refused until the ingress takes a later start beat and has passed them.
    always_ff @(posedge clk) begin
        if (!rst_n)
            stopped_tags <= '0;
        else if (start_seen || job_stopped)
            stopped_tags <= (stopped_tags & {256{~start_seen}}) | ({255'd0, job_stopped} << job_tag);
    end

    // Set sticky flags, an event beating a CLEAR of its bit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            error <= 1'b0;
            err_code <= 4'd0;
            start_err <= 1'b0;
            refuse_code <= REFUSE_NONE;
        end
        else begin
            if (done_event)
                done <= 1'b1;
            else if (clear_write && w_data[1])
                done <= 1'b0;

            if (stop_event) begin
                error <= 1'b1;
                err_code <= stop_code;
            end
            else if (clear_write && w_data[2]) begin
                error <= 1'b0;
                err_code <= 4'd0;
            end

            if (start_refuse) begin
                start_err <= 1'b1;
                refuse_code <= start_check;
            end
            else if (clear_write && w_data[4]) begin
                start_err <= 1'b0;
                refuse_code <= REFUSE_NONE;
            end
        end
    end

    // Register the interrupt
    always_ff @(posedge clk) begin
        if (!rst_n)
            irq_reg <= 1'b0;
        else
            irq_reg <= irq_en & (done | error | start_err);
    end

    assign irq = irq_reg & rst_n;

    // Revision bits, one pair of tie cells each
    for (genvar rev = 0; rev < 8; rev++) begin : g_rev
        ldl_rev_bit #(
            .VALUE (ID_REVISION[rev])
        ) u_rev_bit (
            .bit_out (id_revision[rev])
        );
    end

    // Select the read data
    assign status_word = {12'd0, LANES_FIELD, refuse_code, err_code, 3'd0,
                          start_err, core_in_reset, error, done, busy};

    always_comb begin
        read_known = 1'b1;
        case (s_axil_araddr)
            ADDR_ID:        read_word = {ID_BASE, id_revision};
            ADDR_CTRL:      read_word = {29'd0, irq_en, 2'd0};
            ADDR_STATUS:    read_word = status_word;
            ADDR_CLEAR:     read_word = 32'd0;
            ADDR_JOB_TAG:   read_word = {24'd0, job_tag};
            ADDR_JOB_COLS:  read_word = {23'd0, job_cols};
            ADDR_JOB_LIVE:  read_word = {24'd0, job_live};
            ADDR_JOB_STAGE: read_word = {23'd0, job_stage};
            ADDR_COLS_DONE: read_word = {23'd0, cols_done};
            ADDR_ERR_COL:   read_word = {24'd0, err_col};
            ADDR_LIMITS:    read_word = LIMITS_VALUE;
            default: begin
                read_word = 32'd0;
                read_known = 1'b0;
            end
        endcase
    end

    // Answer the read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rvalid <= 1'b0;
            rresp <= RESP_OKAY;
            rdata <= 32'd0;
        end
        else if (read_fire) begin
            rvalid <= 1'b1;
            rdata <= read_word;
            rresp <= read_known ? RESP_OKAY : RESP_DECERR;
        end
        else if (s_axil_rready) begin
            rvalid <= 1'b0;
        end
    end

endmodule
