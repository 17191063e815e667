// ============================================================================
// cells.v    Port declarations of the library cells that the RTL instantiates
// ============================================================================
// Lint reads no Liberty, so the four cells that the RTL places by hand (the
// clock gate, the clock and reset selects and their inverter) are declared
// here with their ports only. Written for the lint run; not a cell model.

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
endmodule

module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule

module AOI22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
endmodule
