// Switch-state tables of one lane, eight 512 x 36 EBRs
module kh_table (
    input  logic clk,

    input  logic wr_en,
    input  logic [2:0] wr_bank,
    input  logic [8:0] wr_row,
    input  logic [35:0] wr_entry,

    input  logic rd_en,
    input  logic [8:0] rd_row,
    output logic [35:0] rd_entry [8]
);
    for (genvar b = 0; b < 8; b++) begin : bank
`ifdef SYNTHESIS
        // The output register is the EBR's own, so the word leaves the block
        // RAM from a register and needs no flip-flops or wire in the fabric.
        // Yosys maps inferred EBRs without it. In the 36-bit mode both halves'
        // registers are enabled on one clock, because the two ports share it.
        wire write = wr_en && wr_bank == 3'(b);
        wire [13:0] write_address = {wr_row, 5'b01111};
        wire [13:0] read_address = {rd_row, 5'b00000};
        wire [35:0] word;

        DP16KD #(
            .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
            .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
            .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
            .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
            .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
            .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
            .GSR("AUTO")
        ) ram (
            .CLKA(clk), .CEA(write), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
            .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
            .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
            .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
            .ADA4(1'b0), .ADA3(write_address[3]), .ADA2(write_address[2]),
            .ADA1(write_address[1]), .ADA0(write_address[0]),
            .DIA17(wr_entry[17]), .DIA16(wr_entry[16]), .DIA15(wr_entry[15]), .DIA14(wr_entry[14]),
            .DIA13(wr_entry[13]), .DIA12(wr_entry[12]), .DIA11(wr_entry[11]), .DIA10(wr_entry[10]),
            .DIA9(wr_entry[9]), .DIA8(wr_entry[8]), .DIA7(wr_entry[7]), .DIA6(wr_entry[6]),
            .DIA5(wr_entry[5]), .DIA4(wr_entry[4]), .DIA3(wr_entry[3]), .DIA2(wr_entry[2]),
            .DIA1(wr_entry[1]), .DIA0(wr_entry[0]),
            .DIB17(wr_entry[35]), .DIB16(wr_entry[34]), .DIB15(wr_entry[33]), .DIB14(wr_entry[32]),
            .DIB13(wr_entry[31]), .DIB12(wr_entry[30]), .DIB11(wr_entry[29]), .DIB10(wr_entry[28]),
            .DIB9(wr_entry[27]), .DIB8(wr_entry[26]), .DIB7(wr_entry[25]), .DIB6(wr_entry[24]),
            .DIB5(wr_entry[23]), .DIB4(wr_entry[22]), .DIB3(wr_entry[21]), .DIB2(wr_entry[20]),
            .DIB1(wr_entry[19]), .DIB0(wr_entry[18]),
            .CLKB(clk), .CEB(rd_en), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
            .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
            .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
            .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
            .DOA17(word[17]), .DOA16(word[16]), .DOA15(word[15]), .DOA14(word[14]),
            .DOA13(word[13]), .DOA12(word[12]), .DOA11(word[11]), .DOA10(word[10]),
            .DOA9(word[9]), .DOA8(word[8]), .DOA7(word[7]), .DOA6(word[6]),
            .DOA5(word[5]), .DOA4(word[4]), .DOA3(word[3]), .DOA2(word[2]),
            .DOA1(word[1]), .DOA0(word[0]),
            .DOB17(word[35]), .DOB16(word[34]), .DOB15(word[33]), .DOB14(word[32]),
            .DOB13(word[31]), .DOB12(word[30]), .DOB11(word[29]), .DOB10(word[28]),
            .DOB9(word[27]), .DOB8(word[26]), .DOB7(word[25]), .DOB6(word[24]),
            .DOB5(word[23]), .DOB4(word[22]), .DOB3(word[21]), .DOB2(word[20]),
            .DOB1(word[19]), .DOB0(word[18])
        );

        assign rd_entry[b] = word;
`else
        (* no_rw_check *) logic [35:0] mem [512];
        logic [35:0] data;
        always_ff @(posedge clk) begin
            if (wr_en && wr_bank == 3'(b)) mem[wr_row] <= wr_entry;
        end
        always_ff @(posedge clk) begin
            if (rd_en) data <= mem[rd_row];
        end
        always_ff @(posedge clk) rd_entry[b] <= data;
`endif
`ifndef SYNTHESIS
        always_ff @(posedge clk) begin
            if (rd_en && wr_en && wr_bank == 3'(b) && wr_row == rd_row)
                $error("kh_table: bank %0d row %0d read in the cycle it is written", b, rd_row);
        end
`endif
    end
endmodule
