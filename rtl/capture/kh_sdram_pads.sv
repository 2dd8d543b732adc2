// SDRAM pin registers, every one of them in the I/O cell of its pin
module kh_sdram_pads (
    input  logic        clk,
    input  logic        clk_pin,
    input  logic        rst,

    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] addr,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_oe,
    output logic [31:0] dq_in,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // SDRAM clock from the shifted PLL output
    ODDRX1F clock_reg (.SCLK(clk_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // Clock enable, low in reset
    OFS1P3DX cke_reg (.D(cke), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(sdram_cke));

    // Command and DQM, high in reset
    logic [7:0] high_next, high_pins;

    assign high_next = {cs_n, ras_n, cas_n, we_n, dqm};
    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = high_pins;

    for (genvar i = 0; i < 8; i++) begin : g_high
        OFS1P3BX high_reg (.D(high_next[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(high_pins[i]));
    end

    // Bank and address
    logic [14:0] address_next, address_pins;

    assign address_next = {ba, addr};
    assign {sdram_ba, sdram_a} = address_pins;

    for (genvar i = 0; i < 15; i++) begin : g_address
        OFS1P3DX address_reg (.D(address_next[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(address_pins[i]));
    end

    // Data lines
    // The three registers of a pin share one set/reset line in the I/O cell, so
    // the input register is reset along with the other two.
    for (genvar i = 0; i < 32; i++) begin : g_dq
        logic data_pin, release_pin, pad_in;

        OFS1P3DX data_reg (.D(dq_out[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(data_pin));
        OFS1P3BX release_reg (.D(!dq_oe), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(release_pin));
        BB pad (.I(data_pin), .T(release_pin), .O(pad_in), .B(sdram_dq[i]));
        IFS1P3DX capture_reg (.D(pad_in), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(dq_in[i]));
    end

endmodule
