// Microprogram memory: 128 words of 288 bits, and the ROW registers in the
// upper half of the same EBRs (entry 128 + 32k + q, bits 95 to 0)
module kh_sched_ucode (
    input  logic clk,

    input  logic we,
    input  logic [7:0] waddr,
    input  logic [287:0] wdata,

    input  logic re,
    input  logic [7:0] raddr,
    output logic [287:0] rdata
);
    // A word read in the cycle of its own write is never used (the bus write
    // reads its own address, and the refetch follows), so the collision is left
    // undefined to keep the write bypass out of the fabric.
    (* no_rw_check *) logic [287:0] mem [256];

    always_ff @(posedge clk) begin
        if (we) mem[waddr] <= wdata;
    end

    always_ff @(posedge clk) begin
        if (re) rdata <= mem[raddr];
    end
endmodule
