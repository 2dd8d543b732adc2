// Switch-state tables of one lane, eight 512 x 36 EBRs
module kh_table (
    input  logic clk,

    input  logic wr_en,
    input  logic [2:0] wr_bank,
    input  logic [8:0] wr_row,
    input  logic [35:0] wr_entry,

    input  logic rd_en,
    input  logic [8:0] rd_row,
    input  logic [7:0] rd_clear,
    output logic [35:0] rd_entry [8]
);
    for (genvar b = 0; b < 8; b++) begin : bank
        // Tables are written only while the core is halted and read only while
        // it steps or scans, so the memory is mapped without collision logic
        (* no_rw_check *) logic [35:0] mem [512];
        logic [35:0] data;

        always_ff @(posedge clk) begin
            if (wr_en && wr_bank == 3'(b)) mem[wr_row] <= wr_entry;
        end

        always_ff @(posedge clk) begin
            if (rd_en) data <= mem[rd_row];
        end

        // Output register in fabric, the EBR primitive is mapped without one.
        // A bank the read does not use is cleared, so its word counts as zero.
        always_ff @(posedge clk) rd_entry[b] <= rd_clear[b] ? '0 : data;

`ifndef SYNTHESIS
        always_ff @(posedge clk) begin
            if (rd_en && wr_en && wr_bank == 3'(b) && wr_row == rd_row)
                $error("kh_table: bank %0d row %0d read in the cycle it is written", b, rd_row);
        end
`endif
    end
endmodule
