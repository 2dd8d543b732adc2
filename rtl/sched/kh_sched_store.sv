// Store of plain and banked entries with one write port and a registered
// read port for each copy. Every banked entry has two physical copies, and
// one bank bit for the whole store names the copy that reads take. A write
// goes to the other copy unless it is direct, and a commit flips the bit.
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

    // A direct write goes to the copy that reads take
    input  logic we,
    input  logic direct,
    input  logic [ADDR_W-1:0] waddr,
    input  logic [WIDTH-1:0] wdata,

    input  logic clear,
    input  logic [PHYS_W-1:0] clear_addr,

    input  logic commit,
    input  logic zero_banks,

    // Each read takes one of two addresses, so that a late select only
    // chooses between two physical entries
    input  logic select,
    input  logic [COPIES-1:0] re,
    input  logic [ADDR_W-1:0] raddr [COPIES],
    input  logic [COPIES-1:0] re_other,
    input  logic [ADDR_W-1:0] raddr_other [COPIES],
    output logic [WIDTH-1:0] rdata [COPIES]
);
    logic bank;

    always_ff @(posedge clk) begin
        if (commit) bank <= !bank;
        if (zero_banks || rst_cfg) bank <= 1'b0;
    end

    // Copy 0 of the banked entries follows the plain ones and copy 1 follows
    // copy 0, so an address keeps its low bits in both
    function automatic logic [PHYS_W-1:0] physical(input logic [ADDR_W-1:0] a, input logic side);
        if (int'(a) < PLAIN || int'(a) >= PLAIN + BANKED) return PHYS_W'(a);
        return PHYS_W'(PLAIN + int'(side) * BANKED + int'(a[BANK_W-1:0]));
    endfunction

    // Write side
    logic write_now;
    logic [PHYS_W-1:0] write_phys;
    logic [WIDTH-1:0] write_data;
    assign write_now = clear || (we && (int'(waddr) < PLAIN + BANKED));
    assign write_phys = clear ? clear_addr : physical(waddr, bank ^ !direct);
    assign write_data = clear ? '0 : wdata;

    // Copies
    for (genvar c = 0; c < COPIES; c++) begin : copy
        // A read never meets a write on one entry outside the clear (checked
        // below), so the memory is mapped without collision logic
        (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
        logic [PHYS_W-1:0] read_phys;
        logic read_now;
        assign read_phys = select ? physical(raddr_other[c], bank) : physical(raddr[c], bank);
        assign read_now = select ? re_other[c] : re[c];

        always_ff @(posedge clk) begin
            if (write_now) mem[write_phys] <= write_data;
        end

        // The read register is reset, because a slot that a row leaves unused
        // still feeds its word to the unit's multipliers. It maps to the EBR's
        // output reset.
        always_ff @(posedge clk) begin
            if (rst_cfg) rdata[c] <= '0;
            else if (read_now) rdata[c] <= mem[read_phys];
        end

`ifndef SYNTHESIS
        always_ff @(posedge clk) begin
            if (read_now && write_now && !clear && read_phys == write_phys)
                $error("kh_sched_store: copy %0d reads entry %0d in the cycle it is written", c,
                       select ? raddr_other[c] : raddr[c]);
        end
`endif
    end
endmodule
