// Readout engine: serves readout requests in frames of 16 records.
// A frame is read from SDRAM into one half of a two-frame buffer, its flags
// are decided once the last read has returned, and it is then sent whole to
// the readout data FIFO while the next frame is read into the other half.
// The buffer lets the sender wait on a full FIFO, which an SDRAM burst cannot.

module kh_readout (
    input  logic        clk,
    input  logic        rst,

    input  logic [31:0] ro_req_data,
    input  logic        ro_req_valid,
    output logic        ro_req_take,
    input  logic        ro_req_abort,

    output logic [35:0] ro_data,
    output logic        ro_data_write,
    output logic        ro_data_commit,
    output logic        ro_data_discard,
    input  logic        ro_data_full,
    input  logic        ro_data_abort,

    output logic        read_request,
    output logic [19:0] read_slot,
    output logic [2:0]  read_records,
    input  logic        read_start,
    input  logic        read_valid,
    input  logic [31:0] read_data,

    input  logic        stored,
    input  logic [3:0]  stored_generation,
    input  logic [47:0] write_count,
    input  logic [47:0] first_valid,
    input  logic [47:0] gap_start,
    input  logic [47:0] gap_end,
    input  logic [3:0]  generation
);

    // Request
    logic [63:0]      first;
    logic [3:0]       request_word;

    typedef enum logic [2:0] {
        R_IDLE,
        R_REQUEST,
        R_FRAME,
        R_BURSTS,
        R_FINISH,
        R_CANCEL
    } reader_t;

    reader_t     reader;
    // Frames left are the whole frames of the request and a partial one, which is
    // counted off first, so no rounding adder is needed
    logic [27:0] frames_whole;
    logic        frame_partial;
    logic [63:0] frame_first;
    logic [4:0]  records_issued;
    logic [8:0]  words_issued, words_received;
    logic [1:0]  flag_wait;
    logic        fill_half;
    logic [1:0]  half_full;
    logic [1:0][1:0]  half_flags;

    assign ro_req_take = (reader == R_REQUEST) && ro_req_valid && !ro_req_abort;

    // Burst size
    // A burst stays within one SDRAM row of 32 records and takes at most 4.
    // Its start and size are registered, so a request waits one cycle after
    // every change of the frame position for them to settle.
    logic [19:0] record_next;
    logic [5:0]  row_left;
    logic [4:0]  frame_left;
    logic [2:0]  burst_records;
    logic        settle;

    assign record_next = frame_first[19:0] + 20'(records_issued);
    assign row_left    = 6'd32 - {1'b0, record_next[4:0]};
    assign frame_left  = 5'd16 - records_issued;

    always_comb begin
        burst_records = 3'd4;
        if (frame_left < 5'd4) burst_records = frame_left[2:0];
        if (row_left < 6'(burst_records)) burst_records = row_left[2:0];
    end

    always_ff @(posedge clk) begin
        read_slot    <= record_next;
        read_records <= burst_records;
        settle       <= reader != R_BURSTS || read_start;
    end

    assign read_request = reader == R_BURSTS && records_issued != 5'd16 && !settle && !read_start
                          && !ro_req_abort;

    // Flags of the frame, bit 0 overwritten and bit 1 not written
    // With d = write count - first record, the frame's first record has been
    // overwritten when d > 2^20, and its last one is not yet written when
    // d <= 15. The comparisons take two register stages. A first record at
    // 2^48 or above gives a negative d whatever its low bits, so it is never
    // flagged overwritten. The test against 2^20 is written on the bits, because
    // yosys gives a compare with a constant a carry chain of its own.
    logic [48:0] ahead, first_wide;
    logic [44:0] gap_lead;
    logic        stale, beyond, before_valid, in_gap;
    logic [1:0]  flags;

    // The frame reaches into the gap when gap_start - first < 16, and the tests
    // against 16 look at the high bits only, so that no second adder is needed
    assign first_wide = {1'b0, frame_first[47:0]};
    assign gap_lead   = 45'(({1'b0, gap_start} - first_wide) >> 4);

    always_ff @(posedge clk) begin
        ahead        <= {1'b0, write_count} - first_wide;
        stale        <= !stored || stored_generation != generation;
        beyond       <= frame_first[63:48] != '0;
        before_valid <= frame_first[47:0] < first_valid;
        in_gap       <= frame_first[47:0] < gap_end && (gap_lead[44] || gap_lead[43:0] == '0);
        flags[0]     <= !beyond && !ahead[48] && (ahead[47:21] != '0 || (ahead[20] && ahead[19:0] != '0));
        flags[1]     <= stale || beyond || before_valid || in_gap || ahead[48] || ahead[47:4] == '0;
    end

    // Frame buffer
    logic [31:0] buffer [512];
    logic [8:0]  buffer_read_address;
    logic [31:0] buffer_word;

    always_ff @(posedge clk)
        if (read_valid && reader != R_CANCEL) buffer[{fill_half, words_received[7:0]}] <= read_data;

    always_ff @(posedge clk) buffer_word <= buffer[buffer_read_address];

    // Reader
    logic sender_idle, send_half, send_commit;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            reader         <= R_IDLE;
            first          <= '0;
            request_word   <= '0;
            frames_whole   <= '0;
            frame_partial  <= 1'b0;
            frame_first    <= '0;
            records_issued <= '0;
            words_issued   <= '0;
            words_received <= '0;
            flag_wait      <= '0;
            fill_half      <= 1'b0;
            half_full      <= '0;
            half_flags     <= '0;
        end else begin
            if (read_valid) words_received <= words_received + 9'd1;

            unique case (reader)
                R_IDLE: begin
                    request_word <= '0;
                    if (ro_req_valid && !ro_req_abort) reader <= R_REQUEST;
                end

                R_REQUEST: if (ro_req_take) begin
                    request_word <= request_word + 4'd1;
                    unique case (request_word)
                        4'd6: first[63:32] <= ro_req_data;
                        4'd7: first[31:0] <= ro_req_data;
                        4'd8: ;
                        default: ;
                    endcase
                    if (request_word == 4'd8) begin
                        frames_whole  <= ro_req_data[31:4];
                        frame_partial <= ro_req_data[3:0] != 4'd0;
                        reader      <= R_FRAME;
                    end
                end

                R_FRAME: begin
                    flag_wait      <= '0;
                    records_issued <= '0;
                    words_issued   <= '0;
                    words_received <= '0;
                    frame_first    <= first;
                    if (frames_whole == '0 && !frame_partial) begin
                        if (sender_idle && half_full == '0) reader <= R_IDLE;
                    end else if (!half_full[fill_half]) begin
                        reader <= R_BURSTS;
                    end
                end

                R_BURSTS: if (read_start) begin
                    records_issued <= records_issued + 5'(read_records);
                    words_issued   <= words_issued + {2'b00, read_records, 4'd0};
                end else if (records_issued == 5'd16) begin
                    reader <= R_FINISH;
                end

                // The flags are taken two cycles after the frame's last read
                // has returned
                R_FINISH: if (words_received == 9'd256) begin
                    flag_wait <= flag_wait + 2'd1;
                    if (flag_wait == 2'd2) begin
                        half_full[fill_half]  <= 1'b1;
                        half_flags[fill_half] <= flags;
                        fill_half             <= !fill_half;
                        first                 <= first + 64'd16;
                        if (frame_partial) frame_partial <= 1'b0;
                        else frames_whole <= frames_whole - 28'd1;
                        reader                <= R_FRAME;
                    end
                end

                R_CANCEL: if (words_received == words_issued && !ro_req_abort) reader <= R_IDLE;

                default: reader <= R_IDLE;
            endcase

            if (send_commit) half_full[send_half] <= 1'b0;

            // A solver reset abandons the request and every frame not yet
            // committed, and reads already issued are left to return.
            if (ro_req_abort) begin
                reader      <= R_CANCEL;
                frames_whole  <= '0;
                frame_partial <= 1'b0;
                half_full   <= '0;
                fill_half   <= 1'b0;
                if (reader == R_FRAME || reader == R_IDLE || reader == R_REQUEST) words_issued <= words_received;
            end
        end

    // Sender
    logic [8:0] send_word;
    logic       sending, advance;
    logic [8:0] next_word;
    logic [7:0] data_index;

    assign ro_data_write   = sending && !ro_data_abort;
    assign advance         = ro_data_write && !ro_data_full;
    assign send_commit     = advance && send_word == 9'd264;
    assign ro_data_commit  = send_commit;
    assign ro_data_discard = sending && ro_req_abort;
    assign sender_idle     = !sending;

    assign next_word           = send_word + 9'(advance);
    assign data_index          = next_word[7:0] - 8'd8;
    assign buffer_read_address = {send_half, data_index};

    // Frame head
    // The six header words of the request and the first record of each half are
    // kept in LUT RAM, the header at 0 to 5 and a half's first record at 6 and 7,
    // or 14 and 15 for half 1. The first record is written over the first two
    // cycles of the flag wait, before its half is marked full.
    logic [31:0] head [16];
    logic [31:0] head_word;
    logic [3:0]  head_write_address;
    logic [31:0] head_write_data;
    logic        head_write;

    always_comb begin
        head_write         = 1'b0;
        head_write_address = {1'b0, request_word[2:0]};
        head_write_data    = ro_req_data;
        if (reader == R_REQUEST) begin
            head_write = ro_req_take && (!request_word[3] && request_word[2:1] != 2'b11);
        end else begin
            head_write         = reader == R_FINISH && words_received == 9'd256 && !flag_wait[1];
            head_write_address = {fill_half, 2'b11, flag_wait[0]};
            head_write_data    = flag_wait[0] ? frame_first[31:0] : frame_first[63:32];
        end
    end

    always_ff @(posedge clk)
        if (head_write) head[head_write_address] <= head_write_data;

    assign head_word = head[{send_half && send_word[2:1] == 2'b11, send_word[2:0]}];

    always_comb begin
        ro_data = {4'd0, buffer_word};
        if (send_word[8:3] == '0) ro_data = {4'd0, head_word};
        else if (send_word == 9'd264) ro_data = {4'b0001, 30'd0, half_flags[send_half]};
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            sending   <= 1'b0;
            send_half <= 1'b0;
            send_word <= '0;
        end else begin
            if (!sending) begin
                send_word <= '0;
                if (half_full[send_half] && !ro_data_abort && !ro_req_abort) sending <= 1'b1;
            end else if (ro_req_abort) begin
                sending   <= 1'b0;
                send_half <= 1'b0;
            end else if (ro_data_abort) begin
                // The FIFO dropped the partial frame, so it is sent again
                send_word <= '0;
            end else if (send_commit) begin
                sending   <= 1'b0;
                send_half <= !send_half;
            end else begin
                send_word <= next_word;
            end

            if (ro_req_abort && !sending) send_half <= 1'b0;
        end

endmodule
