// Behavioural DP16KD for netlist simulation and the four-state run, which yosys ships only with its parameters
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";

  // Signal routing inside the cell, which this model does not use
  parameter DIA17MUX = "", DIA16MUX = "", DIA15MUX = "", DIA14MUX = "";
  parameter DIA13MUX = "", DIA12MUX = "", DIA11MUX = "", DIA10MUX = "";
  parameter DIA9MUX = "", DIA8MUX = "", DIA7MUX = "", DIA6MUX = "";
  parameter DIA5MUX = "", DIA4MUX = "", DIA3MUX = "", DIA2MUX = "";
  parameter DIA1MUX = "", DIA0MUX = "", ADA13MUX = "", ADA12MUX = "";
  parameter ADA11MUX = "", ADA10MUX = "", ADA9MUX = "", ADA8MUX = "";
  parameter ADA7MUX = "", ADA6MUX = "", ADA5MUX = "", ADA4MUX = "";
  parameter ADA3MUX = "", ADA2MUX = "", ADA1MUX = "", ADA0MUX = "";
  parameter CEAMUX = "", OCEAMUX = "", CLKAMUX = "", WEAMUX = "";
  parameter RSTAMUX = "", CSA2MUX = "", CSA1MUX = "", CSA0MUX = "";
  parameter DOA17MUX = "", DOA16MUX = "", DOA15MUX = "", DOA14MUX = "";
  parameter DOA13MUX = "", DOA12MUX = "", DOA11MUX = "", DOA10MUX = "";
  parameter DOA9MUX = "", DOA8MUX = "", DOA7MUX = "", DOA6MUX = "";
  parameter DOA5MUX = "", DOA4MUX = "", DOA3MUX = "", DOA2MUX = "";
  parameter DOA1MUX = "", DOA0MUX = "", DIB17MUX = "", DIB16MUX = "";
  parameter DIB15MUX = "", DIB14MUX = "", DIB13MUX = "", DIB12MUX = "";
  parameter DIB11MUX = "", DIB10MUX = "", DIB9MUX = "", DIB8MUX = "";
  parameter DIB7MUX = "", DIB6MUX = "", DIB5MUX = "", DIB4MUX = "";
  parameter DIB3MUX = "", DIB2MUX = "", DIB1MUX = "", DIB0MUX = "";
  parameter ADB13MUX = "", ADB12MUX = "", ADB11MUX = "", ADB10MUX = "";
  parameter ADB9MUX = "", ADB8MUX = "", ADB7MUX = "", ADB6MUX = "";
  parameter ADB5MUX = "", ADB4MUX = "", ADB3MUX = "", ADB2MUX = "";
  parameter ADB1MUX = "", ADB0MUX = "", CEBMUX = "", OCEBMUX = "";
  parameter CLKBMUX = "", WEBMUX = "", RSTBMUX = "", CSB2MUX = "";
  parameter CSB1MUX = "", CSB0MUX = "", DOB17MUX = "", DOB16MUX = "";
  parameter DOB15MUX = "", DOB14MUX = "", DOB13MUX = "", DOB12MUX = "";
  parameter DOB11MUX = "", DOB10MUX = "", DOB9MUX = "", DOB8MUX = "";
  parameter DOB7MUX = "", DOB6MUX = "", DOB5MUX = "", DOB4MUX = "";
  parameter DOB3MUX = "", DOB2MUX = "", DOB1MUX = "", DOB0MUX = "";
  parameter WID = "";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // Every 20-bit slot of an INITVAL row holds one 18-bit word in its low bits
  function [17:0] init_word(input integer index);
    reg [64*320-1:0] rows;
    begin
      rows = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
      };
      init_word = rows[index * 20 +: 18];
    end
  endfunction

  // Contents as 1,024 words of 18 bits
  reg [17:0] memory [0:1023];
  integer k;
  initial begin
    for (k = 0; k < 1024; k = k + 1) memory[k] = init_word(k);
    if (CLKAMUX == "INV" || CLKBMUX == "INV" || CEAMUX == "INV" || CEBMUX == "INV" || WEAMUX == "INV" ||
        WEBMUX == "INV" || RSTAMUX == "INV" || RSTBMUX == "INV" || OCEAMUX == "INV" || OCEBMUX == "INV")
      $display("ERROR: DP16KD model %m does not take inverted controls");
    if (!(DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) && !(DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
      $display("ERROR: DP16KD model %m supports DATA_WIDTH 18 or 36 on both ports, not %0d and %0d",
               DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A == 36 && REGMODE_A != REGMODE_B)
      $display("ERROR: DP16KD model %m takes the 36-bit mode with both output registers or neither");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  function [2:0] decode(input [8*5-1:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  wire select_a = {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire select_b = {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  reg [17:0] latch_a = 18'd0, latch_b = 18'd0, out_a = 18'd0, out_b = 18'd0;

  // One port of 18 bits, with byte enables on AD1 and AD0 for writes. The output
  // register takes its new value with a nonblocking assignment, so that flip-flops
  // clocked by the same edge still see the old one.
  task automatic port(input [13:0] address, input [17:0] data, input write, input [8*16-1:0] mode,
                      output update, output [17:0] result);
    reg [17:0] old, value;
    begin
      old = memory[address[13:4]];
      value = old;
      if (write) begin
        if (address[0]) value[8:0] = data[8:0];
        if (address[1]) value[17:9] = data[17:9];
        memory[address[13:4]] = value;
      end
      update = !write || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
      result = !write || mode == "WRITETHROUGH" ? value : old;
    end
  endtask

  // The 36-bit mode is a pseudo dual port: port A writes on ADA[13:5] with byte
  // enables on ADA[3:0] and data {DIB, DIA}, port B reads ADB[13:5] onto {DOB, DOA}.
  // A read of the entry written on the same edge returns the old word.
  wire wide = DATA_WIDTH_A == 36;
  reg [35:0] wide_latch = 36'd0;

  always @(posedge CLKA) begin : wide_port
    reg [35:0] word, data;
    integer b;
    if (wide && CEA && select_a && WEA) begin
      data = {dib, dia};
      word = {memory[{ada[13:5], 1'b1}], memory[{ada[13:5], 1'b0}]};
      for (b = 0; b < 4; b = b + 1)
        if (ada[b]) word[9 * b +: 9] = data[9 * b +: 9];
      memory[{ada[13:5], 1'b0}] <= word[17:0];
      memory[{ada[13:5], 1'b1}] <= word[35:18];
    end
  end

  always @(posedge CLKB) begin : wide_read
    if (wide) begin
      if (RSTB && RESETMODE == "SYNC") wide_latch <= 36'd0;
      else if (CEB && select_b) wide_latch <= {memory[{adb[13:5], 1'b1}], memory[{adb[13:5], 1'b0}]};
    end
  end

  always @(posedge RSTB) if (wide && RESETMODE == "ASYNC") wide_latch <= 36'd0;

  always @(posedge CLKA) begin : port_a
    reg update;
    reg [17:0] result;
    if (wide) ;
    else if (RSTA && RESETMODE == "SYNC") latch_a <= 18'd0;
    else if (CEA && select_a) begin
      port(ada, dia, WEA, WRITEMODE_A, update, result);
      if (update) latch_a <= result;
    end
  end

  always @(posedge CLKB) begin : port_b
    reg update;
    reg [17:0] result;
    if (wide) ;
    else if (RSTB && RESETMODE == "SYNC") latch_b <= 18'd0;
    else if (CEB && select_b) begin
      port(adb, dib, WEB, WRITEMODE_B, update, result);
      if (update) latch_b <= result;
    end
  end

  always @(posedge RSTA) if (RESETMODE == "ASYNC") latch_a <= 18'd0;
  always @(posedge RSTB) if (RESETMODE == "ASYNC") latch_b <= 18'd0;

  always @(posedge CLKA) if (OCEA) out_a <= RSTA ? 18'd0 : latch_a;
  always @(posedge CLKB) if (OCEB) out_b <= RSTB ? 18'd0 : latch_b;

  // Output registers of the 36-bit mode. Each half is registered on its own
  // port's clock and enables here, which designs that tie both ports' clocks
  // and enables together do not depend on.
  reg [35:0] wide_out = 36'd0;
  always @(posedge CLKA) if (OCEA) wide_out[17:0] <= RSTA ? 18'd0 : wide_latch[17:0];
  always @(posedge CLKB) if (OCEB) wide_out[35:18] <= RSTB ? 18'd0 : wide_latch[35:18];

  wire [35:0] wide_data = REGMODE_B == "OUTREG" ? wide_out : wide_latch;
  wire [17:0] doa = wide ? wide_data[17:0] : REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [17:0] dob = wide ? wide_data[35:18] : REGMODE_B == "OUTREG" ? out_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
