// Microprogram memory: 128 words of nine 32-bit registers, and the ROW
// registers in the upper half of the same EBRs (entry 128 + 32k + q,
// registers 0 to 2). A write stores wdata into the registers it enables
// through the byte enables of the EBRs, so the other registers need no merge
// in the fabric. Register r of 0 to 7 fills EBR r, and the five bits of
// register 8 take the ninth bit of the byte lanes of EBR 0 and lane 0 of EBR 1.
// A read can clear the outputs of some EBRs through their output reset.
module kh_sched_ucode (
    input  logic clk,

    input  logic [8:0] we,
    input  logic [7:0] waddr,
    input  logic [31:0] wdata,

    input  logic re,
    input  logic [7:0] rd_clear,
    input  logic [7:0] raddr,
    output logic [287:0] rdata
);
    for (genvar c = 0; c < 8; c++) begin : ebr
        // A word read in the cycle of its own write is never used (the bus
        // write reads its own address, and the refetch follows), so the
        // collision is left undefined to keep the write bypass out of the
        // fabric.
        (* no_rw_check *) logic [35:0] mem [256];
        // The ninth bits of lanes without register 8 stay zero
        /* verilator lint_off UNUSEDSIGNAL */
        logic [35:0] column;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [3:0] lane_we;
        logic [35:0] lane_data;

        for (genvar l = 0; l < 4; l++) begin : lane
            localparam int BIT = 4 * c + l;

            // A lane shared with register 8 keeps the part that the write
            // does not enable from the word read ahead of it
            if (BIT < 5) begin : shared
                assign lane_we[l] = we[c] || we[8];
                assign lane_data[9*l +: 9] = {we[8] ? wdata[BIT] : column[9*l + 8],
                                              we[c] ? wdata[8*l +: 8] : column[9*l +: 8]};
                assign rdata[256 + BIT] = column[9*l + 8];
            end else begin : own
                assign lane_we[l] = we[c];
                assign lane_data[9*l +: 9] = {1'b0, wdata[8*l +: 8]};
            end

            assign rdata[32*c + 8*l +: 8] = column[9*l +: 8];
        end

        always_ff @(posedge clk)
            for (int l = 0; l < 4; l++)
                if (lane_we[l]) mem[waddr][9*l +: 9] <= lane_data[9*l +: 9];

        always_ff @(posedge clk) begin
            if (rd_clear[c]) column <= '0;
            else if (re) column <= mem[raddr];
        end
    end

    assign rdata[287:261] = '0;
endmodule
