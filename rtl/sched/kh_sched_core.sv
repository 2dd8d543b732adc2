// Scheduled solver core. The compiler fixes every operation of the step in a
// microprogram of one word per cycle, and the core reads that word three
// cycles ahead and does what it says: table reads, one narrow row, one long
// beat, copies and a sine value a cycle. Results carry their destinations in
// the units' tags, everything the step writes goes to the bank the next step
// reads, and the commit at step_done flips the banks unless the step faulted.
module kh_sched_core
    import kh_core_pkg::*;
    import kh_sched_pkg::*;
#(
    parameter logic [3:0] BASE = 4'h1
) (
    input  logic clk,
    input  logic rst_ctl,
    input  logic rst_cfg,

    input  logic step_start,
    input  logic [35:0] gate_in,
    input  logic halt_all,

    input  logic bus_req,
    input  logic bus_we,
    input  logic [23:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic bus_ack,
    output logic [31:0] bus_rdata,
    output logic bus_err,

    output logic [4:0] res_valid,
    output logic [5:0] res_index [5],
    output word_t res_value [5],
    output logic res_load,
    output logic out_done,
    output logic out_fault,
    output logic step_done,
    output logic step_fault,
    output logic [7:0] fault_code,

    output logic running,
    output logic faulted
);
    // Gate synchronizer. The switch unit maps the gates onto the switches in
    // the stage after it.
    (* keep *) logic [35:0] gate_sync;
    always_ff @(posedge clk) gate_sync <= gate_in;

    // Configuration
    logic [2:0] cfg_m, cfg_p;
    logic [3:0] cfg_lanes;
    logic [1:0] switch_kind [4][6];
    logic [12:0] switch_gate [4][6];
    logic parity_inject;
    logic [31:0] n_init;
    logic [2:0] hdr_m, hdr_p;
    logic header_written;
    logic [3:0] hdr_lanes;
    logic [6:0] hdr_step_len;
    logic [5:0] hdr_pro_len;
    logic [6:0] step_len, pro_len;

    // Registered a cycle after the header, which is written only while the
    // core is halted and some cycles before any use
    always_ff @(posedge clk) begin
        step_len <= hdr_step_len == '0 ? 7'd1 : (&hdr_step_len[6:5] && |hdr_step_len[4:0]) ? 7'd96 : hdr_step_len;
        pro_len <= hdr_pro_len == '0 ? 7'd1 : (hdr_pro_len[5] && |hdr_pro_len[4:0]) ? 7'd32 : 7'(hdr_pro_len);
    end

    // Step and program status
    logic in_step, pro_busy, loading, halt_request, refused;
    logic stale, pro_auto, program_dirty;
    logic refreshing, refresh_write;
    logic go;
    logic out_sent, done_wait;
    logic [3:0] step_faults, early_faults, carried;
    logic deferred;

    // Configuration reset clears every RAM, one address a cycle, while the bus waits
    logic clearing;
    logic [7:0] clear_index;
    always_ff @(posedge clk) begin
        if (clearing) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255) clearing <= 1'b0;
        end
        if (rst_cfg) begin
            clearing <= 1'b1;
            clear_index <= '0;
        end
    end

    // Register bus decode
    logic [19:0] offset;
    logic mine, access, bus_pending;
    logic [1:0] wait_count;
    logic [31:0] read_data, program_stage;
    logic refuse, stall, slow;
    assign offset = bus_addr[19:0];
    assign mine = bus_addr[23:20] == BASE;

    logic halted;
    assign halted = !running && !in_step && !loading && !pro_busy && !refreshing && !refresh_write;

    logic crc_busy, crc_busy_next;
    logic [31:0] crc_value;

    localparam logic [19:0] REG_CTRL = 20'h00000;
    localparam logic [19:0] REG_STATUS = 20'h00004;
    localparam logic [19:0] REG_CRC = 20'h00008;
    localparam logic [19:0] REG_INJECT = 20'h0000c;
    localparam logic [19:0] REG_CONFIG = 20'h00010;
    localparam logic [19:0] REG_N_INIT = 20'h01540;
    localparam logic [19:0] REG_STATE = 20'h01840;
    localparam logic [19:0] REG_HEADER = 20'h01844;

    logic is_tie, is_switch, is_gterm, is_source, is_w_init, is_j_init, is_w, is_j, is_y, is_row, is_table;
    logic is_ucode, is_header, is_program;
    assign is_switch = offset[19:7] == 13'h0020;
    assign is_tie = offset[19:6] == 14'h0056;
    assign is_gterm = offset[19:6] == 14'h0048;
    assign is_source = offset[19:8] == 12'h013;
    assign is_w_init = offset[19:5] == 15'h00a0;
    // The ranges are matched as bit patterns, which keeps them off carry chains
    assign is_j_init = (offset[19:8] == 12'h014 && offset[7:6] != 2'd0) || offset[19:6] == 14'h0054;
    assign is_w = offset[19:5] == 15'h00b0;
    assign is_j = (offset[19:8] == 12'h016 && offset[7:6] != 2'd0) || offset[19:6] == 14'h005c;
    assign is_y = (offset[19:7] == 13'h002e && offset[6]) || offset[19:6] == 14'h005e;
    assign is_row = offset[19:11] == 9'h004 && offset[3:2] != 2'd3;
    assign is_table = offset[19:16] == 4'h1;
    assign is_ucode = offset[19:13] == 7'h02 && offset[5:2] <= 4'd8;
    assign is_header = offset == REG_HEADER;
    assign is_program = is_row || is_ucode;

    logic [4:0] j_slot;
    logic [3:0] y_slot;
    // The three blocks start 8 entries into a 256-byte page
    assign j_slot = {offset[7:6] - 2'd1, offset[5:3]};
    assign y_slot = {!offset[6], offset[5:3]};

    // Held low word of a 44-bit pair. A HI write takes it only when the last
    // LO write was to its own pair, and keeps the stored low bits otherwise.
    logic [31:0] low_word;
    logic [16:0] low_pair, pair_id;
    logic low_valid, low_match;
    // A source constant pair starts 4 bytes into its 8-byte block. Only its LO
    // (offset 4) and HI (offset 8) take part, so the pair of a HI is found by
    // clearing bit 3.
    assign pair_id = {offset[19:4], offset[3] && !(offset[19:8] == 12'h013 && !offset[2])};
    assign low_match = low_valid && low_pair == pair_id;

    // Written values are kept in the canonical form of zero
    function automatic word_t joined_pair(input logic [11:0] high, input logic [31:0] low);
        return high[10:3] == 8'd0 ? '0 : {high, low};
    endfunction

    logic is_high, is_low;
    assign is_high = (is_source && offset[4:0] == 5'h08) ||
                     ((is_w_init || is_j_init) && offset[2] == 1'b1);
    assign is_low = (is_source && offset[4:0] == 5'h04) ||
                    ((is_w_init || is_j_init) && offset[2] == 1'b0);

    logic [2:0] source_index, source_field;
    assign source_index = offset[7:5];
    assign source_field = offset[4:2];

    logic config_write;
    assign config_write = is_switch || is_gterm || is_tie || is_w_init || is_j_init || is_row || is_table ||
                          is_ucode || is_header || offset == REG_CONFIG || offset == REG_N_INIT;

    // Source parameters are held from the first source operation of a step to its cycle 1
    logic source_lock, source_wait, source_wait_go, source_seq, now_source;

    // A STATUS read waits out every cycle in which the step may finish. A
    // read of W, J, Y or STATE waits out the commit as well, so that a read
    // next to the finish returns the step that has just finished.
    logic status_wait, finish_q;

    // Refusals and waits
    // W, J, ROW and UCODE come from EBRs, so their reads take a cycle more, as
    // do ROW and UCODE writes, because register 8 shares byte lanes with
    // registers 0 and 1 of the stored word.
    always_comb begin
        refuse = 1'b0;
        stall = 1'b0;
        if (bus_we) begin
            if (config_write && (!halted || crc_busy)) refuse = 1'b1;
            if (offset == REG_CTRL && (bus_wdata[3] || bus_wdata[4]) && (!halted || crc_busy)) refuse = 1'b1;
        end else begin
            if ((is_program || is_header) && !halted) refuse = 1'b1;
            if ((is_program || is_switch || is_gterm || is_tie) && crc_busy) refuse = 1'b1;
        end
        if (is_source && (source_lock || source_wait || loading || pro_busy)) stall = 1'b1;
        if (is_source && !bus_we && source_seq) stall = 1'b1;
        if (loading || refreshing || refresh_write || (pro_busy && !running)) stall = 1'b1;
        if (pro_auto) stall = 1'b1;
        if (program_dirty && halted && !crc_busy && bus_we && offset == REG_CTRL && bus_wdata[0]) stall = 1'b1;
        if (rst_cfg || clearing) stall = 1'b1;
        if (!bus_we && offset == REG_STATUS && status_wait) stall = 1'b1;
        if (!bus_we && (is_w || is_j || is_y || offset == REG_STATE) && (status_wait || finish_q)) stall = 1'b1;
    end

    // A ROW or UCODE read passes a register after the microprogram EBR, so it
    // waits a cycle more than the write. The count runs over consecutive cycles
    // without a stall, so the staged word is never from a stalled cycle. The
    // other reads keep their timing against the commit, which the top-level
    // testbench models.
    assign slow = (!bus_we && (is_w || is_j)) || (is_program && !refuse);

    // A source access also waits in the cycle of go when word 0 holds a
    // source operation, or when it writes the increment of a sine source.
    // Only that term depends on go, and it is applied last, which keeps
    // step_start and go off the long decode of the bus access.
    logic stall_at_go;
    assign stall_at_go = is_source && (now_source || source_wait_go);
    assign access = bus_pending && !stall && !(go && stall_at_go) && wait_count >= 2'(slow) + 2'(!bus_we && is_program);

    logic do_write;
    assign do_write = access && !refuse && bus_we;

    // Configuration registers are written only while the core is halted, when
    // most wait terms cannot hold, so their writes take an access formed from
    // the few that can. It leaves the source and go terms out of the write
    // enables of the mirrors, memories and registers.
    logic config_access;
    assign config_access = bus_pending && bus_we && halted && !crc_busy && !stale && !rst_cfg && !clearing &&
                           wait_count >= 2'(is_program);

    // A source read is acknowledged a cycle after its access, with the read
    // that the source unit registered in the access cycle. Its phase adder
    // then has a cycle of its own.
    logic source_late;
    logic [31:0] source_read_late;

    always_ff @(posedge clk) begin
        bus_ack <= 1'b0;
        bus_err <= 1'b0;
        source_late <= 1'b0;
        wait_count <= bus_pending && !stall && !access ? wait_count + 2'd1 : 2'd0;
        if (bus_req && mine) bus_pending <= 1'b1;
        if (access) begin
            bus_pending <= 1'b0;
            if (is_source && !bus_we) begin
                source_late <= 1'b1;
            end else begin
                bus_ack <= 1'b1;
                bus_err <= refuse;
                bus_rdata <= bus_we || refuse ? 32'd0 : program_stage | read_data;
            end
        end
        if (source_late) begin
            bus_ack <= 1'b1;
            bus_rdata <= source_read_late;
        end
        if (rst_ctl) begin
            bus_pending <= 1'b0;
            bus_ack <= 1'b0;
            source_late <= 1'b0;
            wait_count <= '0;
        end
    end

    // Configuration registers
    // The gate of a switch is kept as a one-hot octet and a one-hot line
    // within it, and the octet is zero for a switch without a gate or with a
    // gate number above 39. Gates 36 to 39 find no line in the last octet, so
    // they select nothing either.
    function automatic logic [12:0] gate_code(input logic gated, input logic [5:0] gate);
        logic [4:0] octet;
        logic [7:0] line;
        octet = gated ? 5'(8'd1 << gate[5:3]) : '0;
        line = 8'(16'd1 << gate[2:0]);
        return {octet, line};
    endfunction

    logic table_write;
    assign table_write = config_access && is_table;

    // A switch's gate lands a cycle after its write, from a register of its
    // lane, so the decoded gate does not fan out to every switch of the core
    logic [3:0] line_pending;
    logic [3:0][2:0] line_switch;
    logic [3:0][12:0] line_value;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            line_pending[k] <= config_access && is_switch && !(offset[4] && offset[3]) && offset[6:5] == 2'(k);
            if (config_access && is_switch && offset[6:5] == 2'(k)) begin
                line_switch[k] <= offset[4:2];
                line_value[k] <= gate_code(bus_wdata[0], bus_wdata[13:8]);
            end
            if (line_pending[k]) switch_gate[k][line_switch[k]] <= line_value[k];
        end
        if (rst_cfg) begin
            line_pending <= '0;
            for (int k = 0; k < 4; k++)
                for (int i = 0; i < 6; i++) switch_gate[k][i] <= '0;
        end
    end

    always_ff @(posedge clk) begin
        if (config_access) begin
            if (offset == REG_CONFIG) begin
                cfg_m <= bus_wdata[2:0];
                cfg_p <= bus_wdata[6:4];
                cfg_lanes <= bus_wdata[11:8];
            end
            if (is_header) begin
                header_written <= 1'b1;
                hdr_m <= bus_wdata[2:0];
                hdr_p <= bus_wdata[6:4];
                hdr_lanes <= bus_wdata[11:8];
                hdr_step_len <= bus_wdata[22:16];
                hdr_pro_len <= bus_wdata[29:24];
            end
            if (is_switch && !(offset[4] && offset[3]))
                switch_kind[offset[6:5]][offset[4:2]] <= bus_wdata[1:0];
            if (offset == REG_N_INIT) n_init <= bus_wdata & 32'h3f3f3f3f;
        end
        if (do_write) begin
            if (offset == REG_INJECT) parity_inject <= bus_wdata[0];
            if (is_low) begin
                low_word <= bus_wdata;
                low_pair <= pair_id;
                low_valid <= 1'b1;
            end
            if (is_high) low_valid <= 1'b0;
        end
        if (table_write && parity_inject) parity_inject <= 1'b0;
        if (rst_cfg) begin
            cfg_m <= '0;
            cfg_p <= '0;
            cfg_lanes <= '0;
            header_written <= 1'b0;
            hdr_m <= '0;
            hdr_p <= '0;
            hdr_lanes <= '0;
            hdr_step_len <= '0;
            hdr_pro_len <= '0;
            parity_inject <= 1'b0;
            low_valid <= 1'b0;
            n_init <= '0;
            for (int k = 0; k < 4; k++)
                for (int i = 0; i < 6; i++) switch_kind[k][i] <= '0;
        end
    end

    // Write data of the memories, zero while they are cleared
    logic [31:0] write_data;
    assign write_data = clearing ? '0 : bus_wdata;

    // Control
    logic crc_start, load_start, run_write, halt_write, clear_write;
    assign crc_start = do_write && offset == REG_CTRL && bus_wdata[4];
    assign load_start = do_write && offset == REG_CTRL && bus_wdata[3];
    assign run_write = do_write && offset == REG_CTRL && bus_wdata[0];
    assign halt_write = do_write && offset == REG_CTRL && bus_wdata[1];
    assign clear_write = do_write && offset == REG_CTRL && bus_wdata[2];

    logic mismatch, run_accept, pro_start, load_done, pro_due, refresh_start, refresh_done, uneven;
    // A core whose header was never written runs as the model does, though its program is empty
    assign mismatch = header_written && (cfg_m != hdr_m || cfg_p != hdr_p || cfg_lanes != hdr_lanes);
    assign run_accept = run_write && (!faulted || clear_write) && !halt_all && !crc_busy && !crc_start && !mismatch;
    // The prologue runs while the core is halted, whenever what it forms may
    // have changed: after a load, a faulted or abandoned step, and a source
    // write. The bus waits for it, so a run command always finds the core
    // ready and its first step is the next step_start, as in the model.
    // Not during a configuration reset, which restarts the sequencer
    assign pro_auto = stale && halted && !crc_busy && !rst_cfg && !clearing;
    assign pro_due = load_done || pro_auto;
    assign refresh_start = pro_due && uneven;
    assign pro_start = (pro_due && !uneven) || refresh_done;

    // Initial values, history terms at 0 to 31 and unknowns at 32 to 35. The
    // load reads up to entry 39 but zeroes everything above 35, so 36 entries
    // (three LUT RAM rows) suffice.
    word_t init_mem [36];
    logic [5:0] init_addr;
    logic [5:0] load_index;

    always_comb begin
        init_addr = is_w_init ? {4'b1000, offset[4:3]} : {1'b0, j_slot};
        if (loading) init_addr = load_index;
        if (clearing) init_addr = clear_index[5:0];
    end

    // Each pair store joins a HI write with its own stored low word, which
    // keeps the source read multiplexer off this write path
    word_t init_write;
    assign init_write = clearing ? '0 : joined_pair(bus_wdata[11:0], low_match ? low_word : init_mem[init_addr][31:0]);

    always_ff @(posedge clk) begin
        if (clearing || (config_access && (is_j_init || is_w_init) && offset[2])) init_mem[init_addr] <= init_write;
    end

    // Load: j to entries 0 to 31, w to 40 to 43 and zero dw to 44 to 47
    logic [2:0] use_m;
    assign use_m = cfg_m == 3'd0 ? 3'd1 : (cfg_m[2] && cfg_m[1:0] != 2'd0) ? 3'd4 : cfg_m;

    always_ff @(posedge clk) begin
        if (loading) begin
            load_index <= load_index + 6'd1;
            if (load_index == 6'd39) loading <= 1'b0;
        end
        if (load_start) begin
            loading <= 1'b1;
            load_index <= '0;
        end
        if (rst_ctl) loading <= 1'b0;
    end
    assign load_done = loading && load_index == 6'd39;

    logic load_write;
    logic [5:0] load_dest;
    word_t load_value;
    always_comb begin
        load_write = loading;
        load_dest = load_index[5] ? {3'b101, load_index[2:0]} : load_index;
        load_value = init_mem[init_addr];
        if (load_index[5] && (load_index[2] || 3'(load_index[1:0]) >= use_m)) load_value = '0;
    end

    // The load presents every j and w it writes on stream 1, a cycle after
    // the write, so that the DAC channels, trips and capture see the loaded
    // state as they would see a step's results
    logic load_shown;
    logic [5:0] load_shown_index;
    word_t load_shown_value;

    always_ff @(posedge clk) begin
        load_shown <= load_write && !rst_ctl && !(load_index[5] && load_index[2]);
        load_shown_index <= load_index[5] ? {4'b0100, load_index[1:0]} : {1'b1, load_index[4:0]};
        load_shown_value <= load_value;
    end

    // Refresh of the state store
    // The copy that reads take is written into the other copy, entry by entry
    // through the bus read port, before the prologue after a load or a program
    // write. Entries that the step program never writes then read the same in
    // both copies, which the single bank bit needs. The entries go in the
    // order of the load.
    logic [5:0] refresh_index, refresh_addr, refresh_dest;
    assign refresh_addr = refresh_index[5] ? {3'b101, refresh_index[2:0]} : refresh_index;
    assign refresh_done = refresh_write && !refreshing;

    always_ff @(posedge clk) begin
        refresh_write <= refreshing;
        refresh_dest <= refresh_addr;
        if (refreshing) begin
            refresh_index <= refresh_index + 6'd1;
            if (refresh_index == 6'd39) refreshing <= 1'b0;
        end
        if (refresh_start) begin
            refreshing <= 1'b1;
            refresh_index <= '0;
        end
        if (load_start || (config_access && (is_ucode || is_header))) uneven <= 1'b1;
        if (refresh_done) uneven <= 1'b0;
        if (rst_ctl || rst_cfg) begin
            refreshing <= 1'b0;
            refresh_write <= 1'b0;
        end
        // The clear leaves both copies zero
        if (rst_cfg) uneven <= 1'b0;
    end

    // Sequencer
    // Word t acts in cycle t. In that cycle the word ahead (t + 1) drives the
    // reads that need a cycle of lead, and the EBR already holds t + 2. After
    // its last word a program has fetched words 0 to 2 of the step program, so
    // the next step_start finds them in place.
    logic seq_on, seq_prologue, seq_primed, seq_shift;
    logic signed [7:0] seq_t;
    logic [6:0] seq_len;
    logic [WORD_BITS-1:0] word_now, word_ahead;
    logic [287:0] ucode_rdata;
    logic seq_read;
    logic [7:0] seq_addr;
    logic now_active, ahead_active, seq_last;

    assign seq_shift = seq_on || go;
    assign seq_len = seq_prologue ? pro_len : step_len;
    // Whether word_now and word_ahead hold words of the program is known a
    // cycle ahead. Word 0 of the step program acts with go.
    logic now_in, ahead_in;
    assign now_active = (seq_on && now_in) || go;
    assign ahead_active = seq_shift && ahead_in;

    always_ff @(posedge clk) begin
        if (seq_shift) begin
            now_in <= seq_t + 8'sd1 >= 0 && seq_t + 8'sd1 < $signed({1'b0, seq_len});
            ahead_in <= seq_t + 8'sd2 >= 0 && seq_t + 8'sd2 < $signed({1'b0, seq_len});
        end
        if (seq_last) begin
            now_in <= 1'b0;
            ahead_in <= |step_len[6:1];
        end
        if (pro_start || rst_ctl || rst_cfg) begin
            now_in <= 1'b0;
            ahead_in <= 1'b0;
        end
    end
    // The last word is found a cycle early, to keep the compare off the commit path
    logic seq_last_next;
    always_ff @(posedge clk)
        seq_last_next <= (seq_shift ? seq_t + 8'sd2 : seq_t + 8'sd1) == $signed({1'b0, seq_len});
    assign seq_last = now_active && seq_last_next;
    assign seq_read = seq_shift;

    // The fetch address of t + 3 is registered along with seq_t, so the
    // address pins of the far EBRs are driven from a register
    function automatic logic [7:0] fetch_address(input logic signed [7:0] t, input logic [6:0] len,
                                                 input logic prologue);
        logic [7:0] fetch;
        fetch = 8'(t + 8'sd3);
        if (fetch < {1'b0, len}) return prologue ? fetch + 8'd96 : fetch;
        return fetch - {1'b0, len};
    endfunction

    // A header write, the only change of a length, is always followed by a
    // prologue start before the next shift, so a waiting sequencer holds its address
    logic [7:0] addr_step, addr_start;
    assign addr_step = fetch_address(seq_t + 8'sd1, seq_len, seq_prologue);
    assign addr_start = fetch_address(8'sd0, step_len, 1'b0);

    always_ff @(posedge clk) begin
        if (seq_shift) begin
            word_ahead <= ucode_rdata[WORD_BITS-1:0];
            word_now <= word_ahead;
            seq_t <= seq_t + 8'sd1;
            seq_addr <= addr_step;
        end
        if (go) seq_primed <= 1'b0;
        if (seq_last) begin
            seq_on <= 1'b0;
            seq_prologue <= 1'b0;
            seq_t <= '0;
            seq_addr <= addr_start;
            seq_primed <= 1'b1;
        end else if (go) begin
            seq_on <= 1'b1;
        end
        if (pro_start) begin
            seq_on <= 1'b1;
            seq_prologue <= 1'b1;
            seq_primed <= 1'b0;
            seq_t <= -8'sd3;
            seq_addr <= 8'd96;
        end
        // Word 0's early reads would meet the load's writes; the prologue
        // after the load primes the step program again
        if (load_start) seq_primed <= 1'b0;
        if (rst_ctl || rst_cfg) begin
            seq_on <= 1'b0;
            seq_prologue <= 1'b0;
            seq_primed <= 1'b0;
            seq_t <= '0;
            seq_addr <= addr_start;
        end
    end

    // Each copy of the word drives only some of its fields. While the core
    // waits for step_start, word 0 sits in word_now and its reads of a cycle
    // ahead are made in every waiting cycle, because the cycle before
    // step_start is not known in advance.
    /* verilator lint_off UNUSEDSIGNAL */
    ucode_t now_word, ahead_word, zero_word, next_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic waiting;
    assign waiting = seq_primed && !seq_on && !go;

    // The reads of word 0 and of the word ahead are looked up side by side,
    // and waiting only chooses between them at the store
    always_comb begin
        zero_word = decode(word_now);
        if (!seq_primed || seq_on) begin
            zero_word.n_valid = 1'b0;
            zero_word.l_valid = 1'b0;
            zero_word.c_valid = 1'b0;
        end
    end

    // word_now of the next cycle, for the selects registered in the issue block
    assign next_word = decode(seq_shift ? word_ahead : word_now);

    always_comb begin
        now_word = decode(word_now);
        ahead_word = decode(word_ahead);
        if (!now_active) begin
            now_word.read_en = '0;
            now_word.form = '0;
            now_word.n_valid = 1'b0;
            now_word.l_valid = 1'b0;
            now_word.c_valid = 1'b0;
            now_word.s_valid = 1'b0;
            now_word.out_done = 1'b0;
            now_word.step_done = 1'b0;
        end
        if (!ahead_active) begin
            ahead_word.n_valid = 1'b0;
            ahead_word.l_valid = 1'b0;
            ahead_word.c_valid = 1'b0;
            ahead_word.s_valid = 1'b0;
        end
    end

    // Program memory port: the bus and the CRC scan use it only while the core is halted
    logic ucode_re;
    logic [8:0] ucode_we;
    logic [7:0] ucode_waddr, ucode_raddr, bus_ucode_addr;
    logic crc_ucode_re;
    logic [7:0] crc_ucode_addr;
    logic [3:0] ucode_reg;

    // ROW[k][q] at 128 + 32k + q, UCODE word w at w. The CRC scan feeds the
    // stored word a register a cycle through the same select.
    logic [3:0] crc_line_word;
    logic crc_program;
    assign ucode_reg = crc_busy ? crc_line_word : is_row ? {2'b00, offset[3:2]} : offset[5:2];
    assign bus_ucode_addr = is_row ? {1'b1, offset[10:4]} : {1'b0, offset[12:6]};

    // A bus access to ROW or UCODE replaces word 2 of the step program at the
    // port while a primed core waits, so the word is read again a cycle later.
    // Otherwise the first step after a read-back would run with that register
    // value in place of word 2.
    logic refetch;
    logic [7:0] refetch_addr;
    always_ff @(posedge clk) refetch <= bus_pending && is_program && halted && !crc_busy && seq_primed;
    assign refetch_addr = (|step_len[6:2] || &step_len[1:0]) ? 8'd2 : {6'd0, 2'd2 - step_len[1:0]};

    // The scan holds the port, so a program tail still running on a halted
    // core fetches nothing meanwhile. The prologue after the scan fetches its
    // words again.
    always_comb begin
        ucode_re = seq_read && !crc_busy;
        ucode_raddr = seq_addr;
        if (refetch && !seq_read) begin
            ucode_re = 1'b1;
            ucode_raddr = refetch_addr;
        end
        if (crc_ucode_re) begin
            ucode_re = 1'b1;
            ucode_raddr = crc_ucode_addr;
        end
        if (bus_pending && is_program && halted && !crc_busy) begin
            ucode_re = 1'b1;
            ucode_raddr = bus_ucode_addr;
        end
    end

    // The clear writes zero into all nine registers. Every write lands a
    // cycle after its access, from registers, because the bus access cone
    // would otherwise reach all eight EBRs. The word of a shared lane is the
    // one read ahead, which the port reads again in the access cycle.
    logic [31:0] ucode_wdata;
    always_ff @(posedge clk) begin
        for (int i = 0; i < 9; i++) ucode_we[i] <= clearing || (config_access && is_program && 4'(i) == ucode_reg);
        ucode_waddr <= clearing ? clear_index : bus_ucode_addr;
        ucode_wdata <= write_data;
    end

    // A bus or CRC read of one register clears the outputs of the other EBRs,
    // so that the register is an OR of the columns. The scan reads its word
    // again in every cycle, for the register it feeds in the next cycle.
    logic program_select;
    logic [3:0] select_reg, crc_next_word;
    logic [7:0] column_clear;
    always_comb begin
        program_select = crc_program || (bus_pending && is_program && halted && !crc_busy && !bus_we);
        select_reg = crc_busy ? crc_next_word : ucode_reg;
        for (int c = 0; c < 8; c++)
            column_clear[c] = program_select && 4'(c) != select_reg && !(select_reg == 4'd8 && c < 2);
    end

    kh_sched_ucode microprogram (
        .clk, .we(ucode_we), .waddr(ucode_waddr), .wdata(ucode_wdata),
        .re(ucode_re), .rd_clear(column_clear), .raddr(ucode_raddr), .rdata(ucode_rdata)
    );

    // Narrow unit results
    localparam int N_TAG_W = 22;
    logic n_out_valid, n_out_overflow, n_out_positive, n_sign_valid, n_sign_positive;
    logic [N_TAG_W-1:0] n_out_tag, n_sign_tag;
    word_t n_out_value;

    // Switch states
    logic [5:0] lane_state [4];
    logic [23:0] state_last;
    logic commit;

    kh_sched_switches switches (
        .clk, .rst_cfg, .switch_kind, .switch_gate, .lane_enable(cfg_lanes), .gates(gate_sync),
        .go, .form(now_word.form), .commit, .load(load_start), .n_load(n_init),
        .sign_valid(n_sign_valid && (n_sign_tag[21:19] == N_PRE || n_sign_tag[21:19] == N_POST) &&
                    n_sign_tag[18:16] == 3'd0),
        .sign_post(n_sign_tag[21:19] == N_POST), .sign_positive(n_sign_positive),
        .sign_lane(n_sign_tag[4:3]), .sign_switch(n_sign_tag[15:13]),
        .state(lane_state), .state_last
    );

    // Tables
    // A table write lands a cycle after its access, which keeps the 32 EBRs
    // off the bus decode. Tables are written only while the core is halted,
    // and the next read (a scan or a step) comes from a later access.
    // Each lane takes its own copy of the write, loaded only for that lane,
    // so one register does not reach all 32 block RAMs of the core.
    logic [3:0] table_we;
    logic [3:0][2:0] table_bank;
    logic [3:0][8:0] table_row;
    logic [3:0][35:0] table_entry_word;
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            table_we[k] <= table_write && offset[15:14] == 2'(k);
            if (table_write && offset[15:14] == 2'(k)) begin
                table_bank[k] <= offset[4:2];
                table_row[k] <= {offset[13:8], offset[7:5]};
                table_entry_word[k] <= table_entry(bus_wdata, parity_inject);
            end
        end
        if (rst_cfg) table_we <= '0;
    end

    logic [35:0] entry [4][8];
    logic [3:0] crc_table_re;
    logic [8:0] crc_table_row;

    for (genvar k = 0; k < 4; k++) begin : lane
        logic read;
        logic [8:0] row;
        assign read = crc_busy ? crc_table_re[k] : now_word.read_en[k];
        assign row = crc_busy ? crc_table_row : {lane_state[k], now_word.read_group[k]};

        kh_table store (
            .clk, .wr_en(table_we[k]), .wr_bank(table_bank[k]), .wr_row(table_row[k]), .wr_entry(table_entry_word[k]),
            .rd_en(read), .rd_row(row), .rd_entry(entry[k])
        );
    end

    // Sources
    logic source_write, source_sine;
    logic [25:0] source_amplitude, source_offset;
    logic [31:0] sine_phase;
    word_t source_constant;
    logic [31:0] source_read;
    assign source_write = do_write && is_source;

    // State, operand and value stores
    logic [5:0] state_raddr [3];
    word_t state_rdata [3];
    logic [2:0] state_re, state_re_zero;
    logic [5:0] state_raddr_zero [3];
    logic [7:0] operand_re_zero;
    logic [6:0] operand_raddr_zero [8];
    logic state_we, state_direct;
    logic [5:0] state_waddr;
    word_t state_wdata;
    logic store_commit, store_zero;

    kh_sched_store #(.WIDTH(44), .PLAIN(0), .BANKED(64), .COPIES(3), .ADDR_W(6)) states (
        .clk, .rst_cfg, .we(state_we), .direct(state_direct), .waddr(state_waddr), .wdata(state_wdata),
        .clear(clearing && !clear_index[7]), .clear_addr(clear_index[6:0]),
        .commit(store_commit), .zero_banks(store_zero),
        .select(waiting), .re(state_re), .raddr(state_raddr), .re_other(state_re_zero), .raddr_other(state_raddr_zero),
        .rdata(state_rdata)
    );

    logic [6:0] operand_raddr [8];
    logic [25:0] operand_rdata [8];
    logic [7:0] operand_re;
    logic operand_we;
    logic [6:0] operand_waddr;
    logic [25:0] operand_wdata;

    kh_sched_store #(.WIDTH(26), .PLAIN(64), .BANKED(64), .COPIES(8), .ADDR_W(7)) operands (
        .clk, .rst_cfg, .we(operand_we && !clearing), .direct(pro_busy), .waddr(operand_waddr), .wdata(operand_wdata),
        .clear(clearing && !(clear_index[7] && clear_index[6])), .clear_addr(clear_index),
        .commit(store_commit), .zero_banks(store_zero),
        .select(waiting), .re(operand_re), .raddr(operand_raddr), .re_other(operand_re_zero),
        .raddr_other(operand_raddr_zero), .rdata(operand_rdata)
    );

    // Operand reads a cycle ahead of the issue
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            operand_re[s] = ahead_word.n_valid && ahead_word.n_slots[s];
            operand_raddr[s] = ahead_word.n_index[s];
            operand_re_zero[s] = zero_word.n_valid && zero_word.n_slots[s];
            operand_raddr_zero[s] = zero_word.n_index[s];
        end
    end

    // State store reads a cycle ahead: L's pass-through term, copies, the bus
    assign state_re[0] = ahead_word.l_valid && ahead_word.l_pass == 2'd1;
    assign state_raddr[0] = ahead_word.l_pass_addr;
    assign state_re[1] = ahead_word.c_valid;
    assign state_raddr[1] = ahead_word.c_src;
    assign state_re[2] = refreshing || (bus_pending && !bus_we && (is_w || is_j));
    assign state_raddr[2] = refreshing ? refresh_addr : is_w ? {4'b1010, offset[4:3]} : {1'b0, j_slot};

    assign state_re_zero = {state_re[2], zero_word.c_valid, zero_word.l_valid && zero_word.l_pass == 2'd1};
    assign state_raddr_zero[0] = zero_word.l_pass_addr;
    assign state_raddr_zero[1] = zero_word.c_src;
    assign state_raddr_zero[2] = state_raddr[2];

    // Value file, the two factors of each L slot, and the part memory
    word_t value_read [8], part_read;
    logic [5:0] value_raddr [8];
    logic value_we;
    logic [5:0] value_waddr;
    word_t value_wdata;
    logic part_we;
    logic [5:0] part_waddr;
    word_t part_wdata;

    // Both stores hold 16 entries, one LUT RAM row each, and the top two bits
    // of their six-bit addresses stay zero. Every program that fits the step
    // keeps at most 12 values and 9 parts live. The compiler leaves out a
    // program that needs more.
    for (genvar c = 0; c < 8; c++) begin : value_copy
        kh_sched_lutram #(.WIDTH(44), .DEPTH(16)) file (
            .clk, .we(value_we || clearing), .waddr(clearing ? clear_index[3:0] : value_waddr[3:0]),
            .wdata(clearing ? '0 : value_wdata), .raddr(value_raddr[c][3:0]), .rdata(value_read[c])
        );
    end

    kh_sched_lutram #(.WIDTH(44), .DEPTH(16)) part_memory (
        .clk, .we(part_we || clearing), .waddr(clearing ? clear_index[3:0] : part_waddr[3:0]),
        .wdata(clearing ? '0 : part_wdata), .raddr(now_word.n_pass_addr[3:0]), .rdata(part_read)
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (value_we && value_waddr[5:4] != 2'd0) $error("kh_sched_core: value-file entry %0d beyond 15", value_waddr);
        if (part_we && part_waddr[5:4] != 2'd0) $error("kh_sched_core: part-memory entry %0d beyond 15", part_waddr);
        for (int c = 0; c < 8; c++)
            if (now_word.l_valid && value_raddr[c][5:4] != 2'd0)
                $error("kh_sched_core: value-file read of entry %0d", value_raddr[c]);
        if (now_word.n_valid && now_word.n_pass == 2'd1 && now_word.n_pass_addr[5:4] != 2'd0)
            $error("kh_sched_core: part-memory read of entry %0d", now_word.n_pass_addr);
    end
`endif

    always_comb
        for (int s = 0; s < 4; s++) begin
            value_raddr[2*s] = now_word.l_slot[s].a_addr;
            value_raddr[2*s+1] = now_word.l_slot[s].b_addr;
        end

    // TIE for L's pass-through term, and a mirror of SWITCH, GTERM and TIE for the bus and the CRC scan
    logic [31:0] tie_mem [16];
    logic [6:0] crc_word;
    logic crc_config;
    logic is_mirror, mirror_we;
    logic [5:0] mirror_addr;
    logic [31:0] mirror_rdata;
    logic [7:0] switch_mem [32];
    logic [12:0] gterm_mem [16];
    logic [31:0] tie_mirror [16];
    assign is_mirror = is_switch || is_gterm || is_tie;
    assign mirror_we = clearing || config_access;

    always_comb begin
        mirror_addr = is_switch ? {1'b0, offset[6:2]} : {1'b1, is_tie, offset[5:2]};
        if (crc_config) mirror_addr = 6'(crc_word - 7'd1);
        if (clearing) mirror_addr = clear_index[5:0];
    end

    // A SWITCH write with i above 5 is not stored, so it reads as zero
    always_ff @(posedge clk) begin
        if (mirror_we && (clearing || (is_switch && !(offset[4] && offset[3]))) && !mirror_addr[5])
            switch_mem[mirror_addr[4:0]] <= {write_data[13:8], write_data[1:0]};
        if (mirror_we && (clearing || is_gterm) && mirror_addr[5:4] == 2'b10) gterm_mem[mirror_addr[3:0]] <= write_data[12:0];
        if (mirror_we && (clearing || is_tie) && mirror_addr[5:4] == 2'b11) begin
            tie_mirror[mirror_addr[3:0]] <= write_data;
            tie_mem[mirror_addr[3:0]] <= write_data;
        end
    end

    always_comb begin
        logic [7:0] switch_bits;
        switch_bits = switch_mem[mirror_addr[4:0]];
        case (mirror_addr[5:4])
            2'b10: mirror_rdata = {19'd0, gterm_mem[mirror_addr[3:0]]};
            2'b11: mirror_rdata = tie_mirror[mirror_addr[3:0]];
            default: mirror_rdata = {18'd0, switch_bits[7:2], 6'd0, switch_bits[1:0]};
        endcase
    end

    // Reciprocal
    logic rcp_valid, rcp_overflow;
    word_t rcp_value, rcp;
    logic rcp_ready, rcp_tag;

    // Inputs of N and L
    localparam int L_TAG_W = 33;
    word_t n_a [8], n_b [8], n_pass_term [1];
    word_t l_a [4], l_b [4], l_pass_term [1];
    logic [1:0] n_round_code, l_round_code;
    logic [N_TAG_W-1:0] n_tag;
    logic [L_TAG_W-1:0] l_tag;
    logic [3:0] l_count;
    logic n_ready, l_ready, l_first, l_issue;
    logic [7:0] n_taken;
    logic [3:0] l_taken;
    logic fault_parity_early, fault_parity_late, fault_table_early, fault_table_late;
    logic [31:0] crc_table_word;
    logic [1:0] crc_back_lane;
    logic [2:0] crc_back_bank;
    logic [2:0] next_bank [4];
    always_comb
        for (int s = 0; s < 4; s++) next_bank[s] = next_word.l_slot[s].a_addr[2:0];

    kh_sched_issue #(.N_TAG_W(N_TAG_W), .L_TAG_W(L_TAG_W)) issue (
        .clk, .rst(rst_ctl), .word(now_word), .n_lane_next(next_word.n_lane), .l_bank_next(next_bank),
        .entry, .operand(operand_rdata), .rcp,
        .amplitude(source_amplitude), .offset(source_offset),
        .part(part_read), .value(value_read), .state_pass(state_rdata[0]), .tie(tie_mem[now_word.l_pass_addr[3:0]]),
        .n_a, .n_b, .n_pass(n_pass_term), .n_round(n_round_code), .n_tag,
        .l_first, .l_issue, .l_a, .l_b, .l_pass(l_pass_term), .l_count, .l_round(l_round_code), .l_tag,
        .n_taken, .l_taken, .parity_early(fault_parity_early), .parity_late(fault_parity_late),
        .illegal_early(fault_table_early), .illegal_late(fault_table_late),
        .crc_select_next(crc_busy_next), .crc_lane_next(crc_back_lane), .crc_bank_next(crc_back_bank),
        .crc_word(crc_table_word)
    );

    kh_fdp #(.LONG(0), .TERMS(8), .SLOTS(8), .PASS(1), .TAG_W(N_TAG_W), .MULT_ALIGN(6)) narrow (
        .clk, .rst(rst_ctl),
        .in_valid(now_word.n_valid), .in_ready(n_ready), .in_a(n_a), .in_b(n_b), .in_count(4'd8),
        .in_pass(n_pass_term), .in_round(n_round_code), .in_tag(n_tag),
        .out_valid(n_out_valid), .out_tag(n_out_tag), .out_value(n_out_value), .out_positive(n_out_positive),
        .out_overflow(n_out_overflow),
        .sign_valid(n_sign_valid), .sign_tag(n_sign_tag), .sign_positive(n_sign_positive)
    );

    logic l_out_valid, l_out_overflow, l_out_positive, l_sign_valid, l_sign_positive;
    logic [L_TAG_W-1:0] l_out_tag, l_sign_tag;
    word_t l_out_value;

    kh_fdp #(.LONG(1), .TERMS(8), .SLOTS(4), .PASS(1), .TAG_W(L_TAG_W), .SPLIT(1), .MULT_ALIGN(4)) long (
        .clk, .rst(rst_ctl),
        .in_valid(l_issue), .in_ready(l_ready), .in_first(l_first), .in_a(l_a), .in_b(l_b), .in_count(l_count),
        .in_pass(l_pass_term), .in_round(l_round_code), .in_tag(l_tag),
        .out_valid(l_out_valid), .out_tag(l_out_tag), .out_value(l_out_value), .out_positive(l_out_positive),
        .out_overflow(l_out_overflow),
        .sign_valid(l_sign_valid), .sign_tag(l_sign_tag), .sign_positive(l_sign_positive)
    );

    // Reciprocal of det G, zero after a det fault
    logic det_result, det_bad;
    assign det_result = l_out_valid && l_out_tag[32:30] == L_DET;
    assign det_bad = l_out_value[42:35] == 8'd0 || l_out_value[43];

    kh_recip #(.TAG_W(1)) reciprocal (
        .clk, .rst(rst_ctl), .in_valid(det_result && !det_bad), .in_value(l_out_value), .in_tag(1'b0),
        .out_valid(rcp_valid), .out_tag(rcp_tag), .out_value(rcp_value), .out_overflow(rcp_overflow)
    );

    always_ff @(posedge clk) begin
        if (rcp_valid) begin
            rcp <= rcp_value;
            rcp_ready <= 1'b1;
        end
        if (det_result && det_bad) begin
            rcp <= '0;
            rcp_ready <= 1'b1;
        end
        if (go || pro_start) rcp_ready <= 1'b0;
    end

    // N results
    logic [2:0] nr_kind;
    logic [5:0] nr_dest;
    logic nr_late;
    logic nr_constant;
    word_t nr_value, constant_held;
    assign nr_kind = n_out_tag[21:19];
    assign nr_dest = n_out_tag[18:13];
    assign nr_late = n_out_tag[5];
    // A constant source replaces the product by its value
    assign nr_value = nr_constant ? constant_held : n_out_value;

    logic nr_rounded;
    assign nr_rounded = n_out_valid && nr_kind >= N_PART;

    // L results
    logic [2:0] lr_kind;
    logic lr_vf_en, lr_op_en, lr_st_en, lr_late, lr_defer;
    logic [5:0] lr_vf_dest, lr_index;
    assign lr_kind = l_out_tag[32:30];
    assign lr_vf_en = l_out_tag[29];
    assign lr_vf_dest = l_out_tag[28:23];
    assign lr_op_en = l_out_tag[22];
    assign lr_st_en = l_out_tag[14];
    assign lr_index = l_out_tag[7:2];
    assign lr_late = l_out_tag[1];
    assign lr_defer = l_out_tag[0];

    // Routing of the next cycle's results
    // The sign stage of each unit carries a row's tag two cycles ahead of its
    // result. A copy level with the unit's last stage decodes the store writes
    // and reads the source constant, so these are registers when the result
    // lands and only the values meet logic in that cycle.
    logic n_next_valid, l_next_valid, n_next_source;
    logic [N_TAG_W-1:0] n_next_tag;
    logic [L_TAG_W-1:0] l_next_tag;
    always_ff @(posedge clk) begin
        n_next_valid <= n_sign_valid && !rst_ctl;
        n_next_tag <= n_sign_tag;
        l_next_valid <= l_sign_valid && !rst_ctl;
        l_next_tag <= l_sign_tag;
        n_next_source <= n_sign_valid && !rst_ctl && n_sign_tag[21:19] == N_SOURCE;
    end

    // N writes dw and sources into both the operand and the state store
    logic n_store_write, l_op_write, l_state_write, n_op_late, l_op_late;
    logic [6:0] n_op_dest, l_op_dest;
    logic [5:0] n_state_dest, l_state_dest;
    always_ff @(posedge clk) begin
        nr_constant <= n_next_source && !source_sine;
        constant_held <= source_constant;
        n_store_write <= n_next_valid && !rst_ctl && (n_next_tag[21:19] == N_DW || n_next_tag[21:19] == N_SOURCE);
        n_op_dest <= n_next_tag[12:6];
        n_op_late <= n_next_tag[5];
        n_state_dest <= n_next_tag[21:19] == N_DW ? {4'b1011, n_next_tag[1:0]} : {3'b100, n_next_tag[2:0]};
        l_op_write <= l_next_valid && !rst_ctl && l_next_tag[22];
        l_op_dest <= l_next_tag[21:15];
        l_op_late <= l_next_tag[1];
        l_state_write <= l_next_valid && !rst_ctl && l_next_tag[14];
        l_state_dest <= l_next_tag[13:8];
    end

    // Copies
    logic copy_value, copy_operand;
    assign copy_value = now_word.c_valid && !now_word.c_mode;
    assign copy_operand = now_word.c_valid && now_word.c_mode;

    // Value file, part memory and state store writes, one a cycle
    always_comb begin
        value_we = 1'b0;
        value_waddr = '0;
        value_wdata = '0;
        if (nr_rounded && (nr_kind == N_VALUE || nr_kind == N_DW)) begin
            value_we = 1'b1;
            value_waddr = nr_dest;
            value_wdata = nr_value;
        end
        if (l_out_valid && lr_vf_en) begin
            value_we = 1'b1;
            value_waddr = lr_vf_dest;
            value_wdata = l_out_value;
        end
        if (copy_value) begin
            value_we = 1'b1;
            value_waddr = now_word.c_dest[5:0];
            value_wdata = state_rdata[1];
        end

        part_we = nr_rounded && nr_kind == N_PART;
        part_waddr = nr_dest;
        part_wdata = nr_value;

        // The prologue writes into the copy that is read, because its
        // step_done does not flip the bank
        state_we = 1'b0;
        state_direct = pro_busy;
        state_waddr = '0;
        state_wdata = '0;
        if (n_store_write) begin
            state_we = 1'b1;
            state_waddr = n_state_dest;
            state_wdata = nr_value;
        end
        if (l_state_write) begin
            state_we = 1'b1;
            state_waddr = l_state_dest;
            state_wdata = l_out_value;
        end
        if (refresh_write) begin
            state_we = 1'b1;
            state_waddr = refresh_dest;
            state_wdata = state_rdata[2];
        end
        if (load_write) begin
            state_we = 1'b1;
            state_direct = 1'b1;
            state_waddr = load_dest;
            state_wdata = load_value;
        end
    end

    // Operand store writes
    // Every source but the sine value is rounded here and written a cycle
    // later, so the sine unit hands its operand over in the cycle before its
    // write.
    logic sine_valid;
    logic [6:0] sine_dest;
    logic [25:0] sine_operand;
    logic op_pick;
    logic [6:0] op_dest;
    word_t op_next;
    logic op_late;

    always_comb begin
        op_pick = 1'b0;
        op_dest = '0;
        op_next = '0;
        op_late = 1'b0;
        if (n_store_write) begin
            op_pick = 1'b1;
            op_dest = n_op_dest;
            op_next = nr_value;
            op_late = n_op_late;
        end
        if (l_op_write) begin
            op_pick = 1'b1;
            op_dest = l_op_dest;
            op_next = l_out_value;
            op_late = l_op_late;
        end
        if (copy_operand) begin
            op_pick = 1'b1;
            op_dest = now_word.c_dest;
            op_next = state_rdata[1];
        end
    end

    // Overflow of RNE18 from the bits alone, without its carry chain, in three
    // terms: all ones, one below with a full fraction, and the round-up
    function automatic logic [2:0] rne18_terms(input logic [42:0] op_value);
        return {op_value[42:35] == 8'hff,
                op_value[42:35] == 8'hfe && (&op_value[34:18]) && op_value[17],
                (|op_value[16:0]) || op_value[18]};
    endfunction

    // Carry of a round-up into bit i of exponent and fraction, from the
    // groups of four bits below i and the bits of its own group
    function automatic logic [24:0] carry_run(input logic [24:0] bits, input logic [5:0] groups);
        logic [24:0] run;
        for (int i = 0; i < 25; i++)
            run[i] = &(groups | ~((6'd1 << (i / 4)) - 6'd1)) &&
                     &(bits | ~((25'd1 << i) - 25'd1) | ((25'd1 << (4 * (i / 4))) - 25'd1));
        return run;
    endfunction

    // The value is registered as it is picked and rounded in the cycle of its
    // write. Its overflow counts in that cycle, which is no later than
    // step_done. RNE18 is split over the two cycles: the pick finds the
    // round-up, the run of ones it carries through and whether the result is
    // zero, so the write only flips bits, one LUT a bit ahead of the eight
    // EBR copies. The overflow terms are registered apart for the fault
    // classes. Had the overflow been found from the held value itself,
    // synthesis would take it from the rounding adder's carry chain.
    logic [2:0] op_overflow, op_class, op_terms;
    word_t op_held;
    logic op_up, op_kill;
    logic [24:0] op_carry;

    // The groups are kept as nets, because the LUT mapper takes the
    // state-store EBR for an early input and would chain the whole run
    // behind it.
    (* keep *) logic [5:0] op_group;
    always_comb
        for (int k = 0; k < 6; k++) op_group[k] = &op_next[18 + 4 * k +: 4];

    always_ff @(posedge clk) begin
        op_class <= '0;
        if (op_pick) begin
            if (op_dest[6]) op_class[2] <= 1'b1;
            else if (op_late) op_class[1] <= 1'b1;
            else op_class[0] <= 1'b1;
        end
        operand_we <= op_pick || sine_valid;
        operand_waddr <= sine_valid ? sine_dest : op_dest;
        op_held <= sine_valid ? operand_value(sine_operand) : op_next;
        op_terms <= rne18_terms(op_next[42:0]);
        op_up <= op_next[17] && ((|op_next[16:0]) || op_next[18]);
        op_carry <= carry_run(op_next[42:18], op_group);
        op_kill <= !sine_valid && (op_next[42:35] == 8'd0 || op_next[42:35] == 8'hff ||
                                   (op_next[42:35] == 8'hfe && (&op_next[34:17]) && ((|op_next[16:0]) || op_next[18])));
        if (rst_ctl) begin
            op_class <= '0;
            operand_we <= 1'b0;
        end
    end

    assign op_overflow = op_terms[2] || (op_terms[1] && op_terms[0]) ? op_class : '0;

    // An operand passes RNE18 unchanged, because its low bits are zero
    assign operand_wdata = op_kill ? '0 : {op_held[43], op_held[42:18] ^ ({25{op_up}} & op_carry)};

    // Sine values, the phase read in the word's own cycle

    kh_sched_sine sine (
        .clk, .rst(rst_ctl), .in_valid(now_word.s_valid), .in_phase(sine_phase), .in_dest(now_word.s_dest),
        .out_valid(sine_valid), .out_dest(sine_dest), .out_operand(sine_operand)
    );

    // Faults
    // A rounding into a banked operand entry forms an operand of the next
    // step, so its overflow, like that of a source, is carried into the next
    // step as an early fault. Everything the prologue raises is carried too.
    logic overflow_early, overflow_late, overflow_defer;
    always_comb begin
        overflow_early = 1'b0;
        overflow_late = 1'b0;
        overflow_defer = 1'b0;
        if (n_out_valid && n_out_overflow && !nr_constant) begin
            if (nr_kind == N_SOURCE) overflow_defer = 1'b1;
            else if (nr_late) overflow_late = 1'b1;
            else overflow_early = 1'b1;
        end
        if (l_out_valid && l_out_overflow) begin
            if (lr_defer) overflow_defer = 1'b1;
            else if (lr_late) overflow_late = 1'b1;
            else overflow_early = 1'b1;
        end
        if (op_overflow[2]) overflow_defer = 1'b1;
        if (op_overflow[1]) overflow_late = 1'b1;
        if (op_overflow[0]) overflow_early = 1'b1;
        if (rcp_valid && rcp_overflow) overflow_early = 1'b1;
        if (fault_table_early) overflow_early = 1'b1;
        if (fault_table_late) overflow_late = 1'b1;
    end

    logic det_fault;
    assign det_fault = det_result && det_bad;

    logic overrun;
    assign overrun = step_start && in_step;

    logic [3:0] faults_early_now, faults_now;
    assign faults_early_now = {overrun, overflow_early, det_fault, fault_parity_early};
    assign faults_now = faults_early_now | {1'b0, overflow_late, 1'b0, fault_parity_late};

    // History terms wait until out_done and leave one a cycle in cycles without a w
    logic [49:0] queue_mem [32];
    logic [5:0] queue_in, queue_out;
    logic queue_push, queue_pop, queue_empty, w_result;
    logic [49:0] queue_head;
    assign w_result = l_out_valid && lr_kind == L_W;
    assign queue_push = l_out_valid && lr_kind == L_J && !(queue_in[5] != queue_out[5] && queue_in[4:0] == queue_out[4:0]);
    assign queue_empty = queue_in == queue_out;
    assign queue_pop = out_sent && !queue_empty && !w_result;
    assign queue_head = queue_mem[queue_out[4:0]];

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_mem[queue_in[4:0]] <= {lr_index, l_out_value};
            queue_in <= queue_in + 6'd1;
        end
        if (queue_pop) queue_out <= queue_out + 6'd1;
        if (go || rst_ctl) begin
            queue_in <= '0;
            queue_out <= '0;
        end
    end

    // Step control
    logic finish, pro_finish, done_now;

    // Every cycle of finish is covered from registers, the raw step_done bit of
    // word_now (zero_word keeps it) and go, so a STATUS read never takes the
    // fault code of the results arriving in its own cycle
    // go never meets in_step, so word 0 of a starting step needs no term here
    assign status_wait = in_step && (done_wait || (seq_on && now_in && (zero_word.step_done || seq_last_next)));
    assign done_now = now_word.step_done || seq_last;
    assign finish = in_step && (done_now || done_wait) && queue_empty && !queue_push;
    assign pro_finish = pro_busy && (now_word.step_done || seq_last);

    // The commit and the fault bookkeeping of a step act in the cycle after
    // step_done, to keep the fault checks of the last results off the bank
    // bits. The next step's reads of word 0 are made after that cycle, so the
    // step program must end two cycles before the next step_start.
    logic [3:0] fault_q;
    always_ff @(posedge clk) begin
        finish_q <= finish && !rst_ctl;
        if (finish) fault_q <= step_faults | faults_now;
    end
    assign commit = finish_q && fault_q == '0;

    // The conditions of a step start other than step_start itself are taken a
    // cycle ahead. A load written in the cycle before step_start clears
    // seq_primed only a cycle later, so the load itself keeps go_ready low.
    logic go_ready;
    always_ff @(posedge clk)
        go_ready <= !in_step && !pro_busy && seq_primed && !seq_on && !loading && !load_start && !clearing &&
                    !finish && !finish_q && !rst_ctl && !rst_cfg;
    assign go = step_start && running && go_ready && !halt_all;

    assign store_commit = commit;
    assign store_zero = load_start;

    // out_done and step_done act in the cycle of their word, and the fault
    // flags stay valid after their strobe
    logic out_fault_held, step_fault_held, out_fault_now, step_fault_now;
    assign out_done = now_word.out_done && in_step;
    assign step_done = finish;
    assign out_fault_now = (early_faults | faults_early_now) != '0;
    assign step_fault_now = (step_faults | faults_now) != '0;
    assign out_fault = out_done ? out_fault_now : out_fault_held;
    assign step_fault = step_done ? step_fault_now : finish_q ? fault_q != '0 : step_fault_held;

    logic [7:0] fault_code_held, status_code;
    always_comb begin
        fault_code = fault_code_held;
        if (finish_q && fault_q != '0) fault_code = {4'd0, fault_q};
        if (step_done && step_fault_now) fault_code = {4'd0, step_faults | faults_now};
    end

    // fault_code as a bus read sees it, outside the cycles of finish
    assign status_code = finish_q && fault_q != '0 ? {4'd0, fault_q} : fault_code_held;

    always_ff @(posedge clk) begin
        if (in_step) begin
            step_faults <= step_faults | faults_now;
            early_faults <= early_faults | faults_early_now;
            if (overflow_defer) deferred <= 1'b1;
            if (done_now) done_wait <= 1'b1;
        end
        if (pro_busy) carried <= carried | faults_now | {1'b0, overflow_defer, 2'b00};

        if (out_done) begin
            out_sent <= 1'b1;
            out_fault_held <= out_fault_now;
        end
        if (finish) begin
            in_step <= 1'b0;
            done_wait <= 1'b0;
            if (halt_request) begin
                running <= 1'b0;
                halt_request <= 1'b0;
            end
        end
        if (pro_finish) begin
            pro_busy <= 1'b0;
            if (halt_request) begin
                running <= 1'b0;
                halt_request <= 1'b0;
            end
        end
        if (go) begin
            in_step <= 1'b1;
            out_sent <= 1'b0;
            done_wait <= 1'b0;
            step_faults <= carried;
            early_faults <= carried;
            carried <= '0;
            deferred <= 1'b0;
        end
        if (pro_start) begin
            pro_busy <= 1'b1;
            carried <= '0;
        end

        if (pro_start) stale <= 1'b0;
        if (source_write && halted) stale <= 1'b1;
        // The CRC scan reads the microprogram through the sequencer's port, and
        // a program write may change the words it holds ready. A program is
        // written word by word, so the prologue waits for the run command.
        if (crc_start) stale <= 1'b1;
        if (pro_start) program_dirty <= 1'b0;
        if (config_access && (is_ucode || is_header)) program_dirty <= 1'b1;
        if (program_dirty && halted && bus_pending && bus_we && offset == REG_CTRL && bus_wdata[0]) stale <= 1'b1;
        if (finish && (step_faults | faults_now) != '0) stale <= 1'b1;

        if (clear_write) begin
            faulted <= 1'b0;
            fault_code_held <= '0;
        end
        if (run_write && mismatch && halted && (!faulted || clear_write) && !halt_all) refused <= 1'b1;
        if (config_access && (offset == REG_CONFIG || is_header)) refused <= 1'b0;
        // A halt taken in the cycle in which the step or the prologue ends is
        // acted on a cycle later, still before the next go can come
        if (halt_request && !in_step && !pro_busy) begin
            running <= 1'b0;
            halt_request <= 1'b0;
        end
        if (run_accept) running <= 1'b1;
        if (halt_write) begin
            if (in_step || pro_busy) halt_request <= 1'b1;
            else running <= 1'b0;
        end
        if (halt_all) running <= 1'b0;

        // A faulted step halts the core after any run command of the same cycle
        if (finish_q) begin
            step_fault_held <= fault_q != '0;
            carried <= fault_q == '0 ? {1'b0, deferred, 2'b00} : '0;
            if (fault_q != '0) begin
                faulted <= 1'b1;
                fault_code_held <= {4'd0, fault_q};
                running <= 1'b0;
            end
        end

        if (rst_ctl) begin
            in_step <= 1'b0;
            pro_busy <= 1'b0;
            out_sent <= 1'b0;
            out_fault_held <= 1'b0;
            step_fault_held <= 1'b0;
            done_wait <= 1'b0;
            running <= 1'b0;
            halt_request <= 1'b0;
            step_faults <= '0;
            early_faults <= '0;
            carried <= '0;
            deferred <= 1'b0;
            stale <= 1'b1;
        end
        if (rst_cfg) begin
            faulted <= 1'b0;
            fault_code_held <= '0;
            refused <= 1'b0;
            stale <= 1'b1;
            pro_busy <= 1'b0;
            program_dirty <= 1'b0;
        end
    end


    // Sources: parameters, phases and the source lock
    // A write held from before step_start is let through in cycle 1, even when
    // words 0 and 1 hold source operations. Those read the parameters before
    // the write lands, so the compiler places its first source operation at
    // word 4 or later, after the acknowledge.
    logic source_op, step_first;
    always_ff @(posedge clk) step_first <= go && bus_pending;

    // Whether word_now holds a source operation is decoded as the word moves
    // in, which keeps the field decode off the bus write path
    function automatic logic has_source_op(input logic [WORD_BITS-1:0] word);
        /* verilator lint_off UNUSEDSIGNAL */
        ucode_t u;
        /* verilator lint_on UNUSEDSIGNAL */
        u = decode(word);
        return u.s_valid || (u.n_valid && (u.n_first == 2'd2 || u.n_pass == 2'd2 || u.n_kind == N_SOURCE));
    endfunction

    always_ff @(posedge clk)
        if (seq_shift) now_source <= has_source_op(word_ahead);
    assign source_seq = seq_on && now_in && now_source;
    assign source_op = source_seq || (go && now_source);

    // The lock of the cycle of go is the core's stall_at_go term
    logic source_held;
    assign source_lock = (source_held || source_seq) && !step_first;

    always_ff @(posedge clk) begin
        if (go || halted) source_held <= 1'b0;
        if (source_op) source_held <= 1'b1;
        if (rst_ctl) source_held <= 1'b0;
    end

    word_t constant_write;
    assign constant_write = clearing ? '0 : joined_pair(bus_wdata[11:0], low_match ? low_word : source_constant[31:0]);

    kh_sched_sources sources (
        .clk, .rst_cfg, .clear(clearing), .clear_index(clear_index[2:0]),
        .write(source_write), .writing(bus_we), .index(source_index), .field(source_field), .first(step_first),
        .data(write_data),
        .pair(constant_write), .read_data(source_read), .read_late(source_read_late),
        .hold(source_wait), .hold_at_go(source_wait_go), .go,
        .issue_source(now_word.n_source), .amplitude(source_amplitude),
        .offset(source_offset),
        .result_valid(n_next_source), .result_source(n_next_tag[2:0]), .result_sine(source_sine),
        .constant(source_constant),
        .sine_source(now_word.s_source), .sine_phase
    );


    // Outputs y in two banks, flipped at the commit
    word_t y_mem [32];
    logic [15:0] y_bank, y_marked;
    logic y_write;
    logic [3:0] y_index;
    assign y_write = nr_rounded && nr_kind == N_Y && !nr_dest[5] && !nr_dest[4] && in_step;
    assign y_index = nr_dest[3:0];

    always_ff @(posedge clk) begin
        if (y_write || clearing) y_mem[clearing ? clear_index[4:0] : {!y_bank[y_index], y_index}] <= clearing ? '0 : nr_value;
        if (y_write) y_marked[y_index] <= 1'b1;
        if (commit) y_bank <= y_bank ^ y_marked ^ (y_write && !y_marked[y_index] ? 16'(1) << y_index : '0);
        if (finish_q || rst_ctl) y_marked <= '0;
        if (rst_cfg) begin
            y_bank <= '0;
            y_marked <= '0;
        end
    end

    // Result streams: y on 0, w and the queued history terms on 1
    always_ff @(posedge clk) begin
        res_valid <= '0;
        res_valid[0] <= y_write;
        res_index[0] <= {2'b00, y_index};
        res_value[0] <= nr_value;
        res_valid[1] <= in_step && (w_result || queue_pop) || load_shown;
        res_index[1] <= load_shown ? load_shown_index : w_result ? lr_index : queue_head[49:44];
        res_value[1] <= load_shown ? load_shown_value : w_result ? l_out_value : queue_head[43:0];
        res_load <= load_shown;
        for (int s = 2; s < 5; s++) begin
            res_index[s] <= '0;
            res_value[s] <= '0;
        end
        if (rst_ctl) begin
            res_valid <= '0;
            res_load <= 1'b0;
        end
    end

    // CRC scan of tables and configuration
    // Tables are read one word a cycle in the order lane, state, word. Then
    // come CONFIG, SWITCH, GTERM and TIE from the mirror, the first three
    // registers of every ROW entry, the nine registers of every UCODE word and
    // UCODE_HEADER, each stored word read once and fed a register a cycle.
    logic [31:0] crc_state, program_read;
    logic [14:0] crc_read;
    logic crc_tables, crc_header, crc_tail;
    logic [1:0] crc_back_valid;
    logic crc_feed_valid;
    // One feed register per source, each zero outside its own phase, so the
    // feed is their OR and needs no multiplexer
    logic [31:0] crc_feed, feed_table, feed_config, feed_program, feed_header;
    assign crc_feed = feed_table | feed_config | feed_program | feed_header;
    logic [8:0] crc_entry;
    logic [1:0] crc_line_phase;

    // A whole word of data enters the reflected CRC as one XOR ahead of the
    // 32 shifts, which leaves a plain XOR matrix for synthesis
    function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] c;
        c = crc ^ data;
        for (int i = 0; i < 32; i++) c = (c >> 1) ^ (c[0] ? 32'hedb8_8320 : 32'd0);
        return c;
    endfunction

    // Busy of the next cycle, which the issue block registers its bank selects from
    always_comb begin
        crc_busy_next = crc_busy;
        if (crc_tail && !crc_feed_valid) crc_busy_next = 1'b0;
        if (crc_start) crc_busy_next = 1'b1;
        if (rst_ctl) crc_busy_next = 1'b0;
    end

    always_comb begin
        for (int k = 0; k < 4; k++) crc_table_re[k] = crc_tables && !crc_read[14] && crc_read[13:12] == 2'(k);
        crc_table_row = {crc_read[11:6], crc_read[5:3]};
        crc_ucode_re = crc_program;
        crc_next_word = crc_line_phase == 2'd2 ? crc_line_word + 4'd1 : 4'd0;
        crc_ucode_addr = crc_entry[7] ? {1'b0, crc_entry[6:0]} : {1'b1, crc_entry[6:0]};
    end


    always_ff @(posedge clk) begin
        crc_feed_valid <= 1'b0;
        feed_table <= '0;
        feed_config <= '0;
        feed_program <= '0;
        feed_header <= '0;

        // Tables
        crc_back_valid <= {crc_back_valid[0], crc_tables && !crc_read[14]};
        crc_back_bank <= crc_read[2:0];
        crc_back_lane <= crc_read[13:12];
        if (crc_tables) begin
            if (!crc_read[14]) crc_read <= crc_read + 15'd1;
            else if (crc_back_valid == '0) begin
                crc_tables <= 1'b0;
                crc_config <= 1'b1;
                crc_word <= '0;
            end
        end
        if (crc_back_valid[1]) begin
            crc_feed_valid <= 1'b1;
            feed_table <= crc_table_word;
        end

        // CONFIG and the mirror
        if (crc_config) begin
            crc_feed_valid <= 1'b1;
            feed_config <= crc_word == 7'd0 ? {20'd0, cfg_lanes, 1'b0, cfg_p, 1'b0, cfg_m} : mirror_rdata;
            crc_word <= crc_word + 7'd1;
            if (crc_word == 7'd64) begin
                crc_config <= 1'b0;
                crc_program <= 1'b1;
                crc_entry <= '0;
                crc_line_phase <= '0;
            end
        end

        // ROW entries, then UCODE words: read, then feed from the port
        if (crc_program) begin
            case (crc_line_phase)
                2'd0: begin
                    crc_line_word <= '0;
                    crc_line_phase <= 2'd1;
                end
                2'd1: crc_line_phase <= 2'd2;
                default: begin
                    crc_feed_valid <= 1'b1;
                    feed_program <= program_read;
                    crc_line_word <= crc_line_word + 4'd1;
                    if (crc_line_word == (crc_entry[7] ? 4'd8 : 4'd2)) begin
                        crc_line_phase <= 2'd0;
                        crc_entry <= crc_entry + 9'd1;
                        if (crc_entry == 9'd255) begin
                            crc_program <= 1'b0;
                            crc_header <= 1'b1;
                        end
                    end
                end
            endcase
        end

        if (crc_header) begin
            crc_feed_valid <= 1'b1;
            feed_header <= {2'd0, hdr_pro_len, 1'b0, hdr_step_len, 4'd0, hdr_lanes, 1'b0, hdr_p, 1'b0, hdr_m};
            crc_header <= 1'b0;
            crc_tail <= 1'b1;
        end
        if (crc_tail && !crc_feed_valid) crc_tail <= 1'b0;
        crc_busy <= crc_busy_next;

        if (crc_feed_valid) crc_state <= crc32_step(crc_state, crc_feed);

        if (crc_start) begin
            crc_tables <= 1'b1;
            crc_read <= '0;
            crc_state <= '1;
        end
        if (rst_ctl) begin
            crc_tables <= 1'b0;
            crc_config <= 1'b0;
            crc_program <= 1'b0;
            crc_header <= 1'b0;
            crc_tail <= 1'b0;
            crc_feed_valid <= 1'b0;
            crc_back_valid <= '0;
        end
        if (rst_cfg) crc_state <= '1;
    end
    assign crc_value = ~crc_state;

    // Register reads
    function automatic logic [31:0] half_of(input word_t x, input logic high);
        return high ? {20'd0, x[43:32]} : x[31:0];
    endfunction

    word_t pair_read;
    logic [31:0] fixed_read;

    always_comb begin
        program_read = '0;
        for (int i = 0; i < 8; i++) program_read |= ucode_rdata[32*i +: 32];
        if (ucode_reg == 4'd8) program_read = {27'd0, ucode_rdata[260:256]};
    end

    always_comb begin
        pair_read = ({44{is_w || is_j}} & state_rdata[2]) |
                     ({44{is_w_init || is_j_init}} & init_mem[init_addr]) |
                     ({44{is_y}} & y_mem[{y_bank[y_slot], y_slot}]);
        case (offset)
            REG_STATUS: fixed_read = {16'd0, status_code, 4'd0, refused, crc_busy, faulted, running};
            REG_CRC: fixed_read = crc_value;
            REG_INJECT: fixed_read = {31'd0, parity_inject};
            REG_CONFIG: fixed_read = {20'd0, cfg_lanes, 1'b0, cfg_p, 1'b0, cfg_m};
            REG_N_INIT: fixed_read = n_init;
            REG_STATE: fixed_read = {2'd0, state_last[23:18], 2'd0, state_last[17:12], 2'd0, state_last[11:6],
                                     2'd0, state_last[5:0]};
            REG_HEADER: fixed_read = {2'd0, hdr_pro_len, 1'b0, hdr_step_len, 4'd0, hdr_lanes, 1'b0, hdr_p, 1'b0, hdr_m};
            default: fixed_read = '0;
        endcase
        read_data = half_of(pair_read, offset[2]) | fixed_read | ({32{is_mirror}} & mirror_rdata);
    end

    always_ff @(posedge clk) program_stage <= {32{is_program}} & program_read;

    // Unused outputs of the units
    logic unused_outputs;
    assign unused_outputs = ^{n_out_positive, n_ready, n_sign_tag[12:5], n_sign_tag[2:0], l_out_positive,
                              l_sign_valid, l_sign_tag, l_sign_positive, l_out_tag[3:1], cfg_p, use_m,
                              rcp_ready, l_ready, rcp_tag, n_out_tag[4:3],
                              n_out_tag[12:6], n_out_tag[2:0], l_out_tag[21:15], l_out_tag[13:8],
                              n_next_tag[18:13], n_next_tag[4:3], l_next_tag[32:23], l_next_tag[7:2], l_next_tag[0],
                              source_read};

`ifndef SYNTHESIS
    // The configuration access against the full one
    always_ff @(posedge clk)
        if ((config_access && config_write) != (do_write && config_write))
            $error("kh_sched_core: configuration write access %b, bus access %b", config_access && config_write,
                   do_write && config_write);

    // Timing rules of the microprogram, checked as the core runs it
    int unsigned cycle;
    always_ff @(posedge clk) cycle <= cycle + 1;

    // L takes no beat in the cycle after the last beat of a two-beat row
    always_ff @(posedge clk)
        if (now_word.l_valid && now_word.l_last && !l_ready)
            $error("kh_sched_core: L row issued in the cycle after a two-beat row");

    // N and L take table words read two or more cycles before in the same
    // program. The words of a read stay until the lane's next read.
    logic [3:0] read_seen, read_line [2];
    always_ff @(posedge clk) begin
        read_seen <= read_seen | now_word.read_en;
        if (go || pro_start) read_seen <= '0;
        read_line[0] <= read_seen;
        read_line[1] <= read_line[0];
        if (now_word.n_valid && (n_taken != '0) && !read_line[0][now_word.n_lane])
            $error("kh_sched_core: N takes table words of lane %0d that were not read two cycles before",
                   now_word.n_lane);
        for (int s = 0; s < 4; s++)
            if (l_taken[s] && !read_line[0][s])
                $error("kh_sched_core: L slot %0d takes a table word that was not read two cycles before", s);
    end

    // A running core takes every step_start once the step before has ended
    // and its commit is done, which needs the program to end three cycles
    // before the next step_start. The check keeps the terms of go_ready other
    // than the end of the step, because after a load and run no step starts
    // until the load, the refresh and the prologue are over.
    logic start_due;
    always_ff @(posedge clk)
        start_due <= (in_step || seq_on || seq_primed) && !pro_busy && !loading && !refreshing && !refresh_write &&
                     !clearing && !rst_ctl && !rst_cfg;

    always_ff @(posedge clk)
        if (step_start && running && start_due && !in_step && !pro_busy && !loading && !halt_all && !go)
            $error("kh_sched_core: step_start less than three cycles after the end of the step before");

    // rcp is used only from det G + 8, the page's rule, although the
    // reciprocal itself is ready earlier
    logic [3:0] rcp_age;
    logic rcp_aging;
    always_ff @(posedge clk) begin
        if (rcp_aging && rcp_age != 4'd15) rcp_age <= rcp_age + 4'd1;
        if (det_result) begin
            rcp_aging <= 1'b1;
            rcp_age <= '0;
        end
        if (go || pro_start || rst_ctl) rcp_aging <= 1'b0;
    end

    always_ff @(posedge clk)
        if (now_word.n_valid && now_word.n_first == 2'd1 && (!rcp_ready || !rcp_aging || rcp_age < 4'd7))
            $error("kh_sched_core: N issue reads rcp before the reciprocal of this step is ready");

    // The operand pass-through term uses slot 1, so the row must leave it free
    always_ff @(posedge clk)
        if (now_word.n_valid && now_word.n_pass == 2'd2 && now_word.n_slots[1])
            $error("kh_sched_core: a row with an operand pass-through term uses slot 1");

    // The overflow found from the bits and the split rounding agree with RNE18 itself
    logic [26:0] op_rounded;
    assign op_rounded = rne18(op_held);

    always_ff @(posedge clk) begin
        if (operand_we && (op_overflow != '0) != op_rounded[26])
            $error("kh_sched_core: RNE18 overflow of %011h found as %b", op_held, op_overflow);
        if (operand_we && operand_wdata != op_rounded[25:0])
            $error("kh_sched_core: RNE18 of %011h written as %07h", op_held, operand_wdata);
    end

    // Each store takes one write a cycle
    always_ff @(posedge clk) begin
        if (32'(nr_rounded && (nr_kind == N_VALUE || nr_kind == N_DW)) + 32'(l_out_valid && lr_vf_en) +
            32'(copy_value) > 1)
            $error("kh_sched_core: two value-file writes in one cycle");
        if (32'(nr_rounded && (nr_kind == N_DW || nr_kind == N_SOURCE)) + 32'(l_out_valid && lr_op_en) +
            32'(copy_operand) > 1 || (op_pick && sine_valid))
            $error("kh_sched_core: two operand-store writes in one cycle");
        if (32'(nr_rounded && (nr_kind == N_DW || nr_kind == N_SOURCE)) + 32'(l_out_valid && lr_st_en) +
            32'(load_write) + 32'(refresh_write) > 1)
            $error("kh_sched_core: two state-store writes in one cycle");
    end

    // LUT RAM reads land at least a cycle after the write of their entry
    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++)
            if (now_word.l_valid && value_we &&
                ((now_word.l_slot[s].a_sel == 2'd2 && now_word.l_slot[s].a_addr == value_waddr) ||
                 (now_word.l_slot[s].b_sel == 2'd1 && now_word.l_slot[s].b_addr == value_waddr)))
                $error("kh_sched_core: L reads value-file entry %0d in the cycle it is written", value_waddr);
        if (now_word.n_valid && now_word.n_pass == 2'd1 && part_we && now_word.n_pass_addr == part_waddr)
            $error("kh_sched_core: N reads part-memory entry %0d in the cycle it is written", part_waddr);
    end

    // A STATUS read never meets a finish
    always_ff @(posedge clk)
        if (finish && !status_wait) $error("kh_sched_core: step finishes outside the STATUS read wait");

    // Every result of a step lands before its commit
    always_ff @(posedge clk)
        if (!in_step && !pro_busy && !rst_ctl && (n_out_valid || n_sign_valid || l_out_valid || operand_we || sine_valid))
            $error("kh_sched_core: a unit result arrives outside a step or prologue (cycle %0d)", cycle);
`endif
endmodule
