// Capture registers, trigger and record writer in the solver domain.
// Each sealed record is numbered and written as 16 words into the capture
// FIFO, or counted as dropped when the FIFO has no room for all of it, so
// the solver never waits. The trigger looks at one of the 16 signals as the
// record goes by and decides once the record is committed.

module kh_capture_writer #(
    parameter int CORES = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst_ctl,
    input  logic rst_cfg,

    input  logic step_start,
    input  logic [CORES-1:0][STREAMS-1:0]       res_valid,
    input  logic [CORES-1:0][STREAMS-1:0][5:0]  res_index,
    input  logic [CORES-1:0][STREAMS-1:0][43:0] res_value,
    input  logic [CORES-1:0]                    step_done,
    input  logic [CORES-1:0]                    step_fault,
    input  logic [CORES-1:0][7:0]               fault_code,

    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic [31:0] bus_rdata,
    output logic        bus_err,

    output logic        fifo_write,
    output logic [35:0] fifo_data,
    output logic        fifo_commit,
    output logic        fifo_discard,
    input  logic        fifo_full,
    input  logic [10:0] fifo_count,
    input  logic        fifo_abort,

    output logic [3:0]  generation,
    input  logic [53:0] store_report
);

    localparam logic [10:0] RECORD_ROOM = 11'd1008;

    // Compare with a constant, written out bit by bit, because yosys gives every
    // relational operator a carry chain even against a constant
    function automatic logic below(input logic [10:0] value, input logic [10:0] limit);
        logic result;
        result = 1'b0;
        for (int i = 0; i < 11; i++) result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
        return result;
    endfunction

    // Configuration registers
    logic [15:0][7:0] select;
    logic             mode_triggered, mode_falling;
    logic [3:0]       trigger_slot;
    logic [31:0]      level;
    logic [19:0]      pre_count, post_count;

    // Capture state
    typedef enum logic [2:0] {
        C_IDLE,
        C_STARTING,
        C_FIRST,
        C_RUNNING,
        C_WAITING,
        C_TRIGGERED
    } capture_t;

    capture_t    state;
    logic        stop_pending, force_pending;
    logic        triggered, done;
    logic [47:0] next_number, record_number, trigger_record;
    logic [19:0] post_left;
    logic [3:0]  record_generation;
    logic [31:0] dropped;

    logic busy;
    assign busy = state != C_IDLE;

    // Record slots
    logic        select_write, select_busy, sealed, beat_lost, clear_lost;
    logic [3:0]  word_index;
    logic [31:0] word;
    logic        word_fault, word_written;
    logic [7:0]  word_code;

    kh_capture_slots #(.CORES(CORES), .STREAMS(STREAMS)) slots (
        .clk, .rst(rst_ctl),
        .step_start, .res_valid, .res_index, .res_value,
        .step_done, .step_fault, .fault_code,
        .select, .select_write, .select_busy,
        .sealed, .word_index, .word, .word_fault, .word_written, .word_code, .clear_lost, .beat_lost
    );

    // Store report from the sdram side
    logic        sdram_ready, report_valid;
    logic [3:0]  report_generation;
    logic [47:0] report_count;
    logic [47:0] confirmed;
    logic [3:0]  confirmed_generation;
    logic [47:0] write_count;

    assign {sdram_ready, report_valid, report_generation, report_count} = store_report;
    assign write_count = (report_valid && report_generation == generation) ? report_count : '0;

    // The last valid report is kept apart, because the report that follows an
    // sdram reset carries no count and may arrive before the FIFO abort.
    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            confirmed            <= '0;
            confirmed_generation <= '0;
        end else if (report_valid) begin
            confirmed            <= report_count;
            confirmed_generation <= report_generation;
        end

    // Record push
    // Bits 35 to 32 of the 16 words carry the record number and generation
    logic        pushing, push_ok, abort_seen, committed;
    logic [3:0]  fifo_index, read_index;
    logic        push_valid;
    logic [31:0] push_value, push_word;
    logic [31:0] trigger_value;
    logic        record_commit, record_last, record_whole;
    logic [48:0] in_flight;
    logic [63:0] tags;

    assign word_index = read_index;
    assign tags       = {12'd0, record_generation, record_number};

    // The slot value and its flags arrive registered side by side and are
    // merged here, so that the slot multiplexer and the flag lookup each get
    // a cycle of their own.
    always_comb begin
        push_word = '0;
        if (word_fault) push_word = {24'h7FC000, word_code};
        else if (word_written) push_word = push_value;
    end

    // The commit follows the last word by one cycle and comes from registers
    // only, because the FIFO pointer logic behind it is far from the writer.
    assign record_commit = record_last && record_whole;

    // Dropped records
    // The room check uses the FIFO count of the cycle before, which is never
    // below the present count, because the writer does not write in the cycle
    // before a seal. Records in flight at a FIFO abort are lost and counted
    // with the rest, from a count that is one cycle old.
    logic        room, active, no_room, record_end, drop_now;
    logic [31:0] drop_add;
    logic [32:0] dropped_sum;

    always_ff @(posedge clk) begin
        room      <= !fifo_full && below(fifo_count, RECORD_ROOM + 11'd1);
        in_flight <= {1'b0, next_number} - {1'b0, (confirmed_generation == generation) ? confirmed : 48'd0};
    end

    assign active       = state == C_RUNNING || state == C_WAITING || state == C_TRIGGERED;
    assign no_room      = sealed && active && !room;
    assign record_end   = (push_valid && fifo_index == 4'd15) || no_room;
    assign drop_now     = (fifo_abort && !abort_seen) || no_room || (record_last && !record_whole);

    always_comb begin
        drop_add = 32'd1;
        if (fifo_abort && !abort_seen) begin
            if (in_flight[48]) drop_add = '0;
            else if (in_flight[47:32] != '0) drop_add = '1;
            else drop_add = in_flight[31:0];
        end

        dropped_sum = {1'b0, dropped} + {1'b0, drop_add};
        if (dropped_sum[32]) dropped_sum = {1'b0, 32'hFFFF_FFFF};
    end

    assign fifo_write    = push_valid;
    assign fifo_data     = {tags[4 * fifo_index +: 4], push_word};
    assign fifo_commit   = record_commit;
    assign fifo_discard  = record_last && !record_whole;

    // Trigger
    // The record's trigger word is compared with the level once, in the cycle
    // after the commit, and the result is kept for the next record, so one
    // comparator serves both sides of the crossing. Zero of either sign
    // compares equal. The comparison is registered on its own, because the
    // trigger word is in place two cycles before the commit is seen.
    function automatic logic is_nan(input logic [30:0] magnitude);
        return &magnitude[30:23] && magnitude[22:0] != '0;
    endfunction

    logic        value_valid, value_below, value_above, past_pre;
    logic        compare_valid, compare_below, compare_above;
    logic        previous_valid, previous_below, previous_above;
    logic        magnitude_less, magnitude_equal, both_zero, crossing;

    assign magnitude_less  = trigger_value[30:0] < level[30:0];
    assign magnitude_equal = trigger_value[30:0] == level[30:0];
    assign both_zero       = trigger_value[30:0] == '0 && level[30:0] == '0;
    assign compare_valid   = !is_nan(trigger_value[30:0]) && !is_nan(level[30:0]);

    always_comb begin
        if (both_zero || (magnitude_equal && trigger_value[31] == level[31])) begin
            compare_below = 1'b0;
            compare_above = 1'b0;
        end else if (trigger_value[31] != level[31]) begin
            compare_below = trigger_value[31];
            compare_above = !trigger_value[31];
        end else begin
            compare_below = magnitude_less ^ trigger_value[31];
            compare_above = !compare_below;
        end

        if (mode_falling) crossing = previous_valid && value_valid && previous_above && !value_above;
        else crossing = previous_valid && value_valid && previous_below && !value_below;
    end

    always_ff @(posedge clk) begin
        value_valid <= compare_valid;
        value_below <= compare_below;
        value_above <= compare_above;
        past_pre    <= record_number[47:20] != '0 || record_number[19:0] >= pre_count;
    end

    // Bus decode
    logic [7:0]  offset;
    logic        access, write_config, write_control, hold_ack;
    logic [15:0] count_high;

    // Select read-back
    // The bus reads a LUT RAM copy of the selects, which saves the wide 16-way
    // multiplexer of the registers. LUT RAM keeps its contents through rst_cfg,
    // so a slot not written since then reads as zero by its own flag.
    logic [7:0]  select_copy [16];
    logic [15:0] select_set;
    logic [7:0]  select_read;

    always_ff @(posedge clk)
        if (select_write) select_copy[offset[5:2]] <= bus_wdata[7:0];

    assign select_read = select_set[offset[5:2]] ? select_copy[offset[5:2]] : 8'd0;

    function automatic int gray_bit(input logic [3:0] gray);
        if (!(^gray)) return 0;
        for (int i = 0; i < 3; i++)
            if (gray[i]) return i + 1;
        return 3;
    endfunction

    assign offset = bus_addr[7:0];
    assign access = bus_req && bus_addr[23:8] == 16'h0300;

    always_ff @(posedge clk or posedge rst_cfg)
        if (rst_cfg) begin
            select         <= '0;
            select_set     <= '0;
            mode_triggered <= 1'b0;
            mode_falling   <= 1'b0;
            trigger_slot   <= '0;
            level          <= '0;
            pre_count      <= '0;
            post_count     <= '0;
        end else begin
            if (access && bus_we && !busy) begin
                if (offset[7:6] == 2'd0) begin
                    select[offset[5:2]]     <= bus_wdata[7:0];
                    select_set[offset[5:2]] <= 1'b1;
                end
                if (offset == 8'h44) begin
                    mode_triggered <= bus_wdata[0];
                    mode_falling   <= bus_wdata[1];
                    trigger_slot   <= bus_wdata[11:8];
                end
                if (offset == 8'h48) level <= bus_wdata;
                if (offset == 8'h4C) pre_count <= bus_wdata[19:0];
                if (offset == 8'h50) post_count <= bus_wdata[19:0];
            end
        end

    // Generation
    // A Gray count, so the sdram side sees one bit change per step. It has a
    // power-on value and no reset, and it steps at every start and once after
    // a configuration reset. A reset to zero could change four bits at once
    // and reach the sdram side torn.
    logic cfg_reset_flag;

    always_ff @(posedge clk or posedge rst_cfg)
        if (rst_cfg) cfg_reset_flag <= 1'b1;
        else cfg_reset_flag <= 1'b0;

    // verilator lint_off PROCASSINIT
    logic [3:0] generation_count = '0;
    logic       cfg_reset_last = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk) begin
        cfg_reset_last <= cfg_reset_flag;
        if ((cfg_reset_last && !cfg_reset_flag) || (write_control && bus_wdata[0]))
            generation_count <= generation_count ^ (4'b0001 << gray_bit(generation_count));
    end

    assign generation = generation_count;

    assign write_config  = access && bus_we && below(11'(offset), 11'h54);
    assign write_control = access && bus_we && offset == 8'h40;
    assign select_write  = access && bus_we && offset[7:6] == 2'd0 && !busy;
    assign clear_lost    = write_control && bus_wdata[0];

    // Bus reply
    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            bus_ack    <= 1'b0;
            bus_rdata  <= '0;
            bus_err    <= 1'b0;
            hold_ack   <= 1'b0;
            count_high <= '0;
        end else begin
            bus_ack <= 1'b0;
            bus_err <= 1'b0;

            // A select write is answered once the mask is rebuilt
            if (select_write) hold_ack <= 1'b1;
            else if (hold_ack && !select_busy) begin
                hold_ack <= 1'b0;
                bus_ack  <= 1'b1;
            end

            if (bus_req && !select_write) begin
                bus_ack   <= 1'b1;
                bus_err   <= write_config && offset != 8'h40 && busy;
                bus_rdata <= '0;
                if (!bus_we && access)
                    unique case (offset)
                        8'h44: bus_rdata <= {20'd0, trigger_slot, 6'd0, mode_falling, mode_triggered};
                        8'h48: bus_rdata <= level;
                        8'h4C: bus_rdata <= {12'd0, pre_count};
                        8'h50: bus_rdata <= {12'd0, post_count};
                        8'h54: bus_rdata <= {26'd0, beat_lost, sdram_ready, done, triggered,
                                             state == C_WAITING, busy};
                        8'h58: bus_rdata <= dropped;
                        8'h60: begin
                            bus_rdata  <= write_count[31:0];
                            count_high <= write_count[47:32];
                        end
                        8'h64: bus_rdata <= {16'd0, count_high};
                        8'h68: bus_rdata <= trigger_record[31:0];
                        8'h6C: bus_rdata <= {16'd0, trigger_record[47:32]};
                        8'h70: begin
                            bus_rdata  <= next_number[31:0];
                            count_high <= next_number[47:32];
                        end
                        8'h74: bus_rdata <= {16'd0, count_high};
                        default: if (offset[7:6] == 2'd0) bus_rdata <= {24'd0, select_read};
                    endcase
            end
        end

    // Capture sequencer
    always_ff @(posedge clk or posedge rst_ctl)
        if (rst_ctl) begin
            state          <= C_IDLE;
            stop_pending   <= 1'b0;
            force_pending  <= 1'b0;
            triggered      <= 1'b0;
            done           <= 1'b0;
            next_number    <= '0;
            record_number     <= '0;
            record_generation <= '0;
            trigger_record    <= '0;
            post_left      <= '0;
            dropped        <= '0;
            pushing        <= 1'b0;
            push_ok        <= 1'b0;
            push_valid     <= 1'b0;
            push_value     <= '0;
            record_last    <= 1'b0;
            record_whole   <= 1'b0;
            read_index     <= '0;
            fifo_index     <= '0;
            trigger_value  <= '0;
            previous_valid <= 1'b0;
            previous_below <= 1'b0;
            previous_above <= 1'b0;
            abort_seen     <= 1'b0;
            committed      <= 1'b0;
        end else begin
            // Dropped count
            abort_seen <= fifo_abort;
            if (drop_now) dropped <= dropped_sum[31:0];

            // Words are read from the slots one cycle ahead of the FIFO write
            push_valid <= pushing;
            fifo_index <= read_index;
            push_value <= word;
            if (pushing) begin
                read_index <= read_index + 4'd1;
                if (read_index == 4'd15) pushing <= 1'b0;
            end

            // Give up the record if a word is refused, which only an abort
            // can cause after the room check
            if (push_valid) begin
                if (fifo_full) push_ok <= 1'b0;
                if (fifo_index == trigger_slot) trigger_value <= push_word;
            end
            record_last  <= push_valid && fifo_index == 4'd15;
            record_whole <= push_ok && !fifo_full;

            // Every record takes a number, written or dropped, so that
            // record k is always the k-th step of the capture.
            if (sealed && active) begin
                next_number       <= next_number + 48'd1;
                record_number     <= next_number;
                record_generation <= generation;
                if (!no_room) begin
                    pushing    <= 1'b1;
                    push_ok    <= 1'b1;
                    read_index <= '0;
                end
            end

            unique case (state)
                C_STARTING: if (step_start) state <= C_FIRST;
                C_FIRST: if (sealed) begin
                    if (mode_triggered) state <= C_WAITING;
                    else state <= C_RUNNING;
                end
                default: ;
            endcase

            // Trigger after the commit of a record
            committed <= record_commit;
            if (committed) begin
                previous_valid <= value_valid;
                previous_below <= value_below;
                previous_above <= value_above;

                if (state == C_WAITING && (force_pending || crossing && past_pre)) begin
                    triggered      <= 1'b1;
                    force_pending  <= 1'b0;
                    trigger_record <= record_number;
                    post_left      <= post_count;
                    if (post_count == '0) begin
                        state <= C_IDLE;
                        done  <= 1'b1;
                    end else begin
                        state <= C_TRIGGERED;
                    end
                end
            end

            // Post-trigger end, counted in records written or dropped. Records end
            // one at a time and in number order, a step apart, so counting them down
            // finds the same record as comparing numbers.
            if (state == C_TRIGGERED && record_end) begin
                post_left <= post_left - 20'd1;
                if (post_left == 20'd1) begin
                    state <= C_IDLE;
                    done  <= 1'b1;
                end
            end

            if (stop_pending && !pushing && !push_valid && !record_last && !sealed) begin
                state        <= C_IDLE;
                stop_pending <= 1'b0;
            end

            // Control
            if (write_control) begin
                if (bus_wdata[0]) begin
                    state          <= C_STARTING;
                    stop_pending   <= 1'b0;
                    force_pending  <= 1'b0;
                    triggered      <= 1'b0;
                    done           <= 1'b0;
                    next_number    <= '0;
                    trigger_record <= '0;
                    dropped        <= '0;
                    previous_valid <= 1'b0;
                end else if (bus_wdata[1] && busy) begin
                    stop_pending <= 1'b1;
                end
                if (bus_wdata[2] && (busy || bus_wdata[0])) force_pending <= 1'b1;
            end
        end


endmodule
