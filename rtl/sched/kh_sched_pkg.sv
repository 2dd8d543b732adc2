// Microprogram word of the scheduled core and its field decode
package kh_sched_pkg;

    typedef struct packed {
        logic [1:0] a_sel;
        logic [5:0] a_addr;
        logic [1:0] b_sel;
        logic [5:0] b_addr;
        logic negate;
    } l_slot_t;

    typedef struct packed {
        logic [3:0] read_en;
        logic [3:0][2:0] read_group;
        logic [3:0] form;

        logic n_valid;
        logic [1:0] n_lane;
        logic [7:0] n_slots;
        logic [7:0][6:0] n_index;
        logic [1:0] n_first;
        logic n_negate;
        logic [1:0] n_pass;
        logic [5:0] n_pass_addr;
        logic [2:0] n_source;
        logic [1:0] n_round;
        logic [2:0] n_kind;
        logic [5:0] n_dest;
        logic [6:0] n_op_dest;
        logic n_late;

        logic l_valid;
        l_slot_t [3:0] l_slot;
        logic [1:0] l_pass;
        logic [5:0] l_pass_addr;
        logic l_last;
        logic [1:0] l_round;
        logic [2:0] l_kind;
        logic l_vf_en;
        logic [5:0] l_vf_dest;
        logic l_op_en;
        logic [6:0] l_op_dest;
        logic l_st_en;
        logic [5:0] l_st_dest;
        logic [5:0] l_index;
        logic l_late;

        logic c_valid;
        logic [5:0] c_src;
        logic c_mode;
        logic [6:0] c_dest;

        logic s_valid;
        logic [2:0] s_source;
        logic [6:0] s_dest;

        logic out_done;
        logic step_done;
    } ucode_t;

    localparam int WORD_BITS = 261;

    // N result kinds
    localparam logic [2:0] N_PRE = 3'd1;
    localparam logic [2:0] N_POST = 3'd2;
    localparam logic [2:0] N_PART = 3'd3;
    localparam logic [2:0] N_Y = 3'd4;
    localparam logic [2:0] N_VALUE = 3'd5;
    localparam logic [2:0] N_DW = 3'd6;
    localparam logic [2:0] N_SOURCE = 3'd7;

    // L result kinds
    localparam logic [2:0] L_DET = 3'd1;
    localparam logic [2:0] L_W = 3'd2;
    localparam logic [2:0] L_J = 3'd3;

    // 1.0 as a value
    localparam logic [43:0] VALUE_ONE = {1'b0, 8'd127, 35'd0};

    function automatic ucode_t decode(input logic [WORD_BITS-1:0] w);
        ucode_t u;
        for (int k = 0; k < 4; k++) begin
            u.read_en[k] = w[4*k];
            u.read_group[k] = w[4*k+1 +: 3];
        end
        u.form = w[19:16];

        u.n_valid = w[20];
        u.n_lane = w[22:21];
        u.n_slots = w[30:23];
        for (int s = 0; s < 8; s++) u.n_index[s] = w[31+7*s +: 7];
        u.n_first = w[88:87];
        u.n_negate = w[89];
        u.n_pass = w[91:90];
        u.n_pass_addr = w[97:92];
        u.n_source = w[100:98];
        u.n_round = w[102:101];
        u.n_kind = w[105:103];
        u.n_dest = w[111:106];
        u.n_op_dest = w[118:112];
        u.n_late = w[119];

        u.l_valid = w[120];
        for (int s = 0; s < 4; s++) begin
            u.l_slot[s].a_sel = w[121+17*s +: 2];
            u.l_slot[s].a_addr = w[123+17*s +: 6];
            u.l_slot[s].b_sel = w[129+17*s +: 2];
            u.l_slot[s].b_addr = w[131+17*s +: 6];
            u.l_slot[s].negate = w[137+17*s];
        end
        u.l_pass = w[190:189];
        u.l_pass_addr = w[196:191];
        u.l_last = w[197];
        u.l_round = w[199:198];
        u.l_kind = w[202:200];
        u.l_vf_en = w[203];
        u.l_vf_dest = w[209:204];
        u.l_op_en = w[210];
        u.l_op_dest = w[217:211];
        u.l_st_en = w[218];
        u.l_st_dest = w[224:219];
        u.l_index = w[230:225];
        u.l_late = w[231];

        u.c_valid = w[232];
        u.c_src = w[238:233];
        u.c_mode = w[239];
        u.c_dest = w[246:240];

        u.s_valid = w[247];
        u.s_source = w[250:248];
        u.s_dest = w[258:252];

        u.out_done = w[259];
        u.step_done = w[260];
        return u;
    endfunction

    // Operand as a value, and a coefficient as a value
    function automatic logic [43:0] operand_value(input logic [25:0] x);
        return {x, 18'd0};
    endfunction

endpackage
