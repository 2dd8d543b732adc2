// Closed-page controller for the 16M x 32 capture SDRAM, CAS latency 3, BL8.
// Every access opens one row, moves whole records in BL8 bursts and
// precharges, so all banks are idle between accesses and refresh needs no
// precharge of its own. Refresh comes first, then record writes, then reads.
// The pin outputs are the values for the next cycle, which kh_sdram_pads
// registers in the I/O cells, and the data input is the Q of the I/O-cell
// input registers.

module kh_sdram_ctrl #(
    parameter int INIT_CYCLES = 20000,
    parameter int INIT_REFRESHES = 8,
    parameter int REFRESH_CYCLES = 750,
    parameter int T_RCD = 2,
    parameter int T_RP = 2,
    parameter int T_WR = 2,
    parameter int T_RFC = 7,
    parameter int T_MRD = 2,
    parameter int READ_DELAY = 4
) (
    input  logic        clk,
    input  logic        rst,
    output logic        ready,

    input  logic        write_request,
    input  logic [19:0] write_slot,
    output logic        write_start,
    output logic [3:0]  write_index,
    input  logic [31:0] write_data,
    output logic        write_done,

    input  logic        read_request,
    input  logic [19:0] read_slot,
    input  logic [2:0]  read_records,
    output logic        read_start,
    output logic        read_valid,
    output logic [31:0] read_data,

    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_addr,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    // BL8, sequential, CL3, burst writes
    localparam logic [12:0] MODE_WORD = 13'h0033;

    typedef enum logic [3:0] {
        S_POWER_UP,
        S_INIT_PRECHARGE,
        S_INIT_REFRESH,
        S_INIT_MODE,
        S_WAIT,
        S_IDLE,
        S_WRITE,
        S_READ,
        S_PRECHARGE
    } state_t;

    state_t      state, after_wait;
    logic [14:0] timer;
    logic [3:0]  refresh_left;
    logic [9:0]  refresh_timer;
    logic        refresh_due;
    logic        op_write;
    logic [6:0]  op_slot;
    logic [5:0]  beat;
    logic [5:0]  last_beat;

    logic [3:0]  command;
    logic [1:0]  bank;
    logic [12:0] address;
    logic        drive;
    logic        read_beat;

    // Command issue
    always_comb begin
        command   = CMD_NOP;
        bank      = op_slot[6:5];
        address   = '0;
        drive     = 1'b0;
        read_beat = 1'b0;
        unique case (state)
            S_POWER_UP: command = CMD_INHIBIT;
            S_INIT_PRECHARGE: begin
                command = CMD_PRECHARGE;
                address[10] = 1'b1;
            end
            S_INIT_REFRESH: command = CMD_REFRESH;
            S_INIT_MODE: begin
                command = CMD_MODE;
                bank    = 2'b00;
                address = MODE_WORD;
            end
            S_IDLE: begin
                bank = write_request ? write_slot[6:5] : read_slot[6:5];
                if (refresh_due) begin
                    command = CMD_REFRESH;
                end else if (write_request) begin
                    command = CMD_ACTIVE;
                    address = write_slot[19:7];
                end else if (read_request) begin
                    command = CMD_ACTIVE;
                    address = read_slot[19:7];
                end
            end
            S_WRITE: begin
                drive = 1'b1;
                if (beat[2:0] == 3'd0) begin
                    command = CMD_WRITE;
                    address = {4'b0000, op_slot[4:0], beat[3], 3'b000};
                end
            end
            S_READ: begin
                read_beat = 1'b1;
                if (beat[2:0] == 3'd0) begin
                    command = CMD_READ;
                    address = {4'b0000, op_slot[4:0] + {2'b00, beat[5:4]}, beat[3], 3'b000};
                end
            end
            S_PRECHARGE: command = CMD_PRECHARGE;
            default: command = CMD_NOP;
        endcase
    end

    assign write_index = beat[3:0];

    // Sequencer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_POWER_UP;
            after_wait    <= S_IDLE;
            timer         <= 15'(INIT_CYCLES - 1);
            refresh_left  <= 4'(INIT_REFRESHES - 1);
            refresh_timer <= '0;
            refresh_due   <= 1'b0;
            ready         <= 1'b0;
            op_write      <= 1'b0;
            op_slot       <= '0;
            beat          <= '0;
            last_beat     <= '0;
            write_start   <= 1'b0;
            write_done    <= 1'b0;
            read_start    <= 1'b0;
        end else begin
            write_start <= 1'b0;
            write_done  <= 1'b0;
            read_start  <= 1'b0;

            unique case (state)
                S_POWER_UP: begin
                    if (timer == '0) state <= S_INIT_PRECHARGE;
                    else timer <= timer - 15'd1;
                end

                S_INIT_PRECHARGE: begin
                    state      <= S_WAIT;
                    after_wait <= S_INIT_REFRESH;
                    timer      <= 15'(T_RP - 2);
                end

                S_INIT_REFRESH: begin
                    state        <= S_WAIT;
                    if (refresh_left == 4'd0) after_wait <= S_INIT_MODE;
                    else after_wait <= S_INIT_REFRESH;
                    refresh_left <= refresh_left - 4'd1;
                    timer        <= 15'(T_RFC - 2);
                end

                S_INIT_MODE: begin
                    state         <= S_WAIT;
                    after_wait    <= S_IDLE;
                    timer         <= 15'(T_MRD - 2);
                    ready         <= 1'b1;
                    refresh_timer <= 10'(REFRESH_CYCLES - 1);
                end

                S_WAIT: begin
                    if (timer == '0) state <= after_wait;
                    else timer <= timer - 15'd1;
                end

                S_IDLE: begin
                    beat <= '0;
                    if (refresh_due) begin
                        refresh_due <= 1'b0;
                        state       <= S_WAIT;
                        after_wait  <= S_IDLE;
                        timer       <= 15'(T_RFC - 2);
                    end else if (write_request) begin
                        op_write    <= 1'b1;
                        op_slot     <= write_slot[6:0];
                        last_beat   <= 6'd15;
                        write_start <= 1'b1;
                        state       <= S_WAIT;
                        after_wait  <= S_WRITE;
                        timer       <= 15'(T_RCD - 2);
                    end else if (read_request) begin
                        op_write   <= 1'b0;
                        op_slot    <= read_slot[6:0];
                        last_beat  <= 6'({read_records, 4'b0000} - 7'd1);
                        read_start <= 1'b1;
                        state      <= S_WAIT;
                        after_wait <= S_READ;
                        timer      <= 15'(T_RCD - 2);
                    end
                end

                // Precharge waits T_WR after the last data beat of a write.
                // After a read it follows the last READ by one burst, which
                // is CL - 1 cycles before the last data and legal for CL3.
                S_WRITE: begin
                    beat <= beat + 6'd1;
                    if (beat == last_beat) begin
                        state      <= S_WAIT;
                        after_wait <= S_PRECHARGE;
                        timer      <= 15'(T_WR - 2);
                    end
                end

                S_READ: begin
                    beat <= beat + 6'd1;
                    if (beat == last_beat) state <= S_PRECHARGE;
                end

                S_PRECHARGE: begin
                    write_done <= op_write;
                    state      <= S_WAIT;
                    after_wait <= S_IDLE;
                    timer      <= 15'(T_RP - 2);
                end

                default: state <= S_IDLE;
            endcase

            // Refresh timer
            // This comes after the sequencer so that a request raised in the
            // cycle that serves the previous one is kept.
            if (ready) begin
                if (refresh_timer == 10'd0) begin
                    refresh_timer <= 10'(REFRESH_CYCLES - 1);
                    refresh_due   <= 1'b1;
                end else begin
                    refresh_timer <= refresh_timer - 10'd1;
                end
            end
        end
    end

    // Pin values
    logic cke_on;

    always_ff @(posedge clk or posedge rst)
        if (rst) cke_on <= 1'b0;
        else cke_on <= 1'b1;

    assign sdram_cke = cke_on;
    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
    assign sdram_ba     = bank;
    assign sdram_addr   = address;
    assign sdram_dqm    = ready ? 4'h0 : 4'hF;
    assign sdram_dq_out = write_data;
    assign sdram_dq_oe  = drive;

    // Read return
    // The beat marks run READ_DELAY cycles behind the I/O output register,
    // which is when the I/O input register holds the beat with the clock
    // phase and part figures of the interface budget.
    logic [READ_DELAY:0] beat_marks;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_marks <= '0;
            read_valid <= 1'b0;
        end else begin
            beat_marks <= {beat_marks[READ_DELAY-1:0], read_beat};
            read_valid <= beat_marks[READ_DELAY];
        end
    end

    always_ff @(posedge clk) read_data <= sdram_dq_in;

endmodule
