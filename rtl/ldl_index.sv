// Slot map, allocator and structure walk

module ldl_index (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [7:0]  current_col,

    output logic        index_req,
    output logic        index_we,
    output logic [7:0]  index_addr,
    output logic [31:0] index_wdata,
    input  logic [31:0] index_rdata,

    input  logic        word_valid,
    input  logic [3:0]  word_index,
    input  logic [31:0] word_data,

    input  logic        alloc_req,
    input  logic        alloc_diag,
    input  logic [3:0]  alloc_block,
    output logic        alloc_ack,
    output logic [6:0]  alloc_slot,

    input  logic        setup_req,
    input  logic        setup_diag,
    input  logic [3:0]  setup_block,
    input  logic [7:0]  setup_row,
    output logic        setup_ack,
    output logic        setup_hit,
    output logic [6:0]  setup_target_slot,
    output logic [6:0]  setup_u_slot,
    output logic [6:0]  setup_l_slot,

    input  logic        release_valid,
    input  logic [6:0]  release_slot,

    input  logic        walk_start,
    input  logic [3:0]  walk_count,
    output logic        walk_ok,
    output logic        walk_leftover,
    output logic        walk_done,

    output logic        update_valid,
    input  logic        update_ready,
    output logic        update_rows6,
    output logic        update_cols6,
    output logic [6:0]  update_u_slot,
    output logic [6:0]  update_target_slot,
    output logic [6:0]  update_l_slot,
    output logic        update_new,
    output logic        update_last,

    input  logic        updates_done,

    input  logic        push_start,
    input  logic [3:0]  push_count,
    input  logic        push_wide,
    input  logic [15:0] push_length,
    output logic        push_busy,

    output logic        eg_col_valid,
    input  logic        eg_col_ready,
    output logic [7:0]  eg_col_index,
    output logic [3:0]  eg_col_blocks,
    output logic [15:0] eg_col_length,
    output logic        eg_blk_valid,
    input  logic        eg_blk_ready,
    output logic [7:0]  eg_blk_row,
    output logic [3:0]  eg_blk_rows,
    output logic [3:0]  eg_blk_cols,
    output logic [6:0]  eg_blk_slot,
    output logic        eg_blk_last,
    input  logic        eg_blk_done,
    input  logic [6:0]  eg_blk_done_slot,

    output logic        overflow
);

    localparam int SLOTS = 85;

    // Slot holds for the current supernode, its egress and a live target
    logic [SLOTS-1:0] hold_cur;
    logic [SLOTS-1:0] hold_eg;
    logic [SLOTS-1:0] hold_tgt;
    logic [7:0]       key_i [SLOTS];
    logic [7:0]       key_k [SLOTS];

    logic       key_write;
    logic [6:0] key_write_slot;
    logic [6:0] diag_slot;
    logic [6:0] u_slot [12];
    logic [6:0] l_slot [12];

    logic [SLOTS-1:0] free_vec;
    logic             free_any;
    logic [6:0]       free_idx;
    logic             wait_any;
    logic             stale;
    logic             changed;
    logic             changed_q;
    logic             event_alloc;
    logic             event_alloc_current;
    logic             event_alloc_egress;
    logic [6:0]       event_alloc_slot;
    logic             event_take;
    logic [6:0]       event_take_slot;
    logic             event_release;
    logic [6:0]       event_release_slot;
    logic             event_updates_done;
    logic             event_egress;
    logic [6:0]       event_egress_slot;
    logic             alloc_ready;
    logic             alloc_fail;

    logic             cam_go;
    logic [7:0]       cam_key_i;
    logic [7:0]       cam_key_k;
    logic             cam_konly;
    logic [7:0]       key_i_q;
    logic [7:0]       key_k_q;
    logic             konly_q;
    logic [SLOTS-1:0] hit_vec;
    logic             hit_stage0;
    logic             hit_stage1;
    logic             hit_stage2;
    logic             hit_any;
    logic [6:0]       hit_idx;

    function automatic logic [6:0] lowest(input logic [SLOTS-1:0] vector);
        lowest = 7'd0;
        for (int n = SLOTS - 1; n >= 0; n--) begin
            if (vector[n])
                lowest = 7'(n);
        end
    endfunction

    // ------------------------------------------------------------------
    // Allocator
    // ------------------------------------------------------------------

    assign free_vec = ~(hold_cur | hold_eg | hold_tgt);

    // Register the encoders; a decision waits until they reflect every change
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_any <= 1'b0;
            free_idx <= 7'd0;
            wait_any <= 1'b0;
        end
        else begin
            free_any <= |free_vec;
            free_idx <= lowest(free_vec);
            wait_any <= |(hold_eg & ~hold_cur);
        end
    end

    assign alloc_ready = free_any & ~stale & ~changed_q;
    assign alloc_fail = ~free_any & ~wait_any & ~stale & ~changed_q;

    // ------------------------------------------------------------------
    // Target map
    // ------------------------------------------------------------------

    // Register the key, compare every entry, then encode the hit
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            hit_stage0 <= 1'b0;
            hit_stage1 <= 1'b0;
            hit_stage2 <= 1'b0;
        end
        else begin
            hit_stage0 <= cam_go;
            hit_stage1 <= hit_stage0;
            hit_stage2 <= hit_stage1;
        end
        key_i_q <= cam_key_i;
        key_k_q <= cam_key_k;
        konly_q <= cam_konly;
        for (int n = 0; n < SLOTS; n++) begin
            hit_vec[n] <= hold_tgt[n] & (key_k[n] == key_k_q) & (konly_q | (key_i[n] == key_i_q));
        end
        hit_any <= |hit_vec;
        hit_idx <= lowest(hit_vec);
    end

    // ------------------------------------------------------------------
    // Setup of the diagonal and of each block's L slot
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        SETUP_IDLE,
        SETUP_LOOK,
        SETUP_ALLOC
    } setup_state_t;

    setup_state_t  setup_state;
    logic       setup_is_diag;
    logic [3:0] setup_block_held;
    logic       setup_grant;
    logic       setup_take;

    // ------------------------------------------------------------------
    // Copy allocation
    // ------------------------------------------------------------------

    logic       alloc_pending;
    logic       alloc_is_diag;
    logic [3:0] alloc_block_held;
    logic       alloc_grant;

    // ------------------------------------------------------------------
    // Structure walk
    // ------------------------------------------------------------------

    typedef enum logic [3:0] {
        WALK_IDLE,
        WALK_CHECK,
        WALK_READ_K,
        WALK_WAIT_K,
        WALK_READ_I,
        WALK_WAIT_I,
        WALK_LOOK,
        WALK_ALLOC,
        WALK_PUSH
    } walk_state_t;

    walk_state_t  walk_state;
    logic [3:0] walk_blocks;
    logic [3:0] walk_k;
    logic [3:0] walk_i;
    logic [7:0] row_k;
    logic       size6_k;
    logic [7:0] row_i;
    logic       size6_i;
    logic [6:0] walk_target_slot;
    logic       walk_new;
    logic       walk_grant;
    logic       walk_wait;
    logic       walk_read;
    logic       walk_read_grant;

    logic       fifo_valid [2];
    logic [24:0] fifo_data [2];
    logic       fifo_push;
    logic       fifo_pop;
    logic [24:0] fifo_in;

    // ------------------------------------------------------------------
    // Egress descriptors
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        PUSH_IDLE,
        PUSH_COL,
        PUSH_DIAG,
        PUSH_READ,
        PUSH_WAIT1,
        PUSH_WAIT2,
        PUSH_BLOCK
    } push_state_t;

    push_state_t   push_state;
    logic [7:0]  push_col;
    logic [3:0]  push_blocks;
    logic [3:0]  push_block;
    logic        push_width6;
    logic [15:0] push_len;
    logic [6:0]  push_diag_slot;
    logic [7:0]  push_row;
    logic [3:0]  push_size;
    logic        push_read;
    logic        push_read_grant;

    // Structure words carry no fields in bits 23:8
    logic unused_word_bits;
    assign unused_word_bits = ^index_rdata[23:8];

    // Share the index SRAM by priority (copy writes, walk, egress descriptors)
    assign walk_read = (walk_state == WALK_READ_K) | (walk_state == WALK_READ_I);
    assign push_read = (push_state == PUSH_READ);
    assign walk_read_grant = walk_read & ~word_valid;
    assign push_read_grant = push_read & ~word_valid & ~walk_read;

    always_comb begin
        index_req = word_valid | walk_read | push_read;
        index_we = word_valid;
        index_wdata = word_data;
        if (word_valid)
            index_addr = {current_col[0], 3'b000, word_index};
        else if (walk_read)
            index_addr = {current_col[0], 3'b000, (walk_state == WALK_READ_K) ? walk_k : walk_i};
        else
            index_addr = {push_col[0], 3'b000, push_block};
    end

    // Grant allocations to one requester at a time
    assign alloc_grant = alloc_pending & alloc_ready;
    assign setup_grant = (setup_state == SETUP_ALLOC) & ~alloc_pending & alloc_ready;
    assign walk_grant = (walk_state == WALK_ALLOC) & ~alloc_pending & (setup_state != SETUP_ALLOC) & alloc_ready;
    assign setup_take = (setup_state == SETUP_LOOK) & hit_stage2 & ~setup_is_diag & hit_any;

    // Register every hold change, then apply it a cycle later
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            event_alloc <= 1'b0;
            event_take <= 1'b0;
            event_release <= 1'b0;
            event_updates_done <= 1'b0;
            event_egress <= 1'b0;
        end
        else begin
            event_alloc <= alloc_grant | setup_grant | walk_grant;
            event_take <= setup_take;
            event_release <= release_valid;
            event_updates_done <= updates_done;
            event_egress <= eg_blk_done;
        end
        event_alloc_slot <= free_idx;
        event_alloc_current <= alloc_grant | setup_grant;
        event_alloc_egress <= (alloc_grant & alloc_is_diag) | setup_grant;
        event_take_slot <= hit_idx;
        event_release_slot <= release_slot;
        event_egress_slot <= eg_blk_done_slot;
    end

    assign changed = alloc_grant | setup_grant | walk_grant | setup_take | release_valid | updates_done | eg_blk_done;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            hold_cur <= '0;
            hold_eg <= '0;
            hold_tgt <= '0;
            changed_q <= 1'b1;
            stale <= 1'b1;
        end
        else begin
            changed_q <= changed;
            stale <= changed | changed_q;

            if (event_updates_done)
                hold_cur <= '0;
            if (event_egress)
                hold_eg[event_egress_slot] <= 1'b0;
            if (event_release)
                hold_tgt[event_release_slot] <= 1'b0;
            if (event_alloc) begin
                hold_cur[event_alloc_slot] <= event_alloc_current;
                hold_eg[event_alloc_slot] <= event_alloc_egress;
                hold_tgt[event_alloc_slot] <= ~event_alloc_current;
            end
            if (event_take) begin
                hold_tgt[event_take_slot] <= 1'b0;
                hold_cur[event_take_slot] <= 1'b1;
                hold_eg[event_take_slot] <= 1'b1;
            end
        end
    end

    // Write a new target's key one cycle after its grant, before any lookup can use it
    always_ff @(posedge clk) begin
        if (!rst_n || clear)
            key_write <= 1'b0;
        else
            key_write <= walk_grant;
        key_write_slot <= free_idx;
    end

    // Record the keys and the supernode's slots
    always_ff @(posedge clk) begin
        if (key_write) begin
            key_i[key_write_slot] <= row_i;
            key_k[key_write_slot] <= row_k;
        end
        if (alloc_grant) begin
            if (alloc_is_diag)
                diag_slot <= free_idx;
            else
                u_slot[alloc_block_held] <= free_idx;
        end
        if (setup_grant)
            l_slot[setup_block_held] <= free_idx;
        if (setup_take)
            l_slot[setup_block_held] <= hit_idx;
    end

    // Take copy allocations
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            alloc_pending <= 1'b0;
            alloc_ack <= 1'b0;
        end
        else begin
            alloc_ack <= alloc_grant;
            if (alloc_req) begin
                alloc_pending <= 1'b1;
                alloc_is_diag <= alloc_diag;
                alloc_block_held <= alloc_block;
            end
            else if (alloc_grant) begin
                alloc_pending <= 1'b0;
            end
        end
        if (alloc_grant)
            alloc_slot <= free_idx;
    end

    // Run the setup requests
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            setup_state <= SETUP_IDLE;
            setup_ack <= 1'b0;
        end
        else begin
            setup_ack <= 1'b0;
            case (setup_state)
                SETUP_IDLE: begin
                    if (setup_req) begin
                        setup_is_diag <= setup_diag;
                        setup_block_held <= setup_block;
                        setup_state <= SETUP_LOOK;
                    end
                end
                SETUP_LOOK: begin
                    if (hit_stage2) begin
                        if (setup_is_diag || hit_any) begin
                            setup_ack <= 1'b1;
                            setup_hit <= hit_any;
                            setup_target_slot <= hit_idx;
                            setup_l_slot <= hit_idx;
                            setup_u_slot <= u_slot[setup_block_held];
                            setup_state <= SETUP_IDLE;
                        end
                        else begin
                            setup_state <= SETUP_ALLOC;
                        end
                    end
                end
                SETUP_ALLOC: begin
                    if (setup_grant) begin
                        setup_ack <= 1'b1;
                        setup_hit <= 1'b0;
                        setup_l_slot <= free_idx;
                        setup_u_slot <= u_slot[setup_block_held];
                        setup_state <= SETUP_IDLE;
                    end
                    else if (alloc_fail && !alloc_pending) begin
                        setup_state <= SETUP_IDLE;
                    end
                end
                default: setup_state <= SETUP_IDLE;
            endcase
        end
    end

    // Start a lookup for the setup or for the walk
    always_comb begin
        cam_go = 1'b0;
        cam_key_i = setup_row;
        cam_key_k = current_col;
        cam_konly = 1'b0;
        if (setup_state == SETUP_IDLE && setup_req) begin
            cam_go = 1'b1;
        end
        else if (walk_state == WALK_IDLE && walk_start) begin
            cam_go = 1'b1;
            cam_konly = 1'b1;
        end
        else if (walk_state == WALK_WAIT_I && walk_wait) begin
            cam_go = 1'b1;
            cam_key_i = index_rdata[7:0];
            cam_key_k = row_k;
        end
    end

    // Walk the update pairs, k outside and i inside
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            walk_state <= WALK_IDLE;
            walk_ok <= 1'b0;
            walk_leftover <= 1'b0;
            walk_done <= 1'b0;
            walk_wait <= 1'b0;
        end
        else begin
            walk_ok <= 1'b0;
            walk_leftover <= 1'b0;
            walk_done <= 1'b0;
            case (walk_state)
                WALK_IDLE: begin
                    if (walk_start) begin
                        walk_blocks <= walk_count;
                        walk_k <= 4'd0;
                        walk_state <= WALK_CHECK;
                    end
                end
                WALK_CHECK: begin
                    if (hit_stage2) begin
                        if (hit_any) begin
                            walk_leftover <= 1'b1;
                            walk_state <= WALK_IDLE;
                        end
                        else if (walk_blocks == 4'd0) begin
                            walk_ok <= 1'b1;
                            walk_done <= 1'b1;
                            walk_state <= WALK_IDLE;
                        end
                        else begin
                            walk_ok <= 1'b1;
                            walk_state <= WALK_READ_K;
                        end
                    end
                end
                WALK_READ_K: begin
                    if (walk_read_grant) begin
                        walk_wait <= 1'b0;
                        walk_state <= WALK_WAIT_K;
                    end
                end
                WALK_WAIT_K: begin
                    walk_wait <= 1'b1;
                    if (walk_wait) begin
                        row_k <= index_rdata[7:0];
                        size6_k <= (index_rdata[31:24] == 8'd6);
                        walk_i <= walk_k;
                        walk_state <= WALK_READ_I;
                    end
                end
                WALK_READ_I: begin
                    if (walk_read_grant) begin
                        walk_wait <= 1'b0;
                        walk_state <= WALK_WAIT_I;
                    end
                end
                WALK_WAIT_I: begin
                    walk_wait <= 1'b1;
                    if (walk_wait) begin
                        row_i <= index_rdata[7:0];
                        size6_i <= (index_rdata[31:24] == 8'd6);
                        walk_state <= WALK_LOOK;
                    end
                end
                WALK_LOOK: begin
                    if (hit_stage2) begin
                        walk_target_slot <= hit_idx;
                        walk_new <= ~hit_any;
                        walk_state <= hit_any ? WALK_PUSH : WALK_ALLOC;
                    end
                end
                WALK_ALLOC: begin
                    if (walk_grant) begin
                        walk_target_slot <= free_idx;
                        walk_state <= WALK_PUSH;
                    end
                    else if (alloc_fail && !alloc_pending && setup_state != SETUP_ALLOC) begin
                        walk_state <= WALK_IDLE;
                    end
                end
                WALK_PUSH: begin
                    if (fifo_push) begin
                        if (walk_i == walk_blocks - 4'd1) begin
                            if (walk_k == walk_blocks - 4'd1) begin
                                walk_done <= 1'b1;
                                walk_state <= WALK_IDLE;
                            end
                            else begin
                                walk_k <= walk_k + 4'd1;
                                walk_state <= WALK_READ_K;
                            end
                        end
                        else begin
                            walk_i <= walk_i + 4'd1;
                            walk_state <= WALK_READ_I;
                        end
                    end
                end
                default: walk_state <= WALK_IDLE;
            endcase
        end
    end

    // Report a failed allocation
    always_ff @(posedge clk) begin
        if (!rst_n || clear)
            overflow <= 1'b0;
        else
            overflow <= alloc_fail & (alloc_pending | (setup_state == SETUP_ALLOC) | (walk_state == WALK_ALLOC));
    end

    // Queue the update descriptors
    assign fifo_in = {size6_i, size6_k, u_slot[walk_i], walk_target_slot, l_slot[walk_k], walk_new, (walk_k == walk_blocks - 4'd1)};
    assign fifo_push = (walk_state == WALK_PUSH) & ~fifo_valid[1];
    assign fifo_pop = fifo_valid[0] & update_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            fifo_valid[0] <= 1'b0;
            fifo_valid[1] <= 1'b0;
        end
        else begin
            if (fifo_pop) begin
                fifo_valid[0] <= fifo_valid[1] | fifo_push;
                fifo_valid[1] <= fifo_valid[1] & fifo_push;
            end
            else if (fifo_push) begin
                fifo_valid[0] <= 1'b1;
                fifo_valid[1] <= fifo_valid[0];
            end
        end
        if (fifo_pop) begin
            fifo_data[0] <= fifo_valid[1] ? fifo_data[1] : fifo_in;
            if (fifo_valid[1])
                fifo_data[1] <= fifo_in;
        end
        else if (fifo_push) begin
            if (fifo_valid[0])
                fifo_data[1] <= fifo_in;
            else
                fifo_data[0] <= fifo_in;
        end
    end

    assign update_valid = fifo_valid[0];
    assign {update_rows6, update_cols6, update_u_slot, update_target_slot, update_l_slot, update_new, update_last} = fifo_data[0];

    // Push the column's descriptors, diagonal first
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            push_state <= PUSH_IDLE;
        end
        else begin
            case (push_state)
                PUSH_IDLE: begin
                    if (push_start) begin
                        push_col <= current_col;
                        push_blocks <= push_count;
                        push_width6 <= push_wide;
                        push_len <= push_length;
                        push_diag_slot <= diag_slot;
                        push_block <= 4'd0;
                        push_state <= PUSH_COL;
                    end
                end
                PUSH_COL: begin
                    if (eg_col_ready)
                        push_state <= PUSH_DIAG;
                end
                PUSH_DIAG: begin
                    if (eg_blk_ready)
                        push_state <= (push_blocks == 4'd0) ? PUSH_IDLE : PUSH_READ;
                end
                PUSH_READ: begin
                    if (push_read_grant)
                        push_state <= PUSH_WAIT1;
                end
                PUSH_WAIT1: begin
                    push_state <= PUSH_WAIT2;
                end
                PUSH_WAIT2: begin
                    push_row <= index_rdata[7:0];
                    push_size <= index_rdata[27:24];
                    push_state <= PUSH_BLOCK;
                end
                PUSH_BLOCK: begin
                    if (eg_blk_ready) begin
                        if (push_block == push_blocks - 4'd1) begin
                            push_state <= PUSH_IDLE;
                        end
                        else begin
                            push_block <= push_block + 4'd1;
                            push_state <= PUSH_READ;
                        end
                    end
                end
                default: push_state <= PUSH_IDLE;
            endcase
        end
    end

    assign push_busy = (push_state != PUSH_IDLE);

    assign eg_col_valid = (push_state == PUSH_COL);
    assign eg_col_index = push_col;
    assign eg_col_blocks = push_blocks + 4'd1;
    assign eg_col_length = push_len;

    always_comb begin
        eg_blk_valid = (push_state == PUSH_DIAG) | (push_state == PUSH_BLOCK);
        eg_blk_cols = push_width6 ? 4'd6 : 4'd3;
        if (push_state == PUSH_DIAG) begin
            eg_blk_row = push_col;
            eg_blk_rows = eg_blk_cols;
            eg_blk_slot = push_diag_slot;
            eg_blk_last = (push_blocks == 4'd0);
        end
        else begin
            eg_blk_row = push_row;
            eg_blk_rows = push_size;
            eg_blk_slot = l_slot[push_block];
            eg_blk_last = (push_block == push_blocks - 4'd1);
        end
    end

endmodule
