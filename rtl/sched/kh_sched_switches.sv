// Switch states of the four lanes from the gate lines and the natural bits.
// The initial state is formed at step_start, and each form strobe forms a
// lane's state again from the gates of the step and the natural bits, a sign
// arriving in that cycle included.
module kh_sched_switches (
    input  logic clk,
    input  logic rst_cfg,

    input  logic [1:0] switch_kind [4][6],
    input  logic [12:0] switch_gate [4][6],
    input  logic [3:0] lane_enable,
    input  logic [35:0] gates,

    input  logic go,
    input  logic [3:0] form,
    input  logic commit,
    input  logic load,
    input  logic [31:0] n_load,

    input  logic sign_valid,
    input  logic sign_post,
    input  logic sign_positive,
    input  logic [1:0] sign_lane,
    input  logic [2:0] sign_switch,

    output logic [5:0] state [4],
    output logic [23:0] state_last
);
    logic [31:0] n_bits, n_work, n_work_next, n_post_mask, n_post_bits;
    logic [5:0] gate_bits [4], gate_hold [4];
    logic [4:0] sign_bit;
    assign sign_bit = {sign_lane, sign_switch};

    // Gate of each switch, from its one-hot octet and its one-hot line within
    // the octet, zero where the switch has none. The map takes the
    // synchronizer's output and is registered, so gate_bits holds the gates of
    // one stage later, and the map and its registers connect to the rest of
    // the core through these 24 bits only.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++)
            for (int i = 0; i < 6; i++) begin
                logic [4:0] octet;
                logic [7:0] line;
                logic [4:0] hit;
                {octet, line} = switch_gate[k][i];
                for (int o = 0; o < 4; o++) hit[o] = octet[o] && |(gates[8*o +: 8] & line);
                hit[4] = octet[4] && |(gates[35:32] & line[3:0]);
                gate_bits[k][i] <= |hit;
            end
    end

    function automatic logic [5:0] state_of(input logic [1:0] kind [6], input logic [5:0] gate,
                                            input logic [5:0] natural);
        logic [5:0] s;
        for (int i = 0; i < 6; i++)
            case (kind[i])
                2'd1: s[i] = gate[i];
                2'd2: s[i] = natural[i];
                2'd3: s[i] = gate[i] || natural[i];
                default: s[i] = 1'b0;
            endcase
        return s;
    endfunction

    // Natural bits: the pre-solve passes set the working bits, the post-solve
    // pass those of the next step
    always_comb begin
        n_work_next = n_work;
        if (sign_valid && !sign_post && sign_switch < 3'd6) n_work_next[sign_bit] = sign_positive;
    end

    always_ff @(posedge clk) begin
        n_work <= n_work_next;
        if (sign_valid && sign_post && sign_switch < 3'd6) begin
            n_post_mask[sign_bit] <= 1'b1;
            n_post_bits[sign_bit] <= sign_positive;
        end
        if (go) begin
            n_work <= n_bits;
            n_post_mask <= '0;
            for (int k = 0; k < 4; k++) gate_hold[k] <= gate_bits[k];
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (go) state[k] <= lane_enable[k] ? state_of(switch_kind[k], gate_bits[k], n_bits[8*k +: 6]) : '0;
            else if (form[k])
                state[k] <= lane_enable[k] ? state_of(switch_kind[k], gate_hold[k], n_work_next[8*k +: 6]) : '0;
        end
        if (commit) begin
            n_bits <= (n_work & ~n_post_mask) | (n_post_bits & n_post_mask);
            for (int k = 0; k < 4; k++) state_last[6*k +: 6] <= state[k];
        end
        if (load) n_bits <= n_load;
        if (rst_cfg) begin
            n_bits <= '0;
            state_last <= '0;
            for (int k = 0; k < 4; k++) state[k] <= '0;
        end
    end
endmodule
