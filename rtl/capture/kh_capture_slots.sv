// Keeps the last value of each of the 16 selected signals and seals a record
// at every step boundary. A beat whose (core, index) is selected goes into a
// small queue of its own stream, and one beat per cycle is drained, rounded
// to binary32 and written to every slot that selects it. At step_start the
// queues are marked, the record is sealed once every beat before the mark has
// been drained, and draining then pauses while the writer reads the record.

module kh_capture_slots #(
    parameter int CORES = 3,
    parameter int STREAMS = 5
) (
    input  logic clk,
    input  logic rst,

    input  logic step_start,
    input  logic [CORES-1:0][STREAMS-1:0]       res_valid,
    input  logic [CORES-1:0][STREAMS-1:0][5:0]  res_index,
    input  logic [CORES-1:0][STREAMS-1:0][43:0] res_value,
    input  logic [CORES-1:0]                    step_done,
    input  logic [CORES-1:0]                    step_fault,
    input  logic [CORES-1:0][7:0]               fault_code,

    input  logic [15:0][7:0] select,
    input  logic             select_write,
    output logic             select_busy,

    output logic        sealed,
    input  logic [3:0]  word_index,
    output logic [31:0] word,
    output logic        word_fault,
    output logic        word_written,
    output logic [7:0]  word_code,
    input  logic        clear_lost,
    output logic        beat_lost
);

    localparam int QUEUES = CORES * STREAMS;

    // Input register
    logic [QUEUES-1:0]       in_valid;
    logic [QUEUES-1:0][5:0]  in_index;
    logic [QUEUES-1:0][43:0] in_value;
    logic                    in_step_start;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            in_valid      <= '0;
            in_step_start <= 1'b0;
        end else begin
            in_valid      <= res_valid;
            in_step_start <= step_start;
        end

    always_ff @(posedge clk) begin
        in_index <= res_index;
        in_value <= res_value;
    end

    // Selection mask
    // Each queue has its own copy of its core's 64-bit mask in distributed
    // RAM, read at the beat's index. A select write rewrites all the words
    // and nothing is queued meanwhile, so no step can queue more than 16 beats.
    localparam int MASK_WORDS = 16 * CORES;

    logic       rebuilding, mask_write, mask_busy;
    logic [5:0] rebuild_step;
    logic [5:0] mask_place;
    logic [3:0] mask_word, rebuild_word;

    always_comb begin
        rebuild_word = '0;
        for (int k = 0; k < 16; k++) begin
            logic [7:0] code;
            code = select[k];
            if (code[7:2] == rebuild_step) rebuild_word[code[1:0]] = 1'b1;
        end
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            rebuilding   <= 1'b1;
            rebuild_step <= '0;
            mask_write   <= 1'b0;
        end else begin
            mask_write <= rebuilding && !select_write;
            if (select_write) begin
                rebuilding   <= 1'b1;
                rebuild_step <= '0;
            end else if (rebuilding) begin
                rebuild_step <= rebuild_step + 6'd1;
                if (rebuild_step == 6'(MASK_WORDS - 1)) rebuilding <= 1'b0;
            end
        end

    always_ff @(posedge clk) begin
        mask_place <= rebuild_step;
        mask_word  <= rebuild_word;
    end

    assign mask_busy   = rebuilding || mask_write;
    assign select_busy = mask_busy;

    // Stream queues
    // An entry is {index, sign, exponent, fraction[34:12], round up}, which
    // is all that rounding to binary32 needs, with the round-to-even decision
    // taken as the beat is queued. The index is kept in LUT RAM and the 33
    // other bits in block RAM, and both are read at the read pointer in every
    // cycle, so that in the cycle after a pop they hold the popped entry. A pop
    // never meets a write of the same entry, because the queue then holds that
    // entry and a full queue takes no write.
    // Every beat is written at the tail in the cycle of its mask lookup,
    // selected or not, and the write pointer moves one cycle later. That
    // keeps the mask RAM out of the pointer and flag logic, and a beat that
    // is not selected is simply overwritten by the next one.
    localparam int ENTRY = 39;

    logic [QUEUES-1:0]            ready, old, pop, pending;
    logic [QUEUES-1:0][ENTRY-1:0] popped_entry;
    logic [QUEUES-1:0][4:0]       read_pointer, mark;
    logic                         closing, mark_start;
    logic [QUEUES-1:0]            queue_overflow;

    // The marks follow the pointers, one cycle behind the beats
    always_ff @(posedge clk or posedge rst)
        if (rst) mark_start <= 1'b0;
        else mark_start <= in_step_start;

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        logic [3:0]       mask_ram [16];
        logic [5:0]       index_ram [16];
        (* ram_style = "block", no_rw_check *) logic [ENTRY-7:0] value_ram [16];
        logic [5:0]       popped_index;
        logic [ENTRY-7:0] popped_value;
        logic [4:0]       write_pointer, write_step, tail, write_next, read_next, mark_next;
        logic             selected, full;
        logic [43:0]      value;

        always_ff @(posedge clk)
            if (mask_write && mask_place[5:4] == 2'(q / STREAMS)) mask_ram[mask_place[3:0]] <= mask_word;

        assign selected = mask_ram[in_index[q][5:2]][in_index[q][1:0]];
        assign value    = in_value[q];
        assign tail     = pending[q] ? write_step : write_pointer;
        assign full     = (tail ^ read_pointer[q]) == 5'b10000;
        assign queue_overflow[q] = in_valid[q] && selected && !mask_busy && full;

        always_ff @(posedge clk) begin
            if (in_valid[q] && !full) begin
                index_ram[tail[3:0]] <= in_index[q];
                value_ram[tail[3:0]] <= {value[43:35], value[34:12], value[11] && (value[12] || value[10:0] != '0)};
            end
            popped_index <= index_ram[read_pointer[q][3:0]];
            popped_value <= value_ram[read_pointer[q][3:0]];
        end

        assign popped_entry[q] = {popped_index, popped_value};
        assign write_next = tail;
        assign read_next  = read_pointer[q] + 5'd1;
        assign mark_next  = mark_start ? write_next : mark[q];

        // A queue is old while it holds beats from before the last mark. Both
        // outcomes of a pop are compared ahead, because pop comes late.
        always_ff @(posedge clk or posedge rst)
            if (rst) begin
                write_pointer   <= '0;
                write_step      <= 5'd1;
                pending[q]      <= 1'b0;
                read_pointer[q] <= '0;
                mark[q]         <= '0;
                ready[q]        <= 1'b0;
                old[q]          <= 1'b0;
            end else begin
                pending[q]    <= in_valid[q] && selected && !mask_busy && !full;
                write_pointer <= write_next;
                write_step    <= write_next + 5'd1;
                mark[q]       <= mark_next;
                if (pop[q]) begin
                    read_pointer[q] <= read_next;
                    ready[q]        <= read_next != write_next;
                    old[q]          <= read_next != mark_next;
                end else begin
                    ready[q] <= read_pointer[q] != write_next;
                    old[q]   <= read_pointer[q] != mark_next;
                end
            end
    end

    // Drain arbiter
    // Draining pauses for the record readout after a seal. The queues hold
    // only beats of the new step then, at most 16 in all, so none can fill.
    // The pop is decided from the flags alone, and the popped entries are
    // multiplexed in the next cycle, so that the queue RAMs and the 15-way
    // multiplexer stay out of the loop from the flags through the pop. The
    // popped entries are merged in pairs into registers, so that the slow
    // block RAM output meets a single LUT level, and the pair registers are
    // ORed behind them.
    logic [QUEUES-1:0]      eligible, popped;
    logic                   pausing;
    logic [1:0]             chosen_core;

    assign eligible = pausing ? '0 : closing ? (ready & old) : ready;

    always_comb
        for (int q = 0; q < QUEUES; q++)
            pop[q] = eligible[q] && (eligible & QUEUES'((1 << q) - 1)) == '0;

    always_ff @(posedge clk or posedge rst)
        if (rst) popped <= '0;
        else popped <= pop;

    always_comb begin
        chosen_core = '0;
        for (int q = 0; q < QUEUES; q++)
            if (popped[q]) chosen_core = chosen_core | 2'(q / STREAMS);
    end

    localparam int PAIRS = (QUEUES + 1) / 2;

    logic                         drain_valid;
    logic [1:0]                   drain_core;
    logic [PAIRS-1:0][ENTRY-1:0]  drained;
    logic [ENTRY-1:0]             drain_entry;

    always_ff @(posedge clk or posedge rst)
        if (rst) drain_valid <= 1'b0;
        else drain_valid <= |popped;

    always_ff @(posedge clk) begin
        drain_core <= chosen_core;
        for (int p = 0; p < PAIRS; p++) begin
            logic [ENTRY-1:0] pair;
            pair = '0;
            for (int q = 2 * p; q < 2 * p + 2 && q < QUEUES; q++)
                pair = pair | (popped_entry[q] & {ENTRY{popped[q]}});
            drained[p] <= pair;
        end
    end

    always_comb begin
        drain_entry = '0;
        for (int p = 0; p < PAIRS; p++) drain_entry = drain_entry | drained[p];
    end

    // Rounding to binary32
    logic [5:0]  drain_index;
    logic        sign, round_up;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [30:0] rounded;
    logic [31:0] converted;

    assign {drain_index, sign, exponent, fraction, round_up} = drain_entry;
    assign rounded = {exponent, fraction} + 31'(round_up);

    // An exponent that rounds to all ones saturates at the largest finite value.
    // Bits 30 to 24 are ones then anyway, so only bits 23 to 0 look at the test,
    // which keeps it off most of the path behind the adder.
    always_comb begin
        logic saturate;
        saturate  = rounded[30:23] == 8'hFF;
        converted = {sign, rounded[30:24], rounded[23] && !saturate, rounded[22:0] | {23{saturate}}};
        if (exponent == 8'd0) converted = '0;
    end

    // Slots
    // A signal's value is kept once, in the LUT RAM entry of the first slot
    // that selects it, and every slot that selects it notes that entry. One
    // write then serves all of them, and the record word is read through the
    // slot's entry number.
    logic [15:0]      slot_hit, slot_fault, slot_written;
    logic             write_valid;
    logic [31:0]      write_value;
    logic [3:0]       write_entry;
    logic [15:0][3:0] slot_entry;
    logic [31:0]      value_ram [16];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            slot_hit    <= '0;
            write_valid <= 1'b0;
        end else begin
            for (int k = 0; k < 16; k++)
                slot_hit[k] <= drain_valid && select[k] == {drain_core, drain_index};
            write_valid <= drain_valid;
        end

    always_comb begin
        write_entry = '0;
        for (int k = 15; k >= 0; k--)
            if (slot_hit[k]) write_entry = 4'(k);
    end

    always_ff @(posedge clk) begin
        write_value <= converted;
        if (slot_hit != '0) value_ram[write_entry] <= write_value;
        for (int k = 0; k < 16; k++)
            if (slot_hit[k]) slot_entry[k] <= write_entry;
    end

    // Fault of the closing step
    logic [CORES-1:0]      fault_seen, fault_closing;
    logic [CORES-1:0][7:0] code_seen, code_closing;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            fault_seen    <= '0;
            fault_closing <= '0;
            code_seen     <= '0;
            code_closing  <= '0;
        end else begin
            for (int c = 0; c < CORES; c++) begin
                if (in_step_start) begin
                    fault_seen[c]    <= 1'b0;
                    fault_closing[c] <= fault_seen[c];
                    code_closing[c]  <= code_seen[c];
                end
                if (step_done[c] && step_fault[c]) begin
                    fault_seen[c] <= 1'b1;
                    code_seen[c]  <= fault_code[c];
                end
            end
        end

    // Seal
    // The seal waits for the whole drain pipeline, because beats popped just
    // before closing rises belong to the closing step, and a slot write after
    // the seal would clear the fault flag. While closing only old beats are
    // popped, so no beat of the new step holds the seal back.
    // A slot keeps its fault flag while its core stays halted, so the NaN
    // carries the code of that core's last faulted step.
    logic                  seal;
    logic [15:0]           seal_fault;
    logic [4:0]            pause_left;
    logic [CORES-1:0][7:0] last_code;

    assign seal    = closing && !(|(ready & old)) && popped == '0 && !drain_valid && !write_valid && !mark_start;
    assign pausing = pause_left != '0;

    logic [15:0][1:0] select_core;

    for (genvar k = 0; k < 16; k++) begin : g_select_core
        assign select_core[k] = select[k][7:6];
    end

    always_comb
        for (int k = 0; k < 16; k++)
            seal_fault[k] = select_core[k] < 2'(CORES) && fault_closing[select_core[k]];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            closing      <= 1'b0;
            sealed       <= 1'b0;
            pause_left   <= '0;
            slot_fault   <= '0;
            slot_written <= '0;
            last_code    <= '0;
        end else begin
            sealed <= seal;
            if (mark_start) closing <= 1'b1;
            else if (seal) closing <= 1'b0;

            if (seal) pause_left <= 5'd18;
            else if (pausing) pause_left <= pause_left - 5'd1;

            if (seal)
                for (int c = 0; c < CORES; c++)
                    if (fault_closing[c]) last_code[c] <= code_closing[c];

            for (int k = 0; k < 16; k++) begin
                if (seal && seal_fault[k]) slot_fault[k] <= 1'b1;
                if (slot_hit[k]) begin
                    slot_fault[k]   <= 1'b0;
                    slot_written[k] <= 1'b1;
                end
            end

            if (select_write) begin
                slot_fault   <= '0;
                slot_written <= '0;
            end
        end

    // Record word
    // The value is given as it stands in the slot, and the flags and fault
    // code that decide what the record holds come a cycle later, registered,
    // for the writer to merge with its registered copy of the value.
    assign word = value_ram[slot_entry[word_index]];

    always_ff @(posedge clk) begin
        word_fault   <= slot_fault[word_index];
        word_written <= slot_written[word_index];
        word_code    <= last_code[select_core[word_index]];
    end

    // Lost beats
    always_ff @(posedge clk or posedge rst)
        if (rst) beat_lost <= 1'b0;
        else if (|queue_overflow) beat_lost <= 1'b1;
        else if (clear_lost) beat_lost <= 1'b0;

endmodule
