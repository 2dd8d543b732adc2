// Store of plain and banked entries with one write port and a registered
// read port for each copy. A banked entry has two physical copies and a bank
// bit: reads take the copy the bit names, writes go to the other copy and
// mark the entry, and a commit flips the bit of every marked entry.
module kh_sched_store #(
    parameter int WIDTH = 26,
    parameter int PLAIN = 64,
    parameter int BANKED = 64,
    parameter int COPIES = 8,
    parameter int ADDR_W = 7,
    localparam int DEPTH = PLAIN + 2 * BANKED,
    localparam int PHYS_W = $clog2(DEPTH),
    localparam int BANK_W = $clog2(BANKED)
) (
    input  logic clk,
    input  logic rst_cfg,

    input  logic we,
    input  logic direct,
    input  logic [ADDR_W-1:0] waddr,
    input  logic [WIDTH-1:0] wdata,

    input  logic clear,
    input  logic [PHYS_W-1:0] clear_addr,

    input  logic commit,
    input  logic drop,
    input  logic zero_banks,

    // Each read takes one of two addresses, so that a late select only
    // chooses between two looked-up physical entries
    input  logic select,
    input  logic [COPIES-1:0] re,
    input  logic [ADDR_W-1:0] raddr [COPIES],
    input  logic [COPIES-1:0] re_other,
    input  logic [ADDR_W-1:0] raddr_other [COPIES],
    output logic [WIDTH-1:0] rdata [COPIES]
);
    logic [BANKED-1:0] bank, marked;

    // Banked entries follow the plain ones, so their index is the low address bits
    function automatic logic is_banked(input logic [ADDR_W-1:0] a);
        return int'(a) >= PLAIN && int'(a) < PLAIN + BANKED;
    endfunction

    function automatic logic [PHYS_W-1:0] physical(input logic [ADDR_W-1:0] a, input logic side);
        if (!is_banked(a)) return PHYS_W'(a);
        return PHYS_W'(PLAIN + 2 * int'(a[BANK_W-1:0]) + int'(side));
    endfunction

    function automatic logic bank_of(input logic [BANKED-1:0] bits, input logic [ADDR_W-1:0] a);
        return is_banked(a) && bits[a[BANK_W-1:0]];
    endfunction

    // Write side
    logic write_now;
    logic [PHYS_W-1:0] write_phys;
    logic [WIDTH-1:0] write_data;
    assign write_now = clear || (we && (int'(waddr) < PLAIN + BANKED));
    assign write_phys = clear ? clear_addr : physical(waddr, bank_of(bank, waddr) ^ !direct);
    assign write_data = clear ? '0 : wdata;

    // A write in the cycle of the commit belongs to the committed step
    logic [BANKED-1:0] mark_now;
    always_comb begin
        mark_now = '0;
        if (we && !direct && is_banked(waddr)) mark_now[waddr[BANK_W-1:0]] = 1'b1;
    end

    always_ff @(posedge clk) begin
        marked <= marked | mark_now;
        if (commit) bank <= bank ^ (marked | mark_now);
        if (commit || drop) marked <= '0;
        if (zero_banks || rst_cfg) begin
            bank <= '0;
            marked <= '0;
        end
    end

    // Copies
    for (genvar c = 0; c < COPIES; c++) begin : copy
        logic [WIDTH-1:0] mem [DEPTH];
        logic [PHYS_W-1:0] read_phys, read_phys_one, read_phys_other;
        logic read_now;
        assign read_phys_one = physical(raddr[c], bank_of(bank, raddr[c]));
        assign read_phys_other = physical(raddr_other[c], bank_of(bank, raddr_other[c]));
        assign read_phys = select ? read_phys_other : read_phys_one;
        assign read_now = select ? re_other[c] : re[c];

        always_ff @(posedge clk) begin
            if (write_now) mem[write_phys] <= write_data;
        end

        always_ff @(posedge clk) begin
            if (read_now) rdata[c] <= mem[read_phys];
        end

`ifndef SYNTHESIS
        // A read never lands on the entry written in the same cycle
        always_ff @(posedge clk) begin
            if (read_now && write_now && !clear && read_phys == write_phys)
                $error("kh_sched_store: copy %0d reads entry %0d in the cycle it is written", c,
                       select ? raddr_other[c] : raddr[c]);
        end
`endif
    end
endmodule
