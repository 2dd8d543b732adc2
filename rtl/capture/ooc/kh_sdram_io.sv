// SDRAM controller and pin registers on the board pins, with PLL B and made-up traffic, for the I/O cell check
module kh_sdram_io (
    input  logic        osc_25m,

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

    // PLL B as in the top level
    logic clk_eth_tx, clk_sdram, clk_sdram_pin, pll_b_lock;

    EHXPLLL #(
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKFB_DIV(5),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
    ) pll_b (
        .CLKI(osc_25m), .CLKFB(clk_eth_tx),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_eth_tx), .CLKOS(), .CLKOS2(clk_sdram), .CLKOS3(clk_sdram_pin),
        .LOCK(pll_b_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    logic rst;

    kh_reset_sync reset_sdram (.clk(clk_sdram), .rst_in(!pll_b_lock), .rst_out(rst));

    // Traffic
    // A free-running LFSR stands in for the record store and the readout, and
    // the read data is folded back into it so that the input registers stay.
    logic [31:0] lfsr, read_sum;
    logic        write_start, write_done, read_start, read_valid, ready;
    logic [3:0]  write_index;
    logic [31:0] read_data;

    always_ff @(posedge clk_sdram or posedge rst)
        if (rst) begin
            lfsr     <= 32'h1;
            read_sum <= '0;
        end else begin
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]} ^ (read_valid ? read_sum : '0);
            if (read_valid) read_sum <= read_sum ^ read_data;
        end

    // Pin values for the next cycle
    logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
    logic [1:0]  ba;
    logic [12:0] addr;
    logic [3:0]  dqm;
    logic [31:0] dq_out, dq_in;

    kh_sdram_ctrl controller (
        .clk(clk_sdram), .rst, .ready,
        .write_request(lfsr[3]), .write_slot(lfsr[23:4]), .write_start, .write_index,
        .write_data(lfsr ^ {28'd0, write_index}), .write_done,
        .read_request(lfsr[7]), .read_slot(lfsr[31:12]), .read_records(lfsr[2:0]),
        .read_start, .read_valid, .read_data,
        .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_addr(addr), .sdram_dqm(dqm),
        .sdram_dq_out(dq_out), .sdram_dq_oe(dq_oe), .sdram_dq_in(dq_in)
    );

    kh_sdram_pads pads (
        .clk(clk_sdram), .clk_pin(clk_sdram_pin), .rst,
        .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .addr, .dqm, .dq_out, .dq_oe, .dq_in,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

endmodule
