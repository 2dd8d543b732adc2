// Types and small conversions of the solver core
package kh_core_pkg;

    typedef logic [43:0] word_t;

    // Round a value or coefficient to an operand, {overflow, operand}
    function automatic logic [26:0] rne18(input word_t x);
        logic [17:0] fraction;
        logic up;
        logic [8:0] e;
        if (x[42:35] == 8'd0) return 27'd0;
        up = x[17] & ((|x[16:0]) | x[18]);
        fraction = {1'b0, x[34:18]} + 18'(up);
        e = {1'b0, x[42:35]} + 9'(fraction[17]);
        if (e >= 9'd255) return {1'b1, 26'd0};
        return {1'b0, x[43], e[7:0], fraction[16:0]};
    endfunction

    // Coefficient register image to word, and its byte parity
    function automatic word_t coef_word(input logic [31:0] c);
        return {c, 12'd0};
    endfunction

    function automatic logic [3:0] byte_parity(input logic [31:0] c);
        return {^c[31:24], ^c[23:16], ^c[15:8], ^c[7:0]};
    endfunction

    function automatic logic [35:0] table_entry(input logic [31:0] c, input logic flip);
        logic [3:0] p;
        p = byte_parity(c) ^ {3'b000, flip};
        return {p[3], c[31:24], p[2], c[23:16], p[1], c[15:8], p[0], c[7:0]};
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [31:0] entry_coef(input logic [35:0] e);
        return {e[34:27], e[25:18], e[16:9], e[7:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic entry_bad(input logic [35:0] e);
        return (^e[35:27]) | (^e[26:18]) | (^e[17:9]) | (^e[8:0]);
    endfunction

    // Shared operand memory of a lane: sources in two banks, the
    // predicted unknowns, the increments and the old unknowns in two banks
    function automatic logic [4:0] opnd_source(input logic bank, input logic [2:0] slot);
        return {1'b0, bank, slot};
    endfunction

    function automatic logic [4:0] opnd_predicted(input logic [1:0] c);
        return {3'b100, c};
    endfunction

    function automatic logic [4:0] opnd_increment(input logic [1:0] c);
        return {3'b101, c};
    endfunction

    function automatic logic [4:0] opnd_unknown(input logic bank, input logic [1:0] c);
        return {2'b11, bank, c};
    endfunction

    // Row kinds
    typedef enum logic [1:0] {ROW_NONE = 2'd0, ROW_PASS = 2'd1, ROW_OUT = 2'd2, ROW_HIST = 2'd3} row_kind_t;

endpackage
