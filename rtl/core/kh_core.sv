// Solver core: four lanes, the interface solver, sources and registers.
// A step starts at step_start when the core runs. The lanes settle their
// switch states, the solver assembles and solves the interface equations,
// the lanes finish outputs and history terms, and every new state is
// committed at the end of the step unless the step has faulted.
module kh_core
    import kh_core_pkg::*;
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
    output logic out_done,
    output logic out_fault,
    output logic step_done,
    output logic step_fault,
    output logic [7:0] fault_code,

    output logic running,
    output logic faulted
);
    // Gate synchronizer and distribution stage
    (* keep *) logic [35:0] gate_sync;
    (* keep *) logic [35:0] gate_dist;
    always_ff @(posedge clk) begin
        gate_sync <= gate_in;
        gate_dist <= gate_sync;
    end

    // Configuration
    logic [2:0] cfg_m, cfg_p;
    logic [3:0] cfg_lanes;
    logic [1:0] switch_kind [4][6];
    logic [5:0] switch_gate [4][6];
    logic [12:0] gterm [16];
    logic [31:0] tie [16];
    logic [2:0] use_m, use_p;
    logic parity_inject;

    // State between steps
    word_t w [4];
    logic [25:0] wp_op [4];
    logic init_overflow;
    logic [31:0] j_bank, j_updated, j_op_bad, j_op_bad_next;
    logic w_bank;
    logic [3:0] wp_bad, wp_overflow;
    logic j_value_op_overflow;
    logic [23:0] state_last;
    logic y_bank;

    // Initial state: history terms at 0 to 31, unknowns at 32 to 35
    word_t init_mem [64];
    logic [5:0] init_addr;
    logic [23:0] n_init;

    // Step status
    logic in_step, out_sent, halt_request;
    logic [3:0] step_faults;
    logic go, finish, commit, load_start;
    logic loading;
    logic [5:0] load_index;

    // Lanes
    logic [3:0] lane_final, lane_done, lane_out_finished, lane_order_ready;
    logic order_build;
    logic [5:0] lane_state [4];
    logic [3:0] lane_fault_parity, lane_fault_overflow, lane_early_parity, lane_early_overflow;
    logic solver_early_overflow;
    logic [3:0] early_faults;
    logic [3:0] srd_req;
    logic [5:0] srd_state [4];
    logic [5:0] srd_word;
    logic [4:0] srd_tag;
    logic srd_calc;
    // The lanes no longer wait for the solver's last table read
    /* verilator lint_off UNUSEDSIGNAL */
    logic srd_done;
    /* verilator lint_on UNUSEDSIGNAL */
    logic opnd_ready, lane_dw_ready, lane_wnew_ready, lanes_final;
    logic wp_copied;
    logic solver_res_valid, queue_empty;
    logic [5:0] solver_res_index;
    word_t solver_res_value;
    logic opnd_we, lane_opnd_we;
    logic [4:0] opnd_waddr, lane_opnd_waddr;
    logic [25:0] opnd_wop, lane_opnd_wop;
    logic [3:0] lane_j_we;
    logic [3:0] lane_j_waddr;
    logic [25:0] lane_j_wop;
    logic [3:0] srd_valid;
    logic [4:0] srd_tag_out [4];
    logic [31:0] srd_coef [4];
    logic [7:0] dj_pending [4];
    logic [2:0] dj_sel [4];
    logic [3:0] dj_take;
    word_t dj_value [4];
    logic [3:0] y_rwritten;
    word_t y_rdata [4];
    logic [31:0] row_rdata [4][3];

    // Solver
    logic [3:0] solver_srd_req;
    logic [5:0] solver_srd_state [4];
    logic [5:0] solver_srd_word;
    logic [4:0] solver_srd_tag;
    logic [4:0] j_raddr;
    logic [2:0] u_raddr;
    word_t w_next [4];
    logic [25:0] wnew_op [4], dw_next [4], wp_next [4];
    logic dw_ready, wnew_ready;
    logic j_valid;
    logic [4:0] j_index;
    word_t j_value;
    logic [25:0] j_value_op;
    logic solver_busy;
    logic solver_fault_det, solver_fault_overflow;

    // Sources
    logic u_bank, u_we;
    logic [2:0] u_wslot;
    logic [25:0] u_wop;
    logic u_overflow, sources_busy, sources_stale;

    // LUT RAM cannot be reset, so after a configuration reset every one of
    // them is written with zeros, one address per cycle, while the bus waits
    logic clearing;
    logic [5:0] clear_index;
    always_ff @(posedge clk) begin
        if (clearing) begin
            clear_index <= clear_index + 6'd1;
            if (clear_index == 6'd63) clearing <= 1'b0;
        end
        if (rst_cfg) begin
            clearing <= 1'b1;
            clear_index <= '0;
        end
    end

    // Register bus decode
    logic [19:0] offset;
    logic mine, access, bus_pending;
    logic [31:0] read_data;
    logic refuse, stall;
    assign offset = bus_addr[19:0];
    assign mine = bus_addr[23:20] == BASE;

    logic halted;
    assign halted = !running && !in_step && !loading;

    logic crc_busy;
    logic [31:0] crc_value;

    localparam logic [19:0] REG_CTRL = 20'h00000;
    localparam logic [19:0] REG_STATUS = 20'h00004;
    localparam logic [19:0] REG_CRC = 20'h00008;
    localparam logic [19:0] REG_INJECT = 20'h0000c;
    localparam logic [19:0] REG_CONFIG = 20'h00010;
    localparam logic [19:0] REG_N_INIT = 20'h01540;
    localparam logic [19:0] REG_STATE = 20'h01840;

    logic is_tie, is_switch, is_gterm, is_source, is_w_init, is_j_init, is_w, is_j, is_y, is_row, is_table;
    assign is_switch = offset[19:7] == 13'h0020;
    assign is_tie = offset[19:6] == 14'h0056;
    assign is_gterm = offset[19:6] == 14'h0048;
    assign is_source = offset[19:8] == 12'h013;
    assign is_w_init = offset[19:5] == 15'h00a0;
    assign is_j_init = offset >= 20'h01440 && offset < 20'h01540;
    assign is_w = offset[19:5] == 15'h00b0;
    assign is_j = offset >= 20'h01640 && offset < 20'h01740;
    assign is_y = offset >= 20'h01740 && offset < 20'h017c0;
    assign is_row = offset[19:11] == 9'h004;
    assign is_table = offset[19:16] == 4'h1;

    logic [4:0] j_slot, j_reg_slot;
    logic [3:0] y_slot;
    // The three blocks start 8 entries into a 256-byte page
    assign j_slot = offset[7:3] - 5'd8;
    assign j_reg_slot = offset[7:3] - 5'd8;
    assign y_slot = offset[6:3] - 4'd8;

    // Held low word of a 44-bit pair
    logic [31:0] low_word;
    word_t pair_value;
    assign pair_value = {bus_wdata[11:0], low_word};

    logic is_high;
    assign is_high = (is_source && offset[4:0] == 5'h08) ||
                     ((is_w_init || is_j_init) && offset[2] == 1'b1);

    // Sources field decode
    logic [2:0] source_field;
    always_comb begin
        case (offset[4:2])
            3'd0: source_field = 3'd0;
            3'd1, 3'd2: source_field = 3'd1;
            3'd3: source_field = 3'd3;
            3'd4: source_field = 3'd4;
            3'd5: source_field = 3'd5;
            3'd6: source_field = 3'd6;
            default: source_field = 3'd7;
        endcase
    end
    word_t source_rd;

    logic config_write;
    assign config_write = is_switch || is_gterm || is_tie || is_w_init || is_j_init || is_row || is_table ||
                          offset == REG_CONFIG || offset == REG_N_INIT || offset == REG_INJECT;

    // m and P out of range are clamped
    assign use_m = cfg_m == 3'd0 ? 3'd1 : cfg_m > 3'd4 ? 3'd4 : cfg_m;
    assign use_p = cfg_p < 3'd2 ? 3'd2 : cfg_p > 3'd4 ? 3'd4 : cfg_p;

    // Refusals and waits
    always_comb begin
        refuse = 1'b0;
        stall = 1'b0;
        if (bus_we) begin
            if (config_write && (!halted || crc_busy)) refuse = 1'b1;
            if (offset == REG_CTRL && (bus_wdata[3] || bus_wdata[4]) && (!halted || crc_busy)) refuse = 1'b1;
            if (is_source && sources_busy) stall = 1'b1;
            if (loading) stall = 1'b1;
            if (rst_cfg || clearing) stall = 1'b1;
        end else begin
            if (is_row && (!halted || crc_busy)) refuse = 1'b1;
            if (is_source && sources_busy) stall = 1'b1;
            if (loading) stall = 1'b1;
            if (rst_cfg || clearing) stall = 1'b1;
        end
    end

    logic do_write;
    assign do_write = bus_pending && !stall && !refuse && bus_we;
    assign access = bus_pending && !stall;

    always_ff @(posedge clk) begin
        bus_ack <= 1'b0;
        bus_err <= 1'b0;
        if (bus_req && mine) bus_pending <= 1'b1;
        if (access) begin
            bus_pending <= 1'b0;
            bus_ack <= 1'b1;
            bus_err <= refuse;
            bus_rdata <= bus_we || refuse ? 32'd0 : read_data;
        end
        if (rst_ctl) begin
            bus_pending <= 1'b0;
            bus_ack <= 1'b0;
        end
    end

    // Configuration registers
    logic table_write;
    assign table_write = do_write && is_table;

    always_ff @(posedge clk) begin
        if (do_write) begin
            if (offset == REG_CONFIG) begin
                cfg_m <= bus_wdata[2:0];
                cfg_p <= bus_wdata[6:4];
                cfg_lanes <= bus_wdata[11:8];
            end
            if (offset == REG_INJECT) parity_inject <= bus_wdata[0];
            if (is_switch && offset[4:2] < 3'd6) begin
                switch_kind[offset[6:5]][offset[4:2]] <= bus_wdata[1:0];
                switch_gate[offset[6:5]][offset[4:2]] <= bus_wdata[13:8];
            end
            if (is_gterm) gterm[offset[5:2]] <= bus_wdata[12:0];
            if (is_tie) tie[offset[5:2]] <= bus_wdata;
            if (offset == REG_N_INIT) n_init <= {bus_wdata[29:24], bus_wdata[21:16], bus_wdata[13:8], bus_wdata[5:0]};
            if (!is_high) low_word <= bus_wdata;
        end
        if (table_write && parity_inject) parity_inject <= 1'b0;
        if (rst_cfg) begin
            cfg_m <= '0;
            cfg_p <= '0;
            cfg_lanes <= '0;
            parity_inject <= 1'b0;
            n_init <= '0;
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 6; i++) begin
                    switch_kind[k][i] <= '0;
                    switch_gate[k][i] <= '0;
                end
            end
            for (int t = 0; t < 16; t++) begin
                gterm[t] <= '0;
                tie[t] <= '0;
            end
        end
    end

    // Write data of the memories, zero while they are cleared
    logic [31:0] write_data;
    word_t pair_write;
    assign write_data = clearing ? '0 : bus_wdata;
    assign pair_write = clearing ? '0 : pair_value;

    // The load and the bus never read at the same time, because the bus waits during a load
    always_comb begin
        init_addr = is_w_init ? {4'b1000, offset[4:3]} : {1'b0, j_slot};
        if (loading) init_addr = load_index;
        if (clearing) init_addr = clear_index;
    end

    always_ff @(posedge clk) begin
        if (clearing || (do_write && (is_j_init || is_w_init) && offset[2])) init_mem[init_addr] <= pair_write;
    end

    // Control and status
    logic crc_start;
    assign crc_start = do_write && offset == REG_CTRL && bus_wdata[4];
    assign load_start = do_write && offset == REG_CTRL && bus_wdata[3];

    logic run_write, halt_write, clear_write;
    assign run_write = do_write && offset == REG_CTRL && bus_wdata[0];
    assign halt_write = do_write && offset == REG_CTRL && bus_wdata[1];
    assign clear_write = do_write && offset == REG_CTRL && bus_wdata[2];

    logic lanes_done, work_done, dj_left;
    always_comb begin
        dj_left = 1'b0;
        for (int k = 0; k < 4; k++) if (dj_pending[k] != '0) dj_left = 1'b1;
    end
    assign lanes_done = &lane_done;
    assign work_done = lanes_done && !solver_busy && !dj_left && !j_valid;

    logic overrun;
    assign overrun = step_start && in_step;
    assign go = step_start && running && !in_step && !halt_all && !sources_busy && !loading && !clearing &&
                (&lane_order_ready);

    // Lanes and solver drop their done flags only in the cycle after go.
    // A step that meets the control reset in its last cycle is abandoned
    // like any other, so none of it commits.
    logic go_delay;
    always_ff @(posedge clk) go_delay <= go;
    assign finish = in_step && work_done && !go_delay && wp_copied && queue_empty && !rst_ctl;

    logic [3:0] faults_now;
    logic overflow_now;
    assign overflow_now = solver_fault_overflow || (|lane_fault_overflow) ||
                          (in_step && (u_overflow || init_overflow || (|j_op_bad) || (|wp_bad)));
    assign faults_now = {overrun, overflow_now, solver_fault_det, |lane_fault_parity};

    // Faults that replace this step's DAC codes
    logic [3:0] early_now;
    assign early_now = {overrun, solver_early_overflow || (|lane_early_overflow) ||
                        (in_step && (u_overflow || init_overflow || (|j_op_bad) || (|wp_bad))),
                        solver_fault_det, |lane_early_parity};
    assign commit = finish && step_faults == '0 && faults_now == '0;

    logic out_ready;
    assign out_ready = in_step && !go_delay && !out_sent && (&lane_out_finished) && wnew_ready;

    always_ff @(posedge clk) begin
        out_done <= 1'b0;
        step_done <= 1'b0;

        if (in_step) begin
            step_faults <= step_faults | faults_now;
            early_faults <= early_faults | early_now;
        end
        if (out_ready) begin
            out_sent <= 1'b1;
            out_done <= 1'b1;
            out_fault <= (early_faults | early_now) != '0;
        end
        if (finish) begin
            in_step <= 1'b0;
            step_done <= 1'b1;
            step_fault <= (step_faults | faults_now) != '0;
            if ((step_faults | faults_now) != '0) begin
                faulted <= 1'b1;
                fault_code <= {4'd0, step_faults | faults_now};
                running <= 1'b0;
            end
            if (halt_request) begin
                running <= 1'b0;
                halt_request <= 1'b0;
            end
        end
        if (go) begin
            in_step <= 1'b1;
            out_sent <= 1'b0;
            step_faults <= '0;
            early_faults <= '0;
        end

        // Table reads outside a step, from the CRC scan
        if (!in_step && |lane_fault_parity) begin
            faulted <= 1'b1;
            fault_code[0] <= 1'b1;
        end

        if (clear_write) begin
            faulted <= 1'b0;
            fault_code <= '0;
        end
        if (run_write && (!faulted || clear_write) && !halt_all && !crc_busy && !crc_start) running <= 1'b1;
        if (halt_write) begin
            if (in_step) halt_request <= 1'b1;
            else running <= 1'b0;
        end
        if (halt_all) running <= 1'b0;

        if (rst_ctl) begin
            in_step <= 1'b0;
            out_sent <= 1'b0;
            out_done <= 1'b0;
            out_fault <= 1'b0;
            step_done <= 1'b0;
            step_fault <= 1'b0;
            running <= 1'b0;
            halt_request <= 1'b0;
            step_faults <= '0;
            early_faults <= '0;
        end
        if (rst_cfg) begin
            faulted <= 1'b0;
            fault_code <= '0;
        end
    end

    // Initial state load, the history terms first and then the unknowns
    word_t load_word;
    assign load_word = init_mem[init_addr];

    always_ff @(posedge clk) begin
        if (loading) begin
            load_index <= load_index + 6'd1;
            if (load_index == 6'd36) loading <= 1'b0;
        end
        if (load_start) begin
            loading <= 1'b1;
            load_index <= '0;
        end
        if (rst_ctl) loading <= 1'b0;
    end

    logic load_done;
    assign load_done = loading && load_index == 6'd36;

    // History terms
    word_t j_bus;
    logic [4:0] j_bus_index;
    logic j_bus_write;
    logic [26:0] j_bus_rounded;
    assign j_bus = loading ? load_word : j_value;
    assign j_bus_index = loading ? load_index[4:0] : j_index;
    assign j_bus_write = (loading && !load_index[5]) || (in_step && j_valid);
    assign j_bus_rounded = rne18(j_bus);

    // Each term has two banks. New values go to the bank not in use, and
    // the commit flips the bank of every term written in the step.
    logic j_store;
    logic [5:0] j_waddr;
    logic [25:0] j_bus_op;
    word_t j_store_value;
    assign j_store = j_bus_write || clearing;
    assign j_waddr = clearing ? clear_index : {!j_bank[j_bus_index], j_bus_index};
    assign j_bus_op = clearing ? '0 : loading ? j_bus_rounded[25:0] : j_value_op;
    assign j_store_value = clearing ? '0 : j_bus;

    word_t j_solver_mem [64], j_bus_mem [64];
    always_ff @(posedge clk) begin
        if (j_store) begin
            j_solver_mem[j_waddr] <= j_store_value;
            j_bus_mem[j_waddr] <= j_store_value;
        end
        if (j_bus_write) j_op_bad_next[j_bus_index] <= loading ? j_bus_rounded[26] : j_value_op_overflow;
    end

    // An initial w too large for an operand faults every step until the next load
    logic load_unknown;
    logic [1:0] load_c;
    assign load_unknown = loading && load_index[5] && !load_index[2];
    assign load_c = load_index[1:0];

    logic [25:0] load_op;
    assign load_op = 3'(load_c) < use_m ? j_bus_rounded[25:0] : '0;

    always_ff @(posedge clk) begin
        if (load_unknown && j_bus_rounded[26]) init_overflow <= 1'b1;
        if (load_start || rst_ctl) init_overflow <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (j_bus_write) j_updated[j_bus_index] <= 1'b1;
        if (commit || load_done) begin
            for (int i = 0; i < 32; i++) begin
                if (j_updated[i]) begin
                    j_bank[i] <= !j_bank[i];
                    j_op_bad[i] <= j_op_bad_next[i];
                end
            end
        end
        if (go || load_start) j_updated <= '0;
        if (rst_cfg) begin
            j_op_bad <= '0;
            j_bank <= '0;
        end
    end

    // Interface unknowns
    always_ff @(posedge clk) begin
        if (commit) begin
            for (int c = 0; c < 4; c++) begin
                w[c] <= w_next[c];
                wp_op[c] <= 3'(c) < use_m ? wp_next[c] : '0;
                wp_bad[c] <= 3'(c) < use_m && wp_overflow[c];
            end
        end
        if (rst_cfg) begin
            wp_bad <= '0;
            for (int c = 0; c < 4; c++) begin
                w[c] <= '0;
                wp_op[c] <= '0;
            end
        end
        if (load_unknown) begin
            w[load_c] <= 3'(load_c) < use_m ? j_bus : '0;
            wp_op[load_c] <= load_op;
        end
        if (load_start) wp_bad <= '0;
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            y_bank <= !y_bank;
            w_bank <= !w_bank;
            for (int k = 0; k < 4; k++) state_last[6*k +: 6] <= lane_state[k];
        end
        if (rst_cfg) y_bank <= 1'b0;
        if (rst_cfg) begin
            w_bank <= 1'b0;
            state_last <= '0;
        end
    end

    // Unknowns in the lanes' operand memories
    // Entries are copied one a cycle. The new w_c is copied when the solver
    // presents it, into the bank the step does not read. The solver gives no
    // strobe for dw and wp, so those entries are compared with what was last
    // copied, wp only once every lane has finished its pre-solve passes.
    // Entries of c >= m are copied at go, and wp again from its register after
    // a load and on a run, which restores it after a faulted step. The load
    // writes the old w itself.
    logic [11:0] copy_pending, copy_need;
    logic [3:0] copy_pick;
    logic copy_write, step_live, dw_copied, wp_track;
    logic [3:0] high_c;
    logic [25:0] copy_value;
    logic [4:0] copy_addr;
    logic [25:0] dw_copy [4], wp_copy [4], wp_source [4];
    logic w_result;
    assign step_live = in_step && !go_delay;
    assign lanes_final = &lane_final;
    assign high_c = 4'(5'b11110 << (use_m - 3'd1));
    assign w_result = solver_res_valid && solver_res_index[5:2] == 4'b0100;

    assign wp_track = in_step && lanes_final;

    always_comb begin
        copy_need = copy_pending;
        for (int c = 0; c < 4; c++) begin
            wp_source[c] = wp_track ? (high_c[c] ? '0 : wp_next[c]) : wp_op[c];
            if (wp_track && wp_source[c] != wp_copy[c]) copy_need[c] = 1'b1;
            if (dw_next[c] != dw_copy[c]) copy_need[4 + c] = 1'b1;
        end
        if (step_live && w_result) copy_need[{2'b10, solver_res_index[1:0]}] = 1'b1;
        copy_pick = '0;
        for (int e = 11; e >= 0; e--) if (copy_need[e]) copy_pick = 4'(e);
    end
    assign copy_write = copy_need != '0 && !u_we && !clearing;

    always_ff @(posedge clk) begin
        if (step_live && w_result) copy_pending[{2'b10, solver_res_index[1:0]}] <= 1'b1;
        if (copy_write) begin
            copy_pending[copy_pick] <= 1'b0;
            if (copy_pick[3:2] == 2'd0) wp_copy[copy_pick[1:0]] <= wp_source[copy_pick[1:0]];
            if (copy_pick[3:2] == 2'd1) dw_copy[copy_pick[1:0]] <= dw_next[copy_pick[1:0]];
        end
        if (go) copy_pending[11:8] <= high_c;
        if (load_done || (run_write && halted)) copy_pending[3:0] <= '1;
        if (rst_ctl || rst_cfg) copy_pending <= 12'h0ff;
    end

    always_comb begin
        logic [1:0] c;
        c = copy_pick[1:0];
        case (copy_pick[3:2])
            2'd0: begin
                copy_addr = opnd_predicted(c);
                copy_value = wp_source[c];
            end
            2'd1: begin
                copy_addr = opnd_increment(c);
                copy_value = dw_next[c];
            end
            default: begin
                copy_addr = opnd_unknown(!w_bank, c);
                copy_value = wnew_op[c];
            end
        endcase
    end

    // Nothing else writes while the unknowns are loaded
    assign opnd_we = u_we || copy_write || clearing || load_unknown;
    always_comb begin
        opnd_waddr = copy_addr;
        opnd_wop = copy_value;
        if (u_we) begin
            opnd_waddr = opnd_source(!u_bank, u_wslot);
            opnd_wop = u_wop;
        end
        if (load_unknown) begin
            opnd_waddr = opnd_unknown(w_bank, load_c);
            opnd_wop = load_op;
        end
        if (clearing) begin
            opnd_waddr = clear_index[4:0];
            opnd_wop = '0;
        end
    end

    // The lanes take their memory writes a cycle late, because the write data
    // comes from deep logic and reaches sixteen copies. A lane reads an operand
    // two cycles after its ready signal at the earliest, except wp in the
    // pre-solve passes, whose ready signal waits for the write in flight.
    always_ff @(posedge clk) begin
        lane_opnd_we <= opnd_we;
        lane_opnd_waddr <= opnd_waddr;
        lane_opnd_wop <= opnd_wop;
        for (int k = 0; k < 4; k++) lane_j_we[k] <= clearing || (j_bus_write && j_bus_index[4:3] == 2'(k));
        lane_j_waddr <= {j_waddr[5], j_waddr[2:0]};
        lane_j_wop <= j_bus_op;
        if (rst_ctl) begin
            lane_opnd_we <= 1'b0;
            lane_j_we <= '0;
        end
    end

    // An entry written in this cycle counts as copied, since a lane reads
    // operands two cycles after it sees the ready signal at the earliest
    logic [11:0] copy_left;
    assign copy_left = copy_need & ~(copy_write ? 12'(1) << copy_pick : '0);
    // The pre-solve passes read wp only while no lane is final, when wp is not compared
    assign opnd_ready = copy_pending[3:0] == '0 && !(lane_opnd_we && lane_opnd_waddr[4:2] == 3'b100);
    assign dw_copied = copy_left[7:4] == '0;
    assign lane_dw_ready = dw_ready && dw_copied;
    assign lane_wnew_ready = wnew_ready && copy_left[11:8] == '0;
    assign wp_copied = copy_left[3:0] == '0;

    // Readback copies of SWITCH, GTERM and TIE, for the bus and the CRC scan
    logic [6:0] crc_word;
    logic crc_config, crc_rows;
    logic is_mirror, mirror_we;
    logic [5:0] mirror_addr;
    logic [31:0] mirror_rdata;
    logic [7:0] switch_mem [32];
    logic [12:0] gterm_mem [16];
    logic [31:0] tie_mem [16];
    assign is_mirror = is_switch || is_gterm || is_tie;
    assign mirror_we = clearing || do_write;

    always_comb begin
        mirror_addr = is_switch ? {1'b0, offset[6:2]} : {1'b1, is_tie, offset[5:2]};
        if (crc_config && !crc_rows && !(bus_pending && is_mirror)) mirror_addr = 6'(crc_word - 7'd1);
        if (clearing) mirror_addr = clear_index;
    end

    // A SWITCH write with i above 5 is not stored, so it reads as zero
    always_ff @(posedge clk) begin
        if (mirror_we && (clearing || (is_switch && offset[4:2] < 3'd6)) && !mirror_addr[5])
            switch_mem[mirror_addr[4:0]] <= {write_data[13:8], write_data[1:0]};
        if (mirror_we && (clearing || is_gterm) && mirror_addr[5:4] == 2'b10) gterm_mem[mirror_addr[3:0]] <= write_data[12:0];
        if (mirror_we && (clearing || is_tie) && mirror_addr[5:4] == 2'b11) tie_mem[mirror_addr[3:0]] <= write_data;
    end

    always_comb begin
        logic [7:0] switch_bits;
        switch_bits = switch_mem[mirror_addr[4:0]];
        case (mirror_addr[5:4])
            2'b10: mirror_rdata = {19'd0, gterm_mem[mirror_addr[3:0]]};
            2'b11: mirror_rdata = tie_mem[mirror_addr[3:0]];
            default: mirror_rdata = {18'd0, switch_bits[7:2], 6'd0, switch_bits[1:0]};
        endcase
    end

    // Row words for the bus and the CRC scan, which never read rows at the same time
    logic [1:0] crc_row_lane, crc_row_word;
    logic [31:0] row_word;
    logic [1:0] row_lane, row_select;
    assign row_lane = crc_rows ? crc_row_lane : offset[10:9];
    assign row_select = crc_rows ? crc_row_word : offset[3:2];
    assign row_word = row_rdata[row_lane][row_select];

    // CRC scan of tables and configuration
    logic [14:0] crc_read;
    logic crc_reads_left, crc_tail;
    logic [4:0] crc_row_index;
    logic [31:0] crc_state;
    logic [1:0] crc_lane;
    logic [4:0] crc_outstanding;
    logic crc_feed_valid;
    logic [31:0] crc_feed;

    function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [31:0] data);
        logic [31:0] c;
        c = crc;
        for (int i = 0; i < 32; i++) c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hedb8_8320 : 32'd0);
        return c;
    endfunction

    assign crc_reads_left = crc_busy && !crc_config && !crc_tail && !crc_read[14];
    assign crc_lane = crc_read[13:12];

    logic [1:0] crc_back_lane;
    always_comb begin
        crc_back_lane = '0;
        for (int k = 0; k < 4; k++) if (srd_valid[k]) crc_back_lane = 2'(k);
    end

    // Configuration words in register order: CONFIG, SWITCH, GTERM, TIE, then
    // ROW. A bus read of the mirror holds the scan for a cycle.
    logic [31:0] config_word;
    logic crc_hold, crc_step;
    logic [31:0] crc_data;
    assign crc_hold = crc_config && !crc_rows && bus_pending && is_mirror;
    always_comb begin
        if (crc_rows) config_word = row_word;
        else if (crc_word == 7'd0) config_word = {20'd0, cfg_lanes, 1'b0, cfg_p, 1'b0, cfg_m};
        else config_word = mirror_rdata;
    end

    assign crc_step = (crc_busy && |srd_valid) || crc_feed_valid;
    assign crc_data = crc_feed_valid ? crc_feed : srd_coef[crc_back_lane];

    always_ff @(posedge clk) begin
        if (crc_reads_left) crc_read <= crc_read + 15'd1;
        if (crc_reads_left && !(|srd_valid)) crc_outstanding <= crc_outstanding + 5'd1;
        else if (!crc_reads_left && crc_busy && |srd_valid) crc_outstanding <= crc_outstanding - 5'd1;

        crc_feed_valid <= crc_config && !crc_hold;
        crc_feed <= config_word;
        if (crc_step) crc_state <= crc32_step(crc_state, crc_data);

        if (crc_busy && crc_read[14] && !crc_config && !crc_tail && crc_outstanding == '0) begin
            crc_config <= 1'b1;
            crc_rows <= 1'b0;
            crc_word <= '0;
            crc_row_lane <= '0;
            crc_row_index <= '0;
            crc_row_word <= '0;
        end
        if (crc_config && !crc_rows && !crc_hold) begin
            crc_word <= crc_word + 7'd1;
            if (crc_word == 7'd64) crc_rows <= 1'b1;
        end
        if (crc_config && crc_rows) begin
            crc_row_word <= crc_row_word == 2'd2 ? 2'd0 : crc_row_word + 2'd1;
            if (crc_row_word == 2'd2) begin
                crc_row_index <= crc_row_index + 5'd1;
                if (crc_row_index == 5'd31) begin
                    crc_row_lane <= crc_row_lane + 2'd1;
                    if (crc_row_lane == 2'd3) begin
                        crc_config <= 1'b0;
                        crc_rows <= 1'b0;
                        crc_tail <= 1'b1;
                    end
                end
            end
        end
        if (crc_tail && !crc_feed_valid) begin
            crc_tail <= 1'b0;
            crc_busy <= 1'b0;
        end

        if (crc_start) begin
            crc_busy <= 1'b1;
            crc_config <= 1'b0;
            crc_tail <= 1'b0;
            crc_read <= '0;
            crc_outstanding <= '0;
            crc_state <= '1;
        end
        if (rst_ctl) begin
            crc_busy <= 1'b0;
            crc_config <= 1'b0;
            crc_tail <= 1'b0;
            crc_feed_valid <= 1'b0;
        end
        if (rst_cfg) crc_state <= '1;
    end
    assign crc_value = ~crc_state;

    // Lane table ports: solver during a step, CRC scan while halted
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            srd_req[k] = crc_busy ? crc_reads_left && crc_lane == 2'(k) : solver_srd_req[k];
            srd_state[k] = crc_busy ? crc_read[11:6] : solver_srd_state[k];
        end
        srd_word = crc_busy ? crc_read[5:0] : solver_srd_word;
        srd_tag = crc_busy ? 5'd0 : solver_srd_tag;
        srd_calc = !crc_busy;
    end

    // Lanes
    // The lanes build their issue order through the row program port when the bus and the CRC scan leave it free
    assign order_build = !clearing && !crc_busy && !(bus_pending && is_row);

    logic [4:0] row_addr;
    assign row_addr = clearing ? clear_index[4:0] : crc_config && crc_rows ? crc_row_index : offset[8:4];

    logic [35:0] table_entry_word;
    assign table_entry_word = table_entry(bus_wdata, parity_inject);

    logic [5:0] lane_n_load [4];
    for (genvar k = 0; k < 4; k++) begin : lane
        assign lane_n_load[k] = n_init[6*k +: 6];

        kh_lane sub (
            .clk, .rst(rst_ctl), .rst_cfg, .build_enable(order_build), .order_ready(lane_order_ready[k]),
            .enable(cfg_lanes[k]), .passes(use_p),
            .switch_kind(switch_kind[k]), .switch_gate(switch_gate[k]), .gates(gate_dist),
            .row_we(do_write && is_row && offset[10:9] == 2'(k) && offset[3:2] != 2'd3), .row_clear(clearing),
            .row_wsel(offset[3:2]), .row_addr, .row_wdata(write_data), .row_rdata(row_rdata[k]),
            .tbl_we(table_write && offset[15:14] == 2'(k)), .tbl_bank(offset[4:2]),
            .tbl_row({offset[13:8], offset[7:5]}), .tbl_entry(table_entry_word),
            .j_bank(j_bank[8*k +: 8]),
            .j_we(lane_j_we[k]), .j_waddr(lane_j_waddr), .j_wop(lane_j_wop),
            .opnd_we(lane_opnd_we), .opnd_waddr(lane_opnd_waddr), .opnd_wop(lane_opnd_wop), .u_bank, .w_bank,
            .go, .commit, .load(load_done), .n_load(lane_n_load[k]), .opnd_ready,
            .dw_ready(lane_dw_ready), .wnew_ready(lane_wnew_ready),
            .final_state(lane_final[k]), .state(lane_state[k]), .done(lane_done[k]), .out_finished(lane_out_finished[k]),
            .srd_req(srd_req[k]), .srd_state(srd_state[k]), .srd_word, .srd_tag, .srd_calc,
            .srd_valid(srd_valid[k]), .srd_tag_out(srd_tag_out[k]), .srd_coef(srd_coef[k]),
            .dj_pending(dj_pending[k]), .dj_sel(dj_sel[k]), .dj_take(dj_take[k]), .dj_value(dj_value[k]),
            .y_valid(res_valid[k]), .y_index(res_index[k][3:0]), .y_value(res_value[k]),
            .y_bank, .y_raddr(y_slot), .y_rwritten(y_rwritten[k]), .y_rdata(y_rdata[k]),
            .fault_parity(lane_fault_parity[k]), .fault_overflow(lane_fault_overflow[k]),
            .early_parity(lane_early_parity[k]), .early_overflow(lane_early_overflow[k])
        );
        assign res_index[k][5:4] = 2'b00;
    end

    // Solver
    word_t j_rdata, u_rdata;
    assign j_rdata = j_solver_mem[{j_bank[j_raddr], j_raddr}];

    kh_solver solver (
        .clk, .rst(rst_ctl), .m(use_m), .lane_enable(cfg_lanes), .gterm, .tie, .j_open(in_step),
        .go, .lanes_final, .lane_state,
        .srd_req(solver_srd_req), .srd_state(solver_srd_state), .srd_word(solver_srd_word),
        .srd_tag(solver_srd_tag), .srd_done, .srd_valid, .srd_tag_in(srd_tag_out), .srd_coef,
        .j_raddr, .j_rdata, .u_raddr, .u_rdata, .w_now(w),
        .dj_pending, .dj_sel, .dj_take, .dj_value,
        .w_next, .wnew_op, .dw_next, .wp_next, .wp_overflow, .dw_ready, .wnew_ready,
        .j_valid, .j_index, .j_value, .j_op(j_value_op), .j_op_overflow(j_value_op_overflow), .busy(solver_busy),
        .res_valid(solver_res_valid), .res_index(solver_res_index), .res_value(solver_res_value),
        .fault_det(solver_fault_det), .fault_overflow(solver_fault_overflow), .early_overflow(solver_early_overflow)
    );

    // History terms wait in a queue until out_done, so that a DAC channel sees
    // those of the start of the step, while the solver adds them during the solve
    logic [48:0] queue_mem [32];
    logic [5:0] queue_in, queue_out;
    logic queue_push, queue_pop;
    logic [48:0] queue_head;
    assign queue_push = solver_res_valid && solver_res_index[5] && (queue_in - queue_out) != 6'd32;
    assign queue_empty = queue_in == queue_out;
    assign queue_pop = out_sent && !out_done && !queue_empty;
    assign queue_head = queue_mem[queue_out[4:0]];

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_mem[queue_in[4:0]] <= {solver_res_index[4:0], solver_res_value};
            queue_in <= queue_in + 6'd1;
        end
        if (queue_pop) queue_out <= queue_out + 6'd1;
        if (go || rst_ctl) begin
            queue_in <= '0;
            queue_out <= '0;
        end
    end

    // Nothing is presented outside a step, because after a control reset the solver can still finish a stray w update
    assign res_valid[4] = in_step && ((solver_res_valid && !solver_res_index[5]) || queue_pop);
    assign res_index[4] = queue_pop ? {1'b1, queue_head[48:44]} : solver_res_index;
    assign res_value[4] = queue_pop ? queue_head[43:0] : solver_res_value;

    // Sources
    logic source_write;
    assign source_write = do_write && is_source && (source_field != 3'd1 || offset[3:2] == 2'd2);

    kh_sources sources (
        .clk, .rst(rst_ctl), .rst_cfg, .clear(clearing), .clear_index(clear_index[2:0]),
        .wr_en(source_write), .wr_index(offset[7:5]), .wr_field(source_field),
        .wr_data(source_field == 3'd1 ? pair_write : {12'd0, write_data}),
        .rd_index(offset[7:5]), .rd_field(source_field), .rd_data(source_rd),
        .prime(run_write && halted && sources_stale), .advance(go), .busy(sources_busy), .stale(sources_stale),
        .u_bank, .u_raddr, .u_rdata, .u_overflow, .u_we, .u_wslot, .u_wop
    );

    // Register reads
    word_t y_read;
    always_comb begin
        logic [3:0] first_written;
        first_written = y_rwritten & ~(y_rwritten << 1) & ~(y_rwritten << 2) & ~(y_rwritten << 3);
        y_read = '0;
        for (int k = 0; k < 4; k++) y_read = y_read | ({44{first_written[k]}} & y_rdata[k]);
    end

    function automatic logic [31:0] half_of(input word_t x, input logic high);
        return high ? {20'd0, x[43:32]} : x[31:0];
    endfunction

    // The address groups exclude each other, so their values are ORed
    word_t value_read;
    logic [31:0] fixed_read;
    logic source_pair;
    assign source_pair = is_source && source_field == 3'd1;

    always_comb begin
        value_read = ({44{is_w}} & w[offset[4:3]]) | ({44{is_w_init || is_j_init}} & init_mem[init_addr]) |
                     ({44{is_j}} & j_bus_mem[{j_bank[j_reg_slot], j_reg_slot}]) |
                     ({44{is_y}} & y_read) | ({44{source_pair}} & source_rd);
        case (offset)
            REG_STATUS: fixed_read = {16'd0, fault_code, 5'd0, crc_busy, faulted, running};
            REG_CRC: fixed_read = crc_value;
            REG_INJECT: fixed_read = {31'd0, parity_inject};
            REG_CONFIG: fixed_read = {20'd0, cfg_lanes, 1'b0, cfg_p, 1'b0, cfg_m};
            REG_N_INIT: fixed_read = {2'd0, n_init[23:18], 2'd0, n_init[17:12], 2'd0, n_init[11:6], 2'd0, n_init[5:0]};
            REG_STATE: fixed_read = {2'd0, state_last[23:18], 2'd0, state_last[17:12], 2'd0, state_last[11:6],
                                     2'd0, state_last[5:0]};
            default: fixed_read = '0;
        endcase
        read_data = half_of(value_read, source_pair ? offset[3] : offset[2]) | fixed_read |
                    ({32{is_mirror}} & mirror_rdata) | ({32{is_row && offset[3:2] != 2'd3}} & row_word) |
                    ({32{is_source && !source_pair}} & source_rd[31:0]);
    end
endmodule
