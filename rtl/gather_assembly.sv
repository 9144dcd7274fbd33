// Assembly buffer with per-slot bookkeeping and the line return to the fabric.
module gather_assembly (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // SLOT OPEN
    input  logic         open_valid,
    input  logic [5:0]   open_slot,
    input  logic [7:0]   open_id,
    input  logic [1:0]   open_size,

    // ACCEPTED GROUPS
    input  logic         emit_valid,
    input  logic [5:0]   emit_slot,
    input  logic [2:0]   emit_count,
    input  logic         emit_last,
    input  logic [1:0]   emit_status,

    // PLACEMENT
    input  logic [7:0]   bank_wen,
    input  logic [5:0]   bank_waddr,
    input  logic [511:0] bank_wdata,
    input  logic [511:0] bank_wmask,
    input  logic         place_valid,
    input  logic [5:0]   place_slot,
    input  logic [6:0]   place_count,
    input  logic         place_error,

    // FABRIC RESPONSE
    output logic         fab_rsp_valid,
    input  logic         fab_rsp_ready,
    output logic [511:0] fab_rsp_data,
    output logic [7:0]   fab_rsp_id,
    output logic [1:0]   fab_rsp_status,

    // SLOT RELEASE AND STATUS
    output logic         free_valid,
    output logic [5:0]   free_slot,
    output logic         line_pulse,
    output logic         error_line_pulse,
    output logic         busy
);

    localparam logic [1:0] STATUS_OKAY = 2'b00;
    localparam logic [1:0] STATUS_MEMERR = 2'b11;

    // SLOT STATE
    logic [63:0] in_use;
    logic [63:0] complete;
    logic [63:0] walk_done;
    logic [63:0] memory_error;
    logic [63:0][1:0] walk_status;  // DESC or RANGE from the walk
    logic [63:0][6:0] emitted;
    logic [63:0][6:0] remaining;    // emitted but not yet placed
    logic [63:0][7:0] slot_id;
    logic [63:0][1:0] slot_size;

    // EMISSION REGISTER
    // The coalescer settles emit_valid late in its one-cycle loop, so an
    // emission is counted one cycle after it arrives. Placement of a group
    // trails its emission by a fetch round trip, so the delay hides nothing,
    // and an emission in the cycle of its slot's open counts after the open.
    logic        emit_q_valid;
    logic [5:0]  emit_q_slot;
    logic [2:0]  emit_q_count;
    logic        emit_q_last;
    logic [1:0]  emit_q_status;

    always_ff @(posedge clk) begin
        if (rst) begin
            emit_q_valid <= 1'b0;
        end else begin
            emit_q_valid <= emit_valid;
        end
    end

    always_ff @(posedge clk) begin
        emit_q_slot <= emit_slot;
        emit_q_count <= emit_count;
        emit_q_last <= emit_last;
        emit_q_status <= emit_status;
    end

    // EVENT DECODE
    logic [63:0] open_hit;
    logic [63:0] emit_hit;
    logic [63:0] place_hit;
    logic [63:0] issue_hit;

    assign open_hit = open_valid ? (64'd1 << open_slot) : 64'd0;
    assign emit_hit = emit_q_valid ? (64'd1 << emit_q_slot) : 64'd0;
    assign place_hit = place_valid ? (64'd1 << place_slot) : 64'd0;

    // COUNTER UPDATE
    // One emission and one placement arrive per cycle at most, so each
    // counter has a single adder. The counts are picked by the one-hot
    // event vectors, which map to a flat AND-OR rather than a shifter.
    // When both events hit one slot, the emission side writes its count.
    logic       same_slot;
    logic [6:0] emitted_current;
    logic [6:0] emit_remaining_current;
    logic [6:0] place_remaining_current;
    logic [6:0] emitted_sum;
    logic [6:0] same_slot_placed;
    logic [6:0] emit_remaining_sum;
    logic [6:0] place_remaining_sum;

    assign same_slot = emit_q_valid && place_valid && emit_q_slot == place_slot;

    always_comb begin
        emitted_current = 7'd0;
        emit_remaining_current = 7'd0;
        place_remaining_current = 7'd0;
        for (int s = 0; s < 64; s++) begin
            emitted_current = emitted_current | ({7{emit_hit[s]}} & emitted[s]);
            emit_remaining_current = emit_remaining_current | ({7{emit_hit[s]}} & remaining[s]);
            place_remaining_current = place_remaining_current | ({7{place_hit[s]}} & remaining[s]);
        end
    end

    assign emitted_sum = emitted_current + {4'd0, emit_q_count};
    assign same_slot_placed = same_slot ? place_count : 7'd0;
    assign emit_remaining_sum = emit_remaining_current + {4'd0, emit_q_count} - same_slot_placed;
    assign place_remaining_sum = place_remaining_current - place_count;

    // COMPLETION TEST
    // The complete flag is loaded at the edge of the event that completes
    // the line, from the counts before that edge, so the pick next cycle
    // starts from flops. A placed slot completes when its remaining count
    // equals the placed count less any emission on the same slot; the
    // target is shared and each slot only compares it with its own flops.
    logic [6:0] place_target;
    logic       emit_empty;

    assign place_target = place_count - (same_slot ? {4'd0, emit_q_count} : 7'd0);
    assign emit_empty = emit_q_count == 3'd0;

    // Each slot's fields are clocked only at that slot's own events, so a
    // field loads its next value with no hold multiplexer. The gate enables
    // include rst, and rst loads the reset values.
    for (genvar s = 0; s < 64; s++) begin : u_slot
        logic       emit_clock;
        logic       place_clock;
        logic       count_clock;
        logic       open_clock;
        logic       emit_clear;
        logic       place_clear;
        logic       count_clear;
        logic       done_bit;
        logic [1:0] status_bits;
        logic [6:0] emitted_count;
        logic       error_bit;
        logic [6:0] remaining_count;
        logic       done_next;
        logic       complete_next;
        logic [7:0] id_bits;
        logic [1:0] size_bits;

        gather_clock_gate u_emit_gate (
            .clk         (clk),
            .enable      (rst || open_hit[s] || emit_hit[s]),
            .test_enable (scan_en),
            .gated_clk   (emit_clock)
        );

        gather_clock_gate u_place_gate (
            .clk         (clk),
            .enable      (rst || open_hit[s] || place_hit[s]),
            .test_enable (scan_en),
            .gated_clk   (place_clock)
        );

        gather_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (rst || open_hit[s] || emit_hit[s] || place_hit[s]),
            .test_enable (scan_en),
            .gated_clk   (count_clock)
        );

        gather_clock_gate u_open_gate (
            .clk         (clk),
            .enable      (rst || open_hit[s]),
            .test_enable (scan_en),
            .gated_clk   (open_clock)
        );

        assign emit_clear = rst || !emit_hit[s];
        assign place_clear = rst || !place_hit[s];
        assign count_clear = rst || open_hit[s];

        always_ff @(posedge emit_clock) begin
            if (emit_clear) begin
                done_bit <= 1'b0;
                status_bits <= STATUS_OKAY;
                emitted_count <= 7'd0;
            end else begin
                done_bit <= emit_q_last || done_bit;
                status_bits <= emit_q_status != STATUS_OKAY ? emit_q_status : status_bits;
                emitted_count <= emitted_sum;
            end
        end

        always_ff @(posedge place_clock) begin
            if (place_clear) begin
                error_bit <= 1'b0;
            end else begin
                error_bit <= place_error || error_bit;
            end
        end

        always_ff @(posedge count_clock) begin
            if (count_clear) begin
                remaining_count <= 7'd0;
            end else if (emit_hit[s]) begin
                remaining_count <= emit_remaining_sum;
            end else begin
                remaining_count <= place_remaining_sum;
            end
        end

        always_ff @(posedge open_clock) begin
            id_bits <= open_id;
            size_bits <= open_size;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                in_use[s] <= 1'b0;
            end else if (open_hit[s]) begin
                in_use[s] <= 1'b1;
            end else if (issue_hit[s]) begin
                in_use[s] <= 1'b0;
            end
        end

        // Completion flag
        assign done_next = done_bit || (emit_hit[s] && emit_q_last);

        always_comb begin
            if (place_hit[s]) begin
                complete_next = done_next && remaining_count == place_target;
            end else begin
                complete_next = done_next && remaining_count == 7'd0 && emit_empty;
            end
        end

        always_ff @(posedge clk) begin
            if (rst || open_hit[s]) begin
                complete[s] <= 1'b0;
            end else if (emit_hit[s] || place_hit[s]) begin
                complete[s] <= complete_next;
            end else if (issue_hit[s]) begin
                complete[s] <= 1'b0;
            end
        end

        assign walk_done[s] = done_bit;
        assign walk_status[s] = status_bits;
        assign emitted[s] = emitted_count;
        assign memory_error[s] = error_bit;
        assign remaining[s] = remaining_count;
        assign slot_id[s] = id_bits;
        assign slot_size[s] = size_bits;
    end

    // ROTATING PICK OF A COMPLETE SLOT
    // The pick takes the lowest complete slot above the last slot picked,
    // else the lowest complete slot. A complete slot therefore leaves after
    // at most 63 other lines. The slots above the last pick are held as a
    // mask register, so both trees start from flops. Each tree is a binary
    // tree of pairs, six levels deep, and one multiplexer chooses between
    // them.
    logic [63:0]           above_last;     // slots above the last slot picked
    logic [63:0]           complete_above;
    logic [6:0][63:0]      tree_any;
    logic [6:0][63:0][5:0] tree_slot;
    logic [6:0][63:0]      wrap_any;
    logic [6:0][63:0][5:0] wrap_slot;
    logic                  any_complete;
    logic [5:0]            select_slot;

    assign complete_above = complete & above_last;

    always_comb begin
        tree_any = '0;
        tree_slot = '0;
        wrap_any = '0;
        wrap_slot = '0;
        tree_any[0] = complete_above;
        wrap_any[0] = complete;
        for (int level = 1; level <= 6; level++) begin
            for (int node = 0; node < (64 >> level); node++) begin
                tree_any[level][node] = tree_any[level-1][2*node] || tree_any[level-1][2*node+1];
                if (tree_any[level-1][2*node]) begin
                    tree_slot[level][node] = tree_slot[level-1][2*node];
                end else begin
                    tree_slot[level][node] = tree_slot[level-1][2*node+1] | (6'd1 << (level - 1));
                end
                wrap_any[level][node] = wrap_any[level-1][2*node] || wrap_any[level-1][2*node+1];
                if (wrap_any[level-1][2*node]) begin
                    wrap_slot[level][node] = wrap_slot[level-1][2*node];
                end else begin
                    wrap_slot[level][node] = wrap_slot[level-1][2*node+1] | (6'd1 << (level - 1));
                end
            end
        end
    end

    assign any_complete = wrap_any[6][0];
    assign select_slot = tree_any[6][0] ? tree_slot[6][0] : wrap_slot[6][0];

    // BANK READ
    // A line read into the bank outputs waits there while the output
    // register is full. The read is repeated every cycle of the wait, so the
    // line never depends on the macro holding its read data.
    logic        read_valid;    // the bank outputs hold the line of read_slot
    logic [5:0]  read_slot;
    logic        read_stall;
    logic        issue;
    logic        bank_ren;
    logic [5:0]  bank_raddr;
    logic        output_load;

    assign read_stall = read_valid && fab_rsp_valid;
    assign issue = any_complete && !read_stall;
    assign issue_hit = issue ? (64'd1 << select_slot) : 64'd0;
    assign bank_ren = issue || read_stall;
    assign bank_raddr = read_stall ? read_slot : select_slot;
    assign output_load = !fab_rsp_valid || fab_rsp_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue || (read_valid && !output_load);
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_slot <= select_slot;
        end
    end

    // After reset every slot counts as above the last pick.
    always_ff @(posedge clk) begin
        if (rst) begin
            above_last <= '1;
        end else if (issue) begin
            above_last <= ~((64'd2 << select_slot) - 64'd1);
        end
    end

    // BANKS
    logic [511:0] bank_rdata;

    for (genvar b = 0; b < 8; b++) begin : u_bank
        gather_rf_bank u_rf (
            .clk           (clk),
            .write_enable  (bank_wen[b]),
            .write_address (bank_waddr),
            .write_data    (bank_wdata[64*b+:64]),
            .write_mask    (bank_wmask[64*b+:64]),
            .read_enable   (bank_ren),
            .read_address  (bank_raddr),
            .read_data     (bank_rdata[64*b+:64])
        );
    end

    // LINE FORMAT
    logic [63:0]  read_hit;
    logic [6:0]   read_emitted;
    logic [1:0]   read_size;
    logic [7:0]   read_id;
    logic [1:0]   read_walk_status;
    logic         read_memory_error;
    logic [1:0]   read_status;
    logic [9:0]   read_bytes;   // bytes of placed elements, at most 64
    logic [63:0]  byte_keep;
    logic [511:0] line_data;

    assign read_hit = 64'd1 << read_slot;

    always_comb begin
        read_emitted = 7'd0;
        read_size = 2'd0;
        read_id = 8'd0;
        read_walk_status = STATUS_OKAY;
        read_memory_error = 1'b0;
        for (int s = 0; s < 64; s++) begin
            read_emitted = read_emitted | ({7{read_hit[s]}} & emitted[s]);
            read_size = read_size | ({2{read_hit[s]}} & slot_size[s]);
            read_id = read_id | ({8{read_hit[s]}} & slot_id[s]);
            read_walk_status = read_walk_status | ({2{read_hit[s]}} & walk_status[s]);
            read_memory_error = read_memory_error | (read_hit[s] & memory_error[s]);
        end
    end

    assign read_bytes = {3'd0, read_emitted} << read_size;

    always_comb begin
        if (read_walk_status != STATUS_OKAY) begin
            read_status = read_walk_status;
        end else if (read_memory_error) begin
            read_status = STATUS_MEMERR;
        end else begin
            read_status = STATUS_OKAY;
        end
    end

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            byte_keep[i] = read_status == STATUS_OKAY && 10'(i) < read_bytes;
            line_data[8*i+:8] = byte_keep[i] ? bank_rdata[8*i+:8] : 8'd0;
        end
    end

    // OUTPUT REGISTER
    // The gated clock ticks only when the register is empty or being taken,
    // so a held line stays unchanged without a hold multiplexer.
    logic       output_enable;
    logic       output_clock;
    logic [5:0] output_slot;

    assign output_enable = rst || (output_load && (read_valid || fab_rsp_valid));

    gather_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (rst) begin
            fab_rsp_valid <= 1'b0;
            fab_rsp_id <= 8'd0;
            fab_rsp_status <= STATUS_OKAY;
            output_slot <= 6'd0;
        end else begin
            fab_rsp_valid <= read_valid;
            fab_rsp_id <= read_id;
            fab_rsp_status <= read_status;
            output_slot <= read_slot;
        end
    end

    always_ff @(posedge output_clock) begin
        fab_rsp_data <= line_data;
    end

    // RELEASE
    logic line_left;

    always_ff @(posedge clk) begin
        if (rst) begin
            line_left <= 1'b0;
            error_line_pulse <= 1'b0;
            free_slot <= 6'd0;
            busy <= 1'b0;
        end else begin
            line_left <= fab_rsp_valid && fab_rsp_ready;
            error_line_pulse <= fab_rsp_valid && fab_rsp_ready && fab_rsp_status != STATUS_OKAY;
            free_slot <= output_slot;
            busy <= (|in_use) || read_valid || fab_rsp_valid || line_left;
        end
    end

    assign free_valid = line_left;
    assign line_pulse = line_left;

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int s = 0; s < 64; s++) begin
                assert (remaining[s] <= emitted[s]);
                assert (!complete[s] || in_use[s]);
            end
            if (open_valid) begin
                assert (!in_use[open_slot]);
            end
            if (place_valid) begin
                assert (in_use[place_slot]);
            end
            if (emit_q_valid) begin
                assert (in_use[emit_q_slot] && !open_hit[emit_q_slot]);
            end
            if (read_valid) begin
                assert (read_bytes <= 10'd64);
            end
        end
    end

endmodule
